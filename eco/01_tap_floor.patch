diff --git a/rtl/fde.v b/rtl/fde.v
index 267eefc..cec7f76 100644
--- a/rtl/fde.v
+++ b/rtl/fde.v
@@ -138,6 +138,7 @@ module fde #(
     wire [11:0]  cfg_qam;
     wire [191:0] cfg_sigma2;
     wire [31:0]  cfg_eps;
+    wire [3:0]   cfg_floor;
 
     wire         ev_frame_length;
     wire         ev_cir_length;
@@ -224,6 +225,7 @@ module fde #(
         .cfg_qam         (cfg_qam),
         .cfg_sigma2      (cfg_sigma2),
         .cfg_eps         (cfg_eps),
+        .cfg_floor       (cfg_floor),
         .ev_frame_length (ev_frame_length),
         .ev_cir_length   (ev_cir_length),
         .ev_channel      (ev_channel),
@@ -322,6 +324,7 @@ module fde #(
     wire [1:0]   frame_qam;
     wire [31:0]  frame_sigma2;
     wire [31:0]  frame_eps;
+    wire [3:0]   frame_floor;
     wire [9:0]   cir_taps;
     wire [11:0]  body_limit;
     wire         pad_clear;
@@ -352,6 +355,7 @@ module fde #(
         .cfg_qam         (cfg_qam),
         .cfg_sigma2      (cfg_sigma2),
         .cfg_eps         (cfg_eps),
+        .cfg_floor       (cfg_floor),
         .input_closed    (input_closed),
         .cir_closed      (cir_closed),
         .frame_end       (frame_end),
@@ -363,6 +367,7 @@ module fde #(
         .frame_qam       (frame_qam),
         .frame_sigma2    (frame_sigma2),
         .frame_eps       (frame_eps),
+        .frame_floor     (frame_floor),
         .cir_taps        (cir_taps),
         .body_limit      (body_limit),
         .pad_clear       (pad_clear),
@@ -469,6 +474,7 @@ module fde #(
         .step_zero_limit (step_zero_limit),
         .step_last_op    (step_last_op),
         .step_window     (step_window),
+        .frame_floor     (frame_floor),
         .step_chan       (step_chan),
         .step_qam        (step_qam),
         .step_mmse_c     (step_mmse_c),
@@ -479,12 +485,12 @@ module fde #(
         .wk_ce           (xform_wk_ce),
         .wk_we           (xform_wk_we),
         .wk_addr         (xform_wk_addr),
-        .wk_wdata        (xform_wk_wdata),
+        .wk_data         (xform_wk_wdata),
         .wk_rdata        (wk_rdata),
         .pn_ce           (xform_pn_ce),
         .pn_we           (xform_pn_we),
         .pn_addr         (xform_pn_addr),
-        .pn_wdata        (xform_pn_wdata)
+        .pn_data         (xform_pn_wdata)
     );
 
     // Padding rebuild
diff --git a/rtl/fde_frontend.v b/rtl/fde_frontend.v
index 1b53196..faeca02 100644
--- a/rtl/fde_frontend.v
+++ b/rtl/fde_frontend.v
@@ -36,6 +36,7 @@ module fde_frontend (
     input  wire [11:0]  cfg_qam,
     input  wire [191:0] cfg_sigma2,
     input  wire [31:0]  cfg_eps,
+    input  wire [3:0]   cfg_floor,
 
     // sequencer
     input  wire         input_closed,
@@ -49,6 +50,7 @@ module fde_frontend (
     output reg  [1:0]   frame_qam,
     output reg  [31:0]  frame_sigma2,
     output reg  [31:0]  frame_eps,
+    output reg  [3:0]   frame_floor,
     output reg  [9:0]   cir_taps,
     output reg  [11:0]  body_limit,
     output reg          pad_clear,
@@ -249,6 +251,7 @@ module fde_frontend (
             frame_qam <= 2'd0;
             frame_sigma2 <= 32'd0;
             frame_eps <= 32'd0;
+            frame_floor <= 4'd0;
             frame_length <= 10'd420;
             frame_head_pairs <= 9'd210;
             frame_beats <= 12'd2100;
@@ -258,6 +261,7 @@ module fde_frontend (
             frame_qam <= chan_qam;
             frame_sigma2 <= chan_sigma2;
             frame_eps <= cfg_eps;
+            frame_floor <= cfg_floor;
             case (fr_pn)
                 2'd1: begin
                     frame_length <= 10'd595;
diff --git a/rtl/fde_regs.v b/rtl/fde_regs.v
index 696dfd7..1fac715 100644
--- a/rtl/fde_regs.v
+++ b/rtl/fde_regs.v
@@ -18,6 +18,7 @@ module fde_regs (
     output [11:0]  cfg_qam,
     output [191:0] cfg_sigma2,
     output [31:0]  cfg_eps,
+    output [3:0]   cfg_floor,
 
     input          ev_frame_length,
     input          ev_cir_length,
@@ -38,6 +39,7 @@ localparam [31:0] ID_VALUE = 32'h4644_4501;
 localparam CHANNELS = 6;
 
 reg        ctrl_enable;
+reg [3:0]  ctrl_floor;
 reg [4:0]  stat_sticky;
 reg [31:0] eps;
 
@@ -65,6 +67,14 @@ always @(posedge clk) begin
     end
 end
 
+always @(posedge clk) begin
+    if (!rst_n) begin
+        ctrl_floor <= 4'd0;
+    end else if (write && global_word && offset == 2'd0) begin
+        ctrl_floor <= acc_wdata[11:8];
+    end
+end
+
 wire [4:0] stat_events = {ev_cir_late, ev_pn_code, ev_channel, ev_cir_length, ev_frame_length};
 wire [4:0] stat_clear = (write && global_word && offset == 2'd1) ? acc_wdata[4:0] : 5'd0;
 
@@ -86,6 +96,7 @@ end
 
 assign enable = ctrl_enable;
 assign cfg_eps = eps;
+assign cfg_floor = ctrl_floor;
 
 // Channel registers
 
@@ -163,7 +174,7 @@ always @(*) begin
     global_rdata = 32'd0;
     if (global_word) begin
         case (offset)
-            2'd0: global_rdata = {31'd0, ctrl_enable};
+            2'd0: global_rdata = {20'd0, ctrl_floor, 7'd0, ctrl_enable};
             2'd1: global_rdata = {23'd0, busy, 3'd0, stat_sticky};
             2'd2: global_rdata = ID_VALUE;
             default: global_rdata = eps;
diff --git a/rtl/fde_xform.v b/rtl/fde_xform.v
index 086152c..4be0e21 100644
--- a/rtl/fde_xform.v
+++ b/rtl/fde_xform.v
@@ -18,6 +18,7 @@ module fde_xform #(
     input  wire [11:0]  step_zero_limit,
     input  wire [1:0]   step_last_op,
     input  wire [9:0]   step_window,
+    input  wire [3:0]   frame_floor,
     input  wire [2:0]   step_chan,
     input  wire [1:0]   step_qam,
     input  wire [31:0]  step_mmse_c,
@@ -26,12 +27,12 @@ module fde_xform #(
     output reg  [5:0]   wk_ce,
     output reg  [5:0]   wk_we,
     output reg  [65:0]  wk_addr,
-    output reg  [215:0] wk_wdata,
+    output wire [215:0] wk_data,
     input  wire [215:0] wk_rdata,
     output reg  [2:0]   pn_ce,
     output reg  [2:0]   pn_we,
     output reg  [32:0]  pn_addr,
-    output reg  [107:0] pn_wdata
+    output wire [107:0] pn_data
 );
 
     localparam [1:0] OP_IFFT = 2'd1;
@@ -354,6 +355,9 @@ module fde_xform #(
     reg  [23:0] write_data_select [0:1];
     reg  [11:0] pn_data_select [0:1];
     wire [35:0] lane_result [0:1];
+    wire [1:0]  tap_below;
+    reg  [215:0] wk_wdata;
+    reg  [107:0] pn_wdata;
     wire        lane_next [0:1];
     wire        kernel_ahead [0:1];
 
@@ -499,6 +503,16 @@ module fde_xform #(
                     .out_data            (kernel_data)
                 );
 
+                // The window pass writes the kernel's output, so the floor tests that.
+                fde_xform_floor u_floor (
+                    .clk    (clk),
+                    .load   (launch_settings[2]),
+                    .level  (frame_floor),
+                    .data   (kernel_data),
+                    .active (window_active),
+                    .below  (tap_below[lane])
+                );
+
                 // slicer on the last pass of the IFFT of X
                 wire        slicer_valid;
                 wire [17:0] slicer_re;
@@ -651,6 +665,7 @@ module fde_xform #(
                 end
             end else begin : absent
                 assign lane_result[lane] = 36'd0;
+                assign tap_below[lane] = 1'b0;
                 assign lane_next[lane] = 1'b0;
                 assign kernel_ahead[lane] = 1'b0;
 
@@ -719,6 +734,33 @@ module fde_xform #(
         end
     end
 
+    // tap floor
+    // A tap of the window pass below the floor goes to the stores as zero, in store B and in
+    // the PN tail. The clear of each quarter word is registered with the write data, so that
+    // the floor test has a whole cycle from the kernel's output.
+    reg [23:0] write_keep;
+    reg [11:0] pn_keep;
+
+    always @(posedge clk) begin
+        write_keep <= ~(({24{tap_below[0]}} & write_data_select[0]) | ({24{tap_below[1]}} & write_data_select[1]));
+        pn_keep <= ~(({12{tap_below[0]}} & pn_data_select[0]) | ({12{tap_below[1]}} & pn_data_select[1]));
+    end
+
+    genvar quarter;
+    genvar macro;
+    generate
+        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : keep_quarters
+            for (macro = 0; macro < 6; macro = macro + 1) begin : keep_wk
+                assign wk_data[36 * macro + 9 * quarter +: 9] = wk_wdata[36 * macro + 9 * quarter +: 9]
+                                                             & {9{write_keep[6 * quarter + macro]}};
+            end
+            for (macro = 0; macro < 3; macro = macro + 1) begin : keep_pn
+                assign pn_data[36 * macro + 9 * quarter +: 9] = pn_wdata[36 * macro + 9 * quarter +: 9]
+                                                             & {9{pn_keep[3 * quarter + macro]}};
+            end
+        end
+    endgenerate
+
     // no macro gets two requests in one cycle
     reg [5:0] macro_requests [0:5];
     reg [1:0] pn_requests [0:2];
diff --git a/rtl/fde_xform_floor.v b/rtl/fde_xform_floor.v
new file mode 100644
index 0000000..970e753
--- /dev/null
+++ b/rtl/fde_xform_floor.v
@@ -0,0 +1,32 @@
+// Tap floor test of one lane: a tap is below the floor when both rails lie in [-2^level, 2^level),
+// that is when bits 17 down to level all equal the sign. Level 0 finds no tap below. The level
+// is decoded into a mask of the bits that must equal the sign when a pass is launched, so that
+// the test itself is only a few gates deep behind the kernel's output.
+module fde_xform_floor (
+    input  wire        clk,
+    input  wire        load,
+    input  wire [3:0]  level,
+    input  wire [35:0] data,
+    input  wire        active,
+    output wire        below
+);
+
+    reg [16:0] upper;
+    reg        on;
+    integer    i;
+
+    always @(posedge clk) begin
+        if (load) begin
+            for (i = 0; i < 17; i = i + 1) begin
+                upper[i] <= i >= level;
+            end
+            on <= level != 4'd0;
+        end
+    end
+
+    wire [16:0] re_change = data[16:0] ^ {17{data[17]}};
+    wire [16:0] im_change = data[34:18] ^ {17{data[35]}};
+
+    assign below = active & on & ~|(re_change & upper) & ~|(im_change & upper);
+
+endmodule
diff --git a/tests/regs/regs_tb.sv b/tests/regs/regs_tb.sv
index a79f2dc..216f0e1 100644
--- a/tests/regs/regs_tb.sv
+++ b/tests/regs/regs_tb.sv
@@ -98,6 +98,7 @@ module regs_tb;
   wire [11:0] cfg_qam;
   wire [191:0] cfg_sigma2;
   wire [31:0] cfg_eps;
+  wire [3:0]  cfg_floor;
   logic ev_frame_length = 1'b0;
   logic ev_cir_length = 1'b0;
   logic ev_channel = 1'b0;
@@ -172,6 +173,7 @@ module regs_tb;
     .cfg_qam(cfg_qam),
     .cfg_sigma2(cfg_sigma2),
     .cfg_eps(cfg_eps),
+    .cfg_floor(cfg_floor),
     .ev_frame_length(ev_frame_length),
     .ev_cir_length(ev_cir_length),
     .ev_channel(ev_channel),
@@ -211,6 +213,7 @@ module regs_tb;
   // cleared by the core reset, so it states what every read must return.
 
   logic m_enable;
+  logic [3:0] m_floor;
   logic [4:0] m_stat;
   logic [31:0] m_eps;
   logic [1:0] m_qam[6];
@@ -220,6 +223,7 @@ module regs_tb;
 
   function automatic void model_clear();
     m_enable = 1'b0;
+    m_floor = 4'd0;
     m_stat = '0;
     m_eps = '0;
     for (int c = 0; c < 6; c++) begin
@@ -240,7 +244,7 @@ module regs_tb;
     int c;
 
     case (word)
-      10'h000: return {31'd0, m_enable};
+      10'h000: return {20'd0, m_floor, 7'd0, m_enable};
       10'h001: return {23'd0, busy, 3'd0, m_stat};
       10'h002: return ID_VALUE;
       10'h003: return m_eps;
@@ -296,7 +300,10 @@ module regs_tb;
         if (mapped(acc_addr) && acc_write) begin
           c = (acc_addr - 10'h040) / 4;
           case (acc_addr)
-            10'h000: m_enable = acc_wdata[0];
+            10'h000: begin
+              m_enable = acc_wdata[0];
+              m_floor = acc_wdata[11:8];
+            end
             10'h001: clear = acc_wdata[4:0];
             10'h003: m_eps = acc_wdata;
             default: begin
@@ -322,6 +329,7 @@ module regs_tb;
   always @(negedge clk) begin
     if (core_rst_n) begin
       expect_true(enable == m_enable, "enable differs from CTRL");
+      expect_true(cfg_floor == m_floor, "cfg_floor differs from CTRL");
       expect_true(cfg_eps == m_eps, "cfg_eps differs from EPS");
       for (int c = 0; c < 6; c++) begin
         expect_true(cfg_qam[2*c +: 2] == m_qam[c], $sformatf("cfg_qam of channel %0d", c));
@@ -898,7 +906,7 @@ module regs_tb;
     for (int pass = 0; pass < 3; pass++) begin
       value = pass == 0 ? 32'hffff_ffff : pass == 1 ? 32'h0 : $urandom();
       write_reg(12'h000, value);
-      read_reg(12'h000, value & 32'h1);
+      read_reg(12'h000, value & 32'h0000_0f01);
       write_reg(12'h00C, value ^ 32'h1234_5678);
       read_reg(12'h00C, value ^ 32'h1234_5678);
       for (int c = 0; c < 6; c++) begin
diff --git a/tests/xform/xform_tb.sv b/tests/xform/xform_tb.sv
index fb01a77..e9ff136 100644
--- a/tests/xform/xform_tb.sv
+++ b/tests/xform/xform_tb.sv
@@ -50,6 +50,7 @@ module xform_tb;
         .step_zero_limit (step_zero_limit),
         .step_last_op    (step_last_op),
         .step_window     (step_window),
+        .frame_floor     (4'd0),
         .step_chan       (step_chan),
         .step_qam        (step_qam),
         .step_mmse_c     (step_mmse_c),
@@ -58,12 +59,12 @@ module xform_tb;
         .wk_ce           (wk_ce),
         .wk_we           (wk_we),
         .wk_addr         (wk_addr),
-        .wk_wdata        (wk_wdata),
+        .wk_data         (wk_wdata),
         .wk_rdata        (wk_rdata),
         .pn_ce           (pn_ce),
         .pn_we           (pn_we),
         .pn_addr         (pn_addr),
-        .pn_wdata        (pn_wdata)
+        .pn_data         (pn_wdata)
     );
 
     // stores: six working macros and three PN macros, one cycle of read latency
