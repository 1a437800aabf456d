# Setup paths of a routed layout at the slow corner under a given set of constraints
#
# Writes one line for each endpoint of clk whose setup slack lies below the margin: the endpoint, the
# startpoint, the slack, the data arrival and required times and the number of cells on the path, and a
# full report with the clock paths of the worst endpoints. scripts/path_classes.py sorts them into the path classes of
# runs/release_1.5.rst. Times are in ps.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout [setting PATHS_LAYOUT ""]
set spef [setting PATHS_SPEF ""]
set constraints [setting PATHS_SDC constraints/func_1200.sdc]
set output [setting PATHS_OUTPUT build/paths/endpoints.tsv]
set margin_ps [setting PATHS_MARGIN 20]

foreach {role file} [list layout $layout parasitics $spef constraints $constraints] {
  if {$file eq "" || ![file isfile $file] || [file size $file] == 0} {
    error "the $role file '$file' is missing or empty"
  }
}
if {![string is double -strict $margin_ps]} {
  error "PATHS_MARGIN must be a number of ps, not '$margin_ps'"
}

# Slow corner libraries, the three threshold flavours that a layout may hold
set platform [file join $::env(FLOW_HOME) platforms asap7]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_def $layout

read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Every clk endpoint below the margin, worst path to each
set report_count [setting PATHS_REPORT_COUNT 400]
set paths [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin_ps]

file mkdir [file dirname $output]
set out [open $output w]
puts $out "endpoint\tstartpoint\tslack_ps\tarrival_ps\trequired_ps\tcells"
set count 0
foreach end $paths {
  set end_clock [$end target_clk]
  if {$end_clock eq "NULL" || [sta::get_full_name $end_clock] ne "clk"} {
    continue
  }
  set pins [[$end path] pins]
  # The path begins at the clock source: its startpoint is the register clock pin on it, or the input port
  set start_pin [lindex $pins end]
  foreach pin [lreverse $pins] {
    if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} {
      set start_pin $pin
      break
    }
  }
  set slack [expr {[$end slack] * 1e12}]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  # Cells on the path: each output pin on it
  set cells 0
  foreach pin $pins {
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      incr cells
    }
  }
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d" \
    [sta::get_full_name [$end pin]] [sta::get_full_name $start_pin] $slack $arrival $required $cells]
  incr count
}
close $out

# Full reports of the worst endpoints, with the clock paths
report_checks -path_delay max -group_path_count $report_count -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > [file rootname $output].rpt
puts "endpoints of clk below $margin_ps ps: $count, written to $output"
