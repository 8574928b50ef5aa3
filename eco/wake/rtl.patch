diff -ruN a/rtl/top/npd_lpi_ctrl.sv b/rtl/top/npd_lpi_ctrl.sv
--- a/rtl/top/npd_lpi_ctrl.sv
+++ b/rtl/top/npd_lpi_ctrl.sv
@@ -2,9 +2,10 @@
 // the engine and closes the port's four lane gates once the release is
 // granted and the links are idle. When the gates open again it raises the
 // port's flush for a fixed count, so the lanes drop the noise history from
-// before the quiet period. On the ungated clk_adp it synchronises every
-// request that must wake the engine, keeps the pending store clear and drives
-// the enable register of the engine's own gate.
+// before the quiet period, and it marks the cycle in which the first symbol
+// after the wake leaves the decision pins. On the ungated clk_adp it
+// synchronises every request that must wake the engine, keeps the pending
+// store clear and drives the enable register of the engine's own gate.
 
 module npd_lpi_ctrl (
   input  logic       clk_a,
@@ -23,6 +24,8 @@
   output logic       gate_en_b,
   output logic       flush_a,
   output logic       flush_b,
+  output logic       wake_a,
+  output logic       wake_b,
 
   // engine, clk_adp
   input  logic       engine_rst,
@@ -61,6 +64,8 @@
   logic       granted_a;
   logic       gate_open_a;
   logic [4:0] flush_count_a;
+  logic       wake_open_a;
+  logic [1:0] wake_line_a;
 
   logic       port_b_rst;
   logic [1:0] state_b;
@@ -72,6 +77,8 @@
   logic       granted_b;
   logic       gate_open_b;
   logic [4:0] flush_count_b;
+  logic       wake_open_b;
+  logic [1:0] wake_line_b;
 
   logic       clear_req_sync;
   logic       clear_prev;
@@ -144,6 +151,28 @@
     end
   end
 
+  // Wake marker. A lane edge is an edge at which gate_open_a, the enable
+  // the gates hold, is high. The first lane edge after the gates reopen
+  // (gate_open_a high, wake_open_a still low) takes symbol 0 into the lanes
+  // and loads the token over whatever a wake cut short left in the line.
+  // Two more lane edges carry symbol 0 to the pins, and wake_a is high for
+  // the one cycle after the edge that moves the token out of the line.
+  always_ff @(posedge clk_a) begin
+    if (port_a_rst) begin
+      wake_open_a <= 1'b1;
+      wake_line_a <= '0;
+      wake_a <= 1'b0;
+    end else begin
+      wake_open_a <= gate_open_a;
+      wake_a <= gate_open_a & wake_open_a & wake_line_a[1];
+      if (gate_open_a & ~wake_open_a) begin
+        wake_line_a <= 2'b01;
+      end else if (gate_open_a) begin
+        wake_line_a <= {wake_line_a[0], 1'b0};
+      end
+    end
+  end
+
   // Port B
   npd_reset_sync u_reset_sync_b (
     .clk       (clk_b),
@@ -200,6 +229,22 @@
       end
     end
   end
+
+  always_ff @(posedge clk_b) begin
+    if (port_b_rst) begin
+      wake_open_b <= 1'b1;
+      wake_line_b <= '0;
+      wake_b <= 1'b0;
+    end else begin
+      wake_open_b <= gate_open_b;
+      wake_b <= gate_open_b & wake_open_b & wake_line_b[1];
+      if (gate_open_b & ~wake_open_b) begin
+        wake_line_b <= 2'b01;
+      end else if (gate_open_b) begin
+        wake_line_b <= {wake_line_b[0], 1'b0};
+      end
+    end
+  end
 
   // Wake requests into clk_adp
   npd_sync u_release_sync_a (
diff -ruN a/rtl/top/npd_top.sv b/rtl/top/npd_top.sv
--- a/rtl/top/npd_top.sv
+++ b/rtl/top/npd_top.sv
@@ -26,6 +26,8 @@
   output logic [39:0] dec_b_soft,
   input  logic [1:0]  lpi_a_state,
   input  logic [1:0]  lpi_b_state,
+  output logic        dec_a_wake,
+  output logic        dec_b_wake,
 
   // AHB-Lite
   input  logic        ahb_hsel,
@@ -655,6 +657,8 @@
     .gate_en_b      (gate_en_b),
     .flush_a        (flush_a),
     .flush_b        (flush_b),
+    .wake_a         (dec_a_wake),
+    .wake_b         (dec_b_wake),
     .engine_rst     (engine_rst),
     .release_req    (release_req),
     .release_ack    (release_ack),
