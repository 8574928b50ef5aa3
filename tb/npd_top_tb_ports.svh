// Sample drivers, decision checkers and the lane's arithmetic

localparam int LATENCY = 3;
localparam int FLUSH_CYCLES = 32;
localparam int WAKE_FLUSH_CYCLES = 32;

// A port may be gated from its QUIET request until this many cycles after it
localparam int WATCH_CYCLES = 64;

// Per-port cycle count, advanced at every falling edge of the port clock
int drive_index [2];
logic [1:0] lpi_request [2];
int lpi_change_index [2];
realtime lpi_change_time [2];
logic [1:0] lpi_last [2];

// Sent symbols and samples, by drive index
logic [3:0] sent_history [PAIRS][HISTORY];
logic [9:0] sample_history [PAIRS][HISTORY];
logic [31:0] symbol_state [PAIRS];
int noise_phase [PAIRS];
int noise_gain [PAIRS];

// Lane edges as seen on the pins. While a port may be gated, a cycle in which
// none of its four lanes' outputs changes is taken as one without a lane edge,
// and the first edge after such a cycle as a wake. Two samples are in a
// lane's pipeline at any time, and they come out after the wake.
bit port_in_reset [2];
int watch_until [2];
bit edge_missed [2];
int flush_left [2];
int wakes_seen [2];
int pipe_index [2][2];
bit pipe_flushed [2][2];
logic [9:0] pipe_sample [PAIRS][2];
logic [3:0] pipe_sent [PAIRS][2];

// Wake marker, judged in every cycle of every run. A wake is a lane edge after
// an edge without one, outside a port reset, whatever the LPI state. Its
// symbol 0 is the sample taken at that edge. When the LPI state has left QUIET
// since the stop, that edge must be S3, two edges after the first edge that
// sampled the new state (S1). Lanes that run again while the state stays QUIET
// (the engine's reset changing under a granted release) make a wake with no S1.
// The marker must be 1 in exactly the cycle in which symbol 0 is on the pins
// and 0 in every other, and a later wake takes the place of one whose symbol 0
// has not come out. From the fourth edge that samples the port reset low the
// marker must be 0 and the pending symbol 0 is dropped.
//
// Nothing is judged before that fourth edge of the first reset. A reset that
// changes at a clock edge leaves the next MARKER_FREE_EDGES cycles unjudged,
// because the edge may take either level.
localparam int RESET_HOLD_EDGE = 4;
localparam int RESET_END_EDGES = 4;
localparam int MARKER_FREE_EDGES = 5;

realtime reset_change_time [2];
int reset_low_edges [2];
int reset_high_edges [2];
int marker_free_edges [2];
bit marker_judged [2];
bit marker_missed [2];
int marker_token [2];
int marker_s1 [2];
int marker_first [2];
int quiet_wakes [2];
int marker_last_symbol [2];
int lpi_last_exit [2];
bit lpi_exit_at [2][HISTORY];
int stop_index [2];
int wake_lane_edges [2];
int previous_wake_edges [2];
int marker_wakes [2];
int markers_seen [2];
int markers_due [2];
int marker_misses [2];
int lane_edges_seen [2];

// Symbols in the order the lane took them, for the exact arithmetic
int lane_count [PAIRS];
int lane_wrapped [PAIRS][HISTORY];
bit lane_flushed [PAIRS][HISTORY];

// Decision checks, masked until hold_until and for a while after a wake
bit check_armed [PAIRS];
int hold_until [PAIRS];
int wake_hold [PAIRS];
int decision_errors [PAIRS];
int decisions_checked [PAIRS];

// Residual statistics
bit measure_on [PAIRS];
longint residual_sum [PAIRS];
int residual_count [PAIRS];
int residual_peak [PAIRS];
int decisions_correct [PAIRS];

// Exact arithmetic against one or two candidate sets
bit exact_on [PAIRS];
int exact_from [PAIRS];
int exact_candidates [PAIRS];
int exact_coef [PAIRS][2][MAX_TAPS + 1];
int exact_mismatches [PAIRS][2];
int exact_checked [PAIRS];
int exact_flushed [PAIRS];

// Probe stimulus: samples drawn over the whole 10-bit range, so that the
// slicer wraps and the noise saturates in every tap
bit probe_on [PAIRS];
logic [31:0] probe_state [PAIRS];

// Constant noise in place of the table, in sample LSBs
bit constant_on [PAIRS];
int constant_level [PAIRS];

// Symbol log of one pair at a time, checked after the run of a transfer
localparam int LOG_LENGTH = 8192;
bit log_on [PAIRS];
int log_count [PAIRS];
logic [9:0] log_sample [PAIRS][LOG_LENGTH];
logic [9:0] log_soft [PAIRS][LOG_LENGTH];
logic [3:0] log_decision [PAIRS][LOG_LENGTH];

// Output activity per port
logic [55:0] last_outputs [2];
int last_change_index [2];
realtime last_change_time [2];
int changes_seen [2];

// Latency search
bit latency_on;
int latency_matches [PAIRS][8];
int latency_samples;

function automatic int level_of(logic [3:0] decision);
  return 64 * int'(decision) - 480;
endfunction

function automatic int wrap10(int value);
  logic [9:0] bits;
  bits = value[9:0];
  return int'(signed'(bits));
endfunction

function automatic int saturate_noise(int value);
  if (value > 127) begin
    return 127;
  end
  if (value < -128) begin
    return -128;
  end
  return value;
endfunction

function automatic logic [31:0] next_symbol_state(logic [31:0] state);
  logic [31:0] value;
  value = state;
  value = value ^ (value << 13);
  value = value ^ (value >> 17);
  value = value ^ (value << 5);
  return value;
endfunction

// HISTORY is a power of two, so the mask is the modulo for negative indices too
function automatic int slot(int index);
  return index & (HISTORY - 1);
endfunction

// Soft sample of the lane's next symbol for a given set. A symbol taken during
// a wake flush counts as zero noise in taps two onwards.
function automatic logic [9:0] expected_soft(int pair, int candidate, logic [9:0] sample);
  longint prediction;
  longint total;
  logic [19:0] sum_bits;
  int position;
  position = lane_count[pair];
  prediction = longint'(exact_coef[pair][candidate][1]) * lane_wrapped[pair][slot(position - 1)];
  for (int tap = 2; tap <= taps; tap++) begin
    if (!lane_flushed[pair][slot(position - tap)]) begin
      prediction += longint'(exact_coef[pair][candidate][tap]) * saturate_noise(lane_wrapped[pair][slot(position - tap)]);
    end
  end
  total = 1024 * longint'(signed'(sample)) - prediction + 512;
  sum_bits = total[19:0];
  return sum_bits[19:10];
endfunction

function automatic logic [3:0] slicer(logic [9:0] soft_sample);
  return {~soft_sample[9], soft_sample[8:6]};
endfunction

task automatic initialise_ports();
  for (int pair = 0; pair < PAIRS; pair++) begin
    symbol_state[pair] = 32'h1234_5678 ^ (32'h9E37_79B9 * (pair + 1)) ^ seed;
    noise_phase[pair] = (pair * 613) % NOISE_LENGTH;
    noise_gain[pair] = 16;
    check_armed[pair] = 1'b0;
    hold_until[pair] = 0;
    wake_hold[pair] = 0;
    lane_count[pair] = 0;
    measure_on[pair] = 1'b0;
    exact_on[pair] = 1'b0;
    exact_from[pair] = 0;
    exact_candidates[pair] = 1;
    exact_checked[pair] = 0;
    exact_flushed[pair] = 0;
    exact_mismatches[pair][0] = 0;
    exact_mismatches[pair][1] = 0;
    probe_on[pair] = 1'b0;
    constant_on[pair] = 1'b0;
    constant_level[pair] = 0;
    probe_state[pair] = 32'h2545_F491 ^ (32'h0101_0101 * (pair + 3)) ^ seed;
    log_on[pair] = 1'b0;
    log_count[pair] = 0;
    decision_errors[pair] = 0;
    decisions_checked[pair] = 0;
    residual_sum[pair] = 0;
    residual_count[pair] = 0;
    residual_peak[pair] = 0;
    decisions_correct[pair] = 0;
    for (int lag = 0; lag < 8; lag++) begin
      latency_matches[pair][lag] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      sent_history[pair][i] = '0;
      sample_history[pair][i] = '0;
      lane_wrapped[pair][i] = 0;
      lane_flushed[pair][i] = 1'b0;
    end
    for (int stage = 0; stage < 2; stage++) begin
      pipe_sample[pair][stage] = '0;
      pipe_sent[pair][stage] = '0;
    end
  end
  for (int port = 0; port < 2; port++) begin
    drive_index[port] = 0;
    lpi_request[port] = LPI_ACTIVE;
    lpi_change_index[port] = 0;
    lpi_change_time[port] = 0;
    lpi_last[port] = LPI_ACTIVE;
    last_change_index[port] = 0;
    last_change_time[port] = 0;
    last_outputs[port] = '0;
    changes_seen[port] = 0;
    port_in_reset[port] = 1'b0;
    watch_until[port] = 0;
    edge_missed[port] = 1'b0;
    flush_left[port] = 0;
    wakes_seen[port] = 0;
    pipe_index[port][0] = -LATENCY;
    pipe_index[port][1] = 1 - LATENCY;
    pipe_flushed[port][0] = 1'b0;
    pipe_flushed[port][1] = 1'b0;
    reset_change_time[port] = -1.0;
    reset_low_edges[port] = 0;
    reset_high_edges[port] = 0;
    marker_free_edges[port] = 0;
    marker_judged[port] = 1'b0;
    marker_missed[port] = 1'b0;
    marker_token[port] = -1;
    marker_s1[port] = 0;
    marker_first[port] = 0;
    quiet_wakes[port] = 0;
    marker_last_symbol[port] = -1;
    lpi_last_exit[port] = -100;
    for (int i = 0; i < HISTORY; i++) begin
      lpi_exit_at[port][i] = 1'b0;
    end
    stop_index[port] = 0;
    wake_lane_edges[port] = 0;
    previous_wake_edges[port] = 0;
    marker_wakes[port] = 0;
    markers_seen[port] = 0;
    markers_due[port] = 0;
    marker_misses[port] = 0;
    lane_edges_seen[port] = 0;
  end
  latency_on = 1'b0;
  latency_samples = 0;
endtask

// One cycle of a port: look at the outputs, then drive the next samples
task automatic port_cycle(int port);
  logic [15:0] decisions;
  logic [39:0] softs;
  logic [55:0] outputs;
  bit lane_edge;
  bit flushed;
  int k;
  int t;

  k = drive_index[port];
  decisions = (port == 0) ? dec_a_decision : dec_b_decision;
  softs = (port == 0) ? dec_a_soft : dec_b_soft;
  outputs = {decisions, softs};
  lane_edge = k >= watch_until[port] || outputs !== last_outputs[port];

  if (outputs !== last_outputs[port]) begin
    last_change_index[port] = k;
    last_change_time[port] = $realtime;
    changes_seen[port]++;
  end
  last_outputs[port] = outputs;

  // Wake: the lanes sample the LPI control's flush on their first edges
  if (lane_edge && edge_missed[port]) begin
    wakes_seen[port]++;
    flush_left[port] = port_in_reset[port] ? 0 : WAKE_FLUSH_CYCLES;
    for (int lane = 0; lane < 4; lane++) begin
      wake_hold[4 * port + lane] = k + 2 + WAKE_FLUSH_CYCLES + taps;
    end
  end
  edge_missed[port] = !lane_edge;
  if (port_in_reset[port]) begin
    flush_left[port] = 0;
  end

  // The symbol on the pins leaves the pipeline, the sample of the last cycle enters it
  t = lane_edge ? pipe_index[port][0] : -1;
  flushed = pipe_flushed[port][0];
  watch_marker(port, k, lane_edge, t);
  if (lane_edge) begin
    pipe_index[port][0] = pipe_index[port][1];
    pipe_flushed[port][0] = pipe_flushed[port][1];
    pipe_index[port][1] = k - 1;
    pipe_flushed[port][1] = flush_left[port] > 0;
    if (flush_left[port] > 0) begin
      flush_left[port]--;
    end
  end

  for (int lane = 0; lane < 4; lane++) begin
    automatic int pair = 4 * port + lane;
    automatic logic [3:0] decision = decisions[4*lane +: 4];
    automatic logic [9:0] soft_sample = softs[10*lane +: 10];
    automatic logic [9:0] sample = pipe_sample[pair][0];
    automatic logic [3:0] sent = pipe_sent[pair][0];
    automatic int residual;

    if (lane_edge) begin
      pipe_sample[pair][0] = pipe_sample[pair][1];
      pipe_sent[pair][0] = pipe_sent[pair][1];
      pipe_sample[pair][1] = sample_history[pair][slot(k - 1)];
      pipe_sent[pair][1] = sent_history[pair][slot(k - 1)];
    end
    if (t < 0) begin
      continue;
    end

    if (log_on[pair] && log_count[pair] < LOG_LENGTH) begin
      log_sample[pair][log_count[pair]] = sample;
      log_soft[pair][log_count[pair]] = soft_sample;
      log_decision[pair][log_count[pair]] = decision;
      log_count[pair]++;
    end

    if (latency_on) begin
      for (int lag = 1; lag < 8; lag++) begin
        if (decision === sent_history[pair][slot(k - lag)]) begin
          latency_matches[pair][lag]++;
        end
      end
    end

    if (check_armed[pair] && k >= hold_until[pair] && k >= wake_hold[pair]) begin
      decisions_checked[pair]++;
      if (decision !== sent) begin
        decision_errors[pair]++;
        if (decision_errors[pair] <= 3) begin
          fail($sformatf("pair %0d symbol %0d: decision %0d, sent %0d", pair, t, decision, sent));
        end
      end
    end

    if (measure_on[pair] && k >= hold_until[pair] && k >= wake_hold[pair]) begin
      residual = wrap10(int'(signed'(soft_sample)) - level_of(sent));
      residual_sum[pair] += residual * residual;
      residual_count[pair]++;
      if (residual < 0) begin
        residual = -residual;
      end
      if (residual > residual_peak[pair]) begin
        residual_peak[pair] = residual;
      end
      if (decision === sent) begin
        decisions_correct[pair]++;
      end
    end

    if (exact_on[pair] && k >= exact_from[pair]) begin
      exact_checked[pair]++;
      if (flushed) begin
        exact_flushed[pair]++;
      end
      for (int candidate = 0; candidate < exact_candidates[pair]; candidate++) begin
        automatic logic [9:0] expected = expected_soft(pair, candidate, sample);
        if (soft_sample !== expected || decision !== slicer(expected)) begin
          exact_mismatches[pair][candidate]++;
          if (exact_candidates[pair] == 1 && exact_mismatches[pair][candidate] <= 3) begin
            fail($sformatf("pair %0d symbol %0d: soft %0d decision %0d, the set read from the window gives %0d",
                           pair, t, signed'(soft_sample), decision, signed'(expected)));
          end
        end
      end
    end

    lane_wrapped[pair][slot(lane_count[pair])] = wrap10(int'(signed'(sample)) - level_of(decision));
    lane_flushed[pair][slot(lane_count[pair])] = flushed;
    lane_count[pair]++;
  end

  if (port == 0) begin
    lpi_a_state = lpi_request[0];
  end else begin
    lpi_b_state = lpi_request[1];
  end
  lpi_exit_at[port][slot(k)] = lpi_last[port] == LPI_QUIET && lpi_request[port] != LPI_QUIET;
  if (lpi_request[port] != lpi_last[port]) begin
    if (lpi_last[port] == LPI_QUIET) begin
      lpi_last_exit[port] = k;
    end
    lpi_change_index[port] = k;
    lpi_change_time[port] = $realtime;
    lpi_last[port] = lpi_request[port];
  end
  if (lpi_request[port] == LPI_QUIET) begin
    watch_until[port] = k + WATCH_CYCLES;
  end

  for (int lane = 0; lane < 4; lane++) begin
    automatic int pair = 4 * port + lane;
    automatic logic [3:0] symbol;
    automatic int noise;
    automatic logic [9:0] sample;
    symbol_state[pair] = next_symbol_state(symbol_state[pair]);
    symbol = symbol_state[pair][31:28];
    noise = (noise_value(pair, noise_phase[pair]) * noise_gain[pair] + 8) >>> 4;
    noise_phase[pair] = (noise_phase[pair] + 1) % NOISE_LENGTH;
    if (constant_on[pair]) begin
      noise = constant_level[pair];
    end
    sample = 10'(level_of(symbol) + noise);
    if (probe_on[pair]) begin
      probe_state[pair] = next_symbol_state(probe_state[pair]);
      sample = probe_state[pair][21:12];
    end
    sent_history[pair][slot(k)] = symbol;
    sample_history[pair][slot(k)] = sample;
    if (port == 0) begin
      ffe_a_sample[10*lane +: 10] = sample;
    end else begin
      ffe_b_sample[10*lane +: 10] = sample;
    end
  end
  drive_index[port] = k + 1;
endtask

// The marker pin in the cycle after edge k - 1, with t the symbol on the
// decision pins in that cycle (-1 without a lane edge)
function automatic void watch_marker(int port, int k, bit lane_edge, int t);
  logic marker;
  bit held;
  bit expected;
  bit free;
  int exit_index;
  string name;
  name = port ? "B" : "A";
  marker = port ? dec_b_wake : dec_a_wake;
  held = reset_low_edges[port] >= RESET_HOLD_EDGE ||
         (reset_low_edges[port] == 0 && reset_high_edges[port] <= RESET_END_EDGES);

  // Wake and symbol 0
  if (held) begin
    marker_token[port] = -1;
    marker_missed[port] = 1'b0;
  end else begin
    // The exit that made this wake is the latest one by S1. One after S1
    // means that the lanes restarted before S3.
    exit_index = -1;
    if (lane_edge && marker_missed[port]) begin
      for (int back = 2; back <= 8 && exit_index < 0; back++) begin
        if (lpi_exit_at[port][slot(k - 1 - back)]) begin
          exit_index = k - 1 - back;
        end
      end
      if (exit_index < 0) begin
        exit_index = lpi_last_exit[port];
      end
    end
    if (lane_edge && marker_missed[port]) begin
      marker_wakes[port]++;
      previous_wake_edges[port] = wake_lane_edges[port];
      wake_lane_edges[port] = 0;
      marker_token[port] = k - 1;
      marker_first[port] = k - 1;
      if (exit_index < stop_index[port] - 2) begin
        quiet_wakes[port]++;
        marker_s1[port] = -1;
        note($sformatf("port %s wake at edge %0d with no exit from QUIET since the stop", name, k - 1));
      end else begin
        marker_s1[port] = exit_index;
        if (k - 1 != exit_index + 2) begin
          fail($sformatf("port %s wake: first lane edge at S%0d (edge %0d), the interface gives S3", name,
                         k - exit_index, k - 1));
        end
      end
    end
    if (!lane_edge && !marker_missed[port]) begin
      stop_index[port] = k - 1;
    end
    marker_missed[port] = !lane_edge;
  end
  if (lane_edge) begin
    wake_lane_edges[port]++;
    lane_edges_seen[port]++;
  end

  // Expected marker
  expected = !held && lane_edge && marker_token[port] >= 0 && t == marker_token[port];
  if (expected) begin
    marker_last_symbol[port] = marker_token[port];
    marker_token[port] = -1;
  end

  // Judgement
  free = marker_free_edges[port] > 0;
  if (free) begin
    marker_free_edges[port]--;
  end
  if (reset_low_edges[port] >= RESET_HOLD_EDGE) begin
    marker_judged[port] = 1'b1;
  end
  if (!marker_judged[port]) begin
    return;
  end
  if (expected) begin
    markers_due[port]++;
  end
  if (marker === 1'b1) begin
    markers_seen[port]++;
  end
  if (free) begin
    return;
  end
  if (expected && marker !== 1'b1) begin
    marker_misses[port]++;
    fail($sformatf("port %s: marker %b at symbol 0 (symbol %0d) of the wake %s", name, marker, t,
                   marker_s1[port] < 0 ? "in QUIET" : $sformatf("with S1 at edge %0d", marker_s1[port])));
  end else if (!expected && marker !== 1'b0) begin
    marker_misses[port]++;
    fail($sformatf("port %s: marker %b after edge %0d, outside symbol 0 of a wake (last wake from edge %0d)", name,
                   marker, k - 1, marker_first[port]));
  end
endfunction

// Both ports together, for sign-off. A miss is a cycle in which the watcher
// found the marker wrong, or a marker count of a case that differs from the
// table, so one wrong marker can be counted twice.
function automatic void print_wake_figures();
  $display("FIGURE wake_markers_seen %0d", markers_seen[0] + markers_seen[1]);
  $display("FIGURE wake_markers_due %0d", markers_due[0] + markers_due[1]);
  $display("FIGURE wake_marker_misses %0d", marker_misses[0] + marker_misses[1]);
endfunction

// Edges that sample a port reset, counted on the port clock
function automatic void reset_edge(int port, logic level);
  if ($realtime == reset_change_time[port]) begin
    marker_free_edges[port] = MARKER_FREE_EDGES;
  end
  if (level !== 1'b1) begin
    reset_low_edges[port]++;
    reset_high_edges[port] = 0;
  end else begin
    reset_low_edges[port] = 0;
    if (reset_high_edges[port] <= RESET_END_EDGES) begin
      reset_high_edges[port]++;
    end
  end
endfunction

always @(posedge clk_a) begin
  reset_edge(0, rst_a_n);
end

always @(posedge clk_b) begin
  reset_edge(1, rst_b_n);
end

initial begin
  ffe_a_sample = '0;
  ffe_b_sample = '0;
end

always @(negedge clk_a) begin
  port_cycle(0);
end

always @(negedge clk_b) begin
  port_cycle(1);
end

// Helpers for the runs

function automatic int port_of(int pair);
  return pair / 4;
endfunction

function automatic int now_index(int port);
  return drive_index[port];
endfunction

// Hold a port's checks off for a number of cycles from now
function automatic void hold_port(int port, int cycles);
  for (int lane = 0; lane < 4; lane++) begin
    automatic int pair = 4 * port + lane;
    if (hold_until[pair] < drive_index[port] + cycles) begin
      hold_until[pair] = drive_index[port] + cycles;
    end
  end
endfunction

// Set the hold of a port's checks to a number of cycles from now
function automatic void release_hold(int port, int cycles);
  for (int lane = 0; lane < 4; lane++) begin
    hold_until[4 * port + lane] = drive_index[port] + cycles;
  end
endfunction

function automatic void arm_checks(bit on);
  for (int pair = 0; pair < PAIRS; pair++) begin
    check_armed[pair] = on;
  end
endfunction

function automatic void start_measure();
  for (int pair = 0; pair < PAIRS; pair++) begin
    residual_sum[pair] = 0;
    residual_count[pair] = 0;
    residual_peak[pair] = 0;
    decisions_correct[pair] = 0;
    measure_on[pair] = 1'b1;
  end
endfunction

function automatic void stop_measure();
  for (int pair = 0; pair < PAIRS; pair++) begin
    measure_on[pair] = 1'b0;
  end
endfunction

// Mean square residual in sixteenths of an LSB squared
function automatic int measured_residual(int pair);
  if (residual_count[pair] == 0) begin
    return -1;
  end
  return int'((residual_sum[pair] * 16) / residual_count[pair]);
endfunction

function automatic void check_residual(int pair, int expected, string label);
  int measured;
  int limit;
  measured = measured_residual(pair);
  limit = (expected * 3) / 2 + 16;
  note($sformatf("%s: pair %0d residual %0.2f LSB^2 over %0d symbols, model %0.2f, limit %0.2f, peak %0d",
                 label, pair, measured / 16.0, residual_count[pair], expected / 16.0, limit / 16.0,
                 residual_peak[pair]));
  if (residual_count[pair] < 1000) begin
    fail($sformatf("%s: pair %0d residual measured over only %0d symbols", label, pair, residual_count[pair]));
  end else if (measured > limit) begin
    fail($sformatf("%s: pair %0d residual %0.2f LSB^2 above %0.2f (model %0.2f)", label, pair,
                   measured / 16.0, limit / 16.0, expected / 16.0));
  end
endfunction

// Wait for a number of cycles of a port
task automatic wait_port_cycles(int port, int cycles);
  int target;
  target = drive_index[port] + cycles;
  while (drive_index[port] < target) begin
    if (port == 0) begin
      @(negedge clk_a);
    end else begin
      @(negedge clk_b);
    end
  end
endtask

// Exact checks: candidate sets are loaded by the caller
function automatic void start_exact(int pair, int candidates, int settle);
  exact_candidates[pair] = candidates;
  exact_mismatches[pair][0] = 0;
  exact_mismatches[pair][1] = 0;
  exact_checked[pair] = 0;
  exact_flushed[pair] = 0;
  exact_from[pair] = drive_index[port_of(pair)] + settle;
  exact_on[pair] = 1'b1;
endfunction

function automatic void stop_exact(int pair);
  exact_on[pair] = 1'b0;
endfunction

// Outputs of a port stopped: no change for a number of cycles
function automatic bit port_frozen(int port, int cycles);
  return drive_index[port] - last_change_index[port] >= cycles;
endfunction
