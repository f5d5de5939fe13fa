// Systematic RS(528,514) encoder over GF(2^10), one chunk of S symbols a cycle, with row realignment.
module jtx_rs_encoder #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 chunk_valid,
  input  logic                 chunk_first,    // 14 zeros and the first S-14 payload symbols
  input  logic                 chunk_last,
  input  logic [40*LANES-1:0]  chunk_data,
  output logic [40*LANES-1:0]  row_data
);

  localparam int S = 4 * LANES;
  localparam int ROW_BITS = 10 * S;
  localparam int PARITY_BITS = 140;
  localparam int TAIL_BITS = ROW_BITS - PARITY_BITS;
  localparam int INPUTS = PARITY_BITS + ROW_BITS;

  typedef logic [INPUTS-1:0] term_t;
  typedef logic [PARITY_BITS*INPUTS-1:0] matrix_t;   // row b in bits [b*INPUTS +: INPUTS]

  // FIELD ARITHMETIC
  function automatic logic [9:0] gf_multiply(logic [9:0] a, logic [9:0] b);
    logic [9:0] product;
    logic [9:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 10; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      // x^10 = x^3 + 1
      shifted = {shifted[8:0], 1'b0} ^ (shifted[9] ? 10'h009 : 10'h000);
    end
    return product;
  endfunction

  // UPDATE MATRIX
  // Runs the serial LFSR over one chunk with every remainder and chunk bit as a symbol, so each
  // remainder bit after the chunk becomes a set of inputs to XOR. Input bits are {remainder, chunk}.
  function automatic matrix_t update_matrix();
    term_t state [PARITY_BITS];
    term_t feedback [10];
    matrix_t matrix;
    term_t next_bit;
    logic [9:0] coefficient [15];
    logic [9:0] root;
    logic [9:0] scaled [140];

    // generator g(x) = (x - alpha^0) ... (x - alpha^13), coefficient 14 is 1
    for (int k = 0; k < 15; k++) begin
      coefficient[k] = '0;
    end
    coefficient[0] = 10'd1;
    root = 10'd1;
    for (int i = 0; i < 14; i++) begin
      for (int k = i + 1; k > 0; k--) begin
        coefficient[k] = coefficient[k-1] ^ gf_multiply(root, coefficient[k]);
      end
      coefficient[0] = gf_multiply(root, coefficient[0]);
      root = gf_multiply(root, 10'd2);
    end

    // g_i times alpha^t, the columns of each constant multiplier
    for (int i = 0; i < 14; i++) begin
      for (int t = 0; t < 10; t++) begin
        scaled[10*i+t] = gf_multiply(coefficient[i], 10'(1 << t));
      end
    end

    // LFSR over the chunk, symbol 0 first
    for (int b = 0; b < PARITY_BITS; b++) begin
      state[b] = term_t'(1) << (ROW_BITS + b);
    end
    for (int symbol = 0; symbol < S; symbol++) begin
      for (int t = 0; t < 10; t++) begin
        feedback[t] = state[130+t] ^ (term_t'(1) << (10 * (S - 1 - symbol) + t));
      end
      for (int i = 13; i >= 0; i--) begin
        for (int u = 0; u < 10; u++) begin
          next_bit = (i > 0) ? state[10*(i-1)+u] : '0;
          for (int t = 0; t < 10; t++) begin
            if (scaled[10*i+t][u]) begin
              next_bit = next_bit ^ feedback[t];
            end
          end
          state[10*i+u] = next_bit;
        end
      end
    end
    for (int b = 0; b < PARITY_BITS; b++) begin
      matrix[b*INPUTS +: INPUTS] = state[b];
    end
    return matrix;
  endfunction

  localparam matrix_t UPDATE = update_matrix();

  // REMAINDER LOOP
  // The remainder is cleared after a last chunk and in every cycle without a chunk, so it is zero
  // at each first chunk; the clear sits behind the XOR tree, off the loop's critical path. The
  // parity register keeps the remainder of the last chunk for the parity row.
  logic [PARITY_BITS-1:0] remainder;
  logic [PARITY_BITS-1:0] remainder_next;
  logic [PARITY_BITS-1:0] parity;
  logic [INPUTS-1:0]      update_input;
  logic                   clear;
  logic                   parity_clk;

  assign update_input = {remainder, chunk_data};
  assign clear = ~chunk_valid | chunk_last;

  for (genvar b = 0; b < PARITY_BITS; b++) begin : gen_update
    assign remainder_next[b] = ^(update_input & UPDATE[b*INPUTS +: INPUTS]);
  end

  always_ff @(posedge clk) begin
    remainder <= remainder_next & {PARITY_BITS{~clear}};
  end

  jtx_clock_gate parity_gate (
    .clk         (clk),
    .enable      ((chunk_valid & chunk_last) | reset),
    .test_enable (test_enable),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    parity <= remainder_next;
  end

  always @(posedge clk) begin
    if (!reset && chunk_valid && chunk_first) begin
      assert (remainder == '0);
    end
  end

  // ROW REALIGNMENT
  // Row k is the tail of chunk k and the first 14 symbols of chunk k+1; the last row ends in the parity.
  logic [TAIL_BITS-1:0] tail;
  logic                 parity_ready;

  always_ff @(posedge clk) begin
    tail <= chunk_data[TAIL_BITS-1:0];
    if (parity_ready) begin
      row_data <= {tail, parity};
    end else begin
      row_data <= {tail, chunk_data[ROW_BITS-1 -: PARITY_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_ready <= 1'b0;
    end else begin
      parity_ready <= chunk_valid & chunk_last;
    end
  end

endmodule
