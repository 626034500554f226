from dpd_model import DROOP_SHIFT, GAIN, LANES, MUTE, STATE, UNIT_TOP

CYCLES = 1900
LANE = 2
APPLY = 1608            # u_i + 16 for record 384, where the tiles sample the apply of epoch 1
RECORD = 127            # last record of epoch 1, overwritten by record 383 at edges 1589 to 1592

# The sample of record 127 taken at monitor edge 349 is popped from the crossing FIFO at edge
# 1581, reads the SRAM at 1586 and reaches the tile at 1590. The interface leaves that edge
# free, so it is taken from the RTL and the model checks it against the stated bounds.
MON_EDGE = 349
DELIVERED = 1590


def build(run):
    ready = run.power_up()
    run.symbols(ready, CYCLES)
    run.constant(ready, CYCLES, 3, 3, polarizations=(LANE // 2,))
    run.configure(ready, mu=0)
    run.write(150, LANE, DROOP_SHIFT, 15)
    run.monitor(200, CYCLES, lanes=[lane for lane in range(LANES) if lane != LANE])

    # With k = 15 the lane's state is saturated long before record 127, so the step of the late
    # sample is -(2^23 - 1 >>> 8) and the apply moves the gain by -128.
    run.late_sample(MON_EDGE, LANE, RECORD, 100, DELIVERED)

    # MUTE TOGGLED AROUND THE APPLY
    # The tile samples mute 1 at the edges from DELIVERED - 1 to APPLY - 1 of the other parity.
    # The first clears the accumulators, the others fall on edges that are not datapath
    # edges, so the sample and the apply each wait through one stopped edge.
    edge = DELIVERED - 4
    while edge <= APPLY - 3:
        run.write(edge, UNIT_TOP, MUTE, 1 << LANE if (edge - DELIVERED) % 2 == 0 else 0)
        edge += 1

    # Without symbols the lane's state stays zero after the clear, so the gain shows first in
    # the GAIN read and only later in the correction.
    run.gap(DELIVERED - 10, APPLY - DELIVERED + 40)

    run.sequence(APPLY - 60, [("r", lane, GAIN) for lane in range(LANES)])
    run.sequence(APPLY - 1, [("r", LANE, GAIN), ("r", LANE, STATE)])
    run.sequence(APPLY + 80, [("r", lane, GAIN) for lane in range(LANES)])
    run.read_counters(APPLY + 100)
    run.sequence(CYCLES - 40, [("r", lane, GAIN) for lane in range(LANES)])
    run.require_gain_change(APPLY + 2, APPLY + 3)
