// APB bridge

module apb_bridge (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_mode,
    input  wire        pclk,
    input  wire        apb_reset,
    input  wire        compute_reset,
    input  wire [11:2] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    output wire        access,
    output wire        access_write,
    output wire [9:0]  access_word,
    output wire [31:0] access_wdata,
    input  wire [31:0] read_data,
    input  wire        access_error,
    input  wire        irq_level,
    output wire        irq
);

    wire hold_clk;
    wire answer_clk;
    wire result_clk;

    reg [9:0]  hold_word;
    reg        hold_write;
    reg [31:0] hold_wdata;
    reg        request;
    reg        complete;
    reg [31:0] answer_data;
    reg        answer_error;
    reg        irq_flop;

    reg        acknowledge;
    reg [31:0] result_data;
    reg        result_error;

    reg  bus_reset_seen;
    reg  compute_reset_seen;
    wire ack_seen;
    wire request_seen;
    wire interrupt_seen;
    wire access_phase;
    wire start;
    wire finish;
    wire refuse;

    // Take both resets at pclk edges
    // Both reset synchronisers assert as soon as their pin falls. The bridge sees them only through
    // these flops, so that a reset reaches the APB outputs, the hold gate and the request at a pclk
    // edge, and all of them at the same edge. A flop that the fall leaves metastable has most of a
    // pclk period to settle before anything samples it.
    always @(posedge pclk) begin
        bus_reset_seen <= apb_reset;
        compute_reset_seen <= compute_reset;
    end

    // APB clock side
    assign access_phase = psel & penable;
    assign start = access_phase & ~request & ~complete & ~ack_seen & ~compute_reset_seen & ~bus_reset_seen;
    assign finish = request & ack_seen;

    // Complete at once while the compute clock domain is in reset
    assign refuse = compute_reset_seen & access_phase & ~bus_reset_seen;

    // The hold registers have no reset, so that a request already seen by the compute side reads them unchanged
    clock_gate u_hold_gate (
        .clk       (pclk),
        .enable    (start),
        .scan_mode (scan_mode),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_word <= paddr;
        hold_write <= pwrite;
        hold_wdata <= pwdata;
    end

    // Request and completion
    always @(posedge pclk) begin
        if (bus_reset_seen | compute_reset_seen) begin
            request <= 1'b0;
            complete <= 1'b0;
        end else begin
            request <= start | (request & ~ack_seen);
            complete <= finish;
        end
    end

    // Take the answer once the acknowledge arrives
    clock_gate u_answer_gate (
        .clk       (pclk),
        .enable    (finish | bus_reset_seen),
        .scan_mode (scan_mode),
        .gated_clk (answer_clk)
    );

    always @(posedge answer_clk) begin
        if (bus_reset_seen) begin
            answer_data <= 32'd0;
            answer_error <= 1'b0;
        end else begin
            answer_data <= result_data;
            answer_error <= result_error;
        end
    end

    synchroniser #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (pclk),
        .data_in  (acknowledge),
        .data_out (ack_seen)
    );

    assign pready = complete | refuse;
    assign pslverr = refuse | (complete & answer_error);
    // Keep the APB inputs off the read data path
    assign prdata = (complete & ~compute_reset_seen) ? answer_data : 32'd0;

    // Interrupt into the APB clock
    synchroniser #(
        .WIDTH (1)
    ) u_irq_sync (
        .clk      (pclk),
        .data_in  (irq_level),
        .data_out (interrupt_seen)
    );

    always @(posedge pclk) begin
        if (bus_reset_seen) begin
            irq_flop <= 1'b0;
        end else begin
            irq_flop <= interrupt_seen;
        end
    end

    // Hold irq low from the first edge of a bus reset
    // The flop takes the reset one edge after its view, and would be unknown after the first edge at power-on.
    assign irq = irq_flop & ~bus_reset_seen;

    // Compute clock side
    synchroniser #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_seen)
    );

    // Access once per request and drop the acknowledge after the request falls
    assign access = request_seen & ~acknowledge;

    always @(posedge clk) begin
        if (rst) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_seen;
        end
    end

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (access),
        .scan_mode (scan_mode),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        result_data <= read_data;
        result_error <= access_error;
    end

    assign access_write = hold_write;
    assign access_word = hold_word;
    assign access_wdata = hold_wdata;

endmodule
