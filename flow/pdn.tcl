# Power grid

source [file join [file dirname [info script]] setup.tcl]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# Each layer joins only its neighbours. A via stack from M5 straight to M8 leaves M6 and M7 landing pads as
# long as the M8 strap is wide, past the 0.64 um that the rules allow, so M6 and M7 carry straps of their
# own. They stay narrow and 10.8 um apart, which leaves the forward bus about nine tenths of the M6 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Join the layers
# The cut pitches keep V6 cuts 45 nm apart and the M8 to M9 arrays within the kit's rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed the SRAMs
# Each SRAM draws its 2 mW through M4 rails 8.36 um long. A core M5 strap crosses it once or twice, so the
# macro grid adds M5 straps every 1.536 um over it, which the core M6 straps then collect.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.648 -pitch 1.536 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 3_pdn
