# Sculptor-BSE

Sculptor-BSE is the uplink beam-selection engine of a network-controlled repeater. It takes the PRACH and SRS
resource elements of four antenna streams from the digital front end, removes the Zadoff-Chu sequence, forms the
energy of 64 codebook beams in 16 timing windows, keeps the four strongest beam-window pairs and steers the access
panel to the strongest. A 256-bit forward bus of the front end crosses the block through two register stages. The
block is hardened flat in ASAP7 at 1.0 GHz with six beam lanes and eight 256x32 SRAMs, and is configured over APB3.

![Routed layout of release 1.2's base, run 23: SRAM pairs on the south edge, RE and forward bus pins on the west, APB and steering on the north](doc/images/layout.png)

Release 1.2 puts 780 spare cells into the base layers and makes one functional change as a metal-only ECO on them:
CTRL.STEER_HOLD, which withholds steering while results go on, and the revision 0x02 in ID[15:8]. The base keeps the
RTL of release 1.1 (freeze `e12b9d1`) and is built by `make`; the ECO is `eco/steer_hold.patch` on a copy of the
sources and `eco/steer_hold.tcl` on the base's routed database, and changes only M1 to M7 and V1 to V6
([runs/eco.rst](runs/eco.rst)). `make signoff` builds and judges both. In run 23, from a clean clone with an empty HOME
and `--record`, the sign-off command gave **SIGNOFF PASS** on the base and on the ECO, the frozen check of the ECO
passing with no cell added, removed, resized or moved. The project's own checks passed but three, which stand open in
`signoff/pending`: data set 4's PRACH ratios on the base and the ECO (38.8% and 39.3%, between the aim of 38.5% and the
bar of 40%) and the project's own equivalence check of the ECO, which gives no answer while sign-off's proves it.
Release 1.2 is `2695f8d`, which adds records and documents to `18e5972`. On it, `make signoff` with `signoff run
--release` (run 24) gave SIGNOFF PASS on the base (30 checks) and the ECO (31 checks), the record check among them,
with the figures of run 23 and the same three items open, and CI passed.
Release 1.1 (`fb25060`, run 21) and release 1.0 (`7b4e555`, run 19) stay buildable from their commits and are the
references that the figures of 1.2 are compared with.

## Targets and results

Every figure below comes from run 23 ([runs/signoff.rst](runs/signoff.rst)) unless its row names another run. Timing
is sign-off's, with extracted parasitics, 5% derates and the clock uncertainty of the limits. Power is at TT on
sign-off's extraction, for the data sets of the case generator. Where the ECO's figure equals the base's, one figure
stands for both.

| Target | Limit | Base | ECO | Status |
|---|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 30 ps uncertainty, at least +20 ps (Timing margins) | +40.3 ps (func), +869.7 ps (shift) | the same | met |
| Hold, func and shift, SS / TT / FF | 8 ps uncertainty, at least +5 ps (Timing margins) | +14.6 / +10.8 / +5.5 ps, the same in both modes | the same | met |
| Clock-pin slew at TT | at most 60 ps | 30.7 ps at register pins, 43.1 ps anywhere in the tree (`make clock-report`) | the same | met |
| Port registers at every corner | within 30 ps of the mean arrival | 10.2 ps | 10.1 ps | met |
| Frozen base layers | ECO: no cell added, removed, resized or moved; M8, M9, V7, V8 unchanged | - | 0 / 0 / 0 / 0 changes, 24 nets rerouted | met |
| Router violations | none | 0 | 0 | met |
| DRC | no class beyond a stock block's | 0 outside the stock classes, 62 of 308 windows | the same | met |
| LVS | every pin on its net | clean (SRAMs as black boxes) | clean | met |
| Static IR drop | 2% per rail, SRAMs at 2 mW | 0.51% (3.6 mV) on VDD | the same | met |
| Power ratios, data sets 1 to 3 | idle at most 15%, prach16 and strided prach16 at most 38.5% of the load (bar 40%) | idle 10.7% / 10.3% / 10.2%; prach16 36.1% / 35.2% / 34.8%; strided 35.0% / 34.6% / 35.0% | see [runs/eco.rst](runs/eco.rst) | met |
| Power ratios, data set 4 (PRACH on the grid codebook) | prach16 and strided prach16 at most 40% (aim 38.5%) | 38.8%, 39.3% | see [runs/eco.rst](runs/eco.rst) | open: under the bar, over the aim |
| Load | no bound; its change from 1.1 is given by cause | 18.24 / 18.83 / 19.13 mW on data sets 1 to 3 (1.1: 17.97 / 18.55 / 18.86) | see [runs/eco.rst](runs/eco.rst) | reported |
| Scan chains | 16 chains, shift every bit | 16 chains of up to 1,262 flops, spare flops included | the same chains | met |
| Four-state reset check | no control output unknown after reset | passes, and fails on its bad input | passes on the patched RTL | met |
| Equivalence | final netlist equal to the RTL | sign-off's equiv and rtl, and the project's checker | sign-off's equiv and rtl; the project's checker gives no answer | met by sign-off; own check open on the ECO |
| Hand-off views | rebuilt equal to the committed ones, within 3 ps of flat timing | equal, within 0.7 ps (`make views-check`) | equal, within 0.7 ps (`make eco-views-check`) | met |
| Cell count | about 52,000 (estimate), ceiling 104,000 | 68,562 after synthesis, 80,153 placed with 780 spares | 68,561 after synthesis of the patched RTL | within the ceiling |
| Outline | die 29,370 to 29,390 µm², 1.6:1 | die 29,378 µm², 58.6% | the same | met |
| SLVT share | at most 25% of cells | 5.29% | the same | met |
| RE interval | at most 11 cycles | 11 | 11 | met |
| Steering latency | at most 400 cycles after the last RE, on occasions that steer | 61 to 93 cycles | 61 to 93 cycles | met |
| Coverage | 90% of lines and of branches | 100% / 99.7% | 100% / 99.7% | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | see [runs/eco.rst](runs/eco.rst) | met |

Six lanes were chosen by trial synthesis as the count nearest 52,000 cells (runs/lane_count.rst). They accept an RE
every 11 cycles, which the revised goal holds.

### What is open or unchecked

- Data set 4 enables 16 beams of the load's grid codebook for both PRACH runs. Their odd phases run the 181/256 scaling
  again, and prach16 reads 38.8% and strided prach16 39.3% of the load on the base: under the requirements' bar of 40%,
  over the aim of 38.5%. The 38 spare clock gates add 0.23 mW to every workload, about 1.2 points of these ratios. The
  fix would change the lanes' RTL, which the base keeps as in release 1.1. One grid data set was measured; a strided set
  with all 16 beams odd was not.
- The project's own equivalence checker gives no answer on the ECO's netlist. Sign-off's equiv and rtl checks prove it
  equal to the patched RTL.
- Hold at FF is +5.5 ps into an SRAM data pin, on the SRAM's typical-only view derated by 10%, so every figure on an
  SRAM path is an estimate. The ECO routes only its own nets, so it leaves that margin as it is.
- The spare clock gates add 38 sinks to the free-running tree (0.21 mW) and raise idle from 9.2% to 10.7% of the load.
  The tree builder's free-running part moved by up to 0.67 mW between builds in release 1.1.
- Four mutants survive ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). Three change no output in functional
  mode, and mutant 94 (lane 3's flags gate) delays an emission by at most five cycles in a way that the specification
  leaves to timing.
- The bench runs took 37.5 s on the base and 40.6 s on the ECO in run 23, with both sign-offs running side by side,
  against the 40 s that sign-off asks for (a note, not a failure).
- The deck checks 62 of the die's 308 windows of 10 µm. Antennas are not judged, because the kit has no antenna rules.
  There are no ATPG patterns; the scan check shifts every chain only.

### RTL freeze

The RTL was frozen at `fa507e2` after the first power changes, moved to `eccd6b6` for the SRAM clock gates and the
overrun count fix (release 1.0, design review I7 and I9), and moved to `e12b9d1` for the lane power changes of release
1.1 (design review I10 and I13). Those change internal register values only where nothing reads them: the multiples
of five of an even-phase step, and the stage flags of an empty pipeline. The ports, the register map, the RE interval
and every output stay as they were, and the locked bench passes unchanged. The outline stays the one frozen with
`fa507e2`: 12,243.0 µm² of cells after the scan swap and 2,809.0 µm² of SRAMs at 54% and 1.6:1 give a core of
211.140 x 132.030 µm (27,876.8 µm²) and, with 2.16 µm margins, a die of 215.460 x 136.350 µm (29,378 µm²).

## Release 1.2

Release 1.2 has two parts. The base is commit `18e5972`, recorded by run 23: the RTL and bench of 1.1, with cases
that catch mutant 30, a case folder option and power data set 4, and the layout rebuilt with 780 spare cells
([runs/spares.rst](runs/spares.rst)). The ECO on that base is `eco/steer_hold.patch` and `eco/steer_hold.tcl`, with its
own sign-off configuration `signoff/sculptor_bse_eco.toml`, views in `views/eco/` and build folder `build/eco/`
([runs/eco.rst](runs/eco.rst)). The release commit is `2695f8d`, on which run 24, the release run, passed
([runs/signoff.rst](runs/signoff.rst)).

- Spare cells: 42 clusters over the core, the register file, selector and control unit, and the SRAM channel mouths,
  1.1% of the cells and 99.7 µm², with inputs tied low and outputs open. Each cluster's scan flops shift on the chains
  through a spare clock gate that never opens in functional mode.
- The ECO: CTRL.STEER_HOLD and ID revision 0x02, on ten spare cells. No cell is added, removed, resized or moved, and
  only the 24 touched nets are routed while every other wire stays in place, so the base's timing is kept to the
  tenth of a ps.
- The bench gains cases for the surviving mutants (mutant 30 is caught now) and, in the ECO's copy, a run for
  STEER_HOLD and the revision. The steering latency is measured on occasions that steer.
- Data set 4 measures PRACH with odd phases. It is open at 38.8% and 39.3% on the base, under the bar of 40%.
- Power on data sets 1 to 3 is within the aims on both. The load rose by 0.27 mW from 1.1 on each data set, mostly in
  the free-running tree, which carries the spare gates.

Known limits of release 1.2 are those listed above under what is open.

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
| `make ci` | the test command: bench, coverage, mutants of the base and of the ECO's patched copy, model checks, four-state check, flow through placement, floorplan, SLVT and utilisation checks, equivalence, the early sign-off run and the scan shift of the placed netlist |
| `make signoff` | rebuilds the base's layout and the ECO to GDS in clean build folders, runs the sign-off command and the project's own checks on both side by side; `SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv` |
| `make bench` | lock, design and the eleven bench runs of sign-off on the base |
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
| `make eco-build` | the ECO: the patched copy in `build/eco/source`, its synthesis, the ECO on the base's routed database, and its GDS |
| `make eco-views`, `make eco-views-check`, `make eco-equivalence`, `make eco-scan-shift`, `make eco-four-state`, `make eco-clock-report`, `make eco-power-data-sets` | the base's checks on the ECO, in `build/eco/` |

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
| `views/` | the committed LEF and Liberty views of the base, generated by `make views`, and of the ECO in `views/eco/`, generated by `make eco-views` |
| `eco/` | the ECO of release 1.2: the patch of the sources and the script on the base's routed database |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
