// Transport mapper: packs 16-bit samples into encoder chunks of 10-bit symbols and inserts fill.
module jtx_mapper #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 slot_load,
  input  logic                 restart,
  input  logic [15:0]          fill_code,
  input  logic [3:0]           beat_count,
  input  logic                 beat_flush,
  input  logic [511:0]         beat_window,
  output logic [3:0]           read_pointer,
  output logic                 chunk_valid,
  output logic                 chunk_first,
  output logic                 chunk_last,
  output logic [40*LANES-1:0]  chunk_data
);

  localparam int S = 4 * LANES;
  localparam int ROWS = 528 / S;
  localparam int ROW_BITS = 10 * S;
  localparam int FIRST_BITS = 10 * (S - 14);
  localparam int ROW_SAMPLES = ROW_BITS / 16;
  localparam int RAW_BITS = 16 * ROW_SAMPLES;
  localparam int STREAM_BITS = 12 + ROW_BITS;
  localparam int DEPTH = 6;

  // CHUNK GEOMETRY
  // Bit offset of a chunk within its first sample. Codewords start 5140 bits apart, and every
  // chunk but the first of a codeword is a whole number of samples long.
  function automatic int chunk_phase(int codeword, logic first);
    return (5140 * codeword + (first ? 0 : FIRST_BITS)) % 16;
  endfunction

  // Samples that start inside a chunk, which are the ones a position takes.
  function automatic int chunk_samples(int codeword, logic first);
    int start;
    int length;
    start = chunk_phase(codeword, first);
    length = first ? FIRST_BITS : ROW_BITS;
    return (start + length + 15) / 16 - (start + 15) / 16;
  endfunction

  function automatic logic [3:0] needed_samples(logic [1:0] codeword, logic first);
    return 4'(chunk_samples(int'(codeword), first));
  endfunction

  // Bits of the previous sample that lead the chunk are kept as a 12-bit carry in front of the
  // new samples; skip is the number of carry bits that are not part of the chunk.
  function automatic logic [1:0] carry_skip(logic [1:0] codeword, logic first);
    return 2'(((chunk_phase(int'(codeword), first) + 12) % 16) / 4);
  endfunction

  // POSITION
  logic             active;
  logic [5:0]       step;
  logic [1:0]       codeword;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      step <= '0;
      codeword <= '0;
    end else if (slot_load) begin
      active <= 1'b1;
      step <= '0;
      codeword <= '0;
    end else if (active) begin
      if (step == 6'(ROWS - 1)) begin
        step <= '0;
        codeword <= codeword + 2'd1;
        active <= codeword != 2'd3;
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  // DECISION STAGE
  // The loop holds only the read pointer and the sample offset in the head beat. The FIFO is
  // treated as empty for four cycles from a restart, until every beat accepted before the restart
  // has reached beat_count, and the read pointer then skips them.
  logic [3:0] offset;
  logic [2:0] flush_delay;
  logic       flushing;
  logic       first;
  logic [3:0] needed;
  logic [2:0] available_beats;
  logic [4:0] head_room;
  logic       short_head;
  logic [3:0] taken;
  logic [4:0] offset_sum;

  assign flushing = restart | (|flush_delay) | beat_flush;
  assign first = step == 6'd0;
  assign needed = needed_samples(codeword, first);
  assign available_beats = (beat_count[3] == read_pointer[3]) ? beat_count[2:0] - read_pointer[2:0] : beat_count[2:0] + 3'(DEPTH) - read_pointer[2:0];
  assign head_room = 5'd16 - {1'b0, offset};
  assign offset_sum = {1'b0, offset} + {1'b0, taken};

  assign short_head = (available_beats == 3'd1) & (head_room < {1'b0, needed});
  assign taken = (!active || flushing || available_beats == 3'd0) ? 4'd0 : short_head ? head_room[3:0] : needed;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_delay <= '0;
    end else begin
      flush_delay <= {flush_delay[1:0], restart};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flushing) begin
      read_pointer <= beat_count;
      offset <= '0;
    end else begin
      offset <= offset_sum[3:0];
      if (offset_sum[4]) begin
        if (read_pointer[2:0] == 3'(DEPTH - 1)) begin
          read_pointer <= {~read_pointer[3], 3'd0};
        end else begin
          read_pointer <= {read_pointer[3], read_pointer[2:0] + 3'd1};
        end
      end
    end
  end

  // WINDOW READ
  // The FIFO read and the sample shift run in the decision cycle beside the loop, which leaves the
  // data stage with the escape, the fill and the bit alignment.
  logic [RAW_BITS-1:0] window_shifted;
  logic [RAW_BITS-1:0] raw;

  assign window_shifted = RAW_BITS'(beat_window >> {offset, 4'd0});

  always_ff @(posedge clk) begin
    raw <= window_shifted;
  end

  // DATA STAGE CONTROL
  logic                   data_valid;
  logic                   data_first;
  logic                   data_last;
  logic [1:0]             data_skip;
  logic [3:0]             data_last_sample;
  logic [ROW_SAMPLES-1:0] take_mask;
  logic [15:0]            fill;
  logic [15:0]            fill_escaped;

  // A slot_load inside a group is a restart, and the chunk of that cycle is dropped so that the
  // encoder sees a cycle without a chunk before the first chunk of the new group.
  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= active & ~slot_load;
    end
  end

  always_ff @(posedge clk) begin
    data_first <= first;
    data_last <= step == 6'(ROWS - 1);
    data_skip <= carry_skip(codeword, first);
    data_last_sample <= needed - 4'd1;
    for (int k = 0; k < ROW_SAMPLES; k++) begin
      take_mask[k] <= 4'(k) < taken;
    end
  end

  // Fill code of the group and its escape, one step toward zero; they follow the register one
  // cycle late, which matches the data stage of position 0.
  always_ff @(posedge clk) begin
    fill <= fill_code;
    if (fill_code[15]) begin
      fill_escaped <= fill_code + 16'd1;
    end else if (fill_code == 16'd0) begin
      fill_escaped <= 16'd1;
    end else begin
      fill_escaped <= fill_code - 16'd1;
    end
  end

  // DATA STAGE
  logic [15:0]             sample [ROW_SAMPLES];
  logic [STREAM_BITS-1:0]  stream;
  logic [ROW_BITS-1:0]     aligned_bits;
  logic [11:0]             carry;

  always_comb begin
    for (int k = 0; k < ROW_SAMPLES; k++) begin
      if (!take_mask[k]) begin
        sample[k] = fill;
      end else if (raw[16*k +: 16] == fill) begin
        sample[k] = fill_escaped;
      end else begin
        sample[k] = raw[16*k +: 16];
      end
    end
  end

  always_comb begin
    stream[STREAM_BITS-1 -: 12] = carry;
    for (int k = 0; k < ROW_SAMPLES; k++) begin
      stream[ROW_BITS-1-16*k -: 16] = sample[k];
    end
  end

  assign aligned_bits = stream[STREAM_BITS-1-4*data_skip -: ROW_BITS];

  always_ff @(posedge clk) begin
    carry <= sample[data_last_sample][11:0];
    if (data_first) begin
      chunk_data <= {{(ROW_BITS-FIRST_BITS){1'b0}}, aligned_bits[ROW_BITS-1 -: FIRST_BITS]};
    end else begin
      chunk_data <= aligned_bits;
    end
    chunk_first <= data_first;
    chunk_last <= data_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= data_valid;
    end
  end

endmodule
