// SRAM 256 x 32 wrapper

module sram_256x32 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data,
    output wire [31:0] last_write_data
);

    // Held operands
    reg [7:0]  held_address;
    reg [31:0] held_write_data;

    always @(posedge clk) begin
        if (enable) begin
            held_address <= address;
        end
    end

    always @(posedge clk) begin
        if (enable & write) begin
            held_write_data <= write_data;
        end
    end

    // Keep the macro pins still while idle
    wire [7:0]  macro_address = enable ? address : held_address;
    wire [31:0] macro_write_data = (enable & write) ? write_data : held_write_data;

    // Pass the last written word on
    assign last_write_data = held_write_data;

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (read_data)
    );

endmodule
