// Four-state reset test: no control output of jtx_link is unknown once its domain's reset has acted.
`timescale 1ps/1ps

module xprop_tb #(
  parameter int LANES = 4
);

  localparam int LCLK_PS = 888;
  localparam int DCLK_PS = 1332;
  localparam int ACLK_PS = 1776;
  localparam int WCLK_PS = 888;
  localparam int WCLK_PHASE_PS = 300;
  localparam int DRIVE_PS = 100;            // inputs change this long after a rising edge
  localparam int RESET_CYCLES = 8;          // cycles of its own clock that a reset is held
  localparam int SETTLE_CYCLES = 4;         // the specification allows three for assertion
  localparam int AXI_TIMEOUT = 20;
  localparam int MAX_REPORTS = 20;
  localparam int WATCHDOG_PS = 5_000_000;

  // DUT PORTS
  logic                lclk;
  logic                dclk;
  logic                aclk;
  logic                wclk;
  logic                sclk;
  logic                lclk_rst_n;
  logic                dclk_rst_n;
  logic                aclk_rst_n;
  logic                wclk_rst_n;
  logic [255:0]        smp_data;
  logic                smp_valid;
  logic [511:0]        obs_in;
  logic [511:0]        obs_out;
  logic [40*LANES-1:0] lane_data;
  logic                sysref;
  logic [11:0]         axi_awaddr;
  logic                axi_awvalid;
  logic                axi_awready;
  logic [31:0]         axi_wdata;
  logic [3:0]          axi_wstrb;
  logic                axi_wvalid;
  logic                axi_wready;
  logic [1:0]          axi_bresp;
  logic                axi_bvalid;
  logic                axi_bready;
  logic [11:0]         axi_araddr;
  logic                axi_arvalid;
  logic                axi_arready;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;
  logic                axi_rvalid;
  logic                axi_rready;
  logic                test_mode;
  logic                scan_en;
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;

  jtx_link #(
    .LANES (LANES)
  ) dut (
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

  // CLOCKS
  initial begin
    lclk = 1'b0;
    forever #(LCLK_PS / 2) lclk = ~lclk;
  end

  initial begin
    dclk = 1'b0;
    forever #(DCLK_PS / 2) dclk = ~dclk;
  end

  initial begin
    aclk = 1'b0;
    forever #(ACLK_PS / 2) aclk = ~aclk;
  end

  initial begin
    wclk = 1'b0;
    #(WCLK_PHASE_PS);
    forever #(WCLK_PS / 2) wclk = ~wclk;
  end

  // OUTPUT MONITORS
  // Outputs are read at the falling edge, half a cycle after the registers behind them have moved.
  string phase;
  int    failures;
  bit    axi_checked;        // the aclk reset has acted once
  bit    lane_checked;       // the lclk and wclk resets have acted once
  bit    aclk_held;          // the aclk reset is asserted and has acted
  int    reads;
  int    writes;

  task automatic report(input string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("FAIL %0t ps, %s: %s", $time, phase, message);
    end
  endtask

  task automatic check_known(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      report({name, " is unknown"});
    end
  endtask

  always @(negedge aclk) begin
    if (axi_checked) begin
      check_known("axi_awready", axi_awready);
      check_known("axi_wready", axi_wready);
      check_known("axi_arready", axi_arready);
      check_known("axi_bvalid", axi_bvalid);
      check_known("axi_rvalid", axi_rvalid);
      check_known("axi_bresp", axi_bresp);
      check_known("axi_rresp", axi_rresp);
    end
    if (aclk_held && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
      report("a ready output is not low during the aclk reset");
    end
  end

  // No sysref edge is given, so the link never aligns and every lane must send zeros.
  always @(negedge wclk) begin
    if (lane_checked && lane_data !== '0) begin
      if ($isunknown(lane_data)) begin
        report("lane_data is unknown");
      end else begin
        report("lane_data is not zero while the link is unaligned");
      end
    end
  end

  // AXI ACCESSES
  // Address and data are unknown whenever their valid is low, so that no control output depends on them.
  task automatic axi_read(input logic [11:0] address);
    int cycles;

    @(posedge aclk);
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
      report($sformatf("read of 0x%03h not taken", address));
      return;
    end
    @(posedge aclk);
    #(DRIVE_PS);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    @(negedge aclk);
    if (axi_rvalid !== 1'b1) begin
      report($sformatf("read of 0x%03h has no response in the next cycle", address));
    end else if ($isunknown(axi_rdata)) begin
      report($sformatf("axi_rdata of 0x%03h is unknown (%h)", address, axi_rdata));
    end else begin
      reads++;
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;

    @(posedge aclk);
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
      report($sformatf("write of 0x%03h not taken", address));
      return;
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
      report($sformatf("write of 0x%03h has no response in the next cycle", address));
    end else begin
      writes++;
    end
  endtask

  task automatic read_all_registers();
    logic [11:0] addresses [$];

    addresses = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};
    for (int lane = 0; lane < LANES; lane++) begin
      addresses.push_back(12'h100 + 8 * lane);
      addresses.push_back(12'h104 + 8 * lane);
    end
    foreach (addresses[index]) begin
      axi_read(addresses[index]);
    end
  endtask

  // RESET OF ONE DOMAIN
  task automatic reset_domain(input int domain);
    string names [4] = '{"aclk", "dclk", "lclk", "wclk"};
    string name;

    name = names[domain];
    phase = {name, " reset alone"};
    if (domain == 0) begin
      @(posedge aclk);
      aclk_rst_n = 1'b0;
      repeat (SETTLE_CYCLES) @(posedge aclk);
      aclk_held = 1'b1;
      repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge aclk);
      aclk_held = 1'b0;
      aclk_rst_n = 1'b1;
    end else if (domain == 1) begin
      @(posedge dclk);
      dclk_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge dclk);
      dclk_rst_n = 1'b1;
    end else if (domain == 2) begin
      @(posedge lclk);
      lclk_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge lclk);
      lclk_rst_n = 1'b1;
    end else begin
      @(posedge wclk);
      wclk_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge wclk);
      wclk_rst_n = 1'b1;
    end

    // Accesses right after the release, first of the status registers.
    phase = {"after the ", name, " reset alone"};
    axi_read(12'h01C);
    axi_read(12'h020);
    axi_write(12'h0FC, 32'h0);
    repeat (200) @(posedge lclk);
  endtask

  // SEQUENCE
  initial begin
    failures = 0;
    reads = 0;
    writes = 0;
    axi_checked = 1'b0;
    lane_checked = 1'b0;
    aclk_held = 1'b0;
    sclk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sysref = 1'b0;
    smp_valid = 1'b0;
    smp_data = 'x;
    obs_in = 'x;
    axi_awaddr = 'x;
    axi_awvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = 'x;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;

    // Every register starts unknown, and all four resets are asserted together.
    phase = "power-up reset";
    lclk_rst_n = 1'b0;
    dclk_rst_n = 1'b0;
    aclk_rst_n = 1'b0;
    wclk_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge aclk);
    axi_checked = 1'b1;
    lane_checked = 1'b1;
    aclk_held = 1'b1;

    // The domains leave reset one at a time, aclk first with a read right after its release.
    @(posedge aclk);
    phase = "release of aclk";
    aclk_held = 1'b0;
    aclk_rst_n = 1'b1;
    axi_read(12'h000);
    phase = "release of dclk";
    repeat (10) @(posedge dclk);
    dclk_rst_n = 1'b1;
    phase = "release of lclk";
    repeat (10) @(posedge lclk);
    lclk_rst_n = 1'b1;
    phase = "release of wclk";
    repeat (10) @(posedge wclk);
    wclk_rst_n = 1'b1;
    repeat (200) @(posedge lclk);

    phase = "after the power-up reset";
    read_all_registers();
    axi_write(12'h0FC, 32'h0);
    axi_write(12'h01C, 32'h0);

    for (int domain = 0; domain < 4; domain++) begin
      reset_domain(domain);
    end

    $display("%0d reads and %0d writes answered, %0d failures, %0t ps", reads, writes, failures, $time);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish(0);
  end

  initial begin
    #(WATCHDOG_PS);
    $display("FAIL watchdog at %0t ps, %s", $time, phase);
    $display("XPROP FAIL");
    $finish(0);
  end

endmodule
