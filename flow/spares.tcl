# Spare cells

# Kinds of each cluster
# A plain cluster serves a small fix anywhere in the core. The clusters at the register file, the
# selector and the control unit carry twice the logic and four flops, because a change of function
# most often lands there. The library has no multiplexer, so AO22 and OA22 stand in for one. The delay
# cells at each SRAM channel mouth can pad the SRAM inputs, where the worst hold of the layout is.
set spare_kinds {
  plain {
    ICGx1 1 SDFHx1 2 TIELOx1 1 TIEHIx1 1 INVx1 2 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AO21x1 1 AO22x1 1
    OA22x2 1 AOI22x1 1 OAI22x1 1 XOR2x2 1 BUFx2 1 HB1xp67 1
  }
  unit {
    ICGx1 1 SDFHx1 4 TIELOx1 1 TIEHIx1 1 INVx1 4 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 AO21x1 2 AO22x1 2
    OA22x2 1 AOI22x1 1 OAI22x1 1 XOR2x2 1 BUFx2 1 HB1xp67 1
  }
  mouth {
    TIELOx1 1 HB1xp67 2 HB2xp67 1 HB4xp67 1 BUFx2 2
  }
  root {
    ICGx1 1 TIELOx1 1 OR2x2 1
  }
}
set spare_units {u_register_file register_file u_selector selector u_control control}

# Find the sites of the clusters
# Plain clusters stand on a grid of 9 by 5 over the core, less the points on the SRAM band, so that
# every point of the logic lies within about 18 um of one. Unit clusters stand at the middle of their
# unit's cells after global placement.
set spare_block [ord::get_db_block]
set spare_micron [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]
set spare_macros [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
  [lmap inst [$spare_block getInsts] { expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]} }]]
set band_left [[[lindex $spare_macros 0] getBBox] xMin]
set band_right [[[lindex $spare_macros end] getBBox] xMax]
set band_top 0
foreach macro $spare_macros {
  set band_top [expr {max($band_top, [[$macro getBBox] yMax])}]
}
set band_margin [expr {2 * $spare_micron}]

# The root cluster's gate clocks every other spare gate. It stands at the middle of the core, where the
# clock tree's trunk passes.
set spare_sites [list root root [expr {([$spare_core xMin] + [$spare_core xMax]) / 2.0}] \
  [expr {([$spare_core yMin] + [$spare_core yMax]) / 2.0}]]
set columns 9
set rows 5
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$spare_core xMin] + ($column + 0.5) * [$spare_core dx] / $columns}]
    set y [expr {[$spare_core yMin] + ($row + 0.5) * [$spare_core dy] / $rows}]
    if {$x > $band_left - $band_margin && $x < $band_right + $band_margin && $y < $band_top + $band_margin} continue
    lappend spare_sites [format "grid_%d_%d" $column $row] plain $x $y
  }
}

foreach {prefix name} $spare_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$spare_block getInsts] {
    if {![string match "$prefix.*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "no cell of $prefix to place its spare cluster by"
  }
  lappend spare_sites $name unit [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Find the SRAM channel mouths
# Facing SRAM pairs leave a narrow channel that carries their pins. Its mouth is at the top of the band.
set mouth 0
foreach left [lrange $spare_macros 0 end-1] right [lrange $spare_macros 1 end] {
  set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
  if {$gap <= 0 || $gap > 20 * $spare_micron} continue
  set x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0}]
  set y [expr {max([[$left getBBox] yMax], [[$right getBBox] yMax]) + 1.0 * $spare_micron}]
  lappend spare_sites "mouth_$mouth" mouth $x $y
  incr mouth
}
if {$mouth == 0} {
  error "found no SRAM channel for the delay spares"
}

# Make the cells of each cluster
# Every input is tied low by the cluster's own tie cell and every output stays open. A cluster's flops
# are clocked through its spare clock gate, whose test input is scan_mode, so that they shift with the
# chains and never clock in functional mode. The gate's enable is scan_en rather than a tie: both are 0
# in functional mode, but with a tie the timer also finds no clock at the flops in shift, where it then
# times the chain links behind them in no mode at all. Each flop's output gets a net for the stitch.
# The cluster gates take their clock from the root cluster's gate, with the same enable and test input,
# so that in functional mode the free-running tree reaches one spare gate and not one a cluster. A later
# metal ECO that clocks a new register from a cluster's gate gives that gate the register's own enable,
# and the root gate the OR of scan_en and that enable through the root cluster's spare OR2, so that the
# spare branch runs only while the new register loads.
set spare_db [ord::get_db]
set clock_net [[$spare_block findBTerm clk] getNet]
set scan_mode_net [[$spare_block findBTerm scan_mode] getNet]
set scan_enable_net [[$spare_block findBTerm scan_en] getNet]
set row_height [[lindex [$spare_block getRows] 0] getSite]
set row_height [$row_height getHeight]
set spare_cells {}
set spare_tie_nets {}
set spare_count 0
set spare_area 0.0
foreach {site kind x y} $spare_sites {
  set prefix "spare_$site"
  set tie_net [odb::dbNet_create $spare_block "${prefix}_tie_low"]
  lappend spare_tie_nets $tie_net
  set gate_net ""
  set offset 0
  set line 0
  foreach {type count} [dict get $spare_kinds $kind] {
    set master [$spare_db findMaster "${type}_ASAP7_75t_L"]
    if {$master eq "NULL"} {
      error "no master ${type}_ASAP7_75t_L for the spares"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $spare_block $master "${prefix}_${type}_$index"]
      incr spare_count
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $spare_micron / $spare_micron}]

      # Lay the cluster out in three short rows for the legaliser
      $inst setLocation [expr {round($x) + $offset}] [expr {round($y) + $line * $row_height}]
      $inst setPlacementStatus PLACED
      set line [expr {($line + 1) % 3}]
      if {$line == 0} {
        incr offset [$master getWidth]
      }

      switch -glob $type {
        TIELO* {
          [$inst findITerm L] connect $tie_net
        }
        TIEHI* {
        }
        ICG* {
          set gate_net [odb::dbNet_create $spare_block "${prefix}_clock"]
          if {$kind eq "root"} {
            [$inst findITerm CLK] connect $clock_net
            set root_clock_net $gate_net
          } else {
            [$inst findITerm CLK] connect $root_clock_net
          }
          [$inst findITerm ENA] connect $scan_enable_net
          [$inst findITerm SE] connect $scan_mode_net
          [$inst findITerm GCLK] connect $gate_net
        }
        SDFH* {
          [$inst findITerm CLK] connect $gate_net
          [$inst findITerm D] connect $tie_net
          [$inst findITerm SE] connect $scan_enable_net
          [$inst findITerm QN] connect [odb::dbNet_create $spare_block "${prefix}_${type}_${index}_qn"]
        }
        default {
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
              $pin connect $tie_net
            }
          }
          lappend spare_cells $inst
        }
      }
      if {[string match TIE* $type]} {
        lappend spare_cells $inst
      }
    }
  }
  puts [format "spare cluster %s (%s) at (%.1f, %.1f) um" $prefix $kind [expr {$x / $spare_micron}] [expr {$y / $spare_micron}]]
}

# Keep the spare logic through every repair
# The flops and clock gates stay free, because the tree builder must rebuild their clock nets.
foreach inst $spare_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $spare_tie_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts [format "spares: %d cells in %d clusters, %.1f um2" $spare_count [expr {[llength $spare_sites] / 4}] $spare_area]

# Record the count for the later stages
set spare_file [open [file join $layout_dir spares.txt] w]
puts $spare_file $spare_count
close $spare_file
