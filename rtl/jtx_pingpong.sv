// Ping-pong SRAM buffer with row-0 preload and transpose from codeword rows to lane words.
module jtx_pingpong #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 restart,
  input  logic                 read_load,
  input  logic [40*LANES-1:0]  row_data,
  output logic [40*LANES-1:0]  read_word
);

  localparam int S = 4 * LANES;
  localparam int ROWS = 528 / S;
  localparam int ROW_BITS = 10 * S;
  localparam int WORDS = 4 * ROWS;
  localparam int SRAMS = (ROW_BITS + 31) / 32;
  localparam logic [7:0] LAST_ADDR = 8'(WORDS - 1);
  localparam logic [7:0] ROW_STEP = 8'(ROWS);
  localparam logic [7:0] BLOCK_STEP = 8'(3 * ROWS - 1);

  // WRITE AND READ SEQUENCERS
  logic       bank;                 // set written by the group in its write slot
  logic       write_start;          // Bg + 3: first write, preload copy and first output word follow
  logic       write_active;
  logic [7:0] write_addr;
  logic       read_active;
  logic [7:0] read_addr;
  logic [1:0] read_codeword;

  logic       bank_next;
  logic       write_active_next;
  logic [7:0] write_addr_next;
  logic       read_active_next;
  logic [7:0] read_addr_next;
  logic [1:0] read_codeword_next;

  always_comb begin
    bank_next = bank ^ read_load;
    write_active_next = ~restart & (write_start | (write_active & (write_addr != LAST_ADDR)));
    write_addr_next = write_start ? 8'd0 : write_addr + 8'd1;
    read_active_next = ~restart & (read_load | (read_active & (read_addr != LAST_ADDR)));
    read_codeword_next = read_load ? 2'd0 : read_codeword + 2'd1;
    if (read_load) begin
      read_addr_next = 8'd1;
    end else if (read_codeword == 2'd3) begin
      read_addr_next = read_addr - BLOCK_STEP;
    end else begin
      read_addr_next = read_addr + ROW_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank <= 1'b0;
      write_start <= 1'b0;
      write_active <= 1'b0;
      read_active <= 1'b0;
    end else begin
      bank <= bank_next;
      write_start <= read_load;
      write_active <= write_active_next;
      read_active <= read_active_next;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= write_addr_next;
    read_addr <= read_addr_next;
    read_codeword <= read_codeword_next;
  end

  // SRAM SETS
  logic [1:0]          sram_ce;
  logic [1:0]          sram_we;
  logic [7:0]          sram_addr [2];
  logic [SRAMS*32-1:0] sram_wdata;
  logic [SRAMS*32-1:0] sram_rdata [2];

  assign sram_wdata = (SRAMS * 32)'(row_data);

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic write_here;
    logic read_here;

    assign write_here = write_active_next & (bank_next == 1'(set));
    assign read_here = read_active_next & (bank_next != 1'(set));

    always_ff @(posedge clk) begin
      if (reset) begin
        sram_ce[set] <= 1'b0;
        sram_we[set] <= 1'b0;
      end else begin
        sram_ce[set] <= write_here | read_here;
        sram_we[set] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      sram_addr[set] <= write_here ? write_addr_next : read_addr_next;
    end

    for (genvar column = 0; column < SRAMS; column++) begin : g_column
      jtx_sram memory (
        .clk   (clk),
        .ce    (sram_ce[set]),
        .we    (sram_we[set]),
        .addr  (sram_addr[set]),
        .wdata (sram_wdata[32*column +: 32]),
        .rdata (sram_rdata[set][32*column +: 32])
      );
    end
  end

  // READ CAPTURE
  logic [1:0]          return_valid;      // set was read in the last cycle
  logic [1:0]          return_codeword;
  logic                copy_valid;
  logic [1:0]          copy_codeword;
  logic                copy_set;
  logic [1:0]          bypass;            // capture holds codeword 3 for the first word of a block
  logic [ROW_BITS-1:0] capture [2];

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      return_valid <= '0;
      copy_valid <= 1'b0;
      bypass <= '0;
    end else begin
      return_valid[0] <= read_active & bank;
      return_valid[1] <= read_active & ~bank;
      copy_valid <= |return_valid;
      bypass[0] <= return_valid[0] & (return_codeword == 2'd3);
      bypass[1] <= return_valid[1] & (return_codeword == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    return_codeword <= read_codeword;
    copy_codeword <= return_codeword;
    copy_set <= return_valid[1];
  end

  for (genvar set = 0; set < 2; set++) begin : g_capture
    logic capture_clk;

    jtx_clock_gate capture_gate (
      .clk         (clk),
      .enable      (return_valid[set] | reset),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    logic [ROW_BITS-1:0] held;

    always_ff @(posedge capture_clk) begin
      held <= sram_rdata[set][ROW_BITS-1:0];
    end

    assign capture[set] = held;
  end

  // PRELOAD OF ROWS 0
  logic [3:0]          preload_capture;
  logic [ROW_BITS-1:0] preload [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      preload_capture <= '0;
    end else begin
      for (int codeword = 0; codeword < 4; codeword++) begin
        preload_capture[codeword] <= write_active_next & (write_addr_next == 8'(ROWS * codeword));
      end
    end
  end

  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_preload
    logic preload_clk;

    jtx_clock_gate preload_gate (
      .clk         (clk),
      .enable      (preload_capture[codeword] | reset),
      .test_enable (test_enable),
      .gated_clk   (preload_clk)
    );

    logic [ROW_BITS-1:0] held;

    always_ff @(posedge preload_clk) begin
      held <= row_data;
    end

    assign preload[codeword] = held;
  end

  // TRANSPOSE HALVES
  logic                fill_half;        // half that takes the next block
  logic [ROW_BITS-1:0] half_row [2][4];

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      fill_half <= 1'b0;
    end else if (write_start || (copy_valid && copy_codeword == 2'd3)) begin
      fill_half <= ~fill_half;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar codeword = 0; codeword < 4; codeword++) begin : g_row
      logic load;
      logic row_clk;

      assign load = (write_start | (copy_valid & (copy_codeword == 2'(codeword)))) & (fill_half == 1'(half));

      jtx_clock_gate row_gate (
        .clk         (clk),
        .enable      (load | reset),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
      );

      logic [ROW_BITS-1:0] held;

      // The preload is copied in the cycle before the next group's row 0 overwrites it.
      always_ff @(posedge row_clk) begin
        if (write_start) begin
          held <= preload[codeword];
        end else begin
          held <= capture[copy_set];
        end
      end

      assign half_row[half][codeword] = held;
    end
  end

  // OUTPUT SEQUENCER
  // Codeword 3 of a block reaches its half one cycle after the block's first word, so that word takes it from the capture register.
  logic       output_active;
  logic [7:0] output_word;
  logic       output_half;
  logic [7:0] select;                // half * 4 + word index, codewords 0 to 2
  logic [7:0] select_last;           // the same for codeword 3, off while bypassed

  logic       output_active_next;
  logic [7:0] output_word_next;
  logic       output_half_next;
  logic [7:0] select_next;
  logic       bypass_next;

  always_comb begin
    output_active_next = ~restart & (write_start | (output_active & (output_word != LAST_ADDR)));
    output_word_next = write_start ? 8'd0 : output_word + 8'd1;
    if (write_start) begin
      output_half_next = fill_half;
    end else if (output_word[1:0] == 2'd3) begin
      output_half_next = ~output_half;
    end else begin
      output_half_next = output_half;
    end
    for (int entry = 0; entry < 8; entry++) begin
      select_next[entry] = output_active_next & (output_half_next == 1'(entry / 4)) & (output_word_next[1:0] == 2'(entry % 4));
    end
    bypass_next = |return_valid & (return_codeword == 2'd3);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_active <= 1'b0;
      output_half <= 1'b0;
      select <= '0;
      select_last <= '0;
    end else begin
      output_active <= output_active_next;
      output_half <= output_half_next;
      select <= select_next;
      select_last <= select_next & {8{~bypass_next}};
    end
  end

  always_ff @(posedge clk) begin
    output_word <= output_word_next;
  end

  // LANE WORDS
  function automatic logic [9:0] symbol(input logic [ROW_BITS-1:0] row, input int index);
    return row[ROW_BITS-1-10*index -: 10];
  endfunction

  always_comb begin
    read_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int codeword = 0; codeword < 4; codeword++) begin
        logic [9:0] value;
        value = '0;
        for (int entry = 0; entry < 8; entry++) begin
          logic taken;
          taken = (codeword == 3) ? select_last[entry] : select[entry];
          value = value | ({10{taken}} & symbol(half_row[entry / 4][codeword], LANES * (entry % 4) + lane));
        end
        if (codeword == 3) begin
          value = value | ({10{bypass[0]}} & symbol(capture[0], lane)) | ({10{bypass[1]}} & symbol(capture[1], lane));
        end
        read_word[40*lane + 39 - 10*codeword -: 10] = value;
      end
    end
  end

endmodule
