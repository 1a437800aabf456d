# Clock tree report

# Read the settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout [setting CLOCK_REPORT_LAYOUT ""]
set corner [setting CLOCK_REPORT_CORNER ""]
set spef [setting CLOCK_REPORT_SPEF ""]
set constraints [setting CLOCK_REPORT_SDC constraints/func.sdc]
set report_dir [setting CLOCK_REPORT_DIR build/clock_report]
set slew_limit [setting CLOCK_SLEW_LIMIT 60]
set slew_corners [setting CLOCK_SLEW_CORNERS TT]
set port_window [setting CLOCK_PORT_WINDOW 30]
set forward_gate_name u_forward_pipe.u_gate.u_cell
set clocks {clk pclk}

# Check the inputs
if {$corner ni {SS TT FF}} {
  error "CLOCK_REPORT_CORNER must be SS, TT or FF, not '$corner'"
}
foreach {role file} [list layout $layout parasitics $spef constraints $constraints] {
  if {$file eq "" || ![file isfile $file] || [file size $file] == 0} {
    error "the $role file '$file' is missing or empty"
  }
}
foreach {name value} [list CLOCK_SLEW_LIMIT $slew_limit CLOCK_PORT_WINDOW $port_window] {
  if {![string is double -strict $value] || $value <= 0} {
    error "$name must be a positive number of ps, not '$value'"
  }
}
file mkdir $report_dir
puts "clock report at $corner: $layout with $spef"

# Read the corner's libraries
set platform [file join $::env(FLOW_HOME) platforms asap7]
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Read the layout
# A database can only be read by the tool that wrote it, so a DEF with the kit's LEFs serves any tool.
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x32.lef
  read_def $layout
}

# Read the parasitics
read_spef $spef

# Open the spare clock gates for the measurement
# Until an ECO uses it, a spare gate's enable is scan_en, which functional mode holds at 0, so the timer
# carries no clock below it, yet its branch clocks the spare flops in scan shift. The report takes each
# such enable off scan_en, which leaves it unknown to the timer, and measures those branches apart from
# the registers of functional mode. The gates are found by the same query as in the clock tree and ECO
# stages. The layout is not saved.
source [file join [file dirname [info script]] .. flow scan_enable.tcl]
set spare_gates {}
foreach inst [spare_gates_on_scan_enable] {
  [$inst findITerm ENA] disconnect
  dict set spare_gates [$inst getName] 1
}
puts "[dict size $spare_gates] spare clock gates opened for the measurement"

# Time against the built tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Sort the cells
# Registers are the timer's edge-triggered cells without the SRAMs. A cell of the tree that is neither
# a buffer nor an inverter is taken for a clock gate.
set register_cells {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set register_cells [get_full_name $cell] 1
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict unset register_cells [get_full_name [get_cells [$inst getName]]]
  }
}
proc is_register {cell} {
  dict exists $::register_cells [get_full_name $cell]
}
proc is_clock_gate {cell} {
  set master [get_lib_cells -of_objects $cell]
  expr {![get_property $master is_buffer] && ![get_property $master is_inverter]}
}

# Find the timer's pin of a database pin
proc timer_pin {iterm} {
  set name [$iterm getName /]
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "the timer finds [llength $pins] pins named $name"
  }
  return $pins
}

# Find the place of a pin in um
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {$x / $micron}] [expr {$y / $micron}]
}

# List the input pins of a clock's tree
# The walk goes through buffers, inverters and clock gates and stops at registers and macros. Each pin
# is tagged with its kind, with its branch, which turns to forward below the forward pipe's gate, and
# with the nearest clock gate above it (none on the free-running part). Sinks and gates carry their
# place. The nets walked are kept for the parasitics check.
proc clock_tree_pins {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "the layout has no net on port $port"
  }
  set waiting [list [list [$bterm getNet] main ""]]
  set ::tree_nets($port) {}
  set pins {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting item]
    lassign $item net branch gate
    if {[dict exists $::tree_nets($port) [$net getName]]} continue
    dict set ::tree_nets($port) [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [timer_pin $iterm]
      set cell [get_cells -of_objects $pin]
      if {[[$inst getMaster] isBlock]} {
        lappend pins [list $pin sram $branch $gate [pin_place $iterm]]
        continue
      }
      if {[is_register $cell]} {
        lappend pins [list $pin [expr {$branch eq "spare" ? "spare_register" : "register"}] $branch $gate [pin_place $iterm]]
        continue
      }
      set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
      if {[llength $outputs] != 1} {
        error "the clock of $port passes [$iterm getName /], a cell with [llength $outputs] outputs"
      }
      set output_net [[lindex $outputs 0] getNet]
      set output_branch $branch
      set output_gate $gate
      if {[is_clock_gate $cell]} {
        lappend pins [list $pin gate $branch $gate [pin_place $iterm]]
        set output_gate [string map {\\ ""} [$inst getName]]
        if {[$inst getName] eq $::forward_gate_name} {
          set output_branch forward
        }
        if {[dict exists $::spare_gates [$inst getName]]} {
          set output_branch spare
        }
      } else {
        lappend pins [list $pin buffer $branch $gate]
      }
      if {$output_net ne "NULL"} {
        lappend waiting [list $output_net $output_branch $output_gate]
      }
    }
  }
  return $pins
}

# Read the rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising edge of $clock can be read at [get_full_name $pin] from: $text"
  }
  expr {($early + $late) / 2.0}
}

# Read the largest slew at a pin
proc clock_slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew can be read at [get_full_name $pin]: '$slew'"
  }
  return $slew
}

# Find the registers on port paths
# Resets and the scan controls are left out, as they carry no port budget.
set timed_inputs [get_ports {re_* fwd_in* slot_strobe paddr* psel penable pwrite pwdata* scan_in*}]
set port_registers {}
foreach pin [get_fanout -from $timed_inputs -endpoints_only] {
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[is_register $cell]} {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {![dict size $port_registers]} {
  error "no register was found on a port path"
}
puts "[dict size $port_registers] registers on port paths"

# Find the drivers that the parasitics miss
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  error "the parasitic annotation report can't be read: $annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
if {[dict size $unannotated] != $unannotated_count} {
  error "the annotation report counts $unannotated_count drivers without parasitics but lists [dict size $unannotated]"
}

# Sum up a set of times
proc summary {values} {
  if {![llength $values]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# Measure each clock's tree
set rows {}
set failures {}
set clocked_srams 0
set judge_slew [expr {$corner in $slew_corners}]
foreach clock $clocks {
  set tree [clock_tree_pins $clock]
  puts "$clock: [llength $tree] pins in the tree"

  # Check the tree's nets have parasitics
  dict for {name net} $tree_nets($clock) {
    set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getName /] : [continue]} }]
    foreach bterm [$net getBTerms] {
      lappend drivers [$bterm getName]
    }
    foreach driver $drivers {
      if {[dict exists $unannotated $driver]} {
        error "clock net $name, driven by $driver, has no parasitics"
      }
    }
  }

  # Check the walk found every register of the clock
  set timer_registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[is_register [get_cells -of_objects $pin]]} {
      dict set timer_registers [get_full_name $pin] 1
    }
  }
  set walked_registers {}
  foreach item $tree {
    if {[lindex $item 1] in {register spare_register}} {
      dict set walked_registers [get_full_name [lindex $item 0]] 1
    }
  }
  if {![dict size $timer_registers]} {
    error "the timer finds no register on $clock"
  }
  foreach name [dict keys $timer_registers] {
    if {![dict exists $walked_registers $name]} {
      error "register clock pin $name of $clock is not on the walked tree"
    }
  }
  foreach name [dict keys $walked_registers] {
    if {![dict exists $timer_registers $name]} {
      error "register clock pin $name is on the tree of $clock but the timer does not clock it"
    }
  }

  # Time every pin of the tree
  set parts {registers {} main_registers {} forward_registers {} spare_registers {} srams {} clock_gates {} tree {}
    forward_tree {}}
  foreach item $tree {
    lassign $item pin kind branch gate place
    set name [get_full_name $pin]
    set slew [clock_slew $pin]
    set record [list $name $slew]
    if {$kind ne "buffer"} {
      lappend record [clock_arrival $pin $clock]
    }
    if {$kind in {register spare_register sram gate}} {
      dict lappend branch_sinks($clock) [expr {$gate eq "" ? "-" : $gate}] [list [lindex $record 2] {*}$place]
    }
    dict lappend parts tree $record
    if {$branch eq "forward"} {
      dict lappend parts forward_tree $record
    }
    switch $kind {
      register {
        dict lappend parts registers $record
        dict lappend parts [expr {$branch eq "forward" ? "forward_registers" : "main_registers"}] $record
      }
      spare_register {
        dict lappend parts spare_registers $record
      }
      sram {
        dict lappend parts srams $record
      }
      gate {
        dict lappend parts clock_gates $record
      }
    }
  }
  if {$clock eq "clk" && ![llength [dict get $parts forward_registers]]} {
    error "no register of clk lies below $forward_gate_name"
  }
  incr clocked_srams [llength [dict get $parts srams]]

  # Sum up each part
  set mean [lindex [summary [lmap record [dict get $parts registers] { lindex $record 2 }]] 1]
  if {![llength [dict get $parts forward_registers]]} {
    dict unset parts main_registers
  }
  dict for {part records} $parts {
    if {![llength $records]} continue
    set row [dict create corner $corner clock $clock part $part pins [llength $records]]
    set arrivals [lmap record $records { expr {[llength $record] > 2 ? [lindex $record 2] : [continue]} }]
    if {[llength $arrivals] && ![string match *tree $part]} {
      lassign [summary $arrivals] part_earliest part_mean part_latest
      dict set row earliest_ps [format %.1f $part_earliest]
      dict set row mean_ps [format %.1f $part_mean]
      dict set row latest_ps [format %.1f $part_latest]
      dict set row skew_ps [format %.1f [expr {$part_latest - $part_earliest}]]
    }

    # Find the register on a port path furthest from the mean
    if {[string match *registers $part]} {
      set port_count 0
      set port_offset 0.0
      set port_pin ""
      foreach record $records {
        lassign $record name slew arrival
        if {![dict exists $port_registers [get_full_name [get_cells -of_objects [get_pins $name]]]]} continue
        incr port_count
        set offset [expr {abs($arrival - $mean)}]
        if {$port_pin eq "" || $offset > $port_offset} {
          set port_offset $offset
          set port_pin $name
        }
      }
      dict set row port_registers $port_count
      if {$port_count} {
        dict set row port_offset_ps [format %.1f $port_offset]
        dict set row port_pin $port_pin
      }
    }

    # Find the largest slews
    set by_slew [lsort -real -decreasing -index 1 $records]
    dict set row slew_ps [format %.1f [lindex $by_slew 0 1]]
    dict set row slew_pin [lindex $by_slew 0 0]
    set over_limit [lmap record $by_slew { expr {[lindex $record 1] > $slew_limit ? $record : [break]} }]
    dict set row over_slew_limit [llength $over_limit]
    if {$part eq "tree"} {
      set slow_pins($clock) $over_limit
    }
    lappend rows $row
  }

  # Judge the tree against the targets
  foreach row $rows {
    if {[dict get $row clock] ne $clock} continue
    set part [dict get $row part]
    if {$part eq "registers"} {
      if {[dict get $row port_registers] == 0} {
        error "no register of $clock lies on a port path"
      }
      set offset [dict get $row port_offset_ps]
      if {$offset > $port_window} {
        lappend failures "$clock at $corner: register [dict get $row port_pin] on a port path is $offset ps from the mean arrival, over $port_window ps"
      }
    }
    if {$part eq "tree" && $judge_slew} {
      set slew [dict get $row slew_ps]
      if {$slew > $slew_limit} {
        lappend failures "$clock at $corner: clock-pin slew $slew ps at [dict get $row slew_pin], over $slew_limit ps"
      }
    }
  }
}

# Write the table of gated branches
# Each gate's own registers, SRAMs and nested gates count, not the registers below those gates. The
# spread is the width plus the height of the box around their clock pins.
set branch_file [file join $report_dir clock_branches_$corner.csv]
set stream [open $branch_file w]
puts $stream "corner,clock,gate,sinks,earliest_ps,mean_ps,latest_ps,span_x_um,span_y_um,spread_um"
foreach clock $clocks {
  dict for {gate records} $branch_sinks($clock) {
    if {$gate eq "-"} continue
    lassign [summary [lmap record $records { lindex $record 0 }]] earliest mean latest
    set xs [lmap record $records { lindex $record 1 }]
    set ys [lmap record $records { lindex $record 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[regexp {[,"]} $gate]} {
      error "clock gate $gate holds a comma or quote"
    }
    puts $stream [join [list $corner $clock $gate [llength $records] [format %.1f $earliest] [format %.1f $mean] \
      [format %.1f $latest] [format %.1f $span_x] [format %.1f $span_y] [format %.1f [expr {$span_x + $span_y}]]] ,]
  }
}
close $stream

# Check every SRAM is clocked
set srams [llength [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
if {$clocked_srams != $srams} {
  error "the trees reach $clocked_srams of the $srams SRAMs"
}

# Write the table
set columns {corner clock part pins earliest_ps mean_ps latest_ps skew_ps port_registers port_offset_ps port_pin slew_ps slew_pin
  over_slew_limit}
set csv_file [file join $report_dir clock_$corner.csv]
set csv [open $csv_file w]
puts $csv [join $columns ,]
foreach row $rows {
  set values [lmap column $columns { expr {[dict exists $row $column] ? [dict get $row $column] : ""} }]
  if {[regexp {[,"]} $values]} {
    error "a name in the row of [dict get $row clock] [dict get $row part] holds a comma or quote"
  }
  puts $csv [join $values ,]
}
close $csv

# Write the text report
set text_file [file join $report_dir clock_$corner.txt]
set text [open $text_file w]
puts $text "Clock trees at $corner"
puts $text "layout $layout, parasitics $spef, constraints $constraints"
puts $text ""
puts $text [format "%-5s %-18s %6s %8s %8s %8s %7s %6s %7s %7s" clock part pins "min ps" "mean ps" "max ps" "skew" ports "offset" "slew"]
foreach row $rows {
  set values [lmap column {clock part pins earliest_ps mean_ps latest_ps skew_ps port_registers port_offset_ps slew_ps} {
    expr {[dict exists $row $column] ? [dict get $row $column] : "-"}
  }]
  puts $text [format "%-5s %-18s %6s %8s %8s %8s %7s %6s %7s %7s" {*}$values]
}
puts $text ""
foreach row $rows {
  if {[dict exists $row port_pin]} {
    puts $text "[dict get $row clock] [dict get $row part]: furthest port register [dict get $row port_pin]"
  }
  puts $text "[dict get $row clock] [dict get $row part]: largest slew at [dict get $row slew_pin]"
}
foreach clock $clocks {
  set count [llength $slow_pins($clock)]
  if {!$count} continue
  puts $text ""
  puts $text "$clock: $count tree pins over $slew_limit ps of slew, the first [expr {min($count, 20)}] of them:"
  foreach record [lrange $slow_pins($clock) 0 19] {
    puts $text [format "  %-60s %6.1f ps" [lindex $record 0] [lindex $record 1]]
  }
}
puts $text ""
puts $text "Targets: port registers within $port_window ps of the mean at every corner, clock-pin slew at most $slew_limit ps at [join $slew_corners {, }]"
if {[llength $failures]} {
  foreach failure $failures {
    puts $text "FAIL $failure"
  }
} else {
  puts $text "PASS at $corner"
}
close $text
puts "wrote $csv_file, $branch_file and $text_file"

# Stop on a missed target
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "the clock trees miss [llength $failures] targets at $corner"
}
puts "clock trees at $corner meet their targets"
