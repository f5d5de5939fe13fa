  // WORKLOAD
  // Nine beats in ten from before the first sysref edge, eighteen groups.
  task automatic test_workload();
    int     epoch;
    longint stop_ps;
    source_start(9, 40);
    rx_watch_unaligned();
    align(162, epoch);
    sysref_at(162 + 6 * slot);
    at_lclk(162 + 6 * slot + 20);
    expect_status(32'h0000_0002, "STATUS after an on-time sysref edge");
    at_lclk(epoch_b0[epoch] + marker_offset + 18 * slot + 8);
    source_stop();
    stop_ps = longint'($time);

    // Window for power: from the first marker on the lanes to the end of the source.
    $display("FIGURE power_from_ns %0d", ((epoch_b0[epoch] + marker_offset) * LCLK_PS + rx_delay_ps) / 1000);
    $display("FIGURE power_to_ns %0d", stop_ps / 1000);
    lclk_wait(2 * slot + 40);
    expect_delivered(stop_ps, "workload");
    if (rx_groups_decoded < 18) begin
      fail($sformatf("only %0d groups decoded", rx_groups_decoded));
    end
    expect_drop_count(0, stop_ps, "workload");
    expect_status(32'h0000_0002, "STATUS after the workload");
    report_traffic();
  endtask

  // LATENCY ACROSS RESETS
  // Ten resets, each released at another distance from the next sysref edge.
  // The source always starts 30 dclk cycles before the edge, at the same PLL phase.
  // The last round resets every domain, which clears the lane start edge, and restores it
  // through CONTROL as software must where the wclk phase lies near the detector's threshold.
  task automatic test_latency();
    int          epoch;
    int          first [MAX_GROUPS];
    longint      base;
    longint      e;
    longint      taken;
    string       line;
    logic [1:0]  kept;
    settings_t   restore;
    for (int i = 0; i < 11; i++) begin
      rx_stop();
      source_stop();
      base = next_common_edge(lclk_now() + 4);
      if (i == 10) begin
        expect_status(32'h2, "STATUS before the reset of every domain");
        kept = edge_expected;
        at_lclk(base);
        assert_resets(1'b1, 1'b1, 1'b1, 1'b1);
      end else begin
        at_lclk(base);
        assert_resets(1'b1, i % 2 == 1, 1'b0, i % 3 == 2);
      end
      end_epoch(base * LCLK_PS);
      at_lclk(base + 8 + 7 * (i % 10));
      release_resets();
      expect_clear();
      if (i == 10) begin
        reset_bench_copies();
        unaligned_force = reset_settings();
        restore = reset_settings();
        restore.lane_edge = kept;
        lclk_wait(8);
        commit_at(restore, lclk_now() + 1, taken);
        edge_expected = kept;
      end
      e = base + 96;
      source_start(9, e * 2 / 3 - 30);
      rx_watch_unaligned();
      align(e, epoch);
      at_lclk(epoch_b0[epoch] + marker_offset + 6 * slot + 12);
      expect_status(32'h2, $sformatf("STATUS after reset %0d", i));
      line = $sformatf("reset %0d, sysref %0d cycles after release, lane delay %0d ps, latency by group:", i,
                       88 - 7 * (i % 10), rx_delay_ps);
      for (int g = 1; g < 6; g++) begin
        line = {line, $sformatf(" %0d", latency_of[epoch][g])};
        if (latency_of[epoch][g] < 0) begin
          fail($sformatf("reset %0d: no latency for group %0d", i, g));
        end
        if (i == 0) begin
          first[g] = latency_of[epoch][g];
        end else if (latency_of[epoch][g] != first[g]) begin
          fail($sformatf("reset %0d: group %0d latency %0d, %0d after the first reset", i, g, latency_of[epoch][g],
                         first[g]));
        end
      end
      $display("%s", line);
    end
    source_stop();
    report_traffic();
  endtask

  // LATENCY ACROSS RESETS AT A MARGINAL WCLK PHASE
  // Run with the wclk edges a few ps either side of the lclk edges. Every round resets lclk, so
  // that the link aligns again, together with other domains or followed by one of them alone, in
  // the orders below. The lane start edge must survive every round but the one that resets lclk,
  // dclk and aclk together, where it is decided again. Sysref and the source keep their PLL phase,
  // and the edge moves 7 cycles closer to the release in every round.
  task automatic test_latency_phase();
    int     epoch;
    int     first [MAX_GROUPS];
    int     first_delay;
    logic   differs;
    longint base;
    longint release_at;
    longint e;
    string  domains;
    string  line;
    first_delay = -1;
    for (int i = 0; i < 10; i++) begin
      rx_stop();
      source_stop();
      base = next_common_edge(lclk_now() + 4);
      at_lclk(base);
      case (i)
        2, 9: begin
          assert_resets(1'b1, 1'b0, 1'b0, 1'b1);
          domains = "lclk and wclk together";
        end
        3: begin
          assert_resets(1'b1, 1'b0, 1'b0, 1'b1);
          domains = "lclk and wclk, wclk released 12 cycles first";
        end
        4: begin
          assert_resets(1'b1, 1'b0, 1'b0, 1'b1);
          domains = "lclk and wclk, lclk released 12 cycles first";
        end
        6: begin
          assert_resets(1'b1, 1'b1, 1'b0, 1'b1);
          domains = "lclk, dclk and wclk together";
        end
        7: begin
          assert_resets(1'b1, 1'b0, 1'b1, 1'b1);
          domains = "lclk, aclk and wclk together";
        end
        8: begin
          assert_resets(1'b1, 1'b1, 1'b1, 1'b1);
          domains = "all four together";
        end
        default: begin
          assert_resets(1'b1, 1'b0, 1'b0, 1'b0);
          domains = "lclk";
        end
      endcase
      end_epoch(base * LCLK_PS);
      if (i == 3) begin
        at_lclk(base + 8 + 7 * i - 12);
        wclk_rst_n = 1'b1;
      end
      at_lclk(base + 8 + 7 * i);
      if (i == 4) begin
        lclk_rst_n = 1'b1;
        at_lclk(base + 8 + 7 * i + 12);
      end
      release_resets();
      release_at = (i == 4) ? lclk_now() - 12 : lclk_now();
      if (i == 7 || i == 8) begin
        reset_bench_copies();
        unaligned_force = reset_settings();
      end
      expect_clear();

      // ONE DOMAIN ALONE AFTER THE LCLK RESET
      if (i == 1 || i == 5) begin
        at_lclk(release_at + 16);
        assert_resets(1'b0, i == 5, 1'b0, i == 1);
        lclk_wait(12);
        release_resets();
        domains = (i == 1) ? "lclk, then wclk" : "lclk, then dclk";
      end

      e = base + 120;
      source_start(9, e * 2 / 3 - 30);
      rx_watch_unaligned();
      align(e, epoch);
      at_lclk(epoch_b0[epoch] + marker_offset + 6 * slot + 12);
      expect_status(32'h2, $sformatf("STATUS after reset %0d", i));

      // COMPARE WITH THE FIRST RESET
      line = $sformatf("reset %0d (%s), sysref %0d cycles after the lclk release, lane delay %0d ps, latency by group:",
                       i, domains, e - release_at, rx_delay_ps);
      differs = 1'b0;
      for (int g = 1; g < 6; g++) begin
        line = {line, $sformatf(" %0d", latency_of[epoch][g])};
        if (latency_of[epoch][g] < 0) begin
          fail($sformatf("reset %0d: no latency for group %0d", i, g));
        end
        if (i == 0) begin
          first[g] = latency_of[epoch][g];
        end else if (latency_of[epoch][g] != first[g]) begin
          differs = 1'b1;
        end
      end
      if (i == 0) begin
        first_delay = int'(rx_delay_ps);
      end
      $display("%s", line);
      if (differs) begin
        fail($sformatf("reset %0d: latency differs from the first reset's (lane delay %0d ps, %0d ps after reset 0)",
                       i, rx_delay_ps, first_delay));
      end
    end
    source_stop();
    report_traffic();
  endtask

  // KNOWN-ANSWER CASES
  // The meta file gives the sysref edges, the commits with their windows and the status at
  // the end. Its lane count must match ID.
  localparam int MAX_COMMITS = 8;
  localparam int MAX_WRITES = 32;

  longint      meta_edges [$];
  int          meta_lanes;
  int          meta_stim_lines;
  int          meta_lane_words;
  int          meta_first_marker;
  int          meta_pulse;
  int          meta_drop_count;
  logic [31:0] meta_status;
  int          meta_commits;
  longint      meta_window [MAX_COMMITS];
  int          meta_write_count [MAX_COMMITS];
  logic [11:0] meta_write_address [MAX_COMMITS][MAX_WRITES];
  logic [31:0] meta_write_data [MAX_COMMITS][MAX_WRITES];

  // Decimal numbers of a list such as "60,858" or "47..178".
  function automatic void parse_numbers(input string text, output longint numbers [$]);
    longint value;
    logic   digits;
    byte    c;
    numbers.delete();
    value = 0;
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      c = (i < text.len()) ? text.getc(i) : 8'h00;
      if (c >= "0" && c <= "9") begin
        value = value * 10 + longint'(c - "0");
        digits = 1'b1;
      end else if (digits) begin
        numbers.push_back(value);
        value = 0;
        digits = 1'b0;
      end
    end
  endfunction

  task automatic read_meta(input string name);
    int     fd;
    int     split;
    int     index;
    int     start;
    string  line;
    string  key;
    string  value;
    string  pair;
    longint numbers [$];
    logic [31:0] address;
    logic [31:0] data;
    meta_edges.delete();
    meta_lanes = 0;
    meta_stim_lines = 0;
    meta_lane_words = 0;
    meta_first_marker = 0;
    meta_pulse = 16;
    meta_drop_count = -1;
    meta_status = '0;
    meta_commits = 0;
    fd = $fopen($sformatf("tests/cases/kat_%s.meta", name), "r");
    if (fd == 0) begin
      fail($sformatf("cannot read tests/cases/kat_%s.meta", name));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      split = -1;
      for (int i = 0; i < line.len() && split < 0; i++) begin
        if (line.getc(i) == "=") begin
          split = i;
        end
      end
      if (split <= 0) begin
        continue;
      end
      key = line.substr(0, split - 1);
      value = line.substr(split + 1, line.len() - 1);
      parse_numbers(value, numbers);
      if (key == "lanes") begin
        meta_lanes = int'(numbers[0]);
      end else if (key == "sysref_edges") begin
        meta_edges = numbers;
      end else if (key == "sysref_pulse_cycles") begin
        meta_pulse = int'(numbers[0]);
      end else if (key == "stim_cycles") begin
        meta_stim_lines = int'(numbers[0]);
      end else if (key == "lane_words") begin
        meta_lane_words = int'(numbers[0]);
      end else if (key == "first_marker_cycle") begin
        meta_first_marker = int'(numbers[0]);
      end else if (key == "drop_count") begin
        meta_drop_count = int'(numbers[0]);
      end else if (key == "sysref_error") begin
        meta_status[STATUS_SYSREF_ERROR] = numbers[0] != 0;
      end else if (key == "overflow") begin
        meta_status[STATUS_OVERFLOW] = numbers[0] != 0;
      end else if (key == "aligned") begin
        meta_status[STATUS_ALIGNED] = numbers[0] != 0;
      end else if (key.len() > 13 && key.substr(0, 5) == "commit" && key.substr(key.len() - 7, key.len() - 1) == "_window") begin
        parse_numbers(key, numbers);
        index = int'(numbers[0]) - 1;
        parse_numbers(value, numbers);
        if (index >= 0 && index < MAX_COMMITS) begin
          meta_window[index] = numbers[0];
          meta_commits = (index + 1 > meta_commits) ? index + 1 : meta_commits;
        end
      end else if (key.len() > 13 && key.substr(0, 5) == "commit" && key.substr(key.len() - 7, key.len() - 1) == "_writes") begin
        parse_numbers(key, numbers);
        index = int'(numbers[0]) - 1;
        if (index < 0 || index >= MAX_COMMITS) begin
          continue;
        end
        meta_write_count[index] = 0;
        start = 0;
        for (int i = 0; i <= value.len(); i++) begin
          if (i == value.len() || value.getc(i) == "," || value.getc(i) == "\n") begin
            if (i > start) begin
              pair = value.substr(start, i - 1);
              if ($sscanf(pair, "0x%h:0x%h", address, data) == 2 && meta_write_count[index] < MAX_WRITES) begin
                meta_write_address[index][meta_write_count[index]] = address[11:0];
                meta_write_data[index][meta_write_count[index]] = data;
                meta_write_count[index]++;
              end
            end
            start = i + 1;
          end
        end
      end
    end
    $fclose(fd);
  endtask

  task automatic run_case(input string name);
    longint origin;
    longint taken;
    logic [11:0] address;
    reset_everything();
    read_meta(name);
    if (meta_lanes != lanes) begin
      fail($sformatf("case %s is written for %0d lanes, the design has %0d", name, meta_lanes, lanes));
      return;
    end
    origin = next_common_edge(lclk_now() + 12);
    for (int i = 0; i < MAX_CASE_LINES; i++) begin
      case_stim[i] = '0;
    end
    $readmemh($sformatf("tests/cases/kat_%s.stim.hex", name), case_stim);
    $readmemh($sformatf("tests/cases/kat_%s.lanes.hex", name), case_lanes);
    case_origin_lclk = origin;
    case_first_marker = meta_first_marker;
    case_lane_lines = meta_lane_words;
    case_index = 0;
    case_mismatches = 0;
    case_lines = meta_stim_lines;
    case_origin_dclk = origin * 2 / 3;
    source_mode = SOURCE_CASE;
    case_watch = 1'b1;
    sysref_pulse = meta_pulse;
    for (int i = 0; i < meta_edges.size(); i++) begin
      sysref_at(origin + meta_edges[i]);
    end
    $display("case %s from lclk %0d, %0d commits", name, origin, meta_commits);

    // COMMITS
    // The registers are staged after the commit before, and COMMIT is written early in its window.
    for (int c = 0; c < meta_commits; c++) begin
      for (int w = 0; w < meta_write_count[c]; w++) begin
        address = meta_write_address[c][w];
        if (address == ADDR_COMMIT) begin
          at_lclk(origin + meta_window[c] + 1);
          axi_commit(taken);
          if (taken < origin + meta_window[c] || taken > origin + meta_window[c] + 12) begin
            fail($sformatf("commit taken in case cycle %0d, outside its window from %0d", taken - origin,
                           meta_window[c]));
          end
        end else begin
          axi_write(address, meta_write_data[c][w]);
        end
      end
    end

    // END
    at_lclk(origin + case_first_marker + case_lane_lines + 24);
    if (case_watch) begin
      fail($sformatf("case %s: %0d of %0d lane words compared", name, case_index, case_lane_lines));
      case_watch = 1'b0;
    end
    axi_expect(ADDR_DROP_COUNT, meta_drop_count, {"DROP_COUNT after case ", name});
    expect_status(meta_status, {"STATUS after case ", name});
    $display("case %s: %0d lane words compared, %0d differ", name, case_index, case_mismatches);
    source_stop();
    expect_clear();
    sysref_pulse = 16;
  endtask

  task automatic test_known_answers();
    run_case("workload");
    run_case("fill");
    run_case("control");
    run_case("sysref");
  endtask
