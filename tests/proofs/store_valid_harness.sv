// The engine with a record of the store words written since the last store
// clear. Every valid row must have been written in full since then, disabled
// taps included, and every read of a head that the update, the transfer or
// the coefficient window takes as a coefficient must find a word written
// since then. The correlation unit's outputs are free.
module store_valid_harness #(
  parameter int TAPS = 2
) (
  input logic             clk,
  input logic             rst,
  input logic             test_mode,
  input logic [7:0]       cmd_ack,
  input logic [7:0]       snap_ready,
  input logic             rd_valid,
  input logic [63:0]      rd_data,
  input logic [1:0]       release_req,
  input logic             adapt_en,
  input logic             clear_req,
  input logic             cfg_ack,
  input logic [TAPS+15:0] cfg_data,
  input logic             win_req,
  input logic             win_seq,
  input logic [2:0]       win_pair,
  input logic [4:0]       win_tap
);

  logic [7:0]  cmd_req;
  logic [1:0]  cmd_op;
  logic [4:0]  cmd_tap;
  logic [11:0] cmd_coef;
  logic [7:0]  rd_en;
  logic [6:0]  rd_addr;
  logic [1:0]  release_ack;
  logic        clear_done;
  logic        cfg_req;
  logic        win_ack;
  logic        win_ack_seq;
  logic [16:0] win_data;
  logic [7:0]  valid;
  logic [7:0]  skip_toggle;
  logic [15:0] rounds_gray;
  logic        busy;

  npd_engine #(.TAPS(TAPS)) engine (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .cmd_req     (cmd_req),
    .cmd_ack     (cmd_ack),
    .cmd_op      (cmd_op),
    .cmd_tap     (cmd_tap),
    .cmd_coef    (cmd_coef),
    .snap_ready  (snap_ready),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .release_req (release_req),
    .release_ack (release_ack),
    .adapt_en    (adapt_en),
    .clear_req   (clear_req),
    .clear_done  (clear_done),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_data    (cfg_data),
    .win_req     (win_req),
    .win_seq     (win_seq),
    .win_pair    (win_pair),
    .win_tap     (win_tap),
    .win_ack     (win_ack),
    .win_ack_seq (win_ack_seq),
    .win_data    (win_data),
    .valid       (valid),
    .skip_toggle (skip_toggle),
    .rounds_gray (rounds_gray),
    .busy        (busy)
  );

  // Store signals
  logic [4:0]  turn;
  logic [4:0]  phase;
  logic        clear;
  logic        write;
  logic [2:0]  write_row;

  assign turn = engine.u_store.turn;
  assign phase = engine.u_store.phase;
  assign clear = engine.clear_start;
  assign write = engine.u_store.write_en;
  assign write_row = engine.u_store.write_row;

  // Written words
  // The record starts at the first clear that comes with or after the first
  // engine reset, since before that reset the engine's state is arbitrary
  // and nothing is claimed. A write in the cycle of a clear lands before it,
  // so the clear wins. The record is kept by word (the turn) and by tap (the
  // phase).
  logic                 reset_seen = 1'b0;
  logic                 cleared = 1'b0;
  logic [7:0][TAPS-1:0] word_written;
  logic [7:0][TAPS-1:0] tap_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      cleared <= cleared || reset_seen || rst;
      word_written <= '0;
      tap_written <= '0;
    end else if (write) begin
      for (int w = 0; w < TAPS; w++) begin
        if (turn == 5'(w)) begin
          word_written[write_row][w] <= 1'b1;
        end
        if (phase == 5'(w)) begin
          tap_written[write_row][w] <= 1'b1;
        end
      end
    end
  end

  // Word at the head of a row, written since the clear
  function automatic logic head_written(input logic [2:0] row);
    head_written = 1'b0;
    for (int w = 0; w < TAPS; w++) begin
      if (turn == 5'(w)) begin
        head_written = word_written[row][w];
      end
    end
  endfunction

  // Reads of a head
  // The update and the transfer are reset by the engine reset and, a cycle
  // after a clear, by the cancel. What they read in such a cycle goes into a
  // stage that the reset or cancel empties, so those cycles are left out.
  // The window takes a word in every cycle at its tap, which must be zero
  // for a row that is not valid.
  logic update_reads;
  logic transfer_reads;
  logic window_reads;

  assign update_reads = engine.u_update.issue
                     && engine.u_update.step != 5'd0
                     && engine.u_update.read_enabled
                     && !engine.u_update.write_en
                     && engine.u_update.read_fresh
                     && !rst && !engine.cancel;
  assign transfer_reads = engine.u_transfer.active
                       && !engine.u_transfer.have_word
                       && !engine.u_transfer.xfer_req
                       && phase == engine.u_transfer.next_tap - 5'd1
                       && !rst && !engine.cancel;
  assign window_reads = engine.window_state == 2'd1
                     && win_tap < 5'(TAPS)
                     && phase == win_tap
                     && !rst;

  // Swap timing
  // The next swap waits for the next pair's correlation, which starts after
  // the swap before it and reads 128 words in each of its (TAPS + 1) / 2
  // passes, while an update ends a fixed TAPS * (TAPS + 1) + 2 * TAPS + 1
  // cycles after its swap (256 against 29 cycles at TAPS = 4, 1,792 against
  // 869 at 28). With its outputs free here, the correlation could end at
  // once, so a swap in the cycle of the update's done is ruled out. The
  // engine's unit bench asserts it at every TAPS it runs.
  always_comb begin
    assume (!(engine.pair_swap && engine.update_done));
  end

  always_comb begin
    if (cleared) begin
      assert (turn == phase);
      for (int r = 0; r < 8; r++) begin
        if (valid[r]) begin
          assert (&word_written[r]);
          assert (&tap_written[r]);
        end
      end
      if (update_reads) begin
        assert (head_written(engine.update_pair));
      end
      if (transfer_reads) begin
        assert (valid[engine.update_pair]);
        assert (head_written(engine.update_pair));
      end
      if (window_reads && valid[win_pair]) begin
        assert (head_written(win_pair));
      end
      if (window_reads && !valid[win_pair]) begin
        assert (engine.window_word == '0);
      end
    end
  end

  // Reach
  // Row 0 made valid by an update after a clear, a transfer word taken from
  // it, and a window word from a valid row, so that the proof is not met by
  // a design that never gets there.
  always_comb begin
    cover (cleared && engine.update_done && engine.update_pair == 3'd0 && !engine.clearing);
    cover (cleared && transfer_reads && engine.update_pair == 3'd0);
    cover (cleared && window_reads && valid[win_pair]);
  end

endmodule
