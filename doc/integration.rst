Sculptor-BSE integration notes
==============================

Sculptor-BSE is hardened flat in ASAP7 as the block ``sculptor_bse``, a
rectangle of 215.460 µm by 136.350 µm with its origin at the lower left corner.
It has a compute clock ``clk`` at 1 GHz and an APB clock ``pclk`` at 100 MHz,
which are asynchronous. Signals use M1 to M7 inside the block, and its supplies
come in on M9. This document gives what you need to place the block in a chip,
feed its supplies and clocks, and time it from its views. The function of every
port is given in *Sculptor-BSE interface*, and the design in *Sculptor-BSE
specification*.

The figures below are those of the layouts handed off, whose views are
committed in ``views/`` and ``views/1200``: run 33, the recorded sign-off pass
of both levels on ``e7b264d`` (*runs/signoff.rst*, *runs/repairs.rst*), taken
from its records or from the project's report targets on its layouts. A row
that gives a figure measured otherwise says so.

Revisions
---------

ID[15:8] names the function that software sees. Releases 1.0 and 1.1 and the
base layers of release 1.2 are revision 0x01 (ID 0x5342_0106). The metal-only
ECO of release 1.2 and release 1.3 are revision 0x02 (ID 0x5342_0206), in
which CTRL[1] is STEER_HOLD (*Sculptor-BSE interface*, Steering output).
Software that writes CTRL[1] as 0 sees no difference between the revisions, so
read ID[15:8] before you use STEER_HOLD.

Release 1.4 has release 1.3's function and ID. Its RTL puts 121 more
registers behind clock gates without changing any value that is read, and a
lockstep simulation against 1.3 finds no difference at any output in any
cycle. Its layout, clock tree and views are new.

Release 1.5 keeps release 1.4's RTL, function, ID, outline, pins and port
budgets. Release 1.6 keeps the ID, register map, outline, pins and port
budgets, and its RTL differs from release 1.5's in what the pins show: each
bank engine takes the oldest unfinished occasion's energies first, so that a
result can come earlier when a newer occasion's short blocks follow
(*Sculptor-BSE specification*, section Accumulator banks); the APB bridge takes
both resets at ``pclk`` edges and holds ``irq`` low while it sees
``presetn`` asserted (section Resets); and scan chain 15 holds two more flops.
Its layouts of both levels are new, with new clock trees and a new order of the
flops on every scan chain (by clock branch at both levels), and the 1.2 GHz
level clones some clock gates. Take the views and a test program of the
release whose layout the chip uses.

Release 1.2's ECO and release 1.3 have the same function, the same outline,
pins, supplies, clocks and port budgets, and the same ID, but they are
different layouts: release 1.3 is a new base in which every mask may change.
Tell them apart by their views and GDS, not by a register. Take the views of
the layout whose masks the chip uses: those of release 1.2's ECO are in
``views/eco/`` of ``2695f8d``, and those of release 1.3 in ``views/`` of the
release 1.3 commit. The scan chains differ in length and order between the
two, so a test program is written for one of them.

Each level's layout holds 783 spare cells in 43 clusters for later fixes
(*runs/spares.rst*; ``make spare-map`` places them on a layout). Their flops
shift on the scan chains like every other flop, so the chain lengths in the Scan
section include them. The cluster gates take their clock from a root spare gate
that is shut in functional mode. A later metal ECO that clocks a new register
from a spare flop:

1. drives that cluster's gate enable with the register's write enable;
2. drives the root gate's enable from the root cluster's spare OR2, whose
   inputs are ``scan_en`` and the same write enable, in place of ``scan_en``;
3. keeps the flop on its chain.

The spare branch then draws its clock only in the cycles in which the new
register loads: 0.122 mW at 1.0 GHz and 0.155 mW at 1.2 GHz in each such cycle
(``make spare-clock-power``), so under 0.001 mW for a register written once an
occasion, and the power figures and ratios below stay as they are after such an
ECO. A register whose write enable were 1 in every cycle would add that power
to every workload: at either level idle would rise by 0.7 points of the load
and a PRACH ratio near 40% by 0.4 points. Wiring the root gate's enable to a
constant 1 would do the same.

The 1.2 GHz level
-----------------

``sculptor_bse_1200`` is the same block at a ``clk`` period of 0.8333 ns: same
module name, pins, outline, supplies and register map, and the same latency in
cycles. Take it where the front end sends more than 90.9 M REs/s a stream, up
to 109.1 M REs/s. Its views are in ``views/1200`` and ``build/1200/views``
(``make views LEVEL=sculptor_bse_1200``), and its constraints are
``constraints/func_1200.sdc`` with ``constraints/shift.sdc``. The figures below
are those of run 33 on ``e7b264d`` at each level; the clock arrivals of both
levels are in `Clocks and resets`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sculptor_bse``
     - ``sculptor_bse_1200``
   * - RE and ``slot_strobe`` input delay, forward bus in and out, steering out
     - 450, 400, 500, 550 ps
     - 375, 333.4, 416.7, 458.4 ps
   * - Port registers from the mean ``clk`` arrival, worst corner
     - 20.4 ps
     - 15.1 ps in ``func``; 19.1 ps in ``shift``, at a spare flop
   * - Views against flat timing on the views' own parasitics, worst port
     - 0.75 ps
     - 0.60 ps
   * - Power of the sign-off workload at TT, SRAMs included
     - 39.78 mW
     - 48.57 mW
   * - Static drop, VDD / VSS
     - 1.74% / 1.01%
     - 0.70% / 0.73%
   * - Load of data set 1; strided prach16 of data set 5
     - 17.701 mW; 7.097 mW (**40.1%**)
     - 22.441 mW; 9.271 mW (**41.3%**)

The figures of data sets 1 to 6 at 1.2 GHz (load, idle and both prach16
workloads) are in ``runs/power_data_sets_1200.csv`` and
``runs/power_data_sets_grid_1200.csv``. They were measured by the pass's own
make targets on a build whose netlist and parasitics equal run 33's byte for
byte, beside the pass, which was stopped before its own power steps at this
level (*runs/repairs.rst*). The level is not signed off for the strided
prach16 of data set 5, as the 1.0 GHz level is not (`Power`_), and data set
6's prach16 reads 38.7%, over the aim of 38.5% and under the bar.

The steering latency is 55 to 93 cycles, 46 to 78 ns at 1.2 GHz. The port
budgets keep the requirements' shares of the period, so a chip that moves to
the 1.2 GHz level must meet 45% of 833 ps at the RE and strobe inputs, not
450 ps. In the drop analysis each SRAM is taken as 2.4 mW, the requirements'
2 mW scaled to the clock.

Views
-----

``make views`` writes every view of the final layout into ``build/views``. The
LEF abstract and the three Liberty files are also committed in ``views/``, and
sign-off checks that the committed files equal the ones just built, so the
copies in ``views/`` always belong to the signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File in ``build/views``
     - Contents
   * - ``sculptor_bse.lef``
     - abstract with pin shapes, obstructions on M1 to M9 and the M9 supply pins
   * - ``sculptor_bse_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of ``func`` mode at each corner, in ps and fF
   * - ``sculptor_bse_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed wires
   * - ``sculptor_bse_func.sdc``, ``sculptor_bse_shift.sdc``
     - the block's constraints of each mode, as the timer holds them at TT
   * - ``sculptor_bse.v``
     - routed netlist, without taps and fillers
   * - ``sculptor_bse.gds``
     - layout, in which each SRAM is an empty cell
   * - ``activity/load.saif``, ``idle.saif``, ``prach16.saif``
     - activity of the three power figures, written by ``make power-figures``
       after sign-off, for bench seed 1 over the window that
       ``activity/power_figures.csv`` gives with each figure

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold
   * - TT
     - 0.70 V
     - 25 C
     - hold, clock slew and power
   * - FF
     - 0.77 V
     - 0 C
     - hold

Each Liberty file is written in a session that loads only its own corner, and
from constraints without the port drivers, so that neither the delays of another
corner nor the driver of the clock pin can enter the model. The parasitics come
from the layout's own extraction of its final stage. The platform has one set of
extraction rules, so the three SPEF files are the same. Sign-off extracts the
same layout again with its own tool. Timed flat on those parasitics of run 33
(``scripts/view_timing.py``, as *runs/repairs.rst* gives it), the ports read
worse than the views by up to the amounts below at SS, and by at most 3.5 ps
(1.0 GHz) and 5.2 ps (1.2 GHz) at FF:

.. list-table::
   :header-rows: 1

   * - Flat timing worse than the view, SS
     - ``sculptor_bse``
     - ``sculptor_bse_1200``
   * - Input setup
     - 2.6 ps (``re_data[3]``)
     - 3.3 ps (``pwdata[0]``)
   * - Input hold
     - 4.7 ps (``pwdata[1]``)
     - 7.4 ps (``re_sos``)
   * - Clock to output, max, later
     - none: every port reads earlier flat
     - 3.3 ps (``steer_donor_beam[4]``)
   * - Clock to output, min, earlier
     - 7.2 ps (``prdata[4]``)
     - 7.9 ps (``steer_donor_beam[5]``)

Keep that much margin on the chip's side of each port when you time it with the
views, or time it flat with sign-off's extraction.

The setup and hold arcs of the Liberty views already contain the block's 5% cell
and wire derates. The clock-to-output arcs are nominal and take the derates of
the chip. Apply the same 5% early and late cell derates to the block's cell as
to the rest of the chip, and do not derate its checks. The figures in `Timing of
the ports`_ are timed that way.

Placement and pins
------------------

West and east pins are on M4 and north pins on M5. Every pin is 0.024 µm by
0.084 µm on the die edge, and the south edge has none. Positions are the pin
centres, in µm from the block's origin.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Ports
     - Position
   * - West
     - ``fwd_in``
     - y from 3.180 (bit 0) to 43.164 (bit 255)
   * - West
     - ``re_valid``, ``re_sos``, ``re_last``, ``re_data``
     - y from 79.692 (``re_valid``) to 98.700 (``re_data[95]``), in that order
   * - East
     - ``fwd_out``
     - the heights of ``fwd_in``, bit for bit
   * - North
     - ``scan_in[n]``, ``scan_out[n]`` for n = 0 to 14
     - one pair over each fifteenth of the core, from x = 5.676 to 209.772
   * - North
     - ``scan_mode``, ``scan_en``, ``clk``, ``rst_n``
     - x = 105.708, 106.716, 107.724 and 108.732
   * - North
     - steering outputs
     - x from 120.396 (``steer_valid``) to 137.292 (``steer_window[3]``)
   * - North
     - ``slot_strobe``
     - x = 145.740
   * - North
     - ``pclk``, ``presetn``, APB and ``irq``
     - x from 154.188 (``pclk``) to 206.988 (``irq``)
   * - North
     - ``scan_in[15]``, ``scan_out[15]``
     - x = 209.100 and 211.212

Keep the RE and forward bus drivers to the west of the block and the receivers
of ``fwd_out`` to the east. The forward bus crosses the block in its south band
over the SRAMs, so ``fwd_out`` leaves at the heights at which ``fwd_in``
entered.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 only. They are vertical straps 1.6 µm wide
from y = 2.151 µm to 134.199 µm (``VDD``) and to 134.560 µm (``VSS``), one of
each net every 10.8 µm. Your grid must join every strap.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Left edges (µm)
   * - ``VSS``
     - 20
     - 3.36 + 10.8·k, k = 0 to 19
   * - ``VDD``
     - 19
     - 8.76 + 10.8·k, k = 0 to 18

The LEF obstructs M1 to M9 over the block, and M8 and M9 carry its power mesh
alone.

The static drop limit is 2% per rail (14 mV at 0.7 V), and the drops of the
block and of the chip's grid add. The block's own drop was measured with every
M9 strap held at the supply, so your grid must keep its drop at the straps
within what the block leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sculptor_bse``
     - ``sculptor_bse_1200``
   * - Limit per rail
     - 2% (14.0 mV)
     - 2% (14.0 mV)
   * - Block's own worst drop, ``VDD``
     - 1.74% (12.2 mV)
     - 0.70% (4.9 mV)
   * - Block's own worst drop, ``VSS``
     - 1.01% (7.0 mV)
     - 0.73% (5.1 mV)
   * - Left for the chip's grid up to the M9 straps, ``VDD``
     - **0.26% (1.8 mV)**
     - 1.30% (9.1 mV)
   * - Left for the chip's grid up to the M9 straps, ``VSS``
     - 0.99% (7.0 mV)
     - 1.27% (8.9 mV)

At 1.0 GHz the worst drop lies at a slew-repair buffer in the lowest rows beside
bank 0's set B SRAM (x = 55.7 µm, y = 3.0 µm), where the rails reach the grid
from one side only, so a chip grid at that level must drop no more than
1.8 mV on ``VDD`` up to the straps. The spot has not been analysed further
(*Sculptor-BSE design review*, row W8). The block's drop takes each SRAM as
2 mW at 1.0 GHz and 2.4 mW at 1.2 GHz, because the SRAM model has no power
data, so the figures are estimates.

Power
-----

The power figures are at TT on sign-off's extraction, with the activity of the
bench's workloads on the routed netlist. They leave out the SRAMs, whose model
has no power data, and give the forward pipe apart, because its power follows
the traffic of the forward bus rather than the block's function.

.. list-table::
   :header-rows: 1

   * - Data set
     - load, 64 beams (mW)
     - idle
     - prach16, 16 contiguous beams
     - prach16, every fourth beam
   * - 1
     - 17.701
     - 1.249 mW (7.1%)
     - 5.929 mW (33.5%)
     - 5.554 mW (31.4%)
   * - 2
     - 18.289
     - 6.8%
     - 5.999 mW (32.8%)
     - 5.754 mW (31.5%)
   * - 3
     - 18.596
     - 6.7%
     - 6.035 mW (32.5%)
     - 5.894 mW (31.7%)
   * - 4
     - 18.703
     - 6.7%
     - 6.848 mW (36.6%)
     - 6.806 mW (36.4%)
   * - 5
     - 17.701
     - 7.1%
     - 6.429 mW (36.3%)
     - 7.097 mW (**40.1%**)
   * - 6
     - 18.721
     - 6.7%
     - 7.079 mW (37.8%)
     - 6.706 mW (35.8%)

The table is of the 1.0 GHz level; `The 1.2 GHz level`_ names the files that
hold the same figures at 1.2 GHz. The forward pipe takes about 3.74 mW apart at
1.0 GHz (4.34 mW at 1.2 GHz), in every workload. Each share is of the load of
the same data set. Data set 1 is the bench's own cases, and data
sets 2 to 6 come from data seeds 2 to 6 of ``model/make_cases.py``, which draw
other RE values, codebook order, beam enables and timing for the same
workloads. The PRACH runs of data sets 1 to 3 enable coarse beams at multiples
of 90 degrees, which need no 181 scaling. Data set 4 enables 16 beams of the
load's own grid codebook, and data sets 5 and 6 the worst ones: in data set 5,
on data set 1's ordered grid, beams 0 to 15 (12 with two odd phases) and beams
1, 5, ..., 61 (all 16 with two); in data set 6 a drawn order with 16 contiguous
beams and a stride-4 set all with two. The block is not signed off for a PRACH
occasion that enables an all-odd stride of the ordered grid, which reads 40.1%
of the load against the bar of 40%; plan for about 7.10 mW in such an occasion
(9.27 mW at 1.2 GHz). The clock tree's power changes from one build of the
layout to the next, so the figures are those of this layout. The SAIF behind the
load, idle and prach16 figures of data set 1, its figures and the summary of the
data sets are in ``build/views/activity`` after ``make signoff``.

Clocks and resets
-----------------

Balance your clock to the mean arrival at the block's registers, because the
port budgets count from that mean. The block carries ``clk`` from its pin on
a trunk of its own to a tap at the centre of each unit, and delays each gated
branch below its gate to a common time (*Sculptor-BSE specification*, section
Clock distribution; tap points in ``runs/clock_taps.csv`` and
``runs/clock_taps_1200.csv``). The figures below come from ``make
clock-report`` on the layouts of run 33, with each clock pin driven by
``BUFx4_ASAP7_75t_L`` as the constraints model your driver, and each arrival
taken midway between its early and late derated values. The skew is the
latest arrival less the earliest. The Liberty views give the latency from the
clock pin alone, as a function of its slew, in the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - ``clk`` registers, earliest (ps)
     - ``clk`` registers, mean (ps)
     - ``clk`` registers, latest (ps)
     - ``clk`` skew (ps)
     - ``pclk`` registers, mean (ps)
   * - ``sculptor_bse``
     - SS
     - 320.4
     - 339.3
     - 359.6
     - 39.2
     - 116.8
   * - ``sculptor_bse``
     - TT
     - 234.5
     - 249.9
     - 262.7
     - 28.2
     - 85.9
   * - ``sculptor_bse``
     - FF
     - 186.1
     - 199.5
     - 210.4
     - 24.3
     - 68.3
   * - ``sculptor_bse_1200``
     - SS
     - 350.4
     - 374.9
     - 394.3
     - 43.9
     - 115.1
   * - ``sculptor_bse_1200``
     - TT
     - 258.5
     - 274.6
     - 285.4
     - 27.0
     - 84.8
   * - ``sculptor_bse_1200``
     - FF
     - 206.1
     - 218.2
     - 226.6
     - 20.6
     - 67.8

Sign-off leaves at least 5 ps of hold slack inside the block at SS, TT and FF,
in both modes (*Sculptor-BSE specification*, section Timing margins). The
least hold slack is +19.7 / +13.9 / +7.8 ps at SS / TT / FF in ``func`` and
+18.5 / +12.3 / +7.8 ps in ``shift`` at 1.0 GHz, and +18.3 / +13.7 / +6.7 ps
and +8.6 / +10.8 / +6.7 ps at 1.2 GHz. The least at FF lies at the write data
input of an SRAM (bank 1's set B at 1.0 GHz, set A at 1.2 GHz), whose timing
view is an estimate (`SRAM model`_). That margin
is meant for your flat timing, which reads hold inside a block of this size 4 to
6 ps worse than the block's own timing. Views hide the paths inside the block,
so time the chip flat at FF with ``sculptor_bse.v`` and its SPEF before you
release it.

Both clocks must run while either reset is asserted, because every flop past
the reset synchronisers has a synchronous reset. Either reset may be asserted
alone or together with the other.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer
     - the whole ``clk`` domain
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB bridge and the ``irq`` flop

Each reset pin feeds two-flop synchronisers, so its edges need no timing
relation to either clock. The APB bridge takes both resets at ``pclk`` edges,
so PREADY, PSLVERR and PRDATA change only after a rising edge of ``pclk``, also
when a reset pin falls. While the ``clk`` domain is in reset, APB accesses
complete at once with PSLVERR. What each reset leaves behind is given in
*Sculptor-BSE specification*, section Resets.

Timing of the ports
-------------------

The budget of every port is given in *Sculptor-BSE interface*, section Ports. An
input delay is the latest arrival after the mean clock arrival at the block's
registers, and an output delay is the time the receiver needs before the next
edge. The front end must send REs at least S cycles apart (11 at L = 6), and
hold ``slot_strobe`` high for one cycle only, since each sampled 1 counts as a
strobe.

The forward bus passes through exactly two ``clk`` register stages. Stage 1
stands by the west edge and stage 2 by the east edge, so ``fwd_out`` follows
``fwd_in`` by two cycles, and the wires between the stages have a whole cycle.
The stages have no reset and keep passing data through both resets.

The table gives each port group's figures as the Liberty views give them, beside
flat timing of the routed netlist with its SPEF and ``constraints/func.sdc``,
one corner a session. Every port switches at its clock edge at the block's pins,
without uncertainty, so an input's figures are its setup and hold against the
clock pin, and an output's are its clock-to-output delays. Each figure is that
of the worst port in its group, and the difference is the largest between the
view and flat figures of any one port. ``make views-check`` writes this table
to ``build/view_check/view_timing.txt`` and fails if a port differs by more than
3 ps. The figures are of the 1.0 GHz layout of run 33, whose views are
committed; ``make views-check LEVEL=sculptor_bse_1200`` writes the same table
for the 1.2 GHz level.

.. list-table::
   :header-rows: 1
   :widths: 16 7 19 10 10 8 10 10 8

   * - Ports
     - Clock
     - Figure (ps)
     - SS view
     - SS flat
     - SS diff
     - FF view
     - FF flat
     - FF diff
   * - RE input
     - ``clk``
     - setup
     - -18.1
     - -18.1
     - +0.0
     - -9.9
     - -9.9
     - +0.0
   * - RE input
     - ``clk``
     - hold
     - 256.6
     - 256.6
     - +0.0
     - 152.6
     - 152.6
     - +0.0
   * - forward bus in
     - ``clk``
     - setup
     - -131.2
     - -131.2
     - +0.0
     - -94.1
     - -94.1
     - +0.0
   * - forward bus in
     - ``clk``
     - hold
     - 249.4
     - 249.4
     - +0.0
     - 155.1
     - 155.1
     - +0.0
   * - forward bus out
     - ``clk``
     - clock to output, max
     - 521.2
     - 520.9
     - +0.4
     - 290.7
     - 290.4
     - +0.3
   * - forward bus out
     - ``clk``
     - clock to output, min
     - 405.7
     - 405.9
     - -0.4
     - 231.8
     - 231.8
     - -0.1
   * - slot strobe
     - ``clk``
     - setup
     - 106.7
     - 106.7
     - +0.0
     - 46.9
     - 46.9
     - +0.0
   * - slot strobe
     - ``clk``
     - hold
     - 234.8
     - 234.8
     - +0.0
     - 144.4
     - 144.4
     - +0.0
   * - steering
     - ``clk``
     - clock to output, max
     - 553.4
     - 553.2
     - +0.4
     - 305.0
     - 305.0
     - +0.2
   * - steering
     - ``clk``
     - clock to output, min
     - 432.4
     - 432.6
     - -0.4
     - 244.7
     - 244.8
     - -0.3
   * - APB inputs
     - ``pclk``
     - setup
     - 134.8
     - 134.7
     - +0.1
     - 75.0
     - 75.0
     - +0.1
   * - APB inputs
     - ``pclk``
     - hold
     - 52.3
     - 52.3
     - +0.0
     - 37.7
     - 37.7
     - +0.0
   * - APB outputs
     - ``pclk``
     - clock to output, max
     - 513.2
     - 512.4
     - +0.8
     - 281.0
     - 280.7
     - +0.3
   * - APB outputs
     - ``pclk``
     - clock to output, min
     - 76.6
     - 76.6
     - -0.2
     - 44.8
     - 44.8
     - -0.1
   * - interrupt
     - ``pclk``
     - clock to output, max
     - 366.2
     - 365.6
     - +0.6
     - 189.7
     - 189.5
     - +0.2
   * - interrupt
     - ``pclk``
     - clock to output, min
     - 202.4
     - 202.5
     - -0.1
     - 106.6
     - 106.6
     - -0.0

The RE input takes ``re_valid``, ``re_sos``, ``re_last`` and ``re_data``, and
the APB inputs and outputs take every APB port. ``paddr[1:0]`` reach no
register, because the registers are word aligned. The smallest APB output
figure is the path from ``psel`` through the access logic to ``pready``, not a
clock-to-output delay. The figures count from the edge at the block's clock pin
and so include the latency of its own tree. A negative setup (as on ``fwd_in``)
means that data may arrive after the edge reaches the clock pin.

Scan
----

The block has 16 scan chains, each between ``scan_in[n]`` and ``scan_out[n]``.
The six flops of the reset synchronisers are not scanned.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each, at both levels
   * - 0 to 14
     - ``clk``
     - 1,268 or 1,269
   * - 15
     - ``pclk``
     - 85

To shift, set ``scan_mode`` and ``scan_en`` to 1, run both clocks at 10 ns, hold
``rst_n`` and ``presetn`` high and keep the APB idle with ``psel`` low. In
``scan_mode`` every clock gate is open and each reset synchroniser's output
follows its pin. In ``func`` both ``scan_mode`` and ``scan_en`` are 0.

The chains are stitched after placement, each along a column of the core with
the flops of each clock branch one after another (from release 1.6 at both
levels; the 1.0 GHz level of 1.5 and earlier took them by location alone), and
the placement stage writes the order of every chain to
``build/layout/scan_chains.txt``. The order differs between releases, so a
test program is written for one layout. The scan
flops have an inverted output only, so a bit can change polarity from one flop
to the next. ``make scan-shift`` shifts a pattern through every chain of the
final netlist and checks each flop.

SRAM model
----------

The eight SRAMs are ``fakeram7_256x32`` macros of the platform. Their Liberty
view has a typical corner only, which the block's constraints derate by 10% at
every corner, and no power data. The GDS holds each SRAM as an empty cell, so
your own layout of the macro must be merged in its place.

Two kinds of figure are therefore estimates: the block's setup and hold slack on
paths into and out of the SRAMs, and the static drop, which takes each SRAM as
2 mW at 1.0 GHz and 2.4 mW at 1.2 GHz. The block's power figures leave SRAM
power out. No port path passes
through an SRAM, so the port figures of the views do not depend on the SRAM
model.
