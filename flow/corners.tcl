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
