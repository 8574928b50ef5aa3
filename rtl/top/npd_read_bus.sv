// Snapshot read path along the band: one registered stage per two SRAMs

module npd_read_bus (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       rd_en,
  input  logic [6:0]       rd_addr,
  output logic [7:0]       ram_ren,
  output logic [6:0]       ram_raddr,
  input  logic [7:0][63:0] ram_rdata,
  output logic             rd_valid,
  output logic [63:0]      rd_data
);

  // Enables and address go straight out from the engine's registers.
  assign ram_ren = rd_en;
  assign ram_raddr = rd_addr;

  // Stage 0 is the westmost (SRAMs 0 and 1) and stage 3 sits by the engine.
  logic [3:0][1:0]  read_last;
  logic [3:0]       stage_valid;
  logic [3:0][63:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= '0;
      stage_valid <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        read_last[n] <= rd_en[2 * n +: 2];
        if (n == 0) begin
          stage_valid[n] <= |read_last[n];
        end else begin
          stage_valid[n] <= |read_last[n] || stage_valid[n - 1];
        end
      end
    end
  end

  // The engine reads one SRAM at a time, so at most one source of a stage is
  // selected and the stage can simply OR them.
  logic [3:0][63:0] upstream;

  always_comb begin
    upstream[0] = '0;
    for (int n = 1; n < 4; n++) begin
      upstream[n] = {64{stage_valid[n - 1]}} & stage_data[n - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      stage_data[n] <= ({64{read_last[n][0]}} & ram_rdata[2 * n])
                     | ({64{read_last[n][1]}} & ram_rdata[2 * n + 1])
                     | upstream[n];
    end
  end

  assign rd_valid = stage_valid[3];
  assign rd_data = stage_data[3];

endmodule
