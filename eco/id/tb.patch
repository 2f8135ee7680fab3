--- a/tb/pewter_vd_tb.sv
+++ b/tb/pewter_vd_tb.sv
@@ -13,6 +13,9 @@
     localparam int FD = 2;
     localparam int WRITE = 0;
     localparam int READ = 1;
+    localparam logic [5:0] ID_INDEX = 6'd63;
+    localparam logic [15:0] BLOCK_CODE = 16'h5644;
+    localparam logic [7:0] LAYOUT_REVISION = 8'h13;
 
     logic        clk;
     logic        aclk;
@@ -91,7 +94,7 @@
     // case files
     string       test_name;
     real         period_ns;
-    logic [31:0] meta [0:5];
+    logic [31:0] meta [0:6];
     logic [31:0] drive [0:MAX_CYCLES-1];
     logic [95:0] axi_line [0:MAX_OPERATIONS-1];
     logic [63:0] expected_pd [0:MAX_OUTPUTS-1];
@@ -131,13 +134,20 @@
     int          channel_total [2];
     int          channel_next [2];
     int          current [2];
+    int          following [2];
     int          issue_cycle [2];
+    int          following_issue_cycle [2];
     int          transfer_edge [2];
     int          response_cycle [2];
     bit          address_pending [2];
     bit          data_pending;
     bit          response_moved [2];
 
+    // identification register
+    logic [31:0] id_value;
+    int          id_total [2];
+    int          id_checked [2];
+
     // slave outputs seen before the current aclk edge
     logic        last_awready;
     logic        last_wready;
@@ -230,6 +240,10 @@
         return axi_line[index][32];
     endfunction
 
+    function automatic bit is_id(int index);
+        return axi_line[index][55:50] == ID_INDEX;
+    endfunction
+
     function automatic string describe(int index);
         string kind;
 
@@ -265,9 +279,9 @@
         problem = "";
 
         folder = {"tests/cases/", test_name, "/"};
-        for (int i = 0; i < 6; i++)
+        for (int i = 0; i < 7; i++)
             meta[i] = '0;
-        $readmemh({folder, "meta.hex"}, meta, 0, 5);
+        $readmemh({folder, "meta.hex"}, meta, 0, 6);
         cycles = int'(meta[0]);
         operations = int'(meta[1]);
         expected_count[PD] = int'(meta[2]);
@@ -278,6 +292,11 @@
             problem = $sformatf("case %s: %smeta.hex gives no cycles", test_name, folder);
             return;
         end
+        if (meta[6] == 0 || meta[6] > 255 || $isunknown(meta[6])) begin
+            problem = $sformatf("case %s: %smeta.hex gives no class count on line 6", test_name, folder);
+            return;
+        end
+        id_value = {BLOCK_CODE, meta[6][7:0], LAYOUT_REVISION};
         if (cycles > MAX_CYCLES || operations > MAX_OPERATIONS || expected_count[PD] > MAX_OUTPUTS
                 || expected_count[LE] > MAX_OUTPUTS || expected_count[FD] > MAX_OUTPUTS) begin
             problem = $sformatf("case %s is larger than the bench's arrays", test_name);
@@ -296,13 +315,19 @@
 
         channel_total[WRITE] = 0;
         channel_total[READ] = 0;
+        id_total[WRITE] = 0;
+        id_total[READ] = 0;
         for (int i = 0; i < operations; i++) begin
             if (kind_of(i) == 1) begin
                 channel_list[WRITE][channel_total[WRITE]] = i;
                 channel_total[WRITE]++;
+                if (is_id(i) && !is_cut(i))
+                    id_total[WRITE]++;
             end else if (kind_of(i) == 2) begin
                 channel_list[READ][channel_total[READ]] = i;
                 channel_total[READ]++;
+                if (is_id(i) && !is_cut(i))
+                    id_total[READ]++;
             end else
                 fail($sformatf("axi.hex line %0d has kind %0d", i, kind_of(i)));
         end
@@ -322,23 +347,52 @@
 
     // axi master, after each aclk edge
     task automatic finish_operation(int channel);
-        current[channel] = -1;
-        address_pending[channel] = 1'b0;
-        if (channel == WRITE) begin
-            data_pending = 1'b0;
-            s_axi_awvalid = 1'b0;
-            s_axi_wvalid = 1'b0;
-            s_axi_bready = 1'b0;
-        end else begin
-            s_axi_arvalid = 1'b0;
-            s_axi_rready = 1'b0;
+        // an operation issued behind this one takes its place, its address still pending
+        current[channel] = following[channel];
+        issue_cycle[channel] = following_issue_cycle[channel];
+        following[channel] = -1;
+        transfer_edge[channel] = -1;
+        response_cycle[channel] = -1;
+        if (channel == WRITE)
+            s_axi_bready = (current[WRITE] >= 0 && ready_delay_of(current[WRITE]) == 0);
+        else
+            s_axi_rready = (current[READ] >= 0 && ready_delay_of(current[READ]) == 0);
+        if (current[channel] < 0) begin
+            address_pending[channel] = 1'b0;
+            if (channel == WRITE) begin
+                data_pending = 1'b0;
+                s_axi_awvalid = 1'b0;
+                s_axi_wvalid = 1'b0;
+            end else begin
+                s_axi_arvalid = 1'b0;
+            end
+        end
+    endtask
+
+    // ID against its definition, besides the case's expected line
+    task automatic check_id(int channel, int cycle, int index);
+        if (channel == READ) begin
+            if (axi_line[index][31:0] !== id_value || axi_line[index][47:46] !== 2'd0)
+                fail($sformatf("case expects %08h with response %0d for %s, ID is %08h with OKAY",
+                               axi_line[index][31:0], axi_line[index][47:46], describe(index), id_value));
+            if (last_rdata !== id_value || last_rresp !== 2'd0)
+                fail($sformatf("cycle %0d: ID %s returned %08h with response %0d, %08h with OKAY expected",
+                               cycle, describe(index), last_rdata, last_rresp, id_value));
+        end else if (last_bresp !== 2'd2) begin
+            fail($sformatf("cycle %0d: ID %s answered response %0d, SLVERR expected", cycle, describe(index), last_bresp));
         end
+        id_checked[channel]++;
     endtask
 
     task automatic note_transfer(int channel, int cycle, string what);
         int index;
 
         index = current[channel];
+        if (following[channel] >= 0) begin
+            fail($sformatf("cycle %0d: %s of %s accepted while %s awaits its response", cycle, what,
+                           describe(following[channel]), describe(index)));
+            return;
+        end
         if (!is_cut(index) && cycle != issue_cycle[channel] + 6)
             fail($sformatf("cycle %0d: %s of %s transferred %0d cycles after issue, 6 expected",
                            cycle, what, describe(index), cycle - issue_cycle[channel]));
@@ -379,6 +433,8 @@
                 else if (last_bresp !== axi_line[index][47:46])
                     fail($sformatf("cycle %0d: s_axi_bresp %0d for %s, %0d expected",
                                    cycle, last_bresp, describe(index), axi_line[index][47:46]));
+                if (is_id(index) && !is_cut(index))
+                    check_id(WRITE, cycle, index);
                 finish_operation(WRITE);
                 channel_next[WRITE]++;
             end
@@ -395,6 +451,8 @@
                     fail($sformatf("cycle %0d: %s returned s_axi_rdata %08h s_axi_rresp %0d, %08h and %0d expected",
                                    cycle, describe(index), last_rdata, last_rresp,
                                    axi_line[index][31:0], axi_line[index][47:46]));
+                if (is_id(index) && !is_cut(index))
+                    check_id(READ, cycle, index);
                 finish_operation(READ);
                 channel_next[READ]++;
             end
@@ -403,7 +461,7 @@
         // an aresetn drops whatever is in flight
         if (aresetn == 1'b0) begin
             for (int channel = 0; channel < 2; channel++) begin
-                if (current[channel] >= 0) begin
+                while (current[channel] >= 0) begin
                     if (!is_cut(current[channel]))
                         fail($sformatf("cycle %0d: %s is cut by aresetn, but the case expects its response",
                                        cycle, describe(current[channel])));
@@ -426,18 +484,33 @@
                 && cycle >= response_cycle[READ] + 2 * ready_delay_of(current[READ]))
             s_axi_rready = 1'b1;
 
-        // issue
+        // issue, as soon as the previous operation's address and data have transferred
         for (int channel = 0; channel < 2; channel++) begin
-            if (current[channel] < 0 && channel_next[channel] < channel_total[channel]) begin
-                index = channel_list[channel][channel_next[channel]];
+            int position;
+            bit channel_free;
+
+            position = channel_next[channel] + (current[channel] >= 0 ? 1 : 0);
+            channel_free = current[channel] < 0 || (following[channel] < 0 && !address_pending[channel]
+                                                    && !(channel == WRITE && data_pending));
+            if (channel_free && position < channel_total[channel]) begin
+                index = channel_list[channel][position];
                 if (issue_of(index) <= cycle) begin
                     if (issue_of(index) < cycle)
                         fail($sformatf("cycle %0d: %s issued late, after the previous one of its kind or aresetn",
                                        cycle, describe(index)));
-                    current[channel] = index;
-                    issue_cycle[channel] = cycle;
-                    transfer_edge[channel] = -1;
-                    response_cycle[channel] = -1;
+                    if (current[channel] < 0) begin
+                        current[channel] = index;
+                        issue_cycle[channel] = cycle;
+                        transfer_edge[channel] = -1;
+                        response_cycle[channel] = -1;
+                        if (channel == WRITE)
+                            s_axi_bready = (ready_delay_of(index) == 0);
+                        else
+                            s_axi_rready = (ready_delay_of(index) == 0);
+                    end else begin
+                        following[channel] = index;
+                        following_issue_cycle[channel] = cycle;
+                    end
                     address_pending[channel] = 1'b1;
                     if (channel == WRITE) begin
                         data_pending = 1'b1;
@@ -446,11 +519,9 @@
                         s_axi_wstrb = axi_line[index][59:56];
                         s_axi_awvalid = 1'b1;
                         s_axi_wvalid = 1'b1;
-                        s_axi_bready = (ready_delay_of(index) == 0);
                     end else begin
                         s_axi_araddr = axi_line[index][55:48];
                         s_axi_arvalid = 1'b1;
-                        s_axi_rready = (ready_delay_of(index) == 0);
                     end
                 end
             end
@@ -651,8 +722,13 @@
             kind = (channel == WRITE) ? "writes" : "reads";
             if (current[channel] >= 0 && !is_cut(current[channel]))
                 fail($sformatf("end: %s still outstanding", describe(current[channel])));
-            if (channel_next[channel] + (current[channel] >= 0 ? 1 : 0) < channel_total[channel])
+            if (following[channel] >= 0 && !is_cut(following[channel]))
+                fail($sformatf("end: %s still outstanding", describe(following[channel])));
+            if (channel_next[channel] + (current[channel] >= 0 ? 1 : 0) + (following[channel] >= 0 ? 1 : 0)
+                    < channel_total[channel])
                 fail($sformatf("end: %0d %s never issued", channel_total[channel] - channel_next[channel], kind));
+            if (id_checked[channel] != id_total[channel])
+                fail($sformatf("end: %0d of %0d ID %s checked", id_checked[channel], id_total[channel], kind));
         end
 
         if (latency_high < 0) begin
@@ -672,6 +748,8 @@
             $display("MEASURED %s_compared %0d", prefix[stream], compared[stream]);
             $display("MEASURED %s_mismatched %0d", prefix[stream], mismatched[stream]);
         end
+        $display("MEASURED id_reads_checked %0d", id_checked[READ]);
+        $display("MEASURED id_writes_checked %0d", id_checked[WRITE]);
         if (fd_since_reset >= 2)
             $display("MEASURED final_bits_per_valid_cycle %.4f",
                      2.0 * fd_since_reset / (last_fd_pairs - first_fd_pairs + 1));
@@ -711,7 +789,10 @@
         for (int channel = 0; channel < 2; channel++) begin
             channel_next[channel] = 0;
             current[channel] = -1;
+            following[channel] = -1;
             issue_cycle[channel] = 0;
+            following_issue_cycle[channel] = 0;
+            id_checked[channel] = 0;
             transfer_edge[channel] = -1;
             response_cycle[channel] = -1;
             address_pending[channel] = 1'b0;
