from dpd_model import GAIN, MUTE, STATUS, UNIT_TOP

CYCLES = 21500

# Every lane is muted for longer than 4096 records. Records 850 to 899 are the last ones
# taken before the mute, and their indices come round again while the lanes are muted.
MUTE_AT = 3650
UNMUTE_AT = 20060
LAST_RECORDS = (850, 899)


def build(run):
    run.opening(CYCLES)

    # CONFIGURATION TRAFFIC
    run.register_traffic(160, MUTE_AT - 20)
    run.register_traffic(MUTE_AT + 40, UNMUTE_AT - 20, spacing=(40, 120))
    run.register_traffic(UNMUTE_AT + 20, CYCLES - 100)
    for edge in (1000, 2000, 3000, 4500, 8000, 12000, 16000, 19500, 20900, CYCLES - 60):
        run.read_counters(edge)
    run.sequence(1100, [("r", UNIT_TOP, STATUS), ("r", UNIT_TOP, MUTE)])

    # LATENCY PROBE AFTER A GAP
    run.gap(1500, 6)

    # GAIN WRITE AT THE EDGE OF AN APPLY
    run.sequence(2116, [("w", 4, GAIN, 1234), ("r", 4, GAIN)])

    # MUTED WINDOW
    run.write(MUTE_AT, UNIT_TOP, MUTE, 0xFF)
    run.sequence(MUTE_AT + 20, [("r", lane, GAIN) for lane in range(8)])
    run.write(UNMUTE_AT, UNIT_TOP, MUTE, 0x00)
    run.sequence(UNMUTE_AT + 30, [("r", lane, GAIN) for lane in range(8)])
    run.stale(UNMUTE_AT + 40, UNMUTE_AT + 600, LAST_RECORDS)
    run.sequence(CYCLES - 80, [("r", lane, GAIN) for lane in range(8)])

    run.windows(load=(1600, 3600), muted=(3760, 5260), latency_probe=1506)
    run.require_gain_change(1400, 3600)
