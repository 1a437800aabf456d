Surviving mutants
=================

On the RTL of release 1.1 (freeze ``e12b9d1``), the sign-off mutants check
catches 26 of its 30 mutants and 19 of its 20 control mutants (run 20, and the
same set on the working copy before it). Both bars are met. The sign-off
command draws its mutants from the RTL, so the set and the numbers changed with
the lane changes of release 1.1. Mutants 8, 20 and 26 are the same three
mutations that survived on release 1.0 (there numbered 8, 21 and 28). Mutants
30 and 94 are new.

The bench has since gained cases for mutants 30 and 94, with the RTL unchanged.
On the working copy after commit ``9a5d9da``, a sign-off run of the lock,
design, bench and mutants checks drew the same mutants and caught 27 of 30 and
19 of 20 control mutants. The ``occasions`` run now catches mutant 30. Mutant 94
still survives, and its reason below replaces the one written for release 1.1.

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
   * - 94 (control), ``summed_emit`` inverted in lane 3's flags gate enable
     - for up to five cycles after a lone emission in lane 3
     - only if lane 3's buffer empties in those cycles, which the model leaves open

The arguments for 8, 20 and 26 were checked on release 1.0 by a lockstep
simulation, written for that analysis and not kept, that ran each mutated copy
beside the real RTL through the bench runs, 60 random resets in traffic, and
resets aimed at the cycle where the mutated logic is in use. The argument for
94 below rests on reasoning, on the new ``settings`` occasions and on a trial
described with it.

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

Mutant 30 (caught). The low product enters the energy only through bits 20:11
of the low sum, and the energy keeps bits 39:16 of I·I + Q·Q. Forcing bit 8
changes the energy only when the carry that it adds runs through bits 8 to 15
of the sum, so a block energy of a lane 1 beam is off by one in a small share
of emissions, and no case of release 1.1 showed one in a pair that it compares.
The ``occasions`` case now ends with an occasion of four blocks built for that
carry. In each, I² + Q² lies less than 256 under a multiple of 65,536 and bit 8
of the square of the low ten bits of I is clear. Beams 0 to 5, one in step 0 of
each lane, sum the same blocks and tie. Under the mutant each block gains one
unit in lane 1, and the run fails on that occasion::

   ERROR case occasions occasion 21: steering beam 1 window 0 donor 12, expected beam 0 window 0 donor 7
   ERROR case occasions occasion 21: 0x064 reads 0003a981, expected 0003a97d (mask ffffffff)

Mutant 94. The mutation inverts one term of the OR that opens the flags gate.
While ``summed_emit`` is 0 the gate opens in nearly every cycle, which changes
power only, because with every flag clear each flag loads 0 again. While
``summed_emit`` is 1 the mutant gate stays shut unless another flag is set or a
step is picked, so an emission with no other step of lane 3 behind it waits in
the summed stage. Such a lone emission occurs only in the closing frame of an
occasion. A block that closes in the frame of the next RE of its own occasion
is emitted in the step where that RE is added, because both use the settings
copy of one tag. The closing frame also carries the end flag, whose close is
picked in the last step of the same frame. The waiting emission therefore moves
on at most five cycles late, still ahead of the close, and reaches the output
buffer before the lane reports the end, so no energy is lost. An output can
differ only where lane 3's buffer empties within those five cycles, so that the
mutant accepts a closing block that the design drops. The specification leaves
that acceptance to timing, and the reference model makes such an occasion bound
only, so no bench case can hold it to one outcome without a cycle-exact model of
the lane buffers and bank engines.

The ``settings`` case now ends with two occasions that enable beam 3 alone
(step 0 of lane 3), one closed by ``re_last`` and one by timeout, with their
results read back. Under mutant 94 they pass with the same steering latency as
the design (59 and 57 cycles). A trial, written for this analysis and not kept,
ran 96 pairs of occasions on the design and on the mutant, each an occasion of
all 64 beams followed at once by one that enables beam 3, at most one more beam
of lane 3 in its last two steps, and a random share of the other lanes. Every
steering pulse named the same pair in both, some came one cycle later under the
mutant, and every run passed.

One weakness of the bench turned up in the earlier work on it. Each case armed
a watchdog that was never cancelled, so a run far longer than the committed
ones failed on an earlier case's watchdog (seen at 238 µs). The bench now
cancels a case's watchdog when the case ends.

Release 1.4
-----------

On the RTL of release 1.4 (freeze ``7ae0eeb``) the sign-off mutants check
catches 26 of 30 mutants and 19 of 20 control mutants (run 28), on the locked
testbench. Both bars are met, the first with no margin. The gating changes of
1.4 changed the draw: mutants 8, 20 and 26 are the survivors of 1.3, and
mutants 4 and 95 are new.

- Mutant 4 inverts ``broadcast_emit`` in the derotation's frame-start branch,
  now behind the new frame gate. The lockstep simulation of the mutated RTL
  against release 1.3 (the 12 testbench runs and four random traffic runs)
  found no difference at any output. The prover of the sign-off command did
  not decide it, so it counts as a survivor.
- Mutant 95 inverts ``summed_emit`` in a lane's ``pipe_busy``, the OR that
  keeps the lane's flags gate open. It is of the kind of 1.3's mutant 94 on the
  same gate's enable, read above. It was not simulated against release 1.3.

A gate for each lane, tried for release 1.4 and not built, changed the draw
again and left 25 of 30 caught (``runs/release_1.4.rst``). The testbench is
locked, so no case was added for mutants 4 and 95.

Repairs of the order and the resets
-----------------------------------

On the repaired RTL (freeze ``ab1377d``) the draw changed its numbers again.
It first caught 25 of 30: besides the survivors of release 1.4, mutant 14, the
compute reset synchroniser's first stage stuck at 1, survived. That
synchroniser then releases one ``pclk`` edge early, and since the bridge now
sees the reset through a flop, the bench's first access after ``rst_n``, which
begins at the release, was still refused. The testbench is no longer locked,
so ``apb_reset_edges`` now starts reads 0 to 3 cycles after ``rst_n`` rises
and requires the reads that begin by the second rising edge of ``pclk`` to be
refused. With that stage held at 1 in a copy of the RTL, the read one cycle
after the rise is performed and the run fails. The draw then caught 26 of 30
and 19 of 20 (CI on ``8e3822b``, run 33). Its survivors 3, 7, 20, 26 and 95
are the mutations numbered 4, 8, 20, 26 and 95 above, read as before.
