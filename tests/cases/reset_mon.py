from dpd_model import GAIN, MON_PERIOD_PS, STATUS, UNIT_TOP, core_edge_after, core_time, mon_time

CYCLES = 2400


def mon_edge_near(edge):
    return (core_time(edge) - mon_time(0)) // MON_PERIOD_PS


def build(run):
    ready = run.power_up()
    run.symbols(ready, CYCLES)
    run.configure(ready, mu=0)
    run.monitor(200, CYCLES)

    # The silence before each reset moves its start across the transfer of the last sample.
    for silence, base in enumerate((450, 820, 1190, 1560, 1930)):
        start = mon_edge_near(base)
        if silence:
            run.pause(core_edge_after(mon_time(start - silence)), core_edge_after(mon_time(start)))
        release = run.mon_reset(start)
        run.read(core_edge_after(mon_time(start + 7)), UNIT_TOP, STATUS)
        after = core_edge_after(mon_time(release + 40))
        run.read_counters(after)
        run.sequence(after + 6, [("r", lane, GAIN) for lane in range(8)] + [("r", UNIT_TOP, STATUS)])
