seed,workload,test,total_mw,internal_mw,switching_mw,leakage_mw,forward_pipe_mw,forward_registers_mw,forward_clock_mw,forward_bus_buffers_mw,sram_mw_left_out,ratio_to_load_pct,bar_pct,verdict,annotated_pins_pct,window_start_ns,window_end_ns,window_ns,simulator,netlist,netlist_sha256,spef,spef_sha256
1,load,workload,18.833,11.803,6.896,0.135,3.338,1.231,0.286,1.820,2.342,100.0,,reference,100.00,6784,12141,5357,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 1), bench seed 1",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
1,idle,idle,2.105,1.202,0.729,0.174,3.338,1.231,0.286,1.820,1.031,11.2,15,pass,100.00,9856,29856,20000,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 1), bench seed 1",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
1,prach16,prach16,7.482,4.611,2.727,0.144,3.338,1.231,0.286,1.821,1.601,39.7,40,pass,100.00,2415,8582,6167,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 1), bench seed 1",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
1,prach16_strided,prach16_strided,7.115,4.382,2.580,0.153,3.338,1.231,0.286,1.820,1.598,37.8,40,pass,100.00,3321,9515,6194,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 1), bench seed 1",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
2,load,workload,18.833,11.803,6.896,0.135,3.334,1.230,0.286,1.818,2.342,100.0,,reference,100.00,6784,12141,5357,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 2), bench seed 2",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
2,idle,idle,2.105,1.202,0.729,0.174,3.336,1.231,0.286,1.819,1.031,11.2,15,pass,100.00,9856,29856,20000,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 2), bench seed 2",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
2,prach16,prach16,7.482,4.611,2.727,0.144,3.334,1.230,0.286,1.817,1.601,39.7,40,pass,100.00,2415,8582,6167,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 2), bench seed 2",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
2,prach16_strided,prach16_strided,7.115,4.382,2.580,0.153,3.334,1.230,0.286,1.818,1.598,37.8,40,pass,100.00,3321,9515,6194,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 2), bench seed 2",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
3,load,workload,18.833,11.803,6.896,0.135,3.335,1.231,0.286,1.819,2.342,100.0,,reference,100.00,6784,12141,5357,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 3), bench seed 3",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
3,idle,idle,2.106,1.202,0.729,0.174,3.337,1.231,0.286,1.820,1.031,11.2,15,pass,100.00,9856,29856,20000,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 3), bench seed 3",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
3,prach16,prach16,7.482,4.611,2.727,0.144,3.337,1.231,0.286,1.820,1.601,39.7,40,pass,100.00,2415,8582,6167,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 3), bench seed 3",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
3,prach16_strided,prach16_strided,7.115,4.382,2.580,0.153,3.337,1.231,0.286,1.820,1.598,37.8,40,pass,100.00,3321,9515,6194,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 3), bench seed 3",build/power/inputs/7_eco.v,4e7a7e4f09b5854f,build/power/inputs/TT.spef,8d4afcb3d56fd089
