from dpd_model import (
    CRC_ERRORS, DROP_LOOKUP, GAIN, MON_PERIOD_PS, MUTE, STATUS, UNIT_TOP, core_edge_after, core_time,
    mon_time,
)

CYCLES = 3400


def build(run):
    ready = run.power_up()
    run.symbols(ready, CYCLES)
    run.configure(ready, mu=0)
    run.monitor(200, CYCLES, latency_ns=(60, 850), during_reset="future")

    # The core reset starts from four cycles before to four cycles after the monitor reset.
    for offset, base in zip((-4, -2, 0, 2, 4), (450, 750, 1050, 1350, 1650)):
        mon_start = (core_time(base) - mon_time(0)) // MON_PERIOD_PS
        start = core_edge_after(mon_time(mon_start)) + offset
        run.sequence(start - 100, [("w", 7 - offset // 2, GAIN, 1500), ("r", 7 - offset // 2, GAIN)])
        run.read_counters(start - 90)
        run.read(start - 5, UNIT_TOP, MUTE)

        mon_release = run.mon_reset(mon_start)
        release = run.core_reset(start)
        run.read(release + 4, UNIT_TOP, MUTE)
        edge = run.sequence(release + 5, [("r", 0, GAIN), ("r", UNIT_TOP, CRC_ERRORS)])
        run.configure(edge, mu=0)

        settled = max(release + 130, core_edge_after(mon_time(mon_release)) + 130)
        run.write(settled, UNIT_TOP, DROP_LOOKUP, 0)
        run.read_counters(settled + 70)
        run.read(settled + 75, UNIT_TOP, STATUS)

    run.sequence(CYCLES - 60, [("r", lane, GAIN) for lane in range(8)])
    run.read_counters(CYCLES - 40)
    run.require_gain_change(2900, CYCLES)
