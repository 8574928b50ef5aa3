// Command sender: one four-phase request at a time to one of eight lanes.
// The bundle is loaded a cycle before the request rises and is held until the
// acknowledge has been seen. A request that is dropped without an acknowledge
// (time-out or abandon) is followed by a guard time in which the bundle stays
// as it was and nothing else is raised. Snapshot commands have priority over
// coefficient transfers.

module npd_engine_sender (
  input  logic        clk,
  input  logic        rst,

  // snapshot client
  input  logic        snap_req,
  input  logic [2:0]  snap_lane,
  output logic        snap_take,
  output logic        snap_acked,
  output logic        snap_finish,

  // transfer client
  input  logic        xfer_req,
  input  logic [2:0]  xfer_lane,
  input  logic [1:0]  xfer_op,
  input  logic [4:0]  xfer_tap,
  input  logic [11:0] xfer_coef,
  input  logic        xfer_abandon,
  output logic        xfer_take,
  output logic        xfer_finish,

  // result of the finished command, with snap_finish or xfer_finish
  output logic        finish_ok,

  input  logic [1:0]  released,
  input  logic [7:0]  ack,
  output logic [7:0]  cmd_req,
  output logic [1:0]  cmd_op,
  output logic [4:0]  cmd_tap,
  output logic [11:0] cmd_coef,

  output logic [1:0]  port_busy,
  output logic        guarding,
  output logic        serving_xfer,
  output logic        active
);

  localparam logic [1:0] OP_SNAPSHOT = 2'b01;
  localparam int         TIMEOUT = 64;
  localparam int         GUARD = 8;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT_ACK,
    WAIT_FALL,
    HOLD
  } state_t;

  state_t     state;
  logic [2:0] lane;
  logic       client_xfer;
  logic [5:0] count;
  logic       lane_ack;
  logic       abandon;
  logic       expired;

  assign lane_ack = ack[lane];
  assign abandon = released[lane[2]] || (client_xfer && xfer_abandon);
  assign expired = count == 6'(TIMEOUT - 1);

  assign guarding = state == HOLD;
  assign serving_xfer = state != IDLE && state != HOLD && client_xfer;
  assign active = state != IDLE;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_busy[p] = state != IDLE && state != HOLD && lane[2] == 1'(p);
    end
  end

  // Handshake sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      lane <= '0;
      client_xfer <= 1'b0;
      count <= '0;
      cmd_req <= '0;
      snap_take <= 1'b0;
      snap_acked <= 1'b0;
      snap_finish <= 1'b0;
      xfer_take <= 1'b0;
      xfer_finish <= 1'b0;
      finish_ok <= 1'b0;
    end else begin
      snap_take <= 1'b0;
      snap_acked <= 1'b0;
      snap_finish <= 1'b0;
      xfer_take <= 1'b0;
      xfer_finish <= 1'b0;
      finish_ok <= 1'b0;
      count <= count + 6'd1;
      case (state)
        IDLE: begin
          count <= '0;
          if (snap_req) begin
            state <= LOAD;
            lane <= snap_lane;
            client_xfer <= 1'b0;
            snap_take <= 1'b1;
          end else if (xfer_req) begin
            state <= LOAD;
            lane <= xfer_lane;
            client_xfer <= 1'b1;
            xfer_take <= 1'b1;
          end
        end
        LOAD: begin
          // The lane's last acknowledge must have fallen before a new request.
          if (abandon || expired) begin
            state <= IDLE;
            snap_finish <= !client_xfer;
            xfer_finish <= client_xfer;
          end else if (!lane_ack) begin
            state <= WAIT_ACK;
            count <= '0;
            cmd_req[lane] <= 1'b1;
          end
        end
        WAIT_ACK: begin
          // A time-out wins over an acknowledge seen in the same cycle.
          if (expired || (abandon && !lane_ack)) begin
            state <= HOLD;
            count <= '0;
            cmd_req[lane] <= 1'b0;
            snap_finish <= !client_xfer;
            xfer_finish <= client_xfer;
          end else if (lane_ack) begin
            state <= WAIT_FALL;
            count <= '0;
            cmd_req[lane] <= 1'b0;
            snap_acked <= !client_xfer;
          end
        end
        WAIT_FALL: begin
          if (!lane_ack) begin
            state <= IDLE;
            snap_finish <= !client_xfer;
            xfer_finish <= client_xfer;
            finish_ok <= 1'b1;
          end else if (abandon || expired) begin
            state <= IDLE;
            snap_finish <= !client_xfer;
            xfer_finish <= client_xfer;
          end
        end
        HOLD: begin
          if (count == 6'(GUARD - 1)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Bundle, loaded only from IDLE so that it is held through the guard time
  always_ff @(posedge clk) begin
    if (state == IDLE && !rst) begin
      if (snap_req) begin
        cmd_op <= OP_SNAPSHOT;
        cmd_tap <= '0;
        cmd_coef <= '0;
      end else if (xfer_req) begin
        cmd_op <= xfer_op;
        cmd_tap <= xfer_tap;
        cmd_coef <= xfer_coef;
      end
    end
  end

endmodule
