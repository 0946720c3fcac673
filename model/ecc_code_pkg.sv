// Host code arithmetic: GF(2^8), RS(10,8) encoders and the bit-level check matrix
package ecc_code_pkg;

  // Every function carries a directive that keeps Verilator from inlining it
  // at each call, which multiplied the bench's C++ and its build time.

  // One host code variant. The generator roots are alpha^first_root and
  // alpha^(first_root+1), with alpha = x. Data symbol j sits at codeword
  // position j+2, or 9-j when reversed; the check symbols sit at positions
  // 0 (symbol 8) and 1 (symbol 9), or the other way round when swapped.
  typedef struct packed {
    bit [8:0] poly;
    bit [7:0] first_root;
    bit       reversed;
    bit       swapped;
  } code_t;

  // Bit-level check matrix, row j is check bit j over the 64 data bits
  typedef bit [15:0][63:0] matrix_t;

  // Field arithmetic
  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b, bit [8:0] poly);
    /*verilator no_inline_task*/
    bit [7:0] product;
    bit [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? poly[7:0] : 8'h00);
    end
    return product;
  endfunction

  function automatic bit [7:0] gf_pow(bit [7:0] base, int exponent, bit [8:0] poly);
    /*verilator no_inline_task*/
    bit [7:0] result;
    result = 8'h01;
    for (int i = 0; i < exponent; i++) result = gf_mul(result, base, poly);
    return result;
  endfunction

  function automatic int data_position(code_t code, int j);
    /*verilator no_inline_task*/
    return code.reversed ? 9 - j : j + 2;
  endfunction

  function automatic void generator(code_t code, output bit [7:0] g1, output bit [7:0] g0);
    /*verilator no_inline_task*/
    bit [7:0] root0;
    bit [7:0] root1;
    root0 = gf_pow(8'h02, code.first_root, code.poly);
    root1 = gf_mul(root0, 8'h02, code.poly);
    g1 = root0 ^ root1;
    g0 = gf_mul(root0, root1, code.poly);
  endfunction

  function automatic bit [15:0] place_checks(code_t code, bit [7:0] r1, bit [7:0] r0);
    /*verilator no_inline_task*/
    return code.swapped ? {r0, r1} : {r1, r0};
  endfunction

  // Firmware's derivation: g_j = x^position(j) mod g(x), and each data bit
  // contributes its power of two times g_j to the check symbols.
  function automatic matrix_t derive_matrix(code_t code);
    /*verilator no_inline_task*/
    matrix_t h;
    bit [7:0] g1;
    bit [7:0] g0;
    bit [7:0] q1;
    bit [7:0] q0;
    bit [7:0] carry;
    bit [15:0] column;
    generator(code, g1, g0);
    h = '0;
    for (int j = 0; j < 8; j++) begin
      q1 = 8'h00;
      q0 = 8'h01;
      for (int p = 0; p < data_position(code, j); p++) begin
        carry = q1;
        q1 = gf_mul(carry, g1, code.poly) ^ q0;
        q0 = gf_mul(carry, g0, code.poly);
      end
      for (int b = 0; b < 8; b++) begin
        column = place_checks(code, gf_mul(8'h01 << b, q1, code.poly), gf_mul(8'h01 << b, q0, code.poly));
        for (int row = 0; row < 16; row++) h[row][8 * j + b] = column[row];
      end
    end
    return h;
  endfunction

  // Second way: systematic encoding by long division of the data polynomial
  function automatic bit [15:0] rs_encode_division(code_t code, bit [63:0] data);
    /*verilator no_inline_task*/
    bit [7:0] g1;
    bit [7:0] g0;
    bit [7:0] b1;
    bit [7:0] b0;
    bit [7:0] feedback;
    bit [7:0] coefficient;
    generator(code, g1, g0);
    b1 = 8'h00;
    b0 = 8'h00;
    for (int position = 9; position >= 2; position--) begin
      coefficient = 8'h00;
      for (int j = 0; j < 8; j++)
        if (data_position(code, j) == position) coefficient = data[8 * j +: 8];
      feedback = coefficient ^ b1;
      b1 = b0 ^ gf_mul(feedback, g1, code.poly);
      b0 = gf_mul(feedback, g0, code.poly);
    end
    return place_checks(code, b1, b0);
  endfunction

  // Third way: a codeword evaluates to zero at both generator roots
  function automatic bit [15:0] rs_evaluate_roots(code_t code, bit [63:0] data, bit [15:0] checks);
    /*verilator no_inline_task*/
    bit [7:0] coefficient [10];
    bit [7:0] root;
    bit [7:0] value [2];
    for (int j = 0; j < 8; j++) coefficient[data_position(code, j)] = data[8 * j +: 8];
    coefficient[0] = code.swapped ? checks[15:8] : checks[7:0];
    coefficient[1] = code.swapped ? checks[7:0] : checks[15:8];
    for (int r = 0; r < 2; r++) begin
      root = gf_pow(8'h02, code.first_root + r, code.poly);
      value[r] = 8'h00;
      for (int position = 9; position >= 0; position--)
        value[r] = gf_mul(value[r], root, code.poly) ^ coefficient[position];
    end
    return {value[1], value[0]};
  endfunction

  // Check bits as the block computes them
  function automatic bit [15:0] matrix_checks(matrix_t h, bit [63:0] data);
    /*verilator no_inline_task*/
    bit [15:0] checks;
    for (int row = 0; row < 16; row++) checks[row] = ^(h[row] & data);
    return checks;
  endfunction

  // Matrix word of macro m: bit 64r+i is H[4m+r][i]
  function automatic bit [255:0] matrix_word(matrix_t h, int macro);
    /*verilator no_inline_task*/
    bit [255:0] word;
    for (int r = 0; r < 4; r++) word[64 * r +: 64] = h[4 * macro + r];
    return word;
  endfunction

  function automatic matrix_t matrix_from_words(bit [3:0][255:0] words);
    /*verilator no_inline_task*/
    matrix_t h;
    for (int m = 0; m < 4; m++)
      for (int r = 0; r < 4; r++) h[4 * m + r] = words[m][64 * r +: 64];
    return h;
  endfunction

  // Field polynomials with alpha = x primitive
  function automatic bit [8:0] primitive_poly(int index);
    /*verilator no_inline_task*/
    bit [8:0] table_of [8] = '{9'h11D, 9'h12B, 9'h15F, 9'h163, 9'h165, 9'h169, 9'h171, 9'h187};
    return table_of[index % 8];
  endfunction

  // Self test of the arithmetic against log tables and of the three encoders
  // against each other. Returns the number of mismatches.
  function automatic int self_test(code_t code, bit [63:0] samples [$]);
    /*verilator no_inline_task*/
    int failures;
    bit [7:0] power_of [255];
    int log_of [256];
    bit [7:0] value;
    bit [7:0] a;
    bit [7:0] b;
    bit [7:0] expected;
    matrix_t h;
    bit [15:0] by_matrix;
    bit [15:0] by_division;
    failures = 0;

    // log tables from the powers of alpha
    value = 8'h01;
    for (int i = 0; i < 255; i++) begin
      power_of[i] = value;
      log_of[value] = i;
      value = gf_mul(value, 8'h02, code.poly);
    end
    if (value != 8'h01) failures++;
    for (int i = 0; i < 256; i++) begin
      a = i[7:0];
      b = 8'h1D * i[7:0] + 8'h35;
      expected = (a == 0 || b == 0) ? 8'h00 : power_of[(log_of[a] + log_of[b]) % 255];
      if (gf_mul(a, b, code.poly) != expected) failures++;
    end

    // encoders
    h = derive_matrix(code);
    foreach (samples[i]) begin
      by_matrix = matrix_checks(h, samples[i]);
      by_division = rs_encode_division(code, samples[i]);
      if (by_matrix != by_division) failures++;
      if (rs_evaluate_roots(code, samples[i], by_matrix) != 16'h0000) failures++;
    end
    return failures;
  endfunction

endpackage
