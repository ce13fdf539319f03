package peebles_pkg;

  // sizes
  localparam int NUM_PC = 4;
  localparam int SLOTS = 96;
  localparam int SLOT_BITS = 7;
  localparam int ADDR_BITS = 23;
  localparam int BURST_BITS = 256;
  localparam int CHECK_BITS = 16;
  localparam int LINE_BITS = 512;
  localparam int SYMBOLS = 34;

  // line tags
  localparam logic [1:0] TAG_CLEAN = 2'd0;
  localparam logic [1:0] TAG_DEVICE = 2'd1;
  localparam logic [1:0] TAG_HOST = 2'd2;
  localparam logic [1:0] TAG_POISON = 2'd3;

  // GF(2^8), polynomial 0x11D, alpha = 2
  function automatic logic [7:0] gf_mul2(input logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul_alpha_pow(input logic [7:0] x, input int k);
    logic [7:0] r;
    r = x;
    for (int i = 0; i < k % 255; i++) begin
      r = gf_mul2(r);
    end
    return r;
  endfunction

  // matrix of alpha^k * x, with bit j of the product equal to ^(x & rows[8*j +: 8])
  // a constant multiply written as row parities maps to a balanced XOR tree, while the
  // iterated form above leaves a chain up to k levels deep
  function automatic logic [63:0] gf_alpha_pow_rows(input int k);
    logic [63:0] rows;
    logic [7:0] column;
    for (int b = 0; b < 8; b++) begin
      column = gf_mul_alpha_pow(8'(1 << b), k);
      for (int j = 0; j < 8; j++) begin
        rows[8 * j + b] = column[j];
      end
    end
    return rows;
  endfunction

  // symbol i is one pin's eight beats: DQ pin i for i < 32, ECC pin i - 32 otherwise
  function automatic logic [7:0] symbol(input logic [255:0] data, input logic [15:0] check, input int i);
    logic [7:0] s;
    for (int b = 0; b < 8; b++) begin
      if (i < 32) begin
        s[b] = data[32 * b + i];
      end else begin
        s[b] = check[2 * b + (i - 32)];
      end
    end
    return s;
  endfunction

  function automatic logic [255:0] place_symbol(input logic [7:0] s, input int i);
    logic [255:0] d;
    d = '0;
    for (int b = 0; b < 8; b++) begin
      d[32 * b + i] = s[b];
    end
    return d;
  endfunction

  function automatic logic [7:0] syndrome0(input logic [255:0] data, input logic [15:0] check);
    logic [7:0] s;
    s = '0;
    for (int i = 0; i < SYMBOLS; i++) begin
      s = s ^ symbol(data, check, i);
    end
    return s;
  endfunction

  function automatic logic [7:0] syndrome1(input logic [255:0] data, input logic [15:0] check);
    logic [7:0] s;
    s = '0;
    for (int i = 0; i < SYMBOLS; i++) begin
      s = s ^ gf_mul_alpha_pow(symbol(data, check, i), i);
    end
    return s;
  endfunction

  // check symbols c0 (ECC pin 0) and c1 (ECC pin 1) make S0 = S1 = 0:
  // c1 = (D0 + alpha^-32 D1) / (1 + alpha), and 1 / (1 + alpha) = alpha^230,
  // so c1 = alpha^230 D0 + alpha^198 D1 and c0 = D0 + c1
  // each check bit is one parity over the data, row k of the table at [256*k +: 256]
  function automatic logic [4095:0] encode_rows();
    logic [4095:0] rows;
    logic [63:0] from_sum;
    logic [63:0] from_weighted;
    logic bit_c1;
    logic bit_c0;
    rows = '0;
    from_sum = gf_alpha_pow_rows(230);
    for (int i = 0; i < 32; i++) begin
      from_weighted = gf_alpha_pow_rows(198 + i);
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 8; j++) begin
          bit_c1 = from_sum[8 * j + b] ^ from_weighted[8 * j + b];
          bit_c0 = bit_c1 ^ (j == b);
          rows[256 * (2 * j) + 32 * b + i] = bit_c0;
          rows[256 * (2 * j + 1) + 32 * b + i] = bit_c1;
        end
      end
    end
    return rows;
  endfunction

  localparam logic [4095:0] ENCODE_ROWS = encode_rows();

  function automatic logic [15:0] rs_encode(input logic [255:0] data);
    logic [15:0] check;
    for (int k = 0; k < 16; k++) begin
      check[k] = ^(data & ENCODE_ROWS[256 * k +: 256]);
    end
    return check;
  endfunction

endpackage
