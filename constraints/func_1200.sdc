# Functional mode constraints of the 1.2 GHz level, sculptor_bse_1200

# They differ from constraints/func.sdc only in the clk period, in the port budgets, which keep the
# requirements' shares of the period, and in the bounds of one compute period.

# Times in ps and loads in fF, as the ASAP7 libraries give them.

# Compute clock
create_clock -name clk -period 833.3 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en at 0 in functional mode, so that every scan flop loads its data input.
set_case_analysis 0 [get_ports scan_en]

# Hold scan_mode at 0 in functional mode, so that clock gates follow their enables and resets pass their synchronisers.
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# RE input, 45% of the period
set re_inputs [get_ports {re_valid re_sos re_last re_data[*]}]
set_input_delay {*}$compute -max 375 $re_inputs
set_input_delay {*}$compute -min 0 $re_inputs

# Forward bus, 40% of the period in and 50% out
set_input_delay {*}$compute -max 333.4 [get_ports {fwd_in[*]}]
set_input_delay {*}$compute -min 0 [get_ports {fwd_in[*]}]
set_output_delay {*}$compute -max 416.7 [get_ports {fwd_out[*]}]
set_output_delay {*}$compute -min 0 [get_ports {fwd_out[*]}]

# Slot timing, 45% of the period
set_input_delay {*}$compute -max 375 [get_ports slot_strobe]
set_input_delay {*}$compute -min 0 [get_ports slot_strobe]

# Steering, 55% of the period
set steer_outputs [get_ports {steer_valid steer_access_beam[*] steer_donor_beam[*] steer_window[*]}]
set_output_delay {*}$compute -max 458.4 $steer_outputs
set_output_delay {*}$compute -min 0 $steer_outputs

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Interrupt
set_output_delay {*}$apb -max 4500 [get_ports irq]
set_output_delay {*}$apb -min 0 [get_ports irq]

# Scan chains
# Chains 0 to 14 shift on clk and chain 15 on pclk. The ports get half a period of their chain's clock, as
# in shift, because the stitched chains reach them in this mode too.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$compute -max 416.7 [get_ports $clk_scan_inputs]
set_input_delay {*}$compute -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$compute -max 416.7 [get_ports $clk_scan_outputs]
set_output_delay {*}$compute -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# Resets
# Bound rst_n to one compute period. It is asynchronous, and its release is timed again after each synchroniser.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 833.3
# Drop hold on rst_n, which has no clock to hold against
set_false_path -hold -from [get_ports rst_n]
# Bound presetn to one APB period. It is asynchronous, and its release is timed again after its synchroniser.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
# Drop hold on presetn, which has no clock to hold against
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# Bound paths from clk to pclk to one compute period. They end at two-flop synchronisers or at held read data that a synchronised acknowledge qualifies.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 833.3
# Drop hold from clk to pclk, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Bound paths from pclk to clk to one compute period. They end at two-flop synchronisers or read the held request, which a synchronised request qualifies.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 833.3
# Drop hold from pclk to clk, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
