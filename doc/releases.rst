Sculptor-BSE releases
=====================

A release of Sculptor-BSE is a commit of this repository on which ``make
signoff`` ran in a clean clone with an empty HOME, with ``signoff run
--release``, and gave SIGNOFF PASS. This pass is the release run. The release
commit adds only records and documents to an earlier commit, on which a pass
with ``--record`` wrote the figures in ``runs/signoff.csv`` that the release
run compares with. Every sign-off pass is described in *runs/signoff.rst* and
every run in *runs/README.rst*.

Every release keeps the outline frozen with ``fa507e2``. 12,243.0 µm² of cells
after the scan swap and 2,809.0 µm² of SRAMs at 54% and 1.6:1 give a core of
211.140 x 132.030 µm (27,876.8 µm²) and, with 2.16 µm margins, a die of
215.460 x 136.350 µm (29,378 µm²).

Release 1.6
-----------

Release 1.6 is not released yet. It recovers area and power at both levels
from the layout, and it repairs three faults of the RTL, which moved the RTL
freeze from ``7ae0eeb`` to ``ab1377d``. The pins, outline, SRAM row and
spares are 1.5's, and so are the constraints but for a shift bound from
``rst_n`` to the APB outputs, which no path meets after the repairs. Its recorded pass, run 33 on ``e7b264d``, gave
SIGNOFF PASS at both levels in one ``make signoff`` with ``--record``, and its
release run has not been made. Its records are *runs/release_1.6.rst* for the
layout and *runs/repairs.rst* for the repairs.

- Each bank engine takes the oldest unfinished occasion's energies first, so an
  occasion's results no longer wait for a newer occasion's short blocks (at 12
  lanes they waited 1,868 cycles, and the next open was refused).
- The APB bridge takes both resets through ``pclk`` flops, so a reset pin's
  fall changes PREADY, PSLVERR and PRDATA only after a ``pclk`` edge, and an
  abandoned transfer never performs the previous access again.
- The 1.0 GHz level orders each scan chain by clock branch and its hold
  repairs keep 25 ps of setup slack, as the 1.2 GHz level did: links between
  branches 10,150 -> 1,418 of 19,093, hold cells 10,411 -> 3,777 (scan links
  7,471 -> 791).
- The 1.0 GHz level's clock tree aims its leaves at a slew of 45 ps, where the
  libraries gave 32.3 ps: its gated branches took 0.30 mW less of each load,
  and data set 1's load is 17.735 mW, under release 1.3's 17.759 mW.
- The 1.2 GHz level clones the gate of each cluster of sinks over 40 µm from
  its gate after placement (``flow/gate_clones.tcl``, 56 clones of 48 gates):
  skew at SS 70.0 -> 37.5 ps, data-path hold cells 3,176 -> 2,856.
- ``make hold-cells`` parts the data-path hold cells by the clock branches of
  launch and capture, and the clock report and ``make clock-structure`` list
  the gated branches whose sinks spread over 60 µm.
- CI runs the two levels' steps side by side: 806 s against 1,403 s.
- The balancing step of the clock tree takes out a buffer that it leaves
  driving nothing, and feeds a gate higher only through a buffer.

The table gives the layout's figures of run 32, before the repairs. Run 33's
figures of both levels, beside these, are in *runs/repairs.rst*.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, run 32
     - 1.2 GHz, run 32
   * - Setup, func, SS / TT / FF
     - +30.6 / +173.8 / +252.1 ps
     - +37.7 / +172.0 / +226.9 ps
   * - Hold, func, SS / TT / FF
     - +15.9 / +12.6 / +7.9 ps
     - +14.4 / +12.8 / +8.0 ps
   * - Hold, shift, SS / TT / FF
     - +15.9 / +11.9 / +7.9 ps
     - +14.4 / +13.9 / +8.0 ps
   * - Mean clock arrival, skew at SS / TT / FF
     - 354.6, 34.2 / 261.2, 25.0 / 208.7, 22.1 ps
     - 362.1, 37.5 / 265.1, 25.0 / 210.6, 22.7 ps
   * - Clock slew at TT, port registers from the mean
     - 49.8 ps, 15.4 ps
     - 43.0 ps, 20.3 ps
   * - Static drop, VDD / VSS
     - 0.55% / 0.57%
     - 0.74% / 0.65%
   * - Cells synthesized, placed, utilisation, SLVT share
     - 68,737, 78,370, 58.4%, 6.28%
     - 70,463, 82,611, 60.2%, 21.38%
   * - Hold cells: scan links, SRAM pins, data paths
     - 791, 182, 2,804 (3,777)
     - 870, 145, 2,856 (3,871)
   * - Spares, spare branch when opened
     - 783, 0.134 mW
     - 783, 0.157 mW
   * - Load, data sets 1 / 2 / 3 / 4 / 5 / 6
     - 17.735 / 18.323 / 18.631 / 18.727 / 17.735 / 18.758 mW
     - 22.873 / 23.624 / 24.048 / 24.147 / 22.873 / 24.197 mW
   * - Idle, data sets 1 to 6
     - 7.4 / 7.2 / 7.0 / 7.0 / 7.4 / 7.0%
     - 9.1 / 8.8 / 8.7 / 8.6 / 9.1 / 8.6%
   * - prach16, data sets 1 to 6
     - 33.8 / 33.1 / 32.7 / 36.7 / 36.6 / 38.0%
     - 34.9 / 34.0 / 33.5 / 37.7 / 37.8 / 39.0 (over the aim)%
   * - Strided prach16, data sets 1 to 6
     - 31.5 / 31.7 / 31.7 / 36.6 / 40.3 (over the bar) / 35.7%
     - 33.0 / 32.9 / 33.1 / 37.8 / 41.6 (over the bar) / 37.1%
   * - Coverage, mutants
     - 100% / 99.7%, 26 of 30, 19 of 20
     - 100% / 99.7%, 26 of 30, 19 of 20

Release 1.6 leaves these items open:

- Its release run.
- Data set 5's strided prach16 is over the bar of 40% at both levels, so
  neither is signed off for that PRACH stride.
- No stage exists for the transaction comparison to judge; mutants survive at
  the bar; SRAM timing is typical-only; 62 of 308 DRC windows; no antenna
  rules and no ATPG.

Release 1.5
-----------

Release 1.5 is commit ``83e10ab``. It adds the 1.2 GHz speed grade
``sculptor_bse_1200`` beside the
1.0 GHz level ``sculptor_bse``. Both build from release 1.4's RTL, function,
pins and outline; the 1.2 GHz level has its own design file, constraints,
sign-off configuration, views and layout settings. Its record is
*runs/release_1.5.rst*. The 1.2 GHz level's recorded pass is run 30 on
``4db8888``, with its power and drop recorded on ``5b44a82``; the 1.0 GHz level
keeps run 28's record. The release run, run 31, signs off both levels in turn
(*runs/signoff.rst*).

- Release 1.4's layout timed at 833 ps fails 1,996 endpoints by up to 140 ps,
  in eight classes that the plan's rule gives to a pipeline stage. Synthesized
  for 833 ps, the same RTL meets every class with 1.4's flow but for eight
  lane-scaling endpoints at most 12 ps short, so no stage is added and the
  latency in cycles is 1.4's.
- The 1.2 GHz layout repairs setup to 40 ps, prices 1% of the period at 20% of
  area, keeps 25 ps of setup slack in hold repair and orders each scan chain by
  clock branch (4,121 hold cells, 850 of them on scan links, against 10,411 and
  7,471 in 1.4). Fences for the bank engines and the lanes were tried and
  dropped.
- ``make transactions`` compares the 1.2 GHz setting with release 1.4's RTL as
  transactions, in CI.
- The ECO stage and the clock report find the spare gates with one query
  (39 of 39), the clock map names its layout relative to the checkout, and
  ``make hold-cells`` counts hold cells by class.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, run 28
     - 1.2 GHz, run 30
   * - Setup, func, SS / TT / FF
     - +26.5 / +214.7 / +282.1 ps
     - +29.4 / +139.3 / +200.9 ps
   * - Hold, func, SS / TT / FF
     - +17.5 / +13.7 / +7.4 ps
     - +18.9 / +14.4 / +6.9 ps
   * - Hold, shift, SS / TT / FF
     - +17.5 / +13.7 / +7.4 ps
     - +12.2 / +11.8 / +6.9 ps
   * - Mean clock arrival, skew at SS / TT / FF
     - 362.0, 42.4 / 265.4, 33.3 / 210.9, 30.3 ps
     - 351.9, 70.0 / 257.5, 53.4 / 204.3, 43.2 ps
   * - Clock slew at TT, port registers from the mean
     - 47.1 ps, 14.5 ps
     - 44.6 ps, 18.6 ps
   * - Static drop, VDD / VSS
     - 0.59% / 0.56%
     - 0.72% / 0.63%
   * - Cells synthesized, placed, utilisation, SLVT share
     - 68,737, 85,087, 60.2%, 6.21%
     - 70,463, 82,658, 60.0%, 14.57%
   * - Hold cells: scan links, SRAM pins, data paths
     - 7,471, 170, 2,770 (10,411)
     - 850, 95, 3,176 (4,121)
   * - Spares, spare branch when opened
     - 783, 0.134 mW
     - 783, 0.151 mW
   * - Load, data sets 1 / 5 / 6
     - 18.16 / 18.16 / 19.19 mW
     - 22.45 / 22.45 / 23.76 mW
   * - Idle, prach16, strided prach16, data set 1
     - 7.5%, 33.8%, 31.6%
     - 7.4%, 33.6%, 31.6%
   * - Idle, prach16, strided prach16, data set 5
     - 7.5%, 36.6%, 40.3% (over the bar)
     - 7.4%, 36.5%, 40.2% (over the bar)
   * - Idle, prach16, strided prach16, data set 6
     - 7.1%, 38.0%, 35.7%
     - 7.0%, 37.8%, 35.9%
   * - Coverage, mutants
     - 100% / 99.7%, 26 of 30, 19 of 20
     - 100% / 99.7%, 26 of 30, 19 of 20

The 1.2 GHz power ratios are those of trial T3, the layout of run 30, on
sign-off's extraction; run 30's own power runs ran at the wrong period and
are void (*runs/signoff.rst*). Run 31 gave the same figures at both levels,
and data sets 2 to 4 at 1.2 GHz of 23.188 / 23.616 / 23.712 mW, idle 7.1 /
7.0 / 7.0%, prach16 32.8 / 32.2 / 36.5% and strided prach16 31.5 / 31.8 /
36.5%.

Release 1.5 leaves these items open:

- Data set 5's strided prach16 is over the bar of 40% at both levels, so
  neither is signed off for that PRACH stride.
- The 1.2 GHz skew of 70 ps at SS comes from one spread branch, and its hold at
  FF is +6.9 ps; no stage exists for the transaction comparison to judge;
  mutants survive at the bar; SRAM timing is typical-only; 62 of 308 DRC
  windows; no antenna rules and no ATPG.

Release 1.4
-----------

Release 1.4 is commit ``d6e913f``. It is
an all-layer revision with release 1.3's function and ID. Its record is
*runs/release_1.4.rst*. Its recorded pass is run 28 on ``fcc57a2``, and its
release run is run 29.

- The clock distribution is designed from the placed design: a trunk from the
  ``clk`` pin to a tap at the centre of each unit's registers, each clock gate
  fixed among its own registers, the builder buffering on from the taps
  without balancing delay above the gates, and every branch delayed below its
  gate to a common time (*runs/clock_tree.rst*). The free-running part holds 98
  buffers in place of 222 and reaches 76 ungated registers in place of 197.
- 121 registers moved behind clock gates in the RTL (freeze ``7ae0eeb``), with
  no value that is read changed. ``make lockstep`` compares the RTL with
  release 1.3's at every output in every cycle, in CI.
- The ECO stage repairs hold below 10 ps, because sign-off read the SRAM data
  pins 2.9 ps worse than the stage did.
- The views in ``views/`` are rebuilt from the new layout.

In run 28, from a clean clone with an empty HOME and ``--record``, the sign-off
command gave SIGNOFF PASS (29 checks). The project's own checks passed but one, which stands open
in ``signoff/pending`` (data set 5's stride). The release run, run 29, is
described in ``runs/signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
   * - Setup, func, SS / TT / FF
     - +26.5 / +214.7 / +282.1 ps (shift +869.1 ps at SS)
   * - Hold, both modes, SS / TT / FF
     - +17.5 / +13.7 / +7.4 ps
   * - Mean clock arrival, skew at SS / TT / FF
     - 362.0, 42.4 / 265.4, 33.3 / 210.9, 30.3 ps
   * - Static drop
     - 0.59% (4.13 mV) on VDD, 0.56% (3.91 mV) on VSS
   * - Cells synthesized, in the final layout, utilisation, SLVT share
     - 68,737, 85,087 (783 spares), 60.2%, 6.21%
   * - Load, data sets 1 to 6
     - 18.16 / 18.75 / 19.06 / 19.17 / 18.16 / 19.19 mW
   * - Idle, data sets 1 to 6
     - 7.5 / 7.3 / 7.2 / 7.1 / 7.5 / 7.1%
   * - prach16, data sets 1 to 6
     - 33.8 / 33.1 / 32.7 / 36.7 / 36.6 / 38.0% (over the aim); over 1.3's load 34.5 / 33.8 / 33.4 / 37.5 / 37.4 / 38.8%
   * - Strided prach16, data sets 1 to 6
     - 31.6 / 31.8 / 31.7 / 36.6 / 40.3 (over the bar) / 35.7%; over 1.3's load 32.3 / 32.5 / 32.4 / 37.4 / 41.2 / 36.5%
   * - Coverage, mutants
     - 100% / 99.7%, 26 of 30 and 19 of 20 in control

Release 1.4 left these items open:

- Data set 5's strided prach16 reads 40.3% of its load (7.314 of 18.159 mW) and 41.2% of release 1.3's load, a miss of the requirements' bar of 40%. Its 16 beams all have two odd phases and fall into three of the six lanes, and on the ordered grid each lane's next beam turns one stream by half a circle, so the stage registers flip most of their bits on every step. The designed clock took 0.14 mW of free-running tree and 0.16 mW of ungated registers out of every workload, but the delay cells below the gates and the hold cells gave 0.2 mW of it back in this run; 1.3's record shows that cutting beam-step work raises the ratio.
- The load is over release 1.3's by more than the 0.2 mW allowed on every
  data set (+0.40 / +0.40 / +0.41 / +0.41 / +0.40 / +0.40 mW).
- The designed tree lowers the worst figure by less than the tree's spread
  between builds; mutants 4, 8, 20, 26 and 95 survive at the bar; SRAM timing
  is typical-only; 62 of 308 DRC windows; no antenna rules and no ATPG.

Release 1.3
-----------

Release 1.3 is commit ``deaa0f3``. It is the next all-layer revision, which
starts from the function of release 1.2's ECO as a new base in which every mask
may change. Its record is *runs/release_1.3.rst*. Its recorded pass is run 26
on ``22f26b8``, and its release run is run 27 on ``deaa0f3``.

- The ECO is in the RTL. ``eco/steer_hold.patch`` was applied to the RTL, the
  model, the case generator, the cases and the bench, which is the locked
  bench. ID reads 0x5342_0206 at six lanes, as on 1.2's ECO, because the
  function that software sees is the same. The two layouts differ in their GDS
  and views, not in a register (*Sculptor-BSE integration notes*, section
  Revisions). ``make signoff`` builds and judges release 1.3 only.
- Data sets 5 and 6 of the case generator enable the worst PRACH beams of a
  grid codebook, and ``make signoff`` measures data sets 1 to 6. The baseline,
  the fold-in's first layout (run 25), read 43.2% for data set 5's stride and
  40.0% for data set 6's prach16.
- The 783 spare cells stand in 43 clusters, the set of 1.2 and a root cluster
  whose gate clocks every cluster gate, so that the free-running tree reaches
  one spare gate. A later ECO opens it only with its new register's enable
  (*runs/spares.rst*).
- A lane with no beam enabled in a frame keeps its RE copy, and the
  derotation's multipliers read a copy of the RE that loads with the rotation.
  Idle fell to 9.4% of the load, and data sets 1 to 4 meet the aim in both
  PRACH runs.
- The ECO stage repairs the slew at the clock gates' test pins, which the
  baseline missed at sign-off.
- The views in ``views/`` are rebuilt from the new layout.

In run 26, from a clean clone with an empty HOME and ``--record``, the sign-off
command gave SIGNOFF PASS. The project's own checks passed but one, which
stands open in ``signoff/pending`` (data sets 5 and 6's PRACH ratios). On
``deaa0f3``, ``make signoff`` with ``signoff run --release`` (run 27) gave
SIGNOFF PASS (30 checks), the lock and record checks among them, with the
figures of run 26 and the same item open, and CI passed (12 of 12).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
   * - Setup, func, SS / TT / FF
     - +42.4 / +224.2 / +305.6 ps (shift +878.7 ps at SS)
   * - Hold, both modes, SS / TT / FF
     - +10.4 / +8.2 / +6.5 ps
   * - Static drop
     - 0.67% (4.7 mV) on VDD, 0.55% (3.9 mV) on VSS
   * - Cells synthesized, placed, SLVT share
     - 68,786, 79,766 (783 spares), 5.46%
   * - Load, data sets 1 to 6
     - 17.76 / 18.35 / 18.65 / 18.76 / 17.76 / 18.79 mW
   * - Idle, data sets 1 to 6
     - 9.4 / 9.1 / 9.0 / 8.9 / 9.4 / 8.9%
   * - prach16, data sets 1 to 6
     - 35.0 / 34.2 / 33.8 / 37.9 / 37.8 / **39.1%**
   * - Strided prach16, data sets 1 to 6
     - 33.0 / 32.8 / 33.3 / 37.7 / **41.4%** / 37.3%
   * - Coverage, mutants
     - 100% / 99.7%, 27 of 30 and 19 of 20 in control

Release 1.3 left these items open:

- Data set 5's strided prach16 reads 41.4% of the load, over the requirements'
  bar of 40%. The block is not signed off for PRACH occasions that enable an
  all-odd stride of the ordered grid codebook (beams 1, 5, ..., 61). The same
  stride read 43.2% on the fold-in's first layout, whose RTL differs from
  release 1.2's base only by STEER_HOLD, so it is a known limit of releases
  1.0 to 1.2 as well.
- Data set 6's prach16 reads 39.1%, under the bar and over the aim of 38.5%.
- The clock tree moved by up to 0.78 mW between the builds of 1.3 (3.58 to
  4.36 mW in the load), about 2.5 points of a PRACH ratio near 40%.
- Hold at FF is +6.5 ps, on a scan chain link between two output slot flops of
  lane 5. Every figure on an SRAM path is an estimate, because the SRAM's
  timing view is typical-only and derated by 10%.
- Four mutants survive (*runs/mutant_survivors.rst*).
- The bench runs took 45 s in run 26, against the 40 s that sign-off asks for.
- The deck checks 62 of the die's 308 windows of 10 µm, antennas are not
  judged, and there are no ATPG patterns.

Release 1.2
-----------

Release 1.2 has two parts. The base is commit ``18e5972``, recorded by run 23.
It holds the RTL and bench of 1.1, with cases that catch mutant 30, a case
folder option and power data set 4, and the layout rebuilt with 780 spare cells
(*runs/spares.rst*). The ECO on that base is ``eco/steer_hold.patch`` and
``eco/steer_hold.tcl``, with its own sign-off configuration
``signoff/sculptor_bse_eco.toml``, views in ``views/eco/`` and build folder
``build/eco/`` (*runs/eco.rst*). The ECO's patch, script, configuration and
views are in ``2695f8d``, not in the current tree. The release commit is
``2695f8d``, on which run 24, the release run, passed.

- Spare cells stand in 42 clusters over the core, the register file, selector
  and control unit, and the SRAM channel mouths. They are 1.1% of the cells and
  99.7 µm², with inputs tied low and outputs open. Each cluster's scan flops
  shift on the chains through a spare clock gate that never opens in
  functional mode.
- The ECO adds CTRL.STEER_HOLD and ID revision 0x02 on ten spare cells. No cell
  is added, removed, resized or moved, and only the 24 touched nets are routed
  while every other wire stays in place, so the base's timing is kept to the
  tenth of a ps.
- The bench gains cases for the surviving mutants (mutant 30 is caught now)
  and, in the ECO's copy, a run for STEER_HOLD and the revision. The steering
  latency is measured on occasions that steer.
- Data set 4 measures PRACH with odd phases. It is open at 38.8% and 39.3% on
  the base, under the bar of 40%.
- Power on data sets 1 to 3 is within the aims on both. The load rose by
  0.27 mW from 1.1 on each data set, mostly in the free-running tree, which
  carries the spare gates.

In run 24 the sign-off command gave SIGNOFF PASS on the base (30 checks) and
on the ECO (31 checks), the record check among them, with the figures of run 23.
Where the ECO's figure equals the base's, one figure stands for both below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23, base
     - Run 23, ECO
   * - Setup, func, SS / TT / FF
     - +40.3 / +221.7 / +298.5 ps (shift +869.7 ps at SS)
     - +40.3 / +221.7 / +296.5 ps
   * - Hold, both modes, SS / TT / FF
     - +14.6 / +10.8 / +5.5 ps
     - the same
   * - Static drop on VDD
     - 0.51% (3.6 mV)
     - the same
   * - Cells synthesized, placed, SLVT share
     - 68,562, 80,153 (780 spares), 5.29%
     - 68,561 synthesized, no placed cell changed, 24 nets rerouted
   * - Load, data sets 1 to 4
     - 18.238 / 18.825 / 19.129 / 19.229 mW
     - the same within 0.001 mW
   * - Idle, data sets 1 to 3
     - 10.7 / 10.3 / 10.2%
     - the same
   * - prach16, data sets 1 to 4
     - 36.1 / 35.2 / 34.8 / **38.8%**
     - the same
   * - Strided prach16, data sets 1 to 4
     - 35.0 / 34.6 / 35.0 / **39.3%**
     - the same
   * - Coverage, mutants
     - 100% / 99.7%, 27 of 30 and 19 of 20 in control
     - the same

Known limits of release 1.2 were data set 4's PRACH ratios (38.8% and 39.3%,
over the aim), the project's own equivalence check of the ECO, which gave no
answer while sign-off's equiv and rtl checks proved it, and the spare gates on
the free-running tree (idle 10.7%). Data set 5's stride, measured first on
1.3's baseline, reads over 40% on the same RTL.

Release 1.1
-----------

Release 1.1 is commit ``fb25060``. It recovers standard-cell power at its
causes and keeps every other figure of 1.0 signed off. Its record is
*runs/recovery.rst*, its recorded pass is run 20 on ``8b3ba1c``, and its
release run is run 21. It holds the same kinds of file as release 1.0, with the
RTL at freeze ``e12b9d1`` and the views of the new layout.

- Each lane clocks its multiples of five only for a step with an odd phase,
  and feeds zero into the rotation and scaling adders of an even-phase stream.
  PRACH's coarse beams have no odd phase, so the scaling no longer works on
  them (prach16 from 39.7% to 36.3% on a trial layout).
- Each lane's stage flags sit behind a gate that opens only while a step is in
  flight (idle from 10.7% to 9.8%).
- The tree builder's skew bound is 57 ps, as the builder asks
  (``tools/layout_options.tcl``), which took the free-running tree of the new
  netlist from 1.73 to 1.06 mW.
- The ECO repairs setup below 25 ps at SS, so that sign-off keeps the 20 ps of
  the specification.
- The power step of ``make signoff`` measures three data sets of the case
  generator, and judges idle at 15% and both PRACH runs at 38.5% on each.
- The views in ``views/`` are rebuilt from the new layout.

In run 21 the sign-off command gave SIGNOFF PASS with 30 checks passed and
nothing open, the record check among them, and every check of the project's own
passed with the figures of run 20. CI passed on the same commit (12 of 12).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
   * - Setup, func, SS
     - +29.3 ps (shift +871.7 ps)
   * - Hold, both modes, SS / TT / FF
     - +15.8 / +10.9 / +5.6 ps
   * - Static drop
     - 0.55% (3.8 mV) on VDD, 0.49% (3.5 mV) on VSS
   * - Cells synthesized, placed, SLVT share
     - 68,562, 79,418, 3.75%
   * - Load, data sets 1 to 3
     - 17.967 / 18.554 / 18.860 mW
   * - Idle, prach16, strided prach16, data sets 1 to 3
     - 9.2 / 8.9 / 8.8%, 35.0 / 34.2 / 33.8%, 33.9 / 33.6 / 33.9%
   * - Coverage, mutants
     - 100% / 99.7%, 26 of 30 and 19 of 20 in control

Compared with 1.0, the clock skew is 44 ps against 30 ps at SS, within the port
budgets, and hold at FF is the same +5.6 ps. Release 1.1 left these items open:

- Hold at FF is +5.6 ps into an SRAM data pin, on the SRAM's typical-only view
  derated by 10%, so every figure on an SRAM path is an estimate.
- The tree builder's free-running part took 160 to 385 buffers (1.06 to
  1.73 mW, about 1.3 points of prach16) over five builds of the recovery.
- The power data sets hold coarse PRACH beams at multiples of 90 degrees. A
  PRACH codebook with odd phases clocks the multiples of five again and was not
  measured.
- Five mutants survive the locked bench (*runs/mutant_survivors.rst*).
- The deck checks 62 of the die's 308 windows of 10 µm, antennas are not
  judged, and there are no ATPG patterns.

Release 1.0
-----------

Release 1.0 is commit ``7b4e555`` and hands the signed-off block to chip
integration. Its figures were recorded by run 18 on ``60c57d9``, and its
release run is run 19. It holds:

- the RTL in ``rtl/`` (freeze ``eccd6b6``) and the ``func`` and ``shift``
  constraints in ``constraints/``
- the LEF and the Liberty views at SS, TT and FF in ``views/``, which sign-off
  holds equal to the ones rebuilt from the layout, while ``make views`` and
  ``make signoff`` write the GDS, routed netlist, SPEF, SDC per mode and the
  power activity
- the specification, interface, integration notes and design review in
  ``doc/``
- the flow and checks that rebuild and sign off the layout (``make
  signoff``), and the run records in ``runs/``

In run 19 the sign-off command gave SIGNOFF PASS with 30 checks passed and
nothing open, and every check of the project's own passed with the figures of
run 18. CI passed on the same commit (12 of 12).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
   * - Setup, func, SS
     - +32.7 ps
   * - Hold, both modes, SS / TT / FF
     - +12.8 / +11.3 / +5.6 ps
   * - Static drop
     - 0.70% (4.9 mV) on VDD, 3.5 mV on VSS
   * - Cells synthesized, placed, SLVT share
     - 67,931, 78,230, 5.57%
   * - Load, idle, prach16, strided prach16
     - 18.833 mW, 11.2%, 39.7%, 37.8% (``runs/power_seeds.csv``)
   * - Coverage, mutants
     - 100% / 99.7%, 27 of 30 and 20 of 20 in control

Known limits of the release:

- The SRAM's timing view is typical-only, derated by 10% at every corner, so
  setup and hold on SRAM paths are estimates. The SRAM has no power data, so
  the static drop takes each SRAM at 2 mW, and the power figures leave the
  SRAMs out.
- Antennas are not judged, because the kit has no antenna rules.
- The deck checks 62 of the die's 308 windows of 10 µm.
- There are no ATPG patterns. The scan check shifts every chain and checks
  every flop, but no capture.
- prach16 is 39.7% of the load against a bar of 40%, above the closure's aim of
  38.5%, and hold at FF is +5.6 ps.

RTL freezes
-----------

.. list-table::
   :header-rows: 1

   * - Freeze
     - Release
     - Reason
   * - ``fa507e2``
     - before 1.0
     - the first power changes
   * - ``eccd6b6``
     - 1.0
     - the SRAM clock gates and the overrun count fix (design review I7 and I9)
   * - ``e12b9d1``
     - 1.1, and 1.2's base
     - the lane power changes (design review I10 and I13)
   * - ``574b51f``
     - trials of 1.3
     - the fold-in of 1.3, because the RTL gained STEER_HOLD and the revision
       0x02 of release 1.2's ECO
   * - ``8cbdf3b``
     - trials of 1.3
     - the lanes' held RE copy
   * - ``8dc9e33``
     - 1.3
     - the derotation's copy of the RE (*runs/release_1.3.rst*)

The power changes alter internal register values only where nothing reads
them: the multiples of five of an even-phase step, the stage flags of an empty
pipeline, and the RE copy of a lane with no beam enabled. The ports, the
register map, the RE interval and every output stay as the locked bench checks.

Signing off an older release
----------------------------

Each release was signed off against the lock of its time. The lock of 1.3
holds the bench of 1.2's ECO, so an older release fails its lock check against
it, because its bench files differ and releases 1.0 to 1.2's base read ID
0x5342_0106.

To sign off an older release, clone its commit where the lock that the
sign-off command reads beside the clone (``signoff lock`` names it) holds only
the limits file (``signoff/sculptor_bse.limits.toml``, with no ``tb/``), and
run ``make signoff`` there. Add ``SIGNOFF_OPTIONS=--release`` to repeat its
release run. Run the pass alone on the machine, because a first start of run
24 ran out of memory with CI beside it (*runs/signoff.rst*).

Release 1.2's base and its ECO both build from ``2695f8d``. ``make final``
builds the base and ``make eco-build`` the ECO on the base's routed database,
and ``make signoff`` builds and judges both, as run 24 did.
