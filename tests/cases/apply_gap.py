from dpd_model import CORE_PERIOD_PS, DROOP_SHIFT, GAIN, LANES, MUTE, STATE, UNIT_TOP, mon_period

CYCLES = 1900
LANE = 2
APPLY = 1608            # u_i + 16 for record 384, where the tiles sample the apply of epoch 1
RECORD = 127            # last record of epoch 1, overwritten by record 383 at edges 1589 to 1592

# The sample of record 127 taken at monitor edge 349 is popped from the crossing FIFO at edge
# 1581, reads the SRAM at 1586 and reaches the tile at 1590. The interface leaves that edge
# free, so it is taken from the RTL and the model checks it against the stated bounds.
MON_EDGE = 349
DELIVERED = 1590


def late_apply(run, start):
    """Both resets at edge start and then the stimulus of this run, every edge counted from start.
    The clocks must be in their power-up phase at start, since DELIVERED was taken from the RTL
    in that phase."""
    if start * CORE_PERIOD_PS % mon_period():
        raise ValueError(f"apply_gap: the clocks are out of their power-up phase at edge {start}")
    end = start + CYCLES
    ready = run.power_up(start)
    run.symbols(ready, end)
    run.constant(ready, end, 3, 3, polarizations=(LANE // 2,))
    run.configure(ready, mu=0)
    run.write(start + 150, LANE, DROOP_SHIFT, 15)
    run.monitor(start + 200, end, lanes=[lane for lane in range(LANES) if lane != LANE])

    # With k = 15 the lane's state is saturated long before record 127, so the step of the late
    # sample is -(2^23 - 1 >>> 8) and the apply moves the gain by -128.
    mon_start = start * CORE_PERIOD_PS // mon_period()
    run.late_sample(mon_start + MON_EDGE, LANE, RECORD, 100, start + DELIVERED)

    # MUTE TOGGLED AROUND THE APPLY
    # The tile samples mute 1 at the edges from DELIVERED - 1 to APPLY - 1 of the other parity.
    # The first clears the accumulators, the others fall on edges that are not datapath
    # edges, so the sample and the apply each wait through one stopped edge.
    delivered = start + DELIVERED
    apply = start + APPLY
    edge = delivered - 4
    while edge <= apply - 3:
        run.write(edge, UNIT_TOP, MUTE, 1 << LANE if (edge - delivered) % 2 == 0 else 0)
        edge += 1

    # Without symbols the lane's state stays zero after the clear, so the gain shows first in
    # the GAIN read and only later in the correction.
    run.gap(delivered - 10, APPLY - DELIVERED + 40)

    run.sequence(apply - 60, [("r", lane, GAIN) for lane in range(LANES)])
    run.sequence(apply - 1, [("r", LANE, GAIN), ("r", LANE, STATE)])
    run.sequence(apply + 80, [("r", lane, GAIN) for lane in range(LANES)])
    run.read_counters(apply + 100)
    run.sequence(end - 40, [("r", lane, GAIN) for lane in range(LANES)])
    run.require_gain_change(apply + 2, apply + 3)
    return end


def build(run):
    late_apply(run, 0)
