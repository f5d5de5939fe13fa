  // PSEUDO-RANDOM NUMBERS
  logic [31:0] random_state;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  // SAMPLE SOURCE
  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_RATE = 1;
  localparam int SOURCE_CASE = 2;
  localparam int MAX_CASE_LINES = 1024;

  int          source_mode;
  int          source_beats;               // valid beats in every ten dclk cycles
  longint      source_origin;              // dclk cycle where the pattern starts
  int          source_special_percent;     // share of samples drawn from special_values
  logic [15:0] special_values [4];
  logic [259:0] case_stim [MAX_CASE_LINES];
  int          case_lines;
  longint      case_origin_dclk;           // dclk cycle of stimulus line 0

  // Every beat driven with smp_valid high, by capture time.
  longint       beat_time_ps [$];
  logic [255:0] beat_data [$];
  longint       offered_ps [$];

  function automatic logic [15:0] source_sample();
    logic [31:0] draw;
    draw = next_random();
    if (int'(draw[31:25]) < source_special_percent * 128 / 100) begin
      return special_values[draw[24:23]];
    end
    return draw[15:0];
  endfunction

  task automatic drive_beat(input longint m);
    logic         valid;
    logic [255:0] data;
    longint       k;
    valid = 1'b0;
    for (int i = 0; i < 16; i++) begin
      data[16*i +: 16] = source_sample();
    end
    if (source_mode == SOURCE_RATE && m >= source_origin) begin
      k = m - source_origin;
      valid = ((k + 1) * source_beats / 10) != (k * source_beats / 10);
    end
    if (source_mode == SOURCE_CASE && m >= case_origin_dclk && m < case_origin_dclk + case_lines) begin
      valid = case_stim[m - case_origin_dclk][256];
      data = case_stim[m - case_origin_dclk][255:0];
    end
    smp_valid = valid;
    smp_data = data;
    if (valid) begin
      beat_time_ps.push_back((m + 1) * DCLK_PS);
      beat_data.push_back(data);
      offered_ps.push_back((m + 1) * DCLK_PS);
    end
  endtask

  function automatic void source_start(input int beats, input longint origin);
    source_mode = SOURCE_RATE;
    source_beats = beats;
    source_origin = origin;
  endfunction

  function automatic void source_stop();
    source_mode = SOURCE_OFF;
  endfunction

  function automatic longint dclk_now();
    return (longint'($time) - SETTLE_PS) / DCLK_PS;
  endfunction

  // OBSERVATION BUS
  logic [511:0] obs_history [3];
  logic         obs_checking;

  task automatic obs_step(input longint m);
    if (m >= 3 && obs_checking && obs_out !== obs_history[(m - 2) % 3]) begin
      fail($sformatf("obs_out in dclk cycle %0d differs from obs_in of cycle %0d", m, m - 2));
    end
    for (int i = 0; i < 16; i++) begin
      obs_in[32*i +: 32] = next_random();
    end
    obs_history[m % 3] = obs_in;
  endtask

  // SYSREF
  // The pin rises after lclk edge e - 1, so the registered sysref first reads 1 in cycle e.
  longint sysref_cycles [$];
  int     sysref_pulse;

  function automatic void sysref_at(input longint e);
    sysref_cycles.push_back(e);
  endfunction

  task automatic drive_sysref(input longint n);
    logic level;
    level = 1'b0;
    for (int i = 0; i < sysref_cycles.size(); i++) begin
      if (n >= sysref_cycles[i] - 1 && n < sysref_cycles[i] - 1 + sysref_pulse) begin
        level = 1'b1;
      end
    end
    sysref = level;
  endtask

  // DRIVERS
  initial begin
    random_state = 32'h1234_5678;
    source_mode = SOURCE_OFF;
    source_beats = 9;
    source_origin = 0;
    source_special_percent = 0;
    special_values[0] = 16'h8000;
    special_values[1] = 16'h7FFF;
    special_values[2] = 16'h0000;
    special_values[3] = 16'h8001;
    case_lines = 0;
    case_origin_dclk = 0;
    obs_checking = 1'b1;
    sysref_pulse = 16;
    smp_valid = 1'b0;
    smp_data = '0;
    obs_in = '0;
    sysref = 1'b0;
    #(1);
    random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
    fork
      for (longint m = 0; ; m++) begin
        at_dclk(m);
        obs_step(m);
        drive_beat(m);
      end
      for (longint n = 0; ; n++) begin
        at_lclk(n);
        drive_sysref(n);
      end
    join_none
  end
