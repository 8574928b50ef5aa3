// Noise predictor for taps two to TAPS, plus the registered half of tap one.
// Each cycle we form the noise of the decision just taken, multiply it by c2
// straight away and hold copies of it for the transposed chain of taps three
// onwards. The prepared sum for the next symbol is 512 minus c1*y[t-1] minus
// all of these taps. It is handed over in carry-save form, so the slicer adds
// only what depends on its own decision and no carry is propagated here. A
// symbol taken with flush high enters taps two onwards as zero noise, while
// the snapshot still gets its true noise.
//
// A lane reset starts the loop's registers from known values, so that an
// unknown start settles in four-state simulation as it does in the hardware.
// The flush register is set, so the history is zero while rst is high, the
// noise copies take the code of zero noise, and the partial sums of tap four
// and of every odd tap are cleared. An even tap from six up then takes only
// known values in the second cycle of the reset, and the prepared sum only
// known values from then on. The zero coefficients of the reset make all of
// these values what they would become anyway, so only the outputs of the
// unspecified cycles after a reset can differ.
module npd_predictor #(
  parameter int TAPS = 24
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [9:0]          sample,
  input  logic                flush,
  input  logic [3:0]          decision,
  input  logic [11:0]         coef_one,
  input  logic [TAPS:2][11:0] coef,
  output logic [19:5]         prepared_sum,
  output logic [19:5]         prepared_carry,
  output logic                prepared_low,
  output logic [7:0]          noise
);

  // One registered copy of the fresh noise for every four taps
  localparam int TAPS_PER_COPY = 4;
  localparam int COPIES = (TAPS - 2 + TAPS_PER_COPY - 1) / TAPS_PER_COPY;

  // Every product is taken as minus c times x in radix-4 Booth rows. A row
  // carries its sign as an inverted top bit, which leaves -2^12 per row, and
  // these are summed into one constant (85 and 341 are the row weights of four
  // and five digits, 1 + 4 + 16 and so on). The constant has bits from 12 up
  // and the digit signs sit at even bits below 10, so they share the offset row.
  localparam logic [19:0] NOISE_OFFSET = 20'(-(85 * 4096));
  localparam logic [19:0] SAMPLE_OFFSET = 20'(-(341 * 4096));

  // Booth digit as {negate, times_one, times_two}, with the sign inverted so
  // that the rows add up to minus the product
  function automatic logic [2:0] booth_digit(input logic [2:0] window);
    logic times_two;
    times_two = window[2] ? ~(window[1] | window[0]) : window[1] & window[0];
    return {~window[2], window[1] ^ window[0], times_two};
  endfunction

  function automatic logic [3:0][2:0] noise_digits(input logic [7:0] multiplier);
    logic [8:0] window;
    window = {multiplier, 1'b0};
    for (int j = 0; j < 4; j++) begin
      noise_digits[j] = booth_digit(window[2*j +: 3]);
    end
  endfunction

  function automatic logic [13:0] booth_term(input logic [11:0] multiplicand, input logic [2:0] digit);
    logic [12:0] magnitude;
    magnitude = ({13{digit[1]}} & {multiplicand[11], multiplicand}) | ({13{digit[0]}} & {multiplicand, 1'b0});
    return {digit[2], magnitude ^ {13{digit[2]}}};
  endfunction

  function automatic logic [4:0][19:0] noise_rows(input logic [11:0] multiplicand, input logic [3:0][2:0] digits);
    logic [13:0] term;
    logic [19:0] offset;
    offset = NOISE_OFFSET;
    for (int j = 0; j < 4; j++) begin
      term = booth_term(multiplicand, digits[j]);
      noise_rows[j] = 20'({~term[12], term[11:0]}) << (2 * j);
      offset[2*j] = term[13];
    end
    noise_rows[4] = offset;
  endfunction

  function automatic logic [5:0][19:0] sample_rows(input logic [11:0] multiplicand, input logic [9:0] multiplier);
    logic [10:0] window;
    logic [13:0] term;
    logic [19:0] offset;
    window = {multiplier, 1'b0};
    offset = SAMPLE_OFFSET;
    for (int j = 0; j < 5; j++) begin
      term = booth_term(multiplicand, booth_digit(window[2*j +: 3]));
      sample_rows[j] = 20'({~term[12], term[11:0]}) << (2 * j);
      offset[2*j] = term[13];
    end
    sample_rows[5] = offset;
  endfunction

  function automatic logic [1:0][19:0] carry_save(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    carry_save[1] = a ^ b ^ c;
    carry_save[0] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [9:0]             sample_offset;
  logic [9:0]             wrapped;
  logic                   overflow;
  logic [7:0]             fresh;
  logic                   history_flush;
  logic [7:0]             history;
  logic [3:0][2:0]        fresh_digits;
  logic [COPIES-1:0][11:0] digit_copy;
  logic [TAPS:4][19:0]    chain;

  // Fresh noise
  // The delayed sample is kept as y + 480, so that y - L(d) only needs a
  // 4-bit subtract of the decision from its top bits.
  always_ff @(posedge clk) begin
    sample_offset <= sample + 10'd480;
    history_flush <= rst | flush;
  end

  assign wrapped = {sample_offset[9:6] - decision, sample_offset[5:0]};
  assign overflow = wrapped[9] ? ~&wrapped[8:7] : |wrapped[8:7];
  assign fresh = overflow ? {wrapped[9], {7{~wrapped[9]}}} : wrapped[7:0];

  // Noise for the history, zero while flushed
  assign history = history_flush ? 8'd0 : fresh;

  // Noise copies, already Booth coded
  assign fresh_digits = noise_digits(history);

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        digit_copy[k] <= noise_digits(8'd0);
      end else begin
        digit_copy[k] <= fresh_digits;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    noise <= fresh;
  end

  // Transposed chain, taps four to TAPS
  for (genvar i = 4; i <= TAPS; i++) begin : g_tap
    logic [4:0][19:0] rows;
    logic [19:0]      chain_in;
    logic [19:0]      sum_a;
    logic [19:0]      carry_a;
    logic [19:0]      sum_b;
    logic [19:0]      carry_b;
    logic [19:0]      sum_c;
    logic [19:0]      carry_c;
    logic [19:0]      sum_d;
    logic [19:0]      carry_d;

    if (i == TAPS) begin : g_last
      assign chain_in = '0;
    end else begin : g_inner
      assign chain_in = chain[i+1];
    end

    assign rows = noise_rows(coef[i], digit_copy[(i-3)/TAPS_PER_COPY]);

    assign {sum_a, carry_a} = carry_save(rows[0], rows[1], rows[2]);
    assign {sum_b, carry_b} = carry_save(rows[3], rows[4], chain_in);
    assign {sum_c, carry_c} = carry_save(sum_a, carry_a, sum_b);
    assign {sum_d, carry_d} = carry_save(sum_c, carry_c, carry_b);

    // Tap four and the odd taps are reset. The others take known values
    // from the reset tap above them.
    if (i == 4 || i % 2 == 1) begin : g_reset
      always_ff @(posedge clk) begin
        if (rst) begin
          chain[i] <= '0;
        end else begin
          chain[i] <= sum_d + carry_d;
        end
      end
    end else begin : g_free
      always_ff @(posedge clk) begin
        chain[i] <= sum_d + carry_d;
      end
    end
  end

  // Prepared sum, registered operands first
  logic [5:0][19:0] one_rows;
  logic [4:0][19:0] three_rows;
  logic [4:0][19:0] two_rows;
  logic [7:0][19:0] level_one;
  logic [5:0][19:0] level_two;
  logic [3:0][19:0] level_three;
  logic [5:0][19:0] late_one;
  logic [3:0][19:0] late_two;
  logic [1:0][19:0] late_three;
  logic [1:0][19:0] late_four;

  // Below bit 5 nothing else is added, so only the carry out of the low bits
  // is kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]       low_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign one_rows = sample_rows(coef_one, sample);
  assign three_rows = noise_rows(coef[3], digit_copy[0]);

  // The rounding constant 512 goes into a free bit of the tap-one offset row.
  assign level_one[1:0] = carry_save(one_rows[0], one_rows[1], one_rows[2]);
  assign level_one[3:2] = carry_save(one_rows[3], one_rows[4], one_rows[5] | 20'd512);
  assign level_one[5:4] = carry_save(three_rows[0], three_rows[1], three_rows[2]);
  assign level_one[7:6] = carry_save(three_rows[3], three_rows[4], chain[4]);

  assign level_two[1:0] = carry_save(level_one[0], level_one[1], level_one[2]);
  assign level_two[3:2] = carry_save(level_one[3], level_one[4], level_one[5]);
  assign level_two[5:4] = level_one[7:6];

  assign level_three[1:0] = carry_save(level_two[0], level_two[1], level_two[2]);
  assign level_three[3:2] = carry_save(level_two[3], level_two[4], level_two[5]);

  // Tap two joins last, since its noise comes from this cycle's decision.
  assign two_rows = noise_rows(coef[2], fresh_digits);

  assign late_one[1:0] = carry_save(two_rows[0], two_rows[1], two_rows[2]);
  assign late_one[3:2] = carry_save(two_rows[3], two_rows[4], level_three[0]);
  assign late_one[5:4] = carry_save(level_three[1], level_three[2], level_three[3]);

  assign late_two[1:0] = carry_save(late_one[0], late_one[1], late_one[2]);
  assign late_two[3:2] = carry_save(late_one[3], late_one[4], late_one[5]);

  assign late_three = carry_save(late_two[0], late_two[1], late_two[2]);

  assign late_four = carry_save(late_three[0], late_three[1], late_two[3]);

  assign low_sum = {1'b0, late_four[0][4:0]} + {1'b0, late_four[1][4:0]};

  always_ff @(posedge clk) begin
    prepared_sum <= late_four[1][19:5];
    prepared_carry <= late_four[0][19:5];
    prepared_low <= low_sum[5];
  end

endmodule
