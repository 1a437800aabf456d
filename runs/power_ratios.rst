Power ratios
============

The requirements bound the standard-cell power of two workloads against the
sustained 64-beam load: idle at most 15% and prach16 at most 40%.
``make power-figures`` measures them on the final netlist. It runs each bench
workload on the routed netlist in the simulator from random flop values, turns
the activity window that the bench prints (``activity_start_ns`` to
``activity_end_ns``) into SAIF, and measures power at TT with the extracted
parasitics. The forward pipe, its clock branch and the bus buffers are
reported apart and left out, and so are the SRAMs, whose model has no power
data. Every run below annotated at least 99.98% of the pins.

First measurement
-----------------

On the routed netlist of run 7 (``f4b517f``) with sign-off's extraction, both
ratios failed. The script's breakdown by unit and cell class gave the causes.

.. list-table::
   :header-rows: 1

   * - Part
     - Idle (mW)
     - prach16 (mW)
     - Load (mW)
   * - Free-running clock tree (238 buffers)
     - 1.73
     - 1.73
     - 1.73
   * - SRAM hold registers (320 flops, clocked every cycle)
     - 0.40
     - 0.32
     - 0.39
   * - Lane logic (while idle, the phase select)
     - 0.37
     - 1.53
     - 4.84
   * - Everything else
     - 0.89
     - 4.76
     - 12.41
   * - Total
     - 3.39 (17.5%)
     - 8.34 (43.1%)
     - 19.37

The lanes' gated stages already followed the enabled beams (27 to 31% of
their load power for 16 of 64 beams). The miss was in the part that is the
same in every workload, about 3.6 mW, whose largest piece was the clock tree
that reached 369 gates, 719 ungated flops and the SRAMs on every edge. While
idle, the step count kept the lanes' phase select toggling.

Changes and figures
-------------------

Each row is a layout of the working RTL from synthesis to the ECO stage, with
the same flow, measured on the flow's own extraction. The changes are in
``fa507e2``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Load (mW)
     - Idle
     - prach16
     - prach16 strided
   * - 7
     - none (sign-off's extraction)
     - 19.37
     - 17.5%
     - 43.1%
     - 41.3%
   * - 11
     - SRAM hold registers gated by their request, phase select isolated
     - 19.21
     - 13.7%
     - 41.5%
     - 39.7%
   * - 12
     - settings, accumulator and slot gates behind group gates
     - 19.11
     - 11.7%
     - 40.1%
     - 37.9%
   * - 13
     - settings copies and emission stages behind group gates, slot flags gated
     - 18.90
     - 11.4%
     - 39.8%
     - 37.9%

Between runs 11 and 12 the free-running tree fell from 287 buffers and
1.70 mW to 130 buffers and 1.39 mW, because about 150 gates left it. The
prach16 ratio has little room left (0.2 points in run 13). What remains the
same in every workload is the free-running tree that clocks the lanes' valid
bits, the derotation, which works on every RE, and each lane's copy of the RE.
Gating the SRAM clocks by their request would take their 25 fF pins off the
tree as well. It was not done, because the clock tree script hangs the SRAMs
on the register tree by hand.

The figures of the final layout are in the README and ``runs/signoff.rst``.

.. code-block:: text

   load             18.897 mW  100.0%     -  reference  6784 to 12141 ns
   idle              2.148 mW   11.4%   15%  pass       9856 to 29856 ns
   prach16           7.527 mW   39.8%   40%  pass       2415 to 8582 ns
   prach16_strided   7.164 mW   37.9%   40%  pass       3321 to 9515 ns
   POWER RATIOS PASS
