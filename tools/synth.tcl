# Synthesis script

# Arguments from tools/synth.mk
# The level's constraints and defines come from SYNTH_SDC and SYNTH_DEFINES, which default to those of the
# 1.0 GHz level.
lassign $argv top out lanes
set sources [lrange $argv 3 end]
set sdc constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc $::env(SYNTH_SDC)
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    set defines $::env(SYNTH_DEFINES)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# Slow corner libraries
# LVT comes first so that it is preferred, SLVT follows for the critical paths, and the SRAM comes last
# because the first library sets the units.
foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x32.lib

# Leave out flops that have no scan twin, latches and the larger clock gates
# Every flop must map to DFFHQN, which the scan swap replaces by SDFH after the floorplan. The scan flops
# themselves come in with that swap. The x1p and xp cells are barred as in the platform, against congestion.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

# Tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the source by name and polarity
# Sign-off compares the netlist with the RTL register by register, and cannot follow registers that are
# joined, dropped as constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Source, with the level's defines
set options {}
foreach define $defines {
    lappend options -define $define
}
if {$lanes ne ""} {
    lappend options -parameter LANES=$lanes
}
read_rtl -top $top {*}$options $sources

# Functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Keep every clock gate, the forward bus gate among them, whose enable is tied high
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *]

# Keep the reset bypass cells as instantiated
set_dont_touch [get_cells -hierarchical -filter "ref_name == AO22x1_ASAP7_75t_L || ref_name == INVx1_ASAP7_75t_L" *]

# Build, with the inner stages that guide the equivalence check
synthesize -stages $out/stages

# Netlist
write_netlist $out/$top.v

# Reports
report_results
report_cell_usage -flat
report_wns -max
report_tns -max
report_checks -group_path_count 5 -format end
