// AHB-Lite master, single 32-bit transfers

localparam realtime SETTLE = 0.001;
localparam int AHB_HANG_CYCLES = 200;
localparam int WINDOW_ERROR_CYCLES = 64;

realtime ahb_address_time;
event ahb_address_event;
int ahb_last_waits;

// One process makes every transfer, and the tasks below only queue a request
// to it. This keeps one copy of the bus code, which Verilator would otherwise
// inline at every call.
bit request_write;
logic [11:0] request_address;
logic [31:0] request_wdata;
logic [2:0] request_size;
bit request_trajectory;
string request_label;
logic [31:0] result_data;
bit result_error;
int requests_made = 0;
int requests_done = 0;

// Drive at the falling edge, look 1 ps later, so that every value seen is the
// one that the next rising edge samples.
initial begin : ahb_master
  int stalls;
  bit error_started;
  forever begin
    wait (requests_made != requests_done);

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = request_address;
    ahb_hwrite = request_write;
    ahb_hsize = request_size;
    #(SETTLE);
    stalls = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hreadyout !== 1'b0) begin
        fail($sformatf("ahb_hreadyout is %b before the address phase of 0x%03h", ahb_hreadyout, request_address));
      end
      stalls++;
      if (stalls > AHB_HANG_CYCLES) begin
        fatal($sformatf("AHB address phase of 0x%03h never accepted", request_address));
      end
      @(negedge hclk);
      #(SETTLE);
    end
    @(posedge hclk);
    ahb_address_time = $realtime;
    -> ahb_address_event;

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = request_write ? request_wdata : 32'h0;
    #(SETTLE);
    stalls = 0;
    error_started = 1'b0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hreadyout !== 1'b0) begin
        fail($sformatf("ahb_hreadyout is %b in the data phase of 0x%03h", ahb_hreadyout, request_address));
      end
      if (ahb_hresp === 1'b1) begin
        error_started = 1'b1;
      end else if (error_started) begin
        fail($sformatf("ERROR response of 0x%03h withdrawn before its second cycle", request_address));
      end
      stalls++;
      if (stalls > AHB_HANG_CYCLES) begin
        fatal($sformatf("AHB transfer to 0x%03h hung: ahb_hreadyout low for %0d hclk cycles", request_address,
                        stalls));
      end
      @(negedge hclk);
      #(SETTLE);
    end
    result_data = ahb_hrdata;
    result_error = (ahb_hresp === 1'b1);
    if ($isunknown(ahb_hresp)) begin
      fail($sformatf("ahb_hresp is %b at the end of 0x%03h", ahb_hresp, request_address));
    end
    if (result_error && !error_started) begin
      fail($sformatf("one-cycle ERROR response to 0x%03h", request_address));
    end
    if (!result_error && error_started) begin
      fail($sformatf("ERROR response to 0x%03h ended with OKAY", request_address));
    end
    if (!request_write && !result_error && $isunknown(result_data)) begin
      fail($sformatf("read of 0x%03h returned %h", request_address, result_data));
    end
    ahb_last_waits = stalls;
    if (request_trajectory && !result_error) begin
      trajectory_check(int'(request_address[9:7]) / 4, int'(request_address[6:2]) + 1, result_data[15:0],
                       request_label);
    end
    @(posedge hclk);
    requests_done++;
  end
end

task automatic ahb_request(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input logic [2:0] size, input bit trajectory, input string label,
                           output logic [31:0] rdata, output bit error);
  while (requests_made != requests_done) begin
    @(negedge hclk);
  end
  request_write = write;
  request_address = address;
  request_wdata = wdata;
  request_size = size;
  request_trajectory = trajectory;
  request_label = label;
  requests_made++;
  wait (requests_done == requests_made);
  rdata = result_data;
  error = result_error;
endtask

task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
  ahb_request(write, address, wdata, size, 1'b0, "", rdata, error);
endtask

task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
  ahb_transfer(1'b0, address, 32'h0, 3'b010, data, error);
endtask

task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
  logic [31:0] unused;
  ahb_transfer(1'b1, address, data, 3'b010, unused, error);
endtask

task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
  bit error;
  ahb_read(address, data, error);
  if (error) begin
    fail($sformatf("ERROR response reading 0x%03h", address));
  end
endtask

task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
  bit error;
  ahb_write(address, data, error);
  if (error) begin
    fail($sformatf("ERROR response writing 0x%03h", address));
  end
endtask

task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input string label);
  logic [31:0] data;
  reg_read(address, data);
  if ((data & mask) !== (expected & mask)) begin
    fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", label, address, data, expected, mask));
  end
endtask

function automatic logic [11:0] coef_address(int pair, int tap);
  return ADDR_COEF | 12'(pair << 7) | 12'((tap - 1) << 2);
endfunction

// Window read: the word comes back sign-extended, or ERROR
function automatic void check_window_answer(int pair, int tap, logic [31:0] data, bit error);
  if (!error && data[31:16] !== {16{data[15]}}) begin
    fail($sformatf("window pair %0d tap %0d reads %h, not sign-extended", pair, tap, data));
  end
  if (!error && ahb_last_waits > WINDOW_ERROR_CYCLES + 4) begin
    fail($sformatf("window pair %0d tap %0d answered OKAY after %0d wait states", pair, tap, ahb_last_waits));
  end
endfunction

task automatic coef_read(input int pair, input int tap, output logic [15:0] word, output bit error);
  logic [31:0] data;
  ahb_read(coef_address(pair, tap), data, error);
  word = data[15:0];
  check_window_answer(pair, tap, data, error);
endtask

task automatic coef_read_ok(input int pair, input int tap, output logic [15:0] word);
  bit error;
  coef_read(pair, tap, word, error);
  if (error) begin
    fail($sformatf("window pair %0d tap %0d: ERROR with the engine running", pair, tap));
  end
endtask
