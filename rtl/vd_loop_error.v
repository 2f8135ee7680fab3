module vd_loop_error (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        step,
    input  wire        reset,
    input  wire        reset_port,
    input  wire [1:0]  decision,
    input  wire        decision_live,
    input  wire [7:0]  aligned_sample0,
    input  wire [7:0]  aligned_sample1,
    input  wire [79:0] prelim_ideal,
    output reg  [7:0]  le_timing,
    output reg  [7:0]  le_gain,
    output reg  [7:0]  le_baseline,
    output reg         le_valid
);

    // clamp to 8-bit two's complement
    function [7:0] saturate;
        input [19:0] value;
        begin
            if (value[19] & ~(&value[18:7]))
                saturate = 8'h80;
            else if (~value[19] & (|value[18:7]))
                saturate = 8'h7f;
            else
                saturate = value[7:0];
        end
    endfunction

    // three rows to a sum and carry row
    function [39:0] compress;
        input [19:0] a;
        input [19:0] b;
        input [19:0] c;
        begin
            compress[19:0] = a ^ b ^ c;
            compress[39:20] = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // x * y modulo 2^20 as {carry, sum}
    function [39:0] carry_save_product;
        input [7:0] x;
        input [9:0] y;
        reg   [19:0] wide;
        reg   [19:0] row0;
        reg   [19:0] row1;
        reg   [19:0] row2;
        reg   [19:0] row3;
        reg   [19:0] row4;
        reg   [19:0] row5;
        reg   [19:0] row6;
        reg   [19:0] row7;
        reg   [19:0] row8;
        reg   [39:0] level1a;
        reg   [39:0] level1b;
        reg   [39:0] level1c;
        reg   [39:0] level2a;
        reg   [39:0] level2b;
        reg   [39:0] level3;
        begin
            wide = {{10{y[9]}}, y};
            row0 = x[0] ? wide : 20'd0;
            row1 = x[1] ? wide << 1 : 20'd0;
            row2 = x[2] ? wide << 2 : 20'd0;
            row3 = x[3] ? wide << 3 : 20'd0;
            row4 = x[4] ? wide << 4 : 20'd0;
            row5 = x[5] ? wide << 5 : 20'd0;
            row6 = x[6] ? wide << 6 : 20'd0;
            row7 = x[7] ? ~wide << 7 : 20'd0;
            row8 = {12'd0, x[7], 7'd0};
            level1a = compress(row0, row1, row2);
            level1b = compress(row3, row4, row5);
            level1c = compress(row6, row7, row8);
            level2a = compress(level1a[19:0], level1a[39:20], level1b[19:0]);
            level2b = compress(level1b[39:20], level1c[19:0], level1c[39:20]);
            level3 = compress(level2a[19:0], level2a[39:20], level2b[19:0]);
            carry_save_product = compress(level3[19:0], level3[39:20], level2b[39:20]);
        end
    endfunction

    // previous pair
    wire [1:0] previous_decision;
    wire [7:0] previous_sample1;
    wire [9:0] previous_ideal1;

    vd_gated_reg #(
        .WIDTH(10)
    ) u_history (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step),
        .reset(reset | ~decision_live),
        .d({aligned_sample1, decision}),
        .q({previous_sample1, previous_decision})
    );

    // stage 8: ideal values, errors and products
    // the products are kept in carry-save form, because a full multiply after
    // the ideal-value select does not fit the step
    wire [2:0] pattern0 = {decision[0], previous_decision};
    wire [2:0] pattern1 = {decision, previous_decision[1]};
    wire [9:0] y0 = prelim_ideal[10 * pattern0 +: 10];
    wire [9:0] y1 = prelim_ideal[10 * pattern1 +: 10];
    wire [9:0] e0 = {{2{aligned_sample0[7]}}, aligned_sample0} - y0;
    wire [9:0] e1 = {{2{aligned_sample1[7]}}, aligned_sample1} - y1;

    wire [39:0] product_a = carry_save_product(aligned_sample0, previous_ideal1);
    wire [39:0] product_b = carry_save_product(previous_sample1, y0);
    wire [39:0] product_c = carry_save_product(aligned_sample1, y0);
    wire [39:0] product_d = carry_save_product(aligned_sample0, y1);

    wire [199:0] stage8_d = {product_d, product_c, product_b, product_a, e1, e0, y1, y0};
    wire [199:0] stage8;

    genvar group;
    generate
        for (group = 0; group < 7; group = group + 1) begin : stage8_group
            localparam WIDTH = (group == 6) ? 26 : 29;

            vd_gated_reg #(
                .WIDTH(WIDTH)
            ) u_reg (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step),
                .reset(reset | ~decision_live),
                .d(stage8_d[29 * group +: WIDTH]),
                .q(stage8[29 * group +: WIDTH])
            );
        end
    endgenerate

    wire signed [9:0]  ideal0 = stage8[9:0];
    wire signed [9:0]  ideal1 = stage8[19:10];
    wire signed [9:0]  error0 = stage8[29:20];
    wire signed [9:0]  error1 = stage8[39:30];
    wire        [19:0] term_a = stage8[59:40] + stage8[79:60];
    wire        [19:0] term_b = stage8[99:80] + stage8[119:100];
    wire        [19:0] term_c = stage8[139:120] + stage8[159:140];
    wire        [19:0] term_d = stage8[179:160] + stage8[199:180];

    assign previous_ideal1 = ideal1;

    // stage 9: sums, shifts and saturation
    wire signed [19:0] wide_error0 = {{10{error0[9]}}, error0};
    wire signed [19:0] wide_error1 = {{10{error1[9]}}, error1};
    wire signed [19:0] weighted0 = (ideal0 == 10'sd0) ? 20'sd0 : ideal0[9] ? -wide_error0 : wide_error0;
    wire signed [19:0] weighted1 = (ideal1 == 10'sd0) ? 20'sd0 : ideal1[9] ? -wide_error1 : wide_error1;
    wire signed [19:0] gain_sum = weighted0 + weighted1;
    wire signed [19:0] baseline_sum = wide_error0 + wide_error1;
    wire signed [19:0] timing_sum = term_a - term_b + term_c - term_d;

    wire [7:0] baseline_next = saturate(baseline_sum >>> 1);
    wire [7:0] gain_next = saturate(gain_sum >>> 1);
    wire [7:0] timing_next = saturate(timing_sum >>> 7);

    // loop-error port registers
    reg  live8;
    wire load = step & live8;

    always @(posedge clk) begin
        if (reset) begin
            live8 <= 1'b0;
        end else if (step & decision_live) begin
            live8 <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_port) begin
            le_timing <= 8'd0;
            le_gain <= 8'd0;
            le_baseline <= 8'd0;
            le_valid <= 1'b0;
        end else begin
            if (load) begin
                le_timing <= timing_next;
                le_gain <= gain_next;
                le_baseline <= baseline_next;
            end
            le_valid <= load;
        end
    end

endmodule
