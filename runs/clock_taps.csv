name,x_um,y_um,gates_fed,ungated_registers_fed
clock_tap_g_bank_0,114.8,60.3,16,0
clock_tap_g_bank_1,132.2,64.1,18,6
clock_tap_g_bank_2,129.4,54.4,16,0
clock_tap_g_bank_3,167.4,36.0,18,0
clock_tap_g_lane_0,31.0,44.1,13,0
clock_tap_g_lane_1,105.1,109.8,14,0
clock_tap_g_lane_2,36.4,47.1,18,0
clock_tap_g_lane_3,103.5,87.1,15,1
clock_tap_g_lane_4,50.5,100.0,13,0
clock_tap_g_lane_5,133.5,117.0,14,2
clock_tap_spare_root_ICGx1_0,123.0,77.9,3,1
clock_tap_u_apb_bridge,191.5,105.4,6,3
clock_tap_u_control,199.6,75.5,3,22
clock_tap_u_derotation,17.0,106.8,5,0
clock_tap_u_derotation_u_zc_phase,176.2,75.2,9,25
clock_tap_u_register_file,190.4,76.8,7,11
clock_tap_u_selector,192.2,33.6,4,5
