// Block-LMS engine: walks the pairs a0 to b3, correlating one pair's snapshot
// while the previous pair is updated and its coefficients are sent. The
// sequencer checks the pair's port and snapshot, starts the reads with the
// configuration capture and the next pair's SNAPSHOT, and hands the finished
// correlation to the update at the pair's end. Releases, the store clear and
// the coefficient window are served alongside.

module npd_engine #(
  parameter int TAPS = 24
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  output logic [7:0]        cmd_req,
  input  logic [7:0]        cmd_ack,
  output logic [1:0]        cmd_op,
  output logic [4:0]        cmd_tap,
  output logic [11:0]       cmd_coef,
  input  logic [7:0]        snap_ready,

  output logic [7:0]        rd_en,
  output logic [6:0]        rd_addr,
  input  logic              rd_valid,
  input  logic [63:0]       rd_data,

  input  logic [1:0]        release_req,
  output logic [1:0]        release_ack,

  input  logic              adapt_en,
  input  logic              clear_req,
  output logic              clear_done,

  output logic              cfg_req,
  input  logic              cfg_ack,
  input  logic [TAPS+15:0]  cfg_data,

  input  logic              win_req,
  input  logic              win_seq,
  input  logic [2:0]        win_pair,
  input  logic [4:0]        win_tap,
  output logic              win_ack,
  output logic              win_ack_seq,
  output logic [16:0]       win_data,

  output logic [7:0]        valid,
  output logic [7:0]        skip_toggle,
  output logic [15:0]       rounds_gray,
  output logic              busy
);

  // Synchronisers
  logic [7:0] ack_seen;
  logic [7:0] ready_seen;
  logic       cfg_ack_seen;

  npd_sync #(.WIDTH(8)) u_ack_sync (
    .clk (clk),
    .d   (cmd_ack),
    .q   (ack_seen)
  );

  npd_sync #(.WIDTH(8)) u_ready_sync (
    .clk (clk),
    .d   (snap_ready),
    .q   (ready_seen)
  );

  npd_sync #(.WIDTH(1)) u_cfg_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_seen)
  );

  // Port state
  logic [1:0] released;
  logic       round_due;

  assign released = release_req | release_ack;
  assign round_due = adapt_en && !(&released);

  // Clear state
  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_DONE
  } clear_state_t;

  clear_state_t clear_state;
  logic         clear_start;
  logic         clearing;

  assign clear_start = clear_state == CLEAR_IDLE && clear_req;
  assign clearing = clear_req || clear_state != CLEAR_IDLE;

  // The update and transfer are cancelled a cycle late through a register,
  // because the cancel resets several hundred flops. Their results in that
  // cycle are already blocked by clearing.
  logic cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel <= 1'b0;
    end else begin
      cancel <= clearing;
    end
  end

  // Coefficient store
  logic [4:0]       phase;
  logic [7:0][15:0] head;
  logic             store_write;
  logic [2:0]       store_row;
  logic [15:0]      store_word;

  npd_engine_store #(.TAPS(TAPS)) u_store (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .clear      (clear_start),
    .write_en   (store_write),
    .write_row  (store_row),
    .write_data (store_word),
    .phase      (phase),
    .head       (head)
  );

  // Correlation
  logic                corr_start;
  logic                corr_done;
  logic [2:0]          pair;
  logic [TAPS:0][15:0] corr_rho;

  npd_engine_corr #(.TAPS(TAPS)) u_corr (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .start     (corr_start),
    .pair      (pair),
    .done      (corr_done),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rho       (corr_rho)
  );

  // Update of the previous pair
  logic            update_start;
  logic            update_active;
  logic            update_done;
  logic [2:0]      update_pair;
  logic            update_valid;
  logic [TAPS-1:0] update_tap_en;
  logic [4:0]      update_mu;
  logic [4:0]      update_leak;

  npd_engine_update #(.TAPS(TAPS)) u_update (
    .clk        (clk),
    .rst        (rst),
    .start      (update_start),
    .cancel     (cancel),
    .pair       (update_pair),
    .pair_valid (update_valid),
    .tap_en     (update_tap_en),
    .mu         (update_mu),
    .leak       (update_leak),
    .rho_in     (corr_rho),
    .phase      (phase),
    .head       (head),
    .write_en   (store_write),
    .write_row  (store_row),
    .write_data (store_word),
    .active     (update_active),
    .done       (update_done)
  );

  // Transfer and command sender
  logic        xfer_start;
  logic        xfer_active;
  logic        xfer_failed;
  logic        xfer_req;
  logic [2:0]  xfer_lane;
  logic [1:0]  xfer_op;
  logic [4:0]  xfer_tap;
  logic [11:0] xfer_coef;
  logic        xfer_take;
  logic        xfer_finish;
  logic        finish_ok;
  logic        snap_req;
  logic [2:0]  snap_lane;
  logic        snap_take;
  logic        snap_acked;
  logic        snap_finish;
  logic [1:0]  port_busy;
  logic        guarding;
  logic        serving_xfer;
  logic        sender_active;

  assign xfer_start = update_done && !clearing && !released[update_pair[2]];

  npd_engine_transfer #(.TAPS(TAPS)) u_transfer (
    .clk         (clk),
    .rst         (rst),
    .start       (xfer_start),
    .cancel      (cancel),
    .pair        (update_pair),
    .phase       (phase),
    .head        (head),
    .xfer_req    (xfer_req),
    .xfer_lane   (xfer_lane),
    .xfer_op     (xfer_op),
    .xfer_tap    (xfer_tap),
    .xfer_coef   (xfer_coef),
    .xfer_take   (xfer_take),
    .xfer_finish (xfer_finish),
    .finish_ok   (finish_ok),
    .active      (xfer_active),
    .failed      (xfer_failed)
  );

  npd_engine_sender u_sender (
    .clk          (clk),
    .rst          (rst),
    .snap_req     (snap_req),
    .snap_lane    (snap_lane),
    .snap_take    (snap_take),
    .snap_acked   (snap_acked),
    .snap_finish  (snap_finish),
    .xfer_req     (xfer_req),
    .xfer_lane    (xfer_lane),
    .xfer_op      (xfer_op),
    .xfer_tap     (xfer_tap),
    .xfer_coef    (xfer_coef),
    .xfer_abandon (clearing),
    .xfer_take    (xfer_take),
    .xfer_finish  (xfer_finish),
    .finish_ok    (finish_ok),
    .released     (released),
    .ack          (ack_seen),
    .cmd_req      (cmd_req),
    .cmd_op       (cmd_op),
    .cmd_tap      (cmd_tap),
    .cmd_coef     (cmd_coef),
    .port_busy    (port_busy),
    .guarding     (guarding),
    .serving_xfer (serving_xfer),
    .active       (sender_active)
  );

  // Configuration capture
  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_REQUEST,
    CONFIG_FALL
  } config_state_t;

  config_state_t   config_state;
  logic            config_wanted;
  logic            config_taken;
  logic            config_adapt;
  logic [4:0]      config_mu_a;
  logic [4:0]      config_mu_b;
  logic [4:0]      config_leak;
  logic [TAPS-1:0] config_tap_en;
  logic            run_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_state <= CONFIG_IDLE;
      config_wanted <= 1'b0;
      config_taken <= 1'b0;
      cfg_req <= 1'b0;
      config_adapt <= 1'b0;
      config_mu_a <= 5'd18;
      config_mu_b <= 5'd18;
      config_leak <= 5'd0;
      config_tap_en <= '1;
    end else begin
      if (run_start) begin
        config_wanted <= 1'b1;
        config_taken <= 1'b0;
      end
      case (config_state)
        CONFIG_IDLE: begin
          if (config_wanted) begin
            config_state <= CONFIG_REQUEST;
            config_wanted <= 1'b0;
            cfg_req <= 1'b1;
          end
        end
        CONFIG_REQUEST: begin
          if (cfg_ack_seen) begin
            config_state <= CONFIG_FALL;
            config_taken <= 1'b1;
            cfg_req <= 1'b0;
            config_adapt <= cfg_data[0];
            config_mu_a <= cfg_data[5:1];
            config_mu_b <= cfg_data[10:6];
            config_leak <= cfg_data[15:11];
            config_tap_en <= cfg_data[TAPS+15:16];
          end
        end
        CONFIG_FALL: begin
          if (!cfg_ack_seen) begin
            config_state <= CONFIG_IDLE;
          end
        end
        default: begin
          config_state <= CONFIG_IDLE;
        end
      endcase
    end
  end

  // Pair sequencer
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_CHECK,
    SEQ_SNAP,
    SEQ_WAIT,
    SEQ_RUN,
    SEQ_SWAP
  } seq_state_t;

  seq_state_t  seq_state;
  seq_state_t  seq_next;
  logic [2:0]  next_pair;
  logic [7:0]  snap_taken;
  logic [7:0]  snap_failed;
  logic [11:0] snap_timer;
  logic        snap_in_flight;
  logic        snap_busy;
  logic        pair_released;
  logic        pair_skip;
  logic        pair_swap;
  logic        pair_discard;
  logic        snap_now;
  logic        swap_ready;
  logic [15:0] rounds;
  logic        round_pending;

  assign next_pair = pair + 3'd1;
  assign corr_start = run_start;
  assign update_start = pair_swap;
  assign snap_busy = snap_req || snap_in_flight;
  assign pair_released = released[pair[2]];
  assign swap_ready = !update_active && !xfer_active && !clearing && !cancel;

  always_comb begin
    seq_next = seq_state;
    pair_skip = 1'b0;
    pair_swap = 1'b0;
    pair_discard = 1'b0;
    snap_now = 1'b0;
    run_start = 1'b0;
    case (seq_state)
      SEQ_IDLE: begin
        if (round_due) begin
          seq_next = SEQ_CHECK;
        end
      end
      SEQ_CHECK: begin
        if (pair_released || snap_failed[pair]) begin
          pair_skip = 1'b1;
        end else if (snap_taken[pair]) begin
          seq_next = SEQ_WAIT;
        end else begin
          snap_now = 1'b1;
          seq_next = SEQ_SNAP;
        end
      end
      SEQ_SNAP: begin
        if (snap_finish && finish_ok) begin
          seq_next = SEQ_WAIT;
        end else if (snap_finish) begin
          pair_skip = 1'b1;
        end
      end
      SEQ_WAIT: begin
        // snap_ready is taken only from 8 cycles after the acknowledge, so
        // that its synchroniser cannot still show the previous capture.
        if (pair_released) begin
          pair_skip = 1'b1;
        end else if (ready_seen[pair] && snap_timer >= 12'd8) begin
          run_start = 1'b1;
          seq_next = SEQ_RUN;
        end else if (snap_timer[11]) begin
          pair_skip = 1'b1;
        end
      end
      SEQ_RUN: begin
        if (corr_done && config_taken && !snap_busy) begin
          seq_next = SEQ_SWAP;
        end
      end
      SEQ_SWAP: begin
        if (swap_ready) begin
          if (!config_adapt) begin
            pair_discard = 1'b1;
          end else if (pair_released) begin
            pair_skip = 1'b1;
          end else begin
            pair_swap = 1'b1;
          end
        end
      end
      default: begin
        seq_next = SEQ_IDLE;
      end
    endcase
    if (pair_skip || pair_swap || pair_discard) begin
      seq_next = SEQ_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state <= SEQ_IDLE;
      pair <= '0;
      rounds <= '0;
      rounds_gray <= '0;
      round_pending <= 1'b0;
      snap_req <= 1'b0;
      snap_lane <= '0;
      snap_in_flight <= 1'b0;
    end else begin
      seq_state <= seq_next;

      if (pair_skip || pair_swap) begin
        pair <= next_pair;
      end

      // A round is complete once pair b3 has been skipped or its update has
      // ended, so that its valid bit is set when the count moves.
      if (pair_swap && pair == 3'd7) begin
        round_pending <= 1'b1;
      end else if (round_pending && !update_active) begin
        round_pending <= 1'b0;
      end
      if ((pair_skip && pair == 3'd7) || (round_pending && !update_active)) begin
        rounds <= rounds + 16'd1;
        rounds_gray <= (rounds + 16'd1) ^ ((rounds + 16'd1) >> 1);
      end

      // Snapshot client
      if (snap_now) begin
        snap_req <= 1'b1;
        snap_lane <= pair;
      end else if (run_start && !released[next_pair[2]]) begin
        snap_req <= 1'b1;
        snap_lane <= next_pair;
      end else if (snap_take) begin
        snap_req <= 1'b0;
      end
      if (snap_take) begin
        snap_in_flight <= 1'b1;
      end else if (snap_finish) begin
        snap_in_flight <= 1'b0;
      end
    end
  end

  // Settings of the pair under update
  always_ff @(posedge clk) begin
    if (pair_swap) begin
      update_pair <= pair;
      update_valid <= valid[pair];
      update_tap_en <= config_tap_en;
      update_mu <= pair[2] ? config_mu_b : config_mu_a;
      update_leak <= config_leak;
    end
  end

  // Snapshot bookkeeping
  // A released port may have cut a capture, so its snapshots are taken again.
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_taken <= '0;
      snap_failed <= '0;
      snap_timer <= '0;
    end else begin
      if (snap_finish && finish_ok) begin
        snap_taken[snap_lane] <= 1'b1;
      end
      if (snap_finish && !finish_ok && seq_state != SEQ_SNAP && !released[snap_lane[2]]) begin
        snap_failed[snap_lane] <= 1'b1;
      end
      if (run_start || pair_skip) begin
        snap_taken[pair] <= 1'b0;
      end
      if (pair_skip) begin
        snap_failed[pair] <= 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        if (release_req[p]) begin
          snap_taken[4 * p +: 4] <= '0;
        end
      end

      if (snap_acked) begin
        snap_timer <= '0;
      end else if (!snap_timer[11]) begin
        snap_timer <= snap_timer + 12'd1;
      end
    end
  end

  // Skips
  logic [7:0] skip_mask;

  always_comb begin
    skip_mask = '0;
    if (pair_skip) begin
      skip_mask[pair] = 1'b1;
    end
    if (xfer_failed || (update_done && !clearing && released[update_pair[2]])) begin
      skip_mask[update_pair] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_toggle <= '0;
    end else begin
      skip_toggle <= skip_toggle ^ skip_mask;
    end
  end

  // Valid bits, cleared only by a store clear
  always_ff @(posedge clk) begin
    if (clear_start) begin
      valid <= '0;
    end else if (update_done && !clearing) begin
      valid[update_pair] <= 1'b1;
    end
  end

  // Store clear
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_state <= CLEAR_IDLE;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_req) begin
            clear_state <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (!serving_xfer && !guarding) begin
            clear_state <= CLEAR_DONE;
            clear_done <= 1'b1;
          end
        end
        CLEAR_DONE: begin
          // clear_req falls one cycle after the pulse, so it is not read here.
          clear_state <= CLEAR_IDLE;
        end
        default: begin
          clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  // Release handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      release_ack <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        release_ack[p] <= release_req[p] && (release_ack[p] || (!port_busy[p] && !guarding));
      end
    end
  end

  // Coefficient window
  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_SEEK,
    WINDOW_ANSWER,
    WINDOW_HOLD
  } window_state_t;

  window_state_t window_state;
  logic [31:0]   window_tap_en;
  logic [15:0]   window_word;

  assign window_tap_en = 32'(config_tap_en);
  assign window_word = valid[win_pair] && window_tap_en[win_tap] ? head[win_pair] : 16'h0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_state <= WINDOW_IDLE;
      win_ack <= 1'b0;
      win_ack_seq <= 1'b0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (win_req && !win_ack) begin
            window_state <= WINDOW_SEEK;
          end
        end
        WINDOW_SEEK: begin
          if (!win_req) begin
            window_state <= WINDOW_IDLE;
          end else if (win_tap >= 5'(TAPS) || phase == win_tap) begin
            window_state <= WINDOW_ANSWER;
            win_ack_seq <= win_seq;
          end
        end
        WINDOW_ANSWER: begin
          window_state <= WINDOW_HOLD;
          win_ack <= 1'b1;
        end
        WINDOW_HOLD: begin
          if (!win_req) begin
            window_state <= WINDOW_IDLE;
            win_ack <= 1'b0;
          end
        end
        default: begin
          window_state <= WINDOW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (window_state == WINDOW_SEEK) begin
      if (win_tap >= 5'(TAPS)) begin
        win_data <= {valid[win_pair], 16'h0000};
      end else if (phase == win_tap) begin
        win_data <= {valid[win_pair], window_word};
      end
    end
  end

  // Busy
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= seq_state != SEQ_IDLE
           || update_active
           || update_done
           || round_pending
           || xfer_active
           || sender_active
           || snap_busy
           || config_state != CONFIG_IDLE
           || config_wanted
           || cfg_ack_seen
           || window_state != WINDOW_IDLE
           || clearing
           || (|ack_seen)
           || release_req != release_ack;
    end
  end

endmodule
