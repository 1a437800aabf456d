// Sculptor-BSE testbench

module sculptor_bse_tb #(
  parameter int LANES = 6
);

  // Register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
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

  // CTRL fields
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_STEER_HOLD = 32'h2;

  // Interrupt causes
  localparam logic [3:0] CAUSE_RESULT = 4'b0001;
  localparam logic [3:0] CAUSE_OVERRUN = 4'b0010;
  localparam logic [3:0] CAUSE_TIMEOUT = 4'b0100;
  localparam logic [3:0] CAUSE_OVERLAP = 4'b1000;

  // Case words
  localparam int COMMAND_DEPTH = 1 << 18;
  localparam int EXPECTED_DEPTH = 1 << 12;
  localparam int OPCODE_END = 0;
  localparam int OPCODE_IDLE = 1;
  localparam int OPCODE_APB_WRITE = 2;
  localparam int OPCODE_APB_READ = 3;
  localparam int OPCODE_CYCLE = 4;
  localparam int OPCODE_DRAIN = 5;
  localparam int KIND_END = 0;
  localparam int KIND_EXACT = 1;
  localparam int KIND_BOUND = 2;

  // Rules and limits
  localparam int LATENCY_LIMIT = 400;
  localparam int SET_BUSY_GAP = 20;
  localparam int OCCASION_LIMIT = 4096;
  localparam int WINDOWS = 16;
  localparam int PLAN_LIMIT = 200;
  localparam int COMPUTE_RESET_CYCLES = 64;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int IGNORED_EDGES = 3;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int ERROR_STOP_LIMIT = 20;
  localparam int STOP_DELAY_CYCLES = 3000;

  // Register operations
  localparam int OPERATION_WRITE = 0;
  localparam int OPERATION_READ = 1;
  localparam int OPERATION_CHECK = 2;

  // Resets in a case's traffic
  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_COMPUTE = 1;
  localparam int TRIGGER_BUS = 2;
  localparam int TRIGGER_BUS_TRANSFER = 3;
  localparam int TRIGGER_BOTH = 4;
  localparam int TRIGGER_COMPUTE_RANDOM = 5;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real clock_period_ns;
  real clock_half_ns;
  real pclk_phase_ns;
  real pclk_stretch_ns;

  // Design inputs
  logic re_valid;
  logic re_sos;
  logic re_last;
  logic [95:0] re_data;
  logic slot_strobe;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [255:0] fwd_in;

  // Design outputs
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

  // APB
  wire [11:0] paddr;
  wire psel;
  wire penable;
  wire pwrite;
  wire [31:0] pwdata;

  // Run state
  string test_name;
  string follow_name;
  string case_folder;
  int random_seed;
  int errors;
  bit stopping;
  longint edge_count;
  realtime edge_time;
  int lanes;
  bit lanes_known;
  int steps;
  longint apb_retries;
  bit case_abort;
  bit case_finished;
  int checked_count;
  int sync_count;
  int case_watchdogs;

  // Requests to the processes
  bit access_request;
  bit access_write;
  bit access_immediate;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_read_data;
  bit access_error;
  bit access_aborted;
  int access_cycles;
  bit register_request;
  bit register_busy;
  int register_operation;
  logic [11:0] register_address;
  logic [31:0] register_value;
  logic [31:0] register_mask;
  string register_label;
  logic [31:0] register_result;
  bit case_request;
  string case_request_name;
  int case_request_trigger;
  bit reset_request;
  bit reset_compute;
  bit reset_bus;
  bit reset_abort;
  string reset_label;
  bit expect_bypass;
  int first_access_cycles;
  bit disable_while_scheduled;

  // Figures
  int spacing_max;
  longint spacing_samples;
  realtime activity_start_ns;
  realtime activity_end_ns;

  // Interrupt edges
  int irq_rises;
  realtime irq_rise_time;
  realtime irq_fall_time;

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

  apb_master u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  forward_checker u_forward (
    .clk(clk),
    .fwd_in(fwd_in),
    .fwd_out(fwd_out)
  );

  steering_monitor u_steering (
    .clk(clk),
    .rst_n(rst_n),
    .edge_count(edge_count),
    .steer_valid(steer_valid),
    .steer_access_beam(steer_access_beam),
    .steer_donor_beam(steer_donor_beam),
    .steer_window(steer_window)
  );

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  // Report an error
  function automatic void report(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("[%t] ERROR %s", $realtime, message);
  endfunction

  // Count every checker's errors
  function automatic int total_errors();
    return errors + u_apb.errors + u_forward.errors + u_steering.errors;
  endfunction

  // Print figures and verdict
  task automatic finish_run();
    int failures;
    failures = total_errors();
    $display("[%t] %0d forward bus checks, %0d steering pulses, %0d APB transfers, %0d repeated after presetn",
             $realtime, u_forward.checks, u_steering.pulses, u_apb.transfers, apb_retries);
    if (u_forward.checks < 100)
      report("forward bus checked fewer than 100 times");
    if (u_steering.held > 0)
      $display("[%t] %0d held occasions gave no steering", $realtime, u_steering.held);
    if (u_steering.steered > 0)
      $display("FIGURE steering_latency_cycles %0d", u_steering.latency_max);
    if (test_name == "workload" && failures == 0 && spacing_samples > 0)
      $display("FIGURE re_interval_cycles %0d", spacing_max);
    if ((test_name == "workload" || test_name == "idle" || test_name == "prach16"
         || test_name == "prach16_strided") && activity_end_ns > activity_start_ns) begin
      $display("FIGURE activity_start_ns %0d", longint'(activity_start_ns));
      $display("FIGURE activity_end_ns %0d", longint'(activity_end_ns));
    end
    failures = total_errors();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endtask

  // Stop a failing run
  initial begin
    stopping = 0;
    forever begin
      @(negedge clk);
      if (total_errors() > 0 && !stopping) begin
        stopping = 1;
        fork
          begin
            for (int i = 0; i < STOP_DELAY_CYCLES && total_errors() < ERROR_STOP_LIMIT; i++)
              @(negedge clk);
            $display("[%t] stopping after errors", $realtime);
            finish_run();
          end
        join_none
      end
    end
  end

  // ------------------------------------------------------------------
  // Clocks, edges and interrupt edges
  // ------------------------------------------------------------------

  // Generate clk from +period_ns
  task automatic generate_clk();
    forever begin
      #(clock_half_ns);
      clk = ~clk;
    end
  endtask

  // Generate pclk
  // A stretch lengthens one low phase, which moves pclk against clk by that amount.
  task automatic generate_pclk();
    #(pclk_phase_ns);
    forever begin
      #(PCLK_HALF_NS + pclk_stretch_ns);
      pclk_stretch_ns = 0.0;
      pclk = 1;
      #(PCLK_HALF_NS);
      pclk = 0;
    end
  endtask

  // Record interrupt edges
  always @(posedge irq) begin
    irq_rises++;
    irq_rise_time = $realtime;
  end

  always @(negedge irq)
    irq_fall_time = $realtime;

  // Check irq after presetn
  always @(negedge pclk) begin
    if (u_apb.reset_seen && $isunknown(irq))
      report("unknown irq");
  end

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  // Tell mapped addresses
  function automatic bit mapped(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word <= ADDRESS_OVERRUN_COUNT)
      return 1;
    if (word == ADDRESS_RESULT_INFO)
      return 1;
    if (word >= ADDRESS_RESULT_PAIR && word <= 12'h07C)
      return 1;
    if (word >= ADDRESS_CODEBOOK && word <= 12'h1FC)
      return 1;
    if (word >= ADDRESS_DONOR_MAP && word <= 12'h23C)
      return 1;
    return 0;
  endfunction

  // Give read-write bits
  function automatic logic [31:0] writable_bits(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= ADDRESS_CODEBOOK && word <= 12'h1FC)
      return 32'h0000_0FFF;
    if (word >= ADDRESS_DONOR_MAP && word <= 12'h23C)
      return 32'h3F3F_3F3F;
    case (word)
      ADDRESS_CTRL: return 32'h0000_0003;
      ADDRESS_INT_ENABLE: return 32'h0000_000F;
      ADDRESS_OCC_DELAY: return 32'h0000_FFFF;
      ADDRESS_WIN_LEN: return 32'h0000_FFFF;
      ADDRESS_SEQ_N: return 32'h0000_07FF;
      ADDRESS_SEQ_ROOT: return 32'h0000_07FF;
      ADDRESS_SEQ_PHASE0: return 32'h0000_07FF;
      ADDRESS_SEQ_STEP0: return 32'h0000_07FF;
      ADDRESS_SEQ_SCALE: return 32'h00FF_FFFF;
      ADDRESS_THRESHOLD: return 32'hFFFF_FFFF;
      ADDRESS_BEAM_ENABLE_LO: return 32'hFFFF_FFFF;
      ADDRESS_BEAM_ENABLE_HI: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // Tell a valid ID
  // Before the first read of ID any legal lane count is taken. ID[15:8] is revision 0x02.
  function automatic bit identity_valid(input logic [31:0] data);
    return data[31:8] == 24'h53_4202 && data[7:0] >= 6 && data[7:0] <= 12 && (!lanes_known || data[7:0] == lanes);
  endfunction

  // Give a reset value
  function automatic logic [31:0] reset_value(input logic [11:0] address);
    if ({address[11:2], 2'b00} == ADDRESS_ID)
      return 32'h5342_0200 + lanes;
    return 32'h0;
  endfunction

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  // Run transfers for every caller
  // Each transfer runs in this one process, which keeps the bench's generated code small.
  task automatic serve_accesses();
    forever begin
      wait (access_request);
      u_apb.transfer(access_write, access_address, access_data, access_immediate, access_read_data, access_error,
                     access_aborted, access_cycles);
      access_request = 0;
    end
  endtask

  // Request one transfer
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit immediate, output logic [31:0] read_data, output bit error,
                              output bit aborted, output int cycles);
    access_write = write;
    access_address = address;
    access_data = data;
    access_immediate = immediate;
    access_request = 1;
    wait (!access_request);
    read_data = access_read_data;
    error = access_error;
    aborted = access_aborted;
    cycles = access_cycles;
  endtask

  // Access, repeating after presetn
  // The bus is taken only while presetn is high, so that a reset in progress can take it
  // for the first access after the release.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    bit aborted;
    int cycles;
    forever begin
      forever begin
        u_apb.lock();
        if (presetn)
          break;
        u_apb.unlock();
        @(negedge pclk);
      end
      bus_transfer(write, address, data, 0, read_data, error, aborted, cycles);
      u_apb.unlock();
      if (!aborted)
        break;
      apb_retries++;
    end
    if (write && !error)
      track_register_write(address, data);
  endtask

  // Run register operations
  // Writes, reads and checks run in this one process, which keeps the generated code of
  // the many call sites small. Code that holds the bus must not call it.
  task automatic serve_registers();
    logic [31:0] data;
    bit error;
    forever begin
      wait (register_request);
      apb_access(register_operation == OPERATION_WRITE, register_address, register_value, data, error);
      if (register_operation == OPERATION_WRITE)
        data = 32'h0;
      register_result = data;
      if (!case_abort && error != !mapped(register_address))
        report($sformatf("access to 0x%03h gave PSLVERR %0d", register_address, error));
      if (error && data !== 32'h0)
        report($sformatf("read of 0x%03h with PSLVERR gave PRDATA %h", register_address, data));
      if (register_operation == OPERATION_CHECK && !case_abort && ((data ^ register_value) & register_mask) != 0)
        report($sformatf("%s: 0x%03h reads %h, expected %h (mask %h)", register_label, register_address, data,
                         register_value, register_mask));
      register_request = 0;
    end
  endtask

  // Request one operation
  task automatic register_operate(input int operation, input logic [11:0] address, input logic [31:0] value,
                                  input logic [31:0] mask, input string label, output logic [31:0] result);
    while (register_busy)
      @(negedge clk);
    register_busy = 1;
    register_operation = operation;
    register_address = address;
    register_value = operation == OPERATION_READ ? 32'h0 : value;
    register_mask = mask;
    register_label = label;
    register_request = 1;
    wait (!register_request);
    result = register_result;
    register_busy = 0;
  endtask

  // Write a register
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    register_operate(OPERATION_WRITE, address, data, 32'h0, "", result);
  endtask

  // Read a register
  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_operate(OPERATION_READ, address, 32'h0, 32'h0, "", data);
  endtask

  // Read and compare
  task automatic register_check(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string label);
    logic [31:0] result;
    register_operate(OPERATION_CHECK, address, expected, mask, label, result);
  endtask

  // ------------------------------------------------------------------
  // Occasion tracker
  // ------------------------------------------------------------------

  // The tracker follows the occasion rules of the specification at every edge, from
  // the pins and from the register writes that pass through apb_access. It gives the
  // checker each occasion's open and close edges, which fix the steering latency, and
  // it takes the model's rule for a set still busy (closed at most 20 edges before).

  bit track_enable;
  bit track_commit;
  int track_staged_delay;
  int track_staged_window;
  int track_delay;
  int track_window;
  bit track_scheduled;
  bit track_take;
  longint track_due;
  bit track_open;
  int track_current;
  int track_count;
  bit track_tag;
  int track_owner [0:1];
  int track_ignored;
  longint occasion_open_edge [0:OCCASION_LIMIT-1];
  longint occasion_close_edge [0:OCCASION_LIMIT-1];
  longint occasion_last_edge [0:OCCASION_LIMIT-1];
  int occasion_window_length [0:OCCASION_LIMIT-1];
  int occasion_accepted [0:OCCASION_LIMIT-1];
  bit occasion_closed [0:OCCASION_LIMIT-1];
  bit occasion_timeout [0:OCCASION_LIMIT-1];
  bit occasion_tag [0:OCCASION_LIMIT-1];
  realtime occasion_close_time [0:OCCASION_LIMIT-1];

  // Clear the tracker
  function automatic void track_clear();
    track_enable = 0;
    track_commit = 0;
    track_staged_delay = 0;
    track_staged_window = 0;
    track_delay = 0;
    track_window = 0;
    track_scheduled = 0;
    track_take = 0;
    track_due = 0;
    track_open = 0;
    track_current = 0;
    track_count = 0;
    track_tag = 1;
    track_owner[0] = -1;
    track_owner[1] = -1;
  endfunction

  // Follow a register write
  function automatic void track_register_write(input logic [11:0] address, input logic [31:0] data);
    case ({address[11:2], 2'b00})
      ADDRESS_CTRL: track_enable = data[0];
      ADDRESS_COMMIT: track_commit = track_commit | data[0];
      ADDRESS_OCC_DELAY: track_staged_delay = data[15:0];
      ADDRESS_WIN_LEN: track_staged_window = data[15:0];
      default: ;
    endcase
  endfunction

  // Close the open occasion
  function automatic void track_close(input longint at_edge, input bit timeout);
    int index;
    index = track_current;
    occasion_close_edge[index] = at_edge;
    occasion_close_time[index] = $realtime;
    occasion_timeout[index] = timeout;
    occasion_closed[index] = 1;
    track_owner[track_tag] = index;
    track_open = 0;
  endfunction

  // Apply the occasion rules
  function automatic void track_edge(input longint at_edge);
    bit opened_now;
    bit tag;
    int owner;
    int index;
    int gap;
    opened_now = 0;

    // Open a scheduled occasion
    if (track_scheduled && at_edge == track_due) begin
      track_scheduled = 0;
      opened_now = 1;
      tag = !track_tag;
      owner = track_owner[tag];
      if (!track_open && !(owner >= 0 && at_edge - occasion_close_edge[owner] <= SET_BUSY_GAP)
          && track_count < OCCASION_LIMIT) begin
        if (track_take) begin
          track_delay = track_staged_delay;
          track_window = track_staged_window;
          track_commit = 0;
        end
        index = track_count;
        occasion_open_edge[index] = at_edge;
        occasion_window_length[index] = track_window == 0 ? 1 : track_window;
        occasion_accepted[index] = 0;
        occasion_closed[index] = 0;
        occasion_timeout[index] = 0;
        occasion_tag[index] = tag;
        track_current = index;
        track_count++;
        track_tag = tag;
        track_open = 1;
      end
    end

    // Take a strobe
    if (slot_strobe && track_enable && !track_scheduled && !opened_now) begin
      track_take = track_commit;
      track_due = at_edge + (track_take ? track_staged_delay : track_delay) + 1;
      track_scheduled = 1;
    end

    // Take an RE or time out
    if (track_open) begin
      index = track_current;
      if (re_valid) begin
        if (occasion_accepted[index] > 0) begin
          gap = int'(at_edge - occasion_last_edge[index]);
          if (gap > spacing_max)
            spacing_max = gap;
          spacing_samples++;
        end
        occasion_last_edge[index] = at_edge;
        occasion_accepted[index]++;
        if (activity_start_ns == 0)
          activity_start_ns = $realtime;
      end
      if (re_valid && re_last)
        track_close(at_edge, 0);
      else if (at_edge == occasion_open_edge[index] + WINDOWS * occasion_window_length[index] - 1)
        track_close(at_edge, 1);
    end
  endfunction

  // Count edges, follow pins
  // Pins sampled in the edges right after the compute reset are ignored by the design.
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    edge_time = $realtime;
    if (!rst_n) begin
      track_clear();
      track_ignored = IGNORED_EDGES;
    end else if (track_ignored > 0) begin
      track_ignored--;
    end else begin
      track_edge(edge_count);
    end
  end

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  logic [127:0] commands [0:COMMAND_DEPTH-1];
  logic [255:0] expected [0:EXPECTED_DEPTH-1];
  int command_count;
  int expected_count;
  longint case_cycles;
  string case_name;

  // Read one case list
  task automatic read_list(input string path, input bit command_list);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report($sformatf("case file %s not found", path));
      finish_run();
    end
    $fclose(handle);
    if (command_list)
      $readmemh(path, commands);
    else
      $readmemh(path, expected);
  endtask

  // Read and size a case
  task automatic load_case(input string name);
    logic [127:0] word;
    case_name = name;
    for (int i = 0; i < COMMAND_DEPTH; i++)
      commands[i] = 0;
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected[i] = 0;
    read_list({case_folder, "/", name, ".cmd.hex"}, 1);
    read_list({case_folder, "/", name, ".exp.hex"}, 0);

    // Count words and cycles
    command_count = 0;
    case_cycles = 0;
    while (command_count < COMMAND_DEPTH && commands[command_count][127:124] != OPCODE_END) begin
      word = commands[command_count];
      case (int'(word[127:124]))
        OPCODE_IDLE: case_cycles += word[31:0];
        OPCODE_CYCLE: case_cycles += 1;
        OPCODE_DRAIN: case_cycles += 2000;
        default: case_cycles += 300;
      endcase
      command_count++;
    end
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count][255:252] != KIND_END)
      expected_count++;
    if (command_count == 0 || command_count == COMMAND_DEPTH)
      report($sformatf("case %s: %0d command words before END", name, command_count));
    $display("[%t] case %s: %0d command words, %0d occasions expected, about %0d cycles", $realtime, name,
             command_count, expected_count, case_cycles);
  endtask

  // ------------------------------------------------------------------
  // Case player
  // ------------------------------------------------------------------

  // Drive RE and strobe
  task automatic drive_inputs(input logic strobe, input logic valid, input logic last, input logic sos,
                              input logic [95:0] data);
    slot_strobe = strobe;
    re_valid = valid;
    re_last = last;
    re_sos = sos;
    re_data = data;
  endtask

  // Drive idle pins
  task automatic pause_inputs();
    drive_inputs(0, 0, 0, 0, 96'h0);
  endtask

  // Play the command list
  task automatic play_case();
    logic [127:0] word;
    logic [31:0] read_data;
    bit error;
    int index;
    index = 0;
    @(negedge clk);
    while (!case_abort) begin
      word = commands[index];
      case (int'(word[127:124]))
        OPCODE_END: begin
          pause_inputs();
          finish_case();
          return;
        end
        OPCODE_IDLE: begin
          pause_inputs();
          for (longint i = 0; i < longint'(word[31:0]) && !case_abort; i++)
            @(negedge clk);
        end
        OPCODE_APB_WRITE: begin
          pause_inputs();
          apb_access(1, word[43:32], word[31:0], read_data, error);
          if (!case_abort && error != word[96])
            report($sformatf("case %s word %0d: write of %h to 0x%03h gave PSLVERR %0d", case_name, index,
                             word[31:0], word[43:32], error));
          @(negedge clk);
        end
        OPCODE_APB_READ: begin
          pause_inputs();
          apb_access(0, word[43:32], 32'h0, read_data, error);
          if (!case_abort && error != word[96])
            report($sformatf("case %s word %0d: read of 0x%03h gave PSLVERR %0d", case_name, index,
                             word[43:32], error));
          else if (!case_abort && ((read_data ^ word[31:0]) & word[95:64]) != 0)
            report($sformatf("case %s word %0d: 0x%03h reads %h, expected %h under mask %h", case_name, index,
                             word[43:32], read_data, word[31:0], word[95:64]));
          @(negedge clk);
        end
        OPCODE_CYCLE: begin
          drive_inputs(word[99], word[98], word[97], word[96], word[95:0]);
          @(negedge clk);
        end
        OPCODE_DRAIN: begin
          pause_inputs();
          drain(word[31:0], word[32]);
          @(negedge clk);
        end
        default: begin
          report($sformatf("case %s word %0d: unknown opcode %0d", case_name, index, word[127:124]));
          pause_inputs();
          case_abort = 1;
          return;
        end
      endcase
      index++;
    end
    pause_inputs();
  endtask

  // Wait for every result
  task automatic wait_results();
    logic [31:0] status;
    longint deadline;
    deadline = edge_count + LATENCY_LIMIT + 200;
    if (track_count > 0 && occasion_closed[track_count - 1]
        && occasion_close_edge[track_count - 1] + LATENCY_LIMIT + 200 > deadline)
      deadline = occasion_close_edge[track_count - 1] + LATENCY_LIMIT + 200;
    forever begin
      register_read(ADDRESS_STATUS, status);
      if (case_abort || (status & 32'h1B) == 0)
        break;
      if (edge_count > deadline) begin
        report($sformatf("case %s: STATUS %h, results not written %0d cycles after the last close", case_name,
                         status, LATENCY_LIMIT));
        break;
      end
    end
  endtask

  // Drain up to a count
  task automatic drain(input int count, input bit readback);
    while (!case_abort && (track_open || track_scheduled))
      @(negedge clk);
    if (case_abort)
      return;
    if (track_count != count)
      report($sformatf("case %s: DRAIN after %0d occasions, the testbench tracked %0d opens", case_name, count,
                       track_count));
    wait_results();
    if (count > sync_count)
      sync_count = count;
    while (!case_abort && checked_count < count)
      @(negedge clk);
    if (readback && !case_abort)
      read_back(count - 1);
    else if (!case_abort && count > 0 && count <= expected_count && expected[count - 1][255:252] == KIND_BOUND)
      read_back_bound(count - 1);

    // Free both sets
    track_owner[0] = -1;
    track_owner[1] = -1;
  endtask

  // Read back exact results
  task automatic read_back(input int index);
    logic [255:0] word;
    logic [31:0] info;
    logic [31:0] pair;
    logic [31:0] energy;
    int count;
    string label;
    if (index < 0 || index >= expected_count) begin
      report($sformatf("case %s: read back of occasion %0d, which is not in the list", case_name, index));
      return;
    end
    word = expected[index];
    label = $sformatf("case %s occasion %0d", case_name, index);
    if (!word[251])
      report($sformatf("%s: DRAIN reads it back but it has no read-back mark", label));
    if (word[255:252] != KIND_EXACT) begin
      report($sformatf("%s: read back of an occasion that is not exact", label));
      return;
    end
    count = word[242:240];
    info = {23'h0, word[248], 2'b00, word[250], word[249], 1'b0, word[242:240]};
    register_check(ADDRESS_RESULT_INFO, info, 32'hFFFF_FFFF, label);
    for (int k = 0; k < 4; k++) begin
      pair = 0;
      energy = 0;
      if (k < count) begin
        pair = {20'h0, word[48 * k + 32 +: 4], 2'b00, word[48 * k + 36 +: 6]};
        energy = word[48 * k +: 32];
      end
      register_check(ADDRESS_RESULT_PAIR + 8 * k, pair, 32'hFFFF_FFFF, label);
      register_check(ADDRESS_RESULT_ENERGY + 8 * k, energy, 32'hFFFF_FFFF, label);
    end
    $display("[%t] %s: result registers read back, COUNT %0d", $realtime, label, count);
  endtask

  // Read back bound-only results
  // Without the OVERRUN flag no block was dropped, so the results must be exact. With it,
  // no reported energy may exceed the model's energy for its pair, which for a pair
  // outside the model's four is at most the model's fourth energy.
  task automatic read_back_bound(input int index);
    logic [255:0] word;
    logic [31:0] info;
    logic [31:0] pair [0:3];
    logic [31:0] energy [0:3];
    logic [31:0] model_pair;
    logic [31:0] limit;
    int model_count;
    int count;
    bit found;
    string label;
    word = expected[index];
    label = $sformatf("case %s occasion %0d (bound only)", case_name, index);
    model_count = word[242:240];
    register_read(ADDRESS_RESULT_INFO, info);
    for (int k = 0; k < 4; k++) begin
      register_read(ADDRESS_RESULT_PAIR + 8 * k, pair[k]);
      register_read(ADDRESS_RESULT_ENERGY + 8 * k, energy[k]);
    end
    count = info[2:0];

    // Check flags and count
    if (info[8] != word[248] || info[5] != word[250] || (word[249] && !info[4]) || info[31:9] != 0
        || info[7:6] != 0 || info[3] != 0 || count > model_count)
      report($sformatf("%s: RESULT_INFO %h against tag %0d, timeout %0d, overrun %0d, COUNT %0d", label, info,
                       word[248], word[250], word[249], model_count));

    // Check each pair
    for (int k = 0; k < 4; k++) begin
      model_pair = {20'h0, word[48 * k + 32 +: 4], 2'b00, word[48 * k + 36 +: 6]};
      if (k >= count) begin
        if (pair[k] != 0 || energy[k] != 0)
          report($sformatf("%s: pair %0d is %h with energy %0d beyond COUNT", label, k, pair[k], energy[k]));
      end else if (!info[4]) begin
        if (pair[k] != model_pair || energy[k] != word[48 * k +: 32])
          report($sformatf("%s: pair %0d is %h energy %0d without an overrun, expected %h energy %0d", label, k,
                           pair[k], energy[k], model_pair, word[48 * k +: 32]));
      end else begin
        found = 0;
        limit = model_count == 4 ? word[48 * 3 +: 32] : 32'h0;
        for (int j = 0; j < model_count; j++) begin
          if (pair[k] == {20'h0, word[48 * j + 32 +: 4], 2'b00, word[48 * j + 36 +: 6]}) begin
            found = 1;
            limit = word[48 * j +: 32];
          end
        end
        if ((!found && model_count < 4) || energy[k] > limit)
          report($sformatf("%s: pair %0d is %h with energy %0d, above the model's %0d", label, k, pair[k],
                           energy[k], limit));
        if (k > 0 && (energy[k] > energy[k - 1] || (energy[k] == energy[k - 1] && pair[k][5:0] < pair[k - 1][5:0])))
          report($sformatf("%s: pair %0d is out of order", label, k));
      end
    end
    if (count > 0 && !word[247] && (steer_access_beam != pair[0][5:0] || steer_window != pair[0][11:8]))
      report($sformatf("%s: steering beam %0d window %0d, result pair 0 is %h", label, steer_access_beam,
                       steer_window, pair[0]));
    $display("[%t] %s: result registers read back, COUNT %0d of the model's %0d, OVERRUN %0d", $realtime, label,
             count, model_count, info[4]);
  endtask

  // Close a case
  task automatic finish_case();
    logic [63:0] pulse;
    while (!case_abort && (track_open || track_scheduled))
      @(negedge clk);
    if (!case_abort)
      wait_results();
    if (expected_count > sync_count)
      sync_count = expected_count;
    while (!case_abort && checked_count < expected_count)
      @(negedge clk);
    if (!case_abort) begin
      if (track_count != expected_count)
        report($sformatf("case %s: %0d occasions expected, the testbench tracked %0d opens", case_name,
                         expected_count, track_count));
      while (u_steering.count() > 0) begin
        pulse = u_steering.pop();
        report($sformatf("case %s: steering pulse at edge %0d (beam %0d window %0d) belongs to no occasion",
                         case_name, pulse[63:24], pulse[21:16], pulse[3:0]));
      end
      $display("[%t] case %s: finished, %0d occasions checked", $realtime, case_name, expected_count);
    end
    case_finished = 1;
  endtask

  // ------------------------------------------------------------------
  // Result checker
  // ------------------------------------------------------------------

  // Count the pulses that occasions first to stop - 1 may give
  // A bound-only occasion that is not held counts, since it may steer.
  function automatic int later_pulses(input int first, input int stop);
    int total;
    total = 0;
    for (int m = first; m < stop && m < expected_count; m++) begin
      if (expected[m][247])
        continue;
      if ((expected[m][255:252] == KIND_EXACT && expected[m][242:240] != 0) || expected[m][255:252] == KIND_BOUND)
        total++;
    end
    return total;
  endfunction

  // Check a held occasion of a case
  // The caller waits until a DRAIN or the case end has seen its results written.
  function automatic void check_case_held(input int index, input int stop);
    string label;
    label = $sformatf("case %s occasion %0d", case_name, index);
    u_steering.check_held(label, later_pulses(index + 1, stop));
    $display("[%t] %s: STEER_HOLD, COUNT %0d, no steering", $realtime, label, expected[index][242:240]);
  endfunction

  // Match a bound-only pulse
  function automatic bit plausible(input logic [255:0] word, input logic [63:0] pulse);
    int count;
    count = word[242:240];
    for (int k = 0; k < count; k++)
      if (pulse[21:16] == word[48 * k + 36 +: 6] && pulse[3:0] == word[48 * k + 32 +: 4])
        return 1;
    return count == 4;
  endfunction

  // Check one steering pulse
  function automatic void check_pulse(input int index, input logic [255:0] word, input logic [63:0] pulse);
    longint at_edge;
    longint latency;
    string label;
    string note;
    at_edge = pulse[63:24];
    latency = u_steering.count_latency(pulse, occasion_close_edge[index]);
    label = $sformatf("case %s occasion %0d", case_name, index);
    activity_end_ns = $realtime;
    if (latency < 1 || latency > LATENCY_LIMIT)
      report($sformatf("%s: steering at edge %0d, %0d cycles after the close at edge %0d", label, at_edge,
                       latency, occasion_close_edge[index]));

    // Compare with the strongest pair
    if (word[255:252] == KIND_EXACT) begin
      if (pulse[21:16] != word[41:36] || pulse[3:0] != word[35:32] || pulse[13:8] != word[197:192])
        report($sformatf("%s: steering beam %0d window %0d donor %0d, expected beam %0d window %0d donor %0d",
                         label, pulse[21:16], pulse[3:0], pulse[13:8], word[41:36], word[35:32], word[197:192]));
    end else begin
      if (!plausible(word, pulse))
        report($sformatf("%s: bound-only steering beam %0d window %0d is not among the model's pairs", label,
                         pulse[21:16], pulse[3:0]));
      if (pulse[21:16] == word[41:36] && pulse[13:8] != word[197:192])
        report($sformatf("%s: donor %0d for beam %0d, expected %0d", label, pulse[13:8], pulse[21:16],
                         word[197:192]));
    end
    note = word[255:252] == KIND_EXACT ? "" : " (bound only)";
    $display("[%t] %s: steering beam %0d window %0d donor %0d, latency %0d%s", $realtime, label, pulse[21:16],
             pulse[3:0], pulse[13:8], latency, note);
  endfunction

  // Resolve a bound-only stretch
  // Every result of the stretch is written, so its pulses are all queued. A bound-only
  // occasion takes a pulse when more pulses remain than the exact occasions after it
  // need, and the pulse names one of its pairs or the surplus leaves no choice.
  task automatic resolve_stretch(input int first, input int stop);
    logic [255:0] word;
    int remaining_exact;
    int remaining_bound;
    int surplus;
    for (int j = first; j < stop && j < expected_count; j++) begin
      word = expected[j];
      if (!(track_count > j && occasion_closed[j])) begin
        report($sformatf("case %s occasion %0d: never closed in the testbench's count", case_name, j));
        continue;
      end
      if (word[247]) begin
        if (word[255:252] == KIND_EXACT)
          check_case_held(j, stop);
        else
          $display("[%t] case %s occasion %0d: bound only, STEER_HOLD, no steering", $realtime, case_name, j);
        continue;
      end
      if (word[255:252] == KIND_EXACT) begin
        if (word[242:240] == 0)
          $display("[%t] case %s occasion %0d: COUNT 0, no steering", $realtime, case_name, j);
        else if (u_steering.count() == 0)
          report($sformatf("case %s occasion %0d: no steering", case_name, j));
        else
          check_pulse(j, word, u_steering.pop());
        continue;
      end
      remaining_exact = 0;
      remaining_bound = 0;
      for (int m = j + 1; m < stop && m < expected_count; m++) begin
        if (expected[m][247])
          continue;
        if (expected[m][255:252] == KIND_EXACT && expected[m][242:240] != 0)
          remaining_exact++;
        else if (expected[m][255:252] == KIND_BOUND)
          remaining_bound++;
      end
      surplus = u_steering.count() - remaining_exact;
      if (surplus > remaining_bound || (surplus > 0 && plausible(word, u_steering.peek())))
        check_pulse(j, word, u_steering.pop());
      else
        $display("[%t] case %s occasion %0d: bound only, no steering", $realtime, case_name, j);
    end
  endtask

  // Check each occasion
  task automatic check_occasions();
    logic [255:0] word;
    longint deadline;
    int index;
    index = 0;
    while (!case_abort) begin

      // Wait for the case end
      if (index >= expected_count) begin
        checked_count = index;
        while (!case_abort && !case_finished)
          @(negedge clk);
        return;
      end
      word = expected[index];

      // Resolve at the next DRAIN
      if (word[255:252] == KIND_BOUND) begin
        while (!case_abort && sync_count <= index)
          @(negedge clk);
        if (case_abort)
          return;
        resolve_stretch(index, sync_count);
        index = sync_count;
        checked_count = index;
        continue;
      end
      if (word[255:252] != KIND_EXACT)
        report($sformatf("case %s occasion %0d: unknown kind %0d", case_name, index, word[255:252]));

      // Wait for the close
      while (!case_abort && sync_count <= index && !(track_count > index && occasion_closed[index]))
        @(negedge clk);
      if (case_abort)
        return;
      if (!(track_count > index && occasion_closed[index])) begin
        report($sformatf("case %s occasion %0d: never closed in the testbench's count", case_name, index));
      end else if (word[247]) begin

        // Wait until its results are written
        while (!case_abort && sync_count <= index)
          @(negedge clk);
        if (case_abort)
          return;
        check_case_held(index, sync_count);
      end else if (word[242:240] == 0) begin
        $display("[%t] case %s occasion %0d: COUNT 0, no steering", $realtime, case_name, index);
      end else begin

        // Wait for its steering pulse
        deadline = occasion_close_edge[index] + LATENCY_LIMIT;
        while (!case_abort && u_steering.count() == 0 && edge_count <= deadline)
          @(negedge clk);
        if (case_abort)
          return;
        if (u_steering.count() == 0)
          report($sformatf("case %s occasion %0d: no steering within %0d cycles of the close at edge %0d",
                           case_name, index, LATENCY_LIMIT, occasion_close_edge[index]));
        else
          check_pulse(index, word, u_steering.pop());
      end
      index++;
      checked_count = index;
    end
  endtask

  // Play cases for every caller
  task automatic serve_cases();
    forever begin
      wait (case_request);
      play_and_check(case_request_name, case_request_trigger);
      case_request = 0;
    end
  endtask

  // Request a case
  task automatic run_case(input string name, input int trigger);
    case_request_name = name;
    case_request_trigger = trigger;
    case_request = 1;
    wait (!case_request);
  endtask

  // Play and check a case
  task automatic play_and_check(input string name, input int trigger);
    load_case(name);
    arm_case_watchdog(3.0 * case_cycles * clock_period_ns + 200000.0);
    case_abort = 0;
    case_finished = 0;
    checked_count = 0;
    sync_count = 0;
    u_steering.clear();
    fork
      play_case();
      check_occasions();
      interrupt_traffic(trigger);
    join
    disarm_case_watchdog();
    case_abort = 0;
    u_steering.clear();
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Give a reset's length
  function automatic real reset_length_ns(input bit compute);
    real length;
    length = BUS_RESET_CYCLES * PCLK_PERIOD_NS;
    if (compute && COMPUTE_RESET_CYCLES * clock_period_ns > length)
      length = COMPUTE_RESET_CYCLES * clock_period_ns;
    return length;
  endfunction

  // Access right after a release
  // The caller holds the bus and calls at the falling edge of pclk at which the reset
  // pins rose. After rst_n alone the access phase begins before the bridge sees the end
  // of the compute reset, so it must end at once in PSLVERR. After both resets either
  // outcome is allowed, since the bridge leaves its own reset as late.
  task automatic first_access(input bit compute, input bit bus, input string label);
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    bus_transfer(0, ADDRESS_ID, 32'h0, 1, data, error, aborted, cycles);
    first_access_cycles = cycles;
    if (aborted)
      report($sformatf("%s: first access after the release was abandoned", label));
    else if (error && (!compute || expect_bypass))
      report($sformatf("%s: first access after the release gave PSLVERR", label));
    else if (compute && !bus && !expect_bypass && (!error || cycles != 1))
      report($sformatf("%s: first access after rst_n gave PSLVERR %0d after %0d cycles, expected 1 at once", label,
                       error, cycles));
    else if (error && data !== 32'h0)
      report($sformatf("%s: first access gave PSLVERR with PRDATA %h", label, data));
    else if (!error && !identity_valid(data))
      report($sformatf("%s: first access read ID %h", label, data));
    $display("[%t] %s: first access after the release completed in %0d cycles with PSLVERR %0d", $realtime,
             label, cycles, error);
  endtask

  // Wait for a working bus
  task automatic wait_bus_ready(input string label);
    logic [31:0] data;
    bit error;
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_access(0, ADDRESS_ID, 32'h0, data, error);
      if (!error)
        return;
    end
    report($sformatf("%s: accesses still end in PSLVERR", label));
  endtask

  // Pulse resets for every caller
  task automatic serve_resets();
    forever begin
      wait (reset_request);
      pulse_once(reset_compute, reset_bus, reset_abort, reset_label);
      reset_request = 0;
    end
  endtask

  // Request a reset pulse
  task automatic pulse_resets(input bit compute, input bit bus, input bit abort_case, input string label);
    reset_compute = compute;
    reset_bus = bus;
    reset_abort = abort_case;
    reset_label = label;
    reset_request = 1;
    wait (!reset_request);
  endtask

  // Pulse resets at minimum length
  task automatic pulse_once(input bit compute, input bit bus, input bit abort_case, input string label);
    real length;
    realtime release_time;
    length = reset_length_ns(compute);
    @(negedge pclk);
    release_time = $realtime + PCLK_PERIOD_NS * $ceil(length / PCLK_PERIOD_NS);
    #(release_time - length - $realtime);
    if (abort_case)
      case_abort = 1;
    if (compute)
      rst_n = 0;
    if (bus)
      presetn = 0;
    if (compute && bus)
      $display("[%t] %s: rst_n and presetn low for %0.1f ns", $realtime, label, length);
    else
      $display("[%t] %s: %s low for %0.1f ns", $realtime, label, compute ? "rst_n" : "presetn", length);
    #(length / 2.0);

    // Take the bus, then release
    u_apb.lock();
    if (bus && irq !== 1'b0)
      report($sformatf("%s: irq high during presetn", label));
    if ($realtime > release_time)
      report($sformatf("%s: the bus was not free before the release", label));
    else
      #(release_time - $realtime);
    rst_n = 1;
    presetn = 1;
    first_access(compute, bus, label);
    u_apb.unlock();

    // Let the compute side start
    if (compute) begin
      wait_bus_ready(label);
      repeat (6) @(negedge pclk);
      if (irq !== 1'b0)
        report($sformatf("%s: irq still high after the compute reset", label));
    end
  endtask

  // Reset in traffic
  task automatic interrupt_traffic(input int trigger);
    if (trigger == TRIGGER_NONE)
      return;

    // Wait for the reset point
    if (trigger == TRIGGER_BUS_TRANSFER) begin
      while (!case_finished && !(u_apb.in_access && track_count > 0))
        @(negedge clk);
    end else if (trigger == TRIGGER_COMPUTE_RANDOM) begin
      while (!case_finished && track_count == 0)
        @(negedge clk);
      for (int i = $urandom_range(0, 1000); i > 0 && !case_finished; i--)
        @(negedge clk);
    end else begin
      while (!case_finished && !(track_open && occasion_accepted[track_current] >= 3))
        @(negedge clk);
    end
    if (case_finished) begin
      report($sformatf("case %s: no point in its traffic for the reset", case_name));
      return;
    end
    case (trigger)
      TRIGGER_COMPUTE: pulse_resets(1, 0, 1, "rst_n alone in traffic");
      TRIGGER_COMPUTE_RANDOM: pulse_resets(1, 0, 1, $sformatf("rst_n alone at edge %0d of the traffic",
                                                              edge_count - occasion_open_edge[0]));
      TRIGGER_BUS: pulse_resets(0, 1, 0, "presetn alone in traffic");
      TRIGGER_BUS_TRANSFER: pulse_resets(0, 1, 0, "presetn alone during a transfer");
      default: pulse_resets(1, 1, 1, "both resets in traffic");
    endcase
  endtask

  // Reset during a transfer
  // Kind 0 is rst_n alone, 1 presetn alone and 2 both. The pins fall a random fraction
  // into pclk cycle offset of the transfer, counted from its setup phase.
  task automatic transfer_reset_trial(input int kind, input int offset, input bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit error;
    bit aborted;
    bit completed_early;
    bit straddled;
    bit compute;
    bit bus;
    int cycles;
    int fraction;
    realtime fall_time;
    string label;
    compute = kind != 1;
    bus = kind != 0;
    label = kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both resets";
    label = $sformatf("%s in cycle %0d of a %s", label, offset, write ? "write" : "read");
    old_value = $urandom;
    new_value = ~old_value;
    register_write(ADDRESS_THRESHOLD, old_value);

    // Avoid the rising edge
    fraction = $urandom_range(100, 9900);
    if (fraction > 4800 && fraction < 5200)
      fraction = fraction + 400;

    // Transfer and reset
    u_apb.lock();
    @(negedge pclk);
    fall_time = 0;
    fork
      bus_transfer(write, ADDRESS_THRESHOLD, new_value, 1, data, error, aborted, cycles);
      begin
        #(offset * PCLK_PERIOD_NS + fraction / 1000.0);
        fall_time = $realtime;
        if (compute)
          rst_n = 0;
        if (bus)
          presetn = 0;
        fork
          begin
            if (compute)
              repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
          end
          repeat (BUS_RESET_CYCLES) @(posedge pclk);
        join
      end
    join

    // Check how the transfer ended
    // A transfer whose PREADY was sampled before the fall completed normally. One whose
    // PREADY edge came before the fall but its sample after may end either way.
    completed_early = !aborted && u_apb.ready_time < fall_time;
    straddled = !aborted && !completed_early && u_apb.ready_edge_time < fall_time;
    if (completed_early || (straddled && !error)) begin
      if (error)
        report($sformatf("%s: PSLVERR before the reset", label));
      if (!write && data !== old_value)
        report($sformatf("%s: read %h before the reset, expected %h", label, data, old_value));
    end else if (bus) begin
      if (!aborted)
        report($sformatf("%s: the transfer went on after presetn fell", label));
    end else begin
      if (aborted)
        report($sformatf("%s: the transfer was abandoned", label));
      else if (!error || (!write && data !== 32'h0))
        report($sformatf("%s: completed with PSLVERR %0d PRDATA %h after rst_n fell", label, error, data));
      else if (u_apb.ready_time > fall_time + 2.0 * PCLK_PERIOD_NS + 0.1)
        report($sformatf("%s: completed %0.1f ns after rst_n fell", label, u_apb.ready_time - fall_time));
    end

    // Release and access
    @(negedge pclk);
    rst_n = 1;
    presetn = 1;
    first_access(compute, bus, label);
    u_apb.unlock();
    if (compute)
      wait_bus_ready(label);

    // Check the target register
    register_read(ADDRESS_THRESHOLD, data);
    if (compute) begin
      if (data !== 32'h0)
        report($sformatf("%s: THRESHOLD %h after the compute reset", label, data));
    end else if (write && completed_early) begin
      if (data !== new_value)
        report($sformatf("%s: THRESHOLD %h, the completed write gave %h", label, data, new_value));
    end else if (data !== old_value && !(write && data === new_value)) begin
      report($sformatf("%s: THRESHOLD %h, expected %h%s", label, data, old_value,
                       write ? $sformatf(" or %h", new_value) : ""));
    end

    // Repeat the access after presetn
    if (!compute && write) begin
      register_write(ADDRESS_THRESHOLD, new_value);
      register_check(ADDRESS_THRESHOLD, new_value, 32'hFFFF_FFFF, label);
    end
    if (aborted)
      $display("[%t] %s: abandoned", $realtime, label);
    else
      $display("[%t] %s: completed with PSLVERR %0d", $realtime, label, error);
  endtask

  // Access during rst_n
  task automatic compute_reset_accesses();
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    realtime fall_time;
    register_write(ADDRESS_CTRL, 0);
    u_apb.lock();
    @(negedge pclk);
    rst_n = 0;
    fall_time = $realtime;
    repeat (2) @(negedge pclk);

    // Refuse each access at once
    for (int i = 0; i < 3; i++) begin
      bus_transfer(i == 1, i == 2 ? ADDRESS_THRESHOLD : i == 1 ? ADDRESS_CTRL : ADDRESS_ID, 32'h1, 0, data, error,
                   aborted, cycles);
      if (aborted || !error || cycles != 1 || (i != 1 && data !== 32'h0))
        report($sformatf("access %0d during rst_n: PSLVERR %0d PRDATA %h after %0d cycles", i, error, data,
                         cycles));
    end
    while ($realtime < fall_time + reset_length_ns(1))
      @(negedge pclk);
    rst_n = 1;
    first_access(1, 0, "accesses during rst_n");
    u_apb.unlock();
    wait_bus_ready("accesses during rst_n");
    register_check(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "write during rst_n");
    $display("[%t] accesses during rst_n: done", $realtime);
  endtask

  // Access while presetn is low
  task automatic bus_reset_accesses();
    realtime fall_time;
    register_write(ADDRESS_INT_ENABLE, 32'h5);
    u_apb.lock();
    @(negedge pclk);
    presetn = 0;
    fall_time = $realtime;
    u_apb.probe_in_reset(ADDRESS_INT_ENABLE, 32'hA, 4);
    while ($realtime < fall_time + reset_length_ns(0))
      @(negedge pclk);
    presetn = 1;
    first_access(0, 1, "access during presetn");
    u_apb.unlock();
    register_check(ADDRESS_INT_ENABLE, 32'h5, 32'hFFFF_FFFF, "write during presetn");
    register_write(ADDRESS_INT_ENABLE, 32'h0);
    $display("[%t] access during presetn: done", $realtime);
  endtask

  // ------------------------------------------------------------------
  // Occasions of the testbench's own
  // ------------------------------------------------------------------

  // These occasions hold up to sixteen blocks, each in a window of its own, so their results
  // follow from the arithmetic of the specification without the model: one energy per
  // enabled beam and block, with no sums across blocks.

  int trig_table [0:64];
  int beam_total;
  int stream_total;
  int setting_delay;
  int setting_window;
  int setting_modulus;
  int setting_root;
  int setting_phase;
  int setting_step;
  int setting_scale;
  logic [31:0] setting_threshold;
  logic [63:0] setting_enable;
  logic [11:0] setting_codebook [0:63];
  logic [5:0] setting_donor [0:63];
  int plan_count;
  int plan_blocks;
  bit plan_last;
  int plan_offset [0:PLAN_LIMIT-1];
  bit plan_first [0:PLAN_LIMIT-1];
  int plan_window [0:PLAN_LIMIT-1];
  logic [95:0] plan_data [0:PLAN_LIMIT-1];
  longint block_energy [0:WINDOWS-1][0:63];
  int block_window [0:WINDOWS-1];
  int result_count;
  longint own_pulse_edge;
  int result_beam [0:3];
  int result_window [0:3];
  longint result_energy [0:3];

  // Fill the quarter-wave table
  function automatic void fill_trig_table();
    for (int i = 0; i <= 64; i++)
      trig_table[i] = int'($floor(127.0 * $sin(2.0 * 3.141592653589793 * i / 256.0) + 0.5));
  endfunction

  // Give sine and cosine
  function automatic int sine(input int angle);
    int remainder;
    remainder = angle & 63;
    case ((angle >> 6) & 3)
      0: return trig_table[remainder];
      1: return trig_table[64 - remainder];
      2: return -trig_table[remainder];
      default: return -trig_table[64 - remainder];
    endcase
  endfunction

  function automatic int cosine(input int angle);
    return sine((angle + 64) & 255);
  endfunction

  // Add modulo N
  function automatic int modular_add(input int left, input int right, input int modulus);
    int total;
    total = left + right;
    if (total >= modulus)
      total = total - modulus;
    return total & 2047;
  endfunction

  // Wrap into a signed field
  function automatic int wrap(input int value, input int width);
    int span;
    span = 1 << width;
    value = value & (span - 1);
    if (value >= span / 2)
      value = value - span;
    return value;
  endfunction

  // Derotate one stream
  function automatic void derotate(input logic [95:0] data, input int stream, input int angle,
                                   output int rotated_in_phase, output int rotated_quadrature);
    int cosine_value;
    int sine_value;
    int in_phase;
    int quadrature;
    cosine_value = cosine(angle);
    sine_value = sine(angle);
    in_phase = wrap(int'(data[24 * stream +: 12]), 12);
    quadrature = wrap(int'(data[24 * stream + 12 +: 12]), 12);
    rotated_in_phase = wrap((in_phase * cosine_value - quadrature * sine_value) >>> 7, 13);
    rotated_quadrature = wrap((in_phase * sine_value + quadrature * cosine_value) >>> 7, 13);
  endfunction

  // Step the sequence
  function automatic int sequence_angle(inout int phase, inout int step);
    int angle;
    angle = int'((longint'(phase) * setting_scale) >> 16) & 255;
    phase = modular_add(phase, step, setting_modulus);
    step = modular_add(step, setting_root, setting_modulus);
    return angle;
  endfunction

  // Work out the results
  function automatic void plan_results();
    longint sum_in_phase [0:63];
    longint sum_quadrature [0:63];
    int phase;
    int step;
    int angle;
    int block;
    int rotated_in_phase;
    int rotated_quadrature;
    int turned_in_phase;
    int turned_quadrature;
    int beam_phase;
    int best_block;
    int best_beam;
    bit better;
    bit taken [0:WINDOWS-1][0:63];
    block = -1;
    phase = 0;
    step = 0;

    // Accumulate each block
    for (int n = 0; n <= plan_count; n++) begin
      if (n == plan_count || plan_first[n]) begin
        if (block >= 0)
          for (int b = 0; b < beam_total; b++)
            block_energy[block][b] = setting_enable[b]
              ? ((sum_in_phase[b] * sum_in_phase[b] + sum_quadrature[b] * sum_quadrature[b]) >> 16) & 64'hFF_FFFF
              : 0;
        if (n == plan_count)
          break;
        block++;
        block_window[block] = plan_window[n];
        phase = setting_phase;
        step = setting_step;
        for (int b = 0; b < beam_total; b++) begin
          sum_in_phase[b] = 0;
          sum_quadrature[b] = 0;
        end
      end
      angle = sequence_angle(phase, step);
      for (int stream = 0; stream < stream_total; stream++) begin
        derotate(plan_data[n], stream, angle, rotated_in_phase, rotated_quadrature);
        for (int b = 0; b < beam_total; b++) begin
          beam_phase = (setting_codebook[b] >> (3 * stream)) & 7;
          case ((beam_phase >> 1) & 3)
            0: begin
              turned_in_phase = rotated_in_phase;
              turned_quadrature = rotated_quadrature;
            end
            1: begin
              turned_in_phase = -rotated_quadrature;
              turned_quadrature = rotated_in_phase;
            end
            2: begin
              turned_in_phase = -rotated_in_phase;
              turned_quadrature = -rotated_quadrature;
            end
            default: begin
              turned_in_phase = rotated_quadrature;
              turned_quadrature = -rotated_in_phase;
            end
          endcase
          if (beam_phase & 1) begin
            sum_in_phase[b] += ((turned_in_phase - turned_quadrature) * 181) >>> 8;
            sum_quadrature[b] += ((turned_in_phase + turned_quadrature) * 181) >>> 8;
          end else begin
            sum_in_phase[b] += turned_in_phase;
            sum_quadrature[b] += turned_quadrature;
          end
        end
      end
    end

    // Pick the strongest pairs
    // Ties go to the lower beam, then to the lower window, which is the earlier block.
    for (int j = 0; j < plan_blocks; j++)
      for (int b = 0; b < beam_total; b++)
        taken[j][b] = 0;
    result_count = 0;
    for (int k = 0; k < 4; k++) begin
      best_block = -1;
      best_beam = 0;
      for (int b = 0; b < beam_total; b++) begin
        for (int j = 0; j < plan_blocks; j++) begin
          if (!setting_enable[b] || taken[j][b] || block_energy[j][b] <= setting_threshold)
            continue;
          better = best_block < 0 || block_energy[j][b] > block_energy[best_block][best_beam];
          if (better) begin
            best_block = j;
            best_beam = b;
          end
        end
      end
      result_beam[k] = 0;
      result_window[k] = 0;
      result_energy[k] = 0;
      if (best_block >= 0) begin
        taken[best_block][best_beam] = 1;
        result_beam[k] = best_beam;
        result_window[k] = block_window[best_block];
        result_energy[k] = block_energy[best_block][best_beam];
        result_count++;
      end
    end
  endfunction

  // Draw new settings
  function automatic void draw_settings(input bit all_beams);
    int primes [0:7] = '{139, 283, 571, 839, 1151, 1627, 71, 127};
    setting_delay = $urandom_range(2, 40);
    setting_window = $urandom_range(160, 300);
    setting_modulus = primes[$urandom_range(0, 7)];
    setting_root = $urandom_range(1, setting_modulus - 1);
    setting_phase = $urandom_range(0, setting_modulus - 1);
    setting_step = $urandom_range(0, setting_modulus - 1);
    setting_scale = (1 << 24) / setting_modulus;
    setting_enable = all_beams ? 64'hFFFF_FFFF_FFFF_FFFF : {$urandom, $urandom};
    if (setting_enable == 0)
      setting_enable[$urandom_range(0, 63)] = 1;
    for (int b = 0; b < beam_total; b++) begin
      setting_codebook[b] = $urandom;
      setting_donor[b] = $urandom;
    end
    setting_threshold = 0;
  endfunction

  // Draw an occasion's REs
  // Each block starts with re_sos in a later window than the one before and fits in its
  // window, which needs a window of 160 cycles or more. A third of the blocks start at
  // the first edge of their window, the first one then at the open edge itself. A block closes when the next one
  // starts, at least 122 cycles on, or at the end of the occasion. The last block before
  // re_last therefore holds seven REs or more, so that it closes at least 56 cycles after
  // the block before it and no lane can overrun.
  function automatic void draw_plan(input int blocks, input bit last, input int first_window);
    logic [WINDOWS-1:0] chosen;
    int window;
    int count;
    int spacing;
    int start;
    int j;

    // Choose the windows
    chosen = 0;
    for (int k = 0; k < blocks; k++) begin
      window = $urandom_range(first_window, WINDOWS - 1);
      while (chosen[window])
        window = window == WINDOWS - 1 ? first_window : window + 1;
      chosen[window] = 1;
    end
    plan_count = 0;
    plan_blocks = blocks;
    plan_last = last;
    j = 0;
    for (window = first_window; window < WINDOWS; window++) begin
      if (!chosen[window])
        continue;
      count = $urandom_range(j > 0 && j == blocks - 1 && last ? 7 : 1, 12);
      spacing = steps + $urandom_range(0, 3);
      start = window * setting_window;
      if ($urandom_range(0, 2) != 0)
        start = start + $urandom_range(0, setting_window - 11 * spacing - 1);
      for (int n = 0; n < count; n++) begin
        plan_offset[plan_count] = start + n * spacing;
        plan_first[plan_count] = n == 0;
        plan_window[plan_count] = window;
        plan_data[plan_count] = {$urandom, $urandom, $urandom};
        plan_count++;
      end
      j++;
    end
    shape_plan();
  endfunction

  // Draw sixteen equal blocks, one per window
  // Every beam has the same codebook entry, so all 1024 pairs share one energy and the
  // strongest are beam 0 in windows 0 to 3. A word that adds a stale value ranks first.
  function automatic void draw_equal_plan();
    int count;
    int start;
    count = $urandom_range(7, 12);
    plan_count = 0;
    plan_blocks = WINDOWS;
    plan_last = 1;
    for (int b = 0; b < beam_total; b++)
      setting_codebook[b] = setting_codebook[0];
    for (int window = 0; window < WINDOWS; window++) begin
      start = window * setting_window + $urandom_range(0, setting_window - 11 * steps - 1);
      for (int n = 0; n < count; n++) begin
        plan_offset[plan_count] = start + n * steps;
        plan_first[plan_count] = n == 0;
        plan_window[plan_count] = window;
        plan_data[plan_count] = window == 0 ? {$urandom, $urandom, $urandom} : plan_data[n];
        plan_count++;
      end
    end
  endfunction

  // Aim at truncation steps
  // For a chosen stream the I sample is nudged until the real or the imaginary sum before
  // the shift by 7 ends in seven ones, so that an error in its lowest bit shows in the
  // derotated value.
  function automatic void shape_plan();
    int phase;
    int step;
    int angle;
    int cosine_value;
    int sine_value;
    int in_phase;
    int quadrature;
    int trial;
    bit imaginary;
    phase = 0;
    step = 0;
    for (int n = 0; n < plan_count; n++) begin
      if (plan_first[n]) begin
        phase = setting_phase;
        step = setting_step;
      end
      angle = sequence_angle(phase, step);
      cosine_value = cosine(angle);
      sine_value = sine(angle);
      for (int stream = 0; stream < stream_total; stream++) begin
        if ($urandom_range(0, 1) == 0)
          continue;
        imaginary = $urandom_range(0, 1);
        in_phase = wrap(int'(plan_data[n][24 * stream +: 12]), 12);
        quadrature = wrap(int'(plan_data[n][24 * stream + 12 +: 12]), 12) | 1;
        for (int offset = 0; offset < 256; offset++) begin
          trial = wrap(in_phase + offset, 12);
          if ((!imaginary && ((trial * cosine_value - quadrature * sine_value) & 127) == 127)
              || (imaginary && ((trial * sine_value + quadrature * cosine_value) & 127) == 127)) begin
            in_phase = trial;
            break;
          end
        end
        plan_data[n][24 * stream +: 12] = in_phase[11:0];
        plan_data[n][24 * stream + 12 +: 12] = quadrature[11:0];
      end
    end
  endfunction

  // Add an RE on the last edge of window 15
  // The RE joins the last block, or replaces its twelfth RE, and must be taken before the
  // timeout closes the occasion.
  function automatic void add_last_edge_re();
    int first;
    first = plan_count - 1;
    while (!plan_first[first])
      first--;
    if (plan_count - first == 12)
      plan_count--;
    plan_offset[plan_count] = WINDOWS * setting_window - 1;
    plan_first[plan_count] = 0;
    plan_window[plan_count] = plan_window[first];
    plan_data[plan_count] = {$urandom, $urandom, $urandom};
    plan_count++;
  endfunction

  // Choose a threshold
  function automatic void draw_threshold();
    int choice;
    setting_threshold = 0;
    plan_results();
    choice = $urandom_range(0, 5);
    if (choice == 4 && result_count > 0)
      setting_threshold = result_energy[0];
    else if (choice < 4 && choice < result_count && choice > 0)
      setting_threshold = result_energy[choice] == result_energy[choice - 1] ? 0 : result_energy[choice];
    plan_results();
  endfunction

  // Write and commit settings
  task automatic write_settings();
    register_write(ADDRESS_OCC_DELAY, setting_delay);
    register_write(ADDRESS_WIN_LEN, setting_window);
    register_write(ADDRESS_SEQ_N, setting_modulus);
    register_write(ADDRESS_SEQ_ROOT, setting_root);
    register_write(ADDRESS_SEQ_PHASE0, setting_phase);
    register_write(ADDRESS_SEQ_STEP0, setting_step);
    register_write(ADDRESS_SEQ_SCALE, setting_scale);
    register_write(ADDRESS_THRESHOLD, setting_threshold);
    register_write(ADDRESS_BEAM_ENABLE_LO, setting_enable[31:0]);
    register_write(ADDRESS_BEAM_ENABLE_HI, setting_enable[63:32]);
    for (int b = 0; b < 64; b++)
      register_write(ADDRESS_CODEBOOK + 4 * b, setting_codebook[b]);
    for (int i = 0; i < 16; i++)
      register_write(ADDRESS_DONOR_MAP + 4 * i, {2'b00, setting_donor[4 * i + 3], 2'b00, setting_donor[4 * i + 2],
                                                2'b00, setting_donor[4 * i + 1], 2'b00, setting_donor[4 * i]});
    register_write(ADDRESS_COMMIT, 1);
  endtask

  // Describe a plan
  function automatic void describe_plan(input int index);
    string text;
    text = "";
    for (int n = 0; n < plan_count; n++)
      if (plan_first[n])
        text = {text, $sformatf(" %0d@%0d", plan_window[n], plan_offset[n])};
    if (!plan_last)
      text = {text, ", then a timeout"};
    $display("[%t] occasion %0d opens at edge %0d: %0d REs, window %0d cycles, blocks (window@offset)%s", $realtime,
             index, occasion_open_edge[index], plan_count, setting_window, text);
  endfunction

  // Send a planned occasion
  // The REs are timed from the scheduled open edge, so that the first can meet the open.
  task automatic send_occasion(output int index);
    longint open_edge;
    longint target;
    index = track_count;
    @(negedge clk);
    drive_inputs(1, 0, 0, 0, 96'h0);
    @(negedge clk);
    pause_inputs();
    if (!track_scheduled)
      report($sformatf("occasion %0d: the strobe scheduled no open", index));
    open_edge = track_due;
    if (disable_while_scheduled)
      register_write(ADDRESS_CTRL, 0);

    // Send each RE
    for (int n = 0; n < plan_count; n++) begin
      target = open_edge + plan_offset[n];
      if (edge_count >= target)
        report($sformatf("RE %0d of occasion %0d is late", n, index));
      while (edge_count < target - 1)
        @(negedge clk);
      drive_inputs(0, 1, plan_last && n == plan_count - 1, plan_first[n], plan_data[n]);
      @(negedge clk);
      pause_inputs();
    end
    if (track_count != index + 1 || occasion_open_edge[index] != open_edge)
      report($sformatf("occasion %0d did not open at edge %0d", index, open_edge));
    describe_plan(index);
    while (!occasion_closed[index])
      @(negedge clk);
    if (disable_while_scheduled)
      register_write(ADDRESS_CTRL, 1);
  endtask

  // Check an own occasion
  // Gives the time of the steering edge, or 0 without a pulse. A held occasion's results are read as
  // usual, and it must leave the steering outputs alone.
  task automatic check_own_result(input int index, output realtime pulse_time, input string label,
                                  input bit overrun = 0, input bit held = 0);
    logic [63:0] pulse;
    longint deadline;
    longint latency;
    longint at_edge;
    pulse_time = 0;
    own_pulse_edge = 0;
    if (result_count > 0 && !held) begin
      deadline = occasion_close_edge[index] + LATENCY_LIMIT;
      while (u_steering.count() == 0 && edge_count <= deadline)
        @(negedge clk);
      if (u_steering.count() == 0) begin
        report($sformatf("%s: no steering within %0d cycles", label, LATENCY_LIMIT));
      end else begin
        pulse = u_steering.pop();
        at_edge = pulse[63:24];
        own_pulse_edge = at_edge;
        latency = u_steering.count_latency(pulse, occasion_close_edge[index]);
        pulse_time = edge_time - real'(edge_count - at_edge) * clock_period_ns;
        if (latency < 1 || latency > LATENCY_LIMIT)
          report($sformatf("%s: steering %0d cycles after the close", label, latency));
        if (pulse[21:16] != result_beam[0] || pulse[3:0] != result_window[0]
            || pulse[13:8] != setting_donor[result_beam[0]])
          report($sformatf("%s: steering beam %0d window %0d donor %0d, expected %0d %0d %0d", label,
                           pulse[21:16], pulse[3:0], pulse[13:8], result_beam[0], result_window[0],
                           setting_donor[result_beam[0]]));
      end
    end

    // Read the results
    wait_results();
    if (held) begin
      u_steering.check_held(label, 0);
      u_steering.clear();
    end else if (u_steering.count() != 0) begin
      report($sformatf("%s: steering without a pair above the threshold", label));
      u_steering.clear();
    end
    register_check(ADDRESS_RESULT_INFO,
                   {23'h0, occasion_tag[index], 2'b00, occasion_timeout[index], overrun, 1'b0, 3'(result_count)},
                   32'hFFFF_FFFF, label);
    for (int k = 0; k < 4; k++) begin
      register_check(ADDRESS_RESULT_PAIR + 8 * k, {20'h0, 4'(result_window[k]), 2'b00, 6'(result_beam[k])},
                     32'hFFFF_FFFF, label);
      register_check(ADDRESS_RESULT_ENERGY + 8 * k, 32'(result_energy[k]), 32'hFFFF_FFFF, label);
    end
    $display("[%t] %s: %0d pairs, strongest beam %0d window %0d energy %0d", $realtime, label, result_count,
             result_beam[0], result_window[0], result_energy[0]);
  endtask

  // ------------------------------------------------------------------
  // Tests of the testbench's own
  // ------------------------------------------------------------------

  localparam int IDLE_CYCLES = 20000;
  localparam int RANDOM_OCCASIONS = 20;

  logic [31:0] written [0:1023];

  // Start the run watchdog
  task automatic arm_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        report($sformatf("watchdog: no end after %0.0f ns", limit_ns));
        finish_run();
      end
    join_none
  endtask

  // Start a case watchdog
  // Each arm or disarm moves the count on, so a watchdog whose case has ended does nothing when it wakes.
  task automatic arm_case_watchdog(input real limit_ns);
    int armed;
    case_watchdogs++;
    armed = case_watchdogs;
    fork
      begin
        #(limit_ns);
        if (case_watchdogs == armed) begin
          report($sformatf("watchdog: case %s not finished after %0.0f ns", case_name, limit_ns));
          finish_run();
        end
      end
    join_none
  endtask

  // Cancel the case watchdog
  function automatic void disarm_case_watchdog();
    case_watchdogs++;
  endfunction

  // Reset at start
  task automatic start_run();
    logic [31:0] data;
    #(reset_length_ns(1));
    u_apb.lock();
    @(negedge pclk);
    rst_n = 1;
    presetn = 1;
    if (test_name == "resets")
      first_access(1, 1, "power-on reset");
    u_apb.unlock();
    wait_bus_ready("power-on reset");

    // Learn the lane count
    lanes = 8;
    register_read(ADDRESS_ID, data);
    if (!identity_valid(data))
      report($sformatf("ID reads %h", data));
    else
      lanes = data[7:0];
    lanes_known = 1;
    if (lanes != LANES)
      report($sformatf("ID gives %0d lanes, the testbench is built for %0d", lanes, LANES));
    steps = (64 + lanes - 1) / lanes;
    $display("[%t] ID %h: %0d lanes, an RE every %0d cycles", $realtime, data, lanes, steps);
  endtask

  // Check every reset value
  task automatic check_reset_values(input string label);
    for (int address = 0; address < 4096; address += 4)
      if (mapped(address))
        register_check(address, reset_value(address), 32'hFFFF_FFFF, label);
    $display("[%t] %s: every register checked", $realtime, label);
  endtask

  // Check every written register
  task automatic check_written(input string label);
    for (int address = 0; address < 4096; address += 4)
      if (writable_bits(address) != 0)
        register_check(address, written[address >> 2], 32'hFFFF_FFFF, label);
  endtask

  // Wait for irq
  task automatic expect_irq(input bit level, input realtime start_time, input realtime end_time,
                            input string label);
    realtime limit;
    realtime change_time;
    limit = end_time + 4.0 * PCLK_PERIOD_NS + 3.0 * clock_period_ns;
    while (irq !== level && $realtime < limit)
      @(negedge clk);
    change_time = level ? irq_rise_time : irq_fall_time;
    if (irq !== level)
      report($sformatf("%s: irq not %0d within four pclk cycles", label, level));
    else if (change_time < start_time + 2.0 * PCLK_PERIOD_NS - 3.0 * clock_period_ns)
      report($sformatf("%s: irq changed %0.1f ns after the cause, before two pclk cycles", label,
                       change_time - start_time));
  endtask

  // Send a strobe
  task automatic send_strobe();
    @(negedge clk);
    drive_inputs(1, 0, 0, 0, 96'h0);
    @(negedge clk);
    pause_inputs();
  endtask

  // Check the register map
  task automatic check_register_map();
    logic [31:0] value;
    logic [31:0] data;
    logic [11:0] address;
    logic [11:0] unmapped [0:9] = '{12'h04C, 12'h054, 12'h058, 12'h05C, 12'h080, 12'h0FC, 12'h240, 12'h244,
                                    12'h800, 12'hFFC};
    check_reset_values("reset value");

    // Read back every register
    for (int a = 0; a < 4096; a += 4) begin
      if (writable_bits(a) == 0)
        continue;
      value = $urandom;
      register_write(a, writable_bits(a));
      register_check(a, writable_bits(a), 32'hFFFF_FFFF, "all ones");
      register_write(a, 0);
      register_check(a, 0, 32'hFFFF_FFFF, "all zeros");
      register_write(a, value);
      written[a >> 2] = value & writable_bits(a);
      register_check(a, written[a >> 2], 32'hFFFF_FFFF, "read-back");
    end
    check_written("read-back after every write");
    $display("[%t] read-write registers: done", $realtime);

    // Ignore address bits 1 and 0
    value = $urandom;
    register_write(ADDRESS_THRESHOLD + 1, value);
    register_check(ADDRESS_THRESHOLD + 2, value, 32'hFFFF_FFFF, "address bits 1:0");
    register_check(ADDRESS_ID + 3, reset_value(ADDRESS_ID), 32'hFFFF_FFFF, "address bits 1:0");
    written[ADDRESS_THRESHOLD >> 2] = value;

    // Ignore writes to read-only registers
    register_write(ADDRESS_ID, $urandom);
    register_write(ADDRESS_STATUS, $urandom);
    register_write(ADDRESS_RESULT_INFO, $urandom);
    for (int k = 0; k < 8; k++)
      register_write(ADDRESS_RESULT_PAIR + 4 * k, $urandom);
    register_check(ADDRESS_ID, reset_value(ADDRESS_ID), 32'hFFFF_FFFF, "write to ID");
    register_check(ADDRESS_STATUS, 0, 32'hFFFF_FFFF, "write to STATUS");
    register_check(ADDRESS_RESULT_INFO, 0, 32'hFFFF_FFFF, "write to RESULT_INFO");
    for (int k = 0; k < 8; k++)
      register_check(ADDRESS_RESULT_PAIR + 4 * k, 0, 32'hFFFF_FFFF, "write to a result register");

    // Refuse unmapped addresses
    for (int i = 0; i < 16; i++) begin
      if (i < 10) begin
        address = unmapped[i];
      end else begin
        address = $urandom;
        while (mapped(address))
          address = $urandom;
      end
      register_write(address, $urandom);
      register_read(address, data);
    end
    check_written("after unmapped accesses");
    $display("[%t] read-only and unmapped addresses: done", $realtime);
  endtask

  // Check control registers
  task automatic check_control();
    logic [31:0] data;
    realtime pulse_time;
    int index;
    register_write(ADDRESS_CTRL, 0);
    register_write(ADDRESS_INT_ENABLE, 0);
    register_write(ADDRESS_INT_STATUS, 32'hF);

    // Stage long delay settings
    draw_settings(1);
    setting_delay = 600;
    setting_window = 200;
    draw_plan($urandom_range(1, 4), 0, 2);
    add_last_edge_re();
    plan_results();
    write_settings();
    register_check(ADDRESS_COMMIT, 1, 32'hFFFF_FFFF, "COMMIT after a write of 1");
    register_write(ADDRESS_COMMIT, 0);
    register_check(ADDRESS_COMMIT, 1, 32'hFFFF_FFFF, "COMMIT after a write of 0");

    // Count dropped REs
    register_write(ADDRESS_DROPPED_RE, 0);
    for (int n = 0; n < 5; n++) begin
      @(negedge clk);
      drive_inputs(0, 1, n == 4, n == 0, {$urandom, $urandom, $urandom});
      @(negedge clk);
      pause_inputs();
      repeat (steps) @(negedge clk);
    end
    register_check(ADDRESS_DROPPED_RE, 5, 32'hFFFF_FFFF, "DROPPED_RE");

    // Ignore a disabled strobe
    send_strobe();
    repeat (700) @(negedge clk);
    register_check(ADDRESS_STATUS, 0, 32'hFFFF_FFFF, "STATUS after a strobe with ENABLE 0");
    register_check(ADDRESS_OVERLAP_COUNT, 0, 32'hFFFF_FFFF, "OVERLAP_COUNT after a strobe with ENABLE 0");

    // Refuse a second strobe
    register_write(ADDRESS_CTRL, 1);
    send_strobe();
    register_check(ADDRESS_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS while an open is scheduled");
    register_check(ADDRESS_COMMIT, 1, 32'hFFFF_FFFF, "COMMIT before the open");
    send_strobe();
    register_check(ADDRESS_OVERLAP_COUNT, 1, 32'hFFFF_FFFF, "OVERLAP_COUNT after a refused strobe");
    register_check(ADDRESS_INT_STATUS, CAUSE_OVERLAP, 32'hFFFF_FFFF, "INT_STATUS after a refused strobe");

    // Open and time out
    while (!track_open)
      @(negedge clk);
    index = track_current;
    register_check(ADDRESS_STATUS, 32'h9, 32'hFFFF_FFFF, "STATUS while open");
    register_check(ADDRESS_COMMIT, 0, 32'hFFFF_FFFF, "COMMIT after the open");
    for (int n = 0; n < plan_count; n++) begin
      if (edge_count >= occasion_open_edge[index] + plan_offset[n])
        report($sformatf("RE %0d of the occasion with a timeout is late", n));
      while (edge_count < occasion_open_edge[index] + plan_offset[n] - 1)
        @(negedge clk);
      drive_inputs(0, 1, 0, plan_first[n], plan_data[n]);
      @(negedge clk);
      pause_inputs();
    end
    describe_plan(index);
    while (!occasion_closed[index])
      @(negedge clk);
    if (!occasion_timeout[index] || occasion_close_edge[index] != occasion_last_edge[index])
      report("the first occasion did not time out at its last RE");

    // Drop an RE after the timeout
    while (edge_count < occasion_close_edge[index] + steps - 1)
      @(negedge clk);
    drive_inputs(0, 1, 0, 0, {$urandom, $urandom, $urandom});
    @(negedge clk);
    pause_inputs();
    check_own_result(index, pulse_time, "occasion with a timeout");
    register_check(ADDRESS_INT_STATUS, CAUSE_RESULT | CAUSE_TIMEOUT | CAUSE_OVERLAP, 32'hFFFF_FFFF,
                   "INT_STATUS after a timeout");
    register_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the first occasion");
    register_check(ADDRESS_DROPPED_RE, 6, 32'hFFFF_FFFF, "DROPPED_RE after the timeout");

    // Reopen without COMMIT
    draw_plan($urandom_range(1, 4), 1, 0);
    plan_results();
    disable_while_scheduled = 1;
    send_occasion(index);
    disable_while_scheduled = 0;
    check_own_result(index, pulse_time, "occasion without COMMIT, ENABLE cleared");
    register_check(ADDRESS_STATUS, 32'h4, 32'hFFFF_FFFF, "STATUS after the second occasion");

    // Overrun single-RE blocks
    draw_settings(1);
    setting_delay = 4;
    write_settings();
    send_strobe();
    while (!track_open)
      @(negedge clk);
    index = track_current;
    for (int n = 0; n < 16; n++) begin
      while (edge_count < occasion_open_edge[index] + n * steps - 1)
        @(negedge clk);
      drive_inputs(0, 1, n == 15, 1, {$urandom, $urandom, $urandom});
      @(negedge clk);
      pause_inputs();
    end
    wait_results();
    register_read(ADDRESS_RESULT_INFO, data);
    if (!data[4] || data[8] !== occasion_tag[index])
      report($sformatf("RESULT_INFO %h after blocks of one RE, expected OVERRUN and tag %0d", data,
                       occasion_tag[index]));
    if (data[2:0] != 0) begin
      if (u_steering.count() == 0)
        report("no steering for an occasion with pairs");
      u_steering.clear();
    end
    register_read(ADDRESS_OVERRUN_COUNT, data);
    if (data == 0 || data > 16)
      report($sformatf("OVERRUN_COUNT %0d after 16 blocks of one RE", data));
    register_check(ADDRESS_INT_STATUS, 32'hF, 32'hFFFF_FFFF, "INT_STATUS after an overrun");

    // Clear the counters
    register_write(ADDRESS_OVERRUN_COUNT, $urandom);
    register_write(ADDRESS_OVERLAP_COUNT, $urandom);
    register_write(ADDRESS_DROPPED_RE, $urandom);
    register_check(ADDRESS_OVERRUN_COUNT, 0, 32'hFFFF_FFFF, "OVERRUN_COUNT after a write");
    register_check(ADDRESS_OVERLAP_COUNT, 0, 32'hFFFF_FFFF, "OVERLAP_COUNT after a write");
    register_check(ADDRESS_DROPPED_RE, 0, 32'hFFFF_FFFF, "DROPPED_RE after a write");

    // Reuse every word of both sets
    draw_settings(1);
    setting_window = $urandom_range(160, 200);
    draw_equal_plan();
    plan_results();
    write_settings();
    for (int i = 0; i < 3; i++) begin
      send_occasion(index);
      check_own_result(index, pulse_time, $sformatf("equal occasion %0d", i));
    end

    // Saturate OVERLAP_COUNT
    // The strobe stays high through an OCC_DELAY of 65535, so 65536 strobes are refused.
    setting_delay = 65535;
    setting_window = 4;
    write_settings();
    @(negedge clk);
    drive_inputs(1, 0, 0, 0, 96'h0);
    while (!track_open)
      @(negedge clk);
    pause_inputs();
    index = track_current;
    while (!occasion_closed[index])
      @(negedge clk);
    wait_results();
    register_check(ADDRESS_OVERLAP_COUNT, 32'hFFFF, 32'hFFFF_FFFF, "OVERLAP_COUNT after 65536 refusals");
    register_check(ADDRESS_RESULT_INFO, {23'h0, occasion_tag[index], 8'h20}, 32'hFFFF_FFFF,
                   "RESULT_INFO after a timeout with no RE");
    register_write(ADDRESS_OVERLAP_COUNT, 0);
    register_check(ADDRESS_OVERLAP_COUNT, 0, 32'hFFFF_FFFF, "OVERLAP_COUNT after a write");
    $display("[%t] COMMIT, STATUS, counters and causes: done", $realtime);
  endtask

  // Interrupt enables and write-1-to-clear causes
  task automatic check_causes();
    realtime start_time;
    logic [3:0] remaining;
    register_write(ADDRESS_INT_ENABLE, 0);
    repeat (6) @(negedge pclk);
    if (irq !== 1'b0)
      report("irq high with every cause masked");

    // Unmask and mask each cause
    for (int k = 0; k < 4; k++) begin
      start_time = $realtime;
      register_write(ADDRESS_INT_ENABLE, 1 << k);
      expect_irq(1, start_time, $realtime, $sformatf("cause %0d unmasked", k));
      start_time = $realtime;
      register_write(ADDRESS_INT_ENABLE, 0);
      expect_irq(0, start_time, $realtime, $sformatf("cause %0d masked", k));
    end

    // Clear each cause in turn
    register_write(ADDRESS_INT_STATUS, 0);
    register_check(ADDRESS_INT_STATUS, 32'hF, 32'hFFFF_FFFF, "INT_STATUS after a write of 0");
    start_time = $realtime;
    register_write(ADDRESS_INT_ENABLE, 32'hF);
    expect_irq(1, start_time, $realtime, "every cause unmasked");
    remaining = 4'hF;
    for (int k = 3; k >= 0; k--) begin
      start_time = $realtime;
      register_write(ADDRESS_INT_STATUS, 1 << k);
      remaining[k] = 0;
      register_check(ADDRESS_INT_STATUS, remaining, 32'hFFFF_FFFF, "INT_STATUS after a clear");
      if (remaining != 0 && irq !== 1'b1)
        report($sformatf("irq low with causes %b left", remaining));
    end
    expect_irq(0, start_time, $realtime, "last cause cleared");
    register_write(ADDRESS_INT_ENABLE, 0);
    $display("[%t] interrupt enables and clears: done", $realtime);
  endtask

  // Check occasions and irq
  task automatic check_interrupt_occasions();
    realtime pulse_time;
    realtime start_time;
    realtime rise_limit;
    realtime rise_floor;
    int index;
    int rises;
    string label;
    register_write(ADDRESS_INT_STATUS, 32'hF);
    register_write(ADDRESS_INT_ENABLE, CAUSE_RESULT);
    draw_settings(0);
    for (int i = 0; i < RANDOM_OCCASIONS; i++) begin
      label = $sformatf("random occasion %0d", i);

      // Move pclk against clk
      pclk_stretch_ns = $urandom_range(0, 9999) / 1000.0;
      repeat (2) @(negedge pclk);

      // Change settings, plan REs
      if (i % 4 == 0) begin
        draw_settings(i % 8 == 0);
        draw_plan($urandom_range(1, 4), 1, 0);
        draw_threshold();
        write_settings();
      end else begin
        setting_delay = $urandom_range(2, 40);
        setting_phase = $urandom_range(0, setting_modulus - 1);
        setting_enable[$urandom_range(0, 63)] = $urandom;
        for (int j = 0; j < 4; j++) begin
          setting_codebook[$urandom_range(0, 63)] = $urandom;
          setting_donor[$urandom_range(0, 63)] = $urandom;
        end
        draw_plan($urandom_range(1, 4), 1, 0);
        draw_threshold();
        write_settings();
      end
      if (irq !== 1'b0)
        report($sformatf("%s: irq high before the occasion", label));
      rises = irq_rises;

      // Run and check
      send_occasion(index);
      check_own_result(index, pulse_time, label);
      if (irq_rises != rises + 1) begin
        report($sformatf("%s: irq rose %0d times", label, irq_rises - rises));
      end else begin
        if (pulse_time > 0) begin
          rise_floor = pulse_time + 2.0 * PCLK_PERIOD_NS - 3.0 * clock_period_ns;
          rise_limit = pulse_time + 4.0 * PCLK_PERIOD_NS + 3.0 * clock_period_ns;
        end else begin
          rise_floor = occasion_close_time[index] + 2.0 * PCLK_PERIOD_NS;
          rise_limit = occasion_close_time[index] + (LATENCY_LIMIT + 3) * clock_period_ns
                       + 4.0 * PCLK_PERIOD_NS;
        end
        if (irq_rise_time < rise_floor || irq_rise_time > rise_limit)
          report($sformatf("%s: irq rose at %0.3f ns, outside %0.3f to %0.3f ns", label, irq_rise_time,
                           rise_floor, rise_limit));
      end

      // Clear the cause
      start_time = $realtime;
      register_write(ADDRESS_INT_STATUS, CAUSE_RESULT);
      expect_irq(0, start_time, $realtime, label);
      register_check(ADDRESS_INT_STATUS, 0, 32'hFFFF_FFFF, label);
    end

    // Check that irq stays low
    rises = irq_rises;
    repeat (300) @(negedge clk);
    if (irq_rises != rises || irq !== 1'b0)
      report("irq rose with no cause");
    $display("[%t] %0d occasions at random phase: done", $realtime, RANDOM_OCCASIONS);
  endtask

  // APB run
  task automatic run_apb();
    run_case("apb", TRIGGER_NONE);
    pulse_resets(1, 1, 0, "both resets after the case");
    check_register_map();
    check_control();
    check_causes();
    check_interrupt_occasions();
    compute_reset_accesses();
    bus_reset_accesses();
  endtask

  // Idle run
  task automatic run_idle();
    longint pulses;
    int rises;
    bit unknown;
    run_case("idle", TRIGGER_NONE);
    pulses = u_steering.pulses;
    rises = irq_rises;
    unknown = 0;
    activity_start_ns = $realtime;
    for (int i = 1; i <= IDLE_CYCLES; i++) begin
      @(negedge clk);
      if (!unknown && $isunknown({steer_valid, steer_access_beam, steer_donor_beam, steer_window, irq, pready,
                                  pslverr, scan_out})) begin
        unknown = 1;
        report("unknown value on an output while idle");
      end
      if (i % 5000 == 0)
        $display("[%t] idle: %0d quiet cycles", $realtime, i);
    end
    activity_end_ns = $realtime;
    if (u_steering.pulses != pulses)
      report("steering while idle");
    if (irq_rises != rises || irq !== 1'b0)
      report("irq while idle");
    register_check(ADDRESS_STATUS, 0, 32'hFFFF_FFFF, "STATUS while idle");
    register_check(ADDRESS_INT_STATUS, 0, 32'hFFFF_FFFF, "INT_STATUS while idle");
    register_check(ADDRESS_CTRL, 1, 32'hFFFF_FFFF, "CTRL while idle");
    register_check(ADDRESS_DROPPED_RE, 0, 32'hFFFF_FFFF, "DROPPED_RE while idle");
  endtask

  // Reset with scan_mode
  // The first access after rst_n must then complete without PSLVERR, and the one after
  // presetn sooner than in func, where both wait for two edges of their clock. Nothing
  // else is checked with scan_mode high, since its open clock gates may load registers.
  task automatic scan_mode_resets();
    int function_cycles;
    pulse_resets(0, 1, 0, "presetn in func");
    function_cycles = first_access_cycles;
    @(negedge clk);
    scan_mode = 1;
    expect_bypass = 1;
    pulse_resets(1, 0, 0, "rst_n with scan_mode");
    pulse_resets(0, 1, 0, "presetn with scan_mode");
    if (first_access_cycles >= function_cycles)
      report($sformatf("first access after presetn with scan_mode took %0d cycles, %0d in func",
                       first_access_cycles, function_cycles));
    @(negedge clk);
    scan_mode = 0;
    expect_bypass = 0;
    pulse_resets(1, 1, 0, "both resets after scan_mode");
    check_reset_values("after scan_mode");
  endtask

  // Resets run
  task automatic run_resets();
    check_reset_values("after the power-on reset");
    run_case("resets_traffic", TRIGGER_NONE);

    // Reset rst_n in traffic
    pulse_resets(1, 1, 0, "both resets before the case");
    run_case("resets_traffic", TRIGGER_COMPUTE);
    check_reset_values("after rst_n alone");
    run_case("resets_traffic", TRIGGER_NONE);

    // Reset rst_n at random points
    for (int i = 0; i < 3; i++) begin
      pulse_resets(1, 1, 0, "both resets before the case");
      run_case("resets_traffic", TRIGGER_COMPUTE_RANDOM);
      run_case("resets_traffic", TRIGGER_NONE);
    end

    // Reset presetn in traffic
    pulse_resets(1, 1, 0, "both resets before the case");
    run_case("resets_traffic", TRIGGER_BUS);
    pulse_resets(1, 1, 0, "both resets before the case");
    run_case("resets_traffic", TRIGGER_BUS_TRANSFER);

    // Reset both domains in traffic
    pulse_resets(1, 1, 0, "both resets before the case");
    run_case("resets_traffic", TRIGGER_BOTH);
    check_reset_values("after both resets in traffic");

    // Reset in each cycle
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 10; offset++)
        transfer_reset_trial(kind, offset, offset % 2 == 0);
    compute_reset_accesses();
    bus_reset_accesses();
    scan_mode_resets();
  endtask

  // ------------------------------------------------------------------
  // Counters and causes
  // ------------------------------------------------------------------

  localparam logic [31:0] COUNTER_FULL = 32'h0000_FFFF;
  localparam int IDLE_PCLK_CYCLES = 3;
  localparam int ACCESS_SWEEP_FIRST = 4;
  localparam int ACCESS_SWEEP_LAST = 40;
  localparam int EVENT_SWEEP_FIRST = -3;
  localparam int EVENT_SWEEP_LAST = 1;
  localparam int OVERRUN_SEARCH_FIRST = -120;
  localparam int OVERRUN_SEARCH_LAST = 20;
  localparam int OVERRUN_CHUNK = 4096;
  localparam int OVERRUN_BLOCK_LIMIT = 160000;
  localparam int DROPPED_REPORT_EVERY = 16384;
  localparam int LONGEST_WINDOW = 65535;
  localparam logic [95:0] PLAIN_RE = 96'h0C8_F38_190_E70_258_DA8_320_CE0;

  int pclk_edges;
  int access_offset;
  longint frame_origin;

  // Count clk edges per pclk cycle
  // The edge checks place pins against pclk edges, so the two periods must divide.
  task automatic count_pclk_edges();
    pclk_edges = int'(PCLK_PERIOD_NS / clock_period_ns);
    if (pclk_edges * clock_period_ns > PCLK_PERIOD_NS + 1.0e-6
        || pclk_edges * clock_period_ns < PCLK_PERIOD_NS - 1.0e-6)
      report($sformatf("a clk period of %0.3f ns does not divide the pclk period", clock_period_ns));
  endtask

  // Drive the pins sampled at one edge
  task automatic drive_at(input longint at_edge, input logic strobe, input logic valid, input logic last,
                          input logic sos, input logic [95:0] data);
    if (edge_count >= at_edge)
      report($sformatf("pins for edge %0d driven late, at edge %0d", at_edge, edge_count));
    while (edge_count < at_edge - 1)
      @(negedge clk);
    drive_inputs(strobe, valid, last, sos, data);
    @(negedge clk);
    pause_inputs();
  endtask

  // Pick the start of a write
  // The start is a falling pclk edge after a few idle pclk cycles, so that the previous acknowledge has
  // fallen and the access edge lies access_offset edges after it.
  task automatic pick_write_start(output longint start);
    @(negedge pclk);
    start = edge_count + IDLE_PCLK_CYCLES * pclk_edges;
  endtask

  // Write from a falling pclk edge
  // The caller holds the bus. The write starts at the falling pclk edge at which edge_count is at_edge.
  task automatic write_from(input longint at_edge, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int cycles;
    do
      @(negedge pclk);
    while (edge_count < at_edge);
    if (edge_count != at_edge)
      report($sformatf("write to 0x%03h started at edge %0d, planned at %0d", address, edge_count, at_edge));
    bus_transfer(1, address, data, 1, read_data, error, aborted, cycles);
    if (error || aborted)
      report($sformatf("timed write to 0x%03h gave PSLVERR %0d, abandoned %0d", address, error, aborted));
  endtask

  // Find the access edge of a write
  // CTRL.ENABLE is written from 0 to 1 while a strobe is sampled d edges after the start of the write. The
  // value from before the access edge decides, so the first strobe taken is sampled one edge after it.
  task automatic find_access_edge();
    longint start;
    logic [31:0] status;
    int first_taken;
    first_taken = -1;
    for (int d = ACCESS_SWEEP_FIRST; d <= ACCESS_SWEEP_LAST; d++) begin
      u_apb.lock();
      pick_write_start(start);
      fork
        write_from(start, ADDRESS_CTRL, 1);
        drive_at(start + d, 1, 0, 0, 0, 96'h0);
      join
      u_apb.unlock();
      register_read(ADDRESS_STATUS, status);
      if (status[1] && first_taken < 0)
        first_taken = d;
      else if (!status[1] && first_taken >= 0)
        report($sformatf("strobe %0d edges after the start of a CTRL write refused, one at %0d taken", d,
                         first_taken));
      wait_results();
      register_write(ADDRESS_CTRL, 0);
    end
    if (first_taken <= ACCESS_SWEEP_FIRST)
      report($sformatf("CTRL write against a strobe: first strobe taken at %0d, the sweep covers %0d to %0d",
                       first_taken, ACCESS_SWEEP_FIRST, ACCESS_SWEEP_LAST));
    access_offset = first_taken - 1;
    $display("[%t] a write started at a falling pclk edge takes effect %0d clk edges later", $realtime,
             access_offset);
  endtask

  // Meet a write with an event
  // Kind 0 writes DROPPED_RE against an RE outside an occasion, kind 1 OVERLAP_COUNT against a refused strobe
  // and kind 2 a 1 to INT_STATUS.OVERLAP against the same. The event is sampled offset edges after the access
  // edge and counted or set at the edge after that, so offset -1 meets the write at its own edge.
  task automatic event_trial(input int kind, input int offset);
    longint start;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    string label;
    address = kind == 0 ? ADDRESS_DROPPED_RE : kind == 1 ? ADDRESS_OVERLAP_COUNT : ADDRESS_INT_STATUS;
    data = kind == 2 ? CAUSE_OVERLAP : $urandom;
    label = kind == 0 ? "DROPPED_RE cleared" : kind == 1 ? "OVERLAP_COUNT cleared" : "INT_STATUS.OVERLAP cleared";

    // Schedule an open, so that the strobe of the trial is refused
    if (kind != 0)
      send_strobe();

    // Write and meet the event
    u_apb.lock();
    pick_write_start(start);
    fork
      write_from(start, address, data);
      drive_at(start + access_offset + offset, kind != 0, kind == 0, 0, 0, kind == 0 ? PLAIN_RE : 96'h0);
    join
    u_apb.unlock();

    // Compare with the stated order
    // A cause set at the edge of its clear stays set, and a counter cleared at the edge of its increment reads 0.
    register_read(address, value);
    if (kind == 2) begin
      value = value & CAUSE_OVERLAP;
      expected = offset >= -1 ? CAUSE_OVERLAP : 0;
    end else begin
      expected = offset >= 0 ? 1 : 0;
    end
    if (value !== expected)
      report($sformatf("%s by a write at edge w, event sampled at w + (%0d): reads %0d, expected %0d", label,
                       offset, value, expected));
    else
      $display("[%t] %s by a write at edge w, event sampled at w + (%0d): reads %0d", $realtime, label, offset,
               value);
    wait_results();
  endtask

  // Time an overrun against a write
  // Two blocks of one RE close one frame apart with every beam enabled, so the second one is dropped. The first
  // RE is sampled offset edges after the start of the write, always at the same step of the lane frames, so the
  // overrun reaches the registers a fixed number of edges after that RE.
  task automatic overrun_trial(input logic [11:0] address, input logic [31:0] data, input int offset,
                               output logic [31:0] value);
    longint start;
    longint first;
    u_apb.lock();
    pick_write_start(start);
    while ((((start + offset - frame_origin) % steps) + steps) % steps != 0
           || start + offset - setting_delay - 1 <= edge_count + 1)
      start += pclk_edges;
    first = start + offset;
    fork
      write_from(start, address, data);
      begin
        drive_at(first - setting_delay - 1, 1, 0, 0, 0, 96'h0);
        drive_at(first, 0, 1, 0, 1, PLAIN_RE);
        drive_at(first + steps, 0, 1, 1, 1, PLAIN_RE);
      end
    join
    u_apb.unlock();
    wait_results();
    register_read(address, value);
  endtask

  // Find where an overrun meets a write
  // Gives the smallest offset at which the register still shows the overrun after the write.
  task automatic search_overrun_edge(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                                     input string label, output int boundary);
    int low;
    int high;
    int middle;
    logic [31:0] value;
    low = OVERRUN_SEARCH_FIRST;
    high = OVERRUN_SEARCH_LAST;
    overrun_trial(address, data, low, value);
    if ((value & mask) != 0)
      report($sformatf("%s: overrun %0d edges after the write start shows after the write", label, low));
    overrun_trial(address, data, high, value);
    if ((value & mask) == 0)
      report($sformatf("%s: overrun %0d edges after the write start does not show", label, high));
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      overrun_trial(address, data, middle, value);
      if (address == ADDRESS_OVERRUN_COUNT && value > 1)
        report($sformatf("%s: reads %0d after one overrun", label, value));
      if ((value & mask) != 0)
        high = middle;
      else
        low = middle;
    end
    boundary = high;
    $display("[%t] %s: an overrun shows after the write from a first RE at start + (%0d) on", $realtime, label,
             boundary);
  endtask

  // Check overruns that meet a write
  // The cause and the counter take an overrun at the same edge. A set wins over the clear and a clear over the
  // increment, so the counter needs an overrun one edge later than the cause to show it.
  task automatic check_overrun_edges();
    int cause_boundary;
    int count_boundary;
    frame_origin = edge_count;
    search_overrun_edge(ADDRESS_INT_STATUS, CAUSE_OVERRUN, CAUSE_OVERRUN, "INT_STATUS.OVERRUN cleared",
                        cause_boundary);
    search_overrun_edge(ADDRESS_OVERRUN_COUNT, 32'h0, 32'hFFFF, "OVERRUN_COUNT cleared", count_boundary);
    if (count_boundary != cause_boundary + 1)
      report($sformatf("a write meets an overrun: the cause shows it from %0d, the counter from %0d, expected %0d",
                       cause_boundary, count_boundary, cause_boundary + 1));
  endtask

  // Send REs outside an occasion
  task automatic send_dropped(input int count);
    @(negedge clk);
    for (int n = 1; n <= count; n++) begin
      drive_inputs(0, 1, 0, 0, PLAIN_RE);
      @(negedge clk);
      pause_inputs();
      repeat (steps - 1) @(negedge clk);
      if (n % DROPPED_REPORT_EVERY == 0)
        $display("[%t] %0d REs dropped", $realtime, n);
    end
  endtask

  // Saturate DROPPED_RE
  task automatic saturate_dropped();
    register_write(ADDRESS_DROPPED_RE, 0);
    send_dropped(COUNTER_FULL - 1);
    register_check(ADDRESS_DROPPED_RE, COUNTER_FULL - 1, 32'hFFFF_FFFF, "DROPPED_RE one short of saturation");
    send_dropped(1);
    register_check(ADDRESS_DROPPED_RE, COUNTER_FULL, 32'hFFFF_FFFF, "DROPPED_RE saturated");
    send_dropped(4);
    register_check(ADDRESS_DROPPED_RE, COUNTER_FULL, 32'hFFFF_FFFF, "DROPPED_RE after four more REs");
    $display("[%t] DROPPED_RE saturation: done", $realtime);
  endtask

  // Send blocks of one RE
  // An occasion closes with re_last a few frames before its timeout, and the next one opens at once.
  task automatic send_single_blocks(input int count);
    longint limit;
    int index;
    @(negedge clk);
    for (int n = 0; n < count; n++) begin
      if (!track_open) begin
        send_strobe();
        while (!track_open)
          @(negedge clk);
      end
      index = track_current;
      limit = occasion_open_edge[index] + WINDOWS * occasion_window_length[index] - 4 * steps;
      drive_inputs(0, 1, edge_count + 1 >= limit, 1, PLAIN_RE);
      @(negedge clk);
      pause_inputs();
      if (track_open)
        repeat (steps - 1) @(negedge clk);
      else
        wait_results();
    end
  endtask

  // Close the occasion of single blocks
  task automatic close_single_blocks();
    if (track_open) begin
      @(negedge clk);
      drive_inputs(0, 1, 1, 1, PLAIN_RE);
      @(negedge clk);
      pause_inputs();
    end
    wait_results();
  endtask

  // Saturate OVERRUN_COUNT
  // Beam 62 is the last candidate of its bank's engine, which the other lanes of that engine keep busy. Its
  // lane keeps only beam 62 and the beam of step 0, so it never empties and nearly every block overruns,
  // where every beam enabled gives two in three. The count is read between bursts of blocks. It must never
  // fall, must reach 0xFFFF and must stay there while more blocks are dropped, which the OVERRUN cause shows.
  task automatic saturate_overruns();
    logic [31:0] count;
    logic [31:0] previous;
    int blocks;
    int burst;
    int starved;
    starved = (beam_total - 2) % lanes;
    setting_enable = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int b = starved + lanes; b < beam_total - 2; b += lanes)
      setting_enable[b] = 0;
    register_write(ADDRESS_BEAM_ENABLE_LO, setting_enable[31:0]);
    register_write(ADDRESS_BEAM_ENABLE_HI, setting_enable[63:32]);
    register_write(ADDRESS_COMMIT, 1);
    register_write(ADDRESS_OVERRUN_COUNT, 0);
    previous = 0;
    blocks = 0;
    while (previous != COUNTER_FULL && blocks < OVERRUN_BLOCK_LIMIT) begin
      burst = COUNTER_FULL - previous > OVERRUN_CHUNK ? OVERRUN_CHUNK : COUNTER_FULL - previous + 32;
      send_single_blocks(burst);
      blocks += burst;
      register_read(ADDRESS_OVERRUN_COUNT, count);
      $display("[%t] %0d blocks of one RE: OVERRUN_COUNT %0d", $realtime, blocks, count);
      if (count < previous || count > COUNTER_FULL)
        report($sformatf("OVERRUN_COUNT went from %0d to %0d", previous, count));
      previous = count;
    end
    if (previous != COUNTER_FULL)
      report($sformatf("OVERRUN_COUNT %0d after %0d blocks of one RE", previous, blocks));

    // Drop more blocks at saturation
    repeat (LATENCY_LIMIT) @(negedge clk);
    register_write(ADDRESS_INT_STATUS, CAUSE_OVERRUN);
    send_single_blocks(64);
    register_check(ADDRESS_INT_STATUS, CAUSE_OVERRUN, CAUSE_OVERRUN, "OVERRUN cause after more blocks");
    register_check(ADDRESS_OVERRUN_COUNT, COUNTER_FULL, 32'hFFFF_FFFF, "OVERRUN_COUNT after more overruns");
    close_single_blocks();
    $display("[%t] OVERRUN_COUNT saturation: done", $realtime);
  endtask

  // Count a block that every lane drops
  // The second RE starts a block and ends the occasion, so two blocks of one RE are emitted a frame
  // apart and every lane drops its part of the second. A lane decides at its first enabled step, so
  // an enable cleared at step 0 moves the decisions of some lanes to a later cycle than the others,
  // and the block must still count once. Every beam has the same codebook entry and both REs restart
  // the sequence, so a lane that kept its part would double the energy of its beams, put one of them
  // first and fail the result check.
  task automatic check_dropped_block_count();
    logic [63:0] enables [0:2];
    realtime pulse_time;
    int index;
    string label;
    enables[0] = 64'hFFFF_FFFF_FFFF_FFFD;
    enables[1] = 64'hFFFF_FFFF_FFFF_FF83;
    enables[2] = 64'hFFFF_FFFF_FFFF_FFFF;

    // Stage equal beams and a zero threshold
    draw_settings(1);
    setting_delay = 4;
    setting_window = LONGEST_WINDOW;
    for (int b = 0; b < beam_total; b++)
      setting_codebook[b] = 0;
    write_settings();
    register_write(ADDRESS_CTRL, 1);

    for (int i = 0; i < 3; i++) begin
      label = $sformatf("BEAM_ENABLE %h, second block dropped", enables[i]);
      setting_enable = enables[i];
      register_write(ADDRESS_BEAM_ENABLE_LO, setting_enable[31:0]);
      register_write(ADDRESS_BEAM_ENABLE_HI, setting_enable[63:32]);
      register_write(ADDRESS_COMMIT, 1);
      register_write(ADDRESS_OVERRUN_COUNT, 0);
      register_write(ADDRESS_INT_STATUS, 32'hF);

      // Send two blocks of one RE a frame apart
      plan_count = 2;
      plan_blocks = 1;
      plan_last = 1;
      for (int n = 0; n < plan_count; n++) begin
        plan_offset[n] = n * steps;
        plan_first[n] = 1;
        plan_window[n] = 0;
        plan_data[n] = PLAIN_RE;
      end
      send_occasion(index);

      // Expect the first block alone
      plan_count = 1;
      plan_results();
      if (result_count != 4)
        report($sformatf("%s: %0d pairs above a zero threshold, so kept blocks would not show", label,
                         result_count));
      check_own_result(index, pulse_time, label, 1);
      register_check(ADDRESS_OVERRUN_COUNT, 1, 32'hFFFF_FFFF, label);
      register_check(ADDRESS_INT_STATUS, CAUSE_RESULT | CAUSE_OVERRUN, 32'hFFFF_FFFF, label);
    end
    $display("[%t] one count for a block that every lane drops: done", $realtime);
  endtask

  // Counters run
  task automatic run_counters();
    count_pclk_edges();
    run_case("idle", TRIGGER_NONE);

    // Stage a long delay and one-cycle windows
    register_write(ADDRESS_INT_ENABLE, 0);
    draw_settings(1);
    setting_delay = 150;
    setting_window = 1;
    setting_threshold = 32'hFFFF_FFFF;
    write_settings();
    register_write(ADDRESS_CTRL, 1);
    send_strobe();
    wait_results();
    register_write(ADDRESS_CTRL, 0);

    // Check writes that meet events
    find_access_edge();
    register_write(ADDRESS_CTRL, 1);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = EVENT_SWEEP_FIRST; offset <= EVENT_SWEEP_LAST; offset++)
        event_trial(kind, offset);

    // Start again in step with the testbench's tracker
    pulse_resets(1, 0, 0, "rst_n after the edge checks");
    check_dropped_block_count();

    // Stage every beam and an unreachable threshold
    draw_settings(1);
    setting_delay = 4;
    setting_window = LONGEST_WINDOW;
    setting_threshold = 32'hFFFF_FFFF;
    write_settings();
    register_write(ADDRESS_CTRL, 1);
    check_overrun_edges();
    saturate_overruns();
    saturate_dropped();
  endtask

  // ------------------------------------------------------------------
  // Steering hold at the result edge
  // ------------------------------------------------------------------

  // A trial repeats a reference occasion from a strobe at the same step of the lane frames, so its results
  // are written the same number of edges after the strobe. A CTRL write is placed at a chosen edge from
  // there, and the value of STEER_HOLD before each result edge must decide.

  localparam int HOLD_BLOCK_LENGTH = 12;
  localparam int HOLD_PAIR_BEAM = 63;
  localparam int HOLD_LEAD_EDGES = 20;

  // Results of two occasions done together are written 17 edges apart, the 16 cycles of one merge and one
  // to start the next, so a wider gap means the pair did not finish together.
  localparam int HOLD_PAIR_GAP_LIMIT = 17;

  longint hold_strobe_edge;
  longint hold_result_offset;
  longint hold_pair_offset;
  longint hold_pair_gap;
  logic [63:0] hold_first_enable;
  logic [63:0] hold_second_enable;
  int hold_first_beam;
  int hold_first_window;
  int hold_first_donor;
  bit hold_second_staged;

  // Send the plan from a strobe at an edge
  // With pair set, a second occasion opens at the edge after the last RE and takes one RE in the first
  // one's closing frame, a copy of the plan's first RE.
  task automatic send_from(input longint strobe_edge, input bit pair, output int index);
    longint open_edge;
    longint second_open;
    open_edge = strobe_edge + setting_delay + 1;
    second_open = open_edge + plan_offset[plan_count - 1] + 1;
    index = track_count;
    drive_at(strobe_edge, 1, 0, 0, 0, 96'h0);
    for (int n = 0; n < plan_count; n++) begin
      if (pair && n == plan_count - 1)
        drive_at(second_open - setting_delay - 1, 1, 0, 0, 0, 96'h0);
      drive_at(open_edge + plan_offset[n], 0, 1, n == plan_count - 1, plan_first[n], plan_data[n]);
    end
    if (pair)
      drive_at(second_open + steps - 1, 0, 1, 1, 1, plan_data[0]);
    if (track_count != index + 1 + pair || occasion_open_edge[index] != open_edge
        || (pair && occasion_open_edge[index + 1] != second_open))
      report($sformatf("occasion %0d did not open at edge %0d", index, open_edge));
    while (!occasion_closed[track_count - 1])
      @(negedge clk);
  endtask

  // Stage beam enables and commit them
  task automatic commit_enables(input logic [63:0] enables);
    register_write(ADDRESS_BEAM_ENABLE_LO, enables[31:0]);
    register_write(ADDRESS_BEAM_ENABLE_HI, enables[63:32]);
    register_write(ADDRESS_COMMIT, 1);
  endtask

  // Send a pair that finishes together
  // The first occasion leaves out every beam of the lane of HOLD_PAIR_BEAM, so that lane's buffer is free
  // for the second occasion's block one frame later, and the second occasion enables that beam alone. It is
  // the last candidate of its engine, so both occasions are done when the engines have drained the first.
  // The caller commits the first occasion's enables.
  task automatic send_pair(input longint strobe_edge, output int index);
    fork
      send_from(strobe_edge, 1, index);
      begin
        while (edge_count <= strobe_edge + setting_delay + 1)
          @(negedge clk);
        commit_enables(hold_second_enable);
        hold_second_staged = 1;
      end
    join
  endtask

  // Give the next write start for a result edge
  // The strobe must keep the reference's step of the lane frames and lie ahead of the current edge.
  task automatic pick_hold_start(input longint result_offset, input int offset, output longint start,
                                 output longint strobe_edge);
    pick_write_start(start);
    strobe_edge = start + access_offset - offset - result_offset;
    while ((((strobe_edge - hold_strobe_edge) % steps) + steps) % steps != 0
           || strobe_edge <= edge_count + HOLD_LEAD_EDGES) begin
      start += pclk_edges;
      strobe_edge += pclk_edges;
    end
  endtask

  // Write CTRL at a result edge plus offset
  task automatic hold_trial(input logic [31:0] old_value, input logic [31:0] new_value, input int offset);
    longint start;
    longint strobe_edge;
    realtime pulse_time;
    int index;
    bit held;
    string label;
    register_write(ADDRESS_CTRL, old_value);
    u_apb.lock();
    pick_hold_start(hold_result_offset, offset, start, strobe_edge);
    fork
      write_from(start, ADDRESS_CTRL, new_value);
      send_from(strobe_edge, 0, index);
    join
    u_apb.unlock();

    // Check against the value before the result edge
    held = offset < 0 ? new_value[1] : old_value[1];
    label = $sformatf("STEER_HOLD %0d to %0d written at the result edge %0s%0d", old_value[1], new_value[1],
                      offset < 0 ? "- " : "+ ", offset < 0 ? -offset : offset);
    check_own_result(index, pulse_time, label, 0, held);
    if (!held && own_pulse_edge != strobe_edge + hold_result_offset)
      report($sformatf("%s: results written at edge %0d, the reference gives %0d", label, own_pulse_edge,
                       strobe_edge + hold_result_offset));
    register_check(ADDRESS_CTRL, new_value, 32'hFFFF_FFFF, label);
    $display("[%t] %s: %0s", $realtime, label, held ? "held" : "steered");
  endtask

  // Check the first occasion of a pair by its pulse alone
  // The second occasion's results replace the first one's before they can be read.
  task automatic check_first_pulse(input int index, input bit held, input string label, output longint at_edge);
    logic [63:0] pulse;
    at_edge = 0;
    while (!held && u_steering.count() == 0 && edge_count <= occasion_close_edge[index] + LATENCY_LIMIT)
      @(negedge clk);
    if (held) begin
      $display("[%t] %s: first occasion held", $realtime, label);
    end else if (u_steering.count() == 0) begin
      report($sformatf("%s: no steering for the first occasion", label));
    end else begin
      pulse = u_steering.pop();
      at_edge = pulse[63:24];
      void'(u_steering.count_latency(pulse, occasion_close_edge[index]));
      if (pulse[21:16] != hold_first_beam || pulse[3:0] != hold_first_window || pulse[13:8] != hold_first_donor)
        report($sformatf("%s: first occasion steers beam %0d window %0d donor %0d, expected %0d %0d %0d", label,
                         pulse[21:16], pulse[3:0], pulse[13:8], hold_first_beam, hold_first_window,
                         hold_first_donor));
    end
  endtask

  // Write CTRL at the first result edge of a pair
  // STEER_HOLD then has its old value at the first result edge and its new value at the second.
  task automatic hold_pair_trial(input logic [31:0] old_value, input logic [31:0] new_value);
    longint start;
    longint strobe_edge;
    longint first_edge;
    realtime pulse_time;
    int index;
    string label;
    label = $sformatf("STEER_HOLD %0d to %0d written at the first of two result edges", old_value[1],
                      new_value[1]);
    register_write(ADDRESS_CTRL, old_value);
    commit_enables(hold_first_enable);
    pick_hold_start(hold_pair_offset, 0, start, strobe_edge);
    hold_second_staged = 0;
    fork
      send_pair(strobe_edge, index);
      begin
        wait (hold_second_staged);
        u_apb.lock();
        write_from(start, ADDRESS_CTRL, new_value);
        u_apb.unlock();
      end
    join
    check_first_pulse(index, old_value[1], label, first_edge);
    if (!old_value[1] && first_edge != strobe_edge + hold_pair_offset)
      report($sformatf("%s: first results written at edge %0d, the reference gives %0d", label, first_edge,
                       strobe_edge + hold_pair_offset));
    check_own_result(index + 1, pulse_time, label, 0, new_value[1]);
    if (!new_value[1] && own_pulse_edge - strobe_edge - hold_pair_offset != hold_pair_gap)
      report($sformatf("%s: second results %0d edges after the first, the reference gives %0d", label,
                       own_pulse_edge - strobe_edge - hold_pair_offset, hold_pair_gap));
  endtask

  // Steering hold run
  task automatic run_steer_hold();
    realtime pulse_time;
    longint first_edge;
    int index;
    run_case("steer_hold", TRIGGER_NONE);
    count_pclk_edges();

    // Find the access edge of a CTRL write
    register_write(ADDRESS_INT_ENABLE, 0);
    draw_settings(1);
    setting_delay = 150;
    setting_window = 1;
    setting_threshold = 32'hFFFF_FFFF;
    write_settings();
    register_write(ADDRESS_CTRL, CTRL_ENABLE);
    send_strobe();
    wait_results();
    register_write(ADDRESS_CTRL, 0);
    find_access_edge();

    // Start again in step with the testbench's tracker
    pulse_resets(1, 0, 0, "rst_n after the access edge search");

    // Stage one block of twelve REs with every beam
    draw_settings(1);
    setting_delay = 4;
    setting_window = 4000;
    plan_count = HOLD_BLOCK_LENGTH;
    plan_blocks = 1;
    plan_last = 1;
    for (int n = 0; n < plan_count; n++) begin
      plan_offset[n] = n * steps;
      plan_first[n] = n == 0;
      plan_window[n] = 0;
      plan_data[n] = {$urandom, $urandom, $urandom};
    end
    shape_plan();
    plan_results();
    write_settings();
    register_write(ADDRESS_CTRL, CTRL_ENABLE);

    // Measure the reference
    hold_strobe_edge = edge_count + HOLD_LEAD_EDGES;
    send_from(hold_strobe_edge, 0, index);
    check_own_result(index, pulse_time, "reference occasion");
    hold_result_offset = own_pulse_edge - hold_strobe_edge;

    // Move the write across the result edge
    for (int offset = -1; offset <= 1; offset++) begin
      hold_trial(CTRL_ENABLE, CTRL_ENABLE | CTRL_STEER_HOLD, offset);
      hold_trial(CTRL_ENABLE | CTRL_STEER_HOLD, CTRL_ENABLE, offset);
    end

    // Work out the pair
    // The first occasion's REs come two frames apart, which leaves time to commit the second one's enables.
    for (int n = 0; n < plan_count; n++)
      plan_offset[n] = 2 * n * steps;
    hold_first_enable = 0;
    for (int b = 0; b < beam_total; b++)
      hold_first_enable[b] = b % lanes != HOLD_PAIR_BEAM % lanes;
    hold_second_enable = 64'h1 << HOLD_PAIR_BEAM;
    setting_enable = hold_first_enable;
    plan_results();
    hold_first_beam = result_beam[0];
    hold_first_window = result_window[0];
    hold_first_donor = setting_donor[result_beam[0]];
    setting_enable = hold_second_enable;
    plan_count = 1;
    plan_results();
    plan_count = HOLD_BLOCK_LENGTH;
    if (result_count != 1)
      report($sformatf("the second occasion of the pair has %0d pairs, planned 1", result_count));

    // Measure the pair
    commit_enables(hold_first_enable);
    hold_strobe_edge += steps * ((edge_count + HOLD_LEAD_EDGES - hold_strobe_edge) / steps + 1);
    send_pair(hold_strobe_edge, index);
    check_first_pulse(index, 0, "reference pair", first_edge);
    hold_pair_offset = first_edge - hold_strobe_edge;
    check_own_result(index + 1, pulse_time, "reference pair");
    hold_pair_gap = own_pulse_edge - first_edge;
    $display("[%t] reference pair: results written %0d and %0d edges after the strobe", $realtime,
             hold_pair_offset, hold_pair_offset + hold_pair_gap);
    if (hold_pair_gap > HOLD_PAIR_GAP_LIMIT)
      report($sformatf("reference pair: results %0d edges apart, so its occasions did not finish together",
                       hold_pair_gap));

    // Write at the first result edge of the pair
    hold_pair_trial(CTRL_ENABLE | CTRL_STEER_HOLD, CTRL_ENABLE);
    hold_pair_trial(CTRL_ENABLE, CTRL_ENABLE | CTRL_STEER_HOLD);
  endtask

  // ------------------------------------------------------------------
  // Occasion order
  // ------------------------------------------------------------------

  // An occasion's results must not wait for the energies of the occasion after it. The budget of the
  // specification is 72 + S cycles and a wait of up to S - 1 for the frame, at every lane count.

  localparam int ORDER_STREAM_BLOCKS = 300;
  localparam int ORDER_BURST_BLOCKS = 20;
  localparam int ORDER_TAIL_LENGTH = 12;
  localparam int ORDER_LEAD_EDGES = 40;
  localparam int ORDER_RANDOM_MASKS = 4;
  localparam logic [63:0] ORDER_MASK = 64'h17BC_DB90_3012_612A;

  // Beams 0 to 36 and 48 and 60 of bank 0
  // At six lanes lane 0 carries 0, 12, 24, 36, 48 and 60, and lanes 2 and 4 the low beams 4 to 32, which
  // empty their buffers early. The next occasion's blocks then refill lanes 2 and 4 with beams below lane
  // 0's last ones.
  localparam logic [63:0] ORDER_BANK_MASK = 64'h1001_0011_1111_1111;

  int order_budget;
  longint order_origin;
  logic [95:0] order_tail [0:ORDER_TAIL_LENGTH-1];

  // Plan one block of REs in one window
  function automatic void plan_block(input int length, input int window);
    plan_count = length;
    plan_blocks = 1;
    plan_last = 1;
    for (int n = 0; n < length; n++) begin
      plan_offset[n] = n * steps;
      plan_first[n] = n == 0;
      plan_window[n] = window;
      plan_data[n] = {$urandom, $urandom, $urandom};
    end
  endfunction

  // Plan one RE with a pair above a zero threshold
  function automatic void plan_single(input int window);
    plan_block(1, window);
    plan_results();
    for (int attempt = 0; attempt < 8 && result_count == 0; attempt++) begin
      plan_block(1, window);
      plan_results();
    end
  endfunction

  // Give the next edge at a step of the lane frames
  function automatic longint order_edge(input int alignment);
    longint at_edge;
    at_edge = edge_count + ORDER_LEAD_EDGES;
    while (((at_edge - order_origin) % steps) != alignment)
      at_edge++;
    return at_edge;
  endfunction

  // Take the next steering pulse as an occasion's
  // With exact set the pulse must name the strongest planned pair. A budget of 0 holds the latency to the
  // limit of 400 cycles alone. Gives the latency, or -1 without a pulse by the deadline.
  task automatic take_order_pulse(input int index, input longint deadline, input string label, input int budget,
                                  input bit exact, output longint latency);
    logic [63:0] pulse;
    latency = -1;
    while (u_steering.count() == 0 && edge_count <= deadline)
      @(negedge clk);
    if (u_steering.count() == 0) begin
      report($sformatf("%s: no steering by edge %0d, %0d cycles after its last RE at edge %0d", label, deadline,
                       deadline - occasion_close_edge[index], occasion_close_edge[index]));
      return;
    end
    pulse = u_steering.pop();
    latency = u_steering.count_latency(pulse, occasion_close_edge[index]);
    if (latency < 1 || latency > LATENCY_LIMIT)
      report($sformatf("%s: steering at edge %0d, %0d cycles after its last RE at edge %0d, over the limit of %0d",
                       label, pulse[63:24], latency, occasion_close_edge[index], LATENCY_LIMIT));
    else if (budget > 0 && latency > budget)
      report($sformatf("%s: steering at edge %0d, %0d cycles after its last RE at edge %0d, over the budget of %0d",
                       label, pulse[63:24], latency, occasion_close_edge[index], budget));
    if (exact && (pulse[21:16] != result_beam[0] || pulse[3:0] != result_window[0]
                  || pulse[13:8] != setting_donor[result_beam[0]]))
      report($sformatf("%s: steering beam %0d window %0d donor %0d, expected %0d %0d %0d", label, pulse[21:16],
                       pulse[3:0], pulse[13:8], result_beam[0], result_window[0], setting_donor[result_beam[0]]));
    $display("[%t] %s: steering beam %0d window %0d, latency %0d", $realtime, label, pulse[21:16], pulse[3:0],
             latency);
  endtask

  // Check that the tracker opened an occasion at an edge
  function automatic void expect_open(input int index, input longint at_edge, input string label);
    if (track_count <= index || occasion_open_edge[index] != at_edge)
      report($sformatf("%s: the testbench tracked no open at edge %0d", label, at_edge));
  endfunction

  // Stage settings for the order checks
  task automatic stage_order_settings(input int window, input logic [63:0] enables);
    draw_settings(1);
    setting_delay = 0;
    setting_window = window;
    setting_threshold = 0;
    setting_enable = enables;
    write_settings();
    register_write(ADDRESS_CTRL, CTRL_ENABLE);
  endtask

  // Let one occasion wait behind a stream of short blocks
  // A takes one RE and closes at edge a. B opens at a + 2 and takes blocks of one RE S edges apart, which
  // overrun, up to its last RE at the edge of C's strobe. C reuses A's set at the edge after B closes, so it
  // is refused while A's results are still unwritten, and its REs are then dropped.
  task automatic check_order_stream(input logic [63:0] enables);
    logic [31:0] status;
    logic [31:0] causes;
    logic [31:0] info;
    logic [31:0] pair;
    logic [31:0] energy;
    logic [31:0] expected_status;
    logic [31:0] expected_info;
    logic [31:0] expected_pair;
    logic [95:0] first_data;
    longint first_edge;
    longint stream_end;
    longint latency;
    realtime pulse_time;
    int first;
    bit stream_tag;
    string label;
    label = $sformatf("occasion order, BEAM_ENABLE %h, stream", enables);

    // Stage the longest windows
    stage_order_settings(LONGEST_WINDOW, enables);
    register_write(ADDRESS_INT_STATUS, 32'hF);
    register_write(ADDRESS_OVERLAP_COUNT, 0);
    register_write(ADDRESS_DROPPED_RE, 0);

    // Plan A and C
    plan_block(ORDER_TAIL_LENGTH, 0);
    for (int n = 0; n < ORDER_TAIL_LENGTH; n++)
      order_tail[n] = plan_data[n];
    plan_single(0);
    first_data = plan_data[0];

    first_edge = edge_count + ORDER_LEAD_EDGES;
    stream_end = first_edge + ORDER_STREAM_BLOCKS * steps;
    first = track_count;
    u_steering.clear();
    $display("[%t] %s: A takes one RE at edge %0d, B %0d blocks of one RE %0d edges apart up to edge %0d, C opens at edge %0d",
             $realtime, label, first_edge, ORDER_STREAM_BLOCKS, steps, stream_end, stream_end + 1);
    fork

      // Drive A, B and C
      begin
        drive_at(first_edge - 1, 1, 0, 0, 0, 96'h0);
        drive_at(first_edge, 0, 1, 1, 1, first_data);
        drive_at(first_edge + 1, 1, 0, 0, 0, 96'h0);
        for (int k = 1; k <= ORDER_STREAM_BLOCKS; k++)
          drive_at(first_edge + k * steps, k == ORDER_STREAM_BLOCKS, 1, k == ORDER_STREAM_BLOCKS, 1,
                   {$urandom, $urandom, $urandom});
        for (int n = 0; n < ORDER_TAIL_LENGTH; n++)
          drive_at(stream_end + (n + 1) * steps, 0, 1, n == ORDER_TAIL_LENGTH - 1, n == 0, order_tail[n]);
      end

      // Wait for A's steering
      begin
        while (edge_count <= first_edge)
          @(negedge clk);
        expect_open(first, first_edge, {label, ", A"});
        take_order_pulse(first, stream_end + LATENCY_LIMIT, {label, ", A"}, order_budget, 1, latency);
      end

      // Read the state while B is open
      begin
        while (edge_count <= first_edge + LATENCY_LIMIT)
          @(negedge clk);
        register_read(ADDRESS_STATUS, status);
        register_read(ADDRESS_INT_STATUS, causes);
        register_read(ADDRESS_RESULT_INFO, info);
        register_read(ADDRESS_RESULT_PAIR, pair);
        register_read(ADDRESS_RESULT_ENERGY, energy);
      end
    join

    // Compare with A's results
    // The state read while B is open is judged here, once A's steering is known.
    expect_open(first + 1, first_edge + 2, {label, ", B"});
    expect_open(first + 2, stream_end + 1, {label, ", C"});
    stream_tag = !occasion_tag[first];
    expected_status = 32'h1 | (32'(stream_tag) << 2) | (32'h8 << stream_tag);
    expected_info = {23'h0, occasion_tag[first], 5'h0, 3'(result_count)};
    expected_pair = {20'h0, 4'(result_window[0]), 2'b00, 6'(result_beam[0])};
    if (status !== expected_status)
      report($sformatf("%s: STATUS %h %0d cycles after A's RE, expected %h with A's set free and B open", label,
                       status, LATENCY_LIMIT, expected_status));
    if (!causes[0])
      report($sformatf("%s: INT_STATUS %h %0d cycles after A's RE, without RESULT", label, causes, LATENCY_LIMIT));
    if (info !== expected_info || pair !== expected_pair || energy !== 32'(result_energy[0]))
      report($sformatf("%s: RESULT_INFO %h, pair 0 %h, energy %0d while B is open, A gives %h, %h, %0d", label,
                       info, pair, energy, expected_info, expected_pair, result_energy[0]));

    // Check that C opened
    while (!(track_count > first + 2 && occasion_closed[first + 2]))
      @(negedge clk);
    register_check(ADDRESS_OVERLAP_COUNT, 0, 32'hFFFF, {label, ": OVERLAP_COUNT after C's open"});
    register_check(ADDRESS_DROPPED_RE, 0, 32'hFFFF, {label, ": DROPPED_RE after C's REs"});

    // Check B's and C's steering
    take_order_pulse(first + 1, occasion_close_edge[first + 1] + LATENCY_LIMIT, {label, ", B"}, 0, 0, latency);
    plan_block(ORDER_TAIL_LENGTH, 0);
    for (int n = 0; n < ORDER_TAIL_LENGTH; n++)
      plan_data[n] = order_tail[n];
    plan_results();
    check_own_result(first + 2, pulse_time, {label, ", C"});
    if (own_pulse_edge > 0 && own_pulse_edge - occasion_close_edge[first + 2] > order_budget)
      report($sformatf("%s, C: steering %0d cycles after its last RE, over the budget of %0d", label,
                       own_pulse_edge - occasion_close_edge[first + 2], order_budget));
    $display("[%t] %s: A, B and C after %0d short blocks: done", $realtime, label, ORDER_STREAM_BLOCKS);
  endtask

  // Let one RE wait behind a burst of short blocks at each step of the lane frames
  // A takes one RE at edge a and B, from a + 2, a block of one RE at each of a + S to a + 20 S.
  task automatic check_order_bursts(input logic [63:0] enables);
    longint first_edge;
    longint latency;
    longint worst;
    int first;
    string label;
    stage_order_settings(LONGEST_WINDOW, enables);
    order_origin = edge_count;
    worst = 0;
    for (int alignment = 0; alignment < steps; alignment++) begin
      label = $sformatf("occasion order, BEAM_ENABLE %h, burst, RE at frame step %0d", enables, alignment);
      plan_single(0);
      first_edge = order_edge(alignment);
      first = track_count;
      u_steering.clear();
      drive_at(first_edge - 1, 1, 0, 0, 0, 96'h0);
      drive_at(first_edge, 0, 1, 1, 1, plan_data[0]);
      drive_at(first_edge + 1, 1, 0, 0, 0, 96'h0);
      expect_open(first, first_edge, label);
      for (int k = 1; k <= ORDER_BURST_BLOCKS; k++)
        drive_at(first_edge + k * steps, 0, 1, k == ORDER_BURST_BLOCKS, 1, {$urandom, $urandom, $urandom});
      expect_open(first + 1, first_edge + 2, label);
      take_order_pulse(first, first_edge + LATENCY_LIMIT, label, order_budget, 1, latency);
      if (latency > worst)
        worst = latency;
      wait_results();
      if (u_steering.count() > 0)
        take_order_pulse(first + 1, occasion_close_edge[first + 1] + LATENCY_LIMIT, {label, ", B"}, 0, 0, latency);
      u_steering.clear();
    end
    $display("[%t] occasion order: BEAM_ENABLE %h, one RE before %0d short blocks at each of %0d frame steps, worst latency %0d of %0d",
             $realtime, enables, ORDER_BURST_BLOCKS, steps, worst, order_budget);
  endtask

  // Meet one RE with the short block of the next occasion
  // A opens at n - 12 and takes one RE at edge n. B opens at n + 8, takes one RE at n + 12 and times out after
  // n + 23. Edge n lies at the given step of the lane frames, counted from order_origin.
  task automatic order_frame_trial(input logic [63:0] enables, input int alignment, output longint latency);
    longint at_edge;
    longint spare;
    int first;
    string label;
    label = $sformatf("occasion order, BEAM_ENABLE %h, A on tag %0d, RE at frame step %0d", enables, !track_tag,
                      alignment);
    setting_enable = enables;
    plan_single(12);
    at_edge = order_edge(alignment);
    first = track_count;
    u_steering.clear();
    drive_at(at_edge - 13, 1, 0, 0, 0, 96'h0);
    drive_at(at_edge, 0, 1, 1, 1, plan_data[0]);
    drive_at(at_edge + 7, 1, 0, 0, 0, 96'h0);
    drive_at(at_edge + 12, 0, 1, 0, 1, {$urandom, $urandom, $urandom});
    expect_open(first, at_edge - 12, label);
    expect_open(first + 1, at_edge + 8, label);

    // Check A, then let B finish
    take_order_pulse(first, at_edge + LATENCY_LIMIT, label, order_budget, 1, latency);
    while (!(track_count > first + 1 && occasion_closed[first + 1]))
      @(negedge clk);
    wait_results();
    if (u_steering.count() > 0)
      take_order_pulse(first + 1, occasion_close_edge[first + 1] + LATENCY_LIMIT, {label, ", B"}, 0, 0, spare);
    if (u_steering.count() > 0)
      report($sformatf("%s: %0d more steering pulses", label, u_steering.count()));
    u_steering.clear();
  endtask

  // Move the tags on by one occasion of one RE
  task automatic order_flip_tags();
    longint at_edge;
    at_edge = edge_count + ORDER_LEAD_EDGES;
    drive_at(at_edge - 1, 1, 0, 0, 0, 96'h0);
    drive_at(at_edge, 0, 1, 1, 1, {$urandom, $urandom, $urandom});
    wait_results();
    u_steering.clear();
  endtask

  // Sweep A's RE over the lane frames
  // Each mask runs with A on either tag.
  task automatic check_order_frames();
    logic [63:0] masks [0:ORDER_RANDOM_MASKS+1];
    longint latency;
    longint worst;

    // Choose the masks
    masks[0] = ORDER_MASK;
    masks[1] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int i = 2; i < ORDER_RANDOM_MASKS + 2; i++) begin
      masks[i] = {$urandom, $urandom};
      if (masks[i] == 0)
        masks[i][$urandom_range(0, 63)] = 1;
    end

    // Stage one-edge windows
    stage_order_settings(1, masks[0]);
    order_origin = edge_count;
    for (int i = 0; i < ORDER_RANDOM_MASKS + 2; i++) begin
      if (i > 0)
        commit_enables(masks[i]);
      for (int tag = 0; tag < 2; tag++) begin
        if (track_tag == tag)
          order_flip_tags();
        worst = 0;
        for (int alignment = 0; alignment < steps; alignment++) begin
          order_frame_trial(masks[i], alignment, latency);
          if (latency > worst)
            worst = latency;
        end
        $display("[%t] occasion order: BEAM_ENABLE %h, A on tag %0d against the next occasion's block at each of %0d frame steps, worst latency %0d of %0d",
                 $realtime, masks[i], tag, steps, worst, order_budget);
      end
    end
  endtask

  // Occasion order run
  // +order_part=stream, bursts or frames runs one of the three checks alone.
  task automatic run_occasion_order();
    string part;
    if (!$value$plusargs("order_part=%s", part))
      part = "";
    pulse_resets(1, 0, 0, "rst_n before the occasion order checks");
    order_budget = 72 + 2 * steps - 1;
    $display("[%t] occasion order: %0d lanes, budget %0d cycles, limit %0d", $realtime, lanes, order_budget,
             LATENCY_LIMIT);
    if (part == "" || part == "stream")
      check_order_stream(64'hFFFF_FFFF_FFFF_FFFF);
    if (part == "" || part == "bursts")
      check_order_bursts(ORDER_BANK_MASK);
    if (part == "" || part == "frames")
      check_order_frames();
  endtask

  // ------------------------------------------------------------------
  // Reset pins against the APB outputs
  // ------------------------------------------------------------------

  // The master samples PREADY, PSLVERR and PRDATA at the rising edge of pclk, so a reset pin that falls inside a
  // cycle may change them only after that edge. A trial lets one pin fall a chosen time before the rising edge
  // that ends one cycle of a transfer and polls the outputs until that edge. The window closes at the first
  // poll that finds the master's own outputs changed, which happens at a falling edge and when the master
  // abandons a transfer at its sample point 1 ns before the rising edge. No offset meets either of them, and
  // each poll lies 1 ps past a multiple of 100 ps from the fall, so no poll meets them either.

  localparam int EDGE_IDLE_CYCLES = 4;
  localparam int EDGE_OFFSET_COUNT = 6;
  localparam real EDGE_POLL_NS = 0.1;
  localparam real EDGE_POLL_START_NS = 0.001;

  int edge_cycles [0:1][0:1];
  int edge_changes;

  // Name a pin, a transfer and a cycle
  // Each name is returned from a branch of its own, because Verilator pads a conditional of two string
  // literals to the longer one.
  function automatic string edge_pin(input int kind);
    if (kind == 0)
      return "rst_n";
    if (kind == 1)
      return "presetn";
    return "presetn with rst_n low";
  endfunction

  function automatic string edge_transfer(input bit write, input bit refused);
    string name;
    name = "read";
    if (write)
      name = "write";
    if (refused)
      return {name, " with rst_n low"};
    return name;
  endfunction

  function automatic string edge_cycle(input int cycle, input int cycles);
    if (cycle == 0)
      return "setup cycle";
    if (cycle == cycles && cycle == 1)
      return "first access cycle, in which PREADY is 1";
    if (cycle == cycles)
      return $sformatf("access cycle %0d, in which PREADY is 1", cycle);
    if (cycle == 1)
      return "first access cycle";
    return $sformatf("access cycle %0d, a waiting cycle", cycle);
  endfunction

  // Lead into a transfer
  // The caller holds the bus. With refused set rst_n falls first, so that the bridge refuses the access.
  task automatic edge_lead_in(input bit refused);
    @(negedge pclk);
    if (refused)
      rst_n = 0;
    repeat (EDGE_IDLE_CYCLES) @(negedge pclk);
  endtask

  // Restore both resets
  // The pins stay low for the minimum length of both resets from fall_time, and rise at a falling pclk edge.
  task automatic edge_restore(input realtime fall_time, input string label);
    @(negedge pclk);
    while ($realtime < fall_time + reset_length_ns(1))
      @(negedge pclk);
    rst_n = 1;
    presetn = 1;
    u_apb.unlock();
    wait_bus_ready(label);
  endtask

  // Count the access cycles of a transfer
  task automatic measure_edge_cycles(input bit refused, input bit write);
    logic [31:0] data;
    bit error;
    bit aborted;
    u_apb.lock();
    edge_lead_in(refused);
    @(negedge pclk);
    bus_transfer(write, write ? ADDRESS_THRESHOLD : ADDRESS_ID, $urandom, 1, data, error, aborted,
                 edge_cycles[refused][write]);
    if (aborted || error != refused)
      report($sformatf("apb reset edges: a %s gave PSLVERR %0d, abandoned %0d", edge_transfer(write, refused),
                       error, aborted));
    $display("[%t] apb reset edges: the access phase of a %s lasts %0d cycles", $realtime,
             edge_transfer(write, refused), edge_cycles[refused][write]);
    if (refused)
      edge_restore($realtime, "apb reset edges");
    else
      u_apb.unlock();
  endtask

  // Let a pin fall inside one cycle of a transfer
  // Kind 0 is rst_n alone, 1 presetn alone and 2 presetn while rst_n is low. Cycle 0 is the setup cycle, and
  // the last access cycle is the one in which PREADY is 1.
  task automatic edge_trial(input int kind, input bit write, input int cycle, input real offset);
    logic [33:0] start_values;
    logic [33:0] values;
    logic [46:0] start_bus;
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    realtime edge_expected;
    realtime fall_time;
    realtime poll_time;
    string label;
    label = $sformatf("%s fell %0.1f ns before the pclk edge that ends a %s's %s", edge_pin(kind), offset,
                      edge_transfer(write, 0), edge_cycle(cycle, edge_cycles[kind == 2][write]));

    // Start the transfer one cycle after the lead-in
    u_apb.lock();
    edge_lead_in(kind == 2);
    edge_expected = $realtime + PCLK_PERIOD_NS + PCLK_HALF_NS + cycle * PCLK_PERIOD_NS;
    fall_time = 0;
    fork
      begin
        @(negedge pclk);
        bus_transfer(write, write ? ADDRESS_THRESHOLD : ADDRESS_ID, $urandom, 1, data, error, aborted, cycles);
      end
      begin

        // Drop the pin
        #(edge_expected - offset - $realtime);
        fall_time = $realtime;
        start_values = {pready, pslverr, prdata};
        start_bus = {psel, penable, pwrite, paddr, pwdata};
        if (kind == 0)
          rst_n = 0;
        else
          presetn = 0;

        // Poll the outputs up to the edge
        poll_time = fall_time + EDGE_POLL_START_NS;
        while (poll_time < edge_expected) begin
          #(poll_time - $realtime);
          if ({psel, penable, pwrite, paddr, pwdata} !== start_bus)
            break;
          values = {pready, pslverr, prdata};
          if (values !== start_values) begin
            edge_changes++;
            if (values[33] !== start_values[33])
              report($sformatf("apb reset edges: %s: PREADY changed from %b to %b %0.3f ns after the fall", label,
                               start_values[33], values[33], $realtime - fall_time));
            if (values[32] !== start_values[32])
              report($sformatf("apb reset edges: %s: PSLVERR changed from %b to %b %0.3f ns after the fall", label,
                               start_values[32], values[32], $realtime - fall_time));
            if (values[31:0] !== start_values[31:0])
              report($sformatf("apb reset edges: %s: PRDATA changed from %h to %h %0.3f ns after the fall", label,
                               start_values[31:0], values[31:0], $realtime - fall_time));
            break;
          end
          poll_time += EDGE_POLL_NS;
        end
        @(posedge pclk);
        if ($realtime > edge_expected + 0.001 || $realtime < edge_expected - 0.001)
          report($sformatf("apb reset edges: %s: the pclk edge came at %0.3f ns, expected %0.3f ns", label,
                           $realtime, edge_expected));
      end
    join
    edge_restore(fall_time, label);
  endtask

  // Start a transfer some cycles after a release
  // The pins rise at a falling pclk edge, and the setup phase begins delay cycles later. The bridge sees each
  // reset until the third or fourth rising edge after the rise, so an access phase that begins by the second
  // is refused at once after rst_n, and one after presetn waits, in all seven or eight access cycles.
  task automatic release_trial(input bit bus, input int delay);
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    realtime fall_time;
    string label;
    label = $sformatf("apb reset edges: access %0d cycles after %s rose", delay, bus ? "presetn" : "rst_n");
    u_apb.lock();
    @(negedge pclk);
    fall_time = $realtime;
    if (bus)
      presetn = 0;
    else
      rst_n = 0;
    @(negedge pclk);
    while ($realtime < fall_time + reset_length_ns(!bus))
      @(negedge pclk);
    rst_n = 1;
    presetn = 1;
    repeat (delay) @(negedge pclk);
    bus_transfer(0, ADDRESS_ID, 32'h0, 1, data, error, aborted, cycles);
    if (aborted)
      report($sformatf("%s: abandoned", label));
    else if (bus && (error || !identity_valid(data) || (delay == 0 && (cycles < 7 || cycles > 8))))
      report($sformatf("%s: PSLVERR %0d, PRDATA %h after %0d access cycles, expected ID after 7 or 8", label,
                       error, data, cycles));
    else if (!bus && delay < 2 && (!error || cycles != 1))
      report($sformatf("%s: PSLVERR %0d after %0d access cycles, expected 1 at once", label, error, cycles));
    else if (!bus && delay > 2 && (error || !identity_valid(data)))
      report($sformatf("%s: PSLVERR %0d, PRDATA %h, expected ID", label, error, data));
    $display("[%t] %s: PSLVERR %0d after %0d access cycles", $realtime, label, error, cycles);
    u_apb.unlock();
    wait_bus_ready(label);
  endtask

  // Reset edges run
  task automatic run_apb_reset_edges();
    real offsets [0:EDGE_OFFSET_COUNT-1] = '{3.0, 0.5, 2.0, 4.5, 6.5, 8.5};
    int trials;
    int changes;
    edge_changes = 0;
    for (int refused = 0; refused < 2; refused++)
      for (int write = 0; write < 2; write++)
        measure_edge_cycles(refused, write);
    for (int delay = 0; delay < 4; delay++)
      release_trial(0, delay);
    release_trial(1, 0);
    for (int i = 0; i < EDGE_OFFSET_COUNT; i++) begin
      for (int write = 0; write < 2; write++) begin
        for (int kind = 0; kind < 3; kind++) begin
          trials = edge_cycles[kind == 2][write] + 1;
          changes = edge_changes;
          for (int cycle = 0; cycle < trials; cycle++)
            edge_trial(kind, write, cycle, offsets[i]);
          $display("[%t] apb reset edges: %s %0.1f ns before each of the %0d edges of a %s, %0d with a change",
                   $realtime, edge_pin(kind), offsets[i], trials, edge_transfer(write, 0), edge_changes - changes);
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------

  initial begin
    int hash;
    $timeformat(-9, 3, " ns", 0);

    // Set every variable
    errors = 0;
    edge_count = 0;
    edge_time = 0;
    lanes = 8;
    lanes_known = 0;
    steps = 8;
    apb_retries = 0;
    own_pulse_edge = 0;
    spacing_max = 0;
    spacing_samples = 0;
    activity_start_ns = 0;
    activity_end_ns = 0;
    irq_rises = 0;
    irq_rise_time = 0;
    irq_fall_time = 0;
    pclk_stretch_ns = 0;
    case_abort = 0;
    case_finished = 0;
    checked_count = 0;
    sync_count = 0;
    case_watchdogs = 0;
    pclk_edges = 10;
    access_offset = 0;
    frame_origin = 0;
    access_request = 0;
    register_request = 0;
    register_busy = 0;
    case_request = 0;
    reset_request = 0;
    expect_bypass = 0;
    first_access_cycles = 0;
    disable_while_scheduled = 0;
    command_count = 0;
    expected_count = 0;
    case_cycles = 0;
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    pause_inputs();
    track_clear();
    track_ignored = IGNORED_EDGES;
    for (int i = 0; i < OCCASION_LIMIT; i++) begin
      occasion_open_edge[i] = 0;
      occasion_close_edge[i] = 0;
      occasion_last_edge[i] = 0;
      occasion_window_length[i] = 1;
      occasion_accepted[i] = 0;
      occasion_closed[i] = 0;
      occasion_timeout[i] = 0;
      occasion_tag[i] = 0;
      occasion_close_time[i] = 0;
    end
    for (int i = 0; i < 1024; i++)
      written[i] = 0;
    fill_trig_table();
    beam_total = 64;
    stream_total = 4;

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", random_seed))
      random_seed = 1;
    if (!$value$plusargs("then=%s", follow_name))
      follow_name = "";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    void'($urandom(random_seed));
    clock_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    clock_half_ns = clock_period_ns / 2.0;

    // Choose the pclk phase
    hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      hash = (hash * 31 + test_name[i]) % 10007;
    pclk_phase_ns = test_name == "apb" ? $urandom_range(0, 9999) / 1000.0 : (hash % 10000) / 1000.0;
    clk = 0;
    pclk = 0;
    fork
      generate_clk();
      generate_pclk();
      serve_accesses();
      serve_registers();
      serve_cases();
      serve_resets();
    join_none
    $display("[%t] test %s, clk period %0.3f ns, pclk phase %0.3f ns, seed %0d", $realtime, test_name,
             clock_period_ns, pclk_phase_ns, random_seed);
    if (follow_name != "")
      $display("[%t] test %s follows in the same run", $realtime, follow_name);
    arm_watchdog(test_name == "resets" || test_name == "counters" ? 4.0e6 : 2.0e6);

    // Run the test
    start_run();
    case (test_name)
      "idle": run_idle();
      "resets": run_resets();
      "apb": run_apb();
      "counters": run_counters();
      "steer_hold": run_steer_hold();
      "occasion_order": run_occasion_order();
      "apb_reset_edges": run_apb_reset_edges();
      default: run_case(test_name, TRIGGER_NONE);
    endcase

    // Run the test that follows in the same run
    case (follow_name)
      "": ;
      "occasion_order": run_occasion_order();
      "apb_reset_edges": run_apb_reset_edges();
      default: report($sformatf("no test %s to follow %s", follow_name, test_name));
    endcase
    finish_run();
  end

endmodule
