# Sculptor-BSE

Sculptor-BSE is the uplink beam-selection engine of a network-controlled repeater. It takes the PRACH and SRS resource
elements of four antenna streams from the digital front end, removes the Zadoff-Chu sequence, forms the energy of 64
codebook beams in 16 timing windows, keeps the four strongest beam-window pairs and steers the access panel to the
strongest. A 256-bit forward bus of the front end crosses the block through two register stages. The block is hardened
flat in ASAP7 at 1.0 GHz with six beam lanes and eight 256x32 SRAMs, and is configured over APB3. Six lanes were
chosen by trial synthesis as the count nearest 52,000 cells ([runs/lane_count.rst](runs/lane_count.rst)), and they
accept an RE every 11 cycles. The design is given in the [*Sculptor-BSE specification*](doc/specification.rst), the
ports and registers in [*Sculptor-BSE interface*](doc/interface.rst) and the use of the block in a chip in the
[*Sculptor-BSE integration notes*](doc/integration.rst).

![Routed layout of release 1.4, run 28: SRAM pairs on the south edge, RE and forward bus pins on the west, APB and steering on the north](doc/images/layout.png)

The current release is 1.4 (`d6e913f`). It keeps the function of release 1.3 and designs the clock distribution: a
trunk from the `clk` pin to a tap at the centre of each unit, each clock gate among its own registers, and every gated
branch delayed below its gate to a common time (*Sculptor-BSE specification*, section Clock distribution;
[runs/clock_tree.rst](runs/clock_tree.rst)). In its release run (run 29) the sign-off command gave SIGNOFF PASS, and
the project's own checks passed but one, which stands open in `signoff/pending`. **Data set 5's strided prach16 reads 40.3% of its load and 41.2% of release 1.3's load, over the requirements' bar of 40%: the block is not signed off for PRACH occasions that enable an all-odd stride of the ordered grid codebook (beams 1, 5, ..., 61).**

## Targets and results

The results are those of release 1.4, from run 28 on `fcc57a2` ([runs/signoff.rst](runs/signoff.rst)), which run 29
gave again on the release commit. Timing is sign-off's, with extracted parasitics, 5% derates and the clock
uncertainty of the limits. Power is standard-cell power at TT on sign-off's extraction, as a share of the load of the
same data set of the case generator and, after the slash, of release 1.3's load of that data set. Data sets 1 to 3
enable coarse PRACH beams, data set 4 enables 16 beams of the load's own grid codebook, and data sets 5 and 6 enable
the worst beams of such a grid (*Sculptor-BSE specification*, section Power). Figures over the bar are in bold and
figures over the aim in italics.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 30 ps uncertainty, at least +20 ps (Timing margins) | +26.5 ps (func), +869.1 ps (shift) | 28 |
| Hold, func and shift, SS / TT / FF | 8 ps uncertainty, at least +5 ps (Timing margins) | +17.5 / +13.7 / +7.4 ps, the same in both modes | 28 |
| Skew at SS / TT / FF | within 1.3's tree bound of 57 ps | 42.4 / 33.3 / 30.3 ps (`make clock-report`) | 28 |
| Clock-pin slew at TT | at most 60 ps | 29.8 ps at register pins, 47.1 ps anywhere in the tree | 28 |
| Port registers at every corner | within 30 ps of the mean arrival | 14.5 ps | 28 |
| Electrical (slew, load, fanout) | within the libraries' limits | passed | 28 |
| Router violations | none | 0 | 28 |
| DRC | no class beyond a stock block's | 0 outside the stock classes, 62 of 308 windows | 28 |
| LVS | every pin on its net | clean (SRAMs as black boxes) | 28 |
| Static IR drop | 2% per rail, SRAMs at 2 mW | 0.59% (4.1 mV) on VDD, 0.56% (3.9 mV) on VSS | 28 |
| Idle, data sets 1 to 6 | at most 15% of the load | 7.5% / 7.3% / 7.2% / 7.1% / 7.5% / 7.1% | 28 |
| prach16, data sets 1 to 6 | at most 38.5% of the load (aim), bar 40% | 33.8% (34.5%) / 33.1% (33.8%) / 32.7% (33.4%) / 36.7% (37.5%) / 36.6% (37.4%) / *38.0%* (38.8%) | 28 |
| Strided prach16, data sets 1 to 6 | at most 38.5% of the load (aim), bar 40% | 31.6% (32.3%) / 31.8% (32.5%) / 31.7% (32.4%) / 36.6% (37.4%) / **40.3%** (41.2%) / 35.7% (36.5%) | 28 |
| Load | at most 0.2 mW over release 1.3's on each data set | 18.16 / 18.75 / 19.06 / 19.17 / 18.16 / 19.19 mW on data sets 1 to 6, +0.40 / +0.40 / +0.41 / +0.41 / +0.40 / +0.40 mW against 1.3 | 28, 26 |
| Scan chains | 16 chains, shift every bit | 16 chains, spare flops included | 28 |
| Four-state reset check | no control output unknown after reset | passes, and fails on its bad input | 28 |
| Equivalence | final netlist equal to the RTL | sign-off's equiv and rtl, and the project's checker | 28 |
| Lockstep with release 1.3 | no output differs in any cycle | 16 of 16 runs, and fails on a wrong gate enable (`make lockstep`, CI) | CI |
| Hand-off views | rebuilt equal to the committed ones, within 3 ps of flat timing | equal (rebuilt 4 of 4), within 0.5 ps (`make views-check` on the same layout) | 28 |
| Cell count | about 52,000 (estimate), ceiling 104,000 | 68,737 after synthesis, 85,087 in the final layout with 783 spares | 28 |
| Outline | die 29,370 to 29,390 µm², 1.6:1 | die 29,378 µm², 60.2% | 28 |
| SLVT share | at most 25% of cells | 6.21% | 28 |
| RE interval | at most 11 cycles | 11 | 28 |
| Steering latency | at most 400 cycles after the last RE, on occasions that steer | at most 87 cycles (worst of the testbench) | 28 |
| Coverage | 90% of lines and of branches | 100% / 99.7% | 28 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 28 |

## What is open or unchecked

- Data set 5's strided prach16 reads 40.3% of its load (7.314 of 18.159 mW) and 41.2% of release 1.3's load, a miss of the requirements' bar of 40%. Its 16 beams all have two odd phases and fall into three of the six lanes, and on the ordered grid each lane's next beam turns one stream by half a circle, so the stage registers flip most of their bits on every step. The designed clock took 0.14 mW of free-running tree and 0.16 mW of ungated registers out of every workload, but the delay cells below the gates and the hold cells gave 0.2 mW of it back in this run; 1.3's record shows that cutting beam-step work raises the ratio.
- The load of every data set is over release 1.3's by more than the 0.2 mW allowed (+0.40 / +0.40 / +0.41 / +0.41 / +0.40 / +0.40 mW on sign-off's
  extraction). The delay cells below the gates, 2,400 more hold cells than 1.3's and a spread of 0.22 mW in the
  gated branches between builds of the same rules account for it ([runs/release_1.4.rst](runs/release_1.4.rst)).
- The designed tree lowers data set 5's stride by less than the spread of the tree between builds of 1.4 (0.16 mW),
  so it does not clear the keep rule of the plan on the worst figure; every idle and PRACH ratio falls.
- A gate for each lane in front of its gates would stop the idle lanes' share of the free-running tree, but the
  sign-off mutant draw on that RTL catches 25 of 30 on the locked testbench, under the bar of 26. It was not built.
- Mutants 4, 8, 20, 26 and 95 survive ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)); the bar of 26 of
  30 is met with no margin.
- The SRAM's timing view is typical-only, derated by 10%, so every figure on an SRAM path is an estimate. The
  least hold slack (+7.4 ps at FF) is at an SRAM data pin.
- The ECO stage opens the spare gates whose enables lead back to `scan_en` through buffers (31 of 39); the 8
  behind inverter pairs are repaired as closed, and sign-off's shift timing passes on them.
- The deck checks 62 of the die's 308 windows of 10 µm. Antennas are not judged, because the kit has no antenna rules.
  There are no ATPG patterns, and the scan check shifts every chain only.

## Building and signing off

You need the sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator,
OpenROAD, KLayout's Python module for the GDS merge and Python 3 with Pillow for the README picture. The synthesis,
layout, simulation and equivalence tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst), and their make rules are in `tools/*.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the lockstep simulation, model checks, four-state check, flow through placement, floorplan, SLVT and utilisation checks, equivalence, the early sign-off run and the scan shift of the placed netlist |
| `make signoff` | rebuilds the layout to GDS in clean build folders, runs the sign-off command and the project's own checks, power on data sets 1 to 6 among them |
| `make bench` | lock, design and the twelve bench runs of sign-off |
| `make synth`, `make place`, `make final` | synthesis, the layout through detailed placement, and the layout through routing, ECO and GDS, in `build/` |
| `make scan-shift`, `make scan-shift-broken` | shifts every scan chain of the final netlist, and shows that a broken chain fails |
| `make power-figures` | power of the load, idle and prach16 workloads on the final netlist, and their ratios, and with `POWER_SEEDS="1 2 3"` those of each start-value seed |
| `make power-data-sets` | the same for each data set of `POWER_DATA_SEEDS` (default 1 2 3, and `make signoff` also measures 4 5 6), each generated by `model/make_cases.py --data-seed`, with a summary in `build/power/power_data_sets.csv` and the tables by cause, tree sink and clock branch |
| `make clock-report` | skew, insertion delay and slew of the clock trees at SS, TT and FF |
| `make clock-structure` | the free-running part of `clk` by level and cell, its sinks and the gated branches, on any build's layout |
| `make clock-map` | the picture of the trunk, taps and gates (`doc/images/clock_tree.png`) and the table of taps (`runs/clock_taps.csv`) |
| `make lockstep`, `make lockstep-broken` | the lockstep simulation against release 1.3 at every output in every cycle, and its run that must fail on a wrong gate enable |
| `make views` | the hand-off views in `build/views/`: LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and GDS |
| `make views-check` | compares each port group of the Liberty views with flat timing of the routed netlist at SS and FF |
| `make lanes` | trial synthesis at 6, 7, 8, 10 and 11 lanes |
| `make four-state` | the four-state reset check of `tests/four_state/` |
| `make equivalence` | proves the placed netlist, or `EQUIVALENCE_NETLIST`, equal to the RTL |
| `make readme-picture` | the layout picture of this page |
| `make spare-map` | the map and table of the spare cells on the final layout (`doc/images/spares.png`, `runs/spares.csv`) |
| `make spare-clock-power` | the spare branch's clock power in a cycle in which a later ECO opens it |

`.ci/run` calls `make ci` from a clean checkout and prints a final `N passed, N failed` line. `make signoff` passes
`SIGNOFF_OPTIONS` to the sign-off command. A pass with `SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`, and later
passes compare their figures with it. A release run is `make signoff SIGNOFF_OPTIONS=--release` in a clean clone with
an empty HOME. Each miss that may stand open is a row of `signoff/pending`, and the pass reports it as OPEN. Run a
pass alone on the machine, because a first start of run 24 ran out of memory with CI beside it.

## Releases

| Release | Commit | Release run | Figures recorded by | Record |
|---|---|---|---|---|
| 1.4 | `d6e913f` | run 29 | run 28 on `fcc57a2` | [runs/release_1.4.rst](runs/release_1.4.rst) |
| 1.3 | `deaa0f3` | run 27 | run 26 on `22f26b8` | [runs/release_1.3.rst](runs/release_1.3.rst) |
| 1.2 | `2695f8d` | run 24, base and ECO | run 23 on `18e5972` | [runs/eco.rst](runs/eco.rst), [runs/spares.rst](runs/spares.rst) |
| 1.1 | `fb25060` | run 21 | run 20 on `8b3ba1c` | [runs/recovery.rst](runs/recovery.rst) |
| 1.0 | `7b4e555` | run 19 | run 18 on `60c57d9` | [runs/closure.rst](runs/closure.rst) |

Every run is in [runs/README.rst](runs/README.rst) and every sign-off pass in [runs/signoff.rst](runs/signoff.rst).
What changed in each release, its figures and what it left open are in [doc/releases.rst](doc/releases.rst). An
older release is signed off from its own commit against the lock of its time, as that document describes.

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
| `doc/` | specification, interface, integration notes, design review and releases |
| `views/` | the committed LEF and Liberty views, generated by `make views` |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
