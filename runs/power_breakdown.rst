Power by part, and the tiles' load in the top's IR check
=========================================================

The power of Zorilla-DPD was quoted three ways that did not agree: 7.07 mW for
the tile in its own sign-off (run tile 5), a tile load thought to be the plan's
14 mW in the flow's IR report of the top, and 276.6 mW of standard-cell power
at full load from ``scripts/idle_power.sh`` (run top 13), far more than eight
tiles at 7.07 mW and the top's own cells would give. We read what each figure takes in and rebuilt
each one from the others. They measure different windows and parts of the
design. A tile draws about 30 mW at full load, and the tile's sign-off figure
is an average over a workload that is muted for three quarters of its length.

All figures below are on the databases of run top 13 (``9_eco_vt``) and run
tile 5 (``7_eco``), at commit f28c3f1 with the changes that this record
describes.

Where the figures come from
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - window
     - corner
     - parts counted
     - value
   * - tile sign-off, ``power``
     - the whole workload run, 19,092 ns
     - TT
     - tile 0, as the top's testbench drives it
     - 7.07 mW
   * - top sign-off, ``power``
     - the whole workload run
     - TT
     - the top's cells (15.82 mW), the SRAMs by Liberty (25.37 mW) and by
       ``macro_mw`` (8 x 3 mW), eight tiles at their own run's figure
       (8 x 7.074 mW)
     - 121.8 mW
   * - ``scripts/idle_power.sh``, full load
     - 1,421 to 3,197 ns (1,998 cycles)
     - TT
     - standard cells of both levels, flat, without the SRAMs
     - 276.6 mW
   * - the flow's IR report (``6_report``)
     - none, STA's default activity
     - SS
     - the top's cells (31.7 mW) and SRAMs (25.4 mW), with 0 mW in each
       tile
     - 57.1 mW

The tile's sign-off runs the top's testbench with the tile's netlist in
place of ``gen_tile[0]`` (``designs/dpd_tile.json``) and has no ``[power]``
window, so it averages the whole ``workload`` run. All lanes are muted for
16,410 of its 21,500 cycles, and the root gate stops the tile's clock. The
sign-off's own activity log counts the edges that reach the tile::

    SIGNOFF clock clk 0.888000 5091

Its energy, 135.05 nJ over the 4,525 ns in which that clock runs, is
29.85 mW, against 29.88 mW for tile 0 in the flat full-load window. Built up
from the flat windows, (29.883 mW x 4,525 ns + 0.087 mW x 14,567 ns) /
19,092 ns gives 7.15 mW, 1.1% above the sign-off's 7.07 mW.

The other inputs do not explain the gap. Both analyses take their activity
from zero-delay simulations of the final netlists with every pin annotated,
so neither counts glitches. Both use TT Liberty. The sign-off's own
extraction and the flow's SPEF files give the same wire capacitance, 44.31 pF
for the tile and 134.94 pF for the top.

The top's sign-off figure adds up exactly: 15.82 + 25.37 + 24.00 + 56.59 =
121.78 mW. Its own cells, weighted over the run as above, come to 0.237 x
29.91 + 0.763 x 11.53 = 15.89 mW. Note that each SRAM counts twice there, with
its Liberty power (3.17 mW, nearly all of it clock-pin power that goes on
while muted) and with the 3 mW that the locked limits add for the drop.

The flow's IR analysis (``final_report.tcl``, PSM at SS) loads 57.1 mW. We
repeated its power with OpenSTA on ``6_final`` with the same Liberty and SPEF
and got the same 57.1 mW, with 0 mW in each tile, because the tile's Liberty
from ``write_timing_model`` carries no power. The 14 mW of the plan never
entered any analysis, and the remark in the tile's sign-off record that the
top used it was wrong. The flow's drop (1.90% VDD, 1.73% VSS on run top 13)
leaves the tiles out.

Breakdown
---------

``scripts/idle_power.sh`` now prints each part in both windows. A top cell
counts with the clock network when a clock reaches its output. The old rule
went by name and left 130 clock buffers among the logic (58 ``eco_clk_buf``
from the clock balance, 41 repair buffers on clock nets, 19 ``delaybuf`` and
12 tile trunk buffers), so the top's clock network was given as 6.22 mW at
full load and 4.99 mW muted.

.. list-table::
   :header-rows: 1

   * - part
     - full load (mW)
     - muted (mW)
   * - top clock network (1,080 cells)
     - 7.574
     - 5.888
   * - top registers (3,863)
     - 6.327
     - 3.974
   * - top combinational cells
     - 16.008
     - 1.672
   * - tile 0
     - 29.883
     - 0.087
   * - tile 1
     - 31.216
     - 0.087
   * - tile 2
     - 30.803
     - 0.087
   * - tile 3
     - 30.980
     - 0.089
   * - tile 4
     - 30.493
     - 0.089
   * - tile 5
     - 31.197
     - 0.087
   * - tile 6
     - 30.895
     - 0.087
   * - tile 7
     - 31.228
     - 0.088
   * - standard cells
     - 276.622
     - 12.229
   * - SRAMs, not in the ratio
     - 25.362
     - 25.250

The ratio stays at 4.42% against 15%. Muted, the top's clock network and the
registers on its ungated tree are four fifths of the standard-cell power, and
each tile keeps only its leakage.

Drivers without parasitics
--------------------------

Run top 13 reported 4,059 of 913,844 leaf cells whose driver had no
parasitics. We listed them with ``report_parasitic_annotation
-report_unannotated``.

.. list-table::
   :header-rows: 1

   * - group
     - where
     - drivers
     - why there is no wire
   * - dummy clock loads (``clkload*``)
     - each tile
     - 8 x 440 = 3,520
     - the tree builder leaves their output unconnected
   * - dummy clock loads (``clkload*``)
     - the top
     - 379
     - as above
   * - SRAM read bits ``rd_out[63:44]``
     - the top, eight SRAMs
     - 160
     - the record word holds 44 bits, so these nets have no load

None of them is a tile net missing from a SPEF file, a tie cell, a clock net
or a loaded SRAM pin, and none changes the power. The script used to allow up
to 1% of the leaf cells without parasitics. ``flow/power/power.tcl`` now sorts
every such driver into ``reports/unannotated_drivers.txt`` (dummy clock load,
unread output, loaded net, partly annotated), and the check fails on any
driver of a loaded net and on any partly annotated driver.

IR load of the top
------------------

The top's ``ir`` check loaded each tile with its own run's 7.07 mW. It now
takes the highest tile of the flat full-load window, tile 7 at 31.23 mW
(``[power] macro_mw.dpd_tile`` in ``signoff/dpd_top.toml``).
``signoff run signoff/dpd_top.toml --only ir,power -j 2`` on ``9_eco_vt``
(``build/power_study/sig_ir``) gave::

    drop/VDD  pass  1.8607 % (at most 2.5), 13 mV at gen_tile[2].u_tile (255.123, 250.107)
    drop/VSS  pass  1.9133 % (at most 2.5), 13.4 mV at gen_tile[4].u_tile (374.355, 249.723)
    SIGNOFF PARTIAL dpd_top (not signed off): 2 passed

.. list-table::
   :header-rows: 1

   * - figure
     - run top 13
     - tiles at full load
   * - load of each tile
     - 7.074 mW
     - 31.23 mW
   * - ``power_mw`` of the top
     - 121.78
     - 315.03
   * - VDD drop
     - 1.34% (9.35 mV, SRAM 7)
     - 1.86% (13.0 mV, tile 2)
   * - VSS drop
     - 1.42% (9.96 mV, SRAM 3)
     - 1.91% (13.4 mV, tile 4)

The worst point moves from the SRAM columns to the upper row of tiles and
stays 0.59 points inside the top's 2.5% share, so the grid is left as it is.
The tile's own drop (0.085% VDD, 0.075% VSS at 7.07 mW) scales to about 0.38%
and 0.33% at 31.23 mW, inside its 0.5%. This is an estimate, because the
tile's ``ir`` check still takes its whole-run power. The two levels then add to
at most 2.24% and 2.25% against the 3% of the specification.

Idle-power run
--------------

``scripts/idle_power.sh`` and ``--selftest`` ran on frozen copies of the final
netlists and SPEF files of runs top 13 and tile 5 (the hand-off views, equal
to ``9_eco_vt``, ``7_eco`` and ``6_final``), with the bench and vectors of
commit f28c3f1, on two threads (``IDLE_POWER_SIM_THREADS=2``,
``IDLE_POWER_STA_THREADS=2``, ``IDLE_POWER_WORK=build/power_study/idle_power``).
The simulation took 47 minutes to build and the whole run 56 minutes, with a
peak of 10.1 GB in Verilator. Both windows and the breakdown above are this
run's::

    load activity: 1622603 of 1622603 pins from the simulation (100.00%), 37775 of 37775 register clock pins (100.00%)
    unannotated: 3520 tile dummy clock loads
    unannotated: 379 top dummy clock loads
    unannotated: 160 top outputs that nothing reads
    ratio 4.42% (idle 12.229 mW over load 276.622 mW, limit 15%)
    IDLE POWER PASS ratio 4.42%

The self-test, with the windows exchanged, failed as it must::

    IDLE POWER FAIL ratio 2262.01% above 15%
    idle power self-test: the exchanged windows failed as they must

A first run was discarded. The tile was rebuilt in the shared build folder
while it ran, so the simulation had the old tile's netlist and the power
analysis the new one, and 99.93% of pins still matched their activity. The
script now fails when a netlist changes between the simulation's build and the
power analysis.

Not done
--------

* ``runs/signoff.csv`` still holds 121.781 mW for the top. A whole run of the
  top will fail ``record`` on ``power_mw`` (now 315.03 mW) until it is run with
  ``--record``.
* The tile's own ``ir`` check at full load was not run. A ``[power]`` window
  on the full-load figures in ``signoff/dpd_tile.toml`` would give it, and the
  top would then need no ``macro_mw``, at the cost of a new tile sign-off.
* The flow's IR report still gives the tiles no power.
