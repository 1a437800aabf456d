# Spare clock gates on scan_en

# Follow a net back to the scan_en port
# Repairs rebuffer the scan_en tree with buffers, delay cells and pairs of inverters, so a net counts as
# scan_en when only such cells lead back to the port and the inverters on the way come in pairs.
proc from_scan_enable {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return 0
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# List the spare clock gates whose enable is scan_en
# A gate that an ECO has given another enable is left out.
proc spare_gates_on_scan_enable {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL" && [from_scan_enable $net]} {
      lappend gates $inst
    }
  }
  return $gates
}
