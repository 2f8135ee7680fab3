module vd_core_config #(
    parameter NUM_CLASSES = 8
) (
    input  wire                      clk,
    input  wire [23:0]               ptarget,
    input  wire [39:0]               ftarget,
    input  wire [24*NUM_CLASSES-1:0] coef,
    output reg  [79:0]               prelim_ideal,
    output reg  [351:0]              final_ideal,
    output reg  [24*NUM_CLASSES-1:0] coef_core
);

    wire signed [9:0] p0 = {{2{ptarget[7]}}, ptarget[7:0]};
    wire signed [9:0] p1 = {{2{ptarget[15]}}, ptarget[15:8]};
    wire signed [9:0] p2 = {{2{ptarget[23]}}, ptarget[23:16]};

    wire signed [10:0] f0 = {{3{ftarget[7]}}, ftarget[7:0]};
    wire signed [10:0] f1 = {{3{ftarget[15]}}, ftarget[15:8]};
    wire signed [10:0] f2 = {{3{ftarget[23]}}, ftarget[23:16]};
    wire signed [10:0] f3 = {{3{ftarget[31]}}, ftarget[31:24]};
    wire signed [10:0] f4 = {{3{ftarget[39]}}, ftarget[39:32]};

    wire [79:0]  prelim_table;
    wire [351:0] final_table;

    genvar i;

    // preliminary ideal values, newest bit in bit 2
    wire signed [9:0] prelim_upper [0:3];

    generate
        for (i = 0; i < 4; i = i + 1) begin : prelim_pair
            wire signed [9:0] term0 = (((i >> 1) & 1) == 1) ? p0 : -p0;
            wire signed [9:0] term1 = ((i & 1) == 1) ? p1 : -p1;
            assign prelim_upper[i] = term0 + term1;
        end
        for (i = 0; i < 8; i = i + 1) begin : prelim_entry
            wire signed [9:0] term2 = ((i & 1) == 1) ? p2 : -p2;
            assign prelim_table[10*i +: 10] = prelim_upper[i >> 1] + term2;
        end
    endgenerate

    // final ideal values, newest bit in bit 4
    wire signed [10:0] final_upper [0:7];
    wire signed [10:0] final_lower [0:3];

    generate
        for (i = 0; i < 8; i = i + 1) begin : final_triple
            wire signed [10:0] term0 = (((i >> 2) & 1) == 1) ? f0 : -f0;
            wire signed [10:0] term1 = (((i >> 1) & 1) == 1) ? f1 : -f1;
            wire signed [10:0] term2 = ((i & 1) == 1) ? f2 : -f2;
            assign final_upper[i] = term0 + term1 + term2;
        end
        for (i = 0; i < 4; i = i + 1) begin : final_pair
            wire signed [10:0] term3 = (((i >> 1) & 1) == 1) ? f3 : -f3;
            wire signed [10:0] term4 = ((i & 1) == 1) ? f4 : -f4;
            assign final_lower[i] = term3 + term4;
        end
        for (i = 0; i < 32; i = i + 1) begin : final_entry
            assign final_table[11*i +: 11] = final_upper[i >> 2] + final_lower[i & 3];
        end
    endgenerate

    // the copies load every cycle, without the step enable
    always @(posedge clk) begin
        prelim_ideal <= prelim_table;
        final_ideal <= final_table;
        coef_core <= coef;
    end

endmodule
