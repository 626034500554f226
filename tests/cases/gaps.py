import apply_gap
from dpd_model import GAIN, STATE, UNIT_ALL
from mute_feeder import mute_all_lanes

# This run also carries the scenarios of mute_feeder and apply_gap after its own 900 cycles,
# because the top's bench has room for twelve runs. It has no random register traffic, so its
# own cycles keep their vectors.
FEEDER = 1000
RESTART = 2000
CYCLES = RESTART + apply_gap.CYCLES


def build(run):
    run.opening(RESTART, gain=3000, droop_shift=6)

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
    run.gap(750, 150)

    run.sequence(600, [("r", lane, STATE) for lane in range(8)])
    run.sequence(700, [("w", UNIT_ALL, GAIN, -2500)] + [("r", lane, GAIN) for lane in range(8)])

    # SCENARIOS OF OTHER RUNS
    mute_all_lanes(run, FEEDER)
    apply_gap.late_apply(run, RESTART)
