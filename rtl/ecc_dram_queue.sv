// DRAM write queue of six lines. The head is the output port register, and
// five more lines wait in a ring behind it. A line goes straight to the head
// when the head is free and the ring is empty, so an empty queue adds no
// latency. The credit count in the channel keeps the queue from overflowing.
module ecc_dram_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [319:0] push_data,

  output logic         dram_wr_valid,
  input  logic         dram_wr_ready,
  output logic [319:0] dram_wr_data,

  output logic         taken
);

  localparam int RING_DEPTH = 5;

  logic         ring_empty;
  logic         head_load;
  logic         head_active;
  logic         head_clk;
  logic         ring_read;
  logic         ring_write;
  logic         ring_store;
  logic [2:0]   ring_count;
  logic [2:0]   count_when_taken;
  logic [2:0]   count_when_waiting;
  logic [RING_DEPTH-1:0] read_pointer;
  logic [RING_DEPTH-1:0] write_pointer;
  logic [319:0] ring_data [RING_DEPTH];
  logic [319:0] ring_head;

  // dram_wr_ready arrives late in the cycle, so each register behind it
  // chooses between two values made from registers alone.
  assign ring_empty = ring_count == '0;

  always_comb begin
    if (dram_wr_ready) begin
      ring_read = !ring_empty;
      ring_write = push && !ring_empty;
      head_load = !ring_empty || push;
    end else begin
      ring_read = !dram_wr_valid && !ring_empty;
      ring_write = push && (dram_wr_valid || !ring_empty);
      head_load = !dram_wr_valid && (!ring_empty || push);
    end
  end

  assign count_when_taken = ring_count + 3'(push && !ring_empty) - 3'(!ring_empty);
  assign count_when_waiting = ring_count + 3'(push && (dram_wr_valid || !ring_empty))
                            - 3'(!dram_wr_valid && !ring_empty);

  // head, the output register
  // The clock gates take enables made from registers alone. A gate is
  // clocked well ahead of its registers, so dram_wr_ready could not reach its
  // enable in time, and it selects the head's load at the registers instead.
  assign head_active = !ring_empty || push;

  ecc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_active),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      dram_wr_data <= ring_empty ? push_data : ring_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_wr_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      dram_wr_valid <= dram_wr_ready ? (!ring_empty || push) : (dram_wr_valid || !ring_empty || push);
      taken <= dram_wr_valid && dram_wr_ready;
    end
  end

  // ring
  // A pushed line is written into the ring whenever the head is busy, before
  // dram_wr_ready is known. If the head is taken in the same cycle and the
  // ring is empty, the line goes to the head too, and the write pointer does
  // not move, so the ring entry is simply written again later.
  assign ring_store = push && (dram_wr_valid || !ring_empty);

  for (genvar e = 0; e < RING_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [319:0] entry;

    ecc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ring_store && write_pointer[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign ring_data[e] = entry;
  end

  // With one-hot pointers the read is a plain AND-OR over the entries.
  always_comb begin
    ring_head = '0;
    for (int e = 0; e < RING_DEPTH; e++) begin
      ring_head = ring_head | (ring_data[e] & {320{read_pointer[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_count <= '0;
      read_pointer <= RING_DEPTH'(1);
      write_pointer <= RING_DEPTH'(1);
    end else begin
      ring_count <= dram_wr_ready ? count_when_taken : count_when_waiting;
      if (ring_read) begin
        read_pointer <= {read_pointer[RING_DEPTH-2:0], read_pointer[RING_DEPTH-1]};
      end
      if (ring_write) begin
        write_pointer <= {write_pointer[RING_DEPTH-2:0], write_pointer[RING_DEPTH-1]};
      end
    end
  end


  // The checks start at the first reset, since the state is arbitrary before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  pointers_one_hot : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $onehot(read_pointer) && $onehot(write_pointer)
  );

  no_overflow : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    ring_write |-> (ring_count < 3'(RING_DEPTH)) || ring_read
  );

endmodule
