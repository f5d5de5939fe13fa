// AXI4-Lite registers with staged, pending and in-force copies and the commit handshake to lclk.
module jtx_regs #(
  parameter int LANES = 4
) (
  input  logic                 aclk,
  input  logic                 aclk_reset,
  input  logic                 lclk,
  input  logic                 lclk_reset,
  input  logic                 test_enable,

  // AXI4-Lite slave
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  output logic [1:0]           axi_bresp,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  input  logic [11:0]          axi_araddr,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,

  // status and slot control
  input  logic                 slot_load,
  input  logic                 read_load,
  input  logic                 aligned,
  input  logic                 sysref_error_event,
  input  logic                 overflow,            // dclk
  input  logic [31:0]          drop_count,          // dclk
  input  logic [1:0]           lane_edge_status,    // aclk
  output logic                 overflow_clear,      // aclk, one cycle high per clear

  // settings in force, lclk
  output logic                 link_enable,
  output logic                 realign,
  output logic [1:0]           lane_edge,
  output logic                 lane_decide,         // one cycle after a commit that carries lane_edge 3 is taken
  output logic [15:0]          fill_code,
  output logic [LANES-1:0]     lane_enable,
  output logic [31:0]          marker,
  output logic [4*LANES-1:0]   lane_number,
  output logic [2*LANES-1:0]   test_select,
  output logic [40*LANES-1:0]  test_word
);

  // REGISTER MAP
  // Committed registers in word order: CONTROL, FILL_CODE, MARKER, LANE_NUMBER, TEST_SELECT,
  // then TEST_WORD_LOW and TEST_WORD_HIGH for each lane.
  localparam int WORDS = 5 + 2 * LANES;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h018;
  localparam logic [11:0] STATUS_ADDRESS = 12'h01C;
  localparam logic [11:0] DROP_COUNT_ADDRESS = 12'h020;
  localparam logic [31:0] ID = {16'h4A54, 8'h01, 8'(LANES)};
  localparam int READ_BITS = LANES + 32 + 4 * LANES + 2 * LANES + 40 * LANES;

  function automatic logic [11:0] word_address(int word);
    if (word < 5) begin
      return 12'(4 + 4 * word);
    end
    return 12'(256 + 4 * (word - 5));
  endfunction

  function automatic logic [31:0] word_mask(int word);
    case (word)
      0: return {14'd0, 2'h3, 8'((1 << LANES) - 1), 8'h03};
      1: return 32'h0000FFFF;
      2: return 32'hFFFFFFFF;
      3: return 32'((64'd1 << (4 * LANES)) - 64'd1);
      4: return 32'((64'd1 << (2 * LANES)) - 64'd1);
      default: return ((word - 5) % 2 == 0) ? 32'hFFFFFFFF : 32'h000000FF;
    endcase
  endfunction

  function automatic logic [31:0] word_reset(int word);
    logic [31:0] numbers;
    numbers = '0;
    for (int l = 0; l < LANES; l++) begin
      numbers[4*l +: 4] = 4'(l);
    end
    case (word)
      0: return {16'd0, 8'((1 << LANES) - 1), 8'h01};
      1: return 32'h00008000;
      2: return 32'h1ACFFC1D;
      3: return numbers;
      default: return 32'd0;
    endcase
  endfunction

  // AXI WRITE CHANNEL
  // Each channel's handshake is held until the other one arrives, since AXI lets the address come
  // before, with or after its data. The write is taken in the cycle that completes the pair.
  logic        write_ready;
  logic        address_held;
  logic        data_held;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        address_taken;
  logic        data_taken;
  logic        write_take;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign axi_awready = write_ready & ~address_held;
  assign axi_wready = write_ready & ~data_held;
  assign axi_bresp = 2'b00;
  assign address_taken = axi_awvalid & axi_awready;
  assign data_taken = axi_wvalid & axi_wready;
  assign write_take = (address_held | address_taken) & (data_held | data_taken);
  assign write_address = address_held ? held_address : axi_awaddr;
  assign write_data = data_held ? held_data : axi_wdata;
  assign write_strobe = data_held ? held_strobe : axi_wstrb;

  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      write_ready <= 1'b0;
      axi_bvalid <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else if (write_take) begin
      write_ready <= 1'b0;
      axi_bvalid <= 1'b1;
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= address_held | address_taken;
      data_held <= data_held | data_taken;
      if (axi_bvalid) begin
        axi_bvalid <= ~axi_bready;
        write_ready <= axi_bready;
      end else begin
        write_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (address_taken) begin
      held_address <= axi_awaddr;
    end
    if (data_taken) begin
      held_data <= axi_wdata;
      held_strobe <= axi_wstrb;
    end
  end

  // STAGED COPY
  // One clock gate per implemented byte applies the write strobes.
  logic [WORDS-1:0][31:0] staged;

  for (genvar w = 0; w < WORDS; w++) begin : gen_word
    localparam logic [11:0] ADDRESS = word_address(w);
    localparam logic [31:0] MASK = word_mask(w);
    localparam logic [31:0] RESET_VALUE = word_reset(w);

    for (genvar b = 0; b < 4; b++) begin : gen_byte
      if (MASK[8*b +: 8] == 8'd0) begin : gen_absent
        assign staged[w][8*b +: 8] = 8'd0;
      end else begin : gen_present
        logic       byte_clk;
        logic [7:0] value;

        jtx_clock_gate byte_gate (
          .clk         (aclk),
          .enable      ((write_take & (write_address == ADDRESS) & write_strobe[b]) | aclk_reset),
          .test_enable (test_enable),
          .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          if (aclk_reset) begin
            value <= RESET_VALUE[8*b +: 8];
          end else begin
            value <= write_data[8*b +: 8] & MASK[8*b +: 8];
          end
        end

        assign staged[w][8*b +: 8] = value;
      end
    end
  end

  // LATE RESET
  // The request and the pending copy are read on lclk, so an aclk reset clears them two aclk cycles
  // after it is first seen here. By then the lclk side has taken the reset through its synchronizer,
  // since the reset pin reaches every endpoint within one aclk period, and never takes reset values
  // as a commit. The late reset ends with the reset, so a commit just after it is kept.
  logic [1:0] reset_delay;
  logic       late_reset;

  always_ff @(posedge aclk) begin
    reset_delay <= {reset_delay[0], aclk_reset};
  end

  assign late_reset = aclk_reset & reset_delay[1];

  // COMMIT AND PENDING COPY
  // The request toggles once per commit; pending reads 1 until lclk returns the same value on
  // its acknowledge toggle, after the read-side fields are in force.
  logic                   request;
  logic                   acknowledge_seen;
  logic                   pending;
  logic                   commit;
  logic                   status_write;
  logic                   pending_clk;
  logic [WORDS-1:0][31:0] pending_copy;
  logic                   sysref_clear;

  assign pending = request != acknowledge_seen;
  assign commit = write_take & (write_address == COMMIT_ADDRESS) & write_data[0] & ~pending;
  assign status_write = write_take & (write_address == STATUS_ADDRESS);

  always_ff @(posedge aclk) begin
    if (late_reset) begin
      request <= 1'b0;
    end else begin
      request <= request ^ commit;
    end
  end

  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      sysref_clear <= 1'b0;
      overflow_clear <= 1'b0;
    end else begin
      sysref_clear <= status_write & write_data[2];
      overflow_clear <= status_write & write_data[3];
    end
  end

  jtx_clock_gate pending_gate (
    .clk         (aclk),
    .enable      (commit | late_reset),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  for (genvar w = 0; w < WORDS; w++) begin : gen_pending
    localparam logic [31:0] RESET_VALUE = word_reset(w);

    always_ff @(posedge pending_clk) begin
      if (late_reset) begin
        pending_copy[w] <= RESET_VALUE;
      end else begin
        pending_copy[w] <= staged[w];
      end
    end
  end

  // STATUS CAPTURE
  logic        acknowledge;
  logic        aligned_seen;
  logic        sysref_error;
  logic        sysref_error_seen;
  logic        overflow_seen;
  logic [31:0] drop_count_seen;

  always_ff @(posedge aclk) begin
    acknowledge_seen <= acknowledge;
    aligned_seen <= aligned;
    sysref_error_seen <= sysref_error;
    overflow_seen <= overflow;
    drop_count_seen <= drop_count;
  end

  // AXI READ CHANNEL
  logic        read_ready;
  logic        read_take;
  logic        read_data_clk;
  logic [31:0] read_word;

  assign read_take = axi_arvalid & read_ready;

  always_comb begin
    read_word = '0;
    if (axi_araddr == 12'h000) begin
      read_word = ID;
    end
    if (axi_araddr == STATUS_ADDRESS) begin
      read_word = {26'd0, lane_edge_status, overflow_seen, sysref_error_seen, aligned_seen, pending};
    end
    if (axi_araddr == DROP_COUNT_ADDRESS) begin
      read_word = drop_count_seen;
    end
    for (int w = 0; w < WORDS; w++) begin
      if (axi_araddr == word_address(w)) begin
        read_word = staged[w];
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else if (read_take) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b1;
    end else if (axi_rvalid) begin
      axi_rvalid <= ~axi_rready;
      read_ready <= axi_rready;
    end else begin
      read_ready <= 1'b1;
    end
  end

  jtx_clock_gate read_data_gate (
    .clk         (aclk),
    .enable      (read_take | aclk_reset),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (aclk_reset) begin
      axi_rdata <= '0;
    end else begin
      axi_rdata <= read_word;
    end
  end

  assign axi_arready = read_ready;
  assign axi_rresp = 2'b00;

  // HANDSHAKE ON LCLK
  // A change is taken at a slot_load while aligned, or at once while unaligned. Its read-side
  // fields wait in the holding copy for the second read_load, because the first belongs to the
  // group before. While aclk is in reset the acknowledge follows the request, so a commit that
  // the reset cancels is never taken; a change already taken still completes.
  logic request_seen;
  logic aclk_reset_seen;
  logic sysref_clear_seen;
  logic sysref_clear_delayed;
  logic taken_request;
  logic waiting_read;
  logic read_armed;
  logic take;
  logic load_read;

  always_ff @(posedge lclk) begin
    request_seen <= request;
    sysref_clear_seen <= sysref_clear;
  end

  jtx_sync aclk_reset_crossing (
    .clk   (lclk),
    .reset (1'b0),
    .d     (aclk_reset),
    .q     (aclk_reset_seen)
  );

  assign take = lclk_reset | ((request_seen != acknowledge) & ~waiting_read & ~aclk_reset_seen & (slot_load | ~aligned));
  assign load_read = waiting_read & ((read_load & read_armed) | ~aligned);

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      waiting_read <= 1'b1;
      read_armed <= 1'b0;
    end else if (take) begin
      waiting_read <= 1'b1;
      read_armed <= 1'b0;
    end else if (load_read) begin
      waiting_read <= 1'b0;
    end else if (read_load) begin
      read_armed <= 1'b1;
    end
  end

  always_ff @(posedge lclk) begin
    if (lclk_reset || aclk_reset_seen) begin
      acknowledge <= request_seen;
      taken_request <= request_seen;
    end else if (take) begin
      taken_request <= request_seen;
    end else if (load_read) begin
      acknowledge <= taken_request;
    end
  end

  // STICKY SYSREF ERROR
  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      sysref_error <= 1'b0;
      sysref_clear_delayed <= 1'b0;
    end else begin
      sysref_error <= sysref_error_event | (sysref_error & ~(sysref_clear_seen & ~sysref_clear_delayed));
      sysref_clear_delayed <= sysref_clear_seen;
    end
  end

  // SETTINGS IN FORCE
  // The lclk copies capture the pending copy through clock gates with no logic in the data path,
  // since the pending copy is steady from the commit until the acknowledge.
  logic                 write_side_clk;
  logic                 holding_clk;
  logic                 read_side_clk;
  logic [READ_BITS-1:0] holding;
  logic [READ_BITS-1:0] read_side;

  jtx_clock_gate write_side_gate (
    .clk         (lclk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (write_side_clk)
  );

  jtx_clock_gate holding_gate (
    .clk         (lclk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  jtx_clock_gate read_side_gate (
    .clk         (lclk),
    .enable      (load_read | lclk_reset),
    .test_enable (test_enable),
    .gated_clk   (read_side_clk)
  );

  always_ff @(posedge write_side_clk) begin
    link_enable <= pending_copy[0][0];
    realign <= pending_copy[0][1];
    lane_edge <= pending_copy[0][17:16];
    fill_code <= pending_copy[1][15:0];
  end

  // A request for a new lane edge decision acts once, when its commit is taken, and not when an
  // lclk reset reloads the same pending copy.
  logic commit_taken;

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      commit_taken <= 1'b0;
    end else begin
      commit_taken <= take;
    end
  end

  assign lane_decide = commit_taken & (lane_edge == 2'd3);

  always_ff @(posedge holding_clk) begin
    holding[READ_BITS-1 -: LANES] <= pending_copy[0][8 +: LANES];
    holding[READ_BITS-LANES-1 -: 32] <= pending_copy[2];
    holding[READ_BITS-LANES-33 -: 4*LANES] <= pending_copy[3][4*LANES-1:0];
    holding[40*LANES +: 2*LANES] <= pending_copy[4][2*LANES-1:0];
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_test_word
    always_ff @(posedge holding_clk) begin
      holding[40*l +: 40] <= {pending_copy[6+2*l][7:0], pending_copy[5+2*l]};
    end
  end

  always_ff @(posedge read_side_clk) begin
    read_side <= holding;
  end

  assign lane_enable = read_side[READ_BITS-1 -: LANES];
  assign marker = read_side[READ_BITS-LANES-1 -: 32];
  assign lane_number = read_side[READ_BITS-LANES-33 -: 4*LANES];
  assign test_select = read_side[40*LANES +: 2*LANES];
  assign test_word = read_side[40*LANES-1:0];

endmodule
