// Gauss-Seidel update of one pair on a serial 16-bit multiply-accumulate.
// Sweep j takes TAPS+1 cycles: one for 16384 * rho(j), then one per tap in the
// order the store turns, tap j first and tap j-1 last, each subtracting
// w(i) * rho(|i-j|). The new w(j-1) replaces the old word at the tail in the
// cycle in which it is read, through a bypass, so every sweep sees the taps
// below it already updated. Buffer two takes buffer one at the start.

module npd_engine_update #(
  parameter int TAPS = 24
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic                cancel,
  input  logic [2:0]          pair,
  input  logic                pair_valid,
  input  logic [TAPS-1:0]     tap_en,
  input  logic [4:0]          mu,
  input  logic [4:0]          leak,
  input  logic [TAPS:0][15:0] rho_in,
  input  logic [4:0]          phase,
  input  logic [7:0][15:0]    head,
  output logic                write_en,
  output logic [2:0]          write_row,
  output logic [15:0]         write_data,
  output logic                active,
  output logic                done
);

  // The wait for the row's alignment varies with the phase at the start, so
  // done is held back to a fixed count from the start. That keeps the end of
  // every update, and with it the round count, at a fixed place in the slot.
  localparam int UPDATE_CYCLES = TAPS * (TAPS + 1) + 2 * TAPS + 1;

  typedef enum logic [2:0] {
    IDLE,
    ALIGN,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  state_t     state;
  logic [9:0] elapsed;

  // Buffer two. The other settings of the pair are held by the sequencer.
  logic [TAPS:0][15:0] rho;

  always_ff @(posedge clk) begin
    if (start) begin
      rho <= rho_in;
    end
  end

  // Sweep counters
  logic [4:0] sweep;
  logic [4:0] step;
  logic       issue;

  assign issue = state == RUN;
  assign active = state != IDLE;

  // Pending write
  logic        pending;
  logic [4:0]  pending_tap;
  logic [15:0] pending_word;

  assign write_en = pending && phase == pending_tap - 5'd1 && !rst && !cancel;
  assign write_data = pending_word;
  assign write_row = pair;

  // Result of the last sweep
  logic        result_valid;
  logic [4:0]  result_tap;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      state <= IDLE;
      sweep <= '0;
      step <= '0;
      elapsed <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      elapsed <= elapsed + 10'd1;
      case (state)
        IDLE: begin
          elapsed <= 10'd1;
          if (start) begin
            state <= ALIGN;
          end
        end
        ALIGN: begin
          // Sweep 1 opens at the phase before tap 1 reaches the head.
          if (phase == 5'(TAPS - 2)) begin
            state <= RUN;
            sweep <= 5'd1;
            step <= '0;
          end
        end
        RUN: begin
          if (step == 5'(TAPS)) begin
            step <= '0;
            sweep <= sweep + 5'd1;
            if (sweep == 5'(TAPS)) begin
              state <= DRAIN;
            end
          end else begin
            step <= step + 5'd1;
          end
        end
        DRAIN: begin
          if (write_en && pending_tap == 5'(TAPS)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (elapsed >= 10'(UPDATE_CYCLES - 1)) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Operand select
  // The head holds tap phase+1. Taps not yet written read as zero when the
  // row was invalid, and disabled taps always read as zero.
  logic [4:0]  read_tap;
  logic        read_enabled;
  logic        read_fresh;
  logic [15:0] read_word;
  logic [4:0]  distance;
  logic [4:0]  rho_index;

  logic [31:0] enable_bits;

  assign enable_bits = 32'(tap_en);
  assign read_tap = phase + 5'd1;
  assign read_enabled = enable_bits[phase];
  assign read_fresh = pair_valid || read_tap < sweep;
  assign distance = read_tap >= sweep ? read_tap - sweep : sweep - read_tap;
  assign rho_index = step == 5'd0 ? sweep : distance;

  // The lag is selected by AND-OR, because an indexed select of the whole
  // buffer maps to a much larger shifter.
  logic [15:0] read_rho;

  always_comb begin
    read_rho = '0;
    for (int lag = 0; lag <= TAPS; lag++) begin
      read_rho |= {16{rho_index == 5'(lag)}} & rho[lag];
    end
  end

  always_comb begin
    if (step == 5'd0) begin
      read_word = 16'h4000;
    end else if (!read_enabled) begin
      read_word = '0;
    end else if (write_en) begin
      read_word = pending_word;
    end else if (read_fresh) begin
      read_word = head[pair];
    end else begin
      read_word = '0;
    end
  end

  // Multiplier pipeline
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic signed [31:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [39:0] gradient;
  logic               gradient_ready;
  logic signed [15:0] old_word;
  logic signed [15:0] sweep_old_word;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      gradient_ready <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      gradient_ready <= product_valid && product_last;
    end
  end

  // The sweeps follow each other without a gap, so these stages run freely
  // and only their valid bits are qualified.
  always_ff @(posedge clk) begin
    operand_a <= read_word;
    operand_b <= read_rho;
    operand_first <= step == 5'd0;
    operand_last <= step == 5'(TAPS);
    product <= operand_a * operand_b;
    product_first <= operand_first;
    product_last <= operand_last;
    if (product_first) begin
      gradient <= 40'(product);
    end else begin
      gradient <= gradient - 40'(product);
    end
  end

  // Old value of the swept tap, kept until its result is formed
  always_ff @(posedge clk) begin
    if (issue && step == 5'd1) begin
      sweep_old_word <= read_word;
    end
    if (issue && step == 5'(TAPS)) begin
      old_word <= sweep_old_word;
      result_tap <= sweep;
    end
  end

  // Step and leak
  logic signed [39:0] step_term;
  logic signed [15:0] leak_term;
  logic signed [15:0] base_word;
  logic               result_enabled;
  logic signed [41:0] sum;
  logic [15:0]        new_word;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= gradient_ready;
    end
  end

  always_ff @(posedge clk) begin
    step_term <= gradient >>> mu;
    if (leak == 5'd0) begin
      leak_term <= '0;
    end else begin
      leak_term <= old_word >>> leak;
    end
    base_word <= old_word;
    result_enabled <= enable_bits[result_tap - 5'd1];
  end

  assign sum = 42'(base_word) - 42'(leak_term) + 42'(step_term);

  always_comb begin
    if (!result_enabled) begin
      new_word = '0;
    end else if (sum > 42'sd32767) begin
      new_word = 16'h7fff;
    end else if (sum < -42'sd32768) begin
      new_word = 16'h8000;
    end else begin
      new_word = sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      pending <= 1'b0;
    end else if (result_valid) begin
      pending <= 1'b1;
    end else if (write_en) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      pending_word <= new_word;
      pending_tap <= result_tap;
    end
  end

endmodule
