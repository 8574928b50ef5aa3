// Unit bench of the AHB-Lite slave and the register file, with a behavioural
// engine and LPI controller on clk_adp

`timescale 1ns/1ps

module npd_regs_tb;

  localparam int TAPS = 24;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Clocks and reset
  logic hclk = 1'b0;
  logic clk_adp = 1'b0;
  logic hresetn = 1'b0;
  logic hclk_rst;

  always #2.5 hclk = ~hclk;
  always #1.25 clk_adp = ~clk_adp;

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = HTRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [31:0] hwdata = 32'd0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Slave to register file
  logic [11:2] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        window_start;
  logic        window_done;
  logic        window_error;

  // Engine side
  logic             cfg_req = 1'b0;
  logic             cfg_ack;
  logic [TAPS+15:0] cfg_data;
  logic             win_req;
  logic             win_seq;
  logic [2:0]       win_pair;
  logic [4:0]       win_tap;
  logic             win_ack = 1'b0;
  logic             win_ack_seq = 1'b0;
  logic [16:0]      win_data = 17'd0;
  logic             engine_rst = 1'b0;
  logic [7:0]       valid = 8'd0;
  logic [7:0]       skip_toggle = 8'd0;
  logic [15:0]      rounds_gray = 16'd0;
  logic [1:0]       release_ack = 2'd0;
  logic             clear_pending = 1'b0;
  logic             adapt_en;
  logic             clear_req;
  logic             clear_ack = 1'b0;

  int errors = 0;

  npd_reset_sync u_reset_sync (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (1'b0),
    .rst       (hclk_rst)
  );

  npd_ahb_slave u_ahb (
    .clk          (hclk),
    .rst          (hclk_rst),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .window_start (window_start),
    .window_done  (window_done),
    .window_error (window_error)
  );

  npd_regs u_regs (
    .clk           (hclk),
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
    .win_req       (win_req),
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
    .adapt_en      (adapt_en),
    .clear_req     (clear_req),
    .clear_ack     (clear_ack)
  );

  task automatic fail(input string what);
    $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, want));
    end
  endtask

  // Engine model: the window request is synchronised as in the LPI controller
  logic [1:0]  win_req_adp;
  logic [1:0]  clear_req_adp;
  logic [1:0]  cfg_ack_adp;
  logic [15:0] store [8][32];
  logic [7:0]  pair_valid = 8'hff;
  int          answer_delay = 4;
  int          ack_hold = 0;
  bit          answer_enable = 1'b1;
  bit          wrong_seq = 1'b0;
  int          answers = 0;
  int          clear_delay = 10;
  int          clears = 0;

  // A window request may rise only while the register file's view of the
  // previous answer is low. The bench keeps the same two-flop view on hclk.
  logic [1:0] win_ack_hclk;
  logic       win_req_last;
  logic       win_ack_seen_last;

  always_ff @(posedge hclk) begin
    win_ack_hclk <= {win_ack_hclk[0], win_ack};
    win_req_last <= win_req;
    win_ack_seen_last <= win_ack_hclk[1];
  end

  always @(posedge hclk) begin
    if (win_req && !win_req_last && win_ack_seen_last) begin
      fail("window request raised before the last answer fell");
    end
  end

  always_ff @(posedge clk_adp) begin
    win_req_adp <= {win_req_adp[0], win_req};
    clear_req_adp <= {clear_req_adp[0], clear_req};
    cfg_ack_adp <= {cfg_ack_adp[0], cfg_ack};
  end

  initial begin : window_engine
    logic       seq;
    logic [2:0] pair;
    logic [4:0] tap;
    logic       aborted;
    forever begin
      @(posedge clk_adp);
      if (engine_rst) begin
        win_ack = 1'b0;
      end else if (win_req_adp[1] && !win_ack && answer_enable) begin
        seq = win_seq;
        pair = win_pair;
        tap = win_tap;
        aborted = 1'b0;
        repeat (answer_delay) begin
          @(posedge clk_adp);
          aborted |= engine_rst;
        end
        if (!aborted) begin
          win_data = {pair_valid[pair], store[pair][tap]};
          win_ack_seq = seq ^ wrong_seq;
          win_ack = 1'b1;
          answers++;
        end
      end else if (!win_req_adp[1] && win_ack) begin
        repeat (ack_hold) @(posedge clk_adp);
        win_ack = 1'b0;
      end
    end
  end

  initial begin : clear_engine
    forever begin
      @(posedge clk_adp);
      if (clear_req_adp[1] && !clear_ack) begin
        clear_pending = 1'b1;
        repeat (clear_delay) @(posedge clk_adp);
        clear_pending = 1'b0;
        clears++;
        @(posedge clk_adp);
        clear_ack = 1'b1;
      end else if (!clear_req_adp[1]) begin
        clear_ack = 1'b0;
      end
    end
  end

  // AHB-Lite master, one transfer at a time from an idle bus
  task automatic ahb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic resp,
                              output int waits);
    logic last_error;
    hsel = 1'b1;
    haddr = addr;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    if (!hreadyout) begin
      fail("address phase while the slave is not ready");
    end
    #1;
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwdata = wdata;
    waits = 0;
    last_error = 1'b0;
    forever begin
      @(posedge hclk);
      if (hreadyout) begin
        break;
      end
      last_error = hresp;
      waits++;
      if (waits > 200) begin
        fail("transfer never ends");
        break;
      end
    end
    rdata = hrdata;
    resp = hresp;
    if (resp && !last_error) begin
      fail("ERROR response without its first cycle");
    end
    #1;
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic resp;
    int waits;
    ahb_transfer(1'b1, addr, data, SIZE_WORD, rdata, resp, waits);
    if (resp || waits != 0) begin
      fail($sformatf("write 0x%03h: resp %0d after %0d waits", addr, resp, waits));
    end
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data);
    logic resp;
    int waits;
    ahb_transfer(1'b0, addr, 32'd0, SIZE_WORD, data, resp, waits);
    if (resp || waits != 0) begin
      fail($sformatf("read 0x%03h: resp %0d after %0d waits", addr, resp, waits));
    end
  endtask

  task automatic check_word(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    read_word(addr, data);
    expect_value($sformatf("register 0x%03h", addr), data, want);
  endtask

  task automatic window_read(input logic [2:0] pair, input logic [4:0] tap, output logic [31:0] data,
                             output logic resp, output int waits);
    ahb_transfer(1'b0, {2'b01, pair, tap, 2'b00}, 32'd0, SIZE_WORD, data, resp, waits);
  endtask

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  // Reset behaviour and first access
  task automatic test_reset();
    logic [31:0] data;
    logic resp;
    int waits;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    if (!hreadyout || hresp) begin
      fail("slave not ready and OKAY in reset");
    end
    ahb_transfer(1'b1, 12'h004, 32'h0000_0303, SIZE_WORD, data, resp, waits);
    if (resp || waits != 0) begin
      fail("write in reset not answered with OKAY at once");
    end
    ahb_transfer(1'b0, 12'h018, 32'd0, SIZE_WORD, data, resp, waits);
    if (resp || waits != 0 || data != 32'd0) begin
      fail("read in reset not answered with OKAY and zero data");
    end
    ahb_transfer(1'b0, 12'h400, 32'd0, 3'b000, data, resp, waits);
    if (resp || waits != 0) begin
      fail("byte read in reset not ignored");
    end
    hresetn = 1'b1;
    while (hclk_rst) begin
      @(posedge hclk);
    end
    #1;
    // Address phase in the first cycle after the synchroniser releases
    check_word(12'h018, 32'(TAPS));
  endtask

  task automatic test_reset_values();
    check_word(12'h000, 32'h0000_0000);
    check_word(12'h004, 32'h0000_1212);
    check_word(12'h008, 32'h0000_0000);
    check_word(12'h00C, 32'h00FF_FFFF);
    check_word(12'h010, 32'h0000_0000);
    check_word(12'h014, 32'h0000_0000);
    check_word(12'h018, 32'h0000_0018);
  endtask

  task automatic test_read_write();
    write_word(12'h004, 32'hFFFF_FFFF);
    check_word(12'h004, 32'h0000_1F1F);
    write_word(12'h006, 32'h0000_0A05);
    check_word(12'h004, 32'h0000_0A05);
    write_word(12'h008, 32'hFFFF_FFF3);
    check_word(12'h008, 32'h0000_0013);
    write_word(12'h00C, 32'hFFFF_FFFF);
    check_word(12'h00C, 32'h00FF_FFFF);
    write_word(12'h00C, 32'h00A5_5AC3);
    check_word(12'h00C, 32'h00A5_5AC3);
    write_word(12'h000, 32'h0000_0001);
    check_word(12'h000, 32'h0000_0001);
    if (!adapt_en) begin
      fail("CTRL.ADAPT_EN not driven out");
    end
    write_word(12'h000, 32'h0000_0000);
    // Read-only and unmapped locations
    write_word(12'h014, 32'hFFFF_FFFF);
    write_word(12'h018, 32'hFFFF_FFFF);
    check_word(12'h014, 32'h0000_0000);
    check_word(12'h018, 32'h0000_0018);
    write_word(12'h01C, 32'hFFFF_FFFF);
    check_word(12'h01C, 32'h0000_0000);
    check_word(12'h3FC, 32'h0000_0000);
    check_word(12'h800, 32'h0000_0000);
    check_word(12'hFFC, 32'h0000_0000);
    check_word(12'h004, 32'h0000_0A05);
    check_word(12'h008, 32'h0000_0013);
  endtask

  // Sizes other than a word end in ERROR and change nothing
  task automatic test_sizes();
    logic [31:0] data;
    logic resp;
    int waits;
    for (int size = 0; size < 8; size++) begin
      if (size == int'(SIZE_WORD)) begin
        continue;
      end
      ahb_transfer(1'b1, 12'h008, 32'h0000_0007, 3'(size), data, resp, waits);
      if (!resp || waits != 1) begin
        fail($sformatf("write of size %0d: resp %0d after %0d waits", size, resp, waits));
      end
      ahb_transfer(1'b0, 12'h018, 32'd0, 3'(size), data, resp, waits);
      if (!resp || waits != 1) begin
        fail($sformatf("read of size %0d: resp %0d after %0d waits", size, resp, waits));
      end
    end
    check_word(12'h008, 32'h0000_0013);
  endtask

  // A read straight after a write to the same register sees the new value
  task automatic test_back_to_back();
    hsel = 1'b1;
    haddr = 12'h008;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    @(posedge hclk);
    #1;
    hwdata = 32'h0000_000B;
    hwrite = 1'b0;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    @(posedge hclk);
    if (!hreadyout || hresp) begin
      fail("back-to-back read not answered at once");
    end
    expect_value("read after write", hrdata, 32'h0000_000B);
    #1;
  endtask

  task automatic test_status();
    logic [31:0] data;
    valid = 8'h5A;
    release_ack = 2'b10;
    engine_rst = 1'b1;
    repeat (4) @(posedge hclk);
    #1;
    check_word(12'h010, 32'h0005_5A00);
    engine_rst = 1'b0;
    release_ack = 2'b01;
    valid = 8'hC3;
    // Skip toggles set sticky bits
    skip_toggle = 8'h81;
    repeat (4) @(posedge hclk);
    #1;
    skip_toggle = 8'h80;
    repeat (4) @(posedge hclk);
    #1;
    check_word(12'h010, 32'h0002_C381);
    write_word(12'h010, 32'h0000_0001);
    check_word(12'h010, 32'h0002_C380);
    write_word(12'h010, 32'hFFFF_FFFF);
    check_word(12'h010, 32'h0002_C300);
    skip_toggle = 8'h00;
    repeat (4) @(posedge hclk);
    #1;
    read_word(12'h010, data);
    expect_value("skip after toggle", data, 32'h0002_C380);
    write_word(12'h010, 32'h0000_0080);
    release_ack = 2'b00;
    valid = 8'h00;
    repeat (4) @(posedge hclk);
    #1;
    check_word(12'h010, 32'h0000_0000);
  endtask

  task automatic test_rounds();
    logic [15:0] values [5] = '{16'd1, 16'd2, 16'd1234, 16'h8000, 16'hFFFF};
    foreach (values[i]) begin
      rounds_gray = to_gray(values[i]);
      repeat (4) @(posedge hclk);
      #1;
      check_word(12'h014, {16'd0, values[i]});
    end
    rounds_gray = 16'd0;
  endtask

  // Configuration capture and the stability of the hold register
  task automatic capture_config(output logic [TAPS+15:0] data);
    @(posedge clk_adp);
    cfg_req = 1'b1;
    while (!cfg_ack_adp[1]) begin
      @(posedge clk_adp);
    end
    data = cfg_data;
    // Hold the request a while and watch the hold register
    repeat (20) begin
      @(posedge clk_adp);
      if (cfg_data !== data) begin
        fail("hold register changed while the request was high");
      end
    end
    cfg_req = 1'b0;
    while (cfg_ack_adp[1]) begin
      @(posedge clk_adp);
    end
  endtask

  task automatic test_config();
    logic [TAPS+15:0] data;
    write_word(12'h000, 32'h0000_0001);
    write_word(12'h004, 32'h0000_0D07);
    write_word(12'h008, 32'h0000_0003);
    write_word(12'h00C, 32'h0012_3456);
    fork
      capture_config(data);
      begin
        repeat (6) @(posedge hclk);
        #1;
        write_word(12'h004, 32'h0000_0102);
        write_word(12'h00C, 32'h0000_00FF);
      end
    join
    if (data !== {24'h12_3456, 5'd3, 5'd13, 5'd7, 1'b1}) begin
      fail($sformatf("configuration 0x%h", data));
    end
    capture_config(data);
    if (data !== {24'h00_00FF, 5'd3, 5'd1, 5'd2, 1'b1}) begin
      fail($sformatf("second configuration 0x%h", data));
    end
    write_word(12'h000, 32'h0000_0000);
    write_word(12'h004, 32'h0000_1212);
    write_word(12'h008, 32'h0000_0000);
    write_word(12'h00C, 32'h00FF_FFFF);
  endtask

  // Coefficient window
  task automatic test_window();
    logic [31:0] data;
    logic resp;
    int waits;
    int earlier;
    for (int pair = 0; pair < 8; pair++) begin
      for (int tap = 0; tap < 32; tap++) begin
        store[pair][tap] = 16'($urandom);
      end
    end
    store[3][5] = 16'h8001;
    store[6][23] = 16'h7FFE;
    window_read(3'd3, 5'd5, data, resp, waits);
    if (resp || data !== 32'hFFFF_8001) begin
      fail($sformatf("window pair 3 tap 6: 0x%08h resp %0d", data, resp));
    end
    if (waits < 4 || waits > 20) begin
      fail($sformatf("window answer after %0d waits", waits));
    end
    window_read(3'd6, 5'd23, data, resp, waits);
    if (resp || data !== 32'h0000_7FFE) begin
      fail($sformatf("window pair 6 tap 24: 0x%08h", data));
    end
    for (int i = 0; i < 12; i++) begin
      logic [2:0] pair;
      logic [4:0] tap;
      pair = 3'($urandom);
      tap = 5'($urandom_range(0, TAPS - 1));
      window_read(pair, tap, data, resp, waits);
      if (resp || data !== {{16{store[pair][tap][15]}}, store[pair][tap]}) begin
        fail($sformatf("window pair %0d tap %0d: 0x%08h", pair, tap + 1, data));
      end
    end
    // Taps above TAPS read zero without a request
    earlier = answers;
    for (int tap = TAPS; tap < 32; tap++) begin
      window_read(3'd1, 5'(tap), data, resp, waits);
      if (resp || data !== 32'd0 || waits > 1) begin
        fail($sformatf("window tap %0d: 0x%08h resp %0d waits %0d", tap + 1, data, resp, waits));
      end
    end
    if (answers != earlier) begin
      fail("window request raised for a tap above TAPS");
    end
    // An invalid pair reads zero
    pair_valid[2] = 1'b0;
    window_read(3'd2, 5'd0, data, resp, waits);
    if (resp || data !== 32'd0) begin
      fail("invalid pair did not read zero");
    end
    pair_valid[2] = 1'b1;
  endtask

  task automatic test_window_errors();
    logic [31:0] data;
    logic resp;
    int waits;
    int earlier;
    // Engine in reset at the start
    engine_rst = 1'b1;
    repeat (4) @(posedge hclk);
    #1;
    earlier = answers;
    window_read(3'd0, 5'd0, data, resp, waits);
    if (!resp || waits > 3) begin
      fail($sformatf("window in engine reset: resp %0d waits %0d", resp, waits));
    end
    if (win_req) begin
      fail("window request raised in engine reset");
    end
    engine_rst = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    // Engine reset during the access
    answer_delay = 40;
    fork
      window_read(3'd0, 5'd1, data, resp, waits);
      begin
        repeat (8) @(posedge hclk);
        engine_rst = 1'b1;
        repeat (8) @(posedge hclk);
        engine_rst = 1'b0;
      end
    join
    if (!resp) begin
      fail("engine reset during a window read not answered with ERROR");
    end
    repeat (20) @(posedge hclk);
    #1;
    // No answer within 64 cycles, then a late answer while the next access waits
    answer_delay = 150;
    ack_hold = 30;
    window_read(3'd4, 5'd2, data, resp, waits);
    if (!resp || waits < 64 || waits > 70) begin
      fail($sformatf("time-out: resp %0d after %0d waits", resp, waits));
    end
    answer_delay = 4;
    window_read(3'd5, 5'd9, data, resp, waits);
    if (resp || data !== {{16{store[5][9][15]}}, store[5][9]}) begin
      fail($sformatf("access after a late answer: 0x%08h resp %0d", data, resp));
    end
    ack_hold = 0;
    // An answer with the wrong sequence bit is never taken
    wrong_seq = 1'b1;
    window_read(3'd5, 5'd10, data, resp, waits);
    if (!resp) begin
      fail("answer with the wrong sequence bit was taken");
    end
    wrong_seq = 1'b0;
    repeat (20) @(posedge hclk);
    #1;
    window_read(3'd5, 5'd10, data, resp, waits);
    if (resp || data !== {{16{store[5][10][15]}}, store[5][10]}) begin
      fail("window read after a rejected answer");
    end
  endtask

  // Store clear handshake
  task automatic test_clear();
    logic [31:0] data;
    int earlier;
    earlier = clears;
    write_word(12'h000, 32'h0000_0002);
    read_word(12'h000, data);
    if (data[1] !== 1'b1) begin
      fail("CTRL.CLEAR not read as 1 while pending");
    end
    // A second write during the handshake is queued
    repeat (3) @(posedge hclk);
    #1;
    write_word(12'h000, 32'h0000_0002);
    repeat (60) @(posedge hclk);
    #1;
    read_word(12'h000, data);
    if (data[1] !== 1'b0) begin
      fail("CTRL.CLEAR still 1 after the clear");
    end
    if (clears != earlier + 2) begin
      fail($sformatf("%0d clears for two writes", clears - earlier));
    end
  endtask

  // hresetn in the middle of a window access
  task automatic test_reset_mid_access();
    answer_delay = 100;
    fork
      begin
        hsel = 1'b1;
        haddr = 12'h404;
        htrans = HTRANS_NONSEQ;
        hwrite = 1'b0;
        hsize = SIZE_WORD;
        @(posedge hclk);
        #1;
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
      end
      begin
        repeat (6) @(posedge hclk);
        #1;
        hresetn = 1'b0;
        repeat (5) @(posedge hclk);
        #1;
        if (!hreadyout || hresp || win_req) begin
          fail("window access not ended by hresetn");
        end
        hresetn = 1'b1;
      end
    join
    while (hclk_rst) begin
      @(posedge hclk);
    end
    #1;
    answer_delay = 4;
    test_reset_values();
    repeat (60) @(posedge hclk);
    #1;
  endtask

  initial begin : watchdog
    #2ms;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (3) @(posedge hclk);
    #1;
    test_reset();
    test_reset_values();
    test_read_write();
    test_sizes();
    test_back_to_back();
    test_status();
    test_rounds();
    test_config();
    test_window();
    test_window_errors();
    test_clear();
    test_reset_mid_access();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
