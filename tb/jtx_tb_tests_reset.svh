  // COMMON START
  // Traffic from before the first sysref edge, aligned at a common edge.
  task automatic start_link(input int beats, output int epoch);
    source_start(beats, dclk_now() + 2);
    rx_watch_unaligned();
    align(next_common_edge(lclk_now() + 40), epoch);
  endtask

  task automatic settle_traffic(input longint from_ps, input string what);
    longint stop_ps;
    source_stop();
    stop_ps = longint'($time);
    lclk_wait(2 * slot + 40);
    expect_delivered(stop_ps, what);
    expect_drop_count(from_ps, stop_ps, what);
  endtask

  task automatic finish_traffic(input longint from_ps, input string what);
    settle_traffic(from_ps, what);
    report_traffic();
  endtask

  // Commits the target 40 cycles before the write slot of the group after next.
  task automatic commit_soon(input int epoch, input settings_t target, output int group);
    longint taken;
    group = group_now(epoch) + 2;
    commit_at(target, slot_start(epoch, group) - 40, taken);
  endtask

  // LCLK RESET ALONE
  // The settings in force after the reset are those of the pending copy.
  task automatic lclk_reset_round(inout int epoch, input settings_t expected, input logic commit_first, input string what);
    longint reset_at;
    longint reset_slot;
    longint taken;
    longint release_at;
    longint misaligned;
    logic [31:0] value;

    // STICKY ERROR TO BE CLEARED
    misaligned = slot_start(epoch, group_now(epoch) + 1) + 40;
    sysref_at(misaligned);
    at_lclk(misaligned + 16);
    axi_read(ADDR_STATUS, value);
    if (value[STATUS_SYSREF_ERROR] !== 1'b1) begin
      fail({what, ": a misaligned sysref edge did not set sysref_error"});
    end

    // RESET IN MID-GROUP
    // With commit_first the staged set is committed 40 cycles before the reset, so it is still pending.
    reset_slot = slot_start(epoch, group_now(epoch) + 1);
    if (commit_first) begin
      at_lclk(reset_slot + 19);
      axi_commit(taken);
    end
    at_lclk(reset_slot + 60);
    reset_at = lclk_now();
    rx_stop();
    lose_window((reset_at - 3 * slot - 20) * LCLK_PS, reset_at * LCLK_PS);
    lose_window_counted(reset_at * LCLK_PS + 1, (reset_at + 12) * LCLK_PS, 1'b1);
    assert_resets(1'b1, 1'b0, 1'b0, 1'b0);
    end_epoch(reset_at * LCLK_PS);
    lclk_wait(12);
    if (lane_data != '0) begin
      fail({what, ": lanes are not zero during an lclk reset"});
    end
    axi_expect(ADDR_STATUS, 32'h0, {what, ": STATUS during an lclk reset"});
    release_resets();
    release_at = lclk_now();
    pending = 1'b0;
    unaligned_force = pending_copy;
    if (pending_copy != expected) begin
      $display("BENCH FAIL: bench pending copy differs from the expected settings (%s)", what);
      error_count++;
    end

    // SYSREF IN THE FIRST CYCLE AFTER THE RESET
    rx_watch_unaligned();
    rx_quiet_until_ps = (release_at + 4) * LCLK_PS;
    align(release_at + 4, epoch);
    lclk_wait(12);
    axi_expect(ADDR_STATUS, 32'h2, {what, ": STATUS after realignment"});
    at_lclk(slot_start(epoch, 3) + marker_offset + 20);
    if (rx_state != RX_LOCKED || rx_epoch != epoch) begin
      fail({what, ": lanes did not return after the lclk reset"});
    end
  endtask

  // LCLK AND ACLK RESETS TOGETHER
  // Both pins fall in one cycle and rise OVERLAP_HOLD cycles later, so lclk_rst_n is released eight
  // lclk cycles after aclk_rst_n is asserted and the reset values must be in force after both.
  localparam int OVERLAP_HOLD = 8;

  task automatic lclk_aclk_reset_round(inout int epoch, input string what);
    longint      reset_at;
    longint      e;
    logic [31:0] address;
    at_lclk(slot_start(epoch, group_now(epoch) + 1) + 60);
    reset_at = lclk_now();
    rx_stop();
    lose_window((reset_at - 3 * slot - 20) * LCLK_PS, reset_at * LCLK_PS);
    assert_resets(1'b1, 1'b0, 1'b1, 1'b0);
    end_epoch(reset_at * LCLK_PS);
    reset_bench_copies();
    at_lclk(reset_at + OVERLAP_HOLD);
    release_domains(1'b1, 1'b0, 1'b1, 1'b0);
    unaligned_force = pending_copy;

    // STAGED VALUES AND STATUS
    for (int i = 0; i < 5 + 2 * lanes; i++) begin
      address = (i < 5) ? 32'(ADDR_CONTROL) + 32'(4 * i) : 32'(ADDR_TEST_WORD) + 32'(4 * (i - 5));
      axi_expect(address[11:0], register_value(reset_settings(), address[11:0]), {what, ": staged value"});
    end
    expect_status(32'h0, {what, ": STATUS after the resets"});

    // SETTINGS IN FORCE ON THE LANES
    e = next_common_edge(lclk_now() + 40);
    lose_window_counted(reset_at * LCLK_PS + 1, (e + 2) * LCLK_PS, 1'b1);
    rx_watch_unaligned();
    align(e, epoch);
    at_lclk(slot_start(epoch, 3) + marker_offset + 20);
    if (rx_state != RX_LOCKED || rx_epoch != epoch) begin
      fail({what, ": lanes did not return with the reset values in force"});
    end
    expect_status(32'h2, {what, ": STATUS after realignment"});
    $display("%s: lane delay %0d ps", what, rx_delay_ps);
  endtask

  task automatic test_reset_lclk();
    int        epoch;
    int        group;
    longint    count_from;
    settings_t first;
    settings_t second;
    settings_t third;
    start_link(9, epoch);

    first = reset_settings();
    first.marker = 32'hA0A0_0001;
    first.fill_code = 16'h7FFF;
    first.lane_number = lane_numbers(1);
    second = first;
    second.marker = 32'hB0B0_0002;
    second.fill_code = 16'h0000;
    third = second;
    third.marker = 32'hC0C0_0003;
    third.lane_number = lane_numbers(0);

    // ONE COMMIT, SECOND SET STAGED
    commit_soon(epoch, first, group);
    at_lclk(slot_start(epoch, group) + marker_offset + 20);
    axi_stage(second);
    lclk_reset_round(epoch, first, 1'b0, "lclk reset after one commit");
    axi_expect(ADDR_MARKER, second.marker, "staged MARKER after an lclk reset");

    // TWO COMMITS, THIRD SET STAGED
    commit_soon(epoch, second, group);
    at_lclk(slot_start(epoch, group) + marker_offset + 20);
    axi_stage(third);
    lclk_reset_round(epoch, second, 1'b0, "lclk reset after two commits");

    // THREE COMMITS, THE LAST STILL PENDING AT THE RESET
    lclk_reset_round(epoch, third, 1'b1, "lclk reset with a commit pending");

    // RESET VALUES IN FORCE
    // The third set is in force, and lclk_rst_n held eight cycles after aclk_rst_n must replace it
    // with the reset values. An lclk reset of three or four cycles can end before the aclk reset held
    // with it clears the pending copy, and then the last commit stays in force, so the short resets
    // start from these reset values and their outcome does not depend on that race.
    lclk_aclk_reset_round(epoch, "lclk and aclk reset together, lclk held eight cycles");
    settle_traffic(0, "lclk resets");
    short_reset_rounds(count_from);
    finish_traffic(count_from, "short resets of lclk, dclk and aclk");
  endtask

  // SHORT RESETS OF LCLK, DCLK AND ACLK TOGETHER
  // Each clears the lane start edge, so the lanes wait for a new detector result, which must give
  // the edge of the wclk phase. Each reset is held at least three cycles of its own clock.
  //
  // A frame that stops in the reset leaves a last detector window with one high sample of three,
  // which reads as the rising edge. Where the falling edge is due, a result from that window can
  // still be on its way to the lclk copy in its first cycle out of reset. Within the frame's period
  // of three cycles, that cycle meets it for one lclk width at most, which depends on the offset of
  // the assertion and on the side of the lclk edge where wclk lies. The first three rounds take
  // these widths with wclk 100 ps after the lclk edge, and the next two with wclk 88 ps before it,
  // where offsets 0 and 3 have none. The last five draw widths, offset and phase from the seed.
  localparam longint EARLY_PHASE_PS = 100;
  localparam longint LATE_PHASE_PS = 800;

  // Width by offset modulo three, 0 where no width of three cycles or more meets the stale window
  function automatic int stale_result_width(input logic late_phase, input int offset);
    int early_width [3] = '{3, 5, 4};
    int late_width [3] = '{0, 4, 3};
    return late_phase ? late_width[offset % 3] : early_width[offset % 3];
  endfunction

  // Moves wclk as a relock of the serializer's clock would, inside a wclk reset, and lets the
  // detector settle on the new phase. The phase only grows, so no wclk pulse is cut short.
  task automatic move_wclk_phase(input longint phase_ps);
    longint step;
    step = ((phase_ps - wclk_phase_ps) % WCLK_PS + WCLK_PS) % WCLK_PS;
    if (step == 0) begin
      return;
    end
    assert_resets(1'b0, 1'b0, 1'b0, 1'b1);
    lclk_wait(4);
    wclk_phase_ps = wclk_phase_ps + step;
    lclk_wait(4);
    release_domains(1'b0, 1'b0, 1'b0, 1'b1);
    rx_reference_delay_ps = -1;
    lclk_wait(60);
  endtask

  task automatic short_reset_rounds(output longint count_from);
    logic [31:0] draw;
    logic        late_phase;
    int          lclk_cycles;
    int          dclk_cycles;
    int          aclk_cycles;
    int          offset;
    int          epoch;
    int          longest;
    longint      phase_ps;
    longint      base;
    longint      e;
    string       what;
    draw = 32'h5EED_0C1A ^ 32'(seed * 32'h9E37_79B9);
    for (int i = 0; i < 10; i++) begin
      draw = xorshift(draw);
      dclk_cycles = 5 + int'(draw[15:8] % 4);
      aclk_cycles = 6 + int'(draw[23:16] % 5);

      // DIRECTED WIDTH AND PHASE
      if (i < 5) begin
        late_phase = i >= 3;
        offset = (late_phase ? i - 2 : i) + 3 * int'(draw[24]);
        lclk_cycles = stale_result_width(late_phase, offset);
        phase_ps = late_phase ? LATE_PHASE_PS : EARLY_PHASE_PS;
      end else begin
        lclk_cycles = 3 + int'(draw[7:0] % 6);
        offset = int'(draw[31:24] % 6);
        draw = xorshift(draw);

        // Phases within 24 ps of a quarter period are left out, where wclk meets an lclk or dclk
        // edge and the simulator's event order would decide.
        phase_ps = longint'(WCLK_PS / 4) * longint'(draw[1:0]) + 24 + longint'(draw[31:8] % 175);
      end
      what = $sformatf("short reset %0d (lclk %0d, dclk %0d, aclk %0d cycles, from cycle %0d of 6, wclk phase %0d ps)",
                       i, lclk_cycles, dclk_cycles, aclk_cycles, offset, phase_ps);
      rx_stop();
      source_stop();
      move_wclk_phase(phase_ps);

      // RESET
      base = next_common_edge(lclk_now() + 4) + offset;
      at_lclk(base);
      assert_resets(1'b1, 1'b1, 1'b1, 1'b0);
      end_epoch(base * LCLK_PS);
      longest = (dclk_cycles > aclk_cycles) ? dclk_cycles : aclk_cycles;
      longest = (lclk_cycles > longest) ? lclk_cycles : longest;
      for (int n = 1; n <= longest; n++) begin
        at_lclk(base + n);
        release_domains(n == lclk_cycles, n == dclk_cycles, n == aclk_cycles, 1'b0);
        if (n == dclk_cycles) begin
          count_from = longint'($time);
        end
      end
      reset_bench_copies();
      unaligned_force = reset_settings();
      expect_clear();

      // The detector gives a result within 100 cycles, before the first marker leaves the framer.
      e = next_common_edge(base + longest + 60);
      source_start(9, e * 2 / 3 - 30);
      rx_watch_unaligned();
      align(e, epoch);
      at_lclk(epoch_b0[epoch] + marker_offset + 2 * slot + 20);
      if (rx_state != RX_LOCKED || rx_epoch != epoch) begin
        fail({what, ": lanes did not return"});
      end
      edge_maybe_none = 1'b0;
      expect_status(32'h2, {what, ": STATUS once the lanes run"});
      $display("%s: lane delay %0d ps", what, rx_delay_ps);
    end
  endtask

  // DCLK RESET ALONE
  task automatic test_reset_dclk();
    int     epoch;
    longint overdrive_from;
    longint reset_at_ps;
    longint release_ps;
    longint next_start;
    start_link(9, epoch);

    // OVERFLOW, TO BE CLEARED BY THE RESET
    at_lclk(slot_start(epoch, 2) + 10);
    overdrive_from = longint'($time);
    if (overflow_possible()) begin
      lose_window(overdrive_from - 20 * LCLK_PS, overdrive_from + (2 * slot + 20) * LCLK_PS);
    end
    source_rule_kept = 1'b0;
    source_start(10, dclk_now() + 1);
    lclk_wait(2 * slot);
    source_start(9, dclk_now() + 1);
    lclk_wait(20);
    expect_status(overflow_possible() ? 32'hA : 32'h2, "STATUS after ten beats in ten");

    // RESET IN MID-GROUP, BEATS ON EVERY CYCLE PATTERN
    at_lclk(slot_start(epoch, 5) + 50);
    reset_at_ps = longint'($time);
    lose_window(reset_at_ps - 24 * LCLK_PS, reset_at_ps + 5 * LCLK_PS);
    assert_resets(1'b0, 1'b1, 1'b0, 1'b0);
    at_dclk(dclk_now() + 8);
    release_resets();
    release_ps = longint'($time);
    add_lost(reset_at_ps + 5 * LCLK_PS, release_ps);
    next_start = slot_start(epoch, group_at_lclk(epoch, lclk_now() + 5) + 1);
    add_unsure(release_ps, (next_start + 1) * LCLK_PS);
    lclk_wait(10);
    expect_status(32'h2, "STATUS after a dclk reset");
    expect_drop_count(release_ps, FOREVER_PS, "after a dclk reset");
    at_lclk(slot_start(epoch, 9));
    finish_traffic(release_ps, "dclk reset");
  endtask

  // ACLK RESET ALONE
  // A write and a read wait at the port through the reset and must be taken after it.
  task automatic aclk_reset_round(input int epoch, input string what);
    logic [31:0] value;
    longint      taken;
    longint      release_lclk;
    at_lclk(slot_start(epoch, group_now(epoch) + 1) + 50);
    assert_resets(1'b0, 1'b0, 1'b1, 1'b0);
    reset_bench_copies();
    at_aclk(aclk_now() + 5);
    fork
      begin
        axi_write_and_read(ADDR_MARKER, 32'h1357_9BDF, ADDR_STATUS, value, taken);
      end
      begin
        at_aclk(aclk_now() + 6);
        release_resets();
        release_lclk = lclk_now();
      end
    join
    if (taken > release_lclk + 10) begin
      fail($sformatf("%s: write waiting through the reset taken %0d lclk cycles after the release", what,
                     taken - release_lclk));
    end
    if (value != 32'h2) begin
      fail($sformatf("%s: STATUS read waiting through the reset is 0x%08h, expected 0x2", what, value));
    end
    for (int i = 0; i < 5 + 2 * lanes; i++) begin
      value = (i < 5) ? 32'(ADDR_CONTROL) + 32'(4 * i) : 32'(ADDR_TEST_WORD) + 32'(4 * (i - 5));
      axi_expect(value[11:0], register_value(staged, value[11:0]), {what, ": staged value"});
    end
    expect_status(32'h2, {what, ": STATUS"});
  endtask

  task automatic test_reset_aclk();
    int        epoch;
    int        group;
    settings_t change;
    start_link(8, epoch);

    // ONE COMMIT BEFORE THE RESET
    change = reset_settings();
    change.marker = 32'hA5A5_0001;
    change.fill_code = 16'h7FFF;
    commit_soon(epoch, change, group);
    at_lclk(slot_start(epoch, group) + marker_offset + 20);
    aclk_reset_round(epoch, "aclk reset after one commit");
    at_lclk(slot_start(epoch, group_now(epoch) + 3));

    // TWO COMMITS BEFORE THE RESET
    change = staged;
    change.fill_code = 16'h0000;
    commit_soon(epoch, change, group);
    at_lclk(slot_start(epoch, group) + marker_offset + 20);
    aclk_reset_round(epoch, "aclk reset after two commits");
    at_lclk(slot_start(epoch, group_now(epoch) + 3));

    // THIRD COMMIT AFTER THE RESETS
    change = staged;
    change.marker = 32'hA5A5_0003;
    change.lane_number = lane_numbers(7);
    commit_soon(epoch, change, group);
    at_lclk(slot_start(epoch, group + 2));
    finish_traffic(0, "aclk resets");
  endtask

  // WCLK RESET ALONE
  task automatic test_reset_wclk();
    int     epoch;
    int     first_lost;
    int     next_group;
    longint reset_at;
    longint release_at;
    longint base_delay;
    longint count_from;
    logic [40*MAX_LANES-1:0] previous;
    start_link(9, epoch);

    count_from = 0;
    at_lclk(slot_start(epoch, 4) + 60);
    reset_at = lclk_now();
    rx_stop();
    assert_resets(1'b0, 1'b0, 1'b0, 1'b1);
    lclk_wait(4);
    for (int j = 0; j < 8; j++) begin
      lclk_wait(1);
      if (lane_data != '0) begin
        fail("lanes are not zero during a wclk reset");
      end
    end
    release_resets();
    release_at = lclk_now();

    // The lanes return at a later marker with the same delay. Until the lane FIFOs restart they
    // send zeros, and after it the live words, so a data word never repeats on every lane.
    first_lost = group_at_lclk(epoch, reset_at - marker_offset - 16);
    next_group = group_at_lclk(epoch, release_at - marker_offset) + 1;
    lose_window(slot_start(epoch, first_lost) * LCLK_PS - 16 * LCLK_PS, slot_start(epoch, next_group + 2) * LCLK_PS);
    rx_search(epoch, next_group, next_group + 1, 1'b0, marker_pins_ps(epoch, next_group + 1) + 2 * WCLK_PS);
    previous = '0;
    for (int j = 0; j < 2 * slot; j++) begin
      wait_until(((longint'($time) - wclk_phase_ps) / WCLK_PS + 1) * WCLK_PS + wclk_phase_ps + SETTLE_PS);
      if (j == 0 && lane_data != '0) begin
        fail("lanes are not zero in the first wclk cycle after the reset");
      end
      if (lane_data != '0 && lane_data == previous) begin
        fail($sformatf("lanes repeat the word %060h after the wclk reset", lane_data));
      end
      previous = lane_data;
    end
    at_lclk(slot_start(epoch, next_group + 5));
    if (rx_state != RX_LOCKED) begin
      fail("lanes did not return after the wclk reset");
    end
    expect_status(32'h2, "STATUS after a wclk reset");

    // LANE EDGE SET BY SOFTWARE
    // At this phase the rising edge starts the readers one wclk cycle later than the falling edge.
    // A forced edge and a new decision restart the lane FIFOs, and auto changes nothing.
    base_delay = rx_delay_ps;
    lane_edge_round(epoch, EDGE_RISING, base_delay + WCLK_PS, 1'b1, "rising edge forced");

    // The aclk reset takes the forced value out of the pending copy, so after these two rounds the
    // edge can come only from the dclk copy and then only from the aclk copy.
    held_copy_round(epoch, 1'b0, 1'b1, base_delay + WCLK_PS, count_from, "lclk and aclk reset, rising kept");
    held_copy_round(epoch, 1'b1, 1'b0, base_delay + WCLK_PS, count_from, "lclk and dclk reset, rising kept");
    lane_edge_round(epoch, EDGE_DECIDE, base_delay, 1'b1, "new decision");
    lane_edge_round(epoch, EDGE_NONE, base_delay, 1'b0, "auto after a decision");

    // RISING EDGE HELD THROUGH OVERLAPPING RESETS
    // One of lclk, dclk and aclk runs at every instant, so the edge must survive on the copies alone.
    for (int order = 0; order < 3; order++) begin
      hold_rising_edge(epoch, base_delay + WCLK_PS);
      overlap_reset_round(epoch, order, base_delay + WCLK_PS, count_from);
    end
    finish_traffic(count_from, "wclk reset");
  endtask

  // Forces the rising edge and then returns CONTROL.lane_edge to auto, so that only the copies hold it.
  // The forced commit restarts the lanes only where another edge is in use.
  task automatic hold_rising_edge(input int epoch, input longint rising_delay_ps);
    logic restarts;
    restarts = rx_state != RX_LOCKED || rx_delay_ps != rising_delay_ps;
    lane_edge_round(epoch, EDGE_RISING, rising_delay_ps, restarts, "rising edge forced before overlapping resets");
    lane_edge_round(epoch, EDGE_NONE, rising_delay_ps, 1'b0, "auto with the rising edge held");
  endtask

  // Steps in lclk cycles from the first assertion. Domain 0 is lclk, 1 dclk and 2 aclk.
  //   order 0: lclk, then a dclk pulse inside it, then aclk until after the lclk release
  //   order 1: lclk, then an aclk pulse inside it, then dclk until after the lclk release
  //   order 2: aclk, then a dclk pulse inside it, then lclk, with aclk released while lclk is in reset
  task automatic overlap_reset_round(inout int epoch, input int order, input longint delay_ps, inout longint count_from);
    int          step_cycle [6];
    int          step_domain [6];
    logic        step_assert [6];
    string       what;
    longint      start;
    longint      last;
    longint      e;
    logic [31:0] expected;
    case (order)
      0: begin
        step_cycle = '{0, 20, 40, 80, 100, 140};
        step_domain = '{0, 1, 1, 2, 0, 2};
        step_assert = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
        what = "lclk reset with a dclk pulse and then aclk";
      end
      1: begin
        step_cycle = '{0, 20, 40, 80, 100, 140};
        step_domain = '{0, 2, 2, 1, 0, 1};
        step_assert = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
        what = "lclk reset with an aclk pulse and then dclk";
      end
      default: begin
        step_cycle = '{0, 20, 40, 60, 80, 120};
        step_domain = '{2, 1, 1, 0, 2, 0};
        step_assert = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
        what = "aclk reset with a dclk pulse, then lclk, aclk released first";
      end
    endcase

    at_lclk(slot_start(epoch, group_now(epoch) + 1) + 50);
    start = lclk_now();
    rx_stop();
    lose_window((start - 3 * slot - 20) * LCLK_PS, start * LCLK_PS);
    for (int i = 0; i < 6; i++) begin
      if (longint'($time) > (start + step_cycle[i]) * LCLK_PS + SETTLE_PS) begin
        fail($sformatf("bench: %s, step %0d is late", what, i));
      end
      at_lclk(start + step_cycle[i]);
      if (step_assert[i]) begin
        assert_resets(step_domain[i] == 0, step_domain[i] == 1, step_domain[i] == 2, 1'b0);
        if (step_domain[i] == 0) begin
          end_epoch(lclk_now() * LCLK_PS);
        end
        if (step_domain[i] == 2) begin
          reset_bench_copies();
        end
      end else begin
        release_domains(step_domain[i] == 0, step_domain[i] == 1, step_domain[i] == 2, 1'b0);
        if (step_domain[i] == 0) begin
          pending = 1'b0;
          unaligned_force = pending_copy;
        end
        if (step_domain[i] == 1) begin
          count_from = longint'($time);
        end
      end

      // STATUS WHILE ACLK RUNS
      // After an aclk release the read waits seven aclk cycles, three for the release to take effect
      // and four for the copy to reload.
      if (aclk_rst_n) begin
        if (!step_assert[i] && step_domain[i] == 2) begin
          at_aclk(aclk_now() + 7);
        end else begin
          lclk_wait(10);
        end
        expected = link_aligned ? 32'h2 : 32'h0;
        expect_status(expected, $sformatf("%s, after step %0d", what, i));
      end
    end
    last = start + step_cycle[5];

    // ALIGN AGAIN AND CHECK THE LANE DELAY
    e = next_common_edge(last + 40);
    lose_window_counted(start * LCLK_PS + 1, (e + 2) * LCLK_PS, 1'b1);
    rx_reference_delay_ps = delay_ps;
    rx_watch_unaligned();
    align(e, epoch);
    at_lclk(slot_start(epoch, 3) + marker_offset + 20);
    if (rx_state != RX_LOCKED || rx_delay_ps != delay_ps) begin
      fail($sformatf("%s: lanes locked %0d with a delay of %0d ps, expected %0d ps", what, rx_state == RX_LOCKED,
                     rx_delay_ps, delay_ps));
    end
    expect_status(32'h2, {what, ": STATUS"});
    $display("%s: lane delay %0d ps", what, rx_delay_ps);
  endtask

  // Resets lclk with dclk or aclk, aligns again and checks the lane delay that the kept edge gives.
  task automatic held_copy_round(inout int epoch, input logic dclk_domain, input logic aclk_domain,
                                 input longint delay_ps, inout longint count_from, input string what);
    longint reset_at;
    longint release_at;
    longint e;
    at_lclk(slot_start(epoch, group_now(epoch) + 1) + 50);
    reset_at = lclk_now();
    rx_stop();
    lose_window((reset_at - 3 * slot - 20) * LCLK_PS, reset_at * LCLK_PS);
    assert_resets(1'b1, dclk_domain, aclk_domain, 1'b0);
    end_epoch(reset_at * LCLK_PS);
    lclk_wait(12);
    release_resets();
    release_at = lclk_now();
    if (aclk_domain) begin
      reset_bench_copies();
    end
    unaligned_force = pending_copy;
    e = next_common_edge(release_at + 40);
    lose_window_counted(reset_at * LCLK_PS + 1, (e + 2) * LCLK_PS, 1'b1);
    if (dclk_domain) begin
      count_from = release_at * LCLK_PS;
    end
    rx_reference_delay_ps = delay_ps;
    rx_watch_unaligned();
    align(e, epoch);
    at_lclk(slot_start(epoch, 3) + marker_offset + 20);
    if (rx_state != RX_LOCKED || rx_delay_ps != delay_ps) begin
      fail($sformatf("%s: lanes locked %0d with a delay of %0d ps, expected %0d ps", what, rx_state == RX_LOCKED,
                     rx_delay_ps, delay_ps));
    end
    expect_status(32'h2, {what, ": STATUS"});
    $display("%s: lane delay %0d ps", what, rx_delay_ps);
  endtask

  // Commits CONTROL.lane_edge and follows the lanes through the restart that it causes.
  task automatic lane_edge_round(input int epoch, input logic [1:0] value, input longint delay_ps, input logic restarts,
                                 input string what);
    settings_t change;
    int        group;
    change = staged;
    change.lane_edge = value;
    commit_soon(epoch, change, group);
    if (restarts) begin
      at_lclk(slot_start(epoch, group) - 1);
      rx_stop();
      lose_window(slot_start(epoch, group - 2) * LCLK_PS - 16 * LCLK_PS, slot_start(epoch, group) * LCLK_PS);
      rx_reference_delay_ps = delay_ps;
      rx_search(epoch, group, group, 1'b0, marker_pins_ps(epoch, group) + 2 * WCLK_PS);
    end
    if (value == EDGE_RISING || value == EDGE_FALLING) begin
      edge_expected = value;
    end else if (value == EDGE_DECIDE) begin
      edge_expected = edge_from_phase();
    end
    at_lclk(slot_start(epoch, group + 2));
    if (rx_state != RX_LOCKED || rx_delay_ps != delay_ps) begin
      fail($sformatf("%s: lanes locked %0d with a delay of %0d ps, expected %0d ps", what, rx_state == RX_LOCKED,
                     rx_delay_ps, delay_ps));
    end
    expect_status(32'h2, {what, ": STATUS"});
    $display("%s: lane delay %0d ps", what, rx_delay_ps);
  endtask
