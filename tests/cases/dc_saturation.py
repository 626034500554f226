from dpd_model import (
    COEF_A, COEF_B, COMMIT, DROOP_SHIFT, GAIN, LMS_MU, MUTE, STATE, TAPS, UNIT_ALL, UNIT_TOP, core_time,
    mon_edge_before,
)

# The first 1,700 cycles drive the state and the gain to their positive limits. The second part
# drives the gain to its negative limit, -8192, with applies that would take it further. The
# third part, from edge 3860, takes the state off each of its limits and the LMS sums through
# each of theirs, so that a limit one step short shows at the ports. Each part comes after the
# cycles of the ones before, so their vectors stay as they were.
FIRST = 1700
NEGATIVE_GAIN = 2700
SECOND_END = 3800
THIRD = 3860
CYCLES = 5520

# Third part. Tap 0 alone, with a = 64 and b = 1, gives each block the sum B = 64 x (sum of its
# I levels) + (sum of its Q levels). The state path of the positive limit runs on polarizations
# 0 and 1 (lanes 0 to 3), that of the negative limit on polarizations 2 and 3 (lanes 4 to 7).
PATH_START = 3940
POSITIVE_PATH = [-6000] + [-5000] * 6 + [2200]
POSITIVE_HOLD = 254
NEGATIVE_PATH = [1000] + [5600] * 12 + [4000]
NEGATIVE_HOLD = -254
LMS_START = 3990
EPOCH_FIRST = 1024              # records 1024 to 1087 (edges 4152 to 4404), applied at edge 5449
HELD = range(EPOCH_FIRST + 56, EPOCH_FIRST + 64)
LMS_LANES = (0, 3)
LMS_STEPS = 72                  # samples per lane before the one of the other sign
LMS_GAP = 16                    # monitor edges before the samples of the other sign


def build(run):
    ready = run.power_up()
    run.symbols(ready, CYCLES)
    run.symbols(ready, 600, "plus3")
    run.symbols(600, 1000, "minus3")
    run.symbols(1000, 1200, "plus3")

    # Full-scale coefficients, positive on even lanes and negative on odd lanes.
    items = []
    for lane in range(8):
        value = 511 if lane % 2 == 0 else -512
        for tap in range(TAPS):
            items += [("w", lane, COEF_A + tap, value), ("w", lane, COEF_B + tap, value)]
    edge = run.configure(ready, droop_shift=15, gain=8000, mu=2)
    edge = run.sequence(edge, items + [("w", UNIT_ALL, COMMIT, 0)])
    run.monitor(200, FIRST, plant_gain=0)

    for edge in (580, 980, 1180, 1500):
        run.sequence(edge, [("r", lane, STATE) for lane in range(8)])
    run.sequence(FIRST - 40, [("r", lane, GAIN) for lane in range(8)])
    run.require_gain_change(1300, FIRST)

    # NEGATIVE GAIN LIMIT
    # Constant symbols at +3 on both rails and one tap of +-100 give a target of +-600 and, with
    # DROOP_SHIFT = 6, a state of about +-1.23e6, so the DAC words stay inside their range. The
    # plant's gain of -9000 lies below the gain's range, so every observation steps the gain
    # down, by about 19 at LMS_MU = 0.
    run.constant(FIRST, THIRD, 3, 3)
    items = [("w", UNIT_ALL, DROOP_SHIFT, 6)]
    for lane in range(8):
        value = 100 if lane % 2 == 0 else -100
        for tap in range(TAPS):
            items += [("w", lane, COEF_A + tap, value if tap == 0 else 0),
                      ("w", lane, COEF_B + tap, value if tap == 0 else 0)]
    run.sequence(FIRST, items + [("w", UNIT_ALL, COMMIT, 0)])
    run.sequence(1800, [("w", UNIT_ALL, LMS_MU, 0)])

    # The first part's samples name records up to edge 1531, whose epoch the model applies at
    # edge 2633. The GAIN write comes after that apply. The second part's samples, from edge
    # 2100 with latencies up to 300 ns, name records from edge 1762 on, in epochs that are
    # applied from edge 2889. In the model every lane reaches -8192 by edge 3401, and the apply
    # at 3657 would take each of them below it.
    run.sequence(NEGATIVE_GAIN, [("w", UNIT_ALL, GAIN, -8000)])
    run.monitor(2100, SECOND_END, latency_ns=(150, 300), plant_gain=-9000)
    for edge in (2800, 3000, 3200, 3500, SECOND_END - 40):
        run.sequence(edge, [("r", lane, GAIN) for lane in range(8)])
    limits(run)


def block_sum(run, edge, value, polarizations):
    """A block with sum B = value under a = 64, b = 1 on tap 0 alone (value even)."""
    sum_i = 2 * round(value / 128)
    run.block(edge, sum_i, value - 64 * sum_i, polarizations)


def limits(run):
    # STATE OFF ITS LIMITS
    # A mute of every lane clears the accumulators, and the records before it are no longer
    # held. Full-scale coefficients on every tap then take the state of lanes 0 to 3 to
    # 2^23 - 1 and that of lanes 4 to 7 to -2^23 within about 45 cycles, with k = 15.
    run.constant(THIRD, PATH_START, 3, 3, polarizations=(0, 1))
    run.constant(THIRD, PATH_START, -3, -3, polarizations=(2, 3))
    run.write(THIRD, UNIT_TOP, MUTE, 0xFF)
    run.write(THIRD + 4, UNIT_TOP, MUTE, 0)
    items = [("w", UNIT_ALL, DROOP_SHIFT, 15), ("w", UNIT_ALL, GAIN, -1)]
    for tap in range(TAPS):
        items += [("w", UNIT_ALL, COEF_A + tap, 511), ("w", UNIT_ALL, COEF_B + tap, 511)]
    run.sequence(THIRD + 6, items + [("w", UNIT_ALL, COMMIT, 0)])

    # With a = 64 and b = 1 the blocks of +-3 symbols have B = +-6,240, which holds the state at
    # its limit. STATE reads 8191 and -8192 there.
    items = []
    for tap in range(TAPS):
        items += [("w", UNIT_ALL, COEF_A + tap, 64 if tap == 0 else 0),
                  ("w", UNIT_ALL, COEF_B + tap, 1 if tap == 0 else 0)]
    run.sequence(3910, items + [("w", UNIT_ALL, COMMIT, 0)])
    run.sequence(3928, [("r", lane, STATE) for lane in range(8)])

    # From 2^23 - 1, the blocks of POSITIVE_PATH and then POSITIVE_HOLD take the state to
    # 8,352,768, which is a fixed point at k = 15 since its s >>> 15 is 254, and a multiple
    # of 1024: STATE reads 8157. A state that saturated one lower stays one lower on the whole
    # path and reads 8156. From -2^23, NEGATIVE_PATH and NEGATIVE_HOLD end at the fixed point
    # -8,312,833, which reads -8119; one higher would read -8118.
    for offset in range(LMS_START - PATH_START):
        positive = POSITIVE_PATH[offset] if offset < len(POSITIVE_PATH) else POSITIVE_HOLD
        negative = NEGATIVE_PATH[offset] if offset < len(NEGATIVE_PATH) else NEGATIVE_HOLD
        block_sum(run, PATH_START + offset, positive, (0, 1))
        block_sum(run, PATH_START + offset, negative, (2, 3))
    run.sequence(3972, [("r", lane, STATE) for lane in range(8)])

    # LMS SUMS THROUGH THEIR LIMITS
    # Lanes 0 to 3 return to 2^23 - 1 on +3 symbols, so every record from 1024 to 1087 has
    # target 64 x 3 + 3 = 195 and the step t = (2^23 - 1) >>> 8 = 32,767 at LMS_MU = 0. Lane 0
    # gets LMS_STEPS samples of -512 (e = -560), so its sum rises by t and stays at 2^21 - 1
    # from the 65th on, then one of 511 (e = 463), which leaves 2^21 - 1 - t = 2,064,384.
    # Lane 3 gets samples of 511, down to -2^21, then one of -512, which leaves -2,064,385.
    # Each last sample comes LMS_GAP monitor edges after the others, so it reaches the tile
    # after them in any lookup the interface allows. The apply of the epoch at edge 5449 then
    # sets the gains to 8064 and -8065 (acc >>> 8). Limits one step short give 8063 and -8064,
    # and a limit of the other sign gives a gain of the other sign.
    run.constant(LMS_START, CYCLES, 3, 3, polarizations=(0, 1))
    run.constant(LMS_START, CYCLES, -3, -3, polarizations=(2, 3))
    run.sequence(LMS_START, [("w", UNIT_ALL, GAIN, 0)])
    first = mon_edge_before(core_time(4420)) + 1
    values = {0: (-512, 511), 3: (511, -512)}
    for step in range(LMS_STEPS):
        for position, lane in enumerate(LMS_LANES):
            number = HELD[(2 * step + position) % len(HELD)]
            run.exact_sample(first + 2 * step + position, lane, number, values[lane][0])
    last = first + 2 * LMS_STEPS + LMS_GAP
    for position, lane in enumerate(LMS_LANES):
        run.exact_sample(last + position, lane, HELD[-1], values[lane][1])
    run.sequence(5430, [("r", lane, GAIN) for lane in range(8)])
    run.sequence(5460, [("r", lane, GAIN) for lane in range(8)])
    run.require_gain_change(5449, 5451)
