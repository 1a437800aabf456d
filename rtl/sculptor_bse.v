// Sculptor-BSE beam selection engine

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

    localparam integer STEPS = (64 + LANES - 1) / LANES;

    // Resets
    wire clk_reset_n;
    wire apb_reset_n;
    wire compute_reset_n;
    wire rst;
    wire apb_reset;
    wire compute_reset;

    reset_synchroniser u_clk_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (clk_reset_n)
    );

    reset_synchroniser u_apb_reset (
        .clk         (pclk),
        .reset_n_in  (presetn),
        .scan_mode   (scan_mode),
        .reset_n_out (apb_reset_n)
    );

    // Tell the APB side that the compute clock domain is in reset
    reset_synchroniser u_compute_reset (
        .clk         (pclk),
        .reset_n_in  (rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (compute_reset_n)
    );

    assign rst = ~clk_reset_n;
    assign apb_reset = ~apb_reset_n;
    assign compute_reset = ~compute_reset_n;

    // Forward bus
    forward_pipe u_forward_pipe (
        .clk       (clk),
        .scan_mode (scan_mode),
        .fwd_in    (fwd_in),
        .fwd_out   (fwd_out)
    );

    // Register access across the clocks
    wire        access;
    wire        access_write;
    wire [9:0]  access_word;
    wire [31:0] access_wdata;
    wire [31:0] read_data;
    wire        access_error;
    wire        irq_level;

    apb_bridge u_apb_bridge (
        .clk           (clk),
        .rst           (rst),
        .scan_mode     (scan_mode),
        .pclk          (pclk),
        .apb_reset     (apb_reset),
        .compute_reset (compute_reset),
        .paddr         (paddr[11:2]),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .access        (access),
        .access_write  (access_write),
        .access_word   (access_word),
        .access_wdata  (access_wdata),
        .read_data     (read_data),
        .access_error  (access_error),
        .irq_level     (irq_level),
        .irq           (irq)
    );

    // Registers
    wire         enable;
    wire         steer_hold;
    wire         commit_pending;
    wire [15:0]  occ_delay;
    wire [15:0]  win_len;
    wire [10:0]  seq_n;
    wire [10:0]  seq_root;
    wire [10:0]  seq_phase0;
    wire [10:0]  seq_step0;
    wire [23:0]  seq_scale;
    wire [31:0]  threshold;
    wire [63:0]  beam_enable;
    wire [767:0] codebook;
    wire [383:0] donor_map;

    wire         commit_clear;
    wire [1:0]   overlap_event;
    wire         dropped_re_event;
    wire         timeout_pulse;
    wire         timeout_tag;
    wire         status_open;
    wire         status_scheduled;
    wire         status_tag;
    wire [1:0]   status_set_busy;

    wire         result_pulse;
    wire [2:0]   result_count;
    wire         result_overrun;
    wire         result_timeout;
    wire         result_tag;
    wire [23:0]  result_beam;
    wire [15:0]  result_window;
    wire [127:0] result_energy;
    wire         set_done_pulse;
    wire         set_done_tag;

    wire [LANES-1:0] lane_overrun_pulse;
    wire [LANES-1:0] lane_overrun_tag;
    wire             overrun_pulse;
    wire             overrun_tag;

    register_file #(
        .LANES (LANES)
    ) u_register_file (
        .clk              (clk),
        .rst              (rst),
        .scan_mode        (scan_mode),
        .access           (access),
        .access_write     (access_write),
        .access_word      (access_word),
        .access_wdata     (access_wdata),
        .read_data        (read_data),
        .access_error     (access_error),
        .enable           (enable),
        .steer_hold       (steer_hold),
        .commit_pending   (commit_pending),
        .occ_delay        (occ_delay),
        .win_len          (win_len),
        .seq_n            (seq_n),
        .seq_root         (seq_root),
        .seq_phase0       (seq_phase0),
        .seq_step0        (seq_step0),
        .seq_scale        (seq_scale),
        .threshold        (threshold),
        .beam_enable      (beam_enable),
        .codebook         (codebook),
        .donor_map        (donor_map),
        .commit_clear     (commit_clear),
        .overlap_event    (overlap_event),
        .dropped_re_event (dropped_re_event),
        .overrun_event    (overrun_pulse),
        .timeout_event    (timeout_pulse),
        .status_open      (status_open),
        .status_scheduled (status_scheduled),
        .status_tag       (status_tag),
        .status_set_busy  (status_set_busy),
        .result_pulse     (result_pulse),
        .result_count     (result_count),
        .result_overrun   (result_overrun),
        .result_timeout   (result_timeout),
        .result_tag       (result_tag),
        .result_beam      (result_beam),
        .result_window    (result_window),
        .result_energy    (result_energy),
        .irq_level        (irq_level)
    );

    // Occasion control
    wire       in_accept;
    wire       in_tag;
    wire [3:0] in_window;
    wire       in_first;
    wire       in_flush;
    wire       open_pulse;
    wire       open_tag;
    wire       open_commit;

    control u_control (
        .clk              (clk),
        .rst              (rst),
        .scan_mode        (scan_mode),
        .slot_strobe      (slot_strobe),
        .re_valid         (re_valid),
        .re_last          (re_last),
        .enable           (enable),
        .commit_pending   (commit_pending),
        .occ_delay        (occ_delay),
        .win_len          (win_len),
        .set_done_pulse   (set_done_pulse),
        .set_done_tag     (set_done_tag),
        .in_accept        (in_accept),
        .in_tag           (in_tag),
        .in_window        (in_window),
        .in_first         (in_first),
        .in_flush         (in_flush),
        .open_pulse       (open_pulse),
        .open_tag         (open_tag),
        .open_commit      (open_commit),
        .commit_clear     (commit_clear),
        .timeout_pulse    (timeout_pulse),
        .timeout_tag      (timeout_tag),
        .overlap_event    (overlap_event),
        .dropped_re_event (dropped_re_event),
        .status_open      (status_open),
        .status_scheduled (status_scheduled),
        .status_tag       (status_tag),
        .status_set_busy  (status_set_busy)
    );

    // Derotation and broadcast
    wire [3:0]   bc_step;
    wire         bc_re;
    wire [103:0] bc_data;
    wire         bc_tag;
    wire         bc_load;
    wire         bc_emit;
    wire         bc_emit_tag;
    wire [3:0]   bc_emit_window;
    wire         bc_end;

    derotation #(
        .LANES (LANES)
    ) u_derotation (
        .clk            (clk),
        .rst            (rst),
        .scan_mode      (scan_mode),
        .re_valid       (re_valid),
        .re_sos         (re_sos),
        .re_last        (re_last),
        .re_data        (re_data),
        .in_accept      (in_accept),
        .in_tag         (in_tag),
        .in_window      (in_window),
        .in_first       (in_first),
        .in_flush       (in_flush),
        .open_pulse     (open_pulse),
        .open_tag       (open_tag),
        .open_commit    (open_commit),
        .seq_n          (seq_n),
        .seq_root       (seq_root),
        .seq_phase0     (seq_phase0),
        .seq_step0      (seq_step0),
        .seq_scale      (seq_scale),
        .bc_step        (bc_step),
        .bc_re          (bc_re),
        .bc_data        (bc_data),
        .bc_tag         (bc_tag),
        .bc_load        (bc_load),
        .bc_emit        (bc_emit),
        .bc_emit_tag    (bc_emit_tag),
        .bc_emit_window (bc_emit_window),
        .bc_end         (bc_end)
    );

    // Beam lanes
    wire [STEPS-1:0]    slot_valid [0:LANES-1];
    wire [24*STEPS-1:0] slot_energy [0:LANES-1];
    wire [STEPS-1:0]    slot_ack [0:LANES-1];
    wire [LANES-1:0]    buf_tag;
    wire [4*LANES-1:0]  buf_window;
    wire [LANES-1:0]    buf_first;
    wire [LANES-1:0]    lane_end_pulse;
    wire [LANES-1:0]    lane_end_tag;
    wire [LANES-1:0]    lane_holds_a;
    wire [LANES-1:0]    lane_holds_b;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            beam_lane #(
                .LANES (LANES),
                .LANE  (lane)
            ) u_lane (
                .clk            (clk),
                .rst            (rst),
                .scan_mode      (scan_mode),
                .bc_step        (bc_step),
                .bc_re          (bc_re),
                .bc_data        (bc_data),
                .bc_tag         (bc_tag),
                .bc_load        (bc_load),
                .bc_emit        (bc_emit),
                .bc_emit_tag    (bc_emit_tag),
                .bc_emit_window (bc_emit_window),
                .bc_end         (bc_end),
                .open_pulse     (open_pulse),
                .open_tag       (open_tag),
                .open_commit    (open_commit),
                .codebook       (codebook),
                .beam_enable    (beam_enable),
                .slot_valid     (slot_valid[lane]),
                .slot_energy    (slot_energy[lane]),
                .buf_tag        (buf_tag[lane]),
                .buf_window     (buf_window[4*lane+3:4*lane]),
                .buf_first      (buf_first[lane]),
                .slot_ack       (slot_ack[lane]),
                .overrun_pulse  (lane_overrun_pulse[lane]),
                .overrun_tag    (lane_overrun_tag[lane]),
                .end_pulse      (lane_end_pulse[lane]),
                .end_tag        (lane_end_tag[lane])
            );

            // Flag the set that this lane's buffer still holds
            assign lane_holds_a[lane] = (slot_valid[lane] != {STEPS{1'b0}}) & ~buf_tag[lane];
            assign lane_holds_b[lane] = (slot_valid[lane] != {STEPS{1'b0}}) & buf_tag[lane];
        end
    endgenerate

    // Pass one overrun report for each dropped block
    // Each lane decides at its own first enabled step, so the lanes of one block can report in
    // different cycles of its emission frame. A lane reports step 0 ten cycles after the broadcast
    // step 0, so a new frame of reports starts at broadcast step 10 modulo S.
    localparam [3:0] REPORT_START_STEP = 10 % STEPS;

    wire any_overrun = lane_overrun_pulse != {LANES{1'b0}};
    wire report_frame_start = (bc_step == REPORT_START_STEP);
    reg  overrun_reported;

    always @(posedge clk) begin
        if (rst) begin
            overrun_reported <= 1'b0;
        end else begin
            overrun_reported <= (overrun_reported & ~report_frame_start) | any_overrun;
        end
    end

    // Lanes run in lockstep, so any lane's overrun carries the tag of all
    assign overrun_pulse = any_overrun & ~(overrun_reported & ~report_frame_start);
    assign overrun_tag = (lane_overrun_pulse & lane_overrun_tag) != {LANES{1'b0}};

    // Accumulator banks
    wire [16*4-1:0]     cand_valid;
    wire [16*4*24-1:0]  cand_energy;
    wire [16*4*4-1:0]   cand_window;
    wire [16*4-1:0]     cand_tag;
    wire [16*4-1:0]     cand_first;
    wire [16*4-1:0]     cand_ack;
    wire [4*256-1:0]    list_energy;
    wire [4*48-1:0]     list_beam;
    wire [4*32-1:0]     list_window;
    wire [4*8-1:0]      list_valid;
    wire [4*2-1:0]      bank_busy;
    wire                oldest_tag;

    // Take beam b from lane b mod LANES, slot b / LANES
    genvar beam;
    generate
        for (beam = 0; beam < 64; beam = beam + 1) begin : g_candidate
            assign cand_valid[beam] = slot_valid[beam % LANES][beam / LANES];
            assign cand_energy[24*beam+23:24*beam] = slot_energy[beam % LANES][24*(beam / LANES)+23:24*(beam / LANES)];
            assign cand_window[4*beam+3:4*beam] = buf_window[4*(beam % LANES)+3:4*(beam % LANES)];
            assign cand_tag[beam] = buf_tag[beam % LANES];
            assign cand_first[beam] = buf_first[beam % LANES];
        end
    endgenerate

    // Return each bank's acknowledge to its slot
    genvar slot;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_ack_lane
            for (slot = 0; slot < STEPS; slot = slot + 1) begin : g_ack_slot
                if (slot * LANES + lane < 64) begin : g_beam
                    assign slot_ack[lane][slot] = cand_ack[slot * LANES + lane];
                end else begin : g_none
                    assign slot_ack[lane][slot] = 1'b0;
                end
            end
        end
    endgenerate

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [15:0]      bank_valid;
            wire [16*24-1:0] bank_energy;
            wire [16*4-1:0]  bank_window;
            wire [15:0]      bank_tag;
            wire [15:0]      bank_first;
            wire [15:0]      bank_ack;

            // Candidate i of bank j is beam 4i+j
            genvar index;
            for (index = 0; index < 16; index = index + 1) begin : g_index
                assign bank_valid[index] = cand_valid[4*index+bank];
                assign bank_energy[24*index+23:24*index] = cand_energy[24*(4*index+bank)+23:24*(4*index+bank)];
                assign bank_window[4*index+3:4*index] = cand_window[4*(4*index+bank)+3:4*(4*index+bank)];
                assign bank_tag[index] = cand_tag[4*index+bank];
                assign bank_first[index] = cand_first[4*index+bank];
                assign cand_ack[4*index+bank] = bank_ack[index];
            end

            accumulator_bank #(
                .BANK (bank)
            ) u_bank (
                .clk            (clk),
                .rst            (rst),
                .scan_mode      (scan_mode),
                .cand_valid     (bank_valid),
                .cand_energy    (bank_energy),
                .cand_window    (bank_window),
                .cand_tag       (bank_tag),
                .cand_first     (bank_first),
                .oldest_tag     (oldest_tag),
                .cand_ack       (bank_ack),
                .list_clear     (open_pulse),
                .list_clear_tag (open_tag),
                .list_energy    (list_energy[256*bank+255:256*bank]),
                .list_beam      (list_beam[48*bank+47:48*bank]),
                .list_window    (list_window[32*bank+31:32*bank]),
                .list_valid     (list_valid[8*bank+7:8*bank]),
                .busy           (bank_busy[2*bank+1:2*bank])
            );
        end
    endgenerate

    // Selector and steering
    selector u_selector (
        .clk               (clk),
        .rst               (rst),
        .scan_mode         (scan_mode),
        .list_energy       (list_energy),
        .list_beam         (list_beam),
        .list_window       (list_window),
        .list_valid        (list_valid),
        .bank_busy         (bank_busy),
        .buffer_holds      ({lane_holds_b != {LANES{1'b0}}, lane_holds_a != {LANES{1'b0}}}),
        .end_pulse         (lane_end_pulse[0]),
        .end_tag           (lane_end_tag[0]),
        .overrun_pulse     (overrun_pulse),
        .overrun_tag       (overrun_tag),
        .timeout_pulse     (timeout_pulse),
        .timeout_tag       (timeout_tag),
        .open_pulse        (open_pulse),
        .open_tag          (open_tag),
        .open_commit       (open_commit),
        .threshold         (threshold),
        .donor_map         (donor_map),
        .steer_hold        (steer_hold),
        .result_pulse      (result_pulse),
        .result_count      (result_count),
        .result_overrun    (result_overrun),
        .result_timeout    (result_timeout),
        .result_tag        (result_tag),
        .result_beam       (result_beam),
        .result_window     (result_window),
        .result_energy     (result_energy),
        .steer_valid       (steer_valid),
        .steer_access_beam (steer_access_beam),
        .steer_donor_beam  (steer_donor_beam),
        .steer_window      (steer_window),
        .set_done_pulse    (set_done_pulse),
        .set_done_tag      (set_done_tag),
        .oldest_tag        (oldest_tag)
    );

    // Lanes close blocks in lockstep, so lane 0 speaks for all
    lanes_agree: assert property (@(posedge clk) disable iff (rst) (lane_end_pulse == {LANES{lane_end_pulse[0]}}) && ((lane_end_pulse & lane_end_tag) == {LANES{lane_end_pulse[0] & lane_end_tag[0]}}));

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule
