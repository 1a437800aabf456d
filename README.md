# Sculptor-BSE

Sculptor-BSE is the uplink beam-selection engine of a network-controlled repeater. It takes the PRACH and SRS
resource elements of four antenna streams from the digital front end, removes the Zadoff-Chu sequence, forms the
energy of 64 codebook beams in 16 timing windows, keeps the four strongest beam-window pairs and steers the access
panel to the strongest. A 256-bit forward bus of the front end crosses the block through two register stages. The
block is hardened flat in ASAP7 at 1.0 GHz with six beam lanes and eight 256x32 SRAMs, and is configured over APB3.

![Routed layout: SRAM pairs on the south edge, RE and forward bus pins on the west, APB and steering on the north](doc/images/layout.png)

The RTL is frozen at `fa507e2`. On that commit, `make signoff` (run 14) rebuilt the layout to GDS and every check of
the sign-off command passed but one, the goal on the RE interval, whose locked bound was written for eight lanes
(below). The project's own checks all passed. A fresh clone of `12eaf75` gave the same figures (run 15). The design is therefore **not signed off**: the verdict is SIGNOFF OPEN
with that one item in `signoff/pending`.

## Targets and results

Every figure below comes from run 14 on `fa507e2` ([runs/signoff.rst](runs/signoff.rst)) unless its row names another
run. Timing is sign-off's, with extracted parasitics, 5% derates and the clock uncertainty of the limits.

| Target | Limit | Result | Status | Run |
|---|---|---|---|---|
| Setup, func and shift, SS | 1.0 GHz, 30 ps uncertainty | +29.3 ps (func), +173.3 ps (shift) | met | 14 |
| Hold, func and shift, FF | 8 ps uncertainty, SRAM inputs 50 ps | +0.8 ps, into an SRAM data pin | met | 14 |
| Setup and hold at TT | as above | +217.6 ps, +5.6 ps | met | 14 |
| Clock-pin slew at TT | at most 60 ps | 29.7 ps at register pins, 44.0 ps anywhere in the tree | met | 14, `make clock-report` |
| Port registers at every corner | within 30 ps of the mean arrival | 12.3 ps | met | 14 |
| Clock skew and insertion delay | reported at each corner | clk skew 27.4 / 25.7 / 24.6 ps, mean insertion 286 / 211 / 169 ps at SS / TT / FF | reported | 14, `make clock-report` |
| Router violations | none | 0 | met | 14 |
| Antennas | none | check_antennas finds nothing, but the kit has no antenna rules, so nothing is judged | not judged | 14 |
| DRC | no class beyond a stock block's | 0 markers outside the stock classes | met | 14 |
| LVS | every pin on its net | clean (traced from the GDS, SRAMs as black boxes) | met | 14 |
| Static IR drop | 2% per rail, SRAMs at 2 mW | 1.00% (7.0 mV) on VDD | met | 14 |
| Power ratios | idle at most 15%, prach16 at most 40% of load | 11.4% and 39.8% of 18.71 mW (strided prach16 37.9%) | met | 14, [runs/power_ratios.rst](runs/power_ratios.rst) |
| Scan chains | 16 chains, 15 on clk and one on pclk, shift every bit | 16 chains of up to 1,257 flops, no mismatch | met | 14, `make scan-shift` |
| Four-state reset check | no control output unknown after reset | passes, and fails on its bad input | met | 14, `make four-state` |
| Equivalence | final netlist equal to the RTL | proved | met | 14 |
| Cell count | about 52,000 (estimate), ceiling 104,000 | 67,883 after synthesis, 76,904 placed | within the ceiling | 14 |
| SRAMs | eight 256x32, 2,808 to 2,810 µm² | eight `fakeram7_256x32`, 2,809 µm² | met | 14 |
| Outline | rectangle, 1.6:1, 54% starting utilisation | core 211.14 x 132.03 µm (1.599:1), 54.0% at the floorplan, 57.5% routed | met | 14 |
| Pins | west: REs and forward bus in; east: forward bus out; north: the rest | as planned, held by the floorplan check | met | `make floorplan-check` in CI |
| SLVT share | at most 25% of cells | 5.71% | met | 14 |
| Signal and power layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, power grid on M1, M2 and M5 to M9 | met | 14 |
| RE interval | 8 cycles (locked goal at eight lanes) | 11 cycles at six lanes | open, see below | 14, bench `workload` |
| Steering latency | at most 400 cycles after the last RE | 61 to 93 cycles | met | 14 |
| Coverage | 90% of lines and of branches | 100% of lines, 99.2% of branches | met | 14 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 20 of 20 | met | 14 |

Six lanes were chosen by trial synthesis as the count nearest 52,000 cells (runs/lane_count.rst). They accept an RE
every 11 cycles, which the requirements allow for six lanes, but the locked goal of 8 cycles was written for eight
lanes. That goal stays listed in `signoff/pending`.

The tightest margins are hold into the SRAM data pins at FF (+0.8 ps, on the SRAM's typical-only timing view with a
10% derate) and the prach16 ratio (0.2 points). Three mutants survive the bench (the test pin of a clock gate, the
reset of a lane's emit flag and the reset term of a list compare gate). None of them changes an output in functional
mode ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). The deck checks 62 of the die's 308 windows of 10 µm,
as sign-off does at this size, and two more draws of 62 windows on the run 14 layout (`--seed 2` and `--seed 3`)
found no marker either.

### RTL freeze

The RTL is frozen at `fa507e2`, after the power changes that the first power figures called for
([runs/power_ratios.rst](runs/power_ratios.rst)). The frozen netlist has 12,243.0 µm² of cells after the scan swap and
2,809.0 µm² of SRAMs. At 54% utilisation and 1.6:1 they give a core of 211.140 x 132.030 µm (27,876.8 µm²) and,
with 2.16 µm margins, a die of 215.460 x 136.350 µm (29,378 µm²).

## Using the repository

You need the sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator,
OpenROAD, KLayout's Python module for the GDS merge and Python 3 with Pillow for the README picture. The synthesis, layout, simulation and equivalence tools
and their versions are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, model checks, four-state check, flow through placement, floorplan, SLVT and utilisation checks, equivalence, the early sign-off run and the scan shift of the placed netlist |
| `make signoff` | rebuilds the layout to GDS in a clean build folder, runs the sign-off command and then the project's own checks; `SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv` |
| `make bench` | lock, design and the eleven bench runs of sign-off |
| `make synth`, `make place`, `make final` | synthesis, the layout through detailed placement, and the layout through routing, ECO and GDS, in `build/` |
| `make scan-shift`, `make scan-shift-broken` | shifts every scan chain of the final netlist, and shows that a broken chain fails |
| `make power-figures` | power of the load, idle and prach16 workloads on the final netlist, and their ratios |
| `make clock-report` | skew, insertion delay and slew of the clock trees at SS, TT and FF |
| `make views` | the hand-off views in `build/views/`: LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and GDS |
| `make lanes` | trial synthesis at 6, 7, 8, 10 and 11 lanes |
| `make four-state` | the four-state reset check of `tests/four_state/` |
| `make equivalence` | proves the placed netlist, or `EQUIVALENCE_NETLIST`, equal to the RTL |
| `make readme-picture` | the layout picture of this page |

`.ci/run` calls `make ci` from a clean checkout and prints a final `N passed, N failed` line.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases, the four-state check and the scan shift check |
| `constraints/` | the `func` and `shift` constraints |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
