// ============================================================================
// bfw_dispatch.sv : closed-side read-out and matrix link to tiles
// ============================================================================

module bfw_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   cfg_tile_enable,

  input  logic         dispatch_start,
  input  logic [63:0]  closed_mask,
  output logic         side_free,

  output logic         read_enable,
  output logic [1:0]   read_lane,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,

  output logic [7:0]   mx_valid,
  input  logic [7:0]   mx_ready,
  output logic [127:0] mx_data,
  output logic         mx_last,
  output logic [5:0]   mx_slot,
  input  logic [7:0]   stage_valid,

  output logic         queue_valid,
  output logic [2:0]   queue_tile,
  input  logic         queue_pop,

  output logic         busy
);

  logic       active;
  logic       reading;
  logic       reading_next;
  logic [5:0] pointer;
  logic [5:0] pointer_next;
  logic [3:0] word;
  logic [3:0] word_next;
  logic [3:0] read_word;
  logic [2:0] tile;
  logic [7:0] ready_q;
  logic [7:0] sent;
  logic [7:0] free;
  logic       any_free;
  logic [2:0] free_tile;
  logic       marked;
  logic       marked_q;
  logic       start_send;
  logic       skip;
  logic       slot_done;

  // --------------------------------------------------------------------------
  // Tile selection
  // --------------------------------------------------------------------------

  assign free     = cfg_tile_enable & ready_q & ~sent;
  assign any_free = |free;

  always_comb begin
    free_tile = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (free[t]) begin
        free_tile = 3'(t);
      end
    end
  end

  // The slot's mask bit is registered a cycle ahead: the closed mask changes
  // only at a swap, which the accumulator starts only while the dispatcher
  // is idle, so closed_mask[pointer] equals marked whenever active is set.
  // Read through the 64-way multiplexer, it set the slot loop's timing
  // (-97.7 ps at placement, run R45).
  assign marked     = marked_q;
  assign start_send = active && !reading && marked && any_free;
  assign skip       = active && !reading && !marked;
  assign slot_done  = skip || (reading && word == 4'd15);

  // --------------------------------------------------------------------------
  // Slot scan and SRAM reads
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      reading     <= 1'b0;
      ready_q     <= 8'd0;
      sent        <= 8'd0;
    end else begin
      ready_q <= mx_ready;
      if (dispatch_start) begin
        active <= 1'b1;
      end else if (slot_done && pointer == 6'd63) begin
        active <= 1'b0;
      end
      reading <= reading_next;

      // mx_ready comes through the row stage's register and ready_q, so a
      // chosen tile's ready_q falls only up to 8 cycles after the choice.
      // sent holds the tile busy until then.
      for (int t = 0; t < 8; t++) begin
        if (start_send && free_tile == 3'(t)) begin
          sent[t] <= 1'b1;
        end else if (!ready_q[t]) begin
          sent[t] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    reading_next = reading;
    word_next    = word;
    pointer_next = pointer;
    if (start_send) begin
      reading_next = 1'b1;
      word_next    = 4'd0;
    end else if (reading) begin
      word_next = word + 4'd1;
      if (word == 4'd15) begin
        reading_next = 1'b0;
      end
    end
    if (dispatch_start) begin
      pointer_next = 6'd0;
    end else if (slot_done) begin
      pointer_next = pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    pointer <= pointer_next;
    word    <= word_next;
    if (dispatch_start) begin
      marked_q <= closed_mask[0];
    end else if (slot_done) begin
      marked_q <= closed_mask[pointer + 6'd1];
    end
    if (start_send) begin
      tile <= free_tile;
    end
  end

  // The covariance store registers each SRAM's request, so reads are
  // requested a cycle ahead. The slot does not change between a request and
  // its read, and a read follows a read or starts at word 0.
  assign read_word    = reading ? word + 4'd1 : 4'd0;
  assign read_enable  = reading_next;
  assign read_lane    = read_word[1:0];
  assign read_address = {pointer, read_word[3:2]};
  assign side_free    = !active;

  // --------------------------------------------------------------------------
  // Matrix link register
  // --------------------------------------------------------------------------

  logic       data_phase;
  logic [3:0] data_word;
  logic [2:0] data_tile;
  logic       link_clock_enable;
  logic       link_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase        <= 1'b0;
      mx_valid          <= 8'd0;
      link_clock_enable <= 1'b1;
    end else begin
      data_phase        <= reading;
      link_clock_enable <= reading;
      for (int t = 0; t < 8; t++) begin
        mx_valid[t] <= data_phase && data_tile == 3'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      data_word <= word;
      data_tile <= tile;
    end
  end

  bfw_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (link_clock)
  );

  always_ff @(posedge link_clock) begin
    mx_data <= read_data;
    mx_last <= data_word == 4'd15;
    if (data_word == 4'd0) begin
      mx_slot <= pointer;
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch order for the collector
  // --------------------------------------------------------------------------

  logic [2:0] queue [8];
  logic [3:0] queue_write;
  logic [3:0] queue_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read  <= 4'd0;
    end else begin
      if (start_send) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_send) begin
      queue[queue_write[2:0]] <= free_tile;
    end
  end

  assign queue_valid = queue_write != queue_read;
  assign queue_tile  = queue[queue_read[2:0]];

  // Words still in the row stages count as a running transfer
  assign busy = active || reading || data_phase || |mx_valid || |stage_valid || |sent
                || |(cfg_tile_enable & ~ready_q);

endmodule
