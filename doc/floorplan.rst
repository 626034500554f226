Floorplan
=========

The design is hardened in two levels. The tile ``dpd_tile`` is a logic-only
block that is placed eight times, two rows of four, and the top ``dpd_top``
holds the feeders, the configuration engine, the monitor crossing and the
record SRAMs around the tile array. This note gives the sizes, pins, clocking,
grid and port budgets of each level, and how they were derived.

Tile
----

Size
~~~~

The first synthesis of the full tile (five taps, scan not yet inserted) gave
these figures. The scan swap then replaces every flop with an SDFH flop of the
same drive before the floorplan is sized, so the 58% of the specification
counts the scan flops.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 61,498
   * - flops
     - 4,472 (18% of the cell area)
   * - cell area after synthesis
     - 7,224 um2
   * - cell area with SDFH flops
     - 7,550 um2
   * - core at 58%
     - 12,995 um2, 114.05 x 113.94 um
   * - die (1 um margin)
     - 116.09 x 116.09 um

The plan's estimate was 25,000 cells and about 85 um a side. The FIR's
selection of coefficient multiples for 32 samples, two rails and five taps is
most of the difference. We size everything that follows from the figures of
the synthesis, and the top's array grows with the tile.

The core is square and is set by ``CORE_UTILIZATION`` 58 and
``CORE_ASPECT_RATIO`` 1. The core edge snaps to whole sites (0.054 um) and
rows (0.27 um), which leaves the two sides 0.11 um apart.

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
     - 0.444 um (9.2 tracks)
   * - south
     - ``cfg_*``, ``rec_*``, ``mute``, ``rst_n``, ``sym_valid``,
       ``sym_data[0]`` to ``[127]`` with ``clk`` in the middle slot,
       ``lms_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - 280
     - 0.407 um (8.5 tracks)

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
  each column. The farthest pins are those of the upper tile, about 130 um from
  the south band over the lower tile. Clock-to-output of an LVT flop (about
  45 ps at SS), four repeaters on M7 and the wire take about 200 ps, so we give
  the top 400 ps (``-max``). The tile keeps 888.8 - 27 - 400 = 462 ps from its
  pin to its first register.
* The DAC word must be at the top's north pin 355 ps before the edge, which is
  888.8 - 27 - 355 = 507 ps after the mean arrival. The lower tile's DAC nets
  cross the upper tile, its channel and the 8 um strip, about 140 um. We give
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
both ends are near the scan pins on the south edge. The first stitched run
gave chains of 745 and 746 flops, against a limit of about 1,500. SDFH has
only an inverted output, so each stage inverts the shifted data.
