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
