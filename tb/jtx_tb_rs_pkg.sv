package jtx_tb_rs_pkg;

  localparam int PARITY = 14;
  localparam int PAYLOAD = 514;
  localparam int SYMBOLS = 528;

  logic [9:0] generator [PARITY + 1];
  logic [9:0] root [PARITY];

  // GF(2^10) ARITHMETIC
  function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] product;
    product = '0;
    for (int i = 9; i >= 0; i--) begin
      product = {product[8:0], 1'b0} ^ (product[9] ? 10'h009 : 10'h000);
      if (b[i]) begin
        product = product ^ a;
      end
    end
    return product;
  endfunction

  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] value;
    value = 10'h001;
    for (int i = 0; i < exponent; i++) begin
      value = gf_mul(value, 10'h002);
    end
    return value;
  endfunction

  // GENERATOR POLYNOMIAL
  function automatic void rs_init();
    logic [9:0] next [PARITY + 1];
    for (int k = 0; k <= PARITY; k++) begin
      generator[k] = (k == 0) ? 10'h001 : 10'h000;
    end
    for (int i = 0; i < PARITY; i++) begin
      root[i] = alpha_power(i);
      for (int k = 0; k <= PARITY; k++) begin
        next[k] = gf_mul(generator[k], root[i]);
        if (k > 0) begin
          next[k] = next[k] ^ generator[k - 1];
        end
      end
      for (int k = 0; k <= PARITY; k++) begin
        generator[k] = next[k];
      end
    end
  endfunction

  // SERIAL ENCODER
  // One payload symbol per step, highest power first. The remainder holds
  // the coefficients of x^0 to x^13.
  function automatic void encoder_step(inout logic [9:0] remainder [PARITY], input logic [9:0] symbol);
    logic [9:0] feedback;
    feedback = symbol ^ remainder[PARITY - 1];
    for (int k = PARITY - 1; k > 0; k--) begin
      remainder[k] = remainder[k - 1] ^ gf_mul(feedback, generator[k]);
    end
    remainder[0] = gf_mul(feedback, generator[0]);
  endfunction

  // Returns the number of parity symbols that differ from a fresh encoding of the payload.
  function automatic int parity_mismatches(input logic [9:0] codeword [SYMBOLS]);
    logic [9:0] remainder [PARITY];
    int mismatches;
    for (int k = 0; k < PARITY; k++) begin
      remainder[k] = '0;
    end
    for (int j = 0; j < PAYLOAD; j++) begin
      encoder_step(remainder, codeword[j]);
    end
    mismatches = 0;
    for (int t = 0; t < PARITY; t++) begin
      if (codeword[PAYLOAD + t] != remainder[PARITY - 1 - t]) begin
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // SYNDROMES
  // Returns the number of nonzero syndromes at alpha^0 to alpha^13.
  function automatic int nonzero_syndromes(input logic [9:0] codeword [SYMBOLS]);
    logic [9:0] syndrome;
    int nonzero;
    nonzero = 0;
    for (int i = 0; i < PARITY; i++) begin
      syndrome = '0;
      for (int j = 0; j < SYMBOLS; j++) begin
        syndrome = gf_mul(syndrome, root[i]) ^ codeword[j];
      end
      if (syndrome != 0) begin
        nonzero++;
      end
    end
    return nonzero;
  endfunction

endpackage
