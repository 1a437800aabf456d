Release 1.3
===========

Release 1.3 is the next all-layer revision of the block. It takes the
functional ECO of release 1.2 into the sources, measures PRACH power on the
worst beams of the load's own grid codebook, and cuts the fixed work that every
PRACH occasion pays. Power is standard-cell power at TT without the forward
pipe and the SRAMs, as in the specification (section Power). Trials were
measured on the flow's own extraction of each layout, the baseline and the
release on sign-off's.

Fold-in
-------

``eco/steer_hold.patch`` was applied to the RTL, the model, the case
generator, the cases and the bench of ``80447d6`` (``574b51f``). The bench is
then the locked one byte for byte, and the twelfth bench run ``steer_hold`` is
in ``design.json``. The function is that of 1.2's ECO: CTRL.STEER_HOLD, and ID
0x5342_0206 at six lanes. The ECO's own build rules, configuration, patch and
views went out of the build (``48a534c``, ``5664b99``), so ``make signoff``
judges one configuration; ``flow/eco_route.tcl`` stays as the routing step of a
later metal ECO. The RTL freeze moved to ``574b51f``, because the RTL gained the
ECO's function, and then to ``8cbdf3b`` and ``8dc9e33`` for the two power
changes below, which change no register value that is read.

Data sets 5 and 6
-----------------

``model/make_cases.py --data-seed N`` writes the four power cases of data set
N. Data sets 1 to 3 give the PRACH runs the coarse beams at multiples of 90
degrees and data set 4 16 beams of the load's drawn grid order (release 1.2).
In the grid codebook the four streams take the phases 0, h, v and h + v in
eighths of a turn, so a beam has no odd phase or two, and 48 of the 64 have
two. Release 1.3 adds two data sets of the worst beams (``b138bd2``,
``d04e259``):

- Data set 5 keeps data set 1's load, idle case and ordered grid. prach16
  enables beams 0 to 15, the first 16 contiguous beams with the most odd
  phases: 12 of the 16 have two, 24 odd phases in all. Strided prach16 enables
  beams 1, 5, ..., 61, all 16 with two, 32 odd phases.
- Data set 6 draws a codebook order in which beams 37 to 52 and beams 2, 6,
  ..., 62 all have two odd phases, with a load of its own drawn on that order.

Each case notes its enabled beams and odd-phase counts. The first scene drawn
for data set 5's prach16 made beam 0 the strongest where beam 7 was planned
(the two are grid neighbours, and beam 0 keeps 92% of beam 7's energy before
noise); the generator draws such a scene again and says so in the case
(design review L2).

Baseline (run 25)
-----------------

The baseline is the first layout of the fold-in, ``make final`` on
``5664b99``, measured with sign-off's extraction (``signoff run --only
parasitics,slack,electrical``) and ``make power-data-sets`` on data sets 1 to 6
(``runs/power_data_sets_baseline.csv`` and the tables beside it). Its layout
is that of 1.2 with the new RTL: the same flow, spares and tree bound.

.. list-table::
   :header-rows: 1

   * - Data set
     - Load (mW), 1.2 / baseline
     - Idle
     - prach16
     - Strided prach16
   * - 1
     - 18.238 / 18.314
     - 10.7% / 10.8% (1.983 mW)
     - 36.1% / 36.1% (6.618 mW)
     - 35.0% / 34.8% (6.366 mW)
   * - 2
     - 18.825 / 18.898
     - 10.3% / 10.5%
     - 35.2% / 35.3% (6.675 mW)
     - 34.6% / 34.8% (6.576 mW)
   * - 3
     - 19.129 / 19.202
     - 10.2% / 10.3%
     - 34.8% / 34.9% (6.703 mW)
     - 35.0% / 34.9% (6.698 mW)
   * - 4
     - 19.229 / 19.303
     - 10.1% / 10.3%
     - 38.8% / 38.9% (7.506 mW)
     - 39.3% / 39.5% (7.634 mW)
   * - 5
     - not measurable on 1.2 / 18.314
     - 10.8%
     - 38.8% (7.113 mW)
     - **43.2%** (7.904 mW)
   * - 6
     - not measurable on 1.2 / 19.337
     - 10.3%
     - **40.0%** (7.731 mW)
     - 38.7% (7.488 mW)

Data set 5's strided prach16 reads 43.2% of the load, a miss of the
requirements' bar of 40%, and data set 6's prach16 40.0% (39.98%). The RTL of
the fold-in differs from 1.2's base only by STEER_HOLD, so these are known
limits of releases 1.0 to 1.2 as well, which no data set of theirs measured.
Timing of the baseline: setup +37.2 ps at SS in ``func`` (+876.0 ps in
``shift``), hold +15.7 / +10.9 / +5.3 ps at SS / TT / FF in both modes. Its
electrical check failed on 17 test pins of clock gates over the slew limit
(design review L1), which the flow now repairs.

Causes on the baseline
~~~~~~~~~~~~~~~~~~~~~~

Power by clock branch, with the logic that feeds each branch
(``runs/power_branches_baseline.csv``), summed over the six lanes, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Load, DS 1
     - prach16, DS 1 / 5 / 6
     - Strided, DS 1 / 5 / 6
   * - Free-running: its tree, ungated flops and their logic
     - 1.713
     - 1.694 / 1.694 / 1.695
     - 1.695 / 1.694 / 1.695
   * - Lane rotation stage (quarter turn, odd-phase sum and difference)
     - 2.918
     - 0.814 / 0.806 / 0.987
     - 0.726 / 0.975 / 0.895
   * - Lane multiples of five (odd phases only)
     - 2.085
     - 0.015 / 0.545 / 0.739
     - 0.016 / 0.776 / 0.673
   * - Lane 181/256 scaling stage
     - 2.713
     - 0.711 / 0.738 / 0.832
     - 0.566 / 0.879 / 0.738
   * - Lane multiple stage (copy of the rotated values)
     - 2.182
     - 0.636 / 0.596 / 0.639
     - 0.529 / 0.661 / 0.578
   * - Lane four-stream sum
     - 1.142
     - 0.304 / 0.301 / 0.324
     - 0.288 / 0.331 / 0.300
   * - Lane beam accumulators
     - 1.960
     - 0.603 / 0.580 / 0.612
     - 0.679 / 0.716 / 0.694
   * - Lane phase select, stage flags
     - 0.701, 0.365
     - 0.200 / 0.208 / 0.232, 0.282 / 0.282 / 0.281
     - 0.224 / 0.233 / 0.257, 0.250 / 0.231 / 0.249
   * - Lane energy (squarer, product, partial) and output slots
     - 0.998, 0.136
     - 0.292 / 0.292 / 0.320, 0.052 / 0.054 / 0.053
     - 0.331 / 0.347 / 0.345, 0.053 / 0.052 / 0.053
   * - Lane RE copies
     - 0.204
     - 0.197 / 0.195 / 0.196
     - 0.195 / 0.196 / 0.197
   * - Derotation, and the broadcast register
     - 0.498, 0.030
     - 0.493 / 0.492 / 0.492, 0.029
     - 0.491 / 0.489 / 0.490, 0.029
   * - Accumulator banks
     - 0.512
     - 0.172 / 0.178 / 0.176
     - 0.172 / 0.169 / 0.172
   * - Selector, control
     - 0.022, 0.046
     - 0.015, 0.045
     - 0.015, 0.045

By cause (``runs/power_causes_baseline.csv``), the free-running tree took
1.340 mW in every workload. Shared out among its sinks by pin capacitance
(``runs/power_tree_sinks_baseline.csv``), 0.533 mW went to the 90 lane gates,
0.259 mW to the 60 bank gates, 0.166 mW to the 38 spare gates, 0.069 mW to 68
ungated lane flops, 0.059 mW to 11 derotation gates, 0.054 mW to the SRAM clock
branch and the rest to the selector's, register file's and control's gates and
ungated flops. Leakage was 0.13 to 0.17 mW.

- **An odd-phase step against an even one.** Data set 5's strided run and data
  set 1's enable 16 beams each, in the same three lanes, with two odd phases
  on every beam against none. The odd run took 1.538 mW more: 0.760 mW in the
  multiples of five, 0.313 mW in the scaling, 0.249 mW in the rotation,
  0.132 mW in the multiple stage and the rest in the sum and accumulators. That
  is 0.096 mW for a beam with two odd phases stepped once an RE, 1.06 pJ a
  step, on top of about 0.21 mW (2.3 pJ a step) for an even beam: an odd step
  costs about 1.45 times an even one. In the load, whose 48 beams with two odd
  phases each take their step every RE, the multiples of five alone took
  0.043 mW a beam against 0.048 mW in data set 5's strided run.
- **The fixed share of a PRACH occasion.** What no beam enable removes is the
  free-running part (1.694 mW), the derotation and broadcast register
  (0.52 mW), the lanes' RE copies (0.20 mW, all six lanes in a contiguous run),
  control, selector, frame tags and settings copies (0.08 mW): 2.49 mW, 13.6%
  of data set 1's load and about a third of each PRACH run. The stage flags
  (0.25 to 0.28 mW) follow the picked steps.
- **Why data set 5's stride is the worst.** Its 16 beams fall into lanes 1, 3
  and 5 only (beam b runs in lane b mod 6), five or six a lane, and on the
  ordered grid a lane's next beam moves h between 1 and 5, which turns stream
  1 by half a circle, so the stage registers flip most of their bits on every
  step. Per beam its lanes took 0.32 mW, against 0.23 mW a beam in the load.

Arithmetic of the ratios
~~~~~~~~~~~~~~~~~~~~~~~~

A ratio is a workload's power over the load's. Work cut from every beam step
cuts the load four times as much as a PRACH run, and work cut from odd steps
three times as much (48 beams against 16), so either raises a ratio of about
40%. The odd steps of data set 5's strided run cost 1.1 times the load's a
beam (0.048 against 0.043 mW in the multiples of five), under the 1.3 that
would pay there (0.432 x 48 / 16), and data set 1, whose PRACH runs have no
odd phase, would pay the whole cut in its ratio. So release 1.3 cuts only
fixed work, which lowers every ratio, and work done in a PRACH run alone. For
data set 5's stride to reach 40%, the fixed work had to fall by 0.97 mW, or
PRACH-only work by 0.58 mW, or a mix of the two (0.6 x fixed + PRACH-only at
least 0.58 mW).

Trials
------

Each trial was a full layout of its own (``make`` to ``7_eco``) and its power
on data sets 1, 5 and 6 with the flow's extraction. The tree columns are the
load's free-running tree and gated branches. The load less the whole clock
tree is the figure that judges a logic change (design review K2).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock buffers, setup / hold (ps)
     - Load DS 1, free / gated tree, load less tree (mW)
     - Idle, DS 1
     - DS 1 p / s
     - DS 5 p / s
     - DS 6 p / s
   * - 0
     - baseline (5664b99)
     - 1,337, +29.9 / +7.9
     - 18.504, 1.349 / 2.753, 14.401
     - 10.8%
     - 36.1 / 34.7%
     - 38.8 / 43.1%
     - 39.9 / 38.7%
   * - 1
     - root spare gate (``0d68e20``)
     - 1,574, +26.7 / +7.6
     - 18.444, 1.038 / 2.984, 14.423
     - 9.1%
     - 34.9 / 33.6%
     - 37.7 / 42.0%
     - 38.9 / 37.7%
   * - 2
     - 1 and the idle lanes' RE copy held (``8cbdf3b``)
     - 1,456, +25.2 / +7.9
     - 18.452, 1.159 / 2.857, 14.436
     - 9.6%
     - 35.3 / 33.4%
     - 37.9 / 41.7%
     - 39.2 / 37.3%
   * - 3
     - 2 and a gate for each lane
     - 1,589, +25.7 / +7.9
     - 18.685, 0.971 / 3.392, 14.321
     - 8.3%
     - 36.0 / 34.1%
     - 38.7 / 40.6%
     - 39.6 / 38.1%
   * - 4
     - 2 and ``-apply_ndr full`` for the tree
     - 1,456, +25.6 / +7.9
     - 18.443, 1.155 / 2.846, 14.442
     - 9.6%
     - 35.3 / 33.4%
     - 37.9 / 41.7%
     - 39.2 / 37.3%
   * - 5
     - 2 and the derotation's copy (``8dc9e33``)
     - 1,251, +37.8 / +8.0
     - 17.950, 1.012 / 2.586, 14.351
     - 9.4%
     - 35.0 / 33.0%
     - 37.8 / 41.3%
     - 39.1 / 37.3%
   * - 6
     - 5 with a tree bound of 75 ps
     - the same tree as 5
     - the same netlist as 5
     -
     -
     -
     -
   * - 7
     - 5 with ``-sink_clustering_size 40``
     - 1,227, +27.0 / +8.0
     - 17.871, 0.984 / 2.600, 14.287
     - 9.1%
     - 34.8 / 32.8%
     - 37.6 / 41.2%
     - 38.9 / 37.1%

Kept:

1. **The root spare gate** (trial 1). The 38 cluster gates hang behind one
   spare gate whose enable is ``scan_en`` (``runs/spares.rst``). The free-running
   tree fell by 0.31 mW, all workloads alike, and idle from 10.8% to 9.1%. The
   gated branches rose by 0.23 mW in the load, which is the tree builder's
   redistribution, since the spare branch draws no clock in ``func``; the load
   less the whole clock tree moved by +0.02 mW.
2. **The idle lanes' RE copy held** (trial 2). A lane's copy of the RE loads
   only in frames in which the lane has a beam enabled under the frame's tag.
   In strided prach16, where three lanes have no beam, those lanes fell from
   0.285 to 0.154 mW (data set 5). The load less its free-running tree fell by
   0.11 mW and less the whole tree it moved by +0.01 mW, within the rebuild's
   reach, as the load has no idle lane.
3. **The derotation's copy of the RE** (trial 5). The sixteen multipliers
   worked out each product twice an RE, first of the new RE with the old
   rotation. A copy of the RE that loads with the cosine and sine feeds them:
   the derotation's logic fell by 0.075 mW and its registers rose by
   0.015 mW, in every workload with REs. Trial 5's tree came out 0.42 mW
   lighter than trial 2's, which is the builder's, not the change's.
4. **The slew repair at the clock gates' test pins** (``3f254d6``), which the
   baseline's electrical miss asked for and which changes no power.

Dropped:

- **A gate for each lane** (trial 3). Every lane gate of the lane hangs behind
  one that opens in any cycle in which one of them may. The idle lanes of the
  strided runs then took no clock, and strided prach16 of data set 5 fell to
  40.6%, but the tree drew 133 more buffers, the gated branches rose by
  0.53 mW in the load and the free-running tree fell by 0.19 mW: the load less
  the free-running tree rose by 0.42 mW, and prach16 of data sets 5 and 6 rose
  by 0.8 and 0.4 points. The rule of no load rise less the free-running tree
  drops it.
- **Non-default rules on every clock net** (trial 4): the same tree, and
  0.005 mW less in each workload, within the extraction's reach; not kept.
- **A tree bound of 75 ps** (trial 6): the builder drew the same tree as at
  57 ps, so the bound does not bind.
- **Larger sink clusters** (trial 7): 24 fewer tree buffers, 183 more hold
  cells, setup +27.0 ps against +37.8 ps, and 0.08 mW less load, within the
  tree's spread; not kept.

Not built: cuts of the odd-phase or every-step work (the multiples of five, a
sum and difference of each stream's I and Q worked once an RE, stream-level
gates), since the arithmetic above shows that they raise the worst ratios, and
a new coding of the stage registers, since a change may alter only register
values that nothing reads.

The tree's spread
~~~~~~~~~~~~~~~~~

Over the seven layouts built (trials 0 to 5 and 7), the free-running tree of
the load took 0.97 to 1.35 mW, the gated branches 2.59 to 3.39 mW and the whole
clock tree 3.58 to 4.36 mW, while the load less the clock tree stayed within
14.29 to 14.44 mW on data set 1. A change of the whole tree by 0.4 mW moves a
PRACH ratio near 40% by about 1.3 points, which the aim's margin of 1.5 points
covers.

Release layout (run 26)
-----------------------

The release layout is ``22f26b8`` (the code of ``8dc9e33`` with the slew
repair), built and signed off by ``make signoff --record`` in run 26
(``runs/signoff.rst``). Power on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Data set
     - Load (mW): 1.2 / baseline / 1.3
     - Idle: baseline / 1.3
     - prach16: baseline / 1.3
     - Strided prach16: baseline / 1.3
   * - 1
     - 18.238 / 18.314 / 17.759
     - 10.8% / 9.4% (1.671 mW)
     - 36.1% / 35.0% (6.217 mW)
     - 34.8% / 33.0% (5.869 mW)
   * - 2
     - 18.825 / 18.898 / 18.347
     - 10.5% / 9.1%
     - 35.3% / 34.2% (6.276 mW)
     - 34.8% / 32.8% (6.024 mW)
   * - 3
     - 19.129 / 19.202 / 18.645
     - 10.3% / 9.0%
     - 34.9% / 33.8% (6.297 mW)
     - 34.9% / 33.3% (6.205 mW)
   * - 4
     - 19.229 / 19.303 / 18.756
     - 10.3% / 8.9%
     - 38.9% / 37.9% (7.111 mW)
     - 39.5% / 37.7% (7.075 mW)
   * - 5
     - - / 18.314 / 17.759
     - 10.8% / 9.4%
     - 38.8% / 37.8% (6.715 mW)
     - 43.2% / **41.4%** (7.345 mW)
   * - 6
     - - / 19.337 / 18.785
     - 10.3% / 8.9%
     - 40.0% / **39.1%** (7.348 mW)
     - 38.7% / 37.3% (7.009 mW)

Data sets 1 to 4 now meet the aim of 38.5% in both PRACH runs, data set 4 by
0.6 points. Data set 6's prach16 reads 39.1%, under the bar and over the aim,
and data set 5's strided prach16 41.4%, over the bar: the block is not signed
off for PRACH occasions that enable an all-odd stride of the ordered grid
codebook (``signoff/pending``, README).

The load fell from the baseline by 0.55 mW on every data set. On data set 1,
by cause: the free-running tree -0.336 mW (the spare gates' 0.18 mW and the
tree rebuild), the gated branches -0.168 mW (rebuild), the derotation's logic
-0.081 mW and its registers +0.012 mW, hold buffers -0.049 mW, lane registers
-0.032 mW, spare cells -0.014 mW and repair buffers +0.107 mW (rebuild). Less
its clock tree, the load fell by 0.05 mW; the tree's spread over the builds of
1.3 was 0.78 mW. In data set 5's strided run the lanes took 0.146 mW less, the
idle lanes' RE copies most of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 base (run 23)
     - Baseline (run 25)
     - 1.3 (run 26)
   * - Setup at SS, func / shift (ps)
     - +40.3 / +869.7
     - +37.2 / +876.0
     - +42.4 / +878.7
   * - Hold at SS / TT / FF, func and shift alike (ps)
     - +14.6 / +10.8 / +5.5
     - +15.7 / +10.9 / +5.3
     - +10.4 / +8.2 / +6.5
   * - Electrical
     - passed
     - 17 test pins over the slew limit
     - passed
   * - Placed cells, of them spares
     - 80,153, 780
     - 80,524, 780
     - 79,766, 783
   * - Utilisation, SLVT share
     - 58.6%, 5.29%
     - 58.6%, 4.60%
     - 58.6%, 5.46%
   * - Clock buffers, of them free-running
     - not counted
     - 1,337, 317
     - 1,251, 222
   * - Mean clk insertion at registers, SS / TT / FF (ps)
     - 285.4 / 209.3 / 166.2
     - 274.9 / 202.1 / 160.9
     - 285.6 / 209.6 / 166.4
   * - Skew at registers, SS / TT / FF (ps)
     - 35.1 / 26.1 / 21.8
     - 32.2 / 24.1 / 21.0
     - 29.7 / 22.5 / 19.9
