// NPD top: eight lanes with their links and snapshot SRAMs on the two port
// clocks, the shared engine and read bus on the gated clk_adp, the AHB-Lite
// slave and register file on hclk, and the LPI controller that gates the lane
// and engine clocks. Every crossing between the five clocks is in the links,
// the LPI controller, the engine and the register file.

module npd_top #(
  parameter int TAPS = 28
) (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        clk_adp,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_a_n,
  input  logic        rst_b_n,
  input  logic        rst_adp_n,
  input  logic        hresetn,

  // FFE and decoder
  input  logic [39:0] ffe_a_sample,
  input  logic [39:0] ffe_b_sample,
  output logic [15:0] dec_a_decision,
  output logic [15:0] dec_b_decision,
  output logic [39:0] dec_a_soft,
  output logic [39:0] dec_b_soft,
  input  logic [1:0]  lpi_a_state,
  input  logic [1:0]  lpi_b_state,
  output logic        dec_a_wake,
  output logic        dec_b_wake,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Clocks and resets
  logic              clk_a_root;
  logic              clk_b_root;
  logic              clk_adp_root;
  logic              hclk_root;
  logic              engine_clk;
  logic              engine_gate_en;
  logic              engine_rst;
  logic              hclk_rst;

  // Lanes, links and SRAMs, pair index 0..7 = a0..a3, b0..b3
  logic [7:0]        lane_clk;
  logic [7:0]        lane_rst;
  logic [7:0]        link_idle;
  logic              gate_en_a;
  logic              gate_en_b;
  logic              flush_a;
  logic              flush_b;
  logic [7:0]        lane_cmd_valid;
  logic [7:0][1:0]   lane_cmd_op;
  logic [7:0][4:0]   lane_cmd_tap;
  logic [7:0][11:0]  lane_cmd_coef;
  logic [7:0]        lane_cmd_done;
  logic [7:0]        snap_ready;
  logic [7:0]        snap_wen;
  logic [7:0][6:0]   snap_waddr;
  logic [7:0][63:0]  snap_wdata;
  logic [7:0]        ram_ren;
  logic [6:0]        ram_raddr;
  logic [7:0][63:0]  ram_rdata;
  logic [4:0][7:0]   scan_a;
  logic [4:0][7:0]   scan_b;

  // Engine
  logic [7:0]        cmd_req;
  logic [7:0]        cmd_ack;
  logic [1:0]        cmd_op;
  logic [4:0]        cmd_tap;
  logic [11:0]       cmd_coef;
  logic [7:0]        rd_en;
  logic [6:0]        rd_addr;
  logic              rd_valid;
  logic [63:0]       rd_data;
  logic [1:0]        release_req;
  logic [1:0]        release_ack;
  logic              adapt_en;
  logic              clear_req;
  logic              clear_done;
  logic              cfg_req;
  logic              cfg_ack;
  logic [TAPS+15:0]  cfg_data;
  logic              win_req;
  logic              win_seq;
  logic [2:0]        win_pair;
  logic [4:0]        win_tap;
  logic              win_ack;
  logic              win_ack_seq;
  logic [16:0]       win_data;
  logic [7:0]        valid;
  logic [7:0]        skip_toggle;
  logic [15:0]       rounds_gray;
  logic              busy;

  // Register file
  logic [11:2]       reg_addr;
  logic              reg_write;
  logic [31:0]       reg_wdata;
  logic [31:0]       reg_rdata;
  logic              window_start;
  logic              window_done;
  logic              window_error;
  logic              reg_adapt_en;
  logic              reg_clear_req;
  logic              reg_clear_ack;
  logic              reg_win_req;

  // Clock pins
  npd_clock_root u_clock_root (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_adp      (clk_adp),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .clk_a_root   (clk_a_root),
    .clk_b_root   (clk_b_root),
    .clk_adp_root (clk_adp_root),
    .hclk_root    (hclk_root)
  );

  // Engine and hclk resets
  npd_reset_sync u_adp_reset_sync (
    .clk       (clk_adp_root),
    .rst_n     (rst_adp_n),
    .test_mode (test_mode),
    .rst       (engine_rst)
  );

  npd_reset_sync u_hclk_reset_sync (
    .clk       (hclk_root),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst       (hclk_rst)
  );

  // Engine gate, its enable register is in the LPI controller
  npd_clock_gate u_engine_gate (
    .clk       (clk_adp_root),
    .enable    (engine_gate_en),
    .test_mode (test_mode),
    .gated_clk (engine_clk)
  );

  // Lane scan chains, lane chain i of a port on top chain i of that port
  assign scan_a[0] = scan_in[7:0];
  assign scan_b[0] = scan_in[15:8];
  assign scan_out[7:0] = scan_a[4];
  assign scan_out[15:8] = scan_b[4];
  assign scan_out[19:16] = 4'd0;

  // Pair 0, lane a0
  npd_lane_link u_link_a0 (
    .clk            (clk_a_root),
    .rst_n          (rst_a_n),
    .test_mode      (test_mode),
    .gate_en        (gate_en_a),
    .lane_clk       (lane_clk[0]),
    .lane_rst       (lane_rst[0]),
    .idle           (link_idle[0]),
    .cmd_req        (cmd_req[0]),
    .cmd_op         (cmd_op),
    .cmd_tap        (cmd_tap),
    .cmd_coef       (cmd_coef),
    .cmd_ack        (cmd_ack[0]),
    .lane_cmd_valid (lane_cmd_valid[0]),
    .lane_cmd_op    (lane_cmd_op[0]),
    .lane_cmd_tap   (lane_cmd_tap[0]),
    .lane_cmd_coef  (lane_cmd_coef[0]),
    .lane_cmd_done  (lane_cmd_done[0])
  );

  npd_lane u_lane_a0 (
    .clk         (lane_clk[0]),
    .rst         (lane_rst[0]),
    .sample      (ffe_a_sample[9:0]),
    .flush       (flush_a),
    .decision    (dec_a_decision[3:0]),
    .soft_sample (dec_a_soft[9:0]),
    .cmd_valid   (lane_cmd_valid[0]),
    .cmd_op      (lane_cmd_op[0]),
    .cmd_tap     (lane_cmd_tap[0]),
    .cmd_coef    (lane_cmd_coef[0]),
    .cmd_done    (lane_cmd_done[0]),
    .snap_ready  (snap_ready[0]),
    .snap_wen    (snap_wen[0]),
    .snap_waddr  (snap_waddr[0]),
    .snap_wdata  (snap_wdata[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_a[0]),
    .scan_out    (scan_a[1])
  );

  npd_snapshot_ram u_ram_a0 (
    .wclk      (lane_clk[0]),
    .wrst      (lane_rst[0]),
    .wen       (snap_wen[0]),
    .waddr     (snap_waddr[0]),
    .wdata     (snap_wdata[0]),
    .rclk      (engine_clk),
    .rrst      (engine_rst),
    .ren       (ram_ren[0]),
    .raddr     (ram_raddr),
    .rdata     (ram_rdata[0]),
    .test_mode (test_mode)
  );

  // Pair 1, lane a1
  npd_lane_link u_link_a1 (
    .clk            (clk_a_root),
    .rst_n          (rst_a_n),
    .test_mode      (test_mode),
    .gate_en        (gate_en_a),
    .lane_clk       (lane_clk[1]),
    .lane_rst       (lane_rst[1]),
    .idle           (link_idle[1]),
    .cmd_req        (cmd_req[1]),
    .cmd_op         (cmd_op),
    .cmd_tap        (cmd_tap),
    .cmd_coef       (cmd_coef),
    .cmd_ack        (cmd_ack[1]),
    .lane_cmd_valid (lane_cmd_valid[1]),
    .lane_cmd_op    (lane_cmd_op[1]),
    .lane_cmd_tap   (lane_cmd_tap[1]),
    .lane_cmd_coef  (lane_cmd_coef[1]),
    .lane_cmd_done  (lane_cmd_done[1])
  );

  npd_lane u_lane_a1 (
    .clk         (lane_clk[1]),
    .rst         (lane_rst[1]),
    .sample      (ffe_a_sample[19:10]),
    .flush       (flush_a),
    .decision    (dec_a_decision[7:4]),
    .soft_sample (dec_a_soft[19:10]),
    .cmd_valid   (lane_cmd_valid[1]),
    .cmd_op      (lane_cmd_op[1]),
    .cmd_tap     (lane_cmd_tap[1]),
    .cmd_coef    (lane_cmd_coef[1]),
    .cmd_done    (lane_cmd_done[1]),
    .snap_ready  (snap_ready[1]),
    .snap_wen    (snap_wen[1]),
    .snap_waddr  (snap_waddr[1]),
    .snap_wdata  (snap_wdata[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_a[1]),
    .scan_out    (scan_a[2])
  );

  npd_snapshot_ram u_ram_a1 (
    .wclk      (lane_clk[1]),
    .wrst      (lane_rst[1]),
    .wen       (snap_wen[1]),
    .waddr     (snap_waddr[1]),
    .wdata     (snap_wdata[1]),
    .rclk      (engine_clk),
    .rrst      (engine_rst),
    .ren       (ram_ren[1]),
    .raddr     (ram_raddr),
    .rdata     (ram_rdata[1]),
    .test_mode (test_mode)
  );

  // Pair 2, lane a2
  npd_lane_link u_link_a2 (
    .clk            (clk_a_root),
    .rst_n          (rst_a_n),
    .test_mode      (test_mode),
    .gate_en        (gate_en_a),
    .lane_clk       (lane_clk[2]),
    .lane_rst       (lane_rst[2]),
    .idle           (link_idle[2]),
    .cmd_req        (cmd_req[2]),
    .cmd_op         (cmd_op),
    .cmd_tap        (cmd_tap),
    .cmd_coef       (cmd_coef),
    .cmd_ack        (cmd_ack[2]),
    .lane_cmd_valid (lane_cmd_valid[2]),
    .lane_cmd_op    (lane_cmd_op[2]),
    .lane_cmd_tap   (lane_cmd_tap[2]),
    .lane_cmd_coef  (lane_cmd_coef[2]),
    .lane_cmd_done  (lane_cmd_done[2])
  );

  npd_lane u_lane_a2 (
    .clk         (lane_clk[2]),
    .rst         (lane_rst[2]),
    .sample      (ffe_a_sample[29:20]),
    .flush       (flush_a),
    .decision    (dec_a_decision[11:8]),
    .soft_sample (dec_a_soft[29:20]),
    .cmd_valid   (lane_cmd_valid[2]),
    .cmd_op      (lane_cmd_op[2]),
    .cmd_tap     (lane_cmd_tap[2]),
    .cmd_coef    (lane_cmd_coef[2]),
    .cmd_done    (lane_cmd_done[2]),
    .snap_ready  (snap_ready[2]),
    .snap_wen    (snap_wen[2]),
    .snap_waddr  (snap_waddr[2]),
    .snap_wdata  (snap_wdata[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_a[2]),
    .scan_out    (scan_a[3])
  );

  npd_snapshot_ram u_ram_a2 (
    .wclk      (lane_clk[2]),
    .wrst      (lane_rst[2]),
    .wen       (snap_wen[2]),
    .waddr     (snap_waddr[2]),
    .wdata     (snap_wdata[2]),
    .rclk      (engine_clk),
    .rrst      (engine_rst),
    .ren       (ram_ren[2]),
    .raddr     (ram_raddr),
    .rdata     (ram_rdata[2]),
    .test_mode (test_mode)
  );

  // Pair 3, lane a3
  npd_lane_link u_link_a3 (
    .clk            (clk_a_root),
    .rst_n          (rst_a_n),
    .test_mode      (test_mode),
    .gate_en        (gate_en_a),
    .lane_clk       (lane_clk[3]),
    .lane_rst       (lane_rst[3]),
    .idle           (link_idle[3]),
    .cmd_req        (cmd_req[3]),
    .cmd_op         (cmd_op),
    .cmd_tap        (cmd_tap),
    .cmd_coef       (cmd_coef),
    .cmd_ack        (cmd_ack[3]),
    .lane_cmd_valid (lane_cmd_valid[3]),
    .lane_cmd_op    (lane_cmd_op[3]),
    .lane_cmd_tap   (lane_cmd_tap[3]),
    .lane_cmd_coef  (lane_cmd_coef[3]),
    .lane_cmd_done  (lane_cmd_done[3])
  );

  npd_lane u_lane_a3 (
    .clk         (lane_clk[3]),
    .rst         (lane_rst[3]),
    .sample      (ffe_a_sample[39:30]),
    .flush       (flush_a),
    .decision    (dec_a_decision[15:12]),
    .soft_sample (dec_a_soft[39:30]),
    .cmd_valid   (lane_cmd_valid[3]),
    .cmd_op      (lane_cmd_op[3]),
    .cmd_tap     (lane_cmd_tap[3]),
    .cmd_coef    (lane_cmd_coef[3]),
    .cmd_done    (lane_cmd_done[3]),
    .snap_ready  (snap_ready[3]),
    .snap_wen    (snap_wen[3]),
    .snap_waddr  (snap_waddr[3]),
    .snap_wdata  (snap_wdata[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_a[3]),
    .scan_out    (scan_a[4])
  );

  npd_snapshot_ram u_ram_a3 (
    .wclk      (lane_clk[3]),
    .wrst      (lane_rst[3]),
    .wen       (snap_wen[3]),
    .waddr     (snap_waddr[3]),
    .wdata     (snap_wdata[3]),
    .rclk      (engine_clk),
    .rrst      (engine_rst),
    .ren       (ram_ren[3]),
    .raddr     (ram_raddr),
    .rdata     (ram_rdata[3]),
    .test_mode (test_mode)
  );

  // Pair 4, lane b0
  npd_lane_link u_link_b0 (
    .clk            (clk_b_root),
    .rst_n          (rst_b_n),
    .test_mode      (test_mode),
    .gate_en        (gate_en_b),
    .lane_clk       (lane_clk[4]),
    .lane_rst       (lane_rst[4]),
    .idle           (link_idle[4]),
    .cmd_req        (cmd_req[4]),
    .cmd_op         (cmd_op),
    .cmd_tap        (cmd_tap),
    .cmd_coef       (cmd_coef),
    .cmd_ack        (cmd_ack[4]),
    .lane_cmd_valid (lane_cmd_valid[4]),
    .lane_cmd_op    (lane_cmd_op[4]),
    .lane_cmd_tap   (lane_cmd_tap[4]),
    .lane_cmd_coef  (lane_cmd_coef[4]),
    .lane_cmd_done  (lane_cmd_done[4])
  );

  npd_lane u_lane_b0 (
    .clk         (lane_clk[4]),
    .rst         (lane_rst[4]),
    .sample      (ffe_b_sample[9:0]),
    .flush       (flush_b),
    .decision    (dec_b_decision[3:0]),
    .soft_sample (dec_b_soft[9:0]),
    .cmd_valid   (lane_cmd_valid[4]),
    .cmd_op      (lane_cmd_op[4]),
    .cmd_tap     (lane_cmd_tap[4]),
    .cmd_coef    (lane_cmd_coef[4]),
    .cmd_done    (lane_cmd_done[4]),
    .snap_ready  (snap_ready[4]),
    .snap_wen    (snap_wen[4]),
    .snap_waddr  (snap_waddr[4]),
    .snap_wdata  (snap_wdata[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_b[0]),
    .scan_out    (scan_b[1])
  );

  npd_snapshot_ram u_ram_b0 (
    .wclk      (lane_clk[4]),
    .wrst      (lane_rst[4]),
    .wen       (snap_wen[4]),
    .waddr     (snap_waddr[4]),
    .wdata     (snap_wdata[4]),
    .rclk      (engine_clk),
    .rrst      (engine_rst),
    .ren       (ram_ren[4]),
    .raddr     (ram_raddr),
    .rdata     (ram_rdata[4]),
    .test_mode (test_mode)
  );

  // Pair 5, lane b1
  npd_lane_link u_link_b1 (
    .clk            (clk_b_root),
    .rst_n          (rst_b_n),
    .test_mode      (test_mode),
    .gate_en        (gate_en_b),
    .lane_clk       (lane_clk[5]),
    .lane_rst       (lane_rst[5]),
    .idle           (link_idle[5]),
    .cmd_req        (cmd_req[5]),
    .cmd_op         (cmd_op),
    .cmd_tap        (cmd_tap),
    .cmd_coef       (cmd_coef),
    .cmd_ack        (cmd_ack[5]),
    .lane_cmd_valid (lane_cmd_valid[5]),
    .lane_cmd_op    (lane_cmd_op[5]),
    .lane_cmd_tap   (lane_cmd_tap[5]),
    .lane_cmd_coef  (lane_cmd_coef[5]),
    .lane_cmd_done  (lane_cmd_done[5])
  );

  npd_lane u_lane_b1 (
    .clk         (lane_clk[5]),
    .rst         (lane_rst[5]),
    .sample      (ffe_b_sample[19:10]),
    .flush       (flush_b),
    .decision    (dec_b_decision[7:4]),
    .soft_sample (dec_b_soft[19:10]),
    .cmd_valid   (lane_cmd_valid[5]),
    .cmd_op      (lane_cmd_op[5]),
    .cmd_tap     (lane_cmd_tap[5]),
    .cmd_coef    (lane_cmd_coef[5]),
    .cmd_done    (lane_cmd_done[5]),
    .snap_ready  (snap_ready[5]),
    .snap_wen    (snap_wen[5]),
    .snap_waddr  (snap_waddr[5]),
    .snap_wdata  (snap_wdata[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_b[1]),
    .scan_out    (scan_b[2])
  );

  npd_snapshot_ram u_ram_b1 (
    .wclk      (lane_clk[5]),
    .wrst      (lane_rst[5]),
    .wen       (snap_wen[5]),
    .waddr     (snap_waddr[5]),
    .wdata     (snap_wdata[5]),
    .rclk      (engine_clk),
    .rrst      (engine_rst),
    .ren       (ram_ren[5]),
    .raddr     (ram_raddr),
    .rdata     (ram_rdata[5]),
    .test_mode (test_mode)
  );

  // Pair 6, lane b2
  npd_lane_link u_link_b2 (
    .clk            (clk_b_root),
    .rst_n          (rst_b_n),
    .test_mode      (test_mode),
    .gate_en        (gate_en_b),
    .lane_clk       (lane_clk[6]),
    .lane_rst       (lane_rst[6]),
    .idle           (link_idle[6]),
    .cmd_req        (cmd_req[6]),
    .cmd_op         (cmd_op),
    .cmd_tap        (cmd_tap),
    .cmd_coef       (cmd_coef),
    .cmd_ack        (cmd_ack[6]),
    .lane_cmd_valid (lane_cmd_valid[6]),
    .lane_cmd_op    (lane_cmd_op[6]),
    .lane_cmd_tap   (lane_cmd_tap[6]),
    .lane_cmd_coef  (lane_cmd_coef[6]),
    .lane_cmd_done  (lane_cmd_done[6])
  );

  npd_lane u_lane_b2 (
    .clk         (lane_clk[6]),
    .rst         (lane_rst[6]),
    .sample      (ffe_b_sample[29:20]),
    .flush       (flush_b),
    .decision    (dec_b_decision[11:8]),
    .soft_sample (dec_b_soft[29:20]),
    .cmd_valid   (lane_cmd_valid[6]),
    .cmd_op      (lane_cmd_op[6]),
    .cmd_tap     (lane_cmd_tap[6]),
    .cmd_coef    (lane_cmd_coef[6]),
    .cmd_done    (lane_cmd_done[6]),
    .snap_ready  (snap_ready[6]),
    .snap_wen    (snap_wen[6]),
    .snap_waddr  (snap_waddr[6]),
    .snap_wdata  (snap_wdata[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_b[2]),
    .scan_out    (scan_b[3])
  );

  npd_snapshot_ram u_ram_b2 (
    .wclk      (lane_clk[6]),
    .wrst      (lane_rst[6]),
    .wen       (snap_wen[6]),
    .waddr     (snap_waddr[6]),
    .wdata     (snap_wdata[6]),
    .rclk      (engine_clk),
    .rrst      (engine_rst),
    .ren       (ram_ren[6]),
    .raddr     (ram_raddr),
    .rdata     (ram_rdata[6]),
    .test_mode (test_mode)
  );

  // Pair 7, lane b3
  npd_lane_link u_link_b3 (
    .clk            (clk_b_root),
    .rst_n          (rst_b_n),
    .test_mode      (test_mode),
    .gate_en        (gate_en_b),
    .lane_clk       (lane_clk[7]),
    .lane_rst       (lane_rst[7]),
    .idle           (link_idle[7]),
    .cmd_req        (cmd_req[7]),
    .cmd_op         (cmd_op),
    .cmd_tap        (cmd_tap),
    .cmd_coef       (cmd_coef),
    .cmd_ack        (cmd_ack[7]),
    .lane_cmd_valid (lane_cmd_valid[7]),
    .lane_cmd_op    (lane_cmd_op[7]),
    .lane_cmd_tap   (lane_cmd_tap[7]),
    .lane_cmd_coef  (lane_cmd_coef[7]),
    .lane_cmd_done  (lane_cmd_done[7])
  );

  npd_lane u_lane_b3 (
    .clk         (lane_clk[7]),
    .rst         (lane_rst[7]),
    .sample      (ffe_b_sample[39:30]),
    .flush       (flush_b),
    .decision    (dec_b_decision[15:12]),
    .soft_sample (dec_b_soft[39:30]),
    .cmd_valid   (lane_cmd_valid[7]),
    .cmd_op      (lane_cmd_op[7]),
    .cmd_tap     (lane_cmd_tap[7]),
    .cmd_coef    (lane_cmd_coef[7]),
    .cmd_done    (lane_cmd_done[7]),
    .snap_ready  (snap_ready[7]),
    .snap_wen    (snap_wen[7]),
    .snap_waddr  (snap_waddr[7]),
    .snap_wdata  (snap_wdata[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_b[3]),
    .scan_out    (scan_b[4])
  );

  npd_snapshot_ram u_ram_b3 (
    .wclk      (lane_clk[7]),
    .wrst      (lane_rst[7]),
    .wen       (snap_wen[7]),
    .waddr     (snap_waddr[7]),
    .wdata     (snap_wdata[7]),
    .rclk      (engine_clk),
    .rrst      (engine_rst),
    .ren       (ram_ren[7]),
    .raddr     (ram_raddr),
    .rdata     (ram_rdata[7]),
    .test_mode (test_mode)
  );

  // Engine
  npd_engine #(
    .TAPS (TAPS)
  ) u_engine (
    .clk         (engine_clk),
    .rst         (engine_rst),
    .test_mode   (test_mode),
    .cmd_req     (cmd_req),
    .cmd_ack     (cmd_ack),
    .cmd_op      (cmd_op),
    .cmd_tap     (cmd_tap),
    .cmd_coef    (cmd_coef),
    .snap_ready  (snap_ready),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .release_req (release_req),
    .release_ack (release_ack),
    .adapt_en    (adapt_en),
    .clear_req   (clear_req),
    .clear_done  (clear_done),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_data    (cfg_data),
    .win_req     (win_req),
    .win_seq     (win_seq),
    .win_pair    (win_pair),
    .win_tap     (win_tap),
    .win_ack     (win_ack),
    .win_ack_seq (win_ack_seq),
    .win_data    (win_data),
    .valid       (valid),
    .skip_toggle (skip_toggle),
    .rounds_gray (rounds_gray),
    .busy        (busy)
  );

  npd_read_bus u_read_bus (
    .clk       (engine_clk),
    .rst       (engine_rst),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .ram_ren   (ram_ren),
    .ram_raddr (ram_raddr),
    .ram_rdata (ram_rdata),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data)
  );

  // LPI and gate control
  npd_lpi_ctrl u_lpi (
    .clk_a          (clk_a_root),
    .clk_b          (clk_b_root),
    .clk_adp        (clk_adp_root),
    .rst_a_n        (rst_a_n),
    .rst_b_n        (rst_b_n),
    .test_mode      (test_mode),
    .lpi_a_state    (lpi_a_state),
    .lpi_b_state    (lpi_b_state),
    .link_idle_a    (link_idle[3:0]),
    .link_idle_b    (link_idle[7:4]),
    .gate_en_a      (gate_en_a),
    .gate_en_b      (gate_en_b),
    .flush_a        (flush_a),
    .flush_b        (flush_b),
    .wake_a         (dec_a_wake),
    .wake_b         (dec_b_wake),
    .engine_rst     (engine_rst),
    .release_req    (release_req),
    .release_ack    (release_ack),
    .adapt_en       (adapt_en),
    .clear_req      (clear_req),
    .clear_done     (clear_done),
    .win_req        (win_req),
    .win_ack        (win_ack),
    .busy           (busy),
    .engine_gate_en (engine_gate_en),
    .hclk_rst       (hclk_rst),
    .reg_adapt_en   (reg_adapt_en),
    .reg_clear_req  (reg_clear_req),
    .reg_clear_ack  (reg_clear_ack),
    .reg_win_req    (reg_win_req)
  );

  // AHB-Lite slave and registers
  npd_ahb_slave u_ahb (
    .clk          (hclk_root),
    .rst          (hclk_rst),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .window_start (window_start),
    .window_done  (window_done),
    .window_error (window_error)
  );

  npd_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk           (hclk_root),
    .rst           (hclk_rst),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .window_start  (window_start),
    .window_done   (window_done),
    .window_error  (window_error),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_data      (cfg_data),
    .win_req       (reg_win_req),
    .win_seq       (win_seq),
    .win_pair      (win_pair),
    .win_tap       (win_tap),
    .win_ack       (win_ack),
    .win_ack_seq   (win_ack_seq),
    .win_data      (win_data),
    .engine_rst    (engine_rst),
    .valid         (valid),
    .skip_toggle   (skip_toggle),
    .rounds_gray   (rounds_gray),
    .release_ack   (release_ack),
    .adapt_en      (reg_adapt_en),
    .clear_req     (reg_clear_req),
    .clear_ack     (reg_clear_ack)
  );

endmodule
