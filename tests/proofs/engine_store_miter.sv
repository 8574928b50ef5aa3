// Release 1.2's coefficient store beside the one whose turn a clear
// restarts. The phases must agree at every step, through clears and resets,
// and so must the heads of row ROW wherever the word at the head has been
// written since the last clear, which every valid row has. Every row gate
// must pass every edge while rst or test_mode is high, and out of them only
// an edge at which its row is written. The proof is run once for each row.
module engine_store_miter #(
  parameter int TAPS = 28,
  parameter int ROW = 0,
  parameter bit VALID_ARGUMENT = 1
) (
  input logic        clk,
  input logic        rst,
  input logic        test_mode,
  input logic        clear,
  input logic        write_en,
  input logic [2:0]  write_row,
  input logic [15:0] write_data,
  input logic        update_done
);

  logic [4:0]       phase [2];
  logic [7:0][15:0] head [2];

  npd_engine_store_r12 #(.TAPS(TAPS)) released (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .clear      (clear),
    .write_en   (write_en),
    .write_row  (write_row),
    .write_data (write_data),
    .phase      (phase[0]),
    .head       (head[0])
  );

  npd_engine_store #(.TAPS(TAPS)) restarted (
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

  logic [4:0] turn [2];

  assign turn[0] = released.turn;
  assign turn[1] = restarted.turn;

  // Words of row ROW written since the last clear
  // The record is kept by the restarted store's word, which is the one at
  // its turn when the write comes. A clear empties it, and a write in the
  // cycle of a clear lands before it.
  logic [TAPS-1:0] written;
  logic            row_write;

  assign row_write = write_en && write_row == 3'(ROW);

  always_ff @(posedge clk) begin
    if (clear) begin
      written <= '0;
    end else if (row_write) begin
      for (int w = 0; w < TAPS; w++) begin
        if (turn[1] == 5'(w)) begin
          written[w] <= 1'b1;
        end
      end
    end
  end

  // Valid bit of row ROW, as the engine keeps it
  // A clear clears it. Otherwise the update's done may set it, but only once
  // the whole row has been written since the clear, which the proof of the
  // engine's valid bits shows. With VALID_ARGUMENT = 0 that condition is
  // dropped, and the proof must fail.
  logic valid;
  logic may_set;

  assign may_set = VALID_ARGUMENT ? &written : 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid <= 1'b0;
    end else if (update_done && may_set) begin
      valid <= 1'b1;
    end
  end

  // A clear seen since the start of the trace
  logic cleared = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      cleared <= 1'b1;
    end
  end

  // Probe
  // One word of row ROW in the restarted store, chosen freely and held, is
  // compared with release 1.2's word at (word + turn0 - turn1) mod TAPS,
  // where that store keeps the same tap, whenever it has been written since
  // the last clear. Both words are read by AND-OR, so the solver never has
  // to relate two indexed selects. The heads must agree whenever the turn is
  // at the probe and the probe word has been written, and since the probe
  // is free, that covers the row's head at every step.
  logic [7:0]      probe_value;
  logic [4:0]      probe_word;
  logic            probe_valid;
  logic            probe_written;
  logic [6:0]      sum;
  logic [4:0]      position;
  logic [TAPS-1:0] pick;
  logic [TAPS-1:0] place;
  logic [15:0]     restarted_word;
  logic [15:0]     released_word;
  logic            agree_at_probe;
  logic            agree;

  assign probe_word = probe_value[4:0];
  assign probe_valid = probe_word < 5'(TAPS);
  assign sum = 7'(probe_word) + 7'(turn[0]) + 7'(TAPS) - 7'(turn[1]);
  assign position = sum >= 7'(2 * TAPS) ? 5'(sum - 7'(2 * TAPS))
                  : sum >= 7'(TAPS) ? 5'(sum - 7'(TAPS)) : 5'(sum);

  always_comb begin
    for (int w = 0; w < TAPS; w++) begin
      pick[w] = probe_word == 5'(w);
      place[w] = position == 5'(w);
    end
  end

  always_comb begin
    restarted_word = '0;
    released_word = '0;
    probe_written = 1'b0;
    for (int w = 0; w < TAPS; w++) begin
      restarted_word |= {16{pick[w]}} & restarted.g_row[ROW].words[w];
      released_word |= {16{place[w]}} & released.g_row[ROW].words[w];
      probe_written |= pick[w] & written[w];
    end
  end

  assign agree_at_probe = !probe_valid || !probe_written || restarted_word == released_word;

  // Start
  // The phases are equal, both turns are in range, the valid bit stands for
  // a row written in full, the turn and the phase of the restarted store
  // agree once a clear has been seen, and the probe word agrees if it has
  // been written. Everything else is free, and the clock starts low, so the
  // first edge comes after a low phase that the row gate latches have
  // followed. A turn that powers up above TAPS - 1 is 0 after the first
  // clock, long before the first write.
  assign agree = phase[0] == phase[1] && turn[0] < 5'(TAPS) && turn[1] < 5'(TAPS)
              && (!valid || may_set) && (!cleared || turn[1] == phase[1]) && agree_at_probe;

  proof_start u_start (
    .clocks ({1'b0, clk}),
    .agree  (agree),
    .probe  (probe_value)
  );

  // Outputs and the probe
  always_comb begin
    assert (phase[0] == phase[1]);
    assert (turn[0] < 5'(TAPS));
    assert (turn[1] < 5'(TAPS));
    if (cleared) begin
      assert (turn[1] == phase[1]);
    end
    if (valid) begin
      assert (may_set);
    end
    assert (agree_at_probe);
    if (probe_valid && turn[1] == probe_word) begin
      if (probe_written) begin
        assert (head[0][ROW] == head[1][ROW]);
      end
      if (valid) begin
        assert (head[0][ROW] == head[1][ROW]);
      end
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
        assert (restarted.g_row[r].row_clk);
      end
      if (clk && test_seen) begin
        assert (restarted.g_row[r].row_clk);
      end
      if (clk && !reset_seen && !test_seen && !write_seen[r]) begin
        assert (!restarted.g_row[r].row_clk);
      end
    end
  end

endmodule
