// Logical symbols to device order; a value above 9 drives zero
module ecc_permute (
  input  logic [79:0] logical,
  input  logic [39:0] permutation,
  output logic [79:0] device
);

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      device[8*k +: 8] = '0;
      for (int s = 0; s < 10; s++) begin
        if (permutation[4*k +: 4] == 4'(s)) begin
          device[8*k +: 8] = logical[8*s +: 8];
        end
      end
    end
  end

endmodule
