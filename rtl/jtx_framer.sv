// Slot control aligned to SYSREF, marker and test-pattern insertion, and the lane word register.
module jtx_framer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  sysref,
  input  logic                  wclk_reset,          // synchronized to clk
  input  logic                  edge_ready,          // lane start edge chosen and settled
  input  logic                  link_enable,
  input  logic                  realign,
  input  logic [LANES-1:0]      lane_enable,
  input  logic [31:0]           marker,
  input  logic [4*LANES-1:0]    lane_number,
  input  logic [2*LANES-1:0]    test_select,
  input  logic [40*LANES-1:0]   test_word,
  input  logic [40*LANES-1:0]   read_word,
  output logic                  restart,
  output logic                  slot_load,
  output logic                  slot_start,
  output logic                  read_load,
  output logic                  aligned,
  output logic                  sysref_error_event,
  output logic [40*LANES-1:0]   lane_word,
  output logic                  lane_run
);

  localparam int SLOT = 528 / LANES + 1;
  localparam int PHASE_BITS = $clog2(SLOT);
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(SLOT - 1);
  localparam logic [3:0] FIRST_READ_GROUP = 4'd14;          // group -2, so group 0 is read in the second read slot
  localparam logic [39:0] PRBS_FIRST_WORD = 40'hFF_FFFF_FE00;   // 31 ones, then b(31) to b(39) are zero

  // SYSREF EDGE
  logic sysref_sample;
  logic sysref_last;
  logic sysref_edge;

  // The sampling flops have no reset, so only an edge seen on the pin can align the link.
  always_ff @(posedge clk) begin
    sysref_sample <= sysref;
    sysref_last <= sysref_sample;
  end

  assign sysref_edge = sysref_sample & ~sysref_last & ~reset;

  // SLOT COUNTER
  logic                  aligned_state;
  logic [PHASE_BITS-1:0] slot_phase;
  logic                  slot_end;              // slot_phase is SLOT - 1
  logic                  start_delayed;

  assign restart = sysref_edge & (~aligned_state | (realign & ~slot_end));
  assign slot_load = restart | (aligned_state & slot_end);
  assign aligned = aligned_state & ~restart;

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned_state <= 1'b0;
      slot_phase <= '0;
      slot_end <= 1'b0;
    end else if (restart) begin
      aligned_state <= 1'b1;
      slot_phase <= '0;
      slot_end <= 1'b0;
    end else begin
      slot_phase <= slot_end ? '0 : slot_phase + 1'b1;
      slot_end <= (slot_phase == LAST_PHASE - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_start <= 1'b0;
      start_delayed <= 1'b0;
      read_load <= 1'b0;
      sysref_error_event <= 1'b0;
    end else begin
      slot_start <= slot_load;
      start_delayed <= slot_start & ~restart;
      read_load <= start_delayed & ~restart;
      sysref_error_event <= sysref_edge & aligned_state & ~slot_end;
    end
  end

  // GROUP STATE
  logic       write_sent;       // group in the write slot is sent
  logic       previous_sent;
  logic       read_sent;        // group in the read slot is sent
  logic       read_sent_next;
  logic       send_marker;
  logic       send_data;
  logic [3:0] read_group;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      write_sent <= 1'b0;
      previous_sent <= 1'b0;
    end else if (slot_start) begin
      write_sent <= link_enable;
      previous_sent <= write_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_sent <= 1'b0;
    end else begin
      read_sent <= read_sent_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      read_group <= FIRST_READ_GROUP;
    end else if (read_load) begin
      read_group <= read_group + 1'b1;
    end
  end

  // Marker and data selects are registered from the next read state, so only restart remains in front of the lane word register.
  always_comb begin
    if (restart) begin
      read_sent_next = 1'b0;
    end else if (read_load) begin
      read_sent_next = previous_sent;
    end else begin
      read_sent_next = read_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_marker <= 1'b0;
      send_data <= 1'b0;
    end else begin
      send_marker <= read_sent_next & read_load;
      send_data <= read_sent_next & ~read_load;
    end
  end

  // PRBS31
  logic [39:0] prbs_word;

  function automatic logic [39:0] prbs_advance(input logic [39:0] word);
    logic [79:0] stream;
    logic [39:0] next_word;
    for (int k = 0; k < 40; k++) begin
      stream[k] = word[39-k];
    end
    for (int k = 40; k < 80; k++) begin
      stream[k] = stream[k-31] ^ stream[k-28];
    end
    for (int k = 0; k < 40; k++) begin
      next_word[39-k] = stream[40+k];
    end
    return next_word;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      prbs_word <= PRBS_FIRST_WORD;
    end else begin
      prbs_word <= prbs_advance(prbs_word);
    end
  end

  // LANE WORDS
  logic [40*LANES-1:0]   formed_word;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0]  mode;
      logic        pick_marker;
      logic        pick_data;
      logic        pick_prbs;
      logic        pick_test;
      logic [39:0] marker_word;
      mode = test_select[2*l +: 2];
      pick_marker = lane_enable[l] & (mode == 2'd0) & send_marker & ~restart;
      pick_data = lane_enable[l] & (mode == 2'd0) & send_data & ~restart;
      pick_prbs = lane_enable[l] & (mode == 2'd1);
      pick_test = lane_enable[l] & (mode == 2'd2);
      marker_word = {marker, lane_number[4*l +: 4], read_group};
      formed_word[40*l +: 40] = ({40{pick_marker}} & marker_word)
                              | ({40{pick_data}} & read_word[40*l +: 40])
                              | ({40{pick_prbs}} & prbs_word)
                              | ({40{pick_test}} & test_word[40*l +: 40]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_word <= '0;
    end else begin
      lane_word <= formed_word;
    end
  end

  // LANE FIFO RUN FLAG
  always_ff @(posedge clk) begin
    if (reset || wclk_reset || !edge_ready) begin
      lane_run <= 1'b0;
    end else begin
      lane_run <= 1'b1;
    end
  end

endmodule
