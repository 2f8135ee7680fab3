module vd_input #(
    parameter NUM_STEP = 10,
    parameter NUM_RESET = 7
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [7:0]           fe_sample0,
    input  wire [7:0]           fe_sample1,
    input  wire                 fe_valid,
    output reg  [7:0]           sample0,
    output reg  [7:0]           sample1,
    output wire [NUM_STEP-1:0]  step,
    output wire                 reset_port,
    output wire [NUM_RESET-1:0] reset_unit
);

    // sample port registers
    always @(posedge clk) begin
        sample0 <= fe_sample0;
        sample1 <= fe_sample1;
    end

    // valid port register copies
    // keep sits on the always blocks as well, since yosys merges equal
    // flip-flops when only the reg carries it
    genvar index;
    generate
        for (index = 0; index < NUM_STEP; index = index + 1) begin : valid_copy
            (* keep *) reg valid_port;

            (* keep *)
            always @(posedge clk) begin
                valid_port <= fe_valid;
            end

            assign step[index] = valid_port;
        end
    endgenerate

    // reset port register and tree
    (* keep *) reg reset_sample;
    (* keep *) reg reset_level1;

    (* keep *)
    always @(posedge clk) begin
        reset_sample <= ~rst_n;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_level1 <= reset_sample;
    end

    assign reset_port = reset_sample;

    generate
        for (index = 0; index < NUM_RESET; index = index + 1) begin : reset_copy
            (* keep *) reg reset_level2;

            (* keep *)
            always @(posedge clk) begin
                reset_level2 <= reset_level1;
            end

            assign reset_unit[index] = reset_level2;
        end
    endgenerate

endmodule
