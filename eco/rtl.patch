--- a/rtl/cqs_capsule.sv
+++ b/rtl/cqs_capsule.sv
@@ -155,6 +155,16 @@
   logic       advance_ready;
   logic       status_ready;
 
+  // A capsule whose CQE status field is not zero is offered to its bank as
+  // if nothing were pending behind it, so that the bank raises the
+  // solicited-event flag. Each slot's bit is gated ahead of the select, so
+  // that the select's net to the banks keeps its driver.
+  logic [DEPTH-1:0] offer_more;
+
+  for (genvar i = 0; i < DEPTH; i++) begin : g_offer
+    assign offer_more[i] = held_more[i] & ~(|held_entry[i].dword3[31:17]);
+  end
+
   assign advance_slot = advance_ptr[1:0];
   assign status_slot = status_ptr[1:0];
   assign advance_ready = (advance_ptr != alloc_ptr) & loaded[advance_slot];
@@ -169,7 +179,7 @@
     capsule_op.valid = status_ready;
     capsule_op.kind = STS_CAPSULE;
     capsule_op.queue = held_queue[status_slot];
-    capsule_op.arg = {15'b0, held_more[status_slot]};
+    capsule_op.arg = {15'b0, offer_more[status_slot]};
   end
 
   always_ff @(posedge core_clk) begin
