# Port timing of the block or its view

# Read the request
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set kind [setting VIEW_CHECK_KIND]
set corner [setting VIEW_CHECK_CORNER]
set netlist [setting VIEW_CHECK_NETLIST]
set constraints [setting VIEW_CHECK_SDC]
set groups [setting VIEW_CHECK_GROUPS]
set output [setting VIEW_CHECK_OUTPUT]
set work_dir [file dirname $output]
file mkdir $work_dir
if {$kind ni {flat view}} {
  error "VIEW_CHECK_KIND must be flat or view, not '$kind'"
}
puts "$kind timing at $corner"

# Read the corner's cells and the routed block
if {$kind eq "flat"} {
  set platform [file join [setting FLOW_HOME] platforms asap7]
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_verilog $netlist
  link_design sculptor_bse
  read_spef [setting VIEW_CHECK_SPEF]
}

# Wrap the view in a harness with the block's ports
# The harness has the routed netlist's port declarations and one instance of the view, with no wires between.
if {$kind eq "view"} {
  read_liberty [setting VIEW_CHECK_LIBERTY]
  set stream [open $netlist]
  set declarations {}
  set names {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $names]} {
      break
    }
  }
  close $stream
  if {![llength $names]} {
    error "no port declarations found in $netlist"
  }
  set harness [file rootname $output]_harness.v
  set stream [open $harness w]
  puts $stream "module view_harness ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  sculptor_bse block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $harness
  link_design view_harness
  puts "harness of [llength $names] ports in $harness"
}

# Read the functional constraints with plain port delays
# The copy leaves out the port drivers and the port budgets. Each port then switches in zero time at its own
# clock edge, with no uncertainty, so that each slack turns into the figure that the view gives: the setup and
# hold of an input at the clock pin, and the clock-to-output delay of an output.
set stream [open $constraints]
set lines [split [read $stream] \n]
close $stream
set dropped {set_driving_cell set_input_delay set_output_delay}
set kept [lmap line $lines {
  expr {[regexp {^\s*(\S+)} $line -> command] && $command in $dropped ? [continue] : $line}
}]
puts "left out [expr {[llength $lines] - [llength $kept]}] driver and port delay lines of $constraints"
set measured [file rootname $output].sdc
set stream [open $measured w]
puts $stream [join $kept \n]
close $stream
set ::clock_tree_built 1
read_sdc $measured
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach group $groups {
  lassign $group name clock direction patterns
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $patterns]
  } else {
    set_output_delay 0 -clock $clock [get_ports $patterns]
  }
}

# Find the worst path of a port
proc worst_path {direction port clock delay} {
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -group_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [[$end vertex] pin]] [get_full_name [[[$end path] start_path] pin]]]
    }
  }
  return $worst
}

# Write each port's figures
set stream [open $output w]
puts $stream "kind,corner,group,port,clock,check,figure_ps,slack_ps,start,end"
foreach group $groups {
  lassign $group name clock direction patterns
  set period [expr {[[lindex [get_clocks $clock] 0] period] * 1e12}]
  foreach port [get_ports $patterns] {
    set port_name [get_full_name $port]
    foreach delay {max min} {
      if {$direction eq "in"} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
      } else {
        set check [expr {$delay eq "max" ? "output_max" : "output_min"}]
      }
      set worst [worst_path $direction $port $clock $delay]
      if {![llength $worst]} {
        puts "no $delay path at $port_name"
        puts $stream [format "%s,%s,%s,%s,%s,%s,,,," $kind $corner $name $port_name $clock $check]
        continue
      }
      lassign $worst slack end start
      set figure [expr {$delay eq "max" ? $period - $slack : ($direction eq "in" ? -$slack : $slack)}]
      puts $stream [format "%s,%s,%s,%s,%s,%s,%.2f,%.2f,%s,%s" $kind $corner $name $port_name $clock $check \
        $figure $slack $start $end]
    }
  }
  puts "group $name timed"
}
close $stream
puts "wrote $output"
