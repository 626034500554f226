from dpd_model import GAIN, MUTE, STATE, UNIT_TOP

CYCLES = 1500


def mute_all_lanes(run, start):
    """Mutes every lane for one edge three times, then for 200 edges, from edge start on. Every
    lane must run unmuted on symbols from before start to the end, the edge that is returned."""

    # ONE EDGE OF EVERY LANE MUTED
    # A packet at edge t mutes every lane and the next one unmutes one lane again, so MUTE is
    # 0xFF after edge t+1 only. That lane clears its datapath at t+3 and takes C1 at t+4, which
    # must then hold the block sampled at t+2.
    for edge, running in ((start, 5), (start + 100, 0), (start + 200, 6)):
        run.write(edge, UNIT_TOP, MUTE, 0xFF)
        run.write(edge + 1, UNIT_TOP, MUTE, 0xFF & ~(1 << running))
        run.write(edge + 40, UNIT_TOP, MUTE, 0)
        polarization = running // 2
        if (run.codes[edge + 1, polarization] == run.codes[edge + 2, polarization]).all():
            raise ValueError(f"mute_feeder: blocks {edge + 1} and {edge + 2} are equal on lane {running}")

    # LONG MUTE OF EVERY LANE
    # Every lane stays muted long enough for the feeder gate to close. Lane 3 is then unmuted
    # alone by the packet at start + 500, and its first block is the one sampled three edges later.
    run.write(start + 300, UNIT_TOP, MUTE, 0xFF)
    run.write(start + 500, UNIT_TOP, MUTE, 0xF7)
    run.write(start + 600, UNIT_TOP, MUTE, 0)

    run.sequence(start + 400, [("r", lane, STATE) for lane in range(8)])
    run.sequence(start + 700, [("r", lane, GAIN) for lane in range(8)])
    return run.read_counters(start + 730)


def build(run):
    run.opening(CYCLES)
    mute_all_lanes(run, 600)
    run.register_traffic(150, 580)
