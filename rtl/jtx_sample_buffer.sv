// Sample FIFO of six beats from the dclk input register to the mapper on lclk.
module jtx_sample_buffer (
  input  logic         dclk,
  input  logic         dclk_reset,
  input  logic         lclk,
  input  logic         lclk_reset,
  input  logic         test_enable,
  input  logic [255:0] smp_data,
  input  logic         smp_valid,
  input  logic         slot_start,
  input  logic         restart,
  input  logic         link_enable,
  input  logic         overflow_clear,   // aclk, one cycle high per clear
  output logic         overflow,
  output logic [31:0]  drop_count,
  input  logic [3:0]   read_pointer,     // {wrap, index} of the next beat the mapper takes
  output logic [3:0]   beat_count,       // write pointer as seen on lclk
  output logic         beat_flush,       // dclk reset as seen on lclk
  output logic [511:0] beat_window       // beat at the read pointer in the low half, the next one above
);

  localparam int DEPTH = 6;

  function automatic logic [3:0] next_pointer(logic [3:0] pointer);
    if (pointer[2:0] == 3'(DEPTH - 1)) begin
      return {~pointer[3], 3'd0};
    end
    return {pointer[3], pointer[2:0] + 3'd1};
  endfunction

  // Number of beats from the read pointer up to the write pointer.
  function automatic logic [2:0] occupancy(logic [3:0] write_value, logic [3:0] read_value);
    if (write_value[3] == read_value[3]) begin
      return write_value[2:0] - read_value[2:0];
    end
    return write_value[2:0] + 3'(DEPTH) - read_value[2:0];
  endfunction

  // ACCEPTANCE ON LCLK
  // The dclk input register samples this level at the beat's own edge, so the first beat accepted
  // is the one taken at the first dclk edge after the lclk edge that ends the slot_start cycle.
  logic accept;
  logic dclk_reset_seen;

  always_ff @(posedge lclk) begin
    if (lclk_reset || restart || dclk_reset_seen) begin
      accept <= 1'b0;
    end else if (slot_start) begin
      accept <= link_enable;
    end
  end

  // INPUT REGISTER
  logic [255:0] beat_data;
  logic         beat_valid;
  logic         beat_accept;

  always_ff @(posedge dclk) begin
    beat_data <= smp_data;
    beat_accept <= accept;
  end

  always_ff @(posedge dclk) begin
    if (dclk_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= smp_valid;
    end
  end

  // WRITE SIDE
  // The read pointer seen here lags the mapper by up to two dclk edges, so full is conservative.
  logic [255:0] hold_data;
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer_seen;
  logic         clear_seen;
  logic         clear_delayed;
  logic         full;
  logic         write;
  logic         drop;
  logic         overflow_event;
  logic         clear;

  assign full = occupancy(write_pointer, read_pointer_seen) == 3'(DEPTH);
  assign write = beat_valid & beat_accept & ~full;
  assign drop = beat_valid & ~beat_accept;
  assign overflow_event = beat_valid & beat_accept & full;
  assign clear = clear_seen & ~clear_delayed;

  always_ff @(posedge dclk) begin
    hold_data <= beat_data;
    read_pointer_seen <= read_pointer;
    clear_seen <= overflow_clear;
  end

  // The write pointer is read on lclk, so a dclk reset clears it two dclk cycles after it is first
  // seen here. By then the lclk side has taken the reset through its synchronizer and flushes the
  // mapper, since the reset pin reaches every endpoint within one dclk period.
  logic [1:0] reset_delay;
  logic       late_reset;

  always_ff @(posedge dclk) begin
    reset_delay <= {reset_delay[0], dclk_reset};
  end

  assign late_reset = dclk_reset & reset_delay[1];

  always_ff @(posedge dclk) begin
    if (late_reset) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= next_pointer(write_pointer);
    end
  end

  always_ff @(posedge dclk) begin
    if (dclk_reset) begin
      drop_count <= '0;
      overflow <= 1'b0;
      clear_delayed <= 1'b0;
    end else begin
      if (drop) begin
        drop_count <= drop_count + 32'd1;
      end
      overflow <= overflow_event | (overflow & ~clear);
      clear_delayed <= clear_seen;
    end
  end

  // BEAT STORE
  // The entry at the write index captures the hold register at every lclk edge, so a beat is in
  // its entry by the edge at which its write pointer step is seen and the mapper can read it in
  // that cycle. Capture stops while the FIFO looks full here, because the write index is then the
  // head; the write side, which sees an older read pointer, cannot write in that state.
  logic [3:0]   write_pointer_seen;
  logic [2:0]   write_index;
  logic         capture;
  logic [255:0] entry [DEPTH];

  always_ff @(posedge lclk) begin
    write_pointer_seen <= write_pointer;
  end

  jtx_sync dclk_reset_crossing (
    .clk   (lclk),
    .reset (1'b0),
    .d     (dclk_reset),
    .q     (dclk_reset_seen)
  );

  assign write_index = write_pointer_seen[2:0];
  assign capture = occupancy(write_pointer_seen, read_pointer) != 3'(DEPTH);

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic         entry_clk;
    logic [255:0] beat;

    jtx_clock_gate entry_gate (
      .clk         (lclk),
      .enable      ((capture & (write_index == 3'(i))) | lclk_reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= hold_data;
    end

    assign entry[i] = beat;
  end

  // MAPPER INTERFACE
  logic [2:0] head_index;
  logic [2:0] following_index;

  assign head_index = read_pointer[2:0];
  assign following_index = (head_index == 3'(DEPTH - 1)) ? 3'd0 : head_index + 3'd1;
  assign beat_window = {entry[following_index], entry[head_index]};
  assign beat_count = write_pointer_seen;
  assign beat_flush = dclk_reset_seen;

endmodule
