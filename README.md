# Zorilla-DPD

Zorilla-DPD is the transmit shaping path of a two-wavelength, dual-polarization
16QAM transmitter. It turns 32 PAM4 symbol pairs per cycle and polarization into
eight lanes of 32 signed 8-bit DAC samples per cycle, with a four-tap complex
FIR, a droop inverse and an LMS-tracked gain in each lane. It is hardened on
ASAP7 at 1.125 GHz as one tile (`dpd_tile`, placed eight times) and a top
(`dpd_top`) that holds the feeders, the configuration engine, the monitor
crossing and the eight record SRAMs.

![Routed top: eight tiles in two rows, SRAM columns on the sides](runs/top_routed.png)

The picture is the routed top of run top 19 (`9_eco_vt`, commit 143d6b4), with the M8 and
M9 supply mesh hidden. The top's own cells sit in the south band, in the side
strips beside the SRAMs and in the channels.

**Release 1.0 is commit df17bb4.** `signoff run --release` gives SIGNOFF
PASS at both levels: `dpd_tile` (28 passed, run at df17bb4) and `dpd_top`
(30 passed, run at 143d6b4, whose design, constraint, flow and sign-off files
df17bb4 keeps); runs/release_1.rst records both verdicts. The top's Liberty
views written at the release commit give `core_clk` a `max_clock_tree_path`
below its minimum at SS and TT, because `write_timing_model` left the tiles'
own trees out; views written at 10d3ccb or later count them (542.3 ps at SS,
runs/views_tree_path.rst).

**Both levels give SIGNOFF PASS from one clean `make signoff`.** At commit
3a7faff, `make signoff` from an empty build folder rebuilt both levels to GDS
with every repair stage and gave (runs/full_run_5.txt, runs/full_run_6.txt,
runs/signoff_tile10_top23.txt; runs tile 10 and top 23):

- `dpd_tile`: SIGNOFF PASS (27 passed, `lock` compared);
- `dpd_top`: SIGNOFF PASS (29 passed, `lock` compared; setup +45.1 ps,
  hold +5.5 ps, no pin over the slew limit at any corner, drc, lvs, ir and
  routing clean);
- flat timing across both levels, idle power, scan shift at both levels,
  four-state, the reset runs, the views and the views check, Vt mix and the
  floorplan checks: all passed, with the self-tests that must fail on broken
  inputs; 24 passed, 0 failed.

The run was stopped in the top's closing rounds, and `make signoff` started
again in the same clone and build folder on the same machine went on from the
last finished stage by its content stamps. The 20 figures that
`--record` wrote for the top and those for the tile equal the recorded ones
of runs top 19 and tile 7 in runs/signoff.csv, and the flat timing output
equals run top 19's line for line, so the target table below holds for both.
`signoff/pending` is empty. Commits after 3a7faff change no build stage and no
sign-off file.

The clock tree that main's flow builds does not meet the clock
specification's own aims in the floorplan notes (run top 21 on its routed
`6_final`, without derates: 81.5 ps of spread over the top's registers and
SRAM clock pins against about 50 ps, tile means +15.8 to +53.7 ps after the
top's register mean against 15 ps). No sign-off check holds these aims.
A clock tree stage that balances on routed figures is carried on main as a
patch, `flow/dpd_top/clock_trial/clock_fold.patch` (runs/top_clock_tree.rst,
attempts 3 to 5); main's flow does not read it. It also fixes a fault that it
shares with main's closing rounds, on a net whose only load is an output port;
no run of main's flow has met such a net. Run top 26 is the patched flow,
built from an empty build folder. Judged on its own routed extraction, it
meets both aims: 47.6 ps of spread, and tile means within 2.7 ps of the top's
register mean. Through the first two repair rounds it keeps 24.2 ps more
setup slack than main's tree (+65.1 against +40.9 ps, hold +10.1 ps) and
needs 102 fewer hold buffers (986 against 1,088). Its closing rounds and Vt
stage finished with setup +47.85 ps and hold +3.45 ps, and no pin over the
slew limit by their own counts. Its sign-off gives `SIGNOFF PASS dpd_top: 29
passed` with `lock` compared: port registers within 20.4 ps of the mean at
SS against main's 37.8 ps, and flat timing across both levels passed. Its
tile, rebuilt as run tile 11, gives `SIGNOFF PASS dpd_tile: 27 passed`
(runs/signoff_tile11_top26.txt). Main does not carry the new tree yet: the
patch is applied once the figures of that run are in the target table.

## Targets and results

| target | limit | measured | run and commit |
|---|---|---|---|
| core clock, setup | 888.8 ps at SS with OCV, 27 ps uncertainty | tile: +7.2 ps; top: +45.1 ps, met at every corner and mode; flat across both levels: +3.7 ps at SS | tile 7 (`make signoff`, 8d58914) and tile 10 (`make signoff`, 3a7faff); top 19 (143d6b4) and top 23 (`make signoff`, 3a7faff), flat from top 19 |
| hold | 8 ps uncertainty, SS and FF | tile: +0.4 ps; top: +5.5 ps, met at every corner and mode; flat: +3.0 ps at FF | tile 7 (8d58914) and tile 10 (3a7faff); top 19 (143d6b4) and top 23 (`make signoff`, 3a7faff) |
| slew, capacitance | the library's limits (320 ps) at every corner and mode | no pin over at either level; top's worst 300.0 ps at SS | tile 7 (8d58914) and tile 10 (3a7faff); top 19 (143d6b4) and top 23 (`make signoff`, 3a7faff) |
| clocks | clock pin slew at most 60 ps at TT; port registers within 5% of the period of the mean arrival | top: worst clock pin 47.7 ps at TT; port registers within 37.8 ps of the mean at SS (44.4 ps allowed) | top 19 (143d6b4) and top 23 (`make signoff`, 3a7faff) |
| throughput | 32 samples per cycle per lane (36 GSa/s) | 32.000 per cycle in the workload run | bench on the RTL, f93bcf1; sign-off bench of top 19 |
| symbol-to-DAC latency | at most 14 cycles | 6 cycles | bench on the RTL, f93bcf1; sign-off bench of top 19 |
| idle power | at most 15% of full load, standard cells | 4.43% (12.203 mW muted over 275.291 mW at full load, TT, final netlists with SPEF, `scripts/idle_power.sh`) | top 19 with tile 7 (143d6b4); top 23 with tile 10 (`make signoff`, 3a7faff) |
| SLVT share | at most 32% of cells | tile 0.69% (378 of 55,152), top 0.49% (123 of 24,957), `scripts/vt_mix.tcl` on the final databases | tile 6; top 19 (143d6b4) and top 23 (`make signoff`, 3a7faff) |
| tile outline | square, 58% starting utilization | 105.57 x 105.30 um core, 58.2% | tile 2 |
| top outline | 2:1, 52% starting utilization | 621.0 x 310.5 um core, 52.1% | top 10 |
| channels between tiles | at most 12 um | 11.59 um between columns, 11.96 um between rows | top 10 |
| scan | chains of at most about 1,500 flops, one clock each | tile: 6 chains of 706 and 707; top: 3 `core_clk` chains of 1,198 and 1,199 and one `mon_clk` chain of 237; all 52 shift in the final netlists (`scripts/scan_shift.sh`) | tile 7 (8d58914) and tile 10 (3a7faff), top 19 (143d6b4) and top 23 (`make signoff`, 3a7faff) |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile: 0.083% VDD, 0.082% VSS at its own power; top: 1.86% VDD, 1.91% VSS with every tile at 31.23 mW, the full load of the busiest tile (signoff's `ir`) | tile 7 (8d58914) and tile 10 (3a7faff); top 19 (143d6b4) and top 23 (`make signoff`, 3a7faff) |
| routing layers | tile to M6, top to M7, supply on M8 and M9 | both levels routed with no router violation on their layers; signoff's `routing`, `lvs`, `parasitics` and `drc` pass at both | tile 7 (8d58914) and tile 10 (3a7faff); top 19 (143d6b4) and top 23 (`make signoff`, 3a7faff) |
| cells | about 25,000 per tile, 12,000 of the top's own | tile 53,154 after synthesis (four taps), 55,152 placed; top 13,336 after synthesis (the eight tiles and SRAMs among them), 25,117 placed | tile 7 (8d58914) and tile 10 (3a7faff); top 19 (143d6b4) and top 23 (`make signoff`, 3a7faff) |

The tile is twice the planned size. Four taps, the smallest count that the
specification accepts, came nearest to it (run tile 1 has the five-tap figure).
The flat timing across both levels (`scripts/flat_timing.sh`) passes on run
top 19 and puts the tiles' register means between 487.4 and 524.6 ps at SS,
against 469.1 ps at the top's registers (runs/top19_flat_timing.txt). The
run table and the record of each run are in `runs/`, and `runs/signoff.csv`
holds the figures of the recorded runs.

## RTL freeze

The RTL is frozen at commit f93bcf1, whose last change gave the root clock
gates their own enable registers. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and the remaining misses of
the top are closed by the ECO on the routed database.

## Documents

- `doc/spec.rst`: the specification of the tile's function and clock gating
- `doc/interface.rst`: ports, registers, packets, resets and what happens when requests meet
- `doc/floorplan.rst`: sizes, pins, grid, port budgets and the clock tree specification of both levels
- `doc/integration.rst`: what chip integration needs to place, power, clock, time and test the block (figures of run top 19, some older ones marked)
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
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top's clock tree, global route, detailed route, final reports and GDS |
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
| `flow/dpd_top/clock_trial/run.sh` | clock tree trials of the top outside the product flow: the clock tree stage with a patch, a judge of the tree on the estimate, a global route of the clock nets or an extraction, and the tile's register mean (runs/top_clock_tree.rst) |

The test command is `make ci`. It prints one line for each check and ends with
`N passed, M failed`. It runs the function checks beside the tile's and the
top's layout checks. From an empty build folder on 15 cores it took 1,718 s
(about 29 minutes) at commit df17bb4, with two sign-off runs of the top and
the tile beside it, and 1,688 s at commit 473ddb8 (18 passed, 0 failed)
beside the top's detailed route on 12 threads. CI's own run on a clean
checkout of commit 0688a1f took 1,190 s, just under the 20-minute aim; its
load at that time is not known.

## Tools

- `signoff`, installed on the machine, which is the project's sign-off: only
  its SIGNOFF PASS counts as signed off
- OpenROAD-flow-scripts at `$FLOW_HOME`, with OpenROAD and its ASAP7 platform
- Yosys (with `read_slang` built in)
- Verilator (the bench, and the gate-level workload for idle power), and Icarus Verilog (the bench's self-test, the four-state run and the scan shift)
- Python 3 with NumPy, and KLayout for the GDS
