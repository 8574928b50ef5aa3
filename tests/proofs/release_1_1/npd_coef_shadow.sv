// Release 1.1's lane sequencer, rtl/lane/npd_coef_shadow.sv at commit 5376641 unchanged below this line
// Lane command sequencer with the shadow and active coefficient sets.
// WRITE loads one shadow tap, and a write to tap one also builds the shadow
// tap-one table by accumulation, one entry a cycle. COMMIT copies the shadow
// set into the active set in three steps (c1 for c1*y, then the table, the wrap
// values and c2, then taps three onwards), so that every noise sample meets
// one set in all its taps. SNAPSHOT is handed to the snapshot writer.
module npd_coef_shadow #(
  parameter int TAPS = 24
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_op,
  input  logic [4:0]           cmd_tap,
  input  logic [11:0]          cmd_coef,
  input  logic                 snap_taken,
  output logic                 cmd_done,
  output logic                 snap_start,
  output logic [11:0]          active_one,
  output logic [15:0][14:0]    active_table,
  output logic [9:0]           active_wrap_up,
  output logic [9:0]           active_wrap_down,
  output logic [TAPS:2][11:0]  active_coef
);

  localparam logic [1:0] OP_SNAPSHOT = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_COMMIT = 2'b11;

  logic                busy;
  logic                accept;
  logic                write_cmd;
  logic                write_one;
  logic                commit_cmd;
  logic                quick_done;
  logic                finish;
  logic                commit_flag;
  logic                building;
  logic [3:0]          build_count;
  logic [14:0]         build_sum;
  logic                build_last;
  logic                commit_step_one;
  logic                commit_step_two;
  logic                copy_step_one;
  logic                copy_step_two;
  logic                snap_wait;
  logic [TAPS:1][11:0] shadow_coef;
  logic [15:0][14:0]   shadow_table;
  logic [14:0]         coef_times_two;
  logic [14:0]         build_start;

  // Command decode
  assign accept = cmd_valid & ~busy & ~rst;
  assign write_cmd = accept & (cmd_op == OP_WRITE);
  assign write_one = write_cmd & (cmd_tap == 5'd1);
  assign commit_cmd = accept & (cmd_op == OP_COMMIT);
  assign snap_start = accept & (cmd_op == OP_SNAPSHOT);
  assign quick_done = accept & ~write_one & ~commit_cmd & ~snap_start;

  assign build_last = building & (build_count == 4'd15);
  assign finish = build_last | commit_step_two | (snap_wait & snap_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      if (write_one | commit_cmd | snap_start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      cmd_done <= quick_done | finish;
    end
  end

  // Shadow taps
  for (genvar i = 1; i <= TAPS; i++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (rst) begin
        shadow_coef[i] <= '0;
      end else if (write_cmd & (cmd_tap == 5'(i))) begin
        shadow_coef[i] <= cmd_coef;
      end
    end
  end

  // Shadow tap-one table
  // Entry k is c1*(2k-15), the level L(k) = 32*(2k-15) without its five zero
  // bits. We start at -15*c1 and add 2*c1 per cycle while the entries shift
  // down, so entry 0 is the first value in.
  assign build_start = {{3{cmd_coef[11]}}, cmd_coef} - {cmd_coef[10:0], 4'b0};
  assign coef_times_two = {{2{shadow_coef[1][11]}}, shadow_coef[1], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      building <= 1'b0;
      build_count <= '0;
    end else if (write_one) begin
      building <= 1'b1;
      build_count <= '0;
    end else if (building) begin
      building <= ~build_last;
      build_count <= build_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_one) begin
      build_sum <= build_start;
    end else if (building) begin
      build_sum <= build_sum + coef_times_two;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_table <= '0;
    end else if (building) begin
      shadow_table <= {build_sum, shadow_table[15:1]};
    end
  end

  // Commit flag
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_flag <= 1'b0;
    end else if (write_one) begin
      commit_flag <= 1'b1;
    end else if (commit_cmd) begin
      commit_flag <= 1'b0;
    end
  end

  // Commit steps
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_step_one <= 1'b0;
      commit_step_two <= 1'b0;
      copy_step_one <= 1'b0;
      copy_step_two <= 1'b0;
    end else begin
      commit_step_one <= commit_cmd;
      commit_step_two <= commit_step_one;
      copy_step_one <= commit_cmd & commit_flag;
      copy_step_two <= copy_step_one;
    end
  end

  // Active set
  always_ff @(posedge clk) begin
    if (rst) begin
      active_one <= '0;
    end else if (commit_cmd & commit_flag) begin
      active_one <= shadow_coef[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_table <= '0;
      active_wrap_up <= '0;
      active_wrap_down <= '0;
      active_coef[2] <= '0;
    end else if (copy_step_one) begin
      active_table <= shadow_table;
      active_wrap_up <= shadow_coef[1][9:0];
      active_wrap_down <= -shadow_coef[1][9:0];
      active_coef[2] <= shadow_coef[2];
    end
  end

  for (genvar i = 3; i <= TAPS; i++) begin : g_active
    always_ff @(posedge clk) begin
      if (rst) begin
        active_coef[i] <= '0;
      end else if (copy_step_two) begin
        active_coef[i] <= shadow_coef[i];
      end
    end
  end

  // Snapshot start
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_wait <= 1'b0;
    end else if (snap_start) begin
      snap_wait <= 1'b1;
    end else if (snap_taken) begin
      snap_wait <= 1'b0;
    end
  end

endmodule
