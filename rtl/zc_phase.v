// Zadoff-Chu phase generator

module zc_phase (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_mode,
    input  wire        open_pulse,
    input  wire        open_tag,
    input  wire        open_commit,
    input  wire [10:0] seq_n,
    input  wire [10:0] seq_root,
    input  wire [10:0] seq_phase0,
    input  wire [10:0] seq_step0,
    input  wire [23:0] seq_scale,
    input  wire        valid,
    input  wire        tag,
    input  wire        restart,
    output wire [7:0]  angle,
    output wire        angle_valid
);

    // Add two residues below the modulus
    function [10:0] modular_add;
        input [10:0] augend;
        input [10:0] addend;
        input [10:0] modulus;
        reg [11:0] sum;
        begin
            sum = {1'b0, augend} + {1'b0, addend};
            modular_add = (sum >= {1'b0, modulus}) ? sum[10:0] - modulus : sum[10:0];
        end
    endfunction

    wire copy0_clk;
    wire copy1_clk;
    wire select_clk;
    wire product_clk;
    wire angle_clk;

    reg [10:0] n_copy0;
    reg [10:0] root_copy0;
    reg [10:0] phase0_copy0;
    reg [10:0] step0_copy0;
    reg [23:0] scale_copy0;
    reg [10:0] n_copy1;
    reg [10:0] root_copy1;
    reg [10:0] phase0_copy1;
    reg [10:0] step0_copy1;
    reg [23:0] scale_copy1;

    reg [10:0] select_phase;
    reg [10:0] select_step;
    reg        select_tag;
    reg        select_valid;
    reg [10:0] next_phase;
    reg [10:0] next_step;
    reg [10:0] low_product;
    reg [15:0] middle_product;
    reg [7:0]  high_product;
    reg        product_valid;
    reg [7:0]  angle_index;
    reg        angle_ready;

    wire [10:0] restart_phase;
    wire [10:0] restart_step;
    wire [10:0] select_n;
    wire [10:0] select_root;
    wire [23:0] select_scale;
    wire [18:0] low_full;
    wire [15:0] middle_full;
    wire [7:0]  high_full;
    wire [15:0] shifted_sum;

    // Gate each settings copy by its own open
    clock_gate u_copy0_gate (
        .clk       (clk),
        .enable    ((open_pulse & ~open_tag) | rst),
        .scan_mode (scan_mode),
        .gated_clk (copy0_clk)
    );

    clock_gate u_copy1_gate (
        .clk       (clk),
        .enable    ((open_pulse & open_tag) | rst),
        .scan_mode (scan_mode),
        .gated_clk (copy1_clk)
    );

    // Load copy 0 from staging or from copy 1
    always @(posedge copy0_clk) begin
        if (rst) begin
            n_copy0 <= 11'd0;
            root_copy0 <= 11'd0;
            phase0_copy0 <= 11'd0;
            step0_copy0 <= 11'd0;
            scale_copy0 <= 24'd0;
        end else if (open_commit) begin
            n_copy0 <= seq_n;
            root_copy0 <= seq_root;
            phase0_copy0 <= seq_phase0;
            step0_copy0 <= seq_step0;
            scale_copy0 <= seq_scale;
        end else begin
            n_copy0 <= n_copy1;
            root_copy0 <= root_copy1;
            phase0_copy0 <= phase0_copy1;
            step0_copy0 <= step0_copy1;
            scale_copy0 <= scale_copy1;
        end
    end

    // Load copy 1 from staging or from copy 0
    always @(posedge copy1_clk) begin
        if (rst) begin
            n_copy1 <= 11'd0;
            root_copy1 <= 11'd0;
            phase0_copy1 <= 11'd0;
            step0_copy1 <= 11'd0;
            scale_copy1 <= 24'd0;
        end else if (open_commit) begin
            n_copy1 <= seq_n;
            root_copy1 <= seq_root;
            phase0_copy1 <= seq_phase0;
            step0_copy1 <= seq_step0;
            scale_copy1 <= seq_scale;
        end else begin
            n_copy1 <= n_copy0;
            root_copy1 <= root_copy0;
            phase0_copy1 <= phase0_copy0;
            step0_copy1 <= step0_copy0;
            scale_copy1 <= scale_copy0;
        end
    end

    // Pick the settings of each stage's tag
    assign restart_phase = tag ? phase0_copy1 : phase0_copy0;
    assign restart_step = tag ? step0_copy1 : step0_copy0;
    assign select_n = select_tag ? n_copy1 : n_copy0;
    assign select_root = select_tag ? root_copy1 : root_copy0;
    assign select_scale = select_tag ? scale_copy1 : scale_copy0;

    // Stage valid bits
    always @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            product_valid <= 1'b0;
            angle_ready <= 1'b0;
        end else begin
            select_valid <= valid;
            product_valid <= select_valid;
            angle_ready <= product_valid;
        end
    end

    clock_gate u_select_gate (
        .clk       (clk),
        .enable    (valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (select_clk)
    );

    // Restart the sequence or continue it
    always @(posedge select_clk) begin
        select_phase <= restart ? restart_phase : next_phase;
        select_step <= restart ? restart_step : next_step;
        select_tag <= tag;
    end

    clock_gate u_product_gate (
        .clk       (clk),
        .enable    (select_valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (product_clk)
    );

    // Step the phase and its increment for the next RE, which comes a frame later
    always @(posedge product_clk) begin
        if (rst) begin
            next_phase <= 11'd0;
            next_step <= 11'd0;
        end else begin
            next_phase <= modular_add(select_phase, select_step, select_n);
            next_step <= modular_add(select_step, select_root, select_n);
        end
    end

    // Split the angle product by scale bytes
    assign low_full = select_phase * select_scale[7:0];
    assign middle_full = select_phase * select_scale[15:8];
    assign high_full = select_phase[7:0] * select_scale[23:16];

    always @(posedge product_clk) begin
        low_product <= low_full[18:8];
        middle_product <= middle_full;
        high_product <= high_full;
    end

    clock_gate u_angle_gate (
        .clk       (clk),
        .enable    (product_valid | rst),
        .scan_mode (scan_mode),
        .gated_clk (angle_clk)
    );

    // Keep bits 23 to 16 of the full product
    assign shifted_sum = {5'd0, low_product} + middle_product + {high_product, 8'd0};

    always @(posedge angle_clk) begin
        angle_index <= shifted_sum[15:8];
    end

    assign angle = angle_index;
    assign angle_valid = angle_ready;

endmodule
