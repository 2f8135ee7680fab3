module pewter_vd #(
    parameter NUM_CLASSES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire [7:0]  fe_sample0,
    input  wire [7:0]  fe_sample1,
    input  wire        fe_valid,
    output wire [1:0]  pd_decision,
    output wire        pd_valid,
    output wire [7:0]  le_timing,
    output wire [7:0]  le_gain,
    output wire [7:0]  le_baseline,
    output wire        le_valid,
    output wire [1:0]  fd_data,
    output wire        fd_valid,

    input  wire        aclk,
    input  wire        aresetn,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [7:0]  s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready
);

    localparam COEF_WIDTH = 24 * NUM_CLASSES;
    localparam Z_WIDTH = 20 * NUM_CLASSES;

    // scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // input port registers and reset tree
    wire [7:0] sample0;
    wire [7:0] sample1;
    wire [9:0] step;
    wire       reset_port;
    wire [6:0] reset_unit;

    vd_input #(
        .NUM_STEP(10),
        .NUM_RESET(7)
    ) u_input (
        .clk(clk),
        .rst_n(rst_n),
        .fe_sample0(fe_sample0),
        .fe_sample1(fe_sample1),
        .fe_valid(fe_valid),
        .sample0(sample0),
        .sample1(sample1),
        .step(step),
        .reset_port(reset_port),
        .reset_unit(reset_unit)
    );

    // register file
    wire [23:0]         ptarget;
    wire [39:0]         ftarget;
    wire [9:0]          delay;
    wire [COEF_WIDTH-1:0] coef;

    vd_regs #(
        .NUM_CLASSES(NUM_CLASSES)
    ) u_regs (
        .aclk(aclk),
        .aresetn(aresetn),
        .scan_en(scan_en),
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
        .s_axi_rready(s_axi_rready),
        .ptarget(ptarget),
        .ftarget(ftarget),
        .delay(delay),
        .coef(coef)
    );

    // clk-domain configuration copies
    wire [79:0]           prelim_ideal;
    wire [351:0]          final_ideal;
    wire [COEF_WIDTH-1:0] coef_core;

    vd_core_config #(
        .NUM_CLASSES(NUM_CLASSES)
    ) u_core_config (
        .clk(clk),
        .ptarget(ptarget),
        .ftarget(ftarget),
        .coef(coef),
        .prelim_ideal(prelim_ideal),
        .final_ideal(final_ideal),
        .coef_core(coef_core)
    );

    // preliminary detector
    wire [7:0] aligned_sample0;
    wire [7:0] aligned_sample1;
    wire       decision_live;

    vd_prelim u_prelim (
        .clk(clk),
        .scan_en(scan_en),
        .step(step[1:0]),
        .reset(reset_unit[0]),
        .reset_port(reset_port),
        .sample0(sample0),
        .sample1(sample1),
        .prelim_ideal(prelim_ideal),
        .pd_decision(pd_decision),
        .pd_valid(pd_valid),
        .aligned_sample0(aligned_sample0),
        .aligned_sample1(aligned_sample1),
        .decision_live(decision_live)
    );

    // loop errors
    vd_loop_error u_loop_error (
        .clk(clk),
        .scan_en(scan_en),
        .step(step[2]),
        .reset(reset_unit[1]),
        .reset_port(reset_port),
        .decision(pd_decision),
        .decision_live(decision_live),
        .aligned_sample0(aligned_sample0),
        .aligned_sample1(aligned_sample1),
        .prelim_ideal(prelim_ideal),
        .le_timing(le_timing),
        .le_gain(le_gain),
        .le_baseline(le_baseline),
        .le_valid(le_valid)
    );

    // delay line
    wire [7:0] delayed_sample0;
    wire [7:0] delayed_sample1;
    wire [1:0] delayed_decision;
    wire       delayed_live;

    vd_delay_line u_delay_line (
        .clk(clk),
        .scan_en(scan_en),
        .step(step[3]),
        .reset(reset_unit[2]),
        .delay(delay),
        .entry_sample0(aligned_sample0),
        .entry_sample1(aligned_sample1),
        .entry_decision(pd_decision),
        .entry_live(decision_live),
        .out_sample0(delayed_sample0),
        .out_sample1(delayed_sample1),
        .out_decision(delayed_decision),
        .out_live(delayed_live)
    );

    // noise-predictive filter bank
    wire [Z_WIDTH-1:0] z;
    wire               z_live;

    vd_np_filter #(
        .NUM_CLASSES(NUM_CLASSES)
    ) u_np_filter (
        .clk(clk),
        .scan_en(scan_en),
        .step(step[5:4]),
        .reset(reset_unit[3]),
        .out_sample0(delayed_sample0),
        .out_sample1(delayed_sample1),
        .out_decision(delayed_decision),
        .out_live(delayed_live),
        .final_ideal(final_ideal),
        .coef_core(coef_core),
        .z(z),
        .z_live(z_live)
    );

    // final branch metrics
    wire [447:0] bm;
    wire         bm_live;

    vd_branch_metric #(
        .NUM_CLASSES(NUM_CLASSES)
    ) u_branch_metric (
        .clk(clk),
        .scan_en(scan_en),
        .step(step[7:6]),
        .reset(reset_unit[4]),
        .z(z),
        .z_live(z_live),
        .final_ideal(final_ideal),
        .bm(bm),
        .bm_live(bm_live)
    );

    // final add-compare-select
    wire [31:0] decision_word;
    wire        word_live;

    vd_acs u_acs (
        .clk(clk),
        .scan_en(scan_en),
        .step(step[8]),
        .reset(reset_unit[5]),
        .bm(bm),
        .bm_live(bm_live),
        .decision_word(decision_word),
        .word_live(word_live)
    );

    // traceback and final decisions
    vd_traceback u_traceback (
        .clk(clk),
        .scan_en(scan_en),
        .step(step[9]),
        .reset(reset_unit[6]),
        .reset_port(reset_port),
        .decision_word(decision_word),
        .word_live(word_live),
        .fd_data(fd_data),
        .fd_valid(fd_valid)
    );

endmodule
