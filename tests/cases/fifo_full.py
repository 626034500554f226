from dpd_model import ACCEPTED, COUNTER_MAX, CRC_ERRORS, DROP_FULL, DROP_LOOKUP, GAIN, MUTE, UNIT_TOP

# Stress condition outside the specification's operating range: mon_clk runs at 1.11 GHz
# (0.9 ns) instead of 250 MHz. The lookup serves at most three samples in four core cycles,
# so a sample on every monitor edge fills the crossing FIFO. mon_clk stays slower than
# core_clk, as DROP_FULL needs to count every refusal.
MON_HALF_PS = 450

OVERLOAD = (3000, 73500)        # samples for lane 6 alone, on every monitor edge
BAD_PACKETS = (3100, 3100 + COUNTER_MAX + 16)   # a packet with a bad CRC on every cycle
CYCLES = 75000


def build(run):
    run.opening(CYCLES)

    # BURSTS AMONG EXACT SAMPLES
    for start in (500, 1100, 1700, 2300):
        run.burst(start, start + 300)
        run.read_counters(start + 450, mode="sum")
    run.require_gain_change(1300, OVERLOAD[0])

    # SATURATION
    run.write(OVERLOAD[0] - 60, UNIT_TOP, DROP_FULL, 0)
    run.burst(OVERLOAD[0], OVERLOAD[1], lanes=[6])
    run.read(OVERLOAD[1] + 80, UNIT_TOP, DROP_FULL, check="saturated")

    # CRC_ERRORS TO ITS LIMIT
    # Every counter saturates at 16,383. During the overload, 16,399 packets with a bad CRC,
    # one per cycle, take CRC_ERRORS there, and it is read after them and after the clear of
    # the other counters below.
    for edge in range(*BAD_PACKETS):
        run.read(edge, UNIT_TOP, MUTE, crc_error=True)
    run.read(BAD_PACKETS[1] + 20, UNIT_TOP, CRC_ERRORS)

    # AFTER A CLEAR
    run.sequence(OVERLOAD[1] + 90, [("w", UNIT_TOP, counter, 0) for counter in (DROP_FULL, DROP_LOOKUP, ACCEPTED)])
    run.burst(OVERLOAD[1] + 200, OVERLOAD[1] + 700)
    run.read_counters(OVERLOAD[1] + 900, mode="sum")
    run.sequence(CYCLES - 60, [("r", lane, GAIN) for lane in range(8)])
