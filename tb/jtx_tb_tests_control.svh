  // COMMIT TIMING
  // Sends COMMIT so that the slave takes it at lclk edge t, which must be even (an aclk edge).
  task automatic commit_taken_at(input longint t, output longint taken);
    at_lclk(t - 1);
    axi_commit(taken);
    if (taken != t) begin
      fail($sformatf("bench: COMMIT taken at lclk %0d, planned for %0d", taken, t));
    end
  endtask

  function automatic longint even_at_or_before(input longint n);
    return n - (n % 2);
  endfunction

  function automatic longint even_at_or_after(input longint n);
    return n + (n % 2);
  endfunction

  // Writes one register with its address and data offered in the cycles given, then reads it back.
  // With from_idle the cycles count from an idle slave, so they are the handshake cycles.
  task automatic split_write_check(input logic [11:0] address, input logic [31:0] data, input int address_cycle,
                                   input int data_cycle, input logic from_idle, inout logic all_answered);
    logic answered;
    axi_write_split(address, data, 4'hF, address_cycle, data_cycle, from_idle, answered);
    axi_expect(address, data, $sformatf("register after a write with the address in cycle %0d and the data in cycle %0d",
                                        address_cycle, data_cycle));
    all_answered = all_answered && answered;
  endtask

  function automatic logic [11:0] committed_register(input int index);
    return (index < 5) ? ADDR_CONTROL + 12'(4 * index) : ADDR_TEST_WORD + 12'(4 * (index - 5));
  endfunction

  // REGISTERS
  task automatic test_registers();
    logic [11:0] address;
    logic [3:0]  strobe;
    logic [31:0] value;
    longint      taken;
    longint      boundary;
    longint      stop_ps;
    longint      overdrive_from;
    int          epoch;
    settings_t   change;
    settings_t   first_change;
    logic        split_answered;
    logic        answered;

    // IDENTITY AND RESET VALUES
    axi_expect(ADDR_ID, {16'h4A54, 8'h01, 8'(lanes)}, "ID");
    for (int i = 0; i < 5 + 2 * lanes; i++) begin
      value = (i < 5) ? 32'(ADDR_CONTROL) + 32'(4 * i) : 32'(ADDR_TEST_WORD) + 32'(4 * (i - 5));
      axi_expect(value[11:0], register_value(reset_settings(), value[11:0]), "reset value");
    end
    axi_expect(ADDR_COMMIT, 32'h0, "COMMIT reads 0");
    axi_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    axi_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after reset");

    // UNLISTED ADDRESSES AND READ-ONLY REGISTERS
    axi_write(12'h024, 32'hFFFF_FFFF);
    axi_expect(12'h024, 32'h0, "unlisted address 0x024");
    axi_write(12'h130, 32'hFFFF_FFFF);
    axi_expect(12'h130, 32'h0, "unlisted address 0x130");
    axi_write(ADDR_MARKER + 12'h1, 32'hFFFF_FFFF);
    axi_expect(ADDR_MARKER + 12'h1, 32'h0, "address 0x00D, not a multiple of four");
    axi_expect(ADDR_MARKER, reset_settings().marker, "MARKER after a write to 0x00D");
    axi_expect(12'h0FC, 32'h0, "unlisted address 0x0FC");
    axi_expect(12'hFFC, 32'h0, "unlisted address 0xFFC");
    axi_write(ADDR_ID, 32'h0);
    axi_expect(ADDR_ID, {16'h4A54, 8'h01, 8'(lanes)}, "ID after a write");
    axi_write(ADDR_DROP_COUNT, 32'h1234_5678);
    axi_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write");

    // UNUSED BITS AND BYTE STROBES
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    axi_expect(ADDR_CONTROL, {14'h0, 2'h3, 8'(lane_mask), 8'h03}, "CONTROL unused bits");
    axi_write(ADDR_FILL_CODE, 32'hFFFF_FFFF);
    axi_expect(ADDR_FILL_CODE, 32'h0000_FFFF, "FILL_CODE unused bits");
    axi_write(ADDR_LANE_NUMBER, 32'hFFFF_FFFF);
    axi_expect(ADDR_LANE_NUMBER, 32'(number_mask), "LANE_NUMBER unused bits");
    axi_write(ADDR_TEST_SELECT, 32'hFFFF_FFFF);
    axi_expect(ADDR_TEST_SELECT, 32'(select_mask), "TEST_SELECT unused bits");
    for (int l = 0; l < lanes; l++) begin
      axi_write(ADDR_TEST_WORD + 12'(8 * l + 4), 32'hFFFF_FFFF);
      axi_expect(ADDR_TEST_WORD + 12'(8 * l + 4), 32'h0000_00FF, "TEST_WORD_HIGH unused bits");
    end
    axi_write_strobe(ADDR_MARKER, 32'h1122_3344, 4'b0101, taken);
    axi_expect(ADDR_MARKER, register_value(staged, ADDR_MARKER), "MARKER after a write with strobes 0101");
    axi_write_strobe(ADDR_MARKER, 32'hAABB_CCDD, 4'b1010, taken);
    axi_expect(ADDR_MARKER, 32'hAA22_CC44, "MARKER after writes with strobes 0101 and 1010");
    axi_write_strobe(ADDR_TEST_WORD + 12'h008, 32'h5566_7788, 4'b0011, taken);
    axi_expect(ADDR_TEST_WORD + 12'h008, 32'h0000_7788, "TEST_WORD_LOW of lane 1 after a write with strobes 0011");
    axi_stage(reset_settings());
    for (int i = 0; i < 5 + 2 * lanes; i++) begin
      value = (i < 5) ? 32'(ADDR_CONTROL) + 32'(4 * i) : 32'(ADDR_TEST_WORD) + 32'(4 * (i - 5));
      axi_expect(value[11:0], register_value(reset_settings(), value[11:0]), "restored value");
    end

    // RESPONSE BACKPRESSURE
    // The protocol monitor checks that bvalid and rvalid wait and that the ready outputs stay low.
    axi_bready = 1'b0;
    axi_write(ADDR_MARKER, 32'h600D_F00D);
    at_aclk(aclk_now() + 3);
    axi_bready = 1'b1;
    axi_rready = 1'b0;
    axi_expect(ADDR_MARKER, 32'h600D_F00D, "MARKER under read backpressure");
    at_aclk(aclk_now() + 3);
    axi_rready = 1'b1;
    at_aclk(aclk_now() + 2);

    // READ AND WRITE OF ONE REGISTER IN ONE CYCLE
    axi_write_and_read(ADDR_MARKER, 32'h0BAD_CAFE, ADDR_MARKER, value, taken);
    if (value != 32'h600D_F00D) begin
      fail($sformatf("a read taken with a write of MARKER returns 0x%08h, not the value before the write", value));
    end
    axi_expect(ADDR_MARKER, 32'h0BAD_CAFE, "MARKER after the write taken with a read");
    axi_write(ADDR_MARKER, reset_settings().marker);

    // ADDRESS AND DATA IN THEIR OWN CYCLES
    // Only the two basic orders run where the slave leaves one of them unanswered, since every
    // later case needs a working write channel.
    split_answered = 1'b1;
    split_write_check(ADDR_MARKER, 32'h5A17_0001, 0, 2, 1'b1, split_answered);
    split_write_check(ADDR_MARKER, 32'h5A17_0002, 2, 0, 1'b1, split_answered);
    if (split_answered) begin
      split_write_check(ADDR_MARKER, 32'h5A17_0003, 0, 7, 1'b1, split_answered);
      split_write_check(ADDR_MARKER, 32'h5A17_0004, 5, 0, 1'b1, split_answered);

      // Back to back, each offered in the cycle after the response before it, while the ready outputs
      // may still be low.
      axi_write_split(ADDR_FILL_CODE, 32'h0000_1235, 4'hF, 1, 0, 1'b0, answered);
      split_answered = split_answered && answered;
      axi_write_split(ADDR_LANE_NUMBER, 32'h0000_4321 & 32'(number_mask), 4'hF, 0, 2, 1'b0, answered);
      split_answered = split_answered && answered;
      axi_write_split(ADDR_TEST_WORD, 32'hC3C3_5A5A, 4'hF, 0, 0, 1'b0, answered);
      split_answered = split_answered && answered;
      axi_write_split(ADDR_TEST_WORD + 12'h004, 32'h0000_0096, 4'hF, 3, 1, 1'b0, answered);
      split_answered = split_answered && answered;
      axi_expect(ADDR_FILL_CODE, 32'h0000_1235, "FILL_CODE after back-to-back split writes");
      axi_expect(ADDR_LANE_NUMBER, 32'h0000_4321 & 32'(number_mask), "LANE_NUMBER after back-to-back split writes");
      axi_expect(ADDR_TEST_WORD, 32'hC3C3_5A5A, "TEST_WORD_LOW of lane 0 after back-to-back split writes");
      axi_expect(ADDR_TEST_WORD + 12'h004, 32'h0000_0096, "TEST_WORD_HIGH of lane 0 after back-to-back split writes");

      // Response held by the master: both ready outputs stay low until it is accepted.
      axi_bready = 1'b0;
      fork
        split_write_check(ADDR_MARKER, 32'h5A17_0005, 0, 3, 1'b1, split_answered);
        begin
          at_aclk(aclk_now() + 9);
          axi_bready = 1'b1;
        end
      join
    end else begin
      $display("split writes with longer gaps, back to back and under backpressure left out");
    end
    axi_write(ADDR_MARKER, reset_settings().marker);
    axi_write(ADDR_FILL_CODE, 32'(reset_settings().fill_code));
    axi_write(ADDR_LANE_NUMBER, 32'(reset_settings().lane_number));
    axi_write(ADDR_TEST_WORD, 32'h0);
    axi_write(ADDR_TEST_WORD + 12'h004, 32'h0);

    // STROBES CLEAR ACROSS A SPLIT WRITE
    // Each register gets its address three cycles ahead of data with half the strobes clear, once for
    // each half, so that every byte waits out a gap of idle data with all strobes set and then keeps
    // its value. Then the data comes three cycles ahead of the address, with idle addresses in the gap.
    // A byte taken without both handshakes reads back wrong here or in the full read that follows.
    if (split_answered) begin
      for (int i = 0; i < 5 + 2 * lanes; i++) begin
        address = committed_register(i);
        for (int pass = 0; pass < 3; pass++) begin
          strobe = (pass == 0) ? 4'b0101 : (pass == 1) ? 4'b1010 : 4'b0110;
          value = 32'h9E37_79B9 * 32'(3 * i + pass + 1);
          axi_write_split(address, value, strobe, (pass < 2) ? 0 : 3, (pass < 2) ? 3 : 0, 1'b1, answered);
          split_answered = split_answered && answered;
          axi_expect(address, register_value(staged, address),
                     $sformatf("register after a split write with strobes %4b, the %0s first", strobe,
                               (pass < 2) ? "address" : "data"));
        end
      end
      for (int i = 0; i < 5 + 2 * lanes; i++) begin
        address = committed_register(i);
        axi_expect(address, register_value(staged, address), "register after every split write with strobes");
      end
      axi_stage(reset_settings());
      for (int i = 0; i < 5 + 2 * lanes; i++) begin
        address = committed_register(i);
        axi_expect(address, register_value(reset_settings(), address), "value restored after split writes");
      end
    end

    // ALIGNED COMMITS NEAR A BOUNDARY
    source_start(7, dclk_now() + 4);
    rx_watch_unaligned();
    align(next_common_edge(lclk_now() + 40), epoch);

    // Taken nine or ten cycles before B2: fill code and marker change exactly from group 2.
    first_change = staged;
    first_change.fill_code = 16'h7FFF;
    first_change.marker = 32'hC0DE_0001;
    first_change.lane_number = lane_numbers(3);
    axi_stage(first_change);
    boundary = slot_start(epoch, 2);
    commit_taken_at(even_at_or_before(boundary - 9), taken);
    at_lclk(boundary + 20);
    expect_status(32'h3, "STATUS while the read side waits for the marker of group 2");

    // A second commit while the first is half applied is ignored.
    change = first_change;
    change.fill_code = 16'h0000;
    change.marker = 32'hC0DE_0002;
    axi_stage(change);
    at_lclk(boundary + 40);
    axi_write_and_read(ADDR_COMMIT, 32'h1, ADDR_STATUS, value, taken);
    if (value != 32'h3) begin
      fail($sformatf("STATUS read with an ignored commit is 0x%08h, expected 0x3", value));
    end
    at_lclk(boundary + marker_offset + 24);
    expect_status(32'h2, "STATUS after the read side took the change");

    // A write to COMMIT with bit 0 clear commits nothing.
    boundary = slot_start(epoch, 4);
    at_lclk(boundary - 30);
    axi_write_and_read(ADDR_COMMIT, 32'hFFFF_FFFE, ADDR_STATUS, value, taken);
    lclk_wait(4);
    expect_status(32'h2, "STATUS after a write to COMMIT with bit 0 clear");

    // Taken one or two cycles after B4: the change waits for group 5. Strobes do not apply to COMMIT.
    at_lclk(even_at_or_after(boundary + 1) - 1);
    axi_write_strobe(ADDR_COMMIT, 32'h1, 4'b0000, taken);
    at_lclk(taken + 2);
    expect_status(32'h3, "STATUS after a commit");

    // STATUS read in the cycle of a commit returns pending from before it.
    change.fill_code = 16'h8000;
    change.marker = 32'hC0DE_0004;
    change.lane_number = lane_numbers(9);
    boundary = slot_start(epoch, 7);
    at_lclk(slot_start(epoch, 5) + marker_offset + 20);
    axi_stage(change);
    at_lclk(boundary - 20);
    axi_write_and_read(ADDR_COMMIT, 32'h1, ADDR_STATUS, value, taken);
    if (value != 32'h2 || taken > boundary - 9) begin
      fail($sformatf("STATUS read in the cycle of a commit is 0x%08h, expected 0x2 (pending before the commit)", value));
    end

    // Taken four cycles before B9: group 9 carries either set, whole.
    at_lclk(slot_start(epoch, 7) + marker_offset + 20);
    change.marker = 32'hC0DE_0005;
    change.fill_code = 16'h0001;
    axi_stage(change);
    commit_taken_at(even_at_or_before(slot_start(epoch, 9) - 4), taken);

    // W1C STICKY BITS
    // Ten beats in ten break the source rule. Where a slot carries fewer samples than arrive,
    // they must overflow the sample FIFO, and elsewhere every sample must still arrive.
    at_lclk(slot_start(epoch, 10) + 10);
    overdrive_from = longint'($time);
    if (overflow_possible()) begin
      lose_window(overdrive_from - 20 * LCLK_PS, overdrive_from + (2 * slot + 20) * LCLK_PS);
    end
    source_rule_kept = 1'b0;
    source_start(10, dclk_now() + 1);
    lclk_wait(2 * slot);
    source_start(7, dclk_now() + 1);
    lclk_wait(20);
    expect_status(overflow_possible() ? 32'hA : 32'h2, "STATUS after ten beats in ten");
    axi_write(ADDR_STATUS, 32'h0000_0007);
    lclk_wait(16);
    expect_status(overflow_possible() ? 32'hA : 32'h2, "STATUS after writing 1 to every bit but overflow");
    axi_write_strobe(ADDR_STATUS, 32'h0000_0008, 4'b0000, taken);
    lclk_wait(16);
    expect_status(32'h2, "STATUS after clearing overflow");

    // END
    at_lclk(slot_start(epoch, 14));
    source_stop();
    stop_ps = longint'($time);
    lclk_wait(2 * slot + 40);
    expect_delivered(stop_ps, "registers");
    expect_drop_count(0, stop_ps, "registers");
    report_traffic();
  endtask

  // SYSREF
  task automatic test_sysref();
    int        epoch;
    int        next_epoch;
    longint    e;
    longint    late;
    longint    stop_ps;
    settings_t change;

    // LATE FIRST EDGE
    source_start(9, dclk_now() + 2);
    rx_watch_unaligned();
    e = next_common_edge(lclk_now() + 420);
    at_lclk(e - 80);
    expect_status(32'h0, "STATUS before the first sysref edge");
    expect_drop_count(0, FOREVER_PS, "before the first sysref edge");
    align(e, epoch);
    lclk_wait(12);
    expect_status(32'h2, "STATUS after the first sysref edge");

    // ON TIME, THEN LATE WITH REALIGN OFF
    sysref_at(e + 6 * slot);
    at_lclk(e + 6 * slot + 20);
    expect_status(32'h2, "STATUS after an on-time sysref edge");
    late = e + 12 * slot + 400;
    sysref_at(late);
    at_lclk(late + 16);
    expect_status(32'h6, "STATUS after a misaligned edge");

    // Ones written to another address, or to STATUS with bit 2 clear, leave the bit set.
    axi_write(12'h024, 32'hFFFF_FFFF);
    lclk_wait(16);
    expect_status(32'h6, "STATUS after a write of ones to the unlisted address 0x024");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFB);
    lclk_wait(16);
    expect_status(32'h6, "STATUS after a write of every bit but 2 to STATUS");
    axi_write(ADDR_STATUS, 32'h4);
    lclk_wait(16);
    expect_status(32'h2, "STATUS after clearing sysref_error");

    // LATE WITH REALIGN ON
    change = staged;
    change.realign = 1'b1;
    at_lclk(slot_start(epoch, group_now(epoch) + 1) + 20);
    axi_stage(change);
    axi_commit(stop_ps);
    // The edge falls 60 cycles into the write slot of group k. Groups k - 1 (cut in its read
    // slot) and k (never sent) are lost, with every beat taken after B(k-1) + 1 up to E + 1.
    late = slot_start(epoch, group_now(epoch) + 6) + 60;
    sysref_at(late);
    lose_window((late - 59 - slot - 16) * LCLK_PS, (late - 59 - slot) * LCLK_PS);
    add_lost((late - 59 - slot) * LCLK_PS + 1, (late + 1) * LCLK_PS);
    at_lclk(late);
    change = force_at_lclk(late);
    next_epoch = start_epoch(late, change);
    rx_cut_epoch = next_epoch;
    rx_cut_ps = (late + 1) * LCLK_PS + rx_delay_ps;
    lclk_wait(16);
    expect_status(32'h6, "STATUS after a realignment");
    at_lclk(epoch_b0[next_epoch] + marker_offset + 4 * slot + 20);
    if (rx_epoch != next_epoch || rx_state != RX_LOCKED) begin
      fail("the receiver did not find group 0 of the realignment");
    end

    // END
    source_stop();
    stop_ps = longint'($time);
    lclk_wait(2 * slot + 40);
    expect_delivered(stop_ps, "sysref");
    expect_drop_count(0, stop_ps, "sysref");
    report_traffic();
  endtask

  // FILL
  // Lower rates, so that every group carries fill, and real samples equal to each fill code.
  task automatic test_fill();
    int        epoch;
    longint    stop_ps;
    settings_t change;
    source_special_percent = 12;
    special_values[0] = 16'h8000;
    special_values[1] = 16'h7FFF;
    special_values[2] = 16'h0000;
    special_values[3] = 16'h0001;
    source_start(5, dclk_now() + 2);
    rx_watch_unaligned();
    align(next_common_edge(lclk_now() + 40), epoch);

    change = staged;
    change.fill_code = 16'h7FFF;
    at_lclk(slot_start(epoch, 3) - 60);
    commit_at(change, slot_start(epoch, 3) - 40, stop_ps);
    at_lclk(slot_start(epoch, 3));
    source_start(7, dclk_now() + 1);

    change.fill_code = 16'h0000;
    at_lclk(slot_start(epoch, 6) - 60);
    commit_at(change, slot_start(epoch, 6) - 40, stop_ps);
    at_lclk(slot_start(epoch, 6));
    source_start(8, dclk_now() + 1);

    change.fill_code = 16'h8000;
    at_lclk(slot_start(epoch, 9) - 60);
    commit_at(change, slot_start(epoch, 9) - 40, stop_ps);
    at_lclk(slot_start(epoch, 9));
    source_start(6, dclk_now() + 1);

    at_lclk(slot_start(epoch, 12));
    source_stop();
    stop_ps = longint'($time);
    lclk_wait(2 * slot + 40);
    expect_delivered(stop_ps, "fill");
    expect_drop_count(0, stop_ps, "fill");
    expect_status(32'h2, "STATUS after the fill run");
    report_traffic();
  endtask

  // TEST PATTERNS, LANE AND LINK ENABLES
  logic [39:0] prbs_word [64];

  function automatic void prbs_table();
    logic [0:40*64-1] sequence_bits;
    for (int n = 0; n < 40 * 64; n++) begin
      sequence_bits[n] = (n < 31) ? 1'b1 : sequence_bits[n - 31] ^ sequence_bits[n - 28];
    end
    for (int w = 0; w < 64; w++) begin
      prbs_word[w] = sequence_bits[40 * w +: 40];
    end
  endfunction

  // Distinct on every lane, with ones and zeros in every byte.
  function automatic logic [39:0] lane_test_word(input int lane);
    return 40'hA5_965A_C33C ^ {5{8'(8'h11 * lane)}};
  endfunction

  task automatic test_patterns();
    int          epoch;
    longint      stop_ps;
    longint      taken;
    longint      restart_ps;
    int          found;
    int          prbs_group;
    int          words_before;
    logic [11:0] address;
    logic [39:0] first_word;
    settings_t   change;

    prbs_table();
    if (prbs_word[0] != 40'hFF_FFFF_FE00) begin
      fail($sformatf("bench PRBS31 word 0 is 0x%010h", prbs_word[0]));
    end

    // TEST WORDS OF EVERY LANE
    // Each lane sends its own test word, then the complement, then zeros, so that every bit of
    // every word is written, read back and seen at the lane pins both high and low.
    rx_watch_unaligned();
    for (int pass = 0; pass < 3; pass++) begin
      change = staged;
      change.test_select = {MAX_LANES{2'b10}} & select_mask;
      for (int l = 0; l < lanes; l++) begin
        change.test_word[40*l +: 40] = (pass == 0) ? lane_test_word(l) : (pass == 1) ? ~lane_test_word(l) : 40'h0;
      end
      axi_stage(change);
      for (int i = 0; i < 2 * lanes; i++) begin
        address = ADDR_TEST_WORD + 12'(4 * i);
        axi_expect(address, register_value(change, address), "test word read back");
      end
      axi_commit(taken);
      rx_quiet_until_ps = (taken + 24) * LCLK_PS;
      words_before = test_words_seen;
      lclk_wait(64);
      if (test_words_seen - words_before < 30 * lanes) begin
        fail($sformatf("%0d test words checked on the lanes in pass %0d", test_words_seen - words_before, pass));
      end
    end

    // PATTERNS WHILE UNALIGNED
    // Lane 0 PRBS31, lane 1 its test word, lane 2 zeros, lane 3 data.
    rx_watch_unaligned();
    change = staged;
    change.test_select = '0;
    change.test_select[5:0] = 6'b11_10_01;
    change.test_word[40*1 +: 40] = 40'h5A_C3A5_0F96;
    change.test_word[40*2 +: 40] = 40'hFF_FFFF_FFFF;
    axi_stage(change);
    axi_commit(taken);
    rx_quiet_until_ps = (taken + 24) * LCLK_PS;
    words_before = test_words_seen;
    lclk_wait(80);
    if (prbs_words < 40 || test_words_seen - words_before < 40) begin
      fail("lanes 0 and 1 do not show their patterns while the link is unaligned");
    end

    // ALIGNED, THREE PATTERN lanes
    source_start(9, dclk_now() + 2);
    align(next_common_edge(lclk_now() + 30), epoch);

    // Groups 0 and 1 cannot be decoded, so their samples are not checked.
    lose_window((epoch_b0[epoch] + 1) * LCLK_PS + 1, (slot_start(epoch, 2) + 1) * LCLK_PS);
    change.test_select = '0;
    commit_at(change, slot_start(epoch, 2) - 40, taken);

    // LANE 2 DISABLED IN GROUPS 4 AND 5, ITS TEST WORD SELECTED
    change.lane_enable = lane_mask & ~MAX_LANES'(4);
    change.test_select = '0;
    change.test_select[5:4] = 2'd2;
    at_lclk(slot_start(epoch, 2) + marker_offset + 20);
    commit_at(change, slot_start(epoch, 4) - 40, taken);
    lose_window((slot_start(epoch, 4) - 15) * LCLK_PS, (slot_start(epoch, 6) + 1) * LCLK_PS);

    // LINK DISABLED IN GROUPS 6 AND 7
    change.lane_enable = lane_mask;
    change.test_select = '0;
    change.link_enable = 1'b0;
    at_lclk(slot_start(epoch, 4) + marker_offset + 20);
    commit_at(change, slot_start(epoch, 6) - 40, taken);
    change.link_enable = 1'b1;
    at_lclk(slot_start(epoch, 6) + marker_offset + 20);
    commit_at(change, slot_start(epoch, 8) - 40, taken);
    at_lclk(slot_start(epoch, 11));
    source_stop();
    stop_ps = longint'($time);
    lclk_wait(2 * slot + 40);
    expect_delivered(stop_ps, "patterns");
    expect_drop_count(0, stop_ps, "patterns");
    if (rx_groups_zero != 2) begin
      fail($sformatf("%0d groups sent as zeros, expected 2", rx_groups_zero));
    end

    // PRBS ON EVERY LANE
    // Lanes 1 to 3 were not selected before, so equal words show that every generator kept running.
    change.test_select = {MAX_LANES{2'b01}} & select_mask;
    prbs_group = group_now(epoch) + 2;
    commit_at(change, slot_start(epoch, prbs_group) - 40, taken);
    at_lclk(slot_start(epoch, prbs_group) + marker_offset + 20);
    for (int j = 0; j < 40; j++) begin
      lclk_wait(1);
      for (int l = 1; l < lanes; l++) begin
        if (rx_last_words[l] != rx_last_words[0]) begin
          fail($sformatf("lane %0d PRBS word 0x%010h differs from lane 0 0x%010h", l, rx_last_words[l],
                         rx_last_words[0]));
        end
      end
    end

    // PRBS RESTART
    // After an lclk reset the first PRBS word on the lanes is early in the sequence.
    rx_stop();
    assert_resets(1'b1, 1'b0, 1'b0, 1'b0);
    end_epoch(longint'($time));
    lclk_wait(10);
    if (lane_data != '0) begin
      fail("lanes are not zero ten cycles into an lclk reset");
    end
    release_resets();
    restart_ps = longint'($time);
    found = -1;
    first_word = '0;
    for (int j = 0; j < 40 && first_word == '0; j++) begin
      wait_until(((longint'($time) - wclk_phase_ps) / WCLK_PS + 1) * WCLK_PS + wclk_phase_ps + SETTLE_PS);
      first_word = lane_data[39:0];
      if (first_word != '0) begin
        for (int l = 1; l < lanes; l++) begin
          if (lane_data[40*l +: 40] != first_word) begin
            fail("PRBS lanes differ after an lclk reset");
          end
        end
      end
    end
    for (int w = 0; w < 64; w++) begin
      if (first_word == prbs_word[w] && found < 0) begin
        found = w;
      end
    end
    if (found < 0) begin
      fail($sformatf("first PRBS word after an lclk reset is 0x%010h, not among words 0 to 63", first_word));
    end else begin
      $display("PRBS word %0d is the first on the lanes after the lclk reset", found);
    end
    report_traffic();
    test_scan_clock();
  endtask

  // TEST MODE
  // With test_mode high the functional clocks keep running but must reach no register, and sclk
  // clocks every domain. Its rising edges fall on dclk edges or half-way between them, away from
  // the cycles where the bench drives obs_in, and the bench drives and samples at falling edges.
  localparam longint SCLK_HALF_PS = 4995;

  logic [511:0] obs_at_sclk [$];

  task automatic sclk_cycle();
    #(SCLK_HALF_PS);
    obs_at_sclk.push_back(obs_in);
    sclk = 1'b1;
    #(SCLK_HALF_PS);
    sclk = 1'b0;
  endtask

  function automatic logic axi_ready_all();
    return axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1;
  endfunction

  function automatic logic axi_ready_none();
    return axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0;
  endfunction

  // Entered with PRBS31 selected on every lane and the AXI master idle.
  task automatic test_scan_clock();
    logic [40*MAX_LANES-1:0] lanes_before;
    logic [511:0]            obs_before;
    int                      cycles;

    rx_stop();
    source_stop();
    obs_checking = 1'b0;
    axi_monitor_on = 1'b0;

    // FUNCTIONAL CLOCKS BLOCKED
    lclk_wait(1);
    test_mode = 1'b1;
    lclk_wait(2);
    lanes_before = lane_data;
    obs_before = obs_out;
    axi_araddr = ADDR_ID;
    axi_arvalid = 1'b1;
    for (int n = 0; n < 30; n++) begin
      lclk_wait(1);
      if (lane_data != lanes_before) begin
        fail("lanes change in test mode while sclk is stopped");
      end
      if (obs_out != obs_before) begin
        fail("obs_out changes in test mode while sclk is stopped");
      end
      if (axi_rvalid !== 1'b0) begin
        fail("a read is answered in test mode while sclk is stopped");
      end
    end

    // EVERY DOMAIN ON SCLK
    // The read waiting at the port is taken at the first sclk edge. The lanes go on with PRBS31
    // one word an sclk cycle, and obs_out follows obs_in through both stages on sclk.
    wait_until((longint'($time) / DCLK_PS + 2) * DCLK_PS + DCLK_PS / 2 - SCLK_HALF_PS);
    obs_at_sclk.delete();
    sclk_cycle();
    axi_arvalid = 1'b0;
    if (axi_rvalid !== 1'b1 || axi_rdata !== {16'h4A54, 8'h01, 8'(lanes)}) begin
      fail($sformatf("read of ID on sclk gives rvalid %b, rdata 0x%08h", axi_rvalid, axi_rdata));
    end
    for (int l = 0; l < lanes; l++) begin
      prbs_bits[l] = 0;
    end
    for (int k = 1; k <= 40; k++) begin
      sclk_cycle();
      for (int l = 0; l < lanes; l++) begin
        prbs_check(l, lane_data[40*l +: 40]);
      end
      if (obs_out != obs_at_sclk[k - 1]) begin
        fail($sformatf("obs_out after sclk edge %0d is not obs_in of the edge before", k));
      end
    end

    // RESET PINS IN TEST MODE
    wclk_rst_n = 1'b0;
    aclk_rst_n = 1'b0;
    for (int k = 0; k < 3; k++) begin
      sclk_cycle();
      if (!axi_ready_none()) begin
        fail("an AXI ready output is high in test mode while aclk_rst_n is low");
      end
    end
    if (lane_data != '0) begin
      fail("lanes are not zero in test mode while wclk_rst_n is low");
    end
    aclk_rst_n = 1'b1;
    cycles = 0;
    while (!axi_ready_all() && cycles < 5) begin
      sclk_cycle();
      cycles++;
    end
    if (!axi_ready_all()) begin
      fail("AXI ready outputs stay low in test mode five sclk cycles after aclk_rst_n rises");
    end else begin
      $display("AXI ready in test mode %0d sclk cycles after aclk_rst_n rises", cycles);
    end

    // AXI ON SCLK
    axi_awaddr = ADDR_MARKER;
    axi_wdata = 32'h5C0A_17E5;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    sclk_cycle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (axi_bvalid !== 1'b1) begin
      fail("no write response on sclk");
    end
    sclk_cycle();
    axi_araddr = ADDR_MARKER;
    axi_arvalid = 1'b1;
    sclk_cycle();
    axi_arvalid = 1'b0;
    if (axi_rvalid !== 1'b1 || axi_rdata !== 32'h5C0A_17E5) begin
      fail($sformatf("MARKER read back on sclk gives rvalid %b, rdata 0x%08h", axi_rvalid, axi_rdata));
    end
  endtask
