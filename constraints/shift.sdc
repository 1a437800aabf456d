# Scan shift constraints

# Times in ps and loads in fF, as the ASAP7 libraries give them.

# Compute clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# APB clock at the shift rate
create_clock -name pclk -period 10000 [get_ports pclk]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en at 1 in shift mode, so that every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# Hold scan_mode at 1 in shift mode, so that clock gates stay open and resets come straight from their pins.
set_case_analysis 1 [get_ports scan_mode]

# Hold psel at 0 in shift mode, because the bus stays idle while the chains shift.
# This blocks the only paths from the APB inputs to the APB outputs, which run through the access phase to pready and pslverr.
set_case_analysis 0 [get_ports psel]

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

# Compute clock ports
set compute_inputs [get_ports {re_valid re_sos re_last re_data[*] fwd_in[*] slot_strobe}]
set_input_delay {*}$compute -max 5000 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set compute_outputs [get_ports {fwd_out[*] steer_valid steer_access_beam[*] steer_donor_beam[*] steer_window[*]}]
set_output_delay {*}$compute -max 5000 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# APB clock ports
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains
# Chains 0 to 14 shift on clk and chain 15 on pclk.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$compute -max 5000 [get_ports $clk_scan_inputs]
set_input_delay {*}$compute -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$compute -max 5000 [get_ports $clk_scan_outputs]
set_output_delay {*}$compute -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# Resets
# Bound rst_n to half the shift period, like the other ports here. In shift it bypasses its synchronisers and reaches every flop of its domain.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 5000
# Drop hold on rst_n, which has no clock to hold against
set_false_path -hold -from [get_ports rst_n]
# Bound presetn to half the shift period, like the other ports here. In shift it bypasses its synchroniser and reaches every flop of its domain.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 5000
# Drop hold on presetn, which has no clock to hold against
set_false_path -hold -from [get_ports presetn]


# Clock domain crossings
# Keep the functional bound of one compute period from clk to pclk. The shift clocks are asynchronous as well, and the wires are the same.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1000
# Drop hold from clk to pclk, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Keep the functional bound of one compute period from pclk to clk. The shift clocks are asynchronous as well, and the wires are the same.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1000
# Drop hold from pclk to clk, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
