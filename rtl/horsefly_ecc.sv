module horsefly_ecc (
  input  logic          clk_core,
  input  logic          clk_reg,
  input  logic          rst_core_n,
  input  logic          rst_reg_n,

  // east: scan
  input  logic          scan_en,
  input  logic [63:0]   scan_in,
  output logic [63:0]   scan_out,

  // north: unit side
  input  logic [3:0]    unit_wr_valid,
  output logic [3:0]    unit_wr_ready,
  input  logic [31:0]   unit_wr_region,
  input  logic [1023:0] unit_wr_data,
  output logic [3:0]    unit_rd_valid,
  input  logic [3:0]    unit_rd_ready,
  output logic [3:0]    unit_rd_poison,
  output logic [1023:0] unit_rd_data,

  // south: DRAM side
  input  logic [3:0]    dram_rd_valid,
  output logic [3:0]    dram_rd_ready,
  input  logic [31:0]   dram_rd_region,
  input  logic [1279:0] dram_rd_data,
  output logic [3:0]    dram_wr_valid,
  input  logic [3:0]    dram_wr_ready,
  output logic [1279:0] dram_wr_data,

  // west: register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_error
);

endmodule
