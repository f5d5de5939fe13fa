  // AXI4-LITE MASTER
  logic axi_monitor_on;          // low around an aclk reset edge, where the response timing is not specified
  logic axi_in_reset;            // aclk reset asserted long enough to have taken effect

  function automatic logic committed_address(input logic [11:0] address);
    if (address >= ADDR_CONTROL && address <= ADDR_TEST_SELECT) begin
      return 1'b1;
    end
    return address >= ADDR_TEST_WORD && address < ADDR_TEST_WORD + 12'(8 * lanes);
  endfunction

  // IDLE WRITE PAYLOAD
  // AXI lets a master drive any payload on a channel while its valid is low. The bench drives a
  // listed or random address, random data and every strobe in each such cycle, 50 ps after the aclk
  // edge, so that a write taken without its handshakes changes a register that is read back later.
  localparam longint IDLE_PAYLOAD_PS = 50;

  logic [31:0] idle_payload_state;

  function automatic logic [31:0] idle_payload_next();
    logic [31:0] x;
    x = idle_payload_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    idle_payload_state = x;
    return x;
  endfunction

  // Seven in eight are a listed register, from ID to the last lane's TEST_WORD_HIGH.
  function automatic void drive_idle_address();
    logic [31:0] x;
    int          choice;
    x = idle_payload_next();
    choice = int'(x[15:8]) % (9 + 2 * lanes);
    if (x[2:0] == 3'd0) begin
      axi_awaddr = x[27:16];
    end else if (choice < 9) begin
      axi_awaddr = ADDR_ID + 12'(4 * choice);
    end else begin
      axi_awaddr = ADDR_TEST_WORD + 12'(4 * (choice - 9));
    end
  endfunction

  function automatic void drive_idle_data();
    axi_wdata = idle_payload_next();
    axi_wstrb = 4'hF;
  endfunction

  initial begin
    idle_payload_state = 32'h6A09_E667;
    #(1);
    idle_payload_state = idle_payload_state ^ 32'(seed * 32'h85EB_CA6B);
    if (idle_payload_state == '0) begin
      idle_payload_state = 32'h1;
    end
    for (longint k = 0; ; k++) begin
      wait_until(k * ACLK_PS + IDLE_PAYLOAD_PS);
      if (axi_awvalid !== 1'b1) begin
        drive_idle_address();
      end
      if (axi_wvalid !== 1'b1) begin
        drive_idle_data();
      end
    end
  end

  // One process drives the master ports. Callers post a request and wait for its reply,
  // which keeps the protocol code in one place.
  logic        request_write;
  logic        request_read;
  logic        request_split;
  logic        request_from_idle;
  int          request_address_cycle;
  int          request_data_cycle;
  logic [11:0] request_write_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [11:0] request_read_address;
  logic [31:0] reply_data;
  longint      reply_taken;
  logic        reply_answered;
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
    request_split = 1'b0;
    request_stage = 1'b0;
    request_check = 1'b0;
    request_what = "";
    request_number++;
    wait (reply_number == request_number);
    read_data = reply_data;
    taken_lclk = reply_taken;
  endtask

  // Each requested channel keeps its valid high until its own handshake, so a slave may take the
  // address, the data and the read in any cycles. The write is taken with the later of its two.
  task automatic serve_transfer();
    logic   address_wait;
    logic   data_wait;
    logic   read_wait;
    logic   address_now;
    logic   data_now;
    logic   read_now;
    longint k;
    int     waited;
    if (longint'($time) % ACLK_PS < SETTLE_PS) begin
      wait_until(longint'($time) / ACLK_PS * ACLK_PS + SETTLE_PS);
    end
    if (request_write) begin
      axi_awaddr = request_write_address;
      axi_wdata = request_data;
      axi_wstrb = request_strobe;
    end
    axi_araddr = request_read_address;
    axi_awvalid = request_write;
    axi_wvalid = request_write;
    axi_arvalid = request_read;
    address_wait = request_write;
    data_wait = request_write;
    read_wait = request_read;
    #(1);

    // HANDSHAKES
    waited = 0;
    while (address_wait || data_wait || read_wait) begin
      address_now = address_wait && axi_awready === 1'b1;
      data_now = data_wait && axi_wready === 1'b1;
      read_now = read_wait && axi_arready === 1'b1;
      k = aclk_now();
      at_aclk(k + 1);
      if (address_now) begin
        address_wait = 1'b0;
        axi_awvalid = 1'b0;
        drive_idle_address();
      end
      if (data_now) begin
        data_wait = 1'b0;
        axi_wvalid = 1'b0;
        drive_idle_data();
      end
      if (read_now) begin
        read_wait = 1'b0;
        axi_arvalid = 1'b0;
      end
      if ((address_now || data_now) && !address_wait && !data_wait) begin
        reply_taken = 2 * (k + 1);
        if (axi_bvalid !== 1'b1) begin
          fail($sformatf("no write response in the cycle after the write to 0x%03h", request_write_address));
        end else if (axi_bresp !== 2'b00) begin
          fail($sformatf("write response %0d to 0x%03h", axi_bresp, request_write_address));
        end
      end
      if (read_now) begin
        if (!request_write) begin
          reply_taken = 2 * (k + 1);
        end
        reply_data = axi_rdata;
        if (axi_rvalid !== 1'b1) begin
          fail($sformatf("no read response in the cycle after the read of 0x%03h", request_read_address));
        end else if (axi_rresp !== 2'b00) begin
          fail($sformatf("read response %0d from 0x%03h", axi_rresp, request_read_address));
        end
        if (request_read_address == ADDR_STATUS) begin
          check_lane_edge(reply_data[STATUS_LANE_EDGE +: 2], request_what);
          reply_data[STATUS_LANE_EDGE +: 2] = 2'b00;
        end
      end
      waited++;
      if (waited > 64 && (address_wait || data_wait || read_wait)) begin
        fail($sformatf("AXI slave gave no handshake for 64 aclk cycles (write 0x%03h, address %b, data %b, read 0x%03h %b)",
                       request_write_address, address_wait, data_wait, request_read_address, read_wait));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        drive_idle_address();
        drive_idle_data();
        reply_taken = 2 * (k + 1);
        return;
      end
    end

    // BENCH COPIES
    if (request_write) begin
      if (committed_address(request_write_address)) begin
        staged = write_register(staged, request_write_address, request_data, request_strobe);
      end
      if (request_write_address == ADDR_COMMIT && request_data[0]) begin
        schedule_commit(reply_taken);
      end
    end
  endtask

  // The address and the data are offered from their own aclk cycles and each valid stays high until
  // its own handshake. The response is due in the cycle after the later one. Cycles count from the
  // request, or with request_from_idle from the first cycle in which both ready outputs are high.
  task automatic serve_split_write();
    logic address_done;
    logic data_done;
    logic address_now;
    logic data_now;
    int   waited;
    if (longint'($time) % ACLK_PS < SETTLE_PS) begin
      wait_until(longint'($time) / ACLK_PS * ACLK_PS + SETTLE_PS);
    end
    address_done = 1'b0;
    data_done = 1'b0;
    reply_answered = 1'b0;
    waited = 0;
    #(1);
    while (request_from_idle && !(axi_awready === 1'b1 && axi_wready === 1'b1) && waited <= 64) begin
      at_aclk(aclk_now() + 1);
      waited++;
    end
    if (waited > 64) begin
      fail($sformatf("split write to 0x%03h: write channel not ready for 64 aclk cycles", request_write_address));
      return;
    end
    for (int c = 0; !(address_done && data_done); c++) begin
      if (!address_done && c >= request_address_cycle) begin
        axi_awaddr = request_write_address;
        axi_awvalid = 1'b1;
      end
      if (!data_done && c >= request_data_cycle) begin
        axi_wdata = request_data;
        axi_wstrb = request_strobe;
        axi_wvalid = 1'b1;
      end
      #(1);
      address_now = axi_awvalid && axi_awready === 1'b1;
      data_now = axi_wvalid && axi_wready === 1'b1;
      at_aclk(aclk_now() + 1);
      if (address_now) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
        drive_idle_address();
      end
      if (data_now) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
        drive_idle_data();
      end
      if (c > 64 + request_address_cycle + request_data_cycle) begin
        fail($sformatf("split write to 0x%03h: no handshake for 64 aclk cycles (address %b, data %b)",
                       request_write_address, address_done, data_done));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        drive_idle_address();
        drive_idle_data();
        return;
      end
    end
    reply_taken = 2 * aclk_now();

    // RESPONSE
    waited = 0;
    while (axi_bvalid !== 1'b1 && waited < 16) begin
      at_aclk(aclk_now() + 1);
      waited++;
    end
    if (axi_bvalid !== 1'b1) begin
      fail($sformatf("split write to 0x%03h (address in cycle %0d, data in cycle %0d): no write response within 16 aclk cycles of the second handshake",
                     request_write_address, request_address_cycle, request_data_cycle));
      return;
    end
    if (waited > 0) begin
      fail($sformatf("split write to 0x%03h: write response %0d aclk cycles after the cycle after the second handshake",
                     request_write_address, waited));
    end
    if (axi_bresp !== 2'b00) begin
      fail($sformatf("write response %0d to 0x%03h", axi_bresp, request_write_address));
    end
    reply_answered = 1'b1;
    if (committed_address(request_write_address)) begin
      staged = write_register(staged, request_write_address, request_data, request_strobe);
    end
    if (request_write_address == ADDR_COMMIT && request_data[0]) begin
      schedule_commit(reply_taken);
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
      end else if (request_split) begin
        serve_split_write();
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
    request_split = 1'b0;
    request_stage = 1'b0;
    request_check = 1'b1;
    request_expected = expected;
    request_what = what;
    request_number++;
    wait (reply_number == request_number);
  endtask

  // Answered is low where the slave gave no response.
  task automatic axi_write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_cycle, input int data_cycle, input logic from_idle,
                                 output logic answered);
    request_write = 1'b1;
    request_read = 1'b0;
    request_write_address = address;
    request_data = data;
    request_strobe = strobe;
    request_address_cycle = address_cycle;
    request_data_cycle = data_cycle;
    request_from_idle = from_idle;
    request_split = 1'b1;
    request_stage = 1'b0;
    request_check = 1'b0;
    request_number++;
    wait (reply_number == request_number);
    answered = reply_answered;
  endtask

  task automatic axi_stage(input settings_t target);
    request_split = 1'b0;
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
  // A write is taken in the cycle of the later of its address and data handshakes.
  logic expect_bvalid;
  logic expect_rvalid;
  logic address_held;            // address handshake done, data not yet
  logic data_held;
  logic address_now;
  logic data_now;
  logic write_taken;
  logic held_ready_seen;         // reported once a write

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
    address_held = 1'b0;
    data_held = 1'b0;
    held_ready_seen = 1'b0;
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
        if (!held_ready_seen && ((address_held && axi_awready !== 1'b0) || (data_held && axi_wready !== 1'b0))) begin
          fail($sformatf("axi_%0sready is high again while the slave holds the %0s of a write", address_held ? "aw" : "w",
                         address_held ? "address" : "data"));
          held_ready_seen = 1'b1;
        end
      end
      address_now = axi_awvalid && axi_awready === 1'b1;
      data_now = axi_wvalid && axi_wready === 1'b1;
      write_taken = (address_now || data_now) && (address_now || address_held) && (data_now || data_held);
      expect_bvalid = (axi_bvalid === 1'b1 && axi_bready !== 1'b1) || write_taken;
      address_held = (address_held || address_now) && !write_taken && aclk_rst_n;
      data_held = (data_held || data_now) && !write_taken && aclk_rst_n;
      if (write_taken) begin
        held_ready_seen = 1'b0;
      end
      expect_rvalid = (axi_rvalid === 1'b1 && axi_rready !== 1'b1) ||
                      (axi_arvalid && axi_arready === 1'b1);
    end
  end
