Sculptor-BSE specification
==========================

Sculptor-BSE is the uplink beam-selection engine of a network-controlled
repeater. It takes the resource elements (REs) of PRACH and SRS occasions for
four antenna streams from the digital front end, removes the Zadoff-Chu
sequence, forms the energy of 64 codebook beams in each of 16 timing windows and
reports the four strongest beam-window pairs. The strongest pair also goes
straight to the access panel's controller on the steering output. A 256-bit
forward bus of the front end passes through the block in two register stages.
The block is hardened flat in ASAP7 in two speed grades from one RTL:
``sculptor_bse`` at 1.0 GHz and ``sculptor_bse_1200`` at 1.2 GHz (`Speed
grades`_).

You configure the block over APB3. You write the settings of the next occasion
into staging registers and set COMMIT. A one-cycle slot strobe then schedules an
occasion, which opens a programmable delay later, accepts REs for up to 16
windows and closes at the RE marked last or at the end of its last window. When
every energy of the occasion has been accumulated, the result registers are
replaced, an interrupt cause is set and the strongest pair is driven on the
steering output.

Every port and register, and the outcome of requests that meet, is given in
*Sculptor-BSE interface*.

Parameters
----------

The lane count L is the parameter ``LANES`` of ``sculptor_bse``. It is legal
from 6 to 12 and set to 6 by trial synthesis, as described in `Lane count`_. A
lane spends S = ceil(64/L) cycles on each RE, so S is 11 at L = 6. Lane l works
on beam b = k·L + l in step k of those S cycles. Beams of 64 and above do not
exist, and their steps are idle. At L = 6 the lanes have 66 steps for 64 beams,
so lanes 0 to 3 have 11 beams, lanes 4 and 5 have 10, and step 10 of lanes 4
and 5 is idle. The front end must send REs at least S cycles apart.

Speed grades
------------

Both levels are the same RTL, pins and outline. They differ in the ``clk``
period that their constraints set and that their layout closes, and so in the
RE rate, the port budgets in time and the power. Take ``sculptor_bse`` for up
to 90.9 M REs/s a stream and ``sculptor_bse_1200`` for up to 109.1 M REs/s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sculptor_bse``
     - ``sculptor_bse_1200``
   * - ``clk`` period
     - 1.0 ns
     - 0.8333 ns
   * - RE interval, RE rate a stream
     - 11 cycles, 90.9 M REs/s
     - 11 cycles, 109.1 M REs/s
   * - Design file, functional constraints
     - ``design.json``, ``constraints/func.sdc``
     - ``design_1200.json``, ``constraints/func_1200.sdc``
   * - REs and ``slot_strobe`` in, after the mean clock arrival
     - 450 ps (45%)
     - 375 ps (45%)
   * - Forward bus in, out
     - 400 ps (40%), 500 ps (50%)
     - 333.4 ps (40%), 416.7 ps (50%)
   * - Steering out
     - 550 ps (55%)
     - 458.4 ps (55%)
   * - APB in and out
     - 4.5 ns of ``pclk``
     - 4.5 ns of ``pclk``
   * - Steering latency
     - 55 to 93 cycles, 55 to 93 ns
     - 55 to 93 cycles, 46 to 78 ns
   * - SRAM power in the drop analysis
     - 2 mW each
     - 2.4 mW each

Latency in cycles, results, interrupts and register behaviour are the same at
both levels. The 1.2 GHz level needs no added pipeline stage: synthesized for
833 ps and laid out with its own settings, every path class meets the margin
(``runs/release_1.5.rst``). Uncertainty stays 30 ps for setup and 8 ps for
hold at both levels, because jitter does not scale with the period. The
testbench counts a ``pclk`` period as a whole number of ``clk`` periods, so
the 1.2 GHz design file runs it at 1.0 ns, and the power workloads at
0.8333 ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 1.000 ns
     - 10 ns
     - 30 ps, 8 ps
     - compute, registers, forward bus
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 30 ps, 8 ps
     - APB bridge, interrupt output

The two clocks are asynchronous. Three signals cross between them through
two-flop synchronisers: the APB request into ``clk``, the acknowledge back into
``pclk`` and the masked interrupt into ``pclk``. The compute reset reaches
``pclk`` through a reset synchroniser of its own (see `Resets`_). The address,
write data, read data and error of an access cross as buses without
synchronisers. They are held stable from before the request is
raised until after the acknowledge is seen, so they are never sampled while
they change.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters on the north edge and is carried by a trunk that the placement
stage builds from the placed design (``flow/clock_trunk.tcl``). After global
placement, the centre of each unit's registers is found by query: each lane,
each bank engine, the derotation, its Zadoff-Chu generator, the selector, the
register file, the control unit, the APB bridge, the forward pipe and the
spares' root. A root buffer at the pin drives a drop to the median height of
those centres, and a spine runs west and east from the drop with a node every
55 µm. Each unit has a tap buffer at its centre, fed from the nearest node by a
leg with a repeater every 55 µm. The forward pipe's gate takes its leg from the
centre node, because its branch spans the core. Near taps share the spine up to
their node.

Each clock gate stands among its own registers, and the tap's net reaches it.
A gate whose registers stand more than 60 µm from the rest of its unit, such
as a lane's copies of the settings by the register file, hangs on the nearest tap
of another unit, and so do ungated registers that stand that far from their
unit. The ungated registers of a tap hang on a buffer of their own at the tap.
The clock tree stage then buffers on from the taps in one call of the tree
builder, which is told to leave out the delay behind the gates, so that it
puts no balancing delay above them. Each branch is brought to a common time by
delay cells right below its gate, where they run only while the gate is open:
a buffer first, then HB1xp67 to HB4xp67 cells. The common time is that of the
latest two percent of the branches at SS, and the latest branches take their
clock one buffer higher. The spare branches are balanced like the others, as
their flops shift with the chains. Each SRAM pair is fed from the nearby
free-running net that brings it closest to the mean register arrival, with
delay cells ahead of its buffer where that net is early. The taps and the
port registers on the taps' register buffers are read at SS, TT and FF on the
placed trunk before the builder runs (``5_cts_trunk.rpt``).

The tree builder aims the leaves at a slew of 45 ps at the registers at the
1.0 GHz level, where it would pick 32.3 ps from the libraries: at that aim 253
leaf buffers in the gated branches were BUFx12f, and the gated branches took
0.29 mW more of data set 1's load (``runs/release_1.6.rst``). On the layout
of release 1.6 the ``clk`` registers see the clock a mean 355 ps after the pin
at SS, 261 ps at TT and 209 ps at FF, with 34, 25 and 22 ps between the
earliest and the latest, within the tree bound of 57 ps; the largest slew at a
clock pin is 50 ps at TT, against the limit of 60 ps.

The 1.2 GHz level keeps this distribution with the libraries' slew aim, and
clones the gates of spread branches. After placement, each gate's clock sinks
are parted into clusters in which each sink lies within 20 µm of another
(x plus y); each cluster of two or more sinks whose centre lies more than
40 µm from the gate gets a clone of the gate at its centre, with the same
clock, enable and test enable (``flow/gate_clones.tcl``). The forward pipe's
gate and the spare and SRAM gates are left whole. On the layout of release
1.6 this gives 56 clones of 48 gates, bank 0's set B energy gate among them,
whose registers placement spreads over 154 µm at both ends of the SRAM row.
Its registers see the clock a mean 362 ps after the pin at SS, 265 ps at TT
and 211 ps at FF, with 38, 25 and 23 ps of skew. Its skew bound is a tenth of
the period at SS, 83 ps: a register clocked that much early takes that share
of a path's budget, which is the share that sizing and SLVT can give back
(``runs/release_1.5.rst``, Paths at 833 ps); release 1.6 keeps it within the
1.0 GHz tree's 57 ps. The 1.0 GHz level keeps its gates whole, since clones
there gave 392 more hold cells. The cost of the derates is 5% of each clock
path below the last buffer that launch and capture share, about 10 ps on each
side of a path between units. The port registers stand within 21 ps of the
mean at 1.2 GHz and 16 ps at 1.0 GHz.

The clock report lists every gated branch whose own sinks spread over 60 µm,
with its sinks, spread, latest arrival at SS and the data-path hold cells that
it captures from other branches, and ``make clock-structure`` lists the
spread on any layout. The tap points, the
picture and the figures of each build are in ``runs/clock_tree.rst`` and the
integration notes.

Resets
------

Each reset pin is active low and feeds a ``reset_synchroniser`` of two flops
with asynchronous reset. Its output asserts as soon as the pin falls and
releases on the second edge of its clock after the pin rises. ``rst_n`` feeds
one synchroniser clocked by ``clk`` and a second one clocked by ``pclk``, whose
output tells the APB bridge that the ``clk`` domain is in reset. ``presetn``
feeds one synchroniser clocked by ``pclk``. Every other flop has a synchronous
reset or none, because no ASAP7 scan flop has a reset pin. Both clocks must
therefore run while a reset is asserted. Every clock gate is enabled during its
domain's reset, so the reset reaches every flop behind it.

The APB bridge takes the outputs of both ``pclk`` synchronisers through one
more ``pclk`` flop each, and every part of the bridge uses these views. A reset
pin's edge therefore reaches PREADY, PSLVERR, PRDATA, the hold registers and
the request only at a ``pclk`` edge, and all of them at the same edge. The
bridge sees a reset from the first ``pclk`` edge after the pin falls to the
third or fourth edge after it rises. ``irq`` is held low from the first edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
     - the whole ``clk`` domain, including every register and setting
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB bridge and the ``irq`` flop

``rst_n`` must be long enough for the ``pclk`` side to see it, for the bridge to
drop its request, and for the ``clk`` side to see that request fall before its
own reset ends. Four ``pclk`` cycles cover the first two steps, and 64 ``clk``
cycles keep the ``clk`` domain in reset well beyond the third. Whichever of the
two lengths takes longer applies.

A reset of the ``clk`` domain alone (``rst_n`` low, ``presetn`` high) clears
every staging register, settings copy, counter, interrupt cause, result
register and steering output, and empties every pipeline. An occasion in
progress is lost without a result. SRAM contents are not cleared, and they need
not be, because a word is always written before it is read (see
`Accumulator banks`_). While the ``clk`` domain is in reset, every APB access
completes at once with PSLVERR = 1 and PRDATA = 0, and no access made before or
during the reset is performed after it. ``irq`` falls once the cleared causes
have passed its synchroniser.

A reset of the ``pclk`` domain alone (``presetn`` low, ``rst_n`` high) resets
only the APB bridge and the ``irq`` flop. Registers, occasions in progress and
results are not affected. A transfer in progress is abandoned. Its access is
performed if the bridge raised its request at or before the first ``pclk`` edge
after the fall, and is not performed otherwise, so you repeat any access that
was in progress. The
handshake recovers by itself, because the ``clk`` side drops its acknowledge
once the request is low and the bridge starts no transfer until it sees the
acknowledge low.

The ``clk`` domain leaves reset at the second or third ``clk`` edge after
``rst_n`` rises. Edges of ``clk`` in this document are counted from the first
edge after that release, and pins sampled before it are ignored. The forward
pipe has no reset and keeps passing ``fwd_in`` to ``fwd_out`` through both
resets.

In ``scan_mode`` each reset synchroniser's output follows its pin instead (see
`Modes`_). This bypass is built from two instantiated kit cells, an inverter
(``INVx1_ASAP7_75t_L``) and an AO22 (``AO22x1_ASAP7_75t_L``). Synthesis
restructured a plain multiplexer in its place and folded the reset pin into the
synchronised output. The raw reset then reached flops past the synchroniser in
``func``, as the sign-off crossing check on the synthesized netlist showed.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1 GHz, ``pclk`` at 100 MHz
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

In ``scan_mode`` every clock gate is opened through its test pin (SE), and the
output of each reset synchroniser follows its reset pin directly, so the tester
controls both resets. A scan chain never mixes the two clocks, so no lockup
latches are needed.

While the chains shift, the tester holds both resets high and the APB idle
(``psel`` low). The only paths from the APB inputs to the APB outputs run
through the access phase (``psel`` and ``penable``) to ``pready`` and
``pslverr``, so the shift constraints state the idle bus by case analysis on
``psel`` rather than cut those paths.

Timing margins
--------------

Sign-off must leave at least 5 ps of hold slack at SS, TT and FF in both modes,
and at least 20 ps of setup slack at SS in ``func``, at both levels. A chip's flat timing reads
hold inside an ASAP7 block of this size 4 to 6 ps worse than the block's own
timing (the sign-off tool's notes on closing, section "asap7, at 20,000 cells
and more"), so the 5 ps are what the block hands to integration. The setup
margin covers the same effect and the estimate in the SRAM figures below.

The layout reaches these margins in two steps. The clock tree stage repairs hold
to 5 ps on estimated wires. Routing then takes up to 7.5 ps off at FF, so the
ECO stage on the routed layout repairs every endpoint under 8 ps: the 5 ps
above, plus the 2.8 ps by which sign-off's timing of the same wires came out
worse than the ECO's own, rounded up. The largest differences lie on the SRAM
data pins, whose wires run side by side down the channels; elsewhere the median
difference is 0.4 ps.

The SRAM's Liberty has a typical view only, which the constraints derate by 10%
at every corner. Setup and hold figures into and out of the SRAMs are therefore
estimates.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
   * - Derotation
     - ``derotation``, ``zc_phase``, ``trig_table``, ``complex_multiplier``
     - ``clk``
   * - Beam lanes
     - ``beam_lane`` (L instances)
     - ``clk``
   * - Accumulator banks
     - ``accumulator_bank`` (4 instances), ``sram_256x32`` (8 instances)
     - ``clk``
   * - Selector
     - ``selector``
     - ``clk``
   * - Control
     - ``control``
     - ``clk``
   * - Registers and APB
     - ``register_file``, ``apb_bridge``, ``synchroniser``
     - ``clk``, ``pclk``
   * - Forward pipe
     - ``forward_pipe``
     - ``clk``
   * - Shared cells
     - ``clock_gate``, ``reset_synchroniser``
     - both

An RE passes the units in this order. The west-edge input register samples it,
and control stamps it with its occasion tag, window and block flags. The
derotation removes the sequence and broadcasts the result to every lane. Each
lane rotates the four streams by its beams' phases, sums them and accumulates
each beam over a block. At the end of a block each lane squares its beams'
sums into energies, and the bank engines add them into the SRAMs. The selector
follows the engines' writes and, once the occasion is complete, reports its
results.

Derotation
~~~~~~~~~~

The derotation registers ``re_data``, ``re_sos`` and ``re_last`` at the west
edge, at the same edge at which control registers the RE's acceptance, tag,
window and first-RE flag. ``zc_phase`` keeps the sequence phase and step and
gives each accepted RE its phase. The phase is multiplied by SEQ_SCALE to give
an 8-bit angle, ``trig_table`` gives its cosine and sine from a quarter-wave
table, and four ``complex_multiplier`` instances derotate the four streams in
two pipeline stages. The multipliers read a copy of the input register that
loads with the cosine and sine, so that their inputs change once an RE. Five
register stages, the input register included, take the RE from the pins to a
holding register. The derotation reads the sequence settings
from the settings copy of the RE's tag.

The derotation also holds the free-running step counter of the lanes (see
`Beam lanes and frames`_). A derotated RE waits in the holding register until
the next frame start, and then moves into the broadcast register with the
frame's flags. The broadcast register drives 104 bits of data (four streams of
13-bit I and Q) and the flags to every lane.

Beam lanes and frames
~~~~~~~~~~~~~~~~~~~~~

The lanes work in fixed frames of S cycles. The step counter, reset to 0, counts
from 0 to S − 1 and is broadcast every cycle. A frame begins at step 0 and
carries at most one RE, because REs arrive at least S cycles apart. The path
from the pins to the lanes therefore takes between 0 and S − 1 cycles more than
its register stages. The frame's flags change only at step 0.

.. list-table::
   :header-rows: 1

   * - Frame flag
     - Meaning
   * - RE present
     - the frame carries an RE, with its tag
   * - load
     - the RE starts a new block, so each accumulator takes its contribution
       instead of adding it
   * - emit
     - the open block closes in this frame, and each accumulator's value from
       before this frame's add is emitted
   * - emit tag, emit window
     - tag and window of the closing block
   * - end
     - this frame ends the occasion of the emit tag, with or without an emitted
       block

Each lane registers the broadcast RE once per frame. In step k it selects the
four phases of beam k·L + l, rotates each stream, sums the four streams and
adds the sum into that beam's 20-bit I and Q accumulator. A step contributes
only if the frame carries an RE and the beam is enabled in the settings copy of
the RE's tag. A step emits only if the frame's emit flag is set and the beam is
enabled in the copy of the emit tag. Each lane holds its own rows of the
codebook and its beam enables, so no phase word crosses between lanes.

A block closes in the frame of the RE that starts the next block, or in the
closing frame of its occasion. The closing frame is the frame after the one that
carries the occasion's last RE. At a timeout a flush token takes the place of a
last RE and gives the closing frame. A flush token never takes a frame ahead of
an RE of its own occasion that is still in the derotation, so an RE sampled just
before a timeout still joins its block. When the first RE of the next occasion
falls in the closing frame, the frame carries both. The old block is emitted
under the old tag, and the new RE starts a block under the new tag.

At an emission each enabled beam's I and Q enter a pipelined squarer, and the
energy goes into the lane's output buffer, one slot per step. The buffer also
records the block's tag and window, and whether the block is the first accepted
one of its lane and window in this occasion. A lane accepts a closing block only
if no slot of its buffer is still valid when the block's first emission
arrives. Otherwise the lane drops its part of the block whole, which is an
overrun. Each lane decides for its own beams. All lanes run in lockstep. When
the closing frame has passed the buffer stage, the lanes report the end of that
occasion to the selector. This end report does not depend on beam enables, on
whether a block was open, or on overruns.

Accumulator banks
~~~~~~~~~~~~~~~~~

There are two sets, A for tag 0 and B for tag 1. Each set has four SRAMs
(``fakeram7_256x32`` behind the ``sram_256x32`` wrapper). Bank j holds the beams
with b mod 4 = j, at word address 16·w + b/4 for window w, with integer
division. Four engines, one per bank index, serve both sets, and the tag of each
energy selects the set. Engine j sees 16 candidates, the buffer slots of beams
4i + j for i = 0 to 15, which come from lane b mod L, slot b/L. At L = 6, beam
6k + l of lane l goes to bank (2k + l) mod 4, so each lane feeds two engines in
alternate steps. Lanes 0, 2 and 4 feed engines 0 and 2, and lanes 1, 3 and 5
feed engines 1 and 3.

An engine takes the valid candidate of the lowest index among those of the
oldest unfinished occasion, which the selector merges next, and only when that
occasion has none the lowest-index candidate of the newer one. It issues one
update every two cycles. In the first cycle it reads the word, and in the second it adds with
saturation at 2^32 − 1 and writes. An SRAM's read data is valid only in the
cycle after the read. Each SRAM has its own adder, saturation and write-data
select, fed from its own read data and from an operand register that loads at
the take, so one set's write never loads the other SRAM's pins. The written
value then passes three more stages. The first carries it from the SRAM
wrapper's hold register, and in the other two the set's sorted list compares
and inserts it (see `Selector`_). An engine counts as busy with a tag from the
take of an update until its insert.

A written bit is kept for each set, window and lane. It is cleared when that
set opens, and set when a block of that lane and window is accepted into the
lane's buffer. A block accepted while its bit was clear writes its energies
without reading, so the word starts at that energy. A set is therefore never
cleared, and a word left by an earlier occasion is never read.

A beam's next energy comes at least one frame after the previous one, and the
previous block has drained by then or the new block is dropped. An engine can
therefore never read a word that has a write to it pending, so it has no
forwarding path. An assertion in the RTL checks this case, and a second one
checks that no SRAM sees two requests in one cycle.

Selector
~~~~~~~~

The selector never reads the SRAMs. Each bank engine keeps a sorted list of four
entries (energy, beam, window) for each set, built from its own writes, and the
selector reads these lists. A write of value v to a pair updates the pair's
entry if the list holds it, and otherwise enters the list when v ranks above the
fourth entry. Accumulated energies only grow, so at the end each list holds the
four highest final values of its bank. An open of a set empties that set's
lists.

A list compares v with its four entries in one stage and inserts it in the
next. An engine writes at most every second cycle, so each compare sees the
list that the previous insert left.

The selector keeps a copy of THRESHOLD and of the donor-beam map for each tag,
and flags for each tag that record an overrun or a timeout. An occasion is done
when its end report has arrived, no lane buffer holds an energy of its tag and
no engine has an update of its tag in flight. The selector then merges the four
lists of that set into a sorted top four in 16 cycles, one entry a cycle,
dropping energies not strictly above the occasion's threshold. It then replaces
the result registers, drives the steering outputs and reports the set as
finished to control. Results come out in the order in which the occasions
opened. If both sets are done in the same cycle, the older occasion goes first.

Control
~~~~~~~

Control samples ``slot_strobe``, ``re_valid`` and ``re_last`` at every edge. It
schedules and opens occasions, keeps the occasion tag and the window count,
stamps every accepted RE, issues the flush token at a timeout, and raises the
events behind the interrupt causes and counters. The rules it follows are given
in `Occasions`_.

Registers and APB
~~~~~~~~~~~~~~~~~

The register file lives in the ``clk`` domain, and every register is
clock-gated by its write or update enable. ``apb_bridge`` is an APB3 slave in
the ``pclk`` domain. At the access phase of a transfer it captures the address,
direction and write data into hold registers and raises a request. The request
passes a two-flop synchroniser into ``clk``, where the access is performed in
one cycle and the read data and error are held. An acknowledge passes a two-flop
synchroniser back into ``pclk``, the bridge raises PREADY for one cycle and
drops the request. The bridge starts the next transfer only after it sees the
acknowledge fall.

The interrupt causes are sticky bits in the register file. Their masked OR
passes a two-flop synchroniser into ``pclk`` and one more ``pclk`` flop, which
drives ``irq``.

Forward pipe
~~~~~~~~~~~~

``forward_pipe`` delays ``fwd_in`` by exactly two ``clk`` cycles into
``fwd_out``. It holds two 256-bit register stages with no reset. Stage 1 is
placed by the west edge and stage 2 by the east edge, so the wires between them
have a whole cycle. The stages are clocked through their own clock gate, whose
enable is tied to 1, so that their clock tree can be found and their power
reported apart.

Occasions
---------

Edge c of ``clk`` samples the pins. An occasion goes through these steps.

#. **Strobe.** ``slot_strobe`` sampled as 1 at edge c\ :sub:`s`, with
   CTRL.ENABLE = 1 and no open scheduled, schedules an open at edge
   c\ :sub:`o` = c\ :sub:`s` + D + 1. If COMMIT is pending at the strobe
   (its value before edge c\ :sub:`s`), the open will take the staged settings
   and D is the staged OCC_DELAY. Otherwise D is the OCC_DELAY in force. A
   strobe sampled with ENABLE = 0 is ignored and not counted.
#. **Open.** At edge c\ :sub:`o` the occasion opens with tag T′, the inverse of
   the previous occasion's tag. The first occasion after reset has tag 0, and
   the tags then alternate. If the strobe took the commit, every staged setting
   is copied into the settings copy of T′ and into the OCC_DELAY and WIN_LEN in
   force, and COMMIT clears. Otherwise copy T′ takes the values of the other
   copy. The open also clears the written bits, lists and flags of set T′.
#. **Accept.** Every RE sampled with ``re_valid`` = 1 at edges c\ :sub:`o` to
   c\ :sub:`end` is accepted and stamped with the tag and its window. Window w
   covers edges c\ :sub:`o` + w·W to c\ :sub:`o` + (w + 1)·W − 1, where W is the
   WIN_LEN in force, and W = 0 behaves as 1.
#. **Close.** The occasion closes after the edge that samples an accepted RE
   with ``re_last``. If no such RE comes, it closes after edge
   c\ :sub:`o` + 16·W − 1 with a timeout, which sets the TIMEOUT cause and the
   occasion's TIMEOUT flag. An RE with ``re_last`` sampled at that last edge
   closes the occasion normally, without a timeout. That closing edge is
   c\ :sub:`end`, and the next open may come at the edge right after it.
#. **Results.** Once every energy of the occasion is written, the results are
   produced as described in `Results`_.

An open is refused if an occasion is still open at c\ :sub:`o`, or if set T′
still holds an unfinished occasion, one whose results have not yet been
produced. A refused open sets the OVERLAP cause and increments OVERLAP_COUNT,
and changes neither the tag, the settings copies, the settings in force nor
COMMIT. A strobe sampled while an open is scheduled (edges c\ :sub:`s` + 1 to
c\ :sub:`o` inclusive) is refused in the same way. A strobe that comes while an
occasion is open but no open is scheduled is accepted, and its open is refused
later if the occasion is still open then.

An RE sampled with ``re_valid`` = 1 while no occasion is open is dropped and
increments DROPPED_RE. Control holds the state of the occasion in STATUS, with
OPEN, SCHEDULED, the tag of the last opened occasion and whether each set holds
an unfinished occasion.

Blocks
~~~~~~

An accepted RE starts a new block if it is the first RE of its occasion, if
``re_sos`` = 1, or if the open block already holds 12 REs. A block closes when
the next RE that starts a block arrives, or when its occasion ends, either at
the RE with ``re_last`` (which is the block's last RE) or at the timeout. A
block belongs to the window of its first RE, however it closes.

An overrun drops a block of one lane whole, sets the OVERRUN cause and the
occasion's OVERRUN flag, and increments OVERRUN_COUNT. OVERRUN_COUNT counts
closing blocks of which at least one lane dropped its part. At L = 6, with an RE
every 11 cycles, blocks of 4 or more REs never overrun. Shorter blocks may,
depending on how far the previous block has drained (see
`Throughput and latency`_).

Results
~~~~~~~

Every occasion produces results, including one with no beam enabled, one that
timed out with no open block and one whose blocks were all dropped. The results
are up to four (beam, window, energy) pairs whose energy is strictly above the
occasion's THRESHOLD. They are ordered by energy, highest first, then by lower
beam, then by lower window. The energy of a pair is defined in
`Bank accumulation`_. The result registers are replaced together at one edge,
with COUNT = 0 if no pair qualifies. The RESULT cause is set at the same edge,
and ``steer_valid`` is 1 after it if the occasion steers.

When COUNT is 1 or more and CTRL.STEER_HOLD is 0, ``steer_valid`` is high for
one cycle, and ``steer_access_beam`` and ``steer_window`` give the strongest
pair. ``steer_donor_beam`` is the entry of that beam in the occasion's donor-beam
map. The steering outputs hold their values until the next update. An occasion
with COUNT = 0 gives no ``steer_valid`` and leaves the steering outputs
unchanged.

STEER_HOLD exists from revision 0x02 on. Release 1.2 added it by a metal-only
ECO on its spare cells, and release 1.3 holds it in the RTL (see `Spare
cells`_). It lets software keep the panel on its present beam while results go
on. The selector samples it at the edge at which
it writes an occasion's results, and while it is 1 the steering registers are
not loaded and ``steer_valid`` stays 0. The results themselves do not depend on
it. A held occasion's steering is never sent later, so after STEER_HOLD is
cleared the outputs change at the next occasion with a pair. STEER_HOLD is one
flop in the register file beside ENABLE, and one more term in the load enable
of the steering registers.

Settings
--------

You write the codebook, beam enables, donor-beam map, threshold, sequence and
window settings into staging registers, and then set COMMIT. The next strobe
that finds COMMIT pending takes them, and its open copies them in one cycle and
clears COMMIT. Reading COMMIT tells you whether your settings have been taken.
OCC_DELAY and WIN_LEN are used only by control, which keeps one value of each in
force. Every other setting is kept in two copies, one per tag. The derotation,
the lanes and the selector read the copy of the tag that their data carries.

A set cannot reopen until its previous occasion has produced its results, so a
copy is never rewritten while data of its tag is still in the pipeline. The
copies replace an earlier scheme of an active and a pending copy. In that
scheme an occasion of one RE, followed at once by an open with COMMIT, could
load the pending copy before that RE reached the lanes, so the RE used the next
occasion's settings. The two copies take the same number of flops as the active
and pending pair.

Arithmetic
----------

The rules below are exact. The reference model and the testbench follow them to
the bit.

Sequence phase
~~~~~~~~~~~~~~

``zc_phase`` keeps an 11-bit phase p and an 11-bit step d. At an RE with
``re_sos`` = 1, and at the first RE of an occasion, the sequence restarts with
p = SEQ_PHASE0 and d = SEQ_STEP0. Every accepted RE uses the current p, after
which p ← (p + d) mod N and d ← (d + u) mod N, with N = SEQ_N and u = SEQ_ROOT.
Each modular add forms s = x + y in 12 bits and takes s − N if s ≥ N, keeping
the lower 11 bits. This is the true remainder when both operands are below N.
With N = 0 the compare always holds and nothing is subtracted.

The phase then follows p(n) = u·n(n + 1)/2 mod N. For a symbol that starts at
sequence index n\ :sub:`0`, you write SEQ_PHASE0 = p(n\ :sub:`0`) and
SEQ_STEP0 = u·(n\ :sub:`0` + 1) mod N.

Angle and table
~~~~~~~~~~~~~~~

The angle index a is bits 23 to 16 of the 35-bit product p · SEQ_SCALE. You
write SEQ_SCALE = floor(2^24 / N), so a is close to 256·p/N without a divider
(120,699 for N = 139). The table holds T[i] = round(127·sin(2πi/256)) for
i = 0 to 64 as 8-bit signed values. With quadrant q = a[7:6] and r = a[5:0]:

.. list-table::
   :header-rows: 1

   * - q
     - sin(a)
   * - 0
     - T[r]
   * - 1
     - T[64 − r]
   * - 2
     - −T[r]
   * - 3
     - −T[64 − r]

The cosine is cos(a) = sin((a + 64) mod 256). Below, C = cos(a) and S = sin(a).

Derotation of a stream
~~~~~~~~~~~~~~~~~~~~~~

Stream s of an RE carries I in ``re_data[24s+11:24s]`` and Q in
``re_data[24s+23:24s+12]``, both 12-bit two's complement. Its derotated value is

   I′ = (I·C − Q·S) >>> 7

   Q′ = (I·S + Q·C) >>> 7

where >>> 7 is an arithmetic shift (floor), and the result is 13 bits signed.
This multiplies the stream by e\ :sup:`+j2πa/256`, the conjugate of the
sequence value. Every result fits in 13 bits.

Beam rotation and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CODEBOOK b holds the phase of stream s of beam b in bits 3s + 2 to 3s. A phase
ph from 0 to 7 rotates the stream (x, y) = (I′, Q′) by ph · 45 degrees. It is
first rotated by 90 degrees times ph >> 1, giving (c, d) as 14-bit signed
values:

.. list-table::
   :header-rows: 1

   * - ph >> 1
     - (c, d)
   * - 0
     - (x, y)
   * - 1
     - (−y, x)
   * - 2
     - (−x, −y)
   * - 3
     - (y, −x)

If ph is odd, the result is (((c − d)·181) >>> 8, ((c + d)·181) >>> 8), again
rounded down. If ph is even, it is (c, d). The four rotated streams are summed,
and the sums of a block's REs are accumulated into 20-bit signed I and Q,
starting from the block's first RE. The largest possible magnitude is
12 · 4 · 5,792 = 278,016, below 2^19, so no overflow occurs.

The energy of a beam in a block is (I·I + Q·Q) >> 16, the upper 24 bits of the
40-bit unsigned sum. A beam that is disabled in the occasion's copy of
BEAM_ENABLE produces no energy.

Bank accumulation
~~~~~~~~~~~~~~~~~

The energy of a pair (b, w) in an occasion is the 32-bit saturating sum, with
saturation at 2^32 − 1, of the energies of beam b over the occasion's accepted
blocks that belong to window w. A block dropped on overrun contributes nothing.
A pair that received no energy has energy 0 and can never qualify, because a
result must be strictly above THRESHOLD.

Throughput and latency
----------------------

At L = 6 an RE enters every 11 cycles, which is 90.9 M REs/s per stream. A full
block of 12 REs closes every 132 cycles. With every beam enabled, each bank
receives 16 energies per block at every L, and its engine writes them in 32
cycles at one update per two cycles. A block can overrun only if it closes
before the previous block has drained, which takes those 32 cycles and a few
pipeline cycles. The reference model takes 40 cycles between block closes as
always safe, so at L = 6 blocks of 4 or more REs, which give 44 cycles, never
overrun. A block of 3 REs gives 33 cycles and may overrun. The shortest block
met in practice, the 7-RE tail of a 139-RE PRACH symbol, gives the engines 77
cycles.

The steering latency runs from the edge that samples the occasion's last RE to
the edge after which ``steer_valid`` is 1. It must be at most 400
cycles. The bound applies to occasions that steer, and the testbench measures
the figure only on occasions with STEER_HOLD at 0. An occasion that does not
steer (COUNT = 0 or STEER_HOLD = 1) writes its results after the same latency.
The budget follows from the frames. The last RE waits up to S − 1
cycles for its frame, and its block is emitted in the closing frame one frame
later.

.. list-table::
   :header-rows: 1

   * - Step after the last RE is sampled
     - Cycles at L = 6
   * - Input register and derotation into the holding register
     - 5
   * - Wait for the next frame start
     - 0 to 10
   * - Broadcast and lane input registers
     - 2
   * - Frame of the last RE, up to the closing frame
     - 11
   * - Lane pipeline, first emission of the closing frame
     - 5
   * - Squarer and output buffer
     - 5
   * - Drain of 16 energies per engine, last update inserted in its list
     - 37
   * - Merge of the four lists
     - 16
   * - Result and steering registers
     - 2
   * - Total, against the limit of 400
     - 83 to 93

In each step of the closing frame the six lanes emit six energies, so every
bank receives one or two while its engine takes one every two cycles. The
engines and not the lanes therefore set the drain time. At any L the total is
72 + S cycles plus a wait of up to S − 1. A timeout gives the same figure,
counted from the occasion's last edge. With fewer beams enabled the drain is
shorter, and the testbench measures 55 to 93 cycles at L = 6 (run 33), well under 400.
The selector is busy for about 18 cycles per occasion, so back-to-back
occasions of any length keep the same latency. The testbench prints the worst
figure it measures as ``steering_latency_cycles``, and the workload run prints
the RE interval as ``re_interval_cycles``.

Power
-----

Every clock gate's enable is the OR of its unit's work, of valid data still in
its stages, and of its domain's reset. A gate can therefore never stop with work
inside, and the synchronous reset reaches every flop behind it. The SRAM hold
registers have no reset, so their gates open on a request alone. The test pin
(SE) of every gate is ``scan_mode``. The 76 flops of ``clk`` that no gate
clocks are listed with their reasons in the table of ungated flops below. A
lane's stage flags (valid, emit, first,
close and close tag) sit behind a gate of their own that opens while a step is
picked or any stage holds a valid, emit or close flag. With the pipeline empty,
each of them would only load a zero or a tag that nothing reads. The slot flags
of each lane's output buffer change only at a slot load or a drain and are gated
by those.

Groups of gates that are rarely open hang behind a gate of their own, whose
enable is the OR of theirs. A gate behind one sees a clock edge only when its
group has work, so the free-running tree reaches about 250 fewer gates.

.. list-table::
   :header-rows: 1

   * - Group gate
     - Opens on
     - Gates behind it
   * - Settings, in the register file
     - any register write
     - the registers that only software writes (92 gates)
   * - Accumulators, in each lane
     - any summed step
     - the beam accumulators (11 gates at L = 6)
   * - Slots, in each lane
     - a slot load
     - the output buffer slots (11 gates)
   * - Copies, in each lane
     - an open
     - the two settings copies
   * - Emission, in each lane
     - an emission in the squarer, product or partial stage
     - those three stages

.. list-table::
   :header-rows: 1

   * - Gated flops
     - Enable, besides the reset
   * - Derotation input register and stages
     - an accepted RE or a flush token at the input, or valid data in a stage;
       the multipliers' copy of the RE loads with the cosine and sine
   * - Each lane's copy of the RE
     - a frame with an RE in which the lane has a beam enabled under the
       frame's tag
   * - Holding and broadcast registers
     - a load of a new RE or of new frame flags
   * - Each lane pipeline stage
     - the valid bit of its step, set only for an enabled beam with an RE or an
       emission
   * - Each lane's stage flags
     - a picked step, or a valid, emit or close flag in any stage
   * - Multiples of five in each lane's multiple stage
     - a valid step with an odd phase on at least one stream
   * - Each beam's accumulator
     - its step, when the frame carries an RE and the beam is enabled
   * - Squarer stages and output buffer slots
     - an emission of an enabled beam, and a slot load
   * - Settings copies
     - an open of that tag
   * - Derotation stage valid bits and flush token
     - a valid bit in a stage, a flush in progress or a token in the shift
   * - Derotation frame state (end tracking, open block, broadcast flags)
     - a frame start with an RE, a close or a set broadcast flag, and a
       token's arrival
   * - Lane frame flags, emission state, overrun and end tags
     - the lane's frame gate and flags gate
   * - Bank engines and their stage flags
     - a take, a valid candidate or an update in flight
   * - SRAM hold registers (address and write data)
     - a request to that SRAM, and a write for the write data
   * - Selector lists, merge sequence and candidate stage
     - an engine write, an open, a start or a merge in progress
   * - Each register of the register file
     - its write or update enable
   * - APB bridge hold registers
     - a capture or a returning acknowledge
   * - Forward pipe
     - always (enable tied to 1)

The flops below stay on the free-running clock. A gate's clock pin costs about
as much as two or three flops' pins, so a group that would change in most
cycles, or that holds only a few flops, is cheaper ungated.

.. list-table::
   :header-rows: 1

   * - Ungated flops of ``clk``
     - Count
     - Reason
   * - Step counter of the derotation and each lane's copy
     - 4 + 24
     - they count in every cycle, so a gate would never close
   * - Derotation holding flag (``hold_valid``)
     - 1
     - changes at every RE and at the frame start that empties it
   * - Phase pipeline valid bits of the Zadoff-Chu generator
     - 3
     - busy in about a quarter of the cycles of the load and of PRACH; three
       flops cost less than a gate
   * - Occasion state of the control unit
     - 9
     - read by STATUS and the open; a gate would stay open for a whole
       occasion
   * - RE and strobe capture, stamps and one-cycle events of the control unit
     - 13
     - port registers of ``re_valid``, ``re_last`` and ``slot_strobe``,
       sampled in every cycle, and one-cycle outputs to the derotation and the
       register file
   * - Lane overrun and end pulses
     - 7
     - one-cycle events that clear in the next cycle; their tags are gated
   * - Overrun report flag of the top
     - 1
     - a single flop
   * - Occasion flags of the selector (ended, overrun, timeout)
     - 6
     - change only at an occasion's events, and a gate would save the pins of
       about three flops
   * - Result and steering strobes of the selector
     - 2
     - control outputs; ``steer_valid`` is a port register
   * - Interrupt level of the register file
     - 1
     - source flop of the interrupt synchroniser
   * - APB request synchroniser and acknowledge
     - 3
     - synchroniser flops of the handshake
   * - Reset synchroniser of ``rst_n``
     - 2
     - reset synchroniser with an asynchronous reset

On ``pclk`` the APB handshake flops and the six synchroniser flops
(acknowledge, interrupt and the two reset synchronisers) stay ungated for the
same reasons.

Lane activity therefore scales with the enabled beam-steps. The step count runs
in every frame, so the phase select of a lane passes a step's phases only when
that step loads the next stage, and stays at zero otherwise. Operand isolation
comes from the same gated registers. The rotation, the 181 scaling and the
four-stream adder take their operands from a stage register that loads only on
a valid step, so a disabled step presents the previous operands and nothing
toggles. A stream with an even phase needs neither the sum and difference of
the rotation nor the 181 scaling, so those adders take zero as their second
operand for it and pass their first one. A step whose four phases are all even
leaves the multiples of five at their last values. The coarse beams of a PRACH
codebook, spaced at multiples of 90 degrees, are of this kind. The squarer's inputs load only at an emission, and each SRAM's adder
inputs only at a take for its own set, so the idle set's adder and pins stay
still. No gating logic is placed on the accumulation
path, which the architecture fixes at one cycle.

Synthesis uses LVT cells first and SLVT cells only where timing needs them, up to
25% of cells. Standard-cell power is measured at TT on the final netlist with
extracted parasitics and the testbench's activity. The forward pipe and its
clock branch are reported apart and excluded. SRAM power is excluded because the
SRAM model has no power data.

.. list-table::
   :header-rows: 1

   * - Workload (testbench run)
     - Activity
     - Limit
   * - load (``+test=workload``)
     - back-to-back SRS occasions, 64 beams enabled, an RE every S cycles
     - reference
   * - idle (``+test=idle``)
     - clocks running, ENABLE = 1 after a configuration, no strobe, no RE
     - at most 15% of load
   * - prach16 (``+test=prach16``)
     - one PRACH occasion (N = 139), beams 0 to 15 enabled
     - at most 40% of load
   * - prach16_strided (``+test=prach16_strided``)
     - one PRACH occasion, beams 0, 4, 8 to 60 enabled
     - at most 40% of load

At L = 6, beams 0 to 15 give lanes 0 to 3 three enabled steps out of 11 and
lanes 4 and 5 two. The strided set gives lanes 0, 2 and 4 six, five and five
steps and the odd lanes none. The two runs check that the power follows the
enabled beam-steps wherever they fall.

Each workload is also measured on data sets 2 to 6 of the case generator
(``model/make_cases.py --data-seed``), which draw other RE values, codebook
order, beam enables and timing for the same workload. Data sets 1 to 3 give
the PRACH runs the coarse beams at multiples of 90 degrees. Data set 4 enables
16 beams of the load's own grid codebook, data set 5 the worst ones of data
set 1's ordered grid (beams 0 to 15, 12 of them with two odd phases, and the
stride from beam 1, all 16 with two), and data set 6 a drawn codebook order in
which 16 contiguous beams and one stride-4 set all have two odd phases. Both
PRACH runs aim at 38.5% of the load of the same data set, 1.5 points inside
their limit, because the clock tree of a later netlist can move the ratio by
about 1.3 points. The figures of each release stand in *Sculptor-BSE releases*
(``doc/releases.rst``) and in the
integration notes.

Floorplan
---------

The outline is a rectangle, 1.6 times as wide (west to east) as it is high, at
54% utilization. It was sized once, from the netlist of the RTL freeze
(``fa507e2``), and is a set figure from then on: later netlists take whatever
utilization they give in it. The cell area counts after the scan swap, because
every flop grows by 0.073 µm² when it becomes a scan flop.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells after the scan swap, frozen netlist
     - 12,243.0 µm²
   * - SRAMs, 8 at 8.36 µm by 42 µm
     - 2,809.0 µm²
   * - Total
     - 15,052.0 µm²
   * - Core at 54% utilization
     - 27,874.1 µm²
   * - Core at 1.6:1, in whole rows of 0.27 µm and sites of 0.054 µm
     - 211.140 µm by 132.030 µm (489 rows, 3,910 sites), 27,876.8 µm²
   * - Die, with a margin of 2.16 µm on each side
     - 215.460 µm by 136.350 µm, 29,378 µm²

The six reset synchroniser flops have no scan twin and keep their size.
``flow/floorplan.tcl`` sets this core and prints the utilization that the
netlist it reads gives in it; the floorplan check of ``make floorplan-check``
holds the core, the margins and the ratio to these figures. The locked limits
hold the die area between 29,370 and 29,390 µm².

Placement
~~~~~~~~~

.. code-block:: text

    north: APB, strobe, steering, irq, clocks, resets, scan
   +------------+----------------------------------------+--------------+
   | RE pins    | lanes 0 to L/2-1                       | control,     |
   | west       | broadcast wires on M4                  | registers,   |
   | derotation | lanes L/2 to L-1                       | APB bridge   |
   |            | bank engines and selector              |              |
   | fwd stage 1| [B0 A0] [B1 A1] [B2 A2] [B3 A3]  SRAMs | fwd stage 2  |
   +------------+----------------------------------------+--------------+
    west: fwd_in (south band), RE pins (middle)   east: fwd_out (south band)

The SRAMs stand in pairs along the south edge, with each set B macro mirrored
beside its set A macro so that both pin edges face one shared channel. The
engines and selector sit just north of the pairs, and lane logic may use the
rows beside them. The derotation sits beside the RE pins, and its broadcast
wires run east on M4 between the two rows of lanes. Control, the register file
and the APB bridge sit in the north-east corner by their pins. The forward bus
enters and leaves in the south band and crosses on M6 over the SRAMs, which
block only M1 to M4. The 42 µm height of the SRAM band holds 656 M6 tracks,
about 600 of them clear of the power straps, for its 256 wires, away from the
broadcast wires on M4. ``fwd_out`` keeps the order and height of ``fwd_in``. ``clk`` enters near the middle of the north edge.

Pins
~~~~

West and east pins are on the horizontal layer M4, and north pins on the
vertical layer M5. The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
   * - West
     - 355
     - ``re_valid``, ``re_sos``, ``re_last``, ``re_data`` (99, middle),
       ``fwd_in`` (256, south band)
   * - East
     - 256
     - ``fwd_out`` (south band)
   * - North
     - 138
     - APB and ``irq`` (82), ``slot_strobe`` (1), steering (17), clocks and
       resets (4), ``scan_en`` and ``scan_mode`` (2), ``scan_in`` and
       ``scan_out`` (32)

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M1 to M7, and M8 and M9 carry power only. The grid has M1
and M2 rails in the standard-cell rows, M5 straps every 5.4 µm, M6 and M7
straps every 10.8 µm, and an M8 and M9 mesh every 10.8 µm. Each layer joins only
the layers next to it, because a via stack from M5 straight to M8 would leave
M6 and M7 landing pads wider than those layers allow. Each SRAM has M5 straps
every 1.536 µm over its M4 supply rails, which the M6 straps collect. The
block's supply pins are on M9.

Static IR drop must stay within 2% per rail, which is 14 mV at 0.7 V. Each SRAM
is taken as 2 mW because the SRAM model has no power data. The block is one
level, so it uses the whole 2%.

Scan
----

There are 16 scan chains. Chains 0 to 14 hold ``clk`` flops and chain 15 holds
the ``pclk`` flops, with ``scan_in[n]`` and ``scan_out[n]`` for chain n. Flops
are swapped for scan flops after the floorplan, and the chains are stitched by
location after global placement, so the RTL leaves ``scan_in`` and ``scan_en``
unread and ties ``scan_out`` to 0. The three reset synchronisers' flops are not
scanned. In ``scan_mode`` the clock gates open through their test pin and each
reset synchroniser's output follows its pin, as described in `Modes`_.

Each ``clk`` chain takes a column of the core: it runs down the west half of
the column and back up the east half to its pins, and each half takes its
clock branches one after another, in the order of their mean place along the
snake, and each branch along the snake (``flow/place.tcl``). A link inside a
branch needs little hold padding in shift, since launch and capture share the
branch's tree; a link from one branch to a later one needs it wherever the
second branch comes later. Both levels order their chains so from release 1.6
on (1.2 GHz from 1.5): of the 19,093 links, 1,418 join two branches at 1.0 GHz
and 1,449 at 1.2 GHz, against 10,150 in the chains by location of release 1.5's
1.0 GHz level, and the scan links carry 791 and 870 hold cells, against 7,471.
On the layouts of release 1.6 the chains hold 19,109 flops, spare flops
included: 83 on the ``pclk`` chain and 1,268 or 1,269 on each ``clk`` chain.

Lane count
----------

L is set by trial synthesis to the count whose cell total lands nearest 52,000,
among 6, 7, 8, 10 and 11. L = 9 and L = 12 give the same S as 8 and 11 with one
more lane, so they are not used. Every count tried lands above 52,000, and
L = 6 lands nearest, so ``LANES`` is 6. The trial figures are kept in the
records of runs.

.. list-table::
   :header-rows: 1

   * - L
     - S (RE interval in cycles)
     - Beam slots (L·S)
     - Cells in trial synthesis
   * - 6
     - 11
     - 66
     - 63,021
   * - 7
     - 10
     - 70
     - 67,215
   * - 8
     - 8
     - 64
     - 71,365
   * - 10
     - 7
     - 70
     - 78,550
   * - 11
     - 6
     - 66
     - 82,902

The sign-off limits hold a goal of an RE interval of at most 8 cycles, set for
the eight lanes first planned. Six lanes give 11 cycles and do not meet it. The
requirements accept 6 to 12 lanes chosen by trial synthesis, and this
specification follows them, so the goal stays listed as open among the pending
sign-off items. The ID register reports L in its low byte and the revision of
the function in bits 15:8: 0x02, with STEER_HOLD, so that ID reads 0x5342_0206.
Releases 1.0 and 1.1 and the base layers of release 1.2 read 0x5342_0106; the
ECO of release 1.2 and release 1.3 read 0x5342_0206, since they have the same
function. The revision names what software sees, not the layout.

Spare cells
-----------

The base layers hold 783 spare cells in 43 clusters, so that a functional fix
needs metal and via masks only. A plain cluster of 19 cells
stands at each point of a 9 by 5 grid over the core outside the SRAM band, and
a cluster of 29 at the middle of the register file, the selector and the control
unit, where a change of function most often lands. Every placed cell lies within
35 µm (Manhattan) of a cluster. A cluster holds a spare clock gate with two or
four scan flops behind it, a tie-low and a tie-high cell, and inverters, NAND2,
NOR2, AND2, OR2, AO21, AO22 and OA22 (which stand in for a multiplexer), AOI22,
OAI22, XOR2, a buffer and a delay cell. Four more clusters of delay cells and
buffers stand at the mouths of the SRAM channels, where hold is tightest.
Inputs are tied low, outputs are open, and the count is checked at every stage.

The spare flops are on the scan chains. Their gate's test input is
``scan_mode`` and its enable is ``scan_en``, so the flops shift with the chains
and never clock in functional mode. Since release 1.3 the cluster gates take
their clock from a root spare gate at the middle of the core, with the same
enable and test input, beside a spare OR2 and a tie-low cell. In functional
mode the free-running clock tree then reaches one spare gate, not one a
cluster, which took 0.31 mW off the tree of the fold-in's layout in every
workload. A fix that adds a register bit takes a spare flop, drives its
cluster's gate enable with the write enable of the register that it extends,
and gives the root gate the OR of ``scan_en`` and that write enable through the
root's spare OR2. The new bit is then a gated register on a chain, and the
spare branch of the clock runs only in the cycles in which it loads.

Release 1.2 added STEER_HOLD and the revision 0x02 in that way, with ten spare
cells and no new cell. Release 1.3 holds both in the RTL and keeps a fresh
spare set for the next fix.

Integration notes
-----------------

How to place, feed, clock and time the block in a chip is given in
*Sculptor-BSE integration notes*.
