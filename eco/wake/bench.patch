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
@@ -114,6 +118,7 @@
   realtime period_a;
 
   function automatic void finish_bench();
+    print_wake_figures();
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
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
@@ -35,6 +35,46 @@
 logic [9:0] pipe_sample [PAIRS][2];
 logic [3:0] pipe_sent [PAIRS][2];
 
+// Wake marker, judged in every cycle of every run. A wake is a lane edge after
+// an edge without one, outside a port reset, whatever the LPI state. Its
+// symbol 0 is the sample taken at that edge. When the LPI state has left QUIET
+// since the stop, that edge must be S3, two edges after the first edge that
+// sampled the new state (S1). Lanes that run again while the state stays QUIET
+// (the engine's reset changing under a granted release) make a wake with no S1.
+// The marker must be 1 in exactly the cycle in which symbol 0 is on the pins
+// and 0 in every other, and a later wake takes the place of one whose symbol 0
+// has not come out. From the fourth edge that samples the port reset low the
+// marker must be 0 and the pending symbol 0 is dropped.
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
+int marker_first [2];
+int quiet_wakes [2];
+int marker_last_symbol [2];
+int lpi_last_exit [2];
+bit lpi_exit_at [2][HISTORY];
+int stop_index [2];
+int wake_lane_edges [2];
+int previous_wake_edges [2];
+int marker_wakes [2];
+int markers_seen [2];
+int markers_due [2];
+int marker_misses [2];
+int lane_edges_seen [2];
+
 // Symbols in the order the lane took them, for the exact arithmetic
 int lane_count [PAIRS];
 int lane_wrapped [PAIRS][HISTORY];
@@ -210,6 +250,29 @@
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
+    marker_first[port] = 0;
+    quiet_wakes[port] = 0;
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
+    marker_misses[port] = 0;
+    lane_edges_seen[port] = 0;
   end
   latency_on = 1'b0;
   latency_samples = 0;
@@ -254,6 +317,7 @@
   // The symbol on the pins leaves the pipeline, the sample of the last cycle enters it
   t = lane_edge ? pipe_index[port][0] : -1;
   flushed = pipe_flushed[port][0];
+  watch_marker(port, k, lane_edge, t);
   if (lane_edge) begin
     pipe_index[port][0] = pipe_index[port][1];
     pipe_flushed[port][0] = pipe_flushed[port][1];
@@ -349,7 +413,11 @@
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
@@ -386,6 +454,137 @@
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
+    if (lane_edge && marker_missed[port]) begin
+      marker_wakes[port]++;
+      previous_wake_edges[port] = wake_lane_edges[port];
+      wake_lane_edges[port] = 0;
+      marker_token[port] = k - 1;
+      marker_first[port] = k - 1;
+      if (exit_index < stop_index[port] - 2) begin
+        quiet_wakes[port]++;
+        marker_s1[port] = -1;
+        note($sformatf("port %s wake at edge %0d with no exit from QUIET since the stop", name, k - 1));
+      end else begin
+        marker_s1[port] = exit_index;
+        if (k - 1 != exit_index + 2) begin
+          fail($sformatf("port %s wake: first lane edge at S%0d (edge %0d), the interface gives S3", name,
+                         k - exit_index, k - 1));
+        end
+      end
+    end
+    if (!lane_edge && !marker_missed[port]) begin
+      stop_index[port] = k - 1;
+    end
+    marker_missed[port] = !lane_edge;
+  end
+  if (lane_edge) begin
+    wake_lane_edges[port]++;
+    lane_edges_seen[port]++;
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
+    marker_misses[port]++;
+    fail($sformatf("port %s: marker %b at symbol 0 (symbol %0d) of the wake %s", name, marker, t,
+                   marker_s1[port] < 0 ? "in QUIET" : $sformatf("with S1 at edge %0d", marker_s1[port])));
+  end else if (!expected && marker !== 1'b0) begin
+    marker_misses[port]++;
+    fail($sformatf("port %s: marker %b after edge %0d, outside symbol 0 of a wake (last wake from edge %0d)", name,
+                   marker, k - 1, marker_first[port]));
+  end
+endfunction
+
+// Both ports together, for sign-off. A miss is a cycle in which the watcher
+// found the marker wrong, or a marker count of a case that differs from the
+// table, so one wrong marker can be counted twice.
+function automatic void print_wake_figures();
+  $display("FIGURE wake_markers_seen %0d", markers_seen[0] + markers_seen[1]);
+  $display("FIGURE wake_markers_due %0d", markers_due[0] + markers_due[1]);
+  $display("FIGURE wake_marker_misses %0d", marker_misses[0] + marker_misses[1]);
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
@@ -22,8 +22,8 @@
   wait (1'b0);
 endtask
 
-string run_names [11] = '{"workload", "quiet", "r5", "resets", "reset_min", "r6", "r7", "r8", "r9", "clear",
-                            "resume"};
+string run_names [12] = '{"workload", "quiet", "r5", "resets", "reset_min", "r6", "r7", "r8", "r9", "clear",
+                            "resume", "wake"};
 
 task automatic end_of_run();
   for (int pair = 0; pair < PAIRS; pair++) begin
@@ -34,6 +34,10 @@
   note($sformatf("decisions checked: %0d %0d %0d %0d %0d %0d %0d %0d", decisions_checked[0], decisions_checked[1],
                  decisions_checked[2], decisions_checked[3], decisions_checked[4], decisions_checked[5],
                  decisions_checked[6], decisions_checked[7]));
+  note({$sformatf("wake markers: port A %0d seen, %0d due, %0d wakes (%0d in QUIET); ", markers_seen[0],
+                  markers_due[0], marker_wakes[0], quiet_wakes[0]),
+        $sformatf("port B %0d seen, %0d due, %0d wakes (%0d in QUIET)", markers_seen[1], markers_due[1],
+                  marker_wakes[1], quiet_wakes[1])});
   finish_bench();
 endtask
 
@@ -125,6 +129,14 @@
   end
 end
 
+initial begin
+  wait (run_started);
+  if (test_name == "wake") begin
+    run_wake();
+    end_of_run();
+  end
+end
+
 // Common start: resets, TAPS, configuration, checks armed once the lanes flush
 task automatic start_run(bit adapt);
   trajectory_reset_all(1);
@@ -475,6 +487,171 @@
   wait_rounds(1, "r5 round after the releases");
   check_lanes_against_store("r5 end");
   exact_through_wakes("r5 exact");
+  engine_reset_in_quiet("r5 rst_adp_n in QUIET");
+endtask
+
+// Both ports stay in QUIET while the engine's reset changes: released on the
+// reset with rst_adp_n held low and then rst_adp_n released, asserted again
+// over the release that the engine has now acknowledged, and released once
+// more. On a release the reset's grant outlasts the acknowledge, so the gates
+// must stay closed. On an assertion the acknowledge can fall up to three
+// cycles before the port sees the reset, and gates that reopen for that time
+// make a wake in QUIET with its flush, checked on the store's set, and a
+// marker if they pass three lane edges.
+localparam int CLOSED_CYCLES = 128;
+localparam int ACK_LEAD_EDGES = 3;
+
+typedef struct packed {
+  int lane_edges;
+  int wakes;
+  int quiet_wakes;
+  int flushes;
+  int markers;
+} port_counts_t;
+
+int reopened_edges [2];
+
+function automatic port_counts_t port_counts(int port);
+  port_counts_t counts;
+  counts.lane_edges = lane_edges_seen[port];
+  counts.wakes = marker_wakes[port];
+  counts.quiet_wakes = quiet_wakes[port];
+  counts.flushes = wakes_seen[port];
+  counts.markers = markers_seen[port];
+  return counts;
+endfunction
+
+task automatic engine_reset_in_quiet(string label);
+  status_t status;
+  int expected;
+  for (int pair = 0; pair < PAIRS; pair++) begin
+    load_exact_from_store(pair, 0);
+    start_exact(pair, 1, 0);
+  end
+  reopened_edges[0] = 0;
+  reopened_edges[1] = 0;
+  set_reset(2, 1'b0);
+  #100.0;
+  enter_quiet(0, 1'b0);
+  enter_quiet(1, 1'b0);
+  fork
+    expect_stop(0, STOP_CYCLES_ENGINE_RESET, label);
+    expect_stop(1, STOP_CYCLES_ENGINE_RESET, label);
+  join
+
+  engine_reset_released({label, ", released"});
+  read_status(status);
+  if (status.released_a !== 1'b1 || status.released_b !== 1'b1) begin
+    fail($sformatf("%s: RELEASED_A %b RELEASED_B %b after rst_adp_n", label, status.released_a,
+                   status.released_b));
+  end
+  engine_reset_asserted({label, ", asserted"});
+  #(4.0 * MIN_RESET_ADP);
+  engine_reset_released({label, ", released again"});
+
+  // Wake, with every symbol of the reopenings and their flush checked
+  leave_quiet(0, label);
+  leave_quiet(1, label);
+  wait_port_cycles(0, WAKE_FLUSH_CYCLES + taps + 200);
+  wait_port_cycles(1, 16);
+  for (int pair = 0; pair < PAIRS; pair++) begin
+    stop_exact(pair);
+    expected = WAKE_FLUSH_CYCLES + reopened_edges[pair / 4];
+    if (exact_mismatches[pair][0] != 0) begin
+      fail($sformatf("%s: lane of pair %0d differs from the store's set with the flush on %0d of %0d symbols",
+                     label, pair, exact_mismatches[pair][0], exact_checked[pair]));
+    end else if (exact_flushed[pair] != expected) begin
+      fail($sformatf("%s: pair %0d checked on %0d flushed symbols, the last wake and the reopening give %0d",
+                     label, pair, exact_flushed[pair], expected));
+    end
+  end
+  note($sformatf("%s: all eight lanes exact, %0d and %0d symbols, %0d and %0d flushed", label, exact_checked[0],
+                 exact_checked[4], exact_flushed[0], exact_flushed[4]));
+endtask
+
+// rst_adp_n released over the reset's grant: no lane edge, flush or marker on
+// either port until CLOSED_CYCLES after the engine is out of reset
+task automatic engine_reset_released(string label);
+  port_counts_t previous [2];
+  previous[0] = port_counts(0);
+  previous[1] = port_counts(1);
+  set_reset(2, 1'b1);
+  wait_engine_out_of_reset(label);
+  rounds_value = 0;
+  fork
+    wait_port_cycles(0, CLOSED_CYCLES);
+    wait_port_cycles(1, CLOSED_CYCLES);
+  join
+  for (int port = 0; port < 2; port++) begin
+    expect_closed(port, previous[port], label);
+  end
+endtask
+
+function automatic void expect_closed(int port, port_counts_t previous, string label);
+  port_counts_t current;
+  string name;
+  current = port_counts(port);
+  name = port ? "B" : "A";
+  note($sformatf("%s: port %s, %0d lane edges, %0d wakes, %0d flushes, %0d marker cycles", label, name,
+                 current.lane_edges - previous.lane_edges, current.wakes - previous.wakes, current.flushes - previous.flushes,
+                 current.markers - previous.markers));
+  if (current.lane_edges != previous.lane_edges || current.wakes != previous.wakes || current.flushes != previous.flushes) begin
+    fail($sformatf("%s: port %s gates reopened for %0d lane edges, the interface keeps them closed", label, name,
+                   current.lane_edges - previous.lane_edges));
+  end
+  expect_markers(port, previous.markers, 0, label);
+endfunction
+
+// rst_adp_n asserted over the engine's acknowledge: each port may reopen once
+// for at most ACK_LEAD_EDGES lane edges
+task automatic engine_reset_asserted(string label);
+  port_counts_t previous [2];
+  previous[0] = port_counts(0);
+  previous[1] = port_counts(1);
+  set_reset(2, 1'b0);
+  fork
+    check_reopening(0, previous[0], label);
+    check_reopening(1, previous[1], label);
+  join
+endtask
+
+task automatic check_reopening(int port, port_counts_t previous, string label);
+  port_counts_t current;
+  int waited;
+  int count;
+  int edges;
+  string name;
+  name = port ? "B" : "A";
+
+  // The change passes the engine's reset synchroniser and then the port's, so
+  // a reopening starts some ten cycles after it. Waiting only until the port
+  // has been frozen for 24 cycles would end before that.
+  wait_port_cycles(port, 64);
+  waited = 0;
+  while (!port_frozen(port, 24) && waited < STOP_CYCLES_RUNNING) begin
+    wait_port_cycles(port, 1);
+    waited++;
+  end
+  current = port_counts(port);
+  count = current.wakes - previous.wakes;
+  edges = current.lane_edges - previous.lane_edges;
+  reopened_edges[port] += edges;
+  note($sformatf("%s: port %s, %0d wakes, %0d lane edges, %0d marker cycles", label, name, count, edges,
+                 current.markers - previous.markers));
+  if (!port_frozen(port, 24)) begin
+    fail($sformatf("%s: port %s lane clocks still running in QUIET", label, name));
+  end
+  if (count > 1 || current.quiet_wakes - previous.quiet_wakes != count) begin
+    fail($sformatf("%s: port %s made %0d wakes, %0d of them in QUIET, expected at most one in QUIET", label,
+                   name, count, current.quiet_wakes - previous.quiet_wakes));
+  end else if (edges > ACK_LEAD_EDGES) begin
+    fail($sformatf("%s: port %s gates passed %0d lane edges, the acknowledge leads the reset by %0d at most",
+                   label, name, edges, ACK_LEAD_EDGES));
+  end else if (current.flushes - previous.flushes != count) begin
+    fail($sformatf("%s: port %s reopened %0d times with %0d flushes", label, name, count,
+                   current.flushes - previous.flushes));
+  end
+  expect_markers(port, previous.markers, edges >= 3 ? 1 : 0, $sformatf("%s, %0d lane edges", label, edges));
 endtask
 
 // With adaptation off every lane keeps the store's set, so each symbol is
@@ -1426,3 +1603,312 @@
   end
   check_lanes_against_store("resume end");
 endtask
+
+// Wake marker cases of the interface's Wake marker table. The engine domain is
+// held in reset first, so that the gates close within 16 cycles of QUIET and
+// a wake can be cut after any number of lane edges. ADAPT_EN stays 0 until the
+// engine runs, so the lanes keep the zero set and every symbol on the pins,
+// symbol 0 among them, is checked exactly against the samples driven.
+task automatic run_wake();
+  trajectory_reset_all(1);
+  rounds_value = 0;
+  power_up(1'b0);
+  configure(1'b0);
+  hold_port(0, FLUSH_CYCLES + 16);
+  hold_port(1, FLUSH_CYCLES + 16);
+  arm_checks(1'b1);
+  for (int pair = 0; pair < PAIRS; pair++) begin
+    load_exact_zero(pair, 0);
+    start_exact(pair, 1, FLUSH_CYCLES + 16);
+  end
+
+  // Engine domain in reset: wake lengths and one-cycle quiet periods
+  set_reset(2, 1'b0);
+  #100.0;
+  fork
+    wake_lengths(0, "wake, rst_adp_n held");
+    wake_lengths(1, "wake, rst_adp_n held");
+  join
+  fork
+    for (int offset = 1; offset <= 5; offset++) begin
+      short_quiet(0, offset, STOP_CYCLES_ENGINE_RESET, "wake, rst_adp_n held");
+    end
+    for (int offset = 1; offset <= 5; offset++) begin
+      short_quiet(1, offset, STOP_CYCLES_ENGINE_RESET, "wake, rst_adp_n held");
+    end
+  join
+  for (int pair = 0; pair < PAIRS; pair++) begin
+    stop_exact(pair);
+    if (exact_checked[pair] < 100 || exact_mismatches[pair][0] != 0) begin
+      fail($sformatf("wake: pair %0d differs from the zero set on %0d of %0d symbols", pair,
+                     exact_mismatches[pair][0], exact_checked[pair]));
+    end
+  end
+
+  // Port resets in the marker's delay, first edge from the one before S1 to S5
+  fork
+    for (int offset = -1; offset <= 4; offset++) begin
+      reset_in_marker_delay(0, offset, "wake, rst_a_n");
+    end
+    for (int offset = -1; offset <= 4; offset++) begin
+      reset_in_marker_delay(1, offset, "wake, rst_b_n");
+    end
+  join
+
+  // Engine running
+  fork
+    leave_quiet(0, "wake");
+    leave_quiet(1, "wake");
+  join
+  set_reset(2, 1'b1);
+  wait_engine_out_of_reset("wake");
+  configure(1'b1);
+  #(random_offset(2000.0));
+  fork
+    quiet_without_stop(0, "wake, engine running");
+    quiet_without_stop(1, "wake, engine running");
+  join
+  fork
+    begin
+      enter_quiet(0, 1'b0);
+      expect_stop(0, STOP_CYCLES_RUNNING, "wake, engine running");
+      short_quiet(0, 2, STOP_CYCLES_RUNNING, "wake, engine running");
+      short_quiet(0, 4, STOP_CYCLES_RUNNING, "wake, engine running");
+      leave_quiet(0, "wake, engine running");
+    end
+    begin
+      enter_quiet(1, 1'b0);
+      expect_stop(1, STOP_CYCLES_RUNNING, "wake, engine running");
+      short_quiet(1, 3, STOP_CYCLES_RUNNING, "wake, engine running");
+      leave_quiet(1, "wake, engine running");
+    end
+  join
+  for (int which = 0; which < 4; which++) begin
+    reset_around_markers(which);
+  end
+
+  // Plain traffic to the end
+  set_adapt(1'b0);
+  wait_port_cycles(0, 400);
+endtask
+
+function automatic void expect_markers(int port, int earlier, int count, string label);
+  if (markers_seen[port] - earlier != count) begin
+    marker_misses[port] += markers_seen[port] - earlier > count ? markers_seen[port] - earlier - count :
+                                                                   count - (markers_seen[port] - earlier);
+    fail($sformatf("%s: port %s showed %0d marker cycles, expected %0d", label, port ? "B" : "A",
+                   markers_seen[port] - earlier, count));
+  end
+endfunction
+
+// WAKE from a stopped port, and QUIET again from S(cycles + 1) until it stops
+task automatic timed_wake(input int port, input int cycles, input int bound, output int edges, input string label);
+  int wakes;
+  wakes = marker_wakes[port];
+  lpi_request[port] = LPI_WAKE;
+  wait_port_cycles(port, cycles);
+  lpi_request[port] = LPI_QUIET;
+  for (int waited = 0; waited < RESTART_CYCLES + 8 && marker_wakes[port] == wakes; waited++) begin
+    wait_port_cycles(port, 1);
+  end
+  expect_stop(port, bound, label);
+  edges = wake_lane_edges[port];
+  if (marker_wakes[port] - wakes != 1) begin
+    fail($sformatf("%s: port %s made %0d wakes with QUIET again from S%0d, expected one", label, port ? "B" : "A",
+                   marker_wakes[port] - wakes, cycles + 1));
+  end
+endtask
+
+// QUIET again from S2 to S7 must give wakes of one, two and three lane edges.
+// A wake of three lane edges is marked once, in the cycle after its last, and
+// the pins then hold symbol 0. One that is cut short is not marked, and the
+// next wake is marked at its own symbol 0 only.
+task automatic wake_lengths(int port, string label);
+  bit reached [4];
+  int edges;
+  int second_edges;
+  int markers;
+  string name;
+  name = port ? "B" : "A";
+  for (int count = 0; count < 4; count++) begin
+    reached[count] = 1'b0;
+  end
+  enter_quiet(port, 1'b0);
+  expect_stop(port, STOP_CYCLES_ENGINE_RESET, label);
+  for (int cycles = 1; cycles <= 6; cycles++) begin
+    markers = markers_seen[port];
+    timed_wake(port, cycles, STOP_CYCLES_ENGINE_RESET, edges, label);
+    note($sformatf("%s: port %s, QUIET again from S%0d, %0d lane edges", label, name, cycles + 1, edges));
+    if (edges < 4) begin
+      reached[edges] = 1'b1;
+    end
+    expect_markers(port, markers, edges >= 3 ? 1 : 0, $sformatf("%s, %0d lane edges", label, edges));
+    if (edges == 3) begin
+      check_symbol_held(port, label);
+    end
+    if (edges < 3) begin
+      markers = markers_seen[port];
+      timed_wake(port, 12, STOP_CYCLES_ENGINE_RESET, second_edges, label);
+      expect_markers(port, markers, 1, $sformatf("%s, wake after one cut at %0d lane edges", label, edges));
+    end
+  end
+  for (int count = 1; count <= 3; count++) begin
+    if (!reached[count]) begin
+      fail($sformatf("%s: no QUIET from S2 to S7 gave port %s a wake of %0d lane edges", label, name, count));
+    end
+  end
+endtask
+
+// With the zero set each soft sample is its own sample, so the pins of a port
+// stopped right after its marker must show the samples of symbol 0.
+task automatic check_symbol_held(int port, string label);
+  int symbol;
+  logic [39:0] softs;
+  symbol = marker_last_symbol[port];
+  softs = port ? dec_b_soft : dec_a_soft;
+  for (int lane = 0; lane < 4; lane++) begin
+    if (softs[10*lane +: 10] !== sample_history[4 * port + lane][slot(symbol)]) begin
+      fail($sformatf("%s: pair %0d holds soft %0d in the quiet period, its symbol 0 (symbol %0d) was %0d", label,
+                     4 * port + lane, signed'(softs[10*lane +: 10]), symbol,
+                     signed'(sample_history[4 * port + lane][slot(symbol)])));
+    end
+  end
+endtask
+
+// One cycle of QUIET at S(offset + 1) of a wake of a stopped port. If the
+// gates close for it, the later wake is marked, and the first only if it had
+// its three lane edges.
+task automatic short_quiet(int port, int offset, int bound, string label);
+  int wakes;
+  int markers;
+  int expected;
+  wakes = marker_wakes[port];
+  markers = markers_seen[port];
+  lpi_request[port] = LPI_WAKE;
+  wait_port_cycles(port, offset);
+  lpi_request[port] = LPI_QUIET;
+  wait_port_cycles(port, 1);
+  lpi_request[port] = LPI_WAKE;
+  wait_port_cycles(port, 16);
+  lpi_request[port] = LPI_QUIET;
+  wait_port_cycles(port, 1);
+  expect_stop(port, bound, label);
+  case (marker_wakes[port] - wakes)
+    1: expected = 1;
+    2: expected = previous_wake_edges[port] >= 3 ? 2 : 1;
+    default: begin
+      fail($sformatf("%s: port %s made %0d wakes around one cycle of QUIET", label, port ? "B" : "A",
+                     marker_wakes[port] - wakes));
+      expected = -1;
+    end
+  endcase
+  note($sformatf("%s: port %s, one cycle of QUIET at S%0d, %0d wakes", label, port ? "B" : "A", offset + 1,
+                 marker_wakes[port] - wakes));
+  expect_markers(port, markers, expected, $sformatf("%s, one cycle of QUIET at S%0d", label, offset + 1));
+endtask
+
+// Just after a rising edge of a port clock, so that a change of the port's LPI
+// state or reset is first sampled at edge drive_index. A change made at a
+// falling edge could fall on either side of that cycle's port_cycle.
+task automatic wait_port_edge(int port);
+  if (port == 0) begin
+    @(posedge clk_a);
+  end else begin
+    @(posedge clk_b);
+  end
+  #0.1;
+endtask
+
+// Called just after a rising edge: edge_index is the first edge that samples
+// the new level
+task automatic reset_at_edge(int port, int edge_index, logic value);
+  while (drive_index[port] < edge_index) begin
+    wait_port_edge(port);
+  end
+  set_reset(port, value);
+endtask
+
+// A port reset whose first edge is offset + 1 edges after S1. The marker
+// edge S5 must be one of the first three edges of the reset, or before it.
+task automatic reset_in_marker_delay(int port, int offset, string label);
+  int markers;
+  int first;
+  markers = markers_seen[port];
+  wait_port_edge(port);
+  if (offset < 0) begin
+    set_reset(port, 1'b0);
+    wait_port_edge(port);
+  end
+  first = drive_index[port];
+  lpi_request[port] = LPI_WAKE;
+  if (offset >= 0) begin
+    reset_at_edge(port, first + offset, 1'b0);
+  end
+  reset_at_edge(port, first + offset + 12, 1'b1);
+  wait_port_cycles(port, 24);
+  expect_markers(port, markers, offset >= 2 ? 1 : 0, $sformatf("%s from S%0d", label, offset + 1));
+  enter_quiet(port, 1'b0);
+  expect_stop(port, STOP_CYCLES_ENGINE_RESET, label);
+endtask
+
+// QUIET of 1 to 3 cycles with the engine running ends before the gates close
+task automatic quiet_without_stop(int port, string label);
+  int wakes;
+  int markers;
+  for (int cycles = 1; cycles <= 3; cycles++) begin
+    wakes = marker_wakes[port];
+    markers = markers_seen[port];
+    lpi_request[port] = LPI_QUIET;
+    wait_port_cycles(port, cycles);
+    lpi_request[port] = LPI_ACTIVE;
+    wait_port_cycles(port, WATCH_CYCLES + 8);
+    if (marker_wakes[port] != wakes) begin
+      fail($sformatf("%s: a QUIET of %0d cycles stopped port %s, so its case was not reached", label, cycles,
+                     port ? "B" : "A"));
+    end
+    expect_markers(port, markers, 0, $sformatf("%s, QUIET of %0d cycles", label, cycles));
+  end
+endtask
+
+string reset_names [4] = '{"rst_a_n", "rst_b_n", "rst_adp_n", "hresetn"};
+
+// Both ports wake together and one reset is asserted in the marker's delay.
+// A port reset from S2 drops its own port's marker only.
+task automatic reset_around_markers(int which);
+  int markers [2];
+  int first;
+  string label;
+  label = {"wake, ", reset_names[which], " around the markers"};
+  enter_quiet(0, 1'b0);
+  enter_quiet(1, 1'b0);
+  fork
+    expect_stop(0, STOP_CYCLES_RUNNING, label);
+    expect_stop(1, STOP_CYCLES_RUNNING, label);
+  join
+  markers[0] = markers_seen[0];
+  markers[1] = markers_seen[1];
+  wait_port_edge(which % 2);
+  first = drive_index[which % 2];
+  lpi_request[0] = LPI_WAKE;
+  lpi_request[1] = LPI_WAKE;
+  if (which < 2) begin
+    reset_at_edge(which, first + 1, 1'b0);
+    reset_at_edge(which, first + 13, 1'b1);
+  end else begin
+    wait_port_cycles(0, 2);
+    pulse_reset(which, 1.5 * minimum_reset(which));
+  end
+  wait_port_cycles(0, 32);
+  wait_port_cycles(1, 8);
+  for (int port = 0; port < 2; port++) begin
+    expect_markers(port, markers[port], which == port ? 0 : 1, label);
+    lpi_request[port] = LPI_ACTIVE;
+  end
+  if (which == 2) begin
+    wait_engine_out_of_reset(label);
+  end
+  if (which == 3) begin
+    repeat (4) @(posedge hclk);
+    configure(1'b1);
+  end
+endtask
