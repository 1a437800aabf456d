Sign-off passes
===============

``make signoff`` rebuilds the layout from synthesis to GDS in a clean build
folder, runs the sign-off command on it with both modes at every corner, and
then runs the project's own checks (``scripts/signoff_steps.sh``). Runs 9, 10,
14 and 15 came before the revised limits, and runs 16 to 19 after them. Run 20
is the first pass of release 1.1, after the power recovery.

Run 9 (``066cd78``)
-------------------

The first pass after the power grid change ended SIGNOFF OPEN with every check
passing but hold. One scan-in pin missed by 2.3 ps at FF in both modes. Its
capture clock came through a BUFx3 that a BUFx10 drove over 120 µm of wire,
below the energy gate of bank 0, set 1, and that buffer's input saw 84 ps of
slew at TT on sign-off's parasitics. Static drop was 0.83% and the deck found
no marker.

Run 10 (``4faca80``)
--------------------

With the tree's wires bounded to 60 µm, every timing check passed (setup
+42.9 ps, hold +2.0 ps), and the pass failed only on the pending rows that
nothing failed under any more. The power step had not landed yet.

Run 14 (``fa507e2``, RTL frozen)
--------------------------------

The pass ran on ``fa507e2`` with the pending list of the commit that records
it, which drops the row for the missing record. It ended with every check of
the sign-off command
passing but the goal on the RE interval, which is listed as open (see the
README), and every check of the project's own passing. Its figures are in
``runs/signoff.csv``, written with ``--record``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 391 s
   PASS  clocks       16 of 16 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 877 s
   PASS  lvs          7 of 7 items passed, 217 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  gatesim      20 of 20 items passed, 733 s
   OPEN  goals        3 of 4 items passed, 0 s
         fail bench_re_interval_cycles: 11 (at most 8) [open: ...]
   SIGNOFF OPEN sculptor_bse (not signed off): 27 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  layout
   OPEN  signoff: every failure is in signoff/pending
   PASS  equivalence
   PASS  scan_shift
   PASS  four_state
   PASS  utilisation
   PASS  slvt_share
   PASS  clock_report
   PASS  power_ratios
   PASS  views
   9 passed, 1 open, 0 failed

The whole pass took 36 minutes on eight threads, of which the sign-off command
took 20.

Run 15 repeated the pass on ``12eaf75``, which adds only records to
``fa507e2``, in a fresh clone with an empty HOME. It gave the same figures,
and the record check, which compares them with ``runs/signoff.csv``, passed
(SIGNOFF OPEN with 28 checks passed, open only on the goal). The project's own
checks again gave 9 passed, 1 open and 0 failed, in 37 minutes.

Worst paths
~~~~~~~~~~~

The worst path of each check in each mode and corner, from sign-off's
reports, with extracted parasitics and 5% derates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func, SS
     - +29.3
     - lane 0 ``multiple_five_y[54]`` to ``scaled_y[55]``
     - +7.7
     - ``u_selector.donor_copy1[219]`` to a forward pipe register (scan shift path)
   * - func, TT
     - +217.6
     - an SRAM of bank 0 to itself
     - +5.6
     - the same as at SS
   * - func, FF
     - +293.3
     - ``re_valid`` to the derotation input gate
     - +0.8
     - ``held_write_data[0]`` of bank 1, set B, to its SRAM's data input
   * - shift, SS
     - +173.3
     - APB bridge ``hold_word[1]`` to ``result_data[3]``
     - +7.7
     - the same as in func
   * - shift, TT
     - +425.1
     - the same as at SS
     - +5.6
     - the same as in func
   * - shift, FF
     - +564.8
     - the same as at SS
     - +0.8
     - the same as in func

Other figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed, cell area, utilisation
     - 76,904, 13,136 µm², 57.5%
   * - Signal wire length, vias
     - 489,104 µm, 774,674
   * - Router violations, deck markers beyond the stock classes
     - 0, 0 (62 of 308 windows of 10 µm checked)
   * - Static drop on VDD
     - 1.00% (7.0 mV)
   * - Clock skew, latency, clock-pin slew (sign-off)
     - 27.4 ps, 286 ps, 29.7 ps
   * - Port registers from the mean arrival (sign-off)
     - 12.3 ps
   * - Largest slew in the clk tree at TT (clock report)
     - 44.0 ps, at a register file gate
   * - SLVT share
     - 5.71% of cells
   * - Power at TT, idle / prach16 / strided of the load
     - 11.4% / 39.8% / 37.9% of 18.71 mW

The tightest margins are hold into the SRAM data pins at FF (+0.8 ps) and the
prach16 ratio (0.2 points). The SRAM's Liberty has one typical view, which the
constraints derate by 10% at every corner, so the hold figure into it is an
estimate.

Run 16 (``feaa70a``, frozen RTL, revised limits)
------------------------------------------------

The pass rebuilt the frozen RTL of ``fa507e2`` after the layout tool's own
options moved into ``tools/``, in a clean clone with an empty HOME. The layout
came out as in run 14, netlist for netlist, and with the revised limits the
verdict was SIGNOFF PASS with 29 checks passed. The project's own checks all
passed.

Run 17 (``7314b45``)
--------------------

The first pass with the SRAM clock gates and the ECO's 8 ps hold target ended
SIGNOFF FAIL on two checks, both of which were fixed before run 18.

.. code-block:: text

   FAIL  rebuilt      0 of 4 items passed, 2 s
         fail views/sculptor_bse.lef: differs from build/views/sculptor_bse.lef
   FAIL  exceptions   2 of 3 items passed, 1073 s
         fail paths: 1 of 23 exceptions match no path in any mode: set_max_delay at constraints/shift.sdc:87

The committed views came from an earlier trial layout, and the shift bound
from ``presetn`` to the APB outputs had lost its only path when ``psel`` was
held at 0. Every timing check passed (setup +40.3 ps, hold +6.1 ps at FF).

Run 18 (``60c57d9``, final)
---------------------------

The pass ran on the final RTL (freeze ``eccd6b6``) in a clean clone with an
empty HOME, with ``--record``, and gave SIGNOFF PASS. The figures it wrote are
committed in ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        42 of 42 items passed, 209 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  bench        15 of 15 items passed, 510 s
   PASS  exceptions   3 of 3 items passed, 956 s
   PASS  ir           2 of 2 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 1103 s
   PASS  mutants      2 of 2 items passed, 1360 s
   PASS  gatesim      22 of 22 items passed, 1778 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sculptor_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks all passed, and the whole pass took 57 minutes, of
which the sign-off command took 30 and the power figures on three seeds 23.

.. code-block:: text

   PASS  layout
   PASS  views
   PASS  signoff
   PASS  equivalence
   PASS  scan_shift
   PASS  four_state
   PASS  utilisation
   PASS  slvt_share
   PASS  clock_report
   PASS  power_ratios
   10 passed, 0 open, 0 failed

Worst paths of run 18
~~~~~~~~~~~~~~~~~~~~~

The worst path of each check in each mode and corner, from sign-off's
reports, with extracted parasitics and 5% derates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func, SS
     - +32.7
     - read data of bank 1, set A's SRAM to its own write data (``rd_out[0]`` to ``wd_in[25]``)
     - +12.8
     - lane 4 ``summed_step[3]`` to the scan input of ``square_q[2]``
   * - func, TT
     - +216.3
     - the same as at SS
     - +11.3
     - the same as at SS
   * - func, FF
     - +299.8
     - ``re_valid`` to the enable of the derotation's input gate
     - +5.6
     - bank 0, set A's ``held_write_data[11]`` to its SRAM's ``wd_in[11]``
   * - shift, SS
     - +863.5
     - APB bridge ``request`` to its synchroniser in the ``clk`` domain
     - +12.8
     - the same as in func
   * - shift, TT
     - +907.1
     - the same as at SS
     - +11.3
     - the same as in func
   * - shift, FF
     - +930.4
     - the same as at SS
     - +5.6
     - the same as in func

Other figures of run 18
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells synthesized, placed, cell area, utilisation
     - 67,931, 78,230, 13,265 µm², 58.0%
   * - Signal wire length, vias
     - 487,641 µm, 771,869
   * - Router violations, deck markers beyond the stock classes
     - 0, 0 (62 of 308 windows of 10 µm checked)
   * - Static drop on VDD, VSS
     - 0.70% (4.9 mV), 3.5 mV
   * - Clock skew, latency, clock-pin slew (sign-off)
     - 30.3 ps, 278 ps, 30.2 ps
   * - Port registers from the mean arrival (sign-off)
     - 6.1 ps
   * - Largest slew in the clk tree at TT (clock report)
     - 45.1 ps
   * - SLVT share
     - 5.57% of cells
   * - Coverage, mutants
     - 100% of lines, 99.7% of branches; 27 of 30, 20 of 20 in control

Run 19 (``7b4e555``, release 1.0)
---------------------------------

The release commit adds only records and documents to ``60c57d9``. The pass
ran ``make signoff`` on it in a clean clone with an empty HOME, with
``signoff run --release``, and rebuilt the same layout netlist for netlist. The
sign-off command gave SIGNOFF PASS with 30 checks passed and nothing open. The
record check compared the figures with ``runs/signoff.csv`` of run 18 and
passed, and the rebuilt views equalled the committed ones. Every check of the
project's own passed, with the same timing and power figures as run 18. The
whole pass took 59 minutes, of which the sign-off command took 30 and the power
figures on three seeds 24. CI (``.ci/run``) passed on the same commit with an
empty HOME: 12 passed, 0 failed, in 9.7 minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        42 of 42 items passed, 410 s
   PASS  drc          3 of 3 items passed, 1560 s
   PASS  gatesim      22 of 22 items passed, 1745 s
   PASS  mutants      2 of 2 items passed, 1784 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sculptor_bse: 30 passed; not applicable: frozen, antenna, levels, faults

   10 passed, 0 open, 0 failed

Run 20 (``8b3ba1c``, release 1.1 recorded)
------------------------------------------

The pass ran on the RTL of release 1.1 (freeze ``e12b9d1``), with the tree bound
of 57 ps and the ECO's setup margin of 25 ps, in a clean clone with an empty
HOME and with ``--record``. The sign-off command gave SIGNOFF PASS, and the
figures it wrote are committed in ``runs/signoff.csv``. The layout equalled the
one built in the working folder, DEF for DEF.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  bench        15 of 15 items passed, 365 s
   PASS  slack        42 of 42 items passed, 373 s
   PASS  clocks       16 of 16 items passed, 886 s
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 1152 s
   PASS  mutants      2 of 2 items passed, 1411 s
   PASS  gatesim      22 of 22 items passed, 1475 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sculptor_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks all passed, and the whole pass took 49 minutes, of
which the sign-off command took 25 and the power of three data sets 19.

.. code-block:: text

   power_ratios: data sets 1 / 2 / 3
   load 17.967 / 18.554 / 18.860 mW
   idle 9.2% / 8.9% / 8.8%, prach16 35.0% / 34.2% / 33.8%, strided 33.9% / 33.6% / 33.9%
   10 passed, 0 open, 0 failed

Worst paths of run 20
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func, SS
     - +29.3
     - read data of bank 1, set A's SRAM to its own write data (``rd_out[0]`` to ``wd_in[29]``)
     - +15.8
     - lane 4 ``summed_step[0]`` to ``square_step[0]``
   * - func, TT
     - +213.4
     - the same as at SS
     - +10.9
     - lane 1 ``rotated_step[1]`` to ``multiple_step[1]``
   * - func, FF
     - +305.0
     - ``re_valid`` to the enable of the derotation's input gate
     - +5.6
     - bank 1, set A's ``held_write_data[12]`` to its SRAM's ``wd_in[12]``
   * - shift, SS
     - +871.7
     - APB bridge ``request`` to its synchroniser in the ``clk`` domain
     - +15.8
     - the same as in func
   * - shift, TT
     - +913.1
     - the same as at SS
     - +10.9
     - the same as in func
   * - shift, FF
     - +934.9
     - the same as at SS
     - +5.6
     - the same as in func

Other figures of run 20
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells synthesized, placed, cell area, utilisation
     - 68,562, 79,418, 13,369 µm², 58.3%
   * - Signal wire length
     - 489,326 µm
   * - Router violations, deck markers beyond the stock classes
     - 0, 0 (62 of 308 windows of 10 µm checked)
   * - Static drop on VDD, VSS
     - 0.55% (3.8 mV), 0.49% (3.5 mV)
   * - Clock skew, latency, clock-pin slew (sign-off)
     - 44.2 ps, 275 ps, 29.6 ps
   * - Port registers from the mean arrival (sign-off)
     - 11.4 ps
   * - Largest slew in the clk tree at TT (clock report)
     - 47.1 ps
   * - SLVT share
     - 3.75% of cells
   * - Coverage, mutants
     - 100% of lines, 99.7% of branches; 26 of 30, 19 of 20 in control

Run 21 (``fb25060``, release 1.1)
---------------------------------

The release commit adds records and documents to ``8b3ba1c``. The pass ran
``make signoff`` on it in a clean clone with an empty HOME, with ``signoff run
--release``, and rebuilt the layout of run 20 DEF for DEF. The sign-off command
gave SIGNOFF PASS with 30 checks passed and nothing open. The record check
compared the figures with ``runs/signoff.csv`` of run 20 and passed, and the
rebuilt views equalled the committed ones. Every check of the project's own
passed, with the timing and power figures of run 20. The whole pass took
46 minutes, of which the sign-off command took 27. CI (``.ci/run``)
passed on the same commit with an empty HOME: 12 passed, 0 failed, in 9.2
minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        42 of 42 items passed, 304 s
   PASS  drc          3 of 3 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1347 s
   PASS  gatesim      22 of 22 items passed, 1612 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sculptor_bse: 30 passed; not applicable: frozen, antenna, levels, faults

   power_ratios: data sets 1 / 2 / 3, the same figures as run 20
   load 17.967 / 18.554 / 18.860 mW
   idle 9.2% / 8.9% / 8.8%, prach16 35.0% / 34.2% / 33.8%, strided 33.9% / 33.6% / 33.9%
   10 passed, 0 open, 0 failed

Run 22a (working tree after ``91ab020``, release 1.2 base and ECO)
-------------------------------------------------------------------

The first layouts with spare cells were judged in the working tree by the
sign-off command alone. On the base, every check passed but two. The committed
views were those of release 1.1 (``rebuilt``), and the constrained check found
50 register inputs timed in no mode: each was the scan input of the flop that
follows a spare flop in its chain. The spare gates' enables were tied low then,
so the timer saw no clock at the spare flops in shift either (design review
I15). The first ECO of that layout also showed the spare flops 25 ps early, and
two chain links behind the used cluster at -5.3 ps of hold at FF in the ECO's
own timing (I16).

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 999 s
         fail endpoints/func: 50 endpoints are unconstrained: g_bank[0].u_bank.set[0].energies[115]$_DFFE_PP_/SI, ...
         fail endpoints/shift: 50 endpoints are unconstrained: ...

Run 22 (``45a4dc8`` and ``c874b38``, release 1.2 base and ECO)
----------------------------------------------------------------

With the spare enables on ``scan_en`` and lifted for the tree and hold repair,
the base gave SIGNOFF PASS with 30 checks passed, the record check among them,
which still compared with release 1.1's figures and found every one within 2%.
The ECO on that base failed three checks of its configuration and passed the
rest: the frozen table held the signal layers that the ECO must change
(``runs/eco.rst``), the power and drop checks could not find the workload run,
whose name carries ``+cases`` in the ECO's design file, and ``runs/signoff.csv``
had no row for it. The configuration was mended for all three, and the frozen
and power checks then passed alone. The project's own equivalence check of the
ECO ended without an answer (``runs/eco.rst``).

.. code-block:: text

   base: SIGNOFF PASS sculptor_bse: 30 passed; not applicable: frozen, antenna, levels, faults
   ECO:  SIGNOFF FAIL sculptor_bse_eco (not signed off): 27 passed; failed: frozen, power, ir, record

The base's power on data sets 1 to 4 in the same working tree (``make
power-data-sets``) passed the aims on data sets 1 to 3 and read 38.8% and 39.3%
for the two PRACH runs of data set 4.

Run 23 (``18e5972``, release 1.2, recorded)
-------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` ran on ``18e5972`` in a clean clone
with an empty HOME. It rebuilt the base to GDS (188 s), built the ECO on it
(79 s), and then ran the base's checks and the ECO's side by side. The sign-off
command gave SIGNOFF PASS on both, with the record check left out while it
wrote ``runs/signoff.csv``. Every figure equals run 22's, so the layouts
rebuild exactly. The ECO's frozen check passed with no cell added, removed,
resized or moved and 24 nets rerouted, and the views of both equalled the
committed ones.

.. code-block:: text

   base: PASS  rebuilt      4 of 4 items passed, 2 s
   base: PASS  slack        42 of 42 items passed, 793 s
   base: PASS  drc          3 of 3 items passed, 1655 s
   base: PASS  mutants      2 of 2 items passed, 2049 s
   base: PASS  gatesim      22 of 22 items passed, 2182 s
   base: SIGNOFF PASS sculptor_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ECO:  PASS  frozen       8 of 8 items passed, 376 s
   ECO:  PASS  slack        42 of 42 items passed, 349 s
   ECO:  PASS  gatesim      24 of 24 items passed, 2071 s
   ECO:  SIGNOFF PASS sculptor_bse_eco: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks passed on both but three. The ECO's own equivalence
check ended INCONCLUSIVE, as in run 22, and data set 4 read over the aim on
both; the three rows went into ``signoff/pending`` after ``18e5972`` and were
read as open in run 24.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup, func, SS / TT / FF
     - +40.3 / +221.7 / +298.5 ps
     - +40.3 / +221.7 / +296.5 ps
   * - Hold, both modes, SS / TT / FF
     - +14.6 / +10.8 / +5.5 ps
     - the same
   * - Static drop, VDD
     - 0.51% (3.6 mV)
     - the same
   * - Clock slew at register pins, port registers from the mean
     - 30.7 ps, 10.2 ps
     - 30.7 ps, 10.1 ps
   * - Largest slew in the clk tree at TT (clock report)
     - 43.1 ps
     - 43.1 ps
   * - Placed cells, utilisation, SLVT share
     - 80,153, 58.6%, 5.29%
     - the same
   * - Coverage, mutants
     - 100% / 99.7%; 27 of 30, 19 of 20
     - the same
   * - Power, data sets 1 / 2 / 3: load
     - 18.238 / 18.825 / 19.129 mW
     - 18.238 / 18.826 / 19.129 mW
   * - idle, prach16, strided prach16
     - 10.7 / 10.3 / 10.2%; 36.1 / 35.2 / 34.8%; 35.0 / 34.6 / 35.0%
     - the same
   * - Data set 4: load, prach16, strided prach16
     - 19.229 mW, 38.8%, 39.3% (open: over the aim of 38.5%, under the bar of 40%)
     - the same

.. code-block:: text

   19 passed, 2 open, 1 failed
   OPEN  power_ratios_grid, OPEN  eco_power_ratios_grid, FAIL  eco_equivalence (INCONCLUSIVE, exit 2)

The whole pass took 75 minutes.

Run 24 (``2695f8d``, release 1.2)
---------------------------------

The release commit adds records and documents to ``18e5972``. ``make signoff``
ran on it in a clean clone with an empty HOME, with ``signoff run --release``.
A first start of this pass was stopped five minutes into the sign-off command:
CI ran beside it, the machine ran out of memory, and the kernel killed the
ECO's sign-off. The pass was then started again alone, and its largest use of
memory was 38.6 GB of 47 GB with both sign-offs side by side. It rebuilt both
layouts as in run 23, and the sign-off command gave SIGNOFF PASS on the base
and on the ECO with the record check passing against run 23's figures and
nothing open in either.

.. code-block:: text

   base: PASS  rebuilt      4 of 4 items passed, 2 s
   base: PASS  slack        42 of 42 items passed, 398 s
   base: PASS  gatesim      22 of 22 items passed, 1985 s
   base: PASS  record       19 of 19 items passed, 0 s
   base: SIGNOFF PASS sculptor_bse: 30 passed; not applicable: frozen, antenna, levels, faults
   ECO:  PASS  frozen       8 of 8 items passed, 325 s
   ECO:  PASS  gatesim      24 of 24 items passed, 2056 s
   ECO:  PASS  record       19 of 19 items passed, 0 s
   ECO:  SIGNOFF PASS sculptor_bse_eco: 31 passed; not applicable: antenna, levels, faults

The project's own checks gave the figures of run 23 on both layouts, data sets
1 to 4 to the last digit. The three rows of ``signoff/pending`` were read as
open, and nothing failed. The pass took 77 minutes.

.. code-block:: text

   OPEN  power_ratios_grid, OPEN  eco_power_ratios_grid (38.8% and 39.3%, aim 38.5%, bar 40%)
   OPEN  eco_equivalence (the project's checker gives no answer; sign-off's equiv and rtl prove the ECO)
   19 passed, 3 open, 0 failed

Run 25 (``5664b99``, baseline of release 1.3)
---------------------------------------------

The fold-in's first layout, before any power change: ``make final`` on
``5664b99`` in the working tree, then ``signoff run --only
parasitics,slack,electrical`` and ``make power-data-sets`` on data sets 1 to 6
with sign-off's TT extraction (``runs/release_1.3.rst``). Slack passed (setup
+37.2 ps at SS in ``func``, hold +15.7 / +10.9 / +5.3 ps at SS / TT / FF in
both modes). The electrical check failed:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 17 pins over; worst spare_grid_8_0_ICGx1_0/ENA 0.3576 ns (at most 0.32)
        fail slew/func/FF: 1 pins over; worst g_lane[4].u_lane.u_partial_gate.u_cell/SE 0.3201 ns (at most 0.32)

The spare gates' enables are off ``scan_en`` while the flow repairs, and the
``scan_mode`` tree is left alone as a port under case analysis, so no repair
saw these pins; the ECO stage now repairs them (``3f254d6``, design review
L1). Data set 5's strided prach16 read 43.2% of the load and data set 6's
prach16 40.0%.

Run 26 (``22f26b8``, release 1.3, recorded)
-------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` ran on ``22f26b8`` in a clean clone
with an empty HOME. It rebuilt the layout to GDS (171 s), and the sign-off
command gave SIGNOFF PASS with the record check left out while it wrote
``runs/signoff.csv``. The views rebuilt equal to the committed ones, and the
bench passed all twelve runs of the locked bench, in 45 s (a note: sign-off
asks for under 40 s).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  electrical   13 of 13 items passed, 306 s
   PASS  slack        42 of 42 items passed, 310 s
   PASS  rtl          7 of 7 items passed, 774 s
   PASS  ir           2 of 2 items passed, 934 s
   PASS  bench        16 of 16 items passed, 948 s
   PASS  drc          3 of 3 items passed, 1351 s
   PASS  mutants      2 of 2 items passed, 1623 s
   PASS  gatesim      24 of 24 items passed, 1672 s
   SIGNOFF PASS sculptor_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
   * - Setup, func, SS / TT / FF
     - +42.4 / +224.2 / +305.6 ps (shift +878.7 ps at SS)
   * - Hold, both modes, SS / TT / FF
     - +10.4 / +8.2 / +6.5 ps; the FF path is a scan chain link between two
       output slot flops of lane 5
   * - Static drop
     - 0.67% (4.66 mV) on VDD, 0.55% (3.85 mV) on VSS
   * - Clock slew at register pins, port registers from the mean
     - 29.5 ps, 12.4 ps
   * - Synthesized cells, placed cells, utilisation, SLVT share
     - 68,786, 79,766 (783 spares), 58.6%, 5.46%
   * - Coverage, mutants
     - 100% / 99.7%; 27 of 30, 19 of 20 (survivors 8, 20, 26, 94)
   * - Steering latency, RE interval
     - 61 to 93 cycles, 11 cycles
   * - Spare branch, in a cycle in which an ECO opens it
     - 0.123 mW (``make spare-clock-power``)

Run 27 (``deaa0f3``, release 1.3)
---------------------------------

The release commit adds records and documents to ``22f26b8``. ``make
signoff`` ran on it in a clean clone with an empty HOME, with ``signoff run
--release``. It rebuilt the layout as in run 26, and the sign-off command gave
SIGNOFF PASS with the lock and record checks passing against run 26's figures.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 324 s
   PASS  slack        42 of 42 items passed, 326 s
   PASS  bench        16 of 16 items passed, 541 s
   PASS  gatesim      24 of 24 items passed, 1855 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sculptor_bse: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks gave run 26's figures, data sets 1 to 6 to the last
digit: 11 passed, 1 open (``power_ratios_grid``: data set 5's strided prach16
41.4%, a miss of the bar of 40%, and data set 6's prach16 39.1%), 0 failed, in
70 minutes. CI (``.ci/run``) on ``deaa0f3`` in a clean clone with an empty
HOME, beside the pass's power steps: 12 passed, 0 failed, in about 10 minutes.

Run 28 (``fcc57a2``, release 1.4, recorded)
-------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` ran on ``fcc57a2`` in a clean clone
with an empty HOME. It rebuilt the layout to GDS (146 s), and the sign-off
command gave SIGNOFF PASS with the record check left out while it wrote
``runs/signoff.csv``. The views rebuilt equal to the committed ones, and the
bench passed all twelve runs of the locked bench with no note on their time.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        42 of 42 items passed, 279 s
   PASS  bench        16 of 16 items passed, 441 s
   PASS  clocks       16 of 16 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1241 s
   PASS  mutants      2 of 2 items passed, 1530 s
   PASS  gatesim      24 of 24 items passed, 1866 s
   SIGNOFF PASS sculptor_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
   * - Setup, func, SS / TT / FF
     - +26.5 / +214.7 / +282.1 ps (shift +869.1 ps at SS)
   * - Hold, both modes, SS / TT / FF
     - +17.5 / +13.7 / +7.4 ps; the FF path ends at an SRAM data pin of bank 0
   * - Static drop
     - 0.59% (4.13 mV) on VDD, 0.56% (3.91 mV) on VSS
   * - Clock slew at register pins, port registers from the mean
     - 29.8 ps, 14.5 ps
   * - Synthesized cells, cells in the final layout, utilisation, SLVT share
     - 68,737, 85,087 (783 spares), 60.2%, 6.21%
   * - Coverage, mutants
     - 100% / 99.7%; 26 of 30, 19 of 20 (survivors 4, 8, 20, 26, 95)
   * - Steering latency, RE interval
     - 87 cycles at most, 11 cycles
   * - Load, data sets 1 to 6
     - 18.16 / 18.75 / 19.06 / 19.17 / 18.16 / 19.19 mW
   * - Idle, prach16, strided prach16, data sets 1 to 6
     - idle 7.5 / 7.3 / 7.2 / 7.1 / 7.5 / 7.1%; prach16 33.8 / 33.1 / 32.7 /
       36.7 / 36.6 / 38.0%; strided 31.6 / 31.8 / 31.7 / 36.6 / 40.3 / 35.7%
   * - Spare branch, in a cycle in which an ECO opens it
     - 0.134 mW (``make spare-clock-power``)

The project's own checks gave 11 passed, 1 open (``power_ratios_grid``: data
set 5's strided prach16 40.3% of its load and 41.2% of release 1.3's, a miss
of the bar of 40%), 0 failed, in 66 minutes. Data set 6's prach16 reads 38.0%
of its load and 38.8% of 1.3's. The load of every data set is 0.40 to 0.41 mW
over 1.3's, a miss of the plan's allowance of 0.2 mW, which no own check
judges (``runs/release_1.4.rst``). ``make views-check`` on the same layout read
every port group within 0.5 ps of flat timing.

Run 29 (``d6e913f``, release 1.4)
---------------------------------

The release commit adds records and documents to ``fcc57a2``. ``make
signoff`` ran on it in a clean clone with an empty HOME, with ``signoff run
--release``. It rebuilt the layout as in run 28, and the sign-off command gave
SIGNOFF PASS with the lock and record checks passing against run 28's figures.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        42 of 42 items passed, 302 s
   PASS  gatesim      24 of 24 items passed, 1885 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sculptor_bse: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks gave run 28's figures, data sets 1 to 6 to the last
digit: 11 passed, 1 open (``power_ratios_grid``: data set 5's strided prach16
40.3% of its load, 41.2% of release 1.3's, a miss of the bar of 40%), 0 failed,
in 82 minutes. CI (``.ci/run``) on ``d6e913f`` in a clean clone with an empty
HOME, beside the pass's power steps: 14 passed, 0 failed.


Run 30 (``4db8888``, release 1.5, 1.2 GHz level recorded)
----------------------------------------------------------

``make signoff`` of the 1.2 GHz level alone (``SIGNOFF_LEVELS=sculptor_bse_1200``)
ran in a clean clone with an empty HOME and ``--record``. The layout equals
trial T3 of ``runs/release_1.5.rst`` (the same DEF). The sign-off command wrote
16 figures of ``sculptor_bse_1200`` into ``runs/signoff.csv`` and failed two
checks, both on one cause:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 308 s
   FAIL  power        3 of 4 items passed, 1117 s
   PASS  mutants      2 of 2 items passed, 1826 s
   PASS  gatesim      24 of 24 items passed, 2069 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sculptor_bse_1200 (not signed off): 27 passed; failed: power, ir

``period/clk: the workload test=workload runs clk at 1 ns, and the mode func
signs it off at 0.8333 ns; pass the bench that period in power.workload``. The
bench runs at 1.0 ns for its ``pclk`` counts, so ``power.workload`` of the
1.2 GHz configuration now adds ``+period_ns=0.8333`` (``5b44a82``). On the same
layout, ``signoff run --only power,ir --record`` then passed both (48.54 mW,
drop 0.72% on VDD and 0.63% on VSS) and recorded ``power_mw``.

Of the project's own checks, the spare clock power failed because the 1.2 GHz
spare branch starts with a delay cell that the script did not follow, fixed
in ``5b44a82`` (0.151 mW). The power ratios ran at 1.0 ns, because ``make
signoff`` passed the 1.0 GHz level's period on to the make of the 1.2 GHz level
through the environment, fixed in ``dc43d1a``; their figures are void. The
other nine own checks passed, among them the equivalence, the scan shift and
the clock report (skew 70.0, 53.4 and 43.2 ps at SS, TT and FF, port registers
within 18.6 ps).

Run 31 (``83e10ab``, release 1.5)
---------------------------------

The release commit adds records and documents to ``dc43d1a``. ``make
signoff`` ran on it in a clean clone with an empty HOME, with ``signoff run
--release``, for both levels in turn. The 1.0 GHz level's layout came out
byte for byte as release 1.4's, and the 1.2 GHz level's as run 30's. The
sign-off command gave SIGNOFF PASS at both levels, with the lock and record
checks passing against run 28's and run 30's figures:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sculptor_bse: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  power        4 of 4 items passed, 1423 s
   PASS  ir           2 of 2 items passed, 1586 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sculptor_bse_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks: 22 passed, 2 open, 0 failed. The open items are
data set 5's strided prach16 at both levels, 40.3% of its load at 1.0 GHz
(run 28's figures on data sets 1 to 6 to the last digit) and 40.2% at
1.2 GHz, both over the bar of 40%. The 1.2 GHz power runs ran at 0.834 ns
(``runs/power_data_sets_1200_1.5.csv``, ``runs/power_data_sets_grid_1200_1.5.csv``,
generated by ``scripts/power_ratios.py`` in this run). CI (``.ci/run``) on
``83e10ab`` in a clean clone with an empty HOME: 24 passed, 0 failed.

Run 32 (``29116ed``, release 1.6, both levels recorded)
-------------------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` ran on ``29116ed`` in a clean clone
with an empty HOME, both levels in turn, in 9,622 s. Both layouts came out
byte for byte as trials F and C, whose views were committed. The sign-off
command gave SIGNOFF PASS at both levels and renewed ``runs/signoff.csv`` for
both (17 figures each):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 174 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sculptor_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sculptor_bse_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks: 21 passed, 2 open, 1 failed. Open: data set 5's
strided prach16 at both levels (40.3% at 1.0 GHz, 41.6% at 1.2 GHz) and data
set 6's prach16 at 1.2 GHz (39.0%, over the aim). Failed: the own equivalence
of the 1.2 GHz level's final netlist against the RTL, which the equivalence checker left
without an answer after 884 s (exit 2), since its 56 gate clones have no
partner in the reference. Three changes of the check on the same netlist were
tried: ``cloned_gates: allow`` and ``clock_gates: as_enables`` gave no
answer either, and naming the resets was still searching after 15 minutes.
From ``df9736e`` on, ``make signoff`` runs ``make equivalence-final``, which
proves the placed netlist equal to the RTL and the final netlist equal to the
placed one register by register with clones allowed; on run 32's layouts it
passes at both levels in under a minute and fails on a final netlist with one
inverter made a buffer. No full pass has run it yet. The 1.0 GHz level's own
equivalence passed directly in 16 s.

The power tables of run 32 are committed as ``runs/power_*.csv`` (1.0 GHz)
and ``runs/power_*_1200.csv``, generated by ``scripts/power_ratios.py`` in this
run; release 1.5's are kept as ``_1.5`` files.

Run 33 (``e7b264d``, repairs, both levels recorded)
---------------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` ran on ``e7b264d`` in a clean clone
with an empty HOME, both levels in turn. It is the first pass on the repaired
RTL (freeze ``ab1377d``, ``repairs.rst``). Both layouts came out byte for byte
as the working builds whose views were committed in ``bcf4871``. The sign-off
command gave SIGNOFF PASS at both levels and renewed ``runs/signoff.csv`` for
both:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  mutants      2 of 2 items passed, 2910 s
   PASS  gatesim      24 of 24 items passed, 3444 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sculptor_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sculptor_bse_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks: at 1.0 GHz 11 passed and one is open
(``power_ratios_grid``, data set 5's stride at 40.1%). At 1.2 GHz the pass's
steps through ``spare_clock_power_1200`` passed (ten, ``make
equivalence-final`` among them, its first full pass at both levels), and the
pass was stopped in ``power_ratios_1200``, 12,328 s after its start, because it
would not have ended within the session. The power of data sets 1 to 6 at
1.2 GHz was measured beside the pass by the same make targets on the working
build, whose layout equals the pass's byte for byte: data sets 1 to 3 pass,
and 4 to 6 stay open (``power_ratios_grid_1200``: data set 5's stride 41.3%,
data set 6's prach16 38.7%). The figures are in ``repairs.rst``.

CI time
-------

``.ci/run`` had not been timed by step since CI grew from 14 steps to 24 in
release 1.5. Timed from its log on ``bcf297e`` (the head of release 1.5), in
a clean clone with an empty HOME, the steps ran one after another:

.. list-table:: CI steps, seconds
   :header-rows: 1

   * - Step
     - 1.0 GHz level, ``bcf297e``
     - 1.2 GHz level, ``bcf297e``
     - 1.0 GHz level, ``29116ed``
     - 1.2 GHz level, ``29116ed``
   * - function (lock, design, bench, coverage, mutants)
     - 404
     - 439
     - 506
     - 477
   * - lockstep, lockstep_broken (1.0 GHz); transactions, transactions_broken (1.2 GHz)
     - 43
     - 39
     - 49
     - 38
   * - four_state, model_tests, model_cases
     - 5
     - 2
     - 5
     - 1
   * - place
     - 29
     - 32
     - 32
     - 29
   * - floorplan_check, slvt_share, utilisation
     - 9
     - 10
     - 8
     - 10
   * - equivalence
     - 18
     - 22
     - 19
     - 23
   * - early
     - 148
     - 159
     - 152
     - 162
   * - scan_shift, scan_shift_broken
     - 44
     - 
     - 35
     - 
   * - Level
     - 700
     - 703
     - 806
     - 740

On ``bcf297e`` the two levels ran in a row: 1,403 s of steps, 23.4 minutes,
over the aim of 20 minutes (the landing of release 1.5 reported 1,307 s for
the whole of ``.ci/run``). From ``82d7e40`` on, ``scripts/ci_steps.sh`` runs
the two levels' steps as two groups side by side, each in order, and each
sign-off run of CI takes 7 cores (``SIGNOFF_JOBS``), so that the two fit the
machine's 15 cores together; no step was dropped, and the summary fails unless
all 24 steps gave a result. On ``29116ed`` both groups took 806 s, 13.4
minutes, in all: each sign-off run is slower beside the other (the function
steps by 9 to 25%), but the longer group sets the time.

After the repairs CI has 27 steps (the bench at 12 lanes and the bridge's
reset check in and out of the history). On ``8e3822b`` both groups took
1,171 s, 19.5 minutes: the bench's runs grew from 66 to 85 s in all with the
two new tests, and each function step, whose mutants run every bench run of
every mutant, took 765 s against 477 to 506 s. On ``02df565``, the records of
run 33, CI passed all 27 steps in 1,455 s, 24.3 minutes, over the aim of 20
minutes; three power simulations of the 1.2 GHz level ran beside it on the
same cores. The time over the aim is open.
