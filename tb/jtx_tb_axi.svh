  // AXI4-LITE MASTER
  logic axi_monitor_on;          // low around an aclk reset edge, where the response timing is not specified
  logic axi_in_reset;            // aclk reset asserted long enough to have taken effect

  function automatic logic committed_address(input logic [11:0] address);
    if (address >= ADDR_CONTROL && address <= ADDR_TEST_SELECT) begin
      return 1'b1;
    end
    return address >= ADDR_TEST_WORD && address < ADDR_TEST_WORD + 12'(8 * lanes);
  endfunction

  // One process drives the master ports. Callers post a request and wait for its reply,
  // which keeps the protocol code in one place.
  logic        request_write;
  logic        request_read;
  logic [11:0] request_write_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [11:0] request_read_address;
  logic [31:0] reply_data;
  longint      reply_taken;
  logic        request_stage;
  settings_t   request_target;
  logic        request_check;
  logic [31:0] request_expected;
  string       request_what;
  int          request_number;
  int          reply_number;

  task automatic axi_transfer(input logic do_write, input logic [11:0] write_address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic do_read, input logic [11:0] read_address,
                              output logic [31:0] read_data, output longint taken_lclk);
    request_write = do_write;
    request_write_address = write_address;
    request_data = data;
    request_strobe = strobe;
    request_read = do_read;
    request_read_address = read_address;
    request_stage = 1'b0;
    request_check = 1'b0;
    request_number++;
    wait (reply_number == request_number);
    read_data = reply_data;
    taken_lclk = reply_taken;
  endtask

  // Both requested channels are driven together and must be taken at the same aclk edge.
  task automatic serve_transfer();
    longint k;
    int     waited;
    logic   ready;
    if (longint'($time) % ACLK_PS < SETTLE_PS) begin
      wait_until(longint'($time) / ACLK_PS * ACLK_PS + SETTLE_PS);
    end
    axi_awaddr = request_write_address;
    axi_wdata = request_data;
    axi_wstrb = request_strobe;
    axi_araddr = request_read_address;
    axi_awvalid = request_write;
    axi_wvalid = request_write;
    axi_arvalid = request_read;
    #(1);
    waited = 0;
    ready = 1'b0;
    while (!ready) begin
      ready = (!request_write || (axi_awready === 1'b1 && axi_wready === 1'b1)) &&
              (!request_read || axi_arready === 1'b1);
      if (!ready) begin
        at_aclk(aclk_now() + 1);
        waited++;
        if (waited > 64) begin
          fail($sformatf("AXI slave not ready for 64 aclk cycles (write 0x%03h %b, read 0x%03h %b)",
                         request_write_address, request_write, request_read_address, request_read));
          ready = 1'b1;
        end
      end
    end
    k = aclk_now();
    at_aclk(k + 1);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    reply_taken = 2 * (k + 1);
    reply_data = axi_rdata;
    if (request_read && request_read_address == ADDR_STATUS) begin
      check_lane_edge(reply_data[STATUS_LANE_EDGE +: 2]);
      reply_data[STATUS_LANE_EDGE +: 2] = 2'b00;
    end
    if (request_write) begin
      if (axi_bvalid !== 1'b1) begin
        fail($sformatf("no write response in the cycle after the write to 0x%03h", request_write_address));
      end else if (axi_bresp !== 2'b00) begin
        fail($sformatf("write response %0d to 0x%03h", axi_bresp, request_write_address));
      end
      if (committed_address(request_write_address)) begin
        staged = write_register(staged, request_write_address, request_data, request_strobe);
      end
      if (request_write_address == ADDR_COMMIT && request_data[0]) begin
        schedule_commit(reply_taken);
      end
    end
    if (request_read) begin
      if (axi_rvalid !== 1'b1) begin
        fail($sformatf("no read response in the cycle after the read of 0x%03h", request_read_address));
      end else if (axi_rresp !== 2'b00) begin
        fail($sformatf("read response %0d from 0x%03h", axi_rresp, request_read_address));
      end
    end
  endtask

  // Writes every committed register whose staged value differs from the target.
  task automatic serve_stage();
    logic [11:0] address;
    logic [31:0] value;
    for (int i = 0; i < 5 + 2 * lanes; i++) begin
      address = (i < 5) ? ADDR_CONTROL + 12'(4 * i) : ADDR_TEST_WORD + 12'(4 * (i - 5));
      value = register_value(request_target, address);
      if (value != register_value(staged, address)) begin
        request_write = 1'b1;
        request_read = 1'b0;
        request_write_address = address;
        request_data = value;
        request_strobe = 4'hF;
        serve_transfer();
      end
    end
  endtask

  initial begin
    request_number = 0;
    reply_number = 0;
    forever begin
      wait (request_number != reply_number);
      if (request_stage) begin
        serve_stage();
      end else begin
        serve_transfer();
        if (request_check && reply_data !== request_expected) begin
          fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", request_what, reply_data,
                         request_read_address, request_expected));
        end
      end
      reply_number++;
    end
  end

  task automatic axi_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output longint taken_lclk);
    logic [31:0] unused;
    axi_transfer(1'b1, address, data, strobe, 1'b0, 12'h000, unused, taken_lclk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    longint      taken;
    axi_transfer(1'b1, address, data, 4'hF, 1'b0, 12'h000, unused, taken);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    longint taken;
    axi_transfer(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, address, data, taken);
  endtask

  // A write and a read taken at the same aclk edge.
  task automatic axi_write_and_read(input logic [11:0] write_address, input logic [31:0] data,
                                    input logic [11:0] read_address, output logic [31:0] read_data,
                                    output longint taken_lclk);
    axi_transfer(1'b1, write_address, data, 4'hF, 1'b1, read_address, read_data, taken_lclk);
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    request_write = 1'b0;
    request_read = 1'b1;
    request_read_address = address;
    request_stage = 1'b0;
    request_check = 1'b1;
    request_expected = expected;
    request_what = what;
    request_number++;
    wait (reply_number == request_number);
  endtask

  task automatic axi_stage(input settings_t target);
    request_stage = 1'b1;
    request_target = target;
    request_number++;
    wait (reply_number == request_number);
  endtask

  task automatic axi_commit(output longint taken_lclk);
    axi_write_strobe(ADDR_COMMIT, 32'h1, 4'hF, taken_lclk);
  endtask

  // Stages the target and commits it so that the commit is taken in lclk cycle at_or_after or just after.
  task automatic commit_at(input settings_t target, input longint at_or_after, output longint taken_lclk);
    axi_stage(target);
    at_lclk(at_or_after - 1);
    axi_commit(taken_lclk);
  endtask

  task automatic read_status(output logic [31:0] value);
    axi_read(ADDR_STATUS, value);
  endtask

  // PROTOCOL MONITOR
  // Sampled 50 ps before each aclk edge, so it sees the settled values of the cycle that ends there.
  logic expect_bvalid;
  logic expect_rvalid;

  initial begin
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    axi_monitor_on = 1'b0;
    axi_in_reset = 1'b0;
    expect_bvalid = 1'b0;
    expect_rvalid = 1'b0;
    for (longint k = 1; ; k++) begin
      wait_until(k * ACLK_PS - 50);
      if (axi_in_reset) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
          fail("an AXI ready output is high during aclk reset");
        end
      end
      if (axi_monitor_on) begin
        if (axi_bvalid !== expect_bvalid) begin
          fail($sformatf("axi_bvalid is %b where the handshakes give %b", axi_bvalid, expect_bvalid));
        end
        if (axi_rvalid !== expect_rvalid) begin
          fail($sformatf("axi_rvalid is %b where the handshakes give %b", axi_rvalid, expect_rvalid));
        end
        if (axi_bvalid === 1'b1 && (axi_awready !== 1'b0 || axi_wready !== 1'b0)) begin
          fail("write channel ready while a write response waits");
        end
        if (axi_rvalid === 1'b1 && axi_arready !== 1'b0) begin
          fail("read channel ready while a read response waits");
        end
      end
      expect_bvalid = (axi_bvalid === 1'b1 && axi_bready !== 1'b1) ||
                      (axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1);
      expect_rvalid = (axi_rvalid === 1'b1 && axi_rready !== 1'b1) ||
                      (axi_arvalid && axi_arready === 1'b1);
    end
  end
