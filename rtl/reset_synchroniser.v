// Reset synchroniser

module reset_synchroniser (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_n_out
);

    reg first_stage;
    reg second_stage;

    // Assert at once, release after two edges
    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Take the pin directly in scan mode
    // The bypass is built from kit cells, because synthesis otherwise folds the pin into the
    // synchronised output and the raw reset then reaches flops past the synchroniser.
    wire functional_mode;

    INVx1_ASAP7_75t_L u_mode_inverter (
        .A (scan_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_L u_bypass (
        .A1 (scan_mode),
        .A2 (reset_n_in),
        .B1 (functional_mode),
        .B2 (second_stage),
        .Y  (reset_n_out)
    );

endmodule
