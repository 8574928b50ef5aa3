// Tap-one recursion and modulo PAM16 slicer.
// The predictor hands over the prepared sum in carry-save form, holding 512
// minus c1*y[t-1] and every tap from two up. We fold in the sample while the
// tap-one table is selected by the last decision, add the entry and the wrap
// term, and slice the top bits. The wrap flags for all sixteen levels come from
// the sample a cycle early, so the loop is a select, two carry-save rows and
// one carry-propagate add. Sums are kept as bits 19 to 5 of the 20-bit value.
module npd_slicer (
  input  logic              clk,
  input  logic              rst,
  input  logic [9:0]        sample,
  input  logic [19:5]       prepared_sum,
  input  logic [19:5]       prepared_carry,
  input  logic              prepared_low,
  input  logic [15:0][14:0] level_table,
  input  logic [9:0]        wrap_up,
  input  logic [9:0]        wrap_down,
  output logic [3:0]        decision,
  output logic [9:0]        soft_sample,
  output logic [3:0]        noise_decision
);

  logic [9:0]      sample_biased;
  logic [15:0]     wrap_flag;
  logic [2:0][3:0] table_select;
  logic [3:0]      wrap_select;
  logic [3:0]      next_decision;
  logic [19:5]     level_term;
  logic            wrap_hit;
  logic [9:0]      wrap_value;
  logic [19:5]     sample_term;
  logic [19:5]     wrap_term;
  logic [19:5]     early_sum;
  logic [19:5]     early_carry;
  logic [19:5]     first_sum;
  logic [19:5]     first_carry;
  logic [19:5]     second_sum;
  logic [19:5]     second_carry;

  // Bits 9 to 5 of the sum only pass their carry on.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:5]     total;
  /* verilator lint_on UNUSEDSIGNAL */

  // Wrap flags per level
  // Level k wraps above +511 only for k <= 7 and below -512 only for k >= 8,
  // so one flag per level is enough and the sign comes from the decision MSB.
  assign sample_biased = {~sample[9], sample[8:0]};

  for (genvar k = 0; k < 8; k++) begin : g_wrap_up
    always_ff @(posedge clk) begin
      wrap_flag[k] <= sample_biased > 10'(64 * k + 543);
    end
  end

  for (genvar k = 8; k < 16; k++) begin : g_wrap_down
    always_ff @(posedge clk) begin
      wrap_flag[k] <= sample_biased < 10'(64 * k - 480);
    end
  end

  // Table and wrap select
  for (genvar g = 0; g < 3; g++) begin : g_table
    logic [15:0][4:0] entry_part;
    for (genvar k = 0; k < 16; k++) begin : g_entry
      assign entry_part[k] = level_table[k][5*g +: 5];
    end
    assign level_term[5*g+5 +: 5] = entry_part[table_select[g]];
  end

  assign wrap_hit = wrap_flag[wrap_select];
  assign wrap_value = wrap_select[3] ? wrap_down : wrap_up;

  assign sample_term = {sample, 5'b0};
  assign wrap_term = {wrap_value & {10{wrap_hit}}, 5'b0};

  // Loop sum
  // The carry out of the prepared sum's low bits takes the free bit 5 of the
  // first carry row.
  assign early_sum = prepared_sum ^ prepared_carry ^ sample_term;
  assign early_carry = {(prepared_sum[18:5] & prepared_carry[18:5]) | (prepared_sum[18:5] & sample_term[18:5]) | (prepared_carry[18:5] & sample_term[18:5]), prepared_low};

  assign first_sum = early_sum ^ early_carry ^ level_term;
  assign first_carry = {(early_sum[18:5] & early_carry[18:5]) | (early_sum[18:5] & level_term[18:5]) | (early_carry[18:5] & level_term[18:5]), 1'b0};

  assign second_sum = first_sum ^ first_carry ^ wrap_term;
  assign second_carry = {(first_sum[18:5] & first_carry[18:5]) | (first_sum[18:5] & wrap_term[18:5]) | (first_carry[18:5] & wrap_term[18:5]), 1'b0};

  assign total = second_sum + second_carry;

  // Decision registers
  // Each table multiplexer group, the wrap select and the noise path get
  // their own copy of the decision, so neither loop waits for a buffer tree.
  // Only the table selects are reset. A reset clears the tables, so their
  // value does not matter, but an unknown select would keep the tap-one loop
  // unknown in four-state simulation. The wrap values are cleared too, and the
  // other copies settle once the prepared sum is known.
  assign next_decision = {~total[19], total[18:16]};

  always_ff @(posedge clk) begin
    decision <= next_decision;
    soft_sample <= total[19:10];
  end

  for (genvar g = 0; g < 3; g++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        table_select[g] <= '0;
      end else begin
        table_select[g] <= next_decision;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    wrap_select <= next_decision;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    noise_decision <= next_decision;
  end

endmodule
