Zorilla-DPD integration notes
=============================

``dpd_top`` is handed to the chip as a hard block of 629.64 x 314.82 um on
ASAP7. It has one supply (``VDD`` with its return ``VSS``), two clocks
(``core_clk`` at 1.125 GHz and ``mon_clk`` at 250 MHz, asynchronous to each
other) and two active-low resets. It contains the eight ``dpd_tile`` macros and
the eight ``fakeram_256x64`` record SRAMs, and the chip places it as one
macro.

The figures below come from run top 30 (final database ``10_eco_flat``) with
the tile of run tile 13 (built at commit e0650a8), unless a line names
another source. Run top 30 is run top 29's routed top (``9_eco_vt``, built at
commit 37f21ce) after the flat threshold-voltage stage of commit 2f24cc2,
which swapped eight cells from LVT to SLVT on internal paths and moved no
wire, so the two share every placement, pin and wire; a figure read from the
layout of run top 29 therefore holds for run top 30. Both levels give SIGNOFF
PASS, and the project's own checks pass (see the last section).
Release 1.0, commit df17bb4, is the design before the RTL change
of commit 7ab4c7f and passes ``signoff run --release`` at both
levels (``runs/release_1.rst``); this macro has not been run with
``--release``. The SRAM has a typical timing view only, and the figures that
rest on it are marked as estimates.

Hand-off views
--------------

``make views`` (``flow/views.mk``) writes the views of both levels into
``build/views/dpd_top`` and ``build/views/dpd_tile``. The GDS, netlist and SPEF
are copies of the final stage's files, and the LEF, each Liberty view and each
SDC file come from a separate OpenROAD session
(``flow/common/write_views.tcl``). The target then compares the corners of the
Liberty views (``flow/common/compare_views.tcl``) and writes a checksum file. A
stage runs again when one of its inputs has changed or one of its files has
gone. ``make views`` stops with a message while the top's final database
``10_eco_flat`` is missing. Run top 30's views were written by the top lane of
``make signoff`` with their checksum files, and the GDS listed there is the
``10_eco_flat.gds`` that sign-off read (same SHA-256).
The tile's views are needed only to time the block flat.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written from
   * - ``dpd_top.gds``
     - layout, with the tile's GDS inside and no SRAM layout
     - ``10_eco_flat.gds``
   * - ``dpd_top.lef``
     - abstract with the signal pins, the supply straps on M9 and an
       obstruction on M1 to M9
     - ``10_eco_flat.odb`` (``write_abstract_lef``)
   * - ``dpd_top_slow.lib``, ``dpd_top_typ.lib``, ``dpd_top_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
     - ``10_eco_flat.odb`` with its SPEF, the tile's view of the same corner and
       the SRAM's typical view (``write_timing_model``)
   * - ``dpd_top.v``
     - netlist
     - ``10_eco_flat.v``
   * - ``dpd_top.spef``
     - parasitics of the routed top
     - ``10_eco_flat.spef``, the extraction of ``8_eco_close``, since the
       threshold-voltage stages moved no wire
   * - ``dpd_top_MODE_CORNER.sdc``, for ``func`` and ``shift`` at ``slow``,
       ``typ`` and ``fast``
     - ``constraints/dpd_top.sdc`` as sign-off reads it in that mode and corner
     - the same database and SPEF, with only that corner loaded

The Liberty views are written in the flow's mode, which leaves ``scan_en`` free
and its paths false. They therefore carry no arc for ``scan_en`` and only a
hold arc for ``scan_in``. The written SDC files count the port delays from a
register inside the block (``-reference_pin``), and that register moves with
the corner, so each corner has its own file. They serve with the netlist and
SPEF, not with the abstract, and chip timing in shift mode must use these
three. The platform's clock gate view passes no clock while the test enable
is held at 1, because its clock arcs carry the condition
``(ENA) + (!ENA * SE)``. The shift files are therefore written from copies of
the platform's SEQ Liberty without that condition
(``flow/common/icg_liberty.sh``, run by ``make views``), as sign-off does, and
a chip session in shift mode must read such a copy too. Otherwise the
registers behind the root gates stay untimed.

``make views-check`` loads the top's views in a fresh OpenROAD session for each
mode and corner and holds every endpoint's setup and hold slack within 0.5 ps
of the top's last whole sign-off run. Both read the same netlist, parasitics
and Liberty views, the tile's included, so only rounding separates them. On
run top 30's views all six sessions matched sign-off's worst setup and hold
to 0.1 ps (the top lane in ``runs/full_run_9.txt``; earlier runs in
``runs/views_check.rst``).

The record SRAM's Liberty file has a typical view only. It stands in all three
corners with a derate of 10% each way (``constraints/dpd_top.sdc``). These
figures rest on it and are estimates:

* every path that starts or ends at an SRAM, in the sign-off slack and in the
  three Liberty views;
* the SRAM clock pin arrivals below, whose pin loads come from the same view;
* the SRAMs' power and the power totals that include it;
* the top's static IR drop, which takes 3 mW for each SRAM from the
  specification's limits.

Pins and layers
---------------

The LEF is the reference for pin positions. Pins on the north and south edges
are M5 shapes and pins on the west and east edges are M4 shapes, each
0.024 x 0.192 um at the die edge. Positions are pin centres in um from the
die's south-west corner, along the edge, read from run top 29's LEF, which
has 2,784 signal pins. The DAC and ``fr_data`` pins stand over the tile
columns, so they move with the tile's outline: against run top 26's LEF
(run tile 11's outline) they moved by up to 0.67 um. The floorplan check of
run top 30 found every pin on its side and every bus in index order.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order along the edge
     - pins
     - position (um)
   * - north, M5
     - ``dac0_valid``, ``dac0_data[0]`` to ``[255]``, then ``dac1`` to
       ``dac3`` alike, one pin every 0.192 um
     - 4 x 257
     - 87.276 to 304.572
   * - north, M5
     - ``dac_record_valid``, ``dac_record_index[0]`` to ``[11]``
     - 13
     - 313.692 to 315.996
   * - north, M5
     - ``dac4`` to ``dac7``, as ``dac0``
     - 4 x 257
     - 324.876 to 542.172
   * - south, M5
     - ``fr_data[128p]`` to ``[128p+127]`` under column p, one pin every
       0.48 um
     - 512
     - 106.044 to 167.004 (p = 0), 224.844 to 285.804, 343.644 to 404.604,
       462.444 to 523.404 (p = 3)
   * - south, M5
     - ``fr_cfg_valid``, ``fr_cfg_data[0]`` to ``[31]``, ``fr_valid``,
       ``rst_n``, ``core_clk``, ``fr_ready``, ``fr_rsp_valid``,
       ``fr_rsp_data[0]`` to ``[31]``
     - 70
     - 303.612 to 325.788, ``core_clk`` at 314.844
   * - west, M4
     - ``obs_sample[0]`` to ``[9]``, ``obs_index[0]`` to ``[11]``,
       ``obs_lane[0]`` to ``[2]``, ``obs_valid``, ``mon_rst_n``, ``mon_clk``
     - 28
     - 153.228 to 161.580, ``mon_clk`` at 161.580
   * - east, M4
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` side by side for
       k = 0 to 51, 4.704 um per chain
     - 105
     - 35.100 to 279.708

The DAC pins of lane N run west to east from bit 0 to bit 255, in lane order
along the edge, and lanes 2p and 2p+1 stand above column p of the tile array.

The block routes signals on M2 to M7. Sign-off's ``routing`` found no net above
M7 (7,476 um of wire on M7 in run top 30, none on M8 or M9). Supply is a mesh on M8 and
M9 over the whole die. Its M9 straps are the supply pins, 77 for ``VDD`` and 78
for ``VSS`` in run top 29's LEF, 1.6 um wide at an 8 um pitch and running
south to north over the full height. The LEF obstructs M1 to M9 over the
whole outline, and the chip routes nothing across the block. It reaches the
signals at the edge pins and the supply through the bumps on the M9 straps.
Inside, the tiles route to M6 and take their supply from the top's M7 straps
on their M6 pins.

Clocks
------

``core_clk`` enters at the middle of the south edge and feeds nine root clock
gates (one for each tile and one for the feeder registers), the top's
register tree and the SRAM clock pins. ``mon_clk`` enters on the west edge and
clocks only the write side of the observation FIFO and its input registers. It
must run without stopping, at 250 MHz or faster, and slower than ``core_clk``.
Neither clock is divided or generated inside.

The insertion delay below is the midpoint of the early and late arrival at each
register clock pin, as sign-off and ``scripts/flat_timing.sh`` count it, with
5% OCV. All three columns are from ``scripts/flat_timing.sh`` on run top 30:
SS and FF from its default sessions (``runs/top30_flat_timing.txt``), TT from
its typical sessions (``FLAT_SESSIONS="func:typ shift:typ"``,
``runs/top30_flat_timing_tt.txt``); they equal run top 29's to 0.1 ps.
Sign-off's ``clocks`` figures put the
top's mean at 500.7 ps at SS, 372.4 ps at TT and 299.8 ps at FF in run top 30,
and the script's means agree with them at all three corners.

.. list-table::
   :header-rows: 1

   * - from the pin to
     - pins
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - top registers, ``core_clk``, min / mean / max
     - 3,612
     - 164.9 / 500.7 / 530.6
     - 141.7 / 372.4 / 401.5
     - 128.4 / 299.8 / 328.9
   * - SRAM clock pins, min / mean / max (estimate)
     - 8
     - 501.4 / 506.3 / 508.4
     - 377.5 / 381.2 / 386.1
     - 302.9 / 309.7 / 316.4
   * - tile registers, min / mean / max
     - 33,904
     - 491.2 / 507.4 / 525.9
     - 366.8 / 379.8 / 400.5
     - 292.1 / 307.3 / 330.3
   * - top registers, ``mon_clk``, min / mean / max
     - 251
     - 123.1 / 125.3 / 132.1
     - 89.0 / 90.8 / 95.3
     - 69.4 / 71.0 / 74.3

The minimum of the top's ``core_clk`` registers is that of two registers on a
copy of the channel root, ``u_clock_ctrl.tile_rst_n[2]`` and
``u_record.rec_take[2]``; the next earliest is at 448.0 ps at SS (see the
last section). The tiles' means at SS lie between 497.8 ps (tile 4) and
512.7 ps (tile 1), 2.9 ps before to 12.0 ps after the top's register mean;
at FF they lie 2.4 ps before to 17.8 ps after it.

.. list-table::
   :header-rows: 1

   * - mean at the tile's registers (ps)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SS
     - 511.4
     - 512.7
     - 507.7
     - 512.5
     - 497.8
     - 504.4
     - 508.2
     - 504.7
   * - TT
     - 387.7
     - 384.1
     - 382.1
     - 379.9
     - 373.5
     - 372.5
     - 382.8
     - 375.9
   * - FF
     - 317.6
     - 310.9
     - 310.8
     - 304.3
     - 302.9
     - 297.4
     - 311.8
     - 302.6

The Liberty views give the same trees as early minimum and late maximum
(``min_clock_tree_path`` and ``max_clock_tree_path``), without derates, each
counted to the registers inside the tiles too. In the views of run top 30
they are 150.0 and 534.4 ps for ``core_clk`` at SS, 131.0 and 403.0 ps at TT,
and 120.3 and 330.2 ps at FF (rise). The minimum is set by the two registers
that hang on a copy of the channel root (``u_clock_ctrl.tile_rst_n[2]`` and
``u_record.rec_take[2]``, 164.9 ps at SS in the flat sessions, see the last
section); without them the earliest register is at 448.0 ps at SS in the
flat sessions. Which sink gives the maximum was not read out. The table
above gives midpoints with OCV, so the two do not compare figure for
figure. ``write_timing_model`` alone left the tiles' own tree out of the
maximum (252.5 ps at SS, below the minimum). ``make views`` now writes both
arcs from ``report_clock_latency`` and checks that the maximum is not below the
minimum (runs/views_tree_path.rst). Views written before 10d3ccb must not be
used for these two arcs. For ``mon_clk`` they are 93.6 and 108.1 ps at SS,
70.5 and 80.5 ps at TT and 57.1 and 64.7 ps at FF (rise), read from the same
view files, since ``make views`` prints only ``core_clk``'s arcs.

The port budgets count from the mean arrival of their clock at the top's
registers. Sign-off's ``clocks`` check holds each register on a port path
within 5% of the period of that mean. The windows and the largest distance
from the mean in run top 30 are below.

.. list-table::
   :header-rows: 1

   * - clock, mode
     - port registers
     - window (ps)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``, func
     - 593
     - 44.4
     - 15.5
     - 19.2
     - 21.8
   * - ``mon_clk``, func
     - 26
     - 200
     - 6.8
     - 4.5
     - 3.3
   * - ``core_clk``, shift
     - 599
     - 500
     - 15.5
     - 19.2
     - 21.8
   * - ``mon_clk``, shift
     - 28
     - 500
     - 6.8
     - 4.5
     - 3.3

No port register is outside its window. The farthest at all three corners
and in both modes is ``u_link_rx.cfg_data[18]``, at 516.2 ps against the
mean of 500.7 ps at SS, and ``u_obs_fifo.in_entry[19]`` for ``mon_clk``.

Port budgets and constraints
----------------------------

``constraints/dpd_top.sdc`` is one file for both modes. Sign-off reads it once
with ``SIGNOFF_MODE`` set to ``func`` and once with ``shift``, and the flow reads
it without a mode. Each port delay counts from the mean clock arrival
(``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), and ``-min`` is 0 ps on all
ports.
The specification's limits (``signoff/dpd_top.limits.toml``) give the func
budgets. ``signoff/dpd_top.toml`` adds the scan ports in both modes and the
same budgets for all ports in shift mode.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``fr_valid``, ``fr_data``, ``fr_cfg_valid``, ``fr_cfg_data``
     - ``core_clk``
     - 400 ps in
     - 400 ps in
   * - ``fr_rsp_valid``, ``fr_rsp_data``, ``fr_ready``
     - ``core_clk``
     - 400 ps out
     - 400 ps out
   * - ``dacN_valid``, ``dacN_data``, ``dac_record_valid``,
       ``dac_record_index``
     - ``core_clk``
     - 355 ps out
     - 355 ps out
   * - ``obs_valid``, ``obs_lane``, ``obs_index``, ``obs_sample``
     - ``mon_clk``
     - 2.0 ns in
     - 2.0 ns in
   * - ``scan_en``
     - ``core_clk``
     - held at 0
     - held at 1
   * - ``scan_in[0]`` to ``[50]``, ``scan_out[0]`` to ``[50]``
     - ``core_clk``
     - 400 ps in and out, hold only
     - 400 ps in and out
   * - ``scan_in[51]``, ``scan_out[51]``
     - ``mon_clk``
     - 400 ps in and out, hold only
     - 400 ps in and out
   * - ``rst_n``, ``mon_rst_n``
     - none
     - at most 888.8 ps to the first synchronizer stage, no hold check
     - as func

In func mode ``core_clk`` has a period of 888.8 ps and ``mon_clk`` 4.0 ns, and
``scan_en`` is held at 0. In shift mode both clocks have a period of 10 ns and
``scan_en`` is held at 1. Both clocks carry 27 ps of setup and 8 ps of hold
uncertainty in both modes, with 5% OCV on cells and nets. Every path between
the two clocks is bounded by ``set_max_delay -ignore_clock_latency`` of
888.8 ps with its hold check removed, and each of these exceptions has its
reason in the SDC.

The budgets hold only if the chip's registers on the far side of each port see
their clock at the block's mean arrival (500.7 ps after the ``core_clk`` pin at
SS). A chip that balances its tree to the pin instead should time the ports
with the Liberty views, which count from the clock pin. Their arcs are below,
each the first entry of its table (the sharpest transition or the lightest
load), and the larger of its rise and fall entries; setup and hold are the
worst over a group's ports. A negative setup time means that data may arrive
after the clock edge at the pin. The table is from run top 30's views, read by
``flow/common/view_arcs.py``.

.. list-table::
   :header-rows: 1

   * - ports, arc at the pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``fr_`` inputs, setup, worst
     - -265.1
     - -214.1
     - -176.9
   * - ``fr_`` inputs, hold, worst
     - 410.7
     - 305.6
     - 246.1
   * - ``fr_rsp_*``, ``fr_ready``, clock to output
     - 593.0 to 661.9
     - 437.4 to 481.3
     - 349.7 to 380.9
   * - ``dac*``, clock to output
     - 604.7 to 876.8
     - 449.7 to 676.0
     - 360.4 to 570.7
   * - ``obs_*``, setup, worst
     - 9.8
     - 0.8
     - -2.2
   * - ``obs_*``, hold, worst
     - 38.6
     - 33.3
     - 31.1

The lanes of the lower tile row have the longest clock to output: up to
876.8, 873.2, 839.4 and 825.7 ps at SS for lanes 1, 3, 5 and 7, against at
most 700.6 ps for lanes 0, 2, 4 and 6 (read from run top 29's slow view; run
top 30's views give the same ranges in the table above).
The lower row lies farther from the north edge; run top 29's routes were
not read for the cause.

The block was timed with a ``BUFx2_ASAP7_75t_L`` driving each input, clocks
included, and 3 fF on each output, as the specification's limits give. A
weaker driver or a larger load must be timed again with the Liberty views. The
input pin capacitance in run top 30's ``dpd_top_typ.lib`` (``flow/common/view_arcs.py``)
is 2.6 fF on ``core_clk``, 6.3 fF on ``mon_clk``, 0.7 to 3.8 fF on the
``fr_`` inputs, 0.9 to 2.4 fF on the ``obs_`` inputs, 2.0 fF on ``rst_n``,
1.0 fF on ``mon_rst_n``, 12.1 fF on ``scan_en`` and 1.7 to 16.4 fF on
``scan_in``.

Sign-off of run top 30 met setup and hold in both modes at all three corners.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +29.3
     - +205.0
     - +279.2
   * - hold, func
     - +3.3
     - +3.1
     - +2.3
   * - output setup, func
     - +38.3
     - +115.8
     - +160.7
   * - output hold, func
     - +78.5
     - +53.3
     - +38.8
   * - setup, shift
     - +524.1
     - +623.8
     - +675.5
   * - hold, shift
     - +3.3
     - +3.1
     - +2.3

The worst setup path at SS ends at ``u_record.rec_take[2]``, one of the two
registers on the copy of the channel root (see the last section). These
figures time the tiles by their Liberty views; the flat timing in the last
section times both levels as one design and fails at SS.

Resets
------

``rst_n`` (core domain) and ``mon_rst_n`` (monitor domain) are active low and
asynchronous at the pins. Each goes through a two-flop synchronizer in its own
domain, and the functional flops have a synchronous reset, because the ASAP7
scan flops have none. Both clocks must therefore run through each reset.

* ``rst_n`` must stay low for at least 48 ``core_clk`` cycles.
* ``mon_rst_n`` must stay low for at least 12 ``mon_clk`` cycles and at least
  48 ns.

These lengths cover the synchronizers, the tile reset pipeline, the flush of
the FIFO's read side and the request and acknowledge between the two domains.
At power-up the chip must assert both resets for at least these lengths with
both clocks running. The Zorilla-DPD interface puts no order on their release.

Let a be the first ``core_clk`` edge that samples ``rst_n`` low and r the first
edge that samples it high again. The Zorilla-DPD interface (Reset and ready)
gives this sequence at the ports.

.. list-table::
   :header-rows: 1

   * - after edge
     - at the ports
   * - a+2
     - ``fr_ready`` low, and the outputs of the top's registers
       (``fr_rsp_*``, ``dac_record_*``) at their reset values
   * - a+4
     - the DAC lanes, which the tiles drive, at their reset values (zero
       words, valid low)
   * - r+3
     - ``fr_ready`` still low
   * - r+4
     - ``fr_ready`` high
   * - r+5
     - the first symbol block or packet that is taken is the one sampled at
       this edge

A block or packet sampled at edge t is taken only if ``fr_ready`` was 1 after
edge t-1. Everything sampled earlier is ignored and gets no response.

.. list-table::
   :header-rows: 1

   * - reset
     - framer, DAC and record ports
     - observation port
   * - ``rst_n`` alone
     - as in the sequence above. After release the record index starts again
       at 0, and the monitor must take its indices from ``dac_record_index``
       again.
     - samples are ignored. The read side discards the FIFO's entries one
       Gray step per cycle, and the write side blocks writes while it sees
       the core reset. The outcome of a sample is free from 48 cycles before
       edge a until 64 cycles after ``fr_ready`` rises.
   * - ``mon_rst_n`` alone
     - no change. ``fr_ready`` follows ``rst_n`` only, and traffic goes on.
     - only writes are blocked. A sample at ``mon_clk`` edge v is ignored if
       and only if edge v-2 sampled ``mon_rst_n`` low. No pointer moves.
       ``STATUS`` bit 0 follows the bounds in the Zorilla-DPD interface (Top
       registers).
   * - both, when the two overlap (the core reset counting from edge a to
       edge r+1, the monitor reset while ``mon_clk`` edges sample
       ``mon_rst_n`` low; either handling where the overlap is shorter than
       two ``mon_clk`` cycles)
     - as for ``rst_n``
     - the two sides agree by a request and an acknowledge that both are
       held, and only then set both pointers to zero. Writes resume once both
       are out of reset and the acknowledge has been withdrawn. The outcome of
       a sample is free from the monitor reset until 64 ``core_clk`` cycles
       after its release.

Scan
----

The block has 52 mux-D scan chains of SDFH flops, stitched by location after
global placement. Each chain holds one clock domain and needs no lockup
latch. The 30 synchronizer flops of the top are left out. The chain
lengths are from the stitch reports of runs tile 13 and top 29, and
``scripts/scan_shift.sh`` found the same lengths in both final netlists.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
     - flops in each chain
   * - 6L to 6L+5, L = 0 to 7
     - the six chains of the tile of lane L
     - ``core_clk``, through the tile's root gate and its datapath gate
     - 706, 706, 707, 706, 706, 707
   * - 48 to 50
     - the top's
     - ``core_clk``
     - 1,198, 1,199, 1,199
   * - 51
     - the top's
     - ``mon_clk``
     - 237

Shift runs at 100 MHz on both clocks with ``scan_en`` at 1. The clock gates
take ``scan_en`` as their test enable, and all scan flops are clocked in shift.
A full load takes 1,199 shift cycles (12.0 us). SDFH has an inverted output,
and a chain of odd length returns its input inverted.
``scripts/scan_shift.sh top`` shifted all 52 chains of run top 30's netlist in
Icarus for 1,359 cycles and passed (3,071 s for the step, beside the top's
sign-off). The tile's six chains of run tile 13 shifted and passed. The
script drives both clocks from one 100 MHz clock and holds both resets high. The phase between the two
clocks in shift is free, because no chain mixes them.

``scan_en`` is held at 0 in func mode and at 1 in shift mode, and its net is
timed in neither. No capture mode is defined. Its delay below is from flat
sessions on run top 30 with tile 13 (``FLAT_SCAN_EN_DELAY=1`` of
``flow/common/flat_timing.tcl``, one session a corner in func mode with the
constant on ``scan_en`` lifted, ``runs/top30_scan_en_delay.txt``). Each figure
is the late arrival at the SE pin less the late arrival at the input pin on the
port's net, behind the SDC's input delay and its ``BUFx2`` driver; the wire
from the port to that pin is left out.

.. list-table::
   :header-rows: 1

   * - from ``scan_en`` to the farthest
     - pins
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - SE pin of the top's flops (``u_record.sram_write_data[23]``)
     - 3,833
     - 5,025.1
     - 3,761.1
     - 3,189.3
   * - SE pin inside a tile (tile 0, the farthest at each corner)
     - 33,904
     - 3,423.5
     - 2,656.1
     - 2,285.8
   * - test enable of a root clock gate (tile 7's)
     - 9
     - 2,251.4
     - 1,654.8
     - 1,394.0

The flow leaves the paths from ``scan_en`` false, since both sign-off modes
hold it constant, and in run top 13 the net to the farthest pin was 45 buffers
in series across the top (not counted again since). A
change at ``scan_en`` therefore reaches the farthest SE pin 5.03 ns later at
SS, and the chip must make it at least that long, plus the flop's setup time, ahead of the next clock edge that depends
on it. At the 10 ns shift period one cycle is enough. Within one 888.8 ps
functional cycle it cannot switch, and a launch from the last shift edge at
speed is not possible with this net.

Power and supply
----------------

The block has a single supply, and ``VDD`` and ``VSS`` carry the same current.
The figures below are from ``scripts/idle_power.sh`` on run top 30 with tile
13. It takes the final netlists of both levels with their SPEF files and the
activity of the ``workload`` run on those netlists, at TT (0.70 V). Full load
is the window from 1,421 to 3,197 ns of that run and muted the window from
3,339 to 4,671 ns.

.. list-table::
   :header-rows: 1

   * - part
     - full load (mW)
     - muted (mW)
   * - eight tiles
     - 242.5
     - 0.7
   * - top's logic
     - 22.1
     - 6.4
   * - top's clock tree
     - 7.1
     - 5.3
   * - standard cells
     - 271.7
     - 12.3
   * - eight SRAMs (estimate)
     - 25.4
     - 25.3
   * - block (estimate)
     - 297.1
     - 37.6
   * - current on each rail at 0.70 V (estimate)
     - 424 mA
     - 54 mA

Muted standard-cell power is 4.54% of full load, against the specification's
15% (run top 26, before the feeder gate change of 7ab4c7f: 4.44%).

The project's power figures count different windows and parts, and
``runs/power_breakdown.rst`` (runs top 13 and tile 5) rebuilds each from the
others. The table above uses the full-load and muted windows of
``scripts/idle_power.sh`` only. The others are:

.. list-table::
   :header-rows: 1

   * - figure
     - what it counts
     - source
   * - 6.95 mW for each tile
     - one tile alone, average over the tile's ``workload`` run, TT
     - ``signoff`` ``power``, run tile 13
   * - 314.9 mW for the block
     - average over the whole ``workload`` run (19,092 ns) at TT. The top's
       standard cells take 15.7 mW and the macros 299.2 mW. Each tile counts
       with 31.23 mW, the full load of the busiest tile, which leaves 49.4 mW
       for the SRAMs, from their Liberty view and the limits' 3 mW.
     - ``signoff`` ``power``, run top 30
   * - 14 mW for each tile
     - the plan's estimate for the power map of the grid, which the tile's
       record says the top's IR analysis still used
     - ``runs/tile_signoff_1.rst``
   * - 56.8 mW for the block
     - the flow's static IR analysis at SS (0.63 V) on ``6_final``, before the
       ECO, with the tool's default activity. The tiles count zero in it,
       because their Liberty views hold no power tables.
     - ``6_report.log`` of run top 29
   * - 30.3 mW for each tile
     - the mean of the eight tiles in the full-load window above
     - ``scripts/idle_power.sh``, run top 30 with tile 13

No report of run top 13 that was searched gives 14 mW for each tile.

Reconciled power breakdown
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile draws about 30 mW at full load. The tile's own sign-off figure
(6.95 mW) is an average over the whole ``workload`` run, in which every lane
is muted for about three quarters of the time and the root gate stops the
tile's clock; built up from the flat full-load and muted windows, the same
average comes within about 1% of it (``runs/power_breakdown.rst``, on runs
top 13 and tile 5). The top's sign-off figure counts each tile at 31.23 mW
(``[power] macro_mw``, the full load of the busiest tile) and each SRAM twice,
by its Liberty view and by the 3 mW of the limits, so it is an upper bound
for the IR check and not the block's average power. The flow's own IR
report counts the tiles at zero, because the tile's Liberty view carries no
power. For the chip, the full-load and muted rows of the table above are the
figures to use, and the SRAM rows stay estimates.

Bumps and IR drop
~~~~~~~~~~~~~~~~~

The static drop was analysed with the chip's bumps on a 50 um grid for each
rail, with 16 um pads and 72 bumps of each rail. ``VDD`` bumps stand at
x = 27.32 + 50i (i = 0 to 11) and y = 19.91 + 50j (j = 0 to 5), in um from the
die's south-west corner, and ``VSS`` bumps 25 um further east and north. A bump
feeds every M9 strap of its rail under its pad at four points 4 um apart,
which gives 648 source points on ``VDD`` and 600 on ``VSS``.
``flow/dpd_top/bump_sources.py`` computes the map from ``DIE_AREA`` and
``CORE_AREA`` in ``flow/dpd_top/config.mk`` and writes it as ``sources`` in the
``[power]`` table of ``signoff/dpd_top.toml`` (``make top-bumps``). Run on a
copy of that file, it gave the same map as the committed one. A
chip with another bump map must analyse the drop again.

The 3% static drop on each rail is shared out as 0.5% for the tile and 2.5%
for the top, since their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - source
   * - ``dpd_tile``
     - 0.5%
     - 0.083% (0.58 mV)
     - 0.082% (0.57 mV)
     - ``signoff`` ``ir``, run tile 13
   * - ``dpd_top`` (estimate)
     - 2.5%
     - 1.820% (12.7 mV, in tile 2)
     - 1.946% (13.6 mV, in tile 4)
     - ``signoff`` ``ir``, run top 30, each tile at 31.23 mW
   * - both
     - 3%
     - 1.90%
     - 2.03%
     -

Sign-off's drop is static, with ideal supplies at the source points, and its
percentages are of 0.70 V. The flow's analysis of ``6_final`` at SS, in
``6_report.log`` of run top 29, gave a worst drop of 8.73 mV on ``VDD`` and
8.38 mV on ``VSS``, 1.39% and 1.33% of that corner's 0.63 V, with the tiles
at zero power as noted above; it feeds the grid at the flow's own source
points, not at the bumps. Dynamic drop was not analysed.

Open rows and what was not checked
----------------------------------

``signoff/pending`` is empty. The top's whole sign-off run on run top 30
(``signoff run signoff/dpd_top.toml -j 5 --record``, in the top lane of
``make signoff`` at commit 2f24cc2) gave SIGNOFF PASS with 29 checks passed,
``lock`` compared:

* ``electrical``: no pin over the library's 320 ps slew at any corner or
  mode; the worst is 308.4 ps at SS, at ``wire11064/A``. The closing rounds
  gave small drivers a larger size on the extracted wires and put repeaters on
  long nets, and the threshold-voltage stage swapped the driver of one net
  over 305 ps to SLVT.
* ``clocks``: the worst clock pin slew is 38.0 ps at TT (60 ps
  allowed), and port registers lie within 15.5 ps of the mean at SS and
  21.8 ps at FF (44.4 ps allowed).

``scripts/flat_timing.sh`` passes on run top 30 (``runs/top30_flat_timing.txt``):
setup +10.5 ps at SS in func mode, inside tile 0, and hold +5.1 ps at FF,
inside tile 4, with no failing endpoint in any of its four sessions. The
worst path from the top into a tile at SS has +26.2 ps, and the top's part of
it arrives 369.5 ps after the tile's mean clock against the tile's 400 ps
input budget. The typical sessions give setup +120.3 ps in func mode and
+623.8 ps in shift mode, and hold +9.8 and +5.7 ps
(``runs/top30_flat_timing_tt.txt``). On run top 29, before the flat
threshold-voltage stage, the same check failed at SS with -18.7 ps on 113
endpoints behind the record's copies of the mute bits of lanes 6 and 0: the
top's own timing with the tile's Liberty views does not see the tiles'
internal derates on such paths. The stage swaps the top's cells on paths
that the flat sessions show within 5 ps of setup (floorplan notes, "Repair
on the routed top").

These were not checked, or were checked only in part:

* The figures of these notes come from run top 30, built at commit 2f24cc2
  with ``scripts/full_run.sh --top`` on the databases of run tile 13 and of
  run top 29 up to ``9_eco_vt``, which the content stamps kept
  (``runs/full_run_9.txt``); the tile's lane of ``make signoff`` ran with the
  same commands (``runs/signoff_tile13.txt``). The figures that come from
  other scripts (Liberty arcs, the typical flat sessions, the ``scan_en``
  sessions) were read on run top 30's own databases and views. The LEF pin
  positions, the stitch reports, the clock to output of each lane and the
  flow's ``6_report.log`` were read on run top 29, whose layout run top 30
  shares.
* The clock tree's own aims in the floorplan notes (about 50 ps of spread over
  the top's registers and SRAM clock pins at SS, every tile's register mean
  within 15 ps of the top's) were judged on the routed ``6_final`` without
  derates: tile means -10.0 to +5.1 ps from the top's (met), and 87.4 ps of
  spread (missed), from the 13 registers of one south leaf that arrive 54 ps
  before the mean (``runs/top_signoff_6.rst``). That judge does not count the
  two registers on the copy of the channel root, which arrive about 335 ps
  before the mean; the tree builder's clock gate cloning made the copy
  (``runs/clock_trial/top29_clone_probe.txt``). No
  sign-off check holds these aims, and they were not judged again after the
  repair rounds without derates.
* Release 1.0 (df17bb4) carries the RTL before 7ab4c7f and the earlier clock
  tree. This macro has not been run with ``signoff run --release``.
* The SRAM has no layout. DRC and LVS take it as its LEF pins, and its timing
  and power rest on a typical view.
* ASAP7 has no LVS deck. Sign-off traced the GDS metal and vias to the cells'
  pins and extracted no device, and it traced the tiles to their pins only.
* The DRC deck ran on 404 of the top's 2,016 windows and 36 of the tile's 121.
  Markers in rules that stock blocks also break (248,479 at the top in run
  top 30) are not judged. The kit has no antenna rules.
* Equivalence was proved with ``scan_en`` at 0 only, and the ``scan_out``
  ports were not compared. The crossing check did not search shift mode.
* ``scan_en`` is timed in no mode. Its delay above was measured for these
  notes and is not a check.
* Power comes from simulation without cell delays, so glitch power is left
  out. In the idle power run of run top 30, 3,913 of 901,076 leaf cells have a
  driver without parasitics. The script lists them as 3,753 dummy clock loads
  (3,400 in the tiles, 353 at the top) and 160 outputs that nothing reads.
* Only static IR drop was analysed, with ideal supplies at the bumps.
* No ATPG was run, so the test coverage of the chains is not known.
