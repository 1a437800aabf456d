First routed layout and sign-off run
====================================

Run 6 took the design of ``9d98f98`` from placement through the clock tree,
routing and the GDS merge, and ran the whole sign-off configuration once on
the result. It was made to see what the layout needs before the full pass, and
it is not a release.

Routing needed three extra global passes to clear 3,888 tracks of first-pass
overflow, the tightest at 107% over the SRAM band at (60.4, 11.4) µm. Detailed
routing ended with no violations. Signal wires total 486,852 µm on M2 to M7 and
nothing runs on M1, M8 or M9. The GDS merge took under a minute and left the
SRAM as an empty cell, because the platform ships no layout for it.

The sign-off run took 34 minutes and ended SIGNOFF FAIL. Twenty-three checks
passed, among them bench, coverage, mutants, gate simulation, equivalence,
crossings, placement, grid, routing, power, LVS, clocks and the constraint
checks. These failed.

.. code-block:: text

   ir          drop/VDD 2.3723 % (at most 2), 16.6 mV at g_bank[2].u_bank.u_set_b.u_macro (111.87, 23.328)
   drc         rule/M6.W.2 107 of 'Max. vertical width of M6 : 640nm' at (170.05, 14.96) ...
   drc         rule/V7.M7.EN.1 19 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   slack       hold/func/FF -0.002183 ns, g_lane[4].u_lane.summed_window[0] to g_lane[4].u_lane.summed_emit/SI; 5 of 38545 endpoints miss
   slack       hold/shift/FF -0.002183 ns, the same five scan-in pins
   electrical  port_buffers: 6 ports meet logic with no buffer or pad between: penable, pready, presetn, psel, pslverr and 1 more
   goals       bench_re_interval_cycles 11 (at most 8), listed as open
   record      runs/signoff.csv has no row for sculptor_bse

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +38.4 ps
   * - Hold slack at FF
     - −2.2 ps (5 endpoints)
   * - Clock skew, latency, clock-pin slew
     - 35.8 ps, 226 ps, 31.9 ps
   * - Port register skew
     - 10.0 ps
   * - Placed cells, cell area
     - 75,010, 13,001 µm²
   * - Utilisation
     - 57.2%
   * - Power of the workload run at TT
     - 51.8 mW
   * - Static drop on VDD
     - 2.37%, 16.6 mV

The causes as read from the reports:

- The DRC markers sit on the power grid's via stacks from M5 to M8, whose M6
  and M7 landing pads are 1.536 µm long against a 0.64 µm maximum. The stacks
  need narrower pads or M6 and M7 straps of their own.
- The drop peaks at an SRAM of bank 2 with each SRAM taken as 2 mW. The SRAMs
  are fed only through the M5 straps over their M4 pins, so the grid above
  them needs more strap density or straps on M6 and M7.
- The five hold misses are scan-in pins between two gated branches of a lane's
  accumulators. The ECO stage on sign-off's parasitics is meant for them and
  has not been run.
- The six unbuffered ports are APB and reset pins. Why placement left them
  without a buffer has not been traced yet.

Only 62 of the die's 308 windows of 10 µm were checked for DRC, as sign-off
does on a die of this size. The ECO stage, a recorded run and the hand-off
views were not run.
