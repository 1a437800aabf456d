Steering hold ECO
=================

This is the record of release 1.2's ECO. Its patch, script, configuration,
build rules and views are in ``2695f8d``, the release commit of 1.2. Release
1.3 took the patch into the sources (``574b51f``) and no longer builds the ECO
(``runs/release_1.3.rst``).

The ECO of release 1.2 adds CTRL.STEER_HOLD and the revision 0x02 in ID[15:8]
(*Sculptor-BSE interface*, Steering output) to the routed base of release 1.2,
in metal and vias alone. The base's RTL and scripts are unchanged.
``eco/steer_hold.patch`` changes a copy of the RTL, model, cases and bench, and
``make eco-build`` makes that copy, synthesizes it for sign-off's equivalence
check, and runs ``eco/steer_hold.tcl`` on the base's routed database. The ECO
has its own sign-off configuration, ``signoff/sculptor_bse_eco.toml``, with
the same limits and a frozen table that holds it to the base's DEF.

Change in the netlist
---------------------

The patched RTL adds one register bit and three terms. The script finds each
net of the base that it needs and checks it against the cell that drives it,
so that a base built differently stops the ECO. Each new gate is the nearest
free spare of its kind to the pin that it drives.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Distance to the pin served
   * - STEER_HOLD register, clocked through its cluster's gate, whose enable
       becomes the CTRL register's own (CTRL write or reset)
     - ``spare_grid_7_3_SDFHx1_0``, ``spare_grid_7_3_ICGx1_0``
     - 1.1 µm from ``ctrl_enable``
   * - its next state, write data bit 1 and not reset
     - ``spare_grid_7_3_NOR2x1_0``
     - 3.1 µm
   * - steering load, ``result_pulse`` and not STEER_HOLD, into the steering
       gate's enable and ``steer_valid``'s next state
     - ``spare_register_file_AND2x2_1``
     - 12.2 µm from the steering gate
   * - CTRL bit 1 read-back (word 1 select, STEER_HOLD, OR into read data bit 1)
     - ``spare_grid_7_4_NAND2x1_0``, ``spare_grid_7_4_NOR2x1_0``,
       ``spare_grid_7_4_OR2x2_0``
     - 12.4 to 13.0 µm from ``result_data[1]``
   * - ID bit 8 cleared and bit 9 set on word 0
     - ``spare_grid_7_4_AND2x2_0``, ``spare_grid_7_4_INVx1_0``,
       ``spare_grid_8_4_OR2x2_0``
     - 11.7 to 24.9 µm from ``result_data[8]`` and ``[9]``

Ten spare cells are used, and 770 stay free. The other flop behind the used
gate now clocks at CTRL writes too, with its data input tied low, and stays on
its chain. No cell is added, removed, moved or resized, which the script checks
before it routes and sign-off's frozen check confirms.

Routing
-------

The script routes only the 24 nets whose pins changed: the ten new nets, the
existing nets that gained or lost a pin, the tie nets of the three clusters
used, and the ``scan_en`` net that fed the used gate. During that run every
other routed net (85,630 nets, 1.56 million shapes) stands as fixed special
wiring of its own shapes, and afterwards each gets its own wires back, so no
untouched wire moves. The 24 nets took 550 µm of wire and 679 vias on M1 to M7,
and the router and the full rule check of the script found no violation.

.. code-block:: text

   frozen (sign-off, ECO configuration)
   pass base_layers: 0 changes
   pass ports: 0 changes
   pass pins: 0 changes
   pass outline: 0 changes
   pass layer/M8: 0 changes
   pass layer/M9: 0 changes
   pass layer/V7: 0 changes
   pass layer/V8: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24

In run 22 the frozen table also named M1 to M7 and V1 to V6, which are the
layers the ECO is meant to change, and the check failed on 3 to 24 changes in
each of them. The table now holds the layers that a metal-only ECO must not
touch above the signal layers. The masks that change are M1 to M7 and V1 to V6.

Verification
------------

Sign-off's equiv check proves the ECO's final netlist equal to the synthesis of
the patched RTL, and its rtl check equal to the patched RTL itself. The patched
bench passes all twelve runs on the RTL and, in gatesim, on both netlists. The
``steer_hold`` run plays a case from the patched model (a held occasion with
pairs, a held one with COUNT = 0, two held back to back, a clear with no replay,
a release at COUNT = 0, and STEER_HOLD with ENABLE at 0), then trials that
write CTRL one edge before, at and one edge after the result edge, in both
directions, and at the first of two result edges 17 edges apart. The steering
latency is measured on occasions that steer only: 61 to 93 cycles, as on the
base. Coverage of the patched RTL is 100% of lines and 99.7% of branches. The
mutants check drew the same 30 and 20 mutants as on the base, none of them in
the new logic, and caught 27 and 19, with the same four survivors
(``runs/mutant_survivors.rst``). The base's scan chains shift through the ECO's
netlist bit for bit, with the STEER_HOLD flop on chain 12 where its spare stood,
and the four-state check passes on the patched RTL.

The project's own equivalence checker, which proves the base in a minute, gave
no answer on the ECO: INCONCLUSIVE after its 1,800 s budget, and again after
1,263 s with the resets named. It pairs registers by name or behaviour and found
no partner for the new register, which keeps its spare name. It stands open in
``signoff/pending`` with sign-off's proof beside it.

Timing before and after
-----------------------

The ECO's new paths are short: the STEER_HOLD flop to ``steer_valid`` held
+50.4 ps at FF and to ``result_data[1]`` +44.3 ps in the ECO's own timing, and
setup on every new path had more than 180 ps at SS. Because no other wire moved,
sign-off's figures of the ECO equal the base's except for setup at FF, which
moved by 2 ps on a path through a rerouted net.

.. list-table::
   :header-rows: 1

   * - Sign-off figure, run 22
     - Base
     - ECO
   * - Setup, func, SS / TT / FF
     - +40.3 / +221.7 / +298.5 ps
     - +40.3 / +221.7 / +296.5 ps
   * - Hold, func and shift, SS / TT / FF
     - +14.6 / +10.8 / +5.5 ps
     - +14.6 / +10.8 / +5.5 ps
   * - Setup, shift, SS
     - +869.7 ps
     - +869.7 ps
   * - Port registers from the mean arrival
     - 10.2 ps
     - 10.1 ps
   * - Wire length, vias
     - 498,980 µm, 785,637
     - 499,183 µm, 785,754
   * - Views against flat timing
     - within 0.7 ps
     - within 0.7 ps

Power before and after
----------------------

Power is measured with ``make power-data-sets`` on each layout's routed netlist
and sign-off's TT extraction, the ECO with its own patched bench and case
generator. The ECO changes power by at most 0.001 mW in any workload, because
its new logic switches only at CTRL writes and at results.

.. list-table::
   :header-rows: 1

   * - Run 23, data set
     - Load, base / ECO (mW)
     - Idle
     - prach16
     - Strided prach16
   * - 1
     - 18.238 / 18.238
     - 10.7%
     - 36.1%
     - 35.0%
   * - 2
     - 18.825 / 18.826
     - 10.3%
     - 35.2%
     - 34.6%
   * - 3
     - 19.129 / 19.129
     - 10.2%
     - 34.8%
     - 35.0%

The load has no bound of its own, and its change from release 1.1 (run 20) is
the same on each data set, +0.271, +0.271 and +0.269 mW:

.. list-table::
   :header-rows: 1

   * - Cause, data set 1
     - Release 1.1 (mW)
     - Base of 1.2 (mW)
     - Change (mW)
   * - Free-running tree, share of the 38 spare clock gates
     - 0
     - 0.214
     - +0.214
   * - Free-running tree, the rest (a new build of the tree)
     - 1.047
     - 1.090
     - +0.043
   * - Spare cells' own dynamic power (the gates' clock pins)
     - 0
     - 0.014
     - +0.014
   * - Leakage (spare cells 0.9 µW of it, the rest from repair and SLVT cells)
     - 0.122
     - 0.136
     - +0.013
   * - Everything else
     - 16.798
     - 16.785
     - −0.013
   * - The ECO's logic (ECO against base)
     -
     -
     - +0.000

Data set 4, with 16 beams of the load's grid codebook in both PRACH runs, reads
the same on the base and the ECO in run 23 (``power_data_sets_grid_1.2.csv`` and
``power_data_sets_grid_eco.csv``): load 19.229 mW, idle 10.1%, prach16 38.8%
and strided prach16 39.3% of the load. Both PRACH figures lie between the aim of
38.5% and the requirements' bar of 40%, so they stand open in
``signoff/pending``. On release 1.1's layout (run 21's netlist and sign-off's
TT extraction, with the generator of ``91ab020``) the same data set read 37.9%
and 38.4% against a load of 18.958 mW. The odd phases run the 181/256 scaling in the lanes again, which costs
0.9 to 1.2 mW over data set 1's coarse beams (the multiples of five alone
0.6 mW), and the 38 spare clock gates add 0.23 mW to every workload, 1.2 points
of these ratios. A fix belongs in the lanes' RTL, which the base keeps as in
release 1.1.
