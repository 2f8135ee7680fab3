module vd_np_filter #(
    parameter NUM_CLASSES = 8
) (
    input  wire                      clk,
    input  wire                      scan_en,
    input  wire [1:0]                step,
    input  wire                      reset,
    input  wire [7:0]                out_sample0,
    input  wire [7:0]                out_sample1,
    input  wire [1:0]                out_decision,
    input  wire                      out_live,
    input  wire [351:0]              final_ideal,
    input  wire [24*NUM_CLASSES-1:0] coef_core,
    output wire [20*NUM_CLASSES-1:0] z,
    output reg                       z_live
);

    localparam ESTIMATE_BITS = 36;
    localparam PRODUCT_BITS = 96 * NUM_CLASSES;
    localparam CARRY_BITS = 40;
    localparam Z_BITS = 20 * NUM_CLASSES;
    localparam PRODUCT_GROUPS = PRODUCT_BITS / 32;
    localparam Z_GROUPS = (Z_BITS + 31) / 32;

    genvar c;
    genvar g;

    // live flags
    reg estimate_live;
    reg product_live;

    always @(posedge clk) begin
        if (reset) begin
            estimate_live <= 1'b0;
            product_live <= 1'b0;
            z_live <= 1'b0;
        end else if (step[0]) begin
            if (out_live)
                estimate_live <= 1'b1;
            if (estimate_live)
                product_live <= 1'b1;
            if (product_live)
                z_live <= 1'b1;
        end
    end

    wire estimate_reset = reset | ~out_live;
    wire product_reset = reset | ~estimate_live;
    wire z_reset = reset | ~product_live;

    // stage D+9 and decision history
    wire [ESTIMATE_BITS-1:0] estimate_d;
    wire [ESTIMATE_BITS-1:0] estimate_q;

    wire signed [7:0] sample0 = estimate_q[7:0];
    wire signed [7:0] sample1 = estimate_q[15:8];
    wire signed [7:0] noise0 = estimate_q[23:16];
    wire signed [7:0] noise1 = estimate_q[31:24];
    wire [1:0] prior_decision = estimate_q[33:32];
    wire [1:0] older_decision = estimate_q[35:34];

    wire [10:0] ideal_entry [0:31];

    generate
        for (g = 0; g < 32; g = g + 1) begin : ideal_unpack
            assign ideal_entry[g] = final_ideal[11*g +: 11];
        end
    endgenerate

    wire [4:0] pattern0 = {out_decision[0], prior_decision, older_decision};
    wire [4:0] pattern1 = {out_decision, prior_decision, older_decision[1]};

    wire [10:0] ideal0 = ideal_entry[pattern0];
    wire [10:0] ideal1 = ideal_entry[pattern1];

    wire [11:0] error0 = {{4{out_sample0[7]}}, out_sample0} - {ideal0[10], ideal0};
    wire [11:0] error1 = {{4{out_sample1[7]}}, out_sample1} - {ideal1[10], ideal1};

    wire error0_fits = (error0[11:7] == 5'b00000) | (error0[11:7] == 5'b11111);
    wire error1_fits = (error1[11:7] == 5'b00000) | (error1[11:7] == 5'b11111);

    wire [7:0] noise0_d = error0_fits ? error0[7:0] : {error0[11], {7{~error0[11]}}};
    wire [7:0] noise1_d = error1_fits ? error1[7:0] : {error1[11], {7{~error1[11]}}};

    assign estimate_d = {prior_decision, out_decision, noise1_d, noise0_d, out_sample1, out_sample0};

    vd_gated_reg #(.WIDTH(32)) u_estimate (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step[0]),
        .reset(estimate_reset),
        .d(estimate_d[31:0]),
        .q(estimate_q[31:0])
    );

    vd_gated_reg #(.WIDTH(4)) u_decision_history (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step[0]),
        .reset(estimate_reset),
        .d(estimate_d[35:32]),
        .q(estimate_q[35:32])
    );

    // stage D+10 products, noise history and samples
    wire [PRODUCT_BITS-1:0] product_d;
    wire [PRODUCT_BITS-1:0] product_q;
    wire [CARRY_BITS-1:0] carry_d;
    wire [CARRY_BITS-1:0] carry_q;

    wire [9:0] delayed_sample0 = {{2{carry_q[7]}}, carry_q[7:0]};
    wire [9:0] delayed_sample1 = {{2{carry_q[15]}}, carry_q[15:8]};
    wire signed [7:0] prior_noise0 = carry_q[23:16];
    wire signed [7:0] prior_noise1 = carry_q[31:24];
    wire signed [7:0] older_noise1 = carry_q[39:32];

    assign carry_d = {prior_noise1, noise1, noise0, sample1, sample0};

    generate
        for (c = 0; c < NUM_CLASSES; c = c + 1) begin : product_class
            wire signed [7:0] tap1 = coef_core[24*c +: 8];
            wire signed [7:0] tap2 = coef_core[24*c+8 +: 8];
            wire signed [7:0] tap3 = coef_core[24*c+16 +: 8];
            wire signed [15:0] first1 = tap1 * prior_noise1;
            wire signed [15:0] first2 = tap2 * prior_noise0;
            wire signed [15:0] first3 = tap3 * older_noise1;
            wire signed [15:0] second1 = tap1 * noise0;
            wire signed [15:0] second2 = tap2 * prior_noise1;
            wire signed [15:0] second3 = tap3 * prior_noise0;
            assign product_d[96*c +: 96] = {second3, second2, second1, first3, first2, first1};
        end
    endgenerate

    generate
        for (g = 0; g < PRODUCT_GROUPS; g = g + 1) begin : product_group
            vd_gated_reg #(.WIDTH(32)) u_product (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step[(2 * g) / PRODUCT_GROUPS]),
                .reset(product_reset),
                .d(product_d[32*g +: 32]),
                .q(product_q[32*g +: 32])
            );
        end
    endgenerate

    vd_gated_reg #(.WIDTH(32)) u_carry_low (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step[1]),
        .reset(product_reset),
        .d(carry_d[31:0]),
        .q(carry_q[31:0])
    );

    vd_gated_reg #(.WIDTH(8)) u_carry_high (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step[1]),
        .reset(product_reset),
        .d(carry_d[39:32]),
        .q(carry_q[39:32])
    );

    // stage D+11 filter outputs
    wire [Z_BITS-1:0] z_d;

    generate
        for (c = 0; c < NUM_CLASSES; c = c + 1) begin : output_class
            wire signed [15:0] first1 = product_q[96*c +: 16];
            wire signed [15:0] first2 = product_q[96*c+16 +: 16];
            wire signed [15:0] first3 = product_q[96*c+32 +: 16];
            wire signed [15:0] second1 = product_q[96*c+48 +: 16];
            wire signed [15:0] second2 = product_q[96*c+64 +: 16];
            wire signed [15:0] second3 = product_q[96*c+80 +: 16];
            // verilator lint_off UNUSEDSIGNAL
            wire signed [16:0] first_sum = first1 + first2 + first3;
            wire signed [16:0] second_sum = second1 + second2 + second3;
            // verilator lint_on UNUSEDSIGNAL
            wire [9:0] first_prediction = first_sum[16:7];
            wire [9:0] second_prediction = second_sum[16:7];
            assign z_d[10*c +: 10] = delayed_sample0 - first_prediction;
            assign z_d[10*(NUM_CLASSES+c) +: 10] = delayed_sample1 - second_prediction;
        end
    endgenerate

    generate
        for (g = 0; g < Z_GROUPS; g = g + 1) begin : z_group
            localparam LOW = 32 * g;
            localparam WIDTH = (Z_BITS - LOW < 32) ? Z_BITS - LOW : 32;
            vd_gated_reg #(.WIDTH(WIDTH)) u_z (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step[(2 * g) / Z_GROUPS]),
                .reset(z_reset),
                .d(z_d[LOW +: WIDTH]),
                .q(z[LOW +: WIDTH])
            );
        end
    endgenerate

endmodule
