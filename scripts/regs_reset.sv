// Reset race test of jtx_regs alone: an aclk reset against a commit, with lclk skewed from aclk.
`timescale 1ps/1ps

module regs_reset_tb #(
  parameter int LANES = 4
);

  localparam int LCLK_PS = 888;
  localparam int ACLK_PS = 1776;
  localparam int FIRST_EDGE_PS = 4000;      // first rising aclk edge
  localparam int DRIVE_PS = 100;            // AXI inputs change this long after a rising aclk edge
  localparam int SLOT = 528 / LANES + 1;
  localparam int RESET_CYCLES = 4;          // aclk cycles that a reset is held
  localparam int SETTLE_CYCLES = 3 * SLOT;  // lclk cycles from the release to the check
  localparam int COMMIT_LEAD = 20;          // lclk cycles from the commit to its slot_load cycle
  localparam int COMMIT_TIMEOUT = 5 * SLOT;
  localparam int AXI_TIMEOUT = 20;
  localparam int TRIAL_LIMIT_PS = 40 * SLOT * LCLK_PS;

  // The assertion times lie 3 ps off the 25 ps grid, so that none falls on a clock edge at the skews
  // that the script sweeps. A time that does is reported as a failure of the trial.
  localparam int FIRST_OFFSET_PS = -1772;
  localparam int LAST_OFFSET_PS = 3578;
  localparam int OFFSET_STEP_PS = 25;

  // Register sets, the reset values first
  localparam int RESET_SET = 0;
  localparam int BEFORE_SET = 1;            // in force before the reset
  localparam int PENDING_SET = 2;           // committed shortly before the reset
  localparam int LATER_SET = 3;             // committed after the reset
  localparam int FIELDS = 9;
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
  logic                 lclk;
  logic                 lclk_reset;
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
    .aclk_reset         (aclk_reset),
    .lclk               (lclk),
    .lclk_reset         (lclk_reset),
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
  // lclk runs skew ps ahead of aclk, so an aclk_reset raised between an lclk edge and the aclk edge
  // that it stands for reaches the lclk flops one lclk cycle after the aclk flops, as a late reset
  // route would. The skew moves the other crossings too. With lclk ahead, acknowledge and the status
  // bits reach aclk one aclk edge sooner. With lclk behind, request and sysref_clear reach lclk one
  // lclk edge sooner, and the pending copy loaded at the same aclk edge as the request is already
  // steady there. Both directions are a toggle handshake over held data, so in a zero-delay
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

  // SLOT CONTROL
  // The framer drives these from lclk flops: slot_load one cycle in SLOT, read_load three cycles later.
  longint cycle;
  bit     aligned_mode;

  initial begin
    cycle = -1;
    slot_load = 1'b0;
    read_load = 1'b0;
    aligned = 1'b0;
  end

  always @(posedge lclk) begin
    cycle <= cycle + 1;
    slot_load <= aligned_mode && ((cycle + 1) % SLOT == SLOT - 1);
    read_load <= aligned_mode && ((cycle + 1) % SLOT == 2);
    aligned <= aligned_mode;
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

  function automatic bit set_in_force(input int set);
    for (int field = 0; field < FIELDS; field++) begin
      if (field_in_force(field) !== field_of_set(set, field)) begin
        return 1'b0;
      end
    end
    return 1'b1;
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

  // ONE TRIAL
  // E is the aclk-time position of the lclk edge that opens the slot_load cycle, or, while
  // unaligned, the aclk edge after the one that takes the commit.
  task automatic run_trial(input bit is_aligned, input bit on_aclk_edge, input bit with_commit, input int offset);
    string       label;
    longint      target;
    longint      edge_time;
    longint      reset_time;
    logic [31:0] status;

    if (!is_aligned) begin
      label = "unaligned";
    end else if (on_aclk_edge) begin
      label = "aligned, slot_load cycle opens on an aclk edge";
    end else begin
      label = "aligned, slot_load cycle opens between aclk edges";
    end
    if (with_commit) begin
      label = {label, ", commit pending"};
    end else begin
      label = {label, ", no commit pending"};
    end
    label = {"skew ", signed_text(skew), " ps, ", label, ", reset at E", signed_text(offset), " ps"};
    problems = "";
    trial_start = $time;
    trials++;

    // Both domains reset, then the first set committed and in force
    @(posedge aclk);
    #(DRIVE_PS);
    aclk_reset = 1'b1;
    aligned_mode = is_aligned;
    @(posedge lclk);
    lclk_reset <= 1'b1;
    repeat (RESET_CYCLES) @(posedge aclk);
    aclk_reset <= 1'b0;
    @(posedge lclk);
    lclk_reset <= 1'b0;
    write_set(BEFORE_SET);
    commit_and_check(BEFORE_SET, "first commit");

    // The second set is staged, and committed only where the trial has a commit pending
    write_set(PENDING_SET);
    if (is_aligned) begin
      target = cycle + COMMIT_LEAD + 4;
      while (target % SLOT != SLOT - 1 || (target % 2 == 0) != on_aclk_edge) begin
        target++;
      end
      while (cycle < target - COMMIT_LEAD) begin
        @(posedge lclk);
      end
      @(negedge aclk);
      edge_time = lclk_edge_time(target);
    end else begin
      @(negedge aclk);
      edge_time = $time + ACLK_PS / 2 + 2 * ACLK_PS;
    end
    reset_time = edge_time + offset;
    if ((reset_time - FIRST_EDGE_PS) % (ACLK_PS / 2) == 0 || (reset_time - FIRST_EDGE_PS + skew) % (LCLK_PS / 2) == 0) begin
      note("reset time lies on a clock edge");
    end

    fork
      begin
        #(reset_time - $time);
        aclk_reset = 1'b1;
      end
    join_none
    if (with_commit) begin
      axi_write(COMMIT_ADDRESS, 32'd1, 1'b0);
    end

    // The synchronizer releases the reset after an aclk edge
    wait (aclk_reset === 1'b1);
    repeat (RESET_CYCLES) @(posedge aclk);
    aclk_reset <= 1'b0;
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

    // A later commit still goes through
    write_set(LATER_SET);
    commit_and_check(LATER_SET, "later commit");

    if (problems != "") begin
      failures++;
      $display("FAIL %s: %s", label, problems);
    end
  endtask

  // TRIAL LIMIT
  always @(posedge aclk) begin
    if (trials > 0 && $time - trial_start > TRIAL_LIMIT_PS) begin
      $display("FAIL skew %s ps: trial %0d did not end within %0d ps", signed_text(skew), trials, TRIAL_LIMIT_PS);
      $display("REGS RESET FAIL");
      $finish(0);
    end
  end

  // SEQUENCE
  initial begin
    trials = 0;
    failures = 0;
    aligned_mode = 1'b0;
    aclk_reset = 1'b1;
    lclk_reset = 1'b1;
    axi_awaddr = 'x;
    axi_awvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_wvalid = 1'b0;
    axi_araddr = 'x;
    axi_arvalid = 1'b0;
    define_sets();
    if (!$value$plusargs("skew=%d", skew) || skew <= -FIRST_EDGE_PS || skew >= FIRST_EDGE_PS) begin
      $display("FAIL no usable +skew=PS given");
      $display("REGS RESET FAIL");
      $finish(0);
    end
    fork
      run_aclk();
      run_lclk();
    join_none
    repeat (4) @(posedge aclk);

    for (int aligned_case = 1; aligned_case >= 0; aligned_case--) begin
      for (int edge_case = 1; edge_case >= 1 - aligned_case; edge_case--) begin
        for (int commit_case = 1; commit_case >= 0; commit_case--) begin
          for (int offset = FIRST_OFFSET_PS; offset <= LAST_OFFSET_PS; offset += OFFSET_STEP_PS) begin
            run_trial(aligned_case, edge_case, commit_case, offset);
          end
        end
      end
    end

    $display("%0d trials at skew %s ps, %0d failed", trials, signed_text(skew), failures);
    if (failures == 0) begin
      $display("REGS RESET PASS");
    end else begin
      $display("REGS RESET FAIL");
    end
    $finish(0);
  end

endmodule
