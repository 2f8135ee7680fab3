module vd_prelim (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [1:0]  step,
    input  wire        reset,
    input  wire        reset_port,
    input  wire [7:0]  sample0,
    input  wire [7:0]  sample1,
    input  wire [79:0] prelim_ideal,
    output reg  [1:0]  pd_decision,
    output reg         pd_valid,
    output wire [7:0]  aligned_sample0,
    output wire [7:0]  aligned_sample1,
    output reg         decision_live
);

    // true when a - b, modulo 512, is negative or zero
    function lower_or_equal;
        input [8:0] a;
        input [8:0] b;
        reg   [8:0] difference;
        begin
            difference = a - b;
            lower_or_equal = difference[8] | ~(|difference);
        end
    endfunction

    // min(square / 64, 127) of a magnitude clamped to 91
    function [6:0] one_step_metric;
        input [6:0] magnitude;
        reg   [13:0] square;
        begin
            square = magnitude * magnitude;
            one_step_metric = (square > 14'd8191) ? 7'd127 : square[12:6];
        end
    endfunction

    // live flags
    reg live1;
    reg live2;
    reg live3;
    reg live4;
    reg live5;
    reg live6;

    always @(posedge clk) begin
        if (reset) begin
            live1 <= 1'b0;
            live2 <= 1'b0;
            live3 <= 1'b0;
            live4 <= 1'b0;
            live5 <= 1'b0;
            live6 <= 1'b0;
        end else if (step[1]) begin
            live1 <= 1'b1;
            live2 <= live1;
            live3 <= live2;
            live4 <= live3;
            live5 <= live4;
            live6 <= live5;
        end
    end

    // stage 1: clamped error magnitudes
    // entry 8 * s + p holds sample s against pattern p
    wire [111:0] magnitude_d;
    wire [111:0] magnitude;

    genvar pattern;
    genvar sample_index;
    generate
        for (sample_index = 0; sample_index < 2; sample_index = sample_index + 1) begin : error_sample
            for (pattern = 0; pattern < 8; pattern = pattern + 1) begin : error_pattern
                wire [7:0] x = (sample_index == 0) ? sample0 : sample1;
                wire [9:0] ideal = prelim_ideal[10 * pattern +: 10];
                wire [9:0] error = {{2{x[7]}}, x} - ideal;
                wire [9:0] absolute = error[9] ? (10'd0 - error) : error;
                wire [6:0] clamped = (absolute > 10'd91) ? 7'd91 : absolute[6:0];

                assign magnitude_d[7 * (8 * sample_index + pattern) +: 7] = clamped;
            end
        end
    endgenerate

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : magnitude_group
            vd_gated_reg #(
                .WIDTH(28)
            ) u_reg (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step[0]),
                .reset(reset),
                .d(magnitude_d[28 * group +: 28]),
                .q(magnitude[28 * group +: 28])
            );
        end
    endgenerate

    // stage 2: one-step metrics and radix-4 sums
    wire [111:0] step_metric;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : square
            assign step_metric[7 * entry +: 7] = one_step_metric(magnitude[7 * entry +: 7]);
        end
    endgenerate

    // metric 4 * s + i: new state s = {n1, n0}, predecessor i = {b1, b0}
    wire [111:0] branch_d;
    wire [111:0] branch;

    genvar state;
    genvar predecessor;
    generate
        for (state = 0; state < 4; state = state + 1) begin : branch_state
            for (predecessor = 0; predecessor < 4; predecessor = predecessor + 1) begin : branch_predecessor
                localparam FIRST = 4 * (state % 2) + predecessor;
                localparam SECOND = 8 + 2 * state + predecessor / 2;
                wire [7:0] sum = {1'b0, step_metric[7 * FIRST +: 7]} + {1'b0, step_metric[7 * SECOND +: 7]};

                assign branch_d[7 * (4 * state + predecessor) +: 7] = sum[7] ? 7'd127 : sum[6:0];
            end
        end
    endgenerate

    generate
        for (group = 0; group < 4; group = group + 1) begin : branch_group
            vd_gated_reg #(
                .WIDTH(28)
            ) u_reg (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step[0]),
                .reset(reset | ~live1),
                .d(branch_d[28 * group +: 28]),
                .q(branch[28 * group +: 28])
            );
        end
    endgenerate

    // stage 3: add-compare-select and register exchange
    // state s holds {path metric, survivor} at [17 * s +: 17]
    wire [67:0] trellis_d;
    wire [67:0] trellis;

    generate
        for (state = 0; state < 4; state = state + 1) begin : acs
            localparam [1:0] NEW_BITS = state;
            wire [8:0] candidate0 = trellis[17 * 0 + 8 +: 9] + {2'b00, branch[7 * (4 * state + 0) +: 7]};
            wire [8:0] candidate1 = trellis[17 * 1 + 8 +: 9] + {2'b00, branch[7 * (4 * state + 1) +: 7]};
            wire [8:0] candidate2 = trellis[17 * 2 + 8 +: 9] + {2'b00, branch[7 * (4 * state + 2) +: 7]};
            wire [8:0] candidate3 = trellis[17 * 3 + 8 +: 9] + {2'b00, branch[7 * (4 * state + 3) +: 7]};

            wire win01 = lower_or_equal(candidate0, candidate1);
            wire win02 = lower_or_equal(candidate0, candidate2);
            wire win03 = lower_or_equal(candidate0, candidate3);
            wire win12 = lower_or_equal(candidate1, candidate2);
            wire win13 = lower_or_equal(candidate1, candidate3);
            wire win23 = lower_or_equal(candidate2, candidate3);

            wire select0 = win01 & win02 & win03;
            wire select1 = ~win01 & win12 & win13;
            wire select2 = ~win02 & ~win12 & win23;

            reg [8:0] metric;
            reg [5:0] history;

            always @(*) begin
                if (select0) begin
                    metric = candidate0;
                    history = trellis[17 * 0 +: 6];
                end else if (select1) begin
                    metric = candidate1;
                    history = trellis[17 * 1 +: 6];
                end else if (select2) begin
                    metric = candidate2;
                    history = trellis[17 * 2 +: 6];
                end else begin
                    metric = candidate3;
                    history = trellis[17 * 3 +: 6];
                end
            end

            assign trellis_d[17 * state +: 17] = {metric, history, NEW_BITS};

            vd_gated_reg #(
                .WIDTH(17)
            ) u_reg (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step[1]),
                .reset(reset | ~live2),
                .d(trellis_d[17 * state +: 17]),
                .q(trellis[17 * state +: 17])
            );
        end
    endgenerate

    // best state
    wire [8:0] metric0 = trellis[17 * 0 + 8 +: 9];
    wire [8:0] metric1 = trellis[17 * 1 + 8 +: 9];
    wire [8:0] metric2 = trellis[17 * 2 + 8 +: 9];
    wire [8:0] metric3 = trellis[17 * 3 + 8 +: 9];

    wire       take1 = ~lower_or_equal(metric0, metric1);
    wire       take3 = ~lower_or_equal(metric2, metric3);
    wire [8:0] lower_metric = take1 ? metric1 : metric0;
    wire [8:0] upper_metric = take3 ? metric3 : metric2;
    wire [1:0] lower_oldest = take1 ? trellis[17 * 1 + 6 +: 2] : trellis[17 * 0 + 6 +: 2];
    wire [1:0] upper_oldest = take3 ? trellis[17 * 3 + 6 +: 2] : trellis[17 * 2 + 6 +: 2];
    wire       take_upper = ~lower_or_equal(lower_metric, upper_metric);
    wire [1:0] best_oldest = take_upper ? upper_oldest : lower_oldest;

    // early decision port registers
    wire load = step[1] & live6;

    always @(posedge clk) begin
        if (reset_port) begin
            pd_decision <= 2'b00;
            pd_valid <= 1'b0;
        end else begin
            if (load) begin
                pd_decision <= best_oldest;
            end
            pd_valid <= load;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            decision_live <= 1'b0;
        end else if (load) begin
            decision_live <= 1'b1;
        end
    end

    // sample alignment to stage 7
    // stage k holds its pair at [16 * (k - 1) +: 16]
    wire [111:0] aligned;
    wire [111:0] aligned_d = {aligned[95:0], sample1, sample0};

    generate
        for (group = 0; group < 4; group = group + 1) begin : aligned_group
            localparam WIDTH = (group == 3) ? 16 : 32;

            vd_gated_reg #(
                .WIDTH(WIDTH)
            ) u_reg (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step[1]),
                .reset(reset),
                .d(aligned_d[32 * group +: WIDTH]),
                .q(aligned[32 * group +: WIDTH])
            );
        end
    endgenerate

    assign aligned_sample0 = aligned[96 +: 8];
    assign aligned_sample1 = aligned[104 +: 8];

endmodule
