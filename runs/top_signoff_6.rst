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
     - not finished
     - not finished
     - one hold miss, 2 hold buffers; 11 nets routed again

Run top 26 had +66.7 ps of setup at ``7_eco``. Here the worst setup
endpoint of ``6_final`` and ``7_eco`` is the record's
``u_record.sram_write_data[192]``, and the first round warned that it could
not buffer the net of ``u_record.gen_side[1].write_valid[5]`` (RSZ-0075);
the paths themselves were not read.

Round 2 and what follows it (the threshold-voltage stage and the sign-off
lane) had not finished when this record was first written.
