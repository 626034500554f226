from dpd_model import COEF_A, COEF_B, COMMIT, GAIN, STATE, TAPS, UNIT_ALL

CYCLES = 1700


def build(run):
    ready = run.power_up()
    run.symbols(ready, CYCLES)
    run.symbols(ready, 600, "plus3")
    run.symbols(600, 1000, "minus3")
    run.symbols(1000, 1200, "plus3")

    # Full-scale coefficients, positive on even lanes and negative on odd lanes.
    items = []
    for lane in range(8):
        value = 511 if lane % 2 == 0 else -512
        for tap in range(TAPS):
            items += [("w", lane, COEF_A + tap, value), ("w", lane, COEF_B + tap, value)]
    edge = run.configure(ready, droop_shift=15, gain=8000, mu=2)
    edge = run.sequence(edge, items + [("w", UNIT_ALL, COMMIT, 0)])
    run.monitor(200, CYCLES, plant_gain=0)

    for edge in (580, 980, 1180, 1500):
        run.sequence(edge, [("r", lane, STATE) for lane in range(8)])
    run.sequence(CYCLES - 40, [("r", lane, GAIN) for lane in range(8)])
    run.require_gain_change(1300, CYCLES)
