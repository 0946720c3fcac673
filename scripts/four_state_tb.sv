// Four-state power-up of the top, then a little traffic
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 4;
  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD = 10.0;
  localparam int RESET_EDGES = 10;
  localparam int LINES = 12;

  logic          clk_core = 1'b0;
  logic          clk_reg = 1'b0;
  logic          rst_core_n;
  logic          rst_reg_n;
  logic          scan_en;
  logic [63:0]   scan_in;
  wire  [63:0]   scan_out;
  logic [3:0]    unit_wr_valid;
  wire  [3:0]    unit_wr_ready;
  logic [31:0]   unit_wr_region;
  logic [1023:0] unit_wr_data;
  wire  [3:0]    unit_rd_valid;
  logic [3:0]    unit_rd_ready;
  wire  [3:0]    unit_rd_poison;
  wire  [1023:0] unit_rd_data;
  logic [3:0]    dram_rd_valid;
  wire  [3:0]    dram_rd_ready;
  logic [31:0]   dram_rd_region;
  logic [1279:0] dram_rd_data;
  wire  [3:0]    dram_wr_valid;
  logic [3:0]    dram_wr_ready;
  wire  [1279:0] dram_wr_data;
  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire           reg_error;

  horsefly_ecc dut (.*);

  // clocks
  // clk_reg is given an odd phase so that its edges never meet clk_core's.
  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(0.37);
    forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
  end

  // unknown outputs
  bit core_checked = 1'b0;
  bit reg_checked = 1'b0;
  int unknown_samples = 0;
  int failures = 0;

  int unknown_by_output [string];
  realtime first_unknown [string];

  function automatic void report_unknown(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!unknown_by_output.exists(name)) begin
        unknown_by_output[name] = 0;
        first_unknown[name] = $realtime;
        $display("%t: %s is %b", $realtime, name, value);
      end
      unknown_by_output[name]++;
    end
  endfunction

  function automatic void summarize();
    foreach (unknown_by_output[name]) begin
      $display("%s unknown in %0d samples from %0.1f ns", name, unknown_by_output[name], first_unknown[name]);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_checked) begin
      report_unknown("unit_wr_ready", unit_wr_ready);
      report_unknown("unit_rd_valid", unit_rd_valid);
      report_unknown("unit_rd_poison", unit_rd_poison);
      report_unknown("dram_rd_ready", dram_rd_ready);
      report_unknown("dram_wr_valid", dram_wr_valid);
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checked) begin
      report_unknown("reg_ack", {3'b000, reg_ack});
      report_unknown("reg_error", {3'b000, reg_error});
    end
  end

  // lines out
  int lines_written = 0;
  int lines_read = 0;

  always @(posedge clk_core) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      lines_written += dram_wr_valid[channel] === 1'b1 && dram_wr_ready[channel] === 1'b1;
      lines_read += unit_rd_valid[channel] === 1'b1 && unit_rd_ready[channel] === 1'b1;
    end
  end

  // register port
  // A request close to a core reset may end with reg_error, and is then repeated.
  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    if (failures) begin
      return;
    end
    for (int attempt = 0; attempt < 3; attempt++) begin
      logic error;
      @(posedge clk_reg);
      #1;
      reg_write = 1'b1;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
        if (wait_cycles == 50) begin
          $display("%t: no reg_ack for the write of %h to %h", $realtime, data, address);
          failures++;
          return;
        end
        @(posedge clk_reg);
      end
      error = reg_error;
      #1;
      reg_req = 1'b0;
      reg_write = 1'bx;
      reg_addr = 'x;
      reg_wdata = 'x;
      while (reg_ack !== 1'b0) begin
        @(posedge clk_reg);
      end
      if (error === 1'b0) begin
        return;
      end
    end
    $display("%t: the write of %h to %h ends with reg_error three times", $realtime, data, address);
    failures++;
  endtask

  task automatic stage(input logic [255:0] word);
    for (int index = 0; index < 8; index++) begin
      register_write(8'h08 + 8'(index), word[32 * index +: 32]);
    end
  endtask

  // traffic
  // Inputs change a quarter period after an edge; the readies are sampled
  // just before the next one, which is what that edge sees.
  task automatic traffic();
    int writes_left [CHANNELS];
    int reads_left [CHANNELS];
    bit write_free [CHANNELS];
    bit read_free [CHANNELS];
    bit busy;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      writes_left[channel] = LINES;
      reads_left[channel] = LINES;
      write_free[channel] = 1'b1;
      read_free[channel] = 1'b1;
    end
    busy = 1'b1;
    while (busy) begin
      @(posedge clk_core);
      #(CORE_PERIOD / 4);
      busy = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (write_free[channel]) begin
          unit_wr_valid[channel] = writes_left[channel] > 0 && $urandom_range(0, 3) != 0;
          unit_wr_region[8 * channel +: 8] = unit_wr_valid[channel] ? 8'h00 : 8'hxx;
          for (int word = 0; word < 8; word++) begin
            unit_wr_data[256 * channel + 32 * word +: 32] = unit_wr_valid[channel] ? $urandom() : 32'hx;
          end
        end
        if (read_free[channel]) begin
          dram_rd_valid[channel] = reads_left[channel] > 0 && $urandom_range(0, 3) != 0;
          dram_rd_region[8 * channel +: 8] = dram_rd_valid[channel] ? 8'h00 : 8'hxx;
          for (int word = 0; word < 10; word++) begin
            dram_rd_data[320 * channel + 32 * word +: 32] = dram_rd_valid[channel] ? $urandom() : 32'hx;
          end
        end
        busy |= writes_left[channel] > 0 || reads_left[channel] > 0;
      end
      #(CORE_PERIOD * 0.65);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        write_free[channel] = unit_wr_valid[channel] !== 1'b1 || unit_wr_ready[channel] === 1'b1;
        read_free[channel] = dram_rd_valid[channel] !== 1'b1 || dram_rd_ready[channel] === 1'b1;
        if (unit_wr_valid[channel] === 1'b1 && unit_wr_ready[channel] === 1'b1) begin
          writes_left[channel]--;
        end
        if (dram_rd_valid[channel] === 1'b1 && dram_rd_ready[channel] === 1'b1) begin
          reads_left[channel]--;
        end
      end
    end
    @(posedge clk_core);
    #(CORE_PERIOD / 4);
    unit_wr_valid = '0;
    dram_rd_valid = '0;
    unit_wr_region = 'x;
    unit_wr_data = 'x;
    dram_rd_region = 'x;
    dram_rd_data = 'x;
  endtask

  // run
  initial begin
    logic [255:0] matrix;

    $timeformat(-9, 1, " ns", 10);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    unit_wr_valid = '0;
    unit_wr_region = 'x;
    unit_wr_data = 'x;
    unit_rd_ready = '1;
    dram_rd_valid = '0;
    dram_rd_region = 'x;
    dram_rd_data = 'x;
    dram_wr_ready = '1;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;

    // Both resets are held for exactly their minimum length, and every
    // control output must be known from the edge that releases them.
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk_core);
        #(CORE_PERIOD / 4);
        rst_core_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge clk_reg);
        #1;
        rst_reg_n = 1'b1;
        reg_checked = 1'b1;
      end
    join
    repeat (20) @(posedge clk_reg);

    // region 0: devices in logical order, variant 0
    stage({192'h0, 64'h0000_0098_7654_3210});
    register_write(8'h10, {21'h0, 3'd4, 8'h00});
    for (int macro = 0; macro < 4; macro++) begin
      for (int word = 0; word < 8; word++) begin
        matrix[32 * word +: 32] = $urandom();
      end
      stage(matrix);
      register_write(8'h10, {21'h0, 3'(macro), 8'h00});
    end

    traffic();
    repeat (40) @(posedge clk_core);

    summarize();
    $display("%0d lines written and %0d read of %0d each way", lines_written, lines_read, CHANNELS * LINES);
    if (lines_written != CHANNELS * LINES || lines_read != CHANNELS * LINES) begin
      failures++;
    end
    if (failures) begin
      $display("four-state run: %0d stimulus failures", failures);
    end
    $display("FIGURE unknown_control_samples %0d limit 0 %0s", unknown_samples,
             unknown_samples || failures ? "FAIL" : "PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(30_000);
    $display("four-state run: watchdog after %t", $realtime);
    summarize();
    $display("FIGURE unknown_control_samples %0d limit 0 FAIL", unknown_samples);
    $finish;
  end

endmodule
