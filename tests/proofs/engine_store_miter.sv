// Release 1.1's rotating coefficient store beside the still one. The phase
// and the heads of row ROW must agree at every step, through clears and
// resets, every row gate must pass every edge while rst or test_mode is
// high, and out of them only an edge at which its row is written. The proof
// is run once for each row.
module engine_store_miter #(
  parameter int TAPS = 28,
  parameter int ROW = 0
) (
  input logic        clk,
  input logic        rst,
  input logic        test_mode,
  input logic        clear,
  input logic        write_en,
  input logic [2:0]  write_row,
  input logic [15:0] write_data
);

  logic [4:0]       phase [2];
  logic [7:0][15:0] head [2];

  npd_engine_store_released #(.TAPS(TAPS)) released (
    .clk        (clk),
    .clear      (clear),
    .write_en   (write_en),
    .write_row  (write_row),
    .write_data (write_data),
    .phase      (phase[0]),
    .head       (head[0])
  );

  npd_engine_store #(.TAPS(TAPS)) still (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .clear      (clear),
    .write_en   (write_en),
    .write_row  (write_row),
    .write_data (write_data),
    .phase      (phase[1]),
    .head       (head[1])
  );

  // Probe
  // One word of row ROW in the still store, chosen freely and held, is
  // compared with the rotating store's word at position (word - turn) mod
  // TAPS, which is where the rotation has carried it. That position is kept
  // as a one-hot vector that rotates with the rows, so both words are read
  // by AND-OR and the solver never has to relate two indexed selects. The
  // heads must agree whenever the turn is at the probe, and since the probe
  // is free, that covers the row's head at every step.
  logic [7:0]      probe_value;
  logic [4:0]      probe_word;
  logic            probe_valid;
  logic [4:0]      turn;
  logic [4:0]      position;
  logic [TAPS-1:0] pick;
  logic [TAPS-1:0] place;
  logic [15:0]     still_word;
  logic [15:0]     rotating_word;
  logic            agree_at_probe;
  logic            agree;

  assign probe_word = probe_value[4:0];
  assign probe_valid = probe_word < 5'(TAPS);
  assign turn = still.turn;
  assign position = probe_word >= turn ? probe_word - turn : probe_word + 5'(TAPS) - turn;

  always_comb begin
    for (int w = 0; w < TAPS; w++) begin
      pick[w] = probe_word == 5'(w);
    end
  end

  always_ff @(posedge clk) begin
    place <= {place[0], place[TAPS-1:1]};
  end

  always_comb begin
    still_word = '0;
    rotating_word = '0;
    for (int w = 0; w < TAPS; w++) begin
      still_word |= {16{pick[w]}} & still.g_row[ROW].words[w];
      rotating_word |= {16{place[w]}} & released.rows[ROW][w];
    end
  end

  assign agree_at_probe = !probe_valid
                       || (place == TAPS'(1) << position && still_word == rotating_word);

  // Start
  // The phases are equal, the turn is in range and the probe word sits
  // where the rotation puts it. Everything else is free, and the clock
  // starts low, so the first edge comes after a low phase that the row gate
  // latches have followed.
  assign agree = phase[0] == phase[1] && turn < 5'(TAPS) && agree_at_probe;

  proof_start u_start (
    .clocks ({1'b0, clk}),
    .agree  (agree),
    .probe  (probe_value)
  );

  // Outputs and the probe
  always_comb begin
    assert (phase[0] == phase[1]);
    assert (turn < 5'(TAPS));
    assert (agree_at_probe);
    if (probe_valid && turn == probe_word) begin
      assert (head[0][ROW] == head[1][ROW]);
    end
  end

  // Gates open in reset and in test, and shut otherwise
  // These latches hold what the gates saw in the clock's low phase. A row
  // gate must pass every edge while rst or test_mode is high, and out of
  // reset and test it must pass an edge only when its row is written, as
  // the store's header says. The second half sees a gate held open, which
  // changes no output and only costs power.
  logic       reset_seen;
  logic       test_seen;
  logic [7:0] write_seen;

  always_latch begin
    if (!clk) begin
      reset_seen = rst;
      test_seen = test_mode;
      for (int r = 0; r < 8; r++) begin
        write_seen[r] = write_en && write_row == 3'(r);
      end
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_gate
    always_comb begin
      if (clk && reset_seen) begin
        assert (still.g_row[r].row_clk);
      end
      if (clk && test_seen) begin
        assert (still.g_row[r].row_clk);
      end
      if (clk && !reset_seen && !test_seen && !write_seen[r]) begin
        assert (!still.g_row[r].row_clk);
      end
    end
  end

endmodule
