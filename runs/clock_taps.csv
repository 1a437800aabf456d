name,x_um,y_um,gates_fed,ungated_registers_fed
clock_tap_g_bank_0,189.8,32.3,5,0
clock_tap_g_bank_1,170.3,47.4,11,0
clock_tap_g_bank_2,150.3,47.9,26,4
clock_tap_g_bank_3,174.3,18.2,15,0
clock_tap_g_lane_0,38.3,45.8,27,0
clock_tap_g_lane_1,85.3,88.7,11,0
clock_tap_g_lane_2,57.1,83.0,13,0
clock_tap_g_lane_3,103.9,93.0,13,0
clock_tap_g_lane_4,32.1,49.0,14,0
clock_tap_g_lane_5,122.0,110.6,14,5
clock_tap_spare_root_ICGx1_0,123.8,72.2,8,2
clock_tap_u_apb_bridge,178.1,122.7,2,3
clock_tap_u_control,179.3,78.7,3,22
clock_tap_u_derotation,27.1,111.6,7,0
clock_tap_u_derotation_u_zc_phase,163.6,72.0,8,26
clock_leg_u_forward_pipe_repeater_1,107.3,51.4,1,0
clock_tap_u_register_file,173.2,100.0,10,7
clock_tap_u_selector,200.1,90.0,5,7
