module ecc_slice (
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

endmodule
