`timescale 1ns/1ps

module pewter_vd_tb;

    localparam int MAX_CYCLES = 1 << 17;
    localparam int MAX_OPERATIONS = 4096;
    localparam int MAX_OUTPUTS = 1 << 17;
    localparam int SHOWN_ERRORS = 10;
    localparam int ERROR_LIMIT = 500;

    localparam int PD = 0;
    localparam int LE = 1;
    localparam int FD = 2;
    localparam int WRITE = 0;
    localparam int READ = 1;

    logic        clk;
    logic        aclk;
    logic        rst_n;
    logic        aresetn;
    logic [7:0]  fe_sample0;
    logic [7:0]  fe_sample1;
    logic        fe_valid;
    wire  [1:0]  pd_decision;
    wire         pd_valid;
    wire  [7:0]  le_timing;
    wire  [7:0]  le_gain;
    wire  [7:0]  le_baseline;
    wire         le_valid;
    wire  [1:0]  fd_data;
    wire         fd_valid;
    logic [7:0]  s_axi_awaddr;
    logic        s_axi_awvalid;
    wire         s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    logic        s_axi_bready;
    logic [7:0]  s_axi_araddr;
    logic        s_axi_arvalid;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    logic        s_axi_rready;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    pewter_vd dut (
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
        .s_axi_rready(s_axi_rready),
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // case files
    string       test_name;
    real         period_ns;
    logic [31:0] meta [0:5];
    logic [31:0] drive [0:MAX_CYCLES-1];
    logic [95:0] axi_line [0:MAX_OPERATIONS-1];
    logic [63:0] expected_pd [0:MAX_OUTPUTS-1];
    logic [63:0] expected_le [0:MAX_OUTPUTS-1];
    logic [63:0] expected_fd [0:MAX_OUTPUTS-1];
    int          cycles;
    int          operations;
    int          expected_count [3];

    int          errors;
    int          clock_edge;

    // detector output state
    int          next_line [3];
    logic [23:0] held [3];
    bit          core_checked;
    bit          axi_checked;
    int          first_fd_cycle;
    int          last_fd_cycle;
    int          fd_seen;
    int          compared [3];
    int          mismatched [3];
    int          fd_since_reset;
    int          first_fd_pairs;
    int          last_fd_pairs;

    // early latency at the pins
    int          sampled_high_run;
    int          pairs_accepted;
    int          pairs_dropped;
    int          decisions_seen;
    int          latency_low;
    int          latency_high;

    // axi master
    int          channel_list [2][0:MAX_OPERATIONS-1];
    int          channel_total [2];
    int          channel_next [2];
    int          current [2];
    int          issue_cycle [2];
    int          transfer_edge [2];
    int          response_cycle [2];
    bit          address_pending [2];
    bit          data_pending;
    bit          response_moved [2];

    // slave outputs seen before the current aclk edge
    logic        last_awready;
    logic        last_wready;
    logic        last_arready;
    logic        last_bvalid;
    logic [1:0]  last_bresp;
    logic        last_rvalid;
    logic [31:0] last_rdata;
    logic [1:0]  last_rresp;

    function automatic void fail(string message);
        errors++;
        if (errors <= SHOWN_ERRORS)
            $display("ERROR %s", message);
        if (errors == SHOWN_ERRORS)
            $display("further errors are counted, not shown");
    endfunction

    function automatic logic [31:0] line_at(int cycle);
        if (cycle < 0)
            return drive[0];
        if (cycle >= cycles)
            return drive[cycles-1];
        return drive[cycle];
    endfunction

    function automatic bit core_reset_sampled(int edge_number);
        if (edge_number < 0)
            return 1'b0;
        return line_at(edge_number - 1)[31] == 1'b0;
    endfunction

    function automatic bit axi_reset_sampled(int edge_number);
        if (edge_number < 0)
            return 1'b0;
        return line_at(edge_number - 1)[30] == 1'b0;
    endfunction

    // response checks pause from the cycle that drives aresetn low until ready may rise
    // again, three aclk edges after release, because the slave drops its valids unanswered
    function automatic bit axi_quiet(int cycle);
        for (int back = 0; back <= 7; back++)
            if (line_at(cycle - back)[30] == 1'b0)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit axi_held_low(int cycle);
        int edge_number;
        edge_number = cycle - (cycle % 2);
        return axi_reset_sampled(edge_number - 2) || axi_reset_sampled(edge_number - 4) || axi_reset_sampled(edge_number - 6);
    endfunction

    function automatic logic [63:0] expected_line(int stream, int index);
        case (stream)
            PD: return expected_pd[index];
            LE: return expected_le[index];
            default: return expected_fd[index];
        endcase
    endfunction

    function automatic string stream_name(int stream);
        case (stream)
            PD: return "pd_decision";
            LE: return "le_timing/gain/baseline";
            default: return "fd_data";
        endcase
    endfunction

    function automatic string value_text(int stream, logic [23:0] value);
        if (stream == LE)
            return $sformatf("%02h/%02h/%02h", value[23:16], value[15:8], value[7:0]);
        return $sformatf("%0d", value[1:0]);
    endfunction

    // operation fields
    function automatic int issue_of(int index);
        return int'(axi_line[index][95:64]);
    endfunction

    function automatic int kind_of(int index);
        return int'(axi_line[index][63:60]);
    endfunction

    function automatic int ready_delay_of(int index);
        return int'(axi_line[index][45:40]);
    endfunction

    function automatic bit is_cut(int index);
        return axi_line[index][32];
    endfunction

    function automatic string describe(int index);
        string kind;

        kind = (kind_of(index) == 1) ? "write" : "read";
        return $sformatf("%s %0d (issue %0d, address %02h)", kind, index, issue_of(index), axi_line[index][55:48]);
    endfunction

    // clocks
    task automatic run_clocks();
        clk = 1'b0;
        aclk = 1'b0;
        #(period_ns / 2);
        forever begin
            clk = 1'b1;
            aclk = (clock_edge % 2 == 0);
            clock_edge++;
            #(period_ns / 2);
            clk = 1'b0;
            #(period_ns / 2);
        end
    endtask

    task automatic run_watchdog();
        #((cycles + 256) * period_ns);
        $display("ERROR watchdog: the run did not end after %0d cycles", cycles);
        $display("BENCH FAIL");
        $finish;
    endtask

    task automatic load_case(output string problem);
        string folder;

        problem = "";

        folder = {"tests/cases/", test_name, "/"};
        for (int i = 0; i < 6; i++)
            meta[i] = '0;
        $readmemh({folder, "meta.hex"}, meta, 0, 5);
        cycles = int'(meta[0]);
        operations = int'(meta[1]);
        expected_count[PD] = int'(meta[2]);
        expected_count[LE] = int'(meta[3]);
        expected_count[FD] = int'(meta[4]);

        if (cycles <= 0 || $isunknown(meta[0])) begin
            problem = $sformatf("case %s: %smeta.hex gives no cycles", test_name, folder);
            return;
        end
        if (cycles > MAX_CYCLES || operations > MAX_OPERATIONS || expected_count[PD] > MAX_OUTPUTS
                || expected_count[LE] > MAX_OUTPUTS || expected_count[FD] > MAX_OUTPUTS) begin
            problem = $sformatf("case %s is larger than the bench's arrays", test_name);
            return;
        end

        $readmemh({folder, "drive.hex"}, drive, 0, cycles - 1);
        if (operations > 0)
            $readmemh({folder, "axi.hex"}, axi_line, 0, operations - 1);
        if (expected_count[PD] > 0)
            $readmemh({folder, "pd.hex"}, expected_pd, 0, expected_count[PD] - 1);
        if (expected_count[LE] > 0)
            $readmemh({folder, "le.hex"}, expected_le, 0, expected_count[LE] - 1);
        if (expected_count[FD] > 0)
            $readmemh({folder, "fd.hex"}, expected_fd, 0, expected_count[FD] - 1);

        channel_total[WRITE] = 0;
        channel_total[READ] = 0;
        for (int i = 0; i < operations; i++) begin
            if (kind_of(i) == 1) begin
                channel_list[WRITE][channel_total[WRITE]] = i;
                channel_total[WRITE]++;
            end else if (kind_of(i) == 2) begin
                channel_list[READ][channel_total[READ]] = i;
                channel_total[READ]++;
            end else
                fail($sformatf("axi.hex line %0d has kind %0d", i, kind_of(i)));
        end
    endtask

    // inputs of one cycle
    task automatic drive_inputs(int cycle);
        logic [31:0] word;

        word = line_at(cycle);
        rst_n = word[31];
        aresetn = word[30];
        fe_valid = word[29];
        fe_sample1 = word[15:8];
        fe_sample0 = word[7:0];
    endtask

    // axi master, after each aclk edge
    task automatic finish_operation(int channel);
        current[channel] = -1;
        address_pending[channel] = 1'b0;
        if (channel == WRITE) begin
            data_pending = 1'b0;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_bready = 1'b0;
        end else begin
            s_axi_arvalid = 1'b0;
            s_axi_rready = 1'b0;
        end
    endtask

    task automatic note_transfer(int channel, int cycle, string what);
        int index;

        index = current[channel];
        if (!is_cut(index) && cycle != issue_cycle[channel] + 6)
            fail($sformatf("cycle %0d: %s of %s transferred %0d cycles after issue, 6 expected",
                           cycle, what, describe(index), cycle - issue_cycle[channel]));
        if (!address_pending[channel] && !(channel == WRITE && data_pending))
            transfer_edge[channel] = cycle;
    endtask

    task automatic run_master(int cycle);
        int index;

        response_moved[WRITE] = 1'b0;
        response_moved[READ] = 1'b0;

        // transfers at this edge
        if (s_axi_awvalid && last_awready) begin
            s_axi_awvalid = 1'b0;
            address_pending[WRITE] = 1'b0;
            note_transfer(WRITE, cycle, "write address");
        end
        if (s_axi_wvalid && last_wready) begin
            s_axi_wvalid = 1'b0;
            data_pending = 1'b0;
            note_transfer(WRITE, cycle, "write data");
        end
        if (s_axi_arvalid && last_arready) begin
            s_axi_arvalid = 1'b0;
            address_pending[READ] = 1'b0;
            note_transfer(READ, cycle, "read address");
        end
        if (s_axi_bready && last_bvalid) begin
            response_moved[WRITE] = 1'b1;
            index = current[WRITE];
            if (index < 0) begin
                fail($sformatf("cycle %0d: write response with no write outstanding", cycle));
            end else begin
                if (is_cut(index))
                    fail($sformatf("cycle %0d: %s answered, but the case has it cut by aresetn", cycle, describe(index)));
                else if (last_bresp !== axi_line[index][47:46])
                    fail($sformatf("cycle %0d: s_axi_bresp %0d for %s, %0d expected",
                                   cycle, last_bresp, describe(index), axi_line[index][47:46]));
                finish_operation(WRITE);
                channel_next[WRITE]++;
            end
        end
        if (s_axi_rready && last_rvalid) begin
            response_moved[READ] = 1'b1;
            index = current[READ];
            if (index < 0) begin
                fail($sformatf("cycle %0d: read response with no read outstanding", cycle));
            end else begin
                if (is_cut(index))
                    fail($sformatf("cycle %0d: %s answered, but the case has it cut by aresetn", cycle, describe(index)));
                else if (last_rresp !== axi_line[index][47:46] || last_rdata !== axi_line[index][31:0])
                    fail($sformatf("cycle %0d: %s returned s_axi_rdata %08h s_axi_rresp %0d, %08h and %0d expected",
                                   cycle, describe(index), last_rdata, last_rresp,
                                   axi_line[index][31:0], axi_line[index][47:46]));
                finish_operation(READ);
                channel_next[READ]++;
            end
        end

        // an aresetn drops whatever is in flight
        if (aresetn == 1'b0) begin
            for (int channel = 0; channel < 2; channel++) begin
                if (current[channel] >= 0) begin
                    if (!is_cut(current[channel]))
                        fail($sformatf("cycle %0d: %s is cut by aresetn, but the case expects its response",
                                       cycle, describe(current[channel])));
                    finish_operation(channel);
                    channel_next[channel]++;
                end
                while (channel_next[channel] < channel_total[channel]
                        && is_cut(channel_list[channel][channel_next[channel]])
                        && issue_of(channel_list[channel][channel_next[channel]]) <= cycle)
                    channel_next[channel]++;
            end
            return;
        end

        // response ready after the given delay
        if (current[WRITE] >= 0 && response_cycle[WRITE] >= 0 && !s_axi_bready
                && cycle >= response_cycle[WRITE] + 2 * ready_delay_of(current[WRITE]))
            s_axi_bready = 1'b1;
        if (current[READ] >= 0 && response_cycle[READ] >= 0 && !s_axi_rready
                && cycle >= response_cycle[READ] + 2 * ready_delay_of(current[READ]))
            s_axi_rready = 1'b1;

        // issue
        for (int channel = 0; channel < 2; channel++) begin
            if (current[channel] < 0 && channel_next[channel] < channel_total[channel]) begin
                index = channel_list[channel][channel_next[channel]];
                if (issue_of(index) <= cycle) begin
                    if (issue_of(index) < cycle)
                        fail($sformatf("cycle %0d: %s issued late, after the previous one of its kind or aresetn",
                                       cycle, describe(index)));
                    current[channel] = index;
                    issue_cycle[channel] = cycle;
                    transfer_edge[channel] = -1;
                    response_cycle[channel] = -1;
                    address_pending[channel] = 1'b1;
                    if (channel == WRITE) begin
                        data_pending = 1'b1;
                        s_axi_awaddr = axi_line[index][55:48];
                        s_axi_wdata = axi_line[index][31:0];
                        s_axi_wstrb = axi_line[index][59:56];
                        s_axi_awvalid = 1'b1;
                        s_axi_wvalid = 1'b1;
                        s_axi_bready = (ready_delay_of(index) == 0);
                    end else begin
                        s_axi_araddr = axi_line[index][55:48];
                        s_axi_arvalid = 1'b1;
                        s_axi_rready = (ready_delay_of(index) == 0);
                    end
                end
            end
        end
    endtask

    // axi protocol, every cycle
    task automatic check_response(int channel, int cycle, logic valid, logic last_valid, string name);
        int index;

        index = current[channel];
        if (!valid)
            return;
        if (last_valid && !response_moved[channel])
            return;
        if (index < 0 || transfer_edge[channel] < 0 || transfer_edge[channel] >= cycle || response_cycle[channel] >= 0) begin
            fail($sformatf("cycle %0d: %s rises with no transfer awaiting a response", cycle, name));
            return;
        end
        response_cycle[channel] = cycle;
        if (!is_cut(index) && cycle != issue_cycle[channel] + 8)
            fail($sformatf("cycle %0d: %s for %s came %0d cycles after issue, 8 expected",
                           cycle, name, describe(index), cycle - issue_cycle[channel]));
    endtask

    task automatic check_axi(int cycle);
        bit quiet;

        if (!axi_checked && cycle >= 2 && axi_held_low(cycle))
            axi_checked = 1'b1;
        quiet = axi_quiet(cycle);

        if (axi_checked) begin
            if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
                fail($sformatf("cycle %0d: unknown AXI ready or valid (aw %b w %b b %b ar %b r %b)", cycle,
                               s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
            if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
                fail($sformatf("cycle %0d: s_axi_bresp unknown with s_axi_bvalid high", cycle));
            if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
                fail($sformatf("cycle %0d: s_axi_rdata or s_axi_rresp unknown with s_axi_rvalid high", cycle));
            if (!axi_quiet(cycle) && $isunknown({s_axi_bresp, s_axi_rresp, s_axi_rdata}))
                fail($sformatf("cycle %0d: s_axi_bresp, s_axi_rresp or s_axi_rdata unknown", cycle));
        end

        if (axi_held_low(cycle) && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
            fail($sformatf("cycle %0d: AXI ready or valid high during aresetn (aw %b w %b b %b ar %b r %b)", cycle,
                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));

        if (axi_held_low(cycle) && axi_reset_sampled(cycle - (cycle % 2) - 6)
                && {s_axi_bresp, s_axi_rresp, s_axi_rdata} !== 36'b0)
            fail($sformatf("cycle %0d: AXI responses not cleared by aresetn (bresp %0d rresp %0d rdata %08h)", cycle,
                           s_axi_bresp, s_axi_rresp, s_axi_rdata));

        if (cycle % 2 == 0 && axi_checked && !quiet) begin
            if (last_bvalid && !response_moved[WRITE] && (!s_axi_bvalid || s_axi_bresp !== last_bresp))
                fail($sformatf("cycle %0d: write response changed before s_axi_bready", cycle));
            if (last_rvalid && !response_moved[READ]
                    && (!s_axi_rvalid || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp))
                fail($sformatf("cycle %0d: read response changed before s_axi_rready", cycle));
            if (s_axi_rdata !== last_rdata && !(s_axi_rvalid && (!last_rvalid || response_moved[READ])))
                fail($sformatf("cycle %0d: s_axi_rdata changed from %08h to %08h between reads", cycle,
                               last_rdata, s_axi_rdata));
            if ((s_axi_awready && !address_pending[WRITE]) || (s_axi_wready && !data_pending)
                    || (s_axi_arready && !address_pending[READ]))
                fail($sformatf("cycle %0d: AXI ready high with nothing to accept (aw %b w %b ar %b)", cycle,
                               s_axi_awready, s_axi_wready, s_axi_arready));
            check_response(WRITE, cycle, s_axi_bvalid, last_bvalid, "s_axi_bvalid");
            check_response(READ, cycle, s_axi_rvalid, last_rvalid, "s_axi_rvalid");
        end

        last_awready = s_axi_awready;
        last_wready = s_axi_wready;
        last_arready = s_axi_arready;
        last_bvalid = s_axi_bvalid;
        last_bresp = s_axi_bresp;
        last_rvalid = s_axi_rvalid;
        last_rdata = s_axi_rdata;
        last_rresp = s_axi_rresp;
    endtask

    // detector outputs, every cycle
    task automatic check_stream(int stream, int cycle, logic valid, logic [23:0] value);
        logic [63:0] line;
        logic [23:0] mask;
        int          index;

        mask = (stream == LE) ? 24'hffffff : 24'h3;
        if ($isunknown(valid) || $isunknown(value)) begin
            fail($sformatf("cycle %0d: %s or its valid unknown", cycle, stream_name(stream)));
            return;
        end

        while (next_line[stream] < expected_count[stream] && int'(expected_line(stream, next_line[stream])[63:32]) < cycle) begin
            fail($sformatf("cycle %0d: %s line %0d, due in cycle %0d, was never seen", cycle, stream_name(stream),
                           next_line[stream], expected_line(stream, next_line[stream])[63:32]));
            next_line[stream]++;
        end

        index = next_line[stream];
        if (index < expected_count[stream])
            line = expected_line(stream, index);
        else
            line = {32'hffffffff, 32'h0};

        if (valid) begin
            if (int'(line[63:32]) == cycle) begin
                compared[stream]++;
                if ((value & mask) !== (line[23:0] & mask)) begin
                    mismatched[stream]++;
                    fail($sformatf("cycle %0d: %s %s, %s expected (line %0d)", cycle, stream_name(stream),
                                   value_text(stream, value), value_text(stream, line[23:0]), index));
                end
                next_line[stream]++;
            end else if (index < expected_count[stream]) begin
                fail($sformatf("cycle %0d: %s valid with %s, but line %0d is due in cycle %0d", cycle,
                               stream_name(stream), value_text(stream, value), index, line[63:32]));
            end else begin
                fail($sformatf("cycle %0d: %s valid with %s after every line was seen", cycle,
                               stream_name(stream), value_text(stream, value)));
            end
            held[stream] = value & mask;
        end else begin
            if (int'(line[63:32]) == cycle) begin
                fail($sformatf("cycle %0d: %s line %0d (%s) due, valid low", cycle, stream_name(stream),
                               index, value_text(stream, line[23:0])));
                next_line[stream]++;
            end
            if ((value & mask) !== held[stream])
                fail($sformatf("cycle %0d: %s moved to %s with valid low, held %s", cycle, stream_name(stream),
                               value_text(stream, value), value_text(stream, held[stream])));
        end
    endtask

    task automatic check_core(int cycle);
        int latency;

        // outputs cleared one edge after rst_n is sampled low
        if (cycle >= 1 && core_reset_sampled(cycle - 1)) begin
            core_checked = 1'b1;
            held[PD] = '0;
            held[LE] = '0;
            held[FD] = '0;
        end

        if (core_checked) begin
            check_stream(PD, cycle, pd_valid, {22'b0, pd_decision});
            check_stream(LE, cycle, le_valid, {le_timing, le_gain, le_baseline});
            check_stream(FD, cycle, fd_valid, {22'b0, fd_data});

            if (pd_valid === 1'b1) begin
                latency = pairs_accepted - 1 - decisions_seen + 2;
                decisions_seen++;
                if (latency < latency_low)
                    latency_low = latency;
                if (latency > latency_high)
                    latency_high = latency;
            end
            if (fd_valid === 1'b1) begin
                if (fd_seen == 0)
                    first_fd_cycle = cycle;
                if (fd_since_reset == 0)
                    first_fd_pairs = pairs_accepted;
                last_fd_cycle = cycle;
                last_fd_pairs = pairs_accepted;
                fd_seen++;
                fd_since_reset++;
            end
        end

        // pair sampled at this edge
        if (core_reset_sampled(cycle)) begin
            sampled_high_run = 0;
            pairs_accepted = 0;
            pairs_dropped = 0;
            decisions_seen = 0;
            fd_since_reset = 0;
        end else begin
            sampled_high_run++;
            if (sampled_high_run >= 3 && line_at(cycle - 1)[29])
                pairs_accepted++;
            else if (sampled_high_run >= 3)
                pairs_dropped++;
        end
    endtask

    task automatic report_end();
        string prefix [3] = '{"pd", "le", "fd"};

        for (int stream = 0; stream < 3; stream++)
            if (next_line[stream] < expected_count[stream])
                fail($sformatf("end: %0d %s lines from line %0d (cycle %0d) on were never seen",
                               expected_count[stream] - next_line[stream], stream_name(stream),
                               next_line[stream], expected_line(stream, next_line[stream])[63:32]));

        for (int channel = 0; channel < 2; channel++) begin
            string kind;

            kind = (channel == WRITE) ? "writes" : "reads";
            if (current[channel] >= 0 && !is_cut(current[channel]))
                fail($sformatf("end: %s still outstanding", describe(current[channel])));
            if (channel_next[channel] + (current[channel] >= 0 ? 1 : 0) < channel_total[channel])
                fail($sformatf("end: %0d %s never issued", channel_total[channel] - channel_next[channel], kind));
        end

        if (latency_high < 0) begin
            fail("end: no early decision was seen, so early_latency_cycles was not measured");
        end else begin
            if (latency_low != latency_high)
                fail($sformatf("end: early latency varied from %0d to %0d cycles", latency_low, latency_high));
            $display("FIGURE early_latency_cycles %0d", latency_high);
            $display("MEASURED early_latency_min_cycles %0d", latency_low);
            $display("MEASURED early_latency_max_cycles %0d", latency_high);
        end

        // printed as MEASURED because the sign-off command records every FIGURE against runs/signoff.csv
        $display("MEASURED valid_cycles %0d", pairs_accepted);
        $display("MEASURED dropped_cycles %0d", pairs_dropped);
        for (int stream = 0; stream < 3; stream++) begin
            $display("MEASURED %s_compared %0d", prefix[stream], compared[stream]);
            $display("MEASURED %s_mismatched %0d", prefix[stream], mismatched[stream]);
        end
        if (fd_since_reset >= 2)
            $display("MEASURED final_bits_per_valid_cycle %.4f",
                     2.0 * fd_since_reset / (last_fd_pairs - first_fd_pairs + 1));

        if (meta[5] == 32'd1) begin
            if (fd_seen < 2)
                fail("end: too few final decisions to measure throughput_gbps");
            else
                $display("FIGURE throughput_gbps %.4f", 2.0 * fd_seen / ((last_fd_cycle - first_fd_cycle + 1) * period_ns));
        end
    endtask

    task automatic run_case();
        $display("test %s: %0d cycles, %0d AXI operations, %0d/%0d/%0d expected pd/le/fd outputs, clk %.3f ns",
                 test_name, cycles, operations, expected_count[PD], expected_count[LE], expected_count[FD], period_ns);

        for (int stream = 0; stream < 3; stream++) begin
            next_line[stream] = 0;
            held[stream] = '0;
            compared[stream] = 0;
            mismatched[stream] = 0;
        end
        core_checked = 1'b0;
        axi_checked = 1'b0;
        first_fd_cycle = 0;
        last_fd_cycle = 0;
        fd_seen = 0;
        fd_since_reset = 0;
        first_fd_pairs = 0;
        last_fd_pairs = 0;
        sampled_high_run = 0;
        pairs_accepted = 0;
        pairs_dropped = 0;
        decisions_seen = 0;
        latency_low = 1 << 30;
        latency_high = -1;
        for (int channel = 0; channel < 2; channel++) begin
            channel_next[channel] = 0;
            current[channel] = -1;
            issue_cycle[channel] = 0;
            transfer_edge[channel] = -1;
            response_cycle[channel] = -1;
            address_pending[channel] = 1'b0;
            response_moved[channel] = 1'b0;
        end
        data_pending = 1'b0;
        last_awready = 1'b0;
        last_wready = 1'b0;
        last_arready = 1'b0;
        last_bvalid = 1'b0;
        last_bresp = 2'b0;
        last_rvalid = 1'b0;
        last_rdata = 32'b0;
        last_rresp = 2'b0;

        s_axi_awaddr = 8'h0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = 32'h0;
        s_axi_wstrb = 4'h0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_araddr = 8'h0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h0;

        // line 0 is also what edge 0 samples
        drive_inputs(0);

        fork
            run_clocks();
            run_watchdog();
        join_none

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #(period_ns / 4);
            drive_inputs(cycle);
            if (cycle % 2 == 0)
                run_master(cycle);

            #(period_ns / 2);
            check_axi(cycle);
            check_core(cycle);
            if (errors >= ERROR_LIMIT) begin
                $display("stopped at cycle %0d after %0d errors", cycle, errors);
                break;
            end
        end

        report_end();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
    endtask

    initial begin
        string problem;

        errors = 0;
        clock_edge = 0;
        period_ns = 1.176;
        test_name = "";
        problem = "";
        clk = 1'b0;
        aclk = 1'b0;

        if (!$value$plusargs("test=%s", test_name)) begin
            problem = "no +test=NAME given";
        end else begin
            void'($value$plusargs("period_ns=%f", period_ns));
            load_case(problem);
        end

        if (problem != "") begin
            $display("ERROR %s", problem);
            $display("BENCH FAIL");
        end else begin
            run_case();
        end
        $finish;
    end

endmodule
