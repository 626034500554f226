Top sign-off 3: rebuilt from an empty build folder, three ECO stages
====================================================================

Run top 13 rebuilds both levels from committed files in an empty build
folder: the tile with ``make tile-eco`` (run tile 5, commit 4b8bc0d, tile
files unchanged since run tile 4) and the top with ``make top-final``,
``make top-eco-setup`` and ``make top-eco-vt`` (commits 4b8bc0d and 75ac213).
The top's flow stages ran on 12 threads; the routed top (``6_final``) reads
the same as in run top 11 (mean late arrival of the ``core_clk`` registers
575.8 ps, setup +18.7 ps and hold -43.5 ps on the parasitics of ``6_final``).
Timing is at SS with 5% OCV unless a corner is named.

Tile
----

``make tile-eco`` took about 50 minutes on 8 threads; its Vt swap changed the
same 15 cells as in runs tile 3 and 4 (setup +10.05 ps in the ECO's own
timing). ``signoff run signoff/dpd_tile.toml -j 2 --record`` (commit 5a6d508,
beside the top's flow) gave::

    SIGNOFF PASS dpd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A first try without ``make vectors`` failed design, bench, coverage, mutants,
gatesim, power, ir and record, because the bench vectors that the
configuration names were missing: ``make signoff-tile``, ``make signoff-top``
and ``make signoff`` now build them first.

ECO stages of the top
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - what it did
     - routing
     - after (flow's report on the stage's own extraction)
   * - clock balance, ``6_2_eco_clock``
     - 58 BUFx4 stages: 24 groups of framer link registers behind the feeder
       gate, 22 to 32 ps early, now inside the 22 ps window (run top 12 left
       them at 33 ps), predicted -0.8 to +11.5 ps; record and response
       groups 33 to 46 ps off, predicted -0.1 to +11.3 ps; tile trunks
       -15.1 to +17.5 ps from their aim; one register moved from an upper
       tree net to a leaf
     - 118 nets left for the first round
     - (no timing of its own)
   * - first round, ``7_eco`` (``eco.tcl``, dont-use list applied, setup
       before hold)
     - repair_design 410 slew misses (102 resized, 44 buffers, no HB1
       among them); no setup miss on the parasitics of ``6_final``; hold 857
       endpoints, 920 hold buffers
     - 2,240 nets; 7,268 violations after the first pass, 0 after the
       fourth; every signal net has wires
     - setup -80.2 ps, hold +2.2 ps
   * - second round, ``8_eco_setup`` (``eco_setup.tcl``)
     - repair_design 278 slew misses (2 resized, 16 buffers); setup 3
       endpoints, 19 cells resized (16 of them to SLVT), estimated +14.5 ps;
       15 hold buffers
     - 84 nets; 0 violations; every signal net has wires
     - setup -65.3 ps, hold +5.6 ps
   * - Vt swap, ``9_eco_vt`` (``eco_vt.tcl``)
     - 14 cells on the three failing paths to SLVT, none undone for hold
     - none: no wire moves
     - setup +16.2 ps, hold +5.6 ps; 42 pins over 320 ps of slew

The three setup misses are the paths of run top 12: tile 4's ``rec_valid``
and ``rec_state`` into ``u_record.gen_side[1].gen_lane[0].captured_state``,
whose capture registers sit on a leaf (``clknet_leaf_109``) that arrives
about 75 ps after the mean. Hold repair fills those paths with HB4 and BUFx2
cells (about 500 ps at SS on ``captured_state[1]``), and each repair round
that rerouted them judged the new wires wrong by 50 to 80 ps. The Vt swap
works on the extraction that sign-off reads, and its figure held there.

The ECO routing no longer leaves nets open. The clock balance's cells are
moved off and back around ``global_route -start_incremental``, so that
incremental routing counts their nets as changed. A test on the platform's
small example design showed the failure first: a buffer made before the start
of incremental routing, which legalization did not move, kept its net without
guides and without wires. The same test showed the fix. Both rounds of this
run report every signal net routed after the first detailed-route pass.

Whole run
---------

The first whole run on ``9_eco_vt`` (commit 75ac213) was stopped after 20
minutes: ``slack``, ``parasitics`` and ``lvs`` had passed and failed only on
their stale pending rows from run top 12 ("nothing fails under the pending
row"). Its figures: setup met at every corner and mode, 42 pins over the slew
limit at SS, and port register skew at SS 45.4 ps (FF passes). The rows of
``slack``, ``routing``, ``lvs`` and ``parasitics`` were taken out (commit
ced04d9), and a second whole run started.

``signoff run signoff/dpd_top.toml -j 6 --record`` on ``9_eco_vt`` (commit
ced04d9, the flow files of 75ac213) gave, in about an hour::

    SIGNOFF OPEN dpd_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

* ``slack``: met at every corner and mode. Worst setup +16.2 ps (SS, func),
  +117.8 ps at TT, +168.9 ps at FF; worst hold +5.6 ps (FF), +17.0 ps at SS,
  +23.4 ps at TT.
* ``routing``, ``lvs`` and ``parasitics`` pass: no net is open.
* ``drc`` passed after 59 minutes; ``ir``, ``power`` (121.8 mW), ``equiv``,
  ``rtl``, ``gatesim``, ``mutants``, ``crossings``, ``sdc``, ``constrained``,
  ``levels`` and ``goals`` pass.
* Open with their rows:

  * ``electrical``: 42 pins over 320 ps of slew at SS (worst ``wire7874/A``,
    393.5 ps; run top 12 had 41, up to 465 ps), 12 at TT, 8 at FF, in both
    modes. The drivers are repair buffers of long nets, hold cells and output
    port buffers.
  * ``clocks``: port register skew 45.4 ps at SS against 44.4 ps, one of 593
    port registers over (``u_record.dac_record_index[10]`` at 590.1 ps
    against a mean of 544.8 ps); FF (48.7 ps in run top 12), TT and the clock
    slew pass.

``--record`` wrote the figures to ``runs/signoff.csv``.

Own checks on this database
---------------------------

* ``scripts/flat_timing.sh``: FLAT TIMING FAIL, with every net annotated
  at both levels. Setup -1.8 ps at SS on 2 endpoints, from
  ``u_record.gen_side[0].gen_lane[0].mute_copy`` into tile 0's FIR (tile 0's
  clock arrives 40 ps ahead of the top's mean); hold -6.7 ps at FF on 41
  endpoints inside tile 2, into scan inputs. Tile 2's clock arrives about
  60 ps after the other tiles: the clock balance removed two of its trunk
  buffers on the placement estimate, and the trunk now ends in a wire of
  145 ps at FF into the tile's clock pin. The wire's two loads inside the
  tile start the tile's two trees, so the common path ends at its driver, and
  the OCV derates on the wire and on the tile's trees exceed the common-path
  credit of 17.6 ps. Tile clock means
  at SS 505.3 to 605.6 ps against a top mean of 544.8 ps (47 ps spread in run
  top 12); shift at SS passes. Excerpt: ``runs/top13_flat_timing.txt``.
* ``scripts/flat_timing.sh --selftest``: failed on the dropped net as it must
  (one net per tile left unannotated).
* ``scripts/vt_mix.tcl`` on ``9_eco_vt``: 0.85% SLVT (223 of 26,380
  cells). PASS.
* ``scripts/scan_shift.sh top``: SCAN SHIFT PASS, all 52 chains, 1,359
  shift cycles, on the netlist of ``9_eco_vt``.
* ``make views``: both levels written (the tile's and the top's GDS, LEF,
  Liberty for SS, TT and FF, netlist, SPEF, and SDC for func and shift), the
  top's from ``9_eco_vt``; the views script reports that no table is equal
  across the slow and fast views of either level.
* ``scripts/idle_power.sh``: IDLE POWER PASS, 4.42% (12.229 mW muted over
  276.622 mW at full load, TT, standard cells), on ``9_eco_vt`` and the
  tile's ``7_eco`` with their SPEF; 100% of pins and register clock pins take
  their activity from the simulation. 4,059 of 913,844 leaf cells have a
  driver with no parasitics, under the script's 1% limit; which drivers these
  are has not been examined (the script's comment expects only dummy clock
  loads and unread SRAM outputs).
* ``scripts/idle_power.sh --selftest``: with the windows exchanged the ratio
  is 2,262% and the check fails, as it must.

CI (``.ci/run``) passed on a clean clone of commit 6adc61f: 16 passed,
0 failed.
