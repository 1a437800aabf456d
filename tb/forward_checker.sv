// Forward bus checker

module forward_checker (
  input  logic         clk,
  output logic [255:0] fwd_in,
  input  logic [255:0] fwd_out
);

  int errors;
  longint checks;
  int driven;
  logic [255:0] history [0:1];

  initial begin
    errors = 0;
    checks = 0;
    driven = 0;
    history[0] = 0;
    history[1] = 0;
    fwd_in = 0;
  end

  // Draw a random bus word
  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  // Compare, then drive
  // Words change at the falling edge, so the word seen now left stage 1 at the last
  // rising edge and entered it at the edge before.
  always @(negedge clk) begin
    if (driven >= 2) begin
      checks++;
      if (fwd_out !== history[1]) begin
        errors++;
        if (errors <= 10)
          $display("[%t] ERROR forward: fwd_out %h, expected %h", $realtime, fwd_out, history[1]);
      end
    end
    history[1] = history[0];
    history[0] = random_word();
    fwd_in = history[0];
    if (driven < 2)
      driven++;
  end

endmodule
