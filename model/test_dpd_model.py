import pathlib
import sys
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from dpd_model import (  # noqa: E402
    ACCEPT, COEF_A, COEF_B, COMMIT, COUNTER_MAX, DROOP_SHIFT, DROP, DROP_FULL, GAIN, GRAY_LEVEL, HISTORY,
    LANES, LMS_ENABLE, MON_HALF_PS, POLARIZATIONS, SAMPLES, TAPS, Observation, StimulusError, Tiles, Top,
    core_edge_after, core_time, crc8, make_word, mon_edge_before, mon_time, set_monitor_clock,
)

NO_LANES = np.zeros(LANES, bool)


def tile_edge(tiles, levels=None, access=None):
    valid = levels is not None
    if levels is None:
        levels = np.zeros((LANES, 2, SAMPLES), np.int64)
    tiles.edge(NO_LANES, NO_LANES, valid, levels, access or {}, False, [], None)


def tiles_with(coefficients_a, coefficients_b=(0,) * TAPS, gain=0, droop_shift=15):
    tiles = Tiles()
    for tap in range(TAPS):
        tile_edge(tiles, access={0: (1, COEF_A + tap, coefficients_a[tap])})
        tile_edge(tiles, access={0: (1, COEF_B + tap, coefficients_b[tap])})
    tile_edge(tiles, access={0: (1, GAIN, gain)})
    tile_edge(tiles, access={0: (1, DROOP_SHIFT, droop_shift)})
    tile_edge(tiles, access={0: (1, COMMIT, 0)})
    tile_edge(tiles)
    return tiles


def block(i_levels, q_levels=None):
    levels = np.zeros((LANES, 2, SAMPLES), np.int64)
    levels[:, 0] = i_levels
    levels[:, 1] = i_levels if q_levels is None else q_levels
    return levels


def dac_after(coefficients_a, i_levels, coefficients_b=(0,) * TAPS, q_levels=None):
    tiles = tiles_with(coefficients_a, coefficients_b)
    tile_edge(tiles, block(i_levels, q_levels))
    for _ in range(3):
        tile_edge(tiles)
    return tiles.dac[0]


def crc_by_division(value, width):
    remainder = value << 8
    for bit in range(width + 7, 7, -1):
        if remainder >> bit & 1:
            remainder ^= 0x107 << (bit - 8)
    return remainder


# TESTS

def test_gray_decode():
    assert GRAY_LEVEL[[0b00, 0b01, 0b11, 0b10]].tolist() == [-3, -1, 1, 3]


def test_one_coefficient_one_symbol():
    # a1 = 100 and a single +3 at symbol 5, every other symbol -1
    levels = np.full(SAMPLES, -1)
    levels[5] = 3
    dac = dac_after((0, 100, 0, 0, 0), levels)
    assert dac[0] == 0                          # (0 + 8) >>> 4, history empty
    assert dac[1] == -6                         # (-100 + 8) >>> 4 = -5.75 rounds down
    assert dac[6] == 19                         # (300 + 8) >>> 4
    assert dac[7] == -6


def test_round_half_up():
    assert dac_after((8, 0, 0, 0, 0), np.full(SAMPLES, 1))[0] == 1        # 0.5
    assert dac_after((8, 0, 0, 0, 0), np.full(SAMPLES, -1))[0] == 0       # -0.5
    assert dac_after((24, 0, 0, 0, 0), np.full(SAMPLES, 1))[0] == 2       # 1.5
    assert dac_after((24, 0, 0, 0, 0), np.full(SAMPLES, -1))[0] == -1     # -1.5


def test_dac_saturation():
    full = (511,) * TAPS
    assert dac_after(full, np.full(SAMPLES, 3), full)[10] == 127            # y = 15330
    lowest = (-512,) * TAPS
    assert dac_after(lowest, np.full(SAMPLES, 3), lowest)[10] == -128       # y = -15360
    assert dac_after(lowest, np.full(SAMPLES, -3), lowest)[10] == 127       # y = 15360


def test_state_saturates_without_wrap():
    tiles = tiles_with((0,) * TAPS)
    tiles.state[0] = (1 << 23) - 1
    tiles.block_sum[0] = 491520
    tile_edge(tiles)
    assert tiles.state[0] == (1 << 23) - 1      # 8388607 - 255 + 491520 needs 25 bits
    tiles.state[0] = -(1 << 23)
    tiles.block_sum[0] = -491520
    tile_edge(tiles)
    assert tiles.state[0] == -(1 << 23)
    tiles.state[0] = (1 << 23) - 1
    tiles.block_sum[0] = -491520
    tile_edge(tiles)
    assert tiles.state[0] == (1 << 23) - 1 - 255 - 491520


def test_crc8_check_value():
    assert crc8(int.from_bytes(b"123456789", "big"), 72) == 0xF4


def test_crc8_packet():
    upper = (1 << 23) | (8 << 19) | (0 << 14) | 0xFF       # write MUTE = 0xFF
    assert crc_by_division(upper, 24) == crc8(upper) == 0x7E
    assert make_word(1, 8, 0, 0xFF) == 0xC000FF7E


def test_latency_six():
    top = Top()
    codes = np.full((POLARIZATIONS, SAMPLES), 0b1010, np.uint8)
    valid = {}
    for edge in range(80):
        out = top.step(edge, edge >= 48, edge == 60, False, 0, codes)
        valid[edge] = bool(out["dac_valid"][0])
    assert [edge for edge in range(53, 80) if valid[edge]] == [65]


def test_droop_lag_six_blocks():
    tiles = tiles_with((511, 0, 0, 0, 0), gain=8191)
    tile_edge(tiles, block(np.full(SAMPLES, 3)))             # block m enters C2
    dacs = []
    for _ in range(10):
        tile_edge(tiles)
        dacs.append(int(tiles.dac[0, 31]))
    # DAC word of block m is registered at the third edge after C2, block m+6 six edges later
    assert dacs[2] == (1533 + 8) >> 4
    assert dacs[3:8] == [0] * 5
    assert dacs[8] == ((8191 * 49056 >> 22) + 8) >> 4 == 6


def test_matches_scalar_equations():
    rng = np.random.default_rng(7)
    rail_a, rail_b, gain, shift = (200, 200, -36, 12, -4), (6, -4, 2, 0, 0), 3000, 6
    tiles = tiles_with(rail_a, rail_b, gain=gain, droop_shift=shift)
    cycles = 120
    valid = rng.random(cycles) > 0.2
    levels = GRAY_LEVEL[rng.integers(0, 4, size=(cycles, 2, SAMPLES))] * valid[:, None, None]
    got = []
    for cycle in range(cycles):
        tile_edge(tiles, block(levels[cycle, 0], levels[cycle, 1]) if valid[cycle] else None)
        got.append(tiles.dac[0].tolist())

    # Block c is in C2 after edge c, its DAC word is registered at edge c+3 with the
    # state after edge c-1, and its block sum enters the state at edge c+5.
    stream = levels.transpose(1, 0, 2).reshape(2, -1)
    stream = np.concatenate((np.zeros((2, HISTORY), np.int64), stream), axis=1)
    targets = []
    for cycle in range(cycles):
        row = []
        for sample in range(SAMPLES):
            position = HISTORY + cycle * SAMPLES + sample
            row.append(sum(rail_a[tap] * int(stream[0, position - tap])
                           + rail_b[tap] * int(stream[1, position - tap]) for tap in range(TAPS)))
        targets.append(row)
    state = {}
    value = 0
    for edge in range(cycles):
        block_sum = sum(targets[edge - 5]) if edge >= 5 else 0
        value = max(-(1 << 23), min((1 << 23) - 1, value - (value >> shift) + block_sum))
        state[edge] = value
    for cycle in range(1, cycles - 3):
        corr = (gain * state[cycle - 1]) >> 22
        expected = [max(-128, min(127, (target + corr + 8) >> 4)) for target in targets[cycle]]
        assert got[cycle + 3] == expected, cycle


def test_record_held_window():
    top = Top()
    codes = np.zeros((POLARIZATIONS, SAMPLES), np.uint8)
    for edge in range(1200):
        top.step(edge, edge >= 48, True, False, 0, codes)
    taken = core_time(60)
    assert top.status(0, 0, 60, 4, taken)[0] == DROP               # record 0 is written at 57 to 60
    assert top.status(0, 0, 70, 4, taken)[0] == ACCEPT
    assert top.status(0, 0, 1081, 1, taken)[0] == ACCEPT
    assert top.status(0, 0, 1090, 1, taken)[0] == DROP             # record 256 has overwritten it
    assert top.status(0, 256, 1090, 4, taken)[0] == ACCEPT
    assert top.status(0, 300, 200, 1, taken)[0] == DROP            # not yet recorded
    assert top.status(0, 4095, 200, 1, taken)[0] == DROP


def test_apply_epoch():
    top = Top()
    codes = np.zeros((POLARIZATIONS, SAMPLES), np.uint8)
    applies = {}
    for edge in range(400):
        top.step(edge, edge >= 48, False, False, 0, codes)
        if top.apply_epoch is not None:
            applies[edge + 1] = top.apply_epoch
    # records 0 and 64 are taken at edges 56 and 312
    assert applies == {72: 3, 328: 4}


def test_apply_once_across_stopped_edge():
    # Lane 0 samples mute 1 at edges u-3 and u-1 only, so u-1 and u+1 are not datapath edges.
    # The observation sampled at u-2 waits through u-1 and acts at u, and the apply sampled at
    # u waits through u+1 and acts once, at u+2.
    tiles = tiles_with((0,) * TAPS, gain=1000)
    tile_edge(tiles, access={0: (1, LMS_ENABLE, 1)})
    levels = np.zeros((LANES, 2, SAMPLES), np.int64)
    gains = {}
    for offset in range(-4, 4):
        mute = NO_LANES.copy()
        mute[0] = offset in (-3, -1)
        lms = [(0, 2, 0, 1 << 22, 5, (offset, offset))] if offset == -2 else []
        tiles.edge(NO_LANES, mute, False, levels, {}, False, lms, 2 if offset == 0 else None)
        gains[offset] = int(tiles.gain[0])
    # acc[2] = -(2^22 >>> 8) = -16384, which moves the gain by -64
    assert [gains[offset] for offset in range(-4, 4)] == [1000] * 6 + [936, 936]
    assert tiles.acc[0, 2] == 0



def accumulate(steps):
    """Lane 0's epoch 2 sum after the given (error sign, window) observations, one per edge,
    each with a saturated state, so that every step is 2^23 - 1 >>> 8 = 32,767."""
    tiles = tiles_with((0,) * TAPS)
    levels = np.zeros((LANES, 2, SAMPLES), np.int64)
    for error, window in steps:
        lms = [(0, 2, 0, (1 << 23) - 1, error, window)]
        tiles.edge(NO_LANES, NO_LANES, False, levels, {}, False, lms, None)
        tiles.edge(NO_LANES, NO_LANES, False, levels, {}, False, [], None)
    return int(tiles.acc[0, 2])


def test_accumulator_saturation_order():
    # 80 rising steps saturate the sum at 2^21 - 1 from the 65th on; a falling step that can
    # only come after them leaves 2^21 - 1 - 32,767 = 2,064,384.
    rising = [(-1, (10 * n, 10 * n + 64)) for n in range(80)]
    assert accumulate(rising) == (1 << 21) - 1
    assert accumulate(rising + [(1, (865, 929))]) == 2064384
    # A falling step that may reach the tile before the last rising one leaves the sum open.
    try:
        accumulate(rising + [(1, (850, 914))])
    except StimulusError:
        pass
    else:
        raise AssertionError("open saturated sum accepted")
    # Below 2^21 the order is free.
    assert accumulate(rising[:63] + [(1, (620, 684))]) == 62 * 32767

def late_sample(mon_edge, index, delivered, edges=1120):
    top = Top()
    codes = np.zeros((POLARIZATIONS, SAMPLES), np.uint8)
    observation = None
    next_mon = 0
    for edge in range(edges):
        while mon_time(next_mon) < core_time(edge):
            if next_mon == mon_edge:
                observation = top.observe(next_mon, True, True, 0, index, 0, delivered=delivered)
            else:
                top.observe(next_mon, True, False)
            next_mon += 1
        top.step(edge, edge >= 48, True, False, 0, codes)
    return observation


def test_late_sample_bounds():
    # Record 0 is taken at edge 56 and overwritten by record 256 at 1081 to 1084. The samples
    # at monitor edges 221 and 238 have their first core edges at 998 and 1074.
    assert late_sample(221, 0, 1018).outcomes == {ACCEPT}
    assert late_sample(238, 0, 1090).record == (48, 0)
    for mon_edge, delivered in ((221, 1070), (238, 1100)):
        try:
            late_sample(mon_edge, 0, delivered)
        except StimulusError:
            continue
        raise AssertionError(f"delivery at {delivered} taken")


def samples_on_every_edge(top, edges):
    top.observe(0, True, False)
    top.observe(1, True, False)
    return [top.observe(mon_edge, True, True, 0, 0, 0).refusable for mon_edge in range(2, edges)]


def test_fifo_refusal_rule():
    assert not any(samples_on_every_edge(Top(), 40))
    set_monitor_clock(450)
    try:
        top = Top()
        assert samples_on_every_edge(top, 40) == [False] * 8 + [True] * 30
        # A silence longer than the lookup bound and the pointer's return empties the FIFO.
        quiet = mon_edge_before(core_time(core_edge_after(top.taken[-1].time) + 56)) + 1
        for mon_edge in range(40, quiet):
            top.observe(mon_edge, True, False)
        assert top.observe(quiet, True, True, 0, 0, 0).refusable is False
    finally:
        set_monitor_clock(MON_HALF_PS)


def test_saturation_floor():
    # 80,000 cycles hold at most 60,001 lookups of one lane, so 76,384 samples for it must
    # leave 16,383 refused, and one sample fewer may leave 16,382.
    set_monitor_clock(450)
    try:
        top = Top()
        top.era = 0
        top.cleared[DROP_FULL] = 100
        first = mon_edge_before(core_time(102)) + 1
        for count, saturated in ((76383, False), (76384, True)):
            top.taken = [Observation(mon_edge, 6, 0, None, True) for mon_edge in range(first, first + count)]
            try:
                value = top._saturated(DROP_FULL, 80100)
            except StimulusError:
                value = None
            assert value == (COUNTER_MAX if saturated else None), (count, value)
    finally:
        set_monitor_clock(MON_HALF_PS)


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
