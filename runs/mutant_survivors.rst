Surviving mutants
=================

The sign-off mutants check catches 27 of its 30 mutants (run 14). The three
that survive change no output of the block in functional mode, so no bench
stimulus in that mode can catch them. The arguments below are cycle by cycle.
They were backed by a lockstep simulation, written for this analysis and not
kept in the repository, that ran each mutated copy beside the real RTL through
the ten bench runs, 60 random resets in traffic, and resets aimed at the cycle
where the mutated logic is in use. It compared every output, the mutated
register and the state that reads it in every cycle. A control mutant that
holds ``steer_valid`` at 0 showed differences there, as it should.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Mutated register differs
     - Outputs differ
   * - 21, reset of lane 0's ``selected_emit`` left out
     - one cycle, inside a reset
     - never
   * - 28, reset term of the enable of bank 3, set 1's list compare gate left out
     - in most cycles (stale compare bits of invalid entries)
     - never
   * - 8, test pin of bank 2, set 0's energy gate inverted
     - only in ``scan_mode``
     - never

Mutant 21. The synchronised reset ``rst`` is high at two or more ``clk``
edges in a row. At the first, the mutant may load a stale ``pick_emit``, while
``frame_emit`` and the next stage's flag are reset. At the second,
``pick_emit`` is 0 because ``frame_emit`` is, so the flag loads 0, and every
register matches the real design from then on. In ``scan_mode``, where a
reset can last a single edge, a stray emission would carry ``first`` at 0 and
meet ``block_accept`` at 0, so it is dropped.

Mutant 28. The compare registers have no reset value of their own and are read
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
in the netlist.

A run in capture mode (``scan_mode`` high, ``scan_en`` low) does not reach
mutant 8 either. It was tried for three occasions on the RTL and on a copy with
the mutant. With every gate open, every result energy read back 0xDEAD_5A5A,
which is the SRAM model's read data outside a read, the occasions closed on
their timeout, and both copies gave the same result registers. The
specification leaves the function of ``scan_mode`` open and cannot define it,
because it would rest on what the SRAM gives outside a read, so no capture run
is part of the bench.

Sign-off lists them because its proofs of mutants 21 and 28 ran out of time
and its proof of mutant 8 treats the clock gate cell as cut out.

One weakness of the bench turned up in the same work. Each case armed a
watchdog that was never cancelled, so a run far longer than the committed ones
failed on an earlier case's watchdog (seen at 238 µs). The bench now cancels a
case's watchdog when the case ends. The counters run goes on for about 1.5 ms
after its first case and fails at 294 µs without that change.
