`timescale 1ns/1ps

module scan_tb;

    parameter CHAINS = 8;
    parameter EXTRA = 64;
    parameter MAX_CYCLES = 8192;

    reg        clock = 1'b0;
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    pewter_vd dut (
        .clk(clock),
        .rst_n(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .fe_sample0(8'd0),
        .fe_sample1(8'd0),
        .fe_valid(1'b0),
        .pd_decision(),
        .pd_valid(),
        .le_timing(),
        .le_gain(),
        .le_baseline(),
        .le_valid(),
        .fd_data(),
        .fd_valid(),
        .aclk(clock),
        .aresetn(1'b1),
        .s_axi_awaddr(8'd0),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(),
        .s_axi_wdata(32'd0),
        .s_axi_wstrb(4'd0),
        .s_axi_wvalid(1'b0),
        .s_axi_wready(),
        .s_axi_bresp(),
        .s_axi_bvalid(),
        .s_axi_bready(1'b0),
        .s_axi_araddr(8'd0),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(),
        .s_axi_rdata(),
        .s_axi_rresp(),
        .s_axi_rvalid(),
        .s_axi_rready(1'b0)
    );

    // shift at 100 MHz, both clocks in phase
    always #5 clock = ~clock;

    integer length [0:CHAINS-1];
    integer parity [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    reg [7:0] pattern [0:MAX_CYCLES-1];
    integer cycles = 0;
    integer chain;
    integer cycle;
    integer seed = 11;
    integer value;
    reg expected;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("ERROR chain %0d has no length", chain);
                $finish;
            end
            length[chain] = value;
            if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
                $display("ERROR chain %0d has no parity", chain);
                $finish;
            end
            parity[chain] = value;
            if (length[chain] + EXTRA > cycles)
                cycles = length[chain] + EXTRA;
            mismatches[chain] = 0;
            compared[chain] = 0;
        end
        for (cycle = 0; cycle < cycles; cycle = cycle + 1)
            pattern[cycle] = $random(seed);

        // scan_in changes at the falling edge, scan_out is compared 1 ns before the rising edge
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #4;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = pattern[cycle - length[chain]][chain] ^ parity[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < 3)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            end
            #6;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("CHAIN %0d length %0d parity %0d compared %0d mismatches %0d",
                     chain, length[chain], parity[chain], compared[chain], mismatches[chain]);
        $display("DONE");
        $finish;
    end

endmodule
