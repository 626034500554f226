Top placement: runs 1 to 3
==========================

The top is placed with the eight tiles as hard macros, using the tile's LEF
and Liberty views written by the tile's flow, one corner in each session.
Timing is at SS with 5% OCV and ideal clocks, on the flow's wire estimate. The
tile's views come from its placed and then its clock-tree database, so every
figure here is an estimate until the tile is routed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - what limited it
   * - top 1
     - working tree of 750c10a, flow in development
     - -533.0
     - -4,492
     - -19.1
     - the floorplan and flow were still changing; no path record was kept
   * - top 2
     - 424d0a3
     - -179.9
     - -2,097
     - -12.3
     - 25 endpoints, all scan paths between the east pins and the tiles
   * - top 3
     - 26285df
     - +98.4
     - 0
     - -37.0
     - met; hold into the SRAM data pins is not repaired before the tree

Cause and fix
-------------

In run top 2 every failing endpoint was a chain crossing the die between a
tile and the east edge, timed at the functional period::

    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: gen_tile[0].u_tile
    891.2   data arrival time
    -138.7  slack (VIOLATED)

The tile's timing view has no condition on ``scan_en``, so its scan pins keep a
setup check at 888.8 ps although no scan flop takes its scan input outside
shift. The SDC now judges setup on ``scan_in`` and ``scan_out`` in shift mode
alone, with the reason written beside it, and keeps hold in every mode. The
worst path between registers was already +59 ps in run top 2.

Open after run top 3:

* the top's own scan chains are not inserted, because the flop swap stops on
  the hard macros; two core chains would hold about 1,800 flops each, over
  the plan's 1,500
* hold at FF into the SRAM data pins (-37.0 ps) waits for the clock tree and
  its repair
* about 70 nets over the 320 ps slew limit after placement

Run top 4 (commit f909590) is the same top with the tile's views written from its
routed database (run tile 3) instead of its clock-tree database. Setup WNS at
SS became +118.6 ps with TNS 0, and hold at FF before repair -36.9 ps.
