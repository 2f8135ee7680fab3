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

    localparam CLASSES_PER_COPY = 2;
    localparam COPIES = NUM_CLASSES / CLASSES_PER_COPY;
    localparam ESTIMATE_BITS = 28 + 8 * COPIES;
    localparam ESTIMATE_GROUPS = (ESTIMATE_BITS + 31) / 32;
    localparam HISTORY_BITS = 16 + 24 * COPIES;
    localparam HISTORY_GROUPS = (HISTORY_BITS + 31) / 32;
    localparam PRODUCT_BITS = 96 * NUM_CLASSES;
    localparam PRODUCT_GROUPS = PRODUCT_BITS / 32;
    localparam Z_BITS = 20 * NUM_CLASSES;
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

    // stage D+9 noise estimates, samples and decision history
    wire [ESTIMATE_BITS-1:0] estimate_d;
    wire [ESTIMATE_BITS-1:0] estimate_q;

    wire [7:0] sample0 = estimate_q[7:0];
    wire [7:0] sample1 = estimate_q[15:8];
    wire [7:0] noise1 = estimate_q[23:16];
    wire [1:0] prior_decision = estimate_q[25:24];
    wire [1:0] older_decision = estimate_q[27:26];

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

    // the newest estimate is kept once per pair of classes to limit the fanout into the multipliers
    assign estimate_d = {{COPIES{noise0_d}}, prior_decision, out_decision, noise1_d, out_sample1, out_sample0};

    generate
        for (g = 0; g < ESTIMATE_GROUPS; g = g + 1) begin : estimate_group
            localparam LOW = 32 * g;
            localparam WIDTH = (ESTIMATE_BITS - LOW < 32) ? ESTIMATE_BITS - LOW : 32;
            vd_gated_reg #(.WIDTH(WIDTH)) u_estimate (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step[1]),
                .reset(estimate_reset),
                .d(estimate_d[LOW +: WIDTH]),
                .q(estimate_q[LOW +: WIDTH])
            );
        end
    endgenerate

    // stage D+10 noise history and samples, one history per copy
    wire [HISTORY_BITS-1:0] history_d;
    wire [HISTORY_BITS-1:0] history_q;

    wire [9:0] delayed_sample0 = {{2{history_q[7]}}, history_q[7:0]};
    wire [9:0] delayed_sample1 = {{2{history_q[15]}}, history_q[15:8]};

    assign history_d[15:0] = {sample1, sample0};

    generate
        for (g = 0; g < COPIES; g = g + 1) begin : history_copy
            wire [7:0] noise0 = estimate_q[28+8*g +: 8];
            wire [7:0] prior_noise1 = history_q[16+24*g +: 8];
            assign history_d[16+24*g +: 24] = {prior_noise1, noise0, noise1};
        end
    endgenerate

    generate
        for (g = 0; g < HISTORY_GROUPS; g = g + 1) begin : history_group
            localparam LOW = 32 * g;
            localparam WIDTH = (HISTORY_BITS - LOW < 32) ? HISTORY_BITS - LOW : 32;
            vd_gated_reg #(.WIDTH(WIDTH)) u_history (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step[(2 * g) / HISTORY_GROUPS]),
                .reset(product_reset),
                .d(history_d[LOW +: WIDTH]),
                .q(history_q[LOW +: WIDTH])
            );
        end
    endgenerate

    // stage D+10 products
    wire [PRODUCT_BITS-1:0] product_d;
    wire [PRODUCT_BITS-1:0] product_q;

    generate
        for (c = 0; c < NUM_CLASSES; c = c + 1) begin : product_class
            localparam COPY = c / CLASSES_PER_COPY;
            wire signed [7:0] tap1 = coef_core[24*c +: 8];
            wire signed [7:0] tap2 = coef_core[24*c+8 +: 8];
            wire signed [7:0] tap3 = coef_core[24*c+16 +: 8];
            wire signed [7:0] noise0 = estimate_q[28+8*COPY +: 8];
            wire signed [7:0] prior_noise1 = history_q[16+24*COPY +: 8];
            wire signed [7:0] prior_noise0 = history_q[24+24*COPY +: 8];
            wire signed [7:0] older_noise1 = history_q[32+24*COPY +: 8];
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
            wire signed [16:0] first_sum = first1 + first2 + first3;
            wire signed [16:0] second_sum = second1 + second2 + second3;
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
