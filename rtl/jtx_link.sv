// Six-lane transmit link with RS(528,514) FEC, ping-pong SRAM buffer and observation pass-through.
module jtx_link #(
  parameter int LANES = 6
) (
  input  logic                 lclk,
  input  logic                 dclk,
  input  logic                 aclk,
  input  logic                 wclk,
  input  logic                 sclk,
  input  logic                 lclk_rst_n,
  input  logic                 dclk_rst_n,
  input  logic                 aclk_rst_n,
  input  logic                 wclk_rst_n,

  // SAMPLES AND LANES
  input  logic [255:0]         smp_data,
  input  logic                 smp_valid,
  input  logic [511:0]         obs_in,
  output logic [511:0]         obs_out,
  output logic [40*LANES-1:0]  lane_data,
  input  logic                 sysref,

  // AXI4-LITE
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  output logic [1:0]           axi_bresp,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  input  logic [11:0]          axi_araddr,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,

  // SCAN
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // CLOCKS
  logic lclk_mux;
  logic dclk_mux;
  logic aclk_mux;
  logic wclk_mux;

  jtx_clock_mux lclk_select (
    .functional_clk (lclk),
    .test_clk       (sclk),
    .test_mode      (test_mode),
    .clk            (lclk_mux)
  );

  jtx_clock_mux dclk_select (
    .functional_clk (dclk),
    .test_clk       (sclk),
    .test_mode      (test_mode),
    .clk            (dclk_mux)
  );

  jtx_clock_mux aclk_select (
    .functional_clk (aclk),
    .test_clk       (sclk),
    .test_mode      (test_mode),
    .clk            (aclk_mux)
  );

  jtx_clock_mux wclk_select (
    .functional_clk (wclk),
    .test_clk       (sclk),
    .test_mode      (test_mode),
    .clk            (wclk_mux)
  );

  // RESETS
  logic lclk_reset;
  logic dclk_reset;
  logic aclk_reset;
  logic wclk_reset;

  jtx_reset_sync lclk_reset_sync (
    .clk       (lclk_mux),
    .rst_n     (lclk_rst_n),
    .test_mode (test_mode),
    .reset     (lclk_reset)
  );

  jtx_reset_sync dclk_reset_sync (
    .clk       (dclk_mux),
    .rst_n     (dclk_rst_n),
    .test_mode (test_mode),
    .reset     (dclk_reset)
  );

  jtx_reset_sync aclk_reset_sync (
    .clk       (aclk_mux),
    .rst_n     (aclk_rst_n),
    .test_mode (test_mode),
    .reset     (aclk_reset)
  );

  jtx_reset_sync wclk_reset_sync (
    .clk       (wclk_mux),
    .rst_n     (wclk_rst_n),
    .test_mode (test_mode),
    .reset     (wclk_reset)
  );

  // REGISTERS
  logic                 slot_load;
  logic                 slot_start;
  logic                 read_load;
  logic                 restart;
  logic                 aligned;
  logic                 sysref_error_event;
  logic                 overflow;
  logic                 overflow_clear;
  logic [31:0]          drop_count;
  logic                 link_enable;
  logic                 realign;
  logic [1:0]           lane_edge;
  logic                 lane_decide;
  logic [1:0]           lane_edge_status;
  logic [15:0]          fill_code;
  logic [LANES-1:0]     lane_enable;
  logic [31:0]          marker;
  logic [4*LANES-1:0]   lane_number;
  logic [2*LANES-1:0]   test_select;
  logic [40*LANES-1:0]  test_word;

  jtx_regs #(
    .LANES (LANES)
  ) regs (
    .aclk               (aclk_mux),
    .aclk_reset         (aclk_reset),
    .lclk               (lclk_mux),
    .lclk_reset         (lclk_reset),
    .test_enable        (scan_en),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .slot_load          (slot_load),
    .read_load          (read_load),
    .aligned            (aligned),
    .sysref_error_event (sysref_error_event),
    .overflow           (overflow),
    .drop_count         (drop_count),
    .lane_edge_status   (lane_edge_status),
    .overflow_clear     (overflow_clear),
    .link_enable        (link_enable),
    .realign            (realign),
    .lane_edge          (lane_edge),
    .lane_decide        (lane_decide),
    .fill_code          (fill_code),
    .lane_enable        (lane_enable),
    .marker             (marker),
    .lane_number        (lane_number),
    .test_select        (test_select),
    .test_word          (test_word)
  );

  // WEST DATAPATH
  logic [3:0]           read_pointer;
  logic [3:0]           beat_count;
  logic                 beat_flush;
  logic [511:0]         beat_window;
  logic                 chunk_valid;
  logic                 chunk_first;
  logic                 chunk_last;
  logic [40*LANES-1:0]  chunk_data;
  logic [40*LANES-1:0]  row_data;

  jtx_sample_buffer samples (
    .dclk           (dclk_mux),
    .dclk_reset     (dclk_reset),
    .lclk           (lclk_mux),
    .lclk_reset     (lclk_reset),
    .test_enable    (scan_en),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .slot_start     (slot_start),
    .restart        (restart),
    .link_enable    (link_enable),
    .overflow_clear (overflow_clear),
    .overflow       (overflow),
    .drop_count     (drop_count),
    .read_pointer   (read_pointer),
    .beat_count     (beat_count),
    .beat_flush     (beat_flush),
    .beat_window    (beat_window)
  );

  jtx_mapper #(
    .LANES (LANES)
  ) mapper (
    .clk          (lclk_mux),
    .reset        (lclk_reset),
    .slot_load    (slot_load),
    .restart      (restart),
    .fill_code    (fill_code),
    .beat_count   (beat_count),
    .beat_flush   (beat_flush),
    .beat_window  (beat_window),
    .read_pointer (read_pointer),
    .chunk_valid  (chunk_valid),
    .chunk_first  (chunk_first),
    .chunk_last   (chunk_last),
    .chunk_data   (chunk_data)
  );

  jtx_rs_encoder #(
    .LANES (LANES)
  ) encoder (
    .clk         (lclk_mux),
    .reset       (lclk_reset),
    .test_enable (scan_en),
    .chunk_valid (chunk_valid),
    .chunk_first (chunk_first),
    .chunk_last  (chunk_last),
    .chunk_data  (chunk_data),
    .row_data    (row_data)
  );

  // EAST DATAPATH
  logic [40*LANES-1:0]  read_word;
  logic [40*LANES-1:0]  lane_word;
  logic                 lane_run;
  logic                 lane_run_rising;
  logic                 lane_run_falling;
  logic                 lane_start;
  logic                 edge_ready;
  logic                 edge_falling;
  logic                 wclk_reset_lclk;

  jtx_pingpong #(
    .LANES (LANES)
  ) pingpong (
    .clk         (lclk_mux),
    .reset       (lclk_reset),
    .test_enable (scan_en),
    .restart     (restart),
    .read_load   (read_load),
    .row_data    (row_data),
    .read_word   (read_word)
  );

  jtx_framer #(
    .LANES (LANES)
  ) framer (
    .clk                (lclk_mux),
    .reset              (lclk_reset),
    .sysref             (sysref),
    .wclk_reset         (wclk_reset_lclk),
    .edge_ready         (edge_ready),
    .link_enable        (link_enable),
    .realign            (realign),
    .lane_enable        (lane_enable),
    .marker             (marker),
    .lane_number        (lane_number),
    .test_select        (test_select),
    .test_word          (test_word),
    .read_word          (read_word),
    .restart            (restart),
    .slot_load          (slot_load),
    .slot_start         (slot_start),
    .read_load          (read_load),
    .aligned            (aligned),
    .sysref_error_event (sysref_error_event),
    .lane_word          (lane_word),
    .lane_run           (lane_run)
  );

  // LANE START EDGE
  jtx_lane_edge lane_edge_choice (
    .lclk         (lclk_mux),
    .lclk_reset   (lclk_reset),
    .dclk         (dclk_mux),
    .dclk_reset   (dclk_reset),
    .aclk         (aclk_mux),
    .aclk_reset   (aclk_reset),
    .wclk         (wclk_mux),
    .wclk_reset   (wclk_reset),
    .lane_edge    (lane_edge),
    .decide       (lane_decide),
    .edge_ready   (edge_ready),
    .edge_falling (edge_falling),
    .edge_status  (lane_edge_status)
  );

  // LANE FIFOS
  // Neither synchronizer is reset: the lane FIFOs restart only once both sides have seen the other side's true state.
  jtx_sync wclk_reset_crossing (
    .clk   (lclk_mux),
    .reset (1'b0),
    .d     (wclk_reset),
    .q     (wclk_reset_lclk)
  );

  // The run flag is taken on both wclk edges, and the chosen edge lies at least a quarter period
  // from the lclk edge that launches it.
  jtx_sync lane_run_crossing (
    .clk   (wclk_mux),
    .reset (1'b0),
    .d     (lane_run),
    .q     (lane_run_rising)
  );

  jtx_sync #(
    .FIRST_FALLING (1'b1)
  ) lane_run_falling_crossing (
    .clk   (wclk_mux),
    .reset (1'b0),
    .d     (lane_run),
    .q     (lane_run_falling)
  );

  assign lane_start = edge_falling ? lane_run_falling : lane_run_rising;

  // The select must hold for three wclk cycles before a start, so a start never comes from a select that moves.
  assert property (@(posedge wclk_mux) disable iff (wclk_reset) $rose(lane_start) |-> $past(edge_falling, 1) == edge_falling
                   && $past(edge_falling, 2) == edge_falling && $past(edge_falling, 3) == edge_falling);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    jtx_lane_fifo fifo (
      .write_clk   (lclk_mux),
      .write_reset (lclk_reset),
      .test_enable (scan_en),
      .lane_run    (lane_run),
      .write_data  (lane_word[40*lane +: 40]),
      .read_clk    (wclk_mux),
      .read_reset  (wclk_reset),
      .read_run    (lane_start),
      .read_data   (lane_data[40*lane +: 40])
    );
  end

  // OBSERVATION BUS
  logic [511:0] obs_middle;

  jtx_obs_stage obs_west (
    .clk (dclk_mux),
    .d   (obs_in),
    .q   (obs_middle)
  );

  jtx_obs_stage obs_east (
    .clk (dclk_mux),
    .d   (obs_middle),
    .q   (obs_out)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
