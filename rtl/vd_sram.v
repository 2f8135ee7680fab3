module vd_sram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        step,
    input  wire        reset,
    input  wire        read,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

    wire [8:0] last_access;
    wire       last_read;
    wire [7:0] last_address;
    wire       chip_enable;
    wire       write_enable;
    wire [7:0] macro_address;

    // last step access
    vd_gated_reg #(
        .WIDTH(9)
    ) u_last (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step),
        .reset(reset),
        .d({read & ~write, address}),
        .q(last_access)
    );

    assign last_read = last_access[8];
    assign last_address = last_access[7:0];

    // step arrives late, so it only selects between values that are ready.
    // a read is repeated in cycles without a step so that read_data stays defined
    assign chip_enable = ~scan_en & (step ? (read | write) : last_read);
    assign write_enable = step & write;
    assign macro_address = step ? address : last_address;

    fakeram7_256x32 u_macro (
        .rd_out(read_data),
        .addr_in(macro_address),
        .we_in(write_enable),
        .wd_in(write_data),
        .clk(clk),
        .ce_in(chip_enable)
    );

    // single-port schedule
    always @(posedge clk) begin
        if (step & ~reset)
            assert (!(read & write));
    end

endmodule
