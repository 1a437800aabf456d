# Timing corners

# Name the Liberty files of a corner
proc corner_libraries {corner} {
  set files {}
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
  }
  return $files
}

# Read the typical and fast corners
# The slow libraries of the setup stay loaded and become scene ss, so that setup at ss, hold at ff and
# the clock slew at tt are seen in one session. The SRAM has one view, which serves every scene. The
# scenes keep the wire parasitics of the setup.
foreach corner {TT FF} {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}
set sram_library $platform/lib/NLDM/fakeram7_256x32.lib
define_scene ss -liberty [concat [corner_libraries SS] $sram_library]
define_scene tt -liberty [concat [corner_libraries TT] $sram_library]
define_scene ff -liberty [concat [corner_libraries FF] $sram_library]

# Report slack by corner
proc report_slack {stage} {
  foreach {scene side check} {ss max setup ss min hold tt max setup tt min hold ff max setup ff min hold} {
    set worst [sta::worst_slack -$side -scene $scene]
    set total [sta::total_negative_slack -$side -scene $scene]
    puts [format "%s: %s at %s, worst slack %.1f ps, total negative slack %.1f ps" $stage $check $scene \
      $worst $total]
  }
}

# Count the cells
proc cell_count {} {
  llength [[ord::get_db_block] getInsts]
}

# Extract the routed wires
# The technology LEF gives the cuts no resistance, so they take the platform's RC settings first. Each
# scene reads the file on its own, because one read leaves the fast scene with a few ps of hold unseen.
proc extract_routed_wires {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach scene {ss tt ff} {
    read_spef -corner $scene $spef
  }
}

# Check that every spare cell is kept
# The placement stage writes how many it made, in its own folder unless another is named.
proc check_spares {{folder ""}} {
  if {$folder eq ""} {
    set folder $::layout_dir
  }
  set file [open [file join $folder spares.txt]]
  set expected [string trim [read $file]]
  close $file
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr count
    }
  }
  if {$count != $expected} {
    error "$count spare cells left of $expected"
  }
  puts "spares: all $count kept"
}

# Open the spare clock gates for the timer
# A spare gate's enable is scan_en, which functional mode holds at 0, so the timer sees no clock below it,
# and the tree builder and hold repair would leave its flops alone. Those flops shift with the chains, so
# each such enable is taken off scan_en for these steps, which leaves it unknown to the timer, and put
# back afterwards. Repairs may replace the scan_en net in between, so each enable goes back to the net of
# the cell that drove it, or to the port's net if that cell is gone. The clock report finds the same
# gates with the same query.
source [file join [file dirname [info script]] scan_enable.tcl]
proc open_spare_gates {} {
  set opened {}
  foreach inst [spare_gates_on_scan_enable] {
    set enable [$inst findITerm ENA]
    set net [$enable getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [[$pin getInst] getName]
      }
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $enable disconnect
    $net setDoNotTouch $kept
    lappend opened [list [$inst getName] $driver]
  }
  puts "[llength $opened] spare clock gates opened"
  return $opened
}
proc close_spare_gates {opened} {
  set block [ord::get_db_block]
  foreach item $opened {
    lassign $item name driver
    set net [[$block findBTerm scan_en] getNet]
    if {$driver ne "" && [$block findInst $driver] ne "NULL"} {
      foreach pin [[$block findInst $driver] getITerms] {
        if {[$pin isOutputSignal]} {
          set net [$pin getNet]
        }
      }
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [[$block findInst $name] findITerm ENA] connect $net
    $net setDoNotTouch $kept
  }
  puts "[llength $opened] spare clock gates back on scan_en"
}
