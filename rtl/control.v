// Occasion and window control

module control (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_mode,
    input  wire        slot_strobe,
    input  wire        re_valid,
    input  wire        re_last,
    input  wire        enable,
    input  wire        commit_pending,
    input  wire [15:0] occ_delay,
    input  wire [15:0] win_len,
    input  wire        set_done_pulse,
    input  wire        set_done_tag,
    output wire        in_accept,
    output wire        in_tag,
    output wire [3:0]  in_window,
    output wire        in_first,
    output wire        in_flush,
    output wire        open_pulse,
    output wire        open_tag,
    output wire        open_commit,
    output wire        commit_clear,
    output wire        timeout_pulse,
    output wire        timeout_tag,
    output wire [1:0]  overlap_event,
    output wire        dropped_re_event,
    output wire        status_open,
    output wire        status_scheduled,
    output wire        status_tag,
    output wire [1:0]  status_set_busy
);

    wire delay_clk;
    wire window_clk;
    wire force_clk;

    reg        scheduled;
    reg        commit_take;
    reg [15:0] delay_count;
    reg        delay_done;
    reg        occasion_open;
    reg        opened_before;
    reg        last_tag;
    reg        awaiting_first;
    reg [3:0]  window_index;
    reg [15:0] window_left;
    reg [15:0] occ_delay_force;
    reg [15:0] win_len_force;
    reg [1:0]  set_busy;
    reg        flush_late;
    reg        flush_late_tag;

    reg        accept_q;
    reg        tag_q;
    reg [3:0]  window_q;
    reg        first_q;
    reg        flush_q;
    reg        timeout_q;
    reg        timeout_tag_q;
    reg [1:0]  overlap_q;
    reg        dropped_q;

    wire        strobe_take;
    wire        strobe_refuse;
    wire [15:0] chosen_delay;
    wire        open_due;
    wire        new_tag;
    wire        new_set_busy;
    wire        open_refuse;
    wire        open_now;
    wire        live;
    wire [15:0] new_win_len;
    wire [15:0] new_window_left;
    wire [15:0] force_window_left;
    wire        current_tag;
    wire [3:0]  current_index;
    wire [15:0] current_left;
    wire        window_ends;
    wire        accept;
    wire        close_last;
    wire        timeout;
    wire        close;

    // Take or refuse the strobe
    assign strobe_take = slot_strobe & enable & ~scheduled;
    assign strobe_refuse = slot_strobe & enable & scheduled;
    assign chosen_delay = commit_pending ? occ_delay : occ_delay_force;

    // Decide the open at the end of the delay
    assign open_due = scheduled & delay_done;
    assign new_tag = opened_before & ~last_tag;
    assign new_set_busy = new_tag ? set_busy[1] : set_busy[0];
    assign open_refuse = open_due & (occasion_open | new_set_busy);
    assign open_now = open_due & ~occasion_open & ~new_set_busy;
    assign live = occasion_open | open_now;

    // A window length of zero counts as one
    assign new_win_len = commit_take ? win_len : win_len_force;
    assign new_window_left = (new_win_len == 16'd0) ? 16'd0 : new_win_len - 16'd1;
    assign force_window_left = (win_len_force == 16'd0) ? 16'd0 : win_len_force - 16'd1;

    // Position of the sampled edge in its occasion
    assign current_tag = open_now ? new_tag : last_tag;
    assign current_index = open_now ? 4'd0 : window_index;
    assign current_left = open_now ? new_window_left : window_left;
    assign window_ends = (current_left == 16'd0);

    // Accept, close and time out
    assign accept = re_valid & live;
    assign close_last = accept & re_last;
    assign timeout = live & window_ends & (current_index == 4'd15) & ~close_last;
    assign close = close_last | timeout;

    // Count the open delay
    clock_gate u_delay_gate (
        .clk       (clk),
        .enable    (strobe_take | scheduled | rst),
        .scan_mode (scan_mode),
        .gated_clk (delay_clk)
    );

    always @(posedge delay_clk) begin
        if (rst) begin
            delay_count <= 16'd0;
            delay_done <= 1'b0;
            commit_take <= 1'b0;
        end else if (strobe_take) begin
            delay_count <= chosen_delay;
            delay_done <= (chosen_delay == 16'd0);
            commit_take <= commit_pending;
        end else if (!delay_done) begin
            delay_count <= delay_count - 16'd1;
            delay_done <= (delay_count == 16'd1);
        end
    end

    // Count windows while an occasion is open
    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (live | rst),
        .scan_mode (scan_mode),
        .gated_clk (window_clk)
    );

    always @(posedge window_clk) begin
        if (rst) begin
            window_index <= 4'd0;
            window_left <= 16'd0;
        end else if (window_ends) begin
            window_index <= current_index + 4'd1;
            window_left <= open_now ? new_window_left : force_window_left;
        end else begin
            window_index <= current_index;
            window_left <= current_left - 16'd1;
        end
    end

    // Take the staged delay and window length at a committed open
    clock_gate u_force_gate (
        .clk       (clk),
        .enable    ((open_now & commit_take) | rst),
        .scan_mode (scan_mode),
        .gated_clk (force_clk)
    );

    always @(posedge force_clk) begin
        if (rst) begin
            occ_delay_force <= 16'd0;
            win_len_force <= 16'd0;
        end else begin
            occ_delay_force <= occ_delay;
            win_len_force <= win_len;
        end
    end

    // Occasion state
    always @(posedge clk) begin
        if (rst) begin
            scheduled <= 1'b0;
            occasion_open <= 1'b0;
            opened_before <= 1'b0;
            last_tag <= 1'b0;
            awaiting_first <= 1'b0;
            set_busy <= 2'b00;
            flush_late <= 1'b0;
            flush_late_tag <= 1'b0;
        end else begin
            scheduled <= strobe_take | (scheduled & ~open_due);
            occasion_open <= live & ~close;
            opened_before <= opened_before | open_now;
            last_tag <= current_tag;
            awaiting_first <= live & ~close & ~accept & (open_now | awaiting_first);
            set_busy[0] <= (open_now & ~new_tag) | (set_busy[0] & ~(set_done_pulse & ~set_done_tag));
            set_busy[1] <= (open_now & new_tag) | (set_busy[1] & ~(set_done_pulse & set_done_tag));

            // A flush token never travels beside an RE, so one due at an edge that takes an RE waits a cycle
            flush_late <= timeout & accept;
            flush_late_tag <= current_tag;
        end
    end

    // Register the stamp and the events
    always @(posedge clk) begin
        if (rst) begin
            accept_q <= 1'b0;
            tag_q <= 1'b0;
            window_q <= 4'd0;
            first_q <= 1'b0;
            flush_q <= 1'b0;
            timeout_q <= 1'b0;
            timeout_tag_q <= 1'b0;
            overlap_q <= 2'd0;
            dropped_q <= 1'b0;
        end else begin
            accept_q <= accept;
            tag_q <= flush_late ? flush_late_tag : current_tag;
            window_q <= current_index;
            first_q <= accept & (open_now | awaiting_first);
            flush_q <= (timeout & ~accept) | flush_late;
            timeout_q <= timeout;
            timeout_tag_q <= current_tag;
            overlap_q <= {1'b0, strobe_refuse} + {1'b0, open_refuse};
            dropped_q <= re_valid & ~live;
        end
    end

    // A late flush meets an RE only when REs come closer than a frame
    flush_alone: assert property (@(posedge clk) disable iff (rst) !(accept_q && flush_q));

    assign in_accept = accept_q;
    assign in_tag = tag_q;
    assign in_window = window_q;
    assign in_first = first_q;
    assign in_flush = flush_q;
    assign open_pulse = open_now;
    assign open_tag = new_tag;
    assign open_commit = commit_take;
    assign commit_clear = open_now & commit_take;
    assign timeout_pulse = timeout_q;
    assign timeout_tag = timeout_tag_q;
    assign overlap_event = overlap_q;
    assign dropped_re_event = dropped_q;
    assign status_open = occasion_open;
    assign status_scheduled = scheduled;
    assign status_tag = last_tag;
    assign status_set_busy = set_busy;

endmodule
