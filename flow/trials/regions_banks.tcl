# Trial regions of the bank engines

# Put each engine above its SRAM pair
set unit_regions {}
for {set bank 0} {$bank < 4} {incr bank} {
  set left [expr {57.024 + 25.36 * $bank}]
  lappend unit_regions bank_$bank "g_bank\\\[$bank\\\].*" $left 45.4 [expr {$left + 25.36}] 69.4
}
