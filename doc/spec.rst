Zorilla-DPD specification
=========================

Zorilla-DPD is the transmit shaping path of a two-wavelength, dual-polarization
16QAM transmitter. It takes 32 PAM4 symbol pairs per cycle for each of four
polarizations from the framer and drives eight DAC lanes with 32 signed 8-bit
samples per cycle each. The core clock ``core_clk`` runs at 1.125 GHz (888.8 ps),
so every lane carries 36 GSa/s. Each lane is shaped by one hardened tile,
``dpd_tile``, which is placed eight times. The top, ``dpd_top``, holds the link
receiver, the feeders, the configuration engine, the monitor crossing and one
record SRAM per lane. The kit is ASAP7 and the flow is OpenROAD-flow-scripts
with our own Tcl hooks.

This document and the Zorilla-DPD interface are the reference for the RTL,
the reference model (``model/``) and the testbench. The interface gives the
ports, registers and packets and the cycle at which each event is seen at a
port. Its conventions (edges, shifts and saturation) hold here too. The
floorplan, clocking and power grid are derived in the Zorilla-DPD floorplan.

Tile function
-------------

The tile has ``TAPS`` = 4 taps. Four taps were chosen after the first
synthesis, because five gave about 62,000 cells per tile against the
planned 25,000 (see the run record of the first tile placement). Its registers split into two clock domains of
the same clock:

* the register domain (``dpd_tile_regs``), clocked on every edge of ``clk``;
* the datapath domain (FIR, droop, LMS, record, DAC word and valids), clocked
  through the tile's own clock gate.

Let M(u) be ``mute`` sampled at edge u. The register domain keeps two flops,
mq1 <= M and mq2 <= mq1. The datapath receives edge u if and only if ``clk`` has
edge u and either mq2 after edge u-1 is 0 or the tile is in reset. At a datapath
edge with M(u) = 1, every datapath register loads zero: selects and history,
coefficient multiples, partial sums, targets, block sums, state, product,
correction, valids, DAC word, record outputs and all eight LMS accumulators. The
gain is a register-domain register and keeps its value.

A reset (``rst_n`` low at an edge, with the clock running) loads every register
of both domains with its reset value, which is zero unless the register table
says otherwise.

Pipeline
~~~~~~~~

The datapath uses every register's value from before the edge, so a register
write sampled at edge u is used from the next edge on. This holds for
``DROOP_SHIFT`` in the state, ``LMS_MU`` in an observation and ``LMS_ENABLE`` in
an apply as for the coefficients and the gain.

At every datapath edge u with M(u) = 0:

* **C2, selects.** Each rail of each symbol is decoded into a one-hot select of
  the four levels. When ``sym_valid`` is 0 all selects are zero, which gives a
  zero product. The history register takes the selects of the last TAPS - 1
  symbols (29 to 31 for four taps) that the C2 register held before the edge.
  ``v2`` <= ``sym_valid``.
* **C3, partial sums.** For sample i, with x[j] the symbol at stream position j
  (positions -1 to -(TAPS - 1) come from the history), P_I[i] = sum over k of
  a_k times I(x[i-k]) and P_Q[i] = sum over k of b_k times Q(x[i-k]), each a
  signed 16-bit value. The products use the coefficient multiples register
  (-3c, -c, +c, +3c of the active coefficients, loaded at every datapath edge),
  selected by AND-OR. ``v3`` <= ``v2``.
* **C4, target.** y[i] = P_I[i] + P_Q[i], signed 16-bit. ``v4`` <= ``v3``.
* **C5, DAC word.** d[i] = sat_8((y[i] + corr + 8) >>> 4), where corr is the
  correction register's value before the edge. ``dac_valid`` <= ``v4``.

The absolute value of y is at most 8 x 3 x 512 = 12,288 for four taps (18,432
for six), so no point of the FIR overflows 16 bits. The sum y + corr + 8 is
formed in 18 bits.

Droop inverse
~~~~~~~~~~~~~

* **Block sum.** Two adder stages after C4: at edge u the first stage registers
  four sums of eight targets from the C4 register, and at edge u+1 the block sum
  B (signed 21 bits, at most 32 x TAPS x 2 x 3 x 512 in size, which is 393,216
  for four taps and 589,824 for six) is registered. B therefore belongs
  to the block that was in C4 two edges before.
* **State.** At every datapath edge, s <= sat_24(s - (s >>> k) + B), where s is
  the signed 24-bit state, k the ``DROOP_SHIFT`` register (0 to 15) and B the
  block sum register's value before the edge. The sum is formed in 25 bits, so
  that a saturated state plus a large block sum cannot wrap.
* **Product.** At every datapath edge the first product stage registers partial
  products of g and s, the gain and state registers' values before the edge.
  The second stage registers the 38-bit product.
* **Correction.** corr <= (product >>> 22), signed 16-bit, registered at the
  next edge, with copies for the four groups of eight samples.

Taken together: the DAC word registered at edge t uses
corr = (G(t-4) x S(t-4)) >>> 22, where G(u) and S(u) are the gain and state
after edge u. Counted in blocks, the correction added to block m comes from the
state after block m-6 was added. This lag of six blocks is fixed.

Record
~~~~~~

At a datapath edge u with M(u) = 0 and ``rec_take`` sampled at 1, the tile
registers ``rec_valid`` = 1, ``rec_target`` = y[0] from the C4 register before
the edge and ``rec_state`` = S(u-1). At any other datapath edge ``rec_valid``
<= 0. The recorded target is sample 0 of the block whose DAC word is registered
at the same edge u.

LMS
~~~

The tile registers ``lms_valid``, ``lms_epoch``, ``lms_target``,
``lms_state``, ``lms_sample``, ``lms_apply`` and ``lms_apply_epoch`` at every
datapath edge (zero at a muted edge), so an observation or an apply sampled at
datapath edge u acts once, at the next datapath edge (u+1 while the lane
runs), as follows. At that edge,
with M = 0 and the registered ``lms_valid`` at 1:

* e = ``lms_sample`` - (``lms_target`` >>> 2), in 15 bits
* t = ``lms_state`` >>> (8 + mu), signed 16-bit, mu being ``LMS_MU``
* acc[``lms_epoch``] <= sat_22(acc[``lms_epoch``] - sgn(e) x t)

At that edge, with M = 0 and the registered ``lms_apply`` at 1, with p the
registered ``lms_apply_epoch``:

* if ``LMS_ENABLE`` is 1, gain <= sat_14(gain + (acc[p] >>> 8))
* acc[p] <= 0

The top never sends ``lms_valid`` and ``lms_apply`` for the same epoch at the
same edge. A register write to ``GAIN`` at the edge where an apply acts wins
over the apply.

Top function
------------

The top's behaviour at its ports is given in full in the Zorilla-DPD
interface. Its clock gates are arranged as follows.

Clock gates
~~~~~~~~~~~

Nine clock gates stand near the root of ``core_clk``: one for each tile and one
for the feeder registers (C0 symbol registers and C1). A tile's gate is enabled
when the lane is not muted, when a configuration access to that tile is in
flight, or during reset. Every gate's test enable is ``scan_en``. ``mon_clk``
clocks only the FIFO's write side and its input registers.

