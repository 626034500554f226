from dpd_model import (
    ACCEPT, CRC_ERRORS, DROP_LOOKUP, GAIN, IGNORED, MUTE, STATUS, UNIT_TOP, core_edge_after, core_time,
    mon_edge_before, mon_time,
)

# Meant for a start with every flop random. The core reset comes alone first, so the monitor
# domain keeps its random state until its own reset and stays idle until both resets have
# overlapped. The LMS is off until then, so that nothing the monitor domain sends can move a
# gain.
CORE_ALONE = 0
MON_ALONE = 500
BOTH = 800
CORE_AGAIN = 3000
CYCLES = 3900


def first_accesses(run, release, enable):
    run.read(release + 4, UNIT_TOP, MUTE)
    edge = run.sequence(release + 5, [("r", 0, GAIN), ("r", UNIT_TOP, CRC_ERRORS), ("r", UNIT_TOP, MUTE)])
    run.configure(edge, enable=enable)


def build(run):
    # CORE RESET ALONE
    release = run.core_reset(CORE_ALONE)
    run.symbols(release + 5, CYCLES)
    first_accesses(run, release, enable=0)
    run.register_traffic(release + 100, MON_ALONE + 200)

    # MONITOR RESET ALONE
    run.mon_reset(mon_edge_before(core_time(MON_ALONE)))

    # BOTH
    mon_start = mon_edge_before(core_time(BOTH))
    run.mon_reset(mon_start)
    release = run.core_reset(core_edge_after(mon_time(mon_start)))
    first_accesses(run, release, enable=1)
    run.monitor(release + 20, CYCLES, latency_ns=(60, 850), during_reset="future")
    run.write(release + 130, UNIT_TOP, DROP_LOOKUP, 0)
    run.read_counters(release + 200)
    run.read(release + 205, UNIT_TOP, STATUS)
    run.register_traffic(release + 220, CORE_AGAIN - 20)
    run.require_gain_change(release + 200, CORE_AGAIN)

    # EACH ALONE IN TRAFFIC
    release = run.core_reset(CORE_AGAIN)
    first_accesses(run, release, enable=1)
    run.write(release + 130, UNIT_TOP, DROP_LOOKUP, 0)
    run.read_counters(release + 200)
    mon_release = run.mon_reset(mon_edge_before(core_time(release + 300)))
    run.expect_sample(mon_release + 1, IGNORED)
    run.expect_sample(mon_release + 2, ACCEPT)
    after = core_edge_after(mon_time(mon_release + 40))
    run.read_counters(after)
    run.sequence(after + 6, [("r", lane, GAIN) for lane in range(8)] + [("r", UNIT_TOP, STATUS)])
