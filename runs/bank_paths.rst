Bank and lane paths at six lanes
================================

With six lanes every lane feeds two of the four bank engines, and the placer
spread each engine's logic between its lanes and its SRAMs. Run 3 (``349ee0f``)
missed setup by 110 ps after placement and by 191 ps with global-route
parasitics.

.. code-block:: text

   g_bank[2].u_bank.u_set_a.u_macro/rd_out[13]    239.8  SRAM clock to output
   _070561_/Y (INVx1_ASAP7_75t_SL)                348.2  17.7 fF, 143 ps slew
   _070791_/Y (AO32x1_ASAP7_75t_SL)               479.9  set A / set B read mux
   ... 32-bit ripple add, saturation, first-write select
   g_bank[2].u_bank.u_set_a.u_macro/wd_in[5]     1030.4  required 920.0, slack -110.4

The read data of both sets went through one mux into one adder whose result
loaded both SRAMs' write pins, and the operand register sat about 60 µm from
its SRAMs. The sorted list compared a 32-bit energy with four entries in the
same cycle that it inserted it (−83 ps), and the lanes' energy sum (−70 ps)
and 181/256 scaling (−53 ps) were ripple chains.

The fixes went into the RTL of ``98f0748``:

- Each SRAM has its own adder with parallel-prefix carries, its own operand
  register loaded a cycle early and registered selects, so one set's write data
  no longer loads the other SRAM.
- The sorted list takes the written word from the SRAM wrapper's hold register
  one cycle later and compares in two halves ahead of the insert.
- The lane forms 181x as 36 times a 5x multiple plus x, and sums the energy in
  carry-save form with a prefix adder over the upper bits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - WNS placed (ps)
     - −110.4
     - +19.4
   * - WNS after global route (ps)
     - −191.3
     - +22.6
   * - TNS placed (ps)
     - −20,981
     - 0
   * - Cells after synthesis
     - 64,777
     - 67,318
   * - SLVT share of placed cells
     - 6.3%
     - 8.7%
   * - Utilisation after placement
     - 55.7%
     - 55.4%
   * - Worst steering latency in the bench (cycles)
     - 90
     - 93

The worst path of run 4 is the lanes' 181/256 scaling at +19 ps, a ripple of
full adders that synthesis built for the three-operand sum.

.. code-block:: text

   g_lane[3].u_lane.multiple_five_x[54]/QN          75.4  SDFHx1_ASAP7_75t_L
   _096395_/Y (MAJx2_ASAP7_75t_L)                  257.5
   ... 16 FAx1_ASAP7_75t_L carries with inverters
   _109654_/CON (FAx1_ASAP7_75t_L)                 805.4
   _115594_/Y (OAI22x1_ASAP7_75t_L)                914.3
   g_lane[3].u_lane.scaled_x[55]/D                 914.3  required 933.7, slack +19.4

The engines still make one update every two cycles, and the bench passes every run on
both RTL versions.
