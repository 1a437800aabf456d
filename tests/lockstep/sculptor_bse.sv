// Lockstep of the design with release 1.3

`timescale 1ns / 1ps

module sculptor_bse #(
    parameter LANES = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         re_valid,
    input  wire         re_sos,
    input  wire         re_last,
    input  wire [95:0]  re_data,
    input  wire [255:0] fwd_in,
    output wire [255:0] fwd_out,
    input  wire         slot_strobe,
    output wire         steer_valid,
    output wire [5:0]   steer_access_beam,
    output wire [5:0]   steer_donor_beam,
    output wire [3:0]   steer_window,
    input  wire [11:0]  paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    output wire         irq,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Outputs of the release 1.3 design
    wire [255:0] reference_fwd_out;
    wire         reference_steer_valid;
    wire [5:0]   reference_steer_access_beam;
    wire [5:0]   reference_steer_donor_beam;
    wire [3:0]   reference_steer_window;
    wire [31:0]  reference_prdata;
    wire         reference_pready;
    wire         reference_pslverr;
    wire         reference_irq;
    wire [15:0]  reference_scan_out;

    // Design of this checkout, which drives the ports
    new_sculptor_bse #(
        .LANES (LANES)
    ) u_design (
        .clk               (clk),
        .rst_n             (rst_n),
        .pclk              (pclk),
        .presetn           (presetn),
        .re_valid          (re_valid),
        .re_sos            (re_sos),
        .re_last           (re_last),
        .re_data           (re_data),
        .fwd_in            (fwd_in),
        .fwd_out           (fwd_out),
        .slot_strobe       (slot_strobe),
        .steer_valid       (steer_valid),
        .steer_access_beam (steer_access_beam),
        .steer_donor_beam  (steer_donor_beam),
        .steer_window      (steer_window),
        .paddr             (paddr),
        .psel              (psel),
        .penable           (penable),
        .pwrite            (pwrite),
        .pwdata            (pwdata),
        .prdata            (prdata),
        .pready            (pready),
        .pslverr           (pslverr),
        .irq               (irq),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // Release 1.3 on the same inputs
    ref13_sculptor_bse #(
        .LANES (LANES)
    ) u_reference (
        .clk               (clk),
        .rst_n             (rst_n),
        .pclk              (pclk),
        .presetn           (presetn),
        .re_valid          (re_valid),
        .re_sos            (re_sos),
        .re_last           (re_last),
        .re_data           (re_data),
        .fwd_in            (fwd_in),
        .fwd_out           (reference_fwd_out),
        .slot_strobe       (slot_strobe),
        .steer_valid       (reference_steer_valid),
        .steer_access_beam (reference_steer_access_beam),
        .steer_donor_beam  (reference_steer_donor_beam),
        .steer_window      (reference_steer_window),
        .paddr             (paddr),
        .psel              (psel),
        .penable           (penable),
        .pwrite            (pwrite),
        .pwdata            (pwdata),
        .prdata            (reference_prdata),
        .pready            (reference_pready),
        .pslverr           (reference_pslverr),
        .irq               (reference_irq),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in),
        .scan_out          (reference_scan_out)
    );

    // Compare every output at every edge of either clock
    // Unknown bits must match too, so a value that only one design leaves unknown counts as a difference.
    longint compared;
    longint mismatches;

    initial begin
        compared = 0;
        mismatches = 0;
    end

    task automatic compare_port(input string clock_name, input string port, input logic [255:0] value,
                                input logic [255:0] reference);
        if (value !== reference) begin
            mismatches++;
            if (mismatches == 1)
                $error("LOCKSTEP MISMATCH at %0.1f ns on %s: %s = %0h, release 1.3 gives %0h", $realtime,
                       clock_name, port, value, reference);
            else if (mismatches <= 10)
                $display("LOCKSTEP MISMATCH at %0.1f ns on %s: %s = %0h, release 1.3 gives %0h", $realtime,
                         clock_name, port, value, reference);
        end
    endtask

    task automatic compare_outputs(input string clock_name);
        compared++;
        compare_port(clock_name, "fwd_out", fwd_out, reference_fwd_out);
        compare_port(clock_name, "steer_valid", steer_valid, reference_steer_valid);
        compare_port(clock_name, "steer_access_beam", steer_access_beam, reference_steer_access_beam);
        compare_port(clock_name, "steer_donor_beam", steer_donor_beam, reference_steer_donor_beam);
        compare_port(clock_name, "steer_window", steer_window, reference_steer_window);
        compare_port(clock_name, "prdata", prdata, reference_prdata);
        compare_port(clock_name, "pready", pready, reference_pready);
        compare_port(clock_name, "pslverr", pslverr, reference_pslverr);
        compare_port(clock_name, "irq", irq, reference_irq);
        compare_port(clock_name, "scan_out", scan_out, reference_scan_out);
    endtask

    always @(posedge clk)
        compare_outputs("clk");

    always @(posedge pclk)
        compare_outputs("pclk");

    final
        $display("LOCKSTEP %s: %0d comparisons, %0d mismatches", mismatches == 0 ? "PASS" : "FAIL", compared,
                 mismatches);

endmodule
