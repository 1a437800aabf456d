Surviving mutants
=================

On the RTL of release 1.1 (freeze ``e12b9d1``), the sign-off mutants check
catches 26 of its 30 mutants and 19 of its 20 control mutants (run 20, and the
same set on the working copy before it). Both bars are met. The sign-off
command draws its mutants from the RTL, so the set and the numbers changed with
the lane changes of release 1.1. Mutants 8, 20 and 26 are the same three
mutations that survived on release 1.0 (there numbered 8, 21 and 28). Mutants
30 and 94 are new.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Mutated register differs
     - Outputs differ
   * - 20, reset of lane 0's ``selected_emit`` left out
     - one cycle, inside a reset
     - never
   * - 26, reset term of the enable of bank 3, set 1's list compare gate left out
     - in most cycles (stale compare bits of invalid entries)
     - never
   * - 8, test pin of bank 2, set 0's energy gate inverted
     - only in ``scan_mode``
     - never
   * - 30, bit 8 of lane 1's low product ``product_low_i`` stuck at 1
     - at most emissions of lane 1
     - rarely, in the lowest bit of an energy
   * - 94 (control), ``summed_emit`` inverted in lane 3's flags gate enable
     - only after a lone emission in lane 3
     - only then, by a late or lost energy

The arguments for 8, 20 and 26 were checked on release 1.0 by a lockstep
simulation, written for that analysis and not kept, that ran each mutated copy
beside the real RTL through the bench runs, 60 random resets in traffic, and
resets aimed at the cycle where the mutated logic is in use. The arguments for
30 and 94 below are by reasoning only. No simulation was run for them.

Mutant 20. The synchronised reset ``rst`` is high at two or more ``clk``
edges in a row, and the flags gate is open while it is. At the first edge, the
mutant may load a stale ``pick_emit``, while ``frame_emit`` and the next
stage's flag are reset. At the second, ``pick_emit`` is 0 because
``frame_emit`` is, so the flag loads 0, and every register matches the real
design from then on. In ``scan_mode``, where a reset can last a single edge, a
stray emission would carry ``first`` at 0 and meet ``block_accept`` at 0, so
it is dropped.

Mutant 26. The compare registers have no reset value of their own and are read
only when the list inserts. An insert needs an update in the cycle before,
which opens the compare gate in both designs, so they are always reloaded
before use. What differs is the content of invalid list entries, which
``valid`` masks everywhere.

Mutant 8. In functional mode the energy register behind that gate loads the
SRAM's held write word every cycle. That word changes only at the edge after a
write to set A, and every such write is followed in the next cycle by the
update that opens the real gate, so both designs hold the same value in every
cycle. The difference is only in ``scan_mode``, whose function the
specification leaves open. The scan shift check covers each gate's test pin
in the netlist. A run in capture mode was tried on release 1.0 and did not reach
it either, because every result energy then reads the SRAM model's data
outside a read.

Mutant 30. The low product enters the energy only through bits 20:11 of the low
sum, and the energy keeps bits 39:16 of I·I + Q·Q. Forcing bit 8 changes the
energy only when the carry that it adds runs through bits 8 to 15 of the sum,
so a block energy of a lane 1 beam (beams 1, 7, ..., 61) is off by one in its
lowest bit in a small share of emissions. The bench compares the four
strongest pairs of each occasion and the steering, and none of its cases puts
a lane 1 beam where such an error shows. This is a gap of the bench, which is
locked for release 1.1: a case that reads a lane 1 beam's energy among the
four strongest over many blocks would catch it.

Mutant 94. The mutation inverts one term of the OR that opens the flags gate.
While ``summed_emit`` is 0 the gate opens in nearly every cycle, which changes
power only, because with every flag clear each flag loads 0 again. While
``summed_emit`` is 1 the mutant gate stays shut unless another flag is set or a
step is picked. That happens only for an emission with no other step of the
lane within the eight stages, which needs a lane 3 beam (beams 3, 9, ..., 63)
enabled alone or at least eight steps from the next one. The emission would
then wait in the summed stage for the next picked step. No case of the bench
enables lane 3 so sparsely (the ``ends`` case enables beam 0 alone, in lane 0),
so this is a gap of the locked bench, and such a case would catch it.

One weakness of the bench turned up in the earlier work on it. Each case armed
a watchdog that was never cancelled, so a run far longer than the committed
ones failed on an earlier case's watchdog (seen at 238 µs). The bench now
cancels a case's watchdog when the case ends.
