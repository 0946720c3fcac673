// DRAM write queue of six lines in a ring. The port shows the line at the
// read pointer, so an empty queue adds no latency: a pushed line is written
// at the read pointer and shown from the next edge.
//
// dram_wr_ready arrives late in the cycle, so it reaches only the count, the
// pointers and the valid register. The lines are written on push and the
// write pointer alone, and the port's select is the read pointer, a register,
// kept in ten copies that each select 32 bits, so that no select wire spans
// the queue.
// When a take empties the queue, both pointers stay on the line just taken,
// so that dram_wr_data does not change while dram_wr_valid is low. The credit
// count in the channel keeps the queue from overflowing.
module ecc_dram_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [319:0] push_data,

  output logic         dram_wr_valid,
  input  logic         dram_wr_ready,
  output logic [319:0] dram_wr_data,

  output logic         take
);

  localparam int DEPTH = 6;
  localparam int COPIES = 10;
  localparam int SPAN = 320 / COPIES;

  logic [2:0]       count;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_next;
  logic [DEPTH-1:0] read_select [COPIES];
  logic [319:0]     line [DEPTH];

  // Next state after a take and after a wait, each made from registers and
  // push alone. They are kept as nets, so that take selects between them in
  // the last gate before each register: the inputs of these registers must
  // be padded for hold, and a short, even path from dram_wr_ready leaves the
  // most of the cycle to the pads.
  (* keep *) logic [2:0]       count_when_taken;
  (* keep *) logic [2:0]       count_when_waiting;
  (* keep *) logic [DEPTH-1:0] read_when_taken;
  (* keep *) logic [DEPTH-1:0] write_when_taken;
  (* keep *) logic [DEPTH-1:0] write_when_waiting;
  (* keep *) logic             valid_when_taken;
  (* keep *) logic             valid_when_waiting;
  logic             emptied;

  function automatic logic [DEPTH-1:0] next_entry(logic [DEPTH-1:0] pointer);
    return {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  // lines
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [319:0] entry;

    ecc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign line[e] = entry;
  end

  // With a one-hot read pointer the port's select is a plain AND-OR. Each copy
  // of the pointer selects its own 32 bits.
  for (genvar c = 0; c < COPIES; c++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select[c] <= DEPTH'(1);
      end else begin
        read_select[c] <= read_next;
      end
    end

    logic [SPAN-1:0] part;

    always_comb begin
      part = '0;
      for (int e = 0; e < DEPTH; e++) begin
        part = part | (line[e][c*SPAN +: SPAN] & {SPAN{read_select[c][e]}});
      end
    end

    assign dram_wr_data[c*SPAN +: SPAN] = part;
  end

  // control
  assign emptied = count == 3'd1 && !push;
  assign count_when_taken = count + 3'(push) - 3'd1;
  assign count_when_waiting = count + 3'(push);
  assign read_when_taken = emptied ? read_pointer : next_entry(read_pointer);
  assign write_when_waiting = push ? next_entry(write_pointer) : write_pointer;
  assign write_when_taken = emptied ? read_pointer : write_when_waiting;
  assign valid_when_taken = !emptied;
  assign valid_when_waiting = count_when_waiting != '0;
  assign read_next = take ? read_when_taken : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= DEPTH'(1);
      write_pointer <= DEPTH'(1);
      dram_wr_valid <= 1'b0;
    end else begin
      count <= take ? count_when_taken : count_when_waiting;
      write_pointer <= take ? write_when_taken : write_when_waiting;
      dram_wr_valid <= take ? valid_when_taken : valid_when_waiting;
      read_pointer <= read_next;
    end
  end

  // The channel counts credits with the take. Its register stands there, beside
  // the credit count, rather than in the band at the DRAM-side pins.
  assign take = dram_wr_valid && dram_wr_ready;


  // The checks start once the reset has been low for three edges, since the
  // state is arbitrary before it, the reset itself included.
  logic [2:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  pointers_one_hot : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $onehot(read_pointer) && $onehot(write_pointer)
  );

  no_overflow : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    push |-> count < 3'(DEPTH)
  );

  valid_is_not_empty : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    dram_wr_valid == (count != '0)
  );

  select_copies_agree : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    read_select[0] == read_pointer && read_select[COPIES-1] == read_pointer
  );

  empty_pointers_meet : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    count == '0 |-> read_pointer == write_pointer
  );

endmodule
