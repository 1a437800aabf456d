# Sculptor-BSE

Sculptor-BSE is the uplink beam-selection engine of a network-controlled repeater. It takes the PRACH and SRS resource
elements of four antenna streams from the digital front end, removes the Zadoff-Chu sequence, forms the energy of 64
codebook beams in 16 timing windows, keeps the four strongest beam-window pairs and steers the access panel to the
strongest. A 256-bit forward bus of the front end crosses the block through two register stages. The block is hardened
flat in ASAP7 with six beam lanes and eight 256x32 SRAMs, and is configured over APB3. Six lanes were
chosen by trial synthesis as the count nearest 52,000 cells ([runs/lane_count.rst](runs/lane_count.rst)), and they
accept an RE every 11 cycles. The design is given in the [*Sculptor-BSE specification*](doc/specification.rst), the
ports and registers in [*Sculptor-BSE interface*](doc/interface.rst) and the use of the block in a chip in the
[*Sculptor-BSE integration notes*](doc/integration.rst).

The block comes in two speed grades from one RTL: `sculptor_bse` at 1.0 GHz and `sculptor_bse_1200` at 1.2 GHz, which
takes 109.1 M REs/s a stream where the first takes 90.9 M (*Sculptor-BSE specification*, section Speed grades).

![Routed layout of the 1.0 GHz level, run 33: SRAM pairs on the south edge, RE and forward bus pins on the west, APB and steering on the north](doc/images/layout.png)

Release 1.6 recovers area and power at both levels from the layout alone ([runs/release_1.6.rst](runs/release_1.6.rst)).
The 1.0 GHz level orders each scan chain by clock branch, lets its hold repairs keep 25 ps of setup slack and aims its
clock tree's leaves at a slew of 45 ps, which took its hold cells from 10,411 to 3,777 (run 32) and data set 1's load
under release 1.3's 17.759 mW. The 1.2 GHz level clones the clock gates of spread branches after placement, which took its
skew at SS from 70.0 to 37.5 ps (run 32) but raised every power ratio by 1.2 to 1.7 points.

The RTL then took three repairs, at both levels, which move its freeze to `ab1377d`
([runs/repairs.rst](runs/repairs.rst)). Each bank engine takes the oldest unfinished occasion's energies first, so that
an occasion's results no longer wait for a newer occasion's short blocks, and the APB bridge takes both resets
through `pclk` flops, so that a reset pin's fall never changes PREADY, PSLVERR or PRDATA between `pclk` edges and an
abandoned transfer never performs the previous access again. Run 33, `make signoff` with `--record` on `e7b264d`,
laid out both levels again and gave SIGNOFF PASS at both. The project's own checks passed but for data sets 4 to 6 at
each level, which stay open (below). **Release 1.6 has no release run, so release 1.5 (`83e10ab`) is the last
release.** **At both levels data set 5's strided prach16 reads over the requirements' bar of 40% (40.1% at 1.0 GHz,
41.3% at 1.2 GHz): neither level is signed off for PRACH occasions that enable an all-odd stride of the ordered grid
codebook (beams 1, 5, ..., 61).**

## Targets and results

The figures of both levels are those of run 33, `make signoff` with `--record` on `e7b264d`, in a clean clone with an
empty HOME, both levels in turn ([runs/signoff.rst](runs/signoff.rst)). Timing is sign-off's, with extracted
parasitics, 5% derates and the clock uncertainty of the limits. Power is standard-cell power at TT as a share of the
load of the same data set, each level at its own period. Data sets 1 to 3 enable coarse PRACH beams, data set 4
enables 16 beams of the load's own grid codebook, and data sets 5 and 6 enable the worst beams of such a grid
(*Sculptor-BSE specification*, section Power). Figures over the bar are in bold.

| Target | Limit | `sculptor_bse`, 1.0 GHz | `sculptor_bse_1200`, 1.2 GHz |
|---|---|---|---|
| Setup, func, SS | at least +20 ps, 30 ps uncertainty | +34.1 ps | +36.4 ps |
| Hold, func, SS / TT / FF | at least +5 ps, 8 ps uncertainty | +19.7 / +13.9 / +7.8 ps | +18.3 / +13.7 / +6.7 ps |
| Hold, shift, SS / TT / FF | at least +5 ps | +18.5 / +12.3 / +7.8 ps | +8.6 / +10.8 / +6.7 ps |
| Skew of the `clk` registers at SS / TT / FF | 57 ps (1.0 GHz), 83 ps, a tenth of the period (1.2 GHz) | 39.2 / 28.2 / 24.3 ps | 43.9 / 27.0 / 20.6 ps |
| Mean clock arrival at SS | none | 339.3 ps | 374.9 ps |
| Clock-pin slew at TT | at most 60 ps | 57.5 ps anywhere in the tree | 42.9 ps anywhere in the tree |
| Port registers at every corner | within 30 ps of the mean arrival | 20.4 ps | 15.1 ps (19.1 ps by sign-off's count) |
| Router violations, DRC, LVS | none, no class beyond a stock block's, every pin on its net | 0, 0, clean | 0, 0, clean |
| Static IR drop | 2% per rail, SRAMs at 2 mW and 2.4 mW | 1.74% VDD, 1.01% VSS | 0.70% VDD, 0.73% VSS |
| Idle, data sets 1 / 5 / 6 | at most 15% of the load | 7.1% / 7.1% / 6.7% | 8.5% / 8.5% / 8.0% |
| prach16, data sets 1 / 5 / 6 | at most 40% (bar), 38.5% (aim) | 33.5% / 36.3% / 37.8% | 34.4% / 37.2% / **38.7%** (over the aim) |
| Strided prach16, data sets 1 / 5 / 6 | at most 40% (bar), 38.5% (aim) | 31.4% / **40.1%** / 35.8% | 32.1% / **41.3%** / 36.7% |
| Load, data sets 1 / 5 / 6 | at most 17.759 mW on data set 1 at 1.0 GHz (release 1.3's) | 17.701 / 17.701 / 18.721 mW | 22.44 / 22.44 / 23.70 mW |
| Hold cells (scan links, SRAM pins, data paths) | at most 1,000 on scan links and 4,500 in all at 1.0 GHz; under 3,176 on data paths at 1.2 GHz | 3,584 (754, 212, 2,618) | 4,634 (762, 185, **3,687**) |
| Cell count | at most 80,000 placed at 1.0 GHz, ceiling 104,000 | 67,928 synthesized, 77,789 placed | 69,669 synthesized, 82,111 placed |
| Outline, utilisation | die 29,370 to 29,390 µm² at 1.6:1 | 29,378 µm², 58.4% | 29,378 µm², 60.0% |
| SLVT share | at most 25% of cells | 3.20% | 11.50% |
| RE interval, steering latency | 11 cycles, 400 cycles | 11, 55 to 93 | 11, 55 to 93 |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 100% / 99.7%; 26 of 30, 19 of 20 | 100% / 99.7%; 26 of 30, 19 of 20 |
| Equivalence | final netlist equal to the RTL | sign-off and the project's checker | sign-off and the project's checker |
| Comparison with an earlier release | no output differs except by the repairs | lockstep with 1.3 and the repairs, every output in every cycle | transactions with 1.4 and the repairs, 20 runs, and fails on a wrong list compare |
| Hand-off views | equal to the committed ones, within 3 ps of flat timing | within 0.75 ps | within 0.6 ps |
| CI | within 180 minutes, aim 20 | 1,455 s for both levels side by side on `02df565` (27 passed), with power runs beside it; 1,171 s on `8e3822b` | |

Data sets 2 to 4 of both levels and run 32's figures beside run 33's are in [runs/repairs.rst](runs/repairs.rst), and
release 1.5's figures beside release 1.6's layout in [runs/release_1.6.rst](runs/release_1.6.rst).

## What is open or unchecked

- Release 1.6 has no release run. Run 33 is the recorded pass of both levels on `e7b264d`, and the design is released
  only once `make signoff SIGNOFF_OPTIONS=--release` on a release commit gives SIGNOFF PASS at both levels with the
  record and lock checks passing.
- Data set 5's strided prach16 reads 40.1% of its load at 1.0 GHz and 41.3% at 1.2 GHz, a miss of the
  requirements' bar of 40% at both levels (`signoff/pending`: `power_ratios_grid`, `power_ratios_grid_1200`). Its 16
  beams all have two odd phases and fall into three of the six lanes, and on the ordered grid each lane's next beam
  turns one stream by half a circle, so the stage registers flip most of their bits on every step.
- The 1.2 GHz level's gate clones took its skew from 70.0 to 37.5 ps (run 32) but raised its power ratios: their clock
  pins hang on the free-running tree, and the lane logic took more power at a higher SLVT share. On the repaired netlist (run 33) idle reads 8.5% of data set 1's load, data set 6's
  prach16 38.7%, over the aim of 38.5%, and data set 5's stride 41.3% (`power_ratios_grid_1200`). With 17
  clones (trial D) or 6 (trial H) data set 6's prach16 stayed under the aim in release 1.6's trials, but idle stayed
  near 8% and data set 5's stride over 40% ([runs/release_1.6.rst](runs/release_1.6.rst)). The level keeps trial C's
  settings, since the repairs took no layout change.
- Both comparisons with earlier releases carry the RTL change of the repairs in their reference
  (`tests/lockstep/order_and_resets.patch`), so they hold every other output to releases 1.3 and 1.4 but cannot judge
  the engines' order or the bridge's reset views themselves. Those rest on the bench's `occasion_order` and
  `apb_reset_edges`, `make bench-lanes` and `make bridge-resets`.
- The short case of the fault report for six lanes, one RE of the next occasion 12 edges after an occasion's last RE,
  reads at most 86 cycles on release 1.6's design in the bench, under the budget of 93. The bench's burst case (20
  one-RE blocks) is the one that fails there (105 to 115 cycles) and passes on the repair (75 to 85).
- The bench's `apb` run fails with seed 3, which sign-off does not run: its plan can put two REs 7 cycles apart at a
  window's end, under the 11 cycles that the front end must keep (review row W6).
- The bench's twelve runs take 81 to 85 s in all, over sign-off's guide of 40 s, which makes gate-level simulation
  and mutants slow (CI's mutants step 765 s).
- Mutants 3, 7, 20, 26 and 95 of the repaired RTL's draw survive at both levels
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)); the bar of 26 of 30 is met with no margin.
- The comparisons and `make bridge-resets-broken` take their reference RTL from the git history (`22f26b8`,
  `d6e913f`, `7ae0eeb`), so they fail plainly in a clone without the full history: clone without `--depth`.
- No pipeline stage was built, so the transaction comparison has no stage to judge at 1.2 GHz, and its broken run
  breaks a list compare, since there is no forwarding path.
- The SRAM's timing view is typical-only, derated by 10%, so every figure on an SRAM path is an estimate.
- The hand-off views are written from the layout's own extraction. Timed flat on sign-off's extraction of run 33, ports
  read up to 7.2 ps (1.0 GHz) and 7.9 ps (1.2 GHz) worse at SS than the views give, at clock-to-output minimum and input
  hold, where the views' own check allows 3 ps; the integration notes give these margins to the chip
  ([runs/repairs.rst](runs/repairs.rst)).
- At 1.0 GHz the block's own drop of 1.74% on VDD leaves the chip's grid 1.8 mV of the 14 mV limit up to the M9 straps
  (*Sculptor-BSE integration notes*, Supplies; review row W8).
- The deck checks 62 of the die's 308 windows of 10 µm. Antennas are not judged, because the kit has no antenna rules.
  There are no ATPG patterns, and the scan check shifts every chain only.

No ECO or metal-change script of an earlier release is left that this layout no longer needs. The ECO stage
(`flow/eco.tcl`) closes timing in every build, and release 1.2's spare-cell ECO runs at its own commit, `2695f8d`.

## Building and signing off

You need the sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator,
OpenROAD, KLayout's Python module for the GDS merge and Python 3 with Pillow for the README picture. The synthesis,
layout, simulation and equivalence tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst), and their make rules are in `tools/*.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the occasion order test at 12 lanes, the lockstep simulation, the bridge's reset check, model checks, four-state check, flow through placement, floorplan, SLVT and utilisation checks, equivalence, the early sign-off run and the scan shift of the placed netlist, and for the 1.2 GHz level the function checks, placement, equivalence, early sign-off and the transaction comparison; the two levels' steps run side by side, each sign-off run on 7 cores |
| `make signoff` | for each level in turn, rebuilds the layout to GDS in clean build folders, runs the sign-off command and the project's own checks, power on data sets 1 to 6 among them; `SIGNOFF_LEVELS` can name one level |
| `make ... LEVEL=sculptor_bse_1200` | any target below at the 1.2 GHz level, in `build/1200` |
| `make transactions`, `make transactions-broken` | with `LEVEL=sculptor_bse_1200`, compares the level's setting with release 1.4's RTL, with the same repairs, as transactions, and shows that a wrong list compare fails |
| `make path-classes` | setup endpoints below the margin at SS by unit and path class |
| `make hold-cells` | hold cells of the final layout by stage and by the pin they delay, and the data-path cells by the clock branches of their launch and capture registers |
| `make bench` | lock, design and the twelve bench runs of sign-off |
| `make bench-lanes` | builds the bench at `BENCH_LANES` lanes (default 12) with the simulator and runs the tests of `BENCH_LANES_TESTS` (default `occasion_order`), which need no case file |
| `make synth`, `make place`, `make final` | synthesis, the layout through detailed placement, and the layout through routing, ECO and GDS, in `build/` |
| `make scan-shift`, `make scan-shift-broken` | shifts every scan chain of the final netlist, and shows that a broken chain fails |
| `make power-figures` | power of the load, idle and prach16 workloads on the final netlist, and their ratios, and with `POWER_SEEDS="1 2 3"` those of each start-value seed |
| `make power-data-sets` | the same for each data set of `POWER_DATA_SEEDS` (default 1 2 3, and `make signoff` also measures 4 5 6), each generated by `model/make_cases.py --data-seed`, with a summary in `build/power/power_data_sets.csv` and the tables by cause, tree sink and clock branch |
| `make clock-report` | skew, insertion delay and slew of the clock trees at SS, TT and FF, and the gated branches whose sinks spread over 60 µm with their latest arrival and hold cells |
| `make clock-structure` | the free-running part of `clk` by level and cell, its sinks and the gated branches with their spread, on any build's layout |
| `make clock-map` | the picture of the trunk, taps and gates (`doc/images/clock_tree.png`) and the table of taps (`runs/clock_taps.csv`) |
| `make lockstep`, `make lockstep-broken` | the lockstep simulation against release 1.3, with the repairs of `tests/lockstep/order_and_resets.patch`, at every output in every cycle, and its run that must fail on a wrong gate enable |
| `make bridge-resets`, `make bridge-resets-broken` | checks that each reset input of the APB bridge reaches only the D pin of a `pclk` flop, and shows that release 1.6's bridge fails |
| `make views` | the hand-off views in `build/views/`: LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and GDS |
| `make views-check` | compares each port group of the Liberty views with flat timing of the routed netlist at SS and FF |
| `make lanes` | trial synthesis at 6, 7, 8, 10 and 11 lanes |
| `make four-state` | the four-state reset check of `tests/four_state/` |
| `make equivalence` | proves the placed netlist, or `EQUIVALENCE_NETLIST`, equal to the RTL |
| `make equivalence-final` | proves the final netlist equal to the RTL through the layout's placed netlist, with clock gate clones standing for their gate |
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
| 1.6 | not yet released | not yet made | run 33 on `e7b264d` (both levels) | [runs/release_1.6.rst](runs/release_1.6.rst), [runs/repairs.rst](runs/repairs.rst) |
| 1.5 | `83e10ab` | run 31 | run 28 (1.0 GHz), run 30 on `4db8888` (1.2 GHz) | [runs/release_1.5.rst](runs/release_1.5.rst) |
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
| `constraints/` | the `func` constraints of each level and the `shift` constraints |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration and locked limits of each level, and the pending list |
| `doc/` | specification, interface, integration notes, design review and releases |
| `views/` | the committed LEF and Liberty views of each level (`views/1200` for the 1.2 GHz level), generated by `make views` |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
