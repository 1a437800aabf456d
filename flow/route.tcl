# Routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Time against the built tree
set ::clock_tree_built 1
read_sdc $constraints

# Route globally
# Signals stay on M2 to M7 and clocks on M4 to M7, as the setup sets them. M1 carries only the cells'
# own pins. The route fails on overflow rather than leave it to the detailed router.
global_route -verbose -congestion_report_file [file join $report_dir 6_route_congestion.rpt]

# Check antennas on the global routes
# The kit's LEF has no antenna rules and no diode, so any repair is done with metal bridges.
set antenna_violations [check_antennas -report_file [file join $report_dir 6_route_antennas_global.rpt]]
puts "antenna violations after global routing: $antenna_violations"
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}

# Route in detail
set drc_report [file join $report_dir 6_route_drc.rpt]
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1

# Count the router's violations
proc violation_count {report} {
  if {![file exists $report]} {
    error "the router wrote no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$count == 0 && [file size $report] > 0} {
    error "$report holds text but no violation could be read from it"
  }
  return $count
}
set route_violations [violation_count $drc_report]
puts "router violations: $route_violations"

# Check antennas on the routed wires
set antenna_violations [check_antennas -report_file [file join $report_dir 6_route_antennas.rpt]]
puts "antenna violations after detailed routing: $antenna_violations"

# Fill the rows
# A gap takes fillers of its neighbours' threshold flavour, so both flavours are offered. Decap cells
# are left out, because after routing their metal can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# Connect the supplies of the fillers
global_connect
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    }
  }
}

# Check the rules again with the fillers in place
set fill_report [file join $report_dir 6_route_drc_filled.rpt]
drt::check_drc -output_file $fill_report
set fill_violations [violation_count $fill_report]
puts "rule violations with fillers: $fill_violations"

# Stop on violations
if {$route_violations > 0 || $fill_violations > 0 || $antenna_violations > 0} {
  error "routing left $route_violations router, $fill_violations filled and $antenna_violations antenna violations"
}

# Save before extraction
# Extraction drops the router's patches, so the database and DEF are written first.
check_spares
save_stage 6_route
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*_ASAP7_75t_*} [file join $layout_dir 6_route.v]

# Measure the signal wires
set wire_length 0
set routed_nets 0
set unrouted_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [$wire getLength]}]
    incr routed_nets
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted_nets [$net getName]
  }
}
puts [format "signal wire length %.0f um on %d nets" [expr {double($wire_length) / $micron}] $routed_nets]
if {[llength $unrouted_nets]} {
  error "[llength $unrouted_nets] nets have no wire, such as [lindex $unrouted_nets 0]"
}

# Extract the routed wires
# The platform has one set of rules, so one file serves every scene.
set spef [file join $layout_dir 6_route.spef]
extract_routed_wires $spef

# Report the routed timing
report_slack "after routing"
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir 6_route_setup.rpt]
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir 6_route_hold.rpt]
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > [file join $report_dir 6_route_endpoints.rpt]
report_checks -path_delay min -scenes ff -group_path_count 20 -format end >> [file join $report_dir 6_route_endpoints.rpt]
report_checks -path_delay min -scenes ff -group_path_count 100000 -slack_max 0 -format end \
  > [file join $report_dir 6_route_hold_violators.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 6_route_electrical.rpt]
report_design_area
puts "cells: [cell_count]"
