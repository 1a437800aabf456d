// Steering output monitor

module steering_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  longint     edge_count,
  input  logic       steer_valid,
  input  logic [5:0] steer_access_beam,
  input  logic [5:0] steer_donor_beam,
  input  logic [3:0] steer_window
);

  // Edges before holding
  localparam int RELEASE_EDGES = 4;

  // Edges before reset values
  localparam int RESET_EDGES = 3;

  int errors;
  longint pulses;
  longint steered;
  longint latency_max;
  longint held;
  logic [63:0] events [$];
  logic [15:0] previous;
  logic [15:0] kept;
  bit previous_valid;
  bit reset_acted;
  int low_edges;
  int high_edges;

  initial begin
    errors = 0;
    pulses = 0;
    steered = 0;
    latency_max = 0;
    held = 0;
    previous = 0;
    kept = 0;
    previous_valid = 0;
    reset_acted = 0;
    low_edges = 0;
    high_edges = 0;
  end

  // Report a steering error
  function automatic void report(input string message);
    errors++;
    if (errors <= 20)
      $display("[%t] ERROR steering: %s", $realtime, message);
  endfunction

  // Pack a pulse
  function automatic logic [63:0] pack(input longint at_edge);
    return {at_edge[39:0], 2'b0, steer_access_beam, 2'b0, steer_donor_beam, 4'b0, steer_window};
  endfunction

  // Queue access
  function automatic int count();
    return events.size();
  endfunction

  function automatic logic [63:0] peek();
    return events[0];
  endfunction

  function automatic logic [63:0] pop();
    return events.pop_front();
  endfunction

  function automatic void clear();
    events.delete();
  endfunction

  // Count the latency of an occasion that steers
  // Held occasions never come here, so the figure covers only occasions that steer.
  function automatic longint count_latency(input logic [63:0] pulse, input longint close_edge);
    longint latency;
    latency = longint'(pulse[63:24]) - close_edge;
    steered++;
    if (latency > latency_max)
      latency_max = latency;
    return latency;
  endfunction

  // Check a held occasion after its results are written
  // Every pulse still queued must belong to one of the later occasions that steer, and the outputs must
  // still show the last pulse's values. A surplus pulse is dropped once reported.
  function automatic void check_held(input string label, input int later_pulses);
    logic [15:0] values;
    values = {steer_access_beam, steer_donor_beam, steer_window};
    held++;
    while (events.size() > later_pulses) begin
      report($sformatf("%s: held, but steer_valid rose at edge %0d", label, events[0][63:24]));
      void'(events.pop_front());
    end
    if (values !== kept)
      report($sformatf("%s: held, but the steering outputs read %h, the last pulse left %h", label, values, kept));
  endfunction

  // Watch the outputs
  always @(negedge clk) begin
    logic [15:0] values;
    values = {steer_access_beam, steer_donor_beam, steer_window};

    // Follow the reset pin
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      low_edges = 0;
      if (high_edges < RELEASE_EDGES)
        high_edges++;
    end
    if (low_edges >= RESET_EDGES) begin
      reset_acted = 1;
      kept = 0;
    end

    if (reset_acted) begin

      // Check for unknown values
      if ($isunknown({steer_valid, values}))
        report("unknown value on a steering output");

      // Check the reset values
      if (low_edges >= RESET_EDGES && (steer_valid !== 1'b0 || values !== 16'h0))
        report($sformatf("steering outputs %h valid %b during reset, expected 0", values, steer_valid));

      // Record a pulse
      if (rst_n && steer_valid === 1'b1) begin
        pulses++;
        kept = values;
        events.push_back(pack(edge_count));
        if (previous_valid)
          report("steer_valid high in two cycles in a row");
      end

      // Check held values
      if (rst_n && high_edges >= RELEASE_EDGES && steer_valid !== 1'b1 && values !== previous)
        report($sformatf("steering outputs changed from %h to %h without steer_valid", previous, values));
    end

    previous = values;
    previous_valid = (steer_valid === 1'b1);
  end

endmodule
