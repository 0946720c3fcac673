diff -ruN a/designs/ecc_slice.json b/designs/ecc_slice.json
--- a/designs/ecc_slice.json
+++ b/designs/ecc_slice.json
@@ -55,15 +55,15 @@
       "+test=workload +seed=1",
       "+test=idle +seed=2",
       "+test=backpressure +seed=3",
-      "+test=backpressure +seed=4",
+      "+test=workload_marked +seed=4",
       "+test=slots +seed=5",
       "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
       "+test=reset_sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
       "+test=bad_tables +seed=8",
       "+test=errors +seed=9",
       "+test=registers +seed=10",
-      "+test=slots +seed=11",
-      "+test=errors +seed=12"
+      "+test=inversion +seed=11",
+      "+test=inversion_commits +seed=12"
     ]
   },
   "macros": [
diff -ruN a/designs/horsefly_ecc.json b/designs/horsefly_ecc.json
--- a/designs/horsefly_ecc.json
+++ b/designs/horsefly_ecc.json
@@ -66,15 +66,15 @@
       "+test=workload +seed=1",
       "+test=idle +seed=2",
       "+test=backpressure +seed=3",
-      "+test=backpressure +seed=4",
+      "+test=workload_marked +seed=4",
       "+test=slots +seed=5",
       "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
       "+test=reset_sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
       "+test=bad_tables +seed=8",
       "+test=errors +seed=9",
       "+test=registers +seed=10",
-      "+test=slots +seed=11",
-      "+test=errors +seed=12"
+      "+test=inversion +seed=11",
+      "+test=inversion_commits +seed=12"
     ]
   },
   "macros": [
diff -ruN a/model/horsefly_ecc_model_pkg.sv b/model/horsefly_ecc_model_pkg.sv
--- a/model/horsefly_ecc_model_pkg.sv
+++ b/model/horsefly_ecc_model_pkg.sv
@@ -18,12 +18,13 @@
   typedef bit [3:0] perm_t [10];
 
   // Region-map entry fields
-  function automatic bit [63:0] make_entry(perm_t perm, bit [5:0] variant);
+  function automatic bit [63:0] make_entry(perm_t perm, bit [5:0] variant, bit invert = 1'b0);
     /*verilator no_inline_task*/
     bit [63:0] entry;
     entry = '0;
     for (int k = 0; k < 10; k++) entry[4 * k +: 4] = perm[k];
     entry[45:40] = variant;
+    entry[63] = invert;
     return entry;
   endfunction
 
@@ -37,6 +38,17 @@
     return entry[45:40];
   endfunction
 
+  // Bit 63 marks a region whose check bits are stored inverted
+  function automatic bit entry_invert(bit [63:0] entry);
+    /*verilator no_inline_task*/
+    return entry[63];
+  endfunction
+
+  function automatic bit [15:0] invert_mask(bit [63:0] entry);
+    /*verilator no_inline_task*/
+    return {16{entry[63]}};
+  endfunction
+
   // Write direction: ten logical symbols to device order
   function automatic bit [79:0] permute(bit [63:0] entry, bit [79:0] logical);
     /*verilator no_inline_task*/
@@ -180,7 +192,8 @@
       map_entry = entry(region, with_pending);
       h = variant_matrix(entry_variant(map_entry), with_pending);
       for (int c = 0; c < 4; c++)
-        line[80 * c +: 80] = permute(map_entry, {matrix_checks(h, data[64 * c +: 64]), data[64 * c +: 64]});
+        line[80 * c +: 80] = permute(map_entry, {matrix_checks(h, data[64 * c +: 64]) ^ invert_mask(map_entry),
+                                                 data[64 * c +: 64]});
       return line;
     endfunction
 
@@ -196,7 +209,7 @@
       for (int c = 0; c < 4; c++) begin
         logical = unpermute(map_entry, devices[80 * c +: 80]);
         data[64 * c +: 64] = logical[63:0];
-        if (matrix_checks(h, logical[63:0]) != logical[79:64]) poison = 1'b1;
+        if ((matrix_checks(h, logical[63:0]) ^ logical[79:64] ^ invert_mask(map_entry)) != 16'h0) poison = 1'b1;
       end
     endfunction
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -95,11 +95,11 @@
    * - ``+test=idle +seed=2``
      - tables loaded, 5,000 cycles with no traffic, then tables loaded while
        idle and checked traffic (R4)
-   * - ``+test=backpressure +seed=3``, ``+seed=4``
+   * - ``+test=backpressure +seed=3``
      - random readies on both outputs of every channel with stalls at every
        pipeline stage, which the run counts (R1, R3), then ``dram_wr_ready``
        held low through a read burst (R15)
-   * - ``+test=slots +seed=5``, ``+seed=11``
+   * - ``+test=slots +seed=5``
      - the read, held edge and write sequence (R2), matrix words written under
        traffic on an unused and on the used variant (R9), a region moved to
        another variant under traffic (R11), tables loaded while idle (R4)
@@ -115,7 +115,7 @@
        every device on one symbol (each symbol in turn), random matrices,
        then read returns with one nonzero device a codeword on the
        one-symbol regions
-   * - ``+test=errors +seed=9``, ``+seed=12``
+   * - ``+test=errors +seed=9``
      - every error kind on every device position, hardware-encoded lines
        compared with the division encoder and read back clean, with one
        device and with two devices wrong, ``ERR_COUNT`` cleared under poisoned
@@ -126,6 +126,19 @@
        staging words kept through refused writes and reads with every slice
        clock on and then committed as a matrix word and a region entry, clocks
        forced on under traffic, a region rewritten under traffic (R4, R11)
+   * - ``+test=workload_marked +seed=4``
+     - the workload run with half of the regions of every variant marked,
+       prints ``FIGURE bytes_per_cycle`` and fails below 102.4 or when marked
+       regions carry under a quarter or over three quarters of the lines
+   * - ``+test=inversion +seed=11``
+     - check inversion on six pairs of regions (below)
+   * - ``+test=inversion_commits +seed=12``
+     - one region marked and unmarked by twelve region-map commits under
+       traffic (below)
+
+The ECO revision's bench has the three runs on marked regions in place of
+the second seeds of ``backpressure``, ``slots`` and ``errors``, which keeps it
+at the limit of twelve runs. The base revision's list is unchanged.
 
 The two reset runs also take ``+verilator+rand+reset+2`` and
 ``+verilator+seed+N`` so that Verilator starts the design from a random
@@ -133,6 +146,81 @@
 ``workload_end_ns``, ``idle_start_ns`` and ``idle_end_ns`` for the power
 windows.
 
+Check inversion (ECO revision)
+------------------------------
+
+In the ECO revision the model inverts the check bits (logical symbols 8
+and 9) of a write in a region whose entry has bit 63 set, and XORs all ones
+into the syndrome of a read there. Regions stay unmarked unless a run marks
+them, so the base runs keep their meaning. The RS cross-check of written
+lines inverts the check bits of a marked region back before it compares them
+with the division encoder.
+
+The ``inversion`` run loads pairs of regions that share a permutation and a
+variant and differ only in bit 63. It checks these parts in turn:
+
+.. list-table::
+   :header-rows: 1
+
+   * - part
+     - expected
+   * - random traffic over both regions of every pair, with and without
+       stalls, and with errors injected
+     - every line as the model gives it, and written lines as the division
+       encoder gives them
+   * - the same data written to both regions of a pair
+     - equal data devices, and each check device inverted
+   * - each of those lines read back on its own region and on the other one
+     - clean on its own region, poisoned on the other
+   * - an all-zero line (data and check) on an unmarked region, on a marked
+       one, and on an unmarked one again, on every channel
+     - clean, poisoned, clean. ``ERR_COUNT[p]`` reads 1 and
+       ``ERR_REGION[p]`` the marked region
+   * - one data device, one check device, one bit and two devices wrong, on
+       marked regions of RS variants
+     - every line poisoned
+   * - hardware-encoded lines of both kinds read back clean, with one device
+       and with two devices wrong
+     - clean, poisoned, poisoned
+
+In ``inversion_commits`` traffic runs over one region while region-map
+commits flip its bit 63, and every third commit also gives it another
+permutation and variant. The last six commits meet random readies on both
+outputs. A line near a commit is checked against the old and the new entry
+as for any commit, and the run fails when fewer than half of the commits fall
+between a line that took the old entry and one that took the new.
+
+These faults were put into a copy of the ECO revision's RTL, and the runs
+named below failed on each of them:
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - runs
+     - first failure
+   * - no check inversion at all (the base revision's RTL)
+     - ``workload_marked``, ``inversion``, ``inversion_commits``
+     - a written line on a marked region with its check symbols not
+       inverted. The all-zero part reports ``poison expected 1 seen 0`` and
+       ``ERR_COUNT`` 0 on every channel
+   * - check bits of a write not inverted, reads as specified
+     - ``workload_marked``, ``inversion``, ``inversion_commits``
+     - a written line on a marked region with its check symbols not
+       inverted
+   * - syndrome of a read not inverted, writes as specified
+     - ``workload_marked``, ``inversion``, ``inversion_commits``
+     - ``poison expected 0 seen 1`` on a read of a marked region
+   * - only bit 0 of the syndrome inverted
+     - ``workload_marked``, ``inversion``, ``inversion_commits``
+     - ``poison expected 0 seen 1`` on a read of a marked region
+   * - the bit 63 register on the ungated clock, so that it moves on
+       during a stall
+     - ``inversion``, ``inversion_commits``
+     - ``poison expected 0 seen 1`` on a read held by a stall
+       (``inversion``), a written line with wrong check symbols
+       (``inversion_commits``)
+
 Readings of the specification
 -----------------------------
 
@@ -194,7 +282,7 @@
      - wrong data after the region rewrite
    * - ``ERR_REGION`` of channel 3 loses bit 0 when a clear meets a
        poisoned line
-     - ``errors`` (seeds 9 and 12)
+     - ``errors`` (seed 9)
      - ``read of 2d: expected 00000031 seen 00000030``
    * - in ``u_slice_6`` lane 1, the OR of devices 0 to 7 on symbol 1 loses
        bit 0 when device 8 is added
@@ -247,3 +335,6 @@
 None at present. All twelve runs pass in Verilator (about 17 s together).
 The four-state simulator has not been rerun since the one-symbol reads, the
 clear in the cycle of a poisoned line and the kept staging words were added.
+In the ECO revision all twelve runs pass in Verilator (about 15 s
+together), and the four-state simulator passes the three runs on marked
+regions.
diff -ruN a/tb/horsefly_ecc_tb.sv b/tb/horsefly_ecc_tb.sv
--- a/tb/horsefly_ecc_tb.sv
+++ b/tb/horsefly_ecc_tb.sv
@@ -33,6 +33,7 @@
     bit ambiguous;
     bit checked;
     bit [7:0] region;
+    bit [63:0] map_entry;
     longint accept_edge;
     longint slot;
     int remaining;
@@ -169,6 +170,10 @@
   longint nominal_reads;
   longint credit_refusals;
   longint measured_lines;
+  longint measured_marked;
+  longint lines_marked;
+  longint commit_old_lines;
+  longint commit_new_lines;
   bit measuring;
   int claim_cycles [CHANNELS];
   int max_claim_cycles;
@@ -263,6 +268,10 @@
     nominal_reads = 0;
     credit_refusals = 0;
     measured_lines = 0;
+    measured_marked = 0;
+    lines_marked = 0;
+    commit_old_lines = 0;
+    commit_new_lines = 0;
     measuring = 1'b0;
     max_claim_cycles = 0;
     foreach (cover_write_stall[i]) cover_write_stall[i] = 0;
@@ -382,6 +391,7 @@
     line.checked = 1'b0;
     line.poison_old = 1'b0;
     line.poison_new = 1'b0;
+    line.map_entry = model.entry(region, 1'b0);
     line.payload_old = model.write_line(region, data, 1'b0);
     line.ambiguous = model.pending_touches(region);
     line.payload_new = line.ambiguous ? model.write_line(region, data, 1'b1) : line.payload_old;
@@ -426,6 +436,8 @@
   // old-only one.
   function void commit_order(int ch, longint slot, bit old_match, bit new_match);
     lines_ambiguous++;
+    if (old_match && !new_match) commit_old_lines++;
+    if (new_match && !old_match) commit_new_lines++;
     if (old_match && !new_match && slot > max_old_slot[ch]) max_old_slot[ch] = slot;
     if (new_match && !old_match && slot < min_new_slot[ch]) min_new_slot[ch] = slot;
     if (max_old_slot[ch] >= min_new_slot[ch])
@@ -491,20 +503,27 @@
   endfunction
 
   // A line encoded by the hardware with an RS variant must match the
-  // division encoder and vanish at both generator roots.
-  function void crosscheck_rs(int ch, bit [7:0] region, bit [319:0] devices);
+  // division encoder and vanish at both generator roots, once the check
+  // bits of a marked region are inverted back. A line near a commit is left
+  // to the port checks, which know both entries.
+  function void crosscheck_rs(int ch, line_t line, bit [319:0] devices);
+    bit [7:0] region;
     bit [63:0] map_entry;
     bit [79:0] logical;
+    bit [15:0] checks;
     code_t code;
-    map_entry = model.region_map[region];
-    if (!variant_rs[entry_variant(map_entry)] || !perm_is_bijective(map_entry)) return;
+    region = line.region;
+    map_entry = line.map_entry;
+    if (line.ambiguous || !variant_rs[entry_variant(map_entry)] || !perm_is_bijective(map_entry)) return;
     code = variant_code[entry_variant(map_entry)];
     for (int c = 0; c < 4; c++) begin
       logical = unpermute(map_entry, devices[80 * c +: 80]);
-      if (logical[79:64] != rs_encode_division(code, logical[63:0]))
-        fail($sformatf("ch%0d hardware check symbols %h differ from RS division %h (region %0d codeword %0d)",
-                       ch, logical[79:64], rs_encode_division(code, logical[63:0]), region, c));
-      if (rs_evaluate_roots(code, logical[63:0], logical[79:64]) != 16'h0)
+      checks = logical[79:64] ^ invert_mask(map_entry);
+      if (checks != rs_encode_division(code, logical[63:0]))
+        fail($sformatf("ch%0d hardware check symbols %h differ from RS division %h (region %0d marked %0d codeword %0d)",
+                       ch, logical[79:64], rs_encode_division(code, logical[63:0]) ^ invert_mask(map_entry), region,
+                       entry_invert(map_entry), c));
+      if (rs_evaluate_roots(code, logical[63:0], checks) != 16'h0)
         fail($sformatf("ch%0d hardware codeword does not vanish at the generator roots (region %0d)", ch, region));
     end
   endfunction
@@ -648,6 +667,10 @@
         rd_arrived[ch]--;
         lines_read++;
         if (measuring) measured_lines++;
+        if (entry_invert(model.region_map[line.region])) begin
+          lines_marked++;
+          if (measuring) measured_marked++;
+        end
         if (unit_rd_poison[ch] === 1'b1) begin
           lines_poisoned++;
           model.count_poison(ch, line.region);
@@ -658,7 +681,11 @@
         wr_arrived[ch]--;
         lines_written++;
         if (measuring) measured_lines++;
-        if (rs_crosscheck) crosscheck_rs(ch, line.region, dram_wr_data[320 * ch +: 320]);
+        if (entry_invert(model.region_map[line.region])) begin
+          lines_marked++;
+          if (measuring) measured_marked++;
+        end
+        if (rs_crosscheck) crosscheck_rs(ch, line, dram_wr_data[320 * ch +: 320]);
         if (capture_loopback && loop_line.size() < 64 && !line.ambiguous) begin
           loop_region.push_back(line.region);
           loop_line.push_back(dram_wr_data[320 * ch +: 320]);
@@ -1255,9 +1282,10 @@
     return r;
   endfunction
 
-  // Load RS variants and regions over them, and put the regions in the pool
+  // Load RS variants and regions over them, and put the regions in the pool.
+  // With mark_half, every other region of each variant is marked.
   bit [5:0] variants [$];
-  task automatic setup_tables(int codes, int randoms, int regions, bit bad);
+  task automatic setup_tables(int codes, int randoms, int regions, bit bad, bit mark_half = 1'b0);
     bit [5:0] v;
     bit [7:0] r;
     for (int i = 0; i < codes; i++) begin
@@ -1272,7 +1300,8 @@
     end
     for (int i = 0; i < regions; i++) begin
       r = fresh_region();
-      load_region(r, make_entry(bad ? bad_perm() : random_perm(), variants[i % variants.size()]));
+      load_region(r, make_entry(bad ? bad_perm() : random_perm(), variants[i % variants.size()],
+                                mark_half && (i + i / variants.size()) % 2 == 1));
       pool.push_back(r);
     end
   endtask
@@ -1389,6 +1418,16 @@
     sva_on = 1'b1;
   endtask
 
+  // Devices that carry logical symbols 8 and 9, all ones in every codeword
+  function bit [319:0] check_devices(bit [63:0] map_entry);
+    bit [319:0] mask;
+    mask = '0;
+    for (int c = 0; c < 4; c++)
+      for (int k = 0; k < 10; k++)
+        if (entry_perm(map_entry, k) == 8 || entry_perm(map_entry, k) == 9) mask[80 * c + 8 * k +: 8] = 8'hFF;
+    return mask;
+  endfunction
+
   // Tests
   // Model checks against hand-worked cases and against each other
   task automatic model_self_test();
@@ -1397,6 +1436,11 @@
     bit [63:0] map_entry;
     bit [79:0] logical;
     bit [79:0] devices;
+    horsefly_ecc_model scratch;
+    matrix_t h;
+    bit [255:0] data;
+    bit [319:0] line;
+    bit poison;
     int mismatches;
     mismatches = 0;
 
@@ -1430,6 +1474,28 @@
     if (logical[8 * 2 +: 8] != (8'h04 | 8'h40) || logical[8 * 3 +: 8] != 8'h00 || logical[8 * 7 +: 8] != 8'h00)
       mismatches++;
 
+    // region 2 is region 1 marked: only the check devices differ, each by
+    // all ones, and an all-zero line is poisoned on region 2 alone
+    scratch = new();
+    h = derive_matrix(random_code());
+    for (int m = 0; m < 4; m++) scratch.matrix[m][0] = matrix_word(h, m);
+    perm = random_perm();
+    map_entry = make_entry(perm, 6'd0);
+    scratch.region_map[1] = map_entry;
+    scratch.region_map[2] = make_entry(perm, 6'd0, 1'b1);
+    if (scratch.region_map[2] != {1'b1, map_entry[62:0]} || !entry_invert(scratch.region_map[2])) mismatches++;
+    data = random256();
+    line = scratch.write_line(2, data, 1'b0);
+    if ((line ^ scratch.write_line(1, data, 1'b0)) != check_devices(map_entry)) mismatches++;
+    scratch.read_line(2, line, 1'b0, data, poison);
+    if (poison) mismatches++;
+    scratch.read_line(1, line, 1'b0, data, poison);
+    if (!poison) mismatches++;
+    scratch.read_line(1, '0, 1'b0, data, poison);
+    if (poison) mismatches++;
+    scratch.read_line(2, '0, 1'b0, data, poison);
+    if (!poison) mismatches++;
+
     if (mismatches != 0) fail($sformatf("model self test: %0d mismatches", mismatches));
   endtask
 
@@ -1437,12 +1503,12 @@
     $display("FIGURE %s %0.2f", name, value);
   endfunction
 
-  task automatic test_workload();
+  task automatic test_workload(bit mark_half = 1'b0);
     real bytes_per_cycle;
     longint window;
     watchdog_us = 80.0;
     power_up(20);
-    setup_tables(4, 0, 12, 1'b0);
+    setup_tables(4, 0, 12, 1'b0, mark_half);
     junk_inputs = 1'b0;
     rs_crosscheck = 1'b0;
     for (int ch = 0; ch < CHANNELS; ch++) begin
@@ -1462,6 +1528,11 @@
     bytes_per_cycle = real'(measured_lines) * 32.0 / real'(window);
     print_figure("bytes_per_cycle", bytes_per_cycle);
     if (bytes_per_cycle < 102.4) fail($sformatf("throughput %0.2f bytes a cycle is below 102.4", bytes_per_cycle));
+    if (mark_half) begin
+      note($sformatf("%0d of %0d measured lines on marked regions", measured_marked, measured_lines));
+      if (measured_marked * 4 < measured_lines || measured_marked * 4 > 3 * measured_lines)
+        fail("marked regions carried under a quarter or over three quarters of the measured lines");
+    end
     drain();
     if (nominal_writes != lines_written || nominal_reads != lines_read)
       fail($sformatf("with both outputs ready, %0d of %0d writes left at 5 cycles and %0d of %0d reads at 6",
@@ -2144,9 +2215,270 @@
     check_error_registers();
   endtask
 
+  // Twin regions share a permutation and a variant, and only the second of
+  // each pair is marked
+  bit [7:0] plain_regions [$];
+  bit [7:0] marked_regions [$];
+
+  task automatic setup_twins(int pairs);
+    bit [63:0] map_entry;
+    bit [7:0] plain;
+    bit [7:0] marked;
+    for (int i = 0; i < pairs; i++) begin
+      map_entry = make_entry(random_perm(), variants[i % variants.size()]);
+      plain = fresh_region();
+      marked = fresh_region();
+      load_region(plain, map_entry);
+      load_region(marked, {1'b1, map_entry[62:0]});
+      plain_regions.push_back(plain);
+      marked_regions.push_back(marked);
+    end
+  endtask
+
+  function void mixed_pool();
+    pool.delete();
+    foreach (plain_regions[i]) pool.push_back(plain_regions[i]);
+    foreach (marked_regions[i]) pool.push_back(marked_regions[i]);
+  endfunction
+
+  // Directed lines, each offered on one channel and held until accepted
+  task automatic offer_write(int ch, bit [7:0] region, bit [255:0] data);
+    @(core_planned);
+    plan_wr_valid[ch] = 1'b1;
+    plan_wr_region[ch] = region;
+    plan_wr_data[ch] = data;
+    do @(core_planned); while (plan_wr_valid[ch]);
+  endtask
+
+  task automatic offer_read(int ch, bit [7:0] region, bit [319:0] line, int errors);
+    @(core_planned);
+    plan_rd_valid[ch] = 1'b1;
+    plan_rd_region[ch] = region;
+    plan_rd_data[ch] = line;
+    plan_rd_errors[ch] = errors;
+    plan_rd_version[ch] = model.version;
+    do @(core_planned); while (plan_rd_valid[ch]);
+  endtask
+
+  // The same data written to both regions of a pair must leave with equal
+  // data devices and inverted check devices. Each line is then read back on
+  // its own region, where it is clean, and on the other one, where every
+  // check bit is wrong.
+  task automatic twin_lines();
+    bit [255:0] data;
+    bit [319:0] line [2];
+    bit [7:0] region [2];
+    int found [2];
+    longint read_before;
+    longint poisoned_before;
+    int crossed;
+    drain();
+    loop_region.delete();
+    loop_line.delete();
+    capture_loopback = 1'b1;
+    for (int i = 0; i < plain_regions.size(); i++) begin
+      data = random256();
+      offer_write(i % CHANNELS, plain_regions[i], data);
+      offer_write(i % CHANNELS, marked_regions[i], data);
+    end
+    drain();
+    capture_loopback = 1'b0;
+
+    read_before = lines_read;
+    poisoned_before = lines_poisoned;
+    crossed = 0;
+    for (int i = 0; i < plain_regions.size(); i++) begin
+      region[0] = plain_regions[i];
+      region[1] = marked_regions[i];
+      for (int t = 0; t < 2; t++) begin
+        found[t] = -1;
+        foreach (loop_region[j]) if (loop_region[j] == region[t]) found[t] = j;
+      end
+      if (found[0] < 0 || found[1] < 0) begin
+        fail($sformatf("twin regions %0d and %0d: written line not captured", region[0], region[1]));
+        continue;
+      end
+      for (int t = 0; t < 2; t++) line[t] = loop_line[found[t]];
+      if ((line[0] ^ line[1]) != check_devices(model.region_map[region[0]]))
+        fail($sformatf("twin regions %0d and %0d: lines differ by %h where the check devices are %h",
+                       region[0], region[1], line[0] ^ line[1], check_devices(model.region_map[region[0]])));
+      for (int t = 0; t < 2; t++) begin
+        offer_read(i % CHANNELS, region[t], line[t], 0);
+        offer_read(i % CHANNELS, region[1 - t], line[t], -1);
+        crossed++;
+      end
+    end
+    loop_region.delete();
+    loop_line.delete();
+    drain();
+    if (lines_read - read_before != 2 * crossed || lines_poisoned - poisoned_before != crossed)
+      fail($sformatf("twin reads: %0d lines with %0d poisoned, expected %0d with %0d", lines_read - read_before,
+                     lines_poisoned - poisoned_before, 2 * crossed, crossed));
+    check_error_registers();
+  endtask
+
+  // All-zero lines, data and check: clean on an unmarked region, and
+  // poisoned, counted and logged on a marked one. A clean line follows, so
+  // that ERR_REGION must keep the marked region.
+  task automatic zero_lines();
+    bit [31:0] rdata;
+    bit error;
+    bit done;
+    bit excused;
+    longint poisoned_before;
+    int pairs;
+    drain();
+    for (int p = 0; p < CHANNELS; p++) write_register(8'(ADDR_ERR_COUNT + 4 * p), random32());
+    pairs = plain_regions.size();
+    poisoned_before = lines_poisoned;
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      offer_read(ch, plain_regions[ch % pairs], '0, -1);
+      offer_read(ch, marked_regions[ch % pairs], '0, -1);
+      offer_read(ch, plain_regions[(ch + 1) % pairs], '0, -1);
+    end
+    drain();
+    if (lines_poisoned - poisoned_before != CHANNELS)
+      fail($sformatf("all-zero lines: %0d poisoned, expected %0d", lines_poisoned - poisoned_before, CHANNELS));
+    for (int p = 0; p < CHANNELS; p++) begin
+      reg_access(1'b0, 8'(ADDR_ERR_COUNT + 4 * p), random32(), rdata, error, done, excused);
+      if (!done || error || rdata !== 32'd1)
+        fail($sformatf("ch%0d ERR_COUNT after one all-zero line on a marked region: %0d (reg_error %0d)", p,
+                       rdata, error));
+      reg_access(1'b0, 8'(ADDR_ERR_REGION + 4 * p), random32(), rdata, error, done, excused);
+      if (!done || error || rdata !== {24'h0, marked_regions[p % pairs]})
+        fail($sformatf("ch%0d ERR_REGION after an all-zero line on marked region %0d: %0d (reg_error %0d)", p,
+                       marked_regions[p % pairs], rdata, error));
+    end
+    check_error_registers();
+  endtask
+
+  // One data device, one check device, one bit and two devices wrong on
+  // marked regions of RS variants: every line is poisoned
+  task automatic marked_errors();
+    longint read_before;
+    longint poisoned_before;
+    int kinds [4] = '{0, 1, 4, 2};
+    drain();
+    pool.delete();
+    foreach (marked_regions[i])
+      if (variant_rs[entry_variant(model.region_map[marked_regions[i]])]) pool.push_back(marked_regions[i]);
+    read_mode = READ_CODEWORD;
+    error_percent = 100;
+    foreach (kinds[i]) begin
+      error_kind = kinds[i];
+      read_before = lines_read;
+      poisoned_before = lines_poisoned;
+      set_traffic(0, 100, 100, 100);
+      cycles(120);
+      drain();
+      if (lines_read - read_before < 200 || lines_poisoned - poisoned_before != lines_read - read_before)
+        fail($sformatf("error kind %0d on marked regions: %0d of %0d lines poisoned", kinds[i],
+                       lines_poisoned - poisoned_before, lines_read - read_before));
+    end
+    error_kind = -1;
+    error_percent = 0;
+    check_error_registers();
+  endtask
+
+  task automatic test_inversion();
+    watchdog_us = 100.0;
+    power_up(20);
+    setup_tables(3, 1, 0, 1'b0);
+    setup_twins(6);
+    rs_crosscheck = 1'b1;
+
+    // mixed traffic, then with stalls, so that neighbouring lines differ in marking
+    note("traffic on marked and unmarked regions");
+    mixed_pool();
+    error_percent = 20;
+    ready_run = 3;
+    set_traffic(70, 60, 100, 100);
+    cycles(400);
+    set_traffic(70, 60, 70, 80);
+    cycles(600);
+    drain();
+    check_error_registers();
+    note($sformatf("%0d of %0d lines on marked regions", lines_marked, lines_read + lines_written));
+    if (lines_marked * 4 < lines_read + lines_written) fail("too few lines on marked regions");
+
+    note("the same data on twin regions");
+    twin_lines();
+
+    note("all-zero lines");
+    zero_lines();
+
+    note("symbol errors on marked regions");
+    marked_errors();
+
+    // hardware-encoded lines back clean, with one device and with two devices wrong
+    note("loopback on marked and unmarked regions");
+    mixed_pool();
+    capture_loopback = 1'b1;
+    set_traffic(100, 0, 100, 100);
+    cycles(60);
+    drain();
+    capture_loopback = 1'b0;
+    for (int i = 0; i < loop_line.size(); i++) loop_errors.push_back(i % 3);
+    if (loop_line.size() < 30) fail("too few hardware-encoded lines captured for the loopback");
+    read_mode = READ_LOOPBACK;
+    set_traffic(0, 100, 100, 100);
+    while (loop_line.size() > 0) cycles(1);
+    read_mode = READ_CODEWORD;
+    drain();
+    check_error_registers();
+  endtask
+
+  // A region marked and unmarked by region-map commits while traffic on it
+  // runs, with and without stalls. Every third commit also moves the region
+  // to another permutation and variant.
+  task automatic test_inversion_commits();
+    bit [7:0] region;
+    bit [63:0] map_entry;
+    longint old_before;
+    longint new_before;
+    int crossed;
+    watchdog_us = 100.0;
+    power_up(20);
+    setup_tables(3, 0, 0, 1'b0);
+    setup_twins(2);
+    region = fresh_region();
+    map_entry = make_entry(random_perm(), variants[0]);
+    load_region(region, map_entry);
+    pool.delete();
+    repeat (3) pool.push_back(region);
+    pool.push_back(plain_regions[0]);
+    pool.push_back(marked_regions[1]);
+    rs_crosscheck = 1'b1;
+    error_percent = 10;
+    ready_run = 3;
+    crossed = 0;
+    for (int i = 0; i < 12; i++) begin
+      if (i == 0) set_traffic(80, 60, 100, 100);
+      if (i == 6) set_traffic(70, 60, 70, 80);
+      cycles(40 + below(40));
+      old_before = commit_old_lines;
+      new_before = commit_new_lines;
+      if (i % 3 == 2) map_entry = make_entry(random_perm(), variants[i % 3], !entry_invert(map_entry));
+      else map_entry[63] = !map_entry[63];
+      note($sformatf("region %0d %0s", region, entry_invert(map_entry) ? "marked" : "unmarked"));
+      load_region(region, map_entry);
+      if (commit_old_lines > old_before && commit_new_lines > new_before) crossed++;
+    end
+    cycles(100);
+    drain();
+    note($sformatf("%0d lines took the old entry and %0d the new one around the commits; %0d of 12 commits had both",
+                   commit_old_lines, commit_new_lines, crossed));
+    if (crossed < 6) fail($sformatf("only %0d of 12 commits fell between lines that took the old and the new entry",
+                                    crossed));
+    check_error_registers();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
+      "workload_marked": test_workload(1'b1);
+      "inversion": test_inversion();
+      "inversion_commits": test_inversion_commits();
       "idle": test_idle();
       "backpressure": test_backpressure();
       "slots": test_slots();
@@ -2190,8 +2522,8 @@
     run_test();
 
     $display("longest refusal of unit writes for a commit: %0d cycles", max_claim_cycles);
-    $display("lines: %0d written, %0d read, %0d poisoned, %0d around commits; nominal latency %0d writes, %0d reads",
-             lines_written, lines_read, lines_poisoned, lines_ambiguous, nominal_writes, nominal_reads);
+    $display("lines: %0d written, %0d read, %0d poisoned, %0d around commits, %0d on marked regions; nominal latency %0d writes, %0d reads",
+             lines_written, lines_read, lines_poisoned, lines_ambiguous, lines_marked, nominal_writes, nominal_reads);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d failures", failures);
     $finish;
