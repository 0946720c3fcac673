diff -ruN a/rtl/ecc_slice.sv b/rtl/ecc_slice.sv
--- a/rtl/ecc_slice.sv
+++ b/rtl/ecc_slice.sv
@@ -2,7 +2,8 @@
 // A transfer reads its region-map entry at its table slot, the matrix variant
 // one advancing edge later, and leaves three edges after the slot. The
 // pipeline clock gate stops every stage register and both SRAM clocks while
-// hold is high, so a held transfer keeps the SRAM words it read.
+// hold is high, so a held transfer keeps the SRAM words it read. Bit 63 of
+// the region entry marks a region whose check bits are stored inverted.
 module ecc_slice #(
   parameter int CHECK_ARRAYS = 2
 ) (
@@ -58,6 +59,7 @@
   logic           write_valid_1;
   logic           read_valid_1;
   logic [39:0]    write_permutation_1;
+  logic           invert_1;
   logic           write_valid_2;
   logic           read_valid_2;
   logic [39:0]    write_permutation_2;
@@ -155,6 +157,7 @@
     matrix_macro_1 <= cfg_commit_macro;
     matrix_address_1 <= cfg_commit_address[5:0];
     write_permutation_1 <= map_word[39:0];
+    invert_1 <= map_word[63];
     write_permutation_2 <= write_permutation_1;
   end
 
@@ -207,6 +210,7 @@
       .read_device_0       (read_data_0[80*l +: 80]),
       .map_permutation     (map_word[39:0]),
       .read_valid_1        (read_valid_1),
+      .invert_1            (invert_1),
       .matrix              (matrix_word),
       .write_permutation_2 (write_permutation_2),
       .dram_wr_data        (dram_wr_data[80*l +: 80]),
diff -ruN a/rtl/ecc_slice_lane.sv b/rtl/ecc_slice_lane.sv
--- a/rtl/ecc_slice_lane.sv
+++ b/rtl/ecc_slice_lane.sv
@@ -3,6 +3,8 @@
 // S1, the check array runs between S1 and S2, and writes are scattered to
 // device order on the way into S3. With CHECK_ARRAYS = 1 a single array takes
 // either direction's data through a 64-bit mux; with 2 each direction has its own.
+// In a marked region (invert_1 high) the array output is inverted on its way
+// into S2, so writes carry inverted check bits and reads are checked against them.
 module ecc_slice_lane #(
   parameter int CHECK_ARRAYS = 2
 ) (
@@ -14,6 +16,7 @@
   input  logic [79:0]   read_device_0,
   input  logic [39:0]   map_permutation,
   input  logic          read_valid_1,
+  input  logic          invert_1,
   input  logic [1023:0] matrix,
   input  logic [39:0]   write_permutation_2,
 
@@ -64,7 +67,7 @@
     assign received = read_check_1 & {16{read_valid_1}};
 
     always_ff @(posedge clk) begin
-      code_2 <= product ^ received;
+      code_2 <= product ^ received ^ {16{invert_1}};
     end
 
     assign check_2 = code_2;
@@ -86,8 +89,8 @@
     );
 
     always_ff @(posedge clk) begin
-      check_2 <= encode;
-      syndrome_2 <= product ^ read_check_1;
+      check_2 <= encode ^ {16{invert_1}};
+      syndrome_2 <= product ^ read_check_1 ^ {16{invert_1}};
     end
   end
 
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -710,3 +710,70 @@
 The slice holds 163 spare cells in 15,311 placed cells (1.06%), and the top
 225 in 39,380 (0.57%), both under 2% of their level's cells. The slice's
 utilization with the spares is 52%, and the outline is unchanged.
+
+Check inversion (ECO revision)
+------------------------------
+
+This revision is the base revision with one functional ECO. The host's next
+controller stepping inverts both check symbols in regions that firmware
+marks, so that a bus stuck low never reads as a valid line. Bit 63 of a
+region-map entry marks such a region. In the base revision the bit is
+reserved and ignored.
+
+A write in a marked region carries the ones' complement of its 16 check bits
+(logical symbols 8 and 9) to the DRAM side. Its data symbols and the
+permutation are as in an unmarked region. A read in a marked region computes
+the check bits of its data and XORs them with the received check bits and
+with all ones, so a line written in the same region reads clean, and a line
+whose check bits were not inverted reads with a syndrome of all ones in every
+codeword and is poisoned. A line of all zeros, data and check bits, read from
+a marked region is therefore poisoned, counted in ``ERR_COUNT[p]`` and logged
+in ``ERR_REGION[p]``. In an unmarked region the same line has a zero syndrome
+and reads clean, as in the base revision.
+
+Bit 63 is read with the rest of the entry at the transfer's slot S0. It is
+registered at S1 beside the permutation of a write (``invert_1``), and is
+XORed into all 16 outputs of both lanes' arrays on the way into S2, into the
+check bits of a write and into the syndrome of a read. So each line uses the
+entry as it stood at its own slot, exactly as for the permutation and the
+variant: a transfer whose slot comes before a region-map commit uses the old
+marking, every later one the new marking. Latency, flow control, the stall
+and the throughput are unchanged.
+
+.. list-table::
+   :header-rows: 1
+
+   * - transfer
+     - unmarked region (bit 63 = 0)
+     - marked region (bit 63 = 1)
+   * - write
+     - check bits C(d)
+     - check bits NOT C(d)
+   * - read of data d, received check bits r
+     - syndrome C(d) XOR r
+     - syndrome C(d) XOR r XOR all ones
+   * - read of an all-zero line
+     - clean
+     - poisoned, counted and logged
+
+C(d) is the check bits of data d under the entry's variant. The plan carried
+the bit for three stages with three flops. Writes and reads both need it only
+at the S2 edge, and both read the region map at the same distance before
+it, so one flop a slice does the work.
+
+The change is made on the routed spared base slice in the metal and via
+layers alone, with the inversion island's spare cells (see Spare cells), so the
+ECO revision reuses the base revision's base-layer masks. The register, its
+fanout tree and the XNORs' B inputs are wired in the base already. The ECO
+moves each array output from its register's D pin to the A input of the spare
+XNOR beside the register, and puts the XNOR's output on the D pin. No cell is
+added, moved, resized or removed, and every filler stays. The 128 changed nets
+are routed on M1 to M4 with every other net held as it is, clock nets
+included, so V4, M5, V5 and M6 of the slice, its straps among them, are
+unchanged, and so are the clock tree and the scan chains.
+
+Each XNOR sits at its register's D pin, after the array and the received check
+bits, so that only the 64 short D connections change. That puts one gate level
+on the late path of the syndrome too, which the base revision's reserve of
+90 ps covers: the array output registers had +206.0 ps of setup slack at SS on
+the routed spared base slice and keep +154.0 ps after the ECO.
