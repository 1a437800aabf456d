cluster,cells,flops,delay_cells,x_um,y_um,spread_um
control,29,4,1,180.7,61.1,2.5
grid_0_0,19,2,1,15.7,15.8,2.3
grid_0_1,19,2,1,15.8,42.1,2.0
grid_0_2,19,2,1,15.8,68.6,2.1
grid_0_3,19,2,1,15.8,94.9,1.9
grid_0_4,19,2,1,15.8,121.3,1.9
grid_1_0,19,2,1,39.4,15.7,2.1
grid_1_1,19,2,1,39.2,42.2,2.7
grid_1_2,19,2,1,39.3,68.6,2.6
grid_1_3,19,2,1,39.3,94.9,1.8
grid_1_4,19,2,1,39.3,121.4,2.6
grid_2_2,19,2,1,62.7,68.5,2.4
grid_2_3,19,2,1,62.7,95.0,2.6
grid_2_4,19,2,1,62.7,121.5,2.3
grid_3_2,19,2,1,86.2,68.6,2.4
grid_3_3,19,2,1,86.1,94.9,2.5
grid_3_4,19,2,1,86.2,121.4,2.7
grid_4_2,19,2,1,109.6,68.6,2.7
grid_4_3,19,2,1,109.6,95.0,2.4
grid_4_4,19,2,1,109.7,121.3,2.2
grid_5_2,19,2,1,133.1,68.5,2.2
grid_5_3,19,2,1,133.0,95.0,2.2
grid_5_4,19,2,1,133.0,121.4,3.0
grid_6_2,19,2,1,156.6,68.7,1.9
grid_6_3,19,2,1,156.5,95.0,2.8
grid_6_4,19,2,1,156.5,121.4,3.0
grid_7_0,19,2,1,180.1,15.8,2.1
grid_7_1,19,2,1,180.0,42.2,2.9
grid_7_2,19,2,1,180.1,68.5,2.1
grid_7_3,19,2,1,180.0,95.0,2.5
grid_7_4,19,2,1,180.0,121.4,1.9
grid_8_0,19,2,1,203.4,15.8,2.4
grid_8_1,19,2,1,203.5,42.1,2.9
grid_8_2,19,2,1,203.4,68.6,2.2
grid_8_3,19,2,1,203.5,95.0,2.3
grid_8_4,19,2,1,203.4,121.3,2.2
mouth_0,7,0,4,70.0,45.6,0.8
mouth_1,7,0,4,95.3,45.9,1.5
mouth_2,7,0,4,120.7,45.7,1.1
mouth_3,7,0,4,146.1,45.9,1.3
register_file,29,4,1,192.3,65.2,2.9
root,3,0,0,102.7,66.6,14.4
selector,29,4,1,182.0,29.6,2.5
