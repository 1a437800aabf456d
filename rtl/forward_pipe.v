// Forward bus pipeline

module forward_pipe (
    input  wire         clk,
    input  wire         scan_mode,
    input  wire [255:0] fwd_in,
    output wire [255:0] fwd_out
);

    wire pipe_clk;
    reg [255:0] west_stage;
    reg [255:0] east_stage;

    // Keep the bus on a clock branch of its own
    clock_gate u_gate (
        .clk       (clk),
        .enable    (1'b1),
        .scan_mode (scan_mode),
        .gated_clk (pipe_clk)
    );

    // Cross the block in two stages
    always @(posedge pipe_clk) begin
        west_stage <= fwd_in;
        east_stage <= west_stage;
    end

    assign fwd_out = east_stage;

endmodule
