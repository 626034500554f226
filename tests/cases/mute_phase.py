from dpd_model import GAIN, MUTE, RECORD_SPACING, RECORD_START, STATE, UNIT_TOP

CYCLES = 1800


def record_edge(number, release=48):
    return release + RECORD_START + RECORD_SPACING * number


def build(run):
    run.opening(CYCLES, mu=0)

    # Lane L is muted so that the tile first samples mute L cycles after a record strobe,
    # and unmuted in the same way.
    mask = 0
    for lane, number in enumerate((150, 170, 190, 210)):
        mask |= 1 << lane
        run.write(record_edge(number) + lane - 3, UNIT_TOP, MUTE, mask)
    run.read_counters(1000)
    for lane, number in enumerate((250, 270, 290, 310)):
        mask &= ~(1 << lane)
        run.write(record_edge(number) + lane - 3, UNIT_TOP, MUTE, mask)

    # Lanes 0 to 3 are then muted for a single edge, which the datapath sees as one clearing
    # edge followed by a running one.
    for phase, number in enumerate((330, 345, 360, 375)):
        edge = run.write(record_edge(number) + phase - 3, UNIT_TOP, MUTE, 0x0F)
        run.write(edge, UNIT_TOP, MUTE, 0)

    run.sequence(1010, [("r", lane, STATE) for lane in range(8)])
    run.sequence(1400, [("r", lane, GAIN) for lane in range(8)])
    run.read_counters(1420)
    run.sequence(CYCLES - 60, [("r", lane, GAIN) for lane in range(8)])
    run.read_counters(CYCLES - 40)
    run.register_traffic(200, 640, lanes=range(4, 8))
