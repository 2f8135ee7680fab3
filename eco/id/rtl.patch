--- a/rtl/vd_regs.v
+++ b/rtl/vd_regs.v
@@ -31,6 +31,13 @@
     localparam [1:0] OKAY = 2'b00;
     localparam [1:0] SLVERR = 2'b10;
 
+    // identification register, read-only at offset 0xFC: block code, NUM_CLASSES, layout revision
+    localparam [5:0]  ID_INDEX = 6'd63;
+    localparam [15:0] BLOCK_CODE = 16'h5644;
+    localparam [7:0]  CLASS_COUNT = NUM_CLASSES;
+    localparam [7:0]  LAYOUT_REVISION = 8'h13;
+    localparam [31:0] ID_VALUE = {BLOCK_CODE, CLASS_COUNT, LAYOUT_REVISION};
+
     // reset port register and tree
     (* keep *) reg reset_sample;
     (* keep *) reg reset_level1;
@@ -212,12 +219,15 @@
     assign ftarget = {ftarget1, ftarget0};
 
     // read channel
+    // ID is ORed in at the response registers' inputs, as the metal-only patch wires it from spare gates. The
+    // read mux and the write side are unchanged, so a write to 0xFC still answers SLVERR.
     reg read_transfer;
 
     wire read_busy = s_axi_arready | read_transfer | s_axi_rvalid;
     wire read_start = live & read_address_valid & ~read_busy;
     wire read_commit = live & read_transfer;
     wire read_mapped = (read_index <= LAST_INDEX);
+    wire read_id = (read_index == ID_INDEX);
 
     always @(posedge aclk) begin
         s_axi_arready <= read_start;
@@ -254,8 +264,8 @@
             s_axi_rdata <= 32'd0;
             s_axi_rresp <= OKAY;
         end else if (read_commit) begin
-            s_axi_rdata <= read_value;
-            s_axi_rresp <= read_mapped ? OKAY : SLVERR;
+            s_axi_rdata <= read_value | (read_id ? ID_VALUE : 32'd0);
+            s_axi_rresp <= (read_mapped | read_id) ? OKAY : SLVERR;
         end
     end
 
