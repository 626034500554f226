from dpd_model import (
    CRC_ERRORS, DROP_LOOKUP, GAIN, MUTE, UNIT_TOP, core_edge_after, core_time, mon_time,
)

# The reset starts 0 to 17 cycles after a sample's first core edge, across the whole crossing of
# that sample from its write to the return of the read pointer.
PHASES = range(18)
CYCLES = 5900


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

    for phase in PHASES:
        start = reset_edge(450 + 300 * phase, phase)
        lane = phase % 8

        # BEFORE THE RESET
        run.write(start - 110, UNIT_TOP, MUTE, 0, crc_error=True)
        run.sequence(start - 100, [("w", lane, GAIN, 2000 + phase), ("r", lane, GAIN)])
        run.read_counters(start - 90)
        run.read(start - 9, UNIT_TOP, MUTE)
        run.read(start - 8, UNIT_TOP, MUTE)
        run.read(start - 1, (lane + 1) % 8, GAIN)

        release = run.core_reset(start)

        # FIRST ACCESSES
        run.read(release + 4, lane, GAIN)
        edge = run.sequence(release + 5, [("r", lane, GAIN), ("r", UNIT_TOP, CRC_ERRORS),
                                          ("r", UNIT_TOP, MUTE)])
        run.configure(edge)
        run.write(release + 130, UNIT_TOP, DROP_LOOKUP, 0)
        run.read_counters(release + 200)
        run.sequence(release + 210, [("r", lane, GAIN) for lane in range(8)])
