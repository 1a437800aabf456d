Sculptor-BSE design review
==========================

The plan of Sculptor-BSE was checked against the requirements before any design
work, by working concrete cases through it step by step: ordinary occasions,
limits and errors, mode changes, and the area, timing and power budgets. Each
row below is a case that failed, with its severity, the change made to the plan
(or the reason for none) and the test or run that covers it. Later cases,
from trial synthesis, the sign-off checks, the closure of the layout and the
power recovery of release 1.1, are listed at the end. The
*Sculptor-BSE specification* already contains every fix.

A high severity means wrong results, a lost occasion or a missed target. A
medium severity means a fault in particular cases or a target at risk. A low
severity means no effect on function.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Two occasions back to back at L = 8, the second opening 8 cycles after
       the first one's last RE. The open reloaded the lane settings, switched
       the bank set and restarted the window count while that RE was still in
       the lanes and its block still draining, about 58 cycles after it. The
       block was written into the wrong set as window 0, and most steps of the
       last RE used the new phases.
     - Every RE carries a one-bit occasion tag and its window from the input
       register to the engines. The lanes, derotation and selector read the
       settings copy of the tag their data carries (see S5). An open is refused
       and counted as OVERLAP while an occasion is open or its set is
       unfinished.
     - ``+test=occasions``: back-to-back occasions with gaps from 0 to 400
       cycles and different codebooks, enables and sequences, and a refused
       open.
   * - R2
     - high
     - An occasion of 48 REs in one window. The selector started as soon as the
       engines were empty, while the last block was still being written, and
       lost a quarter of the energy. Its scan of the SRAMs also competed with
       the engines for the single port.
     - An end-of-occasion report follows the last block through the lanes, and
       the selector merges only once it has arrived and no lane or engine holds
       work of that tag. The selector keeps its own lists and never reads the
       SRAMs.
     - ``+test=occasions``: an occasion whose only non-zero REs are in its last
       block. An assertion that no SRAM sees two requests in one cycle, in every
       run.
   * - R3
     - high
     - A codebook and sequence rewrite takes 24 or more accesses of about six
       ``pclk`` cycles each. An open in the middle of it took N = 139 with the
       old SEQ_SCALE of 10,311, so every angle of the occasion fell between 0
       and 30 degrees.
     - Settings go to staging registers and are committed by COMMIT. An open
       copies them in one cycle only when the strobe found COMMIT pending, and
       then clears it.
     - ``+test=settings``: rewrites with strobes before, during and after the
       burst, each occasion using wholly old or wholly new settings.
   * - R4
     - high
     - The derotation gate closed on ``re_last`` while the last RE was still
       in its stages, so that block never closed and the RE entered the next
       occasion. After power-up or a scan shift, flops behind closed gates kept
       their random state through any length of synchronous reset.
     - Every gate is also enabled while its stages hold valid data and while
       its domain's reset is asserted. Valid bits and control outputs sit on
       ungated flops.
     - ``+test=resets``: state after each reset at its minimum length. The
       four-state simulation, in which no control output may be unknown
       after reset.
   * - R5
     - high
     - prach16 at L = 8 gives every lane two enabled steps, so gates at the lane
       level never closed. About 96% of the load's flops still clocked, for an
       estimate of 55 to 60% of load power against the limit of 40%.
     - A valid bit, set only for enabled beams, travels with each step and
       gates every lane stage. The derotation is gated per RE, and the
       broadcast copy and output buffers on their loads.
     - ``+test=prach16`` and ``+test=prach16_strided``, with power by hierarchy
       at TT on the routed netlist with extracted parasitics.
   * - R6
     - medium
     - A selector that scanned the SRAMs was busy 278 cycles per occasion. On
       back-to-back occasions of 12 to 36 REs it fell behind, latency grew by
       62 cycles per occasion at L = 12, and the engines overwrote a set still
       being scanned.
     - The selector keeps a sorted list of four per set and bank from the
       engines' writes. Energies only grow, so the lists end with each bank's
       highest final values, and a 16-cycle merge gives the result.
     - ``+test=occasions``: back-to-back occasions of 12, 24 and 36 REs, with
       every ``steering_latency_cycles`` within 400.
   * - R7
     - medium
     - An occasion of 30 REs without ``re_last`` timed out with 6 REs in the
       accumulators. The next occasion's first block closed on top of them, in
       the new set.
     - A timeout sends a flush token that closes the open block under the old
       tag. A new tag always starts a new block.
     - ``+test=ends``: a 30-RE occasion without ``re_last``, then a normal one
       with another root.
   * - R8
     - medium
     - With ``re_sos`` on every second RE, a lane dropped a window's first
       block on overrun, but its next block was still taken as not first. The
       engine added onto a word left by an occasion two earlier.
     - A written bit per set, window and lane, cleared at the open and set
       when a block is accepted, decides whether the engine reads before it
       writes. The results carry an OVERRUN flag.
     - ``+test=ends``: ``re_sos`` every two REs after an occasion that left
       large energies in the same set. No reported energy may exceed the
       model's.
   * - R9
     - medium
     - A one-cycle result event, sampled by a two-flop synchroniser on the
       10 ns ``pclk``, was caught about one time in ten. A cause held as a
       level set the ``pclk`` flop again right after software cleared it.
     - Causes are sticky write-1-to-clear bits in the ``clk`` register file.
       Their masked OR is synchronised into a ``pclk`` flop that drives
       ``irq``.
     - ``+test=apb``: twenty occasions at random clock phase, ``irq`` rising
       and falling within its bounds.
   * - R10
     - medium
     - L = 9 has the 8-cycle RE interval of L = 8, and L = 12 the 6-cycle
       interval of L = 11. Choosing the count nearest 52,000 cells could add a
       lane that gains nothing.
     - L is chosen among 6, 7, 8, 10 and 11.
     - Trial synthesis records in the runs table, with the cell count and RE
       interval of each L tried.
   * - R11
     - medium
     - About 1,540 register-file flops on the 1 GHz clock, ungated, draw about
       2 mW in idle, 15 to 17% of load once R5 is fixed.
     - Every register is clock-gated by its write or update enable.
     - ``+test=idle`` and ``+test=workload``, with the register file's power
       reported on its own and the ratio checked.
   * - R12
     - medium
     - An outline sized from the first synthesis before the scan swap, which
       adds 0.073 µm² to each of about 12,900 flops, placed the design at about
       59% instead of 54%.
     - The outline is sized from the area after the scan swap, which the
       floorplan step sums from the synthesized netlist. At L = 6 this gives
       a core of about 26,270 µm², 204.8 µm by 128.3 µm.
     - Floorplan and global placement of the swapped netlist, held to 54% by
       the floorplan check in CI.
   * - R13
     - low
     - Forwarding a pending write to a read of the same word in an engine can
       never fire, because a beam's next energy comes at least one frame later.
       It would only leave surviving mutants.
     - No forwarding path. An RTL assertion covers the case.
     - The assertion, in every run.

The review also found these sound: the bit widths (13-bit derotated values, a
12-RE four-stream sum below 2^19, 24-bit energies far from 32-bit saturation in
practice), the angle index within 0 to 255 for every prime N up to 1,627, the
beam-to-bank mapping at every L from 6 to 12 (16 energies per bank per block),
the APB crossing under a compute reset of the minimum length, the port budgets
at SS, the SRAM read, add and write within one cycle, 656 M6 tracks over the
SRAM band for the 256-bit forward bus, and the pin counts per edge (355 west,
256 east, 138 north).

Second review
-------------

The plan with the first fixes was reviewed again, and the changes below
followed. The lanes now run in fixed frames of S cycles, with a closing frame
after each occasion's last RE.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The end mark rode on the energies of the last block. With only beam 0
       enabled, engines 1 to 3 never saw it. On a timeout with no open block
       (no RE at all, or exactly 12 REs since ``re_sos``) there was no energy
       to carry it. A timeout that closed a one-RE block while the previous
       block was still draining dropped the block and the mark with it. In each
       case the selector waited forever, the set stayed busy, and every later
       open of that set was refused.
     - The end of an occasion is a flag of its closing frame, separate from
       any energy. The lanes report it once the closing frame has passed the
       buffer stage, whatever the enables, the open block or an overrun. Every
       occasion produces results, with COUNT = 0 when no pair qualifies.
     - ``+test=ends``: only beam 0 enabled, a timeout with no RE, a timeout
       after exactly 12 REs since ``re_sos``, a timeout closing a one-RE block
       during the previous block's drain.
   * - S2
     - high
     - An RE sampled two cycles before the timeout was still in the derotation
       when the flush token was issued. The token closed the block ahead of
       it, so the RE was lost or, after a reopen at the next edge, landed in
       the new occasion's first block.
     - Fixed frames of S cycles. A flush token never takes a frame ahead of an
       RE of its own occasion, and the closing frame follows the last RE's
       frame. When the new occasion's first RE falls in the closing frame, the
       frame emits the old block and starts a new block under the new tag.
     - ``+test=ends``: an RE two cycles before the timeout, then a quick
       reopen with REs.
   * - S3
     - medium
     - A block of 12 REs that started in window 3 and ended in window 4. The
       plan did not say which window it belonged to, so the model and the RTL
       could put its energy in different windows.
     - A block belongs to the window of its first RE, however it closes.
     - ``+test=windows``: a block spanning a window boundary.
   * - S4
     - medium
     - New settings were committed with OCC_DELAY raised from 20 to 500 before
       a strobe. The commit was decided at the open, so the strobe fixed the
       open 21 cycles later with the old delay while that open took the new
       settings. The front end's REs, sent for the new delay, came after the
       occasion had timed out and were dropped. A COMMIT written between strobe
       and open had the same effect.
     - Both are decided at the strobe. The open takes the commit only if
       COMMIT was pending at the strobe, and then its delay is the staged
       OCC_DELAY. A COMMIT written after the strobe waits for the next one.
     - ``+test=settings``: OCC_DELAY changed with COMMIT, and COMMIT written
       between strobe and open.
   * - S5
     - high
     - The lanes kept an active and a pending settings copy. An occasion of
       one RE, followed at once by an open with COMMIT, loaded the pending copy
       while that RE was still in the derotation. When the RE reached the
       lanes it switched to the pending copy and used the next occasion's
       codebook and enables.
     - Two settings copies, one per tag. The derotation, the lanes and the
       selector read the copy of the tag their data carries. A set cannot
       reopen before its results are written, so a copy is never rewritten
       while its data is in flight.
     - ``+test=occasions``: a one-RE occasion followed by an open with COMMIT
       at the next edge.

Implementation
--------------

These cases came up once the design was built, after the two reviews.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - medium
     - Trial synthesis picks L = 6, the count nearest 52,000 cells, at 63,021
       cells. Its RE interval of 11 cycles misses the sign-off goal of at most
       8 cycles, which was set for the eight lanes first planned.
     - None in the design. The choice follows the requirements, which accept
       6 to 12 lanes chosen by trial synthesis. The goal is listed as open
       among the pending sign-off items, and the specification says so in its
       section on the lane count.
     - ``+test=workload``, which prints ``re_interval_cycles`` (11 at L = 6).
       The trial synthesis records in the runs table. The locked limits were
       later revised to at most 11 cycles, ceil(64/6), and the goal passes
       from run 16 on.
   * - I2
     - medium
     - The scan bypass of each reset synchroniser was written as a
       multiplexer. Synthesis rebuilt it with a redundant term that folded the
       reset pin into the synchronised output, so in ``func`` ``rst_n`` and
       ``presetn`` reached 2,644 flop pins past their synchronisers. The
       sign-off crossing check on the synthesized netlist found it.
     - The bypass in the ``reset_synchroniser`` wrapper is built from two
       instantiated kit cells, an inverter and an AO22, which synthesis
       keeps as they are.
     - The sign-off crossing check on the synthesized netlist, and
       ``+test=resets``.
   * - I3
     - high
     - The first power measurement on the routed netlist gave idle at 17.5% and
       prach16 at 43.1% of the load. The free-running clock tree, 1.73 mW in
       every workload, reached 369 gates, 719 ungated flops and the SRAMs. The
       320 SRAM hold registers were clocked every cycle, and each lane's phase
       select toggled with the step count while idle.
     - The SRAM hold registers are gated by their request, the phase select
       passes only the phases that load, rarely open gates hang behind group
       gates, and the lanes' slot flags are gated. Idle fell to 11.4% and
       prach16 to 39.8% on the same layout flow.
     - ``make power-figures`` on the final netlist with extracted parasitics,
       and ``runs/power_ratios.rst``.
   * - I4
     - medium
     - The floorplan step sized the core from the area of whatever netlist it
       read, so any netlist after the RTL freeze would have moved the outline
       that the limits and the chip plan hold.
     - The core is a set figure, 211.140 µm by 132.030 µm with 2.16 µm margins,
       derived once in the specification (section Floorplan) from the frozen
       netlist. The floorplan prints the utilization that the current netlist
       gives in it.
     - The floorplan check in CI (core size, margins and ratio), and the
       sign-off goal on ``die_area_um2`` (29,378 µm² from run 16 on).
   * - I5
     - low
     - The clock tree and ECO scripts passed options that OpenROAD's commands
       do not have (``clock_tree_synthesis -max_skew -no_gate_clones``,
       ``repair_timing -few_cells -skip_cell_moves -hold_missed_only
       -hold_beyond``), so the scripts did not read as plain OpenROAD.
     - The layout scripts take those options by step from an options file of
       the layout tool in ``tools/``, which the layout rules hand to them, and
       run without it in plain OpenROAD.
     - Run 16 rebuilt the frozen RTL with the moved options and gave run 14's
       figures exactly (setup +29.3 ps, hold +0.8 ps, 13,136 µm² of cells,
       489,104 µm of wire).
   * - I6
     - high
     - Hold at FF was +0.8 ps into a bank SRAM's data pin (run 14), on an SRAM
       view that is typical-only and derated by 10%. A chip's flat timing reads
       hold inside the block a few picoseconds worse, so the block needs its
       own margin. The ECO repaired only endpoints under 2 ps, and its
       extraction read the SRAM data pins, whose wires run side by side down
       the channels, up to 2.8 ps better than sign-off's.
     - Sign-off must leave 5 ps of hold in both modes at every corner and
       20 ps of setup at SS (specification, section Timing margins). The ECO
       repairs every endpoint under 8 ps: the 5 ps, the 2.8 ps difference and a
       rounding.
     - Sign-off's slack check in runs 17 and 18 (``runs/closure.rst``).
   * - I7
     - medium
     - prach16 was 39.8% of the load against a bar of 40%, measured on one bench
       seed. The free-running tree, 1.25 mW in every workload, still drove the
       eight SRAM clock pins (0.14 mW) and 138 rarely open gates.
     - Each SRAM is clocked through a gate opened by its request, inside the
       SRAM wrapper. Group gates over each bank's gates were tried and taken out
       again, because the nested gates grew the clock tree and cost setup. The
       power figures run on seeds 1 to 3 and give their spread.
     - ``make power-figures`` on seeds 1 to 3 (``runs/closure.rst``).
   * - I8
     - low
     - The shift constraints cut the paths from the APB inputs to the APB
       outputs inside ``pclk`` with a false path that had no proof or
       assertion behind it.
     - The shift protocol holds the APB idle, so the shift constraints state
       ``psel`` at 0 by case analysis (specification, section Modes). That
       blocks the only such paths, through the access phase to ``pready`` and
       ``pslverr``.
     - Sign-off's shift mode timing, and the scan shift bench, which holds
       ``psel`` at 0 while the chains shift.
   * - I9
     - medium
     - OVERRUN_COUNT counted a dropped block once for each cycle in which one
       of its lanes dropped its part. Each lane decides at its own first
       enabled step, so with beam 1 disabled (BEAM_ENABLE
       0xFFFF_FFFF_FFFF_FFFD) lane 1 decided a cycle after the others, and one
       dropped block counted 2. The bench gap work found it with a case that
       the bench had not held.
     - The top passes only the first lane report of each emission frame. A
       lane reports step 0 ten cycles after the broadcast step 0, so a frame of
       reports starts at broadcast step 10 modulo S.
     - ``+test=counters``: one dropped block with BEAM_ENABLE
       0xFFFF_FFFF_FFFF_FFFD, 0xFFFF_FFFF_FFFF_FF83 and all ones must count 1
       and set the occasion's OVERRUN flag. It failed on the old RTL.
   * - I10
     - medium
     - prach16 was 39.7% of the load, 0.3 points inside its bar. Every enabled
       step formed and stored five times each rotated value for the 181/256
       scaling and ran the rotation's sum and difference, although the coarse
       beams of a PRACH codebook have no odd phase. That took 0.63 mW of
       prach16's 7.48 mW in the 5x registers alone.
     - Each lane clocks its 5x registers only for a valid step with an odd
       phase, and the rotation and scaling adders take zero as their second
       operand for an even-phase stream (specification, section Power).
     - The locked bench (every run passes unchanged), equivalence of the final
       netlist, and ``make power-data-sets`` on data sets 1 to 3 in run 20
       (``runs/recovery.rst``).
   * - I11
     - medium
     - The power ratios were measured on one set of REs. The seeds of runs 18
       and 19 changed only the start values of unreset flops and the forward
       bus words, so the ratios' spread over RE data was unknown. On release
       1.0, prach16 read 39.7%, 38.4% and 38.0% on three data sets.
     - The case generator draws data sets from a data seed: RE values, codebook
       order, beam enables and timing. ``make signoff`` measures data sets 1 to
       3, and the margin counts from the worst one.
     - ``make power-data-sets`` in run 20, and the model test that data seeds
       2 and 3 give new, self-consistent power cases.
   * - I12
     - medium
     - The free-running part of the clock tree moved between 160 and 385
       buffers (1.06 to 1.73 mW, about 1.3 points of prach16) from one netlist
       to the next. At a bound of 30 ps the tree builder reported its reserve
       for skew on purpose as using up the bound.
     - The bound is 57 ps, as the builder asks, and the ports' registers are
       held within 30 ps of the mean by sign-off's check. The power margin is
       kept above the measured spread.
     - Trials 1 to 8 (``runs/recovery.rst``), and the clock checks and power
       figures of run 20.
   * - I13
     - low
     - A lane's 37 stage flags were clocked every cycle, with the pipeline
       empty too, and took 0.19 mW of idle with their share of the tree.
     - The flags sit behind a gate that opens while a step is picked or any
       stage holds a valid, emit or close flag.
     - The locked bench, and the idle figure of run 20. A mutant that holds the
       gate open survives, since it changes power only
       (``runs/mutant_survivors.rst``).
   * - I14
     - low
     - With the new tree, setup at SS on the SRAM write paths came to +22.1 ps
       in the ECO's timing, close to the 20 ps that sign-off must leave.
     - The ECO sizes the cells of every path under 25 ps at SS.
     - Setup at SS in run 20.

Release 1.2 review
------------------

The plan of release 1.2, spare cells in the base layers and one functional
change as a metal-only ECO on them, was read against the requirements, the
project as released in 1.1 and the sign-off command's notes on ECOs. Rows E1 to
E6 are its findings, and the rows after them came up while it was built. Runs
22 to 24 are in ``runs/signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - high
     - A bound on the load of 1.1's figure plus the spares' leakage (about
       1 µW) fails on any rebuild, because the free-running tree of 1.1 moved
       by 0.67 mW between builds of the same bound.
     - No bound on the load in mW. The ratios keep their aims, and the load's
       change from 1.1 is given by cause.
     - Power on data sets 1 to 3 on the base and the ECO, with the change by
       cause (``runs/eco.rst``).
   * - E2
     - high
     - A spare flop on the free-running tree costs clock power in every
       workload, one with a tied clock stops the chain, and a plain flop that an
       ECO brings in is on no chain.
     - Spare scan flops on the chains, clocked per cluster through a spare gate
       with ``scan_mode`` on its test input. The ECO drives the gate's enable
       with the write enable of the register that it extends.
     - Scan shift through every chain on the base and the ECO, and the spare
       gates' sinks and clock power (``runs/spares.rst``).
   * - E3
     - high
     - A PRACH codebook on the 64-beam grid runs the 181/256 scaling again,
       which release 1.1 skips for coarse beams, and could put prach16 over 40%
       while the release reads SIGNOFF PASS.
     - Data set 4 takes 16 beams of the load's grid codebook. A ratio between
       38.5% and 40% is listed as open, one over 40% as a miss.
     - ``power_ratios_grid`` and ``eco_power_ratios_grid`` of ``make
       signoff``.
   * - E4
     - medium
     - One set of committed views for the base and the ECO makes one of the
       two ``rebuilt`` checks compare against the other layout.
     - The ECO has its own views (``views/eco``) and build folder
       (``build/eco``), and each configuration names its own set.
     - ``rebuilt`` in both sign-offs.
   * - E5
     - medium
     - Hold could be repaired only with spares, none of them at the SRAM
       channels where the worst hold is, and an ECO route that disturbs nets it
       did not touch moves slack by several ps.
     - Delay cells and buffers at each SRAM channel mouth, and an ECO route
       that holds every untouched net's wires as they are.
     - Hold at SS, TT and FF in both modes on the ECO against the base, and
       the frozen check's count of rerouted nets.
   * - E6
     - low
     - STEER_HOLD withholds steering, but the 400-cycle bound had no case for
       it.
     - The bound applies to occasions that steer, and the bench measures it
       with STEER_HOLD at 0.
     - The latency figures of the ECO's bench.
   * - I15
     - high
     - With each spare gate's enable tied low, sign-off's timer found no clock
       at the spare flops in shift either, so the 50 chain links that follow a
       spare flop were timed in no mode (constrained check, run 22a).
     - The enable is ``scan_en``, which is 0 in functional mode like the tie,
       and lets the shift timing clock the branches.
     - The constrained check of run 22.
   * - I16
     - medium
     - The flow times functional mode only, where the spare gates are shut, so
       the tree builder left the spare flops 25 ps early and hold repair never
       saw their chain links. Once the ECO opened one gate, two links missed
       hold by 5.3 ps at FF.
     - The flow lifts every spare enable for the tree builder and hold repair
       and puts it back afterwards.
     - The clock report's ``spare_registers`` row, and hold on the ECO.
   * - I17
     - medium
     - An incremental route of the ECO's nets also moves the wires of
       neighbouring nets, and the clock trunks.
     - ``flow/eco_route.tcl`` holds every other routed net as fixed special
       wiring of the same shapes while the touched nets are routed, then gives
       each its own wires back.
     - The frozen check of the ECO: 24 nets rerouted, which are the ECO's
       touched nets, and the power layers unchanged.
   * - I18
     - medium
     - A design file outside the project's root names its files from the root,
       and the bench read its cases from ``tests/cases`` of the folder it runs
       in, so a sign-off of the patched copy ran the base's RTL and cases.
     - The ECO's design file names each file by its path in the copy, and the
       bench takes ``+cases=FOLDER``.
     - The ECO's bench check, which fails on the base's ID word otherwise.
   * - I19
     - low
     - The argument of release 1.1 for mutant 94 said that a lone lane 3 beam
       would catch it. A case with beam 3 enabled alone passes under the
       mutant, because the closing frame's own pick reopens the gate within
       five cycles.
     - None in the design. The mutant stays a survivor with its corrected
       reason, and the new cases stay in the bench.
     - ``runs/mutant_survivors.rst``.
   * - I20
     - low
     - The bench runs took 42.5 s together on a loaded machine, over the
       40 s that sign-off asks for.
     - None. The new cases add about 0.1 s. The ECO's twelfth run adds about
       1 s, and its bench took 40.6 s in run 23, with the base's sign-off
       running beside it, against 37.5 s for the base.
     - The bench check's figure and note in runs 22 and 23.

Release 1.3 review
------------------

The plan of release 1.3, the ECO of release 1.2 taken into the RTL and PRACH
power brought down on the worst beams of the load's own codebook, was read
against the requirements, the project as released in 1.2 and its power
records. Rows K1 to K5 are its findings, and the rows after them came up while
it was built. The baseline (run 25), the trials and the changes are in
``runs/release_1.3.rst``, and the signed-off passes in ``runs/signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - K1
     - high
     - Data set 5 could not be measured on 1.2's layout as first planned: the
       generator of 1.2 draws a milder set for seed 5, and the locked bench
       rejects 1.2's base at its first ID read (0x5342_0106), so no power run
       passes there.
     - The baseline is the first layout of the fold-in, before any power
       change. The worst-beam sets are named data sets of the generator,
       whose notes give the odd-phase count of the enabled beams.
     - Run 25: data sets 1 to 6 on the baseline layout, with data sets 1 to 4
       beside 1.2's records.
   * - K2
     - high
     - A change judged on whole builds can read as a load rise that is only
       the tree builder's: the spare-gate change is smaller than the tree's
       spread.
     - Changes are judged on the load less the clock tree, with the tree's
       spread over the builds of 1.3 beside each figure.
     - ``runs/release_1.3.rst``: the load by cause and the tree of every
       build measured (free-running 0.97 to 1.35 mW, whole tree 3.58 to
       4.36 mW, the load less the tree 14.29 to 14.44 mW on data set 1).
   * - K3
     - medium
     - A shared spare gate that a later ECO ties open gives the spare
       branch's clock power back in every workload.
     - The cluster gates hang behind a root spare gate. A later ECO gives the
       root gate the OR of ``scan_en`` and the new register's enable through
       the root's spare OR2, so the branch runs only while that register
       loads.
     - ``runs/spares.rst``: the spare branch in ``func`` (the workloads'
       breakdown) and in a cycle in which it is open (``make
       spare-clock-power``).
   * - K4
     - medium
     - The worst ratio combines the worst PRACH beams with the lowest load:
       an all-odd stride of data set 1's ordered grid was estimated at 42%
       of that load.
     - Data set 5 takes data set 1's load with that stride and its most odd
       contiguous 16 beams; data set 6 draws an order in which a contiguous
       16 and a stride are all odd.
     - Data sets 5 and 6 on the baseline (43.2% and 40.0%, runs/release_1.3.rst)
       and on the release layout.
   * - K5
     - medium
     - Under the lock of 1.3 every older release fails its lock check (1.2's
       bench files differ, and its base's ID is 0x5342_0106).
     - The README says that an older release is signed off against the lock
       of its time, with only the limits file in the lock beside its clone.
     - The README of 1.3; no run.
   * - L1
     - high
     - On the baseline, sign-off's electrical check found 17 pins over the
       320 ps slew limit: the spare gates' enables (up to 358 ps), which are
       off ``scan_en`` while the flow repairs, and lane gates' SE pins on
       the ``scan_mode`` tree (up to 326 ps), which repair leaves alone as a
       port under case analysis.
     - The ECO stage repairs every clock gate's SE and every spare gate's ENA
       to 272 ps, 85% of the limit, once the enables are back, on the scan
       ports' trees too.
     - Run 25 (electrical 9 of 13) against the release layouts (13 of 13).
   * - L2
     - medium
     - Where enabled grid beams are neighbours, a drawn PRACH scene can make
       a neighbour of the planned strong beam the strongest (beam 0 against
       beam 7 of data set 5, 92% of its energy before noise).
     - The generator draws such a scene again, at most eight times, and
       notes it in the case.
     - Data set 5's prach16 (second draw), and the model's check of the
       strongest beam.
   * - L3
     - low
     - ``drawn_load_codebook(5)`` returned a shuffled order that no case
       used, since data set 5's load is not drawn.
     - An undrawn load returns the ordered grid.
     - ``test_worst_beam_data_sets``, which failed on the old function.
   * - L4
     - medium
     - A gate for each lane, with the lane's gates behind it, took the idle
       lanes of strided prach16 off the clock but drew 133 more tree buffers,
       and the load less the free-running tree rose by 0.42 mW.
     - Not kept.
     - Trial 3 in ``runs/release_1.3.rst``.
   * - L5
     - low
     - The derotation's multipliers worked out every product twice an RE,
       since their data input loads some cycles before the rotation.
     - A copy of the RE for the multipliers loads with the rotation.
     - Trial 5: derotation logic -0.075 mW, its registers +0.015 mW, in every
       workload with REs.
   * - L6
     - high
     - Data set 5's strided prach16 reads over 40% of the load on the
       baseline and on every trial: its 16 beams all carry two odd phases,
       they fall into three lanes, and on the ordered grid each lane's next
       beam turns stream 1 by half a circle, so the stages' bits flip on
       every step.
     - The fixed work that every PRACH occasion pays was cut (spare gates,
       idle lanes' RE copies, the derotation's double work); the odd steps
       themselves cost as much in the load, so cutting them raises the ratio.
       The miss stands in ``signoff/pending`` and the README.
     - Data set 5 in the release run.

Release 1.4 review
------------------

The plan of release 1.4, a clock distribution designed from the data flow so
that every PRACH occasion pays less free-running clock, was read against the
requirements, the project as released in 1.3 and its power and clock records.
Rows M1 to M4 are its findings, and the rows after them came up while it was
built. The clock as it was, the trials and the figures are in
``runs/release_1.4.rst``, and the structure in ``runs/clock_tree.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - M1
     - high
     - With every tap at the same trunk arrival and all balance below the
       gates, a gated register lands a gate and a buffer after its tap, so
       the ungated port registers of the control unit would sit 47 to 87 ps
       before the mean, the lanes' step counts would launch early into the
       gated phase select at FF, and the forward pipe's 512 port registers
       behind one gate across the core would land late.
     - Ungated registers hang on a buffer of their tap and are balanced like
       a gated branch; the forward pipe's gate takes its leg from the centre
       node; every branch is delayed below its gate to the time of the latest
       two percent; the taps and the ungated port registers are read on the
       placed trunk before the builder runs (``5_cts_trunk.rpt``), and the
       trunk's buffers count in the free-running part.
     - ``5_cts_trunk.rpt`` and ``5_cts_tree.rpt`` of each build; ``make
       clock-report`` at SS, TT and FF on sign-off's extraction, and hold at
       FF in both modes in the release runs.
   * - M2
     - medium
     - 1.3's figures are on sign-off's extraction and trials on the flow's,
       which reads about 0.19 mW more; the tree builder alone moves the gated
       branches by a third of the cut the stride needs.
     - Trials are compared with 1.3's release layout on the flow's
       extraction, and a change is kept only when the worst PRACH figure
       falls by more than the tree's spread between builds and no other
       PRACH figure rises by more; the release's load is compared with 1.3's
       on sign-off's extraction.
     - The trial table of ``runs/release_1.4.rst``, whose first row is 1.3's
       release layout on the flow's extraction.
   * - M3
     - medium
     - Taps fixed before global placement have no lane to aim at, and a
       guessed tap pulls the lane's logic to it or leaves the branch long.
     - Global placement first; each unit's register centre found by query;
       gates and trunk fixed; incremental placement after. No fences.
     - Gate distances and setup after placement of trials A to E
       (``runs/release_1.4.rst``) and the tap map (``runs/clock_taps.csv``,
       ``doc/images/clock_tree.png``).
   * - M4
     - medium
     - The equivalence check compares the netlist with the RTL of the same
       checkout, so it passes whatever a change to a gate enable does.
     - A lockstep simulation of the RTL against 1.3's (``22f26b8``) compares
       every output in every cycle over the testbench's runs and four random
       traffic runs with resets of each domain.
     - ``make lockstep`` in CI, and ``make lockstep-broken``, which drops the
       flush token from the derotation's frame gate enable and must fail.
   * - N1
     - high
     - Gates fixed in a block at their unit's tap (trial A) made each gate's
       branch run from the tap to register groups up to 60 µm away: the
       gated branches rose from 2.59 to 5.63 mW in the load.
     - Each gate is fixed among its own registers; the tap stands at the
       unit's centre and feeds its gates.
     - Trial A and trial D in ``runs/release_1.4.rst``.
   * - N2
     - high
     - Building each gate's branch as a tree of its own (``-clk_nets``) gave
       2,007 buffers, most of them BUFx12f to BUFx24 at each branch's root,
       and raised the load by 2.8 mW (trial B).
     - The builder buffers on from the taps in one call and is told to leave
       the delay behind the gates out, so it adds no balancing delay above
       them; delay cells below the gates balance the branches.
     - Trials B and D.
   * - N3
     - medium
     - Step counts and pulses that the placer keeps by the unit they feed
       pulled free-running branches from their own tap across the core.
     - Ungated registers more than 60 µm from their unit's centre hang on
       the nearest tap; gates whose registers stand that far off join the
       nearest other tap.
     - ``clock_taps.txt`` of the placement stage; the map of the taps.
   * - N4
     - medium
     - The tree nets near the SRAM channel mouths run ahead of the delayed
       branches, so an SRAM pair fed from them was clocked 120 to 185 ps
       before the mean register arrival.
     - Delay cells ahead of the pair's buffer bring the SRAMs to within
       about 30 ps before the mean; a feed more than 10 ps after it is not
       taken.
     - The SRAM lines of ``5_cts.log`` and ``make clock-report``.
   * - N5
     - medium
     - One deep branch (a bank's energy registers, 418 ps at SS) set the
       time that every other branch was delayed to.
     - The time is that of the latest two percent; a later branch takes its
       clock one buffer higher, at most twice.
     - ``5_cts.log`` of trial E; skew at SS in ``make clock-report``.
   * - N6
     - high
     - The spare flops' branches were first left out of the balance, since
       they clock in shift only; sign-off then failed hold in shift from the
       spare flops into the chain by up to 52 ps.
     - The spare branches are balanced like the others; their delay cells
       sit behind the closed spare gates and cost nothing in ``func``.
     - ``signoff run --only slack`` on trial E, and the release runs.
   * - N7
     - medium
     - Chain links and short paths between branches balanced to within about
       8 ps need more hold cells than 1.3's tree: 5,803 against 3,377 at the
       clock tree stage. The SRAM data pins, whose clocks part from their
       registers' at the taps, read 2.9 ps worse hold at sign-off than in the
       ECO stage, and a first pass of trial F ended at +4.9 ps, under the 5 ps
       margin.
     - The ECO repairs hold below 10 ps in place of 8 (4,558 cells against
       2,151); sign-off reads +7.4 ps at FF. Hold buffers take 0.25 mW of the
       load against 0.11 mW in 1.3: a listed weakness of the balance below the
       gates.
     - Hold cells and hold buffer power in the trial table; hold at FF in run
       28.
   * - N8
     - medium
     - A gate for each lane in front of its gates would stop the idle lanes'
       share of the free-running tree in strided PRACH, but it changes which
       mutants sign-off draws, and the locked testbench then catches 25 of 30
       against the bar of 26.
     - Not built into 1.4; the testbench is locked and the design is not
       reshaped to move the draw.
     - ``runs/release_1.4.rst``, attempts.
   * - N9
     - medium
     - The gated branches of builds with the same rules moved by 0.22 mW in
       the load (E and F), more than the stride's gain against 1.3.
     - Not fixed; the spread is given beside every figure, and the release's
       load is over 1.3's by more than the 0.2 mW allowed (open).
     - Trials C, E and F in ``runs/release_1.4.rst``.
   * - N10
     - low
     - Timing repairs rebuffer the ``scan_en`` tree with pairs of inverters,
       so 8 of 39 spare gates whose enables pass such a pair were not found;
       the clock report stopped at their flops.
     - The clock report follows buffers and inverter pairs back to
       ``scan_en``. The ECO stage still opens only the gates found through
       buffers (31 of 39 in run 28), so it repairs those 8 branches as
       closed; sign-off's shift timing passes on them.
     - ``make clock-report`` in run 28 (39 opened).

Release 1.5 review
------------------

The plan of release 1.5, a 1.2 GHz speed grade beside the 1.0 GHz level, was
read against the requirements, the project as released in 1.4 and the SRAM's
timing model. Rows P1 to P5 are its findings, O2 to O5 are findings on release
1.4 that the release takes up, and the rows after them came up while it was
built. The paths at 833 ps, the trials and the figures are in
``runs/release_1.5.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - high
     - A register after the selector's compare opens its loop: with the two
       strongest pairs in one bank, both reach the head and steering names the
       weaker beam. A per-bank list that compares in one cycle and inserts in
       the next loses an entry the same way.
     - A cut inside a loop forwards the entry being inserted or halves the
       loop's rate. No loop is cut in 1.5, since no class needs a stage once
       synthesis builds for 833 ps.
     - Directed runs of ``make transactions`` (pairs in one bank, inserts into
       one list); ``make transactions-broken`` with a list that compares
       against the list before the last insert mismatches in 15 of 20 runs.
   * - P2
     - high
     - Added latency fails a cycle-exact comparison, and resets, set-reusing
       opens and status reads 20 to 200 cycles after an occasion's end differ
       although both designs are right.
     - The comparison with 1.4 works on transactions, and its random traffic
       keeps the bench's rules and checks itself against them. Every result
       still comes within 150 cycles of its occasion's end (1.5 adds no
       latency).
     - ``make transactions`` in CI; the steering latency of the 1.2 GHz
       level's bench runs (87 cycles).
   * - P3
     - high
     - Stages in one RTL for both levels add flops to the 1.0 GHz level, about
       0.9 mW for a stage as wide as the lanes' scaled streams, and break its
       lockstep with 1.3.
     - A stage is switched by a define of the 1.2 GHz design file alone. None
       is added, so both levels build the same RTL, and the 1.0 GHz level's
       synthesized netlist is 1.4's byte for byte.
     - ``make lockstep`` in CI; the 1.0 GHz level's sign-off against run 28's
       record.
   * - P4
     - high
     - The locked bench counts a ``pclk`` period as a whole number of ``clk``
       periods, which 0.8333 ns is not.
     - ``design_1200.json`` runs the bench at 1.0 ns with a target of
       0.8333 ns; the power workloads run at 0.8333 ns. Behind the kit's cell
       models the power bench ran at 0.840 ns until it got its own precision
       of 1 ps (``4db8888``).
     - Sign-off's bench, gatesim and mutants at the 1.2 GHz level; the SAIF
       period of the power runs (0.8333 ns).
   * - P5
     - medium
     - A write issued one cycle later falls into the next update's SRAM read,
       and an update every three cycles overruns the 4-RE tails.
     - A split read-modify-write would issue each write two cycles later. The
       bank read-modify-write closes at 833 ps without a split (+28.3 ps on
       the first layout), so the engine is 1.4's.
     - The one-request assertion in every bench run; the bank class in
       ``runs/release_1.5.rst``.
   * - O2
     - medium
     - The lockstep takes release 1.3's RTL from the git history, and a
       shallow clone has none.
     - Both comparisons fail plainly where the history lacks their reference
       commit, and the README says that they need the full history.
     - ``make transactions`` with a commit that is not in the history, and in
       a clone of depth 1: TRANSACTIONS FAIL with the reason.
   * - O3
     - medium
     - 1.4 carries 10,411 hold cells, 7,471 of them on scan links, because the
       chains run by location across clock branches.
     - At the 1.2 GHz level each half column of a chain takes its clock
       branches one after another.
     - ``make hold-cells``: 850 on scan links and 4,121 in all on the 1.2 GHz
       layout (trial T3).
   * - O4
     - low
     - The ECO stage found spare gates through buffers only (31 of 39), the
       clock report also through inverter pairs.
     - ``flow/scan_enable.tcl`` holds one query for both.
     - The ECO stage on 1.4's layout opens 39; its result is 1.4's byte for
       byte, and ``make spare-clock-power`` reads 0.134 mW.
   * - O5
     - low
     - The clock map printed its build folder's machine path in its footer.
     - It names the layout relative to the checkout, or by its file name.
     - ``make clock-map``.
   * - Q1
     - medium
     - At 833 ps hold repair in the tree stage took setup from +42.3 to
       +0.3 ps, through delay cells at register outputs whose chain links
       needed hold and whose data paths were the worst.
     - At the 1.2 GHz level both hold repairs keep 25 ps of setup slack.
     - Trials T2 and T3.
   * - Q2
     - medium
     - Fences for the bank engines above their SRAM pairs, or for the lanes
       in columns, cost 180 to 220 ps at placement.
     - The level keeps no region (design review M3).
     - The region trials in ``runs/release_1.5.rst``.

Release 1.6 review
------------------

The findings U1 to U4 were raised on release 1.5 as released (``83e10ab``,
run 31). The rows after them came up while release 1.6 was built. The
trials and figures are in ``runs/release_1.6.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - high
     - The 1.0 GHz level carries 7,471 scan-link hold cells, 72% of its
       10,411, although the 1.2 GHz level showed the fix, and it is the grade
       of the requirements.
     - The 1.0 GHz level orders each chain by clock branch and its hold
       repairs keep 25 ps of setup slack (``flow/levels.tcl``): links between
       branches 10,150 -> 1,418 of 19,093, hold cells 10,411 -> 3,777 (791 on
       scan links).
     - ``make hold-cells``; trials A, B and F and run 32.
   * - U2
     - medium
     - At 1.2 GHz one gated branch spread over 110 µm sets a skew of 70 ps,
       while data-path hold cells rose by 406 and hold at FF is +6.9 ps.
     - After placement, the gate of each cluster of sinks over 40 µm from its
       gate is cloned at the cluster (``flow/gate_clones.tcl``): 56 clones of
       48 gates, skew at SS 70.0 -> 37.5 ps, data-path hold cells 3,176 ->
       2,856, of which those between branches 2,263 -> 1,859.
     - The clock report's list of spread branches and ``make hold-cells`` on
       both layouts; trials C and D and run 32.
   * - U3
     - medium
     - The 1.2 GHz record of 1.5 joins a failed full pass (run 30) and a
       later ``--only power,ir`` pass on another commit.
     - ``runs/signoff.csv`` is renewed for both levels by one ``make signoff``
       with ``--record`` on one commit.
     - Run 32 on ``29116ed``.
   * - U4
     - low
     - The CI time is not recorded since CI grew from 14 to 24 steps, against
       an aim of 20 minutes.
     - The two levels' steps run side by side, each sign-off run on 7 cores.
     - ``runs/signoff.rst``, CI time: 1,403 s of steps in a row on ``bcf297e``,
       806 s side by side on ``29116ed``.
   * - V1
     - medium
     - Ordering the chains by branch removed 0.14 mW of hold cells from data
       set 1's load, but the load stayed 0.36 mW over release 1.3's: the
       gated branches of the 1.4 tree take 0.61 mW more than 1.3's, 0.50 mW
       of it in 253 BUFx12f leaf buffers sized for a slew of 32.3 ps.
     - The 1.0 GHz level's leaves aim at 45 ps (``tools/layout_options.tcl``).
     - Trials A, F and G; the load by cause in ``runs/release_1.6.rst``.
   * - V2
     - medium
     - With clones, the balancing step fed a late gate one buffer higher and
       left three buffers driving nothing, which the clock report refused; at
       a 40 ps aim a gate fed higher twice stood on another gate's output and
       the stage stopped.
     - The step feeds a gate higher only through a buffer, and takes out a
       buffer whose net keeps no pin but its own output, unless it starts a
       branch of its own.
     - Trials C and G; the clock report's walk of every tree net.
   * - V3
     - low
     - Clones at the 1.0 GHz level brought skew from 42.6 to 35.0 ps, but
       392 more hold cells than trial A, most of them at ports.
     - The 1.0 GHz level keeps its gates whole.
     - Trial E.
   * - V4
     - medium
     - Against the RTL with registers free, the equivalence checker left the 1.2 GHz level's
       final netlist without an answer (run 32), since its gate clones have
       no partner in the reference.
     - ``make equivalence-final`` proves the placed netlist equal to the RTL
       and the final netlist equal to the placed one register by register,
       with clones allowed.
     - Both levels' final netlists of run 32 pass; a final netlist with one
       inverter made a buffer fails.
   * - V5
     - medium
     - The 1.2 GHz level's gate clones hang on the free-running tree, which
       took 0.33 mW more in every workload, and its lane logic took 0.26 mW
       more at an SLVT share of 21.4%: idle rose from 7.4% to 9.1% of data set
       1's load and data set 6's prach16 from 37.8% to 39.0%, over the aim.
     - Open. With 17 or 6 clones (trials D and H) data set 6's prach16 is
       under the aim again (38.2%, 38.1%) and the SLVT share near 14%, but
       idle stays 0.15 mW over 1.5's; the level keeps run 32's settings until
       a new recorded pass.
     - Run 32; ``signoff/pending``, ``power_ratios_grid_1200``.

Repairs of the order and the resets
-----------------------------------

Three faults of the RTL were found on release 1.6's design (``49bb7f1``),
at both levels. The RTL freeze moves to ``ab1377d``, and both levels were laid
out and signed off again (``runs/repairs.rst``). W4 to W8 came up while the
repairs were built and signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - high
     - Each bank engine took the lowest-index valid candidate whatever its
       occasion, so a newer occasion's energies went ahead of the older one's,
       which the selector merges first. At L = 12 a stream of one-RE blocks
       held an occasion's results back until the stream ended (1,868 cycles
       after its RE), and the next open was refused. At L = 6 a short block of
       the next occasion took an older one to 98 cycles, over the budget of 93.
     - The selector gives the engines the tag it expects next, and each engine
       takes the lowest index among that occasion's candidates first.
     - Bench run ``occasions`` with ``occasion_order`` at L = 6, and ``make
       bench-lanes`` at L = 12; both fail on ``49bb7f1``.
   * - W2
     - high
     - A fall of ``rst_n`` or ``presetn`` between ``pclk`` edges changed
       PREADY, PSLVERR or PRDATA at once, because the bridge used the reset
       synchronisers' outputs, which assert with the pin, in gates that drive
       them.
     - The bridge takes both resets through one ``pclk`` flop each, and every
       part of it uses these views.
     - Bench run ``resets`` with ``apb_reset_edges``, which fails on
       ``49bb7f1``; ``make bridge-resets``.
   * - W3
     - medium
     - ``presetn`` just before a ``pclk`` edge could reach the hold registers'
       gate and not the request flop, so that the request rose with the
       previous access still held, and the ``clk`` side performed that access
       again.
     - The hold gate is enabled by the start of a transfer alone, and the
       start, the request and the gate take the same reset views. In the
       ``clk`` domain an access starts only from the synchronised request,
       and ``rst`` clears every register that its own assertion could reach.
     - ``make bridge-resets`` (each reset input of the bridge reaches only the
       D pin of a ``pclk`` flop) and ``make bridge-resets-broken`` (11 faults
       on release 1.6's bridge).
   * - W4
     - low
     - With the reset views, the ``irq`` flop took the bus reset one edge
       later, so ``irq`` was unknown between the first two ``pclk`` edges at
       power-on.
     - ``irq`` is the flop gated by the bus reset view.
     - The bench's ``irq`` check in the four-state runs of ``make lockstep``;
       ``make four-state``.
   * - W5
     - low
     - The repairs change outputs by design, so the lockstep simulation
       against release 1.3 differed in every run and the transaction
       comparison could not judge them.
     - Both references carry ``tests/lockstep/order_and_resets.patch``, the
       RTL change itself, so that every other output is still compared.
     - ``make lockstep`` (16 runs), ``make transactions``; without the patch
       every lockstep run differs from 0.5 ns on.
   * - W6
     - low
     - The bench's ``apb`` run fails with seed 3, which sign-off does not run:
       its equal-occasion plan can put a window's last RE 7 cycles before the
       next window's first, under the 11 cycles that the front end must keep,
       and an assertion of the derotation fires.
     - Open. The plan's draw is not mended, and the run stays as it is.
     - A simulator run of ``+test=apb +seed=3`` (9 errors, also on
       ``49bb7f1``).
   * - W7
     - medium
     - On the repaired netlist the 1.2 GHz level's tree came out later (mean
       374.9 against 362.1 ps at SS) with a skew of 43.9 ps against 37.5 ps,
       and its data-path hold cells rose from 2,856 to 3,687, over release
       1.5's 3,176 that release 1.6 aimed under. Most of the rise is at ports
       (997 to 1,722), where a later clock asks more delay of each input path.
     - Open. The level keeps its settings, since the repairs took no layout
       change, and every timing figure still passes (hold +6.7 ps at FF).
     - Run 33; ``make hold-cells`` and the clock report at 1.2 GHz.
   * - W8
     - low
     - The 1.0 GHz level's largest static drop rose from 0.55% to 1.74% of
       VDD, within the limit of 2%, at a slew-repair buffer in the lowest rows
       beside bank 0's set B SRAM.
     - Open, not analysed further.
     - Run 33, sign-off's ``ir`` check.
