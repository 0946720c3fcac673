// Register side of the register port, on clk_reg. A firmware request is held
// in registers and forwarded to the core side as a level, and the core's
// acknowledge comes back through a synchronizer. Nothing is forwarded while
// the core side is busy or its reset flag is up, and a forwarded request that
// meets the flag ends with reg_error.
module ecc_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // firmware
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // core side
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  output logic        flag_acknowledge,
  input  logic        core_acknowledge,
  input  logic        core_busy,
  input  logic        core_reset_flag,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  logic request_in;
  logic acknowledge_seen;
  logic busy_seen;
  logic flag_seen;
  logic start;

  // crossings from clk_core
  // Busy reads as set during and just after a reset of this side, so that a
  // request the core side took before the reset is finished before the next.
  ecc_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_seen)
  );

  ecc_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_busy),
    .sync_out (busy_seen)
  );

  ecc_sync u_flag_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_reset_flag),
    .sync_out (flag_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  assign start = request_in && !request && !reg_ack && !busy_seen && !flag_seen && !flag_acknowledge;

  // The request fields are not reset, so that a reset of this side cannot
  // change them while the core side may be latching them.
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (request && flag_seen) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
      reg_error <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
      reg_error <= core_error;
    end else if (reg_ack && !request_in) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request && !flag_seen && acknowledge_seen) begin
      reg_rdata <= core_read_data;
    end
  end

  // reset flag handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_acknowledge <= 1'b0;
    end else begin
      flag_acknowledge <= flag_seen;
    end
  end

endmodule
