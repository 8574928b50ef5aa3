diff -ruN a/tb/npd_top_tb.sv b/tb/npd_top_tb.sv
--- a/tb/npd_top_tb.sv
+++ b/tb/npd_top_tb.sv
@@ -53,6 +53,8 @@
   logic [39:0] dec_b_soft;
   logic [1:0]  lpi_a_state;
   logic [1:0]  lpi_b_state;
+  logic        dec_a_wake;
+  logic        dec_b_wake;
   logic        ahb_hsel;
   logic [11:0] ahb_haddr;
   logic [1:0]  ahb_htrans;
@@ -89,6 +91,8 @@
     .dec_b_soft     (dec_b_soft),
     .lpi_a_state    (lpi_a_state),
     .lpi_b_state    (lpi_b_state),
+    .dec_a_wake     (dec_a_wake),
+    .dec_b_wake     (dec_b_wake),
     .ahb_hsel       (ahb_hsel),
     .ahb_haddr      (ahb_haddr),
     .ahb_htrans     (ahb_htrans),
diff -ruN a/tb/npd_top_tb_engine.svh b/tb/npd_top_tb_engine.svh
--- a/tb/npd_top_tb_engine.svh
+++ b/tb/npd_top_tb_engine.svh
@@ -63,6 +63,9 @@
     2: rst_adp_n = value;
     default: hresetn = value;
   endcase
+  if (which < 2) begin
+    reset_change_time[which] = $realtime;
+  end
   if (which < 2 && value == 1'b0) begin
     lane_reset_started(which);
   end
diff -ruN a/tb/npd_top_tb_ports.svh b/tb/npd_top_tb_ports.svh
--- a/tb/npd_top_tb_ports.svh
+++ b/tb/npd_top_tb_ports.svh
@@ -35,6 +35,41 @@
 logic [9:0] pipe_sample [PAIRS][2];
 logic [3:0] pipe_sent [PAIRS][2];
 
+// Wake marker, judged in every cycle of every run. A wake is a lane edge after
+// an edge without one, outside a port reset, once the LPI state has left
+// QUIET. Its symbol 0 is the sample taken at that edge, which must be S3, two
+// edges after the first edge that sampled the new state (S1). The marker must
+// be 1 in exactly the cycle in which symbol 0 is on the pins and 0 in every
+// other, and a later wake takes the place of one whose symbol 0 has not come
+// out. From the fourth edge that samples the port reset low the marker must be
+// 0 and the pending symbol 0 is dropped. Lanes that run again while the state
+// stays QUIET make no wake.
+//
+// Nothing is judged before that fourth edge of the first reset. A reset that
+// changes at a clock edge leaves the next MARKER_FREE_EDGES cycles unjudged,
+// because the edge may take either level.
+localparam int RESET_HOLD_EDGE = 4;
+localparam int RESET_END_EDGES = 4;
+localparam int MARKER_FREE_EDGES = 5;
+
+realtime reset_change_time [2];
+int reset_low_edges [2];
+int reset_high_edges [2];
+int marker_free_edges [2];
+bit marker_judged [2];
+bit marker_missed [2];
+int marker_token [2];
+int marker_s1 [2];
+int marker_last_symbol [2];
+int lpi_last_exit [2];
+bit lpi_exit_at [2][HISTORY];
+int stop_index [2];
+int wake_lane_edges [2];
+int previous_wake_edges [2];
+int marker_wakes [2];
+int markers_seen [2];
+int markers_due [2];
+
 // Symbols in the order the lane took them, for the exact arithmetic
 int lane_count [PAIRS];
 int lane_wrapped [PAIRS][HISTORY];
@@ -210,6 +245,25 @@
     pipe_index[port][1] = 1 - LATENCY;
     pipe_flushed[port][0] = 1'b0;
     pipe_flushed[port][1] = 1'b0;
+    reset_change_time[port] = -1.0;
+    reset_low_edges[port] = 0;
+    reset_high_edges[port] = 0;
+    marker_free_edges[port] = 0;
+    marker_judged[port] = 1'b0;
+    marker_missed[port] = 1'b0;
+    marker_token[port] = -1;
+    marker_s1[port] = 0;
+    marker_last_symbol[port] = -1;
+    lpi_last_exit[port] = -100;
+    for (int i = 0; i < HISTORY; i++) begin
+      lpi_exit_at[port][i] = 1'b0;
+    end
+    stop_index[port] = 0;
+    wake_lane_edges[port] = 0;
+    previous_wake_edges[port] = 0;
+    marker_wakes[port] = 0;
+    markers_seen[port] = 0;
+    markers_due[port] = 0;
   end
   latency_on = 1'b0;
   latency_samples = 0;
@@ -254,6 +308,7 @@
   // The symbol on the pins leaves the pipeline, the sample of the last cycle enters it
   t = lane_edge ? pipe_index[port][0] : -1;
   flushed = pipe_flushed[port][0];
+  watch_marker(port, k, lane_edge, t);
   if (lane_edge) begin
     pipe_index[port][0] = pipe_index[port][1];
     pipe_flushed[port][0] = pipe_flushed[port][1];
@@ -349,7 +404,11 @@
   end else begin
     lpi_b_state = lpi_request[1];
   end
+  lpi_exit_at[port][slot(k)] = lpi_last[port] == LPI_QUIET && lpi_request[port] != LPI_QUIET;
   if (lpi_request[port] != lpi_last[port]) begin
+    if (lpi_last[port] == LPI_QUIET) begin
+      lpi_last_exit[port] = k;
+    end
     lpi_change_index[port] = k;
     lpi_change_time[port] = $realtime;
     lpi_last[port] = lpi_request[port];
@@ -386,6 +445,120 @@
   drive_index[port] = k + 1;
 endtask
 
+// The marker pin in the cycle after edge k - 1, with t the symbol on the
+// decision pins in that cycle (-1 without a lane edge)
+function automatic void watch_marker(int port, int k, bit lane_edge, int t);
+  logic marker;
+  bit held;
+  bit expected;
+  bit free;
+  int exit_index;
+  string name;
+  name = port ? "B" : "A";
+  marker = port ? dec_b_wake : dec_a_wake;
+  held = reset_low_edges[port] >= RESET_HOLD_EDGE ||
+         (reset_low_edges[port] == 0 && reset_high_edges[port] <= RESET_END_EDGES);
+
+  // Wake and symbol 0
+  if (held) begin
+    marker_token[port] = -1;
+    marker_missed[port] = 1'b0;
+  end else begin
+    // The exit that made this wake is the latest one by S1. One after S1
+    // means that the lanes restarted before S3.
+    exit_index = -1;
+    if (lane_edge && marker_missed[port]) begin
+      for (int back = 2; back <= 8 && exit_index < 0; back++) begin
+        if (lpi_exit_at[port][slot(k - 1 - back)]) begin
+          exit_index = k - 1 - back;
+        end
+      end
+      if (exit_index < 0) begin
+        exit_index = lpi_last_exit[port];
+      end
+    end
+    if (lane_edge && marker_missed[port] && exit_index < stop_index[port] - 2) begin
+      note($sformatf("port %s lanes ran again at edge %0d in QUIET, which is no wake", name, k - 1));
+    end else if (lane_edge && marker_missed[port]) begin
+      marker_wakes[port]++;
+      previous_wake_edges[port] = wake_lane_edges[port];
+      wake_lane_edges[port] = 0;
+      marker_token[port] = k - 1;
+      marker_s1[port] = exit_index;
+      if (k - 1 != exit_index + 2) begin
+        fail($sformatf("port %s wake: first lane edge at S%0d (edge %0d), the interface gives S3", name,
+                       k - exit_index, k - 1));
+      end
+    end
+    if (!lane_edge && !marker_missed[port]) begin
+      stop_index[port] = k - 1;
+    end
+    marker_missed[port] = !lane_edge;
+  end
+  if (lane_edge) begin
+    wake_lane_edges[port]++;
+  end
+
+  // Expected marker
+  expected = !held && lane_edge && marker_token[port] >= 0 && t == marker_token[port];
+  if (expected) begin
+    marker_last_symbol[port] = marker_token[port];
+    marker_token[port] = -1;
+  end
+
+  // Judgement
+  free = marker_free_edges[port] > 0;
+  if (free) begin
+    marker_free_edges[port]--;
+  end
+  if (reset_low_edges[port] >= RESET_HOLD_EDGE) begin
+    marker_judged[port] = 1'b1;
+  end
+  if (!marker_judged[port]) begin
+    return;
+  end
+  if (expected) begin
+    markers_due[port]++;
+  end
+  if (marker === 1'b1) begin
+    markers_seen[port]++;
+  end
+  if (free) begin
+    return;
+  end
+  if (expected && marker !== 1'b1) begin
+    fail($sformatf("port %s: marker %b at symbol 0 (symbol %0d) of the wake with S1 at edge %0d", name, marker, t,
+                   marker_s1[port]));
+  end else if (!expected && marker !== 1'b0) begin
+    fail($sformatf("port %s: marker %b after edge %0d, outside symbol 0 of a wake (last S1 at edge %0d)", name,
+                   marker, k - 1, marker_s1[port]));
+  end
+endfunction
+
+// Edges that sample a port reset, counted on the port clock
+function automatic void reset_edge(int port, logic level);
+  if ($realtime == reset_change_time[port]) begin
+    marker_free_edges[port] = MARKER_FREE_EDGES;
+  end
+  if (level !== 1'b1) begin
+    reset_low_edges[port]++;
+    reset_high_edges[port] = 0;
+  end else begin
+    reset_low_edges[port] = 0;
+    if (reset_high_edges[port] <= RESET_END_EDGES) begin
+      reset_high_edges[port]++;
+    end
+  end
+endfunction
+
+always @(posedge clk_a) begin
+  reset_edge(0, rst_a_n);
+end
+
+always @(posedge clk_b) begin
+  reset_edge(1, rst_b_n);
+end
+
 initial begin
   ffe_a_sample = '0;
   ffe_b_sample = '0;
diff -ruN a/tb/npd_top_tb_runs.svh b/tb/npd_top_tb_runs.svh
--- a/tb/npd_top_tb_runs.svh
+++ b/tb/npd_top_tb_runs.svh
@@ -34,6 +34,9 @@
   note($sformatf("decisions checked: %0d %0d %0d %0d %0d %0d %0d %0d", decisions_checked[0], decisions_checked[1],
                  decisions_checked[2], decisions_checked[3], decisions_checked[4], decisions_checked[5],
                  decisions_checked[6], decisions_checked[7]));
+  note($sformatf("wake markers: port A %0d seen, %0d due, %0d wakes; port B %0d seen, %0d due, %0d wakes",
+                 markers_seen[0], markers_due[0], marker_wakes[0], markers_seen[1], markers_due[1],
+                 marker_wakes[1]));
   finish_bench();
 endtask
 
