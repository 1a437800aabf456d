// Testbench at another lane count

// The testbench never overrides the design's parameters, as sign-off requires, so this configuration hands
// the testbench's LANES to the design.
config sculptor_bse_lanes;
  design sculptor_bse_tb;
  instance sculptor_bse_tb.dut use #(.LANES(sculptor_bse_tb.LANES));
endconfig
