Zorilla-DPD floorplan
=====================

The design is hardened in two levels. The tile ``dpd_tile`` is a logic-only
block that is placed eight times, two rows of four, and the top ``dpd_top``
holds the feeders, the configuration engine, the monitor crossing and the
record SRAMs around the tile array.

Tile
----

Size
~~~~

The synthesis of the full tile with four taps, before scan, gave these
figures. The scan swap then replaces every flop with an SDFH flop of the
same drive before the floorplan is sized, so the 58% of the specification
counts the scan flops. The figures are those of run tile 13.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 52,347
   * - flops
     - 4,238 (20% of the cell area)
   * - cell area after synthesis
     - 6,104 um2
   * - cell area with SDFH flops
     - 6,414 um2
   * - core at 58%
     - 11,037 um2, 105.08 x 105.03 um
   * - die (about 1 um margin)
     - 107.15 x 107.15 um

The plan's estimate was 25,000 cells and about 85 um a side. The FIR's
selection of coefficient multiples for 32 samples and two rails is most of the
difference, and five taps gave 61,498 cells and a 116 um tile. We size
everything that follows from the figures of the synthesis, and the top's array
grows with the tile.

The core is square and is set by ``CORE_UTILIZATION`` 58 and
``CORE_ASPECT_RATIO`` 1. The core edge snaps to whole sites (0.054 um) and
rows (0.27 um), which leaves the two sides up to one row apart.

Pins
~~~~

Signal pins stand on M5, on every track that an even spread gives, with 1 um
kept free at each corner. Every port is found by name, and a port that
belongs to no edge stops the floorplan.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, west to east
     - pins
     - pitch
   * - north
     - ``dac_valid``, ``dac_data[0]`` to ``dac_data[255]``
     - 257
     - 0.411 um (8.6 tracks)
   * - south
     - ``cfg_*``, ``rec_*``, ``mute``, ``rst_n``, ``sym_valid``,
       ``sym_data[0]`` to ``[127]`` with ``clk`` in the middle slot,
       ``lms_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - 280
     - 0.377 um (7.9 tracks)

DAC sample i then leaves above the symbols that feed it, since ``sym_data`` and
``dac_data`` both run in sample order from west to east. ``clk`` stands 0.2% of
the edge from its middle. Signals route on M2 to M6, and nothing of the tile
uses M7, which the top keeps for its wires over the array.

Clocking
~~~~~~~~

``clk`` enters at the middle of the south edge and drives one BUFx12f at the
pin (``clk_entry``), placed ahead of the tree. The top's trunk then ends in one
short wire, and the common path of every pair of tile registers runs through
the buffer, so that the top's derates on its trunk are credited back. Behind
it the tree clocks the register domain (``dpd_tile_regs``) directly. The datapath, record and LMS registers are
clocked through one ICGx2 (``u_datapath_gate``), whose test enable is
``scan_en``. Flops and clock buffers are LVT. SLVT is kept out of synthesis and
is left to timing repair.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails along every row
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps, the supply pins
     - 0.288 um
     - 5.4 um

The top lands its M7 straps on the M6 pins. No rail runs more than 2.7 um
from a via stack to M5, and every M5 strap meets an M6 strap of its net every
5.4 um, which keeps the drop well inside the tile's 0.5% share of the budget.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the tile's registers
(``at_mean_arrival``), because the top balances its tree against the tile's
insertion delay. The budgets follow from the top's budgets and from the
distances in the array.

* Inputs come from the top's feeder and configuration registers at the base of
  each column. The farthest pins are those of the upper tile, about 120 um from
  the south band over the lower tile. Clock-to-output of an LVT flop (about
  45 ps at SS), four repeaters on M7 and the wire take about 200 ps, so we give
  the top 400 ps (``-max``). The tile keeps 888.8 - 27 - 400 = 462 ps from its
  pin to its first register.
* The DAC word must be at the top's north pin 355 ps before the edge, which is
  888.8 - 27 - 355 = 507 ps after the mean arrival. The lower tile's DAC nets
  cross the upper tile, its channel and the 8 um strip, about 130 um. We give
  the tile 212 ps for its output flop and route to its north pin, and the top
  the remaining 295 ps, so the tile's output delay is 888.8 - 27 - 212 = 650 ps
  (``-max``).
* ``rec_*``, ``cfg_rdata`` and ``scan_out`` go to top registers and take the
  same 650 ps.
* ``-min`` is 0 ps on every port, so the tile holds its own hold margin at the
  boundary.

Drivers are BUFx2_ASAP7_75t_L on every input and loads 3 fF on every output,
as the top's limits give.

Scan
~~~~

The tile has six chains on ``core_clk``. Flops are cut into six strips of equal
count from west to east after global placement, and each chain runs north
through the west half of its strip and back south through the east half, so
both ends are near the scan pins on the south edge. The four-tap tile has
chains of 706 and 707 flops, against a limit of about 1,500. SDFH has
only an inverted output, so each stage inverts the shifted data.

Top
---

Size
~~~~

The top's outline counts its own cells, the eight tile footprints and the eight
SRAMs. The tile enters with the size of its LEF, and the top's cells with the
figures of their first synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top's own cells after synthesis
     - 13,359 (3,855 flops), 1,887 um2
   * - tiles, 107.645 um square
     - 8 x 11,587 um2 = 92,700 um2
   * - SRAMs, 16.72 x 42 um
     - 8 x 702 um2 = 5,618 um2
   * - total
     - 100,205 um2
   * - core at 52% and 2:1
     - 192,702 um2, 620.8 x 310.4 um
   * - core in whole rows (1,150 rows, 11,500 sites)
     - 621.00 x 310.50 um, 52.0%
   * - die (8 rows above and below, 4.32 um at the sides)
     - 629.64 x 314.82 um

The margins keep the die at 2:1 as well, and 4.32 um is a multiple of both the
site width and the M4 and M5 pitch, so the core's grid and the top's tracks
line up. The scan flops of the top's own chains will add about 260 um2, which
moves the utilization by 0.1 point. ``DIE_AREA`` and ``CORE_AREA`` are fixed in
the flow settings, so the outline does not move with later syntheses of the
top. A new tile size means a new outline, derived as above, and a new bump map.

Array and macros
~~~~~~~~~~~~~~~~

The floorplan script finds the tiles and SRAMs by master name and takes the
lane from the last number in each instance name.

* The tiles form two rows of four, all R0, with lane 2p in the upper row and
  lane 2p+1 in the lower row of column p. A tile's x stands on a 0.432 um grid,
  the least common multiple of the site (0.054 um) and the M5 pitch (0.048 um),
  so its pins fall on the top's tracks, and its y stands on a row boundary.
* The tile pitch is the largest that these grids allow under the tile plus
  12 um, which leaves channels of 11.646 um between columns and 11.916 um
  between rows with run tile 13's outline. The array, 463.55 x 226.22 um, is
  centred across the core and ends 8.1 um below the core's north edge, which
  leaves the strip for the DAC port buffers.
* Below the array there is a 76.1 um band for the link receiver, the feeders,
  the configuration engine and the clock gates. The side strips are 78.6 um
  (west) and 78.8 um (east) wide.
* The SRAMs stand flush with the core's west and east edges, lanes 0 to 3 on
  the west in MY and lanes 4 to 7 on the east in R0, so every SRAM's pin edge
  faces the array. Each column is spread over the core height with one SRAM
  in each quarter, in lane order from the north. Their y is on a 2.16 um grid,
  which is both a row boundary and an M4 track for their pins.
* Rows are cut with a halo of half the tile channel plus one site
  (5.88 um) across and 1.08 um above and below every macro. The vertical
  channels therefore keep no rows, and any other row shorter than 14 um is cut,
  because ASAP7 places no tap in such a row.
* Soft blockages cover the channel between the tile rows, 10 um into each side
  strip, and a 10 um deep patch below each vertical channel. Global placement
  keeps logic out of these mouths, and repair buffers may still use them.

Pins
~~~~

North and south pins stand on M5 and east and west pins on M4, each 0.024 x
0.192 um and on a track. Both layers have a pitch of 0.048 um, so the north and
south edges have 13,117 tracks each and the east and west edges 6,558.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - placement
   * - north
     - ``dacN_valid``, ``dacN_data``
     - 2,056
     - lanes 2p and 2p+1 above column p, in lane order, valid first, one pin
       every 4 tracks (0.192 um), 98.6 um for each column
   * - north
     - ``dac_record_valid``, ``dac_record_index``
     - 13
     - middle of the edge, above the centre channel, every 4 tracks
   * - south
     - ``fr_data``
     - 512
     - polarization p under column p, one pin every 10 tracks (0.48 um),
       61.0 um for each column
   * - south
     - ``fr_cfg_*``, ``fr_valid``, ``rst_n``, ``core_clk``, ``fr_ready``,
       ``fr_rsp_*``
     - 71
     - middle of the edge, every 6 tracks (0.288 um), ``core_clk`` at the
       centre with two free slots on each side
   * - west
     - ``obs_*``, ``mon_rst_n``, ``mon_clk``
     - 28
     - mid height between the SRAMs of lanes 1 and 2, every 6 tracks
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 105
     - ``scan_en`` and then each chain's input and output side by side, every
       50 tracks (2.4 um) over the middle 80% of the edge

The busiest edge, the north, uses 16% of its tracks. The DAC spacing follows
from the column width (2,242 tracks) over the 514 pins of two lanes, and the
symbol spacing keeps each polarization within 60% of its column.

Over the array the top routes on M7 (0.064 um pitch), 1,681 tracks for each
column. The lower tile's 257 DAC nets cross the upper tile and the upper
tile's 280 south pins are reached over the lower tile, which leaves most of
those tracks to spare after the supply straps.

Scan
~~~~

The top has three chains on ``core_clk`` (``scan_in`` bits 48 to 50) and one on
``mon_clk`` (bit 51). The flops become SDFH in a stage of their own right after
synthesis, so that the floorplan reads the SDC onto the scan flops by name, and
they are stitched by location after global placement as in the tile. The 30
synchronizer flops stay plain flops and out of the chains, so no chain ends on
a first stage. The first stitched run gave three ``core_clk`` chains of 1,196
flops and a ``mon_clk`` chain of 237, against the limit of about 1,500.

Clock tree
~~~~~~~~~~

The top's ``core_clk`` network is specified here and built in the clock tree
stage (``flow/dpd_top/pre_cts.tcl`` and ``post_cts.tcl``). Nothing after that
stage changes it: every net of the network is marked do-not-touch, so the
repair steps, the repair rounds on the routed database and the
threshold-voltage swap leave it alone.

Aims, at the slow corner without derates, on the placement estimate corrected
by each group's measured routing offset and again on the routed extraction:

.. list-table::
   :header-rows: 1

   * - Sink group
     - Aim
   * - The top's registers, every region and the feeder tree
     - one common mean, the latest group's natural mean
   * - SRAM clock pins
     - the mean of their region's registers
   * - Each tile's ``clk`` pin
     - the top's register mean less the tile's register mean at the slow
       corner without derates on the tile's own extraction (269.4 ps for run tile 13,
       ``TOP_CLOCK_TILE_MEAN``), which is committed with the midpoint of the
       minimum and maximum clock tree paths of the tile's slow view that it
       was measured beside (265.8 ps, ``TOP_CLOCK_TILE_MIDPOINT``)
   * - Skew over the top's registers and SRAM clock pins
     - about 50 ps
   * - Each tile's register mean
     - within 15 ps of the top's register mean

Structure:

* ``core_clk`` enters at the middle of the south edge and drives one
  BUFx12f at the pin (``clk_root``). It feeds the nine root gates, which stand
  in one row four rows above the pin, and a second BUFx12f (``clk_regs``),
  the head of the register trunks. The gates' enable registers stand beside
  them on the nearest leaf of the south tree, since a gate samples its enable
  near the root with an 80 ps setup time at the slow corner.
* ``clk_regs`` feeds the feeder gate and five region roots. The top's
  ungated registers are split by place: the south band, the west and east
  strips, the north strip and the channel between the tile rows. Each region
  has a BUFx12f root at its registers' centroid, and the tree builder makes
  one tree under each root and one behind the feeder gate, buffering its own
  branches every 50 um with BUFx4, BUFx8 and BUFx12f. A single tree over all
  regions set its branch points over the tiles and ended in long wires, and
  its registers spread over 290 ps (run top 13).
  The tree builder treats each region root as a clock gate and copies it
  for a cluster of its registers that lies more than its threshold
  (150,965 database units, about 151 um) from the rest. On run top 29's
  placement it copied the channel root for two registers 160 um west of
  the other 21 channel registers (``clone_1_clkroot_channel``,
  runs/clock_trial/top29_clone_probe.txt). The copy's net is not among the
  nets that the stage builds and balances, so those two registers are
  clocked straight from the clock root, about 335 ps before the others.
  Timing is met with them. The stage does not yet hang such registers back
  on their region's tree.
* Each trunk is a chain of BUFx12f at most 80 um apart along a fixed path:
  the south band, the side strips, the north strip and the channel between
  the tile rows take buffers, and a vertical channel between tile columns,
  which has no rows, is crossed by one wire of about 110 um. The north
  region and the upper tile row are fed up the channel nearest to them.
* Each tile gate drives a BUFx12f beside it and a chain along the same paths
  that ends in a BUFx12f just below the tile's ``clk`` pin. Inside the tile
  the pin drives one BUFx12f at the pin (``flow/dpd_tile/clock_entry.tcl``),
  so that the common clock path of every pair of tile registers runs through
  it and the top's derates on the trunk are credited back.
* Each SRAM clock pin has a trunk of its own from ``clk_regs``, a chain of
  BUFx12f along the south band and its side strip that ends in a BUFx8
  beside the pin, and is balanced with the register groups. The tree
  builder would otherwise give the SRAMs a macro tree far ahead of the
  registers, and on a leaf of a region's tree the SRAMs at the ends of the
  side columns hung 40 to 60 ps late behind 90 to 130 um of wire.
* Leaves within a region: a leaf more than 15 ps after its region's mean gets
  a larger driver or skips its parent buffer, and one more than 20 ps early
  gets a BUFx2 pad stage. A leaf still more than 10 ps late then tries the
  five nearest inner nets of its region's tree as its input and keeps the one
  that lands it nearest, so long as no other leaf below the old and the new
  net ends farther from the mean than the farthest of them did before; a
  leaf whose parent net feeds nothing else stays, so that no buffer is left
  without a load. A register more than 15 ps after both its region's mean
  and its leaf's mean moves to the nearest other leaf when that lands it
  nearer and leaves neither leaf farther out. After the gate enable
  registers have joined south leaves this is done once more, and a leaf then
  more than 12 ps early gets a pad of the size among BUFx2, BUFx3 and BUFx4
  that lands it nearest, judged again after legalization.
* Groups are balanced by BUFx2 pad stages of about 24 ps: the delay that all
  register groups lack once after ``clk_regs``, the rest ahead of each
  region root, the feeder gate and each tile's and SRAM's first trunk
  buffer. Each group's estimate is corrected by its offset, its routed
  arrival less its placement estimate on an earlier run of the same tree
  (``flow/dpd_top/clock_offsets.txt``, written by
  ``flow/dpd_top/clock_trial/run.sh offsets``), since routing speeds the
  groups up unequally: in run top 21 the region trunks by 43 to 77 ps and
  the tile trunks by 18 to 47 ps. The balance is timed without the OCV
  derates, as the tile's register mean and the offsets are.
* A pad stage leaves a group up to half a step from its aim. The fine
  landing ranks, for each group, a faster size of its last pad, or one more
  pad of such a size with the one before it resized as well, by the shift of
  each size measured once on one group; the three ranked nearest are tried
  on the group and measured, and the group keeps the one measured nearest,
  only if it is nearer than where it stands. After legalization a change
  that no longer leaves its group nearer is undone. Every pad must stand
  within 10 um of where the stage placed it after legalization, or the stage
  stops.
* Both measured inputs are checked before the stage changes anything
  (``flow/dpd_top/clock_inputs.tcl``): the view's midpoint must lie within
  1 ps of the committed one, so that a rebuilt tile whose tree moved has its
  register mean measured again; and the offsets file must give every group
  once, no other name, and values from -120 to +20 ps.
  ``make top-clock-inputs-selftest`` shows each check refusing a bad input.
* Clock nets route on M5 to M7 (``MIN_CLK_ROUTING_LAYER``), and the trunks
  carry a non-default rule with twice the spacing on those layers. The
  estimate before routing takes M5, the most resistive of the three.

Timing is repaired only after the SDC has been read again with the tree built.
Scan shift paths run from flop to flop across the region trees, and about
1,500 endpoints start below the 10 ps hold margin, so hold repair before
routing is allowed 40% of the instances as buffers instead of the stock 20%.
With the balanced tree that is headroom only: on run top 26's placement the
stock 20% gave the same 4,102 hold buffers and the same result (run top 26b
in the clock tree record).
Run top 29's stage inserted 4,436 hold buffers.
The HB delay cells stay barred.

Repair on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~

Each repair round judges its new nets by wire-load models, because they have
no wires yet, and in run top 13 the second round estimated +14.5 ps where its
extraction gave -65.3 ps. The routed top is therefore repaired in rounds that
each read the extraction of the one before:

* ``make top-eco`` (``flow/dpd_top/eco.tcl``, database ``7_eco``) reads the
  extraction of ``6_final`` and repairs slew and capacitance, then setup,
  then hold.
* ``make top-eco-setup`` (``eco_setup.tcl``, ``8_eco_setup``) does the same on
  the extraction of ``7_eco``.
* ``make top-eco-close`` (``eco_close.tcl``, ``8_eco_close``) loads the SS,
  TT and FF corners on the extraction of ``8_eco_setup``. The two rounds
  before it repair slew with ``repair_design``, which times the nets that it
  changes on wire-load models once a SPEF is read, so their slew misses
  stayed. This stage gives a net with a pin over 295 ps the weakest larger
  driver that brings the net under 295 ps on the same extracted wires, and a
  BUFx12f repeater halfway along, outside the macros, where no driver does
  (a net whose only load is an output port among them).
  A clock leaf with a register pin over 52 ps at TT gets a BUFx12f, and its
  sinks are split into stretches of at most 50 um, each with a copy of the
  driver fed from the same net and placed in its middle, so every sink keeps
  its number of stages from the root. From the second round on it repairs
  hold. Each round routes the touched nets and extracts, and the rounds end
  when the extraction shows no miss, when a round does not lower the count,
  or after three. Each round extracts a written copy of its database in a
  session of its own: in run top 18 it extracted inside its working session,
  which drops every net's min-area patches. Its own count of misses is not
  the judge: in runs top 18 and 19 it read one BUFx2 (``place8892``) under
  the limit that a fresh session and sign-off read at 332.6 ps, for a cause
  inside the working session that is not found. The next stage, in a
  session of its own, catches such pins.
* ``make top-eco-vt`` (``eco_vt.tcl``, ``9_eco_vt``) closes the last setup misses by a threshold-voltage swap. LVT
  and SLVT cells of ASAP7 share footprint and pins, so the swap moves no wire
  and works on the extraction that sign-off reads. Cells on paths within 5 ps
  of setup, clock cells excepted, go to SLVT, and a swap that would lower the
  worst hold slack below 5 ps, or below where it stood, is undone. Then the
  driver of each data net with a standard-cell pin over 305 ps at SS or FF
  goes to SLVT, which drives harder on the same wires; the swap stays only if
  the net's worst slew falls and hold holds as above. A long wire's own
  resistance is not helped by this, so such nets need the repeaters of the
  stage before.
* ``make top-eco-flat`` (``eco_flat.sh``, ``10_eco_flat``, the top's final
  database) swaps to SLVT the top's LVT cells on the paths that flat timing
  across both levels shows within 5 ps of setup. Every stage before it times
  the tiles through their Liberty views, which hold a tile input's setup arc
  without the tile's own derates, so a top path into a tile's fan-out can
  pass there and fail flat. A flat session of both netlists with their SPEF
  (the flat check's own loading, ``flow/common/flat_load.tcl``), func mode at
  SS, chooses the cells in rounds, clock cells and the tiles' cells excepted;
  two sessions at FF, func and shift mode, make the same swaps and stop the
  stage if they take the worst hold slack below 5 ps and below where it
  stood. An OpenROAD session then makes the swaps on ``9_eco_vt``, checks the
  top's own hold with the tile views by the same rule, and writes
  ``10_eco_flat`` with the SPEF of ``9_eco_vt``, since no wire moves.

The platform's dont-use list applies in every round, and the HB delay cells
stay barred. Each round routes again only the nets of new, moved or resized
cells (``flow/dpd_top/eco_route.tcl``). Incremental global routing routes a
net again only where its pins moved after ``global_route -start_incremental``,
so after detailed routing every signal net with two or more pins must have
wires: open nets get one more round, and the stage stops with an error if any
stays open.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width
     - pitch
   * - M1, M2
     - rails along the top's rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps in the top's logic areas
     - 0.12 um
     - 5.4 um
   * - M5
     - over each SRAM, crossing its M4 supply bars
     - 0.12 um
     - 2.16 um
   * - M6
     - straps in the top's logic areas and over the SRAMs
     - 0.288 um
     - 5.4 um
   * - M7
     - straps in the top's logic areas and over each tile, landing on the
       tile's M6 supply pins
     - 0.544 um
     - 10.8 um
   * - M8
     - mesh over the core, VSS 1.2 um from the core edge and VDD 4 um further
     - 1.6 um
     - 8.0 um
   * - M9
     - mesh over the whole die, spaced as M8, and the supply pins
     - 1.6 um
     - 8.0 um

The M5 straps of the logic areas stop 0.5 um short of each tile's
south and north edges (a halo on the tile's macro grid), so that no strap
ends beside a tile's edge pins. Rows already stop 1.08 um short of every
macro, so every M2 rail in the channels still reaches its straps.

Via arrays between M6 and M7 and between M7 and M8 use a cut pitch of 0.08 um,
and those between M8 and M9 a cut pitch of 0.114 um. pdngen's default arrays
break the deck's cut spacing on these layers. M8 and M9 get the extraction
rules' resistance (8.4 and 8.9 mohm per square) in the flow, because the
platform gives them none.

The chip's bumps stand on a 50 um grid for each rail, VDD and VSS offset by
25 um in both directions, with 16 um pads: 72 bumps of each rail. A bump feeds
every M9 strap of its rail under its pad, at four points along each strap,
which gives 648 source points on VDD and 600 on VSS. The sign-off configuration
holds this map, and ``make top-bumps`` writes it again from the die size.

Port budgets and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port delay counts from the mean clock arrival at the top's registers
(``at_mean_arrival``).

* ``fr_*`` inputs leave 888.8 - 27 - 400 = 462 ps to the C0 register, so the
  input registers stand under their pins.
* ``dac*`` outputs must arrive 355 ps before the edge. The tile takes 212 ps of
  the 507 ps, and the top keeps 295 ps for the DAC net across the upper tile and
  the port buffer.
* Scan ports carry 400 ps in both modes. Chain 51 is timed on ``mon_clk``.

Each path between ``core_clk`` and ``mon_clk`` is bounded by
``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period, 888.8 ps,
with its hold check false. Each exception names the source registers' clock
pins and the first-stage D pins.

.. list-table::
   :header-rows: 1

   * - source
     - destination
     - why it is safe
   * - ``rst_n``, ``mon_rst_n`` ports
     - reset synchronizers in ``u_clock_ctrl``
     - asynchronous pins, two flops each
   * - ``write_gray``
     - ``u_write_gray_sync`` (core_clk)
     - Gray code, one bit moves per step
   * - ``read_gray``
     - ``u_read_gray_sync`` (mon_clk)
     - Gray code, one bit moves per step
   * - ``storage``
     - ``out_lane``, ``out_index``, ``out_sample``
     - a word is read two edges or more after the synchronized pointer shows it
   * - synchronized core reset
     - ``u_core_reset_sync`` (mon_clk)
     - a level
   * - ``request``, ``ack``
     - ``u_request_sync``, ``u_ack_sync``
     - levels, each held until the other side answers
   * - ``drop_toggle``, ``status_open``
     - ``u_drop_sync``, ``u_status_sync``
     - one toggle per drop, and a level

The flow reads the same SDC without a mode. There ``scan_en`` is left free so
that shift paths get hold repair, and its own paths are false, because both
sign-off modes hold it constant and its 550 um net cannot meet the functional
period.
