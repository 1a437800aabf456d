// APB master

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Sample point after pclk falls
  // Inputs are sampled shortly before the rising edge that completes a transfer, so an
  // output that answers the access phase at once is seen in the same cycle.
  localparam real SAMPLE_NS = 4.0;

  // Access phase limit
  localparam int READY_LIMIT = 40;

  int errors;
  longint transfers;
  bit busy;
  bit in_access;
  bit reset_seen;
  realtime rise_time;
  realtime ready_time;
  realtime ready_edge_time;

  initial begin
    errors = 0;
    transfers = 0;
    busy = 0;
    in_access = 0;
    reset_seen = 0;
    rise_time = 0;
    ready_time = 0;
    ready_edge_time = 0;
    paddr = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
  end

  // Report a protocol error
  function automatic void report(input string message);
    errors++;
    if (errors <= 20)
      $display("[%t] ERROR apb: %s", $realtime, message);
  endfunction

  // Take the bus
  task automatic lock();
    while (busy)
      @(negedge pclk);
    busy = 1;
  endtask

  // Give the bus back
  task automatic unlock();
    busy = 0;
  endtask

  // Drive an idle bus
  task automatic release_bus();
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    in_access = 0;
  endtask

  // Run one transfer
  // Call with immediate set at a falling edge of pclk to drive the setup phase in that
  // cycle. The transfer is abandoned, with aborted set, when presetn is low at a sample
  // point. Cycles counts the sample points of the access phase up to PREADY.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input bit immediate, output logic [31:0] read_data, output bit error,
                          output bit aborted, output int cycles);
    read_data = 0;
    error = 0;
    aborted = 0;
    cycles = 0;

    // Drive the setup phase
    if (!immediate)
      @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    psel = 1;
    penable = 0;
    #(SAMPLE_NS);
    if (!presetn) begin
      release_bus();
      aborted = 1;
      return;
    end

    // Wait for PREADY
    @(negedge pclk);
    penable = 1;
    in_access = 1;
    forever begin
      #(SAMPLE_NS);
      cycles++;
      if (!presetn) begin
        release_bus();
        aborted = 1;
        return;
      end
      if (pready === 1'b1) begin
        ready_time = $realtime;
        ready_edge_time = rise_time;
        read_data = prdata;
        error = pslverr;
        if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
          report($sformatf("unknown PSLVERR or PRDATA at 0x%03h", address));
        break;
      end
      if ($isunknown(pready))
        report($sformatf("unknown PREADY at 0x%03h", address));
      if (cycles >= READY_LIMIT) begin
        report($sformatf("no PREADY within %0d cycles at 0x%03h", READY_LIMIT, address));
        error = 1;
        break;
      end
      @(negedge pclk);
    end

    // Complete the transfer
    @(negedge pclk);
    release_bus();
    transfers++;
  endtask

  // Access during presetn
  task automatic probe_in_reset(input logic [11:0] address, input logic [31:0] data, input int cycles);
    @(negedge pclk);
    paddr = address;
    pwrite = 1;
    pwdata = data;
    psel = 1;
    penable = 0;
    @(negedge pclk);
    penable = 1;
    in_access = 1;
    repeat (cycles) begin
      #(SAMPLE_NS);
      if (pready !== 1'b0)
        report($sformatf("PREADY not low for an access at 0x%03h while presetn is low", address));
      @(negedge pclk);
    end
    release_bus();
  endtask

  // Note rising edges
  always @(posedge pclk)
    rise_time = $realtime;

  // Check idle PREADY
  // PREADY can stay high until the first edge after presetn falls, so a low presetn
  // skips the check.
  always @(negedge pclk) begin
    #(SAMPLE_NS);
    if (!presetn)
      reset_seen = 1;
    else if (reset_seen && !in_access && pready !== 1'b0)
      report("PREADY not low outside an access phase");
  end

endmodule
