# Zorilla-DPD

Zorilla-DPD is the transmit shaping path of a two-wavelength, dual-polarization
16QAM transmitter: it turns 32 PAM4 symbol pairs per cycle and polarization into
eight lanes of 32 signed 8-bit DAC samples per cycle, with a four-tap complex
FIR, a droop inverse and an LMS-tracked gain in each lane. It is hardened on
ASAP7 at 1.125 GHz as one tile (`dpd_tile`, placed eight times) and a top
(`dpd_top`) that holds the feeders, the configuration engine, the monitor
crossing and the record SRAMs.

The design is not signed off. The figures below come from the runs named in
the last column, and the tile's clock tree is the furthest stage reached so far.

## Targets and results

| target | limit | measured | where |
|---|---|---|---|
| core clock | 888.8 ps at SS, 0.63 V, 100 C with 5% OCV | tile, estimated wires: WNS -22.2 ps and TNS -2,367 ps after placement (ideal clocks), WNS -0.2 ps after the clock tree and repair | `make tile-place`, `make tile-cts` |
| hold | 8 ps uncertainty at SS and FF | tile after the clock tree and repair, estimated wires: +10.0 ps | `make tile-cts` |
| throughput | 32 samples per cycle per lane (36 GSa/s) | 32 per cycle in the RTL bench | `signoff run --only bench` |
| symbol-to-DAC latency | at most 14 cycles | 6 cycles in the RTL bench | `signoff run --only bench` |
| idle power | at most 15% of full load | not yet measured | |
| SLVT share | at most 32% of cells | 0% of the placed tile's 53,161 cells (before repair) | `make tile-place` |
| tile outline | square, 58% starting utilization | 105.57 x 105.30 um core, 58.2% | `make check-floorplan` |
| tile scan chains | 6, at most about 1,500 flops each | 6 chains of 706 to 707 flops | `make check-floorplan` |
| top outline | 2:1, 52% starting utilization, channels at most 12 um | not yet measured | |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | not yet measured | |
| routing layers | tile to M6, top to M7, supply on M8 and M9 | tile pins at most on M6 | `make check-floorplan` |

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
| `make tile-cts` | tile clock tree, with timing repaired against the built tree |
| `make tile-early` | early sign-off of the tile's constraints on its placed database |
| `make top-synth`, `make top-place`, `make top-early` | the same for the top |
| `make check-floorplan` | floorplan and scan targets on the tile's databases |
| `make check-floorplan-selftest` | shows that the floorplan check refuses wrong targets |
| `make ci` | everything that CI runs |

The test command is `make ci`. It prints one line for each check and ends with
`N passed, M failed`. From an empty build folder it took about 15 minutes on
15 cores.

## Tools

- `signoff`, installed on the machine, which judges every level
- OpenROAD-flow-scripts at `$FLOW_HOME`, with OpenROAD and its ASAP7 platform
- Yosys (with `read_slang` built in)
- Verilator
- Python 3 with NumPy
