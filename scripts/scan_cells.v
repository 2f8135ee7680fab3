`timescale 1ns/1ps

// the flops switch 100 ps after the clock edge, because in a zero-delay netlist the clock tree's buffers
// add delta cycles and an undelayed flop would race the next flop of its chain

module SDFHx1_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK)
        QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK)
        QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK)
        QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK)
        QN <= #0.1 ~(SE ? SI : D);
endmodule

module ICGx4_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule
