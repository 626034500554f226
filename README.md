# Zorilla-DPD

Zorilla-DPD is the transmit shaping path of a two-wavelength, dual-polarization
16QAM transmitter. It turns 32 PAM4 symbol pairs per cycle and polarization into
eight lanes of 32 signed 8-bit DAC samples per cycle, with a four-tap complex
FIR, a droop inverse and an LMS-tracked gain in each lane. It is hardened on
ASAP7 at 1.125 GHz as one tile (`dpd_tile`, placed eight times) and a top
(`dpd_top`) that holds the feeders, the configuration engine, the monitor
crossing and the eight record SRAMs.

![Routed top: eight tiles in two rows, SRAM columns on the sides](runs/top_routed.png)

The picture is the routed top of run top 30 (`10_eco_flat`, built at commit
2f24cc2), with the M8 and M9 supply mesh hidden; `make top-image` draws the
same file for it as for run top 29's `9_eco_vt`, since the last stage moves
no shape. The top's own cells sit in the south band, in the side strips
beside the SRAMs and in the channels.

**Main's design is signed off: both levels give SIGNOFF PASS, and the
project's own checks pass on the final netlists.** The tile was built at
commit e0650a8 as run tile 13. The top is run top 30: run top 29's routed top
(built at commit 37f21ce on run tile 13's views) with the flat
threshold-voltage stage of commit 2f24cc2, which swapped 8 of the top's cells
to SLVT and moved no wire. No input of the tile changed between these
commits. `signoff run ... --record` compared the lock at each level:

- `dpd_tile`: SIGNOFF PASS, 27 passed (runs/signoff_tile13.txt);
- `dpd_top`: SIGNOFF PASS, 29 passed (runs/full_run_9.txt);
- `scripts/flat_timing.sh`, which times both netlists as one design with
  their SPEF: PASS, setup +10.5 ps at SS and hold +5.1 ps at FF
  (runs/top30_flat_timing.txt);
- the project's other checks on the final netlists, each with the self-test
  that must fail on a broken input, passed: idle power, scan shift at both
  levels, four-state, the reset runs from random flop states, the views and
  the views check, Vt mix and the floorplan checks.

The top's figures come from `scripts/full_run.sh --top`, the top half of
`make signoff`, run on the standing tile; the tile's lane ran with the same
commands for run tile 13. The records are runs/tile_signoff_3.rst and
runs/top_signoff_7.rst (with runs/top_signoff_6.rst for the layout of run top
29). `signoff/pending` is empty. The tree builder's clock gate cloning left
two of the top's registers on a copy of the channel root driven straight from
the clock root, about 335 ps before the other registers; timing is met with
them, and the clock tree stage does not yet hang them back on the channel
tree (runs/clock_trial/top29_clone_probe.txt).

The bench has grown twice since the gate-level runs of the recorded
sign-offs. Since commit 18acffc `dc_saturation` drives the gain to its
negative limit of -8192. Since commit d8a2d0e it also takes the droop state
off both of its limits and two lanes' LMS sums through theirs, and
`fifo_full` takes `CRC_ERRORS` to 16,383, so that a limit one step short, or
of the other sign, fails a run (the verification plan, under Saturation
limits, and runs/bench_saturation.txt). No run takes `ACCEPTED` or
`DROP_LOOKUP` to 16,383, which would need about 73,700 more cycles each at
the specified monitor clock; a limit moved in one of them alone passes every
run, and is listed there as a miss. The benches of both levels pass the
bench of d8a2d0e on the RTL in CI.

On the netlists: the tile was rebuilt from an empty build folder at commit
4256af5 as run tile 14 and gave SIGNOFF PASS, 27 passed, with the bench of
18acffc in its gate-level runs and the same figures as run tile 13; `lock`
was compared in a run of its own (runs/signoff_tile14.txt). Its two netlists
then passed the bench of d8a2d0e in `signoff run --only gatesim`, 24 of 24
(runs/tile14_gatesim.txt). The top's sign-off, run top 30, ran the bench as
it was before 18acffc: neither later bench has run on the top's netlists (the
command's `gatesim`), which needs the top rebuilt (more than 6 hours with its
sign-off).

Release 1.0 (commit df17bb4) is the design before the RTL change of
7ab4c7f. `signoff run --release` gave SIGNOFF PASS at both levels there
(runs/release_1.rst); main has not been run with `--release`. Liberty views
written before commit 10d3ccb, the release's among them, give `core_clk` a
`max_clock_tree_path` below its minimum (runs/views_tree_path.rst).

The top's clock tree stage builds one balanced tree over the top's
registers, the SRAM clock pins and the eight tile trunks, to the clock
specification in the floorplan notes (runs/top_clock_tree.rst). Judged on
run top 29's routed `6_final` at SS without derates, the tile register means
lie -10.0 to +5.1 ps from the top's register mean (aim 15 ps). The spread
over the top's registers and SRAM clock pins is 87.4 ps against an aim of
about 50 ps, 39.2 ps from the 1st to the 99th percentile: the 13 registers of
one south leaf, which the stage fed anew and padded, arrive 54 ps before the
mean (runs/top_signoff_6.rst). No sign-off check holds these aims. Flat
timing with derates puts the tile register means at SS between 497.8 and
512.7 ps, against 500.7 ps at the top's registers (runs/top30_flat_timing.txt).

## Targets and results

| target | limit | measured | run and commit |
|---|---|---|---|
| core clock, setup | 888.8 ps at SS with OCV, 27 ps uncertainty | tile: +10.5 ps; top: +29.3 ps, met at every corner and mode; flat across both levels: +10.5 ps at SS (run top 29, before the flat stage: -18.7 ps) | tile 13 (e0650a8); top 30 (2f24cc2) |
| hold | 8 ps uncertainty, SS and FF | tile: +2.1 ps; top: +2.3 ps, met at every corner and mode; flat: +5.1 ps at FF | tile 13 (e0650a8); top 30 (2f24cc2) |
| slew, capacitance | the library's limits (320 ps) at every corner and mode | no pin over at either level; tile's worst 259.7 ps, top's worst 308.4 ps at SS | tile 13 (e0650a8); top 30 (2f24cc2) |
| clocks | clock pin slew at most 60 ps at TT; port registers within 5% of the period of the mean arrival | top: worst clock pin 38.0 ps at TT; port registers within 15.5 ps of the mean at SS and 21.8 ps at FF (44.4 ps allowed) | top 30 (2f24cc2) |
| throughput | 32 samples per cycle per lane (36 GSa/s) | 32.000 per cycle in the workload run | bench on the RTL; sign-off bench of top 30 |
| symbol-to-DAC latency | at most 14 cycles | 6 cycles | bench on the RTL; sign-off bench of top 30 |
| idle power | at most 15% of full load, standard cells | 4.54% (12.336 mW muted over 271.705 mW at full load, TT, final netlists with SPEF, `scripts/idle_power.sh`); run top 26, before the feeder gate change: 4.44% | top 30 with tile 13 (2f24cc2) |
| SLVT share | at most 32% of cells | tile 0.62% (335 of 53,900), top 0.62% (157 of 25,220), `scripts/vt_mix.tcl` on the final databases | tile 13 (e0650a8); top 30 (2f24cc2) |
| tile outline | square, 58% starting utilization | 105.08 x 105.03 um core, 58.1% | tile 13 (e0650a8) |
| top outline | 2:1, 52% starting utilization | 621.0 x 310.5 um core, 51.7% with tile 13's outline | top 30 (2f24cc2) |
| channels between tiles | at most 12 um | 11.646 um between columns, 11.916 um between rows | top 30 (2f24cc2) |
| scan | chains of at most about 1,500 flops, one clock each | tile: 6 chains of 706 and 707; top: 3 `core_clk` chains of 1,198 and 1,199 and one `mon_clk` chain of 237; all 52 shift in the final netlists (`scripts/scan_shift.sh`) | tile 13 (e0650a8); top 30 (2f24cc2) |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile: 0.083% VDD, 0.082% VSS at its own power; top: 1.82% VDD, 1.95% VSS with every tile at 31.23 mW, the full load of the busiest tile (signoff's `ir`) | tile 13 (e0650a8); top 30 (2f24cc2) |
| routing layers | tile to M6, top to M7, supply on M8 and M9 | both levels routed with no router violation on their layers; signoff's `routing`, `lvs`, `parasitics` and `drc` pass at both | tile 13 (e0650a8); top 30 (2f24cc2) |
| cells | about 25,000 per tile, 12,000 of the top's own | tile 52,347 after synthesis (four taps), 53,900 placed; top 13,341 after synthesis (the eight tiles and SRAMs among them), 25,380 placed | tile 13 (e0650a8); top 30 (2f24cc2) |

The tile is twice the planned size. Four taps, the smallest count that the
specification accepts, came nearest to it (run tile 1 has the five-tap
figure). The run table and the record of each run are in `runs/`, and
`runs/signoff.csv` holds the recorded figures of runs tile 13 and top 30
(`--record` left it unchanged from run top 29).

## RTL freeze

The RTL was frozen at commit f93bcf1, whose last change gave the root clock
gates their own enable registers. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and the remaining misses of
the top are closed by the ECO on the routed database.

One change has come in since, at commit 7ab4c7f, for two failing bench
cases. Both levels were laid out again from that RTL and are signed off
(runs tile 13 and top 30). No ECO script or metal patch of an earlier layout
is kept outside the flow: the repair stages of both levels are flow stages
and ran on the new layout. The trial of flat threshold-voltage swaps on run
top 29, which the flat stage replaced, is at commit f91366e
(`flow/dpd_top/flat_trial/swap_trial.tcl`).

| case | fault | change |
|---|---|---|
| `mute_feeder` | after a one-cycle mute of every lane, a lane unmuted by the next packet took a stale block, because the feeder gate closed on the first cycle in which `MUTE` read all ones | the feeder gate closes only after every lane has been muted for two cycles (`rtl/dpd_clock_ctrl.sv`) |
| `apply_gap` | an apply acted on the gain twice when the tile's next edge was not a datapath edge, because the register domain read the held apply request at every edge | the gain takes an apply only at an edge that the datapath gate lets through (`rtl/dpd_tile_regs.sv`) |

## Documents

- `doc/spec.rst`: the specification of the tile's function and clock gating
- `doc/interface.rst`: ports, registers, packets, resets and what happens when requests meet
- `doc/floorplan.rst`: sizes, pins, grid, port budgets and the clock tree specification of both levels
- `doc/integration.rst`: what chip integration needs to place, power, clock, time and test the block (figures of run top 30)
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
| `make top-eco-vt` | the last setup misses, and the drivers of nets over 305 ps of slew, closed by a threshold-voltage swap that moves no wire (9_eco_vt, on 8_eco_close; `TOP_ECO_VT_INPUT=8_eco_setup` leaves the closing rounds out) |
| `make top-eco-flat` | the top's LVT cells on the paths that flat timing of both levels shows within 5 ps of setup, swapped to SLVT: chosen in a flat session at SS, checked for hold in flat sessions at FF and in the top's own timing, and made on 9_eco_vt without moving a wire (10_eco_flat, the top's final database) |
| `make signoff-top` | a whole `signoff run` of the top (on 10_eco_flat) |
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
top's layout checks. `.ci/run` on a clean clone with an empty HOME took
1,184 s (19 passed, 0 failed) at commit d8a2d0e on an otherwise idle machine,
1,140 s at commit 4764feb on an earlier machine of the same kind,
and about 20 minutes on commit fa4aa6c (19 passed, 0 failed) at the lowest
CPU priority beside the top's detailed route on 12 threads.

## Tools

- `signoff`, installed on the machine, which is the project's sign-off: only
  its SIGNOFF PASS counts as signed off
- OpenROAD-flow-scripts at `$FLOW_HOME`, with OpenROAD and its ASAP7 platform
- Yosys (with `read_slang` built in)
- Verilator (the bench, and the gate-level workload for idle power), and Icarus Verilog (the bench's self-test, the four-state run and the scan shift)
- Python 3 with NumPy, and KLayout for the GDS
