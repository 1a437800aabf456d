# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap each flop for its scan twin
# The reset synchroniser flops have no scan twin, so the query leaves them out. SI stays open until the
# chains are stitched after global placement.
set swapped 0
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    if {[string match *DFF* $master_name]} {
      dict incr left_out $master_name
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"
dict for {master_name count} $left_out {
  puts "left $count $master_name unscanned"
}

# Report the area
report_design_area

save_stage 2_scan_swap
