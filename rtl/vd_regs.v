module vd_regs #(
    parameter NUM_CLASSES = 8
) (
    input  wire                      aclk,
    input  wire                      aresetn,
    input  wire                      scan_en,
    input  wire [7:0]                s_axi_awaddr,
    input  wire                      s_axi_awvalid,
    output wire                      s_axi_awready,
    input  wire [31:0]               s_axi_wdata,
    input  wire [3:0]                s_axi_wstrb,
    input  wire                      s_axi_wvalid,
    output wire                      s_axi_wready,
    output reg  [1:0]                s_axi_bresp,
    output reg                       s_axi_bvalid,
    input  wire                      s_axi_bready,
    input  wire [7:0]                s_axi_araddr,
    input  wire                      s_axi_arvalid,
    output reg                       s_axi_arready,
    output reg  [31:0]               s_axi_rdata,
    output reg  [1:0]                s_axi_rresp,
    output reg                       s_axi_rvalid,
    input  wire                      s_axi_rready,
    output wire [23:0]               ptarget,
    output wire [39:0]               ftarget,
    output wire [9:0]                delay,
    output wire [24*NUM_CLASSES-1:0] coef
);

    localparam [5:0] LAST_INDEX = 6'd3 + NUM_CLASSES;
    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // reset port register and tree
    (* keep *) reg reset_sample;
    (* keep *) reg reset_level1;
    (* keep *) reg reset_level2;

    (* keep *)
    always @(posedge aclk) begin
        reset_sample <= ~aresetn;
    end

    (* keep *)
    always @(posedge aclk) begin
        reset_level1 <= reset_sample;
    end

    (* keep *)
    always @(posedge aclk) begin
        reset_level2 <= reset_level1;
    end

    wire live = ~(reset_sample | reset_level1 | reset_level2);

    // input port registers, address bits 1:0 ignored
    reg [5:0]  write_index;
    reg        write_address_valid;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;
    reg        write_data_valid;
    reg [5:0]  read_index;
    reg        read_address_valid;

    always @(posedge aclk) begin
        write_index <= s_axi_awaddr[7:2];
        write_address_valid <= s_axi_awvalid;
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
        write_data_valid <= s_axi_wvalid;
        read_index <= s_axi_araddr[7:2];
        read_address_valid <= s_axi_arvalid;
    end

    // write channel
    // awready and wready are separate port registers with the same next state
    (* keep *) reg address_ready;
    (* keep *) reg data_ready;
    reg write_transfer;

    wire write_busy = address_ready | write_transfer | s_axi_bvalid;
    wire write_start = live & write_address_valid & write_data_valid & ~write_busy;
    wire write_commit = live & write_transfer;
    wire write_mapped = (write_index <= LAST_INDEX);

    (* keep *)
    always @(posedge aclk) begin
        address_ready <= write_start;
    end

    (* keep *)
    always @(posedge aclk) begin
        data_ready <= write_start;
    end

    always @(posedge aclk) begin
        write_transfer <= live & address_ready;
    end

    assign s_axi_awready = address_ready;
    assign s_axi_wready = data_ready;

    always @(posedge aclk) begin
        if (reset_sample) begin
            s_axi_bvalid <= 1'b0;
        end else if (write_commit) begin
            s_axi_bvalid <= 1'b1;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    always @(posedge aclk) begin
        if (reset_level2) begin
            s_axi_bresp <= OKAY;
        end else if (write_commit) begin
            s_axi_bresp <= write_mapped ? OKAY : SLVERR;
        end
    end

    // configuration registers
    wire [7:0]  data0 = write_data[7:0];
    wire [7:0]  data1 = write_data[15:8];
    wire [7:0]  data2 = write_data[23:16];
    wire [7:0]  data3 = write_data[31:24];
    wire [31:0] ftarget0;
    wire [7:0]  ftarget1;

    vd_gated_reg #(
        .WIDTH(24),
        .RESET_VALUE(24'h183018)
    ) u_ptarget (
        .clk(aclk),
        .scan_en(scan_en),
        .enable(write_commit & (write_index == 6'd0)),
        .reset(reset_level2),
        .d({
            write_strobe[2] ? data2 : ptarget[23:16],
            write_strobe[1] ? data1 : ptarget[15:8],
            write_strobe[0] ? data0 : ptarget[7:0]
        }),
        .q(ptarget)
    );

    vd_gated_reg #(
        .WIDTH(32),
        .RESET_VALUE(32'h18201808)
    ) u_ftarget0 (
        .clk(aclk),
        .scan_en(scan_en),
        .enable(write_commit & (write_index == 6'd1)),
        .reset(reset_level2),
        .d({
            write_strobe[3] ? data3 : ftarget0[31:24],
            write_strobe[2] ? data2 : ftarget0[23:16],
            write_strobe[1] ? data1 : ftarget0[15:8],
            write_strobe[0] ? data0 : ftarget0[7:0]
        }),
        .q(ftarget0)
    );

    vd_gated_reg #(
        .WIDTH(8),
        .RESET_VALUE(8'h08)
    ) u_ftarget1 (
        .clk(aclk),
        .scan_en(scan_en),
        .enable(write_commit & (write_index == 6'd2)),
        .reset(reset_level2),
        .d(write_strobe[0] ? data0 : ftarget1),
        .q(ftarget1)
    );

    vd_gated_reg #(
        .WIDTH(10),
        .RESET_VALUE(10'h100)
    ) u_delay (
        .clk(aclk),
        .scan_en(scan_en),
        .enable(write_commit & (write_index == 6'd3)),
        .reset(reset_level2),
        .d({
            write_strobe[1] ? data1[1:0] : delay[9:8],
            write_strobe[0] ? data0 : delay[7:0]
        }),
        .q(delay)
    );

    genvar index;
    generate
        for (index = 0; index < NUM_CLASSES; index = index + 1) begin : coef_class
            localparam [5:0] INDEX = 6'd4 + index;
            wire [23:0] current = coef[24 * index +: 24];

            vd_gated_reg #(
                .WIDTH(24)
            ) u_coef (
                .clk(aclk),
                .scan_en(scan_en),
                .enable(write_commit & (write_index == INDEX)),
                .reset(reset_level2),
                .d({
                    write_strobe[2] ? data2 : current[23:16],
                    write_strobe[1] ? data1 : current[15:8],
                    write_strobe[0] ? data0 : current[7:0]
                }),
                .q(coef[24 * index +: 24])
            );
        end
    endgenerate

    assign ftarget = {ftarget1, ftarget0};

    // read channel
    reg read_transfer;

    wire read_busy = s_axi_arready | read_transfer | s_axi_rvalid;
    wire read_start = live & read_address_valid & ~read_busy;
    wire read_commit = live & read_transfer;
    wire read_mapped = (read_index <= LAST_INDEX);

    always @(posedge aclk) begin
        s_axi_arready <= read_start;
        read_transfer <= live & s_axi_arready;
    end

    reg [31:0] read_value;

    always @(*) begin
        case (read_index)
            6'd0: read_value = {8'd0, ptarget};
            6'd1: read_value = ftarget0;
            6'd2: read_value = {24'd0, ftarget1};
            6'd3: read_value = {22'd0, delay};
            default: read_value = 32'd0;
        endcase
        if (read_index >= 6'd4 && read_mapped) begin
            read_value = {8'd0, coef[24 * (read_index - 6'd4) +: 24]};
        end
    end

    always @(posedge aclk) begin
        if (reset_sample) begin
            s_axi_rvalid <= 1'b0;
        end else if (read_commit) begin
            s_axi_rvalid <= 1'b1;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    always @(posedge aclk) begin
        if (reset_level2) begin
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= OKAY;
        end else if (read_commit) begin
            s_axi_rdata <= read_value;
            s_axi_rresp <= read_mapped ? OKAY : SLVERR;
        end
    end

endmodule
