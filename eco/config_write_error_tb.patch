--- a/tb/zsf_tb.sv
+++ b/tb/zsf_tb.sv
@@ -1356,13 +1356,18 @@
         fail($sformatf("write of unmapped address %h: status %b value %h, expected error and done with value 0", address, status[1:0], value));
       return;
     end
+    if (address == 19) begin
+      if (status[1:0] != 2'b11 || value != 0)
+        fail($sformatf("write of read-only CONFIG with %h: status %b value %h, expected error and done with value 0", data, status[1:0], value));
+      return;
+    end
     if (status[1:0] != 2'b01)
       fail($sformatf("write of register %h: status %b, expected done", address, status[1:0]));
     if (address == 12 || address == 14)
       model.corrected_count[(address - 12) / 2] = 0;
     else if (address == 13 || address == 15)
       model.uncorrectable_count[(address - 13) / 2] = 0;
-    else if (address != 19)
+    else
       register_image[address] = data & register_mask(address);
     if (address >= 16 && address <= 18)
       model.set_injection(register_image[16], register_image[17], register_image[18]);
--- a/tb/zsf_tb_tests.svh
+++ b/tb/zsf_tb_tests.svh
@@ -1248,7 +1248,7 @@
   task automatic test_ring();
     int length;
 
-    // reset values, unmapped addresses
+    // reset values, unmapped addresses, read-only CONFIG
     check_all_registers();
     register_read(8'h14);
     register_read(8'h3f);
@@ -1256,6 +1256,8 @@
     register_read(8'hff);
     register_write(8'h14, 8'h5a);
     register_write(8'hff, 8'ha5);
+    register_write(8'h13, 8'h5a);
+    register_read(8'h13);
     check_all_registers();
 
     // write and read back every register
