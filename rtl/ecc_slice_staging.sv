// Table staging register, eight 32-bit words, each behind its own clock gate
module ecc_slice_staging (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         stage_valid,
  input  logic [2:0]   stage_index,
  input  logic [31:0]  stage_data,
  output logic [255:0] staging
);

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word;

    assign word_enable = stage_valid && (stage_index == 3'(w));

    ecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= stage_data;
    end

    assign staging[32*w +: 32] = word;
  end

endmodule
