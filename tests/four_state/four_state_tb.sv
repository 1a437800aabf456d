// Four-state reset check

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLOCK_HALF_NS = 0.5;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 2.3;
  localparam real SAMPLE_NS = 4.0;
  localparam real RESET_NS = 64.0;

  reg clk;
  reg pclk;
  reg rst_n;
  reg presetn;
  reg re_valid;
  reg re_sos;
  reg re_last;
  reg [95:0] re_data;
  reg [255:0] fwd_in;
  reg slot_strobe;
  reg [11:0] paddr;
  reg psel;
  reg penable;
  reg pwrite;
  reg [31:0] pwdata;
  reg scan_en;
  reg scan_mode;
  reg [15:0] scan_in;
  wire [255:0] fwd_out;
  wire steer_valid;
  wire [5:0] steer_access_beam;
  wire [5:0] steer_donor_beam;
  wire [3:0] steer_window;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire [15:0] scan_out;

  integer failures;
  reg skip_reset;
  reg [31:0] read_data;

  sculptor_bse dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .re_valid(re_valid),
    .re_sos(re_sos),
    .re_last(re_last),
    .re_data(re_data),
    .fwd_in(fwd_in),
    .fwd_out(fwd_out),
    .slot_strobe(slot_strobe),
    .steer_valid(steer_valid),
    .steer_access_beam(steer_access_beam),
    .steer_donor_beam(steer_donor_beam),
    .steer_window(steer_window),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Generate the clocks
  initial begin
    clk = 0;
    forever #(CLOCK_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Report one unknown output
  task automatic check_signal(input string name, input logic [31:0] value, input string when);
    if ($isunknown(value)) begin
      failures = failures + 1;
      if (failures <= 20)
        $display("[%0t] unknown %s = %b %s", $time, name, value, when);
    end
  endtask

  // Check every control output
  task automatic check_outputs(input string when);
    check_signal("steer_valid", steer_valid, when);
    check_signal("steer_access_beam", steer_access_beam, when);
    check_signal("steer_donor_beam", steer_donor_beam, when);
    check_signal("steer_window", steer_window, when);
    check_signal("irq", irq, when);
    check_signal("pready", pready, when);
    check_signal("pslverr", pslverr, when);
    check_signal("scan_out", scan_out, when);
  endtask

  // Run one transfer
  task automatic transfer(input reg write, input reg [11:0] address, input reg [31:0] data);
    integer cycles;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1;
    @(negedge pclk);
    penable = 1;
    cycles = 0;
    #(SAMPLE_NS);
    check_outputs("in an access phase");
    while (pready !== 1'b1 && cycles < 40) begin
      @(negedge pclk);
      #(SAMPLE_NS);
      check_outputs("in an access phase");
      cycles = cycles + 1;
    end
    if (pready !== 1'b1) begin
      failures = failures + 1;
      $display("[%0t] no PREADY for 0x%03h", $time, address);
    end
    read_data = prdata;
    if (!write)
      check_signal("prdata", prdata, "at PREADY of a read");
    @(negedge pclk);
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  initial begin
    failures = 0;
    skip_reset = $test$plusargs("bad");
    re_valid = 0;
    re_sos = 0;
    re_last = 0;
    re_data = 0;
    fwd_in = 0;
    slot_strobe = 0;
    paddr = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;

    // Hold both resets
    rst_n = skip_reset;
    presetn = skip_reset;
    if (skip_reset)
      $display("[%0t] resets skipped", $time);
    #(RESET_NS);
    rst_n = 1;
    presetn = 1;
    $display("[%0t] resets released", $time);

    // Check every cycle
    repeat (4) @(posedge pclk);
    repeat (200) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    // Access the registers
    transfer(0, 12'h000, 32'h0);
    $display("[%0t] ID reads %h", $time, read_data);
    transfer(1, 12'h034, 32'h1234_5678);
    transfer(0, 12'h034, 32'h0);
    $display("[%0t] THRESHOLD reads %h", $time, read_data);
    repeat (200) begin
      @(negedge clk);
      check_outputs("after the accesses");
    end

    // Give the verdict
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d unknown values", failures);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
