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
clocks: core edge k at 444 + 888k ps and monitor edge j at H(2j + 1) ps, where
H is the run's half period of ``mon_clk``. H is 2000 ps (250 MHz) in every run
except ``fifo_full``.
The lookup itself is modelled by its accept rule and not by a FIFO, because the
specification fixes the outcome and leaves the timing free. Each accepted
sample reaches its tile with its epoch, held target, held state and sample
value, so the gain depends only on values and indices.

The model is the judge of what the specification fixes. It raises an error,
and the generator refuses the run, when the stimulus would make a compared
value depend on a choice that the specification leaves open. A case can mark
samples as open on purpose, as ``window_edge`` and the reset runs do.

A case can also give the edge at which the top delivers one sample to its tile,
which ``apply_gap`` needs. The interface leaves that edge free, so the case
takes it from the RTL's lookup pipeline. The model takes the sample only if a
lookup within the stated bounds (48 cycles after the port edge, 12 cycles before
the delivery) accepts it, and delivers it at the given edge. Such a run holds the
RTL's own lookup timing as well as the specification, and has to be moved with
that timing. The edge stays valid after a reset of both that starts where the
two clocks are in their power-up phase again, which is every 500 core cycles
(111 ``mon_clk`` cycles), so ``gaps`` can repeat the whole of ``apply_gap``
after such a reset.

Vectors
-------

The vectors are built with::

    python3 model/gen_vectors.py --out build/vectors

Names of runs may follow to build only those. The generator is deterministic
(seeds come from the run names) and writes ``core_in.hex``, ``mon_in.hex``,
``core_exp.hex`` and ``meta.hex`` for each run. Fields are packed from bit 0
and the spare top bits of each line are zero. Word 7 of ``meta.hex`` is the half
period of ``mon_clk`` in ps, which the bench applies. In CI at commit d8a2d0e
all fourteen runs took 62 s, of which ``fifo_full`` took 30 s and ``reset_both``
18 s. The bench's runs of the same CI took 31.6 s together at the top and 16.1 s
at the tile, by Verilator's own walltimes (the command's ``rtl_simulation_s``),
against the 40 s that the sign-off command asks for. On an otherwise idle
machine the top's runs of the same bench took 25.0 s. The time depends on the
machine's load: in CI at 18acffc the top's runs took 39.0 s.

The command allows a bench twelve runs, so each level runs twelve of the
fourteen:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - level
     - runs
   * - tile
     - ``workload``, ``gaps``, ``config``, ``dc_saturation``,
       ``mute_access``, ``mute_phase``, ``reset_core``, ``reset_mon``,
       ``reset_both``, ``window_edge``, ``mute_feeder``, ``apply_gap``
   * - top
     - ``workload``, ``gaps``, ``config``, ``dc_saturation``,
       ``mute_access``, ``mute_phase``, ``reset_core``, ``reset_mon``,
       ``reset_both``, ``reset_start``, ``window_edge``, ``fifo_full``

The top drops ``mute_feeder`` and ``apply_gap`` as runs of their own, but not
their scenarios. Each case file keeps its scenario in a function
(``mute_all_lanes`` and ``late_apply``), and ``gaps`` calls both after its
own 900 cycles. The top's bench on RTL and its gate-level runs therefore still
cover both faults that these cases were written for. This matters most for the
feeder gate, which is part of the top's RTL, so only the top's own gate-level
runs simulate its netlist. With the RTL of either fault restored on its own
(the feeder gate in ``dpd_clock_ctrl.sv``, the apply in ``dpd_tile_regs.sv``),
the top's ``gaps`` fails, from edge 1008 and from edge 3617 respectively, and
its other eleven runs pass.

We chose ``gaps`` as the host because it has no random register traffic. A
longer run then leaves the vectors of its first 900 cycles exactly as they
were, and the vectors of every other run are unchanged. ``apply_gap`` after the
reset at edge 2000 matches the standalone run in every DAC word of lane 2 that
both compare, and in every response except the gains of the other lanes.
Merging two of the older runs would have changed their stimulus.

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
     - 3,900
     - Gaps of 1 to 8 cycles and of 20 cycles, with random data on the
       idle cycles. Then the mutes of ``mute_feeder`` from edge 1000, and
       the whole of ``apply_gap`` after a reset of both at edge 2000.
     - R1
   * - ``window_edge``
     - 2,600
     - Samples from 56 cycles before to 8 cycles after a record's
       overwrite, and around its write. Counters are read as sums.
     - R2, R7
   * - ``reset_core``
     - 5,900
     - Eighteen core resets of 48 cycles, started 0 to 17 cycles after a
       sample's first core edge, with a sample on every monitor edge.
       Packets at r+4 (ignored) and r+5.
     - R3, S5
   * - ``reset_mon``
     - 2,400
     - Five monitor resets of 12 cycles with a sample on every monitor
       edge, preceded by 0 to 4 silent monitor cycles. ``STATUS`` is read
       inside each reset. With the first edge e that samples ``mon_rst_n``
       high, the sample at e+1 must be ignored and the one at e+2 accepted.
     - R3
   * - ``reset_both``
     - 47,300
     - Both resets at their minimum lengths, the core reset starting in
       every cycle from 47 before to 53 after the monitor reset's first
       core edge. Then, after a reset of both, a core reset alone 1 to 36
       core cycles or a monitor reset alone 1 to 9 monitor cycles after the
       later end. LMS steps after the last reset.
     - R3, S5
   * - ``reset_start``
     - 3,900
     - Written for a random start: the bench runs it with every flop
       random (seed 5). The core reset alone comes first, with the monitor
       idle and its domain never reset, then the monitor reset alone, then
       both together. The LMS stays off until both have overlapped. Then
       monitor traffic, LMS steps, and each reset alone in traffic with the
       first packet and the first sample that the interface accepts.
     - R3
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
     - 5,520
     - k = 15, coefficients of 511 (even lanes) and -512 (odd lanes), runs
       of +3, -3 and +3 of 547, 400 and 200 cycles, gain 8000 driven into
       saturation at 8191 by the LMS. From edge 1700 constant +3 symbols, one
       tap of 100 (even lanes) or -100 (odd lanes), k = 6 and ``LMS_MU`` = 0,
       a ``GAIN`` write of -8000 at edge 2700 and samples from a plant gain
       of -9000, so the LMS drives every gain to -8192 by edge 3401, and the
       apply at 3657 would take it further. ``GAIN`` is read five times
       from edge 2800. From edge 3860 the state leaves each of its limits
       and the LMS sums pass theirs, as given under Saturation limits. The
       vectors of the first 3,800 cycles are the same as those of the first
       two parts alone.
     - R6
   * - ``config``
     - 1,000
     - Bad CRCs, units 9 to 14, taps 5 to 7, unused registers, a write to
       ``STATE``, a read of unit 15, broadcast writes, commits during
       traffic, 40 packets back to back, field widths and counter clears.
       Lane 0 gets ``LMS_MU`` = 6 and an odd Q coefficient at tap 0.
     -
   * - ``fifo_full``
     - 75,000
     - Stress run outside the specification's operating range, with
       ``mon_clk`` at 1.11 GHz (0.9 ns). Four bursts of 300 cycles with a
       sample on every monitor edge fill the FIFO, and exact samples between
       them move the gains. The counters are read as sums after each burst.
       Then lane 6 alone gets a sample on every edge for 70,500 cycles, and
       ``DROP_FULL`` must read 16,383. In the same cycles 16,399 packets
       with a bad CRC, one per cycle, take ``CRC_ERRORS`` to 16,383, which
       it must read after them and at the end. A clear of the three sample
       counters, one more burst and a sum read follow.
     - R4
   * - ``mute_feeder``
     - 1,500
     - Three times a packet mutes every lane and the next packet unmutes one
       of them (lanes 5, 0 and 6), so ``MUTE`` is 0xFF after a single edge.
       That lane's datapath takes C1 two edges after it clears, and its DAC
       words must show the block sampled two edges after the first packet,
       which differs from the one before it. Then every lane is muted for
       200 cycles and lane 3 is unmuted alone. Its first block must be the
       one sampled three edges after the packet, as the interface states
       under Symbol path and Mute.
     -
   * - ``apply_gap``
     - 1,900
     - Lane 2 runs with k = 15 on constant symbols, so its recorded state
       is saturated, and it gets a single monitor sample, for the last
       record of epoch 1. The top delivers it at edge 1590, after ``MUTE``
       has started to toggle on every cycle. The tile then samples mute 1 on
       alternate edges up to the apply at edge 1608, so the sample and the
       apply each wait through a stopped edge. The ``GAIN`` read after the
       apply must show a single step of -128, because an apply acts once, at
       the next datapath edge (LMS in the specification). The delivery edge
       comes from the RTL.
     -

The generator checks its own meta words: the full-load window has a valid DAC
word on every lane and cycle, the muted window has none, the latency probe
follows an idle gap, and the gain moves by an LMS step inside checked cycles
of ``workload``, ``reset_both``, ``reset_start``, ``fifo_full``,
``mute_access``, ``dc_saturation``, ``apply_gap`` and ``gaps``. It also checks
that every sample that a case names exists and has exactly the stated outcome
(the first samples after a monitor reset in ``reset_mon`` and ``reset_start``,
and the samples of the LMS sums in ``dc_saturation``, which must be accepted).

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
``window_edge`` and ``fifo_full``, where ``DROP_FULL``, ``DROP_LOOKUP`` and
``ACCEPTED`` are only compared as a sum (modes 2 and 3). The read of the
saturated ``DROP_FULL`` in ``fifo_full`` is compared exactly.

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

One looseness is known. A change of the lane's ``MUTE`` bit 4 to 14 cycles
after a sample's last lookup edge is treated as exact, although after a short
mute the interface would leave that sample's outcome open. In ``workload``,
``mute_phase``, ``mute_access``, ``mute_feeder``, ``apply_gap`` and ``config``,
which were checked for it, only long mutes fall in that range, where both
outcomes are the same. The other runs were not checked.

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

The accumulators saturate at 22 bits, so the order in which observations
reach a tile could change a sum. The interface bounds that order: an
observation reaches its tile after its port edge and at most 48 + 12 cycles
after it (the lookup bound and the delivery bound), which the model widens by
its 2 cycles of lookup margin. Steps of one sign give the same saturated sum
in any order, since either order of two of them from any value in range gives
the value plus both, clamped to the same limit. So the model refuses a run
only when the magnitudes of the nonzero steps added to one accumulator reach
2^21 and two steps of opposite signs into it have delivery windows that meet.
Below 2^21 no order can saturate the sum. It also refuses an ``LMS_MU`` write while
a sample that could be accepted for that lane may still reach the tile, 12
cycles after its lookup.

Faster monitor clock
--------------------

``fifo_full`` drives ``mon_clk`` at 1.11 GHz, outside the specification's
operating range, because at 250 MHz the FIFO cannot fill. The clock stays
slower than ``core_clk``, where the interface states that ``DROP_FULL`` counts
every refusal. The half period of 450 ps never puts a monitor edge on a core
edge.

Under this clock the model lets a sample be refused when eight or more samples
were taken in the 54 core cycles before it (the lookup bound of 48 cycles, 2 of
margin and 4 for the read pointer to reach the write side). Such a sample must
carry its record's target over four, so that it moves no gain whether it is
accepted or refused, and the generator refuses the run otherwise. Every such
sample adds exactly one to the sum of ``DROP_FULL``, ``DROP_LOOKUP`` and
``ACCEPTED``, which is what the bench compares. The model also refuses a sum
that reaches 16,383, where saturation would make it depend on the split. The
plant holds back an exact sample until the FIFO cannot be full, so the exact
samples between the bursts keep moving the gains.

The read of ``DROP_FULL`` after the overload is exact because saturation fixes
it. A lane's single-port SRAM serves at most one lookup per cycle and none at
its record write, which comes every fourth cycle. Over the S cycles since the
clear at most S - (S/4 - 1) samples of lane 6 can have been looked up, and the
others were refused. The model refuses the run unless this floor reaches
16,383, and in ``fifo_full`` it is 16,580. At 0.9 ns about 0.99 samples arrive
per core cycle against 0.75 lookups, so saturation takes about 70,000 cycles
and cannot be reached much sooner with ``mon_clk`` below ``core_clk``.

Readings of the specification
-----------------------------

Where the specification leaves room, the model takes the reading below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - question
     - reading in the model
   * - ``DROP_FULL``
     - Stays 0 at the specified ``mon_clk``, since one sample per cycle of
       it never fills the FIFO. Under the faster clock of ``fifo_full``, as
       given above.
   * - Top register read
     - Returns the value from before edge t+1. Increments and clears at one
       edge are avoided.
   * - Packets near a core reset
     - Responses due after edge a+1 are lost, and no effect survives.
   * - Write to ``STATUS``
     - No outcome is stated, so the model refuses it.

Self-test
---------

``python3 model/test_dpd_model.py`` checks Gray decoding, a single coefficient
on a single symbol, round half up (0.5, -0.5, 1.5, -1.5), DAC saturation at
127 and -128, the state at k = 15 saturating without wrap (R6), the CRC-8
check value 0xF4 of "123456789" and the CRC of a ``MUTE`` write (0x7E, also
worked by long division), a latency of 6 cycles, a droop lag of 6 blocks, the
held window of a record and the apply epochs. One more test runs 120 cycles of
random blocks with gaps through a tile and recomputes every DAC word with
scalar code from the equations of the specification. Two tests cover the faster
monitor clock: no sample is ever refused at 250 MHz, and at 1.11 GHz the ninth
sample in a row may be refused while a sample after 56 quiet cycles may not.
The saturation floor is checked at its edge: 76,384 samples of one lane in
80,000 cycles give 16,383 refusals, and one sample fewer is refused as a
stimulus. A tile that samples mute 1 at edges u-3 and u-1 only must take an
observation sampled at u-2 through the stopped edge u-1, and must apply the
epoch sampled at u once, at u+2. A late sample is delivered at an edge that a
lookup within the bounds allows, and refused at an edge past the delivery bound
or after its record's overwrite. One test takes an accumulator to 2^21 - 1 with
80 rising steps and then one falling step: the sum must be 2,064,384 when the
falling step's window comes after the others, and the model must refuse it
when the two windows meet. The last run gave 17 passed, 0 failed.


Resets
------

Every reset in every run is at its minimum length, 48 ``core_clk`` cycles for
``rst_n`` and 12 ``mon_clk`` cycles for ``mon_rst_n``. Every run except
``reset_start`` begins with both together. The table gives the run that covers each rule of the statement
of work on resets.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - rule
     - runs
     - how
   * - Core reset alone in mid-traffic
     - ``reset_core``, ``reset_start``
     - Symbols on every cycle, packets, and samples on every monitor edge.
   * - Monitor reset alone in mid-traffic
     - ``reset_mon``, ``reset_start``
     - Samples on every monitor edge, symbols and packets.
   * - Access in the first accepted cycle after a core reset
     - ``reset_core``, ``reset_both``, ``reset_start``
     - A packet at r+4 must be ignored and the one at r+5 answered. Symbols
       run on every cycle, so the block at r+5 is compared in the DAC words.
   * - Access in the first accepted cycle after a monitor reset
     - ``reset_mon``, ``reset_start``
     - The sample at e+1 must be ignored and the one at e+2 accepted,
       exactly. The counters and gains that follow are compared.
   * - The same on the monitor port after a core reset, or after both
     - not covered
     - The interface leaves every sample free from 48 cycles before the core
       reset until 64 cycles after ``fr_ready`` rises. The runs send
       samples there that name records far ahead, and check only that they
       leave no trace in the counters, gains and DAC words.
   * - Both resets together from a random start
     - ``reset_start`` (seed 5), ``tests/random_start/run.sh``
     - ``reset_core``, ``reset_mon`` and ``reset_both`` begin with both
       resets together, and the script runs them from random flops with
       seeds 1 to 4. In ``reset_start`` both come together after each has
       acted alone once, while the SRAM words and the registers that no
       reset loads are still random.
   * - Core reset alone from a random start
     - ``reset_start`` and the script
     - The core reset comes first with ``mon_rst_n`` high, and every
       ``core_clk`` port is compared from line 4. The monitor stays idle and
       the LMS off, because the monitor domain has not been reset.
   * - Monitor reset alone from a random start
     - ``reset_start`` and the script, in part
     - The monitor domain's first reset comes alone while the core runs,
       and every ``core_clk`` port is compared through it. The interface
       does not say what the monitor port does after resets that never
       overlapped, since only a reset of both zeroes the pointers, so the
       run keeps the monitor idle until both have overlapped. That is not
       covered.
   * - Reset in each cycle of a transfer through the FIFO
     - ``reset_core``, ``reset_mon``
     - The core reset starts 0 to 17 cycles after a sample's first core
       edge, across that sample's write, the two stages of the write
       pointer, the read and the read pointer's return. The monitor reset
       starts 1 to 5 monitor cycles after the last sample, across its write
       and the read pointer's return.
   * - Reset in each cycle of the reset handshake
     - ``reset_both``
     - With both at minimum length and the core reset starting in every
       cycle from -47 to +53, the overlap runs from 1 to 48 cycles, so
       either reset ends in every cycle of the request and acknowledge
       (at most three cycles of each clock each way). A reset alone then
       starts in every cycle of the release that follows a reset of both:
       the core reset 1 to 36 core cycles and the monitor reset 1 to 9
       monitor cycles after the later end.

The bench's own runs start from all zeros, except ``reset_start``, whose
plusargs add ``+verilator+rand+reset+2 +verilator+seed+5``. Verilator then gives
every flop, memory word and SRAM bit of the design its own random value, and
the later seed overrides the one that ``signoff`` puts first.
``tests/random_start/run.sh`` (``make random-start``, and a step of CI) builds
the bench with Verilator, ``--x-initial unique`` and the cell models of
``tests/four_state/``, and runs the four reset runs with seeds 1 to 4. A copy of
``reset_start`` whose lines 0 to 3 are compared with the outputs of an all-zero
start must pass from zeros and fail from every seed, which shows that the seeds
act. ``--selftest`` builds a copy of the RTL whose ``MUTE`` register has lost
its reset; ``reset_start`` must pass from zeros and fail from seed 1. The
script's last run, on f28c3f1 with these runs added, gave 21 passed, 0 failed,
and its self-test 2 passed, 0 failed.

Saturation limits
-----------------

Every value that the specification and the interface saturate is driven to
each of its limits, and the run then shows a limit that is one step short, or
of the other sign, at the ports. A value held at its limit can hide its last
bit: at the state's positive limit, 2^23 - 1 and 2^23 - 2 give the same
correction (G x s) >>> 22 for every gain, the same LMS step and the same
``STATE``. So the runs move the value off its limit along a path on which
the one-step difference stays and then shows. Each limit was changed in turn,
one line at a time, in a copy of the RTL, and ``scripts/bench_probe.sh`` ran
the bench of both levels on it (runs/bench_saturation.txt). Each change in
the last column fails at least one run at the top, and at the tile too
unless it is in a top register, except the two of the last row.

.. list-table::
   :header-rows: 1
   :widths: 16 14 46 24

   * - value
     - limits
     - run, and how the limit shows
     - changes that fail
   * - DAC word, sat_8
     - 127, -128
     - ``config`` and ``dc_saturation`` saturate the words both ways,
       ``gaps`` and ``apply_gap`` upwards.
     - ``dpd_tile.sv`` line 140: a limit of 126 or of -127; line 139: an
       overflow test on bits 13:8
   * - droop state, sat_24
     - 2^23 - 1
     - ``dc_saturation`` from edge 3860, lanes 0 to 3: from the limit, the
       block sums -6,000, -5,000 six times, 2,200 and then 254 (k = 15, a = 64
       and b = 1 on tap 0) end at 8,352,768, a fixed point and a multiple of
       1024, so ``STATE`` reads 8157 there and 8156 from a limit one lower.
     - ``dpd_droop.sv`` line 73: 2^23 - 2 (``STATE`` at edge 3982), or
       -2^23
   * - droop state, sat_24
     - -2^23
     - The same, lanes 4 to 7: 1,000, 5,600 twelve times, 4,000 and then
       -254 end at -8,312,833, where ``STATE`` reads -8119, and -8118 from
       a limit one higher.
     - line 74: -2^23 + 1 (``STATE`` at edge 3986), or 2^23 - 1
   * - LMS sum, sat_22
     - 2^21 - 1
     - ``dc_saturation``, lane 0: 72 steps of +32,767 into one epoch's sum,
       which saturates from the 65th, then one of -32,767 that must reach
       the tile after them, so the apply at edge 5449 adds 2,064,384 >>> 8 =
       8064 to a gain of 0. A limit one lower gives 8063. With a limit of
       the other sign the gain goes negative, and the lane's DAC words
       differ from edge 5453.
     - ``dpd_lms.sv`` line 67: 2^21 - 2 (``GAIN`` at edge 5470), or -2^21
   * - LMS sum, sat_22
     - -2^21
     - The same, lane 3, with steps of -32,767 and then +32,767:
       -2,064,385 >>> 8 = -8065, and -8064 from a limit one higher.
     - line 68: -2^21 + 1 (``GAIN`` at edge 5473), or 2^21 - 1
   * - gain, sat_14
     - 8191
     - ``dc_saturation``, first part: the LMS drives a gain of 8000 past
       the limit.
     - ``dpd_tile_regs.sv`` line 105: 8190 (``GAIN`` at edge 1670), or
       -8192
   * - gain, sat_14
     - -8192
     - ``dc_saturation``, second part: every gain reaches -8192 by edge
       3401, and the apply at 3657 would take it further.
     - line 106: -8191 (DAC words of lane 6 from edge 2893), or 8191
   * - ``DROP_FULL``
     - 16,383
     - ``fifo_full``: at least 16,580 refusals in the overload, read
       exactly.
     - ``dpd_cfg_engine.sv`` line 147, the counters' shared limit, at
       16,382; line 160, this counter's increment stopped at 16,382
   * - ``CRC_ERRORS``
     - 16,383
     - ``fifo_full``: 16,399 packets with a bad CRC during the overload,
       read after them and at the end.
     - line 147; line 162, this counter's increment stopped at 16,382
   * - ``ACCEPTED``, ``DROP_LOOKUP``
     - 16,383
     - Not reached. Their counts are exact only at the specified 250 MHz,
       with at most one sample every 4.5 core cycles, so reaching
       16,383 takes about 73,700 core cycles for each counter, about 9 s
       more of the top's bench each, against its 25 s on an idle machine
       and the 40 s that the command asks for all runs together. Under the
       faster clock of ``fifo_full`` the interface does not fix how many
       samples the lookup takes, only how many it refuses. Their limit is
       the shared one of line 147, which the two counters above reach.
     - none: line 161 or 163, the increment of ``DROP_LOOKUP`` or
       ``ACCEPTED`` alone stopped at 16,382, passes every run (a miss)

No limit was found whose change no output can show.

These runs pass on the RTL of both levels and on the tile's two netlists of
run tile 14 (``signoff run --only gatesim``, runs/tile14_gatesim.txt). They
have not run on the top's netlists: the gate-level runs of run top 30, the
top's recorded sign-off, used the bench from before the second part of
``dc_saturation``.

Mutants
-------

``signoff run`` with ``--only mutants`` draws 30 mutants over all modules and
20 in control logic at each level. Every survivor of the default draw got a
run that fails with it, or stays with the reason that no run can show it.
With the runs above the tile catches 30 of 30 and 20 of 20. The top catches 27
of 30 and 19 of 20 (``--only mutants`` on f28c3f1 with ``fifo_full`` and the
reset runs added), and its survivors are mutants 8, 13 and 27 of the first
draw and 105 of the second. The counts and survivors stayed the same when
``gaps`` took over the scenarios of ``mute_feeder`` and ``apply_gap`` at the
top. CI at commit d8a2d0e, with the third part of ``dc_saturation`` and the
bad packets of ``fifo_full``, gave the same counts and survivors at both
levels. Each targeted change was also applied

by hand to a copy of the RTL, and the run named below failed with it. Changes
at the saturation limits, outside the draw, are under Saturation limits.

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
     - ``dpd_obs_fifo.sv`` line 203: the seen drop toggle stuck at 0
     - ``fifo_full``. Once the first refusal has flipped the toggle,
       ``DROP_FULL`` counts on every cycle, and the sum read after the
       first burst is 76 too high. At the specified clocks the FIFO never
       fills, which is why no other run can show it.
   * - top
     - ``dpd_cfg_engine.sv`` line 147: ``DROP_FULL`` does not saturate
     - ``fifo_full``. The overload refuses 16,681 samples, so the counter
       wraps and reads 297 where 16,383 is expected.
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
       over full-load window. It prints both windows for the top's clock
       network, registers and combinational cells and for each tile, and
       fails on any driver of a loaded net without parasitics
     - ``--selftest``: the two windows exchanged
   * - ``scripts/vt_mix.tcl``
     - SLVT share of the standard cells of a database
     - a limit of -1%
   * - ``scripts/check_floorplan.tcl``
     - utilization, aspect, pin sides and order, macro orientation, channels,
       chains and routing layers, on the floorplan and placed databases of
       each level
     - the tile's scan pins asked for on the north edge, and 52% utilization

