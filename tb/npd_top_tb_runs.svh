// Runs, selected by +test

logic [7:0] seen_mask;

// Each run is its own process, which keeps every generated coroutine small
// enough to compile in reasonable time.
bit run_started = 1'b0;

task automatic run_test();
  bit known;
  note($sformatf("run %s, seed %0d", test_name, seed));
  known = 1'b0;
  foreach (run_names[index]) begin
    if (run_names[index] == test_name) begin
      known = 1'b1;
    end
  end
  if (!known) begin
    fatal($sformatf("unknown test %s", test_name));
  end
  run_started = 1'b1;
  wait (1'b0);
endtask

string run_names [12] = '{"workload", "quiet", "r5", "resets", "reset_min", "r6", "r7", "r8", "r9", "clear",
                            "resume", "wake"};

task automatic end_of_run();
  for (int pair = 0; pair < PAIRS; pair++) begin
    if (check_armed[pair] && decisions_checked[pair] == 0) begin
      fail($sformatf("pair %0d: no decision was checked", pair));
    end
  end
  note($sformatf("decisions checked: %0d %0d %0d %0d %0d %0d %0d %0d", decisions_checked[0], decisions_checked[1],
                 decisions_checked[2], decisions_checked[3], decisions_checked[4], decisions_checked[5],
                 decisions_checked[6], decisions_checked[7]));
  note({$sformatf("wake markers: port A %0d seen, %0d due, %0d wakes (%0d in QUIET); ", markers_seen[0],
                  markers_due[0], marker_wakes[0], quiet_wakes[0]),
        $sformatf("port B %0d seen, %0d due, %0d wakes (%0d in QUIET)", markers_seen[1], markers_due[1],
                  marker_wakes[1], quiet_wakes[1])});
  finish_bench();
endtask

initial begin
  wait (run_started);
  if (test_name == "workload") begin
    run_workload();
    end_of_run();
  end
end

initial begin
  wait (run_started);
  if (test_name == "quiet") begin
    run_quiet();
    end_of_run();
  end
end

initial begin
  wait (run_started);
  if (test_name == "r5") begin
    run_r5();
    end_of_run();
  end
end

initial begin
  wait (run_started);
  if (test_name == "resets") begin
    run_resets();
    end_of_run();
  end
end

initial begin
  wait (run_started);
  if (test_name == "reset_min") begin
    run_reset_min();
    end_of_run();
  end
end

initial begin
  wait (run_started);
  if (test_name == "r6") begin
    run_r6();
    end_of_run();
  end
end

initial begin
  wait (run_started);
  if (test_name == "r7") begin
    run_r7();
    end_of_run();
  end
end

initial begin
  wait (run_started);
  if (test_name == "r8") begin
    run_r8();
    end_of_run();
  end
end

initial begin
  wait (run_started);
  if (test_name == "r9") begin
    run_r9();
    end_of_run();
  end
end

initial begin
  wait (run_started);
  if (test_name == "clear") begin
    run_clear();
    end_of_run();
  end
end

initial begin
  wait (run_started);
  if (test_name == "resume") begin
    run_resume();
    end_of_run();
  end
end

initial begin
  wait (run_started);
  if (test_name == "wake") begin
    run_wake();
    end_of_run();
  end
end

// Common start: resets, TAPS, configuration, checks armed once the lanes flush
task automatic start_run(bit adapt);
  trajectory_reset_all(1);
  rounds_value = 0;
  power_up(1'b0);
  configure(adapt);
  hold_port(0, FLUSH_CYCLES + 16);
  hold_port(1, FLUSH_CYCLES + 16);
  arm_checks(1'b1);
endtask

function automatic realtime random_offset(realtime span);
  return span * ($urandom % 1000) / 1000.0;
endfunction

// Sustained traffic with the engine adapting
task automatic run_workload();
  logic [7:0] changed;
  status_t status;
  int best_lag;
  realtime window_start;
  realtime window_end;
  longint correct;
  longint cycles_a;
  longint cycles_b;
  int start_index [2];
  real round_cycles;

  trajectory_reset_all(1);
  rounds_value = 0;
  power_up(1'b0);
  configure(1'b1);
  hold_port(0, FLUSH_CYCLES + 16);
  hold_port(1, FLUSH_CYCLES + 16);

  // Latency with zero coefficients, where every decision is the sent symbol
  wait_port_cycles(0, FLUSH_CYCLES + 16);
  latency_on = 1'b1;
  wait_port_cycles(0, 256);
  latency_on = 1'b0;
  best_lag = -1;
  for (int lag = 1; lag < 8; lag++) begin
    automatic bit all = 1'b1;
    for (int pair = 0; pair < 4; pair++) begin
      if (latency_matches[pair][lag] < 250) begin
        all = 1'b0;
      end
    end
    if (all && best_lag < 0) begin
      best_lag = lag;
    end
  end
  $display("FIGURE decision_latency_cycles %0d", best_lag);
  if (best_lag != LATENCY) begin
    fail($sformatf("decision latency is %0d cycles, the interface gives %0d", best_lag, LATENCY));
  end

  // First round, then every pair must be valid and none skipped
  wait_rounds(1, "workload first round");
  read_subset_split(changed, "workload round 1");
  arm_checks(1'b1);
  for (int round_index = 2; round_index <= 5; round_index++) begin
    if (round_index == ramp_round) begin
      noise_gain[ramp_pair] = ramp_gain;
      note($sformatf("pair %0d noise raised by %0d/16", ramp_pair, ramp_gain));
    end
    if (round_index == 4) begin
      window_start = $realtime;
      start_index[0] = drive_index[0];
      start_index[1] = drive_index[1];
      start_measure();
    end
    wait_rounds(1, $sformatf("workload round %0d", round_index));
    read_status(status);
    if (status.valid !== 8'hFF) begin
      fail($sformatf("round %0d: VALID is %b", round_index, status.valid));
    end
    if (status.skip !== 8'h00) begin
      fail($sformatf("round %0d: SKIP is %b with no release, reset or time-out", round_index, status.skip));
    end
    read_subset_split(changed, $sformatf("workload round %0d", round_index));
    if (changed !== 8'hFF) begin
      fail($sformatf("round %0d: the window of pairs %b did not change", round_index, ~changed));
    end
  end
  stop_measure();
  window_end = $realtime;
  cycles_a = drive_index[0] - start_index[0];
  cycles_b = drive_index[1] - start_index[1];

  // Figures
  correct = 0;
  for (int pair = 0; pair < PAIRS; pair++) begin
    correct += decisions_correct[pair];
  end
  $display("FIGURE symbols_per_clock %0.4f", real'(correct) / real'(4 * cycles_a + 4 * cycles_b));
  $display("FIGURE power_start_ns %0.1f", window_start);
  $display("FIGURE power_end_ns %0.1f", window_end);
  if (rounds_adp.size() >= 3) begin
    round_cycles = real'(rounds_adp[rounds_adp.size() - 1] - rounds_adp[1]) / real'(rounds_adp.size() - 2);
    $display("FIGURE round_cycles %0d", int'(round_cycles));
    if (int'(round_cycles) > round_limit_cycles()) begin
      fail($sformatf("round of %0.0f clk_adp cycles, above 512*TAPS+128 = %0d", round_cycles,
                     round_limit_cycles()));
    end
  end else begin
    fail("too few ROUNDS increments to measure a round");
  end
  for (int index = 1; index < rounds_increments.size(); index++) begin
    if (rounds_increments[index] != 1) begin
      fail($sformatf("ROUNDS stepped by %0d between polls", rounds_increments[index]));
    end
  end

  // Residuals against the model
  for (int pair = 0; pair < PAIRS; pair++) begin
    if (pair == ramp_pair) begin
      check_residual(pair, residual_ramped(), "workload");
    end else begin
      check_residual(pair, residual_full(pair), "workload");
    end
    if (decisions_correct[pair] != residual_count[pair]) begin
      fail($sformatf("pair %0d: %0d wrong decisions in the steady window", pair,
                     residual_count[pair] - decisions_correct[pair]));
    end
  end

  check_lanes_against_store("workload end");

  // Full-range samples against the store, then one transfer per odd pair
  // checked against the commit switch rule
  probe_lanes(1500, "workload probe");
  set_adapt(1'b1);
  for (int pair = 1; pair < PAIRS - 1; pair += 2) begin
    watch_transfer(pair, "workload transfer");
  end

  // S2 on full-range samples, where every tap of a half set would show
  lane_reset_trial(0, 2150.0 + random_offset(100.0), "S2 rst_a_n early in the transfer to a0, probe samples");
  set_adapt(1'b0);
endtask

// Register map: sizes, unmapped and read-only addresses, field widths
task automatic check_register_map();
  logic [31:0] data;
  logic [15:0] word;
  bit error;

  ahb_transfer(1'b1, ADDR_STEP, 32'h0000_0303, 3'b000, data, error);
  if (!error) begin
    fail("byte write to STEP answered OKAY");
  end
  ahb_transfer(1'b0, ADDR_STEP, 32'h0, 3'b001, data, error);
  if (!error) begin
    fail("halfword read of STEP answered OKAY");
  end
  reg_expect(ADDR_STEP, 32'hFFFF_FFFF, 32'h1212, "STEP after refused transfers");

  reg_write(ADDR_STEP, 32'hFFFF_FFFF);
  reg_expect(ADDR_STEP, 32'hFFFF_FFFF, 32'h1F1F, "STEP field widths");
  reg_write(ADDR_LEAK, 32'hFFFF_FFFF);
  reg_expect(ADDR_LEAK, 32'hFFFF_FFFF, 32'h1F, "LEAK field width");
  reg_write(ADDR_TAP_EN, 32'hFFFF_FFFF);
  reg_expect(ADDR_TAP_EN, 32'hFFFF_FFFF, full_enable(), "TAP_EN above TAPS");
  reg_expect(ADDR_STEP | 12'h3, 32'hFFFF_FFFF, 32'h1F1F, "STEP with address bits 1 and 0 set");

  reg_write(ADDR_INFO, 32'h0);
  reg_expect(ADDR_INFO, 32'hFFFF_FFFF, taps, "INFO after a write");
  reg_write(ADDR_ROUNDS, 32'hFFFF);
  reg_expect(ADDR_ROUNDS, 32'hFFFF_FFFF, 32'h0, "ROUNDS after a write");
  reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
  reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
  foreach (unmapped_addresses[index]) begin
    reg_write(unmapped_addresses[index], 32'hA5A5_A5A5);
    reg_expect(unmapped_addresses[index], 32'hFFFF_FFFF, 32'h0, "unmapped address");
  end

  // Taps above TAPS read 0 without a crossing
  for (int tap = taps + 1; tap <= 32; tap += 3) begin
    coef_read(1, tap, word, error);
    if (error || word != 16'h0 || ahb_last_waits > 4) begin
      fail($sformatf("window tap %0d above TAPS: %h %s after %0d wait states", tap, word,
                     error ? "ERROR" : "OKAY", ahb_last_waits));
    end
  end
endtask

logic [11:0] unmapped_addresses [4] = '{12'h01C, 12'h100, 12'h3FC, 12'h020};

// Both ports quiet for the idle figure
task automatic run_quiet();
  status_t status;
  realtime idle_start;
  realtime idle_end;
  int changes [2];
  trajectory_reset_all(1);
  rounds_value = 0;
  power_up(1'b0);
  check_register_map();
  configure(1'b1);
  hold_port(0, FLUSH_CYCLES + 16);
  hold_port(1, FLUSH_CYCLES + 16);
  arm_checks(1'b1);
  #(slot_ns() + 500.0);

  enter_quiet(0, 1'b1);
  enter_quiet(1, 1'b1);
  expect_stop(0, STOP_CYCLES_RUNNING, "quiet");
  expect_stop(1, STOP_CYCLES_RUNNING, "quiet");
  #200.0;
  idle_start = $realtime;
  changes[0] = changes_seen[0];
  changes[1] = changes_seen[1];
  #4000.0;
  idle_end = $realtime;
  $display("FIGURE idle_start_ns %0.1f", idle_start);
  $display("FIGURE idle_end_ns %0.1f", idle_end);
  for (int port = 0; port < 2; port++) begin
    if (changes_seen[port] != changes[port]) begin
      fail($sformatf("port %s outputs changed during the quiet window", port ? "B" : "A"));
    end
  end
  read_status(status);
  if (status.released_a !== 1'b1 || status.released_b !== 1'b1) begin
    fail($sformatf("quiet: RELEASED_A %b RELEASED_B %b", status.released_a, status.released_b));
  end

  brief_wakes(0, "quiet brief wakes of port A");
  leave_quiet(0, "quiet");
  leave_quiet(1, "quiet");
  wait_port_cycles(0, 2000);
  read_status(status);
  if (status.released_a !== 1'b0 || status.released_b !== 1'b0) begin
    fail($sformatf("after wake: RELEASED_A %b RELEASED_B %b", status.released_a, status.released_b));
  end

  // The round under way when the ports woke may still skip, the next may not
  begin
    bit changed;
    poll_rounds(changed);
  end
  wait_rounds(1, "quiet round after the wakes");
  reg_write(ADDR_STATUS, 32'hFF);
  wait_rounds(1, "quiet whole round after the wakes");
  read_status(status);
  if (status.skip !== 8'h00 || status.valid !== 8'hFF) begin
    fail($sformatf("quiet whole round after the wakes: SKIP %b, VALID %b", status.skip, status.valid));
  end

  constant_round("quiet constant noise");
endtask

// Port B stays quiet while port A wakes for 3 to 60 cycles at a time. Each
// wake lets the engine start a pair of port A, and the QUIET that follows
// meets its SNAPSHOT at a later point each time, from before the request to
// after the acknowledge. The lanes must stop again within the bound every
// time, and a round must complete once both ports are awake.
task automatic brief_wakes(int port, string label);
  for (int cycles = 3; cycles <= 60; cycles++) begin
    lpi_request[port] = LPI_WAKE;
    wait_port_cycles(port, cycles);
    lpi_request[port] = LPI_QUIET;
    wait_port_cycles(port, 1);
    expect_stop(port, STOP_CYCLES_RUNNING, $sformatf("%s, %0d cycles", label, cycles));
  end
endtask

// Quiet entry on each port and both, with the engine running, disabled and in reset
task automatic quiet_case(bit port_a, bit port_b, int bound, realtime hold, string label);
  status_t status;
  if (port_a) begin
    enter_quiet(0, 1'b0);
  end
  if (port_b) begin
    enter_quiet(1, 1'b0);
  end
  if (port_a) begin
    expect_stop(0, bound, label);
  end else begin
    expect_running(0, label);
  end
  if (port_b) begin
    expect_stop(1, bound, label);
  end else begin
    expect_running(1, label);
  end
  #(hold);
  if (bound == STOP_CYCLES_RUNNING) begin
    read_status(status);
    if (status.released_a !== port_a || status.released_b !== port_b) begin
      fail($sformatf("%s: RELEASED_A %b RELEASED_B %b", label, status.released_a, status.released_b));
    end
  end
  if (port_a) begin
    leave_quiet(0, label);
  end
  if (port_b) begin
    leave_quiet(1, label);
  end
endtask

task automatic run_r5();
  bit seen;
  status_t status;
  start_run(1'b1);
  wait_rounds(1, "r5 first round");

  // Every lane holds the store's set after a clean round, as S3 assumes
  quiet_then_engine_reset("S3 quiet in the transfer to a1, then rst_adp_n");

  // Engine mid-command: just after a pair's update, while its set is sent
  wait_update_end(1, round_ns(), seen);
  #(random_offset(400.0));
  quiet_case(1'b1, 1'b0, STOP_CYCLES_RUNNING, 1000.0, "r5 port A, engine sending");
  wait_update_end(5, round_ns(), seen);
  #(random_offset(400.0));
  quiet_case(1'b0, 1'b1, STOP_CYCLES_RUNNING, 1000.0, "r5 port B, engine sending");
  wait_update_end(2, round_ns(), seen);
  #(random_offset(400.0));
  quiet_case(1'b1, 1'b1, STOP_CYCLES_RUNNING, 1000.0, "r5 both ports, engine sending");
  read_status(status);
  note($sformatf("r5: SKIP after the releases %b", status.skip));

  // Adaptation off, engine gated; SKIP clears by writing ones
  set_adapt(1'b0);
  wait_engine_idle();
  read_status(status);
  reg_write(ADDR_STATUS, {24'h0, status.skip & 8'h0F});
  reg_expect(ADDR_STATUS, 32'hFF, {24'h0, status.skip & 8'hF0}, "SKIP after clearing pairs 0 to 3");
  reg_write(ADDR_STATUS, 32'hFF);
  reg_expect(ADDR_STATUS, 32'hFF, 32'h0, "SKIP after clearing every pair");
  quiet_case(1'b1, 1'b0, STOP_CYCLES_RUNNING, 500.0, "r5 port A, ADAPT_EN=0");
  quiet_case(1'b0, 1'b1, STOP_CYCLES_RUNNING, 500.0, "r5 port B, ADAPT_EN=0");
  quiet_case(1'b1, 1'b1, STOP_CYCLES_RUNNING, 500.0, "r5 both ports, ADAPT_EN=0");

  // Engine held in reset
  set_adapt(1'b1);
  #(random_offset(2000.0));
  set_reset(2, 1'b0);
  #100.0;
  quiet_case(1'b1, 1'b0, STOP_CYCLES_ENGINE_RESET, 300.0, "r5 port A, rst_adp_n held");
  quiet_case(1'b0, 1'b1, STOP_CYCLES_ENGINE_RESET, 300.0, "r5 port B, rst_adp_n held");
  quiet_case(1'b1, 1'b1, STOP_CYCLES_ENGINE_RESET, 300.0, "r5 both ports, rst_adp_n held");
  set_reset(2, 1'b1);
  rounds_value = 0;

  // A full round after all of it leaves every lane with the store's set
  wait_rounds(1, "r5 round after the releases");
  check_lanes_against_store("r5 end");
  exact_through_wakes("r5 exact");
  engine_reset_in_quiet("r5 rst_adp_n in QUIET");
endtask

// Both ports stay in QUIET while the engine's reset changes: released on the
// reset with rst_adp_n held low and then rst_adp_n released, asserted again
// over the release that the engine has now acknowledged, and released once
// more. On a release the reset's grant outlasts the acknowledge, so the gates
// must stay closed. On an assertion the acknowledge can fall up to three
// cycles before the port sees the reset, and gates that reopen for that time
// make a wake in QUIET with its flush, checked on the store's set, and a
// marker if they pass three lane edges.
localparam int CLOSED_CYCLES = 128;
localparam int ACK_LEAD_EDGES = 3;

typedef struct packed {
  int lane_edges;
  int wakes;
  int quiet_wakes;
  int flushes;
  int markers;
} port_counts_t;

int reopened_edges [2];

function automatic port_counts_t port_counts(int port);
  port_counts_t counts;
  counts.lane_edges = lane_edges_seen[port];
  counts.wakes = marker_wakes[port];
  counts.quiet_wakes = quiet_wakes[port];
  counts.flushes = wakes_seen[port];
  counts.markers = markers_seen[port];
  return counts;
endfunction

task automatic engine_reset_in_quiet(string label);
  status_t status;
  int expected;
  for (int pair = 0; pair < PAIRS; pair++) begin
    load_exact_from_store(pair, 0);
    start_exact(pair, 1, 0);
  end
  reopened_edges[0] = 0;
  reopened_edges[1] = 0;
  set_reset(2, 1'b0);
  #100.0;
  enter_quiet(0, 1'b0);
  enter_quiet(1, 1'b0);
  fork
    expect_stop(0, STOP_CYCLES_ENGINE_RESET, label);
    expect_stop(1, STOP_CYCLES_ENGINE_RESET, label);
  join

  engine_reset_released({label, ", released"});
  read_status(status);
  if (status.released_a !== 1'b1 || status.released_b !== 1'b1) begin
    fail($sformatf("%s: RELEASED_A %b RELEASED_B %b after rst_adp_n", label, status.released_a,
                   status.released_b));
  end
  engine_reset_asserted({label, ", asserted"});
  #(4.0 * MIN_RESET_ADP);
  engine_reset_released({label, ", released again"});

  // Wake, with every symbol of the reopenings and their flush checked
  leave_quiet(0, label);
  leave_quiet(1, label);
  wait_port_cycles(0, WAKE_FLUSH_CYCLES + taps + 200);
  wait_port_cycles(1, 16);
  for (int pair = 0; pair < PAIRS; pair++) begin
    stop_exact(pair);
    expected = WAKE_FLUSH_CYCLES + reopened_edges[pair / 4];
    if (exact_mismatches[pair][0] != 0) begin
      fail($sformatf("%s: lane of pair %0d differs from the store's set with the flush on %0d of %0d symbols",
                     label, pair, exact_mismatches[pair][0], exact_checked[pair]));
    end else if (exact_flushed[pair] != expected) begin
      fail($sformatf("%s: pair %0d checked on %0d flushed symbols, the last wake and the reopening give %0d",
                     label, pair, exact_flushed[pair], expected));
    end
  end
  note($sformatf("%s: all eight lanes exact, %0d and %0d symbols, %0d and %0d flushed", label, exact_checked[0],
                 exact_checked[4], exact_flushed[0], exact_flushed[4]));
endtask

// rst_adp_n released over the reset's grant: no lane edge, flush or marker on
// either port until CLOSED_CYCLES after the engine is out of reset
task automatic engine_reset_released(string label);
  port_counts_t previous [2];
  previous[0] = port_counts(0);
  previous[1] = port_counts(1);
  set_reset(2, 1'b1);
  wait_engine_out_of_reset(label);
  rounds_value = 0;
  fork
    wait_port_cycles(0, CLOSED_CYCLES);
    wait_port_cycles(1, CLOSED_CYCLES);
  join
  for (int port = 0; port < 2; port++) begin
    expect_closed(port, previous[port], label);
  end
endtask

function automatic void expect_closed(int port, port_counts_t previous, string label);
  port_counts_t current;
  string name;
  current = port_counts(port);
  name = port ? "B" : "A";
  note($sformatf("%s: port %s, %0d lane edges, %0d wakes, %0d flushes, %0d marker cycles", label, name,
                 current.lane_edges - previous.lane_edges, current.wakes - previous.wakes, current.flushes - previous.flushes,
                 current.markers - previous.markers));
  if (current.lane_edges != previous.lane_edges || current.wakes != previous.wakes || current.flushes != previous.flushes) begin
    fail($sformatf("%s: port %s gates reopened for %0d lane edges, the interface keeps them closed", label, name,
                   current.lane_edges - previous.lane_edges));
  end
  expect_markers(port, previous.markers, 0, label);
endfunction

// rst_adp_n asserted over the engine's acknowledge: each port may reopen once
// for at most ACK_LEAD_EDGES lane edges
task automatic engine_reset_asserted(string label);
  port_counts_t previous [2];
  previous[0] = port_counts(0);
  previous[1] = port_counts(1);
  set_reset(2, 1'b0);
  fork
    check_reopening(0, previous[0], label);
    check_reopening(1, previous[1], label);
  join
endtask

task automatic check_reopening(int port, port_counts_t previous, string label);
  port_counts_t current;
  int waited;
  int count;
  int edges;
  string name;
  name = port ? "B" : "A";

  // The change passes the engine's reset synchroniser and then the port's, so
  // a reopening starts some ten cycles after it. Waiting only until the port
  // has been frozen for 24 cycles would end before that.
  wait_port_cycles(port, 64);
  waited = 0;
  while (!port_frozen(port, 24) && waited < STOP_CYCLES_RUNNING) begin
    wait_port_cycles(port, 1);
    waited++;
  end
  current = port_counts(port);
  count = current.wakes - previous.wakes;
  edges = current.lane_edges - previous.lane_edges;
  reopened_edges[port] += edges;
  note($sformatf("%s: port %s, %0d wakes, %0d lane edges, %0d marker cycles", label, name, count, edges,
                 current.markers - previous.markers));
  if (!port_frozen(port, 24)) begin
    fail($sformatf("%s: port %s lane clocks still running in QUIET", label, name));
  end
  if (count > 1 || current.quiet_wakes - previous.quiet_wakes != count) begin
    fail($sformatf("%s: port %s made %0d wakes, %0d of them in QUIET, expected at most one in QUIET", label,
                   name, count, current.quiet_wakes - previous.quiet_wakes));
  end else if (edges > ACK_LEAD_EDGES) begin
    fail($sformatf("%s: port %s gates passed %0d lane edges, the acknowledge leads the reset by %0d at most",
                   label, name, edges, ACK_LEAD_EDGES));
  end else if (current.flushes - previous.flushes != count) begin
    fail($sformatf("%s: port %s reopened %0d times with %0d flushes", label, name, count,
                   current.flushes - previous.flushes));
  end
  expect_markers(port, previous.markers, edges >= 3 ? 1 : 0, $sformatf("%s, %0d lane edges", label, edges));
endtask

// With adaptation off every lane keeps the store's set, so each symbol is
// checked against it through the stop, the wake and the flush. The engine is
// then held in reset for a wake that is cut short inside its flush.
task automatic exact_through_wakes(string label);
  int wakes [2];
  wakes[0] = wakes_seen[0];
  wakes[1] = wakes_seen[1];
  for (int pair = 0; pair < PAIRS; pair++) begin
    load_exact_from_store(pair, 0);
    start_exact(pair, 1, 0);
  end
  quiet_case(1'b1, 1'b0, STOP_CYCLES_RUNNING, 300.0, {label, ", port A"});
  quiet_case(1'b0, 1'b1, STOP_CYCLES_RUNNING, 300.0, {label, ", port B"});
  set_reset(2, 1'b0);
  #100.0;
  enter_quiet(0, 1'b0);
  enter_quiet(1, 1'b0);
  expect_stop(0, STOP_CYCLES_ENGINE_RESET, label);
  expect_stop(1, STOP_CYCLES_ENGINE_RESET, label);
  #(random_offset(200.0));
  cut_wake(0, {label, ", wake cut short"});
  cut_wake(1, {label, ", wake cut short"});
  quiet_case(1'b1, 1'b1, STOP_CYCLES_ENGINE_RESET, 300.0, {label, ", both ports, rst_adp_n held"});
  set_reset(2, 1'b1);
  wait_port_cycles(0, WAKE_FLUSH_CYCLES + taps + 200);
  wait_port_cycles(1, 16);
  // The first and the last wake of each port run a whole flush, and the
  // others may be cut by the next quiet period
  for (int pair = 0; pair < PAIRS; pair++) begin
    stop_exact(pair);
    if (exact_mismatches[pair][0] != 0) begin
      fail($sformatf("%s: lane of pair %0d differs from the store's set with the flush on %0d of %0d symbols",
                     label, pair, exact_mismatches[pair][0], exact_checked[pair]));
    end else if (exact_flushed[pair] <= 2 * WAKE_FLUSH_CYCLES) begin
      fail($sformatf("%s: pair %0d checked on %0d flushed symbols only", label, pair, exact_flushed[pair]));
    end
  end
  note($sformatf("%s: all eight lanes exact through %0d and %0d wakes, %0d and %0d symbols, %0d and %0d flushed",
                 label, wakes_seen[0] - wakes[0], wakes_seen[1] - wakes[1], exact_checked[0], exact_checked[4],
                 exact_flushed[0], exact_flushed[4]));
endtask

// Port A goes quiet while the engine has a request outstanding to a1, and
// rst_adp_n is asserted while the port is released. After the wake a1 must
// run its old set or its new one, and a0, a2 and a3 the store's, so that no
// stale request has been executed.
task automatic quiet_then_engine_reset(string label);
  bit seen;
  string outcome;
  logic [15:0] old_set [MAX_TAPS + 1];
  set_adapt(1'b0);
  wait_engine_idle();
  read_store_pair(1);
  old_set = store_copy[1];
  set_adapt(1'b1);
  wait_update_end(1, round_ns(), seen);
  if (!seen) begin
    fail($sformatf("%s: pair 1 not updated within a round", label));
    return;
  end
  #(200.0 + random_offset(800.0));
  enter_quiet(0, 1'b0);
  expect_stop(0, STOP_CYCLES_RUNNING, label);
  set_reset(2, 1'b0);
  #(100.0);
  set_adapt(1'b0);
  leave_quiet(0, label);
  #(100.0);
  set_reset(2, 1'b1);
  wait_engine_out_of_reset(label);
  for (int pair = 0; pair < 4; pair++) begin
    read_store_pair(pair);
    load_exact_from_store(pair, 0);
  end
  exact_coef[1][1][0] = 0;
  for (int tap = 1; tap <= taps; tap++) begin
    exact_coef[1][1][tap] = int'(signed'(old_set[tap][15:4]));
  end
  for (int pair = 0; pair < 4; pair++) begin
    start_exact(pair, pair == 1 ? 2 : 1, taps + 48);
  end
  wait_port_cycles(0, 1200 + taps + 48);
  for (int pair = 0; pair < 4; pair++) begin
    stop_exact(pair);
    if (exact_checked[pair] < 1000) begin
      fail($sformatf("%s: pair %0d checked on %0d symbols only", label, pair, exact_checked[pair]));
    end else if (exact_mismatches[pair][0] != 0 && (pair != 1 || exact_mismatches[pair][1] != 0)) begin
      fail($sformatf("%s: lane of pair %0d runs a set that the engine never committed", label, pair));
    end
  end
  outcome = exact_mismatches[1][0] == 0 ? "the store's set" : "its old set";
  note($sformatf("%s: a1 runs %s", label, outcome));
  set_adapt(1'b1);
endtask

// Each reset alone in mid-traffic, with an access in the first cycle after it
task automatic run_resets();
  bit seen;
  bit error;
  bit use_store [4];
  logic [15:0] earlier [PAIRS][5];
  logic [15:0] word;
  logic [31:0] data;
  status_t status;
  int served_read;
  int served_write;

  start_run(1'b1);
  wait_rounds(1, "resets first round");
  for (int lane = 0; lane < 4; lane++) begin
    use_store[lane] = 1'b0;
  end

  // rst_a_n while the engine works on port B: port A runs uncorrected after it
  wait_update_end(4, round_ns(), seen);
  pulse_reset(0, 30 * 1.25);
  expect_running(1, "rst_a_n");
  check_port_sets(0, use_store, 800, "after rst_a_n");
  read_status(status);
  if (status.valid !== 8'hFF) begin
    fail($sformatf("rst_a_n: VALID is %b", status.valid));
  end

  // rst_b_n while the engine works on port A
  wait_update_end(0, round_ns(), seen);
  pulse_reset(1, 30 * 1.25);
  expect_running(0, "rst_b_n");
  check_port_sets(1, use_store, 800, "after rst_b_n");

  // rst_adp_n: store kept, window ERROR in reset, engine resumes. The reset is
  // placed after pair 2's update, away from the updates of pairs 0 and 4,
  // because a reset in an update may leave part of it in the store.
  wait_update_end(2, round_ns(), seen);
  for (int pair = 0; pair < PAIRS; pair += 4) begin
    for (int tap = 1; tap <= 4; tap++) begin
      window_read_ok(pair, tap, earlier[pair][tap], "before rst_adp_n");
    end
  end
  set_reset(2, 1'b0);
  repeat (6) @(posedge hclk);
  read_status(status);
  if (status.engine_reset !== 1'b1) begin
    fail("rst_adp_n held: STATUS.ENGINE_RESET is 0");
  end
  coef_read(0, 1, word, error);
  if (!error) begin
    fail("rst_adp_n held: window read answered OKAY");
  end
  expect_running(0, "rst_adp_n held");
  expect_running(1, "rst_adp_n held");
  @(negedge hclk);
  set_reset(2, 1'b1);
  coef_read(0, 2, word, error);
  if (!error && word != earlier[0][2]) begin
    fail($sformatf("first window read after rst_adp_n: %h, expected ERROR or %h", word, earlier[0][2]));
  end
  wait_engine_out_of_reset("engine reset");
  for (int pair = 0; pair < PAIRS; pair += 4) begin
    for (int tap = 1; tap <= 4; tap++) begin
      window_read_ok(pair, tap, word, "after rst_adp_n");
      if (word != earlier[pair][tap]) begin
        fail($sformatf("rst_adp_n changed the store: pair %0d tap %0d %h, was %h", pair, tap, word,
                       earlier[pair][tap]));
      end
    end
  end
  reg_expect(ADDR_ROUNDS, 32'hFFFF, 32'h0, "ROUNDS after rst_adp_n");
  rounds_value = 0;
  wait_rounds(1, "engine after rst_adp_n");

  // hresetn alone: registers back to reset values, valid bits cleared, lanes untouched
  fork
    pulse_reset(3, 60.0);
    begin
      #30.0;
      ahb_read(ADDR_STEP, data, error);
      if (error || data !== 32'h0) begin
        fail($sformatf("read in hresetn: %h %s, expected OKAY and 0", data, error ? "ERROR" : "OKAY"));
      end
    end
  join
  repeat (4) @(posedge hclk);
  check_reset_values_after_clear("after hresetn");
  expect_running(0, "hresetn");
  expect_running(1, "hresetn");

  // First transfer after the slave's synchroniser releases: edge k after hresetn rises
  served_read = -1;
  served_write = -1;
  for (int edge_index = 1; edge_index <= 5; edge_index++) begin
    first_access_trial(edge_index, 1'b0, served_read);
    first_access_trial(edge_index, 1'b1, served_write);
  end
  note($sformatf("first served transfer after hresetn rises: read at edge %0d, write at edge %0d",
                 served_read, served_write));
  // The synchroniser has two flops and a reset register, so the first served
  // address phase is at the third or fourth edge after the rise.
  if (served_read < 3 || served_read > 4 || served_write != served_read) begin
    fail($sformatf("first access after hresetn: read served from edge %0d, write from edge %0d", served_read,
                   served_write));
  end

  // Engine resumes from cleared valid bits
  trajectory_reset_all(1);
  configure(1'b1);
  wait_rounds(2, "resets rounds after hresetn");
  read_subset(seen_mask, "after hresetn");
  read_status(status);
  if (status.valid !== 8'hFF) begin
    fail($sformatf("after hresetn and two rounds: VALID is %b", status.valid));
  end
endtask

task automatic check_reset_values_after_clear(string label);
  status_t status;
  int waited;
  check_reset_values_registers(label);
  waited = 0;
  do begin
    read_status(status);
    waited++;
  end while (status.valid !== 8'h00 && waited < 20);
  if (status.valid !== 8'h00) begin
    fail($sformatf("%s: VALID still %b", label, status.valid));
  end
endtask

task automatic check_reset_values_registers(string label);
  wait_clear_done(label);
  reg_expect(ADDR_CTRL, 32'h3, 32'h0, {label, " CTRL"});
  reg_expect(ADDR_STEP, 32'h1F1F, 32'h1212, {label, " STEP"});
  reg_expect(ADDR_LEAK, 32'h1F, 32'h0, {label, " LEAK"});
  reg_expect(ADDR_TAP_EN, 32'hFFFF_FFFF, full_enable(), {label, " TAP_EN"});
endtask

// One hresetn pulse with a transfer whose address phase is at edge k after the rise
task automatic first_access_trial(int edge_index, bit write, inout int served_from);
  logic [31:0] data;
  bit error;
  bit served;
  @(negedge hclk);
  hresetn = 1'b0;
  repeat (8) @(posedge hclk);
  #0.5;
  hresetn = 1'b1;
  repeat (edge_index - 1) @(posedge hclk);
  if (write) begin
    ahb_write(ADDR_STEP, 32'h0000_0707, error);
    repeat (6) @(posedge hclk);
    reg_read(ADDR_STEP, data);
    served = (data[12:0] == 13'h0707);
    if (!served && data[12:0] != 13'h1212) begin
      fail($sformatf("write at edge %0d after hresetn: STEP reads %h", edge_index, data));
    end
  end else begin
    ahb_read(ADDR_STEP, data, error);
    served = (data[12:0] == 13'h1212);
    if (!served && data !== 32'h0) begin
      fail($sformatf("read at edge %0d after hresetn returned %h", edge_index, data));
    end
  end
  if (error) begin
    fail($sformatf("%s at edge %0d after hresetn: ERROR", write ? "write" : "read", edge_index));
  end
  if (served && served_from < 0) begin
    served_from = edge_index;
  end
  if (!served && served_from > 0) begin
    fail($sformatf("%s at edge %0d ignored after one at edge %0d was served", write ? "write" : "read",
                   edge_index, served_from));
  end
endtask

// Minimum-length resets from a random state and in the cycles of crossings
task automatic run_reset_min();
  bit seen;
  bit error;
  logic [15:0] word;
  logic [15:0] other;
  status_t status;
  realtime offset;

  trajectory_reset_all(1);
  rounds_value = 0;
  power_up(1'b1);
  after_full_reset("power-up at minimum lengths");
  configure(1'b1);
  arm_checks(1'b1);
  wait_rounds(1, "reset_min first round");

  // rst_adp_n at its minimum, in each cycle of a window read
  for (int trial = 0; trial < 12; trial++) begin
    offset = 2.5 * trial + random_offset(2.5);
    fork
      window_read(0, 1 + trial % 3, word, error, "window read cut by rst_adp_n");
      begin
        @(ahb_address_event);
        #(offset);
        pulse_reset(2, MIN_RESET_ADP);
      end
    join
    window_read(0, 4 + trial % 3, other, error, "read after rst_adp_n");
    wait_engine_out_of_reset("rst_adp_n in a window read");
    window_read_ok(4, 1 + trial % 3, word, "read once the engine is out of reset");
  end
  rounds_value = 0;
  reg_expect(ADDR_ROUNDS, 32'hFFFF, 32'h0, "ROUNDS after rst_adp_n");

  // rst_adp_n at its minimum during the engine's commands
  for (int trial = 0; trial < 3; trial++) begin
    wait_update_end(2 * trial + 1, round_ns(), seen);
    #(random_offset(600.0));
    pulse_reset(2, MIN_RESET_ADP);
    wait_engine_out_of_reset("minimum rst_adp_n during commands");
  end
  rounds_value = 0;
  wait_rounds(1, "engine after minimum rst_adp_n");

  // S2: rst_a_n and rst_b_n at their minimum during the transfer to a lane.
  // The update takes about 2 us from its first store write and the transfer
  // another 2 us, so these offsets put the reset after the tap-one WRITE and
  // before COMMIT. A lane that kept its flag through the reset would then
  // activate a half set.
  read_store("before minimum lane resets");
  lane_reset_trial(0, 2150.0 + random_offset(100.0), "S2 rst_a_n early in the transfer to a0");
  lane_reset_trial(3, 2900.0 + random_offset(200.0), "S2 rst_a_n midway in the transfer to a3");
  lane_reset_trial(5, 3500.0 + random_offset(200.0), "S2 rst_b_n late in the transfer to b1");

  // hresetn at its minimum during a window read
  fork
    coef_read(4, 2, word, error);
    begin
      @(ahb_address_event);
      #(random_offset(50.0));
      pulse_reset(3, MIN_RESET_H);
    end
  join
  repeat (4) @(posedge hclk);
  coef_read(4, 3, word, error);
  if (!error && word != 16'h0 && word != store_copy[4][3]) begin
    fail($sformatf("first window read after hresetn: %h", word));
  end
  check_reset_values_after_clear("after minimum hresetn");
  trajectory_reset_all(1);

  // All four together at their minimum, mid-traffic
  configure(1'b1);
  #(random_offset(4000.0));
  fork
    pulse_reset(0, MIN_RESET_A);
    pulse_reset(1, MIN_RESET_A);
    pulse_reset(2, MIN_RESET_ADP);
    pulse_reset(3, MIN_RESET_H);
  join
  repeat (4) @(posedge hclk);
  rounds_value = 0;
  trajectory_reset_all(1);
  after_full_reset("all resets at minimum lengths");
  configure(1'b1);
  wait_rounds(1, "reset_min round after all resets");
  wait_all_valid("round after all resets");
  read_subset(seen_mask, "round after all resets");
endtask

// Symbols that fit between a lane reset in one pair's send and the next pair's
function automatic int lane_check_cycles();
  return int'((slot_ns() - 70.0 * taps - 800.0) / 1.25) - taps - 48;
endfunction

// A lane reset at an offset from the start of the pair's update. Once the
// transfer is over the lane must run the zero set, or the whole new set if
// the reset missed the transfer, and its neighbours the zero set.
task automatic lane_reset_trial(int pair, realtime offset, string label);
  bit use_store [4];
  realtime start;
  string outcome;
  for (int lane = 0; lane < 4; lane++) begin
    use_store[lane] = (lane == pair % 4);
  end
  wait_update_start(pair);
  start = $realtime;
  #(offset);
  pulse_reset(port_of(pair), MIN_RESET_A);
  if ($realtime - start < 2700.0) begin
    #(2700.0 - ($realtime - start));
  end
  read_store_pair(pair);
  check_port_sets(port_of(pair), use_store, lane_check_cycles(), label);
  outcome = "neither";
  if (exact_mismatches[pair][0] == 0) begin
    outcome = "the zero set";
  end else if (exact_mismatches[pair][1] == 0) begin
    outcome = "the new set";
  end
  note($sformatf("%s at %0.0f ns: lane of pair %0d runs %s", label, offset, pair, outcome));
endtask

task automatic read_store_pair(int pair);
  for (int tap = 1; tap <= taps; tap++) begin
    window_read_ok(pair, tap, store_copy[pair][tap], "store before a lane reset");
  end
endtask

// Defaults everywhere, and every lane with the zero set
task automatic after_full_reset(string label);
  bit use_store [4];
  status_t status;
  check_reset_values(label);
  reg_expect(ADDR_ROUNDS, 32'hFFFF, 32'h0, {label, " ROUNDS"});
  read_status(status);
  if (status.engine_reset !== 1'b0) begin
    fail($sformatf("%s: ENGINE_RESET still set", label));
  end
  for (int lane = 0; lane < 4; lane++) begin
    use_store[lane] = 1'b0;
  end
  fork
    check_port_sets(0, use_store, 600, {label, ", port A"});
    check_port_sets(1, use_store, 600, {label, ", port B"});
  join
endtask

// Window reads in each cycle of the crossing under rst_adp_n and hresetn
task automatic run_r6();
  bit error;
  logic [15:0] word;
  status_t status;
  realtime offset;
  int pair;
  int tap_x;
  int tap_y;
  realtime wait_start;

  start_run(1'b1);
  wait_rounds(1, "r6 first round");
  set_adapt(1'b0);
  wait_engine_idle();
  read_store("r6 reference");

  // rst_adp_n: ERROR or the right word, never a hang or the previous answer
  for (int trial = 0; trial < 30; trial++) begin
    pair = trial % PAIRS;
    pick_taps(pair, tap_x, tap_y);
    offset = 2.5 * trial + random_offset(2.5);
    fork
      coef_read(pair, tap_x, word, error);
      begin
        @(ahb_address_event);
        #(offset);
        pulse_reset(2, MIN_RESET_ADP + random_offset(40.0));
      end
    join
    if (!error && word != store_copy[pair][tap_x]) begin
      fail($sformatf("r6 rst_adp_n at %0.1f ns: pair %0d tap %0d read %h, store holds %h", offset, pair, tap_x,
                     word, store_copy[pair][tap_x]));
    end
    coef_read(pair, tap_y, word, error);
    if (!error && word != store_copy[pair][tap_y]) begin
      fail($sformatf("r6 rst_adp_n at %0.1f ns: next read of tap %0d gave %h, store holds %h%s", offset, tap_y,
                     word, store_copy[pair][tap_y], word == store_copy[pair][tap_x] ? " (stale answer)" : ""));
    end
    wait_engine_out_of_reset("engine reset");
    coef_read_ok(pair, tap_y, word);
    if (word != store_copy[pair][tap_y]) begin
      fail($sformatf("r6: first read once the engine is out of reset gave %h, store holds %h", word,
                     store_copy[pair][tap_y]));
    end
  end

  // hresetn clears the valid bits, so each trial after the first waits for a
  // freshly updated pair, which the engine leaves alone for a round
  for (int trial = 0; trial < 10; trial++) begin
    logic [7:0] valid_before;
    pair = trial % PAIRS;
    if (trial > 0) begin
      configure(1'b1);
      read_status(status);
      valid_before = status.valid;
      wait_start = $realtime;
      do begin
        read_status(status);
        if ($realtime - wait_start > 3.0 * slot_ns()) begin
          fatal("r6: no pair became valid after hresetn and ADAPT_EN");
        end
      end while ((status.valid & ~valid_before) == 8'h00);
      for (int candidate = 0; candidate < PAIRS; candidate++) begin
        if (status.valid[candidate] && !valid_before[candidate]) begin
          pair = candidate;
        end
      end
      read_store_pair(pair);
    end
    pick_taps(pair, tap_x, tap_y);
    offset = 5.0 * trial + random_offset(5.0);
    fork
      coef_read(pair, tap_x, word, error);
      begin
        @(ahb_address_event);
        #(offset);
        pulse_reset(3, MIN_RESET_H + random_offset(20.0));
      end
    join
    repeat (3) @(posedge hclk);
    coef_read(pair, tap_y, word, error);
    if (error) begin
      fail($sformatf("r6 hresetn at %0.1f ns: first read after it answered ERROR", offset));
    end else if (word != 16'h0 && word != store_copy[pair][tap_y]) begin
      fail($sformatf("r6 hresetn at %0.1f ns: first read of tap %0d gave %h, expected 0 or %h%s", offset, tap_y,
                     word, store_copy[pair][tap_y], word == store_copy[pair][tap_x] ? " (stale answer)" : ""));
    end
    check_reset_values_after_clear("r6 after hresetn");
    trajectory_reset_all(1);
  end
endtask

// Two taps of a pair that hold different, nonzero words
task automatic pick_taps(input int pair, output int tap_x, output int tap_y);
  tap_x = 1;
  tap_y = 2;
  for (int first = 1; first <= taps; first++) begin
    for (int second = 1; second <= taps; second++) begin
      if (store_copy[pair][first] != 0 && store_copy[pair][second] != 0 &&
          store_copy[pair][first] != store_copy[pair][second]) begin
        tap_x = first;
        tap_y = second;
        return;
      end
    end
  end
  fail($sformatf("pair %0d has no two different nonzero taps", pair));
endtask

// rst_adp_n alone: the store and the lanes keep their sets
task automatic run_r7();
  bit seen;
  status_t status;
  logic [15:0] reference [PAIRS][MAX_TAPS + 1];
  int baseline [PAIRS];

  start_run(1'b1);
  wait_rounds(1, "r7 training");
  start_measure();
  wait_rounds(1, "r7 baseline round");
  stop_measure();
  for (int pair = 0; pair < PAIRS; pair++) begin
    baseline[pair] = measured_residual(pair);
  end

  // Static: adaptation off, the store read before and after
  set_adapt(1'b0);
  wait_engine_idle();
  read_store("r7 before rst_adp_n");
  reference = store_copy;
  pulse_reset(2, 100.0);
  wait_engine_out_of_reset("r7 rst_adp_n");
  read_status(status);
  if (status.valid !== 8'hFF) begin
    fail($sformatf("r7: VALID %b after rst_adp_n", status.valid));
  end
  read_store("r7 after rst_adp_n");
  for (int pair = 0; pair < PAIRS; pair++) begin
    for (int tap = 1; tap <= taps; tap++) begin
      if (store_copy[pair][tap] != reference[pair][tap]) begin
        fail($sformatf("r7: pair %0d tap %0d %h after rst_adp_n, was %h", pair, tap, store_copy[pair][tap],
                       reference[pair][tap]));
      end
    end
  end
  check_lanes_against_store("r7 lanes after rst_adp_n");

  // Mid-traffic: the residual stays converged through the next round
  set_adapt(1'b1);
  wait_update_end(2, round_ns(), seen);
  #(random_offset(1000.0));
  start_measure();
  pulse_reset(2, 50.0);
  rounds_value = 0;
  wait_rounds(1, "r7 round after rst_adp_n");
  stop_measure();
  for (int pair = 0; pair < PAIRS; pair++) begin
    check_residual(pair, baseline[pair] > residual_full(pair) ? baseline[pair] : residual_full(pair),
                   "r7 round after rst_adp_n");
  end
  read_subset(seen_mask, "r7 after the round");

  // S1: rst_adp_n at its minimum early, midway and late in the update of
  // pair 0. A cleared sequencer starts its next round at a0, so the first
  // update after each trial's reset is pair 0's. The first trial leaves pair
  // 0 off its trajectory, so only that one checks its words against the model.
  set_adapt(1'b0);
  wait_engine_idle();
  pulse_reset(2, MIN_RESET_ADP);
  wait_engine_out_of_reset("S1 start");
  read_store("S1 reference");
  reset_in_update(trajectory_lowest(0), 0.2, "S1 early in the update of pair 0");
  reset_in_update(-1, 1.0, "S1 midway in the update of pair 0");
  reset_in_update(-1, 1.7, "S1 late in the update of pair 0");
endtask

// rst_adp_n during the update of pair 0, with ADAPT_EN already cleared so that
// the engine stays idle after it. Every other pair keeps every word. With the
// trajectory position known (count >= 0), each tap of pair 0 holds its old
// word or the model's next one.
task automatic reset_in_update(int count, real offset_us, string label);
  logic [15:0] earlier_words [PAIRS][MAX_TAPS + 1];
  logic [15:0] word;
  logic [15:0] next_word;
  int pair;
  int changed;
  pair = 0;
  earlier_words = store_copy;
  set_adapt(1'b1);
  wait_update_start(pair);
  set_adapt(1'b0);
  #(offset_us * 1000.0 + random_offset(2.5));
  pulse_reset(2, MIN_RESET_ADP);
  wait_engine_out_of_reset(label);
  changed = 0;
  for (int other = 0; other < PAIRS; other++) begin
    for (int tap = 1; tap <= taps; tap++) begin
      coef_read_ok(other, tap, word);
      store_copy[other][tap] = word;
      if (other != pair) begin
        if (word != earlier_words[other][tap]) begin
          fail($sformatf("%s: pair %0d tap %0d reads %h, was %h", label, other, tap, word, earlier_words[other][tap]));
        end
      end else if (word != earlier_words[other][tap]) begin
        changed++;
        if (count >= 0) begin
          next_word = trajectory_word(0, 0, count + 1, tap);
          if (count >= trajectory_updates || word != next_word) begin
            fail($sformatf("%s: tap %0d reads %h, neither its old word %h nor the model's next %h", label, tap,
                           word, earlier_words[other][tap], next_word));
          end
        end
      end
    end
  end
  note($sformatf("%s: %0d of %0d taps of pair %0d updated, other pairs unchanged", label, changed, taps, pair));
endtask

// Releases and time-outs placed in the cycles of requests
task automatic run_r8();
  bit seen;
  int events;
  start_run(1'b1);
  wait_rounds(1, "r8 first round");

  events = 0;
  for (int round_index = 0; round_index < 2; round_index++) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      automatic int port = port_of(pair);
      wait_update_end(pair, 1.5 * slot_ns(), seen);
      if (!seen) begin
        note($sformatf("r8: pair %0d not updated in time, no event", pair));
        continue;
      end
      #(random_offset(700.0));
      if ((pair + round_index) % 2 == 0) begin
        // Release: a short quiet period
        enter_quiet(port, 1'b0);
        wait_port_cycles(port, 20 + $urandom % 300);
        lpi_request[port] = LPI_ACTIVE;
        release_hold(port, 0);
      end else begin
        // Time-out: the port's links stay in reset past the engine's 64-cycle wait
        pulse_reset(port, 200.0 + random_offset(200.0));
      end
      events++;
    end
  end
  note($sformatf("r8: %0d releases and time-outs placed", events));
  quiet_after_snapshot("r8 release after a SNAPSHOT");
  rounds_value = 0;
  forget_rounds();
  begin
    bit changed;
    poll_rounds(changed);
  end
  wait_rounds(2, "r8 clean rounds");
  check_lanes_against_store("r8 end");
endtask

// Port A goes quiet just after the engine has sent the SNAPSHOT to a2 and
// before the update of a0 ends, so a0 gets no transfer and that SNAPSHOT
// stays the last command. a0 to a3 are skipped, and b0 must be taken as
// usual although the last command went to a released port.
task automatic quiet_after_snapshot(string label);
  status_t status;
  wait_update_start(0);
  reg_write(ADDR_STATUS, 32'hFF);
  enter_quiet(0, 1'b0);
  expect_stop(0, STOP_CYCLES_RUNNING, label);
  #(2.0 * slot_ns());
  read_status(status);
  if (status.skip !== 8'h0F) begin
    fail($sformatf("%s: SKIP is %b, expected pairs 0 to 3 only", label, status.skip));
  end else begin
    note($sformatf("%s: SKIP %b", label, status.skip));
  end
  leave_quiet(0, label);
endtask

// Tap enables changed mid-round
task automatic run_r9();
  bit seen;
  logic [15:0] word;
  trajectory_reset_all(branches);
  rounds_value = 0;
  power_up(1'b0);
  configure(1'b1);
  hold_port(0, FLUSH_CYCLES + 16);
  hold_port(1, FLUSH_CYCLES + 16);
  arm_checks(1'b1);
  wait_rounds(1, "r9 first round");
  read_subset(seen_mask, "r9 first round");

  wait_update_end(2, round_ns(), seen);
  reg_write(ADDR_TAP_EN, (32'h1 << reduced_taps) - 1);
  reg_expect(ADDR_TAP_EN, 32'hFFFF_FFFF, (32'h1 << reduced_taps) - 1, "TAP_EN reduced");
  disabled_may_read_zero = 1'b1;
  note($sformatf("r9: taps %0d to %0d disabled", reduced_taps + 1, taps));
  read_subset(seen_mask, "r9 after the change");

  wait_rounds(2, "r9 rounds after the change");
  for (int pair = 0; pair < PAIRS; pair++) begin
    for (int tap = reduced_taps + 1; tap <= taps; tap++) begin
      window_read_ok(pair, tap, word, "r9 disabled tap");
      if (word != 16'h0) begin
        fail($sformatf("r9: disabled tap %0d of pair %0d reads %0d", tap, pair, signed'(word)));
      end
    end
  end
  disabled_may_read_zero = 1'b0;
  for (int slot_index = 0; slot_index < DC_SLOTS; slot_index++) begin
    for (int tap = 1; tap <= reduced_taps; tap++) begin
      window_read_ok(dc_pair(slot_index), tap, word, "r9 reduced set");
    end
  end
  start_measure();
  wait_rounds(1, "r9 measured round");
  stop_measure();
  for (int pair = 0; pair < PAIRS; pair++) begin
    check_residual(pair, residual_reduced(pair), "r9 reduced taps");
  end
  for (int slot_index = 0; slot_index < DC_SLOTS; slot_index++) begin
    for (int tap = 1; tap <= reduced_taps; tap++) begin
      window_read_ok(dc_pair(slot_index), tap, word, "r9 reduced set");
    end
    if (trajectory_lowest(slot_index) < 0) begin
      fail("r9: constant-noise pair lost its trajectory");
    end
  end
  check_lanes_against_store("r9 end");
endtask

// CTRL.CLEAR and hresetn with the engine gated and while it updates
task automatic run_clear();
  bit seen;
  logic [31:0] data;
  logic [15:0] word;
  status_t status;
  int waited;

  start_run(1'b1);
  wait_rounds(1, "clear first round");

  // Gated: both ports quiet and adaptation off
  set_adapt(1'b0);
  enter_quiet(0, 1'b0);
  enter_quiet(1, 1'b0);
  expect_stop(0, STOP_CYCLES_RUNNING, "clear");
  expect_stop(1, STOP_CYCLES_RUNNING, "clear");
  wait_engine_idle();
  reg_write(ADDR_CTRL, 32'h2);
  waited = 0;
  do begin
    reg_read(ADDR_CTRL, data);
    read_status(status);
    waited++;
  end while ((data[1] !== 1'b0 || status.valid !== 8'h00) && waited < 40);
  if (status.valid !== 8'h00 || data[1] !== 1'b0) begin
    fail($sformatf("CLEAR with the engine gated: CTRL %h, VALID %b", data, status.valid));
  end
  for (int pair = 0; pair < PAIRS; pair++) begin
    coef_read_ok(pair, 1, word);
    if (word != 16'h0) begin
      fail($sformatf("CLEAR: pair %0d tap 1 reads %h", pair, word));
    end
  end
  trajectory_reset_all(1);

  // Training restarts from zero
  leave_quiet(0, "clear");
  leave_quiet(1, "clear");
  set_adapt(1'b1);
  wait_first_updates("first update after CLEAR");

  // hresetn with the engine gated
  set_adapt(1'b0);
  enter_quiet(0, 1'b0);
  enter_quiet(1, 1'b0);
  expect_stop(0, STOP_CYCLES_RUNNING, "hresetn gated");
  expect_stop(1, STOP_CYCLES_RUNNING, "hresetn gated");
  wait_engine_idle();
  pulse_reset(3, 60.0);
  repeat (4) @(posedge hclk);
  check_reset_values_after_clear("hresetn with the engine gated");
  trajectory_reset_all(1);
  leave_quiet(0, "hresetn gated");
  leave_quiet(1, "hresetn gated");

  // CLEAR while pair 0 updates, hresetn while pair 4 updates
  configure(1'b1);
  wait_rounds(1, "clear retraining");
  wait_update_start(0);
  reg_write(ADDR_CTRL, 32'h3);
  clear_settles(0, "CLEAR during the update of pair 0");
  wait_update_start(4);
  pulse_reset(3, 60.0);
  repeat (4) @(posedge hclk);
  clear_settles(4, "hresetn during the update of pair 4");
  configure(1'b1);
  wait_first_updates("first update after a cancelled one");
endtask

// Poll tap 1 of pairs 0 and 4 until each has been updated from zero, which
// must be the first step of the model's trajectory
task automatic wait_first_updates(string label);
  logic [15:0] word;
  bit done [DC_SLOTS];
  realtime start;
  start = $realtime;
  done[0] = 1'b0;
  done[1] = 1'b0;
  while (!(done[0] && done[1])) begin
    for (int slot_index = 0; slot_index < DC_SLOTS; slot_index++) begin
      if (!done[slot_index]) begin
        window_read_ok(dc_pair(slot_index), 1, word, label);
        if (word != 16'h0) begin
          done[slot_index] = 1'b1;
          window_read_ok(dc_pair(slot_index), 2, word, label);
          if (trajectory_lowest(slot_index) != 1) begin
            fail($sformatf("%s: pair %0d is at update %0d of the trajectory, expected 1", label,
                           dc_pair(slot_index), trajectory_lowest(slot_index)));
          end
        end
      end
    end
    if ($realtime - start > round_ns() + 2.0 * slot_ns()) begin
      fatal($sformatf("%s: pairs 0 and 4 not both updated within a round", label));
    end
  end
endtask

// Return as soon as tap 1 of the pair changes, so the update is under way
task automatic wait_update_start(int pair);
  logic [15:0] first;
  logic [15:0] word;
  realtime start;
  start = $realtime;
  coef_read_ok(pair, 1, first);
  do begin
    coef_read_ok(pair, 1, word);
    if ($realtime - start > round_ns() + slot_ns()) begin
      fatal($sformatf("pair %0d not updated within a round", pair));
    end
  end while (word == first);
endtask

// After a clear that cut an update: valid bits clear, the window reads zero,
// and the cancelled update never sets its valid bit afterwards
task automatic clear_settles(int pair, string label);
  status_t status;
  logic [15:0] word;
  int waited;
  waited = 0;
  do begin
    read_status(status);
    waited++;
  end while (status.valid !== 8'h00 && waited < 40);
  if (status.valid !== 8'h00) begin
    fail($sformatf("%s: VALID %b", label, status.valid));
  end
  trajectory_reset_all(1);
  #(1.2 * taps * taps * 2.5);
  read_status(status);
  if (status.valid[pair] !== 1'b0) begin
    fail($sformatf("%s: the cancelled update set VALID of pair %0d", label, pair));
  end
  for (int tap = 1; tap <= taps; tap += 5) begin
    coef_read_ok(pair, tap, word);
    if (word != 16'h0) begin
      fail($sformatf("%s: pair %0d tap %0d reads %0d after the clear", label, pair, tap, signed'(word)));
    end
  end
endtask

// ADAPT_EN cleared during a pair's correlation lets that pair be updated and
// stops the engine at the pair boundary. Set again while the pair's
// coefficients are sent, it starts the next pair and with it the SNAPSHOT to
// the pair after, which must wait for the command in flight. No port is
// released or reset and no command can time out, so no pair may be skipped
// and every lane must end with the store's set.
task automatic run_resume();
  bit seen;
  status_t status;
  int pair;
  realtime offset;
  start_run(1'b1);
  wait_rounds(1, "resume first round");
  reg_write(ADDR_STATUS, 32'hFF);

  pair = 1;
  wait_update_end(pair - 1, 1.5 * round_ns(), seen);
  if (!seen) begin
    fatal("resume: pair 0 not updated within a round");
  end
  set_adapt(1'b0);
  for (int trial = 0; trial < 12; trial++) begin
    wait_update_end(pair, 2.0 * slot_ns(), seen);
    if (!seen) begin
      fatal($sformatf("resume trial %0d: pair %0d not updated within two slots of its correlation", trial, pair));
    end
    // Steps of 131 ns put the trials at different points of the commands in
    // flight
    offset = 131.0 * trial + random_offset(60.0);
    #(offset);
    set_adapt(1'b1);
    note($sformatf("resume trial %0d: ADAPT_EN set %0.1f ns into the transfer to pair %0d", trial, offset, pair));
    // The next pair has taken its configuration after 500 ns, so clearing
    // ADAPT_EN then stops the engine after that pair's update
    if (trial < 11) begin
      #(500.0);
      set_adapt(1'b0);
    end
    pair = (pair + 1) % PAIRS;
  end

  wait_rounds(1, "resume round after the trials");
  read_status(status);
  if (status.skip !== 8'h00) begin
    fail($sformatf("resume: SKIP is %b with no release, reset or time-out", status.skip));
  end
  if (status.valid !== 8'hFF) begin
    fail($sformatf("resume: VALID is %b", status.valid));
  end
  check_lanes_against_store("resume end");
endtask

// Wake marker cases of the interface's Wake marker table. The engine domain is
// held in reset first, so that the gates close within 16 cycles of QUIET and
// a wake can be cut after any number of lane edges. ADAPT_EN stays 0 until the
// engine runs, so the lanes keep the zero set and every symbol on the pins,
// symbol 0 among them, is checked exactly against the samples driven.
task automatic run_wake();
  trajectory_reset_all(1);
  rounds_value = 0;
  power_up(1'b0);
  configure(1'b0);
  hold_port(0, FLUSH_CYCLES + 16);
  hold_port(1, FLUSH_CYCLES + 16);
  arm_checks(1'b1);
  for (int pair = 0; pair < PAIRS; pair++) begin
    load_exact_zero(pair, 0);
    start_exact(pair, 1, FLUSH_CYCLES + 16);
  end

  // Engine domain in reset: wake lengths and one-cycle quiet periods
  set_reset(2, 1'b0);
  #100.0;
  fork
    wake_lengths(0, "wake, rst_adp_n held");
    wake_lengths(1, "wake, rst_adp_n held");
  join
  fork
    for (int offset = 1; offset <= 5; offset++) begin
      short_quiet(0, offset, STOP_CYCLES_ENGINE_RESET, "wake, rst_adp_n held");
    end
    for (int offset = 1; offset <= 5; offset++) begin
      short_quiet(1, offset, STOP_CYCLES_ENGINE_RESET, "wake, rst_adp_n held");
    end
  join
  for (int pair = 0; pair < PAIRS; pair++) begin
    stop_exact(pair);
    if (exact_checked[pair] < 100 || exact_mismatches[pair][0] != 0) begin
      fail($sformatf("wake: pair %0d differs from the zero set on %0d of %0d symbols", pair,
                     exact_mismatches[pair][0], exact_checked[pair]));
    end
  end

  // Port resets in the marker's delay, first edge from the one before S1 to S5
  fork
    for (int offset = -1; offset <= 4; offset++) begin
      reset_in_marker_delay(0, offset, "wake, rst_a_n");
    end
    for (int offset = -1; offset <= 4; offset++) begin
      reset_in_marker_delay(1, offset, "wake, rst_b_n");
    end
  join

  // Engine running
  fork
    leave_quiet(0, "wake");
    leave_quiet(1, "wake");
  join
  set_reset(2, 1'b1);
  wait_engine_out_of_reset("wake");
  configure(1'b1);
  #(random_offset(2000.0));
  fork
    quiet_without_stop(0, "wake, engine running");
    quiet_without_stop(1, "wake, engine running");
  join
  fork
    begin
      enter_quiet(0, 1'b0);
      expect_stop(0, STOP_CYCLES_RUNNING, "wake, engine running");
      short_quiet(0, 2, STOP_CYCLES_RUNNING, "wake, engine running");
      short_quiet(0, 4, STOP_CYCLES_RUNNING, "wake, engine running");
      leave_quiet(0, "wake, engine running");
    end
    begin
      enter_quiet(1, 1'b0);
      expect_stop(1, STOP_CYCLES_RUNNING, "wake, engine running");
      short_quiet(1, 3, STOP_CYCLES_RUNNING, "wake, engine running");
      leave_quiet(1, "wake, engine running");
    end
  join
  for (int which = 0; which < 4; which++) begin
    reset_around_markers(which);
  end

  // Plain traffic to the end
  set_adapt(1'b0);
  wait_port_cycles(0, 400);
endtask

function automatic void expect_markers(int port, int earlier, int count, string label);
  if (markers_seen[port] - earlier != count) begin
    marker_misses[port] += markers_seen[port] - earlier > count ? markers_seen[port] - earlier - count :
                                                                   count - (markers_seen[port] - earlier);
    fail($sformatf("%s: port %s showed %0d marker cycles, expected %0d", label, port ? "B" : "A",
                   markers_seen[port] - earlier, count));
  end
endfunction

// WAKE from a stopped port, and QUIET again from S(cycles + 1) until it stops
task automatic timed_wake(input int port, input int cycles, input int bound, output int edges, input string label);
  int wakes;
  wakes = marker_wakes[port];
  lpi_request[port] = LPI_WAKE;
  wait_port_cycles(port, cycles);
  lpi_request[port] = LPI_QUIET;
  for (int waited = 0; waited < RESTART_CYCLES + 8 && marker_wakes[port] == wakes; waited++) begin
    wait_port_cycles(port, 1);
  end
  expect_stop(port, bound, label);
  edges = wake_lane_edges[port];
  if (marker_wakes[port] - wakes != 1) begin
    fail($sformatf("%s: port %s made %0d wakes with QUIET again from S%0d, expected one", label, port ? "B" : "A",
                   marker_wakes[port] - wakes, cycles + 1));
  end
endtask

// QUIET again from S2 to S7 must give wakes of one, two and three lane edges.
// A wake of three lane edges is marked once, in the cycle after its last, and
// the pins then hold symbol 0. One that is cut short is not marked, and the
// next wake is marked at its own symbol 0 only.
task automatic wake_lengths(int port, string label);
  bit reached [4];
  int edges;
  int second_edges;
  int markers;
  string name;
  name = port ? "B" : "A";
  for (int count = 0; count < 4; count++) begin
    reached[count] = 1'b0;
  end
  enter_quiet(port, 1'b0);
  expect_stop(port, STOP_CYCLES_ENGINE_RESET, label);
  for (int cycles = 1; cycles <= 6; cycles++) begin
    markers = markers_seen[port];
    timed_wake(port, cycles, STOP_CYCLES_ENGINE_RESET, edges, label);
    note($sformatf("%s: port %s, QUIET again from S%0d, %0d lane edges", label, name, cycles + 1, edges));
    if (edges < 4) begin
      reached[edges] = 1'b1;
    end
    expect_markers(port, markers, edges >= 3 ? 1 : 0, $sformatf("%s, %0d lane edges", label, edges));
    if (edges == 3) begin
      check_symbol_held(port, label);
    end
    if (edges < 3) begin
      markers = markers_seen[port];
      timed_wake(port, 12, STOP_CYCLES_ENGINE_RESET, second_edges, label);
      expect_markers(port, markers, 1, $sformatf("%s, wake after one cut at %0d lane edges", label, edges));
    end
  end
  for (int count = 1; count <= 3; count++) begin
    if (!reached[count]) begin
      fail($sformatf("%s: no QUIET from S2 to S7 gave port %s a wake of %0d lane edges", label, name, count));
    end
  end
endtask

// With the zero set each soft sample is its own sample, so the pins of a port
// stopped right after its marker must show the samples of symbol 0.
task automatic check_symbol_held(int port, string label);
  int symbol;
  logic [39:0] softs;
  symbol = marker_last_symbol[port];
  softs = port ? dec_b_soft : dec_a_soft;
  for (int lane = 0; lane < 4; lane++) begin
    if (softs[10*lane +: 10] !== sample_history[4 * port + lane][slot(symbol)]) begin
      fail($sformatf("%s: pair %0d holds soft %0d in the quiet period, its symbol 0 (symbol %0d) was %0d", label,
                     4 * port + lane, signed'(softs[10*lane +: 10]), symbol,
                     signed'(sample_history[4 * port + lane][slot(symbol)])));
    end
  end
endtask

// One cycle of QUIET at S(offset + 1) of a wake of a stopped port. If the
// gates close for it, the later wake is marked, and the first only if it had
// its three lane edges.
task automatic short_quiet(int port, int offset, int bound, string label);
  int wakes;
  int markers;
  int expected;
  wakes = marker_wakes[port];
  markers = markers_seen[port];
  lpi_request[port] = LPI_WAKE;
  wait_port_cycles(port, offset);
  lpi_request[port] = LPI_QUIET;
  wait_port_cycles(port, 1);
  lpi_request[port] = LPI_WAKE;
  wait_port_cycles(port, 16);
  lpi_request[port] = LPI_QUIET;
  wait_port_cycles(port, 1);
  expect_stop(port, bound, label);
  case (marker_wakes[port] - wakes)
    1: expected = 1;
    2: expected = previous_wake_edges[port] >= 3 ? 2 : 1;
    default: begin
      fail($sformatf("%s: port %s made %0d wakes around one cycle of QUIET", label, port ? "B" : "A",
                     marker_wakes[port] - wakes));
      expected = -1;
    end
  endcase
  note($sformatf("%s: port %s, one cycle of QUIET at S%0d, %0d wakes", label, port ? "B" : "A", offset + 1,
                 marker_wakes[port] - wakes));
  expect_markers(port, markers, expected, $sformatf("%s, one cycle of QUIET at S%0d", label, offset + 1));
endtask

// Just after a rising edge of a port clock, so that a change of the port's LPI
// state or reset is first sampled at edge drive_index. A change made at a
// falling edge could fall on either side of that cycle's port_cycle.
task automatic wait_port_edge(int port);
  if (port == 0) begin
    @(posedge clk_a);
  end else begin
    @(posedge clk_b);
  end
  #0.1;
endtask

// Called just after a rising edge: edge_index is the first edge that samples
// the new level
task automatic reset_at_edge(int port, int edge_index, logic value);
  while (drive_index[port] < edge_index) begin
    wait_port_edge(port);
  end
  set_reset(port, value);
endtask

// A port reset whose first edge is offset + 1 edges after S1. The marker
// edge S5 must be one of the first three edges of the reset, or before it.
task automatic reset_in_marker_delay(int port, int offset, string label);
  int markers;
  int first;
  markers = markers_seen[port];
  wait_port_edge(port);
  if (offset < 0) begin
    set_reset(port, 1'b0);
    wait_port_edge(port);
  end
  first = drive_index[port];
  lpi_request[port] = LPI_WAKE;
  if (offset >= 0) begin
    reset_at_edge(port, first + offset, 1'b0);
  end
  reset_at_edge(port, first + offset + 12, 1'b1);
  wait_port_cycles(port, 24);
  expect_markers(port, markers, offset >= 2 ? 1 : 0, $sformatf("%s from S%0d", label, offset + 1));
  enter_quiet(port, 1'b0);
  expect_stop(port, STOP_CYCLES_ENGINE_RESET, label);
endtask

// QUIET of 1 to 3 cycles with the engine running ends before the gates close
task automatic quiet_without_stop(int port, string label);
  int wakes;
  int markers;
  for (int cycles = 1; cycles <= 3; cycles++) begin
    wakes = marker_wakes[port];
    markers = markers_seen[port];
    lpi_request[port] = LPI_QUIET;
    wait_port_cycles(port, cycles);
    lpi_request[port] = LPI_ACTIVE;
    wait_port_cycles(port, WATCH_CYCLES + 8);
    if (marker_wakes[port] != wakes) begin
      fail($sformatf("%s: a QUIET of %0d cycles stopped port %s, so its case was not reached", label, cycles,
                     port ? "B" : "A"));
    end
    expect_markers(port, markers, 0, $sformatf("%s, QUIET of %0d cycles", label, cycles));
  end
endtask

string reset_names [4] = '{"rst_a_n", "rst_b_n", "rst_adp_n", "hresetn"};

// Both ports wake together and one reset is asserted in the marker's delay.
// A port reset from S2 drops its own port's marker only.
task automatic reset_around_markers(int which);
  int markers [2];
  int first;
  string label;
  label = {"wake, ", reset_names[which], " around the markers"};
  enter_quiet(0, 1'b0);
  enter_quiet(1, 1'b0);
  fork
    expect_stop(0, STOP_CYCLES_RUNNING, label);
    expect_stop(1, STOP_CYCLES_RUNNING, label);
  join
  markers[0] = markers_seen[0];
  markers[1] = markers_seen[1];
  wait_port_edge(which % 2);
  first = drive_index[which % 2];
  lpi_request[0] = LPI_WAKE;
  lpi_request[1] = LPI_WAKE;
  if (which < 2) begin
    reset_at_edge(which, first + 1, 1'b0);
    reset_at_edge(which, first + 13, 1'b1);
  end else begin
    wait_port_cycles(0, 2);
    pulse_reset(which, 1.5 * minimum_reset(which));
  end
  wait_port_cycles(0, 32);
  wait_port_cycles(1, 8);
  for (int port = 0; port < 2; port++) begin
    expect_markers(port, markers[port], which == port ? 0 : 1, label);
    lpi_request[port] = LPI_ACTIVE;
  end
  if (which == 2) begin
    wait_engine_out_of_reset(label);
  end
  if (which == 3) begin
    repeat (4) @(posedge hclk);
    configure(1'b1);
  end
endtask
