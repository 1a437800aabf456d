# Timing ECO on the routed layout

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir
set output_stage 7_eco

# Find the routing
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts [expr {$routed ? "the layout is routed" : "the layout has no routing, so the ECO ends with legalisation"}]

# Time against the built tree
set ::clock_tree_built 1
read_sdc $constraints

# Read the extracted parasitics
# LAYOUT_SPEF_DIR names a folder with one file a corner, as sign-off writes them, and LAYOUT_SPEF one file
# for every corner, as the routing stage writes it. Nets that the repairs change fall back to the placement
# estimate until the next extraction.
estimate_parasitics -placement
set spef_dir [setting LAYOUT_SPEF_DIR ""]
set spef_file [setting LAYOUT_SPEF ""]
foreach {scene corner} {ss SS tt TT ff FF} {
  if {$spef_dir ne ""} {
    read_spef -corner $scene [file join $spef_dir $corner.spef]
  } elseif {$spef_file ne ""} {
    read_spef -corner $scene $spef_file
  }
}
if {$spef_dir eq "" && $spef_file eq ""} {
  puts "no extracted parasitics given, so every net is timed on the placement estimate"
}
report_slack "before the ECO"

# Take the fillers out
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
if {[dict size $fillers]} {
  remove_fillers
}
set first_cells [cell_count]

# Open an incremental route
if {$routed} {
  global_route -start_incremental
}

# Note each cell's master and place, and each net's pins
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation]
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

# Repair setup
set spare_gates [open_spare_gates]
# Endpoints under the level's margin at SS are repaired (25 ps at 1.0 GHz): sign-off must leave 20 ps
# (specification, Timing margins), and the tree of a new netlist can take that much off the SRAM paths.
# Logic and pins are kept, so that most routes stand. The tool running the layout may add options that
# keep the repair smaller still.
set setup_margin $eco_setup_margin
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning {*}[tool_options eco_setup]
  report_slack "after setup repair"
}

# Repair hold
# The HB delay cells are freed for hold alone, as in the clock tree stage. Endpoints under 10 ps are
# repaired: sign-off must leave 5 ps (specification, Timing margins), and its timing of the same wires
# came out up to 2.9 ps worse than this stage's, at the SRAM data pins in the channels, where the SRAM
# clocks of the designed tree come through delay cells. The tool running the layout may add options
# that aim each one further past the margin for the nets that are routed again.
set hold_margin 10
unset_dont_use {HB*xp67_ASAP7_75t_L}
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_floor {*}[tool_options eco_hold]
}

# Delay the hold endpoints that repair leaves
# Repair can leave a few endpoints in a round. Each gets a delay cell ahead of its pin, if its setup
# slack can carry one.
set delay_cell HB4xp67_ASAP7_75t_L
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path endpoint]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < 100} continue
    insert_buffer -buffer_cell $delay_cell -load_pins [list [get_full_name $pin]] \
      -buffer_name eco_hold -net_name eco_hold_net
    incr inserted
  }
  puts "hold round $round: $inserted delay cells inserted"
  if {$inserted == 0} break
}
set_dont_use {HB*xp67_ASAP7_75t_L}
report_slack "after hold repair"

close_spare_gates $spare_gates

# Repair the slew at the test pins of the clock gates
# The spare gates' enables are off scan_en while the repairs above run, so no repair saw their load, and
# the tree of scan_mode, a port under case analysis, is buffered only when asked. Sign-off's extraction
# read these pins up to 9% slower than this stage's, so each is repaired to 85% of the 320 ps limit.
set test_slew_limit 272
# The test pins are every gate's SE, on the scan_mode tree, and the spare gates' ENA, on the scan_en tree.
set test_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  lappend test_pins [get_pins $name/SE]
  if {[string match spare_* [$inst getName]]} {
    lappend test_pins [get_pins $name/ENA]
  }
}
set slow_pins [lmap pin $test_pins {
  expr {[get_property $pin slew_max] > $test_slew_limit ? $pin : [continue]}
}]
puts "[llength $slow_pins] of [llength $test_pins] clock gate test pins over $test_slew_limit ps"
if {[llength $slow_pins]} {
  set_max_transition $test_slew_limit [current_design]
  repair_design -case_ports
  read_sdc $constraints
  puts "[llength [lmap pin $test_pins { expr {[get_property $pin slew_max] > $test_slew_limit ? $pin : [continue]} }]] left"
}

# Legalise only new and resized cells
# Every other cell is locked in its place, so that the routes around it stand.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Find the nets that the ECO touched
# A net is touched if its pins changed, if it is new, or if one of its cells was resized or moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "[dict size $touched] nets touched, [expr {[cell_count] - $first_cells}] cells added"

# Route the touched nets again
if {$routed} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_report [file join $report_dir ${output_stage}_drc.rpt]
  file delete $drc_report
  detailed_route -output_drc $drc_report
  if {![file exists $drc_report] || [file size $drc_report] > 0} {
    error "routing left violations, see $drc_report"
  }
}

# Fill the rows again
if {[dict size $fillers]} {
  filler_placement [dict keys $fillers]
}

# Connect the supplies of new cells
global_connect
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    }
  }
}

check_spares
save_stage $output_stage
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*_ASAP7_75t_*} [file join $layout_dir $output_stage.v]

# Extract the routed wires again
if {$routed} {
  extract_routed_wires [file join $layout_dir $output_stage.spef]
}

# Report the timing after the ECO
report_slack "after the ECO"
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir ${output_stage}_setup.rpt]
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir ${output_stage}_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir ${output_stage}_electrical.rpt]
report_design_area
