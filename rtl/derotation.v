// Derotation and broadcast

module derotation #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_mode,
    input  wire         re_valid,
    input  wire         re_sos,
    input  wire         re_last,
    input  wire [95:0]  re_data,
    input  wire         in_accept,
    input  wire         in_tag,
    input  wire [3:0]   in_window,
    input  wire         in_first,
    input  wire         in_flush,
    input  wire         open_pulse,
    input  wire         open_tag,
    input  wire         open_commit,
    input  wire [10:0]  seq_n,
    input  wire [10:0]  seq_root,
    input  wire [10:0]  seq_phase0,
    input  wire [10:0]  seq_step0,
    input  wire [23:0]  seq_scale,
    output wire [3:0]   bc_step,
    output wire         bc_re,
    output wire [103:0] bc_data,
    output wire         bc_tag,
    output wire         bc_load,
    output wire         bc_emit,
    output wire         bc_emit_tag,
    output wire [3:0]   bc_emit_window,
    output wire         bc_end
);

    localparam integer STEPS = (64 + LANES - 1) / LANES;
    localparam integer FINAL_STEP = STEPS - 1;
    localparam [3:0] LAST_STEP = FINAL_STEP[3:0];

    wire input_clk;
    wire meta_clk;
    wire trig_clk;
    wire product_clk;
    wire sum_clk;
    wire stage_clk;
    wire frame_clk;
    wire broadcast_clk;

    reg [95:0] input_data;
    reg        input_sos;
    reg        input_last;

    reg        meta_tag;
    reg [3:0]  meta_window;
    reg        meta_first;
    reg        meta_sos;
    reg        meta_last;

    wire [7:0] angle;
    wire       angle_valid;
    wire [7:0] table_cosine;
    wire [7:0] table_sine;
    reg [7:0]  cosine;
    reg [7:0]  sine;
    reg        trig_valid;
    reg        product_valid;
    reg [4:0]  flush_stage;
    reg [4:0]  flush_tag;

    wire [103:0] derotated;
    reg          hold_valid;
    reg          hold_tag;
    reg [3:0]    hold_window;
    reg          hold_first;
    reg          hold_sos;
    reg          hold_last;

    reg [3:0]  step;
    reg [1:0]  end_pending;
    reg        newest_end_tag;
    reg        block_open;
    reg        block_tag;
    reg [3:0]  block_window;
    reg [3:0]  block_count;

    reg [103:0] broadcast_data;
    reg         broadcast_re;
    reg         broadcast_tag;
    reg         broadcast_load;
    reg         broadcast_emit;
    reg         broadcast_emit_tag;
    reg [3:0]   broadcast_emit_window;
    reg         broadcast_end;

    wire frame_start;
    wire frame_work;
    wire older_tag;
    wire closing;
    wire first_of_block;
    wire set_last;
    wire [1:0] end_set;
    wire [1:0] end_clear;

    // Register the RE pins at the west edge
    clock_gate u_input_gate (
        .clk       (clk),
        .enable    (re_valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (input_clk)
    );

    always @(posedge input_clk) begin
        input_data <= re_data;
    end

    always @(posedge input_clk) begin
        if (rst) begin
            input_sos <= 1'b0;
            input_last <= 1'b0;
        end else begin
            input_sos <= re_sos;
            input_last <= re_last;
        end
    end

    // Keep the stamp of an accepted RE for the pipeline
    clock_gate u_meta_gate (
        .clk       (clk),
        .enable    (in_accept | rst),
        .scan_mode (scan_mode),
        .gated_clk (meta_clk)
    );

    always @(posedge meta_clk) begin
        if (rst) begin
            meta_tag <= 1'b0;
            meta_window <= 4'd0;
            meta_first <= 1'b0;
            meta_sos <= 1'b0;
            meta_last <= 1'b0;
        end else begin
            meta_tag <= in_tag;
            meta_window <= in_window;
            meta_first <= in_first;
            meta_sos <= input_sos;
            meta_last <= input_last;
        end
    end

    // Sequence phase to angle
    zc_phase u_zc_phase (
        .clk         (clk),
        .rst         (rst),
        .scan_mode   (scan_mode),
        .open_pulse  (open_pulse),
        .open_tag    (open_tag),
        .open_commit (open_commit),
        .seq_n       (seq_n),
        .seq_root    (seq_root),
        .seq_phase0  (seq_phase0),
        .seq_step0   (seq_step0),
        .seq_scale   (seq_scale),
        .valid       (in_accept),
        .tag         (in_tag),
        .restart     (input_sos | in_first),
        .angle       (angle),
        .angle_valid (angle_valid)
    );

    // Look up the conjugate rotation
    trig_table u_trig_table (
        .angle  (angle),
        .cosine (table_cosine),
        .sine   (table_sine)
    );

    clock_gate u_trig_gate (
        .clk       (clk),
        .enable    (angle_valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (trig_clk)
    );

    // The multipliers read a copy of the RE that loads with the rotation
    // The input register loads some cycles before the table's values, so the multipliers would work out
    // each product twice per RE, once of the new RE with the old rotation. With the copy their inputs
    // change once.
    reg [95:0] multiplier_data;

    always @(posedge trig_clk) begin
        cosine <= table_cosine;
        sine <= table_sine;
        multiplier_data <= input_data;
    end

    // Stage valid bits and the flush token beside them
    // The token's tag is read only where the token is, so the shift may stop while no valid bit or
    // token is in it.
    clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (angle_valid | trig_valid | product_valid | in_flush | (flush_stage != 5'd0) | rst),
        .scan_mode (scan_mode),
        .gated_clk (stage_clk)
    );

    always @(posedge stage_clk) begin
        if (rst) begin
            trig_valid <= 1'b0;
            product_valid <= 1'b0;
            flush_stage <= 5'd0;
            flush_tag <= 5'd0;
        end else begin
            trig_valid <= angle_valid;
            product_valid <= trig_valid;
            flush_stage <= {flush_stage[3:0], in_flush};
            flush_tag <= {flush_tag[3:0], in_tag};
        end
    end

    // Derotate the four streams
    clock_gate u_product_gate (
        .clk       (clk),
        .enable    (trig_valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (product_clk)
    );

    clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (product_valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (sum_clk)
    );

    // The input register holds an RE for a whole frame, so its copy for the multipliers loads from it
    // later, with the rotation
    genvar stream;
    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : g_stream
            complex_multiplier u_multiplier (
                .product_clk (product_clk),
                .sum_clk     (sum_clk),
                .in_i        (multiplier_data[24*stream+11:24*stream]),
                .in_q        (multiplier_data[24*stream+23:24*stream+12]),
                .cosine      (cosine),
                .sine        (sine),
                .out_i       (derotated[26*stream+12:26*stream]),
                .out_q       (derotated[26*stream+25:26*stream+13])
            );
        end
    endgenerate

    // Stamp of the RE in the holding register
    always @(posedge sum_clk) begin
        if (rst) begin
            hold_tag <= 1'b0;
            hold_window <= 4'd0;
            hold_first <= 1'b0;
            hold_sos <= 1'b0;
            hold_last <= 1'b0;
        end else begin
            hold_tag <= meta_tag;
            hold_window <= meta_window;
            hold_first <= meta_first;
            hold_sos <= meta_sos;
            hold_last <= meta_last;
        end
    end

    // Frame decisions
    assign frame_start = (step == LAST_STEP);
    assign first_of_block = hold_first | hold_sos | ~block_open | (block_count == 4'd12);
    assign set_last = frame_start & hold_valid & hold_last;

    // Two ends can wait at once, and the older one then has the other tag than the newest
    assign older_tag = end_pending[1] & ~(end_pending[0] & newest_end_tag);

    // Close only after every RE of the ending occasion has had its frame
    assign closing = (end_pending != 2'b00) & ~(hold_valid & (hold_tag == older_tag));

    // Track occasion ends waiting for their closing frame
    assign end_set[0] = (set_last & ~hold_tag) | (flush_stage[4] & ~flush_tag[4]);
    assign end_set[1] = (set_last & hold_tag) | (flush_stage[4] & flush_tag[4]);
    assign end_clear[0] = frame_start & closing & ~older_tag;
    assign end_clear[1] = frame_start & closing & older_tag;

    // Clock the frame state at a frame start with work or a set flag, and at a token's arrival
    // A skipped frame start leaves the broadcast tags and window as they were. The lanes read them
    // only while a broadcast flag is set.
    assign frame_work = hold_valid | closing | broadcast_re | broadcast_emit | broadcast_end;

    clock_gate u_frame_gate (
        .clk       (clk),
        .enable    ((frame_start & frame_work) | flush_stage[4] | rst),
        .scan_mode (scan_mode),
        .gated_clk (frame_clk)
    );

    always @(posedge frame_clk) begin
        if (rst) begin
            end_pending <= 2'b00;
            newest_end_tag <= 1'b0;
        end else begin
            end_pending <= (end_pending & ~end_clear) | end_set;
            if (flush_stage[4]) begin
                newest_end_tag <= flush_tag[4];
            end else if (set_last) begin
                newest_end_tag <= hold_tag;
            end
        end
    end

    // The input register and the holding register keep one RE, so REs must come a frame apart
    input_kept: assert property (@(posedge clk) disable iff (rst) !(re_valid && (in_accept || angle_valid || trig_valid)));
    hold_kept: assert property (@(posedge clk) disable iff (rst) !(product_valid && hold_valid && !frame_start));

    // Each set has at most one occasion end in flight
    single_end: assert property (@(posedge clk) disable iff (rst) (end_set & end_pending & ~end_clear) == 2'b00);

    // Step counter and holding register state
    always @(posedge clk) begin
        if (rst) begin
            step <= 4'd0;
            hold_valid <= 1'b0;
        end else begin
            step <= frame_start ? 4'd0 : step + 4'd1;
            hold_valid <= product_valid | (hold_valid & ~frame_start);
        end
    end

    // Follow the open block
    always @(posedge frame_clk) begin
        if (rst) begin
            block_open <= 1'b0;
            block_tag <= 1'b0;
            block_window <= 4'd0;
            block_count <= 4'd0;
        end else if (frame_start & hold_valid) begin
            block_open <= 1'b1;
            block_tag <= hold_tag;
            if (first_of_block) begin
                block_window <= hold_window;
                block_count <= 4'd1;
            end else begin
                block_count <= block_count + 4'd1;
            end
        end else if (frame_start & closing) begin
            block_open <= 1'b0;
        end
    end

    // Load the broadcast register at each frame start
    always @(posedge frame_clk) begin
        if (rst) begin
            broadcast_re <= 1'b0;
            broadcast_tag <= 1'b0;
            broadcast_load <= 1'b0;
            broadcast_emit <= 1'b0;
            broadcast_emit_tag <= 1'b0;
            broadcast_emit_window <= 4'd0;
            broadcast_end <= 1'b0;
        end else if (frame_start) begin
            broadcast_re <= hold_valid;
            broadcast_tag <= hold_tag;
            broadcast_load <= hold_valid & first_of_block;
            broadcast_emit <= block_open & (closing | (hold_valid & first_of_block));
            broadcast_emit_tag <= closing ? older_tag : block_tag;
            broadcast_emit_window <= block_window;
            broadcast_end <= closing;
        end
    end

    // Copy the RE data only on its own frame
    clock_gate u_broadcast_gate (
        .clk       (clk),
        .enable    ((frame_start & hold_valid) | rst),
        .scan_mode (scan_mode),
        .gated_clk (broadcast_clk)
    );

    always @(posedge broadcast_clk) begin
        broadcast_data <= derotated;
    end

    assign bc_step = step;
    assign bc_re = broadcast_re;
    assign bc_data = broadcast_data;
    assign bc_tag = broadcast_tag;
    assign bc_load = broadcast_load;
    assign bc_emit = broadcast_emit;
    assign bc_emit_tag = broadcast_emit_tag;
    assign bc_emit_window = broadcast_emit_window;
    assign bc_end = broadcast_end;

endmodule
