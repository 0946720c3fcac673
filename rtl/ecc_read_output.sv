// Unit read output register with one skid entry. The skid entry is filled
// only when the unit did not take the output register, and its valid bit is
// the channel stall: while it is set no line may arrive, and it empties at the
// edge where the unit takes the output register.
module ecc_read_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_valid,
  input  logic         line_poison,
  input  logic [255:0] line_data,

  output logic         unit_rd_valid,
  input  logic         unit_rd_ready,
  output logic         unit_rd_poison,
  output logic [255:0] unit_rd_data,

  output logic         hold,
  output logic         hold_next
);

  logic         pop;
  logic         output_load;
  logic         output_active;
  logic         skid_load;
  logic         skid_active;
  logic         output_clk;
  logic         skid_clk;
  logic         skid_poison;
  logic [255:0] skid_data;

  assign pop = unit_rd_valid && unit_rd_ready;
  assign output_load = hold ? pop : (line_valid && (!unit_rd_valid || pop));
  assign skid_load = line_valid && unit_rd_valid && !pop;

  // output register
  // The clock gates take enables made from registers alone, because a gate is
  // clocked well ahead of its registers and unit_rd_ready arrives late. The
  // ready selects the output register's load at the registers instead.
  assign output_active = line_valid || hold;

  ecc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_active),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      unit_rd_data <= hold ? skid_data : line_data;
    end
  end

  // Poison clears with valid, because it must be low while valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_rd_valid <= 1'b0;
      unit_rd_poison <= 1'b0;
    end else if (output_load) begin
      unit_rd_valid <= 1'b1;
      unit_rd_poison <= hold ? skid_poison : line_poison;
    end else if (pop) begin
      unit_rd_valid <= 1'b0;
      unit_rd_poison <= 1'b0;
    end
  end

  // skid entry
  // It is written whenever a line meets a full output register. If the unit
  // takes the output register in that cycle, the line goes there too, and the
  // written entry is never used, because hold stays low.
  assign skid_active = line_valid && unit_rd_valid;

  ecc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_active),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_poison <= line_poison;
    skid_data <= line_data;
  end

  assign hold_next = skid_load || (hold && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

endmodule
