module jtx_link_tb;

  import jtx_tb_rs_pkg::*;

  localparam int MAX_LANES = 6;
  localparam int MAX_SLOT = 133;
  localparam int GROUP_SAMPLES = 1285;
  localparam int LATENCY_LIMIT = 156;
  localparam int MAX_EPOCHS = 16;
  localparam int MAX_GROUPS = 64;
  localparam longint LCLK_PS = 888;
  localparam longint DCLK_PS = 1332;
  localparam longint ACLK_PS = 1776;
  localparam longint WCLK_PS = 888;
  localparam longint SETTLE_PS = 100;         // drive and sample point after each rising edge
  localparam longint FOREVER_PS = 64'h3FFF_FFFF_FFFF_FFFF;

  // DUT PORTS
  logic         lclk;
  logic         dclk;
  logic         aclk;
  logic         wclk;
  logic         sclk;
  logic         lclk_rst_n;
  logic         dclk_rst_n;
  logic         aclk_rst_n;
  logic         wclk_rst_n;
  logic [255:0] smp_data;
  logic         smp_valid;
  logic [511:0] obs_in;
  logic [511:0] obs_out;
  logic [40*MAX_LANES-1:0] lane_data;        // wider than the port when the design has fewer lanes
  logic         sysref;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  jtx_link dut (
    .lclk        (lclk),
    .dclk        (dclk),
    .aclk        (aclk),
    .wclk        (wclk),
    .sclk        (sclk),
    .lclk_rst_n  (lclk_rst_n),
    .dclk_rst_n  (dclk_rst_n),
    .aclk_rst_n  (aclk_rst_n),
    .wclk_rst_n  (wclk_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .obs_in      (obs_in),
    .obs_out     (obs_out),
    .lane_data   (lane_data),
    .sysref      (sysref),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // LANE COUNT
  // The bench follows the lane count in ID. A slot is 4 R + 1 cycles for R rows a codeword,
  // and a group's marker leaves the framer register 4 R + 5 cycles after its write-slot start.
  int lanes = MAX_LANES;
  int slot = 89;
  int marker_offset = 93;

  // RUN OPTIONS
  string  test_name;
  longint wclk_phase_ps;
  longint wclk_jitter_ps;      // each wclk edge moves 1 to this many ps either way, 0 for none
  int     seed;
  int     error_count;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("wphase=%d", wclk_phase_ps)) begin
      wclk_phase_ps = 0;
    end
    if (!$value$plusargs("jitter=%d", wclk_jitter_ps)) begin
      wclk_jitter_ps = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // CLOCKS
  // lclk edge n is at n * 888 ps, dclk edge m at m * 1332 ps and aclk edge k
  // at k * 1776 ps, so the three meet every six lclk cycles as from the PLL.
  initial begin
    lclk = 1'b0;
    #(LCLK_PS);
    forever begin
      lclk = 1'b1;
      #(LCLK_PS / 2);
      lclk = 1'b0;
      #(LCLK_PS / 2);
    end
  end

  initial begin
    dclk = 1'b0;
    #(DCLK_PS);
    forever begin
      dclk = 1'b1;
      #(DCLK_PS / 2);
      dclk = 1'b0;
      #(DCLK_PS / 2);
    end
  end

  initial begin
    aclk = 1'b0;
    #(ACLK_PS);
    forever begin
      aclk = 1'b1;
      #(ACLK_PS / 2);
      aclk = 1'b0;
      #(ACLK_PS / 2);
    end
  end

  // wclk edge k is at k * 888 ps + wphase. With +jitter every edge is moved by its own draw
  // around that time, so the clock never drifts. A draw is never 0, so that at wphase 0 no edge
  // meets an lclk edge in the same time step, where the simulator's event order would decide.
  logic [31:0] jitter_state;

  function automatic longint wclk_jitter();
    logic [31:0] x;
    if (wclk_jitter_ps <= 0) begin
      return 0;
    end
    x = jitter_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    jitter_state = x;
    return x[31] ? -(longint'(x[15:0]) % wclk_jitter_ps + 1) : longint'(x[15:0]) % wclk_jitter_ps + 1;
  endfunction

  initial begin
    wclk = 1'b0;
    jitter_state = 32'h2545_F491;
    #(1);
    jitter_state = jitter_state ^ 32'(seed * 32'h9E37_79B9);
    for (longint k = 1; ; k++) begin
      wait_until(k * WCLK_PS + wclk_phase_ps + wclk_jitter());
      wclk = 1'b1;
      wait_until(k * WCLK_PS + wclk_phase_ps + WCLK_PS / 2 + wclk_jitter());
      wclk = 1'b0;
    end
  end

  // TIME
  task automatic wait_until(input longint t);
    if (t > longint'($time)) begin
      #(t - longint'($time));
    end
  endtask

  task automatic at_lclk(input longint n);
    wait_until(n * LCLK_PS + SETTLE_PS);
  endtask

  task automatic at_dclk(input longint m);
    wait_until(m * DCLK_PS + SETTLE_PS);
  endtask

  task automatic at_aclk(input longint k);
    wait_until(k * ACLK_PS + SETTLE_PS);
  endtask

  function automatic longint lclk_now();
    return (longint'($time) - SETTLE_PS) / LCLK_PS;
  endfunction

  function automatic longint aclk_now();
    return (longint'($time) - SETTLE_PS) / ACLK_PS;
  endfunction

  task automatic lclk_wait(input longint cycles);
    at_lclk(lclk_now() + cycles);
  endtask

  // Round a time difference up to whole lclk periods.
  function automatic longint lclk_periods_up(input longint delta_ps);
    return (delta_ps + LCLK_PS - 1) / LCLK_PS;
  endfunction

  // FAILURES
  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
  endfunction

  initial begin
    #(1);
    wait (error_count >= 20);
    $display("BENCH FAIL: too many errors, stopping");
    $finish;
  end

  `include "jtx_tb_settings.svh"
  `include "jtx_tb_source.svh"
  `include "jtx_tb_axi.svh"
  `include "jtx_tb_receiver.svh"
  `include "jtx_tb_common.svh"
  `include "jtx_tb_tests.svh"
  `include "jtx_tb_tests_control.svh"
  `include "jtx_tb_tests_reset.svh"

  // REFERENCE SELF-CHECK
  // The syndrome check and the serial encoder must accept the stored codeword
  // and reject its copy with one bit flipped.
  task automatic reference_check();
    logic [9:0] codeword [SYMBOLS];
    $readmemh("tests/cases/rs_codeword.hex", codeword);
    if (nonzero_syndromes(codeword) != 0 || parity_mismatches(codeword) != 0) begin
      fail("the reference rejects the stored codeword");
    end
    $readmemh("tests/cases/rs_codeword_flipped.hex", codeword);
    if (nonzero_syndromes(codeword) == 0 || parity_mismatches(codeword) == 0) begin
      fail("the reference accepts the codeword with a flipped bit");
    end
  endtask

  // WATCHDOG
  initial begin
    #(64'd40_000_000);
    $display("BENCH FAIL: watchdog at %0t ps, test %s did not finish", $time, test_name);
    $finish;
  end

  // RUN
  initial begin
    error_count = 0;
    #(2);
    rs_init();
    reference_check();
    bring_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "latency_phase": test_latency_phase();
      "kat": test_known_answers();
      "registers": test_registers();
      "sysref": test_sysref();
      "fill": test_fill();
      "patterns": test_patterns();
      "reset_lclk": test_reset_lclk();
      "reset_dclk": test_reset_dclk();
      "reset_aclk": test_reset_aclk();
      "reset_wclk": test_reset_wclk();
      default: fail({"unknown test ", test_name});
    endcase
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  end

endmodule
