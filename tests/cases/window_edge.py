CYCLES = 2600


def build(run):
    run.opening(CYCLES, monitor_end=1150)

    # Samples placed from 56 cycles before a record's overwrite to 8 cycles after it, and from
    # 52 cycles before its write to 8 cycles after. Each carries the held target over four, so
    # the LMS sum does not depend on whether it is kept.
    run.probe(1150, 1800, "overwrite", range(-56, 9, 4))
    run.probe(1800, 2100, "write", range(-52, 9, 4))
    run.probe(2100, 2400, "overwrite", range(-50, -40))
    run.read_counters(1140)
    run.read_counters(1450, mode="sum")
    run.read_counters(1810, mode="sum")
    run.read_counters(2110, mode="sum")
    run.read_counters(2460, mode="sum")
    run.monitor(2470, CYCLES)
    run.register_traffic(200, CYCLES - 40)
