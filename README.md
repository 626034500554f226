# Zorilla-DPD

Zorilla-DPD is the transmit shaping path of a two-wavelength, dual-polarization
16QAM transmitter. It turns 32 PAM4 symbol pairs per cycle and polarization into
eight lanes of 32 signed 8-bit DAC samples per cycle, with a four-tap complex
FIR, a droop inverse and an LMS-tracked gain in each lane. It is hardened on
ASAP7 at 1.125 GHz as one tile (`dpd_tile`, placed eight times) and a top
(`dpd_top`) that holds the feeders, the configuration engine, the monitor
crossing and the eight record SRAMs.

![Placed top: eight tiles in two rows, SRAM columns on the sides](runs/top_placed.png)

The picture is the placed top of run top 3 (commit 26285df), with the supply
mesh hidden. The standard cells of the top's own logic sit in the south band
and are too small to show at this scale.

**The design is not signed off.** The tile `dpd_tile` is routed and gives
SIGNOFF PASS (run tile 3). The top is placed but not routed, so no whole
`signoff run` of the top has been made, and every open item of the top and of
the project's own checks is listed in `signoff/pending`. Figures of the top are
at SS (0.63 V, 100 C) with 5% OCV, on the flow's wire estimate and ideal
clocks, and use the tile's Liberty views from its routed database; they are
estimates until the top has its own clock tree and routing.

## Targets and results

| target | limit | measured | run and commit |
|---|---|---|---|
| core clock, setup | 888.8 ps at SS with OCV, 27 ps uncertainty | tile: +8.3 ps signed off (routed, extracted); top: WNS +118.6 ps placed, with the routed tile's views | tile 3 (6252765), top 4 (f909590) |
| hold | 8 ps uncertainty, SS and FF | tile: +7.9 ps at FF, signed off; top: -36.9 ps at FF before any hold repair | tile 3, top 4 |
| throughput | 32 samples per cycle per lane (36 GSa/s) | 32.000 per cycle in the workload run | bench on the RTL, 26285df |
| symbol-to-DAC latency | at most 14 cycles | 6 cycles | bench on the RTL, 26285df |
| idle power | at most 15% of full load, standard cells | not measured; the tile's full workload is 7.07 mW at TT | tile 3 |
| SLVT share | at most 32% of cells | tile: 0.26% after the clock tree plus 15 cells of the ECO (`scripts/vt_mix.tcl`); top not measured | tile 2, tile 3 |
| tile outline | square, 58% starting utilization | 105.57 x 105.30 um core, 58.2% | tile 2 |
| top outline | 2:1, 52% starting utilization | 621.0 x 310.5 um core, 52.0% | top 3 |
| channels between tiles | at most 12 um | 11.59 um between columns, 11.97 um between rows | top 3 |
| scan | chains of at most about 1,500 flops, one clock each | tile: 6 chains of 706 to 707 flops; top's own chains not inserted yet | tile 2 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile: 0.085% VDD, 0.075% VSS; top not measured | tile 3 |
| routing layers | tile to M6, top to M7, supply on M8 and M9 | tile: no net above M6, no router violation; top not routed | tile 3 |
| cells | about 25,000 per tile, 12,000 of the top's own | tile 53,154 after synthesis (four taps); top 13,359 | tile 2, top 3 |

The tile is twice the planned size. Four taps, the smallest count that the
specification accepts, came nearest to it (run tile 1 has the five-tap figure).
The run table and the record of each run are in `runs/`, and `runs/signoff.csv`
holds the figures of the tile's passing run.

## Documents

- `doc/spec.rst`: the specification of the tile's function and clock gating
- `doc/interface.rst`: ports, registers, packets, resets and what happens when requests meet
- `doc/floorplan.rst`: sizes, pins, grid and port budgets of both levels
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
| `make tile-grt`, `make tile-route`, `make tile-final` | tile global route, detailed route, and final reports and GDS |
| `make tile-eco` | Vt-swap ECO on the routed tile, with its own database and GDS |
| `make signoff-tile` | a whole `signoff run` of the tile |
| `make ci` | everything that CI runs |

The test command is `make ci`. It prints one line for each check and ends with
`N passed, M failed`. It takes about 25 minutes on 15 cores from an empty
build folder.

## Tools

- `signoff`, installed on the machine, which is the project's sign-off: only
  its SIGNOFF PASS counts as signed off
- OpenROAD-flow-scripts at `$FLOW_HOME`, with OpenROAD and its ASAP7 platform
- Yosys (with `read_slang` built in)
- Verilator, and Icarus Verilog for the bench's self-test
- Python 3 with NumPy
