# Clock tree

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

source [file join [file dirname [info script]] corners.tcl]
set placed_cells [cell_count]

# Find the driver of a net
proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# Take the SRAM clock gates off the clock
# Each SRAM is clocked through a gate of its own. The tree builder would put the SRAMs on a macro tree of
# their own, which reaches them well ahead of the registers that feed them and costs hold buffers at every
# SRAM input. The gates are hung on the register tree once it is built.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set gate [[driver_pin [[$inst findITerm clk] getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  [$gate findITerm CLK] disconnect
  lappend srams $inst
  dict set sram_gates [$inst getName] $gate
}
puts "took the [llength $srams] SRAM clock gates off clk"

# Pick the tree's cells
# LVT buffers only, because the ungated part of the tree runs in every workload and SLVT leaks more.
# Buffers stand at most 60 um apart, since a longer leg slowed the edge at its far end past the slew
# limit (runs/README.rst, run 9). The tool running the layout may add options of its own.
set clock_buffers [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} { string cat BUFx $size _ASAP7_75t_L }]
set clock_wire_reach 60
estimate_parasitics -placement

# Read the clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock edge reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Find the registers on port paths
# Resets and the scan controls are left out, as they carry no port budget.
proc is_register {cell} {
  set master [get_lib_cells -of_objects $cell]
  expr {[get_property $master is_sequential] && ![get_property $master is_macro] && ![get_property $master is_clock_gate]}
}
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
puts "[dict size $port_registers] registers on port paths"

# Report the trunk before the builder
# The port budgets follow the mean register arrival, so the taps and the ungated port registers must
# start out close together. Each corner's arrival at every tap and at the port registers on the taps'
# register buffers is read on the placed trunk, whose branches are still unbuilt.
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
set tap_pins {}
foreach inst [$block getInsts] {
  if {([regexp {^clock_tap_} [$inst getName]] && [$inst getName] ne "clock_tap_pclk_registers") ||
      [regexp {^clock_leg_u_forward_pipe_repeater_[0-9]+$} [$inst getName]]} {
    lappend tap_pins [get_pins [$inst getName]/Y]
  }
}
set port_clock_pins {}
foreach name [dict keys $port_registers] {
  set pin [get_pins -of_objects [get_cells $name] -filter "is_clock"]
  set feed [driver_pin [[$block findITerm [get_full_name $pin]] getNet]]
  if {$feed ne "NULL" && [regexp {^clock_tap_.*_registers$} [[$feed getInst] getName]] &&
      [[$feed getInst] getName] ne "clock_tap_pclk_registers"} {
    lappend port_clock_pins $pin
  }
}
set trunk_report [open [file join $report_dir 5_cts_trunk.rpt] w]
foreach scene {ss tt ff} {
  set taps [lmap pin $tap_pins { clock_arrival $pin $scene }]
  set ports [lmap pin $port_clock_pins { clock_arrival $pin $scene }]
  set line [format "trunk at %s: taps at %.1f to %.1f ps, port registers at %.1f to %.1f ps" $scene \
    [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
  puts $line
  puts $trunk_report $line
}
close $trunk_report

# Clone the gates of spread branches
# The level's settings (flow/levels.tcl) give the link distance, the reach and the least cluster, or none.
source [file join [file dirname [info script]] gate_clones.tcl]
set clone_report [open [file join $report_dir 5_cts_gate_clones.txt] w]
if {[llength $gate_clones]} {
  lassign $gate_clones clone_link clone_reach clone_least
  set clones [clone_spread_gates $clone_link $clone_reach $clone_least {u_forward_pipe.u_gate.u_cell}]
  puts $clone_report "gate clones: link $clone_link um, reach $clone_reach um, at least $clone_least sinks"
  foreach clone $clones {
    puts $clone_report [format "%-60s %-70s %4d sinks %7.1f um from the gate" {*}$clone]
  }
  puts $clone_report "[llength $clones] clones"
  puts "gate clones: [llength $clones] clones of [llength [lsort -unique [lmap clone $clones { lindex $clone 0 }]]] gates"
} else {
  puts $clone_report "gate clones: none at this level"
}
close $clone_report

# Build the trees below the trunk
# The trunk and the taps stand since placement, and the builder buffers on from the taps. It is told
# to leave out the delay behind the gates, so it adds no balancing delay above them, where it would
# run in every cycle. The gated branches are balanced below their gates further on.
set spare_gates [open_spare_gates]
set sram_gate_names [lmap gate [dict values $sram_gates] { $gate getName }]
clock_tree_synthesis -no_insertion_delay -buf_list $clock_buffers -distance_between_buffers $clock_wire_reach \
  {*}[tool_options cts_tree]
report_cts -out_file [file join $report_dir 5_cts_builder.rpt]

# Mark the tree built
# The SDC helper measures the mean register arrival only from here on.
set ::clock_tree_built 1

# List the input pins of a clock network
# The walk goes through buffers and inverters, and through clock gates unless told to stop there.
proc clock_network_pins {net {through_gates 1}} {
  set nets [list $net]
  set pins {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      lappend pins $pin
      set inst [$pin getInst]
      set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        if {$through_gates && [[$pin getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  return $pins
}

# Find a clock port's net
proc clock_net {port} {
  [[ord::get_db_block] findBTerm $port] getNet
}

# Upsize the drivers of slow clock nets
# The first nets below a gate whose registers lie far apart, such as the forward pipe's, can reach over
# 120 um. Their far loads see more slew than the leaves, so their drivers take the next larger buffer,
# or the next larger gate where a gate drives such a net.
# The aim holds at the slow corner, 5 ps inside the 60 ps that sign-off allows at typical.
set clock_slew_aim 55
set buffer_sizes [lmap size {2 3 4f 6f 8 10 12 12f 16f 24} { string cat BUFx $size _ASAP7_75t_L }]
set gate_sizes [lmap size {1 2 3 4 5} { string cat ICGx $size _ASAP7_75t_L }]
proc upsize_slow_clock_drivers {} {
  estimate_parasitics -placement
  for {set pass 1} {$pass <= 3} {incr pass} {
    set slow_drivers {}
    foreach port {clk pclk} {
      foreach pin [clock_network_pins [clock_net $port]] {
        if {[get_property [get_pins [$pin getName /]] slew_max] <= $::clock_slew_aim} continue
        set driver [driver_pin [$pin getNet]]
        if {$driver ne "NULL"} {
          dict set slow_drivers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
    set upsized 0
    dict for {name inst} $slow_drivers {
      foreach sizes [list $::buffer_sizes $::gate_sizes] {
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {$size >= 0 && $size < [llength $sizes] - 1} {
          $inst swapMaster [$::db findMaster [lindex $sizes $size+1]]
          incr upsized
        }
      }
    }
    puts "slew pass $pass: [dict size $slow_drivers] clock nets over $::clock_slew_aim ps, $upsized drivers upsized"
    if {$upsized == 0} break
  }
}
upsize_slow_clock_drivers

# Read the mean arrival of a branch at the slow corner
# Sixteen registers spread over the branch stand for it.
proc branch_arrival {pins} {
  set step [expr {max(1, [llength $pins] / 16)}]
  set arrivals {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend arrivals [clock_arrival [get_pins [[lindex $pins $index] getName /]] ss]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Put a delay cell right below a branch's driver
proc pad_branch {driver master} {
  set net [$driver getNet]
  set inst [$driver getInst]
  set name "clock_pad_[incr ::pad_count]"
  set padded [odb::dbNet_create $::block "${name}_net"]
  $padded setSigType CLOCK
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $padded
    }
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $padded
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Find the branches of a clock
# A branch starts at a clock gate or at a tap's register buffer, and holds the registers that its
# buffers reach and the gates nested below it. The spare branches count too, since their flops shift
# with the chains. The SRAM gates are left out, as they hang on the tree later.
proc clock_branches {port} {
  set branches {}
  set work [list [list [clock_net $port] "" 0]]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net parent depth
    set nets [list $net]
    set registers {}
    set children {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          if {$name in $::sram_gate_names} continue
          lappend children $name
          lappend work [list [[$inst findITerm GCLK] getNet] $name [expr {$depth + 1}]]
        } elseif {[regexp {^clock_tap_.*_registers$} $name]} {
          lappend children $name
          lappend work [list [[$inst findITerm Y] getNet] $name [expr {$depth + 1}]]
        } elseif {[string match BUF* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
          lappend registers $pin
        }
      }
    }
    dict set branches [expr {$parent eq "" ? "root_$port" : $parent}] \
      [dict create depth $depth registers $registers children $children]
  }
  return $branches
}

# Read the latest arrival in a branch and all below it
proc branch_latest {branches name arrivals} {
  set latest [dict get $arrivals $name]
  foreach child [dict get $branches $name children] {
    set latest [expr {max($latest, [branch_latest $branches $child $arrivals])}]
  }
  return $latest
}

# Read every branch's mean arrival at the slow corner
proc measure_branches {branches} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {name branch} $branches {
    set pins [dict get $branch registers]
    dict set arrivals $name [expr {[llength $pins] ? [branch_arrival $pins] : -1e9}]
  }
  return $arrivals
}

# Pick the delay cells
# The first pad of a branch is a buffer, which drives the branch's own loads with a sharp edge. Delay
# cells above it give the rest at a third of a buffer's internal power for each picosecond. Their
# delays are those at the slow corner.
set pad_buffer BUFx2_ASAP7_75t_L
set pad_cells {HB4xp67_ASAP7_75t_L 55 HB3xp67_ASAP7_75t_L 43 HB2xp67_ASAP7_75t_L 32 HB1xp67_ASAP7_75t_L 22}
set pad_tolerance 16
set pad_count 0
proc pad_master {room padded} {
  if {!$padded} {
    return [expr {$room >= 20 - $::pad_tolerance / 2 ? $::pad_buffer : ""}]
  }
  foreach {master delay} $::pad_cells {
    if {$room >= $delay - $::pad_tolerance / 2} {
      return $master
    }
  }
  return ""
}
# Even out the branches of a clock
# The builder balances no branch against another. Each branch gets delay cells right below its driver
# until its own registers come at the time of the latest branches, where they run only while its gate
# is open. The latest two percent set no time, so that a lone deep branch does not delay all others.
# A branch is padded no further than its latest nested branch allows, and the nested ones then get
# the rest. The levels go top down, and each level is timed again after every round.
proc balance_branches {port} {
  set branches [clock_branches $port]
  set arrivals [measure_branches $branches]
  dict for {name branch} $branches {
    if {[llength [dict get $branch registers]]} {
      puts [format "%s branch %s: level %d, %d registers at %.1f ps before padding" $port $name \
        [dict get $branch depth] [llength [dict get $branch registers]] [dict get $arrivals $name]]
    }
  }
  set measured [lsort -real [lmap value [dict values $arrivals] { expr {$value > -1e8 ? $value : [continue]} }]]
  set target [lindex $measured [expr {int(0.98 * ([llength $measured] - 1))}]]

  # Feed the latest branches earlier
  # A gate whose registers come later than the target takes its clock from one buffer higher up,
  # at most twice, so that it needs no other branch to wait for it. A buffer left with no load goes.
  set emptied 0
  for {set hop 1} {$hop <= 2} {incr hop} {
    set moved 0
    dict for {name branch} $branches {
      if {[dict get $branch depth] == 0} continue
      if {[branch_latest $branches $name $arrivals] <= $target + $::pad_tolerance / 2} continue
      set inst [$::block findInst $name]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
      set feed [driver_pin [$input getNet]]
      if {$feed eq "NULL" || [regexp {^clock_(trunk|leg|tap)_} [[$feed getInst] getName]]} continue
      if {![string match BUF* [[[$feed getInst] getMaster] getName]]} continue
      set upper [[[$feed getInst] findITerm A] getNet]
      if {$upper eq "NULL"} continue
      $input disconnect
      $input connect $upper
      incr moved

      # Take out a buffer that drives nothing now, unless it starts a branch of its own
      set left [$feed getNet]
      if {![dict exists $branches [[$feed getInst] getName]] && [llength [$left getITerms]] == 1 &&
          ![llength [$left getBTerms]]} {
        odb::dbInst_destroy [$feed getInst]
        odb::dbNet_destroy $left
        incr emptied
      }
    }
    if {$moved == 0} break
    set arrivals [measure_branches $branches]
    puts [format "%s: %d late branches fed one buffer higher" $port $moved]
  }
  puts "$port: $emptied buffers left without a load taken out"
  set depths [lsort -integer -unique [lmap {name branch} $branches { dict get $branch depth }]]
  set pads_of {}
  foreach level $depths {
    for {set round 1} {$round <= 6} {incr round} {
      set padded 0
      dict for {name branch} $branches {
        if {[dict get $branch depth] != $level || $level == 0} continue
        if {![llength [dict get $branch registers]] && ![llength [dict get $branch children]]} continue
        set latest_child -1e9
        foreach child [dict get $branch children] {
          set latest_child [expr {max($latest_child, [branch_latest $branches $child $arrivals])}]
        }
        set room [expr {$target - $latest_child}]
        if {[llength [dict get $branch registers]]} {
          set room [expr {min($room, $target - [dict get $arrivals $name])}]
        }
        set inst [$::block findInst $name]
        set driver [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        set master [pad_master $room [dict exists $pads_of $name]]
        if {$master ne ""} {
          pad_branch $driver $master
          dict incr pads_of $name
          incr padded
        }
      }
      if {$padded == 0} break
      set arrivals [measure_branches $branches]
      set measured [lmap value [dict values $arrivals] { expr {$value > -1e8 ? $value : [continue]} }]
      puts [format "%s level %d round %d: %d branches padded, %d pads in all, branches at %.1f to %.1f ps at ss, target %.1f ps" \
        $port $level $round $padded $::pad_count [tcl::mathfunc::min {*}$measured] [tcl::mathfunc::max {*}$measured] $target]
    }
  }
}
balance_branches clk
balance_branches pclk

# Hang each SRAM pair on the register tree
# Each pair gets a buffer at the mouth of its channel that clocks both of its gates, fed from the
# ungated tree net nearby that brings the SRAMs closest to the mean register arrival at the slow
# corner without coming later than it by more than 10 ps. The buffer keeps the gates' clock pins off
# the leaf nets, whose registers they slowed by 30 ps. Every candidate is timed, because a net one level
# up the tree comes a whole buffer delay earlier. The gates grow to ICGx8DC, since each drives an SRAM
# clock pin of 25 fF, and ICGx1 to ICGx4 give that load over 100 ps of slew at the slow corner.
set register_mean [mean_clock_arrival clk ss]
set tree_drivers {}
foreach pin [clock_network_pins [clock_net clk] 0] {
  set inst [$pin getInst]
  if {[[$pin getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
    lappend tree_drivers [$inst findITerm Y]
  }
}
set pairs {}
foreach inst $srams {
  dict lappend pairs [regsub {\.u_set_[ab]\.u_macro$} [$inst getName] ""] $inst
}
set sram_buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set sram_gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set feed_radius 30
set pair_index 0
dict for {bank members} $pairs {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set mouth_x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
  set mouth_y [expr {round([tcl::mathfunc::max {*}$ys] + 2 * $micron)}]

  # Make the pair's buffer and move its gates to the mouth
  set sram_net [odb::dbNet_create $block "sram_clock_$pair_index"]
  $sram_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$pair_index"]
  [$buffer findITerm Y] connect $sram_net
  $buffer setLocation $mouth_x [expr {$mouth_y + [$sram_buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  set side -1
  foreach inst $members {
    set gate [dict get $sram_gates [$inst getName]]
    $gate swapMaster $sram_gate_master
    $gate setLocation [expr {$mouth_x + $side * [$sram_gate_master getWidth]}] $mouth_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $sram_net
    incr side
  }

  # Time each feed nearby
  set buffer_input [$buffer findITerm A]
  set sram_pin [get_pins [[lindex $members 0] getName]/clk]
  set best ""
  foreach driver $tree_drivers {
    lassign [$driver getAvgXY] found x y
    if {abs($x - $mouth_x) + abs($y - $mouth_y) > $feed_radius * $micron} continue
    $buffer_input connect [$driver getNet]
    set offset [expr {[clock_arrival $sram_pin ss] - $register_mean}]
    $buffer_input disconnect
    if {$best eq "" || ($offset <= 10 && ([lindex $best 1] > 10 || $offset > [lindex $best 1])) ||
        ($offset > 10 && [lindex $best 1] > 10 && $offset < [lindex $best 1])} {
      set best [list $driver $offset]
    }
  }
  if {$best eq ""} {
    error "no clock tree buffer within $feed_radius um of the SRAMs of $bank"
  }
  lassign $best driver offset
  $buffer_input connect [$driver getNet]

  # Delay an early feed
  # The nearby tree nets run ahead of the registers, whose branches were delayed below their gates.
  # Delay cells ahead of the pair's buffer bring the SRAMs toward the mean, and stop 10 ps short of it,
  # because the SRAM inputs need 50 ps of hold.
  set delays 0
  while {$delays < 6} {
    set master ""
    foreach {cell delay} $pad_cells {
      if {$delay <= -$offset - 10} {
        set master $cell
        break
      }
    }
    if {$master eq ""} break
    set delay_net [odb::dbNet_create $block "sram_clock_delay_${pair_index}_${delays}_net"]
    $delay_net setSigType CLOCK
    set delay [odb::dbInst_create $block [$db findMaster $master] "sram_clock_delay_${pair_index}_$delays"]
    [$delay findITerm A] connect [$buffer_input getNet]
    [$delay findITerm Y] connect $delay_net
    $buffer_input disconnect
    $buffer_input connect $delay_net
    $delay setLocation $mouth_x [expr {$mouth_y + 2 * [$sram_buffer_master getHeight]}]
    $delay setPlacementStatus PLACED
    incr delays
    estimate_parasitics -placement
    set offset [expr {[clock_arrival $sram_pin ss] - $register_mean}]
  }
  puts [format "%s: SRAM clock gates fed by %s through %d delay cells, %+.1f ps from the mean register arrival at ss" \
    $bank [[$driver getInst] getName] $delays $offset]
  incr pair_index
}
upsize_slow_clock_drivers
set tree_cells [expr {[cell_count] - $placed_cells}]
puts "clock trees: $tree_cells buffers"

# Legalise the SRAM clock buffers and gates
detailed_placement

# Time against the built tree
# Port budgets follow the mean register arrival once the tree stands.
read_sdc $constraints
estimate_parasitics -placement
report_slack "after the tree"

# Repair setup
if {$cts_setup_margin > 0} {
  repair_timing -setup -setup_margin $cts_setup_margin {*}[tool_options cts_setup]
} else {
  repair_timing -setup {*}[tool_options cts_setup]
}
report_slack "after setup repair"

# Repair hold
# The HB delay cells are freed for this step alone. The port and SRAM inputs need up to 65 ps, which
# one or two of them give in place of four buffers, and the rows by the west edge have no room for
# more. Routing takes up to 7.5 ps of hold off at the fast corner, and the endpoints that it pushes
# under the ECO's margin are left to the ECO, which pads about 2,200 of them. A 10 ps margin here cost
# 4,500 more hold cells. The tool running the layout may add options that leave endpoints which already
# meet the margin unpadded.
set hold_margin 5
set repaired_cells [cell_count]
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_floor {*}[tool_options cts_hold]
set_dont_use {HB*xp67_ASAP7_75t_L}
set hold_cells [expr {[cell_count] - $repaired_cells}]
puts "hold repair: $hold_cells cells added"
report_slack "after hold repair"

# Legalise
detailed_placement
check_placement

# Connect the supplies of new cells
global_connect
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    }
  }
}

close_spare_gates $spare_gates
check_spares
save_stage 5_cts
write_verilog -remove_cells TAPCELL_ASAP7_75t_L [file join $layout_dir 5_cts.v]

# Report the repaired timing
estimate_parasitics -placement
report_slack "after repair"
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir 5_cts_setup.rpt]
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir 5_cts_hold.rpt]
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > [file join $report_dir 5_cts_endpoints.rpt]
report_checks -path_delay min -scenes ff -group_path_count 20 -format end >> [file join $report_dir 5_cts_endpoints.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 5_cts_electrical.rpt]
report_design_area

# Report the trees by corner
# Latency is midway between early and late at the register clock pins, gates and SRAMs left out, as
# the port budgets count it. Spare flops are left out too, because their gate is shut in functional
# mode. Slew is the largest at any input pin of the tree.
set tree_report [open [file join $report_dir 5_cts_tree.rpt] w]
foreach clock {clk pclk} {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[is_register [get_cells -of_objects $pin]] && ![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend registers $pin
    }
  }
  set tree_pins [lmap pin [clock_network_pins [clock_net $clock]] { get_pins [$pin getName /] }]
  foreach scene {ss tt ff} {
    set latencies {}
    set port_latencies {}
    foreach pin $registers {
      set latency [clock_arrival $pin $scene]
      lappend latencies $latency
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_latencies $latency
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set port_offset 0.0
    foreach latency $port_latencies {
      set port_offset [expr {max($port_offset, abs($latency - $mean))}]
    }
    set slew 0.0
    foreach pin $tree_pins {
      with_output_to_variable text { report_slews -scenes $scene $pin }
      foreach value [regexp -all -inline {:[0-9.]+} $text] {
        set slew [expr {max($slew, [string range $value 1 end])}]
      }
    }
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set line [format "%s at %s: latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, " $clock $scene $earliest \
      $latest $mean [expr {$latest - $earliest}]]
    append line [format "port registers within %.1f ps of the mean, clock slew up to %.1f ps" $port_offset $slew]
    puts $line
    puts $tree_report $line
  }
}

# Report where clk enters
set clock_port [$block findBTerm clk]
set root [[lindex [[$clock_port getNet] getITerms] 0] getInst]
set port_box [$clock_port getBBox]
lassign [$root getLocation] x y
set line [format "clk enters at (%.1f, %.1f) um, root buffer %s at (%.1f, %.1f) um" \
  [expr {double([$port_box xMin]) / $micron}] [expr {double([$port_box yMin]) / $micron}] [$root getName] \
  [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
puts $line
puts $tree_report $line

# Report the SRAM clocks
foreach inst $srams {
  set pin [get_pins [$inst getName]/clk]
  set line [format "%s clock: %+.1f ps from the mean register arrival at ss" [$inst getName] \
    [expr {[clock_arrival $pin ss] - [mean_clock_arrival clk ss]}]]
  puts $line
  puts $tree_report $line
}

# Report the forward pipe branch
set forward_gate [$block findInst u_forward_pipe.u_gate.u_cell]
set branch_buffers 0
set branch_registers 0
foreach pin [clock_network_pins [[$forward_gate findITerm GCLK] getNet]] {
  if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
    incr branch_buffers
  } else {
    incr branch_registers
  }
}
lassign [$forward_gate getLocation] x y
set line [format "forward pipe gate at (%.1f, %.1f) um: %d buffers, %d registers behind it" \
  [expr {double($x) / $micron}] [expr {double($y) / $micron}] $branch_buffers $branch_registers]
puts $line
puts $tree_report $line
close $tree_report

# Report the stock tree figures
foreach scene {ss tt ff} {
  report_clock_latency -scenes $scene -digits 1 >> [file join $report_dir 5_cts_latency.rpt]
  report_clock_skew -scenes $scene -digits 1 >> [file join $report_dir 5_cts_latency.rpt]
}
puts "cells: [cell_count], of which $tree_cells clock buffers and $hold_cells hold cells"
