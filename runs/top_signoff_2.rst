Top sign-off 2: clock balance and repair on the routed top
==========================================================

Run top 12 starts from the routed database of run top 11 (``6_final``,
commit 7638ca6, unchanged) and adds the ECO stages of commits c55db9b,
eaa73bd and ccf90a1: ``make top-eco`` (clock balance, then the first repair
round, ``7_eco``) and ``make top-eco-setup`` (the second repair round,
``8_eco_setup``). The tile is that of run tile 4. Timing is at SS with 5% OCV
unless a corner is named; "late" arrivals are the slow corner's late
arrivals, which read about 5% above the figures that sign-off prints for
clock arrival.

Clock balance (``6_2_eco_clock``)
---------------------------------

``flow/dpd_top/eco_clock.tcl`` on the routed parasitics of ``6_final``
(mean late arrival of the 3,612 ``core_clk`` register clock pins 575.8 ps):

.. list-table::
   :header-rows: 1

   * - what
     - before
     - predicted after
   * - 18 groups of port registers (framer configuration and response,
       record index)
     - -62.6 to -44.7 ps early, +33 ps and +176 ps late
     - -8.9 to +14.0 ps, with 34 BUFx4 stages in all
   * - tile clock pins against their aim
     - -21.9 to +60.6 ps (83 ps spread)
     - -15.1 to +17.5 ps, 5 trunk buffers removed and 1 added
   * - ``u_record.column_lms_state[6]`` on an upper tree net
     - 176 ps of clock slew
     - moved to a leaf 30.8 um away

Two other registers sit alone on upper tree nets and found no leaf within
11 ps of their arrival; neither is over a slew limit, and they were left.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - round
     - before repair
     - repair
     - routing
     - after (flow's final report)
   * - first, ``7_eco`` (``eco.tcl``, 6 threads)
     - setup +18.7 ps, hold -43.5 ps (parasitics of ``6_final``; the
       balanced nets had none)
     - repair_design 410 slew misses (102 resized, 44 buffers); hold 710
       endpoints, 780 hold buffers; 1,906 nets routed again
     - 0 violations (5,023 after the first pass), 59 minutes
     - setup -176.3 ps, hold +4.8 ps, no slew or capacitance miss listed
   * - second, discarded
     - setup -176.3 ps, hold +4.8 ps
     - no dont-use list applied: repair_design drew HB1 drivers again
     - 0 violations
     - setup -243.6 ps
   * - second, ``8_eco_setup`` (``eco_setup.tcl``, 12 threads)
     - setup -176.3 ps, hold +4.8 ps
     - dont-use list applied; repair_design 309 slew misses (39 resized,
       51 buffers); setup 1 endpoint (-31.4 to +6.6 ps); hold 10 endpoints,
       10 buffers; 164 nets routed again
     - 0 violations (3,375 after the first pass), 45 minutes
     - setup -45.6 ps, hold +2.9 ps, 12 pins over 320 ps of slew (up to
       465 ps)

Why the first round broke setup: its repair ran on the parasitics of
``6_final``, so every net that the balance or the repair itself made had no
parasitics and the resizer judged it by wire-load models; and because the
script never applied the platform's dont-use list (the flow's own stages do
it themselves), its repair_design drew HB1 delay cells as drivers of long
wires. On the paths from tile 4 into ``u_record.gen_side[1].gen_lane[0]``
hold repair then put about 500 ps of delay cells ahead of a long wire that it
took for a short one. The second round, with real parasitics for every net
and the dont-use list applied, replaced the HB1 driver on the worst path, but
the delay cells stayed. The three remaining setup misses are on those paths:
``captured_state[1]`` (-45.6 ps), ``captured_state[23]`` (-40.9 ps) and
``captured_state[13]`` (-16.8 ps). Their hold has several hundred ps to
spare (capture clock 650 ps, launch from tile 4 at 696 ps), so the next
round removes the hold cells on them before it repairs setup.

``signoff run --only clocks`` on ``7_eco`` (``build/signoff-clocks-7eco``):
15 of 16 items passed. Port register skew at SS and TT and the clock slew
now pass; at FF the skew is 45.0 ps against 44.4 ps (5 of 593 port
registers, worst ``u_link_rx.sym_data[292]`` at 301.6 ps against a mean of
346.6 ps). Those are framer link registers behind the feeder gate, 30 ps
early at SS, inside the balance's 33 ps selection window, and further out at
FF.

Whole run
---------

``signoff run signoff/dpd_top.toml -j 6 --record`` on ``8_eco_setup``
(commit ca53ac0) gave::

    SIGNOFF FAIL dpd_top (not signed off): 23 passed; failed: routing, lvs, parasitics; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``routing``, ``lvs`` and ``parasitics`` failed, with no pending row at the
time of the run, which made the verdict FAIL: seven nets have no wires at all
(``eco_clk_buf_6``, ``7``, ``12``, ``24`` and ``25`` nets, and the clock pins
of tiles 0 and 4 behind ``eco_clk_buf_31`` and ``eco_clk_buf_35``). The clock
balance made them in a session of its own, before the first ECO round began
its incremental global route; the other balance nets were routed because the
round's repair or legalization touched them, which marks a net for the
incremental router, and these seven were never touched. Destroying the wires
of a net that has none marks nothing. The router's 0 violations did not show
it. Rows for the three checks were added to ``signoff/pending`` after the
run. A short test on ``8_eco_setup`` that reconnected one pin of each of the
seven nets after ``global_route -start_incremental`` found them all, but the
nets still had no guides after ``-end_incremental``; the fix is not found yet.

Open with their rows:

* ``slack``: setup at SS -45.6 ps, 3 of 9,741 endpoints, 103.3 ps in all,
  from tile 4's ``rec_state`` into
  ``u_record.gen_side[1].gen_lane[0].captured_state`` [1], [23] and [13].
  Hold met at every corner and mode (+2.9 ps).
* ``electrical``: 41 pins over 320 ps of slew at SS (worst ``wire7895/A``,
  465 ps), 14 at TT, 10 at FF.
* ``clocks``: port register skew 50.4 ps at SS (4 of 593 over, worst
  ``u_record.dac_record_index[7]`` at 594.2 ps against a mean of 543.8 ps)
  and 48.7 ps at FF (70 of 593, worst ``u_link_rx.sym_data[292]``); TT and the
  clock slew pass. Run top 11 had 166 ps, 156 ps and 150 ps and a clock pin
  at 174 ps of slew. On ``7_eco`` the ``--only clocks`` run had passed at SS;
  why the record index registers read later on ``8_eco_setup`` has not been
  examined.

Passed among the rest: drc (after 108 minutes), ir, power (121.7 mW), equiv,
rtl, gatesim, crossings, sdc, constrained, levels and goals. Hold slack at
sign-off is +2.9 ps. ``--record`` wrote 20 figures to ``runs/signoff.csv``.

Own checks on this database
---------------------------

* ``scripts/flat_timing.sh``: FLAT TIMING FAIL. It reports the seven nets
  without parasitics. Setup -34.1 ps at SS on the top's own miss (tile 4
  ``rec_state[1]`` into the record); hold -4.8 ps at FF inside tile 2 (into a
  scan input, with 58.6 ps of the tile's own skew), and -2.0 ps from tile 3
  into the record. Tile clock means at SS 535.1 to 582.0 ps (47 ps spread,
  from 77 ps) against a top mean of 543.8 ps; tiles 0 and 4 read early
  because their clock nets have no wires. Excerpt:
  ``runs/top12_flat_timing.txt``.
* ``scripts/flat_timing.sh --selftest``: failed on the dropped net as it must.
* ``scripts/vt_mix.tcl`` on ``8_eco_setup``: 0.74% SLVT (193 of 26,246
  cells). PASS.
* ``scripts/scan_shift.sh top``: SCAN SHIFT PASS, all 52 chains, 1,359
  shift cycles (an hour of simulation beside the sign-off run).
* Not run on this database, for want of time in the session: the idle power
  check and its self-test, and the hand-off views (``make views``). Their
  last figures are those of run top 11.
