Port buffers
============

Run 6 failed the sign-off electrical check because six APB and reset ports
(``penable``, ``pready``, ``presetn``, ``psel``, ``pslverr`` and one more) met
logic with no buffer between. The placement script buffered no port, and these
six have gates rather than flops right behind the pin. ``flow/place.tcl`` now
runs ``buffer_ports`` before the placement repair, which added 417 input and
324 output buffers (BUFx4). Clock ports and the test pins under case analysis
are left out by the command.

Run 7 rebuilt the layout from placement to GDS on ``f4b517f``, which holds that change,
and ran the sign-off checks electrical, slack and clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Electrical check
     - 6 ports without a buffer
     - passes
   * - Setup slack at SS, func (ps)
     - +38.4
     - +28.3
   * - Placed WNS at SS (ps)
     - +19.4
     - +18.9
   * - Hold at FF (ps)
     - −2.2 on 5 scan-in pins
     - −11.5 on 8 scan-in pins
   * - Hold at TT (ps)
     - met
     - −4.4 on 1 scan-in pin
   * - Router violations
     - 0
     - 0

.. code-block:: text

   hold/func/FF: -0.011452 ns (at least 0), g_bank[3].u_bank.side[1].operand[2]$_DFF_P_/QN to
   g_bank[0].u_bank.set[1].update_energy[5]$_DFF_P_/SI; 8 of 38545 endpoints miss, by 0.02079 ns in all

The hold misses moved to other scan shift paths, between registers of
different banks that the chain stitching joins across gated branches. The clock
tree stage repairs hold on placement parasitics with a 5 ps margin, and the
extracted routes shift these short paths by more than that. The ECO stage on
sign-off's parasitics is the planned fix and has not run yet. Drop and DRC were
not checked again in this run.
