// Correlation of one snapshot: r(0) to r(TAPS), normalised into buffer one.
// Pass p reads the 128 words of the pair's SRAM and accumulates lags 2p+1 and
// 2p+2 with sixteen 8-bit multipliers, eight per lag. A window of the current
// word and the four before it supplies the lagged samples, and it is zeroed
// at the start of every pass. One squarer takes sample p of each word in
// passes 0 to 7 for lag 0.

module npd_engine_corr #(
  parameter int TAPS = 24
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  input  logic               start,
  input  logic [2:0]         pair,
  output logic               done,
  output logic [7:0]         rd_en,
  output logic [6:0]         rd_addr,
  input  logic               rd_valid,
  input  logic [63:0]        rd_data,
  output logic [TAPS:0][15:0] rho
);

  localparam int PASSES = (TAPS + 1) / 2;

  // Read issue
  logic       issuing;
  logic [3:0] issue_pass;
  logic [6:0] issue_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      issue_pass <= '0;
      issue_word <= '0;
      rd_en <= '0;
      rd_addr <= '0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
        issue_pass <= '0;
        issue_word <= '0;
      end else if (issuing) begin
        issue_word <= issue_word + 7'd1;
        if (issue_word == 7'd127) begin
          issue_pass <= issue_pass + 4'd1;
          if (issue_pass == 4'(PASSES - 1)) begin
            issuing <= 1'b0;
          end
        end
      end
      for (int k = 0; k < 8; k++) begin
        rd_en[k] <= issuing && pair == 3'(k);
      end
      rd_addr <= issue_word;
    end
  end

  // Receive count
  logic [3:0] receive_pass;
  logic [6:0] receive_word;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      receive_pass <= '0;
      receive_word <= '0;
    end else if (rd_valid) begin
      receive_word <= receive_word + 7'd1;
      if (receive_word == 7'd127) begin
        receive_pass <= receive_pass + 4'd1;
      end
    end
  end

  // Sample window, newest word on top
  logic [4:0][63:0] window;
  logic             window_valid;
  logic             window_first;
  logic             window_last;
  logic [3:0]       window_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= rd_valid;
    end
  end

  // The words of a pair arrive on consecutive cycles, so the window and the
  // stages below move on every cycle and only their valid bits are qualified.
  always_ff @(posedge clk) begin
    window[4] <= rd_data;
    for (int q = 0; q < 4; q++) begin
      if (receive_word == 7'd0) begin
        window[q] <= '0;
      end else begin
        window[q] <= window[q + 1];
      end
    end
    window_first <= receive_word == 7'd0;
    window_last <= receive_word == 7'd127;
    window_pass <= receive_pass;
  end

  // Operand select
  // Sample k of the window is bits 8k+7..8k, so the current word holds
  // samples 32 to 39 and the lagged operands of pass p are samples 30-2p to
  // 38-2p. They are picked in two steps, by words (p/4) and then by sample
  // pairs (p mod 4), which costs far less than one wide shifter.
  logic [39:0][7:0] samples;
  logic [14:0][7:0] coarse;
  logic [8:0][7:0]  window_lagged;
  logic [7:0][7:0]  current;
  logic [8:0][7:0]  lagged;
  logic [7:0]       square_sample;
  logic             operand_valid;
  logic             operand_first;
  logic             operand_last;
  logic [3:0]       operand_pass;

  assign samples = window;

  always_comb begin
    for (int x = 0; x < 15; x++) begin
      case (window_pass[3:2])
        2'd0: coarse[x] = samples[24 + x];
        2'd1: coarse[x] = samples[16 + x];
        2'd2: coarse[x] = samples[8 + x];
        default: coarse[x] = samples[x];
      endcase
    end
    for (int q = 0; q < 9; q++) begin
      case (window_pass[1:0])
        2'd0: window_lagged[q] = coarse[6 + q];
        2'd1: window_lagged[q] = coarse[4 + q];
        2'd2: window_lagged[q] = coarse[2 + q];
        default: window_lagged[q] = coarse[q];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    current <= window[4];
    lagged <= window_lagged;
    if (window_pass < 4'd8) begin
      square_sample <= window[4][8 * window_pass[2:0] +: 8];
    end else begin
      square_sample <= '0;
    end
    operand_first <= window_first;
    operand_last <= window_last;
    operand_pass <= window_pass;
  end

  // Products, eight per lag
  // Only the first level of each lag's adder tree is in this stage. The
  // other two are added with the accumulator, to keep the multiplier stage
  // short.
  logic signed [7:0][15:0] product_odd;
  logic signed [7:0][15:0] product_even;
  logic        [14:0]      product_square;
  logic signed [3:0][16:0] pair_odd_next;
  logic signed [3:0][16:0] pair_even_next;
  logic signed [3:0][16:0] pair_odd;
  logic signed [3:0][16:0] pair_even;
  logic        [14:0]      square;
  logic                    sum_valid;
  logic                    sum_first;
  logic                    sum_last;
  logic [3:0]              sum_pass;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      product_odd[i] = signed'(current[i]) * signed'(lagged[i + 1]);
      product_even[i] = signed'(current[i]) * signed'(lagged[i]);
    end
    for (int k = 0; k < 4; k++) begin
      pair_odd_next[k] = 17'(signed'(product_odd[2 * k])) + 17'(signed'(product_odd[2 * k + 1]));
      pair_even_next[k] = 17'(signed'(product_even[2 * k])) + 17'(signed'(product_even[2 * k + 1]));
    end
    product_square = 15'(signed'(square_sample) * signed'(square_sample));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_odd <= pair_odd_next;
    pair_even <= pair_even_next;
    square <= product_square;
    sum_first <= operand_first;
    sum_last <= operand_last;
    sum_pass <= operand_pass;
  end

  // Accumulators
  logic signed [25:0] sum_odd;
  logic signed [25:0] sum_even;
  logic signed [25:0] acc_odd;
  logic signed [25:0] acc_even;
  logic signed [25:0] acc_zero;
  logic               pass_end;
  logic [3:0]         end_pass;

  always_comb begin
    sum_odd = sum_first ? '0 : acc_odd;
    sum_even = sum_first ? '0 : acc_even;
    for (int k = 0; k < 4; k++) begin
      sum_odd += 26'(signed'(pair_odd[k]));
      sum_even += 26'(signed'(pair_even[k]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_end <= 1'b0;
    end else begin
      pass_end <= sum_valid && sum_last;
    end
  end

  // Lag 0 adds zero after pass 7.
  always_ff @(posedge clk) begin
    acc_odd <= sum_odd;
    acc_even <= sum_even;
    if (sum_first && sum_pass == 4'd0) begin
      acc_zero <= 26'(square);
    end else begin
      acc_zero <= acc_zero + 26'(square);
    end
    end_pass <= sum_pass;
  end

  // Buffer one
  // A product lies in -16256 .. 16384, so r(j) >>> 9 stays above -32768 and
  // reaches +32768 only for r(0) of a snapshot that is all -128. That one
  // value is the only saturation to apply.
  function automatic logic [15:0] normalise(logic signed [25:0] value);
    logic [16:0] shifted;
    shifted = 17'(value >>> 9);
    if (!shifted[16] && shifted[15]) begin
      return 16'h7fff;
    end
    return shifted[15:0];
  endfunction

  // Buffer gate
  logic buffer_open;
  logic buffer_clk;

  assign buffer_open = pass_end || rst;

  npd_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_open),
    .test_mode (test_mode),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (pass_end) begin
      for (int lag = 1; lag <= TAPS; lag++) begin
        if (lag == 2 * end_pass + 1) begin
          rho[lag] <= normalise(acc_odd);
        end
        if (lag == 2 * end_pass + 2) begin
          rho[lag] <= normalise(acc_even);
        end
      end
      if (end_pass == 4'd7) begin
        rho[0] <= normalise(acc_zero);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      done <= 1'b0;
    end else if (pass_end && end_pass == 4'(PASSES - 1)) begin
      done <= 1'b1;
    end
  end

endmodule
