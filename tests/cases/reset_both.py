from dpd_model import (
    CRC_ERRORS, DROP_LOOKUP, GAIN, MUTE, STATUS, UNIT_TOP, core_edge_after, core_time, mon_edge_before,
    mon_time,
)

# The core reset starts in every cycle from 47 before to 53 after the monitor reset's first core
# edge. The two overlap by 1 to 48 cycles, so either one ends in every cycle of the request and
# acknowledge. Then one reset starts in every cycle of the release that follows a reset of both:
# the core reset 1 to 36 core cycles and the monitor reset 1 to 9 monitor cycles after the later
# end.
OFFSETS = range(-47, 54)
CORE_LATE = range(1, 37)
MON_LATE = range(1, 10)
TAIL = 1700
CYCLES = 47300


def first_accesses(run, release, lane):
    run.read(release + 4, UNIT_TOP, MUTE)
    edge = run.sequence(release + 5, [("r", lane, GAIN), ("r", UNIT_TOP, CRC_ERRORS)])
    run.configure(edge, mu=0)


def settle(run, end):
    run.write(end + 130, UNIT_TOP, DROP_LOOKUP, 0)
    run.read_counters(end + 150)
    run.read(end + 155, UNIT_TOP, STATUS)
    return end + 220


def both(run, edge, offset, accesses=True):
    """Both resets, the earlier one starting at edge and the core reset offset cycles after the
    monitor reset's first core edge. Returns the later of the two ends."""
    mon_start = mon_edge_before(core_time(edge - min(0, offset)))
    start = core_edge_after(mon_time(mon_start)) + offset
    earlier = min(start, core_edge_after(mon_time(mon_start)))
    lane = offset % 8
    run.sequence(earlier - 60, [("w", lane, GAIN, 1500), ("r", lane, GAIN)])
    run.read(earlier - 5, UNIT_TOP, MUTE)

    mon_release = run.mon_reset(mon_start)
    release = run.core_reset(start)
    if accesses:
        first_accesses(run, release, lane)
    return max(release, core_edge_after(mon_time(mon_release)))


def build(run):
    ready = run.power_up()
    run.symbols(ready, CYCLES)
    run.configure(ready, mu=0)
    run.monitor(200, CYCLES, latency_ns=(60, 850), during_reset="future")

    # OVERLAP
    edge = 400
    for offset in OFFSETS:
        edge = settle(run, both(run, edge, offset))

    # RELEASE
    for late in CORE_LATE:
        end = both(run, edge, 0, accesses=False)
        release = run.core_reset(end + late)
        first_accesses(run, release, late % 8)
        edge = settle(run, release)
    for late in MON_LATE:
        end = both(run, edge, 0)
        mon_release = run.mon_reset(mon_edge_before(core_time(end)) + late)
        edge = settle(run, max(end, core_edge_after(mon_time(mon_release))))

    # LMS STEPS AFTER THE LAST RESET
    run.sequence(edge + TAIL, [("r", lane, GAIN) for lane in range(8)])
    run.read_counters(edge + TAIL + 20)
    run.require_gain_change(edge, edge + TAIL)
    if edge + TAIL + 60 > CYCLES:
        raise ValueError(f"reset_both needs {edge + TAIL + 60} cycles")
