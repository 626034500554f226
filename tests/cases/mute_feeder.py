from dpd_model import GAIN, MUTE, STATE, UNIT_TOP

CYCLES = 1500


def build(run):
    run.opening(CYCLES)

    # ONE EDGE OF EVERY LANE MUTED
    # A packet at edge t mutes every lane and the next one unmutes one lane again, so MUTE is
    # 0xFF after edge t+1 only. That lane clears its datapath at t+3 and takes C1 at t+4, which
    # must then hold the block sampled at t+2.
    for edge, running in ((600, 5), (700, 0), (800, 6)):
        run.write(edge, UNIT_TOP, MUTE, 0xFF)
        run.write(edge + 1, UNIT_TOP, MUTE, 0xFF & ~(1 << running))
        run.write(edge + 40, UNIT_TOP, MUTE, 0)
        polarization = running // 2
        if (run.codes[edge + 1, polarization] == run.codes[edge + 2, polarization]).all():
            raise ValueError(f"mute_feeder: blocks {edge + 1} and {edge + 2} are equal on lane {running}")

    # LONG MUTE OF EVERY LANE
    # Every lane stays muted long enough for the feeder gate to close. Lane 3 is then unmuted
    # alone by the packet at edge 1100, and its first block is the one sampled at edge 1103.
    run.write(900, UNIT_TOP, MUTE, 0xFF)
    run.write(1100, UNIT_TOP, MUTE, 0xF7)
    run.write(1200, UNIT_TOP, MUTE, 0)

    run.sequence(1000, [("r", lane, STATE) for lane in range(8)])
    run.sequence(1300, [("r", lane, GAIN) for lane in range(8)])
    run.read_counters(1330)
    run.register_traffic(150, 580)
