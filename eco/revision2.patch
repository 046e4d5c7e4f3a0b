diff --git a/rtl/crb_revision.sv b/rtl/crb_revision.sv
--- a/rtl/crb_revision.sv
+++ b/rtl/crb_revision.sv
@@ -1,20 +1,30 @@
 // Metal-programmable revision
 
 module crb_revision #(
-  parameter logic [7:0] REVISION = 8'd1
+  parameter logic [7:0] REVISION = 8'd2
 ) (
   output logic [7:0] revision
 );
 
 `ifdef CRB_KIT_CELLS
+  // Name each pair after its bit in revision 1, whose layout holds the cells, so that a revision
+  // change moves only the output's metal and every cell keeps its instance name
+  localparam logic [7:0] LAYOUT_REVISION = 8'd1;
+
   // Keep both cells of each pair: the open one is the other value of its bit for a metal change
   for (genvar b = 0; b < 8; b++) begin : g_bit
-    if (REVISION[b]) begin : g_one
-      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H (revision[b]));
-      (* keep *) TIELOx1_ASAP7_75t_L u_low (.L ());
+    if (LAYOUT_REVISION[b]) begin : g_one
+      logic high;
+      logic low;
+      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H (high));
+      (* keep *) TIELOx1_ASAP7_75t_L u_low (.L (low));
+      assign revision[b] = REVISION[b] ? high : low;
     end else begin : g_zero
-      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H ());
-      (* keep *) TIELOx1_ASAP7_75t_L u_low (.L (revision[b]));
+      logic high;
+      logic low;
+      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H (high));
+      (* keep *) TIELOx1_ASAP7_75t_L u_low (.L (low));
+      assign revision[b] = REVISION[b] ? high : low;
     end
   end
 `else
diff --git a/rtl/crb_searcher.sv b/rtl/crb_searcher.sv
--- a/rtl/crb_searcher.sv
+++ b/rtl/crb_searcher.sv
@@ -473,10 +473,11 @@
     end
   end
 
+  // Count reseeds, saturating at 0xFFFF
   always_ff @(posedge clk) begin
     if (rst)
       reseed_count <= '0;
-    else if (reseed_post)
+    else if (reseed_post && reseed_count != 16'hFFFF)
       reseed_count <= reseed_count + 1'b1;
   end
 
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -146,6 +146,12 @@
 ``reg_rst_n`` on, and ``reg_rdata`` holds still while ``reg_ack`` is high after a
 read. The same rules are written as assertions for simulators that run them.
 
+A reseed count that a run checks in ``SEARCH_STATUS`` is read again at the end
+of the run, unless a core reset came in between, and must not be lower. No run
+comes near the count's saturation at 0xFFFF, so this read catches only a count
+that is cleared or wraps early. The saturation itself is covered by a formal
+proof of the searcher's counter.
+
 Register files
 --------------
 
diff --git a/tb/crb_tb.sv b/tb/crb_tb.sv
--- a/tb/crb_tb.sv
+++ b/tb/crb_tb.sv
@@ -106,6 +106,7 @@
   endfunction
 
   task automatic finish_run();
+    expect_reseeds_kept();
     repeat (20) @(posedge clk);
     $display("summary: %0d outputs checked, %0d bit-exact, %0d errors", checked_outputs, checked_exact, errors);
     if (errors == 0) begin
@@ -131,6 +132,9 @@
   int  clear_at = -1;
   bit  clear_config = 1'b0;
 
+  // Reseed count of each slice at its last read, -1 where none was read since the core reset
+  int  reseeds_read[8] = '{default: -1};
+
   // Lanes in use, paused, and checked bit-exactly against the loop model
   bit  lane_on[8] = '{default: 0};
   bit  lane_ready[8] = '{default: 0};
@@ -149,6 +153,7 @@
     quiet_to[0] = 32'h7FFF_FFFF;
     clear_at = cycle + 6;
     clear_config = 1'b1;
+    reseeds_read = '{default: -1};
     history_relax();
   endtask
 
@@ -1317,7 +1322,7 @@
       reg_write32(start_writes[index][43:32], start_writes[index][31:0]);
     start_writes = {};
     reg_read32(ADDR_ID, id);
-    if (id[31:16] != 16'h4352 || id[15:8] != 8'd1)
+    if (id[31:16] != 16'h4352 || id[15:8] != 8'd2)
       fail($sformatf("ID reads 0x%08h", id));
     if (id[7:0] == 16 || id[7:0] == 32 || id[7:0] == 64) begin
       fft_points = id[7:0];
diff --git a/tb/crb_tb_runs.svh b/tb/crb_tb_runs.svh
--- a/tb/crb_tb_runs.svh
+++ b/tb/crb_tb_runs.svh
@@ -89,6 +89,21 @@
       fail($sformatf("%s: slice %0d counted %0d reseeds, expected %0d to %0d", what, slice, data[31:16], low, high));
     if (data[15:0] != 0)
       fail($sformatf("%s: slice %0d still has busy positions 0x%04h", what, slice, data[15:0]));
+    reseeds_read[slice] = data[31:16];
+  endtask
+
+  // Read again at the end of a run every count read since the core reset: none may have fallen
+  task automatic expect_reseeds_kept();
+    logic [31:0] data;
+    for (int slice = 0; slice < 8; slice++) begin
+      if (reseeds_read[slice] < 0) continue;
+      reg_read32(slice_addr(slice, SEARCH_STATUS), data);
+      $display("cycle %0d: end of run: slice %0d counted %0d reseeds, %0d at the last read", cycle, slice,
+               data[31:16], reseeds_read[slice]);
+      if (data[31:16] < reseeds_read[slice])
+        fail($sformatf("end of run: slice %0d counted %0d reseeds, fewer than the %0d read before", slice,
+                       data[31:16], reseeds_read[slice]));
+    end
   endtask
 
   // LOCK_STATUS of one slice
@@ -2013,7 +2028,7 @@
 
     // Reset values of every register
     $display("cycle %0d: registers: reset values", cycle);
-    reg_expect(ADDR_ID, {16'h4352, 8'd1, 8'(fft_points)}, "ID");
+    reg_expect(ADDR_ID, {16'h4352, 8'd2, 8'(fft_points)}, "ID");
     reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
     reg_expect(ADDR_STATUS, 32'h1, "STATUS");
     reg_expect(ADDR_MBIST_CTRL, 32'h0, "MBIST_CTRL");
