# Clock taps and trunk

# Find the clock pin of a register or gate
proc sink_clock_pin {inst} {
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return NULL
}

# Tell an SRAM's own clock gate
proc is_sram_gate {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach pin [[$output getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getType] eq "BLOCK"} {
      return 1
    }
  }
  return 0
}

# Name the unit of an instance
# Taps follow the units of the hierarchy. The Zadoff-Chu generator sits by the register file, far from
# the rest of the derotation, so it gets a tap of its own. Cells at the top level return nothing.
proc clock_unit {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return ""
  }
  if {[lindex $parts 0] eq "u_derotation" && [lindex $parts 1] eq "u_zc_phase"} {
    return u_derotation.u_zc_phase
  }
  return [lindex $parts 0]
}

# List the register clock pins and nested gates below a gate
proc gate_subtree {gate} {
  set registers {}
  set gates {}
  set work [list $gate]
  while {[llength $work]} {
    set work [lassign $work current]
    set net [[$current findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        lappend work $inst
      } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
        lappend registers $pin
      }
    }
  }
  list $registers $gates
}

# Sort the sinks of clk into units
# Each unit keeps its clock gates, nested ones too, and the registers that no gate clocks. The SRAM
# gates stay on clk, because the clock tree stage hangs them on the tree once it is built. The spare
# cluster gates stay in their clusters below the spare root gate.
set clock_port_net [[$block findBTerm clk] getNet]
set unit_gates {}
set gate_pins {}
set unit_registers {}
set loose_registers {}
set nested_gates {}
foreach pin [$clock_port_net getITerms] {
  if {![$pin isInputSignal]} continue
  set inst [$pin getInst]
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[is_sram_gate $inst]} continue
    set unit [clock_unit $name]
    if {$unit eq ""} {
      set unit $name
    }
    lassign [gate_subtree $inst] registers nested
    dict lappend unit_gates $unit $inst
    foreach gate $nested {
      if {![string match spare_* [$gate getName]]} {
        lappend nested_gates $gate
      }
    }
    dict set gate_pins [$inst getName] $registers
  } else {
    set unit [clock_unit $name]
    if {$unit eq ""} {
      lappend loose_registers $inst
    } else {
      dict lappend unit_registers $unit $inst
    }
  }
}

# Find the centre of a set of register clock pins
proc pin_centre {pins} {
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] [llength $xs]
}

# Find the centre of each unit's registers
# Gated registers count where they stand after global placement, so the tap lands among the cells that
# its branches reach. Spare flops leave the spare root at the middle of its clusters.
proc unit_centres {} {
  set centres {}
  dict for {unit gates} $::unit_gates {
    set pins {}
    foreach gate $gates {
      lappend pins {*}[dict get $::gate_pins [$gate getName]]
    }
    if {[dict exists $::unit_registers $unit]} {
      foreach inst [dict get $::unit_registers $unit] {
        lappend pins [sink_clock_pin $inst]
      }
    }
    if {[llength $pins]} {
      dict set centres $unit [pin_centre $pins]
    }
  }
  return $centres
}
set unit_centres [unit_centres]

# Hang far gates on the tap of their registers' region
# A gate whose registers stand far from the rest of its unit, such as a lane's RE copies by the
# derotation, joins the nearest tap of another unit, so that its branch does not cross the core.
set far_reach [expr {60 * $micron}]
set far_gates {}
dict for {unit gates} $unit_gates {
  lassign [dict get $unit_centres $unit] unit_x unit_y
  foreach gate $gates {
    set pins [dict get $gate_pins [$gate getName]]
    if {![llength $pins]} continue
    lassign [pin_centre $pins] x y
    if {abs($x - $unit_x) + abs($y - $unit_y) <= $far_reach} continue
    set nearest ""
    dict for {other centre} $unit_centres {
      if {$other eq $unit || $other eq "u_forward_pipe"} continue
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $other $distance]
      }
    }
    lappend far_gates [list $gate $unit [lindex $nearest 0]]
  }
}
foreach item $far_gates {
  lassign $item gate unit other
  dict set unit_gates $unit [lsearch -all -inline -not -exact [dict get $unit_gates $unit] $gate]
  dict lappend unit_gates $other $gate
  puts "[$gate getName] joins the tap of $other"
}
set unit_centres [unit_centres]

# Give registers outside the gated units the nearest unit
dict for {unit registers} $unit_registers {
  if {![dict exists $unit_centres $unit]} {
    lappend loose_registers {*}$registers
    dict unset unit_registers $unit
  }
}
foreach inst $loose_registers {
  lassign [[sink_clock_pin $inst] getAvgXY] found x y
  set nearest ""
  dict for {unit centre} $unit_centres {
    lassign $centre unit_x unit_y
    set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $unit $distance]
    }
  }
  dict lappend unit_registers [lindex $nearest 0] $inst
}

# Hang far ungated registers on the nearest tap
# Step counts and pulses that the placer keeps by the unit they feed would otherwise pull a branch of
# the free-running clock across the core.
set far_registers {}
dict for {unit registers} $unit_registers {
  lassign [dict get $unit_centres $unit] unit_x unit_y
  foreach inst $registers {
    lassign [[sink_clock_pin $inst] getAvgXY] found x y
    if {abs($x - $unit_x) + abs($y - $unit_y) <= $far_reach} continue
    set nearest ""
    dict for {other centre} $unit_centres {
      if {$other eq "u_forward_pipe"} continue
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $other $distance]
      }
    }
    if {[lindex $nearest 0] ne $unit} {
      lappend far_registers [list $inst $unit [lindex $nearest 0]]
    }
  }
}
foreach item $far_registers {
  lassign $item inst unit other
  dict set unit_registers $unit [lsearch -all -inline -not -exact [dict get $unit_registers $unit] $inst]
  dict lappend unit_registers $other $inst
}
puts "[llength $far_registers] ungated registers join the tap nearest to them"
set unit_centres [unit_centres]

# Snap a point into the core
set core [$block getCoreArea]
proc inside_core {x y} {
  set margin [expr {2 * $::micron}]
  list [expr {max([$::core xMin] + $margin, min([$::core xMax] - $margin, $x))}] \
    [expr {max([$::core yMin] + $margin, min([$::core yMax] - $margin, $y))}]
}

# Make a clock buffer at a place
proc clock_buffer {name master input x y} {
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  lassign [inside_core $x $y] x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus FIRM
  lappend ::trunk_cells $buffer
  return $net
}

# Run a buffered leg between two points
# A leg runs across, then up or down, with a repeater wherever it has run the reach. It returns the net
# that arrives at the far end.
set trunk_reach 55
proc clock_leg {name master input from_x from_y to_x to_y} {
  set reach [expr {$::trunk_reach * $::micron}]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set repeaters [expr {int(ceil(double($length) / $reach)) - 1}]
  set net $input
  for {set index 1} {$index <= $repeaters} {incr index} {
    set along [expr {$length * $index / double($repeaters + 1)}]
    set across [expr {abs($to_x - $from_x)}]
    if {$along <= $across} {
      set x [expr {$from_x + ($to_x >= $from_x ? 1 : -1) * $along}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $across)}]
    }
    set net [clock_buffer "${name}_repeater_$index" $master $net $x $y]
  }
  return $net
}

# Place the trunk
# The root buffer stands at the clk pin. A drop runs to the middle of the taps, and a spine runs west
# and east from there with a node at every reach. Each tap hangs from its nearest node, so taps near one
# another share the spine up to their node.
set trunk_cells {}
set trunk_master BUFx12f_ASAP7_75t_L
set tap_master BUFx6f_ASAP7_75t_L
set port_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set pin_y [$port_box yMin]
set tap_ys [lsort -integer [lmap {unit centre} $unit_centres { lindex $centre 1 }]]
set spine_y [lindex $tap_ys [expr {[llength $tap_ys] / 2}]]
set port_pins [lmap pin [$clock_port_net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
foreach pin $port_pins {
  if {![is_sram_gate [$pin getInst]]} {
    $pin disconnect
  }
}
set root_net [clock_buffer clock_trunk_root $trunk_master $clock_port_net $pin_x [expr {$pin_y - 2 * $micron}]]
set drop_net [clock_leg clock_trunk_drop $trunk_master $root_net $pin_x $pin_y $pin_x $spine_y]
set centre_net [clock_buffer clock_trunk_centre $trunk_master $drop_net $pin_x $spine_y]
set nodes [list [list $pin_x $centre_net]]
set step [expr {$trunk_reach * $micron}]
foreach {side sign} {west -1 east 1} {
  set net $centre_net
  set x $pin_x
  set index 1
  while {($sign < 0 && $x - $step > [$core xMin]) || ($sign > 0 && $x + $step < [$core xMax])} {
    set x [expr {$x + $sign * $step}]
    set net [clock_buffer "clock_trunk_${side}_$index" $trunk_master $net $x $spine_y]
    lappend nodes [list $x $net]
    incr index
  }
}
puts [format "clock trunk: root at (%.1f, %.1f) um, spine at y %.1f um with %d nodes" \
  [expr {double($pin_x) / $micron}] [expr {double($pin_y) / $micron}] [expr {double($spine_y) / $micron}] \
  [llength $nodes]]

# Hang each unit on its tap
# The tap's buffer feeds the unit's gates. The registers that no gate clocks hang on a buffer of their
# own at the tap, which the tree builder expands like a gated branch. The forward pipe's gate takes its
# leg straight from the centre node, because its branch spans the core and needs the earliest start.
set tap_report [open [file join $layout_dir clock_taps.txt] w]
dict for {unit centre} $unit_centres {
  lassign $centre tap_x tap_y sinks
  lassign [inside_core $tap_x $tap_y] tap_x tap_y
  set label [string map {\\ "" \[ _ \] "" . _} $unit]
  set nearest ""
  foreach node $nodes {
    lassign $node node_x node_net
    set distance [expr {abs($node_x - $tap_x) + abs($spine_y - $tap_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $node_x $distance $node_net]
    }
  }
  lassign $nearest node_x distance node_net
  set gates [dict get $unit_gates $unit]
  set registers {}
  if {[dict exists $unit_registers $unit]} {
    set registers [dict get $unit_registers $unit]
  }
  if {![llength $gates] && ![llength $registers]} continue
  if {$unit eq "u_forward_pipe"} {
    set leg [clock_leg "clock_leg_$label" $tap_master $centre_net $pin_x $spine_y $tap_x $tap_y]
    set tap_net $leg
    set tap_driver "centre node"
  } else {
    set leg [clock_leg "clock_leg_$label" $tap_master $node_net $node_x $spine_y $tap_x $tap_y]
    set tap_net [clock_buffer "clock_tap_$label" $tap_master $leg $tap_x $tap_y]
    set tap_driver [format "node at x %.1f um" [expr {double($node_x) / $micron}]]
  }
  foreach gate $gates {
    [$gate findITerm CLK] connect $tap_net
  }
  if {[llength $registers]} {
    set register_net [clock_buffer "clock_tap_${label}_registers" $tap_master $tap_net $tap_x \
      [expr {$tap_y - $micron}]]
    foreach inst $registers {
      [sink_clock_pin $inst] connect $register_net
    }
  }
  set line [format "%s: tap at (%.1f, %.1f) um, %d gates, %d ungated registers, %d registers in all, fed from the %s" \
    $unit [expr {double($tap_x) / $micron}] [expr {double($tap_y) / $micron}] [llength $gates] \
    [llength $registers] $sinks $tap_driver]
  puts $line
  puts $tap_report $line
}

# Place each gate among its own registers
# The gate's branch then stays short, and the tap's own net, which runs in every cycle, reaches it.
# A nested gate stands among its registers too, fed by its parent's branch.
set placed_gates [concat {*}[dict values $unit_gates] $nested_gates]
foreach gate $placed_gates {
  lassign [gate_subtree $gate] registers
  if {![llength $registers]} continue
  lassign [pin_centre $registers] x y
  lassign [inside_core $x $y] x y
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend trunk_cells $gate
}
puts $tap_report "[llength $placed_gates] gates placed among their registers"

# Hang the registers of pclk that no gate clocks on a buffer
# The tree builder then gives them a branch like the gated ones, which can be delayed to their time.
set apb_net [[$block findBTerm pclk] getNet]
set apb_registers [lmap pin [$apb_net getITerms] {
  expr {[$pin isInputSignal] && ![string match ICG* [[[$pin getInst] getMaster] getName]] ? $pin : [continue]}
}]
if {[llength $apb_registers]} {
  lassign [pin_centre $apb_registers] x y
  set apb_register_net [clock_buffer "clock_tap_pclk_registers" $tap_master $apb_net $x $y]
  foreach pin $apb_registers {
    $pin disconnect
    $pin connect $apb_register_net
  }
  puts $tap_report "[llength $apb_registers] pclk registers on a buffer of their own"
}
close $tap_report

# Spread the rest around the taps
# The gates and the trunk hold their places while the other cells settle around them, and the gates'
# enable logic moves toward its gate.
global_placement -incremental -timing_driven -routability_driven -density $density
foreach inst $trunk_cells {
  $inst setPlacementStatus PLACED
}
