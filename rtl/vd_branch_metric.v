module vd_branch_metric #(
    parameter NUM_CLASSES = 8
) (
    input  wire                      clk,
    input  wire                      scan_en,
    input  wire [1:0]                step,
    input  wire                      reset,
    input  wire [20*NUM_CLASSES-1:0] z,
    input  wire                      z_live,
    input  wire [351:0]              final_ideal,
    output wire [447:0]              bm,
    output reg                       bm_live
);

    localparam CLASS_SHIFT = (NUM_CLASSES == 16) ? 1 : (NUM_CLASSES == 8) ? 2 : 3;
    localparam GROUPS = 14;

    genvar s;
    genvar p;
    genvar i;
    genvar g;

    // live flags
    reg error_live;

    always @(posedge clk) begin
        if (reset) begin
            error_live <= 1'b0;
            bm_live <= 1'b0;
        end else if (step[0]) begin
            if (z_live)
                error_live <= 1'b1;
            if (error_live)
                bm_live <= 1'b1;
        end
    end

    wire error_reset = reset | ~z_live;
    wire metric_reset = reset | ~error_live;

    // stage D+12 clamped error magnitudes, sample s and pattern p at [(32s + p)*7]
    wire [447:0] error_d;
    wire [447:0] error_q;

    generate
        for (s = 0; s < 2; s = s + 1) begin : error_sample
            for (p = 0; p < 32; p = p + 1) begin : error_pattern
                wire [9:0] filtered = z[10*(NUM_CLASSES*s + (p >> CLASS_SHIFT)) +: 10];
                wire [10:0] ideal = final_ideal[11*p +: 11];
                wire [11:0] difference = {{2{filtered[9]}}, filtered} - {ideal[10], ideal};
                wire [11:0] reverse = {ideal[10], ideal} - {{2{filtered[9]}}, filtered};
                wire [11:0] magnitude = difference[11] ? reverse : difference;
                wire clamped = magnitude > 12'd91;
                assign error_d[7*(32*s+p) +: 7] = clamped ? 7'd91 : magnitude[6:0];
            end
        end
    endgenerate

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : error_group
            vd_gated_reg #(.WIDTH(32)) u_error (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step[(2 * g) / GROUPS]),
                .reset(error_reset),
                .d(error_d[32*g +: 32]),
                .q(error_q[32*g +: 32])
            );
        end
    endgenerate

    // one-step metrics from a constant table, so no squarer is built
    wire [6:0] metric_lookup [0:127];

    generate
        for (p = 0; p < 128; p = p + 1) begin : metric_value
            localparam SQUARE = (p * p) / 64;
            localparam [6:0] VALUE = (SQUARE > 127) ? 7'd127 : SQUARE[6:0];
            assign metric_lookup[p] = VALUE;
        end
    endgenerate

    wire [6:0] step_metric [0:63];

    generate
        for (p = 0; p < 64; p = p + 1) begin : one_step
            assign step_metric[p] = metric_lookup[error_q[7*p +: 7]];
        end
    endgenerate

    // stage D+13 radix-4 metrics
    wire [447:0] metric_d;

    generate
        for (s = 0; s < 16; s = s + 1) begin : metric_state
            for (i = 0; i < 4; i = i + 1) begin : metric_predecessor
                wire [6:0] first = step_metric[((s & 7) << 2) | i];
                wire [6:0] second = step_metric[32 + ((s << 1) | (i >> 1))];
                wire [7:0] total = {1'b0, first} + {1'b0, second};
                assign metric_d[7*(4*s+i) +: 7] = total[7] ? 7'd127 : total[6:0];
            end
        end
    endgenerate

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : metric_group
            vd_gated_reg #(.WIDTH(32)) u_metric (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step[(2 * g) / GROUPS]),
                .reset(metric_reset),
                .d(metric_d[32*g +: 32]),
                .q(bm[32*g +: 32])
            );
        end
    endgenerate

endmodule
