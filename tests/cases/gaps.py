from dpd_model import GAIN, STATE, UNIT_ALL

CYCLES = 900


def build(run):
    run.opening(CYCLES, gain=3000, droop_shift=6)

    # Gaps of one to eight cycles, then a gap long enough to empty the pipeline and the block sum.
    edge = 300
    for length in (1, 2, 1, 3, 5, 1, 8, 4, 1, 2):
        run.gap(edge, length)
        edge += length + 7 + length % 3
    run.gap(450, 1)
    run.gap(452, 1)
    run.gap(454, 2)
    run.gap(500, 20)
    run.gap(530, 1)
    run.gap(CYCLES - 150, 150)

    run.sequence(600, [("r", lane, STATE) for lane in range(8)])
    run.sequence(700, [("w", UNIT_ALL, GAIN, -2500)] + [("r", lane, GAIN) for lane in range(8)])
