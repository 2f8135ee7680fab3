module vd_gated_reg #(
    parameter WIDTH = 32,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             enable,
    input  wire             reset,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    wire gated_clk;

    // a synchronous reset needs the clock, so it opens the gate too
    vd_clock_gate u_gate (
        .clk(clk),
        .enable(enable | reset),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always @(posedge gated_clk) begin
        if (reset)
            q <= RESET_VALUE;
        else
            q <= d;
    end

endmodule
