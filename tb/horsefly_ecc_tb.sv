// Self-checking top-level testbench of Horsefly-ECC
module horsefly_ecc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ecc_code_pkg::*;
  import horsefly_ecc_model_pkg::*;

  localparam int CHANNELS = 4;

  // Phases of the core-side checker
  localparam int PHASE_OFF = 0;
  localparam int PHASE_RUN = 1;
  localparam int PHASE_FALL = 2;
  localparam int PHASE_RESET = 3;
  localparam int PHASE_RELEASE = 4;

  // Read returns the DRAM side offers
  localparam int READ_CODEWORD = 0;
  localparam int READ_RAW = 1;
  localparam int READ_LOOPBACK = 2;
  localparam int READ_SPARSE = 3;

  // Edges after rst_core_n rises within which the readies must rise again
  localparam int RELEASE_EDGES = 9;

  typedef struct {
    bit [319:0] payload_old;
    bit [319:0] payload_new;
    bit poison_old;
    bit poison_new;
    bit ambiguous;
    bit checked;
    bit [7:0] region;
    longint accept_edge;
    longint slot;
    int remaining;
  } line_t;

  // Ports
  logic          clk_core;
  logic          clk_reg;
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

  // Run control. Clock periods start at zero so that the clock processes
  // wait for them, whatever state a simulator starts the variables in.
  string test_name;
  int seed;
  int failures;
  real core_period = 0.0;
  real reg_period = 0.0;
  real reg_phase = 0.0;
  real watchdog_us = 60.0;
  bit [63:0] prng;
  longint edge_count;
  realtime core_edge_time;

  function void fail(string message);
    failures++;
    $display("BENCH FAIL [%0.3f ns, edge %0d] %s", $realtime / 1ns, edge_count, message);
    if (failures >= 25) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function void note(string message);
    $display("[%0.3f ns] %s", $realtime / 1ns, message);
  endfunction

  // Random numbers, own generator so that every simulator sees the same stream
  function bit [63:0] random64();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng;
  endfunction

  function int unsigned below(int unsigned limit);
    return limit == 0 ? 0 : int'(random64() % limit);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function bit [31:0] random32();
    return 32'(random64());
  endfunction

  function bit [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function bit [319:0] random320();
    return {random64(), random256()};
  endfunction

  // Reference model and bench state
  horsefly_ecc_model model;
  code_t variant_code [64];
  bit variant_rs [64];
  bit [31:0] stage_word [8];
  bit stage_known [8];
  bit [7:0] control_value;
  bit variant_taken [64];
  bit region_taken [256];

  longint plan_edge;
  event core_planned;
  int core_phase = PHASE_OFF;
  longint fall_edge;
  longint release_edge;
  bit reset_seen;
  realtime core_fall_time;
  realtime core_rise_time;

  line_t wr_lines [CHANNELS][$];
  line_t rd_lines [CHANNELS][$];
  int wr_arrived [CHANNELS];
  int rd_arrived [CHANNELS];
  bit stall [CHANNELS];
  bit rd_waiting [CHANNELS];
  longint advances [CHANNELS];
  longint max_old_slot [CHANNELS];
  longint min_new_slot [CHANNELS];
  bit rd_data_defined [CHANNELS];
  bit wr_data_defined [CHANNELS];
  bit [255:0] last_rd_data [CHANNELS];
  bit [319:0] last_wr_data [CHANNELS];
  longint last_accept_wr [CHANNELS];
  longint last_accept_rd [CHANNELS];

  // Statistics
  longint lines_written;
  longint lines_read;
  longint lines_poisoned;
  longint lines_ambiguous;
  longint nominal_writes;
  longint nominal_reads;
  longint credit_refusals;
  longint measured_lines;
  bit measuring;
  int claim_cycles [CHANNELS];
  int max_claim_cycles;
  longint cover_write_stall [6];
  longint cover_read_stall [7];

  // Traffic knobs
  int write_percent [CHANNELS];
  int read_percent [CHANNELS];
  int read_run [CHANNELS];
  int unit_ready_percent [CHANNELS];
  int dram_ready_percent [CHANNELS];
  int ready_run;
  int error_percent;
  int error_kind;
  int read_mode;
  bit junk_inputs;
  bit quiet;
  bit rs_crosscheck;
  bit capture_loopback;
  bit commit_req_open;
  bit [7:0] pool [$];
  bit [7:0] loop_region [$];
  bit [319:0] loop_line [$];
  int loop_errors [$];
  int error_device [CHANNELS];

  // Planned inputs for the next edge
  bit plan_wr_valid [CHANNELS];
  bit [7:0] plan_wr_region [CHANNELS];
  bit [255:0] plan_wr_data [CHANNELS];
  bit plan_rd_valid [CHANNELS];
  bit [7:0] plan_rd_region [CHANNELS];
  bit [319:0] plan_rd_data [CHANNELS];
  int plan_rd_errors [CHANNELS];
  int plan_rd_version [CHANNELS];
  int offered_rd_errors [CHANNELS];
  int offered_rd_version [CHANNELS];
  bit plan_unit_ready [CHANNELS];
  bit plan_dram_ready [CHANNELS];
  int unit_ready_left [CHANNELS];
  int dram_ready_left [CHANNELS];
  int read_run_left [CHANNELS];
  bit read_run_on [CHANNELS];
  bit [63:0] plan_scan;

  // Clocks
  initial begin
    clk_core = 1'b0;
    wait (core_period > 0.0);
    forever #(core_period * 0.5) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    wait (reg_period > 0.0);
    #(reg_phase);
    forever #(reg_period * 0.5) clk_reg = ~clk_reg;
  end

  // Bench state at time zero
  function void clear_port_model();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      wr_lines[ch].delete();
      rd_lines[ch].delete();
      wr_arrived[ch] = 0;
      rd_arrived[ch] = 0;
      stall[ch] = 1'b0;
      rd_waiting[ch] = 1'b0;
      rd_data_defined[ch] = 1'b0;
      wr_data_defined[ch] = 1'b0;
      max_old_slot[ch] = -1;
      min_new_slot[ch] = 64'sh7FFF_FFFF_FFFF_FFFF;
    end
  endfunction

  function void init_bench();
    failures = 0;
    edge_count = 0;
    plan_edge = 0;
    core_phase = PHASE_OFF;
    reset_seen = 1'b0;
    fall_edge = 0;
    release_edge = 0;
    core_fall_time = -1.0e9;
    core_rise_time = -1.0e9;
    lines_written = 0;
    lines_read = 0;
    lines_poisoned = 0;
    lines_ambiguous = 0;
    nominal_writes = 0;
    nominal_reads = 0;
    credit_refusals = 0;
    measured_lines = 0;
    measuring = 1'b0;
    max_claim_cycles = 0;
    foreach (cover_write_stall[i]) cover_write_stall[i] = 0;
    foreach (cover_read_stall[i]) cover_read_stall[i] = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      advances[ch] = 0;
      claim_cycles[ch] = 0;
      last_accept_wr[ch] = -1;
      last_accept_rd[ch] = -1;
      write_percent[ch] = 0;
      read_percent[ch] = 0;
      read_run[ch] = 1;
      unit_ready_percent[ch] = 100;
      dram_ready_percent[ch] = 100;
      plan_wr_valid[ch] = 1'b0;
      plan_wr_region[ch] = '0;
      plan_wr_data[ch] = '0;
      plan_rd_valid[ch] = 1'b0;
      plan_rd_region[ch] = '0;
      plan_rd_data[ch] = '0;
      plan_rd_errors[ch] = 0;
      plan_rd_version[ch] = 0;
      offered_rd_errors[ch] = 0;
      offered_rd_version[ch] = 0;
      plan_unit_ready[ch] = 1'b1;
      plan_dram_ready[ch] = 1'b1;
      unit_ready_left[ch] = 0;
      dram_ready_left[ch] = 0;
      read_run_left[ch] = 0;
      read_run_on[ch] = 1'b0;
      error_device[ch] = ch;
    end
    ready_run = 1;
    error_percent = 0;
    error_kind = -1;
    read_mode = READ_CODEWORD;
    junk_inputs = 1'b1;
    quiet = 1'b0;
    rs_crosscheck = 1'b0;
    capture_loopback = 1'b0;
    commit_req_open = 1'b0;
    plan_scan = '0;
    pool.delete();
    loop_region.delete();
    loop_line.delete();
    loop_errors.delete();
    for (int w = 0; w < 8; w++) begin
      stage_word[w] = '0;
      stage_known[w] = 1'b0;
    end
    for (int v = 0; v < 64; v++) begin
      variant_code[v] = '0;
      variant_rs[v] = 1'b0;
      variant_taken[v] = 1'b0;
    end
    for (int r = 0; r < 256; r++) region_taken[r] = 1'b0;
    control_value = '0;
    clear_port_model();

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    unit_wr_valid = '0;
    unit_wr_region = '0;
    unit_wr_data = '0;
    unit_rd_ready = '1;
    dram_rd_valid = '0;
    dram_rd_region = '0;
    dram_rd_data = '0;
    dram_wr_ready = '1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endfunction

  // Core-side engine: inputs change a quarter period after each edge, and
  // the checker samples everything a quarter period before the next one.
  initial begin
    wait (core_period > 0.0);
    forever begin
      @(posedge clk_core);
      edge_count++;
      core_edge_time = $realtime;
      #(core_period * 0.25);
      drive_core_inputs();
      #(core_period * 0.5);
      sample_core_cycle();
      plan_edge = edge_count + 2;
      ->core_planned;
    end
  end

  function void drive_core_inputs();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      unit_wr_valid[ch] = plan_wr_valid[ch];
      unit_wr_region[8 * ch +: 8] = plan_wr_region[ch];
      unit_wr_data[256 * ch +: 256] = plan_wr_data[ch];
      dram_rd_valid[ch] = plan_rd_valid[ch];
      dram_rd_region[8 * ch +: 8] = plan_rd_region[ch];
      dram_rd_data[320 * ch +: 320] = plan_rd_data[ch];
      offered_rd_errors[ch] = plan_rd_errors[ch];
      offered_rd_version[ch] = plan_rd_version[ch];
      unit_rd_ready[ch] = plan_unit_ready[ch];
      dram_wr_ready[ch] = plan_dram_ready[ch];
    end
    scan_in = plan_scan;
  endfunction

  // Expected lines
  function line_t expect_write(int ch, bit [7:0] region, bit [255:0] data, longint edge_index);
    line_t line;
    line.region = region;
    line.accept_edge = edge_index;
    line.remaining = 5;
    line.checked = 1'b0;
    line.poison_old = 1'b0;
    line.poison_new = 1'b0;
    line.payload_old = model.write_line(region, data, 1'b0);
    line.ambiguous = model.pending_touches(region);
    line.payload_new = line.ambiguous ? model.write_line(region, data, 1'b1) : line.payload_old;
    return line;
  endfunction

  function line_t expect_read(int ch, bit [7:0] region, bit [319:0] devices, longint edge_index, int errors);
    line_t line;
    bit [255:0] data;
    bit poison;
    line.region = region;
    line.accept_edge = edge_index;
    line.remaining = 6;
    line.checked = 1'b0;
    model.read_line(region, devices, 1'b0, data, poison);
    line.payload_old = {64'h0, data};
    line.poison_old = poison;
    line.ambiguous = model.pending_touches(region);
    if (line.ambiguous) begin
      model.read_line(region, devices, 1'b1, data, poison);
      line.payload_new = {64'h0, data};
      line.poison_new = poison;
    end else begin
      line.payload_new = line.payload_old;
      line.poison_new = line.poison_old;
    end

    // The host code has distance 3: a clean codeword passes and one or two
    // symbol errors never do.
    if (errors >= 0 && variant_rs[entry_variant(model.region_map[region])]
        && perm_is_bijective(model.region_map[region]) && !line.ambiguous) begin
      if (errors == 0 && line.poison_old)
        fail($sformatf("model: ch%0d clean RS line on region %0d has a nonzero syndrome", ch, region));
      if (errors >= 1 && errors <= 2 && !line.poison_old)
        fail($sformatf("model: ch%0d line with %0d symbol errors on region %0d passes", ch, errors, region));
    end
    return line;
  endfunction

  // Lines around a commit use the old entry before the commit's slot and the
  // new one after it, so on each channel no new-only line may precede an
  // old-only one.
  function void commit_order(int ch, longint slot, bit old_match, bit new_match);
    lines_ambiguous++;
    if (old_match && !new_match && slot > max_old_slot[ch]) max_old_slot[ch] = slot;
    if (new_match && !old_match && slot < min_new_slot[ch]) min_new_slot[ch] = slot;
    if (max_old_slot[ch] >= min_new_slot[ch])
      fail($sformatf("ch%0d commit order: a line at slot %0d used the old table after one at slot %0d used the new",
                     ch, max_old_slot[ch], min_new_slot[ch]));
  endfunction

  function string first_difference(bit [319:0] seen, bit [319:0] expected, int words, int width);
    bit [79:0] mask;
    mask = (80'h1 << width) - 1;
    for (int c = 0; c < words; c++)
      if ((seen[width * c +: 80] & mask) != (expected[width * c +: 80] & mask))
        return $sformatf("codeword %0d expected %h seen %h", c, expected[width * c +: 80] & mask,
                         seen[width * c +: 80] & mask);
    return "";
  endfunction

  function void check_read_output(int ch);
    bit [255:0] data;
    bit poison;
    bit old_match;
    bit new_match;
    line_t line;
    line = rd_lines[ch][0];
    data = unit_rd_data[256 * ch +: 256];
    poison = unit_rd_poison[ch];
    if ($isunknown(unit_rd_data[256 * ch +: 256]) || $isunknown(unit_rd_poison[ch])) begin
      fail($sformatf("ch%0d unit_rd_data or poison unknown", ch));
      return;
    end
    old_match = data == line.payload_old[255:0] && poison == line.poison_old;
    new_match = line.ambiguous && data == line.payload_new[255:0] && poison == line.poison_new;
    if (!old_match && !new_match) begin
      fail($sformatf("ch%0d read line accepted at edge %0d, region %0d: poison expected %0d seen %0d, %s",
                     ch, line.accept_edge, line.region, line.poison_old, poison,
                     first_difference({64'h0, data}, line.payload_old, 4, 64)));
    end else if (!line.checked) begin
      rd_lines[ch][0].checked = 1'b1;
      if (line.ambiguous) commit_order(ch, line.slot, old_match, new_match);
    end
  endfunction

  function void check_write_output(int ch);
    bit [319:0] devices;
    bit old_match;
    bit new_match;
    line_t line;
    line = wr_lines[ch][0];
    devices = dram_wr_data[320 * ch +: 320];
    if ($isunknown(dram_wr_data[320 * ch +: 320])) begin
      fail($sformatf("ch%0d dram_wr_data unknown", ch));
      return;
    end
    old_match = devices == line.payload_old;
    new_match = line.ambiguous && devices == line.payload_new;
    if (!old_match && !new_match) begin
      fail($sformatf("ch%0d write line accepted at edge %0d, region %0d: %s",
                     ch, line.accept_edge, line.region, first_difference(devices, line.payload_old, 4, 80)));
    end else if (!line.checked) begin
      wr_lines[ch][0].checked = 1'b1;
      if (line.ambiguous) commit_order(ch, line.slot, old_match, new_match);
    end
  endfunction

  // A line encoded by the hardware with an RS variant must match the
  // division encoder and vanish at both generator roots.
  function void crosscheck_rs(int ch, bit [7:0] region, bit [319:0] devices);
    bit [63:0] map_entry;
    bit [79:0] logical;
    code_t code;
    map_entry = model.region_map[region];
    if (!variant_rs[entry_variant(map_entry)] || !perm_is_bijective(map_entry)) return;
    code = variant_code[entry_variant(map_entry)];
    for (int c = 0; c < 4; c++) begin
      logical = unpermute(map_entry, devices[80 * c +: 80]);
      if (logical[79:64] != rs_encode_division(code, logical[63:0]))
        fail($sformatf("ch%0d hardware check symbols %h differ from RS division %h (region %0d codeword %0d)",
                       ch, logical[79:64], rs_encode_division(code, logical[63:0]), region, c));
      if (rs_evaluate_roots(code, logical[63:0], logical[79:64]) != 16'h0)
        fail($sformatf("ch%0d hardware codeword does not vanish at the generator roots (region %0d)", ch, region));
    end
  endfunction

  function void flush_after_reset();
    clear_port_model();
    model.clear_counters();
    control_value = '0;
    for (int w = 0; w < 8; w++) stage_known[w] = 1'b0;
  endfunction

  // Checker and planner, once a cycle
  function void sample_core_cycle();
    longint edge_index;
    bit relaxed;
    bit in_reset;
    bit flush;
    bit predict_drr;
    bit predict_uwr;
    bit accept_wr;
    bit accept_rd;
    bit take_rd;
    bit take_wr;
    bit advance;
    line_t line;

    edge_index = edge_count + 1;

    if (core_phase == PHASE_OFF) begin
      plan_inputs('0, '0);
      return;
    end

    // Synchronized reset seen at the ports
    flush = 1'b0;
    if (core_phase == PHASE_FALL) begin
      if (dram_rd_ready === 4'b0000 && unit_wr_ready === 4'b0000) begin
        reset_seen = 1'b1;
        flush = 1'b1;
        if (edge_index - fall_edge < 2)
          fail($sformatf("readies fell %0d edges after rst_core_n, before a two-flop synchronizer could pass it",
                         edge_index - fall_edge));
      end else if (edge_index - fall_edge > 5) begin
        fail($sformatf("readies still high %0d edges after rst_core_n fell (unit_wr_ready %b dram_rd_ready %b)",
                       edge_index - fall_edge, unit_wr_ready, dram_rd_ready));
        reset_seen = 1'b1;
        flush = 1'b1;
      end
    end
    if (core_phase == PHASE_RESET && rst_core_n === 1'b1) begin
      core_phase = PHASE_RELEASE;
    end
    in_reset = core_phase == PHASE_RESET;
    relaxed = core_phase == PHASE_RELEASE && edge_index - release_edge <= RELEASE_EDGES;
    if (core_phase == PHASE_RELEASE && !relaxed) core_phase = PHASE_RUN;

    for (int ch = 0; ch < CHANNELS; ch++) begin
      // control outputs known
      if ($isunknown({unit_wr_ready[ch], dram_rd_ready[ch], unit_rd_valid[ch], unit_rd_poison[ch], dram_wr_valid[ch]}))
        fail($sformatf("ch%0d control output unknown: unit_wr_ready %b dram_rd_ready %b unit_rd_valid %b poison %b dram_wr_valid %b",
                       ch, unit_wr_ready[ch], dram_rd_ready[ch], unit_rd_valid[ch], unit_rd_poison[ch], dram_wr_valid[ch]));

      if (in_reset) begin
        if (unit_wr_ready[ch] !== 1'b0 || dram_rd_ready[ch] !== 1'b0)
          fail($sformatf("ch%0d ready high while the core is in reset", ch));
        if (unit_rd_valid[ch] !== 1'b0 || dram_wr_valid[ch] !== 1'b0)
          fail($sformatf("ch%0d output valid high while the core is in reset", ch));
        if (unit_rd_poison[ch] !== 1'b0)
          fail($sformatf("ch%0d unit_rd_poison high while the core is in reset", ch));
        continue;
      end

      // readies
      predict_drr = !stall[ch];
      predict_uwr = !stall[ch] && !rd_waiting[ch] && wr_lines[ch].size() < 6;
      if (!flush) begin
        if (dram_rd_ready[ch] !== predict_drr && !(relaxed && dram_rd_ready[ch] === 1'b0))
          fail($sformatf("ch%0d dram_rd_ready expected %0d seen %b (stall %0d, unit read output %0d lines)",
                         ch, predict_drr, dram_rd_ready[ch], stall[ch], rd_arrived[ch]));
        if (unit_wr_ready[ch] !== predict_uwr
            && !((relaxed || commit_req_open || model.pending) && unit_wr_ready[ch] === 1'b0))
          fail($sformatf("ch%0d unit_wr_ready expected %0d seen %b (stall %0d, read waiting %0d, writes outstanding %0d)",
                         ch, predict_uwr, unit_wr_ready[ch], stall[ch], rd_waiting[ch], wr_lines[ch].size()));

        // a commit refuses unit writes for its own slot, and not for long
        if (predict_uwr && unit_wr_ready[ch] === 1'b0 && !relaxed) begin
          claim_cycles[ch]++;
          if (claim_cycles[ch] > max_claim_cycles) max_claim_cycles = claim_cycles[ch];
          if (claim_cycles[ch] == 3)
            fail($sformatf("ch%0d unit writes refused for a commit in 3 cycles that no read return took", ch));
        end
        if (wr_lines[ch].size() >= 6 && unit_wr_valid[ch]) credit_refusals++;
      end

      // unit read output
      if (unit_rd_valid[ch] !== (rd_arrived[ch] > 0)) begin
        if (rd_arrived[ch] > 0)
          fail($sformatf("ch%0d unit_rd_valid low, read line accepted at edge %0d due from edge %0d",
                         ch, rd_lines[ch][0].accept_edge, rd_lines[ch][0].accept_edge + 6));
        else
          fail($sformatf("ch%0d unit_rd_valid high with no line due (%0d in flight)", ch, rd_lines[ch].size()));
      end else if (rd_arrived[ch] > 0) begin
        check_read_output(ch);
      end else begin
        if (unit_rd_poison[ch] !== 1'b0)
          fail($sformatf("ch%0d unit_rd_poison high while unit_rd_valid is low", ch));
        if (rd_data_defined[ch] && unit_rd_data[256 * ch +: 256] !== last_rd_data[ch])
          fail($sformatf("ch%0d unit_rd_data changed while unit_rd_valid is low", ch));
      end

      // DRAM write output
      if (dram_wr_valid[ch] !== (wr_arrived[ch] > 0)) begin
        if (wr_arrived[ch] > 0)
          fail($sformatf("ch%0d dram_wr_valid low, write line accepted at edge %0d due from edge %0d",
                         ch, wr_lines[ch][0].accept_edge, wr_lines[ch][0].accept_edge + 5));
        else
          fail($sformatf("ch%0d dram_wr_valid high with no line due (%0d in flight)", ch, wr_lines[ch].size()));
      end else if (wr_arrived[ch] > 0) begin
        check_write_output(ch);
      end else if (wr_data_defined[ch] && dram_wr_data[320 * ch +: 320] !== last_wr_data[ch]) begin
        fail($sformatf("ch%0d dram_wr_data changed while dram_wr_valid is low", ch));
      end
      if (unit_rd_valid[ch] === 1'b1 && !$isunknown(unit_rd_data[256 * ch +: 256])) begin
        rd_data_defined[ch] = 1'b1;
      end
      if (dram_wr_valid[ch] === 1'b1 && !$isunknown(dram_wr_data[320 * ch +: 320])) begin
        wr_data_defined[ch] = 1'b1;
      end
      last_rd_data[ch] = unit_rd_data[256 * ch +: 256];
      last_wr_data[ch] = dram_wr_data[320 * ch +: 320];

      // transfers at the coming edge
      accept_wr = unit_wr_valid[ch] && unit_wr_ready[ch] === 1'b1;
      accept_rd = dram_rd_valid[ch] && dram_rd_ready[ch] === 1'b1;
      take_rd = unit_rd_valid[ch] === 1'b1 && unit_rd_ready[ch] && rd_arrived[ch] > 0;
      take_wr = dram_wr_valid[ch] === 1'b1 && dram_wr_ready[ch] && wr_arrived[ch] > 0;
      advance = !stall[ch];

      if (take_rd) begin
        line = rd_lines[ch].pop_front();
        rd_arrived[ch]--;
        lines_read++;
        if (measuring) measured_lines++;
        if (unit_rd_poison[ch] === 1'b1) begin
          lines_poisoned++;
          model.count_poison(ch, line.region);
        end
      end
      if (take_wr) begin
        line = wr_lines[ch].pop_front();
        wr_arrived[ch]--;
        lines_written++;
        if (measuring) measured_lines++;
        if (rs_crosscheck) crosscheck_rs(ch, line.region, dram_wr_data[320 * ch +: 320]);
        if (capture_loopback && loop_line.size() < 64 && !line.ambiguous) begin
          loop_region.push_back(line.region);
          loop_line.push_back(dram_wr_data[320 * ch +: 320]);
        end
      end

      if (advance) begin
        advances[ch]++;
        rd_waiting[ch] = 1'b0;
        for (int i = rd_arrived[ch]; i < rd_lines[ch].size(); i++) begin
          rd_lines[ch][i].remaining--;
          if (rd_lines[ch][i].remaining == 0) begin
            rd_arrived[ch]++;
            if (edge_index - rd_lines[ch][i].accept_edge == 6) nominal_reads++;
          end
        end
        for (int i = wr_arrived[ch]; i < wr_lines[ch].size(); i++) begin
          wr_lines[ch][i].remaining--;
          if (wr_lines[ch][i].remaining == 0) begin
            wr_arrived[ch]++;
            if (edge_index - wr_lines[ch][i].accept_edge == 5) nominal_writes++;
          end
        end
      end else begin
        for (int i = rd_arrived[ch]; i < rd_lines[ch].size(); i++) cover_read_stall[6 - rd_lines[ch][i].remaining]++;
        for (int i = wr_arrived[ch]; i < wr_lines[ch].size(); i++) cover_write_stall[5 - wr_lines[ch][i].remaining]++;
        if (wr_arrived[ch] > 0) cover_write_stall[5]++;
        if (rd_arrived[ch] > 0) cover_read_stall[6]++;
      end

      if (accept_wr) begin
        line = expect_write(ch, unit_wr_region[8 * ch +: 8], unit_wr_data[256 * ch +: 256], edge_index);
        line.slot = advances[ch] + 1;
        wr_lines[ch].push_back(line);
        last_accept_wr[ch] = edge_index;
      end
      if (accept_rd) begin
        line = expect_read(ch, dram_rd_region[8 * ch +: 8], dram_rd_data[320 * ch +: 320], edge_index,
                           offered_rd_version[ch] == model.version ? offered_rd_errors[ch] : -1);
        line.slot = advances[ch] + 2;
        rd_lines[ch].push_back(line);
        rd_waiting[ch] = 1'b1;
        last_accept_rd[ch] = edge_index;
      end
      if (rd_arrived[ch] > 2) fail($sformatf("ch%0d bench model holds %0d read lines at the output", ch, rd_arrived[ch]));
      stall[ch] = rd_arrived[ch] >= 2;
    end

    if (flush) begin
      flush_after_reset();
      core_phase = PHASE_RESET;
    end
    plan_inputs({unit_wr_valid & unit_wr_ready}, {dram_rd_valid & dram_rd_ready});
  endfunction

  // Region for a new line: any usable region of the pool
  function bit pick_region(output bit [7:0] region);
    for (int attempt = 0; attempt < 8 && pool.size() > 0; attempt++) begin
      region = pool[below(pool.size())];
      if (model.region_usable(region)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Error injection: kind 0 one data device, 1 one check device, 2 two
  // devices, 3 several devices over codewords, 4 one bit.
  function bit [319:0] inject(int ch, bit [63:0] map_entry, bit [319:0] line, output int symbols);
    int kind;
    int codeword;
    int device;
    int other;
    bit [7:0] flip;
    kind = error_kind >= 0 ? error_kind : below(5);
    codeword = below(4);
    device = error_device[ch];
    error_device[ch] = (error_device[ch] + 1) % 10;
    flip = 8'h01 + below(255);
    symbols = -1;
    case (kind)
      0: begin
        line[80 * codeword + 8 * device +: 8] ^= flip;
        symbols = 1;
      end
      1: begin
        for (int k = 0; k < 10; k++)
          if (entry_perm(map_entry, k) == 8 + (device % 2)) device = k;
        line[80 * codeword + 8 * device +: 8] ^= flip;
        symbols = 1;
      end
      2: begin
        other = (device + 1 + below(9)) % 10;
        line[80 * codeword + 8 * device +: 8] ^= flip;
        line[80 * codeword + 8 * other +: 8] ^= 8'h01 + below(255);
        symbols = 2;
      end
      3: begin
        for (int c = 0; c < 4; c++)
          for (int k = 0; k < 10; k++)
            if (chance(30)) line[80 * c + 8 * k +: 8] ^= random64();
      end
      default: begin
        other = 80 * codeword + 8 * device + below(8);
        line[other] = !line[other];
        symbols = 1;
      end
    endcase
    return line;
  endfunction

  // Loopback lines: 0 clean, 1 one device, 2 two devices of one codeword
  function bit [319:0] corrupt_loopback(int ch, bit [319:0] line, int errors);
    int codeword;
    int device;
    codeword = error_device[ch] % 4;
    device = error_device[ch];
    if (errors >= 1) line[80 * codeword + 8 * device +: 8] ^= 8'h01 + below(255);
    if (errors >= 2) line[80 * codeword + 8 * ((device + 5) % 10) +: 8] ^= 8'h01 + below(255);
    if (errors >= 1) error_device[ch] = (error_device[ch] + 1) % 10;
    return line;
  endfunction

  function void plan_inputs(bit [3:0] accepted_wr, bit [3:0] accepted_rd);
    bit [7:0] region;
    bit [255:0] data;
    int symbols;
    int position;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      // unit write
      if (!plan_wr_valid[ch] || accepted_wr[ch]) begin
        if (core_phase != PHASE_OFF && chance(write_percent[ch]) && pick_region(region)) begin
          plan_wr_valid[ch] = 1'b1;
          plan_wr_region[ch] = region;
          plan_wr_data[ch] = random256();
        end else begin
          plan_wr_valid[ch] = 1'b0;
          if (junk_inputs && !quiet) begin
            plan_wr_region[ch] = random64();
            plan_wr_data[ch] = random256();
          end
        end
      end

      // DRAM read return
      if (!plan_rd_valid[ch] || accepted_rd[ch]) begin
        if (read_run_left[ch] == 0) begin
          read_run_on[ch] = chance(read_percent[ch]);
          read_run_left[ch] = 1 + below(read_run[ch]);
        end
        read_run_left[ch]--;
        plan_rd_valid[ch] = 1'b0;
        plan_rd_errors[ch] = -1;
        plan_rd_version[ch] = model.version;
        if (core_phase != PHASE_OFF && read_run_on[ch] && read_percent[ch] > 0) begin
          if (read_mode == READ_LOOPBACK) begin
            if (loop_line.size() > 0) begin
              plan_rd_valid[ch] = 1'b1;
              plan_rd_region[ch] = loop_region.pop_front();
              plan_rd_data[ch] = loop_line.pop_front();
              plan_rd_errors[ch] = loop_errors.size() > 0 ? loop_errors.pop_front() : 0;
              plan_rd_data[ch] = corrupt_loopback(ch, plan_rd_data[ch], plan_rd_errors[ch]);
              if (!model.region_usable(plan_rd_region[ch])) plan_rd_valid[ch] = 1'b0;
            end
          end else if (pick_region(region)) begin
            plan_rd_valid[ch] = 1'b1;
            plan_rd_region[ch] = region;
            if (read_mode == READ_RAW) begin
              plan_rd_data[ch] = random320();
            end else if (read_mode == READ_SPARSE) begin
              plan_rd_data[ch] = '0;
              for (int c = 0; c < 4; c++) begin
                position = 80 * c + 8 * below(10);
                plan_rd_data[ch][position +: 8] = 8'h01 + below(255);
              end
            end else begin
              data = random256();
              plan_rd_data[ch] = model.write_line(region, data, 1'b0);
              plan_rd_errors[ch] = 0;
              if (chance(error_percent)) begin
                plan_rd_data[ch] = inject(ch, model.region_map[region], plan_rd_data[ch], symbols);
                plan_rd_errors[ch] = symbols;
              end
            end
          end
        end
        if (!plan_rd_valid[ch] && junk_inputs && !quiet) begin
          plan_rd_region[ch] = random64();
          plan_rd_data[ch] = random320();
        end
      end

      // output readies
      if (unit_ready_left[ch] == 0) begin
        plan_unit_ready[ch] = chance(unit_ready_percent[ch]);
        unit_ready_left[ch] = 1 + below(ready_run);
      end
      unit_ready_left[ch]--;
      if (dram_ready_left[ch] == 0) begin
        plan_dram_ready[ch] = chance(dram_ready_percent[ch]);
        dram_ready_left[ch] = 1 + below(ready_run);
      end
      dram_ready_left[ch]--;
    end
    if (!quiet) plan_scan = random64();
  endfunction

  // Traffic control
  function void set_traffic(int writes, int reads, int unit_ready, int dram_ready);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      write_percent[ch] = writes;
      read_percent[ch] = reads;
      unit_ready_percent[ch] = unit_ready;
      dram_ready_percent[ch] = dram_ready;
      unit_ready_left[ch] = 0;
      dram_ready_left[ch] = 0;
      read_run_left[ch] = 0;
    end
  endfunction

  task automatic cycles(int count);
    repeat (count) @(core_planned);
  endtask

  function int lines_in_flight();
    int total;
    total = 0;
    for (int ch = 0; ch < CHANNELS; ch++) total += wr_lines[ch].size() + rd_lines[ch].size();
    return total;
  endfunction

  function bit offers_pending();
    for (int ch = 0; ch < CHANNELS; ch++)
      if (plan_wr_valid[ch] || plan_rd_valid[ch] || unit_wr_valid[ch] || dram_rd_valid[ch]) return 1'b1;
    return 1'b0;
  endfunction

  // Stop new traffic and wait until every line has left
  task automatic drain();
    int waited;
    set_traffic(0, 0, 100, 100);
    waited = 0;
    while ((lines_in_flight() > 0 || offers_pending()) && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 3000) fail($sformatf("drain: %0d lines still in flight", lines_in_flight()));
    cycles(4);
  endtask

  // Register side: requests change a quarter period after a clk_reg edge and
  // the firmware samples a quarter period before the next one.
  task automatic reg_edge();
    @(posedge clk_reg);
    #(reg_period * 0.25);
  endtask

  task automatic reg_sample();
    @(posedge clk_reg);
    #(reg_period * 0.75);
  endtask

  function bit access_allowed(bit write, bit [7:0] address);
    if (address == ADDR_CONTROL || (address >= ADDR_STAGE && address < ADDR_STAGE + 8) || address == ADDR_COMMIT)
      return 1'b1;
    if (address >= 8'h20 && address < 8'h30 && address[1:0] == 2'd0) return 1'b1;
    if (write) return 1'b0;
    return address == ADDR_ID || (address >= 8'h20 && address < 8'h30 && address[1:0] == 2'd1);
  endfunction

  function bit [31:0] expected_read(bit [7:0] address);
    if (address == ADDR_ID) return ID_VALUE;
    if (address == ADDR_CONTROL) return {24'h0, control_value};
    if (address >= 8'h20 && address < 8'h30 && address[1:0] == 2'd0) return model.err_count[address[3:2]];
    if (address >= 8'h20 && address < 8'h30 && address[1:0] == 2'd1) return {24'h0, model.err_region[address[3:2]]};
    return 32'h0;
  endfunction

  // One four-phase request. done is low when a clk_reg reset cut it short.
  // excused is set when a core reset came near enough that reg_error may be
  // high for that reason alone. The request itself runs in the firmware
  // process below, which keeps its body in one place.
  bit fw_write;
  bit [7:0] fw_address;
  bit [31:0] fw_wdata;
  int fw_limit;
  bit [31:0] fw_rdata;
  bit fw_error;
  bit fw_done;
  bit fw_excused;
  int fw_posted = 0;
  int fw_completed = 0;

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit done, output bit excused,
                            input int limit = 4000);
    int serial;
    if (fw_posted != fw_completed) fail("bench: two register requests at once");
    fw_write = write;
    fw_address = address;
    fw_wdata = wdata;
    fw_limit = limit;
    fw_posted++;
    serial = fw_posted;
    wait (fw_completed == serial);
    rdata = fw_rdata;
    error = fw_error;
    done = fw_done;
    excused = fw_excused;
  endtask

  initial begin
    realtime start;
    int waited;
    bit cut;
    wait (reg_period > 0.0);
    forever begin
      wait (fw_posted != fw_completed);
      fw_rdata = '0;
      fw_error = 1'b0;
      fw_done = 1'b0;
      fw_excused = 1'b0;
      reg_edge();
      if (rst_reg_n === 1'b1) begin
        start = $realtime;
        reg_req = 1'b1;
        reg_write = fw_write;
        reg_addr = fw_address;
        reg_wdata = fw_wdata;
        if (fw_write && fw_address == ADDR_COMMIT) begin
          commit_req_open = 1'b1;
          for (int ch = 0; ch < CHANNELS; ch++) claim_cycles[ch] = 0;
        end

        waited = 0;
        cut = 1'b0;
        do begin
          reg_sample();
          waited++;
          if (rst_reg_n !== 1'b1) cut = 1'b1;
        end while (reg_ack !== 1'b1 && !cut && waited < fw_limit);
        if (!cut && waited >= fw_limit)
          fail($sformatf("register request to %h got no reg_ack in %0d cycles", fw_address, fw_limit));
        fw_rdata = reg_rdata;
        fw_error = reg_error;
        fw_done = !cut && waited < fw_limit;

        // a core reset that asserted during the request, or ended just before it
        if (core_fall_time >= start - 12 * reg_period && core_fall_time <= $realtime) fw_excused = 1'b1;
        if (core_rise_time >= start - 12 * reg_period) fw_excused = 1'b1;
        if (rst_core_n !== 1'b1) fw_excused = 1'b1;
        if (fw_done && core_fall_time >= start && $realtime - core_fall_time > 5 * reg_period && fw_error !== 1'b1)
          fail($sformatf("request to %h open when rst_core_n asserted ended without reg_error", fw_address));
        if (fw_done) commit_req_open = 1'b0;

        // firmware may take a few cycles to drop the request
        if (fw_done) repeat (below(4)) reg_edge();
        reg_edge();
        reg_req = 1'b0;
        reg_write = random64() & 64'h1;
        reg_addr = 8'(random64());
        reg_wdata = random32();
        if (fw_done) begin
          waited = 0;
          do begin
            reg_sample();
            waited++;
          end while (reg_ack !== 1'b0 && rst_reg_n === 1'b1 && waited < 100);
          if (waited >= 100) fail($sformatf("reg_ack for %h stayed high after reg_req fell", fw_address));
        end
      end
      fw_completed = fw_posted;
    end
  end

  // Register access that must succeed, repeated if a core reset excuses an error
  task automatic do_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit done;
    bit excused;
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_access(1'b1, address, data, rdata, error, done, excused);
      if (done && error === access_allowed(1'b1, address) && !(error && excused))
        fail($sformatf("write of %h to %h: reg_error %b", data, address, error));
      if (!done || !(error && excused)) break;
    end
    if (done && !error) begin
      if (address == ADDR_CONTROL) control_value = data[7:0];
      if (address >= ADDR_STAGE && address < ADDR_STAGE + 8) begin
        stage_word[address - ADDR_STAGE] = data;
        stage_known[address - ADDR_STAGE] = 1'b1;
      end
      if (address >= 8'h20 && address < 8'h30 && address[1:0] == 2'd0) model.clear_channel(address[3:2]);
    end
  endtask

  task automatic do_read_check(bit [7:0] address);
    bit [31:0] rdata;
    bit error;
    bit done;
    bit excused;
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_access(1'b0, address, random32(), rdata, error, done, excused);
      if (!done || !(error && excused)) break;
    end
    if (!done) return;
    if (error !== !access_allowed(1'b0, address)) begin
      fail($sformatf("read of %h: reg_error %b", address, error));
    end else if (!error && rdata !== expected_read(address)) begin
      fail($sformatf("read of %h: expected %h seen %h", address, expected_read(address), rdata));
    end
  endtask

  task automatic check_error_registers();
    for (int p = 0; p < CHANNELS; p++) begin
      read_register_check(8'(ADDR_ERR_COUNT + 4 * p));
      read_register_check(8'(ADDR_ERR_REGION + 4 * p));
    end
  endtask

  // Table writes
  task automatic do_stage(bit [255:0] word, int words);
    for (int w = 0; w < words; w++)
      if (!stage_known[w] || stage_word[w] != word[32 * w +: 32]) do_write(8'(ADDR_STAGE + w), word[32 * w +: 32]);
  endtask

  // Returns 1 when the commit was acknowledged without error. A commit cut by
  // a reset stays pending in the model, old or new per channel, until it is
  // repeated.
  task automatic do_commit(bit map, bit [1:0] macro, bit [7:0] address, bit [255:0] word, output bit ok);
    bit [31:0] rdata;
    bit error;
    bit done;
    bit excused;
    bit [2:0] target;
    target = map ? 3'd4 : {1'b0, macro};
    ok = 1'b0;
    for (int attempt = 0; attempt < 4 && !ok; attempt++) begin
      do_stage(word, map ? 2 : 8);
      if (!model.pending || model.pending_map != map || model.pending_address != address
          || model.pending_macro != macro || model.pending_word != word) begin
        if (model.pending) fail("bench: a second commit started while one is unresolved");
        model.begin_commit(map, macro, address, word);
        for (int ch = 0; ch < CHANNELS; ch++) begin
          max_old_slot[ch] = -1;
          min_new_slot[ch] = 64'sh7FFF_FFFF_FFFF_FFFF;
        end
      end
      reg_access(1'b1, ADDR_COMMIT, {21'h0, target, address}, rdata, error, done, excused);
      if (done && !error) begin
        model.finish_commit();
        ok = 1'b1;
      end else if (done && error && !excused) begin
        fail($sformatf("commit to %0s %0d address %0d: reg_error", map ? "region map" : "macro", macro, address));
        break;
      end else if (!done) begin
        break;
      end
    end
  endtask

  // Firmware operations, carried out one at a time by the firmware process
  // so that their bodies stand once in the compiled bench
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_STAGE = 2;
  localparam int OP_COMMIT = 3;
  int op_kind;
  bit [7:0] op_address;
  bit [255:0] op_word;
  int op_words;
  bit op_map;
  bit [1:0] op_macro;
  bit op_ok;
  int op_posted = 0;
  int op_completed = 0;

  task automatic firmware(int kind, bit [7:0] address, bit [255:0] word, int words, bit map, bit [1:0] macro,
                          output bit ok);
    int serial;
    if (op_posted != op_completed) fail("bench: two firmware operations at once");
    op_kind = kind;
    op_address = address;
    op_word = word;
    op_words = words;
    op_map = map;
    op_macro = macro;
    op_posted++;
    serial = op_posted;
    wait (op_completed == serial);
    ok = op_ok;
  endtask

  initial begin
    forever begin
      wait (op_posted != op_completed);
      op_ok = 1'b1;
      case (op_kind)
        OP_WRITE: do_write(op_address, op_word[31:0]);
        OP_READ: do_read_check(op_address);
        OP_STAGE: do_stage(op_word, op_words);
        default: do_commit(op_map, op_macro, op_address, op_word, op_ok);
      endcase
      op_completed = op_posted;
    end
  end

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit ok;
    firmware(OP_WRITE, address, {224'h0, data}, 1, 1'b0, 2'd0, ok);
  endtask

  task automatic read_register_check(bit [7:0] address);
    bit ok;
    firmware(OP_READ, address, '0, 0, 1'b0, 2'd0, ok);
  endtask

  task automatic stage(bit [255:0] word, int words);
    bit ok;
    firmware(OP_STAGE, 8'h00, word, words, 1'b0, 2'd0, ok);
  endtask

  task automatic commit(bit map, bit [1:0] macro, bit [7:0] address, bit [255:0] word, output bit ok);
    firmware(OP_COMMIT, address, word, 0, map, macro, ok);
  endtask

  task automatic commit_required(bit map, bit [1:0] macro, bit [7:0] address, bit [255:0] word);
    bit ok;
    commit(map, macro, address, word, ok);
    if (!ok) fail($sformatf("commit to %0s address %0d did not complete", map ? "region map" : "matrix", address));
  endtask

  task automatic load_matrix(bit [5:0] variant, matrix_t h);
    variant_rs[variant] = 1'b0;
    for (int m = 0; m < 4; m++) commit_required(1'b0, m, variant, matrix_word(h, m));
  endtask

  task automatic load_code(bit [5:0] variant, code_t code);
    load_matrix(variant, derive_matrix(code));
    variant_code[variant] = code;
    variant_rs[variant] = 1'b1;
  endtask

  task automatic load_region(bit [7:0] region, bit [63:0] map_entry);
    commit_required(1'b1, 0, region, {192'h0, map_entry});
  endtask

  function code_t random_code();
    code_t code;
    code.poly = primitive_poly(below(8));
    code.first_root = below(255);
    code.reversed = below(2);
    code.swapped = below(2);
    return code;
  endfunction

  function matrix_t random_matrix();
    matrix_t h;
    for (int row = 0; row < 16; row++) h[row] = random64();
    return h;
  endfunction

  function perm_t random_perm();
    perm_t perm;
    int j;
    bit [3:0] swap;
    for (int k = 0; k < 10; k++) perm[k] = k;
    for (int k = 9; k > 0; k--) begin
      j = below(k + 1);
      swap = perm[k];
      perm[k] = perm[j];
      perm[j] = swap;
    end
    return perm;
  endfunction

  function perm_t bad_perm();
    perm_t perm;
    for (int k = 0; k < 10; k++) perm[k] = chance(30) ? 4'd10 + below(6) : below(10);
    return perm;
  endfunction

  // Distinct random table addresses
  function bit [5:0] fresh_variant();
    bit [5:0] v;
    do v = below(64); while (variant_taken[v]);
    variant_taken[v] = 1'b1;
    return v;
  endfunction

  function bit [7:0] fresh_region();
    bit [7:0] r;
    do r = below(256); while (region_taken[r]);
    region_taken[r] = 1'b1;
    return r;
  endfunction

  // Load RS variants and regions over them, and put the regions in the pool
  bit [5:0] variants [$];
  task automatic setup_tables(int codes, int randoms, int regions, bit bad);
    bit [5:0] v;
    bit [7:0] r;
    for (int i = 0; i < codes; i++) begin
      v = fresh_variant();
      load_code(v, random_code());
      variants.push_back(v);
    end
    for (int i = 0; i < randoms; i++) begin
      v = fresh_variant();
      load_matrix(v, random_matrix());
      variants.push_back(v);
    end
    for (int i = 0; i < regions; i++) begin
      r = fresh_region();
      load_region(r, make_entry(bad ? bad_perm() : random_perm(), variants[i % variants.size()]));
      pool.push_back(r);
    end
  endtask

  // Resets, driven like the other inputs a quarter period after an edge
  task automatic core_reset(int length);
    @(posedge clk_core);
    #(core_period * 0.25);
    rst_core_n = 1'b0;
    core_fall_time = $realtime;
    fall_edge = edge_count;
    reset_seen = 1'b0;
    if (core_phase != PHASE_OFF) core_phase = PHASE_FALL;
    repeat (length) @(posedge clk_core);
    #(core_period * 0.25);
    rst_core_n = 1'b1;
    core_rise_time = $realtime;
    release_edge = edge_count;
    if (core_phase == PHASE_FALL && !reset_seen) fail("rst_core_n released before the readies fell");
  endtask

  task automatic reg_reset(int length);
    reg_edge();
    rst_reg_n = 1'b0;
    repeat (length) @(posedge clk_reg);
    #(reg_period * 0.25);
    rst_reg_n = 1'b1;
  endtask

  // Register-side monitor
  bit reg_judged;
  bit last_req;
  bit last_ack;
  bit [31:0] last_rdata;
  bit last_error;
  int reg_reset_cycles;
  initial begin
    reg_judged = 1'b0;
    last_req = 1'b0;
    last_ack = 1'b0;
    reg_reset_cycles = 0;
    wait (reg_period > 0.0);
    forever begin
      reg_sample();
      if (rst_reg_n !== 1'b1) begin
        reg_reset_cycles++;
        if (reg_judged && reg_reset_cycles > 4 && (reg_ack !== 1'b0 || reg_error !== 1'b0))
          fail($sformatf("reg_ack %b reg_error %b still high %0d cycles into rst_reg_n", reg_ack, reg_error,
                         reg_reset_cycles));
        last_ack = 1'b0;
        last_req = 1'b0;
        continue;
      end
      if (reg_reset_cycles > 0 && reg_judged && reg_ack !== 1'b0)
        fail("reg_ack high right after rst_reg_n");
      reg_reset_cycles = 0;
      if (!reg_judged) continue;
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_error)) fail("reg_error unknown while reg_ack is high");
      if (reg_ack === 1'b1 && !last_ack && !reg_req) fail("reg_ack rose while reg_req is low");
      if (reg_ack === 1'b0 && last_ack && reg_req) fail("reg_ack fell while reg_req is high");
      if (reg_ack === 1'b1 && last_ack && (reg_rdata !== last_rdata || reg_error !== last_error))
        fail("reg_rdata or reg_error changed while reg_ack is high");
      last_ack = reg_ack === 1'b1;
      last_req = reg_req;
      last_rdata = reg_rdata;
      last_error = reg_error;
    end
  end

  // Assertions on the ports
  bit sva_on = 1'b0;
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : port_rules
    poison_only_with_valid: assert property (@(posedge clk_core) disable iff (!sva_on || core_phase != PHASE_RUN)
      !unit_rd_valid[ch] |-> !unit_rd_poison[ch])
      else fail($sformatf("ch%0d unit_rd_poison high without unit_rd_valid", ch));

    read_line_held: assert property (@(posedge clk_core) disable iff (!sva_on || core_phase != PHASE_RUN)
      unit_rd_valid[ch] && !unit_rd_ready[ch] |=>
        unit_rd_valid[ch] && $stable(unit_rd_data[256 * ch +: 256]) && $stable(unit_rd_poison[ch]))
      else fail($sformatf("ch%0d unit read line withdrawn or changed before it was taken", ch));

    write_line_held: assert property (@(posedge clk_core) disable iff (!sva_on || core_phase != PHASE_RUN)
      dram_wr_valid[ch] && !dram_wr_ready[ch] |=> dram_wr_valid[ch] && $stable(dram_wr_data[320 * ch +: 320]))
      else fail($sformatf("ch%0d DRAM write line withdrawn or changed before it was taken", ch));

    controls_known: assert property (@(posedge clk_core) disable iff (!sva_on || core_phase != PHASE_RUN)
      !$isunknown({unit_wr_ready[ch], dram_rd_ready[ch], unit_rd_valid[ch], unit_rd_poison[ch], dram_wr_valid[ch]}))
      else fail($sformatf("ch%0d control output unknown", ch));
  end

  // Power-up: both resets from the start, released after length cycles of
  // their own clocks.
  task automatic power_up(int length);
    fork
      begin
        repeat (length) @(posedge clk_reg);
        #(reg_period * 0.25);
        rst_reg_n = 1'b1;
      end
      begin
        repeat (length) @(posedge clk_core);
        #(core_period * 0.25);
        rst_core_n = 1'b1;
        core_rise_time = $realtime;
      end
    join
    repeat (4) @(posedge clk_reg);
    reg_judged = 1'b1;
    repeat (RELEASE_EDGES + 1) @(posedge clk_core);
    clear_port_model();
    @(core_planned);
    core_phase = PHASE_RUN;
    sva_on = 1'b1;
  endtask

  // Tests
  // Model checks against hand-worked cases and against each other
  task automatic model_self_test();
    bit [63:0] samples [$];
    perm_t perm;
    bit [63:0] map_entry;
    bit [79:0] logical;
    bit [79:0] devices;
    int mismatches;
    mismatches = 0;

    // GF(2^8) product from the AES field, {57} x {83} = {C1}
    if (gf_mul(8'h57, 8'h83, 9'h11B) != 8'hC1) mismatches++;
    if (gf_mul(8'h80, 8'h02, 9'h11D) != 8'h1D) mismatches++;

    for (int i = 0; i < 12; i++) samples.push_back(random64());
    samples.push_back(64'h0);
    samples.push_back('1);
    for (int i = 0; i < 8; i++) samples.push_back(64'h1 << (8 * i + i));
    for (int i = 0; i < 3; i++) mismatches += self_test(random_code(), samples);

    // permutation both ways, with a bijective table
    perm = random_perm();
    map_entry = make_entry(perm, 6'd5);
    logical = {random64(), random64()};
    if (unpermute(map_entry, permute(map_entry, logical)) != logical) mismatches++;
    if (entry_variant(map_entry) != 6'd5) mismatches++;

    // value above 9 drives zero, two devices naming one symbol are ORed
    for (int k = 0; k < 10; k++) perm[k] = k;
    perm[3] = 4'd12;
    perm[7] = 4'd2;
    map_entry = make_entry(perm, 6'd0);
    logical = 80'h0909_0807_0605_0403_0201;
    devices = permute(map_entry, logical);
    if (devices[8 * 3 +: 8] != 8'h00 || devices[8 * 7 +: 8] != 8'h03) mismatches++;
    devices = 80'h0A09_4008_0706_1004_0302;
    logical = unpermute(map_entry, devices);
    if (logical[8 * 2 +: 8] != (8'h04 | 8'h40) || logical[8 * 3 +: 8] != 8'h00 || logical[8 * 7 +: 8] != 8'h00)
      mismatches++;

    if (mismatches != 0) fail($sformatf("model self test: %0d mismatches", mismatches));
  endtask

  function void print_figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  task automatic test_workload();
    real bytes_per_cycle;
    longint window;
    watchdog_us = 80.0;
    power_up(20);
    setup_tables(4, 0, 12, 1'b0);
    junk_inputs = 1'b0;
    rs_crosscheck = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      write_percent[ch] = 100;
      read_percent[ch] = 50;
      read_run[ch] = 8;
    end
    cycles(300);

    window = 4000;
    measured_lines = 0;
    measuring = 1'b1;
    print_figure("workload_start_ns", $realtime / 1ns);
    cycles(window);
    measuring = 1'b0;
    print_figure("workload_end_ns", $realtime / 1ns);
    bytes_per_cycle = real'(measured_lines) * 32.0 / real'(window);
    print_figure("bytes_per_cycle", bytes_per_cycle);
    if (bytes_per_cycle < 102.4) fail($sformatf("throughput %0.2f bytes a cycle is below 102.4", bytes_per_cycle));
    drain();
    if (nominal_writes != lines_written || nominal_reads != lines_read)
      fail($sformatf("with both outputs ready, %0d of %0d writes left at 5 cycles and %0d of %0d reads at 6",
                     nominal_writes, lines_written, nominal_reads, lines_read));
    check_error_registers();
  endtask

  task automatic test_idle();
    bit [5:0] variant;
    bit [7:0] region;
    watchdog_us = 60.0;
    power_up(20);
    setup_tables(2, 0, 6, 1'b0);
    drain();
    quiet = 1'b1;
    cycles(50);
    print_figure("idle_start_ns", $realtime / 1ns);
    cycles(5000);
    print_figure("idle_end_ns", $realtime / 1ns);
    quiet = 1'b0;

    // tables loaded while every channel is idle, then traffic on them
    variant = fresh_variant();
    load_code(variant, random_code());
    region = fresh_region();
    load_region(region, make_entry(random_perm(), variant));
    pool.delete();
    pool.push_back(region);
    set_traffic(60, 40, 100, 100);
    error_percent = 20;
    cycles(400);
    drain();
    check_error_registers();
  endtask

  task automatic test_backpressure();
    watchdog_us = 80.0;
    power_up(20);
    setup_tables(3, 1, 12, 1'b0);
    error_percent = 10;

    // random readies on both outputs of every channel
    ready_run = 6;
    set_traffic(70, 50, 70, 70);
    cycles(2500);
    ready_run = 2;
    set_traffic(80, 60, 55, 85);
    cycles(1500);
    drain();
    check_error_registers();

    // DRAM write output held through a read burst: reads keep their delay,
    // and unit writes stop once six are outstanding
    note("dram_wr_ready held low through a read burst");
    credit_refusals = 0;
    ready_run = 1;
    set_traffic(100, 70, 100, 0);
    cycles(400);
    if (credit_refusals == 0) fail("unit writes were never refused for six outstanding writes");
    set_traffic(60, 60, 100, 100);
    cycles(200);
    drain();
    check_error_registers();

    $display("stalls at write stages 0-5: %0d %0d %0d %0d %0d %0d", cover_write_stall[0], cover_write_stall[1],
             cover_write_stall[2], cover_write_stall[3], cover_write_stall[4], cover_write_stall[5]);
    $display("stalls at read stages 0-6: %0d %0d %0d %0d %0d %0d %0d", cover_read_stall[0], cover_read_stall[1],
             cover_read_stall[2], cover_read_stall[3], cover_read_stall[4], cover_read_stall[5], cover_read_stall[6]);
    foreach (cover_write_stall[i]) if (cover_write_stall[i] == 0) fail($sformatf("no stall landed on write stage %0d", i));
    foreach (cover_read_stall[i]) if (cover_read_stall[i] == 0) fail($sformatf("no stall landed on read stage %0d", i));
  endtask

  // Read accepted at edge x+7 while the second line reaches the unit read
  // output, edge x+8 held by the stall, a unit write offered from x+8. The
  // write must wait for x+10, after the read has moved on.
  task automatic slot_sequence();
    longint x;
    bit [7:0] region;
    drain();
    ready_run = 1;
    @(core_planned);
    x = plan_edge + 1;
    while (plan_edge <= x + 12) begin
      @(core_planned);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (plan_edge == x || plan_edge == x + 1 || plan_edge == x + 7) begin
          void'(pick_region(region));
          plan_rd_valid[ch] = 1'b1;
          plan_rd_region[ch] = region;
          plan_rd_data[ch] = model.write_line(region, random256(), 1'b0);
          plan_rd_errors[ch] = 0;
          plan_rd_version[ch] = model.version;
        end
        if (plan_edge == x + 8) begin
          void'(pick_region(region));
          plan_wr_valid[ch] = 1'b1;
          plan_wr_region[ch] = region;
          plan_wr_data[ch] = random256();
        end
        plan_unit_ready[ch] = plan_edge != x + 7;
      end
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (last_accept_rd[ch] != x + 7) fail($sformatf("ch%0d slot sequence: read accepted at %0d, not %0d", ch,
                                                      last_accept_rd[ch], x + 7));
      if (last_accept_wr[ch] != x + 10) fail($sformatf("ch%0d slot sequence: write accepted at %0d, not %0d", ch,
                                                       last_accept_wr[ch], x + 10));
    end
    drain();
  endtask

  task automatic test_slots();
    bit [5:0] used;
    bit [5:0] unused;
    bit [5:0] next;
    bit [7:0] region;
    bit [7:0] moved;
    code_t code;
    watchdog_us = 100.0;
    power_up(20);
    setup_tables(3, 0, 8, 1'b0);

    // R2
    note("slot sequence: read, held edge, write");
    slot_sequence();

    // R9: matrix words written under traffic, on an unused variant and then
    // on the variant the traffic uses
    note("matrix commits under traffic");
    used = variants[0];
    region = fresh_region();
    load_region(region, make_entry(random_perm(), used));
    pool.delete();
    pool.push_back(region);
    unused = fresh_variant();
    set_traffic(50, 70, 100, 100);
    cycles(100);
    load_code(unused, random_code());
    code = random_code();
    load_code(used, code);
    cycles(100);

    // R11: region rewrite under traffic, to a variant whose number the old
    // one would OR into something else
    note("region rewrite under traffic");
    for (int attempt = 0; attempt < 8; attempt++) begin
      next = fresh_variant();
      if ((used | next) != next) break;
    end
    load_code(next, random_code());
    load_region(region, make_entry(random_perm(), next));
    cycles(200);
    drain();

    // R4: tables loaded while idle, then traffic
    note("tables loaded while idle");
    cycles(300);
    moved = fresh_region();
    load_region(moved, make_entry(random_perm(), variants[1]));
    pool.push_back(moved);
    set_traffic(60, 60, 100, 100);
    cycles(300);
    drain();
    check_error_registers();
  endtask

  task automatic test_bad_tables();
    perm_t perm;
    bit [7:0] region;
    bit [7:0] one_symbol [$];
    watchdog_us = 60.0;
    power_up(20);
    setup_tables(1, 3, 10, 1'b1);

    // every device dropped, and every device naming one symbol
    for (int k = 0; k < 10; k++) perm[k] = 4'd15;
    region = fresh_region();
    load_region(region, make_entry(perm, variants[1]));
    pool.push_back(region);
    for (int s = 0; s < 10; s++) begin
      for (int k = 0; k < 10; k++) perm[k] = s;
      region = fresh_region();
      load_region(region, make_entry(perm, variants[1 + s % 3]));
      pool.push_back(region);
      one_symbol.push_back(region);
    end

    read_mode = READ_RAW;
    ready_run = 4;
    set_traffic(60, 50, 85, 85);
    cycles(1500);
    drain();
    check_error_registers();

    // One device of each codeword carries data, on the regions where every
    // device names one symbol. A bit of an earlier device must survive the
    // OR with later devices that are zero, which random data seldom tests.
    note("one device a codeword on one-symbol regions");
    pool = one_symbol;
    read_mode = READ_SPARSE;
    ready_run = 1;
    set_traffic(0, 100, 100, 100);
    cycles(600);
    drain();
    check_error_registers();
  endtask

  // Poisoned takes on one channel, for the clear-during-traffic check
  task automatic clear_during_poison(int ch);
    longint poisoned_before;
    longint poisoned_after;
    realtime start;
    bit [31:0] rdata;
    bit error;
    bit done;
    bit excused;
    set_traffic(0, 0, 100, 100);
    error_percent = 100;
    error_kind = 0;
    read_percent[ch] = 100;
    cycles(50);
    poisoned_before = lines_poisoned;
    start = $realtime;
    reg_access(1'b1, 8'(ADDR_ERR_COUNT + 4 * ch), random32(), rdata, error, done, excused);
    poisoned_after = lines_poisoned;
    cycles(40);
    drain();
    error_kind = -1;

    // the clear landed between the request and the acknowledge
    reg_access(1'b0, 8'(ADDR_ERR_COUNT + 4 * ch), 0, rdata, error, done, excused);
    if (error || rdata < lines_poisoned - poisoned_after || rdata > lines_poisoned - poisoned_before)
      fail($sformatf("ch%0d ERR_COUNT after a clear under poisoned traffic is %0d, expected %0d to %0d",
                     ch, rdata, lines_poisoned - poisoned_after, lines_poisoned - poisoned_before));
    model.err_count[ch] = rdata;
    read_register_check(8'(ADDR_ERR_REGION + 4 * ch));
  endtask

  // A clear and a poisoned line in the same cycle: the line counts once and
  // its region stays. The register port cannot place the clear on a chosen
  // clk_core edge, so each attempt stops the poisoned read returns at the
  // edge where it expects the clear, and the count that remains tells where
  // the clear really fell. The expected edge counts from the second clk_reg
  // edge after reg_req rises, which keeps the drifting phase of clk_reg out
  // of the estimate.
  task automatic clear_meets_poison(int ch);
    bit [7:0] region;
    bit [319:0] line;
    bit [31:0] count;
    bit [31:0] rdata;
    bit error;
    bit done;
    bit excused;
    longint rise_edge;
    longint last_offer;
    longint clear_edge;
    int forward_edges;
    int position;
    int offset;
    int offered;
    int attempts;
    bit met;

    do region = 8'(2 * below(128) + 1); while (region_taken[region]);
    region_taken[region] = 1'b1;
    load_region(region, make_entry(random_perm(), variants[0]));
    drain();

    // the first attempt runs well past the clear to find it
    offset = 40;
    met = 1'b0;
    attempts = 0;
    while (attempts < 12 && !met) begin
      attempts++;
      rise_edge = -1;
      forward_edges = 0;
      offered = 0;
      fork
        reg_access(1'b1, 8'(ADDR_ERR_COUNT + 4 * ch), random32(), rdata, error, done, excused);
        begin
          @(posedge reg_req);
          forward_edges = int'($floor((1.75 * reg_period + ($realtime - core_edge_time)) / core_period));
          rise_edge = edge_count;
        end
        begin
          do begin
            @(core_planned);
            if (!plan_rd_valid[ch]) begin
              line = model.write_line(region, random256(), 1'b0);
              position = 80 * below(4) + 8 * below(10);
              line[position +: 8] ^= 8'h01 + below(255);
              plan_rd_valid[ch] = 1'b1;
              plan_rd_region[ch] = region;
              plan_rd_data[ch] = line;
              plan_rd_errors[ch] = 1;
              plan_rd_version[ch] = model.version;
              offered++;
            end
            last_offer = plan_edge;
          end while (rise_edge < 0 || plan_edge + 6 < rise_edge + forward_edges + offset);
        end
      join
      if (!done || error) fail($sformatf("ch%0d ERR_COUNT clear: done %0d reg_error %0d", ch, done, error));
      cycles(12);
      if (last_accept_rd[ch] != last_offer)
        fail($sformatf("ch%0d last poisoned read accepted at edge %0d, offered for %0d", ch, last_accept_rd[ch],
                       last_offer));

      // count and region left by the lines at and after the clear
      reg_access(1'b0, 8'(ADDR_ERR_COUNT + 4 * ch), random32(), count, error, done, excused);
      if (error || count > offered) begin
        fail($sformatf("ch%0d ERR_COUNT after a clear is %0d with %0d poisoned lines offered", ch, count, offered));
        break;
      end
      model.err_count[ch] = count;
      model.err_region[ch] = count > 0 ? region : 8'd0;
      read_register_check(8'(ADDR_ERR_REGION + 4 * ch));
      met = count == 1;
      if (count == 0) begin
        offset++;
      end else begin
        clear_edge = last_offer + 6 - count + 1;
        offset = int'(clear_edge - rise_edge) - forward_edges;
      end
    end
    if (met) note($sformatf("ch%0d clear met the last poisoned line at attempt %0d", ch, attempts));
    else fail($sformatf("ch%0d no clear of ERR_COUNT met the last poisoned line in 12 attempts", ch));
  endtask

  task automatic test_errors();
    watchdog_us = 100.0;
    power_up(20);
    setup_tables(4, 0, 10, 1'b0);
    rs_crosscheck = 1'b1;

    // every error kind on every device position
    note("error injection");
    error_percent = 60;
    ready_run = 3;
    set_traffic(30, 80, 90, 90);
    cycles(1500);
    drain();
    check_error_registers();

    // lines encoded by the hardware come back clean, with one device wrong,
    // and with two devices of one codeword wrong
    note("loopback of hardware-encoded lines");
    capture_loopback = 1'b1;
    set_traffic(100, 0, 100, 100);
    cycles(120);
    drain();
    capture_loopback = 1'b0;
    for (int i = 0; i < loop_line.size(); i++) loop_errors.push_back(i % 3);
    note($sformatf("%0d lines captured", loop_line.size()));
    if (loop_line.size() < 30) fail("too few hardware-encoded lines captured for the loopback");
    read_mode = READ_LOOPBACK;
    set_traffic(0, 100, 100, 100);
    while (loop_line.size() > 0) cycles(1);
    read_mode = READ_CODEWORD;
    drain();
    check_error_registers();

    // ERR_COUNT cleared while poisoned lines pass
    note("ERR_COUNT clear under poisoned traffic");
    for (int ch = 0; ch < CHANNELS; ch++) clear_during_poison(ch);
    check_error_registers();

    note("ERR_COUNT clear in the cycle of the last poisoned line");
    set_traffic(0, 0, 100, 100);
    for (int ch = 0; ch < CHANNELS; ch++) clear_meets_poison(ch);
    check_error_registers();
  endtask

  task automatic test_registers();
    bit [7:0] region;
    bit [63:0] map_entry;
    bit [5:0] variant;
    bit [255:0] staged;
    bit [31:0] rdata;
    bit error;
    bit done;
    bit excused;
    watchdog_us = 150.0;
    power_up(20);

    // every address read
    note("register map reads");
    for (int a = 0; a < 256; a++) read_register_check(a);

    // a read of COMMIT ignores reg_wdata, whichever target it would name
    for (int target = 0; target < 8; target++) begin
      reg_access(1'b0, ADDR_COMMIT, {21'(random64()), 3'(target), 8'(random64())}, rdata, error, done, excused);
      if (!done || error || rdata !== 32'h0)
        fail($sformatf("read of COMMIT with target %0d in reg_wdata: done %0d reg_error %0d data %h", target, done,
                       error, rdata));
    end

    // CONTROL holds bits 7:0
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    read_register_check(ADDR_CONTROL);
    write_register(ADDR_CONTROL, 32'h0000_0100);
    read_register_check(ADDR_CONTROL);
    write_register(ADDR_CONTROL, 32'h1234_56A5);
    read_register_check(ADDR_CONTROL);

    // Writes that must fail, and reads, change nothing, the staging register
    // included. Every slice clock is forced on, so that a staging word that
    // loads without its write would take the data of these requests.
    note("writes to reserved and read-only addresses");
    setup_tables(2, 0, 4, 1'b0);
    variant = fresh_variant();
    map_entry = make_entry(random_perm(), variant);
    staged = {random64(), random64(), random64(), map_entry};
    stage(staged, 8);
    write_register(ADDR_CONTROL, 32'hFF);
    for (int a = 0; a < 256; a++)
      if (!access_allowed(1'b1, a)) write_register(a, random32());
    read_register_check(ADDR_CONTROL);
    check_error_registers();
    for (int w = 0; w < 8; w++) read_register_check(8'(ADDR_STAGE + w));
    read_register_check(ADDR_COMMIT);

    // Commit from the staging left before those requests, as matrix word 0
    // of a new variant and as the region entry, then traffic on it. The
    // other three words are staged afresh.
    commit_required(1'b0, 2'd0, variant, staged);
    region = fresh_region();
    load_region(region, map_entry);
    for (int m = 1; m < 4; m++) commit_required(1'b0, 2'(m), variant, random256());
    pool.push_back(region);
    error_percent = 20;
    set_traffic(50, 50, 100, 100);
    cycles(300);

    // region rewrite under traffic, clocks back under gating
    write_register(ADDR_CONTROL, 32'h0);
    load_region(region, make_entry(random_perm(), variants[0]));
    cycles(300);
    drain();
    check_error_registers();

    // clears
    for (int p = 0; p < CHANNELS; p++) write_register(8'(ADDR_ERR_COUNT + 4 * p), random32());
    check_error_registers();
  endtask

  // Resets in mid-traffic, with valid held through them
  task automatic core_reset_in_traffic(bit control_last);
    // Staging that no commit asked for, so that a commit the reset starts on
    // its own would show in the tables. The last word also looks like a
    // commit of an entry in use, in case a stray commit takes its fields.
    for (int w = 0; w < 7; w++) write_register(8'(ADDR_STAGE + w), random32());
    if (chance(50)) write_register(ADDR_STAGE + 7, {random64() >> 11, 3'd4, pool[below(pool.size())]});
    else write_register(ADDR_STAGE + 7, {random64() >> 11, 1'b0, 2'(below(4)), 2'b00, variants[below(variants.size())]});

    // or a CONTROL write as the last request, which a replay after the
    // reset would show
    if (control_last) write_register(ADDR_CONTROL, 32'h80 | random64());
    set_traffic(100, 50, 100, 100);
    error_percent = 30;
    cycles(100 + below(100));
    set_traffic(100, 100, 100, 100);
    cycles(8);
    core_reset(10);
    cycles(40);
    set_traffic(100, 50, 100, 100);
    cycles(60);
    drain();
    read_register_check(ADDR_CONTROL);
    check_error_registers();
  endtask

  task automatic reg_reset_in_traffic();
    bit [31:0] rdata;
    bit error;
    bit done;
    bit excused;
    set_traffic(70, 50, 100, 100);
    error_percent = 30;
    cycles(50);

    // cut in the middle of a request
    fork
      begin
        reg_access(1'b1, ADDR_CONTROL, 32'h3C, rdata, error, done, excused);
        if (done && !error) control_value = 8'h3C;
      end
      begin
        repeat (2 + below(4)) reg_edge();
        reg_reset(10);
      end
    join

    // a request raised in the first clk_reg cycle after the reset
    write_register(ADDR_CONTROL, 32'hC3);
    read_register_check(ADDR_CONTROL);
    read_register_check(ADDR_ID);

    // with the port idle: the last request was a counter clear, which a
    // register side that replayed its held request would repeat
    drain();
    write_register(8'(ADDR_ERR_COUNT + 4 * below(CHANNELS)), random32());
    set_traffic(70, 50, 100, 100);
    cycles(200);
    reg_reset(10);
    repeat (20) reg_edge();
    drain();
    check_error_registers();
  endtask

  // R6: clk_reg reset while a commit waits on a stalled channel; the next
  // request must not complete with the old acknowledge
  task automatic reg_reset_during_stalled_commit();
    bit [7:0] region;
    bit [63:0] map_entry;
    bit ok;
    region = pool[0];
    map_entry = make_entry(random_perm(), variants[1]);
    set_traffic(40, 60, 100, 100);
    unit_ready_percent[0] = 0;
    cycles(60);
    if (!stall[0]) fail("channel 0 did not stall for the commit test");
    stage({192'h0, map_entry}, 2);
    fork
      commit(1'b1, 0, region, {192'h0, map_entry}, ok);
      begin
        repeat (8) reg_edge();
        reg_reset(10);
      end
    join
    if (ok) fail("the commit on a stalled channel completed before the clk_reg reset");
    fork
      write_register(ADDR_CONTROL, 32'h5A);
      begin
        repeat (30) reg_edge();
        unit_ready_percent[0] = 100;
      end
    join
    // the old commit had been taken, so it is complete once the new request is
    if (model.pending) model.finish_commit();
    read_register_check(ADDR_CONTROL);
    set_traffic(50, 50, 100, 100);
    cycles(150);
    load_region(pool[1], make_entry(random_perm(), variants[0]));
    cycles(150);
    drain();
  endtask

  // Core reset while a commit waits for a slot that read returns keep full
  task automatic core_reset_during_waiting_commit();
    bit [7:0] region;
    bit [63:0] map_entry;
    bit [31:0] rdata;
    bit error;
    bit done;
    bit excused;
    region = pool[2];
    map_entry = make_entry(random_perm(), variants[1]);
    set_traffic(30, 0, 100, 100);
    read_percent[1] = 100;
    read_run[1] = 1;
    cycles(30);
    stage({192'h0, map_entry}, 2);
    model.begin_commit(1'b1, 0, region, {192'h0, map_entry});
    for (int ch = 0; ch < CHANNELS; ch++) begin
      max_old_slot[ch] = -1;
      min_new_slot[ch] = 64'sh7FFF_FFFF_FFFF_FFFF;
    end
    fork
      reg_access(1'b1, ADDR_COMMIT, {21'h0, 3'd4, region}, rdata, error, done, excused);
      begin
        repeat (12) reg_edge();
        core_reset(10);
      end
    join
    if (!done || error !== 1'b1) fail("a commit open across rst_core_n did not end with reg_error");

    // With the slot still taken by read returns, a core side that took the
    // request again would be busy now and leave the next request waiting.
    reg_access(1'b0, ADDR_ID, random32(), rdata, error, done, excused, 200);
    if (!done || error || rdata !== ID_VALUE)
      fail($sformatf("ID read after a cut commit: done %0d reg_error %0d data %h", done, error, rdata));

    // the entry is old or new per channel until the repeat, and never anything else
    set_traffic(50, 50, 100, 100);
    read_run[1] = 1;
    cycles(200);
    commit_required(1'b1, 0, region, {192'h0, map_entry});
    cycles(100);
    drain();
  endtask

  task automatic test_resets();
    watchdog_us = 120.0;
    power_up(10);
    setup_tables(2, 0, 6, 1'b0);
    for (int i = 0; i < 3; i++) begin
      note("rst_core_n in traffic");
      core_reset_in_traffic(i != 1);
    end
    for (int i = 0; i < 2; i++) begin
      note("rst_reg_n in traffic");
      reg_reset_in_traffic();
    end
    note("rst_reg_n during a stalled commit");
    reg_reset_during_stalled_commit();
    note("rst_core_n during a commit that waits for a slot");
    core_reset_during_waiting_commit();
    check_error_registers();
  endtask

  // Resets at minimum length at each cycle of a register transfer
  event request_raised;
  task automatic test_reset_sweep();
    bit [31:0] rdata;
    bit error;
    bit done;
    bit excused;
    bit [7:0] control_request;
    int control_outcome;
    bit [7:0] region;
    bit [63:0] map_entry;
    bit ok;
    bit busy;
    watchdog_us = 150.0;
    power_up(10);
    setup_tables(2, 0, 6, 1'b0);
    set_traffic(30, 30, 100, 100);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 10; offset++) begin
        note($sformatf("%0s reset %0d cycles into a %0s", kind == 0 ? "core" : kind == 1 ? "clk_reg" : "both",
                       offset, offset % 2 == 0 ? "commit" : "CONTROL write"));
        region = pool[offset % pool.size()];
        map_entry = make_entry(random_perm(), variants[offset % 2]);
        if (offset % 2 == 0) stage({192'h0, map_entry}, 2);
        busy = 1'b1;
        fork
          begin
            if (offset % 2 == 0) begin
              commit(1'b1, 0, region, {192'h0, map_entry}, ok);
            end else begin
              control_request = 8'h10 + offset;
              reg_access(1'b1, ADDR_CONTROL, {24'h0, control_request}, rdata, error, done, excused);
              control_outcome = !done ? 2 : error ? 1 : 0;
            end
            busy = 1'b0;
          end
          begin
            @(posedge reg_req);
            repeat (offset) @(posedge clk_reg);
            #(reg_period * 0.25);
            if (kind == 0) core_reset(10);
            else if (kind == 1) reg_reset(10);
            else fork core_reset(10); reg_reset(10); join
          end
        join
        wait (!busy);

        // CONTROL after the write: cleared when a core reset cut it (ended
        // with reg_error), and the written value when it ended without error
        // beside a clk_reg reset alone. A clean write beside a core reset is
        // not checked, and one cut by a clk_reg reset may or may not be taken.
        if (offset % 2 == 1) begin
          if (control_outcome == 1) read_register_check(ADDR_CONTROL);
          else if (control_outcome == 0 && kind == 1) begin
            control_value = control_request;
            read_register_check(ADDR_CONTROL);
          end
        end

        // a new access of each kind after the reset, with its effect checked
        if (model.pending) commit_required(1'b1, 0, model.pending_address, model.pending_word);
        write_register(ADDR_CONTROL, 32'h0000_0081 + offset);
        read_register_check(ADDR_CONTROL);
        read_register_check(ADDR_ID);
        cycles(60);
      end
    end
    drain();
    check_error_registers();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "slots": test_slots();
      "bad_tables": test_bad_tables();
      "errors": test_errors();
      "registers": test_registers();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  initial begin
    wait (core_period > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s did not finish in %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    model = new();
    sva_on = 1'b0;
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    prng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (prng == 0) prng = 1;
    void'(random64());

    // clk_reg at 10 ns within 0.9%, with a phase of its own
    reg_period = 10.0 * (1.0 + (real'(below(1801)) - 900.0) / 100000.0);
    reg_phase = real'(below(1000)) / 100.0;
    watchdog_us = 60.0;
    note($sformatf("test %s seed %0d clk_core %0.3f ns clk_reg %0.4f ns phase %0.2f ns",
                   test_name, seed, core_period, reg_period, reg_phase));

    model_self_test();
    run_test();

    $display("longest refusal of unit writes for a commit: %0d cycles", max_claim_cycles);
    $display("lines: %0d written, %0d read, %0d poisoned, %0d around commits; nominal latency %0d writes, %0d reads",
             lines_written, lines_read, lines_poisoned, lines_ambiguous, nominal_writes, nominal_reads);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
