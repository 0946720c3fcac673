// Reference model of Horsefly-ECC as seen at its ports and registers
package horsefly_ecc_model_pkg;

  import ecc_code_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h4845_0001;

  // Register addresses
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_STAGE = 8'h08;
  localparam bit [7:0] ADDR_COMMIT = 8'h10;
  localparam bit [7:0] ADDR_ERR_COUNT = 8'h20;
  localparam bit [7:0] ADDR_ERR_REGION = 8'h21;

  localparam int TARGET_MAP = 4;

  typedef bit [3:0] perm_t [10];

  // Region-map entry fields
  function automatic bit [63:0] make_entry(perm_t perm, bit [5:0] variant);
    /*verilator no_inline_task*/
    bit [63:0] entry;
    entry = '0;
    for (int k = 0; k < 10; k++) entry[4 * k +: 4] = perm[k];
    entry[45:40] = variant;
    return entry;
  endfunction

  function automatic bit [3:0] entry_perm(bit [63:0] entry, int device);
    /*verilator no_inline_task*/
    return entry[4 * device +: 4];
  endfunction

  function automatic bit [5:0] entry_variant(bit [63:0] entry);
    /*verilator no_inline_task*/
    return entry[45:40];
  endfunction

  // Write direction: ten logical symbols to device order
  function automatic bit [79:0] permute(bit [63:0] entry, bit [79:0] logical);
    /*verilator no_inline_task*/
    bit [79:0] devices;
    bit [3:0] symbol;
    devices = '0;
    for (int k = 0; k < 10; k++) begin
      symbol = entry_perm(entry, k);
      if (symbol <= 9) devices[8 * k +: 8] = logical[8 * symbol +: 8];
    end
    return devices;
  endfunction

  // Read direction: devices naming one symbol are ORed, values above 9 drop out
  function automatic bit [79:0] unpermute(bit [63:0] entry, bit [79:0] devices);
    /*verilator no_inline_task*/
    bit [79:0] logical;
    bit [3:0] symbol;
    logical = '0;
    for (int k = 0; k < 10; k++) begin
      symbol = entry_perm(entry, k);
      if (symbol <= 9) logical[8 * symbol +: 8] |= devices[8 * k +: 8];
    end
    return logical;
  endfunction

  function automatic bit perm_is_bijective(bit [63:0] entry);
    /*verilator no_inline_task*/
    bit [9:0] seen;
    seen = '0;
    for (int k = 0; k < 10; k++) begin
      if (entry_perm(entry, k) > 9) return 1'b0;
      seen[entry_perm(entry, k)] = 1'b1;
    end
    return &seen;
  endfunction

  // Tables, counters and the one table write that may be in progress
  class horsefly_ecc_model;
    bit [63:0] region_map [256];
    bit [255:0] matrix [4][64];
    bit region_known [256];
    bit matrix_known [4][64];

    bit pending;
    bit pending_map;
    bit [1:0] pending_macro;
    bit [7:0] pending_address;
    bit [255:0] pending_word;

    bit [31:0] err_count [4];
    bit [7:0] err_region [4];

    // Counts table changes, so that a line encoded earlier can tell
    int version;

    function new();
      version = 0;
      for (int i = 0; i < 256; i++) region_known[i] = 1'b0;
      for (int m = 0; m < 4; m++)
        for (int v = 0; v < 64; v++) matrix_known[m][v] = 1'b0;
      pending = 1'b0;
      clear_counters();
    endfunction

    function void clear_counters();
      for (int p = 0; p < 4; p++) begin
        err_count[p] = '0;
        err_region[p] = '0;
      end
    endfunction

    // Table writes
    function void begin_commit(bit map, bit [1:0] macro, bit [7:0] address, bit [255:0] word);
      pending = 1'b1;
      pending_map = map;
      pending_macro = macro;
      pending_address = address;
      pending_word = word;
      version++;
    endfunction

    function void finish_commit();
      if (pending_map) begin
        region_map[pending_address] = pending_word[63:0];
        region_known[pending_address] = 1'b1;
      end else begin
        matrix[pending_macro][pending_address[5:0]] = pending_word;
        matrix_known[pending_macro][pending_address[5:0]] = 1'b1;
      end
      pending = 1'b0;
      version++;
    endfunction

    // A commit cut by a core reset leaves its entry old or new per channel
    function void abandon_commit();
      if (pending_map) region_known[pending_address] = 1'b0;
      else matrix_known[pending_macro][pending_address[5:0]] = 1'b0;
      pending = 1'b0;
      version++;
    endfunction

    function bit [63:0] entry(bit [7:0] region, bit with_pending);
      if (with_pending && pending && pending_map && pending_address == region) return pending_word[63:0];
      return region_map[region];
    endfunction

    function bit [255:0] word(int macro, bit [5:0] variant, bit with_pending);
      if (with_pending && pending && !pending_map && pending_macro == macro && pending_address[5:0] == variant)
        return pending_word;
      return matrix[macro][variant];
    endfunction

    function matrix_t variant_matrix(bit [5:0] variant, bit with_pending);
      bit [3:0][255:0] words;
      for (int m = 0; m < 4; m++) words[m] = word(m, variant, with_pending);
      return matrix_from_words(words);
    endfunction

    function bit region_usable(bit [7:0] region);
      bit [5:0] variant;
      if (!region_known[region]) return 1'b0;
      variant = entry_variant(region_map[region]);
      for (int m = 0; m < 4; m++)
        if (!matrix_known[m][variant]) return 1'b0;
      return 1'b1;
    endfunction

    // Whether the pending write can change what a transfer on this region sees
    function bit pending_touches(bit [7:0] region);
      if (!pending) return 1'b0;
      if (pending_map) return pending_address == region;
      return pending_address[5:0] == entry_variant(region_map[region]);
    endfunction

    // Write line: 256 data bits in, 320 device-order bits out
    function bit [319:0] write_line(bit [7:0] region, bit [255:0] data, bit with_pending);
      bit [63:0] map_entry;
      matrix_t h;
      bit [319:0] line;
      map_entry = entry(region, with_pending);
      h = variant_matrix(entry_variant(map_entry), with_pending);
      for (int c = 0; c < 4; c++)
        line[80 * c +: 80] = permute(map_entry, {matrix_checks(h, data[64 * c +: 64]), data[64 * c +: 64]});
      return line;
    endfunction

    // Read line: 320 device-order bits in, data and poison out
    function void read_line(bit [7:0] region, bit [319:0] devices, bit with_pending,
                            output bit [255:0] data, output bit poison);
      bit [63:0] map_entry;
      matrix_t h;
      bit [79:0] logical;
      map_entry = entry(region, with_pending);
      h = variant_matrix(entry_variant(map_entry), with_pending);
      poison = 1'b0;
      for (int c = 0; c < 4; c++) begin
        logical = unpermute(map_entry, devices[80 * c +: 80]);
        data[64 * c +: 64] = logical[63:0];
        if (matrix_checks(h, logical[63:0]) != logical[79:64]) poison = 1'b1;
      end
    endfunction

    // A valid codeword line in device order, for a bijective permutation
    function bit [319:0] encode_for_read(bit [7:0] region, bit [255:0] data);
      return write_line(region, data, 1'b0);
    endfunction

    // Error counters
    function void count_poison(int channel, bit [7:0] region);
      if (err_count[channel] != 32'hFFFF_FFFF) err_count[channel]++;
      err_region[channel] = region;
    endfunction

    function void clear_channel(int channel);
      err_count[channel] = '0;
      err_region[channel] = '0;
    endfunction

  endclass

endpackage
