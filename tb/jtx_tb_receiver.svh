  // EXPECTED SAMPLE STREAM
  // Samples of the beats that may reach the lanes, in stream order, with
  // their capture time and whether the rules allow them to go missing.
  logic [15:0] expect_value [$];
  longint      expect_time [$];
  logic        expect_maybe [$];
  int          samples_checked;
  int          samples_skipped;

  function automatic void expect_refill(input int wanted);
    int     beat_kind;
    longint t;
    while (expect_value.size() < wanted && beat_time_ps.size() > 0) begin
      t = beat_time_ps.pop_front();
      beat_kind = beat_class(t);
      if (beat_kind == BEAT_MUST || beat_kind == BEAT_MAYBE || beat_kind == BEAT_ANY) begin
        for (int i = 0; i < 16; i++) begin
          expect_value.push_back(beat_data[0][16*i +: 16]);
          expect_time.push_back(t);
          expect_maybe.push_back(beat_kind != BEAT_MUST);
        end
      end
      void'(beat_data.pop_front());
    end
  endfunction

  // Beats captured in [from, to] may be lost, also those already queued.
  function automatic void lose_window(input longint from_ps, input longint to_ps);
    lose_window_counted(from_ps, to_ps, 1'b0);
  endfunction

  // The same where a beat may also be dropped at the port and counted.
  function automatic void lose_window_counted(input longint from_ps, input longint to_ps, input logic counted);
    add_maybe(from_ps, to_ps, counted);
    for (int i = 0; i < expect_time.size(); i++) begin
      if (expect_time[i] >= from_ps && expect_time[i] <= to_ps) begin
        expect_maybe[i] = 1'b1;
      end
    end
  endfunction

  function automatic void expect_clear();
    expect_value.delete();
    expect_time.delete();
    expect_maybe.delete();
    beat_time_ps.delete();
    beat_data.delete();
  endfunction

  // A real sample equal to the fill code is sent one step toward zero.
  function automatic logic [15:0] escaped(input logic [15:0] sample, input logic [15:0] fill);
    if (sample != fill) begin
      return sample;
    end
    if (sample == 16'h0000) begin
      return 16'h0001;
    end
    return sample[15] ? sample + 16'h0001 : sample - 16'h0001;
  endfunction

  // Beats captured up to time t that must still reach the lanes.
  function automatic int undelivered(input longint up_to_ps);
    int missing;
    missing = 0;
    expect_refill(1 << 30);
    for (int i = 0; i < expect_value.size(); i++) begin
      if (!expect_maybe[i] && expect_time[i] <= up_to_ps) begin
        missing++;
      end
    end
    return missing;
  endfunction

  // Range of DROP_COUNT from the beats offered in [from, to].
  function automatic void drop_range(input longint from_ps, input longint to_ps, output int least, output int most);
    int beat_kind;
    least = 0;
    most = 0;
    for (int i = 0; i < offered_ps.size(); i++) begin
      if (offered_ps[i] >= from_ps && offered_ps[i] <= to_ps) begin
        beat_kind = beat_class(offered_ps[i]);
        if (beat_kind == BEAT_DROP) begin
          least++;
          most++;
        end else if (beat_kind == BEAT_ANY || beat_kind == BEAT_UNSURE) begin
          most++;
        end
      end
    end
  endfunction

  // LANE RECEIVER STATE
  localparam int RX_IDLE = 0;
  localparam int RX_SEARCH = 1;
  localparam int RX_LOCKED = 2;

  localparam int KIND_ZERO = 0;
  localparam int KIND_MARKER = 1;
  localparam int KIND_DATA = 2;
  localparam int KIND_PRBS = 3;
  localparam int KIND_WORD = 4;

  int          rx_state;
  int          rx_epoch;
  int          rx_group;                   // group whose read slot is on the lanes
  int          rx_word;                    // word of the read slot, 0 is the marker
  int          rx_search_first;            // first group whose marker may end the search
  int          rx_search_last;
  logic        rx_search_zeros;            // data lanes must be zero while searching
  longint      rx_deadline_ps;
  longint      rx_quiet_until_ps;          // lane words are not checked before this time
  longint      rx_cut_ps;                  // a realignment turns the lanes to zeros from here
  int          rx_cut_epoch;
  longint      rx_delay_ps;                // framer register edge to wclk edge
  longint      rx_reference_delay_ps;      // first delay of the run, -1 before
  logic        rx_same_delay;              // every restart must give the reference delay
  logic        rx_use_alt;
  logic        rx_clean;                   // no unchecked word in this read slot
  settings_t   rx_set;
  logic [39:0] rx_data [MAX_LANES][MAX_SLOT - 1];
  longint      rx_marker_ps [$];
  int          rx_groups_decoded;
  int          rx_groups_zero;
  int          latency_worst;
  logic        source_rule_kept;           // no more than nine beats in ten so far
  int          latency_of [MAX_EPOCHS][MAX_GROUPS];
  logic [30:0] prbs_history [MAX_LANES];
  int          prbs_bits [MAX_LANES];
  int          prbs_words;
  int          test_words_seen;
  logic [39:0] rx_last_words [MAX_LANES];
  int          word_top = 39;

  function automatic int lane_kind(input settings_t values, input int lane, input int word, input logic sent);
    if (!sent || !values.lane_enable[lane]) begin
      return KIND_ZERO;
    end
    case (values.test_select[2*lane +: 2])
      2'd0: return (word == 0) ? KIND_MARKER : KIND_DATA;
      2'd1: return KIND_PRBS;
      2'd2: return KIND_WORD;
      default: return KIND_ZERO;
    endcase
  endfunction

  function automatic logic [39:0] marker_word(input settings_t values, input int lane, input int group);
    return {values.marker, values.lane_number[4*lane +: 4], 4'(group)};
  endfunction

  // PRBS31 by its recurrence, b(n) = b(n-31) xor b(n-28), bit 39 first.
  function automatic void prbs_check(input int lane, input logic [39:0] word);
    logic bit_value;
    logic predicted;
    int   wrong;
    wrong = 0;
    for (int i = word_top; i >= 0; i--) begin
      bit_value = word[i];
      if (prbs_bits[lane] >= 31) begin
        predicted = prbs_history[lane][30] ^ prbs_history[lane][27];
        if (bit_value != predicted) begin
          wrong++;
        end
      end
      prbs_history[lane] = {prbs_history[lane][29:0], bit_value};
      prbs_bits[lane]++;
    end
    if (wrong > 0) begin
      fail($sformatf("lane %0d PRBS31 word 0x%010h breaks the recurrence in %0d bits", lane, word, wrong));
    end
    if (word == '0) begin
      fail($sformatf("lane %0d sends zeros where PRBS31 is selected", lane));
    end
    prbs_words++;
  endfunction

  // Checks one lane word against its kind. Data words are kept for decoding.
  function automatic void check_word(input int lane, input int kind, input logic [39:0] word,
                                     input settings_t values, input int group, input int index, input string where);
    case (kind)
      KIND_ZERO: begin
        if (word != '0) begin
          fail($sformatf("lane %0d sends 0x%010h where zeros are due (%s)", lane, word, where));
        end
      end
      KIND_MARKER: begin
        if (word != marker_word(values, lane, group)) begin
          fail($sformatf("lane %0d marker of group %0d is 0x%010h, expected 0x%010h (%s)", lane, group, word,
                         marker_word(values, lane, group), where));
        end
      end
      KIND_WORD: begin
        if (word != values.test_word[40*lane +: 40]) begin
          fail($sformatf("lane %0d sends 0x%010h where its test word 0x%010h is due (%s)", lane, word,
                         values.test_word[40*lane +: 40], where));
        end
        test_words_seen++;
      end
      KIND_PRBS: prbs_check(lane, word);
      default: begin
        if (index >= 1) begin
          rx_data[lane][index - 1] = word;
        end
      end
    endcase
    if (kind != KIND_PRBS) begin
      prbs_bits[lane] = 0;
    end
  endfunction

  function automatic logic marker_matches(input logic [39:0] words [MAX_LANES], input settings_t values, input int group,
                                          output int data_lanes);
    logic match;
    match = values.link_enable;
    data_lanes = 0;
    for (int l = 0; l < lanes; l++) begin
      if (lane_kind(values, l, 0, 1'b1) == KIND_MARKER) begin
        data_lanes++;
        if (words[l] != marker_word(values, l, group)) begin
          match = 1'b0;
        end
      end
    end
    return match && data_lanes > 0;
  endfunction

  // SEARCH AND LOCK
  function automatic void rx_search(input int epoch, input int first_group, input int last_group,
                                    input logic zeros, input longint deadline_ps);
    rx_state = RX_SEARCH;
    rx_epoch = epoch;
    rx_search_first = first_group;
    rx_search_last = last_group;
    rx_search_zeros = zeros;
    rx_deadline_ps = deadline_ps;
    rx_cut_ps = FOREVER_PS;
  endfunction

  function automatic void rx_stop();
    rx_state = RX_IDLE;
    rx_cut_ps = FOREVER_PS;
  endfunction

  // Marker of group g of the epoch at the wclk pins, once the lane delay is known.
  function automatic longint marker_pins_ps(input int epoch, input int group);
    return (slot_start(epoch, group) + marker_offset) * LCLK_PS + rx_delay_ps;
  endfunction

  function automatic void rx_lock(input int group, input logic use_alt, input longint edge_ps);
    longint delay;
    delay = edge_ps - (slot_start(rx_epoch, group) + marker_offset) * LCLK_PS;
    if (delay <= 0 || delay > 16 * LCLK_PS) begin
      fail($sformatf("marker of group %0d reaches the lanes %0d ps after the framer cycle", group, delay));
    end
    if (rx_reference_delay_ps < 0) begin
      rx_reference_delay_ps = delay;
      $display("lane delay %0d ps, %0d wclk cycles after the framer register", delay, delay / WCLK_PS);
    end else if (rx_same_delay && delay != rx_reference_delay_ps) begin
      fail($sformatf("lane delay %0d ps after a restart, %0d ps before", delay, rx_reference_delay_ps));
    end
    rx_delay_ps = delay;
    rx_state = RX_LOCKED;
    rx_group = group;
    rx_word = 0;
    rx_use_alt = use_alt;
    rx_marker_ps.delete();
  endfunction

  // GROUP DECODE
  function automatic void decode_group(input int epoch, input int group, input settings_t values, input longint marker_ps);
    logic [9:0]  codeword [SYMBOLS];
    logic [15:0] samples [GROUP_SAMPLES];
    logic [15:0] real_samples [$];
    logic [31:0] accumulator;
    int          bits;
    int          count;
    int          bad;
    int          window;
    int          lost;
    int          beat_left;
    logic        aligned_here;
    longint      first_time;
    int          latency;

    // DEINTERLEAVE, CHECK AND UNPACK
    accumulator = '0;
    bits = 0;
    count = 0;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < slot - 1; r++) begin
        for (int l = 0; l < lanes; l++) begin
          codeword[lanes * r + l] = rx_data[l][r][39 - 10 * c -: 10];
        end
      end
      bad = nonzero_syndromes(codeword);
      if (bad != 0) begin
        fail($sformatf("group %0d codeword %0d has %0d nonzero syndromes", group, c, bad));
      end
      bad = parity_mismatches(codeword);
      if (bad != 0) begin
        fail($sformatf("group %0d codeword %0d differs from the serial encoder in %0d parity symbols", group, c, bad));
      end
      for (int j = 0; j < PAYLOAD; j++) begin
        accumulator = {accumulator[21:0], codeword[j]};
        bits += 10;
        if (bits >= 16) begin
          samples[count] = 16'(accumulator >> (bits - 16));
          count++;
          bits -= 16;
        end
      end
    end

    // DROP FILL
    for (int k = 0; k < GROUP_SAMPLES; k++) begin
      if (samples[k] != values.fill_code) begin
        real_samples.push_back(samples[k]);
      end
    end
    rx_groups_decoded++;
    if (real_samples.size() == 0) begin
      return;
    end

    // COMPARE
    // A sample may go missing only where the rules allow it. There the stream
    // is realigned on the next eight received samples.
    bad = 0;
    first_time = -1;
    for (int i = 0; i < real_samples.size(); i++) begin
      aligned_here = 1'b0;
      while (!aligned_here) begin
        expect_refill(80);
        if (expect_value.size() == 0) begin
          fail($sformatf("group %0d holds %0d real samples, more than the source sent", group, real_samples.size()));
          return;
        end
        beat_left = 1;
        while (beat_left < expect_value.size() && expect_time[beat_left] == expect_time[0]) begin
          beat_left++;
        end
        window = (real_samples.size() - i < 8) ? real_samples.size() - i : 8;
        if (window > beat_left) begin
          window = beat_left;
        end
        aligned_here = real_samples[i] == escaped(expect_value[0], values.fill_code);
        for (int k = 1; k < window && aligned_here && expect_maybe[0]; k++) begin
          if (real_samples[i + k] != escaped(expect_value[k], values.fill_code)) begin
            aligned_here = 1'b0;
          end
        end
        if (!aligned_here) begin
          if (!expect_maybe[0]) begin
            // Look a few beats ahead, so that one lost beat is reported once and not as a stream of mismatches.
            lost = -1;
            window = (real_samples.size() - i < 8) ? real_samples.size() - i : 8;
            expect_refill(window + 64);
            for (int skip = 1; skip <= 64 && lost < 0 && skip + window <= expect_value.size(); skip++) begin
              lost = skip;
              for (int k = 0; k < window; k++) begin
                if (real_samples[i + k] != escaped(expect_value[skip + k], values.fill_code)) begin
                  lost = -1;
                end
              end
            end
            bad++;
            if (lost > 0) begin
              fail($sformatf("group %0d lost %0d samples before real sample %0d, the first captured at %0d ps", group,
                             lost, i, expect_time[0]));
              for (int k = 0; k < lost; k++) begin
                void'(expect_value.pop_front());
                void'(expect_time.pop_front());
                void'(expect_maybe.pop_front());
              end
            end else if (bad == 1) begin
              fail($sformatf("group %0d real sample %0d is 0x%04h, expected 0x%04h captured at %0d ps", group, i,
                             real_samples[i], escaped(expect_value[0], values.fill_code), expect_time[0]));
              expect_refill(4096);
              for (int q = 0; q + 1 < expect_value.size(); q++) begin
                if (real_samples[i] == escaped(expect_value[q], values.fill_code) &&
                    real_samples[i + 1] == escaped(expect_value[q + 1], values.fill_code)) begin
                  $display("  it matches the sample captured at %0d ps, %0d samples later", expect_time[q], q);
                end
              end
            end
            aligned_here = 1'b1;
          end else begin
            // Beats are lost whole, or the rest of a beat that the mapper had started, or the
            // group starts inside a beat that the group before had started.
            lost = beat_left;
            for (int offset = 1; offset < beat_left && lost == beat_left; offset++) begin
              window = (real_samples.size() - i < 8) ? real_samples.size() - i : 8;
              if (window > beat_left - offset) begin
                window = beat_left - offset;
              end
              lost = offset;
              for (int k = 0; k < window; k++) begin
                if (real_samples[i + k] != escaped(expect_value[offset + k], values.fill_code)) begin
                  lost = beat_left;
                end
              end
            end
            samples_skipped += lost;
            for (int k = 0; k < lost; k++) begin
              void'(expect_value.pop_front());
              void'(expect_time.pop_front());
              void'(expect_maybe.pop_front());
            end
          end
        end
      end
      if (i == 0) begin
        first_time = expect_time[0];
      end
      void'(expect_value.pop_front());
      void'(expect_time.pop_front());
      void'(expect_maybe.pop_front());
      samples_checked++;
    end

    // LATENCY
    if (samples[0] != values.fill_code) begin
      latency = int'(lclk_periods_up(marker_ps + WCLK_PS - first_time));
      latency_of[epoch][group] = latency;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (latency > LATENCY_LIMIT && source_rule_kept) begin
        fail($sformatf("group %0d latency %0d lclk exceeds %0d", group, latency, LATENCY_LIMIT));
      end
    end
  endfunction

  // PER-WORD PROCESSING
  function automatic void rx_cycle(input longint edge_ps);
    logic [39:0] words [MAX_LANES];
    logic        quiet;
    logic        sent;
    logic        all_data;
    int          data_lanes;
    int          kind;
    int          candidate_lanes;
    settings_t   values;
    settings_t   candidate;
    string       where;

    for (int l = 0; l < lanes; l++) begin
      words[l] = lane_data[40*l +: 40];
      rx_last_words[l] = words[l];
    end
    quiet = edge_ps < rx_quiet_until_ps;

    if (rx_state == RX_LOCKED && edge_ps >= rx_cut_ps) begin
      rx_search(rx_cut_epoch, 0, 0, 1'b1, marker_pins_ps(rx_cut_epoch, 0) + 2 * WCLK_PS);
    end

    // SEARCH
    if (rx_state == RX_SEARCH) begin
      for (int g = rx_search_first; g <= rx_search_last && rx_state == RX_SEARCH && link_aligned; g++) begin
        candidate = group_set[rx_epoch][g];
        if (marker_matches(words, candidate, g, candidate_lanes)) begin
          rx_lock(g, 1'b0, edge_ps);
        end else if (group_has_alt[rx_epoch][g]) begin
          candidate = group_alt[rx_epoch][g];
          if (marker_matches(words, candidate, g, candidate_lanes)) begin
            rx_lock(g, 1'b1, edge_ps);
          end
        end
      end
      if (rx_state == RX_SEARCH) begin
        values = link_aligned ? group_set[rx_epoch][rx_search_first] : unaligned_force;
        if (!quiet) begin
          for (int l = 0; l < lanes; l++) begin
            kind = lane_kind(values, l, 1, 1'b1);
            if (kind != KIND_DATA || rx_search_zeros) begin
              check_word(l, (kind == KIND_DATA) ? KIND_ZERO : kind, words[l], values, 0, 0, "before the first marker");
            end
          end
        end
        if (edge_ps > rx_deadline_ps) begin
          fail($sformatf("no marker of groups %0d to %0d of alignment %0d on the lanes", rx_search_first,
                         rx_search_last, rx_epoch));
          rx_stop();
        end
        return;
      end
    end

    // LOCKED
    if (rx_state != RX_LOCKED) begin
      return;
    end
    if (rx_group >= MAX_GROUPS - 1) begin
      fail("run longer than the bench group tables");
      rx_stop();
      return;
    end
    if (rx_word == 0) begin
      rx_clean = 1'b1;
      if (group_has_alt[rx_epoch][rx_group] && rx_marker_ps.size() > 0) begin
        rx_use_alt = marker_matches(words, group_alt[rx_epoch][rx_group], rx_group, candidate_lanes) ||
                     (!group_alt[rx_epoch][rx_group].link_enable && words[0] == '0 && words[lanes - 1] == '0);
      end else if (rx_marker_ps.size() > 0) begin
        rx_use_alt = 1'b0;
      end
      rx_set = rx_use_alt ? group_alt[rx_epoch][rx_group] : group_set[rx_epoch][rx_group];
      rx_marker_ps.push_back(edge_ps);
    end
    values = rx_set;
    sent = values.link_enable;
    all_data = sent;
    where = $sformatf("group %0d word %0d", rx_group, rx_word);
    for (int l = 0; l < lanes; l++) begin
      kind = lane_kind(values, l, rx_word, sent);
      if (kind != KIND_MARKER && kind != KIND_DATA) begin
        all_data = 1'b0;
      end
      if (quiet) begin
        rx_clean = 1'b0;
        prbs_bits[l] = 0;
      end else begin
        check_word(l, kind, words[l], values, rx_group, rx_word, where);
      end
    end
    rx_word++;
    if (rx_word == slot) begin
      if (!sent) begin
        rx_groups_zero++;
      end else if (all_data && rx_clean) begin
        decode_group(rx_epoch, rx_group, values, rx_marker_ps[rx_marker_ps.size() - 1]);
      end
      rx_group++;
      rx_word = 0;
    end
  endfunction

  initial begin
    rx_state = RX_IDLE;
    rx_epoch = 0;
    rx_group = 0;
    rx_word = 0;
    rx_search_first = 0;
    rx_search_last = 0;
    rx_search_zeros = 1'b1;
    rx_deadline_ps = FOREVER_PS;
    rx_quiet_until_ps = 0;
    rx_cut_ps = FOREVER_PS;
    rx_cut_epoch = 0;
    rx_delay_ps = 0;
    rx_reference_delay_ps = -1;
    rx_same_delay = 1'b1;
    rx_use_alt = 1'b0;
    rx_clean = 1'b0;
    rx_set = reset_settings();
    rx_groups_decoded = 0;
    rx_groups_zero = 0;
    latency_worst = 0;
    source_rule_kept = 1'b1;
    prbs_words = 0;
    test_words_seen = 0;
    samples_checked = 0;
    samples_skipped = 0;
    for (int e = 0; e < MAX_EPOCHS; e++) begin
      for (int g = 0; g < MAX_GROUPS; g++) begin
        latency_of[e][g] = -1;
      end
    end
    for (int l = 0; l < lanes; l++) begin
      prbs_history[l] = '0;
      prbs_bits[l] = 0;
      rx_last_words[l] = '0;
    end
    #(1);
    for (longint j = 1; ; j++) begin
      wait_until(j * WCLK_PS + wclk_phase_ps + SETTLE_PS);
      rx_cycle(j * WCLK_PS + wclk_phase_ps);
    end
  end
