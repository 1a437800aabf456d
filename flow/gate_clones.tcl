# Clone the clock gates of spread branches
# Placement puts some registers of a gated branch far from the rest, where their data goes: bank 0's
# set B energy registers stand by their SRAM at the west end of the SRAM row and by the bank's list
# logic at the east end. The tree below one gate then runs over the whole spread, and its far registers
# come late. After placement, each gate's clock sinks are parted into clusters, in which every sink lies
# within the link distance of another (x plus y). The cluster nearest the gate stays on it, and each
# other cluster of at least the least number of sinks whose centre lies further from the gate than the
# reach gets a clone of the gate at its centre, with the same clock, enable and test enable, so that the
# clone opens in the same cycles. Smaller or nearer clusters stay on the gate. The forward pipe's gate, the
# spare gates and the SRAM gates are left alone, since their branches are built apart.

# Find the root of a point's cluster
proc root_of {parent_var index} {
  upvar $parent_var parent
  while {[lindex $parent $index] != $index} {
    set up [lindex $parent [lindex $parent $index]]
    lset parent $index $up
    set index $up
  }
  return $index
}

# Part a list of points into clusters by single linkage
# Each point is {x y}, and each cluster a list of indexes. The points are sorted by x, so that a point is
# compared only with those less than the link distance to its left.
proc link_clusters {points link} {
  set count [llength $points]
  set parent [lrepeat $count 0]
  for {set index 0} {$index < $count} {incr index} {
    lset parent $index $index
  }
  set order [lsort -real -indices [lmap point $points { lindex $point 0 }]]
  for {set at 0} {$at < $count} {incr at} {
    set this [lindex $order $at]
    lassign [lindex $points $this] x y
    for {set back [expr {$at - 1}]} {$back >= 0} {incr back -1} {
      set other [lindex $order $back]
      lassign [lindex $points $other] other_x other_y
      if {$x - $other_x > $link} break
      if {abs($x - $other_x) + abs($y - $other_y) <= $link} {
        set root_a [root_of parent $this]
        set root_b [root_of parent $other]
        if {$root_a != $root_b} {
          lset parent $root_a $root_b
        }
      }
    }
  }
  set clusters {}
  for {set index 0} {$index < $count} {incr index} {
    dict lappend clusters [root_of parent $index] $index
  }
  dict values $clusters
}

# Clone the spread gates
# Returns the list of clones made, each as {gate clone sinks distance}.
proc clone_spread_gates {link reach least excluded} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set made {}
  set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  foreach gate $gates {
    set name [$gate getName]
    if {[lsearch -exact $excluded $name] >= 0 || [string match spare_* $name]} continue
    set clock_net [[$gate findITerm CLK] getNet]
    set output_net [[$gate findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $output_net eq "NULL"} continue
    set sinks {}
    set points {}
    foreach iterm [$output_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks $iterm
      lappend points [list [expr {$x / $micron}] [expr {$y / $micron}]]
    }
    if {[llength $sinks] < 2 * $least} continue
    lassign [$gate getLocation] gate_x gate_y
    set gate_x [expr {$gate_x / $micron}]
    set gate_y [expr {$gate_y / $micron}]

    # Measure each cluster from the gate
    set measured {}
    foreach cluster [link_clusters $points $link] {
      set xs [lmap index $cluster { lindex $points $index 0 }]
      set ys [lmap index $cluster { lindex $points $index 1 }]
      set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set distance [expr {abs($centre_x - $gate_x) + abs($centre_y - $gate_y)}]
      lappend measured [list $distance $centre_x $centre_y $cluster]
    }
    set measured [lsort -real -index 0 $measured]

    # Give each far cluster but the nearest its own clone
    set number 0
    foreach item [lrange $measured 1 end] {
      lassign $item distance centre_x centre_y cluster
      if {[llength $cluster] < $least || $distance <= $reach} continue
      incr number
      set clone_name "${name}_clone$number"
      set clone [odb::dbInst_create $block [$gate getMaster] $clone_name]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set clone_net [odb::dbNet_create $block "${clone_name}_gclk"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach index $cluster {
        set iterm [lindex $sinks $index]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation [expr {round($centre_x * $micron)}] [expr {round($centre_y * $micron)}]
      $clone setPlacementStatus PLACED
      lappend made [list $name $clone_name [llength $cluster] [format %.1f $distance]]
    }
  }
  return $made
}
