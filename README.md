# Sculptor-BSE

Sculptor-BSE is the uplink beam-selection engine of a network-controlled repeater. It takes the PRACH and SRS
resource elements of four antenna streams from the digital front end, removes the Zadoff-Chu sequence, forms the
energy of 64 codebook beams in 16 timing windows, keeps the four strongest beam-window pairs and steers the access
panel to the strongest. A 256-bit forward bus of the front end crosses the block through two register stages. The
block is hardened flat in ASAP7 at 1.0 GHz with six beam lanes and eight 256x32 SRAMs, and is configured over APB3.

![Routed layout of run 18: SRAM pairs on the south edge, RE and forward bus pins on the west, APB and steering on the north](doc/images/layout.png)

The RTL is frozen at `eccd6b6`. On `60c57d9`, `make signoff` (run 18) rebuilt the layout to GDS from a clean clone
with an empty HOME, and the sign-off command gave **SIGNOFF PASS** with 29 checks passed and nothing open. Every check
of the project's own passed as well. The block is signed off at that commit, and `signoff/pending` is empty. The
closure from run 14 to run 18 is written up in [runs/closure.rst](runs/closure.rst). Release 1.0 is `7b4e555`, which
adds only records and documents to `60c57d9`. On it, `make signoff` with `signoff run --release` (run 19) gave SIGNOFF
PASS with 30 checks passed, the record check among them, and the same figures, and CI passed.

## Targets and results

Every figure below comes from run 18 on `60c57d9` ([runs/signoff.rst](runs/signoff.rst)) unless its row names another
run. Timing is sign-off's, with extracted parasitics, 5% derates and the clock uncertainty of the limits.

| Target | Limit | Result | Status | Run |
|---|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 30 ps uncertainty, at least +20 ps (Timing margins) | +32.7 ps (func), +863.5 ps (shift) | met | 18 |
| Hold, func and shift, SS / TT / FF | 8 ps uncertainty, at least +5 ps (Timing margins) | +12.8 / +11.3 / +5.6 ps, the same in both modes | met | 18 |
| Clock-pin slew at TT | at most 60 ps | 30.2 ps at register pins, 45.1 ps anywhere in the tree | met | 18, `make clock-report` |
| Port registers at every corner | within 30 ps of the mean arrival | 6.1 ps | met | 18 |
| Clock skew and insertion delay | reported at each corner | clk skew 30.3 / 25.7 / 23.0 ps, mean insertion 277.8 / 207.7 / 168.1 ps at SS / TT / FF | reported | 18, `make clock-report` |
| Router violations | none | 0 | met | 18 |
| Antennas | none | the kit has no antenna rules, so nothing is judged | not judged | 18 |
| DRC | no class beyond a stock block's | 0 markers outside the stock classes, in 62 of 308 windows | met | 18 |
| LVS | every pin on its net | clean (traced from the GDS, SRAMs as black boxes) | met | 18 |
| Static IR drop | 2% per rail, SRAMs at 2 mW | 0.70% (4.9 mV) on VDD | met | 18 |
| Power ratios, seeds 1 to 3 | idle at most 15%, prach16 at most 40% of load (aim 38.5%) | 11.2% and 39.7% of 18.83 mW on each seed (strided prach16 37.8%) | met, aim missed | 18, [runs/closure.rst](runs/closure.rst) |
| Scan chains | 16 chains, 15 on clk and one on pclk, shift every bit | 16 chains of up to 1,254 flops, no mismatch | met | 18, `make scan-shift` |
| Four-state reset check | no control output unknown after reset | passes, and fails on its bad input | met | 18, `make four-state` |
| Equivalence | final netlist equal to the RTL | proved | met | 18 |
| Hand-off views | rebuilt views equal to the committed ones, within 3 ps of flat timing | equal; every port group within 0.5 ps at SS and FF | met | 18, `make views-check` |
| Cell count | about 52,000 (estimate), ceiling 104,000 | 67,931 after synthesis, 78,230 placed | within the ceiling | 18 |
| SRAMs | eight 256x32, 2,808 to 2,810 µm² | eight `fakeram7_256x32`, 2,809 µm² | met | 18 |
| Outline | die 29,370 to 29,390 µm², 1.6:1 | core 211.140 x 132.030 µm (1.599:1), die 29,378 µm², 58.0% routed | met | 18 |
| Pins | west: REs and forward bus in; east: forward bus out; north: the rest | as planned, held by the floorplan check | met | `make floorplan-check` in CI |
| SLVT share | at most 25% of cells | 5.57% | met | 18 |
| Signal and power layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, power grid on M1, M2 and M5 to M9 | met | 18 |
| RE interval | at most 11 cycles | 11 cycles at six lanes | met | 18, bench `workload` |
| Steering latency | at most 400 cycles after the last RE | 61 to 93 cycles | met | 18 |
| Coverage | 90% of lines and of branches | 100% of lines, 99.7% of branches | met | 18 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | met | 18 |

Six lanes were chosen by trial synthesis as the count nearest 52,000 cells (runs/lane_count.rst). They accept an RE
every 11 cycles, which the revised goal holds.

### What is open or unchecked

- prach16 meets its bar, but not the aim of 38.5% that the closure set for it. The SRAM clock gates took 0.09 mW off
  every workload, and group gates over the banks' gates grew the clock tree by more than they saved, so they were taken
  out again ([runs/closure.rst](runs/closure.rst)). The tree builder's result moves by about 0.1 mW from one netlist to
  the next, which is about half a point of the ratio.
- Hold at FF is +5.6 ps, 0.6 ps over the 5 ps the block hands to flat timing, into an SRAM data pin. The SRAM's Liberty
  has one typical view, which the constraints derate by 10% at every corner, so every figure on an SRAM path is an
  estimate.
- Three mutants survive the bench (the test pin of a clock gate, the reset of a lane's emit flag and the reset term of
  a list compare gate). None of them changes an output in functional mode
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). A bank word's 32-bit saturation cannot be reached at the
  ports, so its branch stays uncovered, as `doc/interface.rst` states.
- The deck checks 62 of the die's 308 windows of 10 µm, as sign-off does at this size. Antennas are not judged, because
  the kit has no antenna rules. There are no ATPG patterns; the scan check shifts every chain only.

### RTL freeze

The RTL was frozen at `fa507e2` after the first power changes, and the freeze moved to `eccd6b6` for two changes of the
closure: the SRAM clock gates, from the power breakdown, and the overrun count fix, from the bench gap work (design
review I7 and I9). The SRAM gates leave every register's value as it was, and the overrun fix changes OVERRUN_COUNT
only where it counted a block twice. The outline stays the one frozen with
`fa507e2`: 12,243.0 µm² of cells after the scan swap and 2,809.0 µm² of SRAMs at 54% and 1.6:1 give a core of
211.140 x 132.030 µm (27,876.8 µm²) and, with 2.16 µm margins, a die of 215.460 x 136.350 µm (29,378 µm²).

## Release 1.0

Release 1.0 is commit `7b4e555` and hands the signed-off block to chip integration. Its release run is run 19
([runs/signoff.rst](runs/signoff.rst)). It holds:

- the RTL in `rtl/` (freeze `eccd6b6`) and the `func` and `shift` constraints in `constraints/`
- the LEF and the Liberty views at SS, TT and FF in `views/`, which sign-off holds equal to the ones rebuilt from the
  layout; `make views` and `make signoff` write the GDS, routed netlist, SPEF, SDC per mode and the power activity
- the specification, interface, integration notes and design review in `doc/`
- the flow and checks that rebuild and sign off the layout (`make signoff`), and the run records in `runs/`

Known limits of the release:

- The SRAM's timing view is typical-only, derated by 10% at every corner, so setup and hold on SRAM paths are
  estimates. The SRAM has no power data, so the static drop takes each SRAM at 2 mW, and the power figures leave the
  SRAMs out.
- Antennas are not judged, because the kit has no antenna rules.
- The deck checks 62 of the die's 308 windows of 10 µm.
- There are no ATPG patterns. The scan check shifts every chain and checks every flop, but no capture.
- prach16 is 39.7% of the load against a bar of 40%, above the closure's aim of 38.5%, and hold at FF is +5.6 ps.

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
| `make power-figures` | power of the load, idle and prach16 workloads on the final netlist, and their ratios; `POWER_SEEDS="1 2 3"` measures each seed |
| `make clock-report` | skew, insertion delay and slew of the clock trees at SS, TT and FF |
| `make views` | the hand-off views in `build/views/`: LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and GDS |
| `make views-check` | compares each port group of the Liberty views with flat timing of the routed netlist at SS and FF |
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
| `doc/` | specification, interface, integration notes and design review |
| `views/` | the committed LEF and Liberty views of the signed-off layout, generated by `make views` |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
