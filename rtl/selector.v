// Result selector

module selector (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_mode,
    input  wire [4*2*4*32-1:0] list_energy,
    input  wire [4*2*4*6-1:0] list_beam,
    input  wire [4*2*4*4-1:0] list_window,
    input  wire [4*2*4-1:0]   list_valid,
    input  wire [4*2-1:0]     bank_busy,
    input  wire [1:0]         buffer_holds,
    input  wire               end_pulse,
    input  wire               end_tag,
    input  wire               overrun_pulse,
    input  wire               overrun_tag,
    input  wire               timeout_pulse,
    input  wire               timeout_tag,
    input  wire               open_pulse,
    input  wire               open_tag,
    input  wire               open_commit,
    input  wire [31:0]        threshold,
    input  wire [64*6-1:0]    donor_map,
    input  wire               steer_hold,
    output reg                result_pulse,
    output reg  [2:0]         result_count,
    output reg                result_overrun,
    output reg                result_timeout,
    output reg                result_tag,
    output reg  [4*6-1:0]     result_beam,
    output reg  [4*4-1:0]     result_window,
    output reg  [4*32-1:0]    result_energy,
    output reg                steer_valid,
    output reg  [5:0]         steer_access_beam,
    output reg  [5:0]         steer_donor_beam,
    output reg  [3:0]         steer_window,
    output wire               set_done_pulse,
    output wire               set_done_tag,
    output wire               oldest_tag
);

    genvar t;

    // Entry a comes before entry b
    function automatic precedes;
        input [31:0] a_energy;
        input [9:0]  a_place;
        input [31:0] b_energy;
        input [9:0]  b_place;
        begin
            precedes = (a_energy > b_energy) | ((a_energy == b_energy) & (a_place < b_place));
        end
    endfunction

    // Settings copies
    wire [1:0]   copy_load;
    wire [1:0]   copy_clk;
    reg [31:0]   threshold_copy0;
    reg [31:0]   threshold_copy1;
    reg [383:0]  donor_copy0;
    reg [383:0]  donor_copy1;

    assign copy_load[0] = open_pulse & ~open_tag;
    assign copy_load[1] = open_pulse & open_tag;

    clock_gate u_copy0_gate (
        .clk       (clk),
        .enable    (copy_load[0] | rst),
        .scan_mode (scan_mode),
        .gated_clk (copy_clk[0])
    );

    clock_gate u_copy1_gate (
        .clk       (clk),
        .enable    (copy_load[1] | rst),
        .scan_mode (scan_mode),
        .gated_clk (copy_clk[1])
    );

    // Load copy 0 from staging or copy 1
    always @(posedge copy_clk[0]) begin
        if (rst) begin
            threshold_copy0 <= 32'd0;
            donor_copy0 <= 384'd0;
        end else if (open_commit) begin
            threshold_copy0 <= threshold;
            donor_copy0 <= donor_map;
        end else begin
            threshold_copy0 <= threshold_copy1;
            donor_copy0 <= donor_copy1;
        end
    end

    // Load copy 1 from staging or copy 0
    always @(posedge copy_clk[1]) begin
        if (rst) begin
            threshold_copy1 <= 32'd0;
            donor_copy1 <= 384'd0;
        end else if (open_commit) begin
            threshold_copy1 <= threshold;
            donor_copy1 <= donor_map;
        end else begin
            threshold_copy1 <= threshold_copy0;
            donor_copy1 <= donor_copy0;
        end
    end

    // Occasion flags per set
    reg [1:0] ended;
    reg [1:0] overrun_flag;
    reg [1:0] timeout_flag;
    reg       expected_tag;
    reg       merge_active;
    reg       merge_tag;
    reg [3:0] merge_count;
    wire [1:0] clear_set;
    wire [1:0] bank_idle;

    assign clear_set[0] = open_pulse & ~open_tag;
    assign clear_set[1] = open_pulse & open_tag;
    assign bank_idle[0] = ~|{bank_busy[6], bank_busy[4], bank_busy[2], bank_busy[0]};
    assign bank_idle[1] = ~|{bank_busy[7], bank_busy[5], bank_busy[3], bank_busy[1]};

    // Results go out in occasion order, and tags alternate from 0
    assign oldest_tag = expected_tag;

    wire start = ~merge_active & ended[expected_tag] & ~buffer_holds[expected_tag] & bank_idle[expected_tag];

    generate
        for (t = 0; t < 2; t = t + 1) begin : flags
            always @(posedge clk) begin
                if (rst) begin
                    ended[t] <= 1'b0;
                    overrun_flag[t] <= 1'b0;
                    timeout_flag[t] <= 1'b0;
                end else begin
                    if (clear_set[t] | (start & (expected_tag == t))) begin
                        ended[t] <= 1'b0;
                    end else if (end_pulse & (end_tag == t)) begin
                        ended[t] <= 1'b1;
                    end
                    if (clear_set[t]) begin
                        overrun_flag[t] <= 1'b0;
                    end else if (overrun_pulse & (overrun_tag == t)) begin
                        overrun_flag[t] <= 1'b1;
                    end
                    if (clear_set[t]) begin
                        timeout_flag[t] <= 1'b0;
                    end else if (timeout_pulse & (timeout_tag == t)) begin
                        timeout_flag[t] <= 1'b1;
                    end
                end
            end
        end
    endgenerate

    // Merge sequence
    // The count and the candidate stage share one gate, which opens at a start and stays open until
    // the last candidate has left.
    wire merge_clk;
    reg  candidate_valid;
    reg  candidate_last;

    clock_gate u_merge_gate (
        .clk       (clk),
        .enable    (start | merge_active | candidate_valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (merge_clk)
    );

    always @(posedge merge_clk) begin
        if (rst) begin
            expected_tag <= 1'b0;
            merge_active <= 1'b0;
            merge_tag <= 1'b0;
            merge_count <= 4'd0;
            candidate_valid <= 1'b0;
            candidate_last <= 1'b0;
        end else begin
            if (start) begin
                expected_tag <= ~expected_tag;
                merge_active <= 1'b1;
                merge_tag <= expected_tag;
                merge_count <= 4'd0;
            end else if (merge_active) begin
                merge_active <= (merge_count != 4'd15);
                merge_count <= merge_count + 4'd1;
            end
            candidate_valid <= merge_active;
            candidate_last <= merge_active & (merge_count == 4'd15);
        end
    end

    // Pick list entry
    // Count bits 3:2 give the bank and bits 1:0 the entry of the merged set.
    wire [4:0]  pick_index = {merge_count[3:2], merge_tag, merge_count[1:0]};
    wire [31:0] merge_threshold = merge_tag ? threshold_copy1 : threshold_copy0;
    reg [31:0]  pick_energy;
    reg [5:0]   pick_beam;
    reg [3:0]   pick_window;
    reg         pick_valid;

    always @(*) begin : pick_mux
        integer i;

        pick_energy = 32'd0;
        pick_beam = 6'd0;
        pick_window = 4'd0;
        pick_valid = 1'b0;
        for (i = 0; i < 32; i = i + 1) begin
            pick_energy = pick_energy | ({32{pick_index == i[4:0]}} & list_energy[32*i +: 32]);
            pick_beam = pick_beam | ({6{pick_index == i[4:0]}} & list_beam[6*i +: 6]);
            pick_window = pick_window | ({4{pick_index == i[4:0]}} & list_window[4*i +: 4]);
            pick_valid = pick_valid | ((pick_index == i[4:0]) & list_valid[i]);
        end
    end

    // Candidate and top four
    reg [31:0]  candidate_energy;
    reg [9:0]   candidate_place;
    reg         candidate_keep;
    reg [127:0] top_energies;
    reg [39:0]  top_places;
    reg [3:0]   top_valid;
    reg [127:0] next_energies;
    reg [39:0]  next_places;
    reg [3:0]   next_valid;
    reg         ahead;
    reg         ahead_above;
    reg [31:0]  energy_above;
    reg [9:0]   place_above;
    reg         valid_above;

    // Keep only energies strictly above the threshold
    always @(posedge merge_clk) begin
        candidate_energy <= pick_energy;
        candidate_place <= {pick_beam, pick_window};
        candidate_keep <= pick_valid & (pick_energy > merge_threshold);
    end

    // Insert the candidate into the top four
    wire insert = candidate_valid & candidate_keep;

    always @(*) begin : insert_sort
        integer i;

        ahead_above = 1'b1;
        energy_above = 32'd0;
        place_above = 10'd0;
        valid_above = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            ahead = ~insert | (top_valid[i] & precedes(top_energies[32*i +: 32], top_places[10*i +: 10], candidate_energy, candidate_place));
            if (ahead) begin
                next_energies[32*i +: 32] = top_energies[32*i +: 32];
                next_places[10*i +: 10] = top_places[10*i +: 10];
                next_valid[i] = top_valid[i];
            end else if (ahead_above) begin
                next_energies[32*i +: 32] = candidate_energy;
                next_places[10*i +: 10] = candidate_place;
                next_valid[i] = 1'b1;
            end else begin
                next_energies[32*i +: 32] = energy_above;
                next_places[10*i +: 10] = place_above;
                next_valid[i] = valid_above;
            end
            ahead_above = ahead;
            energy_above = top_energies[32*i +: 32];
            place_above = top_places[10*i +: 10];
            valid_above = top_valid[i];
        end
    end

    always @(posedge merge_clk) begin
        top_energies <= next_energies;
        top_places <= next_places;
    end

    always @(posedge merge_clk) begin
        if (rst | start) begin
            top_valid <= 4'd0;
        end else begin
            top_valid <= next_valid;
        end
    end

    // Result registers
    wire       result_clk;
    wire [2:0] final_count = {1'b0, next_valid[0]} + {1'b0, next_valid[1]} + {1'b0, next_valid[2]} + {2'b0, next_valid[3]};

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (candidate_last | rst),
        .scan_mode (scan_mode),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin : result_load
        integer i;

        if (rst) begin
            result_count <= 3'd0;
            result_overrun <= 1'b0;
            result_timeout <= 1'b0;
            result_tag <= 1'b0;
            result_beam <= 24'd0;
            result_window <= 16'd0;
            result_energy <= 128'd0;
        end else begin
            result_count <= final_count;
            result_overrun <= overrun_flag[merge_tag];
            result_timeout <= timeout_flag[merge_tag];
            result_tag <= merge_tag;
            for (i = 0; i < 4; i = i + 1) begin
                result_beam[6*i +: 6] <= next_valid[i] ? next_places[10*i+4 +: 6] : 6'd0;
                result_window[4*i +: 4] <= next_valid[i] ? next_places[10*i +: 4] : 4'd0;
                result_energy[32*i +: 32] <= next_valid[i] ? next_energies[32*i +: 32] : 32'd0;
            end
        end
    end

    // Result and steering pulses
    wire steer_load = result_pulse & (result_count != 3'd0) & ~steer_hold;

    always @(posedge clk) begin
        if (rst) begin
            result_pulse <= 1'b0;
            steer_valid <= 1'b0;
        end else begin
            result_pulse <= candidate_last;
            steer_valid <= steer_load;
        end
    end

    assign set_done_pulse = result_pulse;
    assign set_done_tag = result_tag;

    // Steering registers
    wire         steer_clk;
    wire [383:0] steer_donors = result_tag ? donor_copy1 : donor_copy0;
    reg  [5:0]   donor;

    clock_gate u_steer_gate (
        .clk       (clk),
        .enable    (steer_load | rst),
        .scan_mode (scan_mode),
        .gated_clk (steer_clk)
    );

    always @(*) begin : donor_mux
        integer i;

        donor = 6'd0;
        for (i = 0; i < 64; i = i + 1) begin
            donor = donor | ({6{result_beam[5:0] == i[5:0]}} & steer_donors[6*i +: 6]);
        end
    end

    always @(posedge steer_clk) begin
        if (rst) begin
            steer_access_beam <= 6'd0;
            steer_donor_beam <= 6'd0;
            steer_window <= 4'd0;
        end else begin
            steer_access_beam <= result_beam[5:0];
            steer_donor_beam <= donor;
            steer_window <= result_window[3:0];
        end
    end

endmodule
