// Coefficient transfer of one updated pair: WRITE taps 1 to TAPS, then COMMIT.
// Each word is taken from the head of the pair's row when its tap comes round,
// and the next word is fetched while the previous command is in flight.

module npd_engine_transfer #(
  parameter int TAPS = 24
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic            cancel,
  input  logic [2:0]      pair,
  input  logic [4:0]      phase,
  input  logic [7:0][15:0] head,

  output logic            xfer_req,
  output logic [2:0]      xfer_lane,
  output logic [1:0]      xfer_op,
  output logic [4:0]      xfer_tap,
  output logic [11:0]     xfer_coef,
  input  logic            xfer_take,
  input  logic            xfer_finish,
  input  logic            finish_ok,

  output logic            active,
  output logic            failed
);

  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_COMMIT = 2'b11;

  // Tap TAPS+1 stands for the COMMIT.
  logic [4:0]  next_tap;
  logic        have_word;
  logic        in_flight;
  logic        commit_sent;
  logic [11:0] word;

  assign xfer_lane = pair;
  assign xfer_tap = next_tap == 5'(TAPS + 1) ? 5'd0 : next_tap;
  assign xfer_op = next_tap == 5'(TAPS + 1) ? OP_COMMIT : OP_WRITE;
  assign xfer_coef = word;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      active <= 1'b0;
      xfer_req <= 1'b0;
      next_tap <= 5'd1;
      have_word <= 1'b0;
      in_flight <= 1'b0;
      commit_sent <= 1'b0;
      failed <= 1'b0;
    end else begin
      failed <= 1'b0;
      if (start) begin
        active <= 1'b1;
        next_tap <= 5'd1;
        have_word <= 1'b0;
        in_flight <= 1'b0;
        commit_sent <= 1'b0;
      end else if (active) begin
        if (!have_word && !xfer_req) begin
          if (next_tap == 5'(TAPS + 1)) begin
            have_word <= 1'b1;
          end else if (phase == next_tap - 5'd1) begin
            have_word <= 1'b1;
          end
        end

        if (have_word && !in_flight && !xfer_req) begin
          xfer_req <= 1'b1;
        end

        if (xfer_take) begin
          xfer_req <= 1'b0;
          in_flight <= 1'b1;
          have_word <= 1'b0;
          commit_sent <= next_tap == 5'(TAPS + 1);
          next_tap <= next_tap + 5'd1;
        end

        if (xfer_finish) begin
          in_flight <= 1'b0;
          if (!finish_ok) begin
            active <= 1'b0;
            failed <= 1'b1;
          end else if (commit_sent) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // Word of the tap at the head. The update has already written a disabled
  // tap as zero.
  logic [11:0] head_coef;

  assign head_coef = 12'(head[pair] >> 4);

  always_ff @(posedge clk) begin
    if (active && !have_word && !xfer_req && phase == next_tap - 5'd1) begin
      word <= head_coef;
    end
  end

endmodule
