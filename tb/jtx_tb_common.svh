  // LANE START EDGE
  // Away from the detector's threshold the edge follows from the wclk phase: the falling edge
  // within a quarter period of the lclk edge, the rising edge elsewhere. Near the threshold
  // either may be chosen, and the bench takes the first one that STATUS shows.
  logic [1:0] edge_expected;
  logic       edge_maybe_none;       // no choice need be held yet after a reset of lclk, dclk and aclk together

  function automatic logic [1:0] edge_from_phase();
    longint phase;
    longint distance;
    phase = ((wclk_phase_ps % WCLK_PS) + WCLK_PS) % WCLK_PS;
    distance = (phase < WCLK_PS / 2) ? phase : WCLK_PS - phase;
    if (distance + wclk_jitter_ps + 2 < WCLK_PS / 4) begin
      return EDGE_FALLING;
    end
    if (distance > WCLK_PS / 4 + wclk_jitter_ps + 2) begin
      return EDGE_RISING;
    end
    return EDGE_NONE;
  endfunction

  function automatic void check_lane_edge(input logic [1:0] field, input string what);
    string where;
    where = (what == "") ? "" : {" (", what, ")"};
    if (field == EDGE_NONE) begin
      if (!edge_maybe_none) begin
        fail({"STATUS.lane_edge shows no choice where one is held", where});
      end
    end else if (field == EDGE_DECIDE) begin
      fail({"STATUS.lane_edge reads 3", where});
    end else begin
      edge_maybe_none = 1'b0;
      if (edge_expected == EDGE_NONE) begin
        edge_expected = field;
        $display("lane edge %0d (1 rising, 2 falling), first seen at a wclk phase of %0d ps", field, wclk_phase_ps);
      end else if (field != edge_expected) begin
        fail($sformatf("STATUS.lane_edge is %0d, expected %0d%s", field, edge_expected, where));
      end
    end
  endfunction

  initial begin
    edge_expected = EDGE_NONE;
    edge_maybe_none = 1'b1;
  end

  // RESETS
  task automatic reset_bench_copies();
    staged = reset_settings();
    pending_copy = reset_settings();
    pending = 1'b0;
    pending_until_lclk = 0;
  endtask

  task automatic assert_resets(input logic lclk_domain, input logic dclk_domain, input logic aclk_domain,
                               input logic wclk_domain);
    if (lclk_domain && dclk_domain && aclk_domain) begin
      edge_maybe_none = 1'b1;
      edge_expected = edge_from_phase();
    end
    if (lclk_domain) begin
      lclk_rst_n = 1'b0;
    end
    if (dclk_domain) begin
      dclk_rst_n = 1'b0;
    end
    if (wclk_domain) begin
      wclk_rst_n = 1'b0;
    end
    if (aclk_domain) begin
      aclk_rst_n = 1'b0;
      axi_monitor_on = 1'b0;
      fork
        begin
          at_aclk(aclk_now() + 4);
          if (!aclk_rst_n) begin
            axi_in_reset = 1'b1;
          end
        end
      join_none
    end
  endtask

  task automatic release_domains(input logic lclk_domain, input logic dclk_domain, input logic aclk_domain,
                                 input logic wclk_domain);
    logic aclk_released;
    aclk_released = aclk_domain && !aclk_rst_n;
    if (lclk_domain) begin
      lclk_rst_n = 1'b1;
    end
    if (dclk_domain) begin
      dclk_rst_n = 1'b1;
    end
    if (wclk_domain) begin
      wclk_rst_n = 1'b1;
    end
    if (aclk_domain) begin
      aclk_rst_n = 1'b1;
      axi_in_reset = 1'b0;
    end
    if (aclk_released) begin
      fork
        begin
          at_aclk(aclk_now() + 5);
          axi_monitor_on = 1'b1;
        end
      join_none
    end
  endtask

  task automatic release_resets();
    release_domains(1'b1, 1'b1, 1'b1, 1'b1);
  endtask

  task automatic bring_up();
    logic [31:0] id;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sclk = 1'b0;
    lclk_rst_n = 1'b0;
    dclk_rst_n = 1'b0;
    aclk_rst_n = 1'b0;
    wclk_rst_n = 1'b0;
    reset_bench_copies();
    unaligned_force = reset_settings();
    edge_maybe_none = 1'b1;
    edge_expected = edge_from_phase();
    commits_taken = 0;
    epoch_count = 0;
    link_aligned = 1'b0;
    at_aclk(4);
    axi_in_reset = 1'b1;
    at_lclk(24);
    release_resets();
    at_lclk(36);
    axi_read(ADDR_ID, id);
    if (id[7:0] != 8'd4 && id[7:0] != 8'd6) begin
      fail($sformatf("ID 0x%08h gives no lane count that the bench knows", id));
    end else begin
      set_lane_count(int'(id[7:0]));
    end
    $display("%0d lanes, slot of %0d cycles, marker %0d cycles after the write-slot start", lanes, slot,
             marker_offset);
    reset_bench_copies();
    unaligned_force = reset_settings();
  endtask

  // Full reset of every domain, as between known-answer cases.
  task automatic reset_everything();
    rx_stop();
    source_stop();
    assert_resets(1'b1, 1'b1, 1'b1, 1'b1);
    end_epoch(longint'($time));
    lclk_wait(12);
    release_resets();
    reset_bench_copies();
    unaligned_force = reset_settings();
    lclk_wait(12);
    expect_clear();
  endtask

  // ALIGNMENT
  function automatic longint next_common_edge(input longint n);
    return ((n + 5) / 6) * 6;
  endfunction

  // Lanes are watched for zeros and test patterns while the link waits for sysref.
  function automatic void rx_watch_unaligned();
    rx_state = RX_SEARCH;
    rx_search_zeros = 1'b1;
    rx_deadline_ps = FOREVER_PS;
    rx_cut_ps = FOREVER_PS;
  endfunction

  // Schedules the sysref edge read in cycle e and returns in cycle e.
  task automatic align(input longint e, output int epoch);
    settings_t values;
    sysref_at(e);
    at_lclk(e);
    values = unaligned_force;
    epoch = start_epoch(e, values);
    $display("alignment %0d: sysref read in lclk cycle %0d, write slot 0 from %0d ps", epoch, e, (e + 1) * LCLK_PS);
    rx_search(epoch, 0, 0, 1'b1, (epoch_b0[epoch] + marker_offset + 24) * LCLK_PS);
  endtask

  function automatic longint current_slot_start(input int epoch, input int group);
    return slot_start(epoch, group);
  endfunction

  // Group whose write slot holds the present cycle.
  function automatic int group_now(input int epoch);
    return group_at_lclk(epoch, lclk_now());
  endfunction

  // CHECKS
  task automatic expect_status(input logic [31:0] expected, input string what);
    axi_expect(ADDR_STATUS, expected, what);
  endtask

  task automatic expect_drop_count(input longint from_ps, input longint to_ps, input string what);
    int least;
    int most;
    int unused;
    longint read_start_ps;
    logic [31:0] value;
    read_start_ps = longint'($time) - 8 * LCLK_PS;
    axi_read(ADDR_DROP_COUNT, value);
    bench_query(QUERY_DROPS, from_ps, (to_ps < read_start_ps) ? to_ps : read_start_ps, least, unused);
    bench_query(QUERY_DROPS, from_ps, (to_ps < longint'($time)) ? to_ps : longint'($time), unused, most);
    if (int'(value) < least || int'(value) > most) begin
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d to %0d", what, value, least, most));
    end else begin
      $display("DROP_COUNT %0d (%0d to %0d expected) %s", value, least, most, what);
    end
  endtask

  task automatic expect_delivered(input longint up_to_ps, input string what);
    int missing;
    int unused;
    bench_query(QUERY_UNDELIVERED, 0, up_to_ps, missing, unused);
    if (missing != 0) begin
      fail($sformatf("%s: %0d samples never reached the lanes", what, missing));
    end
  endtask

  task automatic report_traffic();
    longint span;
    int markers;
    markers = rx_marker_ps.size();
    $display("groups decoded %0d, zero groups %0d, samples checked %0d, allowed gaps %0d, worst latency %0d",
             rx_groups_decoded, rx_groups_zero, samples_checked, samples_skipped, latency_worst);
    if (markers >= 2) begin
      span = rx_marker_ps[markers - 1] - rx_marker_ps[0];
      $display("FIGURE lclk_per_group %0d", (span + (markers - 1) * LCLK_PS / 2) / ((markers - 1) * LCLK_PS));
    end
    if (source_rule_kept && latency_worst > 0) begin
      $display("FIGURE latency_lclk %0d", latency_worst);
    end
  endtask

  // QUERIES
  // Counting over every offered beat is done in one process, so that it is compiled once.
  localparam int QUERY_DROPS = 0;
  localparam int QUERY_UNDELIVERED = 1;

  int     query_kind;
  longint query_from_ps;
  longint query_to_ps;
  int     query_first;
  int     query_second;
  int     query_number;
  int     answer_number;

  task automatic bench_query(input int kind, input longint from_ps, input longint to_ps, output int first,
                             output int second);
    query_kind = kind;
    query_from_ps = from_ps;
    query_to_ps = to_ps;
    query_number++;
    wait (answer_number == query_number);
    first = query_first;
    second = query_second;
  endtask

  initial begin
    query_number = 0;
    answer_number = 0;
    forever begin
      wait (query_number != answer_number);
      if (query_kind == QUERY_DROPS) begin
        drop_range(query_from_ps, query_to_ps, query_first, query_second);
      end else begin
        query_first = undelivered(query_to_ps);
        query_second = 0;
      end
      answer_number++;
    end
  end

  // KNOWN-ANSWER LANE MONITOR
  // Lane words from the first nonzero cycle on are compared with the case file.
  logic [40*MAX_LANES-1:0] case_lanes [2048];
  logic   case_watch;
  int     case_lane_lines;
  int     case_index;
  int     case_mismatches;
  longint case_origin_lclk;
  longint case_first_marker;
  longint case_reference_delay_ps;

  function automatic void case_cycle(input longint edge_ps);
    longint delay;
    if (!case_watch) begin
      return;
    end
    if (case_index == 0) begin
      if (lane_data != '0) begin
        delay = edge_ps - (case_origin_lclk + case_first_marker) * LCLK_PS;
        if (delay <= 0 || delay > 16 * LCLK_PS) begin
          fail($sformatf("first marker reaches the lanes %0d ps after its framer cycle", delay));
        end
        if (case_reference_delay_ps < 0) begin
          case_reference_delay_ps = delay;
        end else if (delay != case_reference_delay_ps) begin
          fail($sformatf("lane delay %0d ps after a full reset, %0d ps before", delay, case_reference_delay_ps));
        end
      end else if (edge_ps > (case_origin_lclk + case_first_marker + 24) * LCLK_PS) begin
        fail("no lane word of the known-answer case appeared");
        case_watch = 1'b0;
        return;
      end else begin
        return;
      end
    end
    if (lane_data != case_lanes[case_index]) begin
      case_mismatches++;
      if (case_mismatches <= 3) begin
        fail($sformatf("lane word %0d is %040h, expected %040h", case_index, lane_data, case_lanes[case_index]));
      end
    end
    case_index++;
    if (case_index >= case_lane_lines) begin
      case_watch = 1'b0;
    end
  endfunction

  initial begin
    case_watch = 1'b0;
    case_lane_lines = 0;
    case_index = 0;
    case_mismatches = 0;
    case_origin_lclk = 0;
    case_first_marker = 0;
    case_reference_delay_ps = -1;
    #(1);
    for (longint j = 1; ; j++) begin
      wait_until(j * WCLK_PS + wclk_phase_ps + SETTLE_PS);
      case_cycle(j * WCLK_PS + wclk_phase_ps);
    end
  end
