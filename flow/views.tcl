# Hand-off views

# Read the settings
# The layout setup reads the slow corner alone, so each view session reads its own corner here.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform [file join $::env(FLOW_HOME) platforms asap7]
set layout [setting VIEWS_LAYOUT ""]
set corner [setting VIEWS_CORNER TT]
set mode [setting VIEWS_MODE func]
set views_dir [setting VIEWS_DIR build/views]
set spef_in [setting VIEWS_SPEF_IN ""]
set spef_out [setting VIEWS_SPEF_OUT ""]
set liberty_out [setting VIEWS_LIBERTY_OUT ""]
set lef_out [setting VIEWS_LEF_OUT ""]
set sdc_out [setting VIEWS_SDC_OUT ""]
set constraints constraints/$mode.sdc

# Check the request
if {$layout eq "" || ![file isfile $layout]} {
  error "no layout '$layout'"
}
if {$corner ni {SS TT FF}} {
  error "VIEWS_CORNER must be SS, TT or FF, not '$corner'"
}
if {![file isfile $constraints]} {
  error "no constraints $constraints for mode $mode"
}
if {$liberty_out ne "" && $sdc_out ne ""} {
  error "the timing model and the mode's constraints need sessions of their own"
}
if {$spef_in ne "" && $spef_out ne ""} {
  error "give either parasitics to read or a file for the extracted ones"
}
set timed [expr {$liberty_out ne "" || $sdc_out ne "" || $spef_out ne ""}]
file mkdir $views_dir

# Read the corner's libraries
# One corner a session, because with several loaded the timing model takes clock-to-output
# delays of the wrong corner.
if {$timed} {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
}

# Read the layout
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
set block [ord::get_db_block]
set top [$block getName]
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set signal_ports [lsort [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
puts "$top: [llength $ports] ports, [llength $signal_ports] of them signals"

# Check a written view
proc check_written {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file was not written or is empty"
  }
  puts "wrote $file, [file size $file] bytes"
}

# Compare the pins a view names with the ports
proc check_pins {file pattern expected} {
  set stream [open $file]
  set found [regexp -all -inline -line -- $pattern [read $stream]]
  close $stream
  set names [lsort -unique [lmap {match name} $found { set name }]]
  set missing [lmap name $expected { expr {$name in $names ? [continue] : $name} }]
  set extra [lmap name $names { expr {$name in $expected ? [continue] : $name} }]
  if {[llength $missing] || [llength $extra]} {
    error "$file lacks [llength $missing] ports ([lrange $missing 0 4]) and names [llength $extra] others ([lrange $extra 0 4])"
  }
  puts "$file names all [llength $expected] ports"
}

# Check every port of an abstract has a shape
proc check_pin_shapes {file expected} {
  set stream [open $file]
  set pin ""
  set shaped {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*(RECT|POLYGON)\s} $line]} {
      dict set shaped $pin 1
    }
  }
  close $stream
  set bare [lmap name $expected { expr {[dict exists $shaped $name] ? [continue] : $name} }]
  if {[llength $bare]} {
    error "$file gives [llength $bare] ports no shape ([lrange $bare 0 4])"
  }
  puts "$file gives all [llength $expected] ports a shape"
}

# Write the abstract
if {$lef_out ne ""} {
  write_abstract_lef $lef_out
  check_written $lef_out
  check_pins $lef_out {^\s*PIN\s+(\S+)} $ports
  check_pin_shapes $lef_out $ports
}

# Read or extract the parasitics
# Without sign-off's parasitics the platform's one set of rules serves every corner, as in the routing stage.
if {$spef_in ne ""} {
  read_spef $spef_in
} elseif {$timed} {
  file mkdir [file join $views_dir work]
  set spef [expr {$spef_out ne "" ? $spef_out : [file join $views_dir work ${top}_$corner.spef]}]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  check_written $spef
  read_spef $spef
}

# Drop the port drivers for the timing model
# write_timing_model would count the input drivers' delay into every arc, the clock's too, so the
# model reads from constraints without set_driving_cell.
if {$liberty_out ne ""} {
  set stream [open $constraints]
  set lines [split [read $stream] \n]
  close $stream
  set kept [lmap line $lines { expr {[string match set_driving_cell* [string trim $line]] ? [continue] : $line} }]
  puts "dropped [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines from $constraints"
  file mkdir [file join $views_dir work]
  set constraints [file join $views_dir work ${mode}_model_$corner.sdc]
  set stream [open $constraints w]
  puts $stream "# Generated from constraints/$mode.sdc by flow/views.tcl, without set_driving_cell"
  puts -nonewline $stream [join $kept \n]
  close $stream
}

# Time against the built tree
if {$timed} {
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
}

# Write the timing model
if {$liberty_out ne ""} {
  write_timing_model -library_name ${top}_$corner -cell_name $top $liberty_out
  check_written $liberty_out
  check_pins $liberty_out {^\s*pin\s*\("?([^")]+)"?\)} $signal_ports
}

# Write the mode's constraints
# They are written as the timer holds them, with each port delay's reference pin resolved.
if {$sdc_out ne ""} {
  write_sdc -digits 4 $sdc_out
  check_written $sdc_out
}
