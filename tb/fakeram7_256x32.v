// SRAM simulation model

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  // Stale read data
  // A fixed pattern rather than X keeps two-state runs repeatable, and a design that
  // uses read data in the wrong cycle still sees a wrong word.
  localparam [31:0] STALE = 32'hDEAD_5A5A;

  reg [31:0] memory [0:255];

  // Write or read
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= STALE;
  end

endmodule
