// Complex multiplier

module complex_multiplier (
    input  wire        product_clk,
    input  wire        sum_clk,
    input  wire signed [11:0] in_i,
    input  wire signed [11:0] in_q,
    input  wire signed [7:0]  cosine,
    input  wire signed [7:0]  sine,
    output wire [12:0] out_i,
    output wire [12:0] out_q
);

    reg signed [19:0] i_cos;
    reg signed [19:0] q_sin;
    reg signed [19:0] i_sin;
    reg signed [19:0] q_cos;
    reg [12:0] real_part;
    reg [12:0] imaginary_part;
    wire signed [19:0] real_sum;
    wire signed [19:0] imaginary_sum;

    // Form the four products
    always @(posedge product_clk) begin
        i_cos <= in_i * cosine;
        q_sin <= in_q * sine;
        i_sin <= in_i * sine;
        q_cos <= in_q * cosine;
    end

    // Combine the products within 20 bits
    assign real_sum = i_cos - q_sin;
    assign imaginary_sum = i_sin + q_cos;

    // Shift right by 7 and keep 13 bits
    always @(posedge sum_clk) begin
        real_part <= real_sum[19:7];
        imaginary_part <= imaginary_sum[19:7];
    end

    assign out_i = real_part;
    assign out_q = imaginary_part;

endmodule
