from dpd_model import (
    COEF_A, COEF_B, COMMIT, DROOP_SHIFT, GAIN, LMS_ENABLE, LMS_MU, MUTE, STATE, UNIT_ALL, UNIT_TOP,
)

CYCLES = 2700
MUTED = 0b00100100


def build(run):
    run.opening(CYCLES, mu=0)
    run.register_traffic(150, 480)

    # ACCESSES TO MUTED TILES
    run.write(500, UNIT_TOP, MUTE, MUTED)
    reads = [COEF_A, COEF_A + 1, COEF_B, GAIN, STATE, DROOP_SHIFT, LMS_MU, LMS_ENABLE, COMMIT]
    edge = run.sequence(520, [("r", 2, register) for register in reads])
    edge = run.sequence(edge + 3, [
        ("w", 2, COEF_A + 1, 150), ("w", 2, COEF_B + 2, -20), ("w", 2, COMMIT, 0),
        ("w", 2, GAIN, 2600), ("w", 2, DROOP_SHIFT, 7), ("r", 2, COEF_A + 1), ("r", 2, GAIN),
        ("r", 2, DROOP_SHIFT), ("r", 2, STATE), ("w", 5, GAIN, -700), ("r", 5, GAIN),
        ("w", UNIT_ALL, COEF_B + 3, 5), ("w", 5, COMMIT, 0), ("r", 5, COEF_B + 3), ("r", 4, COEF_B + 3),
    ])
    run.sequence(700, [("r", 2, GAIN), ("r", 5, GAIN), ("r", 2, STATE), ("r", 5, STATE)])
    run.read_counters(760)
    run.write(900, UNIT_TOP, MUTE, 0)
    run.sequence(910, [("r", 2, GAIN), ("r", 5, GAIN)])
    run.write(1200, UNIT_ALL, COMMIT, 0)

    # STEADY LMS STEPS
    # Constant symbols and k = 0 hold the state of lanes 0 to 3, so every sample below gives
    # its lane the same step, and the sums depend on their low bits. Lane 2's state has bit 10
    # set. Lane 0 alternates between epoch 4 with a step of 48 and epoch 5 with 136, so bit 3
    # of the epoch 5 sum changes at every other step and that of epoch 4 never does.
    run.constant(1000, 1300, 1, 3, polarizations=(0,))
    run.constant(1300, CYCLES, 3, 1, polarizations=(0,))
    run.constant(1000, CYCLES, 3, 1, polarizations=(1,))
    run.sequence(990, [("w", lane, DROOP_SHIFT, 0) for lane in range(4)])
    run.numbered(1340, 1600, [(2, (290, 319))], plant_gain=8000)
    run.numbered(1600, 2190, [(0, (325, 383)), (0, (292, 310)), (2, (320, 383))], plant_gain=8000)
    run.numbered(2190, 2300, [(2, (325, 383))], plant_gain=8000)

    run.register_traffic(960, CYCLES - 100)
    run.read_counters(1320)
    run.sequence(CYCLES - 60, [("r", lane, GAIN) for lane in range(8)])
    run.read_counters(CYCLES - 40)
    run.require_gain_change(2200, CYCLES)
