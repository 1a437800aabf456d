// Traffic and directed cases for the transaction comparison

`timescale 1ns / 1ps

module transaction_traffic_tb;

  // Register addresses
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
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
  localparam logic [11:0] ADDRESS_OVERLAP_COUNT = 12'h044;
  localparam logic [11:0] ADDRESS_OVERRUN_COUNT = 12'h048;
  localparam logic [11:0] ADDRESS_RESULT_INFO = 12'h050;
  localparam logic [11:0] ADDRESS_RESULT_PAIR = 12'h060;
  localparam logic [11:0] ADDRESS_RESULT_ENERGY = 12'h064;
  localparam logic [11:0] ADDRESS_CODEBOOK = 12'h100;
  localparam logic [11:0] ADDRESS_DONOR_MAP = 12'h200;

  // Timing rules of the specification
  localparam int RE_SPACING = 11;
  localparam int COMPUTE_RESET_CYCLES = 64;
  localparam int APB_WAIT_LIMIT = 200;
  localparam real CLOCK_HALF_NS = 0.5;
  localparam real PCLK_HALF_NS = 5.0;

  // Rules of the bench
  // Release 1.4 writes results at most 87 cycles after an occasion's end and a slower design within
  // 150, so an open on the same set and every access that sees results, set state, counters or causes
  // may differ from 20 to 200 cycles after the end. The traffic keeps out of that span.
  localparam int SET_BUSY_GAP = 20;
  localparam int SET_FREE_GAP = 200;
  localparam int START_MARGIN = 5;
  localparam int FLIGHT_CYCLES = 64;
  localparam int DRAIN_CYCLES = 3000;

  // Access classes
  localparam int ACCESS_FREE = 0;
  localparam int ACCESS_AFTER_END = 1;
  localparam int ACCESS_QUIET = 2;

  // Directed cases
  // Every stream carries I = 128 times its weight and Q = 0, and the sequence scale is 0, so a beam
  // with even phases sums to 127 (x + jy) per RE, with x and y made of the weights. A block of 12 REs
  // then gives the energy floor(2322576 (x^2 + y^2) / 65536) exactly.
  localparam int STREAM_WEIGHT [4] = '{8, 4, 2, 1};
  localparam int DIRECTED_OCCASIONS = 8;
  localparam int DIRECTED_WINDOW = 400;
  localparam int BLOCK_RES = 12;
  localparam int BLOCK_PITCH = 140;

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
  string mode;
  int seed;
  longint cycles;
  longint edge_count;
  real pclk_phase_ns;
  int errors;
  bit stopping;
  longint re_count;
  longint strobe_count;
  longint strobes_withheld;
  longint write_count;
  longint read_count;
  longint accesses_withheld;
  longint error_responses;
  longint steer_count;
  longint occasion_ends;
  longint successive_inserts;
  logic [15:0] last_steering;
  int drivers_running;
  bit ruled_access_running;

  // Occasion ends of release 1.4
  bit set_used [0:1];
  longint set_close_edge [0:1];
  bit ended_before;
  longint last_close_edge;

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

  // Report an error of the traffic
  function automatic void report(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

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

  // ------------------------------------------------------------------
  // Occasions of release 1.4
  // ------------------------------------------------------------------

  // Tell the cycles from a set's last end to an open, or a large number for a set never used
  function automatic longint open_gap(input longint open_edge, input bit tag);
    if (!set_used[tag])
      return longint'(1) << 40;
    return open_edge - set_close_edge[tag];
  endfunction

  // Tell whether a gap lies where the two designs may disagree
  function automatic bit gap_unsettled(input longint gap);
    return gap >= SET_BUSY_GAP && gap <= SET_FREE_GAP;
  endfunction

  // Count edges, follow the closes and check each open against the set rule
  // The pins and state are read before the edge takes effect, as the design sees them.
  always @(posedge clk) begin
    edge_count++;
    if (dut.u_reference.u_control.open_due === 1'b1
        && gap_unsettled(open_gap(edge_count, dut.u_reference.u_control.new_tag)))
      report($sformatf("open on set %0d %0d cycles after that set's last end", dut.u_reference.u_control.new_tag,
                       open_gap(edge_count, dut.u_reference.u_control.new_tag)));
    if (dut.u_reference.u_control.close === 1'b1) begin
      set_used[dut.u_reference.u_control.current_tag] = 1;
      set_close_edge[dut.u_reference.u_control.current_tag] = edge_count;
      ended_before = 1;
      last_close_edge = edge_count;
      occasion_ends++;
    end
    if (dut.u_reference.access === 1'b1
        && access_class(dut.u_reference.access_write, {dut.u_reference.access_word, 2'b00}) != ACCESS_FREE
        && ended_before && gap_unsettled(edge_count - last_close_edge))
      report($sformatf("access to 0x%03h %0d cycles after an occasion's end", {dut.u_reference.access_word, 2'b00},
                       edge_count - last_close_edge));
  end

  // Tell whether a strobe sampled at the next edge keeps to the set rule
  // A strobe that is ignored or refused opens nothing. Otherwise its open edge, set and delay are
  // fixed now, because no other open can come before it.
  function automatic bit strobe_allowed();
    longint open_edge;
    int delay;
    bit tag;
    if (dut.u_reference.u_control.enable !== 1'b1 || dut.u_reference.u_control.scheduled !== 1'b0)
      return 1;
    delay = dut.u_reference.u_control.commit_pending ? dut.u_reference.u_control.occ_delay
                                                      : dut.u_reference.u_control.occ_delay_force;
    open_edge = edge_count + 1 + delay + 1;
    tag = dut.u_reference.u_control.opened_before & ~dut.u_reference.u_control.last_tag;
    return !gap_unsettled(open_gap(open_edge, tag));
  endfunction

  // Count updates that enter a bank's list two cycles after the previous one entered it
  for (genvar bank = 0; bank < 4; bank++) begin : g_list_watch
    for (genvar side = 0; side < 2; side++) begin : g_set
      realtime entered_time;

      initial
        entered_time = -100.0;

      always @(posedge clk) begin
        if (dut.u_reference.g_bank[bank].u_bank.set[side].insert_here === 1'b1
            && dut.u_reference.g_bank[bank].u_bank.set[side].ahead !== 4'hF) begin
          if ($realtime - entered_time <= 4 * CLOCK_HALF_NS)
            successive_inserts++;
          entered_time = $realtime;
        end
      end
    end
  end

  // Count steering pulses of the design
  always @(posedge clk) begin
    if (steer_valid === 1'b1) begin
      steer_count++;
      last_steering = {steer_access_beam, steer_donor_beam, steer_window};
    end
  end

  // ------------------------------------------------------------------
  // APB
  // ------------------------------------------------------------------

  // Tell the class of an access
  // Status, results, and the counters of refused opens and dropped REs change at the result or at
  // the pins, so they only keep away from the span after an end. The causes, their enables and the
  // overrun counter also follow the lanes' overruns, which a stage in the lanes moves, so they wait
  // until no occasion is open or scheduled. A CTRL write can set STEER_HOLD at a result.
  function automatic int access_class(input bit write, input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDRESS_INT_STATUS || word == ADDRESS_INT_ENABLE || word == ADDRESS_OVERRUN_COUNT)
      return ACCESS_QUIET;
    if (word == ADDRESS_STATUS || word == ADDRESS_DROPPED_RE || word == ADDRESS_OVERLAP_COUNT
        || word == ADDRESS_RESULT_INFO || (word >= ADDRESS_RESULT_PAIR && word <= 12'h07C)
        || (write && word == ADDRESS_CTRL))
      return ACCESS_AFTER_END;
    return ACCESS_FREE;
  endfunction

  // Give the cycles until the open occasion times out
  function automatic longint timeout_distance();
    longint window_length;
    window_length = dut.u_reference.u_control.win_len_force == 0 ? 1 : dut.u_reference.u_control.win_len_force;
    return dut.u_reference.u_control.window_left + (15 - dut.u_reference.u_control.window_index) * window_length;
  endfunction

  // Tell whether an access that starts now keeps to the rules
  // An access reaches the registers about 30 cycles after it is started, so an end in that time could
  // put it into the span. While a ruled access runs, the traffic sends no re_last and no strobe, and
  // such an access starts only when no open is scheduled and no timeout is near.
  function automatic bit access_allowed(input bit write, input logic [11:0] address);
    int kind;
    kind = access_class(write, address);
    if (kind == ACCESS_FREE)
      return 1;
    if (ended_before && edge_count - last_close_edge <= SET_FREE_GAP + START_MARGIN)
      return 0;
    if (slot_strobe !== 1'b0 || (re_valid === 1'b1 && re_last === 1'b1))
      return 0;
    if (dut.u_reference.u_control.scheduled !== 1'b0)
      return 0;
    if (dut.u_reference.u_control.occasion_open !== 1'b0)
      return kind == ACCESS_AFTER_END && timeout_distance() > FLIGHT_CYCLES;
    return 1;
  endfunction

  // Make one APB3 transfer
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int waited;
    read_data = 32'h0;
    error = 0;
    @(negedge pclk);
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
      if (pready === 1'b1) begin
        if (write)
          write_count++;
        else
          read_count++;
        read_data = prdata;
        error = pslverr === 1'b1;
        if (error)
          error_responses++;
        break;
      end
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        report($sformatf("transfer to %h not finished after %0d pclk cycles", address, waited));
        break;
      end
    end
    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

  // Make a transfer if the rules allow it now, and tell whether it was made
  task automatic try_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output bit made);
    logic [31:0] read_data;
    bit error;
    @(negedge pclk);
    made = access_allowed(write, address);
    if (!made) begin
      accesses_withheld++;
      return;
    end
    ruled_access_running = access_class(write, address) != ACCESS_FREE;
    transfer(write, address, data, read_data, error);
    ruled_access_running = 0;
  endtask

  // Write a register, waiting until the rules allow it
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    @(negedge pclk);
    while (!access_allowed(1, address))
      @(negedge pclk);
    ruled_access_running = access_class(1, address) != ACCESS_FREE;
    transfer(1, address, data, read_data, error);
    ruled_access_running = 0;
    if (error)
      report($sformatf("write of %h to 0x%03h gave PSLVERR", data, address));
  endtask

  // Read a register, waiting until the rules allow it
  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    @(negedge pclk);
    while (!access_allowed(0, address))
      @(negedge pclk);
    ruled_access_running = access_class(0, address) != ACCESS_FREE;
    transfer(0, address, 32'h0, data, error);
    ruled_access_running = 0;
    if (error)
      report($sformatf("read of 0x%03h gave PSLVERR", address));
  endtask

  // ------------------------------------------------------------------
  // Random traffic
  // ------------------------------------------------------------------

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

  // Send REs at least the RE spacing apart, in bursts with pauses
  task automatic drive_res();
    int gap;
    gap = RE_SPACING;
    while (!stopping) begin
      @(negedge clk);
      re_valid = 0;
      re_sos = $urandom_range(0, 1);
      re_last = $urandom_range(0, 1);
      if (gap > 0)
        gap--;
      if (gap == 0 && chance(600)) begin
        re_valid = 1;
        re_sos = chance(120);
        re_last = chance(25) && !ruled_access_running;
        for (int i = 0; i < 3; i++)
          re_data[32*i +: 32] = $urandom();
        re_count++;
        gap = chance(5) ? $urandom_range(RE_SPACING, 1500) : $urandom_range(RE_SPACING, RE_SPACING + 6);
      end
    end
    @(negedge clk);
    re_valid = 0;
  endtask

  // Pulse the slot strobe now and then, but never for an open that the set rule forbids
  // Pauses without strobes let the occasions end, so that the causes and their enables can be served.
  task automatic drive_strobes();
    while (!stopping) begin
      @(negedge clk);
      slot_strobe = 0;
      if ($urandom_range(0, 19999) == 0) begin
        repeat ($urandom_range(2000, 8000))
          @(negedge clk);
      end else if (chance(2)) begin
        if (strobe_allowed() && !ruled_access_running) begin
          slot_strobe = 1;
          strobe_count++;
        end else begin
          strobes_withheld++;
        end
      end
    end
    @(negedge clk);
    slot_strobe = 0;
  endtask

  // Move the forward bus
  task automatic drive_forward();
    forever begin
      @(negedge clk);
      for (int i = 0; i < 8; i++)
        fwd_in[32*i +: 32] = $urandom();
    end
  endtask

  // Write settings and read registers in random order
  // ENABLE stays set most of the time so that strobes open occasions, and window lengths stay short
  // so that timeouts come often. An access that the rules forbid now is left out.
  task automatic drive_registers();
    logic [10:0] length;
    bit made;
    while (!stopping) begin
      repeat ($urandom_range(0, 40))
        @(negedge pclk);

      // Serve the causes when the rules allow it
      if (access_allowed(1, ADDRESS_INT_STATUS) && chance(500)) begin
        try_transfer(0, ADDRESS_INT_STATUS, 32'h0, made);
        case ($urandom_range(0, 3))
          0: try_transfer(1, ADDRESS_INT_ENABLE, $urandom_range(0, 15), made);
          1: try_transfer(0, ADDRESS_OVERRUN_COUNT, 32'h0, made);
          2: try_transfer(1, ADDRESS_OVERRUN_COUNT, $urandom(), made);
          default: try_transfer(1, ADDRESS_INT_STATUS, $urandom_range(0, 15), made);
        endcase
        continue;
      end

      case ($urandom_range(0, 21))
        0, 1: try_transfer(1, ADDRESS_CTRL, {30'd0, chance(150), chance(900)}, made);
        2, 3: try_transfer(1, ADDRESS_COMMIT, 32'd1, made);
        4: try_transfer(1, ADDRESS_OCC_DELAY, chance(100) ? $urandom_range(0, 65535) : $urandom_range(0, 300), made);
        5: try_transfer(1, ADDRESS_WIN_LEN, chance(50) ? $urandom_range(0, 65535) : $urandom_range(0, 250), made);
        6: begin
          length = draw_length();
          try_transfer(1, ADDRESS_SEQ_N, length, made);
          try_transfer(1, ADDRESS_SEQ_SCALE, chance(900) ? (1 << 24) / length : $urandom_range(0, 24'hFF_FFFF),
                       made);
        end
        7: try_transfer(1, $urandom_range(0, 2) == 0 ? ADDRESS_SEQ_ROOT
                           : ($urandom_range(0, 1) == 0 ? ADDRESS_SEQ_PHASE0 : ADDRESS_SEQ_STEP0),
                        $urandom_range(0, 2047), made);
        8: try_transfer(1, ADDRESS_THRESHOLD, chance(800) ? $urandom_range(0, 255) : $urandom(), made);
        9: try_transfer(1, ADDRESS_BEAM_ENABLE_LO, draw_enables(), made);
        10: try_transfer(1, ADDRESS_BEAM_ENABLE_HI, draw_enables(), made);
        11: try_transfer(1, ADDRESS_CODEBOOK + 4 * $urandom_range(0, 63), $urandom(), made);
        12: try_transfer(1, ADDRESS_DONOR_MAP + 4 * $urandom_range(0, 15), $urandom(), made);
        13: try_transfer(1, ADDRESS_INT_ENABLE, $urandom_range(0, 15), made);
        14: try_transfer(1, ADDRESS_INT_STATUS, $urandom_range(0, 15), made);
        15: try_transfer(1, ADDRESS_DROPPED_RE + 4 * $urandom_range(0, 2), $urandom(), made);
        16: try_transfer(1, 4 * $urandom_range(0, 1023), $urandom(), made);
        17, 18: begin
          try_transfer(0, ADDRESS_RESULT_INFO, 32'h0, made);
          for (int k = 0; k < 8 && made; k++)
            try_transfer(0, ADDRESS_RESULT_PAIR + 4 * k, 32'h0, made);
        end
        default: try_transfer(0, chance(700) ? 4 * $urandom_range(0, 26) : 4 * $urandom_range(0, 1023), 0, made);
      endcase
    end
  endtask

  // Run the random traffic and let the last results drain
  task automatic run_random();
    drivers_running = 3;
    fork
      begin
        drive_res();
        drivers_running--;
      end
      begin
        drive_strobes();
        drivers_running--;
      end
      begin
        drive_registers();
        drivers_running--;
      end
    join_none
    while (edge_count < cycles) begin
      repeat (100000)
        @(posedge clk);
      $display("transaction traffic: %0d cycles, %0d REs, %0d strobes (%0d withheld), %0d occasion ends, %0d steering pulses, %0d writes, %0d reads (%0d withheld)",
               edge_count, re_count, strobe_count, strobes_withheld, occasion_ends, steer_count, write_count,
               read_count, accesses_withheld);
    end
    stopping = 1;
    wait (drivers_running == 0);
    repeat (DRAIN_CYCLES)
      @(posedge clk);
    $display("transaction traffic: %0d APB error responses, %0d successive inserts into one list", error_responses,
             successive_inserts);
    if (steer_count == 0 || occasion_ends == 0)
      report("no occasion ended with steering");
    if (errors == 0)
      $display("TRAFFIC PASS");
    else
      $display("TRAFFIC FAIL (%0d errors)", errors);
  endtask

  // ------------------------------------------------------------------
  // Directed cases
  // ------------------------------------------------------------------

  // Rows with even phases, one for each sum x^2 + y^2, in rising order
  int level_row [$];
  int level_sum [$];

  // Give the sum x^2 + y^2 of a row with even phases
  function automatic int row_sum(input int row);
    int x;
    int y;
    x = 0;
    y = 0;
    for (int stream = 0; stream < 4; stream++) begin
      case ((row >> (3 * stream + 1)) & 3)
        0: x += STREAM_WEIGHT[stream];
        1: y += STREAM_WEIGHT[stream];
        2: x -= STREAM_WEIGHT[stream];
        default: y -= STREAM_WEIGHT[stream];
      endcase
    end
    return x * x + y * y;
  endfunction

  // Find one row for every sum
  function automatic void find_levels();
    int row;
    int index;
    bit seen;
    for (int quarters = 0; quarters < 256; quarters++) begin
      row = 0;
      for (int stream = 0; stream < 4; stream++)
        row |= ((quarters >> (2 * stream)) & 3) << (3 * stream + 1);
      seen = 0;
      foreach (level_sum[i])
        seen |= level_sum[i] == row_sum(row);
      if (seen)
        continue;
      index = 0;
      while (index < level_sum.size() && level_sum[index] < row_sum(row))
        index++;
      level_sum.insert(index, row_sum(row));
      level_row.insert(index, row);
    end
  endfunction

  // Give the energy of one block for a sum
  function automatic longint block_energy(input int sum);
    return (longint'(2322576) * sum) >> 16;
  endfunction

  // Wait until the next edge is the given one
  task automatic wait_edge(input longint target);
    @(negedge clk);
    while (edge_count + 1 < target)
      @(negedge clk);
    if (edge_count + 1 != target)
      report($sformatf("edge %0d passed before its stimulus", target));
  endtask

  // Give the level of the beam at an index of the bank in an insert case
  // Rising levels enter the list at its head. Swapped neighbours make every second update enter
  // below the one before it. The last order fills the list with four falling levels and then inserts
  // one level between the first two entries and the next between the second and third.
  function automatic int insert_level(input int order, input int position);
    int falling [6] = '{31, 27, 23, 19, 29, 25};
    case (order)
      0: return 16 + position;
      1: return 16 + (position ^ 1);
      default: return position < 6 ? falling[position] : position;
    endcase
  endfunction

  // Run one directed occasion
  // The pair case puts the two strongest pairs one after the other into one bank. The insert case
  // gives the beams of one bank levels in one of three orders, so that successive updates enter the
  // same list, and keeps every other beam below them.
  task automatic directed_occasion(input int index, input bit inserts);
    int rows [64];
    logic [5:0] donors [64];
    int bank;
    int first;
    int order;
    int blocks [3];
    longint threshold;
    longint energy [64][3];
    int order_beam [4];
    int order_window [4];
    longint order_energy [4];
    int count;
    int best;
    longint strobe_edge;
    longint open_edge;
    longint delay;
    int last_window;
    logic [31:0] data;
    logic [31:0] expected_pair;
    longint steering_before;
    string label;

    // Choose rows, donors and the block plan
    bank = index == 0 ? 0 : $urandom_range(0, 3);
    first = index == 0 ? 0 : $urandom_range(0, 14);
    order = index < 3 ? index : $urandom_range(0, 2);
    for (int beam = 0; beam < 64; beam++) begin
      rows[beam] = level_row[$urandom_range(0, inserts ? 15 : 29)];
      donors[beam] = $urandom_range(0, 63);
    end
    if (inserts) begin
      for (int i = 0; i < 16; i++)
        rows[4 * i + bank] = level_row[insert_level(order, i)];
    end else begin
      rows[4 * first + bank] = level_row[31];
      rows[4 * first + 4 + bank] = level_row[30];
    end
    last_window = 0;
    for (int window = 0; window < 3; window++) begin
      blocks[window] = index == 0 ? (window == 0) : $urandom_range(0, 2);
      if (blocks[window] > 0)
        last_window = window;
    end
    if (blocks[0] + blocks[1] + blocks[2] == 0)
      blocks[0] = 1;
    threshold = index == 0 || chance(500) ? 0 : $urandom_range(0, int'(block_energy(level_sum[31])));
    if (inserts)
      label = $sformatf("inserts occasion %0d (bank %0d, order %0d, blocks %0d %0d %0d, threshold %0d)", index, bank,
                        order, blocks[0], blocks[1], blocks[2], threshold);
    else
      label = $sformatf("pairs occasion %0d (bank %0d, first index %0d, blocks %0d %0d %0d, threshold %0d)", index,
                        bank, first, blocks[0], blocks[1], blocks[2], threshold);

    // Expect the four strongest pairs above the threshold, lower beam and window first on a tie
    for (int beam = 0; beam < 64; beam++)
      for (int window = 0; window < 3; window++)
        energy[beam][window] = blocks[window] * block_energy(row_sum(rows[beam]));
    count = 0;
    for (int k = 0; k < 4; k++) begin
      best = -1;
      for (int candidate = 0; candidate < 64 * 3; candidate++) begin
        if (blocks[candidate % 3] == 0 || energy[candidate / 3][candidate % 3] <= threshold)
          continue;
        if (best < 0 || energy[candidate / 3][candidate % 3] > energy[best / 3][best % 3])
          best = candidate;
      end
      if (best < 0)
        break;
      order_beam[k] = best / 3;
      order_window[k] = best % 3;
      order_energy[k] = energy[best / 3][best % 3];
      energy[best / 3][best % 3] = 0;
      count++;
    end

    // Write the settings and commit them
    delay = $urandom_range(0, 60);
    register_write(ADDRESS_OCC_DELAY, delay);
    register_write(ADDRESS_THRESHOLD, threshold);
    for (int beam = 0; beam < 64; beam++)
      register_write(ADDRESS_CODEBOOK + 4 * beam, rows[beam]);
    for (int group = 0; group < 16; group++)
      register_write(ADDRESS_DONOR_MAP + 4 * group, {2'b00, donors[4 * group + 3], 2'b00, donors[4 * group + 2],
                                                     2'b00, donors[4 * group + 1], 2'b00, donors[4 * group]});
    register_write(ADDRESS_COMMIT, 1);

    // Strobe and send the blocks, each whole inside its window
    @(negedge clk);
    while (!strobe_allowed())
      @(negedge clk);
    strobe_edge = edge_count + 1;
    slot_strobe = 1;
    strobe_count++;
    @(negedge clk);
    slot_strobe = 0;
    open_edge = strobe_edge + delay + 1;
    steering_before = steer_count;
    for (int window = 0; window < 3; window++) begin
      for (int block = 0; block < blocks[window]; block++) begin
        for (int re = 0; re < BLOCK_RES; re++) begin
          wait_edge(open_edge + window * DIRECTED_WINDOW + 10 + block * BLOCK_PITCH + re * RE_SPACING);
          re_valid = 1;
          re_sos = re == 0;
          re_last = window == last_window && block == blocks[window] - 1 && re == BLOCK_RES - 1;
          for (int stream = 0; stream < 4; stream++)
            re_data[24 * stream +: 24] = {12'd0, 12'(128 * STREAM_WEIGHT[stream])};
          re_count++;
          @(negedge clk);
          re_valid = 0;
          re_sos = 0;
          re_last = 0;
          re_data = 96'h0;
        end
      end
    end

    // Read the results back after the span of the set rule
    register_read(ADDRESS_RESULT_INFO, data);
    if (data[2:0] != count || data[5] || data[4])
      report($sformatf("%s: RESULT_INFO %h, expected COUNT %0d without timeout or overrun", label, data, count));
    for (int k = 0; k < 4; k++) begin
      expected_pair = k < count ? {20'd0, 4'(order_window[k]), 2'b00, 6'(order_beam[k])} : 32'h0;
      register_read(ADDRESS_RESULT_PAIR + 8 * k, data);
      if (data != expected_pair)
        report($sformatf("%s: pair %0d reads %h, expected %h", label, k, data, expected_pair));
      register_read(ADDRESS_RESULT_ENERGY + 8 * k, data);
      if (data != (k < count ? order_energy[k] : 0))
        report($sformatf("%s: energy %0d reads %0d, expected %0d", label, k, data, k < count ? order_energy[k] : 0));
    end
    if (count > 0 && (steer_count != steering_before + 1
                      || last_steering != {6'(order_beam[0]), donors[order_beam[0]], 4'(order_window[0])}))
      report($sformatf("%s: %0d steering pulses, the last beam %0d donor %0d window %0d, expected beam %0d window %0d",
                       label, steer_count - steering_before, last_steering[15:10], last_steering[9:4],
                       last_steering[3:0], order_beam[0], order_window[0]));
    register_read(ADDRESS_INT_STATUS, data);
    if (!data[0])
      report($sformatf("%s: INT_STATUS %h without RESULT", label, data));
    register_write(ADDRESS_INT_STATUS, 32'hF);
    $display("transaction directed: %s, COUNT %0d, strongest beam %0d window %0d", label, count,
             count > 0 ? order_beam[0] : -1, count > 0 ? order_window[0] : -1);
  endtask

  // Run the directed cases
  task automatic run_directed(input bit inserts);
    find_levels();
    if (level_sum.size() != 32)
      report($sformatf("%0d sums of even-phase rows, 32 expected", level_sum.size()));
    register_write(ADDRESS_SEQ_N, 139);
    register_write(ADDRESS_SEQ_ROOT, 0);
    register_write(ADDRESS_SEQ_PHASE0, 0);
    register_write(ADDRESS_SEQ_STEP0, 0);
    register_write(ADDRESS_SEQ_SCALE, 0);
    register_write(ADDRESS_WIN_LEN, DIRECTED_WINDOW);
    register_write(ADDRESS_BEAM_ENABLE_LO, 32'hFFFF_FFFF);
    register_write(ADDRESS_BEAM_ENABLE_HI, 32'hFFFF_FFFF);
    register_write(ADDRESS_INT_ENABLE, 32'h1);
    register_write(ADDRESS_CTRL, 32'h1);
    for (int index = 0; index < DIRECTED_OCCASIONS; index++)
      directed_occasion(index, inserts);
    repeat (DRAIN_CYCLES)
      @(posedge clk);
    $display("transaction directed: %0d occasions, %0d steering pulses, %0d successive inserts into one list",
             DIRECTED_OCCASIONS, steer_count, successive_inserts);
    if (successive_inserts == 0)
      report("no update entered a list two cycles after the previous one");
    if (errors == 0)
      $display("DIRECTED PASS");
    else
      $display("DIRECTED FAIL (%0d errors)", errors);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 300000;
    void'($urandom(seed));
    pclk_phase_ns = $urandom_range(0, 9999) / 1000.0;
    edge_count = 0;
    errors = 0;
    stopping = 0;
    ruled_access_running = 0;
    re_count = 0;
    strobe_count = 0;
    strobes_withheld = 0;
    write_count = 0;
    read_count = 0;
    accesses_withheld = 0;
    error_responses = 0;
    steer_count = 0;
    occasion_ends = 0;
    successive_inserts = 0;
    last_steering = 16'h0;
    set_used[0] = 0;
    set_used[1] = 0;
    set_close_edge[0] = 0;
    set_close_edge[1] = 0;
    ended_before = 0;
    last_close_edge = 0;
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
    $display("transaction traffic: mode %s, seed %0d, %0d cycles, pclk phase %0.3f ns", mode, seed, cycles,
             pclk_phase_ns);

    // Release both resets after their minimum length, the only resets of the run
    #(CLOCK_HALF_NS * 2 * (COMPUTE_RESET_CYCLES + 7));
    rst_n = 1;
    presetn = 1;
    repeat (10)
      @(posedge pclk);

    fork
      drive_forward();
    join_none
    case (mode)
      "random": run_random();
      "pairs": run_directed(0);
      "inserts": run_directed(1);
      default: begin
        report($sformatf("unknown mode %s", mode));
        $display("TRAFFIC FAIL (%0d errors)", errors);
      end
    endcase
    $finish;
  end

endmodule
