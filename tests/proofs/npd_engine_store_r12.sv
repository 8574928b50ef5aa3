// Release 1.2's coefficient store: rtl/top/npd_engine_store.sv at commit
// 9c3e479, with its module renamed, for the store's proof
// Coefficient store: eight rows of TAPS words that stay in place. A turn
// counter walks every row once per TAPS cycles and selects its head, and a
// write replaces the word at the head of its row, so the heads are those of a
// store whose rows rotate one word per clock. The phase counter says which
// tap is at the head (tap phase+1), and a clear restarts it but never the
// turn. Each row's words sit behind a clock gate that opens only for a write
// to that row and in reset.

module npd_engine_store_r12 #(
  parameter int TAPS = 24
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             clear,
  input  logic             write_en,
  input  logic [2:0]       write_row,
  input  logic [15:0]      write_data,
  output logic [4:0]       phase,
  output logic [7:0][15:0] head
);

  // Turn
  // Like the phase, the turn has no reset and keeps counting through a
  // clear. A rotating store's rows turn on in both, and the heads must move
  // on as they did.
  logic [4:0]      turn;
  logic [TAPS-1:0] at_head;

  always_ff @(posedge clk) begin
    if (turn >= 5'(TAPS - 1)) begin
      turn <= '0;
    end else begin
      turn <= turn + 5'd1;
    end
  end

  always_comb begin
    for (int w = 0; w < TAPS; w++) begin
      at_head[w] = turn == 5'(w);
    end
  end

  // The phase is not reset by the engine reset, since the heads keep moving
  // through it. A store clear may restart it, because no row is valid then.
  always_ff @(posedge clk) begin
    if (clear || phase >= 5'(TAPS - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // Rows
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic                  row_write;
    logic                  row_open;
    logic                  row_clk;
    logic [TAPS-1:0][15:0] words;

    assign row_write = write_en && write_row == 3'(r);
    assign row_open = row_write || rst;

    npd_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_open),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int w = 0; w < TAPS; w++) begin
        if (row_write && at_head[w]) begin
          words[w] <= write_data;
        end
      end
    end

    always_comb begin
      head[r] = '0;
      for (int w = 0; w < TAPS; w++) begin
        head[r] |= {16{at_head[w]}} & words[w];
      end
    end
  end

endmodule
