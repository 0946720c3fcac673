// Controller and port registers of one pseudo-channel, in front of its two
// slices. Accepted lines wait one edge in the input registers, pass the slice
// pipeline, and land in the unit read output (with one skid entry) or the DRAM
// write queue. A full skid entry is the channel stall: it holds the input
// registers and the pipeline tracking and closes the slices' pipeline gates,
// while the write queue still delivers. We track the slice pipeline
// with valid bits of our own, so that commits find a free region-map slot and
// the root clock gates open only while the slices have work.
module ecc_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // unit side
  input  logic         unit_wr_valid,
  output logic         unit_wr_ready,
  input  logic [7:0]   unit_wr_region,
  input  logic [255:0] unit_wr_data,
  output logic         unit_rd_valid,
  input  logic         unit_rd_ready,
  output logic         unit_rd_poison,
  output logic [255:0] unit_rd_data,

  // DRAM side
  input  logic         dram_rd_valid,
  output logic         dram_rd_ready,
  input  logic [7:0]   dram_rd_region,
  input  logic [319:0] dram_rd_data,
  output logic         dram_wr_valid,
  input  logic         dram_wr_ready,
  output logic [319:0] dram_wr_data,

  // configuration
  input  logic         stage_request,
  input  logic         commit_request,
  output logic         commit_busy,
  input  logic [1:0]   clock_force,
  input  logic         count_clear,
  output logic [31:0]  error_count,
  output logic [7:0]   error_region,

  // both slices
  output logic [1:0]   slice_clock_enable,
  output logic         slice_hold,
  output logic         slice_stage_valid,
  output logic         slice_commit_valid,
  output logic         slice_unit_wr_valid,
  output logic [7:0]   slice_unit_wr_region,
  output logic [255:0] slice_unit_wr_data,
  input  logic [1:0]   slice_unit_rd_valid,
  input  logic [1:0]   slice_unit_rd_poison,
  input  logic [255:0] slice_unit_rd_data,
  output logic         slice_dram_rd_valid,
  output logic [7:0]   slice_dram_rd_region,
  output logic [319:0] slice_dram_rd_data,
  input  logic [1:0]   slice_dram_wr_valid,
  input  logic [319:0] slice_dram_wr_data
);

  logic         reset_n;
  logic         hold;
  logic         hold_next;
  logic         advance;

  logic         write_accept;
  logic         write_clk;
  logic         write_valid;
  logic [7:0]   write_region;
  logic [255:0] write_data;

  logic         read_accept;
  logic         read_clk;
  logic         read_valid;
  logic [7:0]   read_region;
  logic [319:0] read_data;

  logic [3:0]   write_flight;
  logic [4:0]   read_flight;
  logic [7:0]   flight_region [5];
  logic         region_shift;
  logic         region_clk;

  logic         accept_seen;
  logic         write_take;
  logic         write_taken;
  logic [2:0]   credit_count;
  logic [2:0]   outstanding;
  logic         credit_open;

  logic         commit_pending;
  logic         commit_load;
  logic         commit_valid;
  logic         commit_flight;

  logic         stage_valid;
  logic         slice_busy_next;
  logic [1:0]   root_enable;

  logic         line_valid;
  logic         line_poison;
  logic         poison_event;

  // local reset
  // Each channel takes its own copy of the synchronized reset, so that the
  // ready outputs at both edges start from a register inside the channel and
  // not from the one synchronizer at the west edge.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign advance = !hold;

  // ready outputs
  // The channel's reset copy takes both readies low in its first cycle,
  // before the registers behind them clear. unit_wr_ready is a few gates from
  // registers. dram_rd_ready is a register of its own, loaded with the next
  // reset copy and stall, because the stall register sits by the unit read
  // output at the other edge of the die.
  assign unit_wr_ready = reset_n && !hold && !read_valid && credit_open && !commit_pending;

  always_ff @(posedge clk) begin
    dram_rd_ready <= rst_n && !(reset_n && hold_next);
  end

  // unit write input register
  assign write_accept = unit_wr_valid && unit_wr_ready;

  ecc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_region <= unit_wr_region;
    write_data <= unit_wr_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else if (advance) begin
      write_valid <= write_accept;
    end
  end

  // DRAM read input register
  assign read_accept = dram_rd_valid && dram_rd_ready;

  ecc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_region <= dram_rd_region;
    read_data <= dram_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= read_accept;
    end
  end

  // slice pipeline tracking
  // write_flight[k] and read_flight[k] mirror the slices' stage after edge
  // T(k+1). Their last bits match the slices' output registers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_flight <= '0;
      read_flight <= '0;
      commit_flight <= 1'b0;
    end else if (advance) begin
      write_flight <= {write_flight[2:0], write_valid};
      read_flight <= {read_flight[3:0], read_valid};
      commit_flight <= commit_valid;
    end
  end

  // region of each read in flight, for the error log
  assign region_shift = advance && (read_valid || (|read_flight[3:0]));

  ecc_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (region_shift),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk) begin
    flight_region[0] <= read_region;
    for (int k = 1; k < 5; k++) begin
      flight_region[k] <= flight_region[k-1];
    end
  end

  // write credits
  // The count lags the ports by one edge. We add back the accept and take of
  // the last edge here. Six credits match the six queue entries.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_seen <= 1'b0;
      write_taken <= 1'b0;
      credit_count <= '0;
    end else begin
      accept_seen <= write_accept;
      write_taken <= write_take;
      credit_count <= outstanding;
    end
  end

  assign outstanding = credit_count + 3'(accept_seen) - 3'(write_taken);

  // The same test without the sum, as unit_wr_ready is a port output.
  assign credit_open = (credit_count < 3'd5)
                     || ((credit_count == 3'd5) && (!accept_seen || write_taken))
                     || ((credit_count == 3'd6) && !accept_seen && write_taken);

  // table commit
  // A pending commit refuses unit writes, which keeps writes out of the slot
  // after the next advancing edge. It loads when no read return waits in the
  // input register, as that read would take the same slot.
  assign commit_load = commit_pending && advance && !read_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
    end else if (commit_request) begin
      commit_pending <= 1'b1;
    end else if (commit_load) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_valid <= 1'b0;
    end else if (advance) begin
      commit_valid <= commit_load;
    end
  end

  assign commit_busy = commit_pending || commit_valid || commit_flight;

  // staging broadcast
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_request;
    end
  end

  // root clock gate enables
  // The enable registers look one cycle ahead at the slice pipeline. Lines in
  // the input registers come from the ports in the same cycle, so their valid
  // bits are added after the registers. While the reset is asserted the gates
  // stay open, and the registered enable keeps them open for the first edge
  // after it, which releases the slices' own reset register.
  assign slice_busy_next = advance ? (write_valid || (|write_flight[2:0]) || read_valid
                                      || (|read_flight[3:0]) || commit_valid || commit_pending)
                                   : ((|write_flight) || (|read_flight) || commit_valid
                                      || commit_flight || commit_pending);

  always_ff @(posedge clk) begin
    root_enable[0] <= slice_busy_next || stage_request || !reset_n || clock_force[0];
    root_enable[1] <= slice_busy_next || stage_request || !reset_n || clock_force[1];
  end

  assign slice_clock_enable[0] = root_enable[0] || write_valid || read_valid;
  assign slice_clock_enable[1] = root_enable[1] || write_valid || read_valid;

  // to the slices
  assign slice_hold = hold;
  assign slice_stage_valid = stage_valid;
  assign slice_commit_valid = commit_valid;
  assign slice_unit_wr_valid = write_valid;
  assign slice_unit_wr_region = write_region;
  assign slice_unit_wr_data = write_data;
  assign slice_dram_rd_valid = read_valid;
  assign slice_dram_rd_region = read_region;
  assign slice_dram_rd_data = read_data;

  // unit read output
  // A held slice output stays valid, so lines are taken only at advancing edges.
  assign line_valid = slice_unit_rd_valid[0] && advance;
  assign line_poison = |slice_unit_rd_poison;

  ecc_read_output u_read_output (
    .clk            (clk),
    .rst_n            (reset_n),
    .scan_en        (scan_en),
    .line_valid     (line_valid),
    .line_poison    (line_poison),
    .line_data      (slice_unit_rd_data),
    .unit_rd_valid  (unit_rd_valid),
    .unit_rd_ready  (unit_rd_ready),
    .unit_rd_poison (unit_rd_poison),
    .unit_rd_data   (unit_rd_data),
    .hold           (hold),
    .hold_next      (hold_next)
  );

  // DRAM write queue
  ecc_dram_queue u_dram_queue (
    .clk           (clk),
    .rst_n           (reset_n),
    .scan_en       (scan_en),
    .push          (slice_dram_wr_valid[0] && advance),
    .push_data     (slice_dram_wr_data),
    .dram_wr_valid (dram_wr_valid),
    .dram_wr_ready (dram_wr_ready),
    .dram_wr_data  (dram_wr_data),
    .take          (write_take)
  );

  // poisoned lines
  assign poison_event = line_valid && line_poison;

  ecc_error_counter u_error_counter (
    .clk          (clk),
    .rst_n          (reset_n),
    .scan_en      (scan_en),
    .clear        (count_clear),
    .event_valid  (poison_event),
    .event_region (flight_region[4]),
    .count        (error_count),
    .region       (error_region)
  );


  // The checks start once the reset has been low for three edges, which
  // reaches the slices' registers too. Before that the state is arbitrary,
  // the synchronizer's output included.
  logic [2:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !reset_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // hazards
  slot_single_user : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    advance |-> $onehot0({write_valid, read_flight[0], commit_valid})
  );

  credit_limit : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    outstanding <= 3'd6
  );

  slices_in_step : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    slice_unit_rd_valid[0] == slice_unit_rd_valid[1]
    && slice_dram_wr_valid[0] == slice_dram_wr_valid[1]
  );

  slice_outputs_tracked : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    slice_unit_rd_valid[0] == read_flight[4]
    && slice_dram_wr_valid[0] == write_flight[3]
  );

endmodule
