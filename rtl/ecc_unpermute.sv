// Device order to logical symbols; devices naming one symbol are ORed
module ecc_unpermute (
  input  logic [79:0] device,
  input  logic [39:0] permutation,
  output logic [79:0] logical
);

  always_comb begin
    logical = '0;
    for (int s = 0; s < 10; s++) begin
      for (int k = 0; k < 10; k++) begin
        if (permutation[4*k +: 4] == 4'(s)) begin
          logical[8*s +: 8] = logical[8*s +: 8] | device[8*k +: 8];
        end
      end
    end
  end

endmodule
