module vd_delay_line (
    input  wire       clk,
    input  wire       scan_en,
    input  wire       step,
    input  wire       reset,
    input  wire [9:0] delay,
    input  wire [7:0] entry_sample0,
    input  wire [7:0] entry_sample1,
    input  wire [1:0] entry_decision,
    input  wire       entry_live,
    output wire [7:0] out_sample0,
    output wire [7:0] out_sample1,
    output wire [1:0] out_decision,
    output reg        out_live
);

    wire [9:0]  clamped_delay;
    wire [7:0]  first_read_address;
    reg         delay_odd;
    reg  [9:0]  live_count;
    reg         odd_step;
    reg  [7:0]  write_address;
    reg  [7:0]  read_address;
    reg  [7:0]  memory_address;
    wire [17:0] entry;
    wire [17:0] even_entry;
    wire [13:0] even_unused;
    wire [13:0] odd_unused;
    wire [17:0] even_word;
    wire [17:0] odd_word;
    wire [17:0] held_even;
    wire [17:0] held_odd;
    wire [17:0] next_out;
    wire [17:0] out_entry;

    // delay taken at reset release
    assign clamped_delay = (delay < 10'd8) ? 10'd8
                         : (delay > 10'd512) ? 10'd512
                         : delay;

    // the entry of step s sits at address s/2, so the read in even step r
    // fetches address r/2 + 1 - ceil(D/2)
    assign first_read_address = 8'd1 - clamped_delay[8:1] - {7'd0, clamped_delay[0]};

    // fill count
    always @(posedge clk) begin
        if (reset) begin
            delay_odd <= clamped_delay[0];
            live_count <= clamped_delay;
            out_live <= 1'b0;
        end else if (step & entry_live & ~out_live) begin
            if (live_count == 10'd0)
                out_live <= 1'b1;
            else
                live_count <= live_count - 10'd1;
        end
    end

    // step pointers
    always @(posedge clk) begin
        if (reset) begin
            odd_step <= 1'b0;
            write_address <= 8'd0;
            read_address <= first_read_address + 8'd1;
            memory_address <= first_read_address;
        end else if (step) begin
            odd_step <= ~odd_step;
            if (odd_step) begin
                write_address <= write_address + 8'd1;
                read_address <= read_address + 8'd1;
                memory_address <= read_address;
            end else begin
                memory_address <= write_address;
            end
        end
    end

    // write side
    assign entry = {entry_decision, entry_sample1, entry_sample0};

    vd_gated_reg #(
        .WIDTH(18)
    ) u_even_entry (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step & ~odd_step),
        .reset(reset),
        .d(entry),
        .q(even_entry)
    );

    vd_sram u_even (
        .clk(clk),
        .scan_en(scan_en),
        .step(step),
        .reset(reset),
        .read(~odd_step),
        .write(odd_step),
        .address(memory_address),
        .write_data({14'd0, even_entry}),
        .read_data({even_unused, even_word})
    );

    vd_sram u_odd (
        .clk(clk),
        .scan_en(scan_en),
        .step(step),
        .reset(reset),
        .read(~odd_step),
        .write(odd_step),
        .address(memory_address),
        .write_data({14'd0, entry}),
        .read_data({odd_unused, odd_word})
    );

    // read side
    // read data is valid only up to the odd step after the read, so it is
    // captured there
    vd_gated_reg #(
        .WIDTH(18)
    ) u_held_even (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step & odd_step),
        .reset(reset),
        .d(even_word),
        .q(held_even)
    );

    vd_gated_reg #(
        .WIDTH(18)
    ) u_held_odd (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step & odd_step),
        .reset(reset),
        .d(odd_word),
        .q(held_odd)
    );

    // an odd delay takes the even entry straight from the macro
    assign next_out = delay_odd ? (odd_step ? even_word : held_odd)
                                : (odd_step ? held_odd : held_even);

    vd_gated_reg #(
        .WIDTH(18)
    ) u_out (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step),
        .reset(reset),
        .d(next_out),
        .q(out_entry)
    );

    assign out_sample0 = out_entry[7:0];
    assign out_sample1 = out_entry[15:8];
    assign out_decision = out_entry[17:16];

endmodule
