cluster,cells,flops,delay_cells,x_um,y_um,spread_um
control,29,4,1,211.3,70.4,14.6
grid_0_0,19,2,1,18.6,15.6,12.5
grid_0_1,19,2,1,23.0,45.0,24.6
grid_0_2,19,2,1,21.3,70.7,30.1
grid_0_3,19,2,1,36.9,97.1,6.0
grid_0_4,19,2,1,26.0,131.8,22.1
grid_1_0,19,2,1,22.1,22.4,39.9
grid_1_1,19,2,1,21.7,45.7,3.9
grid_1_2,19,2,1,38.5,66.5,6.1
grid_1_3,19,2,1,35.3,94.8,4.3
grid_1_4,19,2,1,35.6,132.4,11.2
grid_2_2,19,2,1,63.8,69.5,4.0
grid_2_3,19,2,1,67.3,96.8,3.6
grid_2_4,19,2,1,53.8,129.9,1.7
grid_3_2,19,2,1,94.9,68.4,6.8
grid_3_3,19,2,1,95.9,99.8,4.7
grid_3_4,19,2,1,76.8,125.5,14.0
grid_4_2,19,2,1,103.7,68.4,19.4
grid_4_3,19,2,1,106.3,98.3,7.1
grid_4_4,19,2,1,106.5,119.4,6.8
grid_5_2,19,2,1,118.8,74.7,16.1
grid_5_3,19,2,1,115.2,96.7,7.4
grid_5_4,19,2,1,120.7,131.2,23.8
grid_6_2,19,2,1,166.4,75.8,17.8
grid_6_3,19,2,1,160.9,100.3,21.0
grid_6_4,19,2,1,158.4,126.3,3.7
grid_7_0,19,2,1,167.0,12.8,14.5
grid_7_1,19,2,1,180.2,32.6,46.2
grid_7_2,19,2,1,182.1,52.5,4.8
grid_7_3,19,2,1,159.3,101.8,2.3
grid_7_4,19,2,1,179.3,132.2,14.0
grid_8_0,19,2,1,207.4,14.5,4.2
grid_8_1,19,2,1,206.6,31.8,7.7
grid_8_2,19,2,1,211.5,64.6,4.6
grid_8_3,19,2,1,210.9,78.4,6.5
grid_8_4,19,2,1,209.9,130.5,8.0
mouth_0,7,0,4,62.2,60.5,0.6
mouth_1,7,0,4,92.3,62.4,0.5
mouth_2,7,0,4,95.5,63.6,0.4
mouth_3,7,0,4,165.1,4.1,2.5
register_file,29,4,1,210.1,82.1,40.2
root,3,0,0,105.0,72.0,21.7
selector,29,4,1,205.8,39.6,2.6
