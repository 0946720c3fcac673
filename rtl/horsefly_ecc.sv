// Horsefly-ECC top level. Four channel controllers hold the port registers
// and feed eight hardened slices, two a pseudo-channel, each behind its own
// root clock gate. The register port crosses from clk_reg to clk_core by a
// four-phase handshake and broadcasts table writes to every slice.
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

  logic [31:0]   slice_scan_in;
  logic [31:0]   slice_scan_out;
  logic          core_reset_n;
  logic          reg_reset_n;

  logic          request;
  logic          request_write;
  logic [7:0]    request_address;
  logic [31:0]   request_data;
  logic          flag_acknowledge;
  logic          core_acknowledge;
  logic          core_busy;
  logic          core_reset_flag;
  logic [31:0]   core_read_data;
  logic          core_error;

  logic          stage_request;
  logic [2:0]    stage_index;
  logic [31:0]   stage_data;
  logic          commit_request;
  logic          commit_map;
  logic [1:0]    commit_macro;
  logic [7:0]    commit_address;
  logic [3:0]    commit_busy;
  logic [7:0]    clock_force;
  logic [3:0]    count_clear;
  logic [127:0]  error_count;
  logic [31:0]   error_region;

  logic [7:0]    slice_clock_enable;
  logic [7:0]    slice_clk;
  logic [3:0]    channel_hold;
  logic [3:0]    channel_stage_valid;
  logic [3:0]    channel_commit_valid;
  logic [3:0]    channel_unit_wr_valid;
  logic [31:0]   channel_unit_wr_region;
  logic [1023:0] channel_unit_wr_data;
  logic [3:0]    channel_dram_rd_valid;
  logic [31:0]   channel_dram_rd_region;
  logic [1279:0] channel_dram_rd_data;
  logic [7:0]    slice_unit_rd_valid;
  logic [7:0]    slice_unit_rd_poison;
  logic [1023:0] slice_unit_rd_data;
  logic [7:0]    slice_dram_wr_valid;
  logic [1279:0] slice_dram_wr_data;

  // reset synchronizers
  ecc_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (rst_core_n),
    .sync_out (core_reset_n)
  );

  ecc_sync u_reg_reset_sync (
    .clk      (clk_reg),
    .rst_n    (1'b1),
    .async_in (rst_reg_n),
    .sync_out (reg_reset_n)
  );

  // register port
  ecc_reg_port u_reg_port (
    .clk              (clk_reg),
    .rst_n            (reg_reset_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .flag_acknowledge (flag_acknowledge),
    .core_acknowledge (core_acknowledge),
    .core_busy        (core_busy),
    .core_reset_flag  (core_reset_flag),
    .core_read_data   (core_read_data),
    .core_error       (core_error)
  );

  ecc_config u_config (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .flag_acknowledge (flag_acknowledge),
    .register_reset_n (rst_reg_n),
    .acknowledge      (core_acknowledge),
    .busy             (core_busy),
    .reset_flag       (core_reset_flag),
    .read_data        (core_read_data),
    .error            (core_error),
    .stage_request    (stage_request),
    .stage_index      (stage_index),
    .stage_data       (stage_data),
    .commit_request   (commit_request),
    .commit_map       (commit_map),
    .commit_macro     (commit_macro),
    .commit_address   (commit_address),
    .commit_busy      (commit_busy),
    .clock_force      (clock_force),
    .count_clear      (count_clear),
    .error_count      (error_count),
    .error_region     (error_region)
  );
  // channel controllers
  ecc_channel u_channel_0 (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .unit_wr_valid        (unit_wr_valid[0]),
    .unit_wr_ready        (unit_wr_ready[0]),
    .unit_wr_region       (unit_wr_region[7:0]),
    .unit_wr_data         (unit_wr_data[255:0]),
    .unit_rd_valid        (unit_rd_valid[0]),
    .unit_rd_ready        (unit_rd_ready[0]),
    .unit_rd_poison       (unit_rd_poison[0]),
    .unit_rd_data         (unit_rd_data[255:0]),
    .dram_rd_valid        (dram_rd_valid[0]),
    .dram_rd_ready        (dram_rd_ready[0]),
    .dram_rd_region       (dram_rd_region[7:0]),
    .dram_rd_data         (dram_rd_data[319:0]),
    .dram_wr_valid        (dram_wr_valid[0]),
    .dram_wr_ready        (dram_wr_ready[0]),
    .dram_wr_data         (dram_wr_data[319:0]),
    .stage_request        (stage_request),
    .commit_request       (commit_request),
    .commit_busy          (commit_busy[0]),
    .clock_force          (clock_force[1:0]),
    .count_clear          (count_clear[0]),
    .error_count          (error_count[31:0]),
    .error_region         (error_region[7:0]),
    .slice_clock_enable   (slice_clock_enable[1:0]),
    .slice_hold           (channel_hold[0]),
    .slice_stage_valid    (channel_stage_valid[0]),
    .slice_commit_valid   (channel_commit_valid[0]),
    .slice_unit_wr_valid  (channel_unit_wr_valid[0]),
    .slice_unit_wr_region (channel_unit_wr_region[7:0]),
    .slice_unit_wr_data   (channel_unit_wr_data[255:0]),
    .slice_unit_rd_valid  (slice_unit_rd_valid[1:0]),
    .slice_unit_rd_poison (slice_unit_rd_poison[1:0]),
    .slice_unit_rd_data   (slice_unit_rd_data[255:0]),
    .slice_dram_rd_valid  (channel_dram_rd_valid[0]),
    .slice_dram_rd_region (channel_dram_rd_region[7:0]),
    .slice_dram_rd_data   (channel_dram_rd_data[319:0]),
    .slice_dram_wr_valid  (slice_dram_wr_valid[1:0]),
    .slice_dram_wr_data   (slice_dram_wr_data[319:0])
  );

  ecc_channel u_channel_1 (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .unit_wr_valid        (unit_wr_valid[1]),
    .unit_wr_ready        (unit_wr_ready[1]),
    .unit_wr_region       (unit_wr_region[15:8]),
    .unit_wr_data         (unit_wr_data[511:256]),
    .unit_rd_valid        (unit_rd_valid[1]),
    .unit_rd_ready        (unit_rd_ready[1]),
    .unit_rd_poison       (unit_rd_poison[1]),
    .unit_rd_data         (unit_rd_data[511:256]),
    .dram_rd_valid        (dram_rd_valid[1]),
    .dram_rd_ready        (dram_rd_ready[1]),
    .dram_rd_region       (dram_rd_region[15:8]),
    .dram_rd_data         (dram_rd_data[639:320]),
    .dram_wr_valid        (dram_wr_valid[1]),
    .dram_wr_ready        (dram_wr_ready[1]),
    .dram_wr_data         (dram_wr_data[639:320]),
    .stage_request        (stage_request),
    .commit_request       (commit_request),
    .commit_busy          (commit_busy[1]),
    .clock_force          (clock_force[3:2]),
    .count_clear          (count_clear[1]),
    .error_count          (error_count[63:32]),
    .error_region         (error_region[15:8]),
    .slice_clock_enable   (slice_clock_enable[3:2]),
    .slice_hold           (channel_hold[1]),
    .slice_stage_valid    (channel_stage_valid[1]),
    .slice_commit_valid   (channel_commit_valid[1]),
    .slice_unit_wr_valid  (channel_unit_wr_valid[1]),
    .slice_unit_wr_region (channel_unit_wr_region[15:8]),
    .slice_unit_wr_data   (channel_unit_wr_data[511:256]),
    .slice_unit_rd_valid  (slice_unit_rd_valid[3:2]),
    .slice_unit_rd_poison (slice_unit_rd_poison[3:2]),
    .slice_unit_rd_data   (slice_unit_rd_data[511:256]),
    .slice_dram_rd_valid  (channel_dram_rd_valid[1]),
    .slice_dram_rd_region (channel_dram_rd_region[15:8]),
    .slice_dram_rd_data   (channel_dram_rd_data[639:320]),
    .slice_dram_wr_valid  (slice_dram_wr_valid[3:2]),
    .slice_dram_wr_data   (slice_dram_wr_data[639:320])
  );

  ecc_channel u_channel_2 (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .unit_wr_valid        (unit_wr_valid[2]),
    .unit_wr_ready        (unit_wr_ready[2]),
    .unit_wr_region       (unit_wr_region[23:16]),
    .unit_wr_data         (unit_wr_data[767:512]),
    .unit_rd_valid        (unit_rd_valid[2]),
    .unit_rd_ready        (unit_rd_ready[2]),
    .unit_rd_poison       (unit_rd_poison[2]),
    .unit_rd_data         (unit_rd_data[767:512]),
    .dram_rd_valid        (dram_rd_valid[2]),
    .dram_rd_ready        (dram_rd_ready[2]),
    .dram_rd_region       (dram_rd_region[23:16]),
    .dram_rd_data         (dram_rd_data[959:640]),
    .dram_wr_valid        (dram_wr_valid[2]),
    .dram_wr_ready        (dram_wr_ready[2]),
    .dram_wr_data         (dram_wr_data[959:640]),
    .stage_request        (stage_request),
    .commit_request       (commit_request),
    .commit_busy          (commit_busy[2]),
    .clock_force          (clock_force[5:4]),
    .count_clear          (count_clear[2]),
    .error_count          (error_count[95:64]),
    .error_region         (error_region[23:16]),
    .slice_clock_enable   (slice_clock_enable[5:4]),
    .slice_hold           (channel_hold[2]),
    .slice_stage_valid    (channel_stage_valid[2]),
    .slice_commit_valid   (channel_commit_valid[2]),
    .slice_unit_wr_valid  (channel_unit_wr_valid[2]),
    .slice_unit_wr_region (channel_unit_wr_region[23:16]),
    .slice_unit_wr_data   (channel_unit_wr_data[767:512]),
    .slice_unit_rd_valid  (slice_unit_rd_valid[5:4]),
    .slice_unit_rd_poison (slice_unit_rd_poison[5:4]),
    .slice_unit_rd_data   (slice_unit_rd_data[767:512]),
    .slice_dram_rd_valid  (channel_dram_rd_valid[2]),
    .slice_dram_rd_region (channel_dram_rd_region[23:16]),
    .slice_dram_rd_data   (channel_dram_rd_data[959:640]),
    .slice_dram_wr_valid  (slice_dram_wr_valid[5:4]),
    .slice_dram_wr_data   (slice_dram_wr_data[959:640])
  );

  ecc_channel u_channel_3 (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .unit_wr_valid        (unit_wr_valid[3]),
    .unit_wr_ready        (unit_wr_ready[3]),
    .unit_wr_region       (unit_wr_region[31:24]),
    .unit_wr_data         (unit_wr_data[1023:768]),
    .unit_rd_valid        (unit_rd_valid[3]),
    .unit_rd_ready        (unit_rd_ready[3]),
    .unit_rd_poison       (unit_rd_poison[3]),
    .unit_rd_data         (unit_rd_data[1023:768]),
    .dram_rd_valid        (dram_rd_valid[3]),
    .dram_rd_ready        (dram_rd_ready[3]),
    .dram_rd_region       (dram_rd_region[31:24]),
    .dram_rd_data         (dram_rd_data[1279:960]),
    .dram_wr_valid        (dram_wr_valid[3]),
    .dram_wr_ready        (dram_wr_ready[3]),
    .dram_wr_data         (dram_wr_data[1279:960]),
    .stage_request        (stage_request),
    .commit_request       (commit_request),
    .commit_busy          (commit_busy[3]),
    .clock_force          (clock_force[7:6]),
    .count_clear          (count_clear[3]),
    .error_count          (error_count[127:96]),
    .error_region         (error_region[31:24]),
    .slice_clock_enable   (slice_clock_enable[7:6]),
    .slice_hold           (channel_hold[3]),
    .slice_stage_valid    (channel_stage_valid[3]),
    .slice_commit_valid   (channel_commit_valid[3]),
    .slice_unit_wr_valid  (channel_unit_wr_valid[3]),
    .slice_unit_wr_region (channel_unit_wr_region[31:24]),
    .slice_unit_wr_data   (channel_unit_wr_data[1023:768]),
    .slice_unit_rd_valid  (slice_unit_rd_valid[7:6]),
    .slice_unit_rd_poison (slice_unit_rd_poison[7:6]),
    .slice_unit_rd_data   (slice_unit_rd_data[1023:768]),
    .slice_dram_rd_valid  (channel_dram_rd_valid[3]),
    .slice_dram_rd_region (channel_dram_rd_region[31:24]),
    .slice_dram_rd_data   (channel_dram_rd_data[1279:960]),
    .slice_dram_wr_valid  (slice_dram_wr_valid[7:6]),
    .slice_dram_wr_data   (slice_dram_wr_data[1279:960])
  );

  // root clock gates
  ecc_clock_gate u_root_gate_0 (
    .clk         (clk_core),
    .enable      (slice_clock_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[0])
  );

  ecc_clock_gate u_root_gate_1 (
    .clk         (clk_core),
    .enable      (slice_clock_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[1])
  );

  ecc_clock_gate u_root_gate_2 (
    .clk         (clk_core),
    .enable      (slice_clock_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[2])
  );

  ecc_clock_gate u_root_gate_3 (
    .clk         (clk_core),
    .enable      (slice_clock_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[3])
  );

  ecc_clock_gate u_root_gate_4 (
    .clk         (clk_core),
    .enable      (slice_clock_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[4])
  );

  ecc_clock_gate u_root_gate_5 (
    .clk         (clk_core),
    .enable      (slice_clock_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[5])
  );

  ecc_clock_gate u_root_gate_6 (
    .clk         (clk_core),
    .enable      (slice_clock_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[6])
  );

  ecc_clock_gate u_root_gate_7 (
    .clk         (clk_core),
    .enable      (slice_clock_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[7])
  );

  // slices
  ecc_slice u_slice_0 (
    .clk_core           (slice_clk[0]),
    .rst_core_n         (core_reset_n),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[3:0]),
    .scan_out           (slice_scan_out[3:0]),
    .hold               (channel_hold[0]),
    .cfg_stage_valid    (channel_stage_valid[0]),
    .cfg_stage_index    (stage_index),
    .cfg_stage_data     (stage_data),
    .cfg_commit_valid   (channel_commit_valid[0]),
    .cfg_commit_map     (commit_map),
    .cfg_commit_macro   (commit_macro),
    .cfg_commit_address (commit_address),
    .unit_wr_valid      (channel_unit_wr_valid[0]),
    .unit_wr_region     (channel_unit_wr_region[7:0]),
    .unit_wr_data       (channel_unit_wr_data[127:0]),
    .unit_rd_valid      (slice_unit_rd_valid[0]),
    .unit_rd_poison     (slice_unit_rd_poison[0]),
    .unit_rd_data       (slice_unit_rd_data[127:0]),
    .dram_rd_valid      (channel_dram_rd_valid[0]),
    .dram_rd_region     (channel_dram_rd_region[7:0]),
    .dram_rd_data       (channel_dram_rd_data[159:0]),
    .dram_wr_valid      (slice_dram_wr_valid[0]),
    .dram_wr_data       (slice_dram_wr_data[159:0])
  );

  ecc_slice u_slice_1 (
    .clk_core           (slice_clk[1]),
    .rst_core_n         (core_reset_n),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[7:4]),
    .scan_out           (slice_scan_out[7:4]),
    .hold               (channel_hold[0]),
    .cfg_stage_valid    (channel_stage_valid[0]),
    .cfg_stage_index    (stage_index),
    .cfg_stage_data     (stage_data),
    .cfg_commit_valid   (channel_commit_valid[0]),
    .cfg_commit_map     (commit_map),
    .cfg_commit_macro   (commit_macro),
    .cfg_commit_address (commit_address),
    .unit_wr_valid      (channel_unit_wr_valid[0]),
    .unit_wr_region     (channel_unit_wr_region[7:0]),
    .unit_wr_data       (channel_unit_wr_data[255:128]),
    .unit_rd_valid      (slice_unit_rd_valid[1]),
    .unit_rd_poison     (slice_unit_rd_poison[1]),
    .unit_rd_data       (slice_unit_rd_data[255:128]),
    .dram_rd_valid      (channel_dram_rd_valid[0]),
    .dram_rd_region     (channel_dram_rd_region[7:0]),
    .dram_rd_data       (channel_dram_rd_data[319:160]),
    .dram_wr_valid      (slice_dram_wr_valid[1]),
    .dram_wr_data       (slice_dram_wr_data[319:160])
  );

  ecc_slice u_slice_2 (
    .clk_core           (slice_clk[2]),
    .rst_core_n         (core_reset_n),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[11:8]),
    .scan_out           (slice_scan_out[11:8]),
    .hold               (channel_hold[1]),
    .cfg_stage_valid    (channel_stage_valid[1]),
    .cfg_stage_index    (stage_index),
    .cfg_stage_data     (stage_data),
    .cfg_commit_valid   (channel_commit_valid[1]),
    .cfg_commit_map     (commit_map),
    .cfg_commit_macro   (commit_macro),
    .cfg_commit_address (commit_address),
    .unit_wr_valid      (channel_unit_wr_valid[1]),
    .unit_wr_region     (channel_unit_wr_region[15:8]),
    .unit_wr_data       (channel_unit_wr_data[383:256]),
    .unit_rd_valid      (slice_unit_rd_valid[2]),
    .unit_rd_poison     (slice_unit_rd_poison[2]),
    .unit_rd_data       (slice_unit_rd_data[383:256]),
    .dram_rd_valid      (channel_dram_rd_valid[1]),
    .dram_rd_region     (channel_dram_rd_region[15:8]),
    .dram_rd_data       (channel_dram_rd_data[479:320]),
    .dram_wr_valid      (slice_dram_wr_valid[2]),
    .dram_wr_data       (slice_dram_wr_data[479:320])
  );

  ecc_slice u_slice_3 (
    .clk_core           (slice_clk[3]),
    .rst_core_n         (core_reset_n),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[15:12]),
    .scan_out           (slice_scan_out[15:12]),
    .hold               (channel_hold[1]),
    .cfg_stage_valid    (channel_stage_valid[1]),
    .cfg_stage_index    (stage_index),
    .cfg_stage_data     (stage_data),
    .cfg_commit_valid   (channel_commit_valid[1]),
    .cfg_commit_map     (commit_map),
    .cfg_commit_macro   (commit_macro),
    .cfg_commit_address (commit_address),
    .unit_wr_valid      (channel_unit_wr_valid[1]),
    .unit_wr_region     (channel_unit_wr_region[15:8]),
    .unit_wr_data       (channel_unit_wr_data[511:384]),
    .unit_rd_valid      (slice_unit_rd_valid[3]),
    .unit_rd_poison     (slice_unit_rd_poison[3]),
    .unit_rd_data       (slice_unit_rd_data[511:384]),
    .dram_rd_valid      (channel_dram_rd_valid[1]),
    .dram_rd_region     (channel_dram_rd_region[15:8]),
    .dram_rd_data       (channel_dram_rd_data[639:480]),
    .dram_wr_valid      (slice_dram_wr_valid[3]),
    .dram_wr_data       (slice_dram_wr_data[639:480])
  );

  ecc_slice u_slice_4 (
    .clk_core           (slice_clk[4]),
    .rst_core_n         (core_reset_n),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[19:16]),
    .scan_out           (slice_scan_out[19:16]),
    .hold               (channel_hold[2]),
    .cfg_stage_valid    (channel_stage_valid[2]),
    .cfg_stage_index    (stage_index),
    .cfg_stage_data     (stage_data),
    .cfg_commit_valid   (channel_commit_valid[2]),
    .cfg_commit_map     (commit_map),
    .cfg_commit_macro   (commit_macro),
    .cfg_commit_address (commit_address),
    .unit_wr_valid      (channel_unit_wr_valid[2]),
    .unit_wr_region     (channel_unit_wr_region[23:16]),
    .unit_wr_data       (channel_unit_wr_data[639:512]),
    .unit_rd_valid      (slice_unit_rd_valid[4]),
    .unit_rd_poison     (slice_unit_rd_poison[4]),
    .unit_rd_data       (slice_unit_rd_data[639:512]),
    .dram_rd_valid      (channel_dram_rd_valid[2]),
    .dram_rd_region     (channel_dram_rd_region[23:16]),
    .dram_rd_data       (channel_dram_rd_data[799:640]),
    .dram_wr_valid      (slice_dram_wr_valid[4]),
    .dram_wr_data       (slice_dram_wr_data[799:640])
  );

  ecc_slice u_slice_5 (
    .clk_core           (slice_clk[5]),
    .rst_core_n         (core_reset_n),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[23:20]),
    .scan_out           (slice_scan_out[23:20]),
    .hold               (channel_hold[2]),
    .cfg_stage_valid    (channel_stage_valid[2]),
    .cfg_stage_index    (stage_index),
    .cfg_stage_data     (stage_data),
    .cfg_commit_valid   (channel_commit_valid[2]),
    .cfg_commit_map     (commit_map),
    .cfg_commit_macro   (commit_macro),
    .cfg_commit_address (commit_address),
    .unit_wr_valid      (channel_unit_wr_valid[2]),
    .unit_wr_region     (channel_unit_wr_region[23:16]),
    .unit_wr_data       (channel_unit_wr_data[767:640]),
    .unit_rd_valid      (slice_unit_rd_valid[5]),
    .unit_rd_poison     (slice_unit_rd_poison[5]),
    .unit_rd_data       (slice_unit_rd_data[767:640]),
    .dram_rd_valid      (channel_dram_rd_valid[2]),
    .dram_rd_region     (channel_dram_rd_region[23:16]),
    .dram_rd_data       (channel_dram_rd_data[959:800]),
    .dram_wr_valid      (slice_dram_wr_valid[5]),
    .dram_wr_data       (slice_dram_wr_data[959:800])
  );

  ecc_slice u_slice_6 (
    .clk_core           (slice_clk[6]),
    .rst_core_n         (core_reset_n),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[27:24]),
    .scan_out           (slice_scan_out[27:24]),
    .hold               (channel_hold[3]),
    .cfg_stage_valid    (channel_stage_valid[3]),
    .cfg_stage_index    (stage_index),
    .cfg_stage_data     (stage_data),
    .cfg_commit_valid   (channel_commit_valid[3]),
    .cfg_commit_map     (commit_map),
    .cfg_commit_macro   (commit_macro),
    .cfg_commit_address (commit_address),
    .unit_wr_valid      (channel_unit_wr_valid[3]),
    .unit_wr_region     (channel_unit_wr_region[31:24]),
    .unit_wr_data       (channel_unit_wr_data[895:768]),
    .unit_rd_valid      (slice_unit_rd_valid[6]),
    .unit_rd_poison     (slice_unit_rd_poison[6]),
    .unit_rd_data       (slice_unit_rd_data[895:768]),
    .dram_rd_valid      (channel_dram_rd_valid[3]),
    .dram_rd_region     (channel_dram_rd_region[31:24]),
    .dram_rd_data       (channel_dram_rd_data[1119:960]),
    .dram_wr_valid      (slice_dram_wr_valid[6]),
    .dram_wr_data       (slice_dram_wr_data[1119:960])
  );

  ecc_slice u_slice_7 (
    .clk_core           (slice_clk[7]),
    .rst_core_n         (core_reset_n),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[31:28]),
    .scan_out           (slice_scan_out[31:28]),
    .hold               (channel_hold[3]),
    .cfg_stage_valid    (channel_stage_valid[3]),
    .cfg_stage_index    (stage_index),
    .cfg_stage_data     (stage_data),
    .cfg_commit_valid   (channel_commit_valid[3]),
    .cfg_commit_map     (commit_map),
    .cfg_commit_macro   (commit_macro),
    .cfg_commit_address (commit_address),
    .unit_wr_valid      (channel_unit_wr_valid[3]),
    .unit_wr_region     (channel_unit_wr_region[31:24]),
    .unit_wr_data       (channel_unit_wr_data[1023:896]),
    .unit_rd_valid      (slice_unit_rd_valid[7]),
    .unit_rd_poison     (slice_unit_rd_poison[7]),
    .unit_rd_data       (slice_unit_rd_data[1023:896]),
    .dram_rd_valid      (channel_dram_rd_valid[3]),
    .dram_rd_region     (channel_dram_rd_region[31:24]),
    .dram_rd_data       (channel_dram_rd_data[1279:1120]),
    .dram_wr_valid      (slice_dram_wr_valid[7]),
    .dram_wr_data       (slice_dram_wr_data[1279:1120])
  );

  // slice chains
  // The slices' chains run across the die to the east-edge scan pins. Gating
  // them with scan_en leaves no functional-mode path on those long wires,
  // which carry nothing in that mode, and keeps the scan outputs still.
  assign slice_scan_in = scan_in[31:0] & {32{scan_en}};
  assign scan_out[31:0] = slice_scan_out & {32{scan_en}};

  // The top's own chains are stitched after placement.
  assign scan_out[63:32] = '0;

endmodule
