# Zorilla-DPD

Zorilla-DPD is the transmit shaping path of a two-wavelength, dual-polarization
16QAM transmitter. It turns 32 PAM4 symbol pairs per cycle and polarization into
eight lanes of 32 signed 8-bit DAC samples per cycle, with a four-tap complex
FIR, a droop inverse and an LMS-tracked gain in each lane. It is hardened on
ASAP7 at 1.125 GHz as one tile (`dpd_tile`, placed eight times) and a top
(`dpd_top`) that holds the feeders, the configuration engine, the monitor
crossing and the eight record SRAMs.

![Routed top: eight tiles in two rows, SRAM columns on the sides](runs/top_routed.png)

The picture is the routed top of run top 26 (`9_eco_vt`, built at commit 79c273d, whose
flow main carries), with the M8 and M9 supply mesh hidden. The top's own cells sit in the
south band, in the side strips beside the SRAMs and in the channels.

**Release 1.0 is commit df17bb4.** `signoff run --release` gives SIGNOFF
PASS at both levels: `dpd_tile` (28 passed, run at df17bb4) and `dpd_top`
(30 passed, run at 143d6b4, whose design, constraint, flow and sign-off files
df17bb4 keeps); runs/release_1.rst records both verdicts. The top's Liberty
views written at the release commit give `core_clk` a `max_clock_tree_path`
below its minimum at SS and TT, because `write_timing_model` left the tiles'
own trees out; views written at 10d3ccb or later count them (542.3 ps at SS,
runs/views_tree_path.rst).

**Main's RTL changed at commit 7ab4c7f, and its top is not signed off yet.**
Two faults found after the RTL freeze were mended there (see RTL freeze). The
tile was laid out again from the new RTL as run tile 13 and gives SIGNOFF
PASS (27 passed, `lock` compared), with four-state, random start, the
floorplan checks, scan shift and Vt mix passing (runs/signoff_tile13.txt,
runs/tile_signoff_3.rst). Its first layout, run tile 12, failed sign-off on
the slew of one scan-enable net, and the tile's flow now buffers before
routing with a 20% slew margin. The top was laid out again on run tile
13's views as run top 28, which went through its clock tree and a global
route without overflow, but whose detailed route stopped at 94 to 120
violations. Nearly all of them are ends of the top's M5 straps against the
upper tiles' south-edge pins, which moved with the smaller tile
(runs/top28_route.rst). Main's flow now keeps those straps 0.5 um clear of
the tiles' south and north edges. With it, run top 29 (commit 37f21ce)
routed with no violation and reached its closing repair rounds
(runs/top_signoff_6.rst); its sign-off is not recorded here yet. The top's
figures below are those of run top 26, built on the RTL before the change
(d9d3d68), and describe that design rather than main's.

**On the RTL before 7ab4c7f, both levels gave SIGNOFF PASS with the top's
clock tree built to its specification.** The top's clock tree stage builds one balanced tree over the
top's registers, the SRAM clock pins and the eight tile trunks, to the clock
specification in the floorplan notes (runs/top_clock_tree.rst, attempt 5).
The flow that main holds was rebuilt from an empty build folder as runs
tile 11 and top 26 and gave, in the two lanes of `make signoff`
(runs/signoff_tile11_top26.txt):

- `dpd_tile`: SIGNOFF PASS (27 passed, `lock` compared), with figures equal
  to the recorded ones of run tile 7;
- `dpd_top`: SIGNOFF PASS (29 passed, `lock` compared; setup +47.8 ps,
  hold +3.4 ps, no pin over the slew limit at any corner, port registers
  within 20.4 ps of the mean at SS and 28.7 ps at FF, drc, lvs, ir and
  routing clean);
- flat timing across both levels, idle power, scan shift at both levels,
  four-state, the reset runs, the views and the views check, Vt mix and the
  floorplan checks: all passed, with the self-tests that must fail on broken
  inputs; 11 and 15 passed, 0 failed.

The top was built and its lane run at commit 79c273d of the branch that
carried the new stage; main has held that commit's design, constraint, flow
and sign-off files since commit 3069168, which took the stage in. The tile was
built at c27f5cd and its lane run at e049966 with `scripts/full_run.sh`'s
tile commands, beside the top's flow; the clock tree stage changes no input
of the tile. `make signoff` at commit 3069168 itself, in a clone with a copy
of that build folder, kept every build stage by its content stamp and ran
the sign-off at both levels and every check again: SIGNOFF PASS for
`dpd_tile` (27 passed) and `dpd_top` (29 passed), 24 passed, 0 failed, with
the same figures, runs/signoff.csv unchanged by `--record`
(runs/full_run_7.txt).

Judged on its own routed extraction at SS without derates, run top 26's tree
meets both aims of the clock specification: 47.6 ps of spread over the top's
registers and SRAM clock pins (aim about 50 ps), and tile register means
within 2.7 ps of the top's register mean (aim 15 ps). The tree that main's
flow built before gave 81.5 ps and +15.8 to +53.7 ps (run top 21; run top 23
of the clean `make signoff` at 3a7faff, which also gave SIGNOFF PASS at both
levels, has the same routed clock figures); no sign-off check holds these
aims. Against run top 23, the new
tree needs 986 instead of 1,088 hold buffers in the first repair round, its
closing rounds take 75 instead of 111 minutes, and flat setup slack at SS is
+9.4 instead of +3.7 ps. Hold repair before routing, in the clock tree
stage, inserts 4,102 buffers for 1,475 endpoints (run top 14's tree: 4,005),
and it fits the tool's stock allowance: run again with the stock 20% instead
of the stage's 40% (run top 26b, runs/clock_trial/top26_hold20.txt), the
stage inserted the same 4,102 buffers, ended at the same worst hold slack
on the estimate (+9.55 ps after legalization) and logged the same placement
figures. The stage still carries 40%, since
any change to it restarts the top from its clock tree; the repair rounds on
the routed top run with the tool's own allowance. `signoff/pending` is
empty.

## Targets and results

| target | limit | measured | run and commit |
|---|---|---|---|
| core clock, setup | 888.8 ps at SS with OCV, 27 ps uncertainty | tile: +10.5 ps; top: +47.8 ps, met at every corner and mode; flat across both levels: +9.4 ps at SS | tile 13 (e0650a8); top 26 (79c273d, earlier RTL), flat from top 26 with tile 11 |
| hold | 8 ps uncertainty, SS and FF | tile: +2.1 ps; top: +3.4 ps, met at every corner and mode; flat: +3.0 ps at FF | tile 13 (e0650a8); top 26 (79c273d, earlier RTL) |
| slew, capacitance | the library's limits (320 ps) at every corner and mode | no pin over at either level; tile's worst 259.7 ps, top's worst 302.3 ps at SS | tile 13 (e0650a8); top 26 (79c273d, earlier RTL) |
| clocks | clock pin slew at most 60 ps at TT; port registers within 5% of the period of the mean arrival | top: worst clock pin 49.6 ps at TT; port registers within 20.4 ps of the mean at SS and 28.7 ps at FF (44.4 ps allowed) | top 26 (79c273d) |
| throughput | 32 samples per cycle per lane (36 GSa/s) | 32.000 per cycle in the workload run | bench on the RTL, f93bcf1; sign-off bench of top 26 |
| symbol-to-DAC latency | at most 14 cycles | 6 cycles | bench on the RTL, f93bcf1; sign-off bench of top 26 |
| idle power | at most 15% of full load, standard cells | 4.44% (12.240 mW muted over 275.362 mW at full load, TT, final netlists with SPEF, `scripts/idle_power.sh`) | top 26 with tile 11 (79c273d) |
| SLVT share | at most 32% of cells | tile 0.62% (335 of 53,900), top 0.51% (127 of 25,027), `scripts/vt_mix.tcl` on the final databases | tile 13 (e0650a8); top 26 (79c273d, earlier RTL) |
| tile outline | square, 58% starting utilization | 105.08 x 105.03 um core, 58.1% | tile 13 (e0650a8) |
| top outline | 2:1, 52% starting utilization | 621.0 x 310.5 um core, 52.1% | top 10 |
| channels between tiles | at most 12 um | 11.59 um between columns, 11.96 um between rows | top 10 |
| scan | chains of at most about 1,500 flops, one clock each | tile: 6 chains of 706 and 707; top: 3 `core_clk` chains of 1,198 and 1,199 and one `mon_clk` chain of 237; all 52 shift in the final netlists (`scripts/scan_shift.sh`) | tile 13 (e0650a8); top 26 (79c273d, earlier RTL) |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile: 0.083% VDD, 0.082% VSS at its own power; top: 1.86% VDD, 1.91% VSS with every tile at 31.23 mW, the full load of the busiest tile (signoff's `ir`) | tile 13 (e0650a8); top 26 (79c273d, earlier RTL) |
| routing layers | tile to M6, top to M7, supply on M8 and M9 | both levels routed with no router violation on their layers; signoff's `routing`, `lvs`, `parasitics` and `drc` pass at both | tile 13 (e0650a8); top 26 (79c273d, earlier RTL) |
| cells | about 25,000 per tile, 12,000 of the top's own | tile 52,347 after synthesis (four taps), 53,900 placed; top 13,336 after synthesis (the eight tiles and SRAMs among them), 25,187 placed | tile 13 (e0650a8); top 26 (79c273d, earlier RTL) |

The top's sign-off figures of run top 26 in the table, and those of flat
timing, idle power, scan shift and Vt mix, came out the same from `make
signoff` at commit 3069168 on the databases of runs tile 11 and top 26
(runs/full_run_7.txt).
The tile is twice the planned size. Four taps, the smallest count that the
specification accepts, came nearest to it (run tile 1 has the five-tap figure).
The flat timing across both levels (`scripts/flat_timing.sh`) passes on run
top 26 and puts the tiles' register means between 485.9 and 489.9 ps at SS,
against 485.9 ps at the top's registers, with 42.7 ps of skew over all
`core_clk` registers (runs/top26_flat_timing.txt). In the earlier flow's run
top 19 the tile means lay 18.3 to 55.5 ps after the top's. The
run table and the record of each run are in `runs/`, and `runs/signoff.csv`
holds the recorded figures of runs tile 13 and top 26.

## RTL freeze

The RTL was frozen at commit f93bcf1, whose last change gave the root clock
gates their own enable registers. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and the remaining misses of
the top are closed by the ECO on the routed database.

One change has come in since, at commit 7ab4c7f, for two failing bench
cases. The tile was laid out again from that RTL and is signed off (run tile
13). The top's layout from it (run top 28) stopped in detailed route.

| case | fault | change |
|---|---|---|
| `mute_feeder` | after a one-cycle mute of every lane, a lane unmuted by the next packet took a stale block, because the feeder gate closed on the first cycle in which `MUTE` read all ones | the feeder gate closes only after every lane has been muted for two cycles (`rtl/dpd_clock_ctrl.sv`) |
| `apply_gap` | an apply acted on the gain twice when the tile's next edge was not a datapath edge, because the register domain read the held apply request at every edge | the gain takes an apply only at an edge that the datapath gate lets through (`rtl/dpd_tile_regs.sv`) |

## Documents

- `doc/spec.rst`: the specification of the tile's function and clock gating
- `doc/interface.rst`: ports, registers, packets, resets and what happens when requests meet
- `doc/floorplan.rst`: sizes, pins, grid, port budgets and the clock tree specification of both levels
- `doc/integration.rst`: what chip integration needs to place, power, clock, time and test the block (figures of run top 26, some older ones marked)
- `doc/verification.rst`: the testbench runs, what each covers, and the mutants
- `doc/design_review.rst`: the findings of the plan reviews and what covers each

## Building

Every build step is a make target, run from the repository root. Results go to
`build/`, one folder for each flow run. A stage runs again only when the
content of its inputs has changed.

| target | what it does |
|---|---|
| `make vectors` | reference vectors for the bench, from `model/gen_vectors.py` |
| `make tile-synth` | tile synthesis |
| `make tile-gpl` | tile through global placement, with the scan chains stitched |
| `make tile-place` | tile through detailed placement |
| `make tile-cts` | tile through its clock tree and repair |
| `make tile-early` | early sign-off of the tile's constraints on its placed database |
| `make top-synth`, `make top-place`, `make top-early` | the same for the top, with the tile's views |
| `make check-floorplan` | floorplan and scan targets on the tile's databases |
| `make check-floorplan-selftest` | shows that the floorplan check refuses wrong targets |
| `make four-state` | four-state Icarus run of the top, and its self-test on a broken copy |
| `make random-start` | the reset runs of the bench from random flop states under four seeds, and the self-test on a lost reset |
| `make tile-grt`, `make tile-route`, `make tile-final` | tile global route, detailed route, and final reports and GDS |
| `make tile-eco` | Vt-swap ECO on the routed tile, with its own database and GDS |
| `make signoff-tile` | a whole `signoff run` of the tile |
| `make top-cts` | the top's clock tree, built to the clock specification of the floorplan notes; it reads the tile's measured register mean and the committed routed offset of each group (`flow/dpd_top/clock_offsets.txt`), and stops on a missing or malformed input |
| `make top-clock-inputs-selftest` | shows that the clock tree stage's input checks refuse 12 bad inputs and pass the committed ones |
| `make top-grt`, `make top-route`, `make top-final` | the top's global route, detailed route, final reports and GDS |
| `make top-eco` | repair of slew, setup and hold on the routed extraction, with the clock network left alone, and its own database, SPEF and GDS (7_eco) |
| `make top-eco-setup` | a second repair round on the extraction of 7_eco: slew and setup, then hold (8_eco_setup) |
| `make top-eco-close` | closing rounds on the extraction of 8_eco_setup with SS, TT and FF loaded: drivers sized on the extracted wires, repeaters where no driver serves, clock leaves split and moved to their sinks, then hold; each round routes the touched nets, extracts a written copy in a session of its own, and counts again, until no miss is left or three rounds (8_eco_close) |
| `make top-eco-vt` | the last setup misses, and the drivers of nets over 305 ps of slew, closed by a threshold-voltage swap that moves no wire (9_eco_vt, the top's final database, on 8_eco_close; `TOP_ECO_VT_INPUT=8_eco_setup` leaves the closing rounds out) |
| `make signoff-top` | a whole `signoff run` of the top |
| `make views` | hand-off views of both levels in `build/views/`: GDS, LEF, Liberty for each corner, netlist, SPEF, and SDC for each mode and corner (`VIEWS=` writes them elsewhere) |
| `make views-selftest` | shows that the views' comparison refuses a fast Liberty view that repeats the slow one, and a `max_clock_tree_path` below `min_clock_tree_path` |
| `make views-check`, `make views-check-selftest` | the top's views timed in a fresh OpenROAD session and compared, endpoint by endpoint, with the top's last sign-off run; the self-test breaks the tile's Liberty and the SPEF, and times the slow corner's SDC at FF |
| `make scan-shift`, `make flat-timing`, `make idle-power` | the project's own checks on the final netlists, each with its failing self-test |
| `make check-floorplan-top` | floorplan and scan targets on the top's databases |
| `make signoff` | both levels rebuilt to GDS, the command at each level, the views and the checks above (hours); `scripts/full_run.sh --top` runs its top half on a standing tile |
| `make ci` | everything that CI runs |
| `flow/dpd_top/clock_trial/run.sh` | clock tree trials and measurements of the top outside `make signoff`: the clock tree stage with other inputs, a judge of a tree on the estimate, a global route or an extraction, the tile's register mean, and `offsets`, which writes the routed offsets that `make top-cts` reads (runs/top_clock_tree.rst) |

The test command is `make ci`. It prints one line for each check and ends with
`N passed, M failed`. It runs the function checks beside the tile's and the
top's layout checks. From an empty build folder on 15 cores it took 1,718 s
(about 29 minutes) at commit df17bb4, with two sign-off runs of the top and
the tile beside it, and 1,688 s at commit 473ddb8 (18 passed, 0 failed)
beside the top's detailed route on 12 threads. CI's own run on a clean
checkout of commit 0688a1f took 1,190 s, just under the 20-minute aim; its
load at that time is not known. `.ci/run` on a clean clone of commit 3069168
with an empty HOME took about 741 s (19 passed, 0 failed), beside two flat
timing sessions of the top, and on commit 9727957 it took 1,256 s (19 passed,
0 failed) at the lowest CPU priority beside the top's detailed route on 12
threads. On commit 4e847eb, on an otherwise idle machine, it took 958 s (19
passed, 0 failed), and on commit 4288f65, which carries the top's PDN halo,
1,063 s (19 passed, 0 failed).

## Tools

- `signoff`, installed on the machine, which is the project's sign-off: only
  its SIGNOFF PASS counts as signed off
- OpenROAD-flow-scripts at `$FLOW_HOME`, with OpenROAD and its ASAP7 platform
- Yosys (with `read_slang` built in)
- Verilator (the bench, and the gate-level workload for idle power), and Icarus Verilog (the bench's self-test, the four-state run and the scan shift)
- Python 3 with NumPy, and KLayout for the GDS
