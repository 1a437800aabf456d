# Standard-cell power by workload

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    error "the setting $name is missing"
  }
  return $default
}

set platform [file join $::env(FLOW_HOME) platforms asap7]
set netlist [setting POWER_NETLIST required]
set spef [setting POWER_SPEF required]
set constraints [setting POWER_SDC constraints/func.sdc]
set power_dir [setting POWER_DIR build/power]
set activities [setting POWER_ACTIVITIES required]
set scope [setting POWER_SCOPE sculptor_bse_tb/dut]
set least_annotated_pct [setting POWER_MIN_ANNOTATED 95]
set started [clock seconds]
set forward_module u_forward_pipe
set forward_gate u_forward_pipe.u_gate.u_cell
file mkdir $power_dir

# Report progress with the time taken so far
proc progress {text} {
  puts [format "\[%4d s\] %s" [expr {[clock seconds] - $::started}] $text]
}

# Read the typical corner
# Every threshold flavour that the layout uses is read, with the SRAM's one view.
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Read the routed netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_verilog $netlist
link_design sculptor_bse

# Time against the built tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Read the extracted parasitics
read_spef $spef

# Check that every driven net has parasitics
# Drivers of nets without loads (unused carry outputs, unread address bits) have no wire to extract.
with_output_to_variable parasitic_report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $parasitic_report -> unannotated_drivers]} {
  error "no parasitic annotation count in: $parasitic_report"
}
set unloaded 0
set missing {}
set listing 0
foreach line [split $parasitic_report \n] {
  if {[regexp {unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {partially unannotated} $line]} {
    set listing 0
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found in the netlist"
  }
  set loads 0
  set net [$pin net]
  if {$net eq "NULL"} {
    incr unloaded
    continue
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ([$other is_load] || ([$other is_top_level_port] && [$other is_driver] == 0))} {
      incr loads
    }
  }
  $iterator finish
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
progress "drivers without parasitics: $unannotated_drivers, of which $unloaded drive no load"
if {[llength $missing] > 0 || $unloaded != $unannotated_drivers} {
  error "drivers with loads but no extracted parasitics in $spef: [lrange $missing 0 9]"
}

# Name the unit of an instance
proc unit_of_name {name} {
  set dot [string first . $name]
  if {$dot < 0} {
    return ""
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

# List the pins of an instance that drive or load
proc instance_pins {instance side} {
  set pins {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {($side eq "driver" && [$pin is_driver]) || ($side eq "load" && [$pin is_load])} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# List the leaf pins on a net that drive or load
proc net_pins {net side} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_top_level_port]} {
      continue
    }
    if {($side eq "driver" && [$pin is_driver]) || ($side eq "load" && [$pin is_load])} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# Sort the instances by kind
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}
set role {}
set instances {}
set unmodelled {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  lappend instances $name
  if {[[sta::find_instance $name] liberty_cell] eq "NULL"} {
    lappend unmodelled $name
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict set role $name macro
  } elseif {[get_property $cell is_clock_gate]} {
    dict set role $name clock_gate
  } elseif {[dict exists $registers $name]} {
    dict set role $name register
  } else {
    dict set role $name logic
  }
}
progress "instances: [llength $instances]"
if {[llength $unmodelled] > 0} {
  error "[llength $unmodelled] instances have no Liberty cell, such as [lrange $unmodelled 0 4]"
}

# Follow each clock from its port
# Every cell on a clock net that is not a sink belongs to the branch of the nearest clock gate above it,
# or to the root of its clock. Each clock load is listed with the cell that drives it and its pin
# capacitance, so that the power of a tree can be shared out among its sinks.
set branch {}
set clock_loads [open [file join $power_dir clock_loads.tsv] w]
puts $clock_loads "instance\tpin\tdriver\tcapacitance_ff"
foreach clock_port {clk pclk} {
  set clock_net [get_nets $clock_port]
  if {[llength $clock_net] != 1} {
    error "no net on the clock port $clock_port"
  }
  set queue [list [list $clock_net root_$clock_port $clock_port]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net owner driver
    set queue [lrange $queue 1 end]
    foreach pin [net_pins $net load] {
      set instance [$pin instance]
      set name [get_full_name $instance]
      set library_pin [$pin liberty_port]
      set capacitance [expr {$library_pin eq "NULL" ? 0.0 : [get_property $library_pin capacitance]}]
      puts $clock_loads [format "%s\t%s\t%s\t%.4f" $name [$pin port_name] $driver $capacitance]
      if {[dict exists $branch $name]} {
        continue
      }
      dict set branch $name $owner
      set kind [dict get $role $name]
      if {$kind eq "register" || $kind eq "macro"} {
        continue
      }
      if {$kind eq "logic"} {
        dict set role $name clock_buffer
      }
      set next_owner [expr {$kind eq "clock_gate" ? $name : $owner}]
      foreach output [instance_pins $instance driver] {
        lappend queue [list [$output net] $next_owner $name]
      }
    }
  }
}
close $clock_loads

# Check the forward pipe's clock branch
set forward {}
set forward_part {}
set forward_sinks 0
dict for {name owner} $branch {
  if {$owner ne $forward_gate} {
    continue
  }
  set kind [dict get $role $name]
  if {$kind eq "register"} {
    incr forward_sinks
    if {![string match $forward_module.* $name]} {
      error "the forward pipe's clock reaches $name, outside $forward_module"
    }
  } else {
    dict set forward $name 1
    dict set forward_part $name clock
  }
}
progress "forward pipe clock branch: [dict size $forward] cells, $forward_sinks registers"
if {![dict exists $role $forward_gate]} {
  error "no forward pipe clock gate $forward_gate"
}

# Take the forward pipe's own instances
foreach name $instances {
  if {[string match $forward_module.* $name]} {
    dict set forward $name 1
    dict set forward_part $name [expr {[dict get $role $name] eq "register" ? "registers" : "clock"}]
  }
}

# Follow the forward bus through buffers and inverters
# Port buffers, repeaters between the stages and polarity inverters carry only the bus, so they count with
# the forward pipe.
set queue {}
set forward_inputs [get_nets {fwd_in[*]}]
if {[llength $forward_inputs] != 256} {
  error "found [llength $forward_inputs] nets on fwd_in, not 256"
}
foreach net $forward_inputs {
  lappend queue $net
}
foreach name [dict keys $forward] {
  if {[dict get $role $name] eq "register"} {
    foreach output [instance_pins [sta::find_instance $name] driver] {
      lappend queue [$output net]
    }
  }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [net_pins $net load] {
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[dict exists $forward $name]} {
      continue
    }
    set library_cell [$instance liberty_cell]
    if {![$library_cell is_buffer] && ![$library_cell is_inverter]} {
      continue
    }
    dict set forward $name 1
    dict set forward_part $name bus
    foreach output [instance_pins $instance driver] {
      lappend queue [$output net]
    }
  }
}
set forward_count [dict size $forward]
progress "forward pipe: $forward_count cells"

# Give each instance a unit
# Named instances carry their unit. A clock cell takes the unit of its clock gate. Other logic takes the
# unit of the first named instance that it feeds, found by walking back from every named instance, and
# that instance is kept as the sink of the logic.
set unit {}
set sink {}
set queue {}
foreach name $instances {
  set named [unit_of_name $name]
  if {$named ne ""} {
    dict set unit $name $named
    dict set sink $name $name
    lappend queue $name
  }
}
dict for {name owner} $branch {
  if {[dict get $role $name] in {clock_buffer}} {
    set gate_unit [unit_of_name $owner]
    dict set unit $name [expr {$gate_unit eq "" ? $owner : $gate_unit}]
    dict set sink $name $owner
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach name $queue {
    set sink_unit [dict get $unit $name]
    set sink_name [dict get $sink $name]
    foreach pin [instance_pins [sta::find_instance $name] load] {
      foreach driver [net_pins [$pin net] driver] {
        set driver_name [get_full_name [$driver instance]]
        if {![dict exists $unit $driver_name]} {
          dict set unit $driver_name $sink_unit
          dict set sink $driver_name $sink_name
          lappend next $driver_name
        }
      }
    }
  }
  set queue $next
}
foreach name $instances {
  if {![dict exists $unit $name]} {
    dict set unit $name ports
    dict set sink $name ""
  }
}
progress "units given"

# Measure one workload
proc measure {workload saif} {
  global scope instances role branch forward forward_part unit sink power_dir least_annotated_pct

  # Read the activity of the window
  progress "workload $workload: reading $saif"
  read_saif -scope $scope $saif
  with_output_to_variable annotation_report { report_activity_annotation }
  set annotated 0
  set unannotated 0
  foreach line [split $annotation_report \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
      if {$origin eq "unannotated"} {
        set unannotated $count
      } elseif {$origin eq "saif"} {
        set annotated $count
      }
    }
  }
  set pins [expr {$annotated + $unannotated}]
  if {$pins == 0} {
    error "no activity annotation report for $workload: $annotation_report"
  }
  set annotated_pct [expr {100.0 * $annotated / $pins}]
  puts [format "workload %s: %d of %d pins annotated (%.2f%%)" $workload $annotated $pins $annotated_pct]

  # Sum the power of each part
  set scene [sta::cmd_scene]
  set sums {}
  foreach part {core forward macro} {
    foreach kind {internal switching leakage total} {
      dict set sums $part $kind 0.0
    }
  }
  foreach part {registers clock bus} {
    dict set sums forward_$part 0.0
  }
  set table [open [file join $power_dir $workload.instances.tsv] w]
  puts $table "instance\tcell\trole\tunit\tbranch\tsink\tforward\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
  foreach name $instances {
    set instance [sta::find_instance $name]
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    set kind [dict get $role $name]
    set owner [expr {[dict exists $branch $name] ? [dict get $branch $name] : ""}]
    set part [expr {$kind eq "macro" ? "macro" : [dict exists $forward $name] ? "forward" : "core"}]
    foreach key {internal switching leakage total} value [list $internal $switching $leakage $total] {
      dict set sums $part $key [expr {[dict get $sums $part $key] + $value}]
    }
    if {$part eq "forward"} {
      set key forward_[dict get $forward_part $name]
      dict set sums $key [expr {[dict get $sums $key] + $total}]
    }
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%s\t%d\t%.6e\t%.6e\t%.6e\t%.6e" $name \
      [[$instance liberty_cell] name] $kind [dict get $unit $name] $owner [dict get $sink $name] \
      [expr {$part eq "forward"}] \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  }
  close $table

  # Write the summary
  set summary [open [file join $power_dir $workload.summary.tsv] w]
  puts $summary "annotated_pins\t$annotated"
  puts $summary "pins\t$pins"
  puts $summary [format "annotated_pct\t%.3f" $annotated_pct]
  foreach part {core forward macro} {
    foreach kind {internal switching leakage total} {
      puts $summary [format "%s_%s_mw\t%.6f" $part $kind [expr {[dict get $sums $part $kind] * 1e3}]]
    }
  }
  foreach part {registers clock bus} {
    puts $summary [format "forward_%s_mw\t%.6f" $part [expr {[dict get $sums forward_$part] * 1e3}]]
  }
  close $summary
  puts [format "workload %s: standard cells %.3f mW without the forward pipe, forward pipe %.3f mW, SRAMs %.3f mW (left out)" \
    $workload [expr {[dict get $sums core total] * 1e3}] [expr {[dict get $sums forward total] * 1e3}] \
    [expr {[dict get $sums macro total] * 1e3}]]
  report_power

  # Refuse a poorly annotated workload
  if {$annotated_pct < $least_annotated_pct} {
    puts [format "workload %s: only %.2f%% of pins annotated, below %s%%" $workload $annotated_pct $least_annotated_pct]
    return 0
  }
  return 1
}

# Measure every workload
set failed 0
foreach entry $activities {
  lassign [split $entry =] workload saif
  if {![measure $workload $saif]} {
    incr failed
  }
}
if {$failed > 0} {
  puts "POWER FIGURES FAILED: $failed workloads poorly annotated"
  exit 1
}
puts "POWER FIGURES DONE"
