// AND-XOR product of one 64-bit codeword with the 16 x 64 check matrix
module ecc_check_array (
  input  logic [1023:0] matrix,
  input  logic [63:0]   data,
  output logic [15:0]   check
);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      check[j] = ^(matrix[64*j +: 64] & data);
    end
  end

endmodule
