Release 1.5: a 1.2 GHz speed grade
==================================

Release 1.5 adds the level ``sculptor_bse_1200``, the function, pins and
outline of release 1.4 closed at 833.3 ps, which takes an RE every 11 cycles
or 109 M REs/s a stream with six lanes. Both levels build from one RTL. The
1.2 GHz level has its own design file (``design_1200.json``), functional
constraints (``constraints/func_1200.sdc``), sign-off configuration and
build folder (``make LEVEL=sculptor_bse_1200 ...``, in ``build/1200``).

Paths at 833 ps
---------------

Release 1.4's routed layout (run 29, ``d6e913f``) was timed at SS on
sign-off's extraction with the 1.2 GHz constraints::

    make path-classes LEVEL=sculptor_bse_1200 PATHS_LAYOUT=<1.4 final DEF> \
        PATHS_SPEF=<1.4 sign-off SS.spef>

Of its ``clk`` endpoints, 1,996 fail and 2,456 lie below the margin of
+20 ps. Each class below is named by its endpoints. The path is the worst
path's data path and setup time, and the cut is what that path must lose to
reach +20 ps. The plan's rule gives a class to sizing and SLVT where the cut
is at most about 10% of the path, and to a pipeline stage otherwise.

.. list-table:: Release 1.4's layout at 833 ps, SS
   :header-rows: 1

   * - Class
     - Failing
     - Below +20 ps
     - Worst (ps)
     - Path (ps)
     - Cut (ps, % of path)
     - By the rule
   * - Lane scaling (181/256 of odd phases)
     - 250
     - 297
     - -140.2
     - 911
     - 160, 17.6%
     - stage
   * - Lane squarer
     - 243
     - 284
     - -122.7
     - 918
     - 143, 15.5%
     - stage
   * - Lane sum and accumulate
     - 764
     - 834
     - -116.5
     - 885
     - 136, 15.4%
     - stage
   * - Lane rotation
     - 164
     - 194
     - -110.2
     - 883
     - 130, 14.7%
     - stage
   * - Lane output buffer
     - 112
     - 231
     - -52.1
     - 818
     - 72, 8.8%
     - sizing
   * - Bank read-modify-write into the SRAM
     - 231
     - 250
     - -133.8
     - 937
     - 154, 16.4%
     - stage
   * - Bank list compare and insert
     - 32
     - 44
     - -63.2
     - 836
     - 83, 9.9%
     - sizing
   * - Derotation multipliers
     - 99
     - 106
     - -105.8
     - 882
     - 126, 14.3%
     - stage
   * - Derotation sequence phase
     - 31
     - 32
     - -98.1
     - 876
     - 118, 13.5%
     - stage
   * - Selector merge
     - 52
     - 147
     - -86.9
     - 883
     - 107, 12.1%
     - stage
   * - Control
     - 8
     - 14
     - -36.9
     - 803
     - 57, 7.1%
     - sizing
   * - Ports (``slot_strobe`` to the delay gate)
     - 0
     - 1
     - +3.8
     - 949
     - 16, 1.7%
     - sizing

Other classes (derotation and lane control, bank engine gates) need cuts of
27 to 44 ps, under 8%. The only SRAM paths below the margin are the
read-modify-write's, from the SRAM clock to its write data; the address,
enable and write-enable pins keep more than 20 ps.

Most of these paths are adder chains that synthesis built for 1 ns. The worst
one runs through 14 full adders in a ripple (``multiple_five_y`` to
``scaled_y``), and the four lane classes, the bank add and the derotation
products sit within 35 ps of each other. So before any stage was cut, the same
RTL was synthesized at 833.3 ps and laid out with release 1.4's flow unchanged
(trial S below). Synthesis then built faster adders, every path of the table
shrank by 13 to 17%, and sign-off's timing of that layout read +8.4 ps of
setup and +7.2 ps of hold:

.. list-table:: The same RTL synthesized at 833 ps, 1.4's flow, sign-off's extraction at SS
   :header-rows: 1

   * - Class
     - Below +20 ps
     - Worst (ps)
     - Path (ps)
   * - Lane scaling
     - 8 (57 below +40 ps)
     - +8.4
     - 768
   * - Bank list compare and insert
     - 0 (2 below +40 ps)
     - +20.8
     - 749
   * - Ports
     - 0
     - +23.7
     - 920
   * - Bank read-modify-write into the SRAM
     - 0
     - +28.3
     - 775
   * - Every other class
     - 0
     - +29.3 or more
     - 734 to 757

What was left was eight lane-scaling endpoints at most 12 ps short of the
margin, 1.5% of their path, which sizing covers, so no class needs a stage.

Stages
------

No pipeline stage is added. The 1.2 GHz level builds release 1.4's RTL cycle
for cycle, so its latency, its RE interval, its bench results and the
mutant draw of the locked testbench are 1.4's, and ``design_1200.json`` sets
no define. The build keeps the means to switch a stage by level (each level's
``defines`` reach synthesis, the equivalence reference, the four-state check
and the transaction comparison), and a later stage must come with its reason
from the tables above. The RTL freeze stays at ``7ae0eeb``.

The transaction comparison with release 1.4 (``make transactions
LEVEL=sculptor_bse_1200``, ``tests/transactions/README.rst``) runs the 1.2 GHz
setting beside ``d6e913f`` on the bench's runs, four random traffic runs of
2 M cycles under the bench's rules and four directed runs with the two
strongest pairs in one bank and successive inserts into one list: 20 runs
pass with no lag. Its broken run, a per-bank list that compares against the
list before the last insert, mismatches in 15 runs, with beam 0 lost and
steering naming beam 4. Since the two designs are the same logic today, the
comparison holds any later stage to 1.4's transactions; it does not yet judge
one.

Layout trials
-------------

Each trial below ran the flow of this checkout from the netlist synthesized at
833.3 ps, which equals ``build/1200/synth``. Setup and hold are the flow's
after its ECO stage, and sign-off's (``signoff run --only
parasitics,slack,electrical``) where it was run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup SS, flow / sign-off (ps)
     - Hold FF, flow / sign-off (ps)
     - Cells, SLVT
     - Hold cells (scan links)
   * - S
     - 1.4's flow
     - +2.9 / +8.4
     - +9.4 / +7.2
     - 88,535, 10.0%
     - not counted
   * - T1
     - setup repaired to 40 ps in the tree and ECO stages, sizing priced at
       20% of area for 1% of the period
     - +35.2 / +36.7
     - +9.1 / +8.1
     - 89,766, 22.3%
     - 10,545 (7,483)
   * - T2
     - T1, and each chain ordered by clock branch
     - +9.0 / +13.4
     - +9.8 / +7.6
     - 82,573, 14.6%
     - 4,036 (845)
   * - T3
     - T2, and hold repair keeps 25 ps of setup slack
     - +29.7 / +29.4
     - +10.0 / +6.9
     - 82,658, 14.6%
     - 4,121 (850)

In S the tree stage's setup repair reached +13.8 ps and its hold repair took
it to +4.0 ps. Repairing to a margin of 40 ps (T1) left +13.2 ps after hold
repair and +35.2 ps after the ECO, at the price of SLVT on 22% of the cells.
Ordering the chains by branch (T2) cut the hold cells on scan links by 89%
and all hold cells by 62%, and the SLVT share fell to 14.6%. Its setup fell
to +9.0 ps because hold repair put delay cells on three lane paths, one of
them at the output of ``rotated_x[46]``, whose chain link needed hold and
whose data path was the worst. With hold repair keeping 25 ps of setup slack
(T3), the tree stage kept +28.3 ps after hold repair. T3 is the level's flow.

Two region trials were judged at placement against T2's placement, worst
slack -55.3 ps and 695 mm of wire (``flow/trials``,
``LAYOUT_TRIAL_REGIONS``):

.. list-table::
   :header-rows: 1

   * - Regions
     - Worst slack at placement (ps)
     - Wire at placement (mm)
     - Kept
   * - None (T2)
     - -55.3
     - 695
     - yes
   * - Each bank engine above its SRAM pair
     - -273.5
     - 783
     - no
   * - Each lane in a column above the engines
     - -234.4
     - 1,785
     - no

An engine's registers fenced above its pair are pulled away from the
selector and from the six lanes that feed it, and lanes in columns stretch
the broadcast from the derotation and the energies to the four engines. The
placer's own mix of units is shorter, which agrees with design review M3. A
first lane trial with columns down to the engines left too few rows outside
them and stopped (GPL-0301).

Clock
-----

The 1.2 GHz level keeps release 1.4's designed distribution (*Sculptor-BSE
specification*, section Clock distribution). ``make clock-report`` on run 30's
layout and extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
     - Largest slew in the tree (ps)
   * - SS
     - 351.9
     - 70.0
     - 18.6
     - 58.0
   * - TT
     - 257.5
     - 53.4
     - 14.3
     - 44.6
   * - FF
     - 204.3
     - 43.2
     - 12.4
     - 42.1

The derates cost each path 5% of its launch and capture clock paths below the
last buffer that they share. On the level's worst path between units that is
about 10 ps on each side, since the taps stand about 160 ps after the pin and
the registers about 350 ps. The insertion cannot fall much without giving up
the balance below the gates that the partial-load power rests on, so it is
kept. The skew bound of the level is a tenth of the period, 83 ps at SS, the
share of a path that sizing and SLVT can give back. One branch sets the top of
the spread: bank 0's set B energy registers, which placement spreads over
110 µm on both sides of the SRAM row, come 432 ps after the pin before
padding, and about 25 ps after the next branch even when fed one buffer
higher. Without it the late arrivals at SS spread over 48 ps. Useful skew is not
taken on purpose, because no path of the level is short of the margin.

Hold cells by class
-------------------

``make hold-cells`` counts the hold cells of a layout by stage and by the pin
that each delays (``runs/hold_cells.rst``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Scan links
     - SRAM pins
     - Data paths
     - All
   * - Release 1.4 (run 29)
     - 7,471
     - 170
     - 2,770
     - 10,411
   * - 1.2 GHz level, T3
     - 850
     - 95
     - 3,176
     - 4,121

Figures
-------

Release 1.4 is run 28. The 1.0 GHz level of 1.5 is run 31, whose layout is
1.4's byte for byte, and the 1.2 GHz level is run 30 with its power and drop
of ``5b44a82``, which run 31 gave again. Power is at TT on sign-off's
extraction, each level at its own period; the load is in mW and each ratio is
over its own load.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (run 28)
     - 1.5, 1.0 GHz (run 31)
     - 1.5, 1.2 GHz (runs 30, 31)
   * - Setup, func, SS / TT / FF (ps)
     - +26.5 / +214.7 / +282.1
     - +26.5 / +214.7 / +282.1
     - +29.4 / +139.3 / +200.9
   * - Hold, func, SS / TT / FF (ps)
     - +17.5 / +13.7 / +7.4
     - +17.5 / +13.7 / +7.4
     - +18.9 / +14.4 / +6.9
   * - Hold, shift, SS / TT / FF (ps)
     - +17.5 / +13.7 / +7.4
     - +17.5 / +13.7 / +7.4
     - +12.2 / +11.8 / +6.9
   * - Cells synthesized, placed
     - 68,737, 85,087
     - 68,737, 85,087
     - 70,463, 82,658
   * - Hold cells: scan links, SRAM pins, data paths, all
     - 7,471, 170, 2,770, 10,411
     - 7,471, 170, 2,770, 10,411
     - 850, 95, 3,176, 4,121
   * - Spares, utilisation, SLVT share
     - 783, 60.2%, 6.21%
     - 783, 60.2%, 6.21%
     - 783, 60.0%, 14.57%
   * - Mean arrival at SS, skew at SS / TT / FF (ps)
     - 362.0, 42.4 / 33.3 / 30.3
     - 362.0, 42.4 / 33.3 / 30.3
     - 351.9, 70.0 / 53.4 / 43.2
   * - Clock slew at TT (ps)
     - 47.1
     - 47.1
     - 44.6
   * - Drop, VDD / VSS
     - 0.59% / 0.56%
     - 0.59% / 0.56%
     - 0.72% / 0.63%
   * - Data set 1: load, idle, prach16, strided
     - 18.159, 7.5%, 33.8%, 31.6%
     - 18.159, 7.5%, 33.8%, 31.6%
     - 22.450, 7.4%, 33.6%, 31.6%
   * - Data set 2
     - 18.751, 7.3%, 33.1%, 31.8%
     - 18.751, 7.3%, 33.1%, 31.8%
     - 23.188, 7.1%, 32.8%, 31.5%
   * - Data set 3
     - 19.060, 7.2%, 32.7%, 31.7%
     - 19.060, 7.2%, 32.7%, 31.7%
     - 23.616, 7.0%, 32.2%, 31.8%
   * - Data set 4
     - 19.166, 7.1%, 36.7%, 36.6%
     - 19.166, 7.1%, 36.7%, 36.6%
     - 23.712, 7.0%, 36.5%, 36.5%
   * - Data set 5
     - 18.159, 7.5%, 36.6%, **40.3%**
     - 18.159, 7.5%, 36.6%, **40.3%**
     - 22.450, 7.4%, 36.5%, **40.2%**
   * - Data set 6
     - 19.189, 7.1%, 38.0%, 35.7%
     - 19.189, 7.1%, 38.0%, 35.7%
     - 23.759, 7.0%, 37.8%, 35.9%

Data set 5's stride is over the requirements' bar at both levels, so neither
level is signed off for that PRACH stride (``signoff/pending``). At 1.2 GHz
data set 1's load rises by 23.6% against 20% for the clock alone: internal
power by 23.0% and switching power by 24.3%, from the netlist synthesized for
833 ps with faster adders and more SLVT cells, and leakage from 0.144 to
0.203 mW.
