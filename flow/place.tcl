# Placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# List the input and output pins of a net or instance
proc input_pins {object} {
  lmap pin [$object getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }
}
proc output_pins {object} {
  lmap pin [$object getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }
}
proc driver_pin {net} {
  set drivers [output_pins $net]
  expr {[llength $drivers] ? [lindex $drivers 0] : "NULL"}
}

# Follow a port through buffers and inverters to its flops
proc forward_flops {pattern direction} {
  set flops {}
  foreach port [$::block getBTerms] {
    if {![string match $pattern [$port getName]]} continue
    set nets [list [$port getNet]]
    for {set hop 0} {$hop < 3 && [llength $nets]} {incr hop} {
      set next {}
      foreach net $nets {
        if {$direction eq "in"} {
          set pins [input_pins $net]
        } else {
          set pins [output_pins $net]
        }
        foreach pin $pins {
          set inst [$pin getInst]
          if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
            continue
          }
          set inputs [input_pins $inst]
          set outputs [output_pins $inst]
          if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
          if {$direction eq "in"} {
            lappend next [[lindex $outputs 0] getNet]
          } else {
            lappend next [[lindex $inputs 0] getNet]
          }
        }
      }
      set nets $next
    }
  }
  lsort -unique $flops
}

# Keep the forward stages by their edges
# The wire across the block then gets the whole cycle between the two stages.
set core [$block getCoreArea]
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
foreach {name pattern direction edge} {forward_west fwd_in* in west forward_east fwd_out* out east} {
  set flops [forward_flops $pattern $direction]
  set area 0
  foreach flop $flops {
    set area [expr {$area + double([[$flop getMaster] getWidth]) * [[$flop getMaster] getHeight]}]
  }
  set width [expr {int(2 * $area / ($band_top - [$core yMin]))}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  if {$edge eq "west"} {
    odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] $band_top
  } else {
    odb::dbBox_create $region [expr {[$core xMax] - $width}] [$core yMin] [$core xMax] $band_top
  }
  foreach flop $flops {
    $region addInst $flop
  }
  puts [format "%s: %d flops in a strip %.2f um wide" $name [llength $flops] [expr {double($width) / $micron}]]
}

# Keep units in the level's regions
# Each region holds the named cells of one unit, its registers and clock gates, which pull their logic
# after them. Other cells may stand in a region too. Names are matched without the escapes of their
# brackets.
foreach {name pattern left bottom right top} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
    [expr {round($right * $micron)}] [expr {round($top * $micron)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst getRegion] eq "NULL"} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "region $name: no cell matches $pattern"
  }
  puts [format "%s: %d cells in %.1f to %.1f by %.1f to %.1f um" $name $members $left $right $bottom $top]
}

# Hold scan_en back from placement repairs
# Its tree is built by location once the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set_dont_touch [get_nets [$scan_enable getName]]

# Place globally
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $micron / $micron}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
set density [format %.2f [expr {$cell_area / $row_area + 0.1}]]
puts "cells fill [format %.1f [expr {100 * $cell_area / $row_area}]]% of the rows, target density $density"
global_placement -timing_driven -routability_driven -density $density
unset_dont_touch [get_nets [$scan_enable getName]]

# Add the spare cells
# They join the scan chains and the scan_en tree below like every other flop.
source [file join [file dirname [info script]] spares.tcl]

# Place the clock gates at their taps and the trunk
source [file join [file dirname [info script]] clock_trunk.tcl]

# Find an instance's clock pin
proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_pin $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [input_pins $inst]
    set gate_clock [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the clocks that reach a net
set net_clocks {}
proc source_clocks {net} {
  global net_clocks
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getId]
  if {[dict exists $net_clocks $key]} {
    return [dict get $net_clocks $key]
  }
  dict set net_clocks $key {}
  set clocks {}
  set driver [driver_pin $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set clock [clock_pin $inst]
    if {$clock ne "NULL"} {
      set clocks [list [clock_port $clock]]
    } else {
      foreach pin [input_pins $inst] {
        set clocks [lsort -unique [concat $clocks [source_clocks [$pin getNet]]]]
      }
    }
  }
  dict set net_clocks $key $clocks
  return $clocks
}

# Find the second stage behind a flop
proc second_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set hop 0} {$hop < 2} {incr hop} {
    set loads [input_pins $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return NULL
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set outputs [output_pins $inst]
    if {[llength $outputs] != 1 || [llength [$inst getITerms]] > 4} {
      return NULL
    }
    set net [[lindex $outputs 0] getNet]
  }
  return NULL
}

# Sort the scan flops by clock
# A flop that receives a crossing keeps its second stage next to it in the chain.
set units {}
set receivers {}
set taken {}
set flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach flop $flops {
  set clock [clock_port [$flop findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$flop getName] has no clock port"
  }
  set others [lsearch -all -inline -not -exact [source_clocks [[$flop findITerm D] getNet]] $clock]
  if {[llength $others]} {
    dict set receivers [$flop getName] $clock
  }
}
foreach flop $flops {
  set name [$flop getName]
  if {[dict exists $taken $name]} continue
  set members [list $flop]
  if {[dict exists $receivers $name]} {
    set second [second_stage $flop]
    if {$second ne "NULL" && ![dict exists $taken [$second getName]]} {
      lappend members $second
    }
  }
  foreach member $members {
    dict set taken [$member getName] 1
  }
  lassign [$flop getLocation] x y
  set branch [[[$flop findITerm CLK] getNet] getName]
  dict lappend units [clock_port [$flop findITerm CLK]] \
    [list [expr {double($x) / $micron}] [expr {double($y) / $micron}] $members $branch]
}
puts "[llength $flops] scan flops, [dict size $receivers] receive a crossing"

# Order units along a snake
proc snake {units downwards} {
  set band_height 2.16
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int(floor(($downwards ? -$y : $y) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Gather the units of each clock branch along a snake
# A scan link between two flops of one branch has little skew to pad for hold in shift, so with
# scan_order_by_branch set (flow/levels.tcl) each half column takes its branches one after another,
# in the order of their mean place along the snake, and each branch along the snake.
proc branch_snake {units downwards} {
  set ordered [snake $units $downwards]
  if {!$::scan_order_by_branch} {
    return $ordered
  }
  set places {}
  set members {}
  set index 0
  foreach unit $ordered {
    set branch [lindex $unit 3]
    dict lappend places $branch $index
    dict lappend members $branch $unit
    incr index
  }
  set keyed {}
  dict for {branch indexes} $places {
    lappend keyed [list [expr {double([tcl::mathop::+ {*}$indexes]) / [llength $indexes]}] $branch]
  }
  set result {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend result {*}[dict get $members [lindex $entry 1]]
  }
  return $result
}

# Cut units into chains of equal length
# Each chain runs down the west half of its column and back up the east half, to its pins.
proc column_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set units [lsort -real -index 0 $units]
  set chains {}
  set column {}
  set filled 0
  set remaining [llength $units]
  foreach unit $units {
    lappend column $unit
    incr filled [llength [lindex $unit 2]]
    incr remaining -1
    if {$filled * $count >= $total * ([llength $chains] + 1) || $remaining == 0} {
      set half [expr {[llength $column] / 2}]
      set chain [concat [branch_snake [lrange $column 0 $half-1] 1] [branch_snake [lrange $column $half end] 0]]
      lappend chains [concat {*}[lmap unit $chain { lindex $unit 2 }]]
      set column {}
    }
  }
  return $chains
}

# Plan the chains
set chains [concat [column_chains [dict get $units clk] 15] [column_chains [dict get $units pclk] 1]]
if {[llength $chains] != 16 || [dict size $units] != 2} {
  error "planned [llength $chains] chains on clocks [dict keys $units]"
}

# Keep a crossing's first stage off a chain's end
# The port would see a second fan-out of a flop that may go metastable.
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [dict exists $receivers [[lindex $flops $end] getName]]} {
    incr end -1
  }
  lset chains $chain [concat [lrange $flops 0 $end-1] [lrange $flops $end+1 end] [list [lindex $flops $end]]]
}

# Make a buffer at a place
proc add_buffer {name master input output x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch the chains
# SDFH has QN alone, so each flop inverts what it passes on.
set chain_file [open [file join $layout_dir scan_chains.txt] w]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Drive scan_out from the last flop
  set port_net [$scan_out getNet]
  set driver [driver_pin $port_net]
  set tie ""
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    lassign [[lindex $flops end] getLocation] x y
    add_buffer "scan_out_buffer_$chain" BUFx2_ASAP7_75t_L $previous $port_net $x $y
  }
  if {$tie ne "" && $tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set tie_cell [[driver_pin $tie] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie
  }

  # Record the chain
  puts $chain_file "chain $chain clock [clock_port [[lindex $flops 0] findITerm CLK]] length [llength $flops]"
  foreach flop $flops {
    puts $chain_file "  [$flop getName]"
  }
  puts "chain $chain: [llength $flops] flops"
}
close $chain_file

# Build the scan_en tree
proc split_loads {loads fanout} {
  set groups {}
  set work [list [list $loads [expr {([llength $loads] + $fanout - 1) / $fanout}]]]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item group count
    if {$count <= 1} {
      lappend groups $group
      continue
    }
    set xs [lmap pin $group { lindex [$pin getAvgXY] 1 }]
    set ys [lmap pin $group { lindex [$pin getAvgXY] 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index 0 [lmap pin $group x $xs y $ys { list [expr {$wide ? $x : $y}] $pin }]]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    lappend work [list [lmap entry [lrange $sorted 0 $cut-1] { lindex $entry 1 }] $first]
    lappend work [list [lmap entry [lrange $sorted $cut end] { lindex $entry 1 }] [expr {$count - $first}]]
  }
  return $groups
}

set fanout 32
set loads [input_pins $scan_enable]
set level 0
while {[llength $loads] > $fanout} {
  set inputs {}
  set index 0
  foreach group [split_loads $loads $fanout] {
    set xs [lmap pin $group { lindex [$pin getAvgXY] 1 }]
    set ys [lmap pin $group { lindex [$pin getAvgXY] 2 }]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    set buffer [add_buffer "scan_enable_buffer_${level}_$index" BUFx4_ASAP7_75t_L $scan_enable $net \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lappend inputs [$buffer findITerm A]
    incr index
  }
  puts "scan_en level $level: $index buffers"
  set loads $inputs
  incr level
}

# Buffer the ports
# Each switching port then drives or loads one cell of known size, whatever logic stands behind it.
# Clock ports and the test pins under case analysis are left out by the command itself.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Repair slew and load
estimate_parasitics -placement
repair_design

# Legalise
detailed_placement
check_placement
report_design_area

# Connect the supplies of new cells
global_connect
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    }
  }
}
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

save_stage 4_place
write_verilog -remove_cells TAPCELL_ASAP7_75t_L [file join $layout_dir 4_place.v]

# Report placed timing
# Clocks are still ideal, so these figures lack the tree's skew and latency.
set report_dir [file join $layout_dir reports]
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > [file join $report_dir 4_place_setup.rpt]
report_checks -path_delay max -group_path_count 5 -format end > [file join $report_dir 4_place_endpoints.rpt]
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end \
  > [file join $report_dir 4_place_violators.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 4_place_electrical.rpt]
check_setup -verbose > [file join $report_dir 4_place_check_setup.rpt]

# Estimate congestion
global_route -allow_congestion -verbose -congestion_report_file [file join $report_dir 4_place_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > [file join $report_dir 4_place_setup_routed.rpt]
