Own checks seen to fail
=======================

Every check that the project writes was run once on an input that it must
reject. The table gives the bad input and what the check did. The four-state
check repeats its failing run on every use.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``scripts/check_floorplan.py`` (``make floorplan-check``)
     - a placed DEF with one SRAM not mirrored and one ``fwd_out`` pin moved,
       and the unplaced power-grid DEF
     - failed on the macro orientation, the pin order and the placement
   * - ``scripts/slvt_share.py`` (``make slvt-check``)
     - a netlist over the 25% limit, a netlist with an unknown cell, a
       truncated DEF
     - failed on each
   * - ``scripts/utilisation.py`` (``make utilisation-check``)
     - a truncated DEF, and bounds that the placed design lies outside
     - failed on each
   * - ``tools/remove_ports.py``
     - a port name that the netlist lacks
     - failed
   * - ``model/make_cases.py --check``
     - a corrupted case file, a deleted case file, and a model with the 181
       rotation changed
     - failed on each
   * - ``model/test_bse_model.py``
     - each constant that a test checks, changed in the model
     - the test of that constant failed
   * - equivalence (``make equivalence``)
     - the placed netlist with one gate swapped
     - no proof, exit status 2, which the make rule treats as a failure
   * - four-state check (``make four-state``)
     - the bench run with ``+bad``, which skips the resets
     - fails on every use with 3,345 unknown values, which the script
       requires
   * - testbench
     - eight faults planted in a copy of the RTL: steering window plus one,
       three forward stages, no PSLVERR, an ``irq`` path one flop short, a
       clear of every interrupt cause at once, a counter that stops at 3, the
       donor map of the wrong tag, an unmasked ``irq``
     - each fault failed at least one run

The sign-off mutant run in CI adds 50 drawn faults on every landing. One
survivor, a group-propagate term of a bank adder's prefix tree, needed a long
carry chain that no case made. The ``windows`` case now builds each bank word
through carries up to bit 23 (see ``tests/cases/README.rst``), and that mutant
is caught. Three survivors remain, and each changes only what a reset or
the test pin does where no functional run can see it: the reset of a lane's
emit select, whose input the minimum reset already clears, the reset term of a
list compare gate, whose register is read only behind a valid bit that the
reset clears, and the test pin of one clock gate, whose register loads the same
value whether the gate is open or not. The carry test first reached bit 21
only, because a block adds at most about 0x46E00. It now climbs through 66
blocks a set to 0x100_0000, so its last block carries from bit 0 out of bit 23.
Two generate terms of bit 23 (spans 4 and 8) stay unreached, because the climb
crosses bit 23 once, from bit 0.
