// Poisoned-line count of one channel, saturating, and the last line's region
module ecc_error_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        event_valid,
  input  logic [7:0]  event_region,
  output logic [31:0] count,
  output logic [7:0]  region
);

  logic count_clk;

  ecc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || event_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // A clear in the same cycle as a poisoned line acts first, and the line still counts.
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
      region <= '0;
    end else if (clear) begin
      count <= 32'(event_valid);
      region <= event_valid ? event_region : 8'd0;
    end else if (event_valid) begin
      if (count != '1) begin
        count <= count + 32'd1;
      end
      region <= event_region;
    end
  end

endmodule
