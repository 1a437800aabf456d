# Steering hold and revision ECO

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir eco_route.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir
set output_stage 8_steer_hold

# Note every cell and the pins of every net
# The ECO may only rewire, so each cell must keep its master, place and orientation.
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
proc net_pins {net} {
  lsort [lmap pin [$net getITerms] { $pin getName / }]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Find cells and nets of the base
# The nets are named as in the base's routed netlist. Each is checked against the cell that drives it,
# so that a base built differently stops the ECO here instead of patching the wrong logic.
proc base_inst {pattern} {
  set found [lmap inst [$::block getInsts] { expr {[regexp $pattern [$inst getName]] ? $inst : [continue]} }]
  if {[llength $found] != 1} {
    error "[llength $found] cells of the base match $pattern"
  }
  return [lindex $found 0]
}
proc base_net {name master} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "the base has no net $name"
  }
  set drivers [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
  if {[llength $drivers] != 1 || ![string match $master [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    error "net $name of the base is not driven by one $master"
  }
  return $net
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is unconnected"
  }
  return $net
}
proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# Control register and its gate
set control_flop [base_inst {^u_register_file\.ctrl_enable\$}]
set control_gate [base_inst {^u_register_file\.u_ctrl_gate\.u_cell$}]
set control_enable [pin_net $control_gate ENA]
set control_enable_driver [driver $control_enable]
if {![string match AO32* [[$control_enable_driver getMaster] getName]] ||
    [pin_net $control_enable_driver B1] ne [pin_net $control_enable_driver B2]} {
  error "the control gate's enable is not the AO32 of a write select and the reset"
}
set reset [pin_net $control_enable_driver B1]
set write_data_1_inverted [pin_net [base_inst {^u_apb_bridge\.hold_wdata\\?\[1\\?\]\$}] QN]

# Word select of CTRL
# One net is true at word bits 5:0 = 1 and the other at bits 9:6 = 0, as the control gate's enable uses.
set control_word_low [base_net _045510_ AND2*]
set control_word_high [base_net _045455_ AND4*]
if {[pin_net $control_enable_driver A1] ne $control_word_low || [pin_net $control_enable_driver A3] ne $control_word_high} {
  error "the control gate's enable does not use the word select nets"
}

# Word select of ID, inverted
set identity_word_inverted [base_net _063434_ *]

# Steering load
# result_pulse reaches the steering gate's enable and steer_valid's next state through one inverter.
set result_pulse [base_inst {^u_selector\.result_pulse\$}]
set result_pulse_net [base_net _022171_ INV*]
if {[pin_net [driver $result_pulse_net] A] ne [pin_net $result_pulse QN]} {
  error "net [$result_pulse_net getName] is not result_pulse"
}
set steer_gate [base_inst {^u_selector\.u_steer_gate\.u_cell$}]
set steer_enable_driver [driver [pin_net $steer_gate ENA]]
set steer_valid [base_inst {^u_selector\.steer_valid\$}]
set steer_valid_driver [driver [pin_net $steer_valid D]]
set steer_loads {}
foreach inst [list $steer_enable_driver $steer_valid_driver] {
  set pins [lmap pin [$inst getITerms] { expr {[$pin getNet] eq $result_pulse_net ? $pin : [continue]} }]
  if {[llength $pins] != 1} {
    error "[$inst getName] takes result_pulse on [llength $pins] pins"
  }
  lappend steer_loads [lindex $pins 0]
}

# Read data into the APB bridge
foreach bit {1 8 9} {
  set read_flop($bit) [base_inst [format {^u_apb_bridge\.result_data\\?\[%d\\?\]\$} $bit]]
  set read_data($bit) [pin_net $read_flop($bit) D]
}

# Take a spare cell
# The nearest free spare of a kind to a point is taken. A spare is free while every input is on its
# cluster's tie net.
set taken {}
proc is_tie_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc is_free_spare {inst} {
  if {[dict exists $::taken [$inst getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ni {CLK SE SI}} {
      if {![is_tie_net [$pin getNet]]} {
        return 0
      }
    }
  }
  return 1
}
proc take_spare {kind near} {
  lassign [$near getLocation] x y
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match "${kind}_*" [[$inst getMaster] getName]]} continue
    if {![is_free_spare $inst]} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $kind is left"
  }
  dict set ::taken [$best getName] 1
  $best setDoNotTouch 0
  puts [format "took %s, %.1f um from %s" [$best getName] [expr {double($best_distance) / $::micron}] [$near getName]]
  return $best
}

# Move a pin to another net
# The spares' tie nets are kept from repairs, so each is opened for the move and kept again.
proc rewire {inst pin net} {
  set term [$inst findITerm $pin]
  set old_net [$term getNet]
  set kept [expr {$old_net ne "NULL" && [$old_net isDoNotTouch]}]
  if {$kept} {
    $old_net setDoNotTouch 0
  }
  $term disconnect
  if {$kept} {
    $old_net setDoNotTouch 1
  }
  $term connect $net
}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# Add the STEER_HOLD register
# It takes a spare flop and its cluster's gate, which is opened by the control register's own enable.
# The flop loads write data bit 1, or 0 in reset, as CTRL's other bit does.
set hold_flop [take_spare SDFHx1 $control_flop]
set cluster [regsub {_SDFHx1_[0-9]+$} [$hold_flop getName] ""]
set hold_gate [base_inst "^${cluster}_ICGx1_0\$"]
if {[[[$hold_flop findITerm CLK] getNet] getName] ne [[[$hold_gate findITerm GCLK] getNet] getName]} {
  error "[$hold_flop getName] is not clocked by [$hold_gate getName]"
}
dict set taken [$hold_gate getName] 1
rewire $hold_gate ENA $control_enable

set hold_next [take_spare NOR2x1 $control_flop]
set hold_next_net [new_net eco_steer_hold_next]
rewire $hold_next A $write_data_1_inverted
rewire $hold_next B $reset
[$hold_next findITerm Y] connect $hold_next_net
rewire $hold_flop D $hold_next_net
set hold_inverted [pin_net $hold_flop QN]

# Hold the steering
# Both the steering gate's enable and steer_valid's next state take result_pulse AND NOT STEER_HOLD.
set permit [take_spare AND2x2 $steer_gate]
set permit_net [new_net eco_steer_permit]
rewire $permit A $result_pulse_net
rewire $permit B $hold_inverted
[$permit findITerm Y] connect $permit_net
foreach pin $steer_loads {
  rewire [$pin getInst] [[$pin getMTerm] getName] $permit_net
}

# Read STEER_HOLD back in CTRL bit 1
set select [take_spare NAND2x1 $read_flop(1)]
set select_net [new_net eco_control_word_n]
rewire $select A $control_word_low
rewire $select B $control_word_high
[$select findITerm Y] connect $select_net

set hold_read [take_spare NOR2x1 $read_flop(1)]
set hold_read_net [new_net eco_steer_hold_read]
rewire $hold_read A $hold_inverted
rewire $hold_read B $select_net
[$hold_read findITerm Y] connect $hold_read_net

set merge_1 [take_spare OR2x2 $read_flop(1)]
set merge_1_net [new_net eco_read_data_1]
rewire $merge_1 A $read_data(1)
rewire $merge_1 B $hold_read_net
[$merge_1 findITerm Y] connect $merge_1_net
rewire $read_flop(1) D $merge_1_net

# Read revision 0x02 in ID bits 15:8
# ID bit 8 clears and bit 9 sets while the ID word is selected.
set clear_8 [take_spare AND2x2 $read_flop(8)]
set clear_8_net [new_net eco_read_data_8]
rewire $clear_8 A $read_data(8)
rewire $clear_8 B $identity_word_inverted
[$clear_8 findITerm Y] connect $clear_8_net
rewire $read_flop(8) D $clear_8_net

set identity [take_spare INVx1 $read_flop(9)]
set identity_net [new_net eco_identity_word]
rewire $identity A $identity_word_inverted
[$identity findITerm Y] connect $identity_net

set set_9 [take_spare OR2x2 $read_flop(9)]
set set_9_net [new_net eco_read_data_9]
rewire $set_9 A $read_data(9)
rewire $set_9 B $identity_net
[$set_9 findITerm Y] connect $set_9_net
rewire $read_flop(9) D $set_9_net

# Check that no cell changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed $name
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "the ECO changed [llength $changed] cells, such as [lindex $changed 0]"
}
puts "spares used: [join [lsort [dict keys $taken]] {, }]"

# Find the touched nets
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "[dict size $touched] nets touched: [join [lsort [dict keys $touched]] {, }]"

# Route the touched nets alone
route_touched_nets $touched [file join $report_dir ${output_stage}_drc.rpt]

# Check the rules over the whole layout
set drc_report [file join $report_dir ${output_stage}_drc_full.rpt]
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "rule violations after the ECO: $violations"
if {$violations > 0} {
  error "the ECO left $violations rule violations, see $drc_report"
}

check_spares [file dirname $input_database]
save_stage $output_stage
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*_ASAP7_75t_*} [file join $layout_dir $output_stage.v]

# Extract and time the changed layout
set ::clock_tree_built 1
read_sdc $constraints
extract_routed_wires [file join $layout_dir $output_stage.spef]
report_slack "after the ECO"
set endpoints {}
foreach inst [list $hold_flop $steer_valid $read_flop(1) $read_flop(8) $read_flop(9)] {
  lappend endpoints [get_pins [$inst getName]/D]
}
lappend endpoints [get_pins [$steer_gate getName]/ENA] [get_pins [$hold_gate getName]/ENA]
report_checks -path_delay max -scenes ss -to $endpoints -group_path_count 10 -digits 1 \
  > [file join $report_dir ${output_stage}_setup.rpt]
report_checks -path_delay min -scenes ff -to $endpoints -group_path_count 10 -digits 1 \
  > [file join $report_dir ${output_stage}_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir ${output_stage}_electrical.rpt]
