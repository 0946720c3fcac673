// One slice serves two codeword lanes of a pseudo-channel in both directions.
// A transfer reads its region-map entry at its table slot, the matrix variant
// one advancing edge later, and leaves three edges after the slot. The
// pipeline clock gate stops every stage register and both SRAM clocks while
// hold is high, so a held transfer keeps the SRAM words it read.
module ecc_slice #(
  parameter int CHECK_ARRAYS = 2
) (
  // west: clock, reset, scan
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // west: stall and configuration
  input  logic         hold,
  input  logic         cfg_stage_valid,
  input  logic [2:0]   cfg_stage_index,
  input  logic [31:0]  cfg_stage_data,
  input  logic         cfg_commit_valid,
  input  logic         cfg_commit_map,
  input  logic [1:0]   cfg_commit_macro,
  input  logic [7:0]   cfg_commit_address,

  // north: unit side
  input  logic         unit_wr_valid,
  input  logic [7:0]   unit_wr_region,
  input  logic [127:0] unit_wr_data,
  output logic         unit_rd_valid,
  output logic         unit_rd_poison,
  output logic [127:0] unit_rd_data,

  // south: DRAM side
  input  logic         dram_rd_valid,
  input  logic [7:0]   dram_rd_region,
  input  logic [159:0] dram_rd_data,
  output logic         dram_wr_valid,
  output logic [159:0] dram_wr_data
);

  logic           reset_n;
  logic           pipeline_enable;
  logic           pipeline_clk;
  logic           write_out_enable;
  logic           write_out_clk;
  logic           read_out_enable;
  logic           read_out_clk;
  logic [255:0]   staging;

  logic           write_valid_0;
  logic [127:0]   write_data_0;
  logic           read_valid_in;
  logic [7:0]     read_region_in;
  logic [159:0]   read_data_in;
  logic           read_valid_0;
  logic [159:0]   read_data_0;
  logic           write_valid_1;
  logic           read_valid_1;
  logic [39:0]    write_permutation_1;
  logic           write_valid_2;
  logic           read_valid_2;
  logic [39:0]    write_permutation_2;

  logic           map_commit;
  logic           map_enable;
  logic [7:0]     map_address;
  logic [63:0]    map_word;

  logic           matrix_commit_1;
  logic [1:0]     matrix_macro_1;
  logic [5:0]     matrix_address_1;
  logic           matrix_read;
  logic [5:0]     matrix_address;
  logic [1023:0]  matrix_word;

  logic [1:0]     syndrome_nonzero;

  // local reset
  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // clock gates
  assign pipeline_enable = !hold || !reset_n;
  assign write_out_enable = !hold && write_valid_2;
  assign read_out_enable = !hold && read_valid_2;

  ecc_clock_gate u_pipeline_gate (
    .clk         (clk_core),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  ecc_clock_gate u_write_out_gate (
    .clk         (clk_core),
    .enable      (write_out_enable),
    .test_enable (scan_en),
    .gated_clk   (write_out_clk)
  );

  ecc_clock_gate u_read_out_gate (
    .clk         (clk_core),
    .enable      (read_out_enable),
    .test_enable (scan_en),
    .gated_clk   (read_out_clk)
  );

  // staging register
  ecc_slice_staging u_staging (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .stage_valid (cfg_stage_valid),
    .stage_index (cfg_stage_index),
    .stage_data  (cfg_stage_data),
    .staging     (staging)
  );

  // valid and control pipeline
  always_ff @(posedge pipeline_clk) begin
    if (!reset_n) begin
      write_valid_0 <= 1'b0;
      read_valid_in <= 1'b0;
      read_valid_0 <= 1'b0;
      matrix_commit_1 <= 1'b0;
      write_valid_1 <= 1'b0;
      read_valid_1 <= 1'b0;
      write_valid_2 <= 1'b0;
      read_valid_2 <= 1'b0;
      dram_wr_valid <= 1'b0;
      unit_rd_valid <= 1'b0;
      unit_rd_poison <= 1'b0;
    end else begin
      write_valid_0 <= unit_wr_valid;
      read_valid_in <= dram_rd_valid;
      read_valid_0 <= read_valid_in;
      matrix_commit_1 <= cfg_commit_valid && !cfg_commit_map;
      write_valid_1 <= write_valid_0;
      read_valid_1 <= read_valid_0;
      write_valid_2 <= write_valid_1;
      read_valid_2 <= read_valid_1;
      dram_wr_valid <= write_valid_2;
      unit_rd_valid <= read_valid_2;
      unit_rd_poison <= read_valid_2 && (|syndrome_nonzero);
    end
  end

  // input and slot registers
  always_ff @(posedge pipeline_clk) begin
    write_data_0 <= unit_wr_data;
    read_region_in <= dram_rd_region;
    read_data_in <= dram_rd_data;
    read_data_0 <= read_data_in;
    matrix_macro_1 <= cfg_commit_macro;
    matrix_address_1 <= cfg_commit_address[5:0];
    write_permutation_1 <= map_word[39:0];
    write_permutation_2 <= write_permutation_1;
  end

  // region map
  // The address select is one AND-OR level with no priority, because the
  // top gives each slot edge to at most one user.
  assign map_commit = cfg_commit_valid && cfg_commit_map;
  assign map_enable = unit_wr_valid || read_valid_in || map_commit;
  assign map_address = (unit_wr_region & {8{unit_wr_valid}})
                     | (read_region_in & {8{read_valid_in}})
                     | (cfg_commit_address & {8{cfg_commit_valid}});

  ecc_map_ram u_map (
    .clk        (pipeline_clk),
    .enable     (map_enable),
    .write      (map_commit),
    .address    (map_address),
    .write_data (staging[63:0]),
    .read_data  (map_word)
  );

  // matrix bank
  assign matrix_read = write_valid_0 || read_valid_0;
  assign matrix_address = matrix_commit_1 ? matrix_address_1 : map_word[45:40];

  for (genvar m = 0; m < 4; m++) begin : g_matrix
    logic matrix_write;

    assign matrix_write = matrix_commit_1 && (matrix_macro_1 == 2'(m));

    ecc_matrix_ram u_matrix (
      .clk        (pipeline_clk),
      .enable     (matrix_read || matrix_write),
      .write      (matrix_write),
      .address    (matrix_address),
      .write_data (staging),
      .read_data  (matrix_word[256*m +: 256])
    );
  end

  // codeword lanes
  for (genvar l = 0; l < 2; l++) begin : g_lane
    ecc_slice_lane #(
      .CHECK_ARRAYS (CHECK_ARRAYS)
    ) u_lane (
      .clk                 (pipeline_clk),
      .write_out_clk       (write_out_clk),
      .read_out_clk        (read_out_clk),
      .write_data_0        (write_data_0[64*l +: 64]),
      .read_device_0       (read_data_0[80*l +: 80]),
      .map_permutation     (map_word[39:0]),
      .read_valid_1        (read_valid_1),
      .matrix              (matrix_word),
      .write_permutation_2 (write_permutation_2),
      .dram_wr_data        (dram_wr_data[80*l +: 80]),
      .unit_rd_data        (unit_rd_data[64*l +: 64]),
      .syndrome_nonzero    (syndrome_nonzero[l])
    );
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // one region-map user a slot
  // The check starts once the local reset has been low for three edges,
  // because before it the valid registers hold any value, the local reset
  // and the top's reset synchronizer included: from a random power-up state
  // the reset can read low for one edge and high again before it settles.
  logic [2:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[1:0], !reset_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  slot_single_user : assert property (
    @(posedge pipeline_clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(unit_wr_valid && read_valid_in)
    && !(unit_wr_valid && cfg_commit_valid)
    && !(read_valid_in && cfg_commit_valid)
  );

endmodule
