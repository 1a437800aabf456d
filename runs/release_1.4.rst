Release 1.4: a clock distribution designed from the data flow
=============================================================

Release 1.3 (``deaa0f3``) was signed off with data set 5's strided prach16 at
41.4% of its load, over the requirements' bar of 40%, and data set 6's
prach16 at 39.1%, over the aim of 38.5%. Cutting beam-step work lowers the
load more than a 16-beam occasion, so the lever is the work that every
occasion pays, and the largest such item was the free-running part of the
``clk`` tree. Release 1.4 designs that distribution and moves 121 ungated
registers behind gates. Its function is that of 1.3, which the lockstep
simulation holds it to at every output in every cycle.

The clock as it was
-------------------

The structure below is read from 1.3's release layout by ``make
clock-structure``. Power is run 26's, at TT on sign-off's extraction, data seed
1, shared out by pin capacitance.

.. list-table::
   :header-rows: 1

   * - Free-running part of 1.3
     - Figure
   * - Buffers
     - 222 (218 of the builder and 4 SRAM clock buffers), 11 levels
   * - Routed wire
     - 3,490 µm on 223 nets
   * - Sinks
     - 187 clock gates (8 of them SRAM gates) and 197 registers
   * - Power in every workload
     - 1.003 mW, and 0.037 mW in the SRAM clock buffers
   * - Buffers that only add balancing delay
     - 156 (chains, single-gate buffers and buffers below the shortest path
       of their unit), 959 µm, 0.302 mW on their own and 0.508 mW with what
       they drive

.. list-table::
   :header-rows: 1

   * - Sinks of the free-running part
     - Count
     - Levels
     - Share (mW)
   * - Lane clock gates
     - 90
     - 4 to 9
     - 0.377
   * - Bank clock gates
     - 60
     - 6 to 9
     - 0.245
   * - Derotation gates
     - 11
     - 4 to 8
     - 0.051
   * - Selector, register file, control, APB bridge gates
     - 16
     - 4 to 9
     - 0.072
   * - Forward pipe and spare root gates
     - 2
     - 3
     - 0.016
   * - SRAM clock gates behind 4 buffers
     - 8
     - 8 to 9
     - 0.054
   * - Ungated registers
     - 197
     - 9 to 11
     - 0.226

By part, the 1.003 mW is 0.447 mW of the buffers' internal power, 0.218 mW of
wire (3,438 µm), 0.196 mW of gate clock pins, 0.094 mW of buffer input pins and
0.048 mW of register clock pins. The gated branches below the 187 gates held
288 more gates and 1,003 buffers, and took 2.534 mW in data set 1's load.

A 16-beam occasion paid 2.30 mW of fixed work in data set 5's stride (31% of
the run, 13.0% of the load). The free-running part could lose 0.55 to
0.65 mW against a floor of 0.35 to 0.45 mW (gate and flop pins, a trunk of
about 500 µm, short stubs), the ungated registers about 0.1 mW; leakage, the
derotation's work once an RE, the lanes' RE copies and the control timing
could lose little or nothing. The ratio falls as (7.345 − x) / (17.759 − x):
a cut of 0.41 mW reaches 40%, 0.83 mW reaches 38.5%.

The design
----------

``flow/clock_trunk.tcl`` builds the trunk after global placement, and
``flow/cts.tcl`` builds and balances the branches below it. The structure, the
tap map and a picture are in ``runs/clock_tree.rst``, the rules in the
*Sculptor-BSE specification*, section Clock distribution.

- The centre of each unit's registers is found by query. A root buffer at the
  pin, a drop and a spine with a node every 55 µm reach a tap buffer at each
  centre. The forward pipe's gate takes its leg from the centre node.
- Each gate is fixed among its own registers and fed from its tap. Gates and
  ungated registers more than 60 µm from their unit's centre hang on the
  nearest other tap. The ungated registers of a tap hang on a buffer of it.
  Incremental placement follows.
- The builder buffers on from the taps in one call without the delay behind
  the gates, so it adds no balancing delay above them.
- Each branch is delayed below its gate, top down, to the time of the latest
  two percent at SS; the latest branches take their clock one buffer higher.
  The spare branches are balanced too. Early SRAM feeds get delay cells.

RTL change
----------

121 of the 197 ungated flops moved behind gates (``7ae0eeb``): the
derotation's stage valid bits and flush token and its frame state on two new
gates, the lane frame flags and emission state on the lane's frame and flags
gates, each bank's engine flags on a new engine gate and the selector's merge
sequence on its merge gate. The 76 left ungated are listed with their reasons
in the specification. The RTL freeze moved to ``7ae0eeb``. The lockstep
simulation against 1.3 (``make lockstep``: 12 testbench runs and four random
traffic runs of 5 M cycles with resets of each domain) found no difference at
any output in any cycle, and its broken run, which drops the flush token from
the derotation's frame gate enable, fails at ``steer_valid``. The locked
testbench passes, and CI's mutant run met its bar.

Trials
------

Trials were measured on the flow's extraction of each build's final stage, as
1.3's release layout in the first row. Power is mW in the load, idle,
prach16 and strided prach16, and each PRACH figure is given over its own load
and over 1.3's load of the same data set. The tree columns are data set 1's
load. Timing is the flow's after its ECO stage; skew and port registers are
the clock tree stage's figures at SS.

.. list-table::
   :header-rows: 1

   * - Build
     - Free-running / gated / whole tree (mW)
     - Clock buffers, pads, hold cells
     - Setup SS, hold SS / TT / FF (ps)
     - Skew, port registers (ps)
   * - 1.3 release layout
     - 1.012 / 2.586 / 3.598
     - 1,251, none, 3,377
     - sign-off +42.4, +10.4 / +8.2 / +6.5
     - 25.0, 11.6
   * - A: gates in a block at each unit's tap, each branch built alone
       (RTL of 1.3)
     - 1.034 / 5.633 / 6.667
     - 2,730, 644, 7,850
     - +18.5, +12.1 / +10.2 / +7.8
     - 40.1, 12.4
   * - B: gates among their registers, each branch built alone
     - 0.979 / 5.537 / 6.516
     - 2,830, 819, 6,714
     - +25.7, +13.5 / +9.6 / +7.5
     - 33.8, 19.0
   * - C: as B, the builder in one call without the delay behind the gates
     - 0.896 / 3.098 / 3.994
     - 1,743, 645, 7,215
     - +31.1, +8.7 / +10.3 / +7.3
     - 38.3, 11.5
   * - D: as C, the gates left where global placement put them
     - 1.016 / 3.506 / 4.522
     - 2,244, 929, 12,662
     - +6.6, +8.6 / +8.3 / +8.0
     - 37.2, 18.2
   * - E: as C, time of the latest 2%, late branches fed higher, SRAM delay,
       gates upsized
     - 0.917 / 2.984 / 3.901
     - 1,655, 557, 6,003
     - +25.3, +12.3 / +9.4 / +7.9
     - 51.6, 18.5
   * - F, released (``a560a09``): as E, spare branches balanced, no empty
       branches, SRAM delay cells by size, ECO hold repair below 10 ps
     - 0.858 / 3.205 / 4.063
     - 1,670, 540, 5,803 and 4,558 in the ECO
     - +22.3, +13.3 / +11.4 / +9.7
     - 35.7, 14.3

.. list-table::
   :header-rows: 1

   * - Build
     - Data set 1
     - Data set 5
     - Data set 6
   * - 1.3 release layout
     - 17.950 / 1.683 / 6.282 / 5.929; 9.4 / 35.0 / 33.0%
     - 17.950 / 1.683 / 6.784 / 7.422; 9.4 / 37.8 / 41.3%
     - 18.990 / 1.683 / 7.424 / 7.081; 8.9 / 39.1 / 37.3%
   * - A
     - 21.131 / 1.739 / 7.166 / 6.788; 8.2 / 33.9 / 32.1%, over 1.3's load
       39.9 / 37.8%
     - 21.131 / 1.739 / 7.757 / 8.353; 8.2 / 36.7 / 39.5%, 43.2 / 46.5%
     - 22.124 / 1.739 / 8.421 / 8.016; 7.9 / 38.1 / 36.2%, 44.3 / 42.2%
   * - B
     - 20.777 / 1.485 / 6.874 / 6.363; 7.1 / 33.1 / 30.6%, 38.3 / 35.4%
     - 20.777 / 1.485 / 7.489 / 8.200; 7.1 / 36.0 / 39.5%, 41.7 / 45.7%
     - 21.842 / 1.485 / 8.171 / 7.657; 6.8 / 37.4 / 35.1%, 43.0 / 40.3%
   * - C
     - 18.329 / 1.409 / 6.217 / 5.800; 7.7 / 33.9 / 31.6%, 34.6 / 32.3%
     - 18.329 / 1.409 / 6.733 / 7.401; 7.7 / 36.7 / 40.4%, 37.5 / 41.2%
     - 19.382 / 1.409 / 7.380 / 6.950; 7.3 / 38.1 / 35.9%, 38.9 / 36.6%
   * - D
     - 19.031 / 1.520 / 6.484 / 6.058; 8.0 / 34.1 / 31.8%, 36.1 / 33.7%
     - 19.031 / 1.520 / 7.004 / 7.658; 8.0 / 36.8 / 40.2%, 39.0 / 42.7%
     - 20.106 / 1.520 / 7.655 / 7.217; 7.6 / 38.1 / 35.9%, 40.3 / 38.0%
   * - E
     - 18.104 / 1.395 / 6.155 / 5.754; 7.7 / 34.0 / 31.8%, 34.3 / 32.1%
     - 18.104 / 1.395 / 6.663 / 7.322; 7.7 / 36.8 / 40.4%, 37.1 / 40.8%
     - 19.146 / 1.395 / 7.296 / 6.873; 7.3 / 38.1 / 35.9%, 38.4 / 36.2%
   * - F, released
     - 18.335 / 1.365 / 6.189 / 5.779; 7.4 / 33.8 / 31.5%, 34.5 / 32.2%
     - 18.335 / 1.365 / 6.706 / 7.379; 7.4 / 36.6 / 40.2%, 37.4 / 41.1%
     - 19.377 / 1.365 / 7.349 / 6.917; 7.0 / 37.9 / 35.7%, 38.7 / 36.4%

What each trial showed:

- A: with the gates in a block at the tap, each branch ran from the tap to
  register groups up to 60 µm away, and the gated branches doubled. Dropped.
- B: built one by one, the branches took 2,007 buffers, most of them BUFx12f
  to BUFx24 at each branch's root. Dropped.
- C: built in one call from the taps, the gated branches came back near
  1.3's (3.10 against 2.59 mW in the load), and the free-running part fell to
  0.896 mW. The 645 delay cells below the gates took 0.214 mW in the load and
  0.078 mW in data set 5's stride, and hold cells 0.16 mW more than 1.3's.
- D: without fixed gates, a few derotation branches came 100 ps later than
  the rest and every branch was delayed to them; hold repair took 12,662
  cells and the load rose by 1.08 mW. Dropped.
- E: the late branches fed higher and the SRAM delay cells brought skew and
  hold cells down, and the load to 0.154 mW over 1.3's on this extraction.
  Sign-off's timing then missed hold in shift from the spare flops (N6) and
  found six register buffers that drove chains of delay cells into nothing.
- F: the released build. Sign-off read the SRAM data pins' hold 2.9 ps under
  the ECO stage's, so the ECO repairs hold below 10 ps (4,558 cells against
  2,151 in E). Its gated branches took 0.22 mW more than E's in the load,
  with no change to the tree's rules, so the load is 0.385 mW over 1.3's on
  this extraction.

Over the builds that share the released structure (C, E and F), the
free-running part moved between 0.858 and 0.917 mW, the gated branches
between 2.984 and 3.205 mW and the whole tree between 3.90 and 4.06 mW, a
spread of 0.16 mW. Data set 5's stride fell by 0.043 mW against 1.3 in F and
by 0.100 mW in E, less than that spread, while idle fell by 0.32 mW and data
set 6's prach16 by 0.075 mW, and no PRACH figure rose by more than the
spread. By the rule of the plan the change does not clear the spread on the
worst figure. It is released because it is the designed distribution the
requirements ask for and lowers every idle and PRACH ratio; the stride's miss
stays open.

Attempts not released
---------------------

- A gate for each lane in front of the lane's 15 gates, enabled by the OR of
  their enables (with the held slot flags in place of the bank's
  acknowledge), would stop about 0.07 to 0.10 mW of free-running tree in each
  idle lane of data set 5's stride, 0.23 mW in all. The lockstep simulation
  passed, but sign-off's mutant draw on the changed RTL caught 25 of 30
  against the bar of 26 on the locked testbench, with two survivors that only
  open gates more often. It was not built into 1.4.
- 1.3's trial 3 had tried such a lane gate on 1.3's tree, where it drew 133
  more buffers.

The release against 1.3
-----------------------

Run 28 measured the released layout on sign-off's extraction, as run 26 did
release 1.3's. Power is mW in the load, idle, prach16 and strided prach16;
each PRACH ratio is given over the data set's own load and over 1.3's load of
the same data set.

.. list-table::
   :header-rows: 1

   * - Data set
     - 1.3 (run 26): load, idle, prach16, strided (mW); ratios
     - 1.4 (run 28): load, idle, prach16, strided (mW); ratios over its own load, over 1.3's load
   * - 1
     - 17.759, 1.671, 6.217, 5.869; 9.4 / 35.0 / 33.0%
     - 18.159, 1.365, 6.135, 5.730; 7.5 / 33.8 / 31.6%, 34.5 / 32.3%
   * - 2
     - 18.347, 1.671, 6.276, 6.024; 9.1 / 34.2 / 32.8%
     - 18.751, 1.365, 6.205, 5.959; 7.3 / 33.1 / 31.8%, 33.8 / 32.5%
   * - 3
     - 18.645, 1.671, 6.297, 6.205; 9.0 / 33.8 / 33.3%
     - 19.060, 1.365, 6.232, 6.047; 7.2 / 32.7 / 31.7%, 33.4 / 32.4%
   * - 4
     - 18.756, 1.671, 7.111, 7.075; 8.9 / 37.9 / 37.7%
     - 19.166, 1.365, 7.042, 7.013; 7.1 / 36.7 / 36.6%, 37.5 / 37.4%
   * - 5
     - 17.759, 1.671, 6.715, 7.345; 9.4 / 37.8 / 41.4%
     - 18.159, 1.365, 6.649, 7.314; 7.5 / 36.6 / 40.3%, 37.4 / 41.2%
   * - 6
     - 18.785, 1.671, 7.348, 7.009; 8.9 / 39.1 / 37.3%
     - 19.189, 1.365, 7.285, 6.857; 7.1 / 38.0 / 35.7%, 38.8 / 36.5%

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run 26)
     - 1.4 (run 28)
   * - Setup, func, SS
     - +42.4 ps
     - +26.5 ps
   * - Hold, func and shift, SS / TT / FF
     - +10.4 / +8.2 / +6.5 ps
     - +17.5 / +13.7 / +7.4 ps
   * - Cells after synthesis, in the final layout
     - 68,786, 79,766
     - 68,737, 85,087
   * - Spares
     - 783 in 43 clusters, on the chains
     - 783 in 43 clusters, on the chains
   * - Utilisation, SLVT share
     - 58.6%, 5.46%
     - 60.2%, 6.21%
   * - Clock buffers free-running, gated
     - 222, 1,003
     - 98, 1,598 (540 of them delay cells below the gates)
   * - Mean insertion at SS / TT / FF
     - 285.6 / 209.6 / 166.4 ps
     - 362.0 / 265.4 / 210.9 ps
   * - Skew at SS / TT / FF
     - 29.7 / 22.5 / 19.9 ps
     - 42.4 / 33.3 / 30.3 ps
   * - Port registers from the mean
     - 12.4 ps
     - 14.5 ps
   * - Clock slew at TT, register pins / anywhere in the tree
     - 29.5 / 39.1 ps
     - 29.8 / 47.1 ps
   * - Static drop, VDD / VSS
     - 0.67% / 0.55%
     - 0.59% / 0.56%

Data set 1's load changed by +0.400 mW, by cause:

.. list-table::
   :header-rows: 1

   * - Cause
     - 1.3 (mW)
     - 1.4 (mW)
     - Change in the load / in the stride (mW)
   * - Clock tree, gated branches
     - 2.534
     - 3.153
     - +0.619 / +0.165
   * - Clock tree, free-running
     - 1.003
     - 0.859
     - −0.144 / −0.144
   * - Hold buffers
     - 0.106
     - 0.243
     - +0.136 / +0.035
   * - Ungated registers of banks, lanes, derotation, selector
     - 0.259
     - 0.093
     - −0.166 / −0.159
   * - Repair buffers
     - 0.672
     - 0.606
     - −0.066 / −0.055
   * - Lane logic and registers, bank registers, the rest
     -
     -
     - +0.021 / +0.019

The gated branches carry the 540 delay cells that balance the tree below the
gates and 0.22 mW of the builder's spread between builds; the hold buffers are
those of the shorter chain links between branches and of the ECO's 10 ps
repair.

What was not run or stays open: the trials' power was measured on data sets
1, 5 and 6 only; the lane gate was taken only through the lockstep and the
mutant run, not through layout; the spread of the tree was read over three
builds of the released rules, not over repeated builds of one netlist.
