from dpd_model import (
    ACCEPTED, COEF_A, COEF_B, COMMIT, CRC_ERRORS, DROOP_SHIFT, DROP_LOOKUP, GAIN, LMS_ENABLE, LMS_MU,
    MUTE, STATE, STATUS, TAPS, UNIT_ALL, UNIT_TOP,
)

CYCLES = 1000


def build(run):
    run.opening(CYCLES)

    # READ BACK
    lane = 3
    registers = [COEF_A + tap for tap in range(TAPS)] + [COEF_B + tap for tap in range(TAPS)]
    registers += [COMMIT, DROOP_SHIFT, GAIN, LMS_MU, LMS_ENABLE, STATE]
    edge = run.sequence(150, [("r", lane, register) for register in registers])
    run.sequence(edge, [("r", UNIT_TOP, MUTE), ("r", UNIT_TOP, STATUS)])

    # UNKNOWN ADDRESSES
    unknown = [("r", unit, GAIN) for unit in range(9, 15)] + [("w", 12, GAIN, 5)]
    unknown += [("r", 1, register) for register in (0x04, 0x05, 0x06, 0x07, 0x0C, 0x0D, 0x0E, 0x0F, 0x16, 0x1F)]
    unknown += [("w", 1, 0x07, 77), ("w", 1, STATE, 123), ("r", UNIT_ALL, GAIN),
                ("r", UNIT_TOP, 0x06), ("r", UNIT_TOP, 0x1F), ("w", UNIT_TOP, 0x09, 1),
                ("w", UNIT_ALL, 0x17, 3), ("w", UNIT_ALL, STATE, 3), ("r", 1, COEF_A + 2)]
    run.sequence(200, unknown)

    # BAD CRC
    run.write(240, 2, GAIN, 4000, crc_error=True)
    run.read(241, 2, GAIN, crc_error=True)
    run.write(260, UNIT_TOP, MUTE, 0xFF, crc_error=True)
    run.sequence(262, [("r", 2, GAIN), ("r", UNIT_TOP, MUTE)])
    run.read(280, UNIT_TOP, CRC_ERRORS)
    run.write(282, UNIT_TOP, CRC_ERRORS, 0x1234)
    run.read(284, UNIT_TOP, CRC_ERRORS)

    # BROADCAST AND COMMIT DURING TRAFFIC
    run.sequence(300, [("w", UNIT_ALL, COEF_A + 2, -50), ("w", UNIT_ALL, COEF_B + 1, 9),
                       ("r", 0, COEF_A + 2), ("r", 7, COEF_B + 1)])
    run.write(310, UNIT_ALL, COMMIT, 0)

    # FIELD WIDTHS
    run.sequence(320, [("w", 4, DROOP_SHIFT, 0x3FF7), ("r", 4, DROOP_SHIFT),
                       ("w", 5, COEF_A, 0x3E05), ("r", 5, COEF_A), ("w", 5, COMMIT, 0),
                       ("w", UNIT_TOP, MUTE, 0x3F00), ("r", UNIT_TOP, MUTE),
                       ("w", 6, LMS_ENABLE, 0x3FFE), ("r", 6, LMS_ENABLE),
                       ("w", 0, GAIN, 0x2000), ("r", 0, GAIN),
                       ("w", 0, LMS_MU, 0x3FF6), ("r", 0, LMS_MU),
                       ("w", 0, COEF_B, 0x3FF7), ("r", 0, COEF_B), ("w", 0, COMMIT, 0)])

    # BACK TO BACK
    items = []
    for step in range(40):
        lane = step % 8
        if step % 3 == 0:
            items.append(("w", lane, COEF_B + 3, step - 20))
        elif step % 3 == 1:
            items.append(("r", lane, COEF_B + 3))
        else:
            items.append(("r", lane, STATE))
    run.sequence(400, items)
    run.write(445, UNIT_ALL, COMMIT, 0)

    # COUNTERS
    run.read_counters(500)
    run.sequence(505, [("w", UNIT_TOP, DROP_LOOKUP, 0), ("w", UNIT_TOP, ACCEPTED, 1)])
    run.read_counters(560)

    # ACCESSES ON ONE REGISTER
    run.sequence(600, [("w", 2, GAIN, 1500), ("r", 2, GAIN), ("w", 2, GAIN, -1500), ("r", 2, GAIN)])
    run.sequence(620, [("w", 6, LMS_MU, 3), ("r", 6, LMS_MU)])

    run.register_traffic(650, 940)
    run.read_counters(960)
