Verification plan
=================

The top-level testbench drives ``dpd_top`` from vectors and compares its
outputs on every ``core_clk`` cycle. The vectors come from a bit-exact,
cycle-level reference model of the top and its eight tiles, written from the
specification alone. We keep the model, its self-test and the vector generator
in ``model/``, and one Python file per run in ``tests/cases/``.

Reference model
---------------

``model/dpd_model.py`` holds every register that the specification names: the
C0 and C1 feeder, the selects and history, coefficient multiples, partial sums,
targets, the two block-sum stages, the state, both product stages, the
correction, the record outputs, the eight LMS accumulators, the gain and the
register domain with ``mq1``, ``mq2`` and the datapath clock enable. The top
part holds the reset synchronizers, ``fr_ready``, the configuration pipeline
with its responses at t+10, ``MUTE`` and the counters, the record index, the
record log and the apply strobe. The eight tiles are computed together with
NumPy in int64, with saturation by clamping and arithmetic shifts, so a cycle
costs about 0.15 ms.

The monitor port is modelled at the edges of ``mon_clk`` with the bench's
clocks: core edge k at 444 + 888k ps and monitor edge j at 2000 + 4000j ps.
The lookup itself is modelled by its accept rule and not by a FIFO, because the
specification fixes the outcome and leaves the timing free. Each accepted
sample reaches its tile with its epoch, held target, held state and sample
value, so the gain depends only on values and indices.

The model is the judge of what the specification fixes. It raises an error,
and the generator refuses the run, when the stimulus would make a compared
value depend on a choice that the specification leaves open. A case can mark
samples as open on purpose, as ``window_edge`` and the reset runs do.

Vectors
-------

The vectors are built with::

    python3 model/gen_vectors.py --out build/vectors

Names of runs may follow to build only those. The generator is deterministic
(seeds come from the run names) and writes ``core_in.hex``, ``mon_in.hex``,
``core_exp.hex`` and ``meta.hex`` for each run. Fields are packed from bit 0
and the spare top bits of each line are zero. All ten runs take about 6 s.

.. list-table::
   :header-rows: 1
   :widths: 14 8 58 20

   * - run
     - cycles
     - stimulus
     - findings
   * - ``workload``
     - 21,500
     - Symbols on every cycle, register traffic, monitor latency 150 to
       850 ns following ``dac_record_index``, latency probe after a 6-cycle
       gap at edge 1506, full load from edge 1600 to 3600. All lanes are
       then muted for 16,410 cycles (more than 4096 records), with the power
       window from 3760 to 5260. After unmute, samples for the last 50
       records before the mute must be dropped. A ``GAIN`` write lands on
       the apply at edge 2120.
     - R2, S3, S4
   * - ``gaps``
     - 900
     - Gaps of 1 to 8 cycles and of 20 cycles, with random data on the
       idle cycles.
     - R1
   * - ``window_edge``
     - 2,600
     - Samples from 56 cycles before to 8 cycles after a record's
       overwrite, and around its write. Counters are read as sums.
     - R2, R7
   * - ``reset_core``
     - 2,000
     - Five core resets of 48 cycles, started 0 to 4 cycles after a
       sample's first core edge. Packets at r+4 (ignored) and r+5.
     - R3, S5
   * - ``reset_mon``
     - 2,400
     - Five monitor resets of 12 cycles with a sample on every monitor
       edge, preceded by 0 to 4 silent monitor cycles. ``STATUS`` is read
       inside each reset.
     - R3
   * - ``reset_both``
     - 3,400
     - Both resets together, the core reset starting 4 cycles before to
       4 cycles after the monitor reset. LMS steps after the last one.
     - R3, S5
   * - ``mute_phase``
     - 1,800
     - Lanes 0 to 3 muted and unmuted with the tile's first ``mute``
       sample 0, 1, 2 and 3 cycles after a record strobe, then muted for a
       single edge at each of these phases. Lanes 4 to 7 and the monitor
       keep running.
     - R4, S2
   * - ``mute_access``
     - 2,700
     - Reads and writes of coefficients, ``COMMIT``, ``GAIN``,
       ``DROOP_SHIFT`` and ``STATE`` of muted lanes 2 and 5, then unmute
       and LMS steps on lane 2. From edge 1000 lanes 0 to 3 get constant
       symbols with k = 0, and noise-free samples of chosen records give
       lane 2 steps in epochs 4 and 5 and lane 0 steps in epoch 5, each
       one after a step of lane 1.
     - R5, S2
   * - ``dc_saturation``
     - 1,700
     - k = 15, coefficients of 511 (even lanes) and -512 (odd lanes), runs
       of +3, -3 and +3 of 547, 400 and 200 cycles, gain 8000 driven into
       saturation by the LMS.
     - R6
   * - ``config``
     - 1,000
     - Bad CRCs, units 9 to 14, taps 5 to 7, unused registers, a write to
       ``STATE``, a read of unit 15, broadcast writes, commits during
       traffic, 40 packets back to back, field widths and counter clears.
       Lane 0 gets ``LMS_MU`` = 6 and an odd Q coefficient at tap 0.
     -

The generator checks its own meta words: the full-load window has a valid DAC
word on every lane and cycle, the muted window has none, the latency probe
follows an idle gap, and the gain moves by an LMS step inside checked cycles
of ``workload``, ``reset_both``, ``mute_access`` and ``dc_saturation``.

What is compared
----------------

Every line is compared exactly (``fr_ready``, ``fr_rsp_valid``,
``dac_record_valid``, ``dac_record_index``, every ``dac_valid`` and all 2048
DAC bits) except these:

* lines 0 to 3, before the power-up reset has reached the tiles;
* lines a+2 and a+3 of every later core reset. The top's registers are reset
  there, but the DAC ports are tile registers that still carry two blocks
  taken before the reset.

Every response is compared exactly except the counter reads of
``window_edge``, where ``DROP_FULL``, ``DROP_LOOKUP`` and ``ACCEPTED`` are
only compared as a sum (modes 2 and 3).

Samples whose outcome is open carry the held target over four as their value,
so a kept sample adds sgn(0) = 0 to its accumulator. The gain and the DAC
words therefore stay fully compared in ``window_edge`` and after every reset.

Observation windows
-------------------

A sample taken at monitor edge j may be looked up at any core edge from the
first edge after it (L) to L + 48. Record i is written at an edge from u_i + 1
to u_i + 4. The model takes the lookup range with 2 cycles of margin on each
side and both write delays. A sample is exact only if its outcome is the same
over that whole range. In practice this excludes samples taken within about
52 cycles before a record's write or overwrite, and within 52 cycles before a
change of the lane's ``MUTE`` bit. With a 256-record depth of 909 ns, a
latency of up to about 860 ns is exact.

A sample taken from the edge that samples ``rst_n`` low until 68 cycles after
release is open in any case (ignored, dropped or accepted). The reset runs send
samples there whose index lies 2048 records ahead, so they can only be ignored
or dropped, and clear ``DROP_LOOKUP`` once the window has passed. A sample taken
before a core reset whose lookup range reaches a+2 has no lasting effect,
because the reset clears the counters, the accumulators and the gain.

A counter read or clear at edge e is exact only if no sample that could count
has its lookup range, plus 4 cycles for the count, across e. Bad CRCs are
counted within 10 cycles of the packet. The bench's monitor pauses around every
read of the sample counters.

The accumulators saturate at 22 bits, so the order of lookups could change a
sum. The model refuses a run in which the magnitudes added to one accumulator
reach 2^21. It also refuses an ``LMS_MU`` write while a sample that could be
accepted for that lane may still reach the tile, 12 cycles after its lookup.

Readings of the specification
-----------------------------

Where the specification leaves room, the model takes the reading below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - question
     - reading in the model
   * - Edge of ``lms_apply``
     - The tile samples it at u_i + 16, as it samples ``rec_take`` at u_i.
   * - ``obs_sample``
     - Signed 10-bit, as all arithmetic is two's complement.
   * - ``DROP_FULL``
     - Stays 0, since one sample per ``mon_clk`` cycle never fills the FIFO.
   * - Top register read
     - Returns the value from before edge t+1. Increments and clears at one
       edge are avoided.
   * - Packets near a core reset
     - Responses due after edge a+1 are lost, and no effect survives.
   * - ``STATUS``
     - 0 from 8 cycles after the monitor synchronizer holds its reset until
       release. Open from the monitor reset until 64 cycles after release.
   * - Write to ``STATUS``
     - No outcome is stated, so the model refuses it.
   * - ``LMS_ENABLE`` or ``DROOP_SHIFT`` written at an apply or state edge
     - The value from before the edge is used.

Self-test
---------

``python3 model/test_dpd_model.py`` checks Gray decoding, a single coefficient
on a single symbol, round half up (0.5, -0.5, 1.5, -1.5), DAC saturation at
127 and -128, the state at k = 15 saturating without wrap (R6), the CRC-8
check value 0xF4 of "123456789" and the CRC of a ``MUTE`` write (0x7E, also
worked by long division), a latency of 6 cycles, a droop lag of 6 blocks, the
held window of a record and the apply epochs. One more test runs 120 cycles of
random blocks with gaps through a tile and recomputes every DAC word with
scalar code from the equations of the specification. The last run gave
12 passed, 0 failed.

Mutants
-------

``signoff run`` with ``--only mutants`` draws 30 mutants over all modules and
20 in control logic at each level. Every survivor of the default draw got a
run that fails with it, or stays with the reason that no run can show it.
With the runs above the tile catches 30 of 30 and 20 of 20, and the top 27 of
30 and 17 of 20. Each targeted change was also applied by hand to a copy of
the RTL, and the run named below failed with it.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - level
     - mutant
     - caught by, or reason
   * - tile
     - ``dpd_droop.sv`` line 83: the copy of the state is not cleared
     - ``mute_phase``. A mute of a single edge gives one clearing edge and
       then a running one, so the uncleared copy reaches the correction and
       the DAC words. A longer mute clears it twice.
   * - tile
     - ``dpd_fir.sv`` line 143: the I partial sum of sample 6 is not
       cleared
     - ``mute_phase``. After a single-edge mute the running edge moves the
       partial sum into the target, and DAC sample 6 shows it.
   * - tile
     - ``dpd_tile_regs.sv`` line 90: bit 2 of ``LMS_MU`` stuck at 0
     - ``config``, which writes 6 to lane 0 and reads it back.
   * - tile
     - ``dpd_fir.sv`` line 35: bit 0 of the -3 term of sample 3, Q rail,
       tap 0
     - ``config``. The default coefficients are all even, so lane 0 gets
       -9 at tap 0 of the Q rail, and the LSB of the target reaches the
       rounding of the DAC word.
   * - tile
     - ``dpd_lms.sv`` line 78: bit 3 of the epoch 5 sum loads at a step of
       any epoch
     - ``mute_access``. Lane 0 steps alternately into epoch 4 by 48 and
       into epoch 5 by 136. Each epoch 4 step writes the same bit 3 into
       the epoch 5 sum, whose true bit 3 changes at every step, so the sum
       drifts by 8 per step and the gain after the apply at edge 2632 is
       one off.
   * - top
     - ``dpd_sram.sv`` line 13: state bit 10 inverted in lane 2's SRAM
     - ``mute_access``. Lane 2 has a constant state with bit 10 set,
       ``LMS_MU`` = 0 and about 60 samples of one error sign in each of
       epochs 4 and 5, so each step is 4 too small and the gain is one off.
   * - top
     - ``dpd_clock_gate.sv`` line 9: test enable of tile 0's root gate
       inverted, so the gate never closes
     - Equivalent at the ports. The root gate closes only after ``MUTE``
       has been set for five edges, when the tile's own gate already holds
       the datapath and both mute flops hold 1. Every access opens the root
       gate for its edge. On the extra edges only ``cfg_rdata`` moves, with
       the column's shared address, and the access that reads it loads it
       again.
   * - top
     - ``dpd_link_rx.sv`` line 31: the C0 packet valid is not reset
     - Equivalent. It lets in only the packet sampled at edge a+2, while
       ``fr_ready`` is still 1, and every register that uses that packet at
       a+3 is itself in reset. ``reset_core`` with packets added at a+2 and
       a+3 passed against the changed RTL.
   * - top
     - ``dpd_record.sv`` line 191: side 1's ``last_address`` loads at every
       edge
     - Equivalent. ``slot_address`` changes only at the edge before
       ``slot_now``, so both versions load the same value. A reset between
       the two edges leaves another address, but it also clears every
       lane's count, so no lookup uses the address before the next slot
       loads it.
   * - top
     - ``dpd_obs_fifo.sv`` line 203: the seen drop toggle stuck at 0;
       ``dpd_cfg_engine.sv`` line 147: ``DROP_FULL`` does not saturate
     - Unreachable at the specified clocks. The FIFO takes at most one
       sample per ``mon_clk`` cycle (4.5 core cycles) and is read on three
       core cycles of four, so it never fills and ``DROP_FULL`` stays 0.
   * - top
     - ``dpd_obs_fifo.sv`` line 102: the monitor side leaves the zeroed
       state without waiting for its own reset to end
     - Not visible where the outcome is fixed. It differs only when both
       resets overlap and the core reset ends first. Writes and ``STATUS``
       then reopen a few ``mon_clk`` cycles earlier after the monitor
       reset, where the interface leaves samples free and the model leaves
       ``STATUS`` open for 64 cycles.

Checks on the final netlists
----------------------------

These scripts cover what the sign-off command does not. Each prints one line
per item and a last line with PASS or FAIL, and each was seen to fail on a
broken input.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - script
     - what it does
     - its failing input
   * - ``scripts/scan_shift.sh tile|top``
     - Icarus on the final netlist with the kit's cell models, ``scan_en``
       high and both clocks at 10 ns. Every chain shifts a pattern longer
       than itself, and each ``scan_out`` must repeat its own ``scan_in``
       after the length in the stitch report, inverted when that length is
       odd. The netlist is traced from each ``scan_out`` back to its
       ``scan_in`` as well, and the flop count and order must match.
     - ``--selftest tile``: one stage skipped, two chains' inputs swapped and
       one stage tied low, in a copy of the tile's netlist
   * - ``scripts/flat_timing.sh``
     - OpenSTA with the top's and the eight tiles' final netlists and their
       SPEF files (``read_spef -path`` for each tile), one session for each
       mode and corner, with the top's SDC. It reports slack, insertion
       delay at the top's registers, the SRAMs and each tile, skew across the
       levels, and the worst paths across the tile boundary against the
       tile's port budgets of 400 ps in and 650 ps out. In shift mode the
       constant on ``scan_en`` is put on the scan flops' SE pins, because
       OpenSTA passes no edge through a clock gate whose SE is held at 1.
     - ``--selftest``: a tile SPEF with one net removed
   * - ``scripts/idle_power.sh``
     - the idle-power ratio: activity of the workload run on the final
       netlists, standard-cell power at TT with the SPEF files, muted window
       over full-load window
     - ``--selftest``: the two windows exchanged
   * - ``scripts/vt_mix.tcl``
     - SLVT share of the standard cells of a database
     - a limit of -1%
   * - ``scripts/check_floorplan.tcl``
     - utilization, aspect, pin sides and order, macro orientation, channels,
       chains and routing layers, on the floorplan and placed databases of
       each level
     - the tile's scan pins asked for on the north edge, and 52% utilization

