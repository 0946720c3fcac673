// One codeword lane of a slice, from the logical data register (S1) to the
// output registers (S3). Reads are gathered to logical order on the way into
// S1, the check array runs between S1 and S2, and writes are scattered to
// device order on the way into S3. With CHECK_ARRAYS = 1 a single array takes
// either direction's data through a 64-bit mux; with 2 each direction has its own.
module ecc_slice_lane #(
  parameter int CHECK_ARRAYS = 2
) (
  input  logic          clk,
  input  logic          write_out_clk,
  input  logic          read_out_clk,

  input  logic [63:0]   write_data_0,
  input  logic [79:0]   read_device_0,
  input  logic [39:0]   map_permutation,
  input  logic          read_valid_1,
  input  logic [1023:0] matrix,
  input  logic [39:0]   write_permutation_2,

  output logic [79:0]   dram_wr_data,
  output logic [63:0]   unit_rd_data,
  output logic          syndrome_nonzero
);

  logic [79:0] read_logical;
  logic [63:0] write_data_1;
  logic [63:0] read_data_1;
  logic [15:0] read_check_1;
  logic [63:0] data_1;
  logic [63:0] data_2;
  logic [15:0] check_2;
  logic [15:0] syndrome_2;
  logic [79:0] write_device;

  // S1: logical data
  ecc_unpermute u_unpermute (
    .device      (read_device_0),
    .permutation (map_permutation),
    .logical     (read_logical)
  );

  always_ff @(posedge clk) begin
    write_data_1 <= write_data_0;
    read_data_1 <= read_logical[63:0];
    read_check_1 <= read_logical[79:64];
  end

  assign data_1 = read_valid_1 ? read_data_1 : write_data_1;

  // S2: check bits or syndrome
  if (CHECK_ARRAYS == 1) begin : g_shared
    logic [15:0] product;
    logic [15:0] received;
    logic [15:0] code_2;

    ecc_check_array u_array (
      .matrix (matrix),
      .data   (data_1),
      .check  (product)
    );

    // Received check bits count only for a read, so the same register
    // carries the check bits of a write.
    assign received = read_check_1 & {16{read_valid_1}};

    always_ff @(posedge clk) begin
      code_2 <= product ^ received;
    end

    assign check_2 = code_2;
    assign syndrome_2 = code_2;
  end else begin : g_split
    logic [15:0] encode;
    logic [15:0] product;

    ecc_check_array u_encode (
      .matrix (matrix),
      .data   (write_data_1),
      .check  (encode)
    );

    ecc_check_array u_syndrome (
      .matrix (matrix),
      .data   (read_data_1),
      .check  (product)
    );

    always_ff @(posedge clk) begin
      check_2 <= encode;
      syndrome_2 <= product ^ read_check_1;
    end
  end

  always_ff @(posedge clk) begin
    data_2 <= data_1;
  end

  assign syndrome_nonzero = |syndrome_2;

  // S3: output data
  ecc_permute u_permute (
    .logical     ({check_2, data_2}),
    .permutation (write_permutation_2),
    .device      (write_device)
  );

  always_ff @(posedge write_out_clk) begin
    dram_wr_data <= write_device;
  end

  always_ff @(posedge read_out_clk) begin
    unit_rd_data <= data_2;
  end

endmodule
