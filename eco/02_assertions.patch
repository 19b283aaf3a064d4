diff --git a/rtl/fde.v b/rtl/fde.v
index cec7f76..16c2049 100644
--- a/rtl/fde.v
+++ b/rtl/fde.v
@@ -125,6 +125,19 @@ module fde #(
         .gated_clk   (output_clk)
     );
 
+    // Gate checks
+    // With scan_en low, a unit's clock runs only on its own request or in reset. The request
+    // is sampled before the gated edge, as the ICG's latch takes it. An unknown request or
+    // reset passes, since a four-state run starts with both unknown.
+    frontend_gate_check: assert property (@(posedge frontend_clk)
+        scan_en !== 1'b0 || frontend_enable !== 1'b0 || core_rst_n !== 1'b1);
+    xform_gate_check: assert property (@(posedge xform_clk)
+        scan_en !== 1'b0 || xform_enable !== 1'b0 || core_rst_n !== 1'b1);
+    padding_gate_check: assert property (@(posedge padding_clk)
+        scan_en !== 1'b0 || padding_enable !== 1'b0 || core_rst_n !== 1'b1);
+    output_gate_check: assert property (@(posedge output_clk)
+        scan_en !== 1'b0 || output_enable !== 1'b0 || core_rst_n !== 1'b1);
+
     // Registers and the fabric crossing
 
     wire         acc_valid;
diff --git a/rtl/fde_seq.v b/rtl/fde_seq.v
index 8e24cb2..8aebf73 100644
--- a/rtl/fde_seq.v
+++ b/rtl/fde_seq.v
@@ -372,4 +372,22 @@ module fde_seq (
         .enable (output_enable)
     );
 
+    // Request checks
+    // A request is low from the 32nd cycle after its unit's last done, and once low it rises
+    // again only with a start.
+    // verilator lint_off TICKCOUNT
+    xform_request_end: assert property (@(posedge clk) disable iff (!rst_n)
+        $past(last_step_done, 32) |-> !xform_enable);
+    xform_request_rest: assert property (@(posedge clk) disable iff (!rst_n)
+        !xform_enable |=> !xform_enable || step_start);
+    padding_request_end: assert property (@(posedge clk) disable iff (!rst_n)
+        $past(padding_done, 32) |-> !padding_enable);
+    padding_request_rest: assert property (@(posedge clk) disable iff (!rst_n)
+        !padding_enable |=> !padding_enable || padding_start);
+    output_request_end: assert property (@(posedge clk) disable iff (!rst_n)
+        $past(output_done, 32) |-> !output_enable);
+    output_request_rest: assert property (@(posedge clk) disable iff (!rst_n)
+        !output_enable |=> !output_enable || output_start);
+    // verilator lint_on TICKCOUNT
+
 endmodule
diff --git a/rtl/fde_xform.v b/rtl/fde_xform.v
index 4be0e21..cc20019 100644
--- a/rtl/fde_xform.v
+++ b/rtl/fde_xform.v
@@ -258,6 +258,15 @@ module fde_xform #(
         end
     end
 
+    // From the cycle after a transform pass is launched until the next launch, the kernel has
+    // that pass's radix (4, 3, 3, 3, 5, 7 as codes 0, 1, 1, 1, 2, 3), direction and shift.
+    kernel_settings_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+        step_busy && !launch && !equalize |-> kernel_shift == shifts[2 * pass +: 2]
+                                             && kernel_inverse == (op == OP_IFFT)
+                                             && kernel_radix == (pass == 3'd0 ? 2'd0
+                                                               : pass == 3'd4 ? 2'd2
+                                                               : pass == 3'd5 ? 2'd3 : 2'd1));
+
     // index generators
     wire [11:0] read_index [0:1];
     wire        read_active [0:1];
