Sculptor-BSE interface
======================

Sculptor-BSE has four interfaces in the ``clk`` domain (the RE input, the
forward bus, the slot strobe and the steering output), an APB3 slave and an
interrupt in the ``pclk`` domain, and clock, reset and scan pins. The data path,
the occasion rules and the arithmetic behind these ports are given in
*Sculptor-BSE specification*. This document gives what you see at each port and
register, and the outcome wherever two requests can meet.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF. An
input delay is the latest arrival after the clock edge, and an output delay is
the time the receiver needs before the next edge. Both count from the mean
clock arrival at the port registers. The earliest arrival is 0 for hold. The
figure inside the block is the period less the delay and the 30 ps setup
uncertainty. In ``shift`` mode every port's delay is half of the 10 ns period.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Timing budget (outside, inside)
   * - ``clk``
     - in
     - 1
     - none
     - north
     - 1 GHz compute clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     - compute reset, active low
   * - ``pclk``
     - in
     - 1
     - none
     - north
     - 100 MHz APB clock
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - north
     - APB reset, active low
   * - ``re_valid``
     - in
     - 1
     - ``clk``
     - west
     - 450 ps, 520 ps
   * - ``re_sos``
     - in
     - 1
     - ``clk``
     - west
     - 450 ps, 520 ps
   * - ``re_last``
     - in
     - 1
     - ``clk``
     - west
     - 450 ps, 520 ps
   * - ``re_data``
     - in
     - 96
     - ``clk``
     - west
     - 450 ps, 520 ps
   * - ``fwd_in``
     - in
     - 256
     - ``clk``
     - west
     - 400 ps, 570 ps
   * - ``fwd_out``
     - out
     - 256
     - ``clk``
     - east
     - 500 ps, 470 ps
   * - ``slot_strobe``
     - in
     - 1
     - ``clk``
     - north
     - 450 ps, 520 ps
   * - ``steer_valid``
     - out
     - 1
     - ``clk``
     - north
     - 550 ps, 420 ps
   * - ``steer_access_beam``
     - out
     - 6
     - ``clk``
     - north
     - 550 ps, 420 ps
   * - ``steer_donor_beam``
     - out
     - 6
     - ``clk``
     - north
     - 550 ps, 420 ps
   * - ``steer_window``
     - out
     - 4
     - ``clk``
     - north
     - 550 ps, 420 ps
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - north
     - 4.5 ns, 5.47 ns
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - 4.5 ns, 5.47 ns
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - 4.5 ns, 5.47 ns
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - north
     - 4.5 ns, 5.47 ns
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - ``pclk``
     - north
     - 4.5 ns, 5.47 ns
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - north
     - 4.5 ns, 5.47 ns
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static
     - north
     - held constant in each mode
   * - ``scan_in``
     - in
     - 16
     - ``clk`` (bits 0 to 14), ``pclk`` (bit 15)
     - north
     - 5 ns in ``shift``
   * - ``scan_out``
     - out
     - 16
     - ``clk`` (bits 0 to 14), ``pclk`` (bit 15)
     - north
     - 5 ns in ``shift``

RE input
--------

An RE is presented for one cycle with ``re_valid`` = 1. The input has no ready,
and REs must come at least S cycles apart (11 at L = 6). ``re_sos``, ``re_last``
and ``re_data`` are read only when ``re_valid`` is 1.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``re_data[24s+11:24s]``
     - I of stream s (s = 0 to 3), 12-bit two's complement
   * - ``re_data[24s+23:24s+12]``
     - Q of stream s, 12-bit two's complement
   * - ``re_sos``
     - first RE of a symbol, which restarts the sequence and starts a new
       block
   * - ``re_last``
     - last RE of the occasion, which closes the occasion after this RE

An RE is accepted only while an occasion is open. Otherwise it is dropped and
DROPPED_RE is incremented. REs closer than S cycles apart are outside this
specification, and the results of their occasion are not defined.

Slot strobe
-----------

Each edge that samples ``slot_strobe`` = 1 counts as one strobe, so the front end
holds it high for one cycle. A strobe with CTRL.ENABLE = 1 schedules an open
OCC_DELAY + 1 cycles later, following the occasion rules of the specification.

Steering output
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
     - Reset value
   * - ``steer_valid``
     - high for one cycle when an occasion's results hold at least one pair
     - 0
   * - ``steer_access_beam``
     - beam of the strongest pair
     - 0
   * - ``steer_window``
     - window of the strongest pair
     - 0
   * - ``steer_donor_beam``
     - the occasion's DONOR_MAP entry for that beam
     - 0

The three value outputs change together with ``steer_valid`` and hold until the
next occasion with at least one pair. An occasion with COUNT = 0 gives no
``steer_valid`` and leaves them unchanged. The steering latency, from the
edge that samples the occasion's last RE to the edge after which
``steer_valid`` is 1, is at most 400 cycles. The budget at L = 6 is 83 to 93
cycles.

From revision 0x02 on, CTRL.STEER_HOLD withholds steering without stopping the
results. If STEER_HOLD is 1 at the edge at which an occasion's results are
written (its value before that edge, as for every register), ``steer_valid``
stays 0 and the three value outputs keep their values. The result registers and
the RESULT cause are written exactly as with STEER_HOLD at 0. Clearing
STEER_HOLD replays nothing, so the next occasion with at least one pair steers.
The bound of 400 cycles applies to every occasion that steers, that is, every
occasion with COUNT of 1 or more whose results are written while STEER_HOLD is
0. CTRL.ENABLE behaves as before, whatever the value of STEER_HOLD.

Forward bus
-----------

``fwd_out`` equals ``fwd_in`` delayed by exactly two ``clk`` cycles. The two
stages have no reset and keep running through both resets.

APB
---

The APB slave follows the *AMBA 3 APB Protocol Specification*, with a 12-bit
byte address. Every register is 32 bits wide and word aligned, and ``paddr[1:0]``
is ignored. A transfer takes six ``pclk`` cycles at the rated clocks, the
setup phase included, also when it follows another at once. PREADY is low in
the first four cycles of the access phase and high in the fifth, together with
PRDATA and PSLVERR. The request, the access and the acknowledge take at most
four ``clk`` cycles, so the acknowledge always meets the next ``pclk`` edge
after the request. Only a transfer that begins as the bridge leaves its reset
takes longer, eight or nine cycles (see `Resets and transfers`_). PREADY,
PSLVERR and PRDATA change only after a rising edge of ``pclk``, also when a
reset pin falls. PRDATA is valid only on reads. PSLVERR is 1 for
an unmapped address and while the ``clk`` domain is in reset, and 0 otherwise.

The access itself is performed at one ``clk`` edge, at which the register file
reads or writes the register. Everything said below about a write "at an edge"
refers to that edge.

Register map
------------

Reset values are 0 unless stated. Bits not listed read 0, and writes to them are
ignored.

The revision in ID[15:8] tells software which register set it finds. It is 0x01
in releases 1.0 and 1.1 and in the base layers of release 1.2, and 0x02 in a
block that carries the metal-only ECO of release 1.2 and in release 1.3, which
holds the same function in its RTL: both add CTRL.STEER_HOLD. The revision
names the function, not the layout, so 1.2's ECO and 1.3 read the same ID; the
integration notes say how their layouts are told apart. In revision 0x01,
CTRL[1] reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:16] 0x5342, [15:8] revision, [7:0] LANES
     - 0x5342_0106 at L = 6 (revision 0x01), 0x5342_0206 (revision 0x02)
   * - 0x004
     - CTRL
     - RW
     - [0] ENABLE, [1] STEER_HOLD (revision 0x02 on)
     - 0
   * - 0x008
     - COMMIT
     - W1S, reads pending
     - [0] COMMIT
     - 0
   * - 0x00C
     - STATUS
     - RO
     - [0] OPEN, [1] SCHEDULED, [2] TAG, [3] SET_A_BUSY, [4] SET_B_BUSY
     - 0
   * - 0x010
     - INT_STATUS
     - W1C
     - [0] RESULT, [1] OVERRUN, [2] TIMEOUT, [3] OVERLAP
     - 0
   * - 0x014
     - INT_ENABLE
     - RW
     - [3:0] one enable per INT_STATUS bit
     - 0
   * - 0x018
     - OCC_DELAY
     - RW, staged
     - [15:0] cycles from strobe to open, less one
     - 0
   * - 0x01C
     - WIN_LEN
     - RW, staged
     - [15:0] window length in cycles (0 behaves as 1)
     - 0
   * - 0x020
     - SEQ_N
     - RW, staged
     - [10:0] sequence length N
     - 0
   * - 0x024
     - SEQ_ROOT
     - RW, staged
     - [10:0] root u
     - 0
   * - 0x028
     - SEQ_PHASE0
     - RW, staged
     - [10:0] phase at a sequence restart
     - 0
   * - 0x02C
     - SEQ_STEP0
     - RW, staged
     - [10:0] step at a sequence restart
     - 0
   * - 0x030
     - SEQ_SCALE
     - RW, staged
     - [23:0] floor(2^24 / N)
     - 0
   * - 0x034
     - THRESHOLD
     - RW, staged
     - [31:0] a result's energy must be strictly above it
     - 0
   * - 0x038
     - BEAM_ENABLE_LO
     - RW, staged
     - [n] beam n, n = 0 to 31
     - 0
   * - 0x03C
     - BEAM_ENABLE_HI
     - RW, staged
     - [n] beam 32 + n, n = 0 to 31
     - 0
   * - 0x040
     - DROPPED_RE
     - RO, any write clears
     - [15:0] REs dropped outside an occasion, saturating
     - 0
   * - 0x044
     - OVERLAP_COUNT
     - RO, any write clears
     - [15:0] refused strobes and opens, saturating
     - 0
   * - 0x048
     - OVERRUN_COUNT
     - RO, any write clears
     - [15:0] blocks dropped on overrun, saturating. A block counts once,
       however many lanes drop their part of it.
     - 0
   * - 0x050
     - RESULT_INFO
     - RO
     - [2:0] COUNT, [4] OVERRUN, [5] TIMEOUT, [8] TAG
     - 0
   * - 0x060 + 8k
     - RESULT_PAIR k (k = 0 to 3)
     - RO
     - [5:0] BEAM, [11:8] WINDOW
     - 0
   * - 0x064 + 8k
     - RESULT_ENERGY k (k = 0 to 3)
     - RO
     - [31:0] ENERGY
     - 0
   * - 0x100 + 4b
     - CODEBOOK b (b = 0 to 63)
     - RW, staged
     - [3s+2:3s] phase of stream s, in steps of 45 degrees
     - 0
   * - 0x200 + 4i
     - DONOR_MAP i (i = 0 to 15)
     - RW, staged
     - [8k+5:8k] donor beam of beam 4i + k, k = 0 to 3
     - 0

Every other address is unmapped: 0x04C, 0x054 to 0x05C, 0x080 to 0x0FC and
0x240 to 0xFFC. An access to an unmapped address has no effect and completes
with PSLVERR = 1 and PRDATA = 0.

.. list-table::
   :header-rows: 1

   * - Access
     - Behaviour
   * - RW
     - reads back as written
   * - RW, staged
     - reads back as written, and reaches an occasion only through a commit
   * - W1S, reads pending
     - writing 1 sets the bit, writing 0 has no effect, a read returns 1 while
       the commit is pending
   * - W1C
     - writing 1 clears the bit, writing 0 has no effect
   * - RO
     - writes are ignored without an error
   * - RO, any write clears
     - any write sets the counter to 0, whatever its data

Status and results
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - STATUS.OPEN
     - an occasion is open
   * - STATUS.SCHEDULED
     - an open is scheduled
   * - STATUS.TAG
     - tag of the last opened occasion, 0 before the first open
   * - STATUS.SET_A_BUSY, SET_B_BUSY
     - the set holds an occasion whose results have not yet been written
   * - RESULT_INFO.COUNT
     - number of pairs above THRESHOLD, 0 to 4
   * - RESULT_INFO.OVERRUN
     - a block of this occasion was dropped, so energies may be low
   * - RESULT_INFO.TIMEOUT
     - the occasion closed at the end of window 15 without ``re_last``
   * - RESULT_INFO.TAG
     - tag of the occasion, 0 for set A and 1 for set B
   * - RESULT_PAIR k, RESULT_ENERGY k
     - pair k in order of energy, then lower beam, then lower window, and 0
       for k at or beyond COUNT

Interrupt
---------

.. list-table::
   :header-rows: 1

   * - INT_STATUS bit
     - Set when
   * - RESULT
     - an occasion's results are written, COUNT = 0 included
   * - OVERRUN
     - a lane drops a block
   * - TIMEOUT
     - an occasion closes on its timeout
   * - OVERLAP
     - a strobe or an open is refused

The causes are sticky and are cleared by writing 1. ``irq`` is high while any
cause is set with its INT_ENABLE bit. Its masked OR passes a two-flop
synchroniser and one ``pclk`` flop, so ``irq`` rises between two and four
``pclk`` cycles after the ``clk`` edge that sets an enabled cause. It falls
within the same bounds after the edge at which the last enabled cause is
cleared or masked.

Normal operation
----------------

#. After reset, write the staging registers: the sequence settings, WIN_LEN,
   OCC_DELAY, THRESHOLD, the beam enables, the codebook and the donor-beam map.
#. Write 1 to COMMIT.
#. Write INT_ENABLE, and then write 1 to CTRL.ENABLE.
#. Each strobe from the front end now schedules an occasion. COMMIT reads 0 once
   an open has taken your settings.
#. To change the settings, write the staging registers and COMMIT again. An
   occasion in progress keeps the settings it opened with.
#. After each RESULT interrupt, write 1 to INT_STATUS.RESULT, read RESULT_INFO,
   then the pairs and energies, and then INT_STATUS. If RESULT is set again, a
   newer occasion has replaced the results during your reads, so read them
   again.

Requests that meet
------------------

The APB access, the pins and the occasion logic all act at ``clk`` edges. A
value written at an edge is seen by the logic from the next edge, so a decision
taken at an edge uses the register as it stood before that edge. Counters and
interrupt causes are updated one edge after the edge at which the occasion
logic takes their event, so a strobe or an RE sampled at edge c is counted, and
sets its cause, at edge c + 1. An event that both counts and sets a cause, such
as an overrun, does both at the same edge. In the table, c\ :sub:`s` is the
strobe's edge and c\ :sub:`o` the scheduled open.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A staging register written at the edge of an open that takes the commit
     - The copy takes the value from before that edge. The new value stays in
       staging for the next commit.
   * - A staging register written between a strobe that took the commit and
       its open
     - The open copies the value as it stands at the open edge. OCC_DELAY in
       force also takes that value, although this open's delay was fixed at
       the strobe.
   * - COMMIT written at the edge of an open that takes the commit
     - The write wins. COMMIT stays pending and the next strobe takes it.
   * - COMMIT written at the strobe's edge or between strobe and open
     - The strobe did not find it pending, so this open copies the other tag's
       settings and COMMIT stays pending for the next strobe.
   * - OCC_DELAY written at a strobe's edge with COMMIT pending
     - The delay of this open is the staged value from before the edge.
   * - An open refused while its strobe had taken the commit
     - COMMIT stays pending, and nothing is copied.
   * - A strobe while an open is scheduled (c\ :sub:`s` + 1 to c\ :sub:`o`)
     - Refused. OVERLAP is set and OVERLAP_COUNT is incremented.
   * - A strobe while an occasion is open and no open is scheduled
     - Accepted. Its open is refused if the occasion is still open at
       c\ :sub:`o`.
   * - A strobe with CTRL.ENABLE = 0, in any state
     - Ignored and not counted.
   * - CTRL.ENABLE written at a strobe's edge
     - The value from before the edge decides.
   * - CTRL.ENABLE cleared while an open is scheduled or an occasion is open
     - The open still happens and the occasion runs to its end, because ENABLE
       is sampled only at the strobe.
   * - A refused strobe and a refused open at the same edge
     - Both are counted, so OVERLAP_COUNT is incremented by two.
   * - An open at the edge at which its set's results are written
     - Refused, because the set is busy until that edge has passed. An open at
       the next edge is allowed.
   * - An open at the edge after the previous occasion's closing edge
     - Allowed, if its set is free.
   * - An RE at the open edge
     - Accepted as the first RE of the new occasion.
   * - An RE with ``re_last`` at the last edge of window 15
     - Accepted, and the occasion closes normally without a timeout.
   * - An RE with both ``re_sos`` and ``re_last``
     - A block of one RE, which closes the occasion.
   * - An RE while no occasion is open (during the delay, at a refused open or
       after the close)
     - Dropped, and DROPPED_RE is incremented.
   * - An RE during a delay or at a refused open while an occasion is open
     - Accepted by the occasion that is open.
   * - A write of 1 to an INT_STATUS bit at the edge at which hardware sets it
     - The set wins, and the bit stays 1.
   * - A write to a counter at the edge of an increment
     - The clear wins, and the counter reads 0.
   * - An increment of a counter at 0xFFFF
     - The counter stays at 0xFFFF.
   * - An energy added to a pair whose sum would pass 0xFFFF_FFFF
     - The sum stays at 0xFFFF_FFFF. No occasion within this specification
       gets there. A block of n REs adds at most 16,381 n\ :sup:`2`, and the
       blocks that start in one window of at most 65,535 cycles hold at most
       5,969 REs at L = 6, so a pair gathers less than 1.2 × 10\ :sup:`9`.
   * - A register read at the edge at which hardware changes it
     - The read returns the value from before the edge.
   * - Result registers read while an occasion's results are written
     - All result registers change at once in one cycle. Read them in the order
       of `Normal operation`_ to detect a change.
   * - Two occasions done in the same cycle
     - The older occasion's results are written first, and the newer one's
       about 18 cycles later. Each sets RESULT.

Steering hold
~~~~~~~~~~~~~

These requests meet only in revision 0x02. The third column names the check
that covers each one in the ``+test=steer_hold`` run of the bench: its
case ``steer_hold`` (occasions numbered from 0) or the run's own trials after
the case.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Covered by
   * - CTRL.STEER_HOLD written at the edge at which an occasion's results are
       written
     - The value from before the edge decides. A write of 1 at that edge still
       lets the occasion steer, and a write of 0 at that edge still holds it.
       A write one edge earlier takes effect for this occasion.
     - Trials "STEER_HOLD 0 to 1" and "STEER_HOLD 1 to 0 written at the
       result edge", each with the write one edge before, at and one edge
       after the result edge.
   * - STEER_HOLD = 1 at an occasion with COUNT = 0
     - Nothing changes. The occasion gives no ``steer_valid``, the steering
       outputs keep their values, and its results and the RESULT cause are
       written as usual.
     - Case ``steer_hold``, occasion 2 (held, COUNT = 0), and occasion 5
       (released, COUNT = 0) before occasion 6 steers.
   * - STEER_HOLD written while two occasions finish together
     - The older occasion's results are written first and the newer one's 17
       or more edges later. Each result edge takes STEER_HOLD from before that
       edge, so a write between the two holds one occasion and lets the other
       steer.
     - Trials "written at the first of two result edges", in both directions,
       on a pair whose results come 17 edges apart. Case ``steer_hold``,
       occasions 3 and 4, back to back and both held.
   * - STEER_HOLD cleared after held occasions
     - No steering is replayed. The outputs keep the values of the last
       occasion that steered until the next occasion with a pair steers.
     - Case ``steer_hold``, 1,000 quiet cycles after the clear, then
       occasions 5 and 6.
   * - STEER_HOLD = 1 with ENABLE = 0
     - A strobe is ignored and not counted, as with ENABLE = 0 alone.
     - Case ``steer_hold``, after occasion 6.

The two sets never write results at one edge, because the selector merges one
occasion at a time, so "finish together" reaches the pins as two result edges
at least 17 edges apart. The bench checks that shortest spacing, not a shared
edge.

Resets and transfers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An access while the ``clk`` domain is in reset
     - Completes in its first access cycle with PSLVERR = 1 and PRDATA = 0, and
       has no effect. The bridge sees the reset from the first ``pclk`` edge
       after ``rst_n`` falls.
   * - ``rst_n`` or ``presetn`` falls in the cycle in which PREADY is already 1
     - PREADY, PSLVERR and PRDATA hold until the next ``pclk`` edge, and the
       transfer ends there as it would without the fall.
   * - ``rst_n`` falls during a transfer whose PREADY is still low
     - The transfer completes at the second ``pclk`` edge after the fall with
       PSLVERR = 1 and PRDATA = 0. Its access may have been performed before
       the fall, and it is never performed after the reset, because the bridge
       drops its request.
   * - An access in the first cycle after ``rst_n`` rises
     - The bridge sees the compute reset for three or four more ``pclk``
       edges. An access phase that begins in that time completes at once with
       PSLVERR = 1 and no effect. Later accesses are performed normally.
   * - ``presetn`` falls during a transfer whose PREADY is still low
     - The transfer is abandoned. Its access is performed if the bridge raised
       its request at or before the first ``pclk`` edge after the fall, and
       not otherwise. The hold registers then still hold that transfer's own
       address and data. Repeat the access after the reset.
   * - An access while ``presetn`` is low
     - From the first ``pclk`` edge after the fall nothing is captured, and
       from the second PREADY stays low.
   * - An access in the first cycle after ``presetn`` rises
     - The bridge stays in reset for three or four ``pclk`` edges with PREADY
       low. The access then starts as a new transfer, waits until the previous
       acknowledge has fallen, and is performed normally. Such a transfer takes
       eight ``pclk`` cycles, or nine when ``presetn`` rises close to a
       ``pclk`` edge, the longest that any transfer takes.
   * - Both resets together
     - Both domains reset. After the release, accesses complete with PSLVERR
       until the bridge sees the compute reset end.
   * - A strobe or an RE while the ``clk`` domain is in reset
     - Ignored and not counted.
