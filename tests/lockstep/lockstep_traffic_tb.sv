// Random traffic for the lockstep

`timescale 1ns / 1ps

module lockstep_traffic_tb;

  // Register addresses
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_INT_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_INT_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_OCC_DELAY = 12'h018;
  localparam logic [11:0] ADDRESS_WIN_LEN = 12'h01C;
  localparam logic [11:0] ADDRESS_SEQ_N = 12'h020;
  localparam logic [11:0] ADDRESS_SEQ_ROOT = 12'h024;
  localparam logic [11:0] ADDRESS_SEQ_PHASE0 = 12'h028;
  localparam logic [11:0] ADDRESS_SEQ_STEP0 = 12'h02C;
  localparam logic [11:0] ADDRESS_SEQ_SCALE = 12'h030;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h034;
  localparam logic [11:0] ADDRESS_BEAM_ENABLE_LO = 12'h038;
  localparam logic [11:0] ADDRESS_BEAM_ENABLE_HI = 12'h03C;
  localparam logic [11:0] ADDRESS_DROPPED_RE = 12'h040;
  localparam logic [11:0] ADDRESS_CODEBOOK = 12'h100;
  localparam logic [11:0] ADDRESS_DONOR_MAP = 12'h200;

  // Timing rules of the specification
  localparam int RE_SPACING = 11;
  localparam int COMPUTE_RESET_CYCLES = 64;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int APB_WAIT_LIMIT = 200;
  localparam real CLOCK_HALF_NS = 0.5;
  localparam real PCLK_HALF_NS = 5.0;

  // Design ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic re_valid;
  logic re_sos;
  logic re_last;
  logic [95:0] re_data;
  logic [255:0] fwd_in;
  logic slot_strobe;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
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

  // Run settings and counts
  int seed;
  longint cycles;
  longint cycle;
  real pclk_phase_ns;
  int errors;
  longint re_count;
  longint strobe_count;
  longint write_count;
  longint read_count;
  longint error_responses;
  longint compute_resets;
  longint bus_resets;
  longint steer_count;
  longint irq_rises;
  bit irq_last;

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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk = 0;
    forever #(CLOCK_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #(pclk_phase_ns);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Count cycles, steering pulses and interrupt edges
  always @(posedge clk) begin
    cycle++;
    if (steer_valid === 1'b1)
      steer_count++;
    if (irq === 1'b1 && !irq_last)
      irq_rises++;
    irq_last = irq === 1'b1;
  end

  // Draw true with the given chance in a thousand
  function automatic bit chance(input int per_thousand);
    return $urandom_range(0, 999) < per_thousand;
  endfunction

  // Draw a sequence length, mostly a prime of the specification's range
  function automatic logic [10:0] draw_length();
    int primes[6] = '{139, 839, 1627, 571, 31, 2};
    if (chance(800))
      return primes[$urandom_range(0, 5)];
    return $urandom_range(1, 2047);
  endfunction

  // Draw a beam enable word
  function automatic logic [31:0] draw_enables();
    case ($urandom_range(0, 5))
      0: return 32'hFFFF_FFFF;
      1: return 32'h0000_0000;
      2: return 32'h0000_FFFF;
      3: return 32'h1111_1111 << $urandom_range(0, 3);
      4: return 32'h0000_0001 << $urandom_range(0, 31);
      default: return $urandom();
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Compute clock inputs
  // ------------------------------------------------------------------

  // Send REs at least the RE spacing apart, in bursts with pauses
  task automatic drive_res();
    int gap;
    gap = RE_SPACING;
    forever begin
      @(negedge clk);
      re_valid = 0;
      re_sos = $urandom_range(0, 1);
      re_last = $urandom_range(0, 1);
      if (gap > 0)
        gap--;
      if (gap == 0 && chance(600)) begin
        re_valid = 1;
        re_sos = chance(120);
        re_last = chance(25);
        for (int i = 0; i < 3; i++)
          re_data[32*i +: 32] = $urandom();
        re_count++;
        gap = chance(5) ? $urandom_range(RE_SPACING, 1500) : $urandom_range(RE_SPACING, RE_SPACING + 6);
      end
    end
  endtask

  // Pulse the slot strobe now and then, sometimes twice in a short time
  task automatic drive_strobes();
    forever begin
      @(negedge clk);
      slot_strobe = 0;
      if (chance(2)) begin
        slot_strobe = 1;
        strobe_count++;
      end
    end
  endtask

  // Move the forward bus
  task automatic drive_forward();
    forever begin
      @(negedge clk);
      for (int i = 0; i < 8; i++)
        fwd_in[32*i +: 32] = $urandom();
    end
  endtask

  // ------------------------------------------------------------------
  // APB
  // ------------------------------------------------------------------

  // Make one APB3 transfer, given up when presetn falls
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    if (presetn !== 1'b1)
      return;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom();
    @(negedge pclk);
    penable = 1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1)
        break;
      if (pready === 1'b1) begin
        if (write)
          write_count++;
        else
          read_count++;
        if (pslverr === 1'b1)
          error_responses++;
        break;
      end
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        errors++;
        $display("[%0t] ERROR transfer to %h not finished after %0d pclk cycles", $realtime, address, waited);
        break;
      end
    end
    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

  // Write settings and read registers in random order
  // ENABLE stays set most of the time so that strobes open occasions, and window lengths stay short so
  // that timeouts come often.
  task automatic drive_registers();
    logic [10:0] length;
    forever begin
      repeat ($urandom_range(0, 40))
        @(negedge pclk);
      case ($urandom_range(0, 19))
        0, 1: transfer(1, ADDRESS_CTRL, {30'd0, chance(150), chance(900)});
        2, 3: transfer(1, ADDRESS_COMMIT, 32'd1);
        4: transfer(1, ADDRESS_OCC_DELAY, chance(100) ? $urandom_range(0, 65535) : $urandom_range(0, 300));
        5: transfer(1, ADDRESS_WIN_LEN, chance(50) ? $urandom_range(0, 65535) : $urandom_range(0, 250));
        6: begin
          length = draw_length();
          transfer(1, ADDRESS_SEQ_N, length);
          transfer(1, ADDRESS_SEQ_SCALE, chance(900) ? (1 << 24) / length : $urandom_range(0, 24'hFF_FFFF));
        end
        7: transfer(1, $urandom_range(0, 2) == 0 ? ADDRESS_SEQ_ROOT
                       : ($urandom_range(0, 1) == 0 ? ADDRESS_SEQ_PHASE0 : ADDRESS_SEQ_STEP0),
                    $urandom_range(0, 2047));
        8: transfer(1, ADDRESS_THRESHOLD, chance(800) ? $urandom_range(0, 255) : $urandom());
        9: transfer(1, ADDRESS_BEAM_ENABLE_LO, draw_enables());
        10: transfer(1, ADDRESS_BEAM_ENABLE_HI, draw_enables());
        11: transfer(1, ADDRESS_CODEBOOK + 4 * $urandom_range(0, 63), $urandom());
        12: transfer(1, ADDRESS_DONOR_MAP + 4 * $urandom_range(0, 15), $urandom());
        13: transfer(1, ADDRESS_INT_ENABLE, $urandom_range(0, 15));
        14: transfer(1, ADDRESS_INT_STATUS, $urandom_range(0, 15));
        15: transfer(1, ADDRESS_DROPPED_RE + 4 * $urandom_range(0, 2), $urandom());
        16: transfer(1, 4 * $urandom_range(0, 1023), $urandom());
        default: transfer(0, chance(700) ? 4 * $urandom_range(0, 26) : 4 * $urandom_range(0, 1023), 0);
      endcase
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Assert each domain's reset alone or both together, at a random time and for at least its minimum
  task automatic drive_resets();
    int kind;
    forever begin
      #($urandom_range(5000, 60000) * 1.0 + $urandom_range(0, 999) / 1000.0);
      kind = $urandom_range(0, 2);
      if (kind != 1) begin
        rst_n = 0;
        compute_resets++;
      end
      if (kind != 0) begin
        presetn = 0;
        bus_resets++;
      end
      if (kind == 1)
        #(PCLK_HALF_NS * 2 * $urandom_range(BUS_RESET_CYCLES, 3 * BUS_RESET_CYCLES) + $urandom_range(0, 999) / 1000.0);
      else
        #(CLOCK_HALF_NS * 2 * $urandom_range(COMPUTE_RESET_CYCLES, 4 * COMPUTE_RESET_CYCLES) + $urandom_range(0, 999) / 1000.0);
      rst_n = 1;
      if (kind == 2 && chance(500))
        #($urandom_range(0, 100) * 1.0);
      presetn = 1;
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 300000;
    void'($urandom(seed));
    pclk_phase_ns = $urandom_range(0, 9999) / 1000.0;
    cycle = 0;
    errors = 0;
    re_count = 0;
    strobe_count = 0;
    write_count = 0;
    read_count = 0;
    error_responses = 0;
    compute_resets = 0;
    bus_resets = 0;
    steer_count = 0;
    irq_rises = 0;
    irq_last = 0;
    rst_n = 0;
    presetn = 0;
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
    $display("lockstep traffic: seed %0d, %0d cycles, pclk phase %0.3f ns", seed, cycles, pclk_phase_ns);

    // Release both resets after their minimum length
    #(CLOCK_HALF_NS * 2 * (COMPUTE_RESET_CYCLES + 7));
    rst_n = 1;
    presetn = 1;

    fork
      drive_res();
      drive_strobes();
      drive_forward();
      drive_registers();
      drive_resets();
    join_none

    // Report progress and end after the set number of cycles
    while (cycle < cycles) begin
      repeat (50000)
        @(posedge clk);
      $display("lockstep traffic: %0d cycles, %0d REs, %0d strobes, %0d steering pulses, %0d irq rises, %0d writes, %0d reads, %0d resets of clk, %0d of pclk",
               cycle, re_count, strobe_count, steer_count, irq_rises, write_count, read_count, compute_resets,
               bus_resets);
    end
    $display("lockstep traffic: %0d APB error responses", error_responses);
    if (errors == 0)
      $display("TRAFFIC PASS");
    else
      $display("TRAFFIC FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
