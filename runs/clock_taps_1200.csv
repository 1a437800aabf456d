name,x_um,y_um,gates_fed,ungated_registers_fed
clock_tap_g_bank_0,79.3,57.6,18,0
clock_tap_g_bank_1,100.9,68.7,15,0
clock_tap_g_bank_2,109.2,58.2,18,0
clock_tap_g_bank_3,144.3,56.6,19,4
clock_tap_g_lane_0,30.1,48.7,18,0
clock_tap_g_lane_1,109.3,91.9,19,1
clock_tap_g_lane_2,54.9,94.6,15,1
clock_tap_g_lane_3,164.9,55.5,15,20
clock_tap_g_lane_4,40.0,89.2,17,1
clock_tap_g_lane_5,122.1,113.5,26,0
clock_tap_spare_root_ICGx1_0,119.4,79.5,5,0
clock_tap_u_apb_bridge,178.9,118.1,3,3
clock_tap_u_control,184.8,71.7,4,30
clock_tap_u_derotation,17.3,68.7,9,0
clock_tap_u_derotation_u_zc_phase,178.7,33.6,9,3
clock_tap_u_register_file,181.5,95.7,10,8
clock_tap_u_selector,202.2,80.3,5,5
