name,x_um,y_um,gates_fed,ungated_registers_fed
clock_tap_g_bank_0,182.8,33.3,8,0
clock_tap_g_bank_1,157.5,54.7,18,8
clock_tap_g_bank_2,160.9,40.9,16,0
clock_tap_g_bank_3,175.3,19.6,15,0
clock_tap_g_lane_0,50.1,103.3,17,0
clock_tap_g_lane_1,115.3,112.7,21,1
clock_tap_g_lane_2,43.6,48.2,32,0
clock_tap_g_lane_3,105.0,96.3,18,0
clock_tap_g_lane_4,27.6,47.1,19,0
clock_tap_g_lane_5,96.9,73.3,25,0
clock_tap_spare_root_ICGx1_0,120.8,75.5,8,5
clock_tap_u_apb_bridge,178.4,123.3,2,3
clock_tap_u_control,174.4,82.2,3,36
clock_tap_u_derotation,18.0,103.3,7,0
clock_tap_u_derotation_u_zc_phase,167.7,70.9,9,9
clock_tap_u_register_file,173.4,102.2,10,9
clock_tap_u_selector,199.6,91.4,5,5
