Runs
====

One line for each run that decided something. Timing is at SS with 5% OCV;
before the clock tree it uses ideal clocks and the flow's parasitic estimate.
Areas are standard-cell areas from the flow's reports. The RTL was frozen at
f93bcf1; runs after it change only the flow and the ECO, up to runs tile 12 and
top 27, which carry the RTL change of 7ab4c7f, as do the runs after them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile 1
     - 750c10a
     - dpd_tile, 5 taps
     - detailed placement
     - -203.7
     - -36,209
     - -3.3
     - not routed
     - not routed
     - 7,224 (synthesis)
     - tile_place_1.rst
   * - tile 2
     - eb83388
     - dpd_tile, 4 taps
     - clock tree (placed: -22.2 / -2,367)
     - -0.2
     - not recorded
     - +10.0
     - not routed
     - not routed
     - 6,164 (synthesis)
     - tile_place_2.rst
   * - top 1
     - 750c10a (working tree)
     - dpd_top
     - detailed placement
     - -533.0
     - -4,492
     - -19.1
     - not routed
     - not routed
     - 1,887 own (synthesis)
     - top_place.rst
   * - top 2
     - 424d0a3
     - dpd_top
     - detailed placement
     - -179.9
     - -2,097
     - -12.3
     - not routed
     - not routed
     - 1,887 own (synthesis)
     - top_place.rst
   * - top 3
     - 26285df
     - dpd_top
     - detailed placement
     - +98.4
     - 0
     - -37.0
     - not routed
     - not routed
     - 1,887 own (synthesis)
     - top_place.rst
   * - tile 2 (route)
     - eb83388
     - dpd_tile, 4 taps
     - global route
     - -1.0
     - not recorded
     - +10.0
     - 0
     - not routed
     - 6,164 (synthesis)
     - tile_place_2.rst
   * - tile 3
     - eb83388 (flow of the landing commit)
     - dpd_tile, 4 taps
     - routed, ECO, SIGNOFF PASS
     - +8.3 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 6,736 (placed)
     - tile_signoff_1.rst
   * - top 4
     - f909590
     - dpd_top
     - detailed placement
     - +118.6
     - 0
     - -36.9
     - not routed
     - not routed
     - 1,887 own (synthesis)
     - top_place.rst
   * - top 6
     - c6903cf (working tree)
     - dpd_top
     - clock tree, repair stopped (RSZ-0060)
     - not reached
     - not reached
     - -157.2
     - not routed
     - not routed
     - not recorded
     - top_cts.rst
   * - top 10
     - f93bcf1
     - dpd_top
     - clock tree
     - +0.2
     - 0
     - +7.2
     - not routed
     - not routed
     - not recorded
     - top_cts.rst
   * - top 10 (route)
     - f93bcf1
     - dpd_top
     - global route
     - +0.15
     - 0
     - -6.65
     - 0
     - not routed
     - not recorded
     - top_cts.rst
   * - tile 4
     - 7638ca6
     - dpd_tile, 4 taps
     - rebuilt from an empty build folder, routed, ECO, SIGNOFF PASS
     - +8.3 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 6,736 (placed)
     - tile_signoff_1.rst
   * - top 11
     - 7638ca6
     - dpd_top
     - clock tree
     - +3.6
     - 0
     - +17.9
     - not routed
     - not routed
     - not recorded
     - top_signoff_1.rst
   * - top 11 (route)
     - 7638ca6
     - dpd_top
     - global route
     - +0.16
     - 0
     - +20.0
     - 0
     - not routed
     - not recorded
     - top_signoff_1.rst
   * - top 11 (sign-off)
     - 7638ca6
     - dpd_top
     - routed, whole signoff run, SIGNOFF FAIL (clocks), slack and electrical open
     - +6.3 (sign-off)
     - 0
     - -31.7 (FF)
     - 0
     - 0 (drc passed)
     - not recorded
     - top_signoff_1.rst
   * - top 12 (first ECO round)
     - c55db9b
     - dpd_top
     - clock balance and repair on the routed top of run top 11 (7_eco), routed with 0 violations
     - -176.3 (flow)
     - not recorded
     - +4.8 (flow)
     - 0
     - 0
     - not recorded
     - top_signoff_2.rst
   * - top 12 (sign-off)
     - ca53ac0
     - dpd_top
     - second ECO round (8_eco_setup), whole signoff run, SIGNOFF FAIL (routing, lvs, parasitics: 7 nets unrouted)
     - -45.6 (sign-off)
     - -103.3
     - +2.9 (sign-off)
     - 0
     - 0 (drc passed); 7 nets without wires
     - not recorded
     - top_signoff_2.rst
   * - tile 5
     - 5a6d508
     - dpd_tile, 4 taps
     - rebuilt from an empty build folder, routed, ECO (the same 15 swaps), SIGNOFF PASS
     - +8.3 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 6,736 (placed)
     - top_signoff_3.rst
   * - top 13
     - 4b8bc0d, 75ac213
     - dpd_top
     - rebuilt from an empty build folder; clock balance, two repair rounds and a Vt swap on the routed top (9_eco_vt); whole signoff run SIGNOFF OPEN (clocks, electrical)
     - +16.2 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0 (router); drc passed
     - not recorded
     - top_signoff_3.rst
   * - tile 6
     - 16198f4
     - dpd_tile, 4 taps
     - rebuilt with one clock buffer at the ``clk`` pin, routed, ECO (123 cells to SLVT), SIGNOFF PASS (27 passed)
     - +7.2 (sign-off)
     - 0
     - +0.4 (sign-off)
     - 0
     - 0
     - not recorded
     - tile_signoff_2.rst
   * - top 14
     - 16198f4, c7f579d
     - dpd_top
     - clock tree built to the specification, routed, two repair rounds on the extraction and a Vt swap (9_eco_vt); first whole signoff run failed grid and ir (452 supply pins of trunk and pad buffers on no net, fixed in c7f579d); the second was stopped by a shutdown of the machine before drc and mutants ended, with every other check passed but electrical and clocks (open); flat timing passes
     - +5.4 (flat)
     - 0 (flat)
     - +3.0 at FF (flat)
     - 0
     - 0 (router)
     - not recorded
     - top_clock_tree.rst, top14_flat_timing.txt
   * - top 15
     - 16198f4, not committed
     - dpd_top
     - clock tree with the trunks' extracted wire figures as the clock estimate; routed (6_final) and judged on its extraction only
     - +68 (flow, 6_final)
     - not recorded
     - -11.9 (flow, 6_final)
     - 0
     - not recorded
     - not recorded
     - top_clock_tree.rst
   * - top 16
     - not committed
     - dpd_top
     - run top 15's clock estimate with sized last pad stages; stopped in detailed routing by a shutdown of the machine
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - top_clock_tree.rst
   * - tile 7
     - 8d58914
     - dpd_tile, 4 taps
     - rebuilt from an empty build folder by ``make signoff``, the same 123 swaps to SLVT as run tile 6; SIGNOFF PASS (27 passed), and SIGNOFF PASS under ``--release`` (28 passed)
     - +7.2 (sign-off)
     - 0
     - +0.4 (sign-off)
     - 0
     - 0
     - not recorded
     - top_signoff_4.rst
   * - top 17
     - 8d58914
     - dpd_top
     - rebuilt from an empty build folder by ``make signoff`` with run top 14's flow; whole signoff run SIGNOFF OPEN (27 passed; clocks, electrical); flat timing, idle power, views and floorplan checks pass
     - +35.6 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0 (router); drc passed
     - not recorded
     - top_signoff_4.rst, full_run_1.txt
   * - top 18
     - 238254f, b689c57
     - dpd_top
     - closing repair stage (8_eco_close) on run top 17's 8_eco_setup, two rounds; sign-off stopped after routing and lvs failed: every net had lost its min-area patches to the stage's own extraction. Clock pin slew passes and one slew pin is left (332.6 ps); not the product
     - +44.4 (flow, 8_eco_close); +3.7 (flat)
     - 0
     - +5.5 (flow); +3.0 at FF (flat)
     - 0
     - 0 (router); sign-off routing 26,715 markers
     - not recorded
     - top_signoff_4.rst
   * - top 19
     - 0e49c9f, 143d6b4
     - dpd_top
     - run top 17's 8_eco_setup through the corrected closing stage (two rounds, every min-area patch kept) and the Vt stage with its slew swaps (1 cell); whole signoff run SIGNOFF PASS (29 passed); flat timing, idle power, scan shift, views and views check pass
     - +45.1 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 (router); drc passed
     - 3,395.7 (the top's own cells, sign-off)
     - top_signoff_5.rst, full_run_2.txt
   * - release 1.0
     - df17bb4 (top run at 143d6b4)
     - both
     - ``signoff run --release`` on run tile 7 and run top 19: SIGNOFF PASS at both levels (tile 28 passed, top 30 passed)
     - +7.2 (tile), +45.1 (top)
     - 0
     - +0.4 (tile), +5.5 (top)
     - 0
     - drc passed at both
     - as runs tile 7 and top 19
     - release_1.rst
   * - views of top 19
     - 10d3ccb
     - dpd_top
     - ``make views`` on run top 19 and run tile 7 again: both clock tree path arcs of each clock port now include the tiles' own trees (``core_clk`` maximum 542.3 ps at SS, was 252.5 ps); views check passes with 0.0 ps difference; ``make views-selftest`` passes
     - +45.1 (views check)
     - 0
     - +5.5 (views check)
     - 0
     - as run top 19
     - as run top 19
     - views_tree_path.rst
   * - tile 8, top 20 (in part)
     - 0688a1f
     - both
     - ``make signoff`` from an empty build folder, as far as 8_eco_setup: tile rebuilt identical to run tile 7, whole signoff run SIGNOFF PASS (26 passed, ``lock`` not applicable in that clone); top rebuilt identical to run top 17 up to 8_eco_setup; the closing rounds, Vt stage, top sign-off and final checks not run yet
     - as tile 7 and top 17
     - as tile 7 and top 17
     - as tile 7 and top 17
     - 0
     - as tile 7 and top 17
     - as tile 7 and top 17
     - full_run_3.txt
   * - tile 9, top 21 (in part)
     - 50db116
     - both
     - ``make signoff`` from an empty build folder on a new machine: tile, whole signoff run SIGNOFF PASS (27 passed, ``lock`` compared) and the tile's checks passed; top through its first repair round (7_eco) when recorded, in its second; the top's clock tree judged on its routed 6_final (81.5 ps over the top's registers and SRAM clock pins, tile means +15.8 to +53.7 ps after the top's, at SS without derates)
     - tile as tile 7 (its recorded figures unchanged); top +24.6 (6_final, before the repair rounds)
     - tile as tile 7; top not recorded
     - tile as tile 7; top -15.3 (6_final, before the repair rounds)
     - 0
     - 0 (router) at both
     - not recorded
     - full_run_4.txt, top_clock_tree.rst
   * - top 22 (clock tree trial)
     - babbe74
     - dpd_top
     - clock tree stage only, on run top 21's placement, with attempt3.patch: balance on routed figures, without derates, late leaves re-fed, pads resized; group means 497.1 to 504.1 ps on its corrected estimate, tile means -4.0 to +2.9 ps and 49.9 ps of spread inferred from run top 21's routed differences (76.0 ps by the global route); not judged on its own routed extraction
     - not timed
     - not timed
     - 4,040 hold buffers before routing
     - not routed
     - not routed
     - not recorded
     - top_clock_tree.rst
   * - tile 10, top 23 (in part)
     - 3a7faff
     - both
     - ``make signoff`` from an empty build folder on a new machine: tile, whole signoff run SIGNOFF PASS (27 passed, ``lock`` compared) and the tile's checks passed; top through its second repair round (8_eco_setup); its closing rounds killed for want of memory beside the clock tree trial and CI, so the rest did not run; its routed 6_final judged identical to run top 21's clock figures
     - tile as tile 7 (its recorded figures unchanged); top +24.6 (6_final), +40.8 (7_eco), +40.9 (8_eco_setup)
     - tile as tile 7; top not recorded
     - tile as tile 7; top -15.3 (6_final), +11.6 (7_eco), +11.6 (8_eco_setup)
     - 0
     - 0 (router) at both
     - not recorded
     - full_run_5.txt, top_clock_tree.rst
   * - top 22 (clock tree trial, routed)
     - 3a7faff (clock tree and route), a8893a4 (first repair round)
     - dpd_top
     - run top 22's clock tree stage again on run top 23's placement (judge identical to before), routed, extracted and judged: 57.5 ps over the top's registers and SRAM clock pins, tile means -5.6 to +2.7 ps from the top's, at SS without derates; then the flow's final stage and first repair round (7_eco): 849 hold buffers (run top 23: 1,088), 39 pins over the slew limit after it (run top 23: 36)
     - +40.6 (6_final), +57.2 (7_eco)
     - not recorded
     - -7.9 (6_final), +10.4 (7_eco)
     - 0
     - 0 (router)
     - not recorded
     - top_clock_tree.rst
   * - tile 10, top 23 (complete)
     - 3a7faff
     - both
     - the same ``make signoff`` resumed in its clone and build folder, which the machine kept: stages up to the top's 8_eco_setup kept by their content stamps, then the closing rounds, the Vt stage and every later step; 24 passed, 0 failed. Tile SIGNOFF PASS (27 passed), top SIGNOFF PASS (29 passed, ``lock`` compared at both); flat timing, idle power, scan shift, views, views check, Vt mix and floorplan checks passed with their self-tests. The 20 figures that ``--record`` wrote for the top equal run top 19's in runs/signoff.csv, and the flat timing output equals run top 19's line for line
     - tile as tile 7; top +45.1 (sign-off), flat +3.7
     - tile as tile 7; top 0
     - tile as tile 7; top +5.5 (sign-off), flat +3.0 at FF
     - 0
     - 0 (router); signoff's drc, lvs and routing pass at both
     - not recorded
     - full_run_5.txt, full_run_6.txt, signoff_tile10_top23.txt
   * - top 24 (clock tree stage with attempt 3)
     - f60aa95 (branch ``clock-fold``)
     - dpd_top
     - the product's flow from the clock tree on run top 23's placement, the stage carrying attempt 3 with its offsets from run top 22: routed, 0 violations; judged on 6_final with its SPEF, 60.7 ps over the top's registers and SRAM clock pins, tile means -5.5 to +4.0 ps (SS, no derates); first repair round killed for want of memory beside the clean run's sign-off
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - not recorded
     - top_clock_tree.rst
   * - top 25 (clock tree attempt 4)
     - 7959cda (branch ``clock-fold``)
     - dpd_top
     - as top 24 with early leaves padded (30 leaves): routed, 0 violations; judged on 6_final with its SPEF, 51.1 ps over the top's registers and SRAM clock pins (26.5 ps 1st to 99th percentile), tile means -5.0 to +4.4 ps; first repair round 962 hold buffers (run top 23: 1,088)
     - +46.9 (6_final), +69.2 (7_eco)
     - not recorded
     - -7.9 (6_final), +11.0 (7_eco)
     - 0
     - 0 (router)
     - not recorded
     - top_clock_tree.rst
   * - tile 11
     - c27f5cd
     - dpd_tile
     - rebuilt from an empty build folder on a new machine, as the base of run top 26, with the tile lane of ``make signoff`` run by hand with its commands: SIGNOFF PASS (27 passed, ``lock`` compared), figures that ``--record`` wrote equal to run tile 7's (runs/signoff.csv unchanged); four-state, random start, floorplan checks, scan shift and Vt mix passed with their self-tests (11 passed, 0 failed)
     - as tile 7
     - as tile 7
     - as tile 7
     - 0
     - 0 (router); signoff's drc, lvs and routing pass
     - not recorded
     - top_clock_tree.rst
   * - top 26 (clock tree attempt 5)
     - 79c273d (branch; main holds its flow files since 3069168)
     - dpd_top
     - the patched flow from synthesis on run tile 11's views: the stage with the review's findings fixed and offsets from run top 25; routed, 0 violations; judged on 6_final with its SPEF, 47.6 ps over the top's registers and SRAM clock pins (31.8 ps 1st to 99th percentile), tile means -2.7 to +0.9 ps; first repair round 986 hold buffers (run top 23: 1,088); closing rounds (75 min) and Vt stage finished with no pin over the slew limit by their counts; the top lane of ``make signoff``: SIGNOFF PASS (29 passed, ``lock`` compared; port registers within 20.4 ps of the mean at SS), flat timing, idle power and the views passed with their self-tests
     - +61.3 (6_final), +66.7 (7_eco), +65.1 (8_eco_setup), +47.85 (9_eco_vt, sign-off), flat +9.4
     - 0
     - -11.0 (6_final), +8.2 (7_eco), +10.1 (8_eco_setup), +3.45 (9_eco_vt, sign-off), flat +3.0 at FF
     - 0
     - 0 (router); signoff's drc, lvs and routing pass
     - 3,403.5 (sign-off record)
     - top_clock_tree.rst, signoff_tile11_top26.txt, full_run_7.txt (``make signoff`` at 3069168 on its databases: 24 passed)
   * - top 26b (hold allowance trial)
     - 31554bd, with the stage's hold allowance set to 20% in the trial's clone only
     - dpd_top
     - clock tree stage only, on run top 26's placement, 4 threads: the same 4,102 hold buffers for 1,475 endpoints as run top 26's 40%, the same worst hold slack (+10.0 ps) and the same placement figures; not routed
     - +20.3 (estimate)
     - not recorded
     - +9.55 (estimate)
     - not routed
     - not routed
     - not recorded
     - top_clock_tree.rst, clock_trial/top26_hold20.txt
   * - tile 12
     - 0315159 (RTL of 7ab4c7f)
     - dpd_tile
     - the tile from synthesis with the gain's apply gated to datapath edges, flow of run tile 11: routed, 0 violations; Vt swap 35 cells (-9.03 to +8.56 ps); tile lane of ``make signoff``: SIGNOFF FAIL on ``electrical`` alone, 25 SE pins of one 77-load scan-enable net at up to 352.2 ps at SS against 320 ps; four-state, random start and floorplan checks passed
     - -9.0 (6_final), +8.6 (7_eco, sign-off)
     - not recorded
     - +1.0 (sign-off)
     - 0
     - 0 (router); signoff's drc and routing pass
     - 6,630.9 (sign-off)
     - tile_signoff_3.rst
   * - top 27
     - 0315159
     - dpd_top
     - the top from synthesis on run tile 12's views, with the clock tree inputs measured on run tile 12 (269.1 and 266.1 ps), which the stage accepted; stopped in its clock tree stage when run tile 12 failed sign-off
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
     - tile_signoff_3.rst
   * - tile 13
     - e0650a8 (lane run at 19941ec)
     - dpd_tile
     - as tile 12 with repair before routing 20% below the slew limit: routed, 0 violations; worst SE pin 243.9 ps at SS on the flow's extraction (run tile 12: 352.2 ps); Vt swap 41 cells (-2.58 to +7.20 ps); tile lane of ``make signoff``: SIGNOFF PASS (27 passed, ``lock`` compared; worst slew 259.7 ps at SS); four-state, random start, floorplan checks, scan shift and Vt mix (0.62% SLVT) passed with their self-tests
     - -2.6 (6_final), +7.2 (7_eco), +10.5 (sign-off)
     - not recorded
     - +2.1 (sign-off)
     - 0
     - 0 (router); signoff's drc, lvs and routing pass
     - 6,632.1 (sign-off)
     - tile_signoff_3.rst, signoff_tile13.txt
   * - tile 14
     - 4256af5
     - dpd_tile
     - run tile 13's inputs rebuilt from an empty build folder on another machine of the same kind (``make tile-eco``, 6,187 s), then ``signoff run`` with the bench whose ``dc_saturation`` run reaches the gain's negative limit: SIGNOFF PASS (27 passed; gatesim 24 of 24; ``record`` compared with ``signoff.csv``, 20 of 20; ``lock`` compared with ``--only lock``); the figures line is the same as run tile 13's; with the bench of d8a2d0e, ``signoff run --only gatesim`` on its two netlists: 24 of 24 passed
     - +10.5 (sign-off)
     - not recorded
     - +2.1 (sign-off)
     - 0
     - 0 (router); signoff's drc, lvs and routing pass
     - 6,632.1 (sign-off)
     - signoff_tile14.txt, tile14_gatesim.txt
   * - top 28
     - 19941ec
     - dpd_top
     - the top from synthesis on run tile 13's views: clock tree stage balanced at 525.9 to 531.9 ps (run top 26: 495.8 to 501.1 ps), 4,436 hold buffers for 1,440 endpoints; global route without overflow; detailed route stuck at 94 to 120 violations from iteration 4 on, 110 of 113 of them M5 strap ends against the upper tiles' south-edge pins; stopped in iteration 23
     - +5.1 (estimate after the clock tree)
     - not recorded
     - +8.6 (estimate after the clock tree)
     - 0
     - 113 (router, iteration 20)
     - not recorded
     - top28_route.rst, clock_trial/top28_cts.txt
   * - top 29
     - 37f21ce
     - dpd_top
     - the top from its floorplan on run tile 13's views, with a 0.5 um halo on the tile's macro grid: placement and clock tree stage as top 28 (4,436 hold buffers); global route without overflow; detailed route 0 violations in four passes (42.9 min); routed judge: tile means -10.0 to +5.1 ps, spread 87.4 ps; repair rounds and closing rounds (about 80 min) with no slew miss left; Vt stage 28 cells to SLVT; top lane of ``make signoff``: SIGNOFF PASS (29 passed, ``lock`` compared); flat timing FAIL at SS (setup -18.7 ps, 113 endpoints in tiles 6 and 0 behind the record's mute copies); idle power 4.54%, views, views check, scan shift, Vt mix and floorplan check passed
     - -6.7 (6_final), +7.6 (7_eco), +6.9 (8_eco_setup), +1.3 (8_eco_close), +29.3 (9_eco_vt), +29.3 (sign-off), flat -18.7
     - 0
     - -15.8 (6_final), +9.8 (7_eco), +10.2 (8_eco_setup), +8.2 (8_eco_close), +7.5 (9_eco_vt), +2.3 at FF (sign-off), flat +5.1 at FF
     - 0
     - 0 (router); signoff's drc, lvs and routing pass
     - 3,408.2 (sign-off record)
     - top_signoff_6.rst, top28_route.rst, clock_trial/top29_routed.txt, top29_flat_timing.txt, top29_flat_timing_tt.txt, full_run_8.txt
   * - top 30
     - 2f24cc2
     - dpd_top
     - run top 29's ``9_eco_vt`` with the flat Vt stage (``make top-eco-flat``, ``10_eco_flat``): flat sessions chose 8 top cells on setup paths within 5 ps at SS and checked hold at FF in both modes; swapped to SLVT, no wire moved; top lane of ``make signoff``: SIGNOFF PASS (29 passed, ``lock`` compared, ``signoff.csv`` unchanged); flat timing PASS (setup +10.5 ps at SS, hold +5.1 ps at FF); idle power 4.54%, views, views check, scan shift, Vt mix (0.62%) and floorplan check passed
     - flat -18.7 (9_eco_vt), flat +10.5 (10_eco_flat), +29.3 (sign-off)
     - 0
     - +2.3 at FF (sign-off), flat +5.1 at FF
     - 0
     - 0 (router); signoff's drc, lvs and routing pass
     - 3,408.2 (sign-off record)
     - top_signoff_7.rst, top30_eco_flat.txt, top30_eco_flat_guard.txt, top30_flat_timing.txt, top30_flat_timing_tt.txt, top30_scan_en_delay.txt, full_run_9.txt
