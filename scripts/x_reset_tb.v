`timescale 1ns/1ps

module x_reset_tb;

    parameter NUM_CLASSES = 4;
    parameter CYCLES = 400;
    parameter RESET_CYCLES = 4;

    reg         clk = 1'b0;
    reg         aclk = 1'b0;
    reg         rst_n = 1'b0;
    reg         aresetn = 1'b0;
    reg  [7:0]  fe_sample0 = 8'd0;
    reg  [7:0]  fe_sample1 = 8'd0;
    reg         fe_valid = 1'b0;
    reg  [7:0]  s_axi_awaddr = 8'd0;
    reg         s_axi_awvalid = 1'b0;
    reg  [31:0] s_axi_wdata = 32'd0;
    reg  [3:0]  s_axi_wstrb = 4'd0;
    reg         s_axi_wvalid = 1'b0;
    reg         s_axi_bready = 1'b1;
    reg  [7:0]  s_axi_araddr = 8'd0;
    reg         s_axi_arvalid = 1'b0;
    reg         s_axi_rready = 1'b1;

    wire [7:0]  scan_out;
    wire [1:0]  pd_decision;
    wire        pd_valid;
    wire [7:0]  le_timing;
    wire [7:0]  le_gain;
    wire [7:0]  le_baseline;
    wire        le_valid;
    wire [1:0]  fd_data;
    wire        fd_valid;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;

    pewter_vd #(
        .NUM_CLASSES(NUM_CLASSES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out),
        .fe_sample0(fe_sample0),
        .fe_sample1(fe_sample1),
        .fe_valid(fe_valid),
        .pd_decision(pd_decision),
        .pd_valid(pd_valid),
        .le_timing(le_timing),
        .le_gain(le_gain),
        .le_baseline(le_baseline),
        .le_valid(le_valid),
        .fd_data(fd_data),
        .fd_valid(fd_valid),
        .aclk(aclk),
        .aresetn(aresetn),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready)
    );

    // clocks, aclk rising with every even clk edge
    always #0.588 clk = ~clk;

    initial begin
        #0.588;
        forever begin
            aclk = ~aclk;
            #1.176;
        end
    end

    wire [7:0]  control = {pd_valid, le_valid, fd_valid, s_axi_awready, s_axi_wready,
                           s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    wire [63:0] data = {pd_decision, le_timing, le_gain, le_baseline, fd_data,
                        s_axi_bresp, s_axi_rdata, s_axi_rresp};

    integer cycle = 0;
    integer checked = 0;
    integer unknown_cycles = 0;
    integer valid_rises = 0;
    integer pd_seen = 0;
    integer responses = 0;
    integer seed = 7;
    reg checking = 1'b0;
    reg last_valid = 1'b0;

    // stimulus, changed just after each clk edge
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == RESET_CYCLES - 1)
            rst_n <= #0.1 1'b1;
        if (cycle == 2 * RESET_CYCLES - 2)
            aresetn <= #0.1 1'b1;
        fe_sample0 <= #0.1 $random(seed);
        fe_sample1 <= #0.1 $random(seed);
        fe_valid <= #0.1 ($random(seed) & 3) != 0;
    end

    // axi master, one write and then reads of every register
    task write_register(input [7:0] address, input [31:0] value);
        begin
            @(posedge aclk);
            #0.1;
            s_axi_awaddr = address;
            s_axi_wdata = value;
            s_axi_wstrb = 4'hf;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            @(posedge aclk);
            while (!(s_axi_awready && s_axi_wready))
                @(posedge aclk);
            #0.1;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            @(posedge aclk);
            while (!s_axi_bvalid)
                @(posedge aclk);
        end
    endtask

    task read_register(input [7:0] address);
        begin
            @(posedge aclk);
            #0.1;
            s_axi_araddr = address;
            s_axi_arvalid = 1'b1;
            @(posedge aclk);
            while (!s_axi_arready)
                @(posedge aclk);
            #0.1;
            s_axi_arvalid = 1'b0;
            @(posedge aclk);
            while (!s_axi_rvalid)
                @(posedge aclk);
        end
    endtask

    integer offset;
    initial begin
        wait (aresetn && checking);
        write_register(8'h00, 32'h00183018);
        for (offset = 0; offset <= 8'h40; offset = offset + 4)
            read_register(offset);
    end

    // checks from the first edge after both resets are released
    always @(negedge clk) begin
        if (rst_n && aresetn && cycle > 2 * RESET_CYCLES)
            checking <= 1'b1;
        if (checking) begin
            checked = checked + 1;
            if (^{control, data, scan_out} === 1'bx) begin
                if (unknown_cycles < 5)
                    $display("cycle %0d: unknown output, control %b data %h scan_out %b",
                             cycle, control, data, scan_out);
                unknown_cycles = unknown_cycles + 1;
            end
            if (fe_valid && !last_valid)
                valid_rises = valid_rises + 1;
            last_valid = fe_valid;
            if (pd_valid === 1'b1)
                pd_seen = pd_seen + 1;
            if (aclk && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
                responses = responses + 1;
        end
        if (checked == CYCLES) begin
            $display("checked %0d cycles, fe_valid rose %0d times, pd_valid high %0d times, %0d AXI responses",
                     checked, valid_rises, pd_seen, responses);
            $display("FIGURE x_reset_unknown_cycles %0d", unknown_cycles);
            if (unknown_cycles == 0 && valid_rises > 10 && pd_seen > 0 && responses > 10)
                $display("PASS");
            else
                $display("FAIL");
            $finish;
        end
    end

endmodule
