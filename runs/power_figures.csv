workload,test,total_mw,internal_mw,switching_mw,leakage_mw,forward_pipe_mw,forward_registers_mw,forward_clock_mw,forward_bus_buffers_mw,sram_mw_left_out,ratio_to_load_pct,bar_pct,verdict,annotated_pins_pct,window_start_ns,window_end_ns,window_ns,simulator,netlist,netlist_sha256,spef,spef_sha256
load,workload,18.707,11.611,6.963,0.134,3.358,1.225,0.285,1.848,22.576,100.0,,reference,100.00,6784,12141,5357,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 1), bench seed 1",build/power/inputs/7_eco.v,36ad61cda411cfc0,build/signoff/sculptor_bse/parasitics/TT.spef,7bca163ff6b1930c
idle,idle,2.134,1.170,0.789,0.175,3.359,1.225,0.285,1.849,22.551,11.4,15,pass,100.00,9856,29856,20000,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 1), bench seed 1",build/power/inputs/7_eco.v,36ad61cda411cfc0,build/signoff/sculptor_bse/parasitics/TT.spef,7bca163ff6b1930c
prach16,prach16,7.455,4.527,2.785,0.142,3.359,1.225,0.285,1.849,22.556,39.8,40,pass,100.00,2415,8582,6167,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 1), bench seed 1",build/power/inputs/7_eco.v,36ad61cda411cfc0,build/signoff/sculptor_bse/parasitics/TT.spef,7bca163ff6b1930c
prach16_strided,prach16_strided,7.095,4.309,2.634,0.152,3.358,1.225,0.285,1.848,22.556,37.9,40,pass,100.00,3321,9515,6194,"simulator 2026-12-14 3b6340a265dc of tools/README.rst, zero delay, flops start at random values (seed 1), bench seed 1",build/power/inputs/7_eco.v,36ad61cda411cfc0,build/signoff/sculptor_bse/parasitics/TT.spef,7bca163ff6b1930c
