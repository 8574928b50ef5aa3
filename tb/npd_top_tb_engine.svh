// Engine side: configuration, rounds, the window and the model's trajectories

localparam int DC_SLOTS = 2;
localparam int MAX_BRANCHES = 5;
localparam int MAX_UPDATES = 16;

// STATUS fields
typedef struct packed {
  logic released_b;
  logic released_a;
  logic engine_reset;
  logic [7:0] valid;
  logic [7:0] skip;
} status_t;

int rounds_value;
realtime rounds_time [$];
longint rounds_adp [$];
int rounds_increments [$];

// Candidate update counts of the two constant-noise pairs, per branch
bit trajectory_alive [DC_SLOTS][MAX_BRANCHES][MAX_UPDATES + 1];
realtime trajectory_time [DC_SLOTS];
int trajectory_branches;
bit disabled_may_read_zero;

// Slot length and round bound in clk_adp cycles
function automatic int slot_cycles();
  return 64 * taps + 16;
endfunction

function automatic int round_limit_cycles();
  return 512 * taps + 128;
endfunction

function automatic realtime slot_ns();
  return slot_cycles() * 2.5;
endfunction

function automatic realtime round_ns();
  return round_limit_cycles() * 2.5;
endfunction

function automatic int dc_slot(int pair);
  if (pair == 0) begin
    return 0;
  end
  if (pair == 4) begin
    return 1;
  end
  return -1;
endfunction

function automatic int dc_pair(int slot_index);
  return 4 * slot_index;
endfunction

// Resets by index: 0 rst_a_n, 1 rst_b_n, 2 rst_adp_n, 3 hresetn
task automatic set_reset(int which, logic value);
  case (which)
    0: rst_a_n = value;
    1: rst_b_n = value;
    2: rst_adp_n = value;
    default: hresetn = value;
  endcase
  if (which < 2) begin
    reset_change_time[which] = $realtime;
  end
  if (which < 2 && value == 1'b0) begin
    lane_reset_started(which);
  end
  if (which < 2 && value == 1'b1) begin
    lane_reset_ended(which);
  end
endtask

// Lane checks stay off during a port reset and its flush
function automatic void lane_reset_started(int port);
  port_in_reset[port] = 1'b1;
  hold_port(port, 1 << 30);
endfunction

function automatic void lane_reset_ended(int port);
  port_in_reset[port] = 1'b0;
  release_hold(port, 3 + FLUSH_CYCLES + LATENCY + 8);
endfunction

task automatic pulse_reset(int which, realtime length);
  set_reset(which, 1'b0);
  #(length);
  set_reset(which, 1'b1);
endtask

function automatic realtime minimum_reset(int which);
  case (which)
    0: return MIN_RESET_A;
    1: return MIN_RESET_A;
    2: return MIN_RESET_ADP;
    default: return MIN_RESET_H;
  endcase
endfunction

// Power-up: every reset asserted from time 0, for its minimum or longer
task automatic power_up(bit minimum);
  realtime length_a;
  realtime length_adp;
  realtime length_h;
  length_a = minimum ? MIN_RESET_A : 4.0 * MIN_RESET_A + 60.0;
  length_adp = minimum ? MIN_RESET_ADP : 4.0 * MIN_RESET_ADP + 60.0;
  length_h = minimum ? MIN_RESET_H : 4.0 * MIN_RESET_H + 60.0;
  for (int which = 0; which < 4; which++) begin
    set_reset(which, 1'b0);
  end
  fork
    begin
      #(length_a);
      set_reset(0, 1'b1);
    end
    begin
      #(length_a + 0.29);
      set_reset(1, 1'b1);
    end
    begin
      #(length_adp);
      set_reset(2, 1'b1);
    end
    begin
      #(length_h);
      set_reset(3, 1'b1);
    end
  join
  repeat (4) @(posedge hclk);
  read_taps();
  check_reset_values("power-up");
endtask

task automatic read_taps();
  logic [31:0] info;
  reg_read(ADDR_INFO, info);
  taps = info[4:0];
  note($sformatf("INFO.TAPS = %0d", taps));
  if (taps < 16 || taps > MAX_TAPS) begin
    fatal($sformatf("INFO reads TAPS = %0d, outside 16 to 28", taps));
  end
  if (info[31:5] !== '0) begin
    fail($sformatf("INFO reads %h, bits above TAPS set", info));
  end
  load_taps_case();
endtask

function automatic logic [31:0] full_enable();
  return (taps == 32) ? 32'hFFFF_FFFF : (32'h1 << taps) - 1;
endfunction

// CLEAR reads 1 while the clear that hresetn started is pending, so it is
// given a bounded time to fall.
task automatic wait_clear_done(string label);
  logic [31:0] data;
  int waited;
  waited = 0;
  do begin
    reg_read(ADDR_CTRL, data);
    waited++;
  end while (data[1] === 1'b1 && waited < 40);
  if (data[1] !== 1'b0) begin
    fail($sformatf("%s: CTRL.CLEAR still reads 1", label));
  end
endtask

// Poll STATUS until the engine domain is out of reset
task automatic wait_engine_out_of_reset(string label);
  status_t status;
  int waited;
  waited = 0;
  do begin
    read_status(status);
    waited++;
  end while (status.engine_reset === 1'b1 && waited < 40);
  if (status.engine_reset !== 1'b0) begin
    fail($sformatf("%s: STATUS.ENGINE_RESET still set", label));
  end
endtask

// VALID reaches all ones within two slots of a round
task automatic wait_all_valid(string label);
  status_t status;
  realtime start;
  start = $realtime;
  do begin
    read_status(status);
  end while (status.valid !== 8'hFF && $realtime - start < 2.0 * slot_ns());
  if (status.valid !== 8'hFF) begin
    fail($sformatf("%s: VALID is %b", label, status.valid));
  end
endtask

task automatic check_reset_values(string label);
  wait_clear_done(label);
  reg_expect(ADDR_CTRL, 32'h3, 32'h0, {label, " CTRL"});
  reg_expect(ADDR_STEP, 32'h1F1F, 32'h1212, {label, " STEP"});
  reg_expect(ADDR_LEAK, 32'h1F, 32'h0, {label, " LEAK"});
  reg_expect(ADDR_TAP_EN, 32'hFFFF_FFFF, full_enable(), {label, " TAP_EN"});
  reg_expect(ADDR_STATUS, 32'h0000_FFFF, 32'h0, {label, " STATUS SKIP and VALID"});
endtask

task automatic configure(bit adapt);
  reg_write(ADDR_STEP, (mu_b_setting << 8) | mu_a_setting);
  reg_write(ADDR_LEAK, leak_setting);
  reg_write(ADDR_TAP_EN, full_enable());
  reg_write(ADDR_CTRL, {31'h0, adapt});
  reg_expect(ADDR_STEP, 32'h1F1F, (mu_b_setting << 8) | mu_a_setting, "STEP written");
  reg_expect(ADDR_LEAK, 32'h1F, leak_setting, "LEAK written");
endtask

task automatic set_adapt(bit adapt);
  reg_write(ADDR_CTRL, {31'h0, adapt});
endtask

task automatic read_status(output status_t status);
  logic [31:0] data;
  reg_read(ADDR_STATUS, data);
  status = data[18:0];
  if (data[31:19] !== '0) begin
    fail($sformatf("STATUS reads %h, reserved bits set", data));
  end
endtask

// Rounds
task automatic poll_rounds(output bit changed);
  logic [31:0] data;
  reg_read(ADDR_ROUNDS, data);
  if (data[31:16] !== '0) begin
    fail($sformatf("ROUNDS reads %h, bits above 15 set", data));
  end
  changed = (data[15:0] != rounds_value[15:0]);
  if (changed) begin
    rounds_time.push_back($realtime);
    rounds_adp.push_back(adp_cycles);
    rounds_increments.push_back(int'(data[15:0]) - rounds_value);
    rounds_value = data[15:0];
  end
endtask

function automatic void forget_rounds();
  rounds_time.delete();
  rounds_adp.delete();
  rounds_increments.delete();
endfunction

// Wait until ROUNDS has reached a value, with a bound on the time
task automatic wait_rounds_value(int target, realtime limit, string label);
  realtime start;
  bit changed;
  start = $realtime;
  while (rounds_value < target) begin
    poll_rounds(changed);
    if ($realtime - start > limit) begin
      fatal($sformatf("%s: ROUNDS stayed at %0d, waiting for %0d", label, rounds_value, target));
    end
  end
endtask

task automatic wait_rounds(int count, string label);
  wait_rounds_value(rounds_value + count, (count + 1) * round_ns() + 20_000.0, label);
endtask

// Constant-noise trajectories
function automatic void trajectory_restart(int slot_index, bit keep);
  for (int branch = 0; branch < MAX_BRANCHES; branch++) begin
    for (int count = 0; count <= MAX_UPDATES; count++) begin
      if (!keep || branch >= trajectory_branches) begin
        trajectory_alive[slot_index][branch][count] = 1'b0;
      end
    end
    if (branch < trajectory_branches) begin
      trajectory_alive[slot_index][branch][0] = 1'b1;
    end
  end
  trajectory_time[slot_index] = $realtime;
endfunction

function automatic void trajectory_reset_all(int branch_count);
  trajectory_branches = branch_count;
  disabled_may_read_zero = 1'b0;
  for (int slot_index = 0; slot_index < DC_SLOTS; slot_index++) begin
    trajectory_restart(slot_index, 1'b0);
  end
endfunction

// A word read from the window of pair 0 or 4 must lie on the model's
// trajectory, at an update count reachable since the previous read.
function automatic void trajectory_check(int slot_index, int tap, logic [15:0] word, string label);
  bit next [MAX_BRANCHES][MAX_UPDATES + 1];
  int reach;
  int found;
  int last;
  reach = int'(($realtime - trajectory_time[slot_index]) / (0.9 * 512 * taps * 2.5)) + 1;
  found = 0;
  last = trajectory_updates < MAX_UPDATES ? trajectory_updates : MAX_UPDATES;
  for (int branch = 0; branch < MAX_BRANCHES; branch++) begin
    for (int count = 0; count <= MAX_UPDATES; count++) begin
      next[branch][count] = 1'b0;
    end
  end
  for (int branch = 0; branch < trajectory_branches; branch++) begin
    for (int count = 0; count <= last; count++) begin
      automatic bit reachable = 1'b0;
      for (int earlier = count - reach; earlier <= count; earlier++) begin
        if (earlier >= 0 && trajectory_alive[slot_index][branch][earlier]) begin
          reachable = 1'b1;
        end
      end
      if (reachable) begin
        if (trajectory_word(slot_index, branch, count, tap) == word ||
            (disabled_may_read_zero && tap > reduced_taps && word == 16'h0)) begin
          next[branch][count] = 1'b1;
          found++;
        end
      end
    end
  end
  if (found == 0) begin
    fail($sformatf("%s: pair %0d tap %0d reads %0d, off the model's trajectory", label, dc_pair(slot_index), tap,
                   signed'(word)));
  end else begin
    for (int branch = 0; branch < MAX_BRANCHES; branch++) begin
      for (int count = 0; count <= MAX_UPDATES; count++) begin
        trajectory_alive[slot_index][branch][count] = next[branch][count];
      end
    end
  end
  trajectory_time[slot_index] = $realtime;
endfunction

function automatic int trajectory_lowest(int slot_index);
  for (int count = 0; count <= MAX_UPDATES; count++) begin
    for (int branch = 0; branch < trajectory_branches; branch++) begin
      if (trajectory_alive[slot_index][branch][count]) begin
        return count;
      end
    end
  end
  return -1;
endfunction

// Window reads with the trajectory check on the constant-noise pairs
task automatic window_read(input int pair, input int tap, output logic [15:0] word, output bit error,
                           input string label);
  logic [31:0] data;
  ahb_request(1'b0, coef_address(pair, tap), 32'h0, 3'b010, dc_slot(pair) >= 0 && !probe_on[pair], label, data,
              error);
  word = data[15:0];
  check_window_answer(pair, tap, data, error);
endtask

task automatic window_read_ok(input int pair, input int tap, output logic [15:0] word, input string label);
  bit error;
  window_read(pair, tap, word, error, label);
  if (error) begin
    fail($sformatf("%s: window pair %0d tap %0d answered ERROR", label, pair, tap));
  end
endtask

logic [15:0] store_copy [PAIRS][MAX_TAPS + 1];

task automatic read_store(string label);
  for (int pair = 0; pair < PAIRS; pair++) begin
    store_copy[pair][0] = '0;
    for (int tap = 1; tap <= taps; tap++) begin
      window_read_ok(pair, tap, store_copy[pair][tap], label);
    end
  end
endtask

// Taps 1 to 3 of every pair, once a round
logic [15:0] subset_copy [PAIRS][4];

task automatic read_subset(output logic [7:0] changed, input string label);
  read_subset_pairs(0, PAIRS - 1, changed, label);
endtask

// Pairs 0 to 6 at once and pair 7 four slots later, so that no read falls
// near the update of the pair read, wherever ROUNDS steps in the round.
task automatic read_subset_split(output logic [7:0] changed, input string label);
  logic [7:0] part;
  realtime start;
  start = $realtime;
  read_subset_pairs(0, PAIRS - 2, changed, label);
  #(4.0 * slot_ns() - ($realtime - start));
  read_subset_pairs(PAIRS - 1, PAIRS - 1, part, label);
  changed = changed | part;
endtask

task automatic read_subset_pairs(input int first, input int last, output logic [7:0] changed, input string label);
  logic [15:0] word;
  changed = '0;
  for (int pair = first; pair <= last; pair++) begin
    for (int tap = 1; tap <= 3; tap++) begin
      window_read_ok(pair, tap, word, label);
      if (word != subset_copy[pair][tap]) begin
        changed[pair] = 1'b1;
      end
      subset_copy[pair][tap] = word;
    end
  end
endtask

// Wait for the engine to have stopped after ADAPT_EN was cleared
task automatic wait_engine_idle();
  #(2.0 * slot_ns() + 3000.0);
endtask

function automatic void load_exact_from_store(int pair, int candidate);
  exact_coef[pair][candidate][0] = 0;
  for (int tap = 1; tap <= taps; tap++) begin
    exact_coef[pair][candidate][tap] = int'(signed'(store_copy[pair][tap][15:4]));
  end
endfunction

function automatic void load_exact_zero(int pair, int candidate);
  for (int tap = 0; tap <= MAX_TAPS; tap++) begin
    exact_coef[pair][candidate][tap] = 0;
  end
endfunction

// Every lane's active set equals the store, checked symbol by symbol
task automatic check_lanes_against_store(string label);
  logic [15:0] word;
  set_adapt(1'b0);
  wait_engine_idle();
  read_store(label);
  for (int pair = 0; pair < PAIRS; pair++) begin
    load_exact_from_store(pair, 0);
    start_exact(pair, 1, taps + 8);
  end
  wait_port_cycles(0, 1200);
  wait_port_cycles(1, 16);
  for (int pair = 0; pair < PAIRS; pair++) begin
    stop_exact(pair);
    if (exact_checked[pair] < 1000) begin
      fail($sformatf("%s: pair %0d checked on %0d symbols only", label, pair, exact_checked[pair]));
    end else if (exact_mismatches[pair][0] != 0) begin
      fail($sformatf("%s: lane of pair %0d differs from the store on %0d of %0d symbols", label, pair,
                     exact_mismatches[pair][0], exact_checked[pair]));
    end
  end
  for (int pair = 0; pair < PAIRS; pair++) begin
    coef_read_ok(pair, 1, word);
    if (word != store_copy[pair][1]) begin
      fail($sformatf("%s: pair %0d tap 1 changed with ADAPT_EN clear", label, pair));
    end
  end
  note($sformatf("%s: all eight lanes match the store exactly", label));
endtask

// Lanes of one port against one or two candidate sets each
task automatic check_port_sets(int port, bit use_store [4], int cycles, string label);
  for (int lane = 0; lane < 4; lane++) begin
    automatic int pair = 4 * port + lane;
    load_exact_zero(pair, 0);
    if (use_store[lane]) begin
      load_exact_from_store(pair, 1);
    end
    start_exact(pair, use_store[lane] ? 2 : 1, taps + 48);
  end
  wait_port_cycles(port, cycles + taps + 48);
  for (int lane = 0; lane < 4; lane++) begin
    automatic int pair = 4 * port + lane;
    stop_exact(pair);
    if (exact_checked[pair] < cycles / 2) begin
      fail($sformatf("%s: pair %0d checked on %0d symbols only", label, pair, exact_checked[pair]));
    end else if (exact_mismatches[pair][0] != 0 && (!use_store[lane] || exact_mismatches[pair][1] != 0)) begin
      fail($sformatf("%s: lane of pair %0d runs neither the zero set%s (%0d and %0d of %0d symbols differ)",
                     label, pair, use_store[lane] ? " nor the store's set" : "", exact_mismatches[pair][0],
                     use_store[lane] ? exact_mismatches[pair][1] : 0, exact_checked[pair]));
    end
  end
endtask

// Poll tap 1 of a pair until the engine writes it, then tap TAPS until the
// update ends. seen stays 0 if nothing changed within the limit.
task automatic wait_update_end(input int pair, input realtime limit, output bit seen);
  logic [15:0] first;
  logic [15:0] last;
  logic [15:0] word;
  realtime start;
  realtime changed_at;
  start = $realtime;
  seen = 1'b0;
  coef_read_ok(pair, 1, first);
  coef_read_ok(pair, taps, last);
  while ($realtime - start < limit) begin
    coef_read_ok(pair, 1, word);
    if (word != first) begin
      seen = 1'b1;
      break;
    end
  end
  if (!seen) begin
    return;
  end
  changed_at = $realtime;
  while ($realtime - changed_at < 1.2 * taps * taps * 2.5 + 200.0) begin
    coef_read_ok(pair, taps, word);
    if (word != last) begin
      break;
    end
  end
endtask

// Lane clocks of a port stop after QUIET, and restart after another state
task automatic enter_quiet(int port, bit via_sleep);
  if (via_sleep) begin
    lpi_request[port] = LPI_SLEEP;
    wait_port_cycles(port, 8);
  end
  lpi_request[port] = LPI_QUIET;
  wait_port_cycles(port, 1);
endtask

task automatic expect_stop(int port, int bound, string label);
  int arrival;
  int waited;
  arrival = lpi_change_index[port];
  waited = 0;
  while (!port_frozen(port, 24)) begin
    wait_port_cycles(port, 1);
    waited++;
    if (waited > bound + 200) begin
      break;
    end
  end
  if (!port_frozen(port, 24)) begin
    fail($sformatf("%s: port %s lane clocks still running %0d cycles after QUIET", label, port ? "B" : "A",
                   waited));
  end else if (last_change_index[port] - arrival > bound + 1) begin
    fail($sformatf("%s: port %s outputs last changed %0d cycles after QUIET, bound %0d", label,
                   port ? "B" : "A", last_change_index[port] - arrival, bound));
  end else begin
    note($sformatf("%s: port %s stopped %0d cycles after QUIET", label, port ? "B" : "A",
                   last_change_index[port] - arrival));
  end
endtask

task automatic leave_quiet(int port, string label);
  int earlier;
  int arrival;
  int first;
  lpi_request[port] = LPI_WAKE;
  wait_port_cycles(port, 1);
  arrival = lpi_change_index[port];
  earlier = changes_seen[port];
  first = -1;
  for (int cycle = 0; cycle < RESTART_CYCLES + 8; cycle++) begin
    wait_port_cycles(port, 1);
    if (changes_seen[port] != earlier) begin
      first = last_change_index[port] - arrival;
      break;
    end
  end
  if (first < 0) begin
    fail($sformatf("%s: port %s outputs still frozen %0d cycles after WAKE", label, port ? "B" : "A",
                   RESTART_CYCLES + 8));
  end else if (first > RESTART_CYCLES + 1) begin
    fail($sformatf("%s: port %s restarted %0d cycles after WAKE, bound %0d", label, port ? "B" : "A", first,
                   RESTART_CYCLES));
  end
  wait_port_cycles(port, 16);
  lpi_request[port] = LPI_ACTIVE;
  release_hold(port, 0);
endtask

// A wake cut short: QUIET again a few cycles after the lanes restart, so that
// they stop inside their flush and take a whole flush again at the next wake.
// The engine must be in reset, which grants the release at once.
task automatic cut_wake(int port, string label);
  int earlier;
  int waited;
  lpi_request[port] = LPI_WAKE;
  earlier = wakes_seen[port];
  waited = 0;
  while (wakes_seen[port] == earlier && waited < RESTART_CYCLES + 8) begin
    wait_port_cycles(port, 1);
    waited++;
  end
  if (wakes_seen[port] == earlier) begin
    fail($sformatf("%s: port %s outputs still frozen after WAKE", label, port ? "B" : "A"));
  end
  wait_port_cycles(port, 4);
  lpi_request[port] = LPI_QUIET;
  expect_stop(port, STOP_CYCLES_ENGINE_RESET, label);
  if (flush_left[port] == 0) begin
    fail($sformatf("%s: port %s stopped after its flush had ended", label, port ? "B" : "A"));
  end else begin
    note($sformatf("%s: port %s stopped with %0d cycles of its flush left", label, port ? "B" : "A",
                   flush_left[port]));
  end
  leave_quiet(port, label);
endtask

// The other port keeps running while one is quiet
task automatic expect_running(int port, string label);
  int earlier;
  earlier = changes_seen[port];
  wait_port_cycles(port, 32);
  if (changes_seen[port] - earlier < 24) begin
    fail($sformatf("%s: port %s outputs stopped", label, port ? "B" : "A"));
  end
endtask

// Probe: every lane against the store on full-range samples
task automatic probe_lanes(int cycles, string label);
  arm_checks(1'b0);
  for (int pair = 0; pair < PAIRS; pair++) begin
    probe_on[pair] = 1'b1;
    load_exact_from_store(pair, 0);
    start_exact(pair, 1, taps + 8);
  end
  wait_port_cycles(0, cycles + taps + 8);
  wait_port_cycles(1, 16);
  for (int pair = 0; pair < PAIRS; pair++) begin
    stop_exact(pair);
    if (exact_checked[pair] < cycles / 2) begin
      fail($sformatf("%s: pair %0d checked on %0d symbols only", label, pair, exact_checked[pair]));
    end else if (exact_mismatches[pair][0] != 0) begin
      fail($sformatf("%s: lane of pair %0d differs from the store on %0d of %0d probe symbols", label, pair,
                     exact_mismatches[pair][0], exact_checked[pair]));
    end
  end
  note($sformatf("%s: all eight lanes match the store on %0d probe symbols each", label, exact_checked[0]));
endtask

// Window reads of a whole pair with no trajectory check
task automatic read_pair_plain(int pair);
  store_copy[pair][0] = '0;
  for (int tap = 1; tap <= taps; tap++) begin
    coef_read_ok(pair, tap, store_copy[pair][tap]);
  end
endtask

// Sets on either side of the transfer under check
int commit_old [MAX_TAPS + 1];
int commit_new [MAX_TAPS + 1];

// The logged symbols of a pair must fit one commit cycle c under the switch
// rule: tap i of symbol t takes the new set once t - i >= c + 1. Candidates
// for c are struck out symbol by symbol. Only c in (t - TAPS - 1, t - 1)
// gives a mixed sum, so the two ends are kept as bounds.
function automatic void check_commit(int pair, string label);
  int count;
  int first;
  int lowest;
  int highest;
  int base;
  int found_low;
  int found_high;
  bit struck [];
  longint old_term [MAX_TAPS + 1];
  longint new_term [MAX_TAPS + 1];
  count = log_count[pair];
  first = taps + 1;
  base = taps + 2 - first;
  lowest = first - taps - 2;
  highest = count;
  struck = new[count + taps + 4];
  for (int t = first; t < count; t++) begin
    longint mixed;
    for (int tap = 1; tap <= taps; tap++) begin
      automatic int e = wrap10(int'(signed'(log_sample[pair][t - tap])) - level_of(log_decision[pair][t - tap]));
      automatic int x = (tap == 1) ? e : saturate_noise(e);
      old_term[tap] = longint'(commit_old[tap]) * x;
      new_term[tap] = longint'(commit_new[tap]) * x;
    end
    mixed = 0;
    for (int tap = 1; tap <= taps; tap++) begin
      mixed += old_term[tap];
    end
    for (int used_new = 0; used_new <= taps; used_new++) begin
      automatic longint total;
      automatic logic [19:0] sum_bits;
      automatic logic [9:0] expected;
      automatic bit match;
      if (used_new > 0) begin
        mixed += new_term[used_new] - old_term[used_new];
      end
      total = 1024 * longint'(signed'(log_sample[pair][t])) - mixed + 512;
      sum_bits = total[19:0];
      expected = sum_bits[19:10];
      match = (log_soft[pair][t] === expected) && (log_decision[pair][t] === slicer(expected));
      if (!match) begin
        if (used_new == 0) begin
          if (highest > t - 2) begin
            highest = t - 2;
          end
        end else if (used_new == taps) begin
          if (lowest < t - taps) begin
            lowest = t - taps;
          end
        end else begin
          struck[t - 1 - used_new + base] = 1'b1;
        end
      end
    end
  end
  found_low = -1;
  found_high = -1;
  for (int c = lowest; c <= highest; c++) begin
    if (!struck[c + base]) begin
      if (found_low < 0) begin
        found_low = c;
      end
      found_high = c;
    end
  end
  if (count < first + 100) begin
    fail($sformatf("%s: pair %0d logged %0d symbols only", label, pair, count));
  end else if (found_low < 0) begin
    fail($sformatf("%s: pair %0d fits no single commit cycle under the switch rule (%0d symbols)", label, pair,
                   count));
  end else if (found_low >= count - 2) begin
    fail($sformatf("%s: pair %0d kept the old set through %0d logged symbols", label, pair, count));
  end else if (found_high < first - 1) begin
    fail($sformatf("%s: pair %0d ran the new set from the start of the log", label, pair));
  end else begin
    note($sformatf("%s: pair %0d switched at one commit, log symbol %0d to %0d of %0d", label, pair, found_low,
                   found_high, count));
  end
endfunction

// One pair's update and transfer. The store of a pair holds the lane's set
// until its next update starts, which is at least a correlation away when
// this is called.
task automatic watch_transfer(int pair, string label);
  read_pair_plain(pair);
  for (int tap = 0; tap <= taps; tap++) begin
    commit_old[tap] = int'(signed'(store_copy[pair][tap][15:4]));
  end
  wait_update_start(pair);
  log_count[pair] = 0;
  log_on[pair] = 1'b1;
  #(1.2 * taps * taps * 2.5 + 200.0);
  read_pair_plain(pair);
  for (int tap = 0; tap <= taps; tap++) begin
    commit_new[tap] = int'(signed'(store_copy[pair][tap][15:4]));
  end
  #(500.0);
  log_on[pair] = 1'b0;
  check_commit(pair, label);
endtask

// First update from a cleared store on a snapshot of constant noise
function automatic int saturate_word(longint value);
  if (value > 32767) begin
    return 32767;
  end
  if (value < -32768) begin
    return -32768;
  end
  return int'(value);
endfunction

function automatic void model_first_update(input int level, input int mu, output int weights [MAX_TAPS + 1]);
  longint rho [MAX_TAPS + 1];
  for (int lag = 0; lag <= taps; lag++) begin
    rho[lag] = saturate_word((longint'(level) * level * (1024 - lag)) >>> 9);
  end
  for (int tap = 0; tap <= MAX_TAPS; tap++) begin
    weights[tap] = 0;
  end
  for (int tap = 1; tap <= taps; tap++) begin
    longint gradient;
    longint leak_part;
    gradient = rho[tap] << 14;
    for (int other = 1; other <= taps; other++) begin
      gradient -= longint'(weights[other]) * rho[other > tap ? other - tap : tap - other];
    end
    leak_part = leak_setting == 0 ? 0 : longint'(weights[tap]) >>> leak_setting;
    weights[tap] = saturate_word(longint'(weights[tap]) - leak_part + (gradient >>> mu));
  end
endfunction

// One round of constant noise from a cleared store, with every pair's first
// update checked tap by tap. Levels of -1 set every bit of every SRAM word and
// levels of 0 clear them. Pair 7 changes level once its capture is over and
// its correlation has begun, so a capture that went on past its 1,024 samples
// would show in its update.
task automatic constant_round(string label);
  int levels [PAIRS] = '{-1, 0, -1, 0, -1, 0, -1, -1};
  int expected [MAX_TAPS + 1];
  status_t status;
  int waited;
  set_adapt(1'b0);
  wait_engine_idle();
  reg_write(ADDR_CTRL, 32'h2);
  waited = 0;
  do begin
    read_status(status);
    waited++;
  end while (status.valid !== 8'h00 && waited < 40);
  for (int pair = 0; pair < PAIRS; pair++) begin
    constant_on[pair] = 1'b1;
    constant_level[pair] = levels[pair];
  end
  fork
    pulse_reset(0, MIN_RESET_A);
    pulse_reset(1, MIN_RESET_A);
    pulse_reset(2, MIN_RESET_ADP);
  join
  wait_engine_out_of_reset(label);
  wait_port_cycles(0, FLUSH_CYCLES + 16);
  set_adapt(1'b1);
  wait_update_start(6);
  set_adapt(1'b0);
  constant_level[7] = 0;
  wait_engine_idle();
  for (int pair = 0; pair < PAIRS; pair++) begin
    automatic int mismatches = 0;
    read_pair_plain(pair);
    model_first_update(levels[pair], pair < 4 ? mu_a_setting : mu_b_setting, expected);
    for (int tap = 1; tap <= taps; tap++) begin
      if (int'(signed'(store_copy[pair][tap])) != expected[tap]) begin
        mismatches++;
        if (mismatches <= 2) begin
          fail($sformatf("%s: pair %0d tap %0d reads %0d, the model's first update gives %0d", label, pair, tap,
                         signed'(store_copy[pair][tap]), expected[tap]));
        end
      end
    end
  end
  note($sformatf("%s: first updates of all eight pairs checked", label));
endtask
