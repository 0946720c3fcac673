// Scan shift bench for a netlist with stitched chains
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int WINDOW = 256;
  localparam int LAGS = LONGEST + 64;
  localparam int CYCLES = LAGS + WINDOW;

  logic              clk_core = 1'b0;
  logic              clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_instance.svh"

  logic [CHAINS-1:0] shifted_in [CYCLES];
  logic [CHAINS-1:0] shifted_out [CYCLES];
  logic [31:0]       lfsr [CHAINS];

  // clk_reg runs a quarter period behind clk_core, so that a chain that
  // changes clock domain loses or gains a bit and shows a wrong length.
  always #(PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) clk_reg = !clk_reg;
  end

  // shift
  // Each chain gets its own pseudo-random stream, so a chain that reaches
  // another chain's output cannot match by chance.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      shifted_in[cycle] = scan_in;
      #(PERIOD * 0.4);
      shifted_out[cycle] = scan_out;
    end
    judge();
    $finish;
  end

  // compare
  // A bit shifted in during cycle k must appear at scan_out in cycle k plus
  // the chain's length, true or inverted as the traced netlist says.
  function automatic bit lines_up(int chain, int lag, bit inverted);
    for (int cycle = 0; cycle + lag < CYCLES; cycle++) begin
      if (shifted_out[cycle + lag][chain] !== (shifted_in[cycle][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic judge();
    int failures;
    int unknown;
    failures = STRUCTURE_FAILURES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found_lag;
      bit found_inverted;
      found_lag = 0;
      for (int lag = 1; lag <= LAGS && found_lag == 0; lag++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (found_lag == 0 && lines_up(chain, lag, inverted[0])) begin
            found_lag = lag;
            found_inverted = inverted[0];
          end
        end
      end
      unknown = 0;
      for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
        unknown += $isunknown(shifted_out[cycle][chain]);
      end
      if (found_lag == 0) begin
        $display("chain %0d: %0d flops traced, no shifted bit came out (%0d unknown samples)",
                 chain, CHAIN_LENGTH[chain], unknown);
        failures++;
      end else if (found_lag != CHAIN_LENGTH[chain] || found_inverted != CHAIN_INVERTS[chain]) begin
        $display("chain %0d: %0d flops traced %0s, came out after %0d %0s", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverted" : "true", found_lag, found_inverted ? "inverted" : "true");
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0s, shifted %0d bits through", chain, found_lag,
                 found_inverted ? "inverted" : "true", CYCLES - found_lag);
      end
    end
    $display("FIGURE scan_chain_failures %0d limit 0 %0s", failures, failures ? "FAIL" : "PASS");
  endtask

endmodule
