# Trial regions of the lanes

# Put each lane in a column of its own above the engines
set unit_regions {}
for {set lane 0} {$lane < 6} {incr lane} {
  set left [expr {2.16 + 211.14 * $lane / 6.0}]
  lappend unit_regions lane_$lane "g_lane\\\[$lane\\\].*" $left 70.0 [expr {$left + 211.14 / 6.0}] 134.19
}
