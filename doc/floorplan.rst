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
counts the scan flops.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 53,154
   * - flops
     - 4,238 (20% of the cell area)
   * - cell area after synthesis
     - 6,164 um2
   * - cell area with SDFH flops
     - 6,473 um2
   * - core at 58%
     - 11,117 um2, 105.57 x 105.30 um
   * - die (1 um margin)
     - 107.65 x 107.65 um

The plan's estimate was 25,000 cells and about 85 um a side. The FIR's
selection of coefficient multiples for 32 samples and two rails is most of the
difference, and five taps gave 61,498 cells and a 116 um tile. We size
everything that follows from the figures of the synthesis, and the top's array
grows with the tile.

The core is square and is set by ``CORE_UTILIZATION`` 58 and
``CORE_ASPECT_RATIO`` 1. The core edge snaps to whole sites (0.054 um) and
rows (0.27 um), which leaves the two sides 0.27 um apart.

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

``clk`` enters at the middle of the south edge and clocks the register domain
(``dpd_tile_regs``) directly. The datapath, record and LMS registers are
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
  12 um, which leaves channels of 11.59 um between columns and 11.97 um between
  rows. The array, 465.34 x 227.26 um, is centred across the core and ends
  8.2 um below the core's north edge, which leaves the strip for the DAC port
  buffers.
* Below the array there is a 75.1 um band for the link receiver, the feeders,
  the configuration engine and the clock gates. The side strips are 77.8 um
  (west) and 77.9 um (east) wide.
* The SRAMs stand flush with the core's west and east edges, lanes 0 to 3 on
  the west in MY and lanes 4 to 7 on the east in R0, so every SRAM's pin edge
  faces the array. Each column is spread over the core height with one SRAM
  in each quarter, in lane order from the north. Their y is on a 2.16 um grid,
  which is both a row boundary and an M4 track for their pins.
* Rows are cut with a halo of half the tile channel plus one site
  (5.85 um) across and 1.08 um above and below every macro. The vertical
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

``core_clk`` enters at the middle of the south edge. The nine root gates (one
for each tile and one for the feeders) stand in one row four rows above the
pin, and each drives its own trunk. The tree builder then makes three trees:
one for the gates at the root, one for the top's ungated registers and one
behind the feeder gate. Three steps follow the tree, all in
``flow/dpd_top/post_cts.tcl``.

* The SRAM clock pins are taken off the clock net before the tree is built,
  because the tree builder would give the SRAMs a macro tree of their own,
  clocked far ahead of the record registers. After the tree each pin joins
  the leaf net of the register tree with the earliest estimated arrival,
  counting 2 ps for each um of new wire.
* The gate enable registers move beside their gates, with the cells between
  them, and take the nearest leaf of the register tree. A gate samples its
  enable near the root, several hundred ps ahead of the register tree, and
  has a setup time of about 80 ps at the slow corner. The record reads a
  second copy of each enable, so the gates' copy drives nothing else.
* Each tile trunk gets BUFx4 stages until the tile's clock pin leads the mean
  arrival at the top's registers by the tile's own insertion delay, the mean
  of the minimum and maximum clock tree paths in the tile's slow view
  (229.9 ps). The tiles' flops then line up with the top's. The tree builder
  leaves these nets alone, because each has a single sink.

The tree's clock wires are estimated on M5 (``set_wire_rc -clock``). Timing is
repaired only after the SDC has been read again with the tree built. The top's
registers spread over about 300 ps between the south band and the north strip,
which the chains cross, so hold repair is allowed 60% of the instances as
buffers, and the HB delay cells are freed for it.

Clock balance after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed and extracted top of run top 11 showed what the placement estimate
had hidden. At the slow corner the port registers spread up to 166 ps from the
mean arrival of the ``core_clk`` registers (the framer response and
configuration registers about 50 ps early, the record index registers 33 ps
late, and one of them 166 ps late on a leaf of the north strip), against
44.4 ps allowed. The tile clock pins spread over 83 ps, where the tree had put
them within 18 ps, because the repair before global routing buffered the long
trunks again (its ``wire*`` buffers) after they had been balanced. One register
hung on an upper net of the tree, with 174 ps of clock slew at the typical
corner.

The ECO on the routed top (``make top-eco``) therefore starts with
``flow/dpd_top/eco_clock.tcl``. It takes each arrival from the routed
parasitics at the slow corner, and judges each edit by the change that the
placement estimate gives for it, added to that arrival.

* A group of port registers on one clock net further than 22 ps (late
  measure at the slow corner) from the mean is aimed within 11 ps of it. The
  window is chosen for the fast corner: in run top 12 the framer link
  registers behind the feeder gate were 30 ps early at SS and 45 ps early at
  FF, so 22 ps at SS stands for about 33 ps at FF. An early group gets a
  chain of BUFx4 stages below its net. A late group joins the nearest leaf of
  its own tree that arrives near the mean, or a net that an earlier group was
  balanced onto, or else takes a buffer from a net higher up its chain of
  buffers. A clock gate or an inverter is never climbed over, so no register
  changes its gate. A stage that would take the group further from the mean is
  taken out again.
* Each tile trunk loses its last trunk buffers while its pin is late and gains
  BUFx4 stages at the pin while it is early, against the same aim as after the
  tree. One stage is worth about 40 ps on these trunks, which bounds how close
  a trunk comes.
* A register on an upper net of a tree joins the nearest leaf of that tree
  whose arrival lies within 11 ps of its own.

The repair that follows (``flow/dpd_top/eco.tcl``) routes again the nets that
the balance changed, with the nets of every new, moved or resized cell.
Incremental global routing routes a net again only where its pins moved after
``global_route -start_incremental``; in run top 12 seven nets that the
balance had made, in its own session, kept no guides and stayed open. The
repair rounds share ``flow/dpd_top/eco_route.tcl``: the balance's cells are
moved 40 um off before the start of incremental routing and back after it, so
that their nets count as changed, and after detailed routing every signal net
with two or more pins must have wires. Open nets get one more round in the
same way, and the stage stops with an error if any stays open.

That repair reads the parasitics of the database before the balance, so the
nets that the balance and the repair itself made have none, and the resizer
judges them by wire-load models. Its ``repair_design`` also drew from the HB
delay cells, which are freed there for hold repair. In run top 12 one long
wire from tile 4 into the record got an HB1 driver with 425 ps of slew, hold
repair put delay cells in front of it, and four endpoints missed setup by up
to 176 ps once routed and extracted. A second round
(``flow/dpd_top/eco_setup.tcl``, ``make top-eco-setup``) therefore reads the
extraction of ``7_eco``, where every net has its wires, repairs slew and setup
with the delay cells barred, then hold with them freed, and writes the top's
database ``8_eco_setup``. The first round now applies the dont-use list as
well, and repairs slew and setup before it frees the delay cells for hold.

Each round that resizes or buffers must route the nets it touched again, and
the new wires move the timing that it judged by: in run top 13 the second
round estimated +14.5 ps and its extraction gave -65.3 ps, on the same paths
from tile 4 into the record. The last misses are therefore closed by a
threshold-voltage swap (``flow/dpd_top/eco_vt.tcl``, ``make top-eco-vt``).
LVT and SLVT cells of ASAP7 share footprint and pins, so the swap moves no
wire and works on the extraction that sign-off reads. Cells on paths within
5 ps of setup, clock tree cells excepted, go to SLVT; a swap that would lower
the worst hold slack below 5 ps, or below where it stood, is undone. The
stage writes the top's final database, ``9_eco_vt``.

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
