from dpd_model import (
    CRC_ERRORS, DROP_LOOKUP, GAIN, MUTE, UNIT_TOP, core_edge_after, core_time, mon_time,
)

CYCLES = 2000


def reset_edge(base, phase):
    """Edge that samples rst_n low, phase cycles after the first edge that follows a sample."""
    mon_edge = 0
    while mon_time(mon_edge + 1) < core_time(base):
        mon_edge += 1
    return core_edge_after(mon_time(mon_edge)) + phase


def build(run):
    ready = run.power_up()
    run.symbols(ready, CYCLES)
    run.configure(ready)
    run.monitor(200, CYCLES, latency_ns=(60, 250), during_reset="future")

    for phase, base in enumerate((450, 750, 1050, 1350, 1650)):
        start = reset_edge(base, phase)

        # BEFORE THE RESET
        run.write(start - 110, UNIT_TOP, MUTE, 0, crc_error=True)
        run.sequence(start - 100, [("w", phase, GAIN, 2000 + phase), ("r", phase, GAIN)])
        run.read_counters(start - 90)
        run.read(start - 9, UNIT_TOP, MUTE)
        run.read(start - 8, UNIT_TOP, MUTE)
        run.read(start - 1, phase + 1, GAIN)

        release = run.core_reset(start)

        # FIRST ACCESSES
        run.read(release + 4, phase, GAIN)
        edge = run.sequence(release + 5, [("r", phase, GAIN), ("r", UNIT_TOP, CRC_ERRORS),
                                          ("r", UNIT_TOP, MUTE)])
        run.configure(edge)
        run.write(release + 130, UNIT_TOP, DROP_LOOKUP, 0)
        run.read_counters(release + 200)
        run.sequence(release + 210, [("r", lane, GAIN) for lane in range(8)])
