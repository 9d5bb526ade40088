Release 1.4 metal fix: a write to CONFIG is answered as an access outside the register map.

--- a/rtl/zsf_regs.sv
+++ b/rtl/zsf_regs.sv
@@ -58,6 +58,7 @@
   logic       capture_q;
   logic       write_due;
   logic       in_map;
+  logic       config_write;
   logic [7:0] read_value;
 
   logic [7:0][7:0] slot_byte;
@@ -99,6 +100,9 @@
   assign write_due = access_due && access_write;
   assign in_map = access_address <= AddrConfig;
 
+  // A write to the read-only CONFIG is answered as outside the map.
+  assign config_write = access_write && access_address == AddrConfig;
+
   // The register clock gates also open during reset. A simulation that starts
   // with the reset already low sees no reset edge, and the gated registers
   // would otherwise keep their initial values.
@@ -277,7 +281,7 @@
       read_value = {inject_bit[0][5], 2'd0, inject_bit[0][4:0]};
     end else if (access_address == AddrInjectBit1) begin
       read_value = {inject_bit[1][5], 2'd0, inject_bit[1][4:0]};
-    end else if (access_address == AddrConfig) begin
+    end else if (access_address == AddrConfig && !access_write) begin
       read_value = 8'(TRACKER_DEPTH);
     end
   end
@@ -294,7 +298,7 @@
 
   always_ff @(posedge reply_clk) begin
     reply_data <= read_value;
-    reply_error <= !in_map;
+    reply_error <= !in_map || config_write;
   end
 
 endmodule
