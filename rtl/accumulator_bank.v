// Accumulator bank

module accumulator_bank #(
    parameter BANK = 0
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_mode,
    input  wire [15:0]        cand_valid,
    input  wire [16*24-1:0]   cand_energy,
    input  wire [16*4-1:0]    cand_window,
    input  wire [15:0]        cand_tag,
    input  wire [15:0]        cand_first,
    input  wire               oldest_tag,
    output wire [15:0]        cand_ack,
    input  wire               list_clear,
    input  wire               list_clear_tag,
    output wire [2*4*32-1:0]  list_energy,
    output wire [2*4*6-1:0]   list_beam,
    output wire [2*4*4-1:0]   list_window,
    output wire [2*4-1:0]     list_valid,
    output wire [1:0]         busy
);

    localparam [1:0] BANK_INDEX = BANK;

    genvar t;
    genvar k;

    // Carries of a 24-bit sum, into each bit and out of the top
    // The carries are formed by a parallel prefix, so that the SRAM output passes five levels of
    // logic rather than a ripple chain.
    function automatic [24:0] prefix_carries;
        input [23:0] a;
        input [23:0] b;
        reg [23:0] generated;
        reg [23:0] propagated;
        integer span;
        integer i;
        begin
            generated = a & b;
            propagated = a | b;
            for (span = 1; span < 24; span = span * 2) begin
                for (i = 23; i >= span; i = i - 1) begin
                    generated[i] = generated[i] | (propagated[i] & generated[i-span]);
                    propagated[i] = propagated[i] & propagated[i-span];
                end
            end
            prefix_carries = {generated, 1'b0};
        end
    endfunction

    // Pick the lowest valid candidate of the oldest occasion
    // A newer occasion's energies would otherwise hold back the older one's results, because the
    // selector merges occasions in order.
    reg         request_valid;
    wire [15:0] oldest = cand_valid & ~(cand_tag ^ {16{oldest_tag}});
    wire [15:0] eligible = (oldest != 16'd0) ? oldest : cand_valid;
    wire [15:0] lowest;
    wire        take = ~request_valid & |cand_valid;
    reg [23:0]  take_energy;
    reg [3:0]   take_window;
    reg [3:0]   take_index;
    reg         take_tag;
    reg         take_first;

    generate
        for (k = 0; k < 16; k = k + 1) begin : priority_mask
            if (k == 0) begin : head
                assign lowest[k] = eligible[k];
            end else begin : rest
                assign lowest[k] = eligible[k] & ~|eligible[k-1:0];
            end
        end
    endgenerate

    assign cand_ack = {16{~request_valid}} & lowest;

    always @(*) begin : take_mux
        integer i;

        take_energy = 24'd0;
        take_window = 4'd0;
        take_index = 4'd0;
        take_tag = 1'b0;
        take_first = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            take_energy = take_energy | ({24{lowest[i]}} & cand_energy[24*i +: 24]);
            take_window = take_window | ({4{lowest[i]}} & cand_window[4*i +: 4]);
            take_index = take_index | ({4{lowest[i]}} & i[3:0]);
            take_tag = take_tag | (lowest[i] & cand_tag[i]);
            take_first = take_first | (lowest[i] & cand_first[i]);
        end
    end

    // Engine stage flags
    // The write decision and the insert tag below share their gate.
    wire engine_clk;
    reg  write_valid;
    reg  stored_valid;
    reg  update_valid;
    reg  insert_valid;

    clock_gate u_engine_gate (
        .clk       (clk),
        .enable    (take | request_valid | write_valid | stored_valid | update_valid | insert_valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (engine_clk)
    );

    always @(posedge engine_clk) begin
        if (rst) begin
            request_valid <= 1'b0;
            write_valid <= 1'b0;
            stored_valid <= 1'b0;
            update_valid <= 1'b0;
            insert_valid <= 1'b0;
        end else begin
            request_valid <= take;
            write_valid <= request_valid;
            stored_valid <= write_valid;
            update_valid <= stored_valid;
            insert_valid <= update_valid;
        end
    end

    // Request stage
    wire        request_clk;
    reg [7:0]   request_address;
    reg         request_tag;
    reg         request_first;

    clock_gate u_request_gate (
        .clk       (clk),
        .enable    (take | rst),
        .scan_mode (scan_mode),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        request_address <= {take_window, take_index};
        request_tag <= take_tag;
        request_first <= take_first;
    end

    // Write stage
    wire        write_clk;
    reg [7:0]   write_address;
    reg         write_tag;

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (request_valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        write_address <= request_address;
        write_tag <= request_tag;
    end

    // SRAM requests
    // Reads go out in the cycle after a take and writes in the cycle after
    // that, and takes are two cycles apart, so a read never meets a write.
    wire        read_request = request_valid & ~request_first;
    wire [1:0]  request_here;
    wire [1:0]  sram_enable;
    wire [1:0]  sram_write;
    wire [7:0]  sram_address = write_valid ? write_address : request_address;
    wire [63:0] read_data;
    wire [63:0] write_value;
    wire [63:0] stored_value;
    reg  [1:0]  write_add;
    reg  [1:0]  write_pass;

    assign request_here[0] = request_valid & ~request_tag;
    assign request_here[1] = request_valid & request_tag;

    // Decide each set's write a cycle ahead
    always @(posedge engine_clk) begin
        if (rst) begin
            write_add <= 2'b00;
            write_pass <= 2'b00;
        end else begin
            write_add <= request_here & {2{~request_first}};
            write_pass <= request_here & {2{request_first}};
        end
    end

    assign sram_write = write_add | write_pass;
    assign sram_enable = (request_here & {2{~request_first}}) | sram_write;

    // Add with saturation beside each SRAM
    // Each set takes its own copy of the energy at the take and adds it to its own read data, so
    // no set mux stands between an SRAM's output and its input. The copy of the other set stays
    // still, and so do its adder and pins.
    generate
        for (t = 0; t < 2; t = t + 1) begin : side
            wire        operand_clk;
            reg [23:0]  operand;
            wire [31:0] read_word = read_data[32*t +: 32];
            wire [24:0] carries;
            wire [23:0] low_sum;
            wire        top_full;
            wire [7:0]  top_next;
            wire        saturate;
            wire [31:0] saturated;

            clock_gate u_operand_gate (
                .clk       (clk),
                .enable    ((take & (take_tag == t)) | rst),
                .scan_mode (scan_mode),
                .gated_clk (operand_clk)
            );

            always @(posedge operand_clk) begin
                operand <= take_energy;
            end

            // Add the energy to the low three bytes
            assign carries = prefix_carries(read_word[23:0], operand);
            assign low_sum = read_word[23:0] ^ operand ^ carries[23:0];

            // Carry into the top byte and saturate
            // The top byte and its successor are ready before the carry, which only selects.
            assign top_full = &read_word[31:24];
            assign top_next = top_full ? 8'hFF : read_word[31:24] + 8'd1;
            assign saturate = carries[24] & top_full;
            assign saturated = {carries[24] ? top_next : read_word[31:24], low_sum | {24{saturate}}};
            assign write_value[32*t +: 32] = write_pass[t] ? {8'd0, operand} : saturated;
        end
    endgenerate

    sram_256x32 u_set_a (
        .clk             (clk),
        .scan_mode       (scan_mode),
        .enable          (sram_enable[0]),
        .write           (sram_write[0]),
        .address         (sram_address),
        .write_data      (write_value[31:0]),
        .read_data       (read_data[31:0]),
        .last_write_data (stored_value[31:0])
    );

    sram_256x32 u_set_b (
        .clk             (clk),
        .scan_mode       (scan_mode),
        .enable          (sram_enable[1]),
        .write           (sram_write[1]),
        .address         (sram_address),
        .write_data      (write_value[63:32]),
        .read_data       (read_data[63:32]),
        .last_write_data (stored_value[63:32])
    );

    // List update stage
    // The written word is taken from the SRAM wrapper's hold register one cycle after the write, so
    // the wire from the SRAM to the list has a cycle of its own. The write registers still hold the
    // address and tag then, because the next take reaches them at the end of that cycle at the earliest.
    wire        update_clk;
    reg [7:0]   update_place;
    reg         update_tag;

    clock_gate u_update_gate (
        .clk       (clk),
        .enable    (stored_valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (update_clk)
    );

    // Store the index above the window to sort by beam, then window
    always @(posedge update_clk) begin
        update_place <= {write_address[3:0], write_address[7:4]};
        update_tag <= write_tag;
    end

    // Insert stage
    // The list compares in the update stage and inserts in this one. The update registers load at
    // most every second cycle, so they still hold the pair while it is inserted, and the next
    // compare sees the list that this stage leaves.
    reg insert_tag;

    always @(posedge engine_clk) begin
        if (update_valid) begin
            insert_tag <= update_tag;
        end
    end

    assign busy[0] = (request_valid & ~request_tag) | ((write_valid | stored_valid) & ~write_tag)
                   | (update_valid & ~update_tag) | (insert_valid & ~insert_tag);
    assign busy[1] = (request_valid & request_tag) | ((write_valid | stored_valid) & write_tag)
                   | (update_valid & update_tag) | (insert_valid & insert_tag);

    // Sorted list of four per set
    // A written value never falls, so an entry that moves can only move up,
    // and a pair that is not in the list enters only above the fourth entry.
    generate
        for (t = 0; t < 2; t = t + 1) begin : set
            wire         list_clk;
            wire         compare_clk;
            wire         energy_clk;
            wire         update_here = update_valid & (update_tag == t);
            wire         insert_here = insert_valid & (insert_tag == t);
            wire         clear_here = list_clear & (list_clear_tag == t);
            reg [31:0]   update_energy;
            reg [127:0]  energies;
            reg [31:0]   places;
            reg [3:0]    valid;
            reg [3:0]    upper_greater;
            reg [3:0]    upper_equal;
            reg [3:0]    lower_greater;
            reg [3:0]    match;
            reg [3:0]    upper_greater_compared;
            reg [3:0]    upper_equal_compared;
            reg [3:0]    lower_greater_compared;
            reg [3:0]    match_compared;
            wire [3:0]   ahead;
            reg [127:0]  next_energies;
            reg [31:0]   next_places;
            reg [3:0]    next_valid;
            reg          ahead_above;
            reg          hit_above;
            reg [31:0]   energy_above;
            reg [7:0]    place_above;
            reg          valid_above;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (insert_here | clear_here | rst),
                .scan_mode (scan_mode),
                .gated_clk (list_clk)
            );

            clock_gate u_compare_gate (
                .clk       (clk),
                .enable    (update_here | rst),
                .scan_mode (scan_mode),
                .gated_clk (compare_clk)
            );

            clock_gate u_energy_gate (
                .clk       (clk),
                .enable    ((stored_valid & (write_tag == t)) | rst),
                .scan_mode (scan_mode),
                .gated_clk (energy_clk)
            );

            // Take the value written to this set
            always @(posedge energy_clk) begin
                update_energy <= stored_value[32*t +: 32];
            end

            // Compare the new value with every entry in two halves
            // An entry comes first on a higher energy, then on a lower place, so each half compares
            // the energy followed by the inverted place. The insert stage joins the halves.
            always @(*) begin : compare
                integer j;

                for (j = 0; j < 4; j = j + 1) begin
                    upper_greater[j] = valid[j] & (energies[32*j+12 +: 20] > update_energy[31:12]);
                    upper_equal[j] = valid[j] & (energies[32*j+12 +: 20] == update_energy[31:12]);
                    lower_greater[j] = {energies[32*j +: 12], ~places[8*j +: 8]} > {update_energy[11:0], ~update_place};
                    match[j] = valid[j] & (places[8*j +: 8] == update_place);
                end
            end

            always @(posedge compare_clk) begin
                upper_greater_compared <= upper_greater;
                upper_equal_compared <= upper_equal;
                lower_greater_compared <= lower_greater;
                match_compared <= match;
            end

            assign ahead = upper_greater_compared | (upper_equal_compared & lower_greater_compared);

            // Keep, insert, shift down, or keep below the old place of the pair
            always @(*) begin : insert_sort
                integer j;

                ahead_above = 1'b1;
                hit_above = 1'b0;
                energy_above = 32'd0;
                place_above = 8'd0;
                valid_above = 1'b0;
                for (j = 0; j < 4; j = j + 1) begin
                    if (ahead[j]) begin
                        next_energies[32*j +: 32] = energies[32*j +: 32];
                        next_places[8*j +: 8] = places[8*j +: 8];
                        next_valid[j] = valid[j];
                    end else if (ahead_above) begin
                        next_energies[32*j +: 32] = update_energy;
                        next_places[8*j +: 8] = update_place;
                        next_valid[j] = 1'b1;
                    end else if (!hit_above) begin
                        next_energies[32*j +: 32] = energy_above;
                        next_places[8*j +: 8] = place_above;
                        next_valid[j] = valid_above;
                    end else begin
                        next_energies[32*j +: 32] = energies[32*j +: 32];
                        next_places[8*j +: 8] = places[8*j +: 8];
                        next_valid[j] = valid[j];
                    end
                    ahead_above = ahead[j];
                    hit_above = hit_above | match_compared[j];
                    energy_above = energies[32*j +: 32];
                    place_above = places[8*j +: 8];
                    valid_above = valid[j];
                end
            end

            always @(posedge list_clk) begin
                energies <= next_energies;
                places <= next_places;
            end

            always @(posedge list_clk) begin
                if (rst | clear_here) begin
                    valid <= 4'd0;
                end else begin
                    valid <= next_valid;
                end
            end

            for (k = 0; k < 4; k = k + 1) begin : entry
                assign list_energy[32*(4*t+k) +: 32] = energies[32*k +: 32];
                assign list_beam[6*(4*t+k) +: 6] = {places[8*k+4 +: 4], BANK_INDEX};
                assign list_window[4*(4*t+k) +: 4] = places[8*k +: 4];
                assign list_valid[4*t+k] = valid[k];
            end
        end
    endgenerate

    // Check the engine's SRAM use
    no_read_of_pending_write: assert property (@(posedge clk) disable iff (rst)
        !(read_request && write_valid && (request_tag == write_tag) && (request_address == write_address)));
    one_request_set_a: assert property (@(posedge clk) disable iff (rst)
        !(read_request && request_here[0] && sram_write[0]));
    one_request_set_b: assert property (@(posedge clk) disable iff (rst)
        !(read_request && request_here[1] && sram_write[1]));

endmodule
