from dpd_model import (
    ACCEPT, GAIN, IGNORED, STATUS, UNIT_TOP, core_edge_after, core_time, mon_edge_before, mon_time,
)

CYCLES = 2400


def build(run):
    run.opening(CYCLES, mu=0)

    # The silence before each reset moves its start across the transfer of the last sample.
    for silence, base in enumerate((450, 820, 1190, 1560, 1930)):
        start = mon_edge_before(core_time(base))
        if silence:
            run.pause(core_edge_after(mon_time(start - silence)), core_edge_after(mon_time(start)))
        release = run.mon_reset(start)
        run.expect_sample(release + 1, IGNORED)
        run.expect_sample(release + 2, ACCEPT)
        run.read(core_edge_after(mon_time(start + 7)), UNIT_TOP, STATUS)
        after = core_edge_after(mon_time(release + 40))
        run.read_counters(after)
        run.sequence(after + 6, [("r", lane, GAIN) for lane in range(8)] + [("r", UNIT_TOP, STATUS)])
