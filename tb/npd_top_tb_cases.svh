// Stimulus and expected values written by tests/gen_top_cases.py

logic [31:0] setup_words [0:15];
logic [7:0]  noise_table [0:PAIRS*NOISE_LENGTH-1];
logic [31:0] case_words [0:CASE_WORDS-1];

int mu_a_setting;
int mu_b_setting;
int leak_setting;
int reduced_taps;
int first_branch;
int trajectory_updates;
int branches;
int ramp_gain;
int ramp_pair;
int ramp_round;

function automatic bit has_unknown(logic [31:0] value);
  return $isunknown(value);
endfunction

task automatic load_cases();
  for (int i = 0; i < 16; i++) begin
    setup_words[i] = 'x;
  end
  noise_table[PAIRS*NOISE_LENGTH-1] = 'x;
  $readmemh("tests/cases/top_setup.hex", setup_words);
  $readmemh("tests/cases/top_noise.hex", noise_table);
  for (int i = 0; i < 12; i++) begin
    if (has_unknown(setup_words[i])) begin
      fatal("tests/cases/top_setup.hex is missing or short");
    end
  end
  if ($isunknown(noise_table[PAIRS*NOISE_LENGTH-1])) begin
    fatal("tests/cases/top_noise.hex is missing or short");
  end
  mu_a_setting = setup_words[0];
  mu_b_setting = setup_words[1];
  leak_setting = setup_words[2];
  reduced_taps = setup_words[3];
  first_branch = setup_words[4];
  trajectory_updates = setup_words[5];
  branches = setup_words[6];
  ramp_gain = setup_words[9];
  ramp_pair = setup_words[10];
  ramp_round = setup_words[11];
endtask

// The per-TAPS file is read once INFO has given TAPS
task automatic load_taps_case();
  string name;
  int last;
  name = $sformatf("tests/cases/top_taps%0d.hex", taps);
  last = HEADER_WORDS + 2 * branches * (trajectory_updates + 1) * taps - 1;
  case_words[last] = 'x;
  $readmemh(name, case_words);
  if (has_unknown(case_words[last])) begin
    fatal($sformatf("%s is missing or short", name));
  end

  // Decisions are checked again from WAKE_FLUSH_CYCLES + TAPS symbols after a
  // wake, so the model must have every pair right from there
  for (int pair = 0; pair < PAIRS; pair++) begin
    if (wake_errors_end(pair) >= WAKE_FLUSH_CYCLES + taps) begin
      fatal($sformatf("%s: the model slices pair %0d wrongly %0d symbols after a wake", name, pair,
                      wake_errors_end(pair)));
    end
  end
endtask

// Expected mean square residuals, in sixteenths of an LSB squared
function automatic int residual_full(int pair);
  return case_words[pair];
endfunction

function automatic int residual_reduced(int pair);
  return case_words[8 + pair];
endfunction

function automatic int raw_noise_power(int pair);
  return case_words[16 + pair];
endfunction

// The model's last wrong decision after a wake, in symbols from the wake
function automatic int wake_errors_end(int pair);
  return int'(case_words[40 + pair]) - 1;
endfunction

function automatic int residual_ramped();
  return case_words[24];
endfunction

function automatic int raw_ramped_power();
  return case_words[25];
endfunction

// Window word of a constant-noise pair (slot 0 is pair 0, slot 1 is pair 4)
function automatic logic [15:0] trajectory_word(int slot, int branch, int update_count, int tap);
  int index;
  index = HEADER_WORDS + ((slot * branches + branch) * (trajectory_updates + 1) + update_count) * taps + tap - 1;
  return case_words[index][15:0];
endfunction

function automatic int noise_value(int pair, int index);
  return int'(signed'(noise_table[pair * NOISE_LENGTH + index]));
endfunction
