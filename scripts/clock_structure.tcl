# Clock tree structure

# Read the settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout [setting CLOCK_STRUCTURE_LAYOUT ""]
set report_dir [setting CLOCK_STRUCTURE_DIR build/clock_structure]
set clock_port [setting CLOCK_STRUCTURE_PORT clk]
set corner [setting CLOCK_STRUCTURE_CORNER TT]
set spread_limit [setting CLOCK_STRUCTURE_SPREAD 60]

# Check the inputs
if {$layout eq "" || ![file isfile $layout] || [file size $layout] == 0} {
  error "the layout '$layout' is missing or empty"
}
if {$corner ni {SS TT FF}} {
  error "CLOCK_STRUCTURE_CORNER must be SS, TT or FF, not '$corner'"
}
if {![string is double -strict $spread_limit] || $spread_limit <= 0} {
  error "CLOCK_STRUCTURE_SPREAD must be a positive number of um, not '$spread_limit'"
}
file mkdir $report_dir
puts "clock structure of $clock_port in $layout"

# Read the libraries
# The Liberty views tell buffers, inverters, clock gates and registers apart and give pin capacitance.
set platform [file join $::env(FLOW_HOME) platforms asap7]
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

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
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Sort a cell by what it does on a clock net
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::master_kinds $name]} {
    return [dict get $::master_kinds $name]
  }
  set cell [get_lib_cells -quiet $name]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[llength $cell] != 1} {
    error "no Liberty cell for master $name of [$inst getName]"
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } else {
    set kind other
  }
  dict set ::master_kinds $name $kind
  return $kind
}
set master_kinds {}

# Name an instance without the escapes of the DEF
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Name the unit of an instance
# A unit is the first level of the hierarchy, such as g_lane[2] or u_derotation. Its group drops the
# index and the prefix (lane, derotation). Cells at the top level form the unit top, spares the unit spare.
proc unit_of {name} {
  if {[string match spare_* $name]} {
    return spare
  }
  set dot [string first . $name]
  if {$dot < 0} {
    return top
  }
  string range $name 0 [expr {$dot - 1}]
}
proc unit_group {unit} {
  regsub {\[\d+\]$} $unit "" group
  regsub {^[gu]_} $group "" group
  return $group
}

# Find the centre of an instance in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Measure the routed wire of a net in um
# The length is the sum of the net's routed segments, vias left out. A net without routing counts as
# zero and is listed, so that a placed layout can still be read.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend ::unrouted_nets [$net getName]
    return 0.0
  }
  expr {[$wire getLength] / $::micron}
}
set unrouted_nets {}

# Find the single output net of a cell on the tree
proc output_net {inst} {
  set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
  if {[llength $outputs] != 1} {
    error "the clock passes [$inst getName], a cell with [llength $outputs] outputs"
  }
  [lindex $outputs 0] getNet
}

# List the loads on a net
proc net_loads {net} {
  lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
}

# Read the Liberty capacitance of a pin in fF
proc pin_capacitance {iterm} {
  set pin [sta::find_pin [$iterm getName /]]
  if {$pin eq "NULL" || [$pin liberty_port] eq "NULL"} {
    error "no Liberty pin for [$iterm getName /]"
  }
  get_property [$pin liberty_port] capacitance
}

# Walk the free-running part
# Each buffer or inverter reached from the port without passing a clock gate belongs to it, with its
# level (buffers from the port, itself included). Every other load of these nets is a sink.
set port_term [$block findBTerm $clock_port]
if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} {
  error "the layout has no net on port $clock_port"
}
set port_net [$port_term getNet]
set free_nets [dict create [$port_net getName] [dict create driver $clock_port level 0 wire [wire_length $port_net]]]
set buffers {}
set sinks {}
set waiting [list [list $port_net 0 $clock_port]]
while {[llength $waiting]} {
  set waiting [lassign $waiting item]
  lassign $item net level driver
  foreach term [net_loads $net] {
    set inst [$term getInst]
    set name [plain_name $inst]
    set kind [cell_kind $inst]
    if {$kind in {buffer inverter}} {
      set output [output_net $inst]
      set record [dict create master [[$inst getMaster] getName] level [expr {$level + 1}] driver $driver \
        kind $kind inst $inst pin_ff [pin_capacitance $term]]
      if {$output ne "NULL"} {
        dict set record net [$output getName]
        dict set free_nets [$output getName] [dict create driver $name level [expr {$level + 1}] \
          wire [wire_length $output]]
        lappend waiting [list $output [expr {$level + 1}] $name]
      }
      dict set buffers $name $record
      continue
    }
    if {$kind eq "gate" && [[$term getMTerm] getName] ne "CLK"} {
      error "the free-running net [$net getName] reaches pin [$term getName /] of a clock gate"
    }
    if {$kind eq "register" && ![get_property [get_pins [$term getName /]] is_register_clock]} {
      error "the free-running net [$net getName] reaches [$term getName /], not a register clock pin"
    }
    dict set sinks $name [dict create kind $kind level $level driver $driver inst $inst term $term \
      pin_ff [pin_capacitance $term] unit [unit_of $name]]
  }
}
puts "free-running part: [dict size $buffers] buffers, [dict size $free_nets] nets, [dict size $sinks] sinks"
if {![dict size $sinks]} {
  error "the clock of $clock_port reaches no sink"
}

# Walk the gated branches
# Each gate owns the buffers, registers and SRAMs below it down to the next gate. A gate below another
# gate is walked in turn and keeps the gate above as its parent.
set gates {}
set gate_queue {}
dict for {name sink} $sinks {
  if {[dict get $sink kind] eq "gate"} {
    lappend gate_queue [list $name [dict get $sink inst] {} [dict get $sink level]]
  }
}
while {[llength $gate_queue]} {
  set gate_queue [lassign $gate_queue item]
  lassign $item name inst parent level
  set record [dict create inst $inst parent $parent level $level unit [unit_of $name] master [[$inst getMaster] getName] \
    buffers 0 wire 0.0 registers {} srams {} gates {}]
  set output [output_net $inst]
  set waiting [expr {$output eq "NULL" ? {} : [list [list $output $level]]}]
  while {[llength $waiting]} {
    set waiting [lassign $waiting item]
    lassign $item net depth
    dict set record wire [expr {[dict get $record wire] + [wire_length $net]}]
    foreach term [net_loads $net] {
      set load [$term getInst]
      switch [cell_kind $load] {
        buffer - inverter {
          dict incr record buffers
          set next [output_net $load]
          if {$next ne "NULL"} {
            lappend waiting [list $next [expr {$depth + 1}]]
          }
        }
        gate {
          dict lappend record gates [plain_name $load]
          lappend gate_queue [list [plain_name $load] $load $name $depth]
        }
        register {
          dict lappend record registers $term
        }
        sram {
          dict lappend record srams $term
        }
        default {
          error "the branch of $name reaches [$term getName /], which is no buffer, gate, register or SRAM"
        }
      }
    }
  }
  dict set gates $name $record
}
puts "gated branches: [dict size $gates] gates"

# Sort the gates
# A gate whose branch clocks an SRAM is an SRAM clock gate. Spare gates keep their own kind, and every
# other gate takes the group of its unit.
proc gate_kind {name record} {
  if {[llength [dict get $record srams]]} {
    return "SRAM clock gates"
  }
  set unit [dict get $record unit]
  if {$unit eq "spare"} {
    return "spare gates"
  }
  return "[unit_group $unit] gates"
}
dict for {name record} $gates {
  dict set gates $name kind [gate_kind $name $record]
}

# Sort the sinks by kind
proc sink_kind {name sink} {
  switch [dict get $sink kind] {
    gate {
      return [dict get $::gates $name kind]
    }
    register {
      return "ungated [unit_group [dict get $sink unit]] registers"
    }
    sram {
      return "ungated SRAMs"
    }
    default {
      return "other cells"
    }
  }
}
dict for {name sink} $sinks {
  dict set sinks $name group [sink_kind $name $sink]
}

# Count the loads of each free-running buffer
dict for {name record} $buffers {
  set loads {}
  if {[dict exists $record net]} {
    foreach term [net_loads [$block findNet [dict get $record net]]] {
      set load [plain_name [$term getInst]]
      if {[dict exists $buffers $load]} {
        dict incr loads buffer
      } elseif {[dict exists $sinks $load] && [dict get $sinks $load kind] eq "gate"} {
        dict incr loads gate
      } elseif {[dict exists $sinks $load]} {
        dict incr loads [dict get $sinks $load kind]
      } else {
        error "load $load of $name is neither a buffer nor a sink"
      }
    }
  }
  dict set buffers $name loads $loads
  dict set buffers $name fanout [tcl::mathop::+ 0 {*}[dict values $loads]]
}

# Find the shortest path to a gate of each unit
set unit_shortest {}
dict for {name sink} $sinks {
  if {[dict get $sink kind] ne "gate"} continue
  set unit [dict get $sink unit]
  set level [dict get $sink level]
  if {![dict exists $unit_shortest $unit] || $level < [dict get $unit_shortest $unit]} {
    dict set unit_shortest $unit $level
  }
}

# Find the deepest shortest path among the gates below each buffer
# Buffers are taken from the leaves up, so that each one sees its children's figures first.
set deepest_shortest {}
dict for {name sink} $sinks {
  if {[dict get $sink kind] ne "gate"} continue
  set driver [dict get $sink driver]
  set shortest [dict get $unit_shortest [dict get $sink unit]]
  if {![dict exists $deepest_shortest $driver] || $shortest > [dict get $deepest_shortest $driver]} {
    dict set deepest_shortest $driver $shortest
  }
}
set by_depth {}
dict for {name record} $buffers {
  lappend by_depth [list $name [dict get $record level]]
}
foreach item [lsort -integer -decreasing -index 1 $by_depth] {
  set name [lindex $item 0]
  if {![dict exists $deepest_shortest $name]} continue
  set driver [dict get $buffers $name driver]
  set shortest [dict get $deepest_shortest $name]
  if {![dict exists $deepest_shortest $driver] || $shortest > [dict get $deepest_shortest $driver]} {
    dict set deepest_shortest $driver $shortest
  }
}

# Mark the buffers that only add balancing delay
# A chain link drives one buffer and a gate buffer one clock gate. A buffer below the shortest path of
# every unit whose gates it feeds lies on longer paths only, since a gate of each of those units does
# without it.
dict for {name record} $buffers {
  set reasons {}
  set loads [dict get $record loads]
  if {[dict get $record fanout] == 1 && [dict exists $loads buffer]} {
    lappend reasons chain
  }
  if {[dict get $record fanout] == 1 && [dict exists $loads gate]} {
    lappend reasons single_gate
  }
  if {[dict exists $deepest_shortest $name] && [dict get $record level] > [dict get $deepest_shortest $name]} {
    lappend reasons below_shortest
  }
  dict set buffers $name balancing $reasons
}

# Find the position of a pin in um
proc pin_position {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    return [centre [$term getInst]]
  }
  list [expr {$x / $::micron}] [expr {$y / $::micron}]
}

# Measure each gate against its registers
# The distance runs from the gate's centre to the centre of the clock pins of the registers and SRAMs
# that its branch clocks, along x plus y. The spread of a branch is the width plus the height of the box
# around those clock pins.
dict for {name record} $gates {
  set clocked [concat [dict get $record registers] [dict get $record srams]]
  dict set gates $name clocked [llength $clocked]
  lassign [centre [dict get $record inst]] x y
  dict set gates $name x $x
  dict set gates $name y $y
  if {![llength $clocked]} continue
  set xs {}
  set ys {}
  set farthest 0.0
  foreach term $clocked {
    lassign [pin_position $term] load_x load_y
    lappend xs $load_x
    lappend ys $load_y
    set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  dict set gates $name span_x $span_x
  dict set gates $name span_y $span_y
  dict set gates $name spread [expr {$span_x + $span_y}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set gates $name centre_x $centre_x
  dict set gates $name centre_y $centre_y
  dict set gates $name distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  dict set gates $name farthest $farthest
}

# Find the centre of each unit's registers
# Gated and ungated registers of the clock count alike, so that the centre is where a tap of the unit
# would stand.
set unit_pins {}
dict for {name sink} $sinks {
  if {[dict get $sink kind] eq "register"} {
    dict lappend unit_pins [dict get $sink unit] [pin_position [dict get $sink term]]
  }
}
dict for {name record} $gates {
  foreach term [dict get $record registers] {
    dict lappend unit_pins [unit_of [plain_name [$term getInst]]] [pin_position $term]
  }
}
set unit_centres [dict map {unit positions} $unit_pins {
  list [expr {[tcl::mathop::+ {*}[lmap position $positions { lindex $position 0 }]] / [llength $positions]}] \
    [expr {[tcl::mathop::+ {*}[lmap position $positions { lindex $position 1 }]] / [llength $positions]}]
}]
dict for {name record} $gates {
  set unit [dict get $record unit]
  if {![dict exists $unit_centres $unit]} continue
  lassign [dict get $unit_centres $unit] centre_x centre_y
  dict set gates $name unit_distance [expr {abs($centre_x - [dict get $record x]) + abs($centre_y - [dict get $record y])}]
}

# Sum up a list of numbers
proc summary {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return {0 - - - -}
  }
  set middle [expr {$count / 2}]
  set median [expr {$count % 2 ? [lindex $values $middle] : ([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
  list $count [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / $count}] $median [lindex $values end]
}

# Add up the wire that a set of free-running buffers drive
proc buffer_wire {names} {
  set wire 0.0
  foreach name $names {
    set record [dict get $::buffers $name]
    if {[dict exists $record net]} {
      set wire [expr {$wire + [dict get $::free_nets [dict get $record net] wire]}]
    }
  }
  return $wire
}

# Name a buffer's origin by its name with the numbers taken out
proc name_pattern {name} {
  regsub -all {\d+} $name N pattern
  return $pattern
}

# Write the buffer table
set buffer_file [file join $report_dir clock_structure_buffers.csv]
set stream [open $buffer_file w]
puts $stream "name,master,level,fanout,load_kinds,x_um,y_um,net,net_wire_um,driver,balancing"
foreach name [lsort -dictionary [dict keys $buffers]] {
  set record [dict get $buffers $name]
  lassign [centre [dict get $record inst]] x y
  set net [expr {[dict exists $record net] ? [dict get $record net] : ""}]
  set wire [expr {$net ne "" ? [dict get $free_nets $net wire] : 0.0}]
  set loads [join [lmap {kind count} [dict get $record loads] { string cat $kind : $count }] " "]
  puts $stream [join [list $name [dict get $record master] [dict get $record level] [dict get $record fanout] $loads \
    [format %.2f $x] [format %.2f $y] [string map {\\ ""} $net] [format %.2f $wire] [dict get $record driver] \
    [join [dict get $record balancing] " "]] ,]
}
close $stream

# Write the gate table
set gate_file [file join $report_dir clock_structure_gates.csv]
set stream [open $gate_file w]
puts $stream "name,master,kind,parent,level,x_um,y_um,registers,srams,gates_below,branch_buffers,branch_wire_um,centre_x_um,centre_y_um,distance_um,farthest_um,unit_distance_um,span_x_um,span_y_um,spread_um"
foreach name [lsort -dictionary [dict keys $gates]] {
  set record [dict get $gates $name]
  set placed [lmap key {centre_x centre_y distance farthest unit_distance span_x span_y spread} {
    expr {[dict exists $record $key] ? [format %.2f [dict get $record $key]] : ""}
  }]
  puts $stream [join [list $name [dict get $record master] [dict get $record kind] [dict get $record parent] \
    [dict get $record level] [format %.2f [dict get $record x]] [format %.2f [dict get $record y]] \
    [llength [dict get $record registers]] [llength [dict get $record srams]] [llength [dict get $record gates]] \
    [dict get $record buffers] [format %.2f [dict get $record wire]] {*}$placed] ,]
}
close $stream

# Write the summary
set summary_file [file join $report_dir clock_structure.txt]
set text [open $summary_file w]
proc say {line} {
  puts $::text $line
  puts $line
}
set free_wire [tcl::mathop::+ 0.0 {*}[lmap record [dict values $free_nets] { dict get $record wire }]]
set buffer_pins [tcl::mathop::+ 0.0 {*}[lmap record [dict values $buffers] { dict get $record pin_ff }]]
set sink_pins [tcl::mathop::+ 0.0 {*}[lmap record [dict values $sinks] { dict get $record pin_ff }]]
set levels [lmap record [dict values $buffers] { dict get $record level }]
say "Clock structure of $clock_port"
say "layout $layout, Liberty at $corner"
say ""
say "Free-running part"
say [format "  buffers and inverters  %6d, %d levels" [dict size $buffers] [tcl::mathfunc::max 0 {*}$levels]]
say [format "  nets                   %6d, %.1f um of routed wire, %.1f um of it from the port to the first buffer" \
  [dict size $free_nets] $free_wire [dict get $free_nets [$port_net getName] wire]]
say [format "  sinks                  %6d" [dict size $sinks]]
say [format "  input pin capacitance  %8.1f fF at buffers, %.1f fF at sinks" $buffer_pins $sink_pins]
if {[llength $unrouted_nets]} {
  say "  [llength $unrouted_nets] clock nets have no routing and count as zero wire, such as [lrange $unrouted_nets 0 4]"
}

# Report the sinks by kind and level
say ""
say "Sinks by kind, with their level (buffers from the port)"
say [format "  %-40s %6s %9s %6s %6s %6s" kind sinks "pins fF" "min" mean max]
set kinds {}
dict for {name sink} $sinks {
  dict lappend kinds [dict get $sink group] $name
}
foreach kind [lsort [dict keys $kinds]] {
  set names [dict get $kinds $kind]
  set kind_levels [lmap name $names { dict get $sinks $name level }]
  set pins [tcl::mathop::+ 0.0 {*}[lmap name $names { dict get $sinks $name pin_ff }]]
  lassign [summary $kind_levels] count least mean median most
  say [format "  %-40s %6d %9.1f %6d %6.1f %6d" $kind $count $pins $least $mean $most]
}

# Report the buffers by level
# The gates and registers of a level hang on the nets that its buffers drive.
say ""
say "Buffers by level"
say [format "  %5s %7s %7s %10s %6s %9s  %s" level buffers fanout "wire um" gates registers masters]
set by_level {}
dict for {name record} $buffers {
  dict lappend by_level [dict get $record level] $name
}
set sink_levels {}
dict for {name sink} $sinks {
  dict lappend sink_levels [dict get $sink level] [dict get $sink kind]
}
foreach level [lsort -integer [dict keys $by_level]] {
  set names [dict get $by_level $level]
  set level_sinks [expr {[dict exists $sink_levels $level] ? [dict get $sink_levels $level] : {}}]
  set level_gates [llength [lsearch -all -exact $level_sinks gate]]
  set level_others [expr {[llength $level_sinks] - $level_gates}]
  set masters {}
  set fanout 0
  foreach name $names {
    set record [dict get $buffers $name]
    dict incr masters [regsub {_ASAP7_75t_\w+$} [dict get $record master] ""]
    incr fanout [dict get $record fanout]
  }
  set wire [buffer_wire $names]
  set listing [join [lmap master [lsort -dictionary [dict keys $masters]] { string cat $master " " [dict get $masters $master] }] ", "]
  say [format "  %5d %7d %7d %10.1f %6d %9d  %s" $level [llength $names] $fanout $wire $level_gates $level_others $listing]
}

# Report the buffers by master and by name
foreach {title key} {"Buffers by master" master "Buffers by name, numbers taken out" pattern} {
  say ""
  say $title
  set groups {}
  dict for {name record} $buffers {
    dict lappend groups [expr {$key eq "master" ? [dict get $record master] : [name_pattern $name]}] $name
  }
  foreach group [lsort -dictionary [dict keys $groups]] {
    set names [dict get $groups $group]
    set wire [buffer_wire $names]
    set group_levels [lmap name $names { dict get $buffers $name level }]
    say [format "  %-28s %5d  levels %2d to %2d, %8.1f um" $group [llength $names] \
      [tcl::mathfunc::min {*}$group_levels] [tcl::mathfunc::max {*}$group_levels] $wire]
  }
}

# Report the gate levels by unit
say ""
say "Gate levels by unit (gates on a path longer than the unit's shortest)"
set unit_gates {}
dict for {name sink} $sinks {
  if {[dict get $sink kind] eq "gate"} {
    dict lappend unit_gates [dict get $sink unit] [dict get $sink level]
  }
}
foreach unit [lsort -dictionary [dict keys $unit_gates]] {
  set unit_levels [dict get $unit_gates $unit]
  set shortest [tcl::mathfunc::min {*}$unit_levels]
  set longer [llength [lmap level $unit_levels { expr {$level > $shortest ? $level : [continue]} }]]
  say [format "  %-20s %4d gates, levels %2d to %2d, %4d longer" $unit [llength $unit_levels] $shortest \
    [tcl::mathfunc::max {*}$unit_levels] $longer]
}

# Report the balancing buffers
say ""
say "Buffers that only add balancing delay"
set marked {}
foreach {rule title} {chain "chain links (one load, a buffer)" single_gate "gate buffers (one load, a clock gate)"
    below_shortest "below the shortest path of every unit they feed"} {
  set names [dict keys [dict filter $buffers script {name record} { expr {$rule in [dict get $record balancing]} }]]
  foreach name $names {
    dict set marked $name 1
  }
  say [format "  %-52s %5d buffers, %8.1f um" $title [llength $names] [buffer_wire $names]]
}
say [format "  %-52s %5d buffers, %8.1f um" "any of these" [dict size $marked] [buffer_wire [dict keys $marked]]]

# Report the gated branches
say ""
say "Gated branches by gate kind, gates below gates included"
say [format "  %-24s %6s %6s %8s %10s %10s %10s %8s %8s" kind gates "free" buffers "wire um" registers "median um" "max um" "unit um"]
set kinds {}
dict for {name record} $gates {
  dict lappend kinds [dict get $record kind] $name
}
set total_buffers 0
set total_wire 0.0
foreach kind [lsort [dict keys $kinds]] {
  set names [dict get $kinds $kind]
  set kind_buffers [tcl::mathop::+ 0 {*}[lmap name $names { dict get $gates $name buffers }]]
  set kind_wire [tcl::mathop::+ 0.0 {*}[lmap name $names { dict get $gates $name wire }]]
  set clocked [tcl::mathop::+ 0 {*}[lmap name $names { dict get $gates $name clocked }]]
  set free [llength [lmap name $names { expr {[dict get $gates $name parent] eq "" ? $name : [continue]} }]]
  set distances [lmap name $names { expr {[dict exists $gates $name distance] ? [dict get $gates $name distance] : [continue]} }]
  set unit_distances [lmap name $names {
    expr {[dict exists $gates $name unit_distance] ? [dict get $gates $name unit_distance] : [continue]}
  }]
  lassign [summary $distances] count least mean median most
  lassign [summary $unit_distances] unit_count unit_least unit_mean unit_median unit_most
  incr total_buffers $kind_buffers
  set total_wire [expr {$total_wire + $kind_wire}]
  say [format "  %-24s %6d %6d %8d %10.1f %10d %10s %10s %8s" $kind [llength $names] $free $kind_buffers $kind_wire \
    $clocked [expr {$count ? [format %.1f $median] : "-"}] [expr {$count ? [format %.1f $most] : "-"}] \
    [expr {$unit_count ? [format %.1f $unit_median] : "-"}]]
}
set free [dict size [dict filter $gates script {name record} { expr {[dict get $record parent] eq ""} }]]
say [format "  %-24s %6d %6d %8d %10.1f" total [dict size $gates] $free $total_buffers $total_wire]
say "  free: gates on the free-running part; median and max: distance from a gate to the centre of the clock pins"
say "  that its branch reaches, x plus y; unit: median distance to the centre of its unit's registers"

# Report the gates farthest from their registers
say ""
say "Gates farthest from the centre of their registers"
set farthest {}
dict for {name record} $gates {
  if {[dict exists $record distance]} {
    lappend farthest [list $name [dict get $record distance] [dict get $record clocked]]
  }
}
foreach item [lrange [lsort -real -decreasing -index 1 $farthest] 0 19] {
  say [format "  %-56s %7.1f um, %4d clock pins" {*}$item]
}
# Report the branches whose sinks spread widely
# A branch's own registers and SRAMs count, not those of the gates below it. Such a branch reaches its far
# sinks late, which the timed clock report shows with its latest arrival.
say ""
say "Gated branches whose sinks spread over $spread_limit um, width plus height"
set spread {}
dict for {name record} $gates {
  if {[dict exists $record spread] && [dict get $record spread] > $spread_limit} {
    lappend spread [list $name [dict get $record clocked] [dict get $record spread] [dict get $record span_x] \
      [dict get $record span_y]]
  }
}
say [format "  %-56s %6s %9s %8s %8s" gate sinks "spread um" "x um" "y um"]
foreach item [lsort -real -decreasing -index 2 $spread] {
  say [format "  %-56s %6d %9.1f %8.1f %8.1f" {*}$item]
}
say "  [llength $spread] of [dict size $gates] gated branches"
close $text
puts "wrote $summary_file, $buffer_file and $gate_file"
