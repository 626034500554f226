Top sign-off 6: the top on the RTL of 7ab4c7f (run top 29)
===========================================================

Run top 29 is the top laid out from synthesis at commit 37f21ce, on the
views of run tile 13, with ``scripts/full_run.sh --top`` (the top half of
``make signoff``) in a clone whose build folder held run tile 13 and run top
28. Every stage from the floorplan on ran again, because the power grid
script had changed (a 0.5 um halo on the tile's macro grid,
runs/top28_route.rst); synthesis was kept by its content stamp. The top flow
ran on 12 threads. Timing is at SS with 5% OCV unless a corner is named.

Placement, clock tree and routing
---------------------------------

Placement and the clock tree stage gave the same figures as run top 28: the
stage balanced the groups at 525.9 to 531.9 ps on the estimate and inserted
4,436 hold buffers, with +5.10 ps setup and +8.58 ps hold on the estimate
(runs/clock_trial/top28_cts.txt). Global route ended without overflow, and
detailed route reached 0 violations in its fourth pass (5,293, 460, 168, 0)
in 42.9 minutes.

The judge (``flow/dpd_top/clock_trial/judge.tcl``) on the routed ``6_final``
with its SPEF, at SS without derates (runs/clock_trial/top29_routed.txt):

* tile register means -10.0 to +5.1 ps from the top's register mean of
  513.7 ps (aim 15 ps); run top 26: -2.7 to +0.9 ps;
* 87.4 ps of spread over the top's registers and SRAM clock pins (459.7 to
  547.0 ps), 39.2 ps from the 1st to the 99th percentile (aim about 50 ps);
  run top 26: 47.6 ps and 31.8 ps.

The aim of about 50 ps is missed at the early end only: the 13 registers of
south leaf ``clknet_leaf_39_core_clk_south`` (``column_feed`` registers of
the record's side 0, column 1) arrive at 459.7 to 460.5 ps, 54 ps before the
mean; the next pin is at 470.6 ps. The clock tree stage fed that leaf anew
from +87.9 ps after its region's mean and landed it 84.3 ps early, then
padded it to 58.9 ps early on the estimate (FLW-1104 and FLW-1107 in
runs/clock_trial/top28_cts.txt). The late end is south leaf ``clknet_leaf_41`` at up
to 547.0 ps, 33 ps after the mean. No sign-off check holds these aims, and
the closing rounds below split clock nets afterwards; the routed judge was
not run again on the final database.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - database
     - setup (ps)
     - hold (ps)
     - what the stage did
   * - ``6_final``
     - -6.73
     - -15.81
     -
   * - ``7_eco``
     - +7.58
     - +9.80
     - 29 buffers and 10 resizes for 193 slew misses, one Vt swap for 22
       setup endpoints (worst at ``u_record.sram_write_data[192]``), 580
       hold buffers for 509 endpoints; 1,215 nets routed again, 0
       violations
   * - ``8_eco_setup``
     - +6.94
     - +10.20
     - 12 nets routed again, 0 violations
   * - ``8_eco_close``, round 1
     - +1.3
     - -2.5
     - from 16 pins over the data slew limit (worst 354.9 ps) and 14 clock
       pins over the clock slew limit at TT (worst 122.7 ps): drivers
       resized, repeaters on long nets, three clock leaves split (two of the
       channel tree, one of the feeder tree); 240 nets routed again, 0
       violations; afterwards no pin over either limit
   * - ``8_eco_close``, round 2
     - +1.3
     - +8.2
     - one hold miss, 2 hold buffers; 11 nets routed again, 0 violations;
       no miss left
   * - ``9_eco_vt``
     - +29.3
     - +7.5
     - the threshold-voltage stage (``flow/dpd_top/eco_vt.tcl``): its first
       round took the paths within its 5 ps setup margin and swapped 27
       cells on them from LVT to SLVT, none undone for hold; then one
       driver of a net at 311.1 ps to SLVT (308.4 ps after); 28 cells in
       all, no wire moved

Run top 26 had +66.7 ps of setup at ``7_eco``. Here the worst setup
endpoint of ``6_final`` and ``7_eco`` is the record's
``u_record.sram_write_data[192]``, and the first round warned that it could
not buffer the net of ``u_record.gen_side[1].write_valid[5]`` (RSZ-0075);
the paths themselves were not read.

The closing rounds took about 80 minutes (the first about 39, the second about
40, most of each in detailed routing). The stage's figures come from its own
sessions on the flow's extraction. ``make top-eco-vt`` as a whole, from the
floorplan to ``9_eco_vt``, took 4 h 41 min (16,848 s).

Sign-off
--------

``signoff run signoff/dpd_top.toml -j 5 --record`` in the top lane
(runs/full_run_8.txt)::

    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 5,382 s, 5,374 s of it in ``drc``. Its figures against run top
26's (the design before the RTL change of 7ab4c7f):

.. list-table::
   :header-rows: 1

   * - figure
     - run top 29
     - run top 26
   * - setup, func, SS
     - +29.3 ps, ending at ``u_record.rec_take[2]``
     - +47.8 ps
   * - hold, worst corner
     - +2.3 ps at FF
     - +3.4 ps at FF
   * - worst slew
     - 308.4 ps at SS (``wire11064/A``)
     - 302.3 ps at SS
   * - worst clock pin slew at TT
     - 38.0 ps
     - 49.6 ps
   * - port registers from the mean, ``core_clk``, SS / TT / FF
     - 15.5 / 19.2 / 21.8 ps
     - 20.4 / 20.5 / 28.7 ps
   * - static IR drop, VDD / VSS
     - 1.820% / 1.946%
     - 1.859% / 1.914%
   * - cell area of the top's own cells
     - 3,408.2 um2
     - 3,403.5 um2
   * - wire length
     - 810,185 um (7,476 um on M7)
     - 787,497 um (10,316 um on M7)
   * - DRC markers in the rules that stock blocks break too (not judged)
     - 248,479
     - 250,070

The flow's own last setup figure for ``9_eco_vt`` (+29.32 ps) equals
sign-off's at SS. Its hold figure, +7.45 ps, lies 5.1 ps above sign-off's
worst (+2.3 ps at FF, from the input ``fr_data[156]``); the difference was
not traced.

The project's checks
--------------------

The top lane ended ``14 passed, 1 failed: flat-timing`` (runs/full_run_8.txt):
idle power 4.54% (12.336 mW muted over 271.704 mW at full load; run top 26:
4.44%) and its self-test, scan shift of all 52 chains at the top, the views
and their self-test, the views check (all six sessions within 0.1 ps of
sign-off's worst setup and hold) and its self-test, the top's floorplan
check and Vt mix (0.59% SLVT, 149 of 25,220 cells) passed; the flat timing
failed and its self-test passed.

Flat timing across both levels
------------------------------

``scripts/flat_timing.sh`` (step ``flat-timing`` of the top lane,
runs/top29_flat_timing.txt) fails in func mode at SS::

    worst setup: slack -18.7 ps, u_record.gen_side[1].gen_lane[2].mute_copy$_SDFF_PN0_/QN
      to gen_tile[6].u_tile/u_fir.gen_group[0].gen_sample[1].target_sample[8]$_SDFF_PP0_/D,
      crosses top -> gen_tile[6].u_tile, launch clock 530.4 ps, capture clock 468.3 ps
    failing setup endpoints: 113
      input delay seen at gen_tile[6].u_tile: 406.1 ps after its mean clock arrival, budget 400 ps
    FLAT TIMING FAIL func:slow: negative slack: setup -18.7 ps

The other three sessions pass: func at FF (hold +5.1 ps, inside tile 4),
shift at SS and at FF (hold +5.3 and +5.1 ps). Run top 26 passed with
+9.4 ps at SS. The top's own timing, with the tile's Liberty views, gave
+29.3 ps at ``9_eco_vt``; the flat session times both levels as one design,
with 5% derates on every clock and data path. Which part of the difference
the views leave out was not measured.

The worst path runs from the record's copy of lane 6's mute bit
(``mute_copy`` of side 1, lane 2) through an LVT inverter and a ``BUFx2``
in the top to tile 6's ``input76`` buffer, where 257.9 ps of the path lie
(the long top wire to the tile's pin and the input buffer's slow
transition), and on through the tile's mute fan-out to the FIR's
``target_sample`` registers. The top part arrives 6.1 ps after the tile's
400 ps input budget. Of the 113 failing endpoints, 108 are in tile 6 and 5
in tile 0 (lane 0's ``mute_copy``, side 0).

A trial outside the flow (``flow/dpd_top/flat_trial/swap_trial.tcl``, in
flat sessions on run top 29's netlists and SPEF) took the top's cells on the
failing paths and swapped them from LVT to SLVT in the session: the two
``mute_copy`` flops and six inverters and buffers behind them, 8 cells.

.. list-table::
   :header-rows: 1

   * - session, with the 8 swaps
     - setup (ps)
     - hold (ps)
     - failing endpoints
   * - func, SS
     - +10.5
     - +10.8
     - 0 setup, 0 hold
   * - func, FF
     - +165.1
     - +5.1
     - 0 setup, 0 hold
   * - shift, FF
     - +675.5
     - +5.1
     - 0 setup, 0 hold

The run that chose the swaps printed each failing endpoint; the committed
script prints the count for each level instead. The swaps are not in the
flow, and the top's own timing and sign-off with them have not been run.
The layout of run top 29 therefore does not meet the flat timing check.

Two registers clocked from the top of the channel tree
------------------------------------------------------

The flat sessions put two of the top's registers, ``u_clock_ctrl.tile_rst_n[2]``
and ``u_record.rec_take[2]``, at 164.9 ps at SS, about 335 ps before the top's
register mean (500.7 ps); every other ``core_clk`` register of the top lies at
448.0 ps or later. In ``9_eco_vt`` both hang on net
``clonenet_1_core_clk_channel``, driven by ``clone_1_clkroot_channel``
(``BUFx12f``) straight from ``clk_root_clk``, beside the channel tree and its
pads. The instance is already in ``4_cts.odb`` and not in ``3_place.odb``.
The clock tree stage's setup (``flow/dpd_top/pre_cts.tcl``) put 23 registers
on the channel root's net (FLW-0931), and the tree builder found 21 sinks on
it (CTS-0010); which step of the stage made the copy was not found. No
project script names an instance ``clone_*``. The judge does not count the
two registers in any group, so the routed spread above leaves them out.

The clock tree stage's own repair met setup on ``u_record.rec_take[2]``
(from -112.2 ps on the estimate), and sign-off's timing passes with them.
They set the ``core_clk`` ``min_clock_tree_path`` of the top's views: 150.0 ps
at SS, 131.0 at TT and 120.3 at FF (``make views``), where run top 26's
views gave 446.6 ps at SS.
