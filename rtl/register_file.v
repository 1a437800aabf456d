// Register file

module register_file #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_mode,
    input  wire         access,
    input  wire         access_write,
    input  wire [9:0]   access_word,
    input  wire [31:0]  access_wdata,
    output wire [31:0]  read_data,
    output wire         access_error,
    output wire         enable,
    output wire         steer_hold,
    output wire         commit_pending,
    output wire [15:0]  occ_delay,
    output wire [15:0]  win_len,
    output wire [10:0]  seq_n,
    output wire [10:0]  seq_root,
    output wire [10:0]  seq_phase0,
    output wire [10:0]  seq_step0,
    output wire [23:0]  seq_scale,
    output wire [31:0]  threshold,
    output wire [63:0]  beam_enable,
    output wire [767:0] codebook,
    output wire [383:0] donor_map,
    input  wire         commit_clear,
    input  wire [1:0]   overlap_event,
    input  wire         dropped_re_event,
    input  wire         overrun_event,
    input  wire         timeout_event,
    input  wire         status_open,
    input  wire         status_scheduled,
    input  wire         status_tag,
    input  wire [1:0]   status_set_busy,
    input  wire         result_pulse,
    input  wire [2:0]   result_count,
    input  wire         result_overrun,
    input  wire         result_timeout,
    input  wire         result_tag,
    input  wire [23:0]  result_beam,
    input  wire [15:0]  result_window,
    input  wire [127:0] result_energy,
    output wire         irq_level
);

    localparam [31:0] IDENTITY = 32'h5342_0200 + LANES;

    // Word addresses
    localparam [9:0] ADDRESS_ID = 10'h000;
    localparam [9:0] ADDRESS_CTRL = 10'h001;
    localparam [9:0] ADDRESS_COMMIT = 10'h002;
    localparam [9:0] ADDRESS_STATUS = 10'h003;
    localparam [9:0] ADDRESS_INT_STATUS = 10'h004;
    localparam [9:0] ADDRESS_INT_ENABLE = 10'h005;
    localparam [9:0] ADDRESS_OCC_DELAY = 10'h006;
    localparam [9:0] ADDRESS_WIN_LEN = 10'h007;
    localparam [9:0] ADDRESS_SEQ_N = 10'h008;
    localparam [9:0] ADDRESS_SEQ_ROOT = 10'h009;
    localparam [9:0] ADDRESS_SEQ_PHASE0 = 10'h00A;
    localparam [9:0] ADDRESS_SEQ_STEP0 = 10'h00B;
    localparam [9:0] ADDRESS_SEQ_SCALE = 10'h00C;
    localparam [9:0] ADDRESS_THRESHOLD = 10'h00D;
    localparam [9:0] ADDRESS_BEAM_ENABLE_LO = 10'h00E;
    localparam [9:0] ADDRESS_BEAM_ENABLE_HI = 10'h00F;
    localparam [9:0] ADDRESS_DROPPED_RE = 10'h010;
    localparam [9:0] ADDRESS_OVERLAP_COUNT = 10'h011;
    localparam [9:0] ADDRESS_OVERRUN_COUNT = 10'h012;
    localparam [9:0] ADDRESS_RESULT_INFO = 10'h014;

    wire       write;
    wire       codebook_hit;
    wire       donor_hit;
    wire       result_hit;

    reg        ctrl_enable;
    reg        ctrl_steer_hold;
    reg        commit;
    reg [3:0]  int_status;
    reg [3:0]  int_enable;
    reg [15:0] occ_delay_stage;
    reg [15:0] win_len_stage;
    reg [10:0] seq_n_stage;
    reg [10:0] seq_root_stage;
    reg [10:0] seq_phase0_stage;
    reg [10:0] seq_step0_stage;
    reg [23:0] seq_scale_stage;
    reg [31:0] threshold_stage;
    reg [31:0] beam_enable_lo;
    reg [31:0] beam_enable_hi;
    reg [15:0] dropped_count;
    reg [15:0] overlap_count;
    reg [15:0] overrun_count;
    reg [2:0]  info_count;
    reg        info_overrun;
    reg        info_timeout;
    reg        info_tag;
    reg [23:0] pair_beam;
    reg [15:0] pair_window;
    reg [127:0] pair_energy;
    reg        interrupt_level;

    reg [31:0] read_value;
    reg        read_miss;

    wire [3:0]  int_set;
    wire [3:0]  int_clear;
    wire [16:0] overlap_sum;
    wire [3:0]  pair_live;
    wire [23:0] donor_read;

    wire ctrl_clk;
    wire commit_clk;
    wire int_status_clk;
    wire int_enable_clk;
    wire occ_delay_clk;
    wire win_len_clk;
    wire seq_n_clk;
    wire seq_root_clk;
    wire seq_phase0_clk;
    wire seq_step0_clk;
    wire seq_scale_clk;
    wire threshold_clk;
    wire beam_enable_lo_clk;
    wire beam_enable_hi_clk;
    wire dropped_clk;
    wire overlap_clk;
    wire overrun_clk;
    wire result_clk;

    wire ctrl_write;
    wire commit_write;
    wire int_status_write;
    wire int_enable_write;
    wire occ_delay_write;
    wire win_len_write;
    wire seq_n_write;
    wire seq_root_write;
    wire seq_phase0_write;
    wire seq_step0_write;
    wire seq_scale_write;
    wire threshold_write;
    wire beam_enable_lo_write;
    wire beam_enable_hi_write;
    wire dropped_write;
    wire overlap_write;
    wire overrun_write;

    // Decode the access
    assign write = access & access_write;
    assign codebook_hit = (access_word[9:6] == 4'b0001);
    assign donor_hit = (access_word[9:4] == 6'b001000);
    assign result_hit = (access_word[9:3] == 7'b0000011);

    // Select one register to write
    assign ctrl_write = write & (access_word == ADDRESS_CTRL);
    assign commit_write = write & (access_word == ADDRESS_COMMIT);
    assign int_status_write = write & (access_word == ADDRESS_INT_STATUS);
    assign int_enable_write = write & (access_word == ADDRESS_INT_ENABLE);
    assign occ_delay_write = write & (access_word == ADDRESS_OCC_DELAY);
    assign win_len_write = write & (access_word == ADDRESS_WIN_LEN);
    assign seq_n_write = write & (access_word == ADDRESS_SEQ_N);
    assign seq_root_write = write & (access_word == ADDRESS_SEQ_ROOT);
    assign seq_phase0_write = write & (access_word == ADDRESS_SEQ_PHASE0);
    assign seq_step0_write = write & (access_word == ADDRESS_SEQ_STEP0);
    assign seq_scale_write = write & (access_word == ADDRESS_SEQ_SCALE);
    assign threshold_write = write & (access_word == ADDRESS_THRESHOLD);
    assign beam_enable_lo_write = write & (access_word == ADDRESS_BEAM_ENABLE_LO);
    assign beam_enable_hi_write = write & (access_word == ADDRESS_BEAM_ENABLE_HI);
    assign dropped_write = write & (access_word == ADDRESS_DROPPED_RE);
    assign overlap_write = write & (access_word == ADDRESS_OVERLAP_COUNT);
    assign overrun_write = write & (access_word == ADDRESS_OVERRUN_COUNT);

    // Settings gate
    // The gates of the registers that only software writes hang behind one gate that opens on any
    // write, which keeps about ninety gates off the free-running clock tree.
    wire settings_clk;

    clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (write | rst),
        .scan_mode (scan_mode),
        .gated_clk (settings_clk)
    );

    // Control register
    clock_gate u_ctrl_gate (
        .clk       (settings_clk),
        .enable    (ctrl_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (ctrl_clk)
    );

    always @(posedge ctrl_clk) begin
        if (rst) begin
            ctrl_enable <= 1'b0;
            ctrl_steer_hold <= 1'b0;
        end else begin
            ctrl_enable <= access_wdata[0];
            ctrl_steer_hold <= access_wdata[1];
        end
    end

    // Commit, a software set wins over the clear at an open
    clock_gate u_commit_gate (
        .clk       (clk),
        .enable    (commit_write | commit_clear | rst),
        .scan_mode (scan_mode),
        .gated_clk (commit_clk)
    );

    always @(posedge commit_clk) begin
        if (rst) begin
            commit <= 1'b0;
        end else if (commit_write & access_wdata[0]) begin
            commit <= 1'b1;
        end else if (commit_clear) begin
            commit <= 1'b0;
        end
    end

    // Interrupt causes, a hardware set wins over the clear
    assign int_set = {overlap_event != 2'd0, timeout_event, overrun_event, result_pulse};
    assign int_clear = int_status_write ? access_wdata[3:0] : 4'd0;

    clock_gate u_int_status_gate (
        .clk       (clk),
        .enable    (int_status_write | (int_set != 4'd0) | rst),
        .scan_mode (scan_mode),
        .gated_clk (int_status_clk)
    );

    always @(posedge int_status_clk) begin
        if (rst) begin
            int_status <= 4'd0;
        end else begin
            int_status <= (int_status & ~int_clear) | int_set;
        end
    end

    clock_gate u_int_enable_gate (
        .clk       (settings_clk),
        .enable    (int_enable_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (int_enable_clk)
    );

    always @(posedge int_enable_clk) begin
        if (rst) begin
            int_enable <= 4'd0;
        end else begin
            int_enable <= access_wdata[3:0];
        end
    end

    // Flag the masked causes for the APB clock
    always @(posedge clk) begin
        if (rst) begin
            interrupt_level <= 1'b0;
        end else begin
            interrupt_level <= (int_status & int_enable) != 4'd0;
        end
    end

    // Staged occasion settings
    clock_gate u_occ_delay_gate (
        .clk       (settings_clk),
        .enable    (occ_delay_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (occ_delay_clk)
    );

    always @(posedge occ_delay_clk) begin
        if (rst) begin
            occ_delay_stage <= 16'd0;
        end else begin
            occ_delay_stage <= access_wdata[15:0];
        end
    end

    clock_gate u_win_len_gate (
        .clk       (settings_clk),
        .enable    (win_len_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (win_len_clk)
    );

    always @(posedge win_len_clk) begin
        if (rst) begin
            win_len_stage <= 16'd0;
        end else begin
            win_len_stage <= access_wdata[15:0];
        end
    end

    // Staged sequence settings
    clock_gate u_seq_n_gate (
        .clk       (settings_clk),
        .enable    (seq_n_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (seq_n_clk)
    );

    always @(posedge seq_n_clk) begin
        if (rst) begin
            seq_n_stage <= 11'd0;
        end else begin
            seq_n_stage <= access_wdata[10:0];
        end
    end

    clock_gate u_seq_root_gate (
        .clk       (settings_clk),
        .enable    (seq_root_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (seq_root_clk)
    );

    always @(posedge seq_root_clk) begin
        if (rst) begin
            seq_root_stage <= 11'd0;
        end else begin
            seq_root_stage <= access_wdata[10:0];
        end
    end

    clock_gate u_seq_phase0_gate (
        .clk       (settings_clk),
        .enable    (seq_phase0_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (seq_phase0_clk)
    );

    always @(posedge seq_phase0_clk) begin
        if (rst) begin
            seq_phase0_stage <= 11'd0;
        end else begin
            seq_phase0_stage <= access_wdata[10:0];
        end
    end

    clock_gate u_seq_step0_gate (
        .clk       (settings_clk),
        .enable    (seq_step0_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (seq_step0_clk)
    );

    always @(posedge seq_step0_clk) begin
        if (rst) begin
            seq_step0_stage <= 11'd0;
        end else begin
            seq_step0_stage <= access_wdata[10:0];
        end
    end

    clock_gate u_seq_scale_gate (
        .clk       (settings_clk),
        .enable    (seq_scale_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (seq_scale_clk)
    );

    always @(posedge seq_scale_clk) begin
        if (rst) begin
            seq_scale_stage <= 24'd0;
        end else begin
            seq_scale_stage <= access_wdata[23:0];
        end
    end

    // Staged threshold and beam enables
    clock_gate u_threshold_gate (
        .clk       (settings_clk),
        .enable    (threshold_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (threshold_clk)
    );

    always @(posedge threshold_clk) begin
        if (rst) begin
            threshold_stage <= 32'd0;
        end else begin
            threshold_stage <= access_wdata;
        end
    end

    clock_gate u_beam_enable_lo_gate (
        .clk       (settings_clk),
        .enable    (beam_enable_lo_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (beam_enable_lo_clk)
    );

    always @(posedge beam_enable_lo_clk) begin
        if (rst) begin
            beam_enable_lo <= 32'd0;
        end else begin
            beam_enable_lo <= access_wdata;
        end
    end

    clock_gate u_beam_enable_hi_gate (
        .clk       (settings_clk),
        .enable    (beam_enable_hi_write | rst),
        .scan_mode (scan_mode),
        .gated_clk (beam_enable_hi_clk)
    );

    always @(posedge beam_enable_hi_clk) begin
        if (rst) begin
            beam_enable_hi <= 32'd0;
        end else begin
            beam_enable_hi <= access_wdata;
        end
    end

    // Event counters saturate, and a write clears them ahead of an increment
    clock_gate u_dropped_gate (
        .clk       (clk),
        .enable    (dropped_write | dropped_re_event | rst),
        .scan_mode (scan_mode),
        .gated_clk (dropped_clk)
    );

    always @(posedge dropped_clk) begin
        if (rst | dropped_write) begin
            dropped_count <= 16'd0;
        end else if (dropped_count != 16'hFFFF) begin
            dropped_count <= dropped_count + 16'd1;
        end
    end

    // Two refusals can meet in one cycle
    assign overlap_sum = {1'b0, overlap_count} + {15'd0, overlap_event};

    clock_gate u_overlap_gate (
        .clk       (clk),
        .enable    (overlap_write | (overlap_event != 2'd0) | rst),
        .scan_mode (scan_mode),
        .gated_clk (overlap_clk)
    );

    always @(posedge overlap_clk) begin
        if (rst | overlap_write) begin
            overlap_count <= 16'd0;
        end else if (overlap_sum[16]) begin
            overlap_count <= 16'hFFFF;
        end else begin
            overlap_count <= overlap_sum[15:0];
        end
    end

    clock_gate u_overrun_gate (
        .clk       (clk),
        .enable    (overrun_write | overrun_event | rst),
        .scan_mode (scan_mode),
        .gated_clk (overrun_clk)
    );

    always @(posedge overrun_clk) begin
        if (rst | overrun_write) begin
            overrun_count <= 16'd0;
        end else if (overrun_count != 16'hFFFF) begin
            overrun_count <= overrun_count + 16'd1;
        end
    end

    // Replace every result at once, zero beyond the count
    assign pair_live[0] = (result_count > 3'd0);
    assign pair_live[1] = (result_count > 3'd1);
    assign pair_live[2] = (result_count > 3'd2);
    assign pair_live[3] = (result_count > 3'd3);

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (result_pulse | rst),
        .scan_mode (scan_mode),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        if (rst) begin
            info_count <= 3'd0;
            info_overrun <= 1'b0;
            info_timeout <= 1'b0;
            info_tag <= 1'b0;
            pair_beam <= 24'd0;
            pair_window <= 16'd0;
            pair_energy <= 128'd0;
        end else begin
            info_count <= result_count;
            info_overrun <= result_overrun;
            info_timeout <= result_timeout;
            info_tag <= result_tag;
            pair_beam <= result_beam & {{6{pair_live[3]}}, {6{pair_live[2]}}, {6{pair_live[1]}}, {6{pair_live[0]}}};
            pair_window <= result_window & {{4{pair_live[3]}}, {4{pair_live[2]}}, {4{pair_live[1]}}, {4{pair_live[0]}}};
            pair_energy <= result_energy & {{32{pair_live[3]}}, {32{pair_live[2]}}, {32{pair_live[1]}}, {32{pair_live[0]}}};
        end
    end

    // Codebook rows and donor map words
    genvar beam;
    generate
        for (beam = 0; beam < 64; beam = beam + 1) begin : g_codebook
            wire row_clk;
            reg [11:0] row;

            clock_gate u_gate (
                .clk       (settings_clk),
                .enable    ((write & codebook_hit & (access_word[5:0] == beam)) | rst),
                .scan_mode (scan_mode),
                .gated_clk (row_clk)
            );

            always @(posedge row_clk) begin
                if (rst) begin
                    row <= 12'd0;
                end else begin
                    row <= access_wdata[11:0];
                end
            end

            assign codebook[12*beam+11:12*beam] = row;
        end
    endgenerate

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_donor
            wire donor_clk;
            reg [23:0] donors;

            clock_gate u_gate (
                .clk       (settings_clk),
                .enable    ((write & donor_hit & (access_word[3:0] == group)) | rst),
                .scan_mode (scan_mode),
                .gated_clk (donor_clk)
            );

            always @(posedge donor_clk) begin
                if (rst) begin
                    donors <= 24'd0;
                end else begin
                    donors <= {access_wdata[29:24], access_wdata[21:16], access_wdata[13:8], access_wdata[5:0]};
                end
            end

            assign donor_map[24*group+23:24*group] = donors;
        end
    endgenerate

    // Read multiplexer
    assign donor_read = donor_map[24*access_word[3:0] +: 24];

    always @(*) begin
        read_value = 32'd0;
        read_miss = 1'b0;
        if (codebook_hit) begin
            read_value = {20'd0, codebook[12*access_word[5:0] +: 12]};
        end else if (donor_hit) begin
            read_value = {2'd0, donor_read[23:18], 2'd0, donor_read[17:12], 2'd0, donor_read[11:6], 2'd0, donor_read[5:0]};
        end else if (result_hit) begin
            if (access_word[0]) begin
                read_value = pair_energy[32*access_word[2:1] +: 32];
            end else begin
                read_value = {20'd0, pair_window[4*access_word[2:1] +: 4], 2'd0, pair_beam[6*access_word[2:1] +: 6]};
            end
        end else begin
            case (access_word)
                ADDRESS_ID: read_value = IDENTITY;
                ADDRESS_CTRL: read_value = {30'd0, ctrl_steer_hold, ctrl_enable};
                ADDRESS_COMMIT: read_value = {31'd0, commit};
                ADDRESS_STATUS: read_value = {27'd0, status_set_busy, status_tag, status_scheduled, status_open};
                ADDRESS_INT_STATUS: read_value = {28'd0, int_status};
                ADDRESS_INT_ENABLE: read_value = {28'd0, int_enable};
                ADDRESS_OCC_DELAY: read_value = {16'd0, occ_delay_stage};
                ADDRESS_WIN_LEN: read_value = {16'd0, win_len_stage};
                ADDRESS_SEQ_N: read_value = {21'd0, seq_n_stage};
                ADDRESS_SEQ_ROOT: read_value = {21'd0, seq_root_stage};
                ADDRESS_SEQ_PHASE0: read_value = {21'd0, seq_phase0_stage};
                ADDRESS_SEQ_STEP0: read_value = {21'd0, seq_step0_stage};
                ADDRESS_SEQ_SCALE: read_value = {8'd0, seq_scale_stage};
                ADDRESS_THRESHOLD: read_value = threshold_stage;
                ADDRESS_BEAM_ENABLE_LO: read_value = beam_enable_lo;
                ADDRESS_BEAM_ENABLE_HI: read_value = beam_enable_hi;
                ADDRESS_DROPPED_RE: read_value = {16'd0, dropped_count};
                ADDRESS_OVERLAP_COUNT: read_value = {16'd0, overlap_count};
                ADDRESS_OVERRUN_COUNT: read_value = {16'd0, overrun_count};
                ADDRESS_RESULT_INFO: read_value = {23'd0, info_tag, 2'd0, info_timeout, info_overrun, 1'b0, info_count};
                default: read_miss = 1'b1;
            endcase
        end
    end

    assign read_data = read_value;
    assign access_error = read_miss;

    assign enable = ctrl_enable;
    assign steer_hold = ctrl_steer_hold;
    assign commit_pending = commit;
    assign occ_delay = occ_delay_stage;
    assign win_len = win_len_stage;
    assign seq_n = seq_n_stage;
    assign seq_root = seq_root_stage;
    assign seq_phase0 = seq_phase0_stage;
    assign seq_step0 = seq_step0_stage;
    assign seq_scale = seq_scale_stage;
    assign threshold = threshold_stage;
    assign beam_enable = {beam_enable_hi, beam_enable_lo};
    assign irq_level = interrupt_level;

endmodule
