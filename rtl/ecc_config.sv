// Core side of the register port. It takes a request forwarded from the
// clk_reg side, latches its address and data, carries it out and raises
// acknowledge until it sees the request fall. Staging words and commits are
// handed to the channels, and a commit completes when every channel has
// written its slices. A core reset sets reset_flag, which stays set until the
// register side has answered it, so that an open request can end in error.
module ecc_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register side
  input  logic         request,
  input  logic         request_write,
  input  logic [7:0]   request_address,
  input  logic [31:0]  request_data,
  input  logic         flag_acknowledge,
  input  logic         register_reset_n,
  output logic         acknowledge,
  output logic         busy,
  output logic         reset_flag,
  output logic [31:0]  read_data,
  output logic         error,

  // channels and slices
  output logic         stage_request,
  output logic [2:0]   stage_index,
  output logic [31:0]  stage_data,
  output logic         commit_request,
  output logic         commit_map,
  output logic [1:0]   commit_macro,
  output logic [7:0]   commit_address,
  input  logic [3:0]   commit_busy,
  output logic [7:0]   clock_force,
  output logic [3:0]   count_clear,
  input  logic [127:0] error_count,
  input  logic [31:0]  error_region
);

  localparam logic [31:0] ID = 32'h4845_0001;

  logic        request_seen;
  logic        flag_acknowledge_seen;
  logic        register_running;
  logic        armed;
  logic        take;
  logic        request_clk;
  logic        result_clk;
  logic        run;
  logic        commit_wait;
  logic        commit_done;

  logic        op_write;
  logic [7:0]  op_address;
  logic [31:0] op_data;

  logic        is_id;
  logic        is_control;
  logic        is_stage;
  logic        is_commit;
  logic        is_counter;
  logic        is_count;
  logic        is_region;
  logic [1:0]  channel;
  logic        target_known;
  logic        refused;
  logic        write_done;
  logic        commit_start;
  logic [31:0] read_value;

  // crossings from clk_reg
  ecc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  ecc_sync u_flag_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (flag_acknowledge),
    .sync_out (flag_acknowledge_seen)
  );

  // The register side's own reset takes effect only at its third clk_reg
  // edge, and until then its request and flag acknowledge may hold anything.
  // We watch the reset pin itself, so that nothing from the register side is
  // taken while it is in reset (a core reset assumes it is).
  ecc_sync u_register_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (register_reset_n),
    .sync_out (register_running)
  );

  // reset flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_flag <= 1'b1;
    end else if (flag_acknowledge_seen && register_running) begin
      reset_flag <= 1'b0;
    end
  end

  // request handshake
  // After a reset, and while the flag is up or the register side is in reset,
  // a request is taken only once it has been seen low, because a request
  // still high then may already have ended in error on the register side.
  assign take = request_seen && armed && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (take || reset_flag || !register_running) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  ecc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    op_write <= request_write;
    op_address <= request_address;
    op_data <= request_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (acknowledge && !request_seen) begin
      busy <= 1'b0;
    end
  end

  assign commit_done = commit_wait && !(|commit_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if ((run && !commit_start) || commit_done) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // decode
  assign is_id = op_address == 8'h00;
  assign is_control = op_address == 8'h01;
  assign is_stage = op_address[7:3] == 5'b00001;
  assign is_commit = op_address == 8'h10;
  assign is_counter = (op_address[7:4] == 4'h2) && !op_address[1];
  assign is_count = is_counter && !op_address[0];
  assign is_region = is_counter && op_address[0];
  assign channel = op_address[3:2];
  assign target_known = op_data[10:8] <= 3'd4;

  assign refused = !(is_id || is_control || is_stage || is_commit || is_counter)
                 || (op_write && (is_id || is_region))
                 || (op_write && is_commit && !target_known);
  assign write_done = run && op_write && !refused;
  assign commit_start = write_done && is_commit;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID;
    end
    if (is_control) begin
      read_value = {24'd0, clock_force};
    end
    if (is_count) begin
      read_value = error_count[32*channel +: 32];
    end
    if (is_region) begin
      read_value = {24'd0, error_region[8*channel +: 8]};
    end
  end

  // Read data and error are not reset. A core reset must not change them
  // while the register side may be latching them.
  ecc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_data <= (op_write || refused) ? 32'd0 : read_value;
    error <= refused;
  end

  // writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_force <= '0;
    end else if (write_done && is_control) begin
      clock_force <= op_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_request <= 1'b0;
      commit_request <= 1'b0;
      count_clear <= '0;
    end else begin
      stage_request <= write_done && is_stage;
      commit_request <= commit_start;
      for (int p = 0; p < 4; p++) begin
        count_clear[p] <= write_done && is_count && (channel == 2'(p));
      end
    end
  end

  // The channels set their pending bits at the edge that starts the wait,
  // and commit_busy shows them from the first waiting cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_wait <= 1'b0;
    end else if (commit_request) begin
      commit_wait <= 1'b1;
    end else if (commit_done) begin
      commit_wait <= 1'b0;
    end
  end

  assign stage_index = op_address[2:0];
  assign stage_data = op_data;
  assign commit_map = op_data[10:8] == 3'd4;
  assign commit_macro = op_data[9:8];
  assign commit_address = op_data[7:0];

endmodule
