cluster,cells,flops,delay_cells,x_um,y_um,spread_um
control,29,4,1,174.8,84.9,2.4
grid_0_0,19,2,1,15.8,15.8,2.2
grid_0_1,19,2,1,15.8,42.2,2.6
grid_0_2,19,2,1,15.8,68.6,3.0
grid_0_3,19,2,1,15.8,94.9,2.1
grid_0_4,19,2,1,15.8,121.3,2.2
grid_1_0,19,2,1,39.3,15.8,2.4
grid_1_1,19,2,1,39.2,42.2,2.5
grid_1_2,19,2,1,39.3,68.6,2.2
grid_1_3,19,2,1,39.3,95.0,2.6
grid_1_4,19,2,1,39.3,121.4,2.0
grid_2_2,19,2,1,62.8,68.6,2.0
grid_2_3,19,2,1,62.7,95.0,2.4
grid_2_4,19,2,1,62.8,121.4,1.8
grid_3_2,19,2,1,86.2,68.5,2.4
grid_3_3,19,2,1,86.2,95.1,2.8
grid_3_4,19,2,1,86.1,121.4,2.0
grid_4_2,19,2,1,109.6,68.6,2.3
grid_4_3,19,2,1,109.6,95.0,2.0
grid_4_4,19,2,1,109.6,121.4,2.2
grid_5_2,19,2,1,133.1,68.5,2.7
grid_5_3,19,2,1,133.1,94.9,2.1
grid_5_4,19,2,1,133.1,121.5,2.4
grid_6_2,19,2,1,156.5,68.6,2.3
grid_6_3,19,2,1,156.5,94.9,2.2
grid_6_4,19,2,1,156.6,121.4,2.9
grid_7_0,19,2,1,180.0,15.8,2.7
grid_7_1,19,2,1,180.1,42.2,2.0
grid_7_2,19,2,1,180.0,68.6,3.4
grid_7_3,19,2,1,180.0,95.0,2.0
grid_7_4,19,2,1,180.0,121.3,2.7
grid_8_0,19,2,1,203.5,15.8,1.8
grid_8_1,19,2,1,203.5,42.1,2.2
grid_8_2,19,2,1,203.5,68.6,3.5
grid_8_3,19,2,1,203.6,95.0,2.2
grid_8_4,19,2,1,203.5,121.5,2.8
mouth_0,7,0,4,70.1,45.7,1.2
mouth_1,7,0,4,95.3,45.7,1.0
mouth_2,7,0,4,120.8,45.7,0.8
mouth_3,7,0,4,146.1,46.0,1.3
register_file,29,4,1,179.0,101.0,2.6
selector,29,4,1,200.9,87.3,2.3
