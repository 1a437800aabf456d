Release 1.6: area and power recovery from the layout
====================================================

Release 1.6 changes the layout of both levels and nothing else: the RTL stays
at its freeze (``7ae0eeb``), and the constraints, pins, outline, SRAM row,
spares and function are those of release 1.5. The 1.0 GHz level orders its
scan chains by clock branch, lets its hold repairs keep setup slack and aims
its clock tree's leaves at a slower edge. The 1.2 GHz level clones the clock
gates of spread branches after placement. Both levels' clock reports list the
gated branches whose sinks spread over 60 µm.

The trials were laid out in clones of the working tree and timed by sign-off
on its own extraction (``signoff run --only parasitics,slack,electrical``);
their power is that of ``make power-data-sets`` on that extraction at TT.
Run 32 (``make signoff`` with ``--record`` on ``29116ed``, both levels in
turn) rebuilt the kept layouts byte for byte and gives the figures at the end.

Scan order and hold repair at 1.0 GHz
-------------------------------------

Release 1.5 built the 1.0 GHz level as 1.4 did: each chain runs along a snake
by location, so 10,150 of its 19,093 scan links join flops of two clock
branches, and each such link needs hold cells in shift wherever the second
branch comes later. The 1.2 GHz level of 1.5 ordered each half column of a
chain by branch (``flow/place.tcl``), and both of its hold repairs kept 25 ps
of setup slack. Trial A gives the 1.0 GHz level both settings, trial B the
order alone.

.. list-table:: Hold cells of the 1.0 GHz level by stage and class (``make hold-cells``)
   :header-rows: 1

   * - Stage
     - 1.5 (run 31): scan links / SRAM pins / data paths / all
     - 1.6 (trial F, run 32): scan links / SRAM pins / data paths / all
   * - Clock tree stage, hold repair
     - 4,326 / 140 / 1,337 / 5,803
     - 533 / 154 / 1,435 / 2,122
   * - Clock tree stage, setup repair
     - 44 / 0 / 6 / 50
     - 15 / 0 / 22 / 37
   * - ECO stage
     - 3,101 / 30 / 1,427 / 4,558
     - 243 / 28 / 1,347 / 1,618
   * - All
     - 7,471 / 170 / 2,770 / 10,411
     - 791 / 182 / 2,804 / 3,777

The chains are the same in count and length at both levels and in both
releases: 16 chains, 15 of ``clk`` with 1,268 or 1,269 flops (spare flops
included) and one of ``pclk`` with 83. What changed is their order: links
between branches fell from 10,150 to 1,418 at 1.0 GHz (1,449 at 1.2 GHz).

.. list-table:: Trials at 1.0 GHz (sign-off's quick timing; hold cells scan / SRAM / data)
   :header-rows: 1

   * - Trial
     - Change
     - Setup SS
     - Hold SS / TT / FF
     - Hold cells
     - Skew SS / TT / FF
     - Data set 1's load
   * - 1.5
     - as 1.4
     - +26.5
     - +17.5 / +13.7 / +7.4
     - 7,471 / 170 / 2,770 = 10,411
     - 42.4 / 33.3 / 30.3
     - 18.159 mW
   * - A
     - chains by branch, hold repairs keep 25 ps
     - +36.3
     - +14.0 / +13.2 / +7.4
     - 832 / 168 / 2,565 = 3,565
     - 42.6 / 29.6 / 26.3
     - 18.123 mW
   * - B
     - chains by branch only
     - +31.2
     - +17.0 / +13.3 / +7.4
     - 831 / 176 / 2,557 = 3,564
     - not run
     - not run
   * - E
     - A with the gate clones of the 1.2 GHz level
     - +36.1
     - +17.2 / +13.3 / +7.5
     - 866 / 255 / 2,836 = 3,957
     - 35.0 / 28.5 / 27.9
     - not run
   * - F, kept
     - A with the leaves aimed at 45 ps
     - +30.6
     - +15.9 / +12.6 / +7.9
     - 791 / 182 / 2,804 = 3,777
     - 34.2 / 25.0 / 22.1
     - 17.735 mW
   * - G
     - A with the leaves aimed at 40 ps
     - +31.7
     - +14.0 / +9.2 / **+4.9**
     - not run
     - not run
     - 17.782 mW

A cut the hold cells by 6,846, 6,639 of them on scan links, and gained 9.8 ps
of setup, since the hold cells of 1.5 sat on register outputs that also start
long paths. B shows that the order alone gives the cells, and the setup floor
the slack. E is discussed under the spread branches below.

The 1.0 GHz load
----------------

The plan expected the load to fall back to release 1.3's 17.759 mW with the
scan-link hold cells, which switch with their registers in functional mode.
Trial A took the hold cells' share of data set 1's load from 0.243 to
0.103 mW, release 1.3's level, but the load only from 18.159 to 18.123 mW,
because the rest of the excess lies elsewhere. By cause, against 1.3 (run 26)
on data set 1:

.. list-table:: Data set 1's load by cause at 1.0 GHz (mW)
   :header-rows: 1

   * - Cause
     - 1.3 (run 26)
     - 1.5 (run 31)
     - Trial A
     - Trial F
   * - Clock tree, gated branches
     - 2.534
     - 3.153
     - 3.146
     - 2.855
   * - Clock tree, free-running
     - 1.003
     - 0.859
     - 0.860
     - 0.814
   * - Hold buffers
     - 0.106
     - 0.243
     - 0.103
     - 0.114
   * - Repair buffers
     - 0.672
     - 0.606
     - 0.583
     - 0.601
   * - Registers, lanes, gated
     - 7.804
     - 7.835
     - 7.878
     - 7.886
   * - Logic, lanes
     - 4.186
     - 4.137
     - 4.230
     - 4.141
   * - Load
     - 17.759
     - 18.159
     - 18.123
     - 17.735

The gated branches carry 0.61 mW more than in 1.3. In trial A, 253 of the
leaf buffers below the gates are BUFx12f, which took 0.50 mW of internal power
in the load: the tree builder aimed the leaves at a slew of 32.3 ps at the
registers, from the libraries' pace. Aimed at 45 ps (trial F,
``tools/layout_options.tcl``), the leaves are smaller, the gated branches fall
by 0.29 mW, the free-running part by 0.05 mW and the load by 0.39 mW, to 17.735 mW, while skew falls to 34.2 ps
at SS and the largest clock slew at TT is 49.8 ps against the limit of 60 ps.
At 40 ps (trial G) the load was 17.782 mW and hold at FF +4.9 ps, under the
margin.

Run 32 rebuilt trial F's layout and measured every data set. Causes are summed
from ``power_causes.csv`` of each data set (``make power-data-sets``): registers
and logic of every unit, and other for repair buffers, clock gates, leakage,
the SRAM clock branch, port buffers, spares and the ``pclk`` tree.

.. list-table:: Load by cause at 1.0 GHz, release 1.5 (run 31) -> release 1.6 (run 32), mW
   :header-rows: 1

   * - Data set
     - Hold cells
     - Free-running tree
     - Gated branches
     - Registers
     - Logic
     - Other
     - Load
     - Idle / prach16 / strided prach16
   * - 1
     - 0.243 -> 0.114
     - 0.859 -> 0.814
     - 3.153 -> 2.855
     - 8.420 -> 8.473
     - 4.457 -> 4.459
     - 1.027 -> 1.020
     - 18.159 -> 17.735
     - 7.5 / 33.8 / 31.6% -> 7.4 / 33.8 / 31.5%
   * - 2
     - 0.261 -> 0.123
     - 0.859 -> 0.814
     - 3.151 -> 2.854
     - 8.672 -> 8.729
     - 4.770 -> 4.774
     - 1.038 -> 1.029
     - 18.751 -> 18.323
     - 7.3 / 33.1 / 31.8% -> 7.2 / 33.1 / 31.7%
   * - 3
     - 0.276 -> 0.131
     - 0.859 -> 0.814
     - 3.147 -> 2.854
     - 8.815 -> 8.873
     - 4.922 -> 4.925
     - 1.040 -> 1.034
     - 19.060 -> 18.631
     - 7.2 / 32.7 / 31.7% -> 7.0 / 32.7 / 31.7%
   * - 4
     - 0.274 -> 0.128
     - 0.859 -> 0.814
     - 3.154 -> 2.853
     - 8.871 -> 8.930
     - 4.975 -> 4.978
     - 1.032 -> 1.025
     - 19.166 -> 18.727
     - 7.1 / 36.7 / 36.6% -> 7.0 / 36.7 / 36.6%
   * - 5
     - 0.243 -> 0.114
     - 0.859 -> 0.814
     - 3.153 -> 2.855
     - 8.420 -> 8.473
     - 4.457 -> 4.459
     - 1.027 -> 1.020
     - 18.159 -> 17.735
     - 7.5 / 36.6 / 40.3% -> 7.4 / 36.6 / 40.3%
   * - 6
     - 0.270 -> 0.125
     - 0.859 -> 0.814
     - 3.150 -> 2.853
     - 8.886 -> 8.944
     - 4.983 -> 4.985
     - 1.041 -> 1.036
     - 19.189 -> 18.758
     - 7.1 / 38.0 / 35.7% -> 7.0 / 38.0 / 35.7%

Every data set's load falls by 0.42 to 0.44 mW: 0.13 to 0.15 mW of hold cells,
0.30 mW of gated branches and 0.05 mW of free-running tree, against 0.05 to
0.06 mW more in registers, whose clock pins now see a slower edge. The idle
and PRACH work falls in proportion, so no ratio rises: each stays or falls by
up to 0.2 point. Data set 5's strided prach16 stays at 40.3% (7.144 of
17.735 mW), over the bar, and data set 6's prach16 at 38.0%, over the aim.

Gate clones at 1.2 GHz
----------------------

Bank 0's set B energy registers stand in three groups: 26 by their SRAM at the
west end of the SRAM row, 4 at its east end by the bank's list logic, which
placement puts there, and 2 above the row. The tree below their one gate ran
over 154 µm, and the far registers came 395.1 ps after the pin at SS, 27 ps
after any other branch, which set the level's skew of 70.0 ps.

``flow/gate_clones.tcl`` runs in the clock tree stage before the tree is
built. It parts each gate's clock sinks (registers and nested gates) into clusters in which each sink lies within 20 µm of another (x plus
y), keeps the cluster nearest the gate on it, and gives each other cluster of
at least two sinks whose centre lies more than 40 µm from the gate a clone of
the gate at its centre, with the gate's clock, enable and test enable. The
forward pipe's gate, the spare gates and the SRAM gates are left alone.
Keeping the registers near their SRAM instead was not tried: the bank's list
logic, which placement puts at the east end, reads these registers too, so a
region by the SRAM would lengthen those paths.

.. list-table:: Trials at 1.2 GHz (sign-off's quick timing)
   :header-rows: 1

   * - Trial
     - Clones
     - Setup SS
     - Hold SS / TT / FF
     - Skew SS / TT / FF
     - Hold cells (scan / SRAM / data)
     - Data-path cells between branches
   * - 1.5 (run 31)
     - none
     - +29.4
     - +18.9 / +14.4 / +6.9
     - 70.0 / 53.4 / 43.2
     - 850 / 95 / 3,176 = 4,121
     - 2,263
   * - C, kept: reach 40 µm
     - 56 of 48 gates
     - +37.7
     - +14.4 / +12.8 / +8.0
     - 37.5 / 25.0 / 22.7
     - 870 / 145 / 2,856 = 3,871
     - 1,859
   * - D: reach 80 µm
     - 17 of 16 gates
     - +39.0
     - +17.7 / +13.0 / +7.6
     - 39.7 / 30.0 / 27.7
     - 885 / 158 / 3,178 = 4,221
     - 1,880

The trials were judged by timing, skew and hold cells, and their power was
not measured before run 32. Run 32 measured trial C's layout at 0.8333 ns:

.. list-table:: Load by cause at 1.2 GHz, release 1.5 (run 31) -> release 1.6 (run 32), mW
   :header-rows: 1

   * - Data set
     - Hold cells
     - Free-running tree
     - Gated branches
     - Registers
     - Logic
     - Other
     - Load
     - Idle / prach16 / strided prach16
   * - 1
     - 0.142 -> 0.118
     - 0.995 -> 1.321
     - 3.710 -> 3.522
     - 10.159 -> 10.190
     - 5.978 -> 6.242
     - 1.466 -> 1.481
     - 22.450 -> 22.873
     - 7.4 / 33.6 / 31.6% -> 9.1 / 34.9 / 33.0%
   * - 2
     - 0.147 -> 0.122
     - 0.995 -> 1.321
     - 3.707 -> 3.519
     - 10.463 -> 10.494
     - 6.385 -> 6.663
     - 1.491 -> 1.505
     - 23.188 -> 23.624
     - 7.1 / 32.8 / 31.5% -> 8.8 / 34.0 / 32.9%
   * - 3
     - 0.158 -> 0.130
     - 0.995 -> 1.321
     - 3.716 -> 3.527
     - 10.663 -> 10.697
     - 6.588 -> 6.878
     - 1.496 -> 1.494
     - 23.616 -> 24.048
     - 7.0 / 32.2 / 31.8% -> 8.7 / 33.5 / 33.1%
   * - 4
     - 0.155 -> 0.130
     - 0.995 -> 1.321
     - 3.713 -> 3.523
     - 10.707 -> 10.740
     - 6.648 -> 6.932
     - 1.492 -> 1.502
     - 23.712 -> 24.147
     - 7.0 / 36.5 / 36.5% -> 8.6 / 37.7 / 37.8%
   * - 5
     - 0.142 -> 0.118
     - 0.995 -> 1.321
     - 3.710 -> 3.522
     - 10.159 -> 10.190
     - 5.978 -> 6.242
     - 1.466 -> 1.481
     - 22.450 -> 22.873
     - 7.4 / 36.5 / 40.2% -> 9.1 / 37.8 / 41.6%
   * - 6
     - 0.159 -> 0.129
     - 0.995 -> 1.321
     - 3.707 -> 3.518
     - 10.707 -> 10.741
     - 6.683 -> 6.979
     - 1.508 -> 1.509
     - 23.759 -> 24.197
     - 7.0 / 37.8 / 35.9% -> 8.6 / 39.0 / 37.1%

The clones cost power in every workload. Each clone's clock pin hangs on the
free-running tree, which grew from 0.995 to 1.321 mW, and the lane logic took
0.26 to 0.30 mW more, at an SLVT share of 21.4% against 14.6% in 1.5; the
gated branches fell by 0.19 mW and the hold cells by 0.02 to 0.03 mW. Idle
rose by 0.42 mW, from 7.4% to 9.1% of data set 1's load, and every PRACH
ratio by 1.2 to 1.4 points: data set 5's stride from 40.2% to 41.6%, over
the bar as before, and data set 6's prach16 from 37.8% to 39.0%, over the aim
of 38.5% (``signoff/pending``, ``power_ratios_grid_1200``). Which repair took
the SLVT cells was not analysed.

After run 32, trial D (reach 80 µm, 17 clones) and trial H (reach 100 µm,
6 clones: bank 0's set B energy gate, lane 2's and lane 4's product gates,
lane 4's square gate and two derotation gates) were measured on data sets 1,
5 and 6 on sign-off's extraction:

.. list-table:: Gate clones and power at 1.2 GHz (idle / prach16 / strided prach16 of the load)
   :header-rows: 1

   * - Layout
     - Clones
     - Skew SS (ps)
     - SLVT
     - Hold cells (data paths)
     - Data set 1: load, ratios
     - Data set 5
     - Data set 6
   * - 1.5 (run 31)
     - 0
     - 70.0
     - 14.57%
     - 4,121 (3,176)
     - 22.450 mW, 7.4 / 33.6 / 31.6%
     - 7.4 / 36.5 / **40.2**%
     - 7.0 / 37.8 / 35.9%
   * - C (run 32)
     - 56
     - 37.5
     - 21.38%
     - 3,871 (2,856)
     - 22.873 mW, 9.1 / 34.9 / 33.0%
     - 9.1 / 37.8 / **41.6**%
     - 8.6 / 39.0 / 37.1%
   * - D
     - 17
     - 39.7
     - 14.92%
     - 4,221 (3,178)
     - 22.595 mW, 8.1 / 34.1 / 32.1%
     - 8.1 / 37.0 / **40.8**%
     - 7.7 / 38.2 / 36.3%
   * - H
     - 6
     - 38.2
     - 14.11%
     - 4,114 (3,116)
     - 22.625 mW, 8.0 / 33.9 / 31.9%
     - 8.0 / 36.8 / **40.6**%
     - 7.6 / 38.1 / 36.1%

Trial H met setup by +36.6 ps and hold by +14.7 / +12.1 / +6.9 ps at SS / TT
/ FF, with a largest clock slew of 44.3 ps at TT (65.7 ps at SS, where no
limit applies). With fewer clones the SLVT share is back near 1.5's and data
set 6's prach16 under the aim, but idle stays 0.15 to 0.17 mW over 1.5's and
data set 5's stride over the bar; 6 clones cost about as much idle power as
17, so the cost is not in the clones' own pins alone, and the tree's spread
between builds (0.16 mW at 1.4's rules) is of the same size. Of the targets that
the trial measured (timing, skew, slew, hold cells, SLVT and the ratios of data
sets 1, 5 and 6), trial H misses only data set 5's stride, with 60 fewer
data-path hold cells than 1.5; drop, DRC, LVS and the other data sets were not
run on it. Its layout is not yet the level's, since a change of the
level's settings needs a new recorded pass, and that choice is left open.

``make hold-cells`` now parts the data-path hold cells by the clock branches
of their launch and capture registers. None of them lies inside one branch;
they fall into cells between branches, which the skew between branches makes,
and cells at a port. At 1.2 GHz those between branches fell from 2,263 to
1,859, and those at a port rose from 913 to 997. At 1.0 GHz they went from
1,965 and 805 (1.5) to 1,918 and 886 (trial F).

Spread branches at both levels
------------------------------

The clock report (``make clock-report``, ``clock_spread_branches.csv``) lists
every gated branch whose own sinks spread over 60 µm, width plus height, with
its sinks, spread, latest arrival at SS and the data-path hold cells that it
captures from other branches; ``make clock-structure`` lists the spread of
any layout without timing. The first rows, latest first:

.. list-table:: Spread branches, latest arrival at SS
   :header-rows: 1

   * - Layout
     - Listed
     - Latest branches: sinks, spread µm, latest ps, hold cells
   * - 1.0 GHz, 1.5 (run 31)
     - 72 of 483
     - bank 0 set B energy: 32, 126.6, 376.8, 17; lane 3 rotated: 134, 103.2,
       375.0, 5; bank 1 set B energy: 32, 63.8, 373.7, 32; lane 1 summed:
       42, 124.8, 373.6, 7
   * - 1.0 GHz, 1.6 (trial F)
     - 72 of 483
     - lane 4 summed: 42, 60.1, 366.5, 10; bank 1 set B energy: 32, 63.8,
       366.2, 32; lane 5 multiple: 134, 94.8, 366.1, 118; lane 0 copy 0: 143,
       61.8, 366.0, 102
   * - 1.2 GHz, 1.5 (run 31)
     - 73 of 483
     - bank 0 set B energy: 32, 154.1, 395.1, 26; lane 3 rotated: 134, 98.9,
       364.3, 11; lane 4 copy 0: 130, 65.2, 363.7, 138; bank 1 engine: 10,
       61.2, 363.6, 0
   * - 1.2 GHz, 1.6 (trial C)
     - 44 of 539
     - lane 2 frame: 10, 63.9, 377.4, 0; lane 3 data: 104, 62.5, 377.1, 29;
       bank 1 engine: 10, 61.2, 377.0, 0; lane 0 frame: 10, 64.2, 376.2, 0

At 1.2 GHz one branch set the skew; the clones took it out, and the latest
listed branch now comes 1.8 ps before the latest branch of less spread
(377.4 against 379.2 ps). At 1.0 GHz no listed branch sets the skew in either
release: the latest arrivals are those of branches under 60 µm (381.3 ps in
1.5, 370.2 ps in 1.6) and the latest listed ones come 3.7 to 4.5 ps before
them. The listed branches that capture the most hold cells, the lanes' copies
and multiples, take them from the broadcast and the derotation in other
branches whatever their spread. Trial E cloned the 1.0 GHz level's
gates as at 1.2 GHz: skew fell from 42.6 to 35.0 ps, but hold cells rose by
392, 296 of them at ports, so the level keeps its gates whole.

Figures
-------

Release 1.5's figures are those of runs 28, 30 and 31; release 1.6's are
those of run 32 on ``29116ed``.

The 1.0 GHz level of release 1.5 is release 1.4's layout byte for byte
(run 28 recorded it, run 31 gave the same figures); the 1.2 GHz level's
figures are those of run 30, with its power of run 31. Release 1.6's are those
of run 32 on ``29116ed``. Sign-off's skew figure of the 1.2 GHz level in run
32, 44.1 ps, is that of the ``pclk`` tree; the ``clk`` figures are the clock
report's.

.. list-table:: Release 1.5 -> release 1.6
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - Setup, func, SS / TT / FF (ps)
     - +26.5 / +214.7 / +282.1 -> +30.6 / +173.8 / +252.1
     - +29.4 / +139.3 / +200.9 -> +37.7 / +172.0 / +226.9
   * - Hold, func, SS / TT / FF (ps)
     - +17.5 / +13.7 / +7.4 -> +15.9 / +12.6 / +7.9
     - +18.9 / +14.4 / +6.9 -> +14.4 / +12.8 / +8.0
   * - Hold, shift, SS / TT / FF (ps)
     - +17.5 / +13.7 / +7.4 -> +15.9 / +11.9 / +7.9
     - +12.2 / +11.8 / +6.9 -> +14.4 / +13.9 / +8.0
   * - Cells synthesized, placed
     - 68,737, 85,079 (run 31's count) -> 68,737, 78,370
     - 70,463, 82,658 -> 70,463, 82,611
   * - Hold cells: scan links, SRAM pins, data paths (all)
     - 7,471, 170, 2,770 (10,411) -> 791, 182, 2,804 (3,777)
     - 850, 95, 3,176 (4,121) -> 870, 145, 2,856 (3,871)
   * - Spares (in their clusters and on the chains), spare branch when opened
     - 783, 0.134 mW -> 783, 0.134 mW
     - 783, 0.151 mW -> 783, 0.157 mW
   * - Utilisation, SLVT share
     - 60.2%, 6.21% -> 58.4%, 6.28%
     - 60.0%, 14.57% -> 60.2%, 21.38%
   * - Mean clock arrival at SS / TT / FF (ps)
     - 362.0 / 265.4 / 210.9 -> 354.6 / 261.2 / 208.7
     - 351.9 / 257.5 / 204.3 -> 362.1 / 265.1 / 210.6
   * - Skew of the ``clk`` registers at SS / TT / FF (ps)
     - 42.4 / 33.3 / 30.3 -> 34.2 / 25.0 / 22.1
     - 70.0 / 53.4 / 43.2 -> 37.5 / 25.0 / 22.7
   * - Largest clock slew at TT, port registers from the mean (ps)
     - 47.1, 14.5 -> 49.8, 15.4
     - 44.6, 18.6 -> 43.0, 20.3
   * - Static drop, VDD / VSS
     - 0.59% / 0.56% -> 0.55% / 0.57%
     - 0.72% / 0.63% -> 0.74% / 0.65%
   * - Power of the sign-off workload, SRAMs included
     - 40.17 -> 39.73 mW
     - 48.54 -> 49.05 mW
   * - Routed wire
     - 500 -> 522 mm
     - 532 -> 531 mm
   * - Load, data sets 1 to 6 (mW)
     - 18.159 / 18.751 / 19.060 / 19.166 / 18.159 / 19.189 -> 17.735 / 18.323 / 18.631 / 18.727 / 17.735 / 18.758
     - 22.450 / 23.188 / 23.616 / 23.712 / 22.450 / 23.759 -> 22.873 / 23.624 / 24.048 / 24.147 / 22.873 / 24.197

The load by cause and the ratios of every data set are in the tables above.
