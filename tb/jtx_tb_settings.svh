  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_FILL_CODE = 12'h008;
  localparam logic [11:0] ADDR_MARKER = 12'h00C;
  localparam logic [11:0] ADDR_LANE_NUMBER = 12'h010;
  localparam logic [11:0] ADDR_TEST_SELECT = 12'h014;
  localparam logic [11:0] ADDR_COMMIT = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h020;
  localparam logic [11:0] ADDR_TEST_WORD = 12'h100;

  localparam int STATUS_PENDING = 0;
  localparam int STATUS_ALIGNED = 1;
  localparam int STATUS_SYSREF_ERROR = 2;
  localparam int STATUS_OVERFLOW = 3;
  localparam int STATUS_LANE_EDGE = 4;

  localparam logic [1:0] EDGE_NONE = 2'd0;
  localparam logic [1:0] EDGE_RISING = 2'd1;
  localparam logic [1:0] EDGE_FALLING = 2'd2;
  localparam logic [1:0] EDGE_DECIDE = 2'd3;

  typedef struct packed {
    logic                link_enable;
    logic                realign;
    logic [1:0]          lane_edge;
    logic [MAX_LANES-1:0]    lane_enable;
    logic [15:0]         fill_code;
    logic [31:0]         marker;
    logic [4*MAX_LANES-1:0]  lane_number;
    logic [2*MAX_LANES-1:0]  test_select;
    logic [40*MAX_LANES-1:0] test_word;
  } settings_t;

  settings_t                  reset_values;
  logic [MAX_LANES-1:0]       lane_mask;
  logic [4*MAX_LANES-1:0]     number_mask;
  logic [2*MAX_LANES-1:0]     select_mask;

  // Lane numbers l + offset, modulo 16.
  function automatic logic [4*MAX_LANES-1:0] lane_numbers(input int offset);
    logic [4*MAX_LANES-1:0] numbers;
    numbers = '0;
    for (int l = 0; l < lanes; l++) begin
      numbers[4*l +: 4] = 4'(l + offset);
    end
    return numbers;
  endfunction

  function automatic void set_lane_count(input int count);
    int rows;
    lanes = count;
    rows = 528 / (4 * count);
    slot = 4 * rows + 1;
    marker_offset = 4 * rows + 5;
    lane_mask = '0;
    number_mask = '0;
    select_mask = '0;
    for (int l = 0; l < count; l++) begin
      lane_mask[l] = 1'b1;
      number_mask[4*l +: 4] = 4'hF;
      select_mask[2*l +: 2] = 2'h3;
    end
    reset_values.link_enable = 1'b1;
    reset_values.realign = 1'b0;
    reset_values.lane_edge = EDGE_NONE;
    reset_values.lane_enable = lane_mask;
    reset_values.fill_code = 16'h8000;
    reset_values.marker = 32'h1ACFFC1D;
    reset_values.lane_number = lane_numbers(0);
    reset_values.test_select = '0;
    reset_values.test_word = '0;
  endfunction

  initial begin
    set_lane_count(MAX_LANES);
  end

  // Ten beats in ten bring 32 samples every three cycles, more than a slot carries only at four lanes.
  function automatic logic overflow_possible();
    return GROUP_SAMPLES * 3 < 32 * slot;
  endfunction

  function automatic settings_t reset_settings();
    return reset_values;
  endfunction

  // Register value of a committed register, or 0 for another address.
  function automatic logic [31:0] register_value(input settings_t values, input logic [11:0] address);
    logic [31:0] value;
    int          lane;
    value = '0;
    lane = int'(address[5:3]);
    case (address)
      ADDR_CONTROL: value = {14'h0, values.lane_edge, 8'(values.lane_enable), 6'h0, values.realign, values.link_enable};
      ADDR_FILL_CODE: value = {16'h0, values.fill_code};
      ADDR_MARKER: value = values.marker;
      ADDR_LANE_NUMBER: value = 32'(values.lane_number);
      ADDR_TEST_SELECT: value = 32'(values.test_select);
      default: begin
        if (address >= ADDR_TEST_WORD && address < ADDR_TEST_WORD + 12'(8 * lanes)) begin
          value = address[2] ? {24'h0, values.test_word[40*lane+32 +: 8]} : values.test_word[40*lane +: 32];
        end
      end
    endcase
    return value;
  endfunction

  // A byte-strobed write into a copy of the staged registers.
  function automatic settings_t write_register(input settings_t values, input logic [11:0] address,
                                               input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    int          lane;
    value = register_value(values, address);
    value = (value & ~{{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}}) |
            (data & {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}});
    lane = int'(address[5:3]);
    case (address)
      ADDR_CONTROL: begin
        values.link_enable = value[0];
        values.realign = value[1];
        values.lane_edge = value[17:16];
        values.lane_enable = value[8 +: MAX_LANES] & lane_mask;
      end
      ADDR_FILL_CODE: values.fill_code = value[15:0];
      ADDR_MARKER: values.marker = value;
      ADDR_LANE_NUMBER: values.lane_number = value[4*MAX_LANES-1:0] & number_mask;
      ADDR_TEST_SELECT: values.test_select = value[2*MAX_LANES-1:0] & select_mask;
      default: begin
        if (address >= ADDR_TEST_WORD && address < ADDR_TEST_WORD + 12'(8 * lanes)) begin
          if (address[2]) begin
            values.test_word[40*lane+32 +: 8] = value[7:0];
          end else begin
            values.test_word[40*lane +: 32] = value;
          end
        end
      end
    endcase
    return values;
  endfunction

  // BENCH VIEW OF THE REGISTER COPIES
  settings_t staged;
  settings_t pending_copy;
  settings_t unaligned_force;      // settings in force while the link is unaligned
  logic      pending;
  longint    pending_until_lclk;   // cycle by which the pending change is in force on both sides
  int        commits_taken;

  // ALIGNMENTS
  // Each alignment (epoch) has its write slot 0 at lclk edge b0, accepts beats
  // captured in (b0, end] and has the settings of each of its groups. A group
  // with an alternative may carry either complete set.
  int        group_limit = MAX_GROUPS;    // a variable bound, so that the loops over groups stay loops
  int        epoch_count;
  logic      link_aligned;
  longint    epoch_b0 [MAX_EPOCHS];
  longint    epoch_end_ps [MAX_EPOCHS];
  settings_t group_set [MAX_EPOCHS][MAX_GROUPS];
  settings_t group_alt [MAX_EPOCHS][MAX_GROUPS];
  logic      group_has_alt [MAX_EPOCHS][MAX_GROUPS];

  function automatic longint slot_start(input int epoch, input int group);
    return epoch_b0[epoch] + longint'(slot) * group;
  endfunction

  // Group whose write slot holds lclk cycle n, or -1 before slot 0.
  function automatic int group_at_lclk(input int epoch, input longint n);
    if (n < epoch_b0[epoch]) begin
      return -1;
    end
    return int'((n - epoch_b0[epoch]) / slot);
  endfunction

  function automatic settings_t force_at_lclk(input longint n);
    int epoch;
    int group;
    if (!link_aligned) begin
      return unaligned_force;
    end
    epoch = epoch_count - 1;
    group = group_at_lclk(epoch, n);
    if (group < 0) begin
      return group_set[epoch][0];
    end
    if (group >= MAX_GROUPS) begin
      group = MAX_GROUPS - 1;
    end
    return group_set[epoch][group];
  endfunction

  // A sysref edge read in cycle e aligns the link: write slot 0 starts at e + 1.
  function automatic int start_epoch(input longint e, input settings_t values);
    int epoch;
    epoch = epoch_count;
    if (epoch >= MAX_EPOCHS) begin
      $display("BENCH FAIL: more alignments than the bench tables hold");
      $finish;
    end
    if (epoch > 0 && epoch_end_ps[epoch - 1] > (e + 1) * LCLK_PS) begin
      epoch_end_ps[epoch - 1] = (e + 1) * LCLK_PS;
    end
    epoch_b0[epoch] = e + 1;
    epoch_end_ps[epoch] = FOREVER_PS;
    for (int g = 0; g < group_limit; g++) begin
      group_set[epoch][g] = values;
      group_alt[epoch][g] = values;
      group_has_alt[epoch][g] = 1'b0;
    end
    epoch_count++;
    link_aligned = 1'b1;
    return epoch;
  endfunction

  // The link loses its alignment, as in an lclk reset asserted at time t.
  function automatic void end_epoch(input longint t_ps);
    if (epoch_count > 0 && epoch_end_ps[epoch_count - 1] > t_ps) begin
      epoch_end_ps[epoch_count - 1] = t_ps;
    end
    link_aligned = 1'b0;
  endfunction

  // Settings from group g on, with group g either way when the commit falls
  // in the eight cycles before its write-slot start.
  function automatic void apply_from_group(input int epoch, input int group, input settings_t values, input logic either);
    if (group < 0 || group >= MAX_GROUPS) begin
      return;
    end
    if (either) begin
      group_alt[epoch][group] = group_set[epoch][group];
      group_has_alt[epoch][group] = 1'b1;
    end
    for (int g = group; g < group_limit; g++) begin
      group_set[epoch][g] = values;
    end
  endfunction

  // A commit taken on AXI at lclk edge n.
  function automatic void schedule_commit(input longint n);
    int epoch;
    int group;
    longint distance;
    if (pending && n >= pending_until_lclk + 12) begin
      pending = 1'b0;
    end
    if (pending && n > pending_until_lclk - 4) begin
      $display("BENCH FAIL: the bench commits in cycle %0d, too close to the pending clear in %0d", n, pending_until_lclk);
      error_count++;
    end
    if (pending) begin
      return;
    end
    pending_copy = staged;
    pending = 1'b1;
    commits_taken++;
    if (!link_aligned) begin
      unaligned_force = staged;
      pending_until_lclk = n + 8;
      return;
    end
    epoch = epoch_count - 1;
    group = group_at_lclk(epoch, n - 1) + 1;
    distance = slot_start(epoch, group) - n;
    if (distance == 0) begin
      group++;
      apply_from_group(epoch, group, staged, 1'b0);
    end else if (distance <= 8) begin
      apply_from_group(epoch, group, staged, 1'b1);
      group++;
    end else begin
      apply_from_group(epoch, group, staged, 1'b0);
    end
    pending_until_lclk = slot_start(epoch, group) + marker_offset;
  endfunction

  // BEAT CLASSES
  localparam int BEAT_MUST = 0;    // reaches the lanes
  localparam int BEAT_MAYBE = 1;   // accepted, may reach the lanes or be lost
  localparam int BEAT_DROP = 2;    // dropped at the port and counted
  localparam int BEAT_LOST = 3;    // dropped and not counted
  localparam int BEAT_UNSURE = 4;  // dropped, counted or not
  localparam int BEAT_ANY = 5;     // may reach the lanes, be lost, or be dropped and counted

  longint maybe_from_ps [$];
  longint maybe_to_ps [$];
  logic   maybe_counted [$];
  longint lost_from_ps [$];
  longint lost_to_ps [$];
  longint unsure_from_ps [$];
  longint unsure_to_ps [$];

  function automatic void add_maybe(input longint from_ps, input longint to_ps, input logic counted);
    maybe_from_ps.push_back(from_ps);
    maybe_to_ps.push_back(to_ps);
    maybe_counted.push_back(counted);
  endfunction

  function automatic void add_lost(input longint from_ps, input longint to_ps);
    lost_from_ps.push_back(from_ps);
    lost_to_ps.push_back(to_ps);
  endfunction

  function automatic void add_unsure(input longint from_ps, input longint to_ps);
    unsure_from_ps.push_back(from_ps);
    unsure_to_ps.push_back(to_ps);
  endfunction

  function automatic logic group_sent_either(input int epoch, input int group, output logic certain);
    logic sent;
    sent = group_set[epoch][group].link_enable;
    certain = !group_has_alt[epoch][group] || (group_alt[epoch][group].link_enable == sent);
    return sent;
  endfunction

  // Class of a beat captured at time t from the acceptance rules. Group g accepts the beats
  // taken after the lclk edge that ends cycle Bg, up to the edge that ends cycle Bg+1.
  function automatic int beat_class(input longint t);
    int group;
    longint edge_ps;
    logic sent;
    logic certain;
    logic next_certain;
    for (int i = 0; i < maybe_from_ps.size(); i++) begin
      if (t >= maybe_from_ps[i] && t <= maybe_to_ps[i]) begin
        return maybe_counted[i] ? BEAT_ANY : BEAT_MAYBE;
      end
    end
    for (int i = 0; i < lost_from_ps.size(); i++) begin
      if (t >= lost_from_ps[i] && t <= lost_to_ps[i]) begin
        return BEAT_LOST;
      end
    end
    for (int i = 0; i < unsure_from_ps.size(); i++) begin
      if (t >= unsure_from_ps[i] && t <= unsure_to_ps[i]) begin
        return BEAT_UNSURE;
      end
    end
    for (int e = 0; e < epoch_count; e++) begin
      edge_ps = (epoch_b0[e] + 1) * LCLK_PS;
      if (t > edge_ps && t <= epoch_end_ps[e]) begin
        group = int'((t - edge_ps - 1) / (slot * LCLK_PS));
        if (group >= MAX_GROUPS - 1) begin
          return BEAT_ANY;
        end
        sent = group_sent_either(e, group, certain);
        if (!certain) begin
          return BEAT_ANY;
        end
        if (!sent) begin
          return BEAT_DROP;
        end
        // A beat still in the sample FIFO when the next group is not sent is discarded with it.
        if (!group_sent_either(e, group + 1, next_certain) || !next_certain) begin
          if (t > (slot_start(e, group + 1) + 1) * LCLK_PS - 16 * LCLK_PS) begin
            return BEAT_MAYBE;
          end
        end
        return BEAT_MUST;
      end
    end
    return BEAT_DROP;
  endfunction
