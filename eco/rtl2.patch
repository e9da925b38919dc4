--- a/rtl/cqs_ahb_regs.sv
+++ b/rtl/cqs_ahb_regs.sv
@@ -30,7 +30,7 @@
   input  logic [7:0]  qnt_rdata
 );
 
-  localparam logic [31:0] VERSION = 32'h0001_0000;
+  localparam logic [31:0] VERSION = 32'h0001_0002;
 
   // AHB cycles after ahb_hresetn before the first request, enough for a
   // request seen by the core just before the reset to show as core_busy
--- a/rtl/cqs_ingress.sv
+++ b/rtl/cqs_ingress.sv
@@ -45,8 +45,6 @@
 
   logic     ready;
   logic     accept;
-  logic     reserved_set;
-  logic     accept_good;
   pointer_t alloc_ptr;
   pointer_t issue_ptr;
   pointer_t write_ptr;
@@ -54,23 +52,17 @@
   held_t    incoming;
   held_t [DEPTH-1:0] held;
 
-  // reserved dword 2 drops the completion. Its two free entries wait in the spare pair for
-  // the next completion, which keeps the data check off the pool and the load enables.
-  logic   spare_valid;
-  index_t spare_first;
-  index_t spare_second;
-  logic   spare_next;
-
+  // Dword 2 (SQ head pointer and SQ identifier) is not checked: every completion taken is
+  // stored, and the capsule builder writes its own stamps there. No completion is dropped,
+  // so the drop pulse to CPL_DROP stays low.
   assign cpl_ready = core_rst_n & ready;
   assign accept = cpl_valid & cpl_ready;
-  assign reserved_set = |cpl_data[95:64];
-  assign accept_good = accept & !reserved_set;
-  assign take = accept & !spare_valid;
-  assign reserve = accept_good;
-  assign spare_next = accept ? reserved_set : spare_valid;
+  assign take = accept;
+  assign reserve = accept;
+  assign cpl_drop_inc = 1'b0;
 
-  assign incoming = '{free_second: spare_valid ? spare_second : pool_second,
-                      free_first:  spare_valid ? spare_first : pool_first,
+  assign incoming = '{free_second: pool_second,
+                      free_first:  pool_first,
                       queue_word:  cpl_data[159:128],
                       dword3:      cpl_data[127:96],
                       dword1:      cpl_data[63:32],
@@ -127,30 +119,19 @@
   assign free_valid = append_result.valid & append_result.third_valid;
   assign free_index = append_result.third_index;
 
-  assign count_next = alloc_ptr - write_ptr + pointer_t'(accept_good) - pointer_t'(append_result.valid);
-
-  always_ff @(posedge core_clk) begin
-    if (!spare_valid) begin
-      spare_first <= pool_first;
-      spare_second <= pool_second;
-    end
-  end
+  assign count_next = alloc_ptr - write_ptr + pointer_t'(accept) - pointer_t'(append_result.valid);
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       ready <= 1'b0;
       append_waited <= '0;
-      spare_valid <= 1'b0;
-      cpl_drop_inc <= 1'b0;
       alloc_ptr <= '0;
       issue_ptr <= '0;
       write_ptr <= '0;
     end else begin
-      cpl_drop_inc <= accept & reserved_set;
-      spare_valid <= spare_next;
       ready <= core_ready_next & room & (count_next < pointer_t'(DEPTH))
-             & (spare_next | (take ? pool_after_take : pool_after_idle));
-      if (accept_good)
+             & (take ? pool_after_take : pool_after_idle);
+      if (accept)
         alloc_ptr <= alloc_ptr + 1'b1;
       if (append_ack)
         issue_ptr <= issue_ptr + 1'b1;
