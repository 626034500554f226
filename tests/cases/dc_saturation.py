from dpd_model import COEF_A, COEF_B, COMMIT, DROOP_SHIFT, GAIN, LMS_MU, STATE, TAPS, UNIT_ALL

# The first 1,700 cycles drive the state and the gain to their positive limits. The second part
# drives the gain to its negative limit, -8192, with applies that would take it further. It
# comes after the first part's cycles, so their vectors stay as they were.
FIRST = 1700
NEGATIVE_GAIN = 2700
CYCLES = 3800


def build(run):
    ready = run.power_up()
    run.symbols(ready, FIRST)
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
    run.constant(FIRST, CYCLES, 3, 3)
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
    run.monitor(2100, CYCLES, latency_ns=(150, 300), plant_gain=-9000)
    for edge in (2800, 3000, 3200, 3500, CYCLES - 40):
        run.sequence(edge, [("r", lane, GAIN) for lane in range(8)])
