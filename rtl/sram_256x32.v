// SRAM 256 x 32 wrapper

module sram_256x32 (
    input  wire        clk,
    input  wire        scan_mode,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data,
    output wire [31:0] last_write_data
);

    // Held operands
    // The hold registers have no reset, so their gates open on a request alone.
    wire       address_clk;
    wire       write_data_clk;
    reg [7:0]  held_address;
    reg [31:0] held_write_data;

    clock_gate u_address_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_mode (scan_mode),
        .gated_clk (address_clk)
    );

    clock_gate u_write_data_gate (
        .clk       (clk),
        .enable    (enable & write),
        .scan_mode (scan_mode),
        .gated_clk (write_data_clk)
    );

    always @(posedge address_clk) begin
        held_address <= address;
    end

    always @(posedge write_data_clk) begin
        held_write_data <= write_data;
    end

    // Keep the macro pins still while idle
    wire [7:0]  macro_address = enable ? address : held_address;
    wire [31:0] macro_write_data = (enable & write) ? write_data : held_write_data;

    // Pass the last written word on
    assign last_write_data = held_write_data;

    // Clock the macro only for a request
    // An idle macro is left unclocked, so its read data keeps the last word rather than turning stale.
    // Nothing reads it outside the cycle after a read.
    wire macro_clk;

    clock_gate u_macro_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_mode (scan_mode),
        .gated_clk (macro_clk)
    );

    fakeram7_256x32 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (read_data)
    );

endmodule
