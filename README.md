# Sculptor-BSE

Sculptor-BSE is the uplink beam-selection engine of a network-controlled repeater. It takes the PRACH and SRS
resource elements of four antenna streams from the digital front end, removes the Zadoff-Chu sequence, forms the
energy of 64 codebook beams in 16 timing windows, keeps the four strongest beam-window pairs and steers the access
panel to the strongest. A 256-bit forward bus of the front end crosses the block through two register stages. The
block is hardened flat in ASAP7 at 1.0 GHz with six beam lanes and eight 256x32 SRAMs, and is configured over APB3.

![Routed layout of release 1.3, run 26: SRAM pairs on the south edge, RE and forward bus pins on the west, APB and steering on the north](doc/images/layout.png)

Release 1.3 is the next all-layer revision. It holds the function of release 1.2's ECO in the RTL (CTRL.STEER_HOLD,
ID 0x5342_0206 at six lanes), measures PRACH power on the worst beams of the load's own grid codebook (data sets 5
and 6 of the case generator) and cuts the fixed work that every PRACH occasion pays: the spare clock gates now hang
behind a root spare gate of their own, a lane with no beam enabled keeps its copy of the RE, and the derotation's
multipliers read a copy of the RE that loads with the rotation ([runs/release_1.3.rst](runs/release_1.3.rst)).
`make signoff` builds and judges release 1.3 only. In run 26, from a clean clone with an empty HOME and `--record`,
the sign-off command gave **SIGNOFF PASS**. The project's own checks passed but one, which stands open in
`signoff/pending`: data sets 5 and 6's PRACH ratios. **Data set 5's strided prach16 reads 41.4% of the load, over the
requirements' bar of 40%: the block is not signed off for PRACH occasions that enable an all-odd stride of the
ordered grid codebook (beams 1, 5, ..., 61).** Data set 6's prach16 reads 39.1%, under the bar and over the aim of
38.5%. The same stride read 43.2% on the fold-in's first layout, whose RTL differs from release 1.2's base only by
STEER_HOLD, so it is a known limit of releases 1.0 to 1.2 as well.
Release 1.3 is `deaa0f3`, which adds records and documents to `22f26b8`. On it, `make signoff` with `signoff run
--release` (run 27) gave SIGNOFF PASS (30 checks), the lock and record checks among them, with the figures of run 26
and the same item open, and CI passed (12 of 12).
Release 1.2 (`2695f8d`, run 24), release 1.1 (`fb25060`, run 21) and release 1.0 (`7b4e555`, run 19) stay buildable
from their commits and are the references that the figures of 1.3 are compared with.

## Targets and results

Every figure below comes from run 26 ([runs/signoff.rst](runs/signoff.rst)) on `22f26b8` unless its row names another
run. Timing is sign-off's, with extracted parasitics, 5% derates and the clock uncertainty of the limits. Power is at
TT on sign-off's extraction, for the data sets of the case generator.

| Target | Limit | Release 1.3 | Status |
|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 30 ps uncertainty, at least +20 ps (Timing margins) | +42.4 ps (func), +878.7 ps (shift) | met |
| Hold, func and shift, SS / TT / FF | 8 ps uncertainty, at least +5 ps (Timing margins) | +10.4 / +8.2 / +6.5 ps, the same in both modes | met |
| Clock-pin slew at TT | at most 60 ps | 29.5 ps at register pins, 39.1 ps anywhere in the tree (`make clock-report`) | met |
| Port registers at every corner | within 30 ps of the mean arrival | 12.4 ps | met |
| Electrical (slew, load, fanout) | within the libraries' limits | passed, test pins of the clock gates repaired to 85% of the slew limit | met |
| Router violations | none | 0 | met |
| DRC | no class beyond a stock block's | 0 outside the stock classes, 62 of 308 windows | met |
| LVS | every pin on its net | clean (SRAMs as black boxes) | met |
| Static IR drop | 2% per rail, SRAMs at 2 mW | 0.67% (4.7 mV) on VDD, 0.55% (3.9 mV) on VSS | met |
| Power ratios, data sets 1 to 4 | idle at most 15%, prach16 and strided prach16 at most 38.5% of the load (bar 40%) | idle 9.4 / 9.1 / 9.0 / 8.9%; prach16 35.0 / 34.2 / 33.8 / 37.9%; strided 33.0 / 32.8 / 33.3 / 37.7% | met |
| Power ratios, data set 5 (data set 1's load, worst beams of its ordered grid) | as above | idle 9.4%; prach16 37.8%; **strided 41.4%** | **missed: over the bar of 40%** |
| Power ratios, data set 6 (drawn grid order, worst beams) | as above | idle 8.9%; **prach16 39.1%**; strided 37.3% | open: under the bar, over the aim |
| Load | no bound; its change from the baseline is given by cause | 17.76 / 18.35 / 18.65 / 18.76 / 17.76 / 18.79 mW on data sets 1 to 6, 0.55 mW under the baseline's, of which 0.05 mW outside the clock tree | reported |
| Scan chains | 16 chains, shift every bit | 16 chains, spare flops included | met |
| Four-state reset check | no control output unknown after reset | passes, and fails on its bad input | met |
| Equivalence | final netlist equal to the RTL | sign-off's equiv and rtl, and the project's checker | met |
| Hand-off views | rebuilt equal to the committed ones, within 3 ps of flat timing | equal (rebuilt 4 of 4), within 0.7 ps (`make views-check` on the same layout) | met |
| Cell count | about 52,000 (estimate), ceiling 104,000 | 68,786 after synthesis, 79,766 placed with 783 spares | within the ceiling |
| Outline | die 29,370 to 29,390 µm², 1.6:1 | die 29,378 µm², 58.6% | met |
| SLVT share | at most 25% of cells | 5.46% | met |
| RE interval | at most 11 cycles | 11 | met |
| Steering latency | at most 400 cycles after the last RE, on occasions that steer | 61 to 93 cycles | met |
| Coverage | 90% of lines and of branches | 100% / 99.7% | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | met |

Six lanes were chosen by trial synthesis as the count nearest 52,000 cells (runs/lane_count.rst). They accept an RE
every 11 cycles, which the revised goal holds.

### What is open or unchecked

- Data set 5's strided prach16 reads 41.4% of its load, a miss of the requirements' bar of 40%. Its 16 beams all
  have two odd phases and fall into three of the six lanes, and on the ordered grid each lane's next beam turns one
  stream by half a circle, so the stage registers flip most of their bits on every step. The odd-phase steps cost about
  as much a beam in the load, which holds 48 such beams, so cutting them would raise this ratio and data set 1's.
  Three kinds of attempt cut the fixed work of an occasion (kept: 0.55 mW of load, 1.8 points of this ratio), gated
  whole lanes (dropped: the load less the free-running tree rose by 0.42 mW) and reshaped the clock tree (no gain);
  [runs/release_1.3.rst](runs/release_1.3.rst) gives each. The block is not signed off for PRACH occasions that enable
  such a stride of the ordered grid codebook.
- Data set 6's prach16 reads 39.1%, 0.6 points over the aim of 38.5% and under the bar.
- The clock tree moved by up to 0.78 mW between the builds of 1.3 (3.58 to 4.36 mW in the load), about 2.5 points of a
  PRACH ratio near 40%; the ratios above are those of the release layout's tree.
- Hold at FF is +6.5 ps, on a scan chain link between two output slot flops of lane 5. The SRAM's timing view is
  typical-only, derated by 10%, so every figure on an SRAM path is an estimate.
- Four mutants survive ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). Three change no output in functional
  mode, and mutant 94 (lane 3's flags gate) delays an emission by at most five cycles in a way that the specification
  leaves to timing.
- The bench runs took 45 s in run 26, against the 40 s that sign-off asks for (a note, not a failure); the
  locked bench's twelfth run adds about 1 s.
- The deck checks 62 of the die's 308 windows of 10 µm. Antennas are not judged, because the kit has no antenna rules.
  There are no ATPG patterns; the scan check shifts every chain only.

### RTL freeze

The RTL was frozen at `fa507e2` after the first power changes, moved to `eccd6b6` for the SRAM clock gates and the
overrun count fix (release 1.0, design review I7 and I9), and moved to `e12b9d1` for the lane power changes of release
1.1 (design review I10 and I13). Release 1.3 moved it to `574b51f`, the fold-in, because the RTL gained STEER_HOLD and
the revision 0x02 of release 1.2's ECO, then to `8cbdf3b` for the lanes' held RE copy and to `8dc9e33` for the
derotation's copy of the RE ([runs/release_1.3.rst](runs/release_1.3.rst)). The power changes alter internal register
values only where nothing reads them: the multiples of five of an even-phase step, the stage flags of an empty
pipeline, and the RE copy of a lane with no beam enabled. The ports, the register map, the RE interval and every
output stay as the locked bench checks. The outline stays the one frozen with `fa507e2`: 12,243.0 µm² of cells after
the scan swap and 2,809.0 µm² of SRAMs at 54% and 1.6:1 give a core of 211.140 x 132.030 µm (27,876.8 µm²) and, with
2.16 µm margins, a die of 215.460 x 136.350 µm (29,378 µm²).

## Release 1.3

Release 1.3 starts from the function of release 1.2's ECO and is a new base: every mask may change. Its record is
[runs/release_1.3.rst](runs/release_1.3.rst), its recorded pass is run 26 on `22f26b8`, and its release run is run
27 on `deaa0f3`, the release commit ([runs/signoff.rst](runs/signoff.rst)).

- The ECO in the RTL: `eco/steer_hold.patch` applied to the RTL, the model, the case generator, the cases and the
  bench, which is the locked bench. ID reads 0x5342_0206, as on 1.2's ECO, since the function that software sees is the
  same; the two layouts differ in their GDS and views, not in a register (*Sculptor-BSE integration notes*).
- Data sets 5 and 6 of the case generator enable the worst PRACH beams of a grid codebook, and `make signoff` measures
  data sets 1 to 6. The baseline, the fold-in's first layout, read 43.2% for data set 5's stride and 40.0% for data set
  6's prach16.
- Spare cells: 783 in 43 clusters, the set of 1.2 and a root cluster whose gate clocks every cluster gate, so that the
  free-running tree reaches one spare gate; a later ECO opens it only with its new register's enable
  ([runs/spares.rst](runs/spares.rst)).
- Power: a lane with no beam enabled in a frame keeps its RE copy, and the derotation's multipliers read a copy of the
  RE that loads with the rotation. Idle fell to 9.4% of the load, and data sets 1 to 4 meet the aim in both PRACH runs.
- The ECO stage repairs the slew at the clock gates' test pins, which the baseline missed at sign-off.
- The views in `views/` are rebuilt from the new layout.

Known limits of release 1.3 are those listed above under what is open.

### Signing off an older release

Each release was signed off against the lock of its time, and the lock of 1.3 holds the bench of 1.2's ECO, so an
older release fails its lock check against it (its bench files differ, and releases 1.0 to 1.2's base read ID
0x5342_0106). To sign off an older release, clone its commit where the lock that the sign-off command reads beside the
clone (`signoff lock` names it) holds only the limits file (`signoff/sculptor_bse.limits.toml`, with no `tb/`), and
run `make signoff` there.

Release 1.2's base and its ECO both build from `2695f8d`: `make final` builds the base and `make eco-build` the ECO on
the base's routed database, and `make signoff` builds and judges both, as run 24 did.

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

Known limits of release 1.2 were data set 4's PRACH ratios (38.8% and 39.3%, over the aim), the project's own
equivalence check of the ECO, which gave no answer, and the spare gates on the free-running tree (idle 10.7%). Data set
5's stride, measured first on 1.3's baseline, reads over 40% on the same RTL.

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
| `make ci` | the test command: bench, coverage and mutants, model checks, four-state check, flow through placement, floorplan, SLVT and utilisation checks, equivalence, the early sign-off run and the scan shift of the placed netlist |
| `make signoff` | rebuilds the layout to GDS in clean build folders, runs the sign-off command and the project's own checks, power on data sets 1 to 6 among them; `SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv` |
| `make bench` | lock, design and the twelve bench runs of sign-off |
| `make synth`, `make place`, `make final` | synthesis, the layout through detailed placement, and the layout through routing, ECO and GDS, in `build/` |
| `make scan-shift`, `make scan-shift-broken` | shifts every scan chain of the final netlist, and shows that a broken chain fails |
| `make power-figures` | power of the load, idle and prach16 workloads on the final netlist, and their ratios; `POWER_SEEDS="1 2 3"` measures each start-value seed |
| `make power-data-sets` | the same for each data set of `POWER_DATA_SEEDS` (default 1 2 3; `make signoff` also measures 4 5 6), each generated by `model/make_cases.py --data-seed`, with a summary in `power_data_sets.csv` and the tables by cause, tree sink and clock branch |
| `make clock-report` | skew, insertion delay and slew of the clock trees at SS, TT and FF |
| `make views` | the hand-off views in `build/views/`: LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and GDS |
| `make views-check` | compares each port group of the Liberty views with flat timing of the routed netlist at SS and FF |
| `make lanes` | trial synthesis at 6, 7, 8, 10 and 11 lanes |
| `make four-state` | the four-state reset check of `tests/four_state/` |
| `make equivalence` | proves the placed netlist, or `EQUIVALENCE_NETLIST`, equal to the RTL |
| `make readme-picture` | the layout picture of this page |
| `make spare-map` | the map and table of the spare cells on the final layout (`doc/images/spares.png`, `runs/spares.csv`) |
| `make spare-clock-power` | the spare branch's clock power in a cycle in which a later ECO opens it |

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
| `views/` | the committed LEF and Liberty views, generated by `make views` |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
