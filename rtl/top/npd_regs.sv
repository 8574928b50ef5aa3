// Register file on hclk. It holds the control, step, leak and tap-enable
// registers, copies them into the configuration hold register when the engine
// asks, runs the four-phase coefficient window request with its sequence bit
// and time-out, and brings the engine's status across through synchronisers.

module npd_regs #(
  parameter int TAPS = 24
) (
  input  logic             clk,
  input  logic             rst,

  // bus
  input  logic [11:2]      reg_addr,
  input  logic             reg_write,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  input  logic             window_start,
  output logic             window_done,
  output logic             window_error,

  // configuration capture
  input  logic             cfg_req,
  output logic             cfg_ack,
  output logic [TAPS+15:0] cfg_data,

  // coefficient window
  output logic             win_req,
  output logic             win_seq,
  output logic [2:0]       win_pair,
  output logic [4:0]       win_tap,
  input  logic             win_ack,
  input  logic             win_ack_seq,
  input  logic [16:0]      win_data,

  // status from clk_adp
  input  logic             engine_rst,
  input  logic [7:0]       valid,
  input  logic [7:0]       skip_toggle,
  input  logic [15:0]      rounds_gray,
  input  logic [1:0]       release_ack,

  // to npd_lpi_ctrl
  output logic             adapt_en,
  output logic             clear_req,
  input  logic             clear_ack
);

  localparam logic [11:2] ADDR_CTRL = 10'h000;
  localparam logic [11:2] ADDR_STEP = 10'h001;
  localparam logic [11:2] ADDR_LEAK = 10'h002;
  localparam logic [11:2] ADDR_TAP_EN = 10'h003;
  localparam logic [11:2] ADDR_STATUS = 10'h004;
  localparam logic [11:2] ADDR_ROUNDS = 10'h005;
  localparam logic [11:2] ADDR_INFO = 10'h006;

  logic [4:0]      mu_a;
  logic [4:0]      mu_b;
  logic [4:0]      leak;
  logic [TAPS-1:0] tap_en;
  logic [7:0]      skip;
  logic            clear_queued;
  logic            clear_start;
  logic            clear_write;

  logic            cfg_req_sync;
  logic            win_ack_sync;
  logic            engine_rst_sync;
  logic [7:0]      valid_sync;
  logic [7:0]      skip_sync;
  logic [7:0]      skip_prev;
  logic [15:0]     rounds_sync;
  logic [15:0]     rounds;
  logic [15:0]     rounds_next;
  logic            status_frozen;
  logic [7:0]      skip_seen;
  logic [1:0]      released_sync;
  logic            clear_ack_sync;

  logic            win_active;
  logic [5:0]      win_count;
  logic [15:0]     win_word;
  logic            tap_in_range;
  logic            answer;
  logic            stale;

  // Synchronisers
  npd_sync u_cfg_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  npd_sync u_win_ack_sync (
    .clk (clk),
    .d   (win_ack),
    .q   (win_ack_sync)
  );

  npd_sync u_engine_rst_sync (
    .clk (clk),
    .d   (engine_rst),
    .q   (engine_rst_sync)
  );

  npd_sync #(.WIDTH(8)) u_valid_sync (
    .clk (clk),
    .d   (valid),
    .q   (valid_sync)
  );

  npd_sync #(.WIDTH(8)) u_skip_sync (
    .clk (clk),
    .d   (skip_toggle),
    .q   (skip_sync)
  );

  npd_sync #(.WIDTH(16)) u_rounds_sync (
    .clk (clk),
    .d   (rounds_gray),
    .q   (rounds_sync)
  );

  npd_sync #(.WIDTH(2)) u_released_sync (
    .clk (clk),
    .d   (release_ack),
    .q   (released_sync)
  );

  npd_sync u_clear_ack_sync (
    .clk (clk),
    .d   (clear_ack),
    .q   (clear_ack_sync)
  );

  // Control, step, leak and tap enables
  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_en <= 1'b0;
      mu_a <= 5'd18;
      mu_b <= 5'd18;
      leak <= 5'd0;
      tap_en <= {TAPS{1'b1}};
    end else if (reg_write) begin
      if (reg_addr == ADDR_CTRL) begin
        adapt_en <= reg_wdata[0];
      end
      if (reg_addr == ADDR_STEP) begin
        mu_a <= reg_wdata[4:0];
        mu_b <= reg_wdata[12:8];
      end
      if (reg_addr == ADDR_LEAK) begin
        leak <= reg_wdata[4:0];
      end
      if (reg_addr == ADDR_TAP_EN) begin
        tap_en <= reg_wdata[TAPS-1:0];
      end
    end
  end

  // Store clear request. A write during a handshake is queued, so that a
  // clear always follows the last write of CTRL.CLEAR.
  assign clear_write = reg_write & (reg_addr == ADDR_CTRL) & reg_wdata[1];
  assign clear_start = ~clear_req & ~clear_ack_sync & (clear_queued | clear_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_req <= 1'b0;
      clear_queued <= 1'b0;
    end else begin
      clear_req <= clear_start | (clear_req & ~clear_ack_sync);
      clear_queued <= (clear_queued | clear_write) & ~clear_start;
    end
  end

  // Configuration hold register, loaded at the edge that first sees cfg_req
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & cfg_req_sync & ~cfg_ack) begin
      cfg_data <= {tap_en, leak, mu_b, mu_a, adapt_en};
    end
  end

  // The engine's reset clears the skip toggles and the Gray count together,
  // at least a clk_adp cycle after its reset flag rises, and its first skip
  // comes at least two cycles after the flag falls. Each crossing is bounded
  // to 1,250 ps, so the flag leaves its synchroniser no later than the
  // cleared bits and falls there no later than the first skip arrives. While
  // the flag is seen, the register file takes no skip and ROUNDS reads 0, so
  // neither the clear nor a mix of old and cleared Gray bits reaches STATUS
  // or ROUNDS.
  assign status_frozen = engine_rst_sync;

  // Skip flags, set by a toggle and cleared by writing 1
  always_ff @(posedge clk) begin
    skip_prev <= skip_sync;
  end

  assign skip_seen = status_frozen ? 8'd0 : skip_sync ^ skip_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      skip <= 8'd0;
    end else if (reg_write & (reg_addr == ADDR_STATUS)) begin
      skip <= (skip & ~reg_wdata[7:0]) | skip_seen;
    end else begin
      skip <= skip | skip_seen;
    end
  end

  // Round count out of Gray code
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rounds_next[i] = ^(rounds_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    rounds <= status_frozen ? 16'd0 : rounds_next;
  end

  // Coefficient window. Taps above TAPS are answered at once with zero. A
  // request is raised only once the previous answer has fallen, and an
  // answer counts only with the access's own sequence bit. A late answer to
  // an access that timed out can meet the next request, so the request is
  // dropped on a stale answer and raised again once that answer has fallen.
  assign tap_in_range = reg_addr[6:2] < 5'(TAPS);
  assign answer = win_req & win_ack_sync & (win_ack_seq == win_seq);
  assign stale = win_req & win_ack_sync & (win_ack_seq != win_seq);

  assign window_done = (window_start & ~tap_in_range)
                     | (win_active & answer & ~engine_rst_sync);
  assign window_error = (window_start & tap_in_range & engine_rst_sync)
                      | (win_active & (engine_rst_sync | ((&win_count) & ~answer)));

  always_ff @(posedge clk) begin
    if (rst) begin
      win_active <= 1'b0;
      win_req <= 1'b0;
      win_seq <= 1'b0;
    end else if (window_start & tap_in_range & ~engine_rst_sync) begin
      win_active <= 1'b1;
      win_seq <= ~win_seq;
    end else if (win_active & (window_done | window_error)) begin
      win_active <= 1'b0;
      win_req <= 1'b0;
    end else if (win_active & stale) begin
      win_req <= 1'b0;
    end else if (win_active & ~win_ack_sync) begin
      win_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      win_pair <= reg_addr[9:7];
      win_tap <= reg_addr[6:2];
      win_count <= 6'd0;
    end else if (win_active) begin
      win_count <= win_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start & ~tap_in_range) begin
      win_word <= 16'd0;
    end else if (win_active & answer) begin
      win_word <= win_data[16] ? win_data[15:0] : 16'd0;
    end
  end

  // Read data
  always_comb begin
    reg_rdata = 32'd0;
    if (reg_addr[11:10] == 2'b01) begin
      reg_rdata = {{16{win_word[15]}}, win_word};
    end else begin
      case (reg_addr)
        ADDR_CTRL: reg_rdata[1:0] = {clear_req | clear_queued | clear_ack_sync, adapt_en};
        ADDR_STEP: reg_rdata[12:0] = {mu_b, 3'd0, mu_a};
        ADDR_LEAK: reg_rdata[4:0] = leak;
        ADDR_TAP_EN: reg_rdata[TAPS-1:0] = tap_en;
        ADDR_STATUS: reg_rdata[18:0] = {released_sync[1], released_sync[0], engine_rst_sync, valid_sync, skip};
        ADDR_ROUNDS: reg_rdata[15:0] = rounds;
        ADDR_INFO: reg_rdata[4:0] = 5'(TAPS);
        default: reg_rdata = 32'd0;
      endcase
    end
  end

endmodule
