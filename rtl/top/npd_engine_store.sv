// Coefficient store: eight rows of TAPS words that rotate on every clock.
// Every row moves one word towards its head each cycle, so the only read port
// of a row is its head and no wide read mux is needed. The phase counter says
// which tap is at the head (tap phase+1 in every row). A word is written by
// replacing the head as it wraps round to the tail.

module npd_engine_store #(
  parameter int TAPS = 24
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             write_en,
  input  logic [2:0]       write_row,
  input  logic [15:0]      write_data,
  output logic [4:0]       phase,
  output logic [7:0][15:0] head
);

  logic [15:0] rows [8][TAPS];

  // Rotation, tail write
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      for (int q = 0; q < TAPS - 1; q++) begin
        rows[r][q] <= rows[r][q + 1];
      end
      if (write_en && write_row == 3'(r)) begin
        rows[r][TAPS - 1] <= write_data;
      end else begin
        rows[r][TAPS - 1] <= rows[r][0];
      end
    end
  end

  // The phase is not reset by the engine reset, because the rows keep turning
  // through it. A store clear may restart it, since no row is valid then.
  always_ff @(posedge clk) begin
    if (clear || phase >= 5'(TAPS - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      head[r] = rows[r][0];
    end
  end

endmodule
