// Clock gate wrapper

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_mode,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_mode),
        .GCLK (gated_clk)
    );

endmodule
