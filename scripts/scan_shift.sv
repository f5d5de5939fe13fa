// Shift test of every scan chain in the stitched jtx_link netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int EXTRA_CYCLES = 256;        // shifts compared after the longest chain has filled
  localparam int WINDOW = 64;               // samples compared when a chain is diagnosed
  localparam real SCLK_NS = 10.0;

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
  logic         sysref;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  // Functional outputs are left open, so the bench fits the netlist at any lane count.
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
    .obs_out     (),
    .lane_data   (),
    .sysref      (sysref),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rvalid  (),
    .axi_rready  (axi_rready),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT MODE
  // The functional clocks stay low, so every register is clocked by sclk through its clock mux.
  initial begin
    lclk = 1'b0;
    dclk = 1'b0;
    aclk = 1'b0;
    wclk = 1'b0;
    sclk = 1'b0;
    lclk_rst_n = 1'b1;
    dclk_rst_n = 1'b1;
    aclk_rst_n = 1'b1;
    wclk_rst_n = 1'b1;
    smp_data = '0;
    smp_valid = 1'b0;
    obs_in = '0;
    sysref = 1'b0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
  end

  always #(SCLK_NS / 2) sclk = ~sclk;

  // PATTERNS
  // Each chain gets its own xorshift sequence, so a chain that shows another chain's input is found.
  logic [15:0]       lengths [CHAINS];
  logic [31:0]       state [CHAINS];
  logic [CHAINS-1:0] shifted_in [MAX_CYCLES];    // scan_in before each rising edge
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];   // scan_out after each rising edge
  int                cycles;
  int                failures;
  string             lengths_file;

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  function automatic string polarity(input bit invert);
    if (invert) begin
      return "inverting";
    end
    return "not inverting";
  endfunction

  // CHAIN CHECK
  // An SDFH flop has only QN, so a chain of N flops inverts exactly when N is odd. The bit driven
  // before shift s appears at scan_out after shift s + N - 1.
  task automatic check_chain(input int chain);
    int length;
    bit invert;
    int unknown;
    int mismatches;
    bit found;
    logic seen_bit;
    logic sent_bit;
    logic [WINDOW-1:0] seen;
    logic [WINDOW-1:0] sent;

    length = lengths[chain];
    invert = length % 2;
    unknown = 0;
    mismatches = 0;
    // Each bit is copied out before $isunknown, which Icarus makes true for any bit-select of an array word.
    for (int shift = length - 1; shift < cycles; shift++) begin
      seen_bit = shifted_out[shift][chain];
      sent_bit = shifted_in[shift - length + 1][chain];
      if ($isunknown(seen_bit)) begin
        unknown++;
      end else if (seen_bit !== (sent_bit ^ invert)) begin
        mismatches++;
      end
    end

    if (unknown == 0 && mismatches == 0) begin
      $display("chain %0d: %0d flops, %0s, pass", chain, length, polarity(invert));
      return;
    end
    failures++;
    if (unknown > 0) begin
      $display("FAIL chain %0d: scan_out is unknown in %0d of %0d shifts after the chain has filled, the chain is broken",
               chain, unknown, cycles - length + 1);
      return;
    end

    // Find the input, delay and polarity that the output follows over the last shifts.
    for (int sample = 0; sample < WINDOW; sample++) begin
      seen[sample] = shifted_out[cycles - WINDOW + sample][chain];
    end
    found = 1'b0;
    for (int source = 0; source < CHAINS && !found; source++) begin
      for (int delay = 1; delay <= cycles - WINDOW + 1 && !found; delay++) begin
        for (int sample = 0; sample < WINDOW; sample++) begin
          sent[sample] = shifted_in[cycles - WINDOW + sample - delay + 1][source];
        end
        if (seen === sent || seen === ~sent) begin
          found = 1'b1;
          $display("FAIL chain %0d: scan_out follows scan_in[%0d] after %0d flops, %0s; expected scan_in[%0d] after %0d flops, %0s",
                   chain, source, delay, polarity(seen !== sent), chain, length, polarity(invert));
        end
      end
    end
    if (!found) begin
      $display("FAIL chain %0d: scan_out follows no scan input (%0d of %0d shifts differ), the chain is broken",
               chain, mismatches, cycles - length + 1);
    end
  endtask

  // SHIFT
  initial begin
    int longest;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL no +lengths file");
      $display("SCAN FAIL");
      $finish(0);
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
        $display("FAIL %s has no length for chain %0d", lengths_file, chain);
        $display("SCAN FAIL");
        $finish(0);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles >= MAX_CYCLES) begin
      $display("FAIL chains of %0d flops exceed the bench's %0d shifts", longest, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish(0);
    end

    // Sample what the last rising edge shifted out, then drive the next bit.
    for (int shift = 0; shift <= cycles; shift++) begin
      @(negedge sclk);
      if (shift > 0) begin
        shifted_out[shift-1] = scan_out;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      shifted_in[shift] = scan_in;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    $display("%0d shifts at sclk, %0d chains, %0d failed", cycles, CHAINS, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish(0);
  end

endmodule

// Behavioural model of the kit's integrated clock gate, whose own model Yosys does not read from
// Liberty. The enable is latched while the clock is low.
module scan_shift_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
