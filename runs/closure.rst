Closure
=======

Run 14 left the frozen RTL one goal short of SIGNOFF PASS, with hold at FF at
+0.8 ps into an SRAM data pin and prach16 at 39.8% of the load, 0.2 points
inside its bar. The locked limits were then revised: the RE interval goal
reads at most 11 cycles, and the die area joins them as a goal of 29,370 to
29,390 µm². This record covers the work from there to the final pass, run 18.
Each class of miss or thin margin is given with its cause and fix, then the
figures before and after.

Limits and outline
------------------

The revised limits were copied from the lock, and the pending row of the RE
interval was dropped, so ``signoff/pending`` is empty. The floorplan no longer
sizes the core from the netlist it reads. The core of 211.140 x 132.030 µm,
derived once from the frozen netlist in the specification (section
Floorplan), is a set figure, and the floorplan check in CI holds its size, its
2.16 µm margins and its ratio. Every run below has the die of 29,378 µm².

Tool options
------------

``flow/cts.tcl`` and ``flow/eco.tcl`` passed options that OpenROAD's commands
do not have. They now take them by step from ``tools/layout_options.tcl``,
which the layout rules hand to them, and read as plain OpenROAD. Run 16 rebuilt
the frozen RTL (``fa507e2``) with the moved options from a clean clone of
``feaa70a`` and gave run 14's layout again: the same netlist (its SHA-256
unchanged), setup +29.3 ps, hold +0.8 ps, 76,904 cells of 13,136 µm², 489,104 µm
of wire and 774,674 vias. With the revised limits it ended SIGNOFF PASS, 29
checks passed.

Hold margin
-----------

Hold at FF was +0.8 ps into a bank SRAM's data pin. A chip's flat timing reads
hold inside the block a few picoseconds worse, so the specification now asks
for 5 ps at every corner in both modes (section Timing margins). Two causes
left the margin thin. The ECO stage repaired only endpoints under 2 ps. And its
own extraction read the SRAM data pins better than sign-off's: on trial f, an
endpoint-by-endpoint comparison of the ECO's re-extracted hold slack with
sign-off's at FF gave differences up to 2.8 ps, all on ``wd_in`` pins of the
SRAMs, whose wires run side by side down the channels, against a median of
0.4 ps over 3,041 endpoints under 12 ps.

The ECO stage now repairs every endpoint under 8 ps. Raising the clock tree
stage's margin instead was tried and dropped: at 10 ps it added 4,500 hold
cells before routing, where the ECO adds about 2,000 after it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold targets, tree / ECO (ps)
     - ECO hold cells
     - Sign-off hold SS / TT / FF (ps)
   * - run 16 (frozen RTL)
     - 5 / 2
     - 0 delay cells, repair only
     - +7.7 / +5.6 / +0.8
   * - trial f
     - 5 / 7
     - 1,255
     - +15.8 / +9.2 / +4.9
   * - trial g
     - 5 / 8
     - 2,222
     - +16.0 / +10.6 / +6.1
   * - trial d
     - 10 / 7
     - 8,498 hold cells in the tree stage
     - not run

Power
-----

The requirements bound idle at 15% and prach16 at 40% of the load, and the
closure aimed at 38.5% for prach16. The figures were measured on seeds 1 to 3
on run 16's netlist with sign-off's extraction at TT
(``make power-figures POWER_SEEDS="1 2 3"``). The four power runs replay fixed
case files with a fixed ``pclk`` phase, so the seed changes only the start
values of flops that no reset reaches and the forward bus words. The spread
is therefore small.

.. list-table::
   :header-rows: 1

   * - Seed
     - Load (mW)
     - Idle
     - prach16
     - Strided prach16
   * - 1
     - 18.7073
     - 11.406%
     - 39.849%
     - 37.925%
   * - 2
     - 18.7071
     - 11.404%
     - 39.848%
     - 37.924%
   * - 3
     - 18.7073
     - 11.401%
     - 39.848%
     - 37.924%

The breakdown by cause showed what does not follow the workload. In prach16
the free-running tree took 1.25 mW (6.7 points), of which it spent 0.49 mW on
the 78 lane gates, 0.27 mW on the 60 bank gates and 0.14 mW on the SRAM clock
pins with their buffers. The lanes' gated stages took about 3.7 points more
than a 16-of-64 share, because the enabled steps of prach16 follow each other
and toggle 0.42 to 0.44 of their bits against 0.31 in the load. The derotation
works on every RE (2.6 points).

Three changes were tried.

1. Each SRAM is clocked through a gate opened by its request, inside the SRAM
   wrapper (``cae474f`` to ``5f2d350``). Each pair has a BUFx6f at its channel
   mouth that clocks two ICGx8DC gates. Smaller gates gave the SRAM pin over
   100 ps of slew, and gates hung straight on leaf nets slowed those leaves'
   registers by 30 ps. The SRAM branch fell from 0.124 mW to 0.037 mW.
2. One group gate per accumulator bank over its 10 gates and 40 flag flops
   (trial h). Nested under it, the bank gates made the gated branches one gate
   deeper. The tree grew from about 1,190 to 1,413 buffers, its mean latency
   rose by 18 ps, setup at SS fell to +9.2 ps, and the gated branches took
   0.20 mW more. On the flow's extraction the free-running tree stayed at
   1.36 mW, so prach16 fell by 0.009 mW only. The change was taken out again
   (``c41e765``).
3. Group gates over the lanes' rarely open gates and over the selector and
   register file were not built, since they nest gates the same way as the
   bank gates. Moving the lanes' first and emit flags behind their stage
   gates was not built either, because those flags would then keep values that
   the RTL clears today.

.. list-table::
   :header-rows: 1

   * - Layout
     - Load (mW)
     - Idle
     - prach16
     - Strided
     - Extraction
   * - run 16 (frozen RTL)
     - 18.707
     - 11.4%
     - 39.8%
     - 37.9%
     - sign-off
   * - run 17 (SRAM gates)
     - 18.813
     - 11.4%
     - 39.9%
     - 37.8%
     - sign-off
   * - run 17 (SRAM gates)
     - 18.994
     - 11.4%
     - 39.9%
     - 37.8%
     - flow
   * - trial h (and bank group gates)
     - 19.175
     - 10.9%
     - 39.5%
     - 37.5%
     - flow
   * - trial i (final RTL)
     - 19.015
     - 11.1%
     - 39.7%
     - 37.8%
     - flow
   * - run 18 (final, seeds 1 to 3)
     - 18.833
     - 11.2%
     - 39.7%
     - 37.8%
     - sign-off

The SRAM gates took 0.09 mW off every workload, but the rebuilt tree of run 17
took 0.11 mW more than run 16's in its free-running part. The tree builder's
result moves by about 0.1 mW from one netlist to the next, which is about half
a point of the prach16 ratio. In run 18, prach16 is 39.7% of the load on each
of seeds 1 to 3, 0.3 points inside its bar, and idle is 11.2%. The causes that
could be found give less than the aim of 38.5%. What limits it is the free-running tree that clocks the 166
gates and 333 flops that stay on it, and the derotation, which works on every
RE.

Shift exception
---------------

``constraints/shift.sdc`` cut the paths from the APB inputs to the APB outputs
within ``pclk`` with no proof behind it. The shift protocol holds the APB idle,
so the constraints now state ``psel`` at 0 by case analysis (specification,
section Modes). That blocks the only such paths, through the access phase to
``pready`` and ``pslverr``. The scan shift bench already holds ``psel`` at 0.
With ``psel`` held, the shift bound from ``presetn`` to the APB outputs matched
no path, which sign-off's exceptions check reported in run 17, so that bound
was removed too.

Overrun count
-------------

The bench gap work found that OVERRUN_COUNT counted a dropped block once for
each cycle in which one of its lanes dropped its part (design review, I9). The
top now passes one lane report per emission frame, and the counters run checks
three beam enable patterns. The fix moved the RTL freeze to ``eccd6b6``.

Trial layouts
-------------

The trials were layouts of the working commits, each rebuilt with ``make
final`` from synthesis to GDS and judged first on the ECO stage's own timing.
Trials f, g and i were also timed by sign-off's slack check alone
(``signoff run --only slack``), and trials h and i had their power measured on
the flow's own extraction. Trial i is the final RTL and flow, and its netlist is
the one run 18 built again.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - What it showed
   * - c
     - SRAM gates ICGx8DC behind one BUFx6f a pair
     - skew 28.8 ps and tree slew 54 ps at SS before routing, as before the gates
   * - d
     - hold targets 10 ps in the tree stage and 7 ps in the ECO
     - 8,498 hold cells in the tree stage, against 3,990
   * - f
     - hold targets 5 ps and 7 ps
     - 1,255 ECO hold cells; sign-off hold +4.9 ps at FF
   * - g
     - hold targets 5 ps and 8 ps
     - 2,222 ECO hold cells; sign-off setup +40.3 ps, hold +6.1 ps at FF
   * - h
     - and a group gate for each bank
     - 1,413 tree buffers; ECO setup +9.2 ps at SS; prach16 39.5% on the flow's extraction
   * - i
     - overrun count fix, no bank gates
     - sign-off setup +32.7 ps, hold +5.6 ps at FF; prach16 39.7% on the flow's extraction

Final figures
-------------

Run 18 is ``make signoff`` on ``60c57d9`` from a clean clone with an empty
HOME and ``--record``. The sign-off command gave SIGNOFF PASS with 29 checks
passed and nothing open, and every check of the project's own passed. Its
worst paths and other figures are in ``runs/signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (``fa507e2``)
     - Run 18 (``60c57d9``)
   * - Verdict
     - SIGNOFF OPEN (RE interval goal of 8 cycles)
     - SIGNOFF PASS
   * - Setup, func, SS
     - +29.3 ps
     - +32.7 ps
   * - Hold, func and shift, SS / TT / FF
     - +7.7 / +5.6 / +0.8 ps
     - +12.8 / +11.3 / +5.6 ps
   * - Cells synthesized, placed
     - 67,883, 76,904
     - 67,931, 78,230
   * - Cell area, utilisation
     - 13,136 µm², 57.5%
     - 13,265 µm², 58.0%
   * - Die area
     - 29,378 µm²
     - 29,378 µm²
   * - Static drop on VDD
     - 1.00% (7.0 mV)
     - 0.70% (4.9 mV)
   * - Load, seed 1
     - 18.707 mW
     - 18.833 mW
   * - Idle, seeds 1 to 3
     - 11.40% to 11.41%
     - 11.18%
   * - prach16, seeds 1 to 3
     - 39.85%
     - 39.73%
   * - Strided prach16, seeds 1 to 3
     - 37.92% to 37.93%
     - 37.78%

Run 14's seeds come from run 16, which rebuilt the same netlist. The static drop
fell with the SRAMs' own power, which their Liberty charges on every clock edge.
Clocked only for a request, the eight SRAMs took 2.3 mW in the load instead of
22.6 mW (run 17 against run 16, figures that the ratios leave out).

Not checked
-----------

The capture path of the scan flops has no ATPG patterns, antennas are not
judged because the kit has no antenna rules, and the deck checks 62 of the
die's 308 windows. Hold and setup on SRAM paths rest on the SRAM's typical-only
view with a 10% derate.
