# Floorplan

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Sum cell area as after the scan swap
# The sum only gives the utilisation that this netlist takes in the frozen outline.
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::micron / $::micron}
}

set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend srams $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "cells %.1f um2 after scan swap, macros %.1f um2" $cell_area $macro_area]

# Set the outline
# The outline was frozen with the RTL (specification, Floorplan): 12,243.0 um2 of cells after the scan swap
# and 2,809.0 um2 of SRAMs at 54% and 1.6:1, in whole rows of 0.27 um and sites of 0.054 um. It stays the
# same for any later netlist, which only changes the utilisation printed here.
set core_width 211.140
set core_height 132.030
set site_width 0.054
puts [format "core %.3f x %.3f um, %.1f um2, %.3f:1, utilisation %.2f%% of this netlist" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {$core_width / $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die and rows
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
keep_routing_layers

# Pair the SRAMs by bank
# Sorted names put each bank's set A ahead of its set B.
set srams [lmap entry [lsort -dictionary -index 0 [lmap inst $srams { list [$inst getName] $inst }]] { lindex $entry 1 }]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $micron}]
set sram_height [expr {double([$sram_master getHeight]) / $micron}]
set pair_count [expr {[llength $srams] / 2}]

# Size the pin channel
# Both SRAMs of a pair bring their 75 signal pins into one channel, and those leave it northwards on M3
# and M5, about 48 tracks a micron. Half of them are kept for straps and vias, so 150 pins need
# 6.3 um; the channel is 8.64 um wide so that the mouth stays open.
set channel_width 8.64
set pair_width [expr {2 * $sram_width + $channel_width}]
set bank_row_width [expr {$pair_count * $pair_width}]

# Place the pairs on the south edge
# Set B is mirrored to face set A across the channel, and pairs stand back to back.
set bank_row_left [expr {$core_left + round(($core_width - $bank_row_width) / 2 / $site_width) * $site_width}]
set sram_top [expr {$core_bottom + $sram_height}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set set_a [lindex $srams [expr {2 * $pair}]]
  set set_b [lindex $srams [expr {2 * $pair + 1}]]
  set left [expr {$bank_row_left + $pair * $pair_width}]
  place_macro -macro_name [$set_b getName] -location [list $left $core_bottom] -orientation MY -exact
  place_macro -macro_name [$set_a getName] -location [list [expr {$left + $sram_width + $channel_width}] $core_bottom] \
    -orientation R0 -exact
  $set_a setPlacementStatus FIRM
  $set_b setPlacementStatus FIRM
  puts [format "bank %d: %s MY and %s R0 at x %.3f" $pair [$set_b getName] [$set_a getName] $left]
}

# Keep cells off the SRAMs and channels
# The channels carry the SRAM pin wires alone, and their hold buffers stand at the mouths.
set sram_halo 1.08
set keep_out [list [expr {$bank_row_left - $sram_halo}] $core_bottom \
  [expr {$bank_row_left + $bank_row_width + $sram_halo}] [expr {$sram_top + $sram_halo}]]
set keep_out_box [lmap value $keep_out { expr {round($value * $micron)} }]
odb::dbBlockage_create $block {*}$keep_out_box

# Cut the rows out of the keep-out
lassign $keep_out_box keep_left keep_bottom keep_right keep_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_top || [$box yMax] <= $keep_bottom} continue
  if {[$box xMax] <= $keep_left || [$box xMin] >= $keep_right} continue
  set site [$row getSite]
  set step [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set left_sites [expr {($keep_left - $origin_x) / $step}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
  }
  set right_start [expr {($keep_right - $origin_x + $step - 1) / $step}]
  if {$right_start < $sites} {
    odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right_start * $step}] $origin_y $orient \
      HORIZONTAL [expr {$sites - $right_start}] $step
  }
}

# Place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Spread pins along an edge
proc place_edge_pins {edge layer pitch targets low high} {
  set targets [lsort -real -index 1 $targets]
  set positions {}
  set last [expr {$low - $pitch}]
  foreach pair $targets {
    set last [expr {max([lindex $pair 1], $last + $pitch)}]
    lappend positions $last
  }
  set next [expr {$high + $pitch}]
  for {set i [expr {[llength $positions] - 1}]} {$i >= 0} {incr i -1} {
    set next [expr {min([lindex $positions $i], $next - $pitch)}]
    lset positions $i $next
  }
  foreach pair $targets position $positions {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name [lindex $pair 0] -layer $layer -location $location -force_to_die_boundary
  }
}

# Spread ports evenly over a stretch
proc spread {ports from to} {
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set targets {}
  set i 0
  foreach port $ports {
    lappend targets [list $port [expr {$from + $i * $step}]]
    incr i
  }
  return $targets
}

# List bus bits in order
proc bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Place the forward bus in the south band
# fwd_out takes the heights of fwd_in, so each bit crosses the block on one track.
set band_low [expr {$core_bottom + 1.0}]
set band_high [expr {$sram_top - 1.0}]
set forward_in [spread [bits fwd_in*] $band_low $band_high]
set forward_out [spread [bits fwd_out*] $band_low $band_high]
place_edge_pins east M4 0.144 $forward_out 0 $die_height

# Place the RE inputs at the broadcast spine
set spine [expr {($sram_top + $core_top) / 2}]
set resource_elements [concat {re_valid re_sos re_last} [bits re_data*]]
set half_span [expr {0.192 * [llength $resource_elements] / 2}]
set west_targets [concat $forward_in \
  [spread $resource_elements [expr {$spine - $half_span}] [expr {$spine + $half_span}]]]
place_edge_pins west M4 0.144 $west_targets 0 $die_height

# Place test and clock pins on the north edge
# Each clk scan chain covers one column of the core and starts and ends at its top.
set clk_chains 15
set column_width [expr {$core_width / $clk_chains}]
set north_targets {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set centre [expr {$core_left + ($chain + 0.5) * $column_width}]
  lappend north_targets [list "scan_in\[$chain\]" [expr {$centre - $column_width / 4}]]
  lappend north_targets [list "scan_out\[$chain\]" [expr {$centre + $column_width / 4}]]
}
set middle [expr {$die_width / 2}]
lappend north_targets [list clk $middle] [list rst_n [expr {$middle + 1}]]
lappend north_targets [list scan_en [expr {$middle - 1}]] [list scan_mode [expr {$middle - 2}]]

# Place steering, strobe and APB pins
set steering [concat steer_valid [bits steer_access_beam*] [bits steer_donor_beam*] [bits steer_window*]]
set north_targets [concat $north_targets \
  [spread $steering [expr {$core_left + 0.56 * $core_width}] [expr {$core_left + 0.64 * $core_width}]]]
lappend north_targets [list slot_strobe [expr {$core_left + 0.68 * $core_width}]]
set apb [concat pclk presetn psel penable pwrite [bits paddr*] [bits pwdata*] [bits prdata*] pready pslverr irq]
set north_targets [concat $north_targets \
  [spread $apb [expr {$core_left + 0.72 * $core_width}] [expr {$core_left + 0.97 * $core_width}]]]
lappend north_targets [list "scan_in\[$clk_chains\]" [expr {$core_left + 0.98 * $core_width}]]
lappend north_targets [list "scan_out\[$clk_chains\]" [expr {$core_left + 0.99 * $core_width}]]
place_edge_pins north M5 0.192 $north_targets 0 $die_width

# Check every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

save_stage 1_floorplan
