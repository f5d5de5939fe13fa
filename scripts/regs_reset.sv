// Reset race test of jtx_regs alone: aclk and lclk resets, alone and overlapping, against a commit.
`timescale 1ps/1ps

module regs_reset_tb #(
  parameter int LANES = 4
);

  localparam int LCLK_PS = 888;
  localparam int ACLK_PS = 1776;
  localparam int FIRST_EDGE_PS = 4000;      // first rising aclk edge
  localparam int DRIVE_PS = 100;            // AXI inputs change this long after a rising aclk edge
  localparam int SLOT = 528 / LANES + 1;
  localparam int RESET_CYCLES = 4;          // aclk cycles that an aclk reset is held
  localparam int LCLK_RESET_EDGES = 2;      // shortest lclk reset that the reset synchronizer gives
  localparam int REALIGN_LEAD = 20;         // lclk cycles from an lclk reset to the sysref edge that realigns
  localparam int SETTLE_CYCLES = 3 * SLOT;  // lclk cycles from the release to the check
  localparam int COMMIT_LEAD = 20;          // lclk cycles from the commit to its slot_load cycle
  localparam int COMMIT_TIMEOUT = 5 * SLOT;
  localparam int STATUS_CYCLES = 4;         // aclk cycles that STATUS may take to show an event
  localparam int AXI_TIMEOUT = 20;
  localparam int TRIAL_LIMIT_PS = 40 * SLOT * LCLK_PS;

  // The aclk reset times lie 3 ps off the 25 ps grid, so that none falls on an aclk edge at the skews
  // that the script sweeps. A time that does is reported as a failure of the trial.
  localparam int FIRST_OFFSET_PS = -1772;
  localparam int LAST_OFFSET_PS = 3578;
  localparam int OFFSET_STEP_PS = 50;

  // lclk reset positions, in lclk cycles from the aclk edge that takes the commit write
  localparam int FIRST_POSITION = -3;
  localparam int LAST_POSITION_ALIGNED = SLOT + 30;
  localparam int LAST_POSITION_UNALIGNED = 16;
  localparam int POSITION_PHASE_PS = 300;   // lclk reset assertion after the lclk edge

  // lclk side of the aclk reset
  localparam int APERTURE_PS = 20;          // either side of an lclk edge
  localparam int RELEASE_LIMIT_PS = 800;    // latest lclk-side arrival of a release after its aclk edge

  // Overlapping resets at the pins, in quarter lclk cycles. An offset is the aclk_rst_n assertion
  // after the lclk_rst_n assertion, and a release is the lclk_rst_n release after the aclk_rst_n
  // assertion. The lclk_rst_n assertion lies OVERLAP_PHASE_PS after an aclk edge, so that with these
  // steps every pin edge lies at least 78 ps from a clock edge.
  localparam int OVERLAP_STEP_PS = LCLK_PS / 4;
  localparam int OVERLAP_PHASE_PS = 300;
  localparam int FIRST_OVERLAP_OFFSET = -16;
  localparam int LAST_OVERLAP_OFFSET = 16;
  localparam int FIRST_OVERLAP_RELEASE = -8;
  localparam int LAST_OVERLAP_RELEASE = 48;
  localparam int OVERLAP_RELEASE_STEP = 2;
  localparam int SHORTEST_HOLD = 1;         // lclk_rst_n pulse, which the synchronizer stretches to two edges
  localparam int SPECIFIED_RELEASE = 32;    // eight lclk cycles, the specification's release for the reset values
  localparam int OVERLAP_LEAD = 12;         // lclk cycles from the commit write to the lclk_rst_n assertion
  localparam int OVERLAP_SPAN = 40;         // lclk cycles from the commit write that must hold no slot_load

  // aclk_rst_n is held three aclk cycles, the shortest reset in the integration notes (Resets). A pulse
  // that holds no rising aclk edge ends the synchronized reset before the late reset rises, so it
  // leaves the pending copy as it is, and it is not tried here.
  localparam int ACLK_PIN_CYCLES = 3;

  // Register sets, the reset values first
  localparam int RESET_SET = 0;
  localparam int BEFORE_SET = 1;            // in force before the reset
  localparam int PENDING_SET = 2;           // committed shortly before the reset
  localparam int LATER_SET = 3;             // committed after the reset
  localparam int FIELDS = 9;
  localparam int WRITE_SIDE_FIELDS = 4;     // link_enable to fill_code, then the read side
  localparam int WORD_BITS = 40 * LANES;   // widest field

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] FILL_CODE_ADDRESS = 12'h008;
  localparam logic [11:0] MARKER_ADDRESS = 12'h00C;
  localparam logic [11:0] LANE_NUMBER_ADDRESS = 12'h010;
  localparam logic [11:0] TEST_SELECT_ADDRESS = 12'h014;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h018;
  localparam logic [11:0] STATUS_ADDRESS = 12'h01C;

  // DUT PORTS
  logic                 aclk;
  logic                 aclk_reset;
  logic                 aclk_reset_in;
  logic                 lclk;
  logic                 lclk_reset;
  logic                 lclk_reset_in;
  logic [11:0]          axi_awaddr;
  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [31:0]          axi_wdata;
  logic [3:0]           axi_wstrb;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [1:0]           axi_bresp;
  logic                 axi_bvalid;
  logic [11:0]          axi_araddr;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 axi_rvalid;
  logic                 slot_load;
  logic                 read_load;
  logic                 aligned;
  logic                 overflow_clear;
  logic                 link_enable;
  logic                 realign;
  logic [1:0]           lane_edge;
  logic                 lane_decide;
  logic [15:0]          fill_code;
  logic [LANES-1:0]     lane_enable;
  logic [31:0]          marker;
  logic [4*LANES-1:0]   lane_number;
  logic [2*LANES-1:0]   test_select;
  logic [40*LANES-1:0]  test_word;

  jtx_regs #(
    .LANES (LANES)
  ) dut (
    .aclk               (aclk),
    .aclk_reset         (aclk_reset_in),
    .lclk               (lclk),
    .lclk_reset         (lclk_reset_in),
    .test_enable        (1'b0),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (1'b1),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (1'b1),
    .slot_load          (slot_load),
    .read_load          (read_load),
    .aligned            (aligned),
    .sysref_error_event (1'b0),
    .overflow           (1'b0),
    .drop_count         (32'd0),
    .lane_edge_status   (2'd1),
    .overflow_clear     (overflow_clear),
    .link_enable        (link_enable),
    .realign            (realign),
    .lane_edge          (lane_edge),
    .lane_decide        (lane_decide),
    .fill_code          (fill_code),
    .lane_enable        (lane_enable),
    .marker             (marker),
    .lane_number        (lane_number),
    .test_select        (test_select),
    .test_word          (test_word)
  );

  // CLOCKS
  // With skew at 0 every aclk edge is an lclk edge, as the design has them. A skew runs lclk that
  // far ahead of aclk and moves every crossing of the unit. With lclk ahead, acknowledge and the
  // status bits reach aclk one aclk edge sooner. With lclk behind, request and sysref_clear reach
  // lclk one lclk edge sooner, and the pending copy loaded at the same aclk edge as the request is
  // already steady there. Both directions are a toggle handshake over held data, so in a zero-delay
  // simulation they still work and only their latency moves by one cycle.
  int skew;

  task automatic run_aclk();
    aclk = 1'b0;
    #(FIRST_EDGE_PS);
    forever begin
      aclk = 1'b1;
      #(ACLK_PS / 2);
      aclk = 1'b0;
      #(ACLK_PS / 2);
    end
  endtask

  task automatic run_lclk();
    lclk = 1'b0;
    #(FIRST_EDGE_PS - skew);
    forever begin
      lclk = 1'b1;
      #(LCLK_PS / 2);
      lclk = 1'b0;
      #(LCLK_PS / 2);
    end
  endtask

  // Nominal time of lclk edge n on the aclk time base, where even edges meet aclk edges.
  function automatic longint lclk_edge_time(input longint n);
    return FIRST_EDGE_PS + n * LCLK_PS;
  endfunction

  // RESET PINS
  // The overlap trials drive the pins, and the two stages of each reset synchronizer deliver them
  // to the unit as in the block: the reset asserts with its pin and releases on the second clock
  // edge after the pin rises. Every pin edge lies off the clock edges, so no first stage goes
  // metastable, and the sweep's sub-cycle positions give both the two-edge and the three-edge
  // release that a late first stage would. The other trials drive the unit's inputs directly.
  logic       lclk_rst_n;
  logic       aclk_rst_n;
  logic [1:0] lclk_stages;
  logic [1:0] aclk_stages;
  logic       lclk_pin_reset;
  logic       aclk_pin_reset;

  always @(posedge lclk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      lclk_stages <= 2'b00;
    end else begin
      lclk_stages <= {lclk_stages[0], 1'b1};
    end
  end

  always @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      aclk_stages <= 2'b00;
    end else begin
      aclk_stages <= {aclk_stages[0], 1'b1};
    end
  end

  assign lclk_pin_reset = ~lclk_stages[1];
  assign aclk_pin_reset = ~aclk_stages[1];
  assign lclk_reset_in = lclk_reset | lclk_pin_reset;
  assign aclk_reset_in = aclk_reset | aclk_pin_reset;

  // LCLK SIDE OF THE ACLK RESET
  // The script names the one lclk flop of the unit that takes aclk_reset (RESET_ENDPOINT), and the
  // bench replaces it with the first stage below, which sees the reset delay ps after the aclk flops
  // do. An assertion comes from the pin through the reset synchronizer's asynchronous clear and is
  // bounded only by the pin's maximum delay, so either side may see it first. A release leaves that
  // synchronizer on an aclk edge and is timed to the next lclk edge, so it arrives at most
  // RELEASE_LIMIT_PS late.
  int          delay;
  int          seed;
  int          part;
  int          parts;
  logic        lclk_side_reset;
  longint      lclk_side_assert_time;
  logic        first_stage;
  logic [31:0] resolution;
  int          aperture_events;
  int          resolved_new;

  initial begin
    force `RESET_ENDPOINT = first_stage;
  end

  // An assertion that reaches the first stage within APERTURE_PS of its edge leaves it metastable,
  // and it settles to the old or the new value at random before the second stage samples it.
  always @(posedge lclk) begin
    if (lclk_side_assert_time > longint'($time) - APERTURE_PS && lclk_side_assert_time < longint'($time) + APERTURE_PS) begin
      aperture_events++;
      resolution = $random(seed);
      if (resolution[0]) begin
        resolved_new++;
        first_stage <= 1'b1;
      end else begin
        first_stage <= 1'b0;
      end
    end else begin
      first_stage <= lclk_side_reset | aclk_pin_reset;
    end
  end

  // SLOT CONTROL
  // The framer drives these from lclk flops: slot_load one cycle in SLOT, read_load three cycles later.
  // An lclk reset unaligns the link until a sysref edge REALIGN_LEAD cycles or more later, which
  // keeps the slot positions.
  longint cycle;
  longint unaligned_until;
  bit     aligned_mode;
  bit     aligned_next;

  initial begin
    cycle = -1;
    unaligned_until = 0;
    slot_load = 1'b0;
    read_load = 1'b0;
    aligned = 1'b0;
  end

  always @(posedge lclk) begin
    cycle <= cycle + 1;
    aligned_next = aligned_mode && (aligned || (cycle + 1 >= unaligned_until && (cycle + 1) % SLOT == 0));
    if (lclk_reset_in) begin
      unaligned_until <= cycle + 1 + REALIGN_LEAD;
      slot_load <= 1'b0;
      read_load <= 1'b0;
      aligned <= 1'b0;
    end else begin
      slot_load <= aligned_next && ((cycle + 1) % SLOT == SLOT - 1);
      read_load <= aligned_next && ((cycle + 1) % SLOT == 2);
      aligned <= aligned_next;
    end
  end

  // REGISTER SETS
  logic                set_link_enable [4];
  logic                set_realign [4];
  logic [1:0]          set_lane_edge [4];
  logic [15:0]         set_fill_code [4];
  logic [LANES-1:0]    set_lane_enable [4];
  logic [31:0]         set_marker [4];
  logic [4*LANES-1:0]  set_lane_number [4];
  logic [2*LANES-1:0]  set_test_select [4];
  logic [40*LANES-1:0] set_test_word [4];
  string               set_names [4];
  string               field_names [FIELDS];

  // Committed sets differ from the reset values in every field and from each other wherever the
  // field has room. No set asks for a lane edge decision (lane_edge 3).
  task automatic define_sets();
    set_names = '{"reset", "before", "pending", "later"};
    field_names = '{"link_enable", "realign", "lane_edge", "fill_code", "lane_enable", "marker",
                    "lane_number", "test_select", "test_word"};

    set_link_enable = '{1'b1, 1'b0, 1'b0, 1'b1};
    set_realign = '{1'b0, 1'b1, 1'b1, 1'b0};
    set_lane_edge = '{2'd0, 2'd1, 2'd2, 2'd0};
    set_fill_code = '{16'h8000, 16'h0F0F, 16'h1234, 16'h7FFE};
    set_marker = '{32'h1ACFFC1D, 32'hA5A50001, 32'h5A5A0002, 32'h3C3C0003};
    for (int l = 0; l < LANES; l++) begin
      set_lane_enable[RESET_SET][l] = 1'b1;
      set_lane_enable[BEFORE_SET][l] = (l % 2 == 0);
      set_lane_enable[PENDING_SET][l] = (l % 2 == 1);
      set_lane_enable[LATER_SET][l] = (l < LANES / 2);
      set_lane_number[RESET_SET][4*l +: 4] = 4'(l);
      set_lane_number[BEFORE_SET][4*l +: 4] = 4'(l + 8);
      set_lane_number[PENDING_SET][4*l +: 4] = 4'(l + 1);
      set_lane_number[LATER_SET][4*l +: 4] = 4'(15 - l);
      set_test_select[RESET_SET][2*l +: 2] = 2'd0;
      set_test_select[BEFORE_SET][2*l +: 2] = 2'd1;
      set_test_select[PENDING_SET][2*l +: 2] = 2'd2;
      set_test_select[LATER_SET][2*l +: 2] = 2'd3;
      set_test_word[RESET_SET][40*l +: 40] = 40'd0;
      set_test_word[BEFORE_SET][40*l +: 40] = {8'hA0 + 8'(l), 32'hA0000000 + 32'(l)};
      set_test_word[PENDING_SET][40*l +: 40] = {8'hB0 + 8'(l), 32'hB0000000 + 32'(l)};
      set_test_word[LATER_SET][40*l +: 40] = {8'hC0 + 8'(l), 32'hC0000000 + 32'(l)};
    end
  endtask

  function automatic logic [WORD_BITS-1:0] field_in_force(input int field);
    case (field)
      0: return WORD_BITS'(link_enable);
      1: return WORD_BITS'(realign);
      2: return WORD_BITS'(lane_edge);
      3: return WORD_BITS'(fill_code);
      4: return WORD_BITS'(lane_enable);
      5: return WORD_BITS'(marker);
      6: return WORD_BITS'(lane_number);
      7: return WORD_BITS'(test_select);
      default: return test_word;
    endcase
  endfunction

  function automatic logic [WORD_BITS-1:0] field_of_set(input int set, input int field);
    case (field)
      0: return WORD_BITS'(set_link_enable[set]);
      1: return WORD_BITS'(set_realign[set]);
      2: return WORD_BITS'(set_lane_edge[set]);
      3: return WORD_BITS'(set_fill_code[set]);
      4: return WORD_BITS'(set_lane_enable[set]);
      5: return WORD_BITS'(set_marker[set]);
      6: return WORD_BITS'(set_lane_number[set]);
      7: return WORD_BITS'(set_test_select[set]);
      default: return set_test_word[set];
    endcase
  endfunction

  function automatic bit fields_in_force(input int set, input int first, input int last);
    for (int field = first; field <= last; field++) begin
      if (field_in_force(field) !== field_of_set(set, field)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit set_in_force(input int set);
    return fields_in_force(set, 0, FIELDS - 1);
  endfunction

  // Names the set that each field in force comes from, for a failure line.
  function automatic string fields_text();
    string text;
    string source;
    text = "";
    for (int field = 0; field < FIELDS; field++) begin
      source = "other";
      for (int set = LATER_SET; set >= RESET_SET; set--) begin
        if (field_in_force(field) === field_of_set(set, field)) begin
          source = set_names[set];
        end
      end
      if (field_of_set(BEFORE_SET, field) === field_of_set(PENDING_SET, field) && source == "before") begin
        source = "before/pending";
      end
      if (field > 0) begin
        text = {text, ", "};
      end
      text = {text, field_names[field], " ", source};
    end
    return text;
  endfunction

  // TRIAL STATE
  string  reset_kind;
  string  problems;
  int     trials;
  int     failures;
  longint trial_start;

  // Icarus mishandles the conditional operator on strings, so these use if and else.
  task automatic note(input string message);
    if (problems == "") begin
      problems = message;
    end else begin
      problems = {problems, "; ", message};
    end
  endtask

  function automatic string signed_text(input longint value);
    if (value < 0) begin
      return $sformatf("-%0d", -value);
    end
    return $sformatf("+%0d", value);
  endfunction

  function automatic string case_text(input bit is_aligned, input bit on_aclk_edge, input bit with_commit);
    string text;
    if (!is_aligned) begin
      text = "unaligned";
    end else if (on_aclk_edge) begin
      text = "aligned, slot_load cycle opens on an aclk edge";
    end else begin
      text = "aligned, slot_load cycle opens between aclk edges";
    end
    if (with_commit) begin
      text = {text, ", commit pending"};
    end else begin
      text = {text, ", no commit pending"};
    end
    return text;
  endfunction

  // SETTINGS MONITOR
  // Each side of the settings in force is loaded as a whole, so while a trial watches, each side
  // must hold the set before the reset or, where a commit is pending, the pending set, and in an
  // overlap trial also the reset values. A side is read on the falling lclk edge after it changes.
  bit monitoring;
  bit pending_allowed;
  bit reset_allowed;
  bit monitor_failed;
  bit write_side_changed;
  bit read_side_changed;

  always @(link_enable, realign, lane_edge, fill_code) begin
    write_side_changed = 1'b1;
  end

  always @(lane_enable, marker, lane_number, test_select, test_word) begin
    read_side_changed = 1'b1;
  end

  task automatic check_side(input string side, input int first, input int last);
    if (!fields_in_force(BEFORE_SET, first, last) && !(pending_allowed && fields_in_force(PENDING_SET, first, last))
        && !(reset_allowed && fields_in_force(RESET_SET, first, last))) begin
      monitor_failed = 1'b1;
      note($sformatf("%s at %0d ps is not one committed set: %s", side, $time, fields_text()));
    end
  endtask

  always @(negedge lclk) begin
    if (monitoring && !monitor_failed && write_side_changed) begin
      check_side("write side", 0, WRITE_SIDE_FIELDS - 1);
    end
    if (monitoring && !monitor_failed && read_side_changed) begin
      check_side("read side", WRITE_SIDE_FIELDS, FIELDS - 1);
    end
    write_side_changed = 1'b0;
    read_side_changed = 1'b0;
  end

  // No set asks for a lane edge decision.
  always @(lane_decide) begin
    if (trials > 0 && lane_decide !== 1'b0) begin
      note("lane_decide rose");
    end
  end

  // AXI ACCESSES
  // Each access starts at the next rising aclk edge, or at once when the caller is on one.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input bit on_edge);
    int cycles;

    if (!on_edge) begin
      @(posedge aclk);
    end
    #(DRIVE_PS);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    cycles = 0;
    @(negedge aclk);
    while ((axi_awready !== 1'b1 || axi_wready !== 1'b1) && cycles < AXI_TIMEOUT) begin
      @(negedge aclk);
      cycles++;
    end
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1) begin
      note($sformatf("write of 0x%03h not taken", address));
    end
    @(posedge aclk);
    #(DRIVE_PS);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    @(negedge aclk);
    if (axi_bvalid !== 1'b1) begin
      note($sformatf("write of 0x%03h has no response", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input bit on_edge, output logic [31:0] data);
    int cycles;

    if (!on_edge) begin
      @(posedge aclk);
    end
    #(DRIVE_PS);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    cycles = 0;
    @(negedge aclk);
    while (axi_arready !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(negedge aclk);
      cycles++;
    end
    if (axi_arready !== 1'b1) begin
      note($sformatf("read of 0x%03h not taken", address));
    end
    @(posedge aclk);
    #(DRIVE_PS);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    @(negedge aclk);
    data = axi_rdata;
    if (axi_rvalid !== 1'b1) begin
      note($sformatf("read of 0x%03h has no response", address));
      data = 'x;
    end
  endtask

  task automatic write_set(input int set);
    logic [31:0] control;

    control = '0;
    control[0] = set_link_enable[set];
    control[1] = set_realign[set];
    control[8 +: LANES] = set_lane_enable[set];
    control[17:16] = set_lane_edge[set];
    axi_write(CONTROL_ADDRESS, control, 1'b0);
    axi_write(FILL_CODE_ADDRESS, 32'(set_fill_code[set]), 1'b0);
    axi_write(MARKER_ADDRESS, set_marker[set], 1'b0);
    axi_write(LANE_NUMBER_ADDRESS, 32'(set_lane_number[set]), 1'b0);
    axi_write(TEST_SELECT_ADDRESS, 32'(set_test_select[set]), 1'b0);
    for (int l = 0; l < LANES; l++) begin
      axi_write(12'h100 + 12'(8 * l), set_test_word[set][40*l +: 32], 1'b0);
      axi_write(12'h104 + 12'(8 * l), 32'(set_test_word[set][40*l+32 +: 8]), 1'b0);
    end
  endtask

  // Commits the staged set and waits until STATUS.pending reads 0, then checks the set in force.
  task automatic commit_and_check(input int set, input string name);
    logic [31:0] status;
    longint      limit;

    axi_write(COMMIT_ADDRESS, 32'd1, 1'b0);
    limit = cycle + COMMIT_TIMEOUT;
    status = '1;
    while (status[0] !== 1'b0 && cycle < limit) begin
      axi_read(STATUS_ADDRESS, 1'b0, status);
    end
    if (status[0] !== 1'b0) begin
      note($sformatf("%s: STATUS.pending still reads %b after %0d lclk cycles", name, status[0], COMMIT_TIMEOUT));
      return;
    end
    repeat (2) @(posedge lclk);
    @(negedge lclk);
    if (!set_in_force(set)) begin
      note($sformatf("%s: not in force (%s)", name, fields_text()));
    end
  endtask

  // RESET DRIVERS
  // The aclk side sees an assertion at at_time and the lclk side delay ps later.
  task automatic assert_aclk_reset(input longint at_time);
    longint now;

    now = longint'($time);
    if (at_time < now || at_time + delay < now || lclk_side_reset !== 1'b0) begin
      note("the aclk reset cannot be scheduled");
    end
    lclk_side_assert_time = at_time + delay;
    fork
      begin
        #(at_time - now);
        aclk_reset = 1'b1;
      end
      begin
        #(at_time + delay - now);
        lclk_side_reset = 1'b1;
      end
    join_none
  endtask

  // Called on a rising aclk edge
  task automatic release_aclk_reset();
    int lateness;

    if (lclk_side_reset !== 1'b1) begin
      note("the aclk reset ends before the lclk side sees it");
    end
    aclk_reset <= 1'b0;
    lateness = delay;
    if (lateness < 0) begin
      lateness = 0;
    end
    if (lateness > RELEASE_LIMIT_PS) begin
      lateness = RELEASE_LIMIT_PS;
    end
    if (lateness == 0) begin
      lclk_side_reset <= 1'b0;
    end else begin
      fork
        begin
          #(lateness);
          lclk_side_reset = 1'b0;
        end
      join_none
    end
  endtask

  // Both domains reset, then the first set committed and in force
  task automatic start_trial(input bit is_aligned);
    @(posedge aclk);
    #(DRIVE_PS);
    aligned_mode = is_aligned;
    if (delay < 0) begin
      assert_aclk_reset(longint'($time) - delay);
    end else begin
      assert_aclk_reset(longint'($time));
    end
    @(posedge lclk);
    lclk_reset <= 1'b1;
    wait (aclk_reset === 1'b1);
    repeat (RESET_CYCLES) @(posedge aclk);
    release_aclk_reset();
    @(posedge lclk);
    lclk_reset <= 1'b0;
    write_set(BEFORE_SET);
    commit_and_check(BEFORE_SET, "first commit");
  endtask

  // Picks the slot_load cycle and returns on the first falling aclk edge COMMIT_LEAD lclk cycles before it.
  task automatic wait_for_commit(input bit on_aclk_edge, output longint target);
    target = cycle + COMMIT_LEAD + 4;
    while (target % SLOT != SLOT - 1 || (target % 2 == 0) != on_aclk_edge) begin
      target++;
    end
    while (cycle < target - COMMIT_LEAD) begin
      @(posedge lclk);
    end
    @(negedge aclk);
  endtask

  function automatic bit on_aclk_edge_time(input longint at_time);
    return (at_time - FIRST_EDGE_PS) % (ACLK_PS / 2) == 0;
  endfunction

  task automatic report(input string label);
    if (problems != "") begin
      failures++;
      $display("FAIL %s: %s", label, problems);
    end
  endtask

  // ACLK RESET TRIAL
  // E is the aclk-time position of the lclk edge that opens the slot_load cycle, or, while
  // unaligned, the aclk edge after the one that takes the commit.
  task automatic run_aclk_trial(input bit is_aligned, input bit on_aclk_edge, input bit with_commit, input int offset);
    string       label;
    longint      target;
    longint      edge_time;
    longint      reset_time;
    logic [31:0] status;

    label = $sformatf("aclk reset, skew %s ps, delay %s ps, %s, reset at E%s ps", signed_text(skew),
                      signed_text(delay), case_text(is_aligned, on_aclk_edge, with_commit), signed_text(offset));
    problems = "";
    trial_start = $time;
    trials++;
    start_trial(is_aligned);

    // The second set is staged, and committed only where the trial has a commit pending
    monitor_failed = 1'b0;
    pending_allowed = with_commit;
    monitoring = 1'b1;
    write_set(PENDING_SET);
    if (is_aligned) begin
      wait_for_commit(on_aclk_edge, target);
      edge_time = lclk_edge_time(target);
    end else begin
      @(negedge aclk);
      edge_time = $time + ACLK_PS / 2 + 2 * ACLK_PS;
    end
    reset_time = edge_time + offset;
    if (on_aclk_edge_time(reset_time)) begin
      note("reset time lies on an aclk edge");
    end

    if (is_aligned && aligned !== 1'b1) begin
      note("the link is not aligned at the commit");
    end

    assert_aclk_reset(reset_time);
    if (with_commit) begin
      axi_write(COMMIT_ADDRESS, 32'd1, 1'b0);
    end

    // The synchronizer releases the reset after an aclk edge
    wait (aclk_reset === 1'b1);
    repeat (RESET_CYCLES) @(posedge aclk);
    release_aclk_reset();
    axi_read(STATUS_ADDRESS, 1'b1, status);
    if (status[0] !== 1'b0) begin
      note($sformatf("STATUS.pending reads %b in the first read after the reset", status[0]));
    end

    // Settings in force once lclk has settled
    repeat (SETTLE_CYCLES) @(posedge lclk);
    axi_read(STATUS_ADDRESS, 1'b0, status);
    if (status[0] !== 1'b0) begin
      note($sformatf("STATUS.pending reads %b %0d lclk cycles after the reset", status[0], SETTLE_CYCLES));
    end
    @(negedge lclk);
    if (!set_in_force(BEFORE_SET) && !(with_commit && set_in_force(PENDING_SET))) begin
      note({"settings in force are not one committed set: ", fields_text()});
    end
    monitoring = 1'b0;

    // A later commit still goes through
    write_set(LATER_SET);
    commit_and_check(LATER_SET, "later commit");
    report(label);
  endtask

  // LCLK RESET TRIAL
  bit lclk_reset_ended;

  // C is the aclk edge that takes the commit write, or would take it in a trial without one. The
  // reset is asserted position lclk cycles after C, off the edges, and held for the fewest edges
  // that the reset synchronizer gives.
  task automatic run_lclk_trial(input bit is_aligned, input bit on_aclk_edge, input bit with_commit, input int position);
    string       label;
    longint      target;
    longint      commit_edge;
    longint      reset_time;
    logic [31:0] status;
    int          expected;

    label = $sformatf("lclk reset, %s, reset at C%s cycles", case_text(is_aligned, on_aclk_edge, with_commit),
                      signed_text(position));
    problems = "";
    trial_start = $time;
    trials++;
    start_trial(is_aligned);

    monitor_failed = 1'b0;
    pending_allowed = with_commit;
    monitoring = 1'b1;
    write_set(PENDING_SET);
    if (is_aligned) begin
      wait_for_commit(on_aclk_edge, target);
    end else begin
      @(negedge aclk);
    end
    commit_edge = $time + ACLK_PS / 2 + ACLK_PS;
    reset_time = commit_edge + position * LCLK_PS + POSITION_PHASE_PS;
    if (is_aligned && aligned !== 1'b1) begin
      note("the link is not aligned at the commit");
    end

    lclk_reset_ended = 1'b0;
    fork
      begin
        #(reset_time - $time);
        lclk_reset = 1'b1;
        repeat (LCLK_RESET_EDGES) @(posedge lclk);
        lclk_reset <= 1'b0;
        lclk_reset_ended = 1'b1;
      end
    join_none
    if (with_commit) begin
      axi_write(COMMIT_ADDRESS, 32'd1, 1'b0);
    end
    wait (lclk_reset_ended);

    // The reset loads the pending copy, which holds a commit that AXI took before the reset
    expected = BEFORE_SET;
    if (with_commit) begin
      expected = PENDING_SET;
    end
    @(negedge lclk);
    if ((!with_commit || position >= 0) && !set_in_force(expected)) begin
      note({"settings in force after the reset are not the pending copy: ", fields_text()});
    end

    // AXI answers at once, and pending clears within the time STATUS may take
    axi_read(STATUS_ADDRESS, 1'b0, status);
    repeat (STATUS_CYCLES) @(posedge aclk);
    axi_read(STATUS_ADDRESS, 1'b0, status);
    if ((!with_commit || position >= 0) && status[0] !== 1'b0) begin
      note($sformatf("STATUS.pending reads %b %0d aclk cycles after the reset", status[0], STATUS_CYCLES));
    end

    // Settings in force once lclk has settled
    repeat (SETTLE_CYCLES) @(posedge lclk);
    axi_read(STATUS_ADDRESS, 1'b0, status);
    if (status[0] !== 1'b0) begin
      note($sformatf("STATUS.pending reads %b %0d lclk cycles after the reset", status[0], SETTLE_CYCLES));
    end
    @(negedge lclk);
    if (!set_in_force(expected)) begin
      note({"settings in force are not the last commit: ", fields_text()});
    end
    monitoring = 1'b0;

    write_set(LATER_SET);
    commit_and_check(LATER_SET, "later commit");
    report(label);
  endtask

  // OVERLAP TRIAL
  // The first set is in force and the second staged, and committed where the trial has a commit
  // pending. The commit write is taken OVERLAP_SPAN cycles or more before the next slot_load cycle,
  // so it is still pending when the resets come. After both releases the settings in force must be
  // one committed set, and the reset values where lclk_rst_n is released eight lclk cycles or more
  // after aclk_rst_n is asserted. Every trial overlaps by the specification's definition.
  localparam int LOWEST_RELEASE = SHORTEST_HOLD - LAST_OVERLAP_OFFSET;
  localparam int RELEASES = LAST_OVERLAP_RELEASE - LOWEST_RELEASE + 1;

  int reset_outcomes;
  int before_outcomes;
  int pending_outcomes;
  int reset_by_release [RELEASES];
  int other_by_release [RELEASES];

  task automatic drive_lclk_pin(input longint assert_time, input longint release_time);
    #(assert_time - $time);
    lclk_rst_n = 1'b0;
    #(release_time - assert_time);
    lclk_rst_n = 1'b1;
  endtask

  task automatic drive_aclk_pin(input longint assert_time);
    #(assert_time - $time);
    aclk_rst_n = 1'b0;
    lclk_side_assert_time = assert_time;
    #(ACLK_PIN_CYCLES * ACLK_PS);
    aclk_rst_n = 1'b1;
  endtask

  task automatic run_overlap_trial(input bit with_commit, input int offset, input int release_steps);
    string       label;
    longint      commit_edge;
    longint      lclk_assert_time;
    longint      aclk_assert_time;
    longint      lclk_release_time;
    longint      last_pin_time;
    logic [31:0] status;
    string       commit_text;

    commit_text = "no commit pending";
    if (with_commit) begin
      commit_text = "commit pending";
    end
    label = $sformatf("overlap, %s, lclk_rst_n asserted %0d ps after an aclk edge, aclk_rst_n asserted %s ps after it, lclk_rst_n released %s ps after aclk_rst_n",
                      commit_text, OVERLAP_PHASE_PS, signed_text(offset * OVERLAP_STEP_PS),
                      signed_text(release_steps * OVERLAP_STEP_PS));
    problems = "";
    trial_start = $time;
    trials++;
    start_trial(1'b1);

    monitor_failed = 1'b0;
    pending_allowed = with_commit;
    reset_allowed = 1'b1;
    monitoring = 1'b1;
    write_set(PENDING_SET);
    while (cycle % SLOT > SLOT - 1 - OVERLAP_SPAN) begin
      @(posedge lclk);
    end
    @(negedge aclk);
    if (aligned !== 1'b1) begin
      note("the link is not aligned at the commit");
    end

    // PINS
    commit_edge = $time + ACLK_PS / 2 + ACLK_PS;
    lclk_assert_time = commit_edge + OVERLAP_LEAD * LCLK_PS + OVERLAP_PHASE_PS;
    aclk_assert_time = lclk_assert_time + offset * OVERLAP_STEP_PS;
    lclk_release_time = aclk_assert_time + release_steps * OVERLAP_STEP_PS;
    last_pin_time = aclk_assert_time + ACLK_PIN_CYCLES * ACLK_PS;
    if (lclk_release_time > last_pin_time) begin
      last_pin_time = lclk_release_time;
    end
    fork
      drive_lclk_pin(lclk_assert_time, lclk_release_time);
      drive_aclk_pin(aclk_assert_time);
    join_none
    if (with_commit) begin
      axi_write(COMMIT_ADDRESS, 32'd1, 1'b0);
    end
    #(last_pin_time + 1 - $time);
    wait (lclk_stages == 2'b11 && aclk_stages == 2'b11);

    // STATUS AND SETTINGS AFTER BOTH RELEASES
    repeat (STATUS_CYCLES) @(posedge aclk);
    axi_read(STATUS_ADDRESS, 1'b0, status);
    if (status[0] !== 1'b0) begin
      note($sformatf("STATUS.pending reads %b %0d aclk cycles after both resets end", status[0], STATUS_CYCLES));
    end
    repeat (SETTLE_CYCLES) @(posedge lclk);
    axi_read(STATUS_ADDRESS, 1'b0, status);
    if (status[0] !== 1'b0) begin
      note($sformatf("STATUS.pending reads %b %0d lclk cycles after both resets end", status[0], SETTLE_CYCLES));
    end
    @(negedge lclk);
    if (set_in_force(RESET_SET)) begin
      reset_outcomes++;
      reset_by_release[release_steps - LOWEST_RELEASE]++;
    end else begin
      other_by_release[release_steps - LOWEST_RELEASE]++;
      if (with_commit && set_in_force(PENDING_SET)) begin
        pending_outcomes++;
      end else if (!with_commit && set_in_force(BEFORE_SET)) begin
        before_outcomes++;
      end else begin
        note({"settings in force after both resets are not one committed set: ", fields_text()});
      end
      if (release_steps >= SPECIFIED_RELEASE) begin
        note({"lclk_rst_n released at least eight lclk cycles after aclk_rst_n asserted, and the reset values are not in force: ",
              fields_text()});
      end
    end
    monitoring = 1'b0;
    reset_allowed = 1'b0;

    // The aclk reset left the reset values staged, and a commit of them still goes through
    commit_and_check(RESET_SET, "later commit");
    report(label);
  endtask

  // TRIAL LIMIT
  always @(posedge aclk) begin
    if (trials > 0 && $time - trial_start > TRIAL_LIMIT_PS) begin
      $display("FAIL %s reset, skew %s ps, delay %s ps: trial %0d did not end within %0d ps", reset_kind,
               signed_text(skew), signed_text(delay), trials, TRIAL_LIMIT_PS);
      $display("REGS RESET FAIL");
      $finish(0);
    end
  end

  // SEQUENCE
  initial begin
    trials = 0;
    failures = 0;
    reset_outcomes = 0;
    before_outcomes = 0;
    pending_outcomes = 0;
    for (int i = 0; i < RELEASES; i++) begin
      reset_by_release[i] = 0;
      other_by_release[i] = 0;
    end
    aperture_events = 0;
    resolved_new = 0;
    monitoring = 1'b0;
    reset_allowed = 1'b0;
    aligned_mode = 1'b0;
    lclk_rst_n = 1'b1;
    aclk_rst_n = 1'b1;
    lclk_stages = 2'b11;
    aclk_stages = 2'b11;
    aclk_reset = 1'b1;
    lclk_side_reset = 1'b1;
    lclk_side_assert_time = -FIRST_EDGE_PS;
    lclk_reset = 1'b1;
    axi_awaddr = 'x;
    axi_awvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_wvalid = 1'b0;
    axi_araddr = 'x;
    axi_arvalid = 1'b0;
    define_sets();
    if (!$value$plusargs("reset=%s", reset_kind) || (reset_kind != "aclk" && reset_kind != "lclk" && reset_kind != "overlap")) begin
      $display("FAIL no +reset=aclk, +reset=lclk or +reset=overlap given");
      $display("REGS RESET FAIL");
      $finish(0);
    end
    if (!$value$plusargs("skew=%d", skew) || skew <= -FIRST_EDGE_PS || skew >= FIRST_EDGE_PS) begin
      $display("FAIL no usable +skew=PS given");
      $display("REGS RESET FAIL");
      $finish(0);
    end
    if (!$value$plusargs("delay=%d", delay) || delay <= -ACLK_PS || delay >= ACLK_PS) begin
      $display("FAIL no usable +delay=PS given");
      $display("REGS RESET FAIL");
      $finish(0);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      $display("FAIL no +seed=N given");
      $display("REGS RESET FAIL");
      $finish(0);
    end
    if (reset_kind == "overlap" && (skew != 0 || delay != 0)) begin
      $display("FAIL the overlap trials take the clocks aligned and the aclk reset at both sides at once");
      $display("REGS RESET FAIL");
      $finish(0);
    end
    if (reset_kind == "overlap" && (!$value$plusargs("parts=%d", parts) || !$value$plusargs("part=%d", part)
        || parts < 1 || part < 0 || part >= parts)) begin
      $display("FAIL no usable +part=N and +parts=N given");
      $display("REGS RESET FAIL");
      $finish(0);
    end
    fork
      run_aclk();
      run_lclk();
    join_none
    repeat (4) @(posedge aclk);
    release_aclk_reset();

    // Each part takes every parts-th offset
    if (reset_kind == "overlap") begin
      for (int offset = FIRST_OVERLAP_OFFSET; offset <= LAST_OVERLAP_OFFSET; offset++) begin
        if ((offset - FIRST_OVERLAP_OFFSET) % parts != part) begin
          continue;
        end
        for (int commit_case = 1; commit_case >= 0; commit_case--) begin
          run_overlap_trial(commit_case, offset, SHORTEST_HOLD - offset);
          for (int release_steps = FIRST_OVERLAP_RELEASE; release_steps <= LAST_OVERLAP_RELEASE;
               release_steps += OVERLAP_RELEASE_STEP) begin
            if (offset + release_steps > SHORTEST_HOLD) begin
              run_overlap_trial(commit_case, offset, release_steps);
            end
          end
        end
      end
    end

    for (int aligned_case = 1; aligned_case >= 0 && reset_kind != "overlap"; aligned_case--) begin
      for (int edge_case = 1; edge_case >= 1 - aligned_case; edge_case--) begin
        for (int commit_case = 1; commit_case >= 0; commit_case--) begin
          if (reset_kind == "aclk") begin
            for (int offset = FIRST_OFFSET_PS; offset <= LAST_OFFSET_PS; offset += OFFSET_STEP_PS) begin
              run_aclk_trial(aligned_case, edge_case, commit_case, offset);
            end
          end else if (aligned_case == 1) begin
            for (int position = FIRST_POSITION; position <= LAST_POSITION_ALIGNED; position++) begin
              run_lclk_trial(aligned_case, edge_case, commit_case, position);
            end
          end else begin
            for (int position = FIRST_POSITION; position <= LAST_POSITION_UNALIGNED; position++) begin
              run_lclk_trial(aligned_case, edge_case, commit_case, position);
            end
          end
        end
      end
    end

    $display("%0d trials with the %s reset at skew %s ps and delay %s ps, %0d failed, %0d in the aperture, %0d resolved new",
             trials, reset_kind, signed_text(skew), signed_text(delay), failures, aperture_events, resolved_new);
    if (reset_kind == "overlap") begin
      $display("overlap outcomes: %0d reset values, %0d first set, %0d pending commit", reset_outcomes, before_outcomes,
               pending_outcomes);
      for (int i = 0; i < RELEASES; i++) begin
        if (reset_by_release[i] + other_by_release[i] > 0) begin
          $display("release %0d ps, %0.2f lclk cycles: %0d reset values, %0d other", (i + LOWEST_RELEASE) * OVERLAP_STEP_PS,
                   real'((i + LOWEST_RELEASE) * OVERLAP_STEP_PS) / LCLK_PS, reset_by_release[i], other_by_release[i]);
        end
      end
    end
    if (failures == 0) begin
      $display("REGS RESET PASS");
    end else begin
      $display("REGS RESET FAIL");
    end
    $finish(0);
  end

endmodule
