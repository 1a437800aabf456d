// Beam lane

module beam_lane #(
    parameter LANES = 8,
    parameter LANE = 0,
    parameter STEPS = (64 + LANES - 1) / LANES
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_mode,
    input  wire [3:0]            bc_step,
    input  wire                  bc_re,
    input  wire [103:0]          bc_data,
    input  wire                  bc_tag,
    input  wire                  bc_load,
    input  wire                  bc_emit,
    input  wire                  bc_emit_tag,
    input  wire [3:0]            bc_emit_window,
    input  wire                  bc_end,
    input  wire                  open_pulse,
    input  wire                  open_tag,
    input  wire                  open_commit,
    input  wire [64*12-1:0]      codebook,
    input  wire [63:0]           beam_enable,
    output reg  [STEPS-1:0]      slot_valid,
    output wire [24*STEPS-1:0]   slot_energy,
    output reg                   buf_tag,
    output reg  [3:0]            buf_window,
    output reg                   buf_first,
    input  wire [STEPS-1:0]      slot_ack,
    output reg                   overrun_pulse,
    output reg                   overrun_tag,
    output reg                   end_pulse,
    output reg                   end_tag
);

    localparam integer LAST = STEPS - 1;
    localparam [3:0] LAST_STEP = LAST[3:0];

    genvar k;
    genvar s;

    // Carries into each bit of a 29-bit sum
    // The carries are formed by a parallel prefix, in five levels of logic rather than a ripple chain.
    function automatic [28:0] prefix_carries;
        input [28:0] a;
        input [28:0] b;
        reg [28:0] generated;
        reg [28:0] propagated;
        integer span;
        integer i;
        begin
            generated = a & b;
            propagated = a | b;
            for (span = 1; span < 29; span = span * 2) begin
                for (i = 28; i >= span; i = i - 1) begin
                    generated[i] = generated[i] | (propagated[i] & generated[i-span]);
                    propagated[i] = propagated[i] & propagated[i-span];
                end
            end
            prefix_carries = {generated[27:0], 1'b0};
        end
    endfunction

    // Rows of this lane
    wire [STEPS-1:0]    present;
    wire [12*STEPS-1:0] staged_phases;
    wire [STEPS-1:0]    staged_enables;

    generate
        for (k = 0; k < STEPS; k = k + 1) begin : row
            if (k * LANES + LANE < 64) begin : beam
                assign present[k] = 1'b1;
                assign staged_phases[12*k +: 12] = codebook[12*(k*LANES+LANE) +: 12];
                assign staged_enables[k] = beam_enable[k*LANES+LANE];
            end else begin : none
                assign present[k] = 1'b0;
                assign staged_phases[12*k +: 12] = 12'd0;
                assign staged_enables[k] = 1'b0;
            end
        end
    endgenerate

    // Settings copies
    wire [1:0]          copy_load;
    wire [1:0]          copy_clk;
    reg [12*STEPS-1:0]  phases_copy0;
    reg [12*STEPS-1:0]  phases_copy1;
    reg [STEPS-1:0]     enables_copy0;
    reg [STEPS-1:0]     enables_copy1;

    assign copy_load[0] = open_pulse & ~open_tag;
    assign copy_load[1] = open_pulse & open_tag;

    // Hang both copy gates behind one that opens at an open
    wire copies_clk;

    clock_gate u_copies_gate (
        .clk       (clk),
        .enable    (open_pulse | rst),
        .scan_mode (scan_mode),
        .gated_clk (copies_clk)
    );

    clock_gate u_copy0_gate (
        .clk       (copies_clk),
        .enable    (copy_load[0] | rst),
        .scan_mode (scan_mode),
        .gated_clk (copy_clk[0])
    );

    clock_gate u_copy1_gate (
        .clk       (copies_clk),
        .enable    (copy_load[1] | rst),
        .scan_mode (scan_mode),
        .gated_clk (copy_clk[1])
    );

    // Load copy 0 from staging or copy 1
    always @(posedge copy_clk[0]) begin
        if (open_commit) begin
            phases_copy0 <= staged_phases;
        end else begin
            phases_copy0 <= phases_copy1;
        end
    end

    always @(posedge copy_clk[0]) begin
        if (rst) begin
            enables_copy0 <= {STEPS{1'b0}};
        end else if (open_commit) begin
            enables_copy0 <= staged_enables;
        end else begin
            enables_copy0 <= enables_copy1;
        end
    end

    // Load copy 1 from staging or copy 0
    always @(posedge copy_clk[1]) begin
        if (open_commit) begin
            phases_copy1 <= staged_phases;
        end else begin
            phases_copy1 <= phases_copy0;
        end
    end

    always @(posedge copy_clk[1]) begin
        if (rst) begin
            enables_copy1 <= {STEPS{1'b0}};
        end else if (open_commit) begin
            enables_copy1 <= staged_enables;
        end else begin
            enables_copy1 <= enables_copy0;
        end
    end

    // Lane step
    reg [3:0] step;

    always @(posedge clk) begin
        if (rst) begin
            step <= 4'd0;
        end else begin
            step <= bc_step;
        end
    end

    // Frame flags, tags and window
    // They load at a frame start that brings a flag or clears one. The tags and window of a frame
    // without flags are read by no step.
    wire       frame_start = (bc_step == 4'd0);
    wire       frame_clk;
    reg        frame_re;
    reg        frame_emit;
    reg        frame_end;
    reg        frame_tag;
    reg        frame_load;
    reg        frame_emit_tag;
    reg [3:0]  frame_emit_window;

    clock_gate u_frame_gate (
        .clk       (clk),
        .enable    ((frame_start & (bc_re | bc_emit | bc_end | frame_re | frame_emit | frame_end)) | rst),
        .scan_mode (scan_mode),
        .gated_clk (frame_clk)
    );

    always @(posedge frame_clk) begin
        if (rst) begin
            frame_re <= 1'b0;
            frame_emit <= 1'b0;
            frame_end <= 1'b0;
        end else begin
            frame_re <= bc_re;
            frame_emit <= bc_emit;
            frame_end <= bc_end;
        end
    end

    always @(posedge frame_clk) begin
        if (rst) begin
            frame_tag <= 1'b0;
            frame_load <= 1'b0;
            frame_emit_tag <= 1'b0;
            frame_emit_window <= 4'd0;
        end else begin
            frame_tag <= bc_tag;
            frame_load <= bc_load;
            frame_emit_tag <= bc_emit_tag;
            frame_emit_window <= bc_emit_window;
        end
    end

    // Lane copy of the RE
    // It loads one cycle after the frame flags, so that the rotation of the
    // last step still sees this frame's RE while the next frame's flags load.
    // A lane with no beam enabled under the frame's tag keeps its last copy:
    // no step of the frame picks it, and an emission that passes through the
    // stages carries stream values that no accumulator takes. The enables
    // under a tag hold while that tag's frames are in the lanes, as the
    // phases do.
    wire         data_clk;
    reg [103:0]  data;
    wire [STEPS-1:0] tag_enables;

    clock_gate u_data_gate (
        .clk       (clk),
        .enable    (((step == 4'd0) & frame_re & |tag_enables) | rst),
        .scan_mode (scan_mode),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        data <= bc_data;
    end

    // Select the step's phases and enables
    wire [STEPS-1:0]    step_hot;
    wire [STEPS-1:0]    emit_enables;
    wire [12*STEPS-1:0] tag_phases;
    reg  [11:0]         pick_phases;
    reg                 emitted;
    wire                flags_clk;

    generate
        for (k = 0; k < STEPS; k = k + 1) begin : decode
            assign step_hot[k] = (step == k);
        end
    endgenerate

    assign tag_enables = (frame_tag ? enables_copy1 : enables_copy0) & present;
    assign emit_enables = (frame_emit_tag ? enables_copy1 : enables_copy0) & present;
    assign tag_phases = frame_tag ? phases_copy1 : phases_copy0;

    // Pass only the phases that the stage loads
    // The step count runs in every frame, so an open select would toggle the whole mux each cycle
    // while idle. A step picks its phases only when it loads the next stage.
    wire [STEPS-1:0] step_picks = step_hot & (({STEPS{frame_re}} & tag_enables) | ({STEPS{frame_emit}} & emit_enables));

    always @(*) begin : phase_mux
        integer i;

        pick_phases = 12'd0;
        for (i = 0; i < STEPS; i = i + 1) begin
            pick_phases = pick_phases | ({12{step_picks[i]}} & tag_phases[12*i +: 12]);
        end
    end

    wire pick_valid = frame_re & |(tag_enables & step_hot);
    wire pick_emit = frame_emit & |(emit_enables & step_hot);
    wire pick_first = pick_emit & ~emitted;
    wire pick_close = frame_end & (step == LAST_STEP);

    // Mark the frame's first emission
    always @(posedge flags_clk) begin
        if (rst) begin
            emitted <= 1'b0;
        end else if (step == LAST_STEP) begin
            emitted <= 1'b0;
        end else if (pick_emit) begin
            emitted <= 1'b1;
        end
    end

    // Stage flags
    reg selected_valid;
    reg selected_emit;
    reg selected_first;
    reg selected_close;
    reg selected_close_tag;
    reg rotated_valid;
    reg rotated_emit;
    reg rotated_first;
    reg rotated_close;
    reg rotated_close_tag;
    reg multiple_valid;
    reg multiple_emit;
    reg multiple_first;
    reg multiple_close;
    reg multiple_close_tag;
    reg scaled_valid;
    reg scaled_emit;
    reg scaled_first;
    reg scaled_close;
    reg scaled_close_tag;
    reg summed_valid;
    reg summed_emit;
    reg summed_first;
    reg summed_close;
    reg summed_close_tag;
    reg square_emit;
    reg square_first;
    reg square_close;
    reg square_close_tag;
    reg product_emit;
    reg product_first;
    reg product_close;
    reg product_close_tag;
    reg partial_emit;
    reg partial_first;
    reg partial_close;
    reg partial_close_tag;

    // Clock the flags only while a step is in the pipe or the frame's emission mark is set
    // With every flag clear and no step picked, each flag would load a zero or a tag that nothing reads.
    wire pipe_busy = pick_valid | pick_emit | pick_close
                   | selected_valid | selected_emit | selected_close
                   | rotated_valid | rotated_emit | rotated_close
                   | multiple_valid | multiple_emit | multiple_close
                   | scaled_valid | scaled_emit | scaled_close
                   | summed_valid | summed_emit | summed_close
                   | square_emit | square_close
                   | product_emit | product_close
                   | partial_emit | partial_close;

    clock_gate u_flags_gate (
        .clk       (clk),
        .enable    (pipe_busy | emitted | rst),
        .scan_mode (scan_mode),
        .gated_clk (flags_clk)
    );

    always @(posedge flags_clk) begin
        if (rst) begin
            selected_valid <= 1'b0;
            selected_emit <= 1'b0;
            selected_first <= 1'b0;
            selected_close <= 1'b0;
            selected_close_tag <= 1'b0;
            rotated_valid <= 1'b0;
            rotated_emit <= 1'b0;
            rotated_first <= 1'b0;
            rotated_close <= 1'b0;
            rotated_close_tag <= 1'b0;
            multiple_valid <= 1'b0;
            multiple_emit <= 1'b0;
            multiple_first <= 1'b0;
            multiple_close <= 1'b0;
            multiple_close_tag <= 1'b0;
            scaled_valid <= 1'b0;
            scaled_emit <= 1'b0;
            scaled_first <= 1'b0;
            scaled_close <= 1'b0;
            scaled_close_tag <= 1'b0;
            summed_valid <= 1'b0;
            summed_emit <= 1'b0;
            summed_first <= 1'b0;
            summed_close <= 1'b0;
            summed_close_tag <= 1'b0;
            square_emit <= 1'b0;
            square_first <= 1'b0;
            square_close <= 1'b0;
            square_close_tag <= 1'b0;
            product_emit <= 1'b0;
            product_first <= 1'b0;
            product_close <= 1'b0;
            product_close_tag <= 1'b0;
            partial_emit <= 1'b0;
            partial_first <= 1'b0;
            partial_close <= 1'b0;
            partial_close_tag <= 1'b0;
        end else begin
            selected_valid <= pick_valid;
            selected_emit <= pick_emit;
            selected_first <= pick_first;
            selected_close <= pick_close;
            selected_close_tag <= frame_emit_tag;
            rotated_valid <= selected_valid;
            rotated_emit <= selected_emit;
            rotated_first <= selected_first;
            rotated_close <= selected_close;
            rotated_close_tag <= selected_close_tag;
            multiple_valid <= rotated_valid;
            multiple_emit <= rotated_emit;
            multiple_first <= rotated_first;
            multiple_close <= rotated_close;
            multiple_close_tag <= rotated_close_tag;
            scaled_valid <= multiple_valid;
            scaled_emit <= multiple_emit;
            scaled_first <= multiple_first;
            scaled_close <= multiple_close;
            scaled_close_tag <= multiple_close_tag;
            summed_valid <= scaled_valid;
            summed_emit <= scaled_emit;
            summed_first <= scaled_first;
            summed_close <= scaled_close;
            summed_close_tag <= scaled_close_tag;
            square_emit <= summed_emit;
            square_first <= summed_first;
            square_close <= summed_close;
            square_close_tag <= summed_close_tag;
            product_emit <= square_emit;
            product_first <= square_first;
            product_close <= square_close;
            product_close_tag <= square_close_tag;
            partial_emit <= product_emit;
            partial_first <= product_first;
            partial_close <= product_close;
            partial_close_tag <= product_close_tag;
        end
    end

    // Phase select stage
    wire        selected_clk;
    reg [11:0]  selected_phases;
    reg [3:0]   selected_step;
    reg         selected_load;
    reg         selected_tag;
    reg [3:0]   selected_window;

    clock_gate u_selected_gate (
        .clk       (clk),
        .enable    (pick_valid | pick_emit | rst),
        .scan_mode (scan_mode),
        .gated_clk (selected_clk)
    );

    always @(posedge selected_clk) begin
        selected_phases <= pick_phases;
        selected_step <= step;
        selected_load <= frame_load;
        selected_tag <= frame_emit_tag;
        selected_window <= frame_emit_window;
    end

    // Rotate each stream
    wire [15*4-1:0] turn_x;
    wire [15*4-1:0] turn_y;

    generate
        for (s = 0; s < 4; s = s + 1) begin : rotate
            wire [13:0] a = {data[26*s+12], data[26*s +: 13]};
            wire [13:0] b = {data[26*s+25], data[26*s+13 +: 13]};
            wire [2:0]  phase = selected_phases[3*s +: 3];
            reg  [13:0] c;
            reg  [13:0] d;

            // Turn by quarter circles
            always @(*) begin
                case (phase[2:1])
                    2'd0: begin
                        c = a;
                        d = b;
                    end
                    2'd1: begin
                        c = -b;
                        d = a;
                    end
                    2'd2: begin
                        c = -a;
                        d = -b;
                    end
                    default: begin
                        c = b;
                        d = -a;
                    end
                endcase
            end

            // Form c - d and c + d for odd phases
            // For an even phase the other operand is zero, so the adders pass c and d and stay still
            // inside.
            wire [14:0] c_wide = {c[13], c};
            wire [14:0] d_wide = {d[13], d};
            wire [14:0] c_odd = c_wide & {15{phase[0]}};
            wire [14:0] d_odd = d_wide & {15{phase[0]}};

            assign turn_x[15*s +: 15] = c_wide - d_odd;
            assign turn_y[15*s +: 15] = d_wide + c_odd;
        end
    endgenerate

    // Rotation stage
    wire        rotated_clk;
    reg [59:0]  rotated_x;
    reg [59:0]  rotated_y;
    reg [3:0]   rotated_odd;
    reg [3:0]   rotated_step;
    reg         rotated_load;
    reg         rotated_tag;
    reg [3:0]   rotated_window;

    clock_gate u_rotated_gate (
        .clk       (clk),
        .enable    (selected_valid | selected_emit | rst),
        .scan_mode (scan_mode),
        .gated_clk (rotated_clk)
    );

    always @(posedge rotated_clk) begin
        rotated_x <= turn_x;
        rotated_y <= turn_y;
        rotated_odd <= {selected_phases[9], selected_phases[6], selected_phases[3], selected_phases[0]};
        rotated_step <= selected_step;
        rotated_load <= selected_load;
        rotated_tag <= selected_tag;
        rotated_window <= selected_window;
    end

    // Form five times each rotated value
    // 181 = 5 * 36 + 1, so the multiple stage forms 5x and the scaling stage adds 32 * 5x + 4 * 5x + x.
    wire [18*4-1:0] five_x;
    wire [18*4-1:0] five_y;

    generate
        for (s = 0; s < 4; s = s + 1) begin : multiply
            // An even phase gives zero, which the scaling never reads
            wire [17:0] x_wide = {{3{rotated_x[15*s+14]}}, rotated_x[15*s +: 15]} & {18{rotated_odd[s]}};
            wire [17:0] y_wide = {{3{rotated_y[15*s+14]}}, rotated_y[15*s +: 15]} & {18{rotated_odd[s]}};

            assign five_x[18*s +: 18] = (x_wide << 2) + x_wide;
            assign five_y[18*s +: 18] = (y_wide << 2) + y_wide;
        end
    endgenerate

    // Multiple stage
    wire        multiple_clk;
    reg [59:0]  multiple_x;
    reg [59:0]  multiple_y;
    reg [3:0]   multiple_odd;
    reg [3:0]   multiple_step;
    reg         multiple_load;
    reg         multiple_tag;
    reg [3:0]   multiple_window;

    clock_gate u_multiple_gate (
        .clk       (clk),
        .enable    (rotated_valid | rotated_emit | rst),
        .scan_mode (scan_mode),
        .gated_clk (multiple_clk)
    );

    always @(posedge multiple_clk) begin
        multiple_x <= rotated_x;
        multiple_y <= rotated_y;
        multiple_odd <= rotated_odd;
        multiple_step <= rotated_step;
        multiple_load <= rotated_load;
        multiple_tag <= rotated_tag;
        multiple_window <= rotated_window;
    end

    // Store the multiples only for a step that scales
    // A step whose four phases are all multiples of 90 degrees uses none of them, and neither does an
    // emission, so the multiples keep their last values then.
    wire        five_clk;
    reg [71:0]  multiple_five_x;
    reg [71:0]  multiple_five_y;

    clock_gate u_five_gate (
        .clk       (clk),
        .enable    ((rotated_valid & (rotated_odd != 4'd0)) | rst),
        .scan_mode (scan_mode),
        .gated_clk (five_clk)
    );

    always @(posedge five_clk) begin
        multiple_five_x <= five_x;
        multiple_five_y <= five_y;
    end

    // Scale odd phases by 181/256
    wire [14*4-1:0] shrink_x;
    wire [14*4-1:0] shrink_y;

    generate
        for (s = 0; s < 4; s = s + 1) begin : scale
            wire [14:0] x = multiple_x[15*s +: 15];
            wire [14:0] y = multiple_y[15*s +: 15];
            wire [21:0] x_wide = {{7{x[14]}}, x};
            wire [21:0] y_wide = {{7{y[14]}}, y};
            wire [21:0] x_five = {{4{multiple_five_x[18*s+17]}}, multiple_five_x[18*s +: 18]};
            wire [21:0] y_five = {{4{multiple_five_y[18*s+17]}}, multiple_five_y[18*s +: 18]};

            // Multiply by 181 from the stored multiple
            // The stream's own value enters only for an odd phase, so that the adders stay still while the
            // multiples are held.
            wire [21:0] x_product = (x_five << 5) + (x_five << 2) + (x_wide & {22{multiple_odd[s]}});
            wire [21:0] y_product = (y_five << 5) + (y_five << 2) + (y_wide & {22{multiple_odd[s]}});

            assign shrink_x[14*s +: 14] = multiple_odd[s] ? x_product[21:8] : x[13:0];
            assign shrink_y[14*s +: 14] = multiple_odd[s] ? y_product[21:8] : y[13:0];
        end
    endgenerate

    // Scaling stage
    wire        scaled_clk;
    reg [55:0]  scaled_x;
    reg [55:0]  scaled_y;
    reg [3:0]   scaled_step;
    reg         scaled_load;
    reg         scaled_tag;
    reg [3:0]   scaled_window;

    clock_gate u_scaled_gate (
        .clk       (clk),
        .enable    (multiple_valid | multiple_emit | rst),
        .scan_mode (scan_mode),
        .gated_clk (scaled_clk)
    );

    always @(posedge scaled_clk) begin
        scaled_x <= shrink_x;
        scaled_y <= shrink_y;
        scaled_step <= multiple_step;
        scaled_load <= multiple_load;
        scaled_tag <= multiple_tag;
        scaled_window <= multiple_window;
    end

    // Sum the four streams
    wire [15:0] total_i = {{2{scaled_x[13]}}, scaled_x[13:0]}
                        + {{2{scaled_x[27]}}, scaled_x[27:14]}
                        + {{2{scaled_x[41]}}, scaled_x[41:28]}
                        + {{2{scaled_x[55]}}, scaled_x[55:42]};
    wire [15:0] total_q = {{2{scaled_y[13]}}, scaled_y[13:0]}
                        + {{2{scaled_y[27]}}, scaled_y[27:14]}
                        + {{2{scaled_y[41]}}, scaled_y[41:28]}
                        + {{2{scaled_y[55]}}, scaled_y[55:42]};

    // Sum stage
    wire        summed_clk;
    reg [15:0]  summed_i;
    reg [15:0]  summed_q;
    reg [3:0]   summed_step;
    reg         summed_load;
    reg         summed_tag;
    reg [3:0]   summed_window;

    clock_gate u_summed_gate (
        .clk       (clk),
        .enable    (scaled_valid | scaled_emit | rst),
        .scan_mode (scan_mode),
        .gated_clk (summed_clk)
    );

    always @(posedge summed_clk) begin
        summed_i <= total_i;
        summed_q <= total_q;
        summed_step <= scaled_step;
        summed_load <= scaled_load;
        summed_tag <= scaled_tag;
        summed_window <= scaled_window;
    end

    // Read the beam's accumulator
    wire [STEPS-1:0]    summed_hot;
    wire [20*STEPS-1:0] stored_i_rows;
    wire [20*STEPS-1:0] stored_q_rows;
    reg  [19:0]         stored_i;
    reg  [19:0]         stored_q;

    generate
        for (k = 0; k < STEPS; k = k + 1) begin : summed_decode
            assign summed_hot[k] = (summed_step == k);
        end
    endgenerate

    always @(*) begin : accumulator_mux
        integer i;

        stored_i = 20'd0;
        stored_q = 20'd0;
        for (i = 0; i < STEPS; i = i + 1) begin
            stored_i = stored_i | ({20{summed_hot[i]}} & stored_i_rows[20*i +: 20]);
            stored_q = stored_q | ({20{summed_hot[i]}} & stored_q_rows[20*i +: 20]);
        end
    end

    // Add or restart the block sum
    wire [19:0] base_i = summed_load ? 20'd0 : stored_i;
    wire [19:0] base_q = summed_load ? 20'd0 : stored_q;
    wire [19:0] next_i = base_i + {{4{summed_i[15]}}, summed_i};
    wire [19:0] next_q = base_q + {{4{summed_q[15]}}, summed_q};

    // Beam accumulators
    // Their gates hang behind one gate that opens on any summed step, so that the gates of steps
    // without an enabled beam see no clock edge.
    wire accumulators_clk;

    clock_gate u_accumulators_gate (
        .clk       (clk),
        .enable    (summed_valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (accumulators_clk)
    );

    generate
        for (k = 0; k < STEPS; k = k + 1) begin : accumulator
            if (k * LANES + LANE < 64) begin : beam
                wire        beam_clk;
                reg [19:0]  sum_i;
                reg [19:0]  sum_q;

                clock_gate u_gate (
                    .clk       (accumulators_clk),
                    .enable    ((summed_valid & summed_hot[k]) | rst),
                    .scan_mode (scan_mode),
                    .gated_clk (beam_clk)
                );

                always @(posedge beam_clk) begin
                    sum_i <= next_i;
                    sum_q <= next_q;
                end

                assign stored_i_rows[20*k +: 20] = sum_i;
                assign stored_q_rows[20*k +: 20] = sum_q;
            end else begin : none
                assign stored_i_rows[20*k +: 20] = 20'd0;
                assign stored_q_rows[20*k +: 20] = 20'd0;
            end
        end
    endgenerate

    // Emission gate
    // The squarer, product and partial stage gates open only while an emission passes, so they hang
    // behind one gate that opens on any of their enables.
    wire emission_clk;

    clock_gate u_emission_gate (
        .clk       (clk),
        .enable    (summed_emit | square_emit | product_emit | rst),
        .scan_mode (scan_mode),
        .gated_clk (emission_clk)
    );

    // Squarer input stage
    wire        square_clk;
    reg [19:0]  square_i;
    reg [19:0]  square_q;
    reg [3:0]   square_step;
    reg         square_tag;
    reg [3:0]   square_window;

    clock_gate u_square_gate (
        .clk       (emission_clk),
        .enable    (summed_emit | rst),
        .scan_mode (scan_mode),
        .gated_clk (square_clk)
    );

    always @(posedge square_clk) begin
        square_i <= stored_i;
        square_q <= stored_q;
        square_step <= summed_step;
        square_tag <= summed_tag;
        square_window <= summed_window;
    end

    // Split each square into 10-bit halves
    // I = high * 1024 + low, so I * I = high^2 << 20 + high * low << 11 + low^2. The cross product is
    // formed in two parts, from the upper and lower five bits of the low half.
    wire signed [9:0]  high_i = square_i[19:10];
    wire signed [9:0]  high_q = square_q[19:10];
    wire signed [5:0]  low_upper_i = {1'b0, square_i[9:5]};
    wire signed [5:0]  low_upper_q = {1'b0, square_q[9:5]};
    wire signed [5:0]  low_lower_i = {1'b0, square_i[4:0]};
    wire signed [5:0]  low_lower_q = {1'b0, square_q[4:0]};
    wire signed [18:0] high_square_i = high_i * high_i;
    wire signed [18:0] high_square_q = high_q * high_q;
    wire signed [14:0] cross_upper_i = high_i * low_upper_i;
    wire signed [14:0] cross_upper_q = high_q * low_upper_q;
    wire signed [14:0] cross_lower_i = high_i * low_lower_i;
    wire signed [14:0] cross_lower_q = high_q * low_lower_q;
    wire [19:0]        low_square_i = square_i[9:0] * square_i[9:0];
    wire [19:0]        low_square_q = square_q[9:0] * square_q[9:0];

    // Partial product stage
    wire        product_clk;
    reg [18:0]  product_high_i;
    reg [18:0]  product_high_q;
    reg [14:0]  product_cross_upper_i;
    reg [14:0]  product_cross_upper_q;
    reg [14:0]  product_cross_lower_i;
    reg [14:0]  product_cross_lower_q;
    reg [19:0]  product_low_i;
    reg [19:0]  product_low_q;
    reg [3:0]   product_step;
    reg         product_tag;
    reg [3:0]   product_window;

    clock_gate u_product_gate (
        .clk       (emission_clk),
        .enable    (square_emit | rst),
        .scan_mode (scan_mode),
        .gated_clk (product_clk)
    );

    always @(posedge product_clk) begin
        product_high_i <= high_square_i;
        product_high_q <= high_square_q;
        product_cross_upper_i <= cross_upper_i;
        product_cross_upper_q <= cross_upper_q;
        product_cross_lower_i <= cross_lower_i;
        product_cross_lower_q <= cross_lower_q;
        product_low_i <= low_square_i;
        product_low_q <= low_square_q;
        product_step <= square_step;
        product_tag <= square_tag;
        product_window <= square_window;
    end

    // Add the I and Q products of each kind
    // The squares of the high halves are never negative, so they are added as unsigned.
    wire [19:0] high_sum = {1'b0, product_high_i} + {1'b0, product_high_q};
    wire [20:0] cross_sum = {product_cross_upper_i[14], product_cross_upper_i, 5'd0}
                          + {{6{product_cross_lower_i[14]}}, product_cross_lower_i}
                          + {product_cross_upper_q[14], product_cross_upper_q, 5'd0}
                          + {{6{product_cross_lower_q[14]}}, product_cross_lower_q};
    wire [20:0] low_sum = {1'b0, product_low_i} + {1'b0, product_low_q};

    // Partial sum stage
    // Only bits 20:11 of the low sum reach the energy, and they already hold its carries.
    wire        partial_clk;
    reg [19:0]  partial_high;
    reg [20:0]  partial_cross;
    reg [9:0]   partial_low;
    reg [3:0]   partial_step;
    reg         partial_tag;
    reg [3:0]   partial_window;

    clock_gate u_partial_gate (
        .clk       (emission_clk),
        .enable    (product_emit | rst),
        .scan_mode (scan_mode),
        .gated_clk (partial_clk)
    );

    always @(posedge partial_clk) begin
        partial_high <= high_sum;
        partial_cross <= cross_sum;
        partial_low <= low_sum[20:11];
        partial_step <= product_step;
        partial_tag <= product_tag;
        partial_window <= product_window;
    end

    // Keep bits 39:16 of I * I + Q * Q
    // Bits 10:0 come from the low sum alone, so no carry leaves them. Bits 39:11 of the three terms
    // are reduced to two words and added with a parallel prefix.
    wire [28:0] upper_high = {partial_high, 9'd0};
    wire [28:0] upper_cross = {{8{partial_cross[20]}}, partial_cross};
    wire [28:0] upper_low = {19'd0, partial_low};
    wire [27:0] majority = (upper_high[27:0] & upper_cross[27:0]) | (upper_high[27:0] & upper_low[27:0])
                         | (upper_cross[27:0] & upper_low[27:0]);
    wire [28:0] saved_sum = upper_high ^ upper_cross ^ upper_low;
    wire [28:0] saved_carry = {majority, 1'b0};
    wire [28:0] carries = prefix_carries(saved_sum, saved_carry);
    wire [28:0] power = saved_sum ^ saved_carry ^ carries;
    wire [23:0] energy = power[28:5];

    // Accept or drop the closing block
    // The first emission decides for the whole block: it is taken only into
    // an empty buffer, so the buffer never mixes two blocks.
    wire              buffer_empty = ~|slot_valid;
    wire              block_open = partial_emit & partial_first & buffer_empty;
    wire              block_drop = partial_emit & partial_first & ~buffer_empty;
    reg               block_accept;
    wire              slot_take = partial_emit & (partial_first ? buffer_empty : block_accept);
    wire [STEPS-1:0]  partial_hot;
    wire [STEPS-1:0]  slot_write;

    generate
        for (k = 0; k < STEPS; k = k + 1) begin : partial_decode
            assign partial_hot[k] = (partial_step == k);
        end
    endgenerate

    assign slot_write = {STEPS{slot_take}} & partial_hot & present;

    always @(posedge flags_clk) begin
        if (rst) begin
            block_accept <= 1'b0;
        end else if (partial_emit & partial_first) begin
            block_accept <= buffer_empty;
        end
    end

    // Slot flags
    // They change only at a slot load or a drain, so unlike the other valid bits they are gated.
    wire slot_flags_clk;

    clock_gate u_slot_flags_gate (
        .clk       (clk),
        .enable    (slot_take | (slot_ack != {STEPS{1'b0}}) | rst),
        .scan_mode (scan_mode),
        .gated_clk (slot_flags_clk)
    );

    always @(posedge slot_flags_clk) begin
        if (rst) begin
            slot_valid <= {STEPS{1'b0}};
        end else begin
            slot_valid <= (slot_valid & ~slot_ack) | slot_write;
        end
    end

    // Slot energies
    // The slot gates hang behind one gate that opens only when a slot loads.
    wire slots_clk;

    clock_gate u_slots_gate (
        .clk       (clk),
        .enable    (slot_take | rst),
        .scan_mode (scan_mode),
        .gated_clk (slots_clk)
    );

    generate
        for (k = 0; k < STEPS; k = k + 1) begin : slot
            if (k * LANES + LANE < 64) begin : beam
                wire        slot_clk;
                reg [23:0]  value;

                clock_gate u_gate (
                    .clk       (slots_clk),
                    .enable    (slot_write[k] | rst),
                    .scan_mode (scan_mode),
                    .gated_clk (slot_clk)
                );

                always @(posedge slot_clk) begin
                    value <= energy;
                end

                assign slot_energy[24*k +: 24] = value;
            end else begin : none
                assign slot_energy[24*k +: 24] = 24'd0;
            end
        end
    endgenerate

    // Written bits and buffer stamp
    wire        written_clk;
    reg [31:0]  written;
    wire [4:0]  written_index = {partial_tag, partial_window};

    clock_gate u_written_gate (
        .clk       (clk),
        .enable    (open_pulse | block_open | rst),
        .scan_mode (scan_mode),
        .gated_clk (written_clk)
    );

    always @(posedge written_clk) begin
        if (rst) begin
            written <= 32'd0;
            buf_tag <= 1'b0;
            buf_window <= 4'd0;
            buf_first <= 1'b0;
        end else begin
            if (open_pulse & ~open_tag) begin
                written[15:0] <= 16'd0;
            end
            if (open_pulse & open_tag) begin
                written[31:16] <= 16'd0;
            end
            if (block_open) begin
                written[written_index] <= 1'b1;
                buf_tag <= partial_tag;
                buf_window <= partial_window;
                buf_first <= ~written[written_index];
            end
        end
    end

    // Overrun and end events
    // The pulses stay on the free-running clock, so that they clear without the flags gate. Their tags
    // load only at a pulse, while the partial stage holds that gate open.
    always @(posedge clk) begin
        if (rst) begin
            overrun_pulse <= 1'b0;
            end_pulse <= 1'b0;
        end else begin
            overrun_pulse <= block_drop;
            end_pulse <= partial_close;
        end
    end

    always @(posedge flags_clk) begin
        if (rst) begin
            overrun_tag <= 1'b0;
            end_tag <= 1'b0;
        end else begin
            if (block_drop) begin
                overrun_tag <= partial_tag;
            end
            if (partial_close) begin
                end_tag <= partial_close_tag;
            end
        end
    end

endmodule
