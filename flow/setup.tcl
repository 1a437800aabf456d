# Layout setup

# Locate inputs and outputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform [file join $::env(FLOW_HOME) platforms asap7]
set layout_dir [setting LAYOUT_DIR build/layout]
set netlist [setting LAYOUT_NETLIST build/synth/sculptor_bse.v]
set constraints [setting LAYOUT_SDC constraints/func.sdc]
set input_database [setting LAYOUT_INPUT ""]
file mkdir $layout_dir
source [file join [file dirname [info script]] levels.tcl]

# Read the layout tool's own options
# LAYOUT_TOOL_OPTIONS may name a Tcl file that sets layout_tool_options, a dict from a step of these
# scripts to options that the tool running the layout adds to that step's command. Without it each
# step runs its command as written here.
set layout_tool_options {}
set tool_options_file [setting LAYOUT_TOOL_OPTIONS ""]
if {$tool_options_file ne ""} {
  source $tool_options_file
  puts "tool options from $tool_options_file: $layout_tool_options"
}
proc tool_options {step} {
  if {[dict exists $::layout_tool_options $step]} {
    return [dict get $::layout_tool_options $step]
  }
  return {}
}

# Read the slow corner
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Read the netlist or the last stage
if {$input_database ne ""} {
  read_db $input_database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x32.lef
  read_verilog $netlist
  link_design sculptor_bse
}
read_sdc $constraints

# Steer sizing and buffering as the level and the tool running the layout ask
set optimisation_options [tool_options opt_config]
if {$optimisation_options ne ""} {
  set_opt_config {*}$optimisation_options
}

# Set wire parasitics
# The platform's clock wire is an average over layers, with 2.7 times M5's resistance.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Keep signals between M2 and M7
proc keep_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {$input_database ne ""} {
  keep_routing_layers
}

# Bar cells the repairs must not choose
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Name the scan twin of a flop
proc scan_twin {master_name} {
  if {[regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin]} {
    return $twin
  }
  return ""
}

# Save a stage
proc save_stage {name} {
  write_db [file join $::layout_dir $name.odb]
  write_def [file join $::layout_dir $name.def]
  puts "saved stage $name"
}
