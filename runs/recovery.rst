Power recovery for release 1.1
==============================

Release 1.0 (``7b4e555``, run 19) met the PRACH bar of 40% by 0.3 points, and
the clock tree builder's result moved by more than that from one netlist to the
next. This record covers the work that took prach16 and strided prach16 under
the aim of 38.5% on three data sets, and the layout that release 1.1 signs off
(run 20). Power is standard-cell power at TT, without the forward pipe and the
SRAMs, as in the specification (section Power).

Data sets
---------

``model/make_cases.py --data-seed N`` writes the four power cases of data set
N. Data set 1 is the committed cases, which the bench runs. Data sets 2 and 3
draw new RE values (noise, and the strong, weak and background beams with their
amplitudes and phases), a new order of the codebook entries (the 64 grid
entries for the load, the 16 coarse entries at multiples of 90 degrees for the
PRACH cases), new enables (prach16 takes 16 contiguous beams from beam 40 and
from beam 30, strided prach16 every fourth beam from beam 1 and from beam 2),
and new timing (first strobe, OCC_DELAY, and the gaps between the load's
occasions). They hold the shape of each workload: four SRS occasions of 120 REs
back to back for the load, four PRACH symbols of 139 REs with 16 beams enabled,
one RE every 11 cycles, the window lengths and thresholds. ``make
power-data-sets`` measures each data set on the released bench and the routed
netlist with sign-off's TT extraction.

On the layout of release 1.0 (netlist and extraction of run 19), data set 1
reproduces run 19 exactly and is the worst for prach16, because its load is the
lowest (``power_data_sets_1.0.csv``).

.. list-table::
   :header-rows: 1

   * - Data set
     - Load (mW)
     - Idle (mW)
     - prach16 (mW)
     - Strided (mW)
     - Idle
     - prach16
     - Strided
   * - 1
     - 18.833
     - 2.105
     - 7.482
     - 7.115
     - 11.2%
     - 39.7%
     - 37.8%
   * - 2
     - 19.533
     - 2.105
     - 7.493
     - 7.364
     - 10.8%
     - 38.4%
     - 37.7%
   * - 3
     - 19.886
     - 2.105
     - 7.551
     - 7.607
     - 10.6%
     - 38.0%
     - 38.3%

Causes on release 1.0
---------------------

The breakdown of run 19 on data set 1 puts most of prach16 in the lanes, and
gives the fixed part that every workload pays. ``power_causes_1.0.csv`` holds it
for each data set, and ``power_causes_1.1.csv`` the same for run 20.

.. list-table::
   :header-rows: 1

   * - Cause (mW)
     - Load
     - Idle
     - prach16
     - What limits it
   * - Lane registers behind gates
     - 8.03
     - 0.01
     - 2.50
     - every enabled beam-step loads its stages
   * - Lane logic
     - 4.23
     - 0.05
     - 1.35
     - rotation, 181 scaling, stream sum, accumulation, squarer
   * - Gated clock branches
     - 2.87
     - 0
     - 0.80
     - open while their stage works
   * - Free-running clock tree
     - 1.29
     - 1.29
     - 1.29
     - 166 gates and 333 flops, every cycle
   * - Repair and hold buffers
     - 0.74
     - 0.01
     - 0.21
     - follow the data they buffer
   * - Lane registers, ungated
     - 0.29
     - 0.29
     - 0.30
     - stage flags, step count and frame flags, every cycle
   * - Derotation (registers and logic)
     - 0.47
     - 0.06
     - 0.47
     - works on every RE, whatever the enables
   * - Banks (registers and logic)
     - 0.42
     - 0.05
     - 0.15
     - one update per enabled beam and block
   * - Clock gate cells
     - 0.20
     - 0.07
     - 0.12
     - one per branch
   * - Leakage
     - 0.14
     - 0.17
     - 0.14
     - 4,357 SLVT cells leak 0.035 mW of it
   * - Control, selector, SRAM clock branch, ports
     - 0.15
     - 0.07
     - 0.14
     - small

The free-running tree spent 0.46 mW on the 78 lane gates, 0.32 mW on the 60
bank gates, 0.19 mW on 205 ungated lane flops, 0.07 mW on the derotation's
gates and 0.05 mW on the SRAM clock branch. The broadcast from the derotation
to the lanes (its registers, wires and buffers) took 0.07 mW in the load and in
prach16, since it changes once per RE and holds between REs.

In prach16 the lanes' gated stages took 32% of their power in the load, where
16 of 64 beams would give 25%. The bench's activity was read stage by stage in
lane 0 and lane 4 (RTL, data set 1). An enabled step toggled 0.45 to 0.47 of a
stage's bits in prach16 against 0.31 to 0.32 in the load, and the first step
after a gap toggled 0.45 to 0.50 in both. Four causes were examined.

- The order of the beams within a lane's share. Beam b sits in lane b mod 6,
  so each lane takes 2 or 3 of prach16's beams, one after the other. About as
  many streams change phase from one step to the next as in the load (2.5 a
  step against 2.75), and no order of a lane's beams lowers that. The size of
  the change differs: the coarse phases move by 90 or 180 degrees, which swaps
  or negates a stream's value and flips its sign bits, where the load's grid
  keeps stream 0 still and moves the others by 45 or 90 degrees.
- What a stage holds between steps. Every stage behind a gate holds its last
  step from one RE to the next, so a disabled step costs nothing. The first
  step of an RE then meets the last step of the RE before, which is 1 step in
  3 in prach16 and 1 in 11 in the load.
- The 181/256 scaling worked on every step. Each step formed and stored 5x of
  each rotated value (144 flops a lane) and ran the rotation's sum and
  difference, although the coarse PRACH beams have no odd phase. This took
  0.63 mW of prach16, and the rotation adders a further part of its logic.
- Phases that change where the sum could keep them. A common quarter turn of
  a beam's four phases leaves its energy exactly as it is, but over the lanes'
  beam pairs the best quarter turn changes as many streams as none (2.5 a
  step), so it gains nothing.

Changes built
-------------

Each change was judged on a layout of its own, timed and extracted by the flow,
with the power of data set 1.

1. Multiples of five only where a phase is odd (``e12b9d1``). The lane clocks
   its 5x registers through a gate of its own that opens for a valid step with
   an odd phase on any stream, and the 181 product takes zero in place of the
   stream's own value for an even phase. Trial 1: prach16 from 39.7% to 36.3%
   (release 1.0 read 39.7% on the flow's extraction too, closure trial i).
2. Stage flags behind a gate (``e12b9d1``). The lane's 37 stage flags are
   needed only while a step is picked or in flight. They now sit behind a gate
   that opens then, which leaves 69 ungated lane flops of 205. Trial 2: idle
   from 10.7% to 9.8%. In prach16 the pipeline is busy 8 of 11 cycles, so its
   flags cost about what they did.
3. Zero into the adders of an even phase (``e12b9d1``). The rotation's sum
   and difference and the 5x adder take zero as their second operand for an
   even-phase stream. Trial 4: the lanes took 0.23 mW less in prach16 and
   0.08 mW less in the load than in trial 2.
4. Tree bound of 57 ps (``bd20ad6``). At 30 ps the tree builder reported its
   reserve of 48 ps for skew on purpose as using up the bound, and named
   57 ps. Trial 4 drew a tree with 385 free-running buffers and 1.73 mW; at
   57 ps the same placement gave 191 buffers and 1.06 mW (trial 5).
5. ECO setup margin of 25 ps (``9b9e7b5``). The new tree left the SRAM write
   paths at +22.1 ps in the ECO's timing. The ECO now sizes the cells of every
   path under 25 ps, which gave +26.7 ps with hold unchanged (trial 8, which
   ``make final`` reproduces bit for bit).

Trials
------

Figures of data set 1 on the flow's own extraction after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Tree bound
     - Free-running buffers / mW
     - Load (mW)
     - Idle
     - prach16
     - Strided
     - Setup SS / hold FF (ps)
   * - 1
     - change 1
     - 30 ps
     - 160 / 1.18
     - 18.481
     - 10.7%
     - 36.3%
     - 35.0%
     - +5.4 / +7.1
   * - 2
     - changes 1 and 2
     - 30 ps
     - 162 / 1.15
     - 18.443
     - 9.8%
     - 36.5%
     - 34.6%
     - +28.2 / +7.9
   * - 4
     - changes 1 to 3
     - 30 ps
     - 385 / 1.73
     - 19.182
     - 12.3%
     - 37.2%
     - 36.1%
     - +21.9 / +7.5
   * - 5
     - changes 1 to 3
     - 57 ps
     - 191 / 1.06
     - 18.154
     - 9.2%
     - 35.0%
     - 33.9%
     - +22.1 / +7.4
   * - 7
     - changes 1 and 2
     - 57 ps
     - 356 / not split
     - 18.518
     - 10.6%
     - 37.1%
     - not run
     - +32.7 / +7.9

Trial 1's setup of +5.4 ps came from its tree, which clocked the SRAMs 6 to
10 ps after the mean register arrival and put two hold cells on an SRAM write
path. The same tree bound on other netlists gave +21.9 to +28.2 ps.

Tried and dropped
~~~~~~~~~~~~~~~~~

- A buffer reach of 120 µm in place of 60 µm (trial 3, on trial 2's
  placement). The tree took 1,157 buffers against 1,112, and its skew rose to
  42.8 ps at SS, so the reach stays at 60 µm.
- The tree bound of 57 ps without change 3 (trial 7) drew 356 free-running
  buffers where 30 ps had drawn 162. The free-running part of the tree moved
  between 160 and 385 buffers, and between 1.06 and 1.73 mW, over the five
  builds, with either bound. That spread, about 1.3 points of prach16, is why
  the margin below is kept at more than 2 points. Trial 6 built trial 4's tree
  again on 4 threads in place of 8 and gave the same 1,406 buffers, so the
  spread comes from the netlist and the bound, not from the run.

Not built
~~~~~~~~~

- One gate for all of a lane's stages, with each stage's enable kept as a hold
  in its data path. In prach16 each stage gate opens about 3 cycles in 11, and
  their OR 8 in 11, so every stage flop would be clocked more than twice as
  often to save 4 gates a lane on the free-running tree.
- Gates moved towards the clock root. On trial 2's placement the lanes' 248
  gates lie a median of 18.8 µm from the centre of the registers they clock,
  and the data gates up to 165 µm, next to their enable logic. Moving them would shorten the free-running tree at the
  cost of the gated trunks and the enable paths, and the tree builder's
  spread above would hide the gain in a trial.
- The remaining ungated flops: the step count (24) changes every cycle, and the
  frame, overrun and end flags (about 45) load at most once a frame. The bank,
  derotation, selector and control flops (122) were not examined one by one.
- The derotation. It takes 0.47 mW in the load and in prach16 alike, since it
  works on every RE whatever the enables, and 0.06 mW in idle. Whether its
  logic toggles in the ten cycles between two REs was not measured.
- Vt and sizing. Leakage is 0.14 mW at TT, of which the 4,357 SLVT cells leak
  0.035 mW. Swapping all of them to LVT would take at most 0.035 mW, 0.1 points
  of prach16, and the flow has no RVT libraries, so it was not done.

Result
------

Run 20 is ``make signoff`` with ``--record`` from a clean clone of ``8b3ba1c``,
and its power step measures data sets 1 to 3 on sign-off's TT extraction
(``power_data_sets_1.1.csv``).

Run 20 gave SIGNOFF PASS with 29 checks passed and nothing open, and every
check of the project's own passed (10 of 10), in 49 minutes. Its power step
measured the three data sets on sign-off's TT extraction. The load is lower
than release 1.0's on every data set, and the worst data set leaves prach16
3.5 points under the aim and 5.0 points under the bar, more than the tree
builder's spread of about 1.3 points.

.. list-table::
   :header-rows: 1

   * - Data set
     - Load (mW), 1.0 / 1.1
     - Idle, 1.0 / 1.1
     - prach16, 1.0 / 1.1
     - Strided, 1.0 / 1.1
   * - 1
     - 18.833 / 17.967
     - 11.2% / 9.2%
     - 39.7% / 35.0% (6.297 mW)
     - 37.8% / 33.9% (6.097 mW)
   * - 2
     - 19.533 / 18.554
     - 10.8% / 8.9%
     - 38.4% / 34.2% (6.348 mW)
     - 37.7% / 33.6% (6.238 mW)
   * - 3
     - 19.886 / 18.860
     - 10.6% / 8.8%
     - 38.0% / 33.8% (6.382 mW)
     - 38.3% / 33.9% (6.400 mW)

Idle is 1.654 mW on every data set. On data set 1 the causes moved as follows
(mW in the load, idle and prach16).

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.0
     - Release 1.1
   * - Lane registers behind gates
     - 8.03 / 0.01 / 2.50
     - 7.82 / 0.01 / 2.15
   * - Lane logic
     - 4.23 / 0.05 / 1.35
     - 4.22 / 0.05 / 1.06
   * - Gated clock branches
     - 2.87 / 0 / 0.80
     - 2.71 / 0 / 0.71
   * - Free-running clock tree
     - 1.29 in each
     - 1.05 in each
   * - Lane registers, ungated
     - 0.29 / 0.29 / 0.30
     - 0.11 in each
   * - Repair buffers
     - 0.63 / 0.01 / 0.17
     - 0.55 / 0 / 0.15
   * - Leakage
     - 0.14 / 0.17 / 0.14
     - 0.12 / 0.15 / 0.13

Other figures of the layout, from sign-off and ``make clock-report``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 18)
     - Release 1.1 (run 20)
   * - Setup at SS, func / shift (ps)
     - +32.7 / +863.5
     - +29.3 / +871.7
   * - Hold at SS / TT / FF, func and shift alike (ps)
     - +12.8 / +11.3 / +5.6
     - +15.8 / +10.9 / +5.6
   * - Cells synthesized / placed
     - 67,931 / 78,230
     - 68,562 / 79,418
   * - Cell area, utilisation
     - 13,265 µm², 58.0%
     - 13,369 µm², 58.3%
   * - Tree buffers, of them free-running
     - 1,218, 243
     - 1,242, 191
   * - Free-running sinks (gates, flops)
     - 174, 334
     - 186, 197
   * - Mean ``clk`` insertion at SS / TT / FF (ps)
     - 277.8 / 207.7 / 168.1
     - 274.5 / 202.3 / 161.0
   * - Clock skew, port registers from the mean (ps)
     - 30.3, 6.1
     - 44.2, 11.4
   * - SLVT share
     - 5.57%
     - 3.75%
   * - Static drop on VDD
     - 0.70%
     - 0.55%
   * - Coverage, mutants
     - 100% / 99.7%, 27 of 30, 20 of 20
     - 100% / 99.7%, 26 of 30, 19 of 20

The skew grew with the tree bound, and stays inside the port budgets. Hold at
FF is +5.55 ps into bank 1, set A's SRAM data pin, 0.55 ps over the margin, as
in release 1.0.

Unchecked
---------

- The data sets hold the shape of each workload. A PRACH codebook with odd
  phases (beams between the coarse grid points) would clock the multiples of
  five again and was not measured.
- Mutants 30 and 94 survive on the locked bench, which this release did not
  change (``mutant_survivors.rst``).
- The tree builder's spread was measured over five builds of two netlists. A
  later netlist can draw a larger free-running tree than any of them.
