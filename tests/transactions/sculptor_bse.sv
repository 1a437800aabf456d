// Transactions of the design against release 1.4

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

    // Outputs of release 1.4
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

    // Design of this checkout with its level's defines, which drives the ports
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

    // Release 1.4 on the same inputs
    ref14_sculptor_bse #(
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

    // Streams of transactions
    localparam int STREAMS = 4;
    localparam int STEERING = 0;
    localparam int RESULTS = 1;
    localparam int TRANSFERS = 2;
    localparam int INTERRUPT = 3;
    localparam int DESIGN = 0;
    localparam int REFERENCE = 1;
    localparam int PRINT_LIMIT = 10;

    string stream_name [STREAMS] = '{"steering word", "result", "APB transfer", "irq change"};

    // Queued transactions of each stream and side, with the time each was seen
    string   pending_text [STREAMS][2][$];
    realtime pending_time [STREAMS][2][$];
    longint  matched [STREAMS];
    realtime lag_largest [STREAMS];
    longint  forward_cycles;
    longint  mismatches;
    bit      ended;

    initial begin
        for (int stream = 0; stream < STREAMS; stream++) begin
            matched[stream] = 0;
            lag_largest[stream] = 0.0;
        end
        forward_cycles = 0;
        mismatches = 0;
        ended = 0;
    end

    // Report a difference, the first with $error
    function automatic void report(input string message);
        mismatches++;
        if (mismatches == 1)
            $error("TRANSACTIONS MISMATCH %s", message);
        else if (mismatches <= PRINT_LIMIT)
            $display("TRANSACTIONS MISMATCH %s", message);
    endfunction

    // Queue one transaction and compare the oldest pair
    function automatic void push(input int stream, input int side, input string text);
        string design_text;
        string reference_text;
        realtime design_time;
        realtime reference_time;
        pending_text[stream][side].push_back(text);
        pending_time[stream][side].push_back($realtime);
        if (pending_text[stream][DESIGN].size() == 0 || pending_text[stream][REFERENCE].size() == 0)
            return;
        design_text = pending_text[stream][DESIGN].pop_front();
        reference_text = pending_text[stream][REFERENCE].pop_front();
        design_time = pending_time[stream][DESIGN].pop_front();
        reference_time = pending_time[stream][REFERENCE].pop_front();
        matched[stream]++;
        if (design_time - reference_time > lag_largest[stream])
            lag_largest[stream] = design_time - reference_time;
        if (design_text != reference_text)
            report($sformatf("in %s %0d: the design gives %s at %0.1f ns, release 1.4 gives %s at %0.1f ns",
                             stream_name[stream], matched[stream], design_text, design_time, reference_text,
                             reference_time));
    endfunction

    // Format a result as the result registers will read
    function automatic string result_text(input logic [2:0] count, input logic overrun, input logic timeout,
                                          input logic tag, input logic [23:0] beam, input logic [15:0] window,
                                          input logic [127:0] energy);
        string text;
        text = $sformatf("COUNT %0d OVERRUN %b TIMEOUT %b TAG %b", count, overrun, timeout, tag);
        for (int k = 0; k < 4; k++) begin
            if (count > k)
                text = {text, $sformatf(", beam %0d window %0d energy %0d", beam[6*k +: 6], window[4*k +: 4],
                                        energy[32*k +: 32])};
        end
        return text;
    endfunction

    // Steering words and forward bus
    always @(posedge clk) begin
        if (steer_valid === 1'b1)
            push(STEERING, DESIGN, $sformatf("beam %0d donor %0d window %0d", steer_access_beam, steer_donor_beam,
                                             steer_window));
        if (reference_steer_valid === 1'b1)
            push(STEERING, REFERENCE, $sformatf("beam %0d donor %0d window %0d", reference_steer_access_beam,
                                                reference_steer_donor_beam, reference_steer_window));
        forward_cycles++;
        if (fwd_out !== reference_fwd_out)
            report($sformatf("on the forward bus at %0.1f ns: the design gives %h, release 1.4 gives %h", $realtime,
                             fwd_out, reference_fwd_out));
    end

    // Results as each design writes them into its result registers
    always @(posedge clk) begin
        if (u_design.result_pulse === 1'b1)
            push(RESULTS, DESIGN, result_text(u_design.result_count, u_design.result_overrun,
                                              u_design.result_timeout, u_design.result_tag, u_design.result_beam,
                                              u_design.result_window, u_design.result_energy));
        if (u_reference.result_pulse === 1'b1)
            push(RESULTS, REFERENCE, result_text(u_reference.result_count, u_reference.result_overrun,
                                                 u_reference.result_timeout, u_reference.result_tag,
                                                 u_reference.result_beam, u_reference.result_window,
                                                 u_reference.result_energy));
    end

    // Reads that reach the registers from 20 to 200 cycles after an occasion's end
    // The bench's rules leave status, interrupt, counter and result reads in that span open, because a
    // slower design may not have written its results yet, and the bench itself polls STATUS there.
    // Such a read is compared without its data. The end is taken from release 1.4's occasion control.
    localparam int SPAN_START = 20;
    localparam int SPAN_END = 200;

    longint clk_edges;
    bit     ended_before;
    longint last_end_edge;
    bit     read_unsettled;
    longint unsettled_reads;

    initial begin
        clk_edges = 0;
        ended_before = 0;
        last_end_edge = 0;
        read_unsettled = 0;
        unsettled_reads = 0;
    end

    // Tell a status, interrupt, counter or result word
    function automatic bit ruled_word(input logic [9:0] word);
        return (word >= 10'h003 && word <= 10'h005) || (word >= 10'h010 && word <= 10'h012) || word == 10'h014
               || (word >= 10'h018 && word <= 10'h01F);
    endfunction

    always @(posedge clk) begin
        clk_edges++;
        if (u_reference.u_control.close === 1'b1) begin
            ended_before = 1;
            last_end_edge = clk_edges;
        end
        if (u_reference.access === 1'b1)
            read_unsettled = u_reference.access_write === 1'b0 && ruled_word(u_reference.access_word) && ended_before
                             && clk_edges - last_end_edge >= SPAN_START && clk_edges - last_end_edge <= SPAN_END;
    end

    // Format a completed transfer
    function automatic string transfer_text(input logic [31:0] data, input logic error);
        if (pwrite)
            return $sformatf("write of %h to 0x%03h, PSLVERR %b", pwdata, paddr, error);
        if (read_unsettled)
            return $sformatf("read of 0x%03h after an end, PSLVERR %b", paddr, error);
        return $sformatf("read of 0x%03h, PRDATA %h PSLVERR %b", paddr, data, error);
    endfunction

    // APB transfers as each design completes them
    always @(posedge pclk) begin
        if (psel === 1'b1 && penable === 1'b1 && (pready === 1'b1 || reference_pready === 1'b1)) begin
            if (pready === 1'b1)
                push(TRANSFERS, DESIGN, transfer_text(prdata, pslverr));
            if (reference_pready === 1'b1)
                push(TRANSFERS, REFERENCE, transfer_text(reference_prdata, reference_pslverr));
            if (read_unsettled && !pwrite)
                unsettled_reads++;
            read_unsettled = 0;
        end
    end

    // Interrupt level changes
    logic design_irq_last;
    logic reference_irq_last;

    initial begin
        design_irq_last = 1'bx;
        reference_irq_last = 1'bx;
    end

    always @(posedge pclk) begin
        if (irq !== design_irq_last)
            push(INTERRUPT, DESIGN, $sformatf("irq to %b", irq));
        if (reference_irq !== reference_irq_last)
            push(INTERRUPT, REFERENCE, $sformatf("irq to %b", reference_irq));
        design_irq_last = irq;
        reference_irq_last = reference_irq;
    end

    // Check that both sides gave the same number of each transaction
    // A stream left with entries on one side has a missing or an extra transaction.
    function automatic void finish_streams();
        if (ended)
            return;
        ended = 1;
        for (int stream = 0; stream < STREAMS; stream++) begin
            for (int side = 0; side < 2; side++) begin
                if (pending_text[stream][side].size() > 0)
                    report($sformatf("in %s %0d: %s gives %0d more at the end, the first %s at %0.1f ns",
                                     stream_name[stream], matched[stream] + 1,
                                     side == DESIGN ? "the design" : "release 1.4", pending_text[stream][side].size(),
                                     pending_text[stream][side][0], pending_time[stream][side][0]));
            end
        end
    endfunction

    final begin
        finish_streams();
        $display("TRANSACTIONS %s: %0d steering words, %0d results, %0d APB transfers, %0d irq changes, %0d forward bus cycles, %0d mismatches",
                 mismatches == 0 ? "PASS" : "FAIL", matched[STEERING], matched[RESULTS], matched[TRANSFERS],
                 matched[INTERRUPT], forward_cycles, mismatches);
        $display("TRANSACTIONS LAG: steering %0.1f ns, results %0.1f ns, APB %0.1f ns, irq %0.1f ns at most, %0d reads after an end compared without data",
                 lag_largest[STEERING], lag_largest[RESULTS], lag_largest[TRANSFERS], lag_largest[INTERRUPT],
                 unsettled_reads);
    end

endmodule
