# Sculptor-BSE

Sculptor-BSE is the uplink beam-selection engine of a network-controlled repeater. It takes the PRACH and SRS
resource elements of four antenna streams from the digital front end, removes the Zadoff-Chu sequence, forms the
energy of 64 codebook beams in 16 timing windows, keeps the four strongest beam-window pairs and steers the access
panel to the strongest. A 256-bit forward bus of the front end crosses the block through two register stages. The
block is hardened flat in ASAP7 at 1.0 GHz with six beam lanes and eight 256x32 SRAMs, and is configured over APB3.

![Placed layout: SRAM pairs on the south edge, RE and forward bus pins on the west, APB and steering on the north](doc/images/placement.png)

The design is **not signed off**. The RTL, testbench, constraints and the flow to GDS are in place. The first
sign-off run on a routed layout (run 6) passed 23 checks and failed on static drop, deck markers on the power
grid's via stacks, hold on a few scan-in pins and six unbuffered ports. The ports are buffered since run 7; the
other misses stand in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column: runs 4 and 5 of [runs/](runs/README.rst) on the RTL of
`98f0748` for the layout, runs 6 and 7 on `9d98f98` and `f4b517f` for the routed layout and sign-off, and the CI
runs of `41fc785` and of this commit's parent for the bench, coverage and mutants, which agree. Placement figures use ideal clocks and clock tree figures placement parasitics.

| Target | Limit | Result | Status | Run |
|---|---|---|---|---|
| Compute clock setup at SS, func | 1.0 GHz, 30 ps uncertainty, 5% derate | +28.3 ps at sign-off on the routed layout (+18.9 ps placed) | met, not signed off | runs/port_buffers.rst, run 7 |
| APB clock setup at SS | 100 MHz | met at placement | not signed off | run 4 |
| Hold at FF | 8 ps uncertainty | −11.5 ps on eight scan-in pins at sign-off (−2.2 ps in run 6) | open | runs/port_buffers.rst, run 7 |
| Clock tree | clock-pin slew at most 60 ps at TT, port registers within 30 ps of the mean | 48.8 ps, 9.7 ps (clk at TT); skew 29.9 ps at SS | met on estimates | run 5 |
| Cell count | about 52,000 (estimate), ceiling 104,000 | 67,318 cells after synthesis at six lanes | within the ceiling | runs/lane_count.rst |
| SRAMs | eight 256x32, 2,808 to 2,810 µm² | eight `fakeram7_256x32`, 2,809 µm² | met | run 4 |
| Outline | rectangle, 1.6:1, 54% starting utilisation | core 211.1 x 131.8 µm (1.602:1), 54.0% at the floorplan, 55.4% placed | met | `make floorplan-check`, run 4 |
| Pins | west: REs and forward bus in; east: forward bus out; north: the rest | as planned, held by the floorplan check | met | `make floorplan-check` |
| SLVT share | at most 25% of cells | 8.65% of placed cells | met | `make slvt-check`, run 4 |
| RE interval | 8 cycles (locked goal at eight lanes) | 11 cycles at six lanes | open, see below | bench `workload` |
| Steering latency | at most 400 cycles after the last RE | at most 93 cycles over every bench run | met | bench |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 20 of 20 in control | met | `make function` |
| Coverage | 90% of lines and of branches | 100% of lines, 99.2% of branches | met | `make function` |
| Equivalence | placed netlist equal to the RTL | proved | met | `make equivalence` |
| Signal and power layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7 only, 0 router violations | met | run 6 |
| DRC and LVS | no class beyond a stock block's | LVS clean; 126 deck markers on the grid's via stacks | open | run 6 |
| Static IR drop | 2% per rail, SRAMs at 2 mW | 2.37% on VDD (16.6 mV) | open | run 6 |
| Power ratios | idle at most 15% and prach16 at most 40% of load | load workload 51.8 mW at TT; idle and prach16 not measured | open | run 6 |

Six lanes were chosen by trial synthesis as the count nearest 52,000 cells (runs/lane_count.rst). They accept an RE
every 11 cycles, which the requirements allow for six lanes, but the locked goal of 8 cycles was written for eight
lanes. That goal stays listed in `signoff/pending`.

## Using the repository

You need the sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator,
OpenROAD and Python 3 with Pillow for the README picture. The synthesis, layout, simulation and equivalence tools
and their versions are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, model checks, four-state check, flow through placement, floorplan, SLVT and utilisation checks, equivalence and the early sign-off run |
| `make bench` | lock, design and the ten bench runs of sign-off |
| `make synth`, `make place` | synthesis and the layout through detailed placement, in `build/` |
| `make lanes` | trial synthesis at 6, 7, 8, 10 and 11 lanes |
| `make four-state` | the four-state reset check of `tests/four_state/` |
| `make equivalence` | proves the placed netlist equal to the RTL |

`.ci/run` calls `make ci` from a clean checkout and prints a final `N passed, N failed` line.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases and the four-state check |
| `constraints/` | the `func` and `shift` constraints |
| `flow/` | floorplan, scan, power grid and placement scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
