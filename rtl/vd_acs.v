module vd_acs (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         step,
    input  wire         reset,
    input  wire [447:0] bm,
    input  wire         bm_live,
    output wire [31:0]  decision_word,
    output reg          word_live
);

    genvar s;
    genvar g;

    always @(posedge clk) begin
        if (reset)
            word_live <= 1'b0;
        else if (step & bm_live)
            word_live <= 1'b1;
    end

    wire metric_reset = reset | ~bm_live;

    wire [143:0] metric_d;
    wire [143:0] metric_q;
    wire [31:0] decision_d;

    // path-metric differences, shared by the four states of a predecessor group
    wire [8:0] difference01 [0:3];
    wire [8:0] difference02 [0:3];
    wire [8:0] difference03 [0:3];
    wire [8:0] difference12 [0:3];
    wire [8:0] difference13 [0:3];
    wire [8:0] difference23 [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : predecessor_group
            wire [8:0] metric0 = metric_q[9*(4*g) +: 9];
            wire [8:0] metric1 = metric_q[9*(4*g+1) +: 9];
            wire [8:0] metric2 = metric_q[9*(4*g+2) +: 9];
            wire [8:0] metric3 = metric_q[9*(4*g+3) +: 9];
            assign difference01[g] = metric1 - metric0;
            assign difference02[g] = metric2 - metric0;
            assign difference03[g] = metric3 - metric0;
            assign difference12[g] = metric2 - metric1;
            assign difference13[g] = metric3 - metric1;
            assign difference23[g] = metric3 - metric2;
        end
    endgenerate

    // add, compare, select
    generate
        for (s = 0; s < 16; s = s + 1) begin : state
            wire [8:0] metric0 = metric_q[9*(4*(s%4)) +: 9];
            wire [8:0] metric1 = metric_q[9*(4*(s%4)+1) +: 9];
            wire [8:0] metric2 = metric_q[9*(4*(s%4)+2) +: 9];
            wire [8:0] metric3 = metric_q[9*(4*(s%4)+3) +: 9];
            wire [6:0] branch0 = bm[7*(4*s) +: 7];
            wire [6:0] branch1 = bm[7*(4*s+1) +: 7];
            wire [6:0] branch2 = bm[7*(4*s+2) +: 7];
            wire [6:0] branch3 = bm[7*(4*s+3) +: 7];

            wire [8:0] candidate0 = metric0 + {2'b00, branch0};
            wire [8:0] candidate1 = metric1 + {2'b00, branch1};
            wire [8:0] candidate2 = metric2 + {2'b00, branch2};
            wire [8:0] candidate3 = metric3 + {2'b00, branch3};

            // compare in 10 bits because candidates spread by up to 381 and a 9-bit difference would wrap
            wire signed [9:0] spread01 = {difference01[s%4][8], difference01[s%4]};
            wire signed [9:0] spread02 = {difference02[s%4][8], difference02[s%4]};
            wire signed [9:0] spread03 = {difference03[s%4][8], difference03[s%4]};
            wire signed [9:0] spread12 = {difference12[s%4][8], difference12[s%4]};
            wire signed [9:0] spread13 = {difference13[s%4][8], difference13[s%4]};
            wire signed [9:0] spread23 = {difference23[s%4][8], difference23[s%4]};
            wire signed [9:0] offset01 = {3'b000, branch0} - {3'b000, branch1};
            wire signed [9:0] offset02 = {3'b000, branch0} - {3'b000, branch2};
            wire signed [9:0] offset03 = {3'b000, branch0} - {3'b000, branch3};
            wire signed [9:0] offset12 = {3'b000, branch1} - {3'b000, branch2};
            wire signed [9:0] offset13 = {3'b000, branch1} - {3'b000, branch3};
            wire signed [9:0] offset23 = {3'b000, branch2} - {3'b000, branch3};

            wire keep01 = spread01 >= offset01;
            wire keep02 = spread02 >= offset02;
            wire keep03 = spread03 >= offset03;
            wire keep12 = spread12 >= offset12;
            wire keep13 = spread13 >= offset13;
            wire keep23 = spread23 >= offset23;

            wire win0 = keep01 & keep02 & keep03;
            wire win1 = ~keep01 & keep12 & keep13;
            wire win2 = ~keep02 & ~keep12 & keep23;
            wire win3 = ~keep03 & ~keep13 & ~keep23;

            assign metric_d[9*s +: 9] = ({9{win0}} & candidate0) | ({9{win1}} & candidate1) | ({9{win2}} & candidate2) | ({9{win3}} & candidate3);
            assign decision_d[2*s +: 2] = {win2 | win3, win1 | win3};
        end
    endgenerate

    // stage D+14 path metrics and decision word
    generate
        for (g = 0; g < 5; g = g + 1) begin : metric_group
            localparam WIDTH = (g == 4) ? 16 : 32;
            vd_gated_reg #(.WIDTH(WIDTH)) u_metric (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step),
                .reset(metric_reset),
                .d(metric_d[32*g +: WIDTH]),
                .q(metric_q[32*g +: WIDTH])
            );
        end
    endgenerate

    vd_gated_reg #(.WIDTH(32)) u_decision (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step),
        .reset(metric_reset),
        .d(decision_d),
        .q(decision_word)
    );

endmodule
