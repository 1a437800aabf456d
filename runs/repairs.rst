Repairs of the bank order and the bridge's resets
=================================================

Three faults of the RTL were found on release 1.6's design (``49bb7f1``), at
both levels. The repairs move the RTL freeze to ``ab1377d``, and run 33 laid
out and signed off both levels again on ``e7b264d``. The review rows are W1 to
W6 of *Sculptor-BSE design review*, section Repairs of the order and the
resets.

Bank engines and occasion order
-------------------------------

Each bank engine took the lowest-index valid candidate, whatever the occasion
of the lane buffer that held it, and the selector merges occasions in order,
starting an occasion only once no buffer and no engine holds its energies. A
newer occasion's energies in lanes of low beam indices therefore went ahead of
the older occasion's. At L = 12 each lane feeds one engine, and a one-RE block
every S cycles refilled the low-index candidates in every frame, so the older
occasion waited for the end of the newer one's stream. The new bench test
``occasion_order`` showed it on ``49bb7f1``::

   occasion order, stream, A: steering at edge 9003, 1869 cycles after its last RE at edge 7134, over the limit of 400
   OVERLAP_COUNT after C's open: 0x044 reads 00000001
   DROPPED_RE after C's REs: 0x040 reads 0000000c
   occasion order, BEAM_ENABLE 1001001111111111, burst, RE at frame step 2: steering at edge 44294, 115 cycles after its last RE at edge 44179, over the budget of 93

The first three lines are of ``make bench-lanes`` (L = 12), the last of the
bench at L = 6, where 20 one-RE blocks after an occasion's last RE, on a beam
mask that loads bank 0, took the older occasion to 105 to 115 cycles at every
step of the frame. The short case of a single RE of the next occasion at edge
n + 12 reached at most 86 cycles on this design with the mask 0x17BC_DB90_3012_612A
at every alignment, and 89 with sixty random masks, so it stays under the budget
before the repair as well.

The selector now hands the engines the tag that it expects next, which is that
of the oldest unfinished occasion, and each engine takes the lowest index among
that occasion's candidates, or among all candidates when it has none. The order
within an occasion is unchanged. On the repair, at L = 12, the stream case
steers A 79 cycles after its RE, C opens with OVERLAP_COUNT and DROPPED_RE at 0,
and the worst occasion of the test takes 83 cycles, the budget. At L = 6 the
stream case steers A in 91 cycles and the burst case in 75 to 85 (CI on
``8e3822b``).

Resets at the APB bridge
------------------------

Both reset synchronisers assert as soon as their pin falls, and the bridge used
their outputs in the gates that drive PREADY, PSLVERR and PRDATA, in the hold
registers' gate enable and at the request flop's input. A fall of ``rst_n``
3 ns before a ``pclk`` edge changed PSLVERR and PRDATA at once, and ``presetn``
just before an edge could reach the hold gate and not the request flop, so
that the ``clk`` side performed the previous access again. The bench test
``apb_reset_edges`` showed the first on ``49bb7f1``::

   rst_n fell 3.0 ns before the pclk edge that ends a read's first access cycle: PREADY changed from 0 to 1 0.001 ns after the fall
   rst_n fell 3.0 ns before the pclk edge that ends a read's access cycle 5, in which PREADY is 1: PSLVERR changed from 0 to 1
   presetn with rst_n low fell 3.0 ns before the pclk edge that ends a read's first access cycle, in which PREADY is 1: PREADY changed from 1 to 0

The race of the third fault cannot be chosen by a zero-delay simulation, so
``make bridge-resets`` checks the structure instead: each reset input of the
bridge may reach only the D pin of a ``pclk`` flop. On release 1.6's bridge it
finds 11 faults (``make bridge-resets-broken``), among them::

   bridge_resets: FAULT apb_reset reaches pin A of $not $not$build/bridge_resets/apb_bridge.v:59$13
   bridge_resets: FAULT compute_reset reaches pin B of $or $or$build/bridge_resets/apb_bridge.v:77$19

The bridge now takes each synchroniser's output through one ``pclk`` flop, and
the outputs, the start of a transfer, the hold gate (enabled by the start
alone), the request and the answer registers all use these views. The bridge
sees a reset one edge later than before, which the minimum reset lengths still
cover. Two follow-ups came from the first runs on the repair. ``irq`` was
unknown between the first two ``pclk`` edges at power-on, since its flop took
the reset one edge after the view, which the bench's four-state runs in the
lockstep simulation reported, so ``irq`` is now gated by the view. The early
sign-off run then failed its exceptions check on the shift bound from ``rst_n``
to the APB outputs, which no path meets any more (``constraints/shift.sdc``),
and the bound was dropped.

Tests and comparisons
---------------------

Sign-off allows twelve bench runs, so the two tests run after the cases of
``occasions`` and ``resets`` (``+then=``), whose own checks run first and
unchanged. The mutants check on the repair first caught 25 of 30: mutant 14,
the compute reset synchroniser's first stage stuck at 1, survived, because the
bench's first access after ``rst_n`` begins at the release and the bridge now
sees the reset one edge longer. ``apb_reset_edges`` now starts reads 0 to 3
cycles after the release, and with that stage held at 1 in a copy of the RTL
the read one cycle after the rise is performed and the run fails. The draw then
caught 26 of 30 and 19 of 20, with the survivors of release 1.6 (3, 7, 20, 26
and 95 in this draw's numbers).

The lockstep simulation against release 1.3 differs in every run from 0.5 ns
on without a patch (PRDATA unknown until the bridge's reset views take their
first edge, where 1.3 gives 0). With the bridge's part of the repair in the
reference, two of the four traffic runs still differ (seeds 3 and 4,
``steer_valid`` earlier in the repaired design). Both references, release 1.3
for the lockstep simulation and release 1.4 for the transactions, now carry
``tests/lockstep/order_and_resets.patch``, the RTL change itself, and every run
passes.

Run 33
------

``make signoff SIGNOFF_OPTIONS=--record`` ran on ``e7b264d`` in a clean clone
with an empty HOME, both levels in turn, in 12,328 s up to the stop described below. The layouts equal the
working builds whose views were committed (``bcf4871``), byte for byte. The
sign-off command gave SIGNOFF PASS at both levels and renewed
``runs/signoff.csv`` for both:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  mutants      2 of 2 items passed, 2910 s
   PASS  gatesim      24 of 24 items passed, 3444 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sculptor_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sculptor_bse_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks: at 1.0 GHz 11 passed and one is open (``power_ratios_grid``, data
set 5's stride). At 1.2 GHz the pass's steps through ``spare_clock_power_1200``
passed (ten), and the pass was stopped in ``power_ratios_1200``, 12,328 s after
its start, because it would not have ended within the session. The power of
data sets 1 to 6 at 1.2 GHz was measured beside the pass by the same make
targets on the working build, whose layout equals the pass's byte for byte:
data sets 1 to 3 pass, and data sets 4 to 6 stay open
(``power_ratios_grid_1200``). ``make equivalence-final`` ran in a
full pass for the first time and proved both levels' final netlists
(``Verdict: EQUIVALENT (exit 0)``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, run 32
     - 1.0 GHz, run 33
     - 1.2 GHz, run 32
     - 1.2 GHz, run 33
   * - Setup, func, SS
     - +30.6 ps
     - +34.1 ps
     - +37.7 ps
     - +36.4 ps
   * - Hold, func, SS / TT / FF
     - +15.9 / +12.6 / +7.9 ps
     - +19.7 / +13.9 / +7.8 ps
     - +14.4 / +12.8 / +8.0 ps
     - +18.3 / +13.7 / +6.7 ps
   * - Hold, shift, SS / TT / FF
     - +15.9 / +11.9 / +7.9 ps
     - +18.5 / +12.3 / +7.8 ps
     - +14.4 / +13.9 / +8.0 ps
     - +8.6 / +10.8 / +6.7 ps
   * - Skew of the ``clk`` registers, SS / TT / FF
     - 34.2 / 25.0 / 22.1 ps
     - 39.2 / 28.2 / 24.3 ps
     - 37.5 / 25.0 / 22.7 ps
     - 43.9 / 27.0 / 20.6 ps
   * - Mean clock arrival at SS
     - 354.6 ps
     - 339.3 ps
     - 362.1 ps
     - 374.9 ps
   * - Largest clock-pin slew at TT
     - 49.8 ps
     - 57.5 ps
     - 43.0 ps
     - 42.9 ps
   * - Static drop, VDD / VSS
     - 0.55% / 0.57%
     - 1.74% / 1.01%
     - 0.74% / 0.65%
     - 0.70% / 0.73%
   * - Hold cells (scan links, SRAM pins, data paths)
     - 3,777 (791, 182, 2,804)
     - 3,584 (754, 212, 2,618)
     - 3,871 (870, 145, 2,856)
     - 4,634 (762, 185, 3,687)
   * - Cells, synthesized and placed
     - 68,737, 78,370
     - 67,928, 77,789
     - 70,463, 82,611
     - 69,669, 82,111
   * - Utilisation, SLVT share
     - 58.4%, 6.28%
     - 58.4%, 3.20%
     - 60.2%, 21.38%
     - 60.0%, 11.50%
   * - Routed wire
     - 522 mm
     - 530 mm
     - 531 mm
     - 546 mm
   * - Load of data set 1
     - 17.735 mW
     - 17.701 mW
     - 22.873 mW
     - 22.441 mW

Power on every data set, load in mW, then idle, prach16 and strided prach16 as
shares of that load (``runs/power_data_sets*.csv``):

.. list-table::
   :header-rows: 1

   * - Data set
     - 1.0 GHz, run 32
     - 1.0 GHz, run 33
     - 1.2 GHz, run 33
   * - 1
     - 17.735, 7.4 / 33.8 / 31.5%
     - 17.701, 7.1 / 33.5 / 31.4%
     - 22.441, 8.5 / 34.4 / 32.1%
   * - 2
     - 18.323, 7.2 / 33.1 / 31.7%
     - 18.289, 6.8 / 32.8 / 31.5%
     - 23.130, 8.2 / 33.7 / 32.7%
   * - 3
     - 18.631, 7.0 / 32.7 / 31.7%
     - 18.596, 6.7 / 32.5 / 31.7%
     - 23.513, 8.1 / 33.4 / 32.5%
   * - 4
     - 18.727, 7.0 / 36.7 / 36.6%
     - 18.703, 6.7 / 36.6 / 36.4%
     - 23.667, 8.0 / 37.5 / 37.7%
   * - 5
     - 17.735, 7.4 / 36.6 / **40.3%**
     - 17.701, 7.1 / 36.3 / **40.1%**
     - 22.441, 8.5 / 37.2 / **41.3%**
   * - 6
     - 18.758, 7.0 / 38.0 / 35.7%
     - 18.721, 6.7 / 37.8 / 35.8%
     - 23.701, 8.0 / **38.7%** / 36.7%

The repairs add a handful of cells, but the synthesized netlist and so the
whole layout changed. At 1.0 GHz the tree came out 15 ps earlier on average
with 5 ps more skew, still within the 57 ps bound, the hold cells fell by 193
and the SLVT share halved. The free-running tree took 0.05 mW less, so idle
fell from 1.313 to 1.249 mW and every ratio moved by under half a point. Data
set 5's stride stays over the bar at 40.1%. The largest static drop at 1.0 GHz
rose from 0.55% to 1.74% of VDD, within the 2% limit: it lies at a slew-repair
buffer (``load_slew5225``, at 55.6, 3.0 µm) in the lowest rows beside bank 0's
set B SRAM, where the rails reach the grid only from one side. That spot was
not analysed further. At 1.2 GHz the tree came out 12.8 ps later with a skew of 43.9 ps, within
the 1.0 GHz tree's bound of 57 ps, and the SLVT share fell from 21.4% to
11.5%. The load fell by 0.43 mW and idle from 9.1% to 8.5% of it, but the
data-path hold cells rose from 2,856 to 3,687, most of them at ports (997 to
1,722), where the later clock asks more delay of each input path. Hold at FF
is +6.7 ps. Data set 5's stride (41.3%) and data set 6's prach16 (38.7%, over
the aim) stay open, and the data-path hold cells are over release 1.5's
3,176, under which release 1.6 aimed (review row W7).

Views against sign-off's extraction
-----------------------------------

The views of each level were timed against flat timing of run 33's routed
netlist on the parasitics that sign-off extracted in run 33
(``signoff/<level>/parasitics`` of the pass's build folder), in place of the
layout's own that ``make views-check`` reads. ``scripts/view_timing.py`` ran on
a folder that holds the netlist and Liberty views of the pass's
``build/views`` (or ``build/1200/views``) and sign-off's ``SS.spef`` and
``FF.spef`` under the names ``sculptor_bse_SS.spef`` and
``sculptor_bse_FF.spef``:

.. code-block:: text

   python3 scripts/view_timing.py --tool "<the router of tools/views.mk>" \
       --script scripts/view_timing.tcl --views <that folder> --top sculptor_bse \
       --sdc constraints/func.sdc (func_1200.sdc) --corners SS FF \
       --tolerance 3.0 --out <folder> --jobs 4

The script reported 13 figures at 1.0 GHz and 15 at 1.2 GHz (of 32 at each)
over the 3 ps that ``make views-check`` allows, and so failed at both levels:
that tolerance holds the views to the parasitics they were written from, and
sign-off's extraction differs from those. By port, the largest amounts by which
flat timing reads worse than the view (the view optimistic) are, at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, SS
     - 1.0 GHz, FF
     - 1.2 GHz, SS
     - 1.2 GHz, FF
   * - Input setup
     - 2.6 ps (``re_data[3]``)
     - 1.9 ps (``re_valid``)
     - 3.3 ps (``pwdata[0]``)
     - 2.3 ps (``re_valid``)
   * - Input hold
     - 4.7 ps (``pwdata[1]``)
     - 2.5 ps (``pwdata[1]``)
     - 7.4 ps (``re_sos``)
     - 5.2 ps (``re_sos``)
   * - Clock to output, max, later flat
     - none (at least 0.4 ps earlier)
     - 0.4 ps (``fwd_out[243]``)
     - 3.3 ps (``steer_donor_beam[4]``)
     - 2.4 ps (``steer_donor_beam[4]``)
   * - Clock to output, min, earlier flat
     - 7.2 ps (``prdata[4]``)
     - 3.5 ps (``prdata[4]``)
     - 7.9 ps (``steer_donor_beam[5]``)
     - 3.5 ps (``steer_donor_beam[5]``)

On the pessimistic side the views read up to 11.4 ps later than flat timing
(1.0 GHz, ``prdata[16]``, clock to output, max, at SS) and 9.6 ps (1.2 GHz,
``steer_donor_beam[5]``). The integration notes give the optimistic amounts at
SS as the margin that a chip timed with the views keeps.

What failed or went unchecked
-----------------------------

- The fault report's short case at six lanes, one RE of the next occasion 12
  edges after the last RE, reads at most 86 cycles on ``49bb7f1`` in the
  bench, not 98, so it does not fail there. The burst case was added for that
  reason, and it fails on ``49bb7f1``.
- The bench's ``apb`` run fails with seed 3, which sign-off does not run (row
  W6), on an RE spacing of its own plan.
- The bench's runs take 81 to 85 s in all, over sign-off's guide of 40 s.
- Both comparisons with earlier releases carry the repairs in their
  reference, so they cannot judge the repairs themselves.
- The 1.2 GHz level's data-path hold cells rose to 3,687 and its skew to
  43.9 ps on the repaired netlist (W7), and the 1.0 GHz level's largest static
  drop to 1.74% (W8); neither was analysed further.
- The pass did not reach its own power steps at 1.2 GHz, which ran beside it
  on the byte-equal working build.
- No release run was made.
