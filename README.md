# Sculptor-BSE

Sculptor-BSE is the uplink beam-selection engine of a network-controlled repeater. It takes the PRACH and SRS
resource elements of four antenna streams from the digital front end, removes the Zadoff-Chu sequence, forms the
energy of 64 codebook beams in 16 timing windows, keeps the four strongest beam-window pairs and steers the access
panel to the strongest. A 256-bit forward bus of the front end crosses the block through two register stages. The
block is hardened flat in ASAP7 at 1.0 GHz with six beam lanes and eight 256x32 SRAMs, and is configured over APB3.

![Routed layout of run 20: SRAM pairs on the south edge, RE and forward bus pins on the west, APB and steering on the north](doc/images/layout.png)

The RTL is frozen at `e12b9d1`. On `8b3ba1c`, `make signoff` (run 20) rebuilt the layout to GDS from a clean clone
with an empty HOME, and the sign-off command gave **SIGNOFF PASS** with 29 checks passed and nothing open. Every check
of the project's own passed as well, the power ratios on three data sets among them. The block is signed off at that
commit, and `signoff/pending` is empty. Release 1.1 recovers partial-load power: prach16 is at most 35.0% of the load
on the worst of three data sets, against 39.7% in release 1.0 ([runs/recovery.rst](runs/recovery.rst)). Release 1.1
is `fb25060`, which adds only records and documents to `8b3ba1c`. On it, `make signoff` with `signoff run --release`
(run 21) gave SIGNOFF PASS with 30 checks passed, the record check among them, and the same figures, and CI passed.
Release 1.0 (`7b4e555`, run 19) stays the reference that the figures of 1.1 are compared with.

## Targets and results

Every figure below comes from run 20 on `8b3ba1c` ([runs/signoff.rst](runs/signoff.rst)) unless its row names another
run. Timing is sign-off's, with extracted parasitics, 5% derates and the clock uncertainty of the limits. Power is at
TT on sign-off's extraction, for data sets 1 to 3 of the case generator ([runs/recovery.rst](runs/recovery.rst)).

| Target | Limit | Result | Status | Run |
|---|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 30 ps uncertainty, at least +20 ps (Timing margins) | +29.3 ps (func), +871.7 ps (shift) | met | 20 |
| Hold, func and shift, SS / TT / FF | 8 ps uncertainty, at least +5 ps (Timing margins) | +15.8 / +10.9 / +5.6 ps, the same in both modes | met | 20 |
| Clock-pin slew at TT | at most 60 ps | 29.6 ps at register pins, 47.1 ps anywhere in the tree | met | 20, `make clock-report` |
| Port registers at every corner | within 30 ps of the mean arrival | 11.4 ps | met | 20 |
| Clock skew and insertion delay | reported at each corner | clk skew 44.3 / 30.9 / 23.6 ps, mean insertion 274.5 / 202.3 / 161.0 ps at SS / TT / FF | reported | 20, `make clock-report` |
| Router violations | none | 0 | met | 20 |
| Antennas | none | the kit has no antenna rules, so nothing is judged | not judged | 20 |
| DRC | no class beyond a stock block's | 0 markers outside the stock classes, in 62 of 308 windows | met | 20 |
| LVS | every pin on its net | clean (traced from the GDS, SRAMs as black boxes) | met | 20 |
| Static IR drop | 2% per rail, SRAMs at 2 mW | 0.55% (3.8 mV) on VDD | met | 20 |
| Power ratios, data sets 1 to 3 | idle at most 15%, prach16 and strided prach16 at most 38.5% of the load (bar 40%), load no higher than 1.0's | idle 9.2% at most; prach16 35.0% / 34.2% / 33.8%; strided 33.9% / 33.6% / 33.9%; load 17.97 / 18.55 / 18.86 mW against 18.83 / 19.53 / 19.89 mW | met | 20, [runs/recovery.rst](runs/recovery.rst) |
| Scan chains | 16 chains, 15 on clk and one on pclk, shift every bit | 16 chains of up to 1,257 flops, no mismatch | met | 20, `make scan-shift` |
| Four-state reset check | no control output unknown after reset | passes, and fails on its bad input | met | 20, `make four-state` |
| Equivalence | final netlist equal to the RTL | proved | met | 20 |
| Hand-off views | rebuilt views equal to the committed ones, within 3 ps of flat timing | equal; every port group within 0.51 ps at SS and FF | met | 20, `make views-check` |
| Cell count | about 52,000 (estimate), ceiling 104,000 | 68,562 after synthesis, 79,418 placed | within the ceiling | 20 |
| SRAMs | eight 256x32, 2,808 to 2,810 µm² | eight `fakeram7_256x32`, 2,809 µm² | met | 20 |
| Outline | die 29,370 to 29,390 µm², 1.6:1 | core 211.140 x 132.030 µm (1.599:1), die 29,378 µm², 58.3% routed | met | 20 |
| Pins | west: REs and forward bus in; east: forward bus out; north: the rest | as planned, held by the floorplan check | met | `make floorplan-check` in CI |
| SLVT share | at most 25% of cells | 3.75% | met | 20 |
| Signal and power layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, power grid on M1, M2 and M5 to M9 | met | 20 |
| RE interval | at most 11 cycles | 11 cycles at six lanes | met | 20, bench `workload` |
| Steering latency | at most 400 cycles after the last RE | 61 to 93 cycles | met | 20 |
| Coverage | 90% of lines and of branches | 100% of lines, 99.7% of branches | met | 20 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | met | 20 |

Six lanes were chosen by trial synthesis as the count nearest 52,000 cells (runs/lane_count.rst). They accept an RE
every 11 cycles, which the revised goal holds.

### What is open or unchecked

- Hold at FF is +5.6 ps, 0.6 ps over the 5 ps the block hands to flat timing, into an SRAM data pin. The SRAM's Liberty
  has one typical view, which the constraints derate by 10% at every corner, so every figure on an SRAM path is an
  estimate.
- The clock tree builder's free-running part took 160 to 385 buffers (1.06 to 1.73 mW, about 1.3 points of prach16)
  over five builds of the recovery. The margin of 3.5 points on prach16 is kept above that spread, but a later netlist
  can draw a larger tree ([runs/recovery.rst](runs/recovery.rst)).
- The power data sets hold coarse PRACH beams at multiples of 90 degrees. A PRACH codebook with odd phases clocks the
  multiples of five again and was not measured.
- Five mutants survive the locked bench ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). Three change no
  output in functional mode. Two are gaps of the bench, which release 1.1 does not change: bit 8 of lane 1's low
  product (an energy off in its lowest bit, on beams the bench does not read) and a control mutant of lane 3's flags
  gate (an emission held up when a lane 3 beam is enabled alone). A bank word's 32-bit saturation cannot be reached at
  the ports, so its branch stays uncovered, as `doc/interface.rst` states.
- The deck checks 62 of the die's 308 windows of 10 µm, as sign-off does at this size. Antennas are not judged, because
  the kit has no antenna rules. There are no ATPG patterns; the scan check shifts every chain only.

### RTL freeze

The RTL was frozen at `fa507e2` after the first power changes, moved to `eccd6b6` for the SRAM clock gates and the
overrun count fix (release 1.0, design review I7 and I9), and moved to `e12b9d1` for the lane power changes of release
1.1 (design review I10 and I13). Those change internal register values only where nothing reads them: the multiples
of five of an even-phase step, and the stage flags of an empty pipeline. The ports, the register map, the RE interval
and every output stay as they were, and the locked bench passes unchanged. The outline stays the one frozen with
`fa507e2`: 12,243.0 µm² of cells after the scan swap and 2,809.0 µm² of SRAMs at 54% and 1.6:1 give a core of
211.140 x 132.030 µm (27,876.8 µm²) and, with 2.16 µm margins, a die of 215.460 x 136.350 µm (29,378 µm²).

## Release 1.1

Release 1.1 is commit `fb25060`. It recovers standard-cell power at its causes and keeps every other figure of 1.0
signed off. Its record is [runs/recovery.rst](runs/recovery.rst), its recorded pass is run 20, and its release run is
run 21 ([runs/signoff.rst](runs/signoff.rst)). It holds the same kinds of file as release 1.0, below, with the RTL at
freeze `e12b9d1` and the views of the new layout.

- Each lane clocks its multiples of five only for a step with an odd phase, and feeds zero into the rotation and
  scaling adders of an even-phase stream. PRACH's coarse beams have no odd phase, so the scaling no longer works on
  them (prach16 from 39.7% to 36.3% on a trial layout).
- Each lane's stage flags sit behind a gate that opens only while a step is in flight (idle from 10.7% to 9.8%).
- The tree builder's skew bound is 57 ps, as the builder asks (`tools/layout_options.tcl`), which took the
  free-running tree of the new netlist from 1.73 to 1.06 mW.
- The ECO repairs setup below 25 ps at SS, so that sign-off keeps the 20 ps of the specification.
- The power step of `make signoff` measures three data sets of the case generator, and judges idle at 15% and both
  PRACH runs at 38.5% on each.
- The views in `views/` are rebuilt from the new layout.

Known limits of release 1.1 are those listed above under what is open. Compared with 1.0, the clock skew is 44 ps
against 30 ps at SS, within the port budgets, and hold at FF is the same +5.6 ps.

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
| `make power-figures` | power of the load, idle and prach16 workloads on the final netlist, and their ratios; `POWER_SEEDS="1 2 3"` measures each start-value seed |
| `make power-data-sets` | the same for each data set of `POWER_DATA_SEEDS` (default 1 2 3), each generated by `model/make_cases.py --data-seed`, with a summary in `power_data_sets.csv` |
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
