module vd_traceback (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        step,
    input  wire        reset,
    input  wire        reset_port,
    input  wire [31:0] decision_word,
    input  wire        word_live,
    output reg  [1:0]  fd_data,
    output reg         fd_valid
);

    reg  [7:0]   index;
    reg  [1:0]   period;
    reg  [2:0]   periods_done;
    wire         merge_on;
    wire         decode_on;
    wire         output_on;
    reg  [3:0]   merge_bank;
    reg  [3:0]   decode_bank;
    reg          merge_valid;
    reg          decode_valid;
    reg          output_valid;
    reg          last_data;
    reg  [7:0]   reverse_address;
    wire [127:0] bank_data;
    wire [31:0]  merge_word;
    wire [31:0]  decode_word;
    wire [1:0]   merge_bits;
    wire [1:0]   decode_bits;
    wire [3:0]   merge_state;
    wire [3:0]   decode_state;
    wire [3:0]   merge_next;
    wire [3:0]   decode_next;
    wire [511:0] reverse_entries;
    wire [1:0]   reverse_pair;

    // period counters
    always @(posedge clk) begin
        if (reset) begin
            index <= 8'd0;
            period <= 2'd0;
            periods_done <= 3'd0;
        end else if (step & word_live) begin
            index <= index + 8'd1;
            if (index == 8'd255) begin
                period <= period + 2'd1;
                if (~periods_done[2])
                    periods_done <= periods_done + 3'd1;
            end
        end
    end

    assign merge_on = periods_done != 3'd0;
    assign decode_on = periods_done >= 3'd3;
    assign output_on = periods_done[2];

    // bank ports
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam [1:0] WRITE_PERIOD = bank;
            localparam [1:0] MERGE_PERIOD = bank + 1;
            localparam [1:0] DECODE_PERIOD = bank + 3;
            wire writing;
            wire merging;
            wire decoding;

            assign writing = word_live & (period == WRITE_PERIOD);
            assign merging = merge_on & (period == MERGE_PERIOD);
            assign decoding = decode_on & (period == DECODE_PERIOD);

            vd_sram u_sram (
                .clk(clk),
                .scan_en(scan_en),
                .step(step),
                .reset(reset),
                .read(merging | decoding),
                .write(writing),
                .address(writing ? index : ~index),
                .write_data(decision_word),
                .read_data(bank_data[32 * bank +: 32])
            );
        end
    endgenerate

    // read data controls for the next step
    always @(posedge clk) begin
        if (reset) begin
            merge_bank <= 4'd0;
            decode_bank <= 4'd0;
            merge_valid <= 1'b0;
            decode_valid <= 1'b0;
            output_valid <= 1'b0;
            last_data <= 1'b0;
            reverse_address <= 8'd0;
        end else if (step & word_live) begin
            merge_bank <= 4'd1 << (period - 2'd1);
            decode_bank <= 4'd1 << (period + 2'd1);
            merge_valid <= merge_on;
            decode_valid <= decode_on;
            output_valid <= output_on;
            last_data <= index == 8'd255;
            reverse_address <= period[0] ? ~index : index;
        end
    end

    // bank read data
    assign merge_word = ({32{merge_bank[0]}} & bank_data[31:0])
                      | ({32{merge_bank[1]}} & bank_data[63:32])
                      | ({32{merge_bank[2]}} & bank_data[95:64])
                      | ({32{merge_bank[3]}} & bank_data[127:96]);
    assign decode_word = ({32{decode_bank[0]}} & bank_data[31:0])
                       | ({32{decode_bank[1]}} & bank_data[63:32])
                       | ({32{decode_bank[2]}} & bank_data[95:64])
                       | ({32{decode_bank[3]}} & bank_data[127:96]);

    // state update
    // merge restarts from state 0 after its last word, and that word's
    // successor state becomes the start of the next decode
    assign merge_bits = merge_word[2 * merge_state +: 2];
    assign decode_bits = decode_word[2 * decode_state +: 2];
    assign merge_next = {merge_state[1:0], merge_bits};
    assign decode_next = last_data ? merge_next : {decode_state[1:0], decode_bits};

    vd_gated_reg #(
        .WIDTH(4)
    ) u_merge_state (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step & merge_valid),
        .reset(reset),
        .d(last_data ? 4'd0 : merge_next),
        .q(merge_state)
    );

    vd_gated_reg #(
        .WIDTH(4)
    ) u_decode_state (
        .clk(clk),
        .scan_en(scan_en),
        .enable(step & (decode_valid | (last_data & merge_valid))),
        .reset(reset),
        .d(decode_next),
        .q(decode_state)
    );

    // reversal buffer
    // one gate per 16 entries, with a load enable per entry behind it.
    // there is no reset because a decode writes every entry before output_valid rises
    genvar group;
    genvar entry;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_reverse
            wire [31:0] group_next;

            for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
                assign group_next[2 * entry +: 2] = (reverse_address[3:0] == entry)
                                                  ? decode_state[3:2]
                                                  : reverse_entries[32 * group + 2 * entry +: 2];
            end

            vd_gated_reg #(
                .WIDTH(32)
            ) u_group (
                .clk(clk),
                .scan_en(scan_en),
                .enable(step & decode_valid & (reverse_address[7:4] == group)),
                .reset(1'b0),
                .d(group_next),
                .q(reverse_entries[32 * group +: 32])
            );
        end
    endgenerate

    assign reverse_pair = reverse_entries[2 * reverse_address +: 2];

    // final decision port
    always @(posedge clk) begin
        if (reset_port) begin
            fd_data <= 2'd0;
            fd_valid <= 1'b0;
        end else begin
            fd_valid <= step & output_valid;
            if (step & output_valid)
                fd_data <= reverse_pair;
        end
    end

endmodule
