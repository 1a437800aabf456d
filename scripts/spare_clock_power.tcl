# Clock power of the spare branch, shut and open
#
# In functional mode the root spare gate's enable is scan_en, held at 0, so the spare branch draws no clock;
# the power figures of the workloads measure that case from the simulated activity. A later metal ECO that
# clocks a new register from one cluster gives the root gate and that cluster's gate the register's own
# enable. While that enable is 1, the root gate, the tree behind it, every cluster gate's clock pin, the
# used cluster's gate and its flops see the clock. This script times the final netlist at TT with the
# functional constraints, holds the root gate and one cluster's gate open by case analysis, and reports the
# power of those cells under the timer's clock activity: the branch's cost in a cycle in which the new
# register's enable is 1. The timer gives the clock nets their activity whatever the gates' enables, so it
# cannot stand for the shut case.
# Settings come from the environment: SPARE_NETLIST, SPARE_SPEF, SPARE_SDC, SPARE_CLUSTER and FLOW_HOME.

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
set netlist [setting SPARE_NETLIST required]
set spef [setting SPARE_SPEF required]
set constraints [setting SPARE_SDC constraints/func.sdc]
set cluster [setting SPARE_CLUSTER spare_register_file]

# Read the typical corner and the routed netlist
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_verilog $netlist
link_design sculptor_bse
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $spef

# Find the spare branch: the root gate, the cells on its clock net and below, down to the cluster gates
# The balance below the gates may put delay cells right after the root gate.
set root [get_cells spare_root_ICGx1_0]
if {[llength $root] != 1} {
  error "no root spare gate spare_root_ICGx1_0 in $netlist"
}
set branch [list $root]
set nets [list [get_nets -of_objects [get_pins spare_root_ICGx1_0/GCLK]]]
set cluster_gates {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    lappend branch $cell
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      lappend cluster_gates $cell
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
set used_gate [get_cells ${cluster}_ICGx1_0]
if {[llength $used_gate] != 1} {
  error "no spare gate ${cluster}_ICGx1_0"
}
set used_flops [get_cells ${cluster}_SDFHx1_*]
set cells [concat $branch $used_flops]
puts [format "spare branch: root gate, %d tree cells, %d cluster gates; cluster %s with %d flops" \
  [expr {[llength $branch] - [llength $cluster_gates] - 1}] [llength $cluster_gates] $cluster [llength $used_flops]]
if {[llength $cluster_gates] == 0} {
  error "the root spare gate clocks no cluster gate"
}

# Sum the dynamic power of a set of cells, in mW
proc total_power {cells} {
  set total 0.0
  foreach cell $cells {
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage all
    set total [expr {$total + $internal + $switching}]
  }
  return [expr {$total * 1e3}]
}

set_case_analysis 1 [get_pins spare_root_ICGx1_0/ENA]
set_case_analysis 1 [get_pins ${cluster}_ICGx1_0/ENA]
set open [total_power $cells]
puts [format "spare branch dynamic power at TT in a cycle with the root gate and %s open: %.4f mW" $cluster $open]
