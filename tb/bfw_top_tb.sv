// ============================================================================
// bfw_top_tb.sv : self-checking testbench of the engine top
// ============================================================================

module bfw_top_tb;

  // ==========================================================================
  // Ring register map
  // ==========================================================================

  localparam logic [7:0]  REG_ID            = 8'h00;
  localparam logic [7:0]  REG_CONTROL       = 8'h01;
  localparam logic [7:0]  REG_STATUS        = 8'h02;
  localparam logic [7:0]  REG_CLEAR         = 8'h03;
  localparam logic [7:0]  REG_MBIST_CONTROL = 8'h04;
  localparam logic [7:0]  REG_MBIST_RESULT  = 8'h05;
  localparam logic [7:0]  REG_SRAM_ADDRESS  = 8'h06;
  localparam logic [7:0]  REG_SRAM_COMMAND  = 8'h07;
  localparam logic [7:0]  REG_SRAM_DATA0    = 8'h08;
  localparam logic [7:0]  REG_SRAM_DATA1    = 8'h09;
  localparam logic [7:0]  REG_SRAM_DATA2    = 8'h0A;
  localparam logic [7:0]  REG_SRAM_DATA3    = 8'h0B;
  localparam logic [7:0]  REG_UNUSED        = 8'h0C;

  localparam logic [31:0] ID_VALUE          = 32'h4246_5701;

  localparam int          CONTROL_ENABLE    = 0;
  localparam int          CONTROL_MASK_LSB  = 8;

  localparam int          STATUS_QUIET      = 0;
  localparam int          STATUS_OVERFLOW   = 1;
  localparam int          STATUS_MBIST_DONE = 2;
  localparam int          STATUS_MBIST_FAIL = 3;
  localparam int          STATUS_SRAM_BUSY  = 4;
  localparam int          STATUS_CFG_VALID  = 5;
  localparam int          STATUS_MBIST_BUSY = 6;
  localparam int          STATUS_CONFIG_BUSY = 7;

  localparam int          SRAM_INDEX_LSB    = 8;

  // ==========================================================================
  // Figures taken from the specification
  // ==========================================================================

  localparam int SBUS_LATENCY          = 6;
  localparam int SNAPSHOT_CYCLES       = 36;
  localparam int ROTATOR_CYCLE_BUDGET  = 8800;
  localparam int SINGLE_CARRIER_CYCLES = 4400;
  localparam int RING_LATENCY          = 2;
  localparam int CORE_RESET_CYCLES     = 20;
  localparam int SHORT_RESET_CYCLES    = 10;
  localparam int CUT_MARK              = 100;
  localparam int QUICK_CUT_MARK        = 200;
  localparam int CLOSE_READY_CYCLES    = 42;
  localparam int RING_RESET_CYCLES     = 12;
  localparam int MATRIX_WORDS          = 16;
  localparam int HANDOFF_CYCLES        = 6;
  localparam int CHOICE_READY_CYCLES   = 6;
  localparam int READ_TO_PIN_CYCLES    = 3;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int STREAM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 64 * 40;
  localparam int COV_DEPTH    = 16;

  localparam logic [3:0] KIND_END        = 4'd0;
  localparam logic [3:0] KIND_SNAPSHOT   = 4'd1;
  localparam logic [3:0] KIND_EXPECT     = 4'd2;
  localparam logic [3:0] KIND_DRAIN      = 4'd3;
  localparam logic [3:0] KIND_CORE_RESET = 4'd4;
  localparam logic [3:0] KIND_MARK       = 4'd5;
  localparam logic [3:0] KIND_SRAM_WRITE = 4'd6;

  logic [207:0] stream      [0:STREAM_DEPTH-1];
  logic [771:0] expectation [0:EXPECT_DEPTH-1];
  logic [127:0] covariance  [0:COV_DEPTH-1];
  logic [31:0]  figures     [0:1];

  // Rotators of every tile and the model's decomposition cycles, from the
  // generator, which reads the tile's default
  int rotators             = 0;
  int decomposition_cycles = 0;
  int decomposition_budget = 0;

  // Loop bounds held in variables keep Verilator from unrolling the loops
  int slot_count = 64;
  int word_count = 6;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         snap_valid;
  logic         snap_ready;
  logic [191:0] snap_data;
  logic [5:0]   snap_slot;
  logic         snap_first;
  logic         snap_close;
  logic         ev_req_valid;
  logic         ev_req_ready;
  logic [5:0]   ev_req_slot;
  logic [2:0]   ev_req_word;
  logic         ev_rsp_valid;
  logic         ev_rsp_ready;
  logic [127:0] ev_rsp_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [511:0] sbus_in_data;
  logic [1:0]   sbus_in_valid;
  logic [511:0] sbus_out_data;
  logic [1:0]   sbus_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [69:0]  scan_in;
  logic [69:0]  scan_out;

  bfw_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .snap_data      (snap_data),
    .snap_slot      (snap_slot),
    .snap_first     (snap_first),
    .snap_close     (snap_close),
    .ev_req_valid   (ev_req_valid),
    .ev_req_ready   (ev_req_ready),
    .ev_req_slot    (ev_req_slot),
    .ev_req_word    (ev_req_word),
    .ev_rsp_valid   (ev_rsp_valid),
    .ev_rsp_ready   (ev_rsp_ready),
    .ev_rsp_data    (ev_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .sbus_in_data   (sbus_in_data),
    .sbus_in_valid  (sbus_in_valid),
    .sbus_out_data  (sbus_out_data),
    .sbus_out_valid (sbus_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // The link stages drive only the tiles, and sign-off's bench may not reach
  // inside the design, so the tiles' link pins are sampled by probes bound in
  // tb/bfw_top_link_probes.sv, which only the link bench compiles
  // (scripts/link_bench.sh, run by `make ci-link`). With +link_probes the bench
  // fails unless all eight probes and four stage markers are found.

  initial begin
    test_mode = 1'b0;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset, so its edges drift across the
  // core clock's.
  initial begin
    ring_clk = 1'b0;
    #(1.37);
    forever begin
      #(2.5);
      ring_clk = ~ring_clk;
    end
  end

  int unsigned cycle      = 0;
  int unsigned ring_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // ==========================================================================
  // Result reporting
  // ==========================================================================

  int    error_count = 0;
  string first_error = "";

  function automatic void fail(input string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  int unsigned watchdog_cycles = 100000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // Ready windows
  // ==========================================================================

  // Set inside a core reset, before the engine is enabled and while it is
  // disabled. Nothing is judged before the power-up reset has acted.
  bit ready_check_on   = 1'b0;
  bit expect_ready_low = 1'b1;

  always @(posedge clk) begin
    if (ready_check_on && expect_ready_low && snap_ready === 1'b1) begin
      fail("snap_ready high while the core must refuse snapshots");
    end
    if (ready_check_on && expect_ready_low && ev_req_ready === 1'b1) begin
      fail("ev_req_ready high while the core must refuse requests");
    end
  end

  // ==========================================================================
  // Snapshot source
  // ==========================================================================

  int          snap_position      = 0;
  int          snap_accepted      = 0;
  bit          snap_enable        = 1'b0;
  int          snap_gap_percent   = 0;
  int          snap_releases      = 0;
  int          snap_releases_used = 0;
  int unsigned snap_last_accept   = 0;
  int unsigned snap_offer_start   = 0;
  int          snap_pace_period   = 0;
  int          snap_pace_count    = 0;
  int unsigned snap_pace_start    = 0;
  bit          snap_continuous    = 1'b0;
  bit          snap_rate_flagged  = 1'b0;
  bit          snap_after_reset   = 1'b1;
  bit          snap_hold_allowed  = 1'b0;
  logic        snap_previous_close;
  logic [5:0]  snap_previous_slot;
  int          mark_queue [$];

  function automatic logic [3:0] entry_kind(input int index);
    return stream[index][203:200];
  endfunction

  function automatic bit source_stopped();
    logic [3:0] kind;
    kind = entry_kind(snap_position);
    return snap_valid !== 1'b1 && kind != KIND_SNAPSHOT && kind != KIND_MARK;
  endfunction

  always @(posedge clk) begin : snapshot_source
    int  next;
    bit  offer;
    bit  paced;
    bit  accepted;
    next     = snap_position;
    accepted = snap_valid === 1'b1 && snap_ready === 1'b1;

    // Transfer spacing
    if (accepted) begin
      if (!snap_after_reset && cycle - snap_last_accept < SNAPSHOT_CYCLES) begin
        fail($sformatf("two snapshot transfers %0d cycles apart, at least %0d required",
                       cycle - snap_last_accept, SNAPSHOT_CYCLES));
      end
      next = next + 1;
      snap_accepted       <= snap_accepted + 1;
      snap_last_accept    <= cycle;
      snap_pace_count     <= snap_pace_count + 1;
      snap_previous_close <= snap_close;
      snap_previous_slot  <= snap_slot;
      snap_rate_flagged   <= 1'b0;
      snap_after_reset    <= 1'b0;
    end else if (snap_valid === 1'b1 && snap_continuous && !snap_rate_flagged && !snap_after_reset && !snap_hold_allowed
                 && cycle - snap_last_accept >= SNAPSHOT_CYCLES && !snap_previous_close
                 && snap_slot != snap_previous_slot) begin
      fail($sformatf("snapshot to slot %0d held %0d cycles after the last transfer with snap_valid high throughout",
                     snap_slot, cycle - snap_last_accept));
      snap_rate_flagged <= 1'b1;
    end

    // Marks pass without a snapshot, other markers wait for a release
    if (snap_enable && !(snap_valid === 1'b1 && !accepted)) begin
      if (entry_kind(next) == KIND_MARK) begin
        mark_queue.push_back(int'(stream[next][15:0]));
        if (int'(stream[next][15:0]) >= CUT_MARK) begin
          snap_enable = 1'b0;
        end
        next = next + 1;
      end else if (entry_kind(next) != KIND_SNAPSHOT && entry_kind(next) != KIND_END
                   && snap_releases > snap_releases_used) begin
        snap_releases_used <= snap_releases_used + 1;
        next = next + 1;
      end
    end
    snap_position <= next;

    if (!snap_enable) begin
      snap_valid      <= 1'b0;
      snap_continuous <= 1'b0;
    end else if (snap_valid !== 1'b1 || accepted) begin
      paced = snap_pace_period == 0
              || 64'(cycle) * 64'd1000 >= 64'(snap_pace_start) * 64'd1000
                                          + 64'(snap_pace_count + (accepted ? 1 : 0)) * 64'(snap_pace_period);
      offer = entry_kind(next) == KIND_SNAPSHOT && paced && $urandom_range(99) >= snap_gap_percent;
      snap_valid      <= offer;
      snap_continuous <= accepted && offer;
      if (offer) begin
        snap_data        <= stream[next][191:0];
        snap_slot        <= stream[next][197:192];
        snap_first       <= stream[next][198];
        snap_close       <= stream[next][199];
        snap_offer_start <= cycle;
      end
    end
  end

  // ==========================================================================
  // Side swap after the first close
  // ==========================================================================

  // After a reset the dispatcher has nothing left to send, so the first
  // close swaps the sides as soon as its last write-back is done, and
  // snap_ready is high again 42 cycles after the close transfer.
  int unsigned close_cycle       = 0;
  bit          close_open        = 1'b0;
  bit          close_after_reset = 1'b1;
  bit          close_timed       = 1'b0;

  always @(posedge clk) begin : swap_monitor
    if (rst_n !== 1'b1) begin
      close_open <= 1'b0;
    end else if (snap_valid === 1'b1 && snap_ready === 1'b1) begin
      if (snap_close === 1'b1) begin
        close_open        <= 1'b1;
        close_cycle       <= cycle;
        close_timed       <= close_after_reset;
        close_after_reset <= 1'b0;
      end
    end else if (close_open && snap_ready === 1'b1) begin
      close_open <= 1'b0;
      if (close_timed && cycle - close_cycle > CLOSE_READY_CYCLES) begin
        fail($sformatf("first close after a reset: snap_ready high again %0d cycles after the close, %0d expected",
                       cycle - close_cycle, CLOSE_READY_CYCLES));
      end
    end
  end

  // ==========================================================================
  // Precoder reader
  // ==========================================================================

  localparam logic [3:0] READ_POLL     = 4'd1;
  localparam logic [3:0] READ_SEQUENCE = 4'd2;
  localparam logic [3:0] READ_BASE     = 4'd3;
  localparam logic [3:0] READ_CHECK    = 4'd4;
  localparam logic [3:0] READ_COMPARE  = 4'd5;
  localparam logic [3:0] READ_HAMMER   = 4'd6;
  localparam logic [3:0] READ_IGNORE   = 4'd7;
  localparam logic [3:0] READ_SLOW     = 4'd8;
  localparam logic [3:0] READ_AFTER    = 4'd9;

  typedef struct packed {
    logic [3:0] kind;
    logic [5:0] slot;
    logic [2:0] word;
  } request_t;

  request_t     request_queue [$];
  request_t     outstanding   [$];
  request_t     current_request;

  logic [767:0] confirmed          [0:63];
  logic [767:0] compare_value      [0:63];
  logic [767:0] pending_value      [0:63][0:3];
  int           pending_checkpoint [0:63][0:3];
  int           pending_count      [0:63];
  int           results_since_reset [0:63];
  bit           sequence_busy      [0:63];
  logic [127:0] last_poll          [0:63];

  bit           poll_enable               = 1'b1;
  int           ev_request_gap_percent    = 0;
  int           ev_response_stall_percent = 0;
  int           polls_outstanding         = 0;
  int           poll_next_slot            = 0;
  int           hammer_slot               = -1;
  bit           hammer_turn               = 1'b0;
  int           hammer_reads              = 0;
  bit           ev_flush                  = 1'b0;
  bit           ev_response_expected      = 1'b0;
  logic         ev_rsp_held_valid         = 1'b0;
  logic [127:0] ev_rsp_held_data;

  int unsigned  completion_cycle [0:1023];
  int           completion_ns    [0:1023];
  int           completion_slot  [0:1023];
  int           completion_count = 0;
  int           results_checked  = 0;
  logic [767:0] slow_result;
  bit           slow_old;
  bit           slow_flipped;
  int           slow_words = 0;

  function automatic void take_poll(input int s, input logic [127:0] data);
    last_poll[s] = data;
    if (sequence_busy[s]) begin
      return;
    end
    if (pending_count[s] > 0 && data == pending_value[s][0][127:0]) begin
      if (completion_count < 1024) begin
        completion_cycle[completion_count] = cycle;
        completion_ns[completion_count]    = int'($realtime);
        completion_slot[completion_count]  = s;
      end
      completion_count++;
      sequence_busy[s] = 1'b1;
      for (int k = 0; k < word_count; k++) begin
        request_queue.push_back('{READ_SEQUENCE, 6'(s), 3'(k)});
      end
    end else if (data != confirmed[s][127:0]) begin
      fail($sformatf("slot %0d word 0 is neither its held result nor the next one (checkpoint %0d): expected %032h or %032h, got %032h",
                     s, pending_checkpoint[s][0], confirmed[s][127:0], pending_value[s][0][127:0], data));
    end
  endfunction

  function automatic void take_response(input request_t request, input logic [127:0] data);
    int s;
    int w;
    s = int'(request.slot);
    w = int'(request.word);
    case (request.kind)
      READ_POLL: begin
        polls_outstanding--;
        take_poll(s, data);
      end
      READ_HAMMER: begin
        hammer_reads++;
        take_poll(s, data);
      end
      READ_SEQUENCE: begin
        if (data != pending_value[s][0][128*w +: 128]) begin
          fail($sformatf("slot %0d word %0d after checkpoint %0d: expected %032h, got %032h",
                         s, w, pending_checkpoint[s][0], pending_value[s][0][128*w +: 128], data));
        end
        if (w == 5) begin
          confirmed[s] = pending_value[s][0];
          for (int k = 0; k < 3; k++) begin
            pending_value[s][k]      = pending_value[s][k+1];
            pending_checkpoint[s][k] = pending_checkpoint[s][k+1];
          end
          pending_count[s]--;
          sequence_busy[s] = 1'b0;
          results_checked++;
        end
      end
      READ_BASE: begin
        confirmed[s][128*w +: 128] = data;
      end
      READ_CHECK: begin
        if (data != confirmed[s][128*w +: 128]) begin
          fail($sformatf("slot %0d word %0d changed with no result due: held %032h, got %032h",
                         s, w, confirmed[s][128*w +: 128], data));
        end
      end
      READ_COMPARE: begin
        if (data != compare_value[s][128*w +: 128]) begin
          fail($sformatf("slot %0d word %0d after a ring SRAM write: expected %032h, got %032h",
                         s, w, compare_value[s][128*w +: 128], data));
        end
      end
      READ_SLOW: begin
        slow_words++;
        if (w == 0) begin
          slow_old    = data == confirmed[s][127:0];
          slow_result = slow_old ? confirmed[s] : pending_value[s][0];
          if (!slow_old && !(pending_count[s] > 0 && data == pending_value[s][0][127:0])) begin
            fail($sformatf("slot %0d word 0 of a slow read is neither its held result nor the next one: got %032h", s, data));
          end
        end else if (data != slow_result[128*w +: 128]) begin
          fail($sformatf("slot %0d word %0d of a slow read does not belong to the result of its word 0 (%s): expected %032h, got %032h",
                         s, w, slow_old ? "held" : "new", slow_result[128*w +: 128], data));
        end
      end
      READ_AFTER: begin
        slow_words++;
        slow_flipped = slow_old && pending_count[s] > 0 && data == pending_value[s][0][127:0];
      end
      default: begin
      end
    endcase
  endfunction

  always @(posedge clk) begin : precoder_reader
    if (ev_flush) begin
      request_queue.delete();
      outstanding.delete();
      polls_outstanding = 0;
      for (int s = 0; s < slot_count; s++) begin
        pending_count[s] = 0;
        sequence_busy[s] = 1'b0;
      end
      ev_req_valid      <= 1'b0;
      ev_rsp_held_valid <= 1'b0;
    end else begin
      // Requests
      if (ev_req_valid === 1'b1 && ev_req_ready === 1'b1) begin
        outstanding.push_back(current_request);
      end
      if (ev_req_valid !== 1'b1 || ev_req_ready === 1'b1) begin
        if (hammer_slot >= 0 && (request_queue.size() == 0 || hammer_turn)) begin
          current_request = '{READ_HAMMER, 6'(hammer_slot), 3'd0};
          ev_req_valid <= 1'b1;
          ev_req_slot  <= current_request.slot;
          ev_req_word  <= current_request.word;
        end else if (request_queue.size() > 0 && $urandom_range(99) >= ev_request_gap_percent) begin
          current_request = request_queue.pop_front();
          ev_req_valid <= 1'b1;
          ev_req_slot  <= current_request.slot;
          ev_req_word  <= current_request.word;
        end else begin
          ev_req_valid <= 1'b0;
        end
        hammer_turn = !hammer_turn;
      end

      // Responses
      if (ev_response_expected) begin
        if (ev_rsp_held_valid && ev_rsp_valid !== 1'b1) begin
          fail("ev_rsp_valid dropped before the response was taken");
        end
        if (ev_rsp_held_valid && ev_rsp_valid === 1'b1 && ev_rsp_data !== ev_rsp_held_data) begin
          fail("ev_rsp_data changed while the response waited for ev_rsp_ready");
        end
        if (ev_rsp_valid === 1'b1 && outstanding.size() == 0) begin
          fail("ev_rsp_valid high with no request outstanding");
        end
        if (ev_rsp_valid === 1'b1 && ev_rsp_ready && outstanding.size() > 0) begin
          take_response(outstanding.pop_front(), ev_rsp_data);
        end
      end
      ev_rsp_held_valid <= ev_rsp_valid === 1'b1 && !ev_rsp_ready;
      ev_rsp_held_data  <= ev_rsp_data;

      // Polls of slots that wait for a result
      if (poll_enable && request_queue.size() == 0 && polls_outstanding < 4) begin
        for (int k = 0; k < slot_count; k++) begin
          int s;
          s = (poll_next_slot + k) % 64;
          if (pending_count[s] > 0 && !sequence_busy[s]) begin
            request_queue.push_back('{READ_POLL, 6'(s), 3'd0});
            polls_outstanding++;
            poll_next_slot = (s + 1) % 64;
            break;
          end
        end
      end
    end
    ev_rsp_ready <= $urandom_range(99) >= ev_response_stall_percent;
  end

  // ==========================================================================
  // Sample bus drivers and checkers
  // ==========================================================================

  localparam int SBUS_OFF      = 0;
  localparam int SBUS_RANDOM   = 1;
  localparam int SBUS_ISOLATED = 2;
  localparam int SBUS_BURSTS   = 3;

  int           sbus_mode          [0:1];
  int           sbus_density       [0:1];
  bit           sbus_check         [0:1];
  bit           sbus_probe         [0:1];
  int           sbus_probe_delay   [0:1];
  int unsigned  sbus_probe_cycle   [0:1];
  int unsigned  sbus_arm_cycle     [0:1];
  int           sbus_measured      [0:1];
  int           sbus_burst_left    [0:1];
  int           sbus_quiet_left    [0:1];
  logic         sbus_history_valid [0:1][0:15];
  logic [255:0] sbus_history_data  [0:1][0:15];
  int           sbus_pulses        [0:1];
  int           sbus_outputs       [0:1];
  bit           sbus_idle_noise = 1'b0;

  initial begin
    for (int c = 0; c < 2; c++) begin
      sbus_mode[c]        = SBUS_OFF;
      sbus_density[c]     = 0;
      sbus_check[c]       = 1'b0;
      sbus_probe[c]       = 1'b0;
      sbus_probe_delay[c] = 10;
      sbus_measured[c]    = -1;
      sbus_pulses[c]      = 0;
      sbus_outputs[c]     = 0;
      sbus_burst_left[c]  = 0;
      sbus_quiet_left[c]  = 0;
    end
    sbus_in_valid = 2'b00;
    sbus_in_data  = '0;
  end

  function automatic logic [255:0] random_word256();
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      value[32*k +: 32] = $urandom();
    end
    return value;
  endfunction

  always @(posedge clk) begin : sample_bus
    for (int c = 0; c < 2; c++) begin
      int unsigned index;
      logic        next_valid;

      // Output against the input sampled SBUS_LATENCY edges ago
      index = cycle % 16;
      sbus_history_valid[c][index] = sbus_in_valid[c];
      sbus_history_data[c][index]  = sbus_in_data[256*c +: 256];
      if (sbus_check[c] && sbus_out_valid[c] === 1'b1) begin
        sbus_outputs[c]++;
      end
      if (sbus_check[c] && cycle >= sbus_arm_cycle[c] + SBUS_LATENCY) begin
        int unsigned past;
        past = (cycle - SBUS_LATENCY) % 16;
        if (sbus_out_valid[c] !== sbus_history_valid[c][past]) begin
          fail($sformatf("sample bus column %0d: sbus_out_valid %b, input valid %0d cycles earlier %b",
                         c, sbus_out_valid[c], SBUS_LATENCY, sbus_history_valid[c][past]));
        end else if (sbus_out_valid[c] === 1'b1 && sbus_out_data[256*c +: 256] !== sbus_history_data[c][past]) begin
          fail($sformatf("sample bus column %0d: sbus_out_data %064h, input %0d cycles earlier %064h",
                         c, sbus_out_data[256*c +: 256], SBUS_LATENCY, sbus_history_data[c][past]));
        end
      end

      // Latency of a lone valid after a quiet stretch
      if (sbus_probe[c] && sbus_measured[c] < 0 && sbus_probe_cycle[c] != 0) begin
        if (sbus_out_valid[c] === 1'b1) begin
          sbus_measured[c] = int'(cycle - sbus_probe_cycle[c]);
        end else if (cycle > sbus_probe_cycle[c] + 20) begin
          fail($sformatf("sample bus column %0d: no sbus_out_valid within 20 cycles of a lone valid", c));
          sbus_measured[c] = 0;
        end
      end

      // Driver
      next_valid = 1'b0;
      if (sbus_probe[c] && sbus_probe_cycle[c] == 0) begin
        if (cycle >= sbus_arm_cycle[c] + sbus_probe_delay[c]) begin
          next_valid = 1'b1;
          sbus_probe_cycle[c] = cycle + 1;
        end
      end else if (sbus_probe[c] && sbus_measured[c] < 0) begin
        next_valid = 1'b0;
      end else begin
        case (sbus_mode[c])
          SBUS_RANDOM: begin
            next_valid = $urandom_range(99) < sbus_density[c];
          end
          SBUS_ISOLATED: begin
            if (sbus_quiet_left[c] > 0) begin
              sbus_quiet_left[c]--;
            end else begin
              next_valid = 1'b1;
              sbus_quiet_left[c] = $urandom_range(1, 9);
            end
          end
          SBUS_BURSTS: begin
            if (sbus_burst_left[c] > 0) begin
              next_valid = 1'b1;
              sbus_burst_left[c]--;
            end else if (sbus_quiet_left[c] > 0) begin
              sbus_quiet_left[c]--;
            end else begin
              sbus_burst_left[c] = $urandom_range(1, 40);
              sbus_quiet_left[c] = $urandom_range(1, 30);
            end
          end
          default: begin
            next_valid = 1'b0;
          end
        endcase
      end
      sbus_in_valid[c] <= next_valid;
      if (next_valid) begin
        sbus_pulses[c]++;
      end
      if (next_valid || sbus_idle_noise) begin
        sbus_in_data[256*c +: 256] <= random_word256();
      end
    end
  end

  task automatic sbus_start(input int mode, input int density);
    @(negedge clk);
    for (int c = 0; c < 2; c++) begin
      sbus_mode[c]        = mode;
      sbus_density[c]     = density;
      sbus_check[c]       = 1'b1;
      sbus_arm_cycle[c]   = cycle;
      sbus_probe[c]       = 1'b1;
      sbus_probe_delay[c] = 10;
      sbus_probe_cycle[c] = 0;
      sbus_measured[c]    = -1;
    end
  endtask

  task automatic sbus_stop();
    @(negedge clk);
    for (int c = 0; c < 2; c++) begin
      sbus_mode[c]  = SBUS_OFF;
      sbus_probe[c] = 1'b0;
    end
  endtask

  task automatic sbus_wait_probe(input string why);
    for (int c = 0; c < 2; c++) begin
      while (sbus_measured[c] < 0) begin
        @(negedge clk);
      end
      if (sbus_measured[c] != SBUS_LATENCY) begin
        fail($sformatf("%s: sample bus column %0d latency %0d cycles, %0d expected",
                       why, c, sbus_measured[c], SBUS_LATENCY));
      end
    end
  endtask

  // ==========================================================================
  // Matrix link at the tile pins
  // ==========================================================================

  // The probes sample in the middle of each cycle and the checker reads the
  // samples at the next rising edge. A word that a covariance SRAM reads in
  // cycle k is at its tile's pins in cycle k + 3. The dispatcher chooses a
  // tile by its mx_ready of two cycles before, and word 0 follows the choice
  // by four cycles, so the tile's mx_ready must be high in the six cycles
  // before word 0 and in its cycle.
  bit           link_check_on = 1'b0;
  int           link_cycle    = 0;
  int           link_word           [0:7];
  logic [5:0]   link_matrix_slot    [0:7];
  bit   [6:0]   link_ready_history  [0:7];
  int           link_ready_rise     [0:7];
  logic         link_previous_rst_n [0:7];
  int           link_reset_cycles   [0:7];
  logic         link_previous_ready [0:7];
  logic         link_previous_last  [0:7];
  logic [5:0]   link_previous_slot  [0:7];
  logic [127:0] link_previous_data  [0:7];
  int           link_matrices       [0:7];
  int           link_words    = 0;
  int           link_cuts     = 0;
  int           link_handoffs = 0;
  int           link_tightest = 0;

  initial begin
    for (int t = 0; t < 8; t++) begin
      link_word[t]          = 0;
      link_ready_history[t] = '0;
      link_ready_rise[t]    = -1;
      link_reset_cycles[t]  = 0;
      link_matrices[t]      = 0;
    end
  end

  // The link checks run only in the link bench, which binds a probe to each
  // of the eight tiles and a marker to each of the four stages and passes
  // +link_probes. Sign-off's runs bind nothing, and say that the checks are
  // not run there.
  function automatic bit link_probes_placed();
    if (!$test$plusargs("link_probes")) begin
      $display("link checks not run: no probes are bound in this build (scripts/link_bench.sh binds them)");
      return 1'b0;
    end
    if (bfw_bench_pkg::link_stages != 4) begin
      fail($sformatf("%0d link stage markers found, 4 expected", bfw_bench_pkg::link_stages));
    end
    if (bfw_bench_pkg::link_probes != 8'hFF || bfw_bench_pkg::link_probe_faults != 0) begin
      fail($sformatf("link probes found at tiles %08b with %0d unplaced, one at each of the eight expected",
                     bfw_bench_pkg::link_probes, bfw_bench_pkg::link_probe_faults));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string tile_name(input int t);
    return $sformatf("%s%0d", t < 4 ? "w" : "e", t % 4);
  endfunction

  function automatic realtime time_apart(input realtime a, input realtime b);
    return a > b ? a - b : b - a;
  endfunction

  // Word w of slot m is read from SRAM 4 x side + w mod 4 at address
  // 4m + w div 4, on the side the dispatcher owns.
  function automatic void check_link_word(input int t, input int w, input logic [5:0] slot,
                                          input logic [127:0] data, input realtime sample_ns);
    realtime      read_ns;
    int           index;
    int           address;
    bit           found;
    bit           matched;
    logic [127:0] read_data;
    read_ns = sample_ns - clk_high_ns - real'(READ_TO_PIN_CYCLES - 1) * period_ns;
    address = 4 * int'(slot) + w / 4;
    found   = 1'b0;
    matched = 1'b0;
    read_data = '0;
    for (int side = 0; side < 2; side++) begin
      index = 4 * side + w % 4;
      for (int k = 0; k < 2; k++) begin
        if (time_apart(bfw_bench_pkg::cov_read_ns[index][address][k], read_ns) < period_ns / 4.0) begin
          found     = 1'b1;
          read_data = bfw_bench_pkg::cov_read_data[index][address][k];
          matched   = matched || read_data == data;
        end
      end
    end
    if (!found) begin
      fail($sformatf("tile %s: word %0d of slot %0d with no read of SRAM lane %0d address %0d %0d cycles before",
                     tile_name(t), w, slot, w % 4, address, READ_TO_PIN_CYCLES));
    end else if (!matched) begin
      fail($sformatf("tile %s: word %0d of slot %0d is %032h, the dispatcher read %032h",
                     tile_name(t), w, slot, data, read_data));
    end
  endfunction

  function automatic void check_tile_link(input int t);
    logic         rst_n_now;
    logic         valid;
    logic         ready;
    logic         last;
    logic [5:0]   slot;
    logic [127:0] data;
    int           handoff;
    rst_n_now = bfw_bench_pkg::link_rst_n[t];
    valid     = bfw_bench_pkg::link_valid[t];
    ready     = bfw_bench_pkg::link_ready[t];
    last      = bfw_bench_pkg::link_last[t];
    slot      = bfw_bench_pkg::link_slot[t];
    data      = bfw_bench_pkg::link_data[t];

    if (time_apart(bfw_bench_pkg::link_sample_ns[t], $realtime - clk_low_ns) > 0.01) begin
      fail($sformatf("tile %s: the link probe took no sample in the last cycle", tile_name(t)));
    end

    // Word registers of the row load only for a word to one of its tiles.
    // On the edge after the first reset cycle a word in the dispatcher's
    // register still loads them while the stage's valids are cleared.
    if ((data !== link_previous_data[t] || last !== link_previous_last[t] || slot !== link_previous_slot[t])
        && valid !== 1'b1 && bfw_bench_pkg::link_valid[t ^ 4] !== 1'b1 && link_reset_cycles[t] != 1) begin
      fail($sformatf("tile %s: row %0d link stage word registers changed with no word for tile %s or %s",
                     tile_name(t), t % 4, tile_name(t % 4), tile_name(t % 4 + 4)));
    end

    link_ready_history[t] = {link_ready_history[t][5:0], ready === 1'b1};
    if (ready === 1'b1 && link_previous_ready[t] !== 1'b1) begin
      link_ready_rise[t] = link_cycle;
    end

    if (link_previous_rst_n[t] !== 1'b1) begin
      // The stage clears its valids on the edge after the first reset cycle
      if (valid !== 1'b0) begin
        fail($sformatf("tile %s: mx_valid %b in the second cycle of its reset or later", tile_name(t), valid));
      end
      link_word[t] = 0;
    end else if (rst_n_now !== 1'b1) begin
      // The tile discards a matrix cut by the reset
      if (valid === 1'b1 || link_word[t] > 0) begin
        link_cuts++;
      end
      link_word[t] = 0;
    end else if (valid === 1'b1) begin
      if (link_word[t] == 0) begin
        if (link_ready_history[t] != 7'h7F) begin
          fail($sformatf("tile %s: word 0 of slot %0d with mx_ready low within the %0d cycles before (%b, oldest first)",
                         tile_name(t), slot, CHOICE_READY_CYCLES, link_ready_history[t]));
        end
        if (link_ready_rise[t] >= 0) begin
          handoff = link_cycle - link_ready_rise[t];
          if (handoff < HANDOFF_CYCLES) begin
            fail($sformatf("tile %s: word 0 of slot %0d %0d cycles after mx_ready rose, at least %0d expected",
                           tile_name(t), slot, handoff, HANDOFF_CYCLES));
          end
          if (link_handoffs == 0 || handoff < link_tightest) begin
            link_tightest = handoff;
          end
          link_handoffs++;
        end
        link_matrix_slot[t] = slot;
      end else if (slot !== link_matrix_slot[t]) begin
        fail($sformatf("tile %s: word %0d carries slot %0d, word 0 slot %0d",
                       tile_name(t), link_word[t], slot, link_matrix_slot[t]));
      end
      if (last !== (link_word[t] == MATRIX_WORDS - 1)) begin
        fail($sformatf("tile %s: mx_last %b on word %0d of slot %0d", tile_name(t), last, link_word[t], slot));
      end
      check_link_word(t, link_word[t], slot, data, bfw_bench_pkg::link_sample_ns[t]);
      link_words++;
      link_word[t]++;
      if (link_word[t] == MATRIX_WORDS) begin
        link_word[t] = 0;
        link_matrices[t]++;
      end
    end else if (valid !== 1'b0 || link_word[t] > 0) begin
      fail($sformatf("tile %s: matrix of slot %0d stopped after %0d words with mx_valid %b and no reset",
                     tile_name(t), link_matrix_slot[t], link_word[t], valid));
      link_word[t] = 0;
    end
  endfunction

  always @(posedge clk) begin : link_checker
    if (link_check_on) begin
      for (int t = 0; t < 8; t++) begin
        check_tile_link(t);
      end
      link_cycle++;
    end
    for (int t = 0; t < 8; t++) begin
      link_reset_cycles[t]   = bfw_bench_pkg::link_rst_n[t] === 1'b1 ? 0 : link_reset_cycles[t] + 1;
      link_previous_rst_n[t] = bfw_bench_pkg::link_rst_n[t];
      link_previous_ready[t] = bfw_bench_pkg::link_ready[t];
      link_previous_last[t]  = bfw_bench_pkg::link_last[t];
      link_previous_slot[t]  = bfw_bench_pkg::link_slot[t];
      link_previous_data[t]  = bfw_bench_pkg::link_data[t];
    end
  end

  task automatic report_link();
    int total;
    if (!link_check_on) begin
      return;
    end
    total = 0;
    for (int t = 0; t < 8; t++) begin
      total += link_matrices[t];
    end
    $display("link: %0d matrices at the tile pins (w0 to e3: %0d %0d %0d %0d %0d %0d %0d %0d), %0d words, %0d cut by a reset, tightest hand-off %0d cycles of %0d",
             total, link_matrices[0], link_matrices[1], link_matrices[2], link_matrices[3], link_matrices[4],
             link_matrices[5], link_matrices[6], link_matrices[7], link_words, link_cuts, link_tightest, link_handoffs);
    if (results_checked > 0 && total == 0) begin
      fail("results were checked but no matrix was seen at a tile's pins");
    end
  endtask

  // ==========================================================================
  // Register ring driver and monitor
  // ==========================================================================

  logic [55:0] ring_rx_frames [$];
  int unsigned ring_rx_times  [$];
  int unsigned ring_tx_times  [$];
  logic [7:0]  ring_rx_bytes  [0:6];
  int          ring_rx_count     = 0;
  int unsigned ring_bytes_driven = 0;
  bit          ring_monitor_on   = 1'b0;
  bit          ring_expect_quiet = 1'b0;
  int          ring_latency      = -1;
  realtime     ring_address_ns   = 0.0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  end

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_expect_quiet && ring_out_valid === 1'b1) begin
      fail("ring_out_valid high during a ring reset");
    end
    if (!ring_monitor_on) begin
      ring_rx_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_rx_bytes[ring_rx_count] = ring_out_data;
      if (ring_rx_count == 0) begin
        ring_rx_times.push_back(ring_cycle);
      end
      ring_rx_count++;
      if (ring_rx_count == 7) begin
        ring_rx_frames.push_back({ring_rx_bytes[0], ring_rx_bytes[1], ring_rx_bytes[2], ring_rx_bytes[3],
                                  ring_rx_bytes[4], ring_rx_bytes[5], ring_rx_bytes[6]});
        ring_rx_count = 0;
      end
    end else if (ring_rx_count != 0) begin
      fail($sformatf("ring frame on ring_out cut short after %0d bytes", ring_rx_count));
      ring_rx_count = 0;
      void'(ring_rx_times.pop_back());
    end
  end

  // Driven on the falling edge, half a cycle ahead of the sampling edge
  task automatic ring_send(input logic [55:0] frame, input int bytes);
    for (int b = 0; b < bytes; b++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[55 - 8*b -: 8];
      ring_bytes_driven++;
      if (b == 0) begin
        ring_tx_times.push_back(ring_cycle);
      end
      if (b == 1) begin
        ring_address_ns = $realtime;
      end
    end
  endtask

  task automatic ring_stop();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic ring_receive(output logic [55:0] frame, input string what);
    int waited;
    waited = 0;
    while (ring_rx_frames.size() == 0 && waited < 40) begin
      @(posedge ring_clk);
      #(0.01);
      waited++;
    end
    if (ring_rx_frames.size() == 0) begin
      fail($sformatf("ring: no frame came back for the %s", what));
      frame = '0;
      ring_tx_times.delete();
    end else begin
      int latency;
      frame   = ring_rx_frames.pop_front();
      latency = int'(ring_rx_times.pop_front()) - int'(ring_tx_times.pop_front());
      if (ring_latency < 0) begin
        ring_latency = latency;
        $display("ring node latency %0d ring_clk cycles", latency);
      end
      if (latency != RING_LATENCY) begin
        fail($sformatf("ring latency for the %s: %0d cycles, %0d required", what, latency, RING_LATENCY));
      end
    end
  endtask

  // One process sends every single frame, so that Verilator builds the
  // exchange once instead of inlining it at every call.
  bit          ring_request = 1'b0;
  logic [55:0] ring_request_frame;
  logic [55:0] ring_response_frame;
  string       ring_request_what;

  initial begin : ring_server
    forever begin
      wait (ring_request);
      ring_send(ring_request_frame, 7);
      ring_stop();
      ring_receive(ring_response_frame, ring_request_what);
      ring_request = 1'b0;
    end
  end

  task automatic ring_exchange(input logic [55:0] frame, output logic [55:0] response, input string what);
    ring_request_frame = frame;
    ring_request_what  = what;
    ring_request       = 1'b1;
    wait (!ring_request);
    response = ring_response_frame;
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      REG_ID:            return "ID";
      REG_CONTROL:       return "CONTROL";
      REG_STATUS:        return "STATUS";
      REG_CLEAR:         return "CLEAR";
      REG_MBIST_CONTROL: return "MBIST_CONTROL";
      REG_MBIST_RESULT:  return "MBIST_RESULT";
      REG_SRAM_ADDRESS:  return "SRAM_ADDRESS";
      REG_SRAM_COMMAND:  return "SRAM_COMMAND";
      REG_SRAM_DATA0:    return "SRAM_DATA0";
      REG_SRAM_DATA1:    return "SRAM_DATA1";
      REG_SRAM_DATA2:    return "SRAM_DATA2";
      REG_SRAM_DATA3:    return "SRAM_DATA3";
      default:           return $sformatf("register %02h", address);
    endcase
  endfunction

  function automatic void check_response(input logic [55:0] response, input logic [55:0] expected,
                                         input logic [31:0] data_mask, input string what);
    if ((response & {24'hFFFFFF, data_mask, 8'hFF}) != (expected & {24'hFFFFFF, data_mask, 8'hFF})) begin
      fail($sformatf("ring %s: response %014h, expected %014h", what, response, expected));
    end
  endfunction

  // Register accesses and their checks run in one process too. A call only
  // hands over the fields and waits.
  bit          register_request = 1'b0;
  bit          register_write;
  logic [7:0]  register_address;
  logic [31:0] register_data;
  bit          register_refused;
  logic [31:0] register_mask;
  logic [31:0] register_expected;
  string       register_why;

  initial begin : register_server
    logic [55:0] response;
    string       what;
    forever begin
      wait (register_request);
      if (register_write) begin
        what = $sformatf("write of %08h to %s", register_data, register_name(register_address));
        ring_exchange({2'b01, 6'd0, register_address, register_data, 8'h00}, response, what);
        check_response(response, {8'h00, register_address, register_data, 6'd0, register_refused, 1'b1}, 32'hFFFF_FFFF, what);
      end else begin
        what = $sformatf("read of %s", register_name(register_address));
        ring_exchange({2'b10, 6'd0, register_address, 32'h0, 8'h00}, response, what);
        check_response(response, {8'h00, register_address, 32'h0, 6'd0, register_refused, 1'b1},
                       register_refused ? 32'hFFFF_FFFF : 32'h0, what);
        register_data = response[39:8];
        if ((register_data & register_mask) != (register_expected & register_mask)) begin
          fail($sformatf("%s: %s reads %08h, expected %08h under mask %08h", register_why,
                         register_name(register_address), register_data, register_expected, register_mask));
        end
      end
      register_request = 1'b0;
    end
  end

  task automatic register_access(input bit write, input logic [7:0] address, inout logic [31:0] data, input bit refused,
                                 input logic [31:0] mask, input logic [31:0] expected, input string why);
    register_write    = write;
    register_address  = address;
    register_data     = data;
    register_refused  = refused;
    register_mask     = mask;
    register_expected = expected;
    register_why      = why;
    register_request  = 1'b1;
    wait (!register_request);
    data = register_data;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input bit refused);
    register_access(1'b1, address, data, refused, 32'h0, 32'h0, "");
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data, input bit refused);
    data = '0;
    register_access(1'b0, address, data, refused, 32'h0, 32'h0, "");
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected, input string why);
    logic [31:0] data;
    data = '0;
    register_access(1'b0, address, data, 1'b0, mask, expected, why);
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status, 1'b0);
  endtask

  // Two writes to one register with no gap between the frames
  task automatic ring_write_pair(input logic [7:0] address, input logic [31:0] first, input logic [31:0] second);
    logic [55:0] response;
    string       what;
    what = $sformatf("writes of %08h and %08h to %s back to back", first, second, register_name(address));
    ring_send({2'b01, 6'd0, address, first, 8'h00}, 7);
    ring_send({2'b01, 6'd0, address, second, 8'h00}, 7);
    ring_stop();
    ring_receive(response, what);
    check_response(response, {8'h00, address, first, 8'h01}, 32'hFFFF_FFFF, {"first of the ", what});
    ring_receive(response, what);
    check_response(response, {8'h00, address, second, 8'h01}, 32'hFFFF_FFFF, {"second of the ", what});
  endtask

  // ==========================================================================
  // Engine control
  // ==========================================================================

  int tiles_enabled = 8;

  function automatic logic [31:0] control_word(input bit enable, input logic [7:0] mask);
    logic [31:0] value;
    value = '0;
    value[CONTROL_ENABLE] = enable;
    value[CONTROL_MASK_LSB +: 8] = mask;
    return value;
  endfunction

  // The drain limit counts at least one tile
  task automatic write_control(input bit enable, input logic [7:0] mask);
    tiles_enabled = mask == 8'h00 ? 1 : $countones(mask);
    ring_write(REG_CONTROL, control_word(enable, mask), 1'b0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_snap_ready(input string why);
    int waited;
    waited = 0;
    while (snap_ready !== 1'b1 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (snap_ready !== 1'b1) begin
      fail($sformatf("%s: snap_ready still low 3000 cycles later", why));
      finish_run();
    end
  endtask

  // The ready check is lifted before the write, since the configuration can
  // reach the core before the response frame is back.
  task automatic enable_engine(input logic [7:0] mask);
    expect_ready_low = 1'b0;
    write_control(1'b1, mask);
    wait_snap_ready("engine enabled over the ring");
    if (ev_req_ready !== 1'b1) begin
      fail("ev_req_ready low while the engine is enabled and idle");
    end
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int tries, input string why);
    logic [31:0] status;
    int          count;
    count = 0;
    read_status(status);
    while (status[bit_index] != value && count < tries) begin
      wait_cycles(100);
      read_status(status);
      count++;
    end
    if (status[bit_index] != value) begin
      fail($sformatf("%s: STATUS bit %0d never read %0d (last %08h)", why, bit_index, value, status));
    end
  endtask

  // ==========================================================================
  // Precoder sweeps and checkpoints
  // ==========================================================================

  task automatic wait_precoder_idle(input int limit, input string why);
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || outstanding.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (request_queue.size() > 0 || outstanding.size() > 0) begin
      fail($sformatf("%s: precoder port answered no more after %0d cycles (%0d queued, %0d outstanding)",
                     why, limit, request_queue.size(), outstanding.size()));
      finish_run();
    end
  endtask

  function automatic void queue_sweep(input logic [3:0] kind);
    for (int s = 0; s < slot_count; s++) begin
      for (int w = 0; w < word_count; w++) begin
        request_queue.push_back('{kind, 6'(s), 3'(w)});
      end
    end
  endfunction

  task automatic sweep(input logic [3:0] kind, input string why);
    @(negedge clk);
    queue_sweep(kind);
    wait_precoder_idle(20000, why);
  endtask

  task automatic register_checkpoint(input int checkpoint);
    @(negedge clk);
    for (int s = 0; s < slot_count; s++) begin
      logic [771:0] entry;
      entry = expectation[checkpoint * 64 + s];
      if (entry[771:768] == 4'd1) begin
        if (pending_count[s] >= 4) begin
          fail($sformatf("bench: slot %0d has more than four results pending", s));
        end else begin
          pending_value[s][pending_count[s]]      = entry[767:0];
          pending_checkpoint[s][pending_count[s]] = checkpoint;
          pending_count[s]++;
          results_since_reset[s]++;
        end
      end
    end
  endtask

  function automatic int pending_total();
    int total;
    total = 0;
    for (int s = 0; s < slot_count; s++) begin
      total += pending_count[s];
    end
    return total;
  endfunction

  task automatic drain(input string why);
    int unsigned limit;
    int          waited;
    limit  = ((pending_total() + tiles_enabled - 1) / tiles_enabled + 2) * decomposition_budget;
    waited = 0;
    while (pending_total() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (pending_total() > 0) begin
      for (int s = 0; s < slot_count; s++) begin
        if (pending_count[s] > 0) begin
          fail($sformatf("%s: slot %0d result of checkpoint %0d not seen within %0d cycles: word 0 expected %032h, last read %032h",
                         why, s, pending_checkpoint[s][0], limit, pending_value[s][0][127:0], last_poll[s]));
        end
      end
      finish_run();
    end

    // A slot sent by mistake would finish shortly after the last expected one
    wait_cycles(800);
    poll_enable = 1'b0;
    wait_precoder_idle(2000, why);
    sweep(READ_CHECK, why);
    poll_enable = 1'b1;
  endtask

  // ==========================================================================
  // Core reset in mid-traffic
  // ==========================================================================

  // A short pulse holds rst_n low for the minimum 16 edges, and the snapshot
  // source stays off until the caller turns it on again, unless a quick
  // close is asked for.
  bit quick_close = 1'b0;

  task automatic pulse_core_reset(input bit short_pulse);
    logic [31:0] status;
    int          mode [0:1];

    // Asserted between edges, since rst_n is asynchronous. A short pulse has
    // no stream entry of its own to release.
    @(negedge clk);
    snap_enable = 1'b0;
    if (!short_pulse) begin
      snap_releases++;
    end
    for (int c = 0; c < 2; c++) begin
      mode[c]       = sbus_mode[c];
      sbus_check[c] = 1'b0;
      sbus_mode[c]  = SBUS_OFF;
      sbus_probe[c] = 1'b0;
    end
    #(0.2);
    rst_n = 1'b0;
    ev_response_expected = 1'b0;

    // The top's flops are reset from the third edge after the fall
    repeat (4) @(negedge clk);
    expect_ready_low = 1'b1;
    ev_flush         = 1'b1;
    @(negedge clk);
    ev_flush = 1'b0;
    for (int s = 0; s < slot_count; s++) begin
      results_since_reset[s] = 0;
    end
    repeat (short_pulse ? SHORT_RESET_CYCLES : CORE_RESET_CYCLES) begin
      @(negedge clk);
      if (ev_rsp_valid !== 1'b0) begin
        fail("ev_rsp_valid high during a core reset");
      end
      if (sbus_out_valid !== 2'b00) begin
        fail("sbus_out_valid high during a core reset");
      end
    end

    // The ring keeps working and shows the core without a configuration
    if (!short_pulse) begin
      read_status(status);
      if (status[STATUS_CFG_VALID] || status[STATUS_QUIET] || !status[STATUS_CONFIG_BUSY]) begin
        fail($sformatf("STATUS %08h during a core reset: cfg_valid 0, quiet 0 and config_busy 1 expected", status));
      end
    end

    // The node's own transfer of the old value waits for the core, so this
    // write must follow it once the core is out of reset.
    if (test_name == "reset_core" && !short_pulse) begin
      write_control(1'b1, 8'h04);
    end

    // A snapshot and a request are offered from the cycle before the release
    snap_enable          = !short_pulse || quick_close;
    snap_after_reset     = 1'b1;
    close_after_reset    = 1'b1;
    ev_response_expected = 1'b1;
    queue_sweep(READ_BASE);
    @(posedge clk);
    #(0.2);
    rst_n = 1'b1;

    // A lone sample reaches the entry register on the fifth edge after the
    // release, the first on which the sample bus is out of reset.
    for (int c = 0; c < 2; c++) begin
      sbus_mode[c]        = mode[c];
      sbus_check[c]       = 1'b1;
      sbus_arm_cycle[c]   = cycle;
      sbus_probe[c]       = 1'b1;
      sbus_probe_delay[c] = 3;
      sbus_probe_cycle[c] = 0;
      sbus_measured[c]    = -1;
    end
    repeat (3) @(negedge clk);
    expect_ready_low = 1'b0;
    wait_snap_ready("core reset released");
    wait_precoder_idle(5000, "baseline after the core reset");
    sbus_wait_probe("first sample after the core reset");
  endtask

  // The mark follows a lone close and arrives in the cycle after the close
  // was taken. It stops the snapshot source, and the generator sweeps the
  // delay, so that some short reset cuts the matrix on its way to the tile.
  task automatic cut_dispatch(input int delay);
    repeat (delay) @(negedge clk);
    pulse_core_reset(1'b1);
    snap_enable = 1'b1;
  endtask

  // A reset that cuts the read-out of slot 0, with the next close offered
  // from the release on. A dispatcher that kept scanning the discarded
  // side through the reset would still hold the swap back.
  task automatic quick_cut_dispatch(input int delay);
    quick_close = 1'b1;
    cut_dispatch(delay);
    quick_close = 1'b0;
  endtask

  // ==========================================================================
  // Ring reset in mid-traffic
  // ==========================================================================

  int ring_reset_accepted = 0;

  task automatic pulse_ring_reset();
    logic [55:0] frame;
    int          accepted_before;

    // A read of STATUS is cut after its third byte, and the master holds
    // ring_in_valid low from the assertion on.
    accepted_before = snap_accepted;
    ring_send({2'b10, 6'd0, REG_STATUS, 32'h0, 8'h00}, 3);
    @(negedge ring_clk);
    ring_in_valid   = 1'b0;
    ring_rst_n      = 1'b0;
    ring_monitor_on = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(0.01);
    ring_rx_frames.delete();
    ring_rx_times.delete();
    ring_tx_times.delete();
    ring_expect_quiet = 1'b1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);

    // Released between edges, so byte 0 is sampled on the third edge after
    #(1.3);
    ring_rst_n = 1'b1;
    ring_monitor_on   = 1'b1;
    ring_expect_quiet = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_send({2'b10, 6'd0, REG_ID, 32'h0, 8'h00}, 7);
    ring_stop();
    ring_receive(frame, "read sent in the first cycle after the ring reset");
    if (frame != {8'h00, REG_ID, ID_VALUE, 8'h01}) begin
      fail($sformatf("ring read of ID in the first cycle after the ring reset came back as %014h", frame));
    end
    ring_reset_accepted = snap_accepted - accepted_before;
  endtask

  // ==========================================================================
  // Slow read across a result write
  // ==========================================================================

  // Words 0 to 5 of one slot are read 800 cycles apart from the close on, so
  // the slot's new result is most likely written between two of them. Polls
  // of the slot stop meanwhile, since a word-0 request moves the held side.
  task automatic slow_read(input int slot);
    int waited;
    sequence_busy[slot] = 1'b1;
    slow_words = 0;
    for (int w = 0; w <= word_count; w++) begin
      @(negedge clk);
      request_queue.push_back('{w < word_count ? READ_SLOW : READ_AFTER, 6'(slot), w < word_count ? 3'(w) : 3'd0});
      waited = 0;
      while (slow_words <= w && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (slow_words <= w) begin
        fail($sformatf("slow read of slot %0d: no response to request %0d", slot, w));
        finish_run();
      end
      if (w < word_count) begin
        wait_cycles(800);
      end
    end
    sequence_busy[slot] = 1'b0;
    $display("slow read of slot %0d: word 0 gave the %s result, new result written during the read: %s",
             slot, slow_old ? "held" : "new", slow_flipped ? "yes" : "no");
    if (slow_words != 7) begin
      fail($sformatf("slow read of slot %0d: %0d words answered", slot, slow_words));
    end
  endtask

  // ==========================================================================
  // CONTROL writes during traffic
  // ==========================================================================

  localparam int CONTROL_SENT_FIRST = 0;
  localparam int CONTROL_SENT_LAST  = 7;
  localparam int CONTROL_HELD_FIRST = 8;
  localparam int CONTROL_HELD_LAST  = 11;

  // Slots 0 to 7 are on the tiles by now. The later write leaves no tile
  // enabled, so slots 8 to 11 stay on the closed side after their close.
  task automatic control_quick_writes();
    ring_write_pair(REG_CONTROL, control_word(1'b1, 8'h81), control_word(1'b1, 8'h00));
    tiles_enabled = 1;
    ring_expect(REG_CONTROL, 32'hFFFF_FFFF, control_word(1'b1, 8'h00), "CONTROL after two writes back to back");
  endtask

  function automatic bit slots_done(input int first, input int last);
    for (int s = first; s <= last; s++) begin
      if (pending_count[s] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The close of slots 12 and 13 has been taken. Until a tile is enabled the
  // sides cannot swap, so snap_ready stays low and slots 8 to 11 get no
  // result, while the matrices already sent complete.
  task automatic control_no_tile();
    int          completions;
    int unsigned start;
    int unsigned settled;
    int unsigned delay;
    completions = completion_count;
    start       = cycle;
    settled     = 0;
    while (settled == 0 || cycle < settled + decomposition_cycles / 2) begin
      @(negedge clk);
      if (snap_ready === 1'b1) begin
        fail("snap_ready high after a close while no tile is enabled and the closed side waits");
        break;
      end
      if (settled == 0 && slots_done(CONTROL_SENT_FIRST, CONTROL_SENT_LAST)) begin
        settled = cycle;
      end
      if (settled == 0 && cycle - start > 4 * decomposition_budget) begin
        fail("results of the matrices sent before the tile mask was cleared did not arrive");
        finish_run();
      end
    end
    for (int i = completions; i < completion_count && i < 1024; i++) begin
      if (completion_slot[i] >= CONTROL_HELD_FIRST && completion_slot[i] <= CONTROL_HELD_LAST) begin
        fail($sformatf("slot %0d got a result while no tile was enabled", completion_slot[i]));
      end
    end

    // With two tiles the last two matrices of the side wait for a whole
    // decomposition, and the swap with them
    write_control(1'b1, 8'h24);
    start = cycle;
    while (snap_ready !== 1'b1 && cycle - start < 4 * decomposition_budget) begin
      @(negedge clk);
    end
    delay = cycle - start;
    $display("snap_ready rose %0d cycles after two tiles were enabled", delay);
    if (snap_ready !== 1'b1) begin
      fail("snap_ready still low long after two tiles were enabled");
    end else if (delay < decomposition_cycles / 2) begin
      fail($sformatf("the held side was sent within %0d cycles of enabling two tiles, too soon for two tiles", delay));
    end
  endtask

  // Disabled while a snapshot is offered: both ready outputs fall and stay
  // low, and the engine takes up the stream again once enabled.
  task automatic control_disable();
    int waited;
    snap_hold_allowed = 1'b1;
    write_control(1'b0, 8'hFF);
    waited = 0;
    while ((snap_ready === 1'b1 || ev_req_ready === 1'b1) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (snap_ready === 1'b1 || ev_req_ready === 1'b1) begin
      fail("a ready output still high 100 cycles after the engine was disabled");
    end
    expect_ready_low = 1'b1;
    wait_cycles(500);
    enable_engine(8'hFF);
    snap_hold_allowed = 1'b0;
  endtask

  // ==========================================================================
  // MBIST
  // ==========================================================================

  // Bit i is set when +sram_fault=i gives SRAM i a stuck bit in its model,
  // which every complete MBIST run must then report alone. The stuck word
  // (10h) holds slot 4 in a covariance SRAM, so take one of those for a run
  // that never sounds slot 4. In an eigenvector SRAM the precoder would read it.
  logic [31:0] mbist_expected = 32'h0;

  task automatic check_mbist_result(input string why);
    logic [31:0] status;
    status = 32'h25 | (32'(mbist_expected != 32'h0) << STATUS_MBIST_FAIL);
    ring_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, mbist_expected, {"MBIST_RESULT ", why});
    ring_expect(REG_STATUS, 32'hFFFF_FFFF, status, {"STATUS ", why});
  endtask

  // Called with the engine quiet and mbist_done clear, since a done bit left
  // from an earlier MBIST run would end the wait at once.
  task automatic run_mbist(input string why);
    ring_write(REG_MBIST_CONTROL, 32'h1, 1'b0);
    wait_status(STATUS_MBIST_DONE, 1'b1, 40, {"MBIST ", why});
    check_mbist_result(why);
  endtask

  // ==========================================================================
  // Quiet while the engine drains
  // ==========================================================================

  // The node takes STATUS at the latest one ring cycle after the edge that
  // samples the address byte, which is driven half a cycle ahead.
  localparam real STATUS_SAMPLE_NS = 7.5;
  localparam real GS_WINDOW_NS     = 150.0;

  // Reads STATUS back to back until quiet reads 1, and returns when the
  // address byte of that read was driven. Every read in a quiet of 0 is kept.
  task automatic poll_quiet(input int limit, input string why, output realtime quiet_ns, ref realtime busy_reads [$]);
    logic [31:0] status;
    int unsigned start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[STATUS_QUIET]) begin
        quiet_ns = ring_address_ns;
        break;
      end
      busy_reads.push_back(ring_address_ns);
      if (cycle - start > limit) begin
        fail($sformatf("%s: quiet still 0 after %0d cycles (STATUS %08h)", why, limit, status));
        finish_run();
      end
    end
  endtask

  // No SRAM may be enabled after the sample that read quiet 1. The wait
  // lets a unit that quiet overlooked reach its SRAM.
  task automatic check_quiet_sample(input realtime quiet_ns, input string why);
    wait_cycles(600);
    if (bfw_bench_pkg::sram_last_enable_ns > quiet_ns + STATUS_SAMPLE_NS) begin
      fail($sformatf("%s: quiet read 1 from a sample at %0.1f ns, but an SRAM was enabled at %0.1f ns",
                     why, quiet_ns + STATUS_SAMPLE_NS, bfw_bench_pkg::sram_last_enable_ns));
    end
  endtask

  // Every result that is still to be seen by the precoder is read through
  // the ring from the side it was written to. Only the latest stays pending,
  // since the precoder sees no other.
  task automatic check_store_through_ring(input string why);
    logic [127:0] word;
    int           side;
    int           words_read;
    words_read = 0;
    for (int s = 0; s < slot_count; s++) begin
      for (int k = 0; k < pending_count[s]; k++) begin
        side = (results_since_reset[s] - pending_count[s] + 1 + k) % 2;
        for (int w = 0; w < word_count; w++) begin
          sram_access(8 + w / 2, 128 * side + 2 * s + w % 2, 1'b0, '0, word);
          words_read++;
          if (word != pending_value[s][k][128*w +: 128]) begin
            fail($sformatf("%s: slot %0d side %0d word %0d (checkpoint %0d) reads %032h through the ring, expected %032h",
                           why, s, side, w, pending_checkpoint[s][k], word, pending_value[s][k][128*w +: 128]));
          end
        end
      end
      if (pending_count[s] > 1) begin
        pending_value[s][0]      = pending_value[s][pending_count[s] - 1];
        pending_checkpoint[s][0] = pending_checkpoint[s][pending_count[s] - 1];
        pending_count[s]         = 1;
      end
    end
    $display("%s: %0d eigenvector words read through the ring", why, words_read);
    if (words_read == 0) begin
      fail($sformatf("%s: no result was left to read", why));
    end
  endtask

  // Right after a close, with the closed side's slots waiting for tiles:
  // the engine is disabled and test access tried at once, then the waiting
  // slots hold quiet at 0 with no tile enabled, and with every tile enabled
  // again quiet must stay 0 until the last eigenvector write.
  task automatic quiet_drain();
    logic [31:0] status;
    realtime     busy_reads [$];
    realtime     quiet_ns;
    realtime     window_start;
    int unsigned start;
    int          hold_reads;
    int          window_reads;
    int          bursts;

    // Disable and refused test access
    write_control(1'b0, 8'hFF);
    ring_write(REG_MBIST_CONTROL, 32'h1, 1'b1);
    ring_write(REG_SRAM_COMMAND, 32'h1, 1'b1);
    read_status(status);
    if (status[STATUS_QUIET] || status[STATUS_MBIST_BUSY] || status[STATUS_MBIST_DONE] || status[STATUS_SRAM_BUSY]) begin
      fail($sformatf("STATUS %08h after test access refused in the drain: quiet, mbist_busy, mbist_done and sram_busy must be 0", status));
    end
    if (snap_ready === 1'b1 || ev_req_ready === 1'b1) begin
      fail("a ready output high after the engine was disabled");
    end
    expect_ready_low = 1'b1;

    // Waiting slots alone. A tile that holds a matrix writes its result
    // within a decomposition, so the SRAMs stay unused longer than that only
    // once every matrix sent is done.
    write_control(1'b0, 8'h00);
    start      = cycle;
    bursts     = bfw_bench_pkg::sram_write_bursts;
    hold_reads = 0;
    forever begin
      read_status(status);
      hold_reads++;
      if (status[STATUS_QUIET]) begin
        fail($sformatf("quiet read 1 while marked slots wait with no tile enabled, %0d cycles after the mask was cleared",
                       cycle - start));
        break;
      end
      if (cycle - start > 4 * decomposition_budget) begin
        fail("SRAMs still in use long after no tile was enabled");
        break;
      end
      if ($realtime - bfw_bench_pkg::sram_last_enable_ns > (decomposition_cycles + 500) * period_ns) begin
        $display("no tile enabled: %0d results written, then the SRAMs unused for %0d cycles, quiet 0 in all %0d reads",
                 bfw_bench_pkg::sram_write_bursts - bursts, decomposition_cycles + 500, hold_reads);
        break;
      end
    end

    // Every tile, engine still disabled
    write_control(1'b0, 8'hFF);
    poll_quiet(4 * decomposition_budget, "drain with the engine disabled", quiet_ns, busy_reads);
    check_quiet_sample(quiet_ns, "drain with the engine disabled");

    // Reads with only the last result in Gram-Schmidt
    window_start = bfw_bench_pkg::sram_last_write_ns - GS_WINDOW_NS;
    if (window_start < bfw_bench_pkg::sram_burst_before_ns) begin
      window_start = bfw_bench_pkg::sram_burst_before_ns;
    end
    window_reads = 0;
    foreach (busy_reads[i]) begin
      if (busy_reads[i] > window_start && busy_reads[i] < bfw_bench_pkg::sram_last_write_ns) begin
        window_reads++;
      end
    end
    $display("drain: quiet 0 in %0d reads, %0d of them in the %0.1f ns before the last eigenvector write at %0.1f ns, quiet 1 from %0.1f ns",
             busy_reads.size(), window_reads, bfw_bench_pkg::sram_last_write_ns - window_start,
             bfw_bench_pkg::sram_last_write_ns, quiet_ns + STATUS_SAMPLE_NS);
    if (window_reads == 0) begin
      fail("no STATUS read fell between the last two eigenvector writes, so the last Gram-Schmidt run went unchecked");
    end

    // Nothing lost, latest results at the precoder
    check_store_through_ring("drain with the engine disabled");
    enable_engine(8'hFF);
    drain("results after the drain with the engine disabled");

    // MBIST once quiet again
    write_control(1'b0, 8'hFF);
    wait_cycles(200);
    expect_ready_low = 1'b1;
    busy_reads.delete();
    poll_quiet(2000, "engine disabled after the drain", quiet_ns, busy_reads);
    check_quiet_sample(quiet_ns, "engine disabled after the drain");
    run_mbist("after the drain");
    for (int s = 0; s < slot_count; s++) begin
      confirmed[s] = '0;
    end
    enable_engine(8'hFF);
  endtask

  // ==========================================================================
  // Covariance word written through the ring
  // ==========================================================================

  // The engine is disabled for the write and waits for quiet, since the
  // node refuses SRAM access otherwise.
  task automatic covariance_write(input logic [207:0] entry);
    logic [127:0] word;
    write_control(1'b0, 8'hFF);
    wait_cycles(200);
    expect_ready_low = 1'b1;
    wait_status(STATUS_QUIET, 1'b1, 100, "engine disabled for a covariance write");
    sram_access(int'(entry[139:136]), int'(entry[135:128]), 1'b1, entry[127:0], word);
    enable_engine(8'hFF);
  endtask

  // ==========================================================================
  // Stream player
  // ==========================================================================

  string       test_name;
  int unsigned stall_limit = 0;

  task automatic mark_action(input int code);
    logic [31:0] status;
    case (test_name)
      "saturate": begin
        read_status(status);
        if (code == 2) begin
          if (!status[STATUS_OVERFLOW]) begin
            fail($sformatf("STATUS %08h after the first saturated interval: overflow bit clear", status));
          end
          ring_write(REG_CLEAR, 32'h1, 1'b0);
          check_overflow_clear("STATUS after the first CLEAR");
        end else if (status[STATUS_OVERFLOW]) begin
          fail($sformatf("overflow bit set after %0d snapshots, before any sum can saturate", snap_accepted));
        end
      end
      "reset_ring": begin
        pulse_ring_reset();
        if (ring_reset_accepted == 0) begin
          fail("no snapshot was accepted while the ring was in reset");
        end
        ring_expect(REG_CONTROL, 32'hFFFF_FFFF, control_word(1'b0, 8'hFF), "CONTROL after the ring reset");
        ring_expect(REG_STATUS, 32'h1 << STATUS_CFG_VALID, 32'h1 << STATUS_CFG_VALID, "STATUS after the ring reset");
      end
      "reset_core": begin
        if (code >= QUICK_CUT_MARK) begin
          quick_cut_dispatch(code - QUICK_CUT_MARK);
        end else if (code >= CUT_MARK) begin
          cut_dispatch(code - CUT_MARK);
        end else begin
          ring_write(REG_SRAM_ADDRESS, 32'h0000_0A5C, 1'b0);
        end
      end
      "ring_mbist": begin
        quiet_drain();
      end
      "partial_slots": begin
        slow_read(code);
      end
      "control": begin
        case (code)
          1:       control_quick_writes();
          2:       control_no_tile();
          3:       control_disable();
          default: fail($sformatf("bench: no action for mark %0d in %s", code, test_name));
        endcase
      end
      "stalls": begin
        // The hammered slot's result must get through before the next phase
        while (pending_count[hammer_slot] > 0) begin
          @(negedge clk);
        end
        $display("word 0 of slot %0d read %0d times while its result was written", hammer_slot, hammer_reads);
        hammer_slot               = -1;
        snap_gap_percent          = 60;
        ev_request_gap_percent    = 40;
        ev_response_stall_percent = 70;
        request_queue.push_back('{READ_IGNORE, 6'd9, 3'd6});
        request_queue.push_back('{READ_IGNORE, 6'd3, 3'd7});
      end
      default: begin
        fail($sformatf("bench: no action for mark %0d in %s", code, test_name));
      end
    endcase
  endtask

  task automatic play();
    int          marker;
    logic [3:0]  kind;

    snap_enable = 1'b1;
    forever begin
      @(negedge clk);
      if (snap_valid === 1'b1 && cycle - snap_offer_start > stall_limit) begin
        fail($sformatf("snapshot %0d (slot %0d) offered for %0d cycles without snap_ready",
                       snap_position, snap_slot, stall_limit));
        finish_run();
      end
      if (mark_queue.size() > 0) begin
        mark_action(mark_queue.pop_front());
        continue;
      end
      if (!source_stopped()) begin
        continue;
      end
      kind   = entry_kind(snap_position);
      marker = int'(stream[snap_position][15:0]);
      case (kind)
        KIND_END: begin
          return;
        end
        KIND_EXPECT: begin
          register_checkpoint(marker);
          snap_releases++;
        end
        KIND_DRAIN: begin
          drain($sformatf("%s, drain after checkpoint %0d", test_name, marker - 1));
          snap_releases++;
        end
        KIND_CORE_RESET: begin
          pulse_core_reset(1'b0);
        end
        KIND_SRAM_WRITE: begin
          covariance_write(stream[snap_position]);
          snap_releases++;
        end
        default: begin
          fail($sformatf("stream entry %0d has unknown kind %0d", snap_position, kind));
          finish_run();
        end
      endcase
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Case files and power-up
  // ==========================================================================

  task automatic load_file(input string suffix, input int kind);
    int    file;
    string path;
    path = {"tests/cases/top/", test_name, suffix};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    $fclose(file);
    case (kind)
      0:       $readmemh(path, stream);
      1:       $readmemh(path, expectation);
      default: $readmemh(path, covariance);
    endcase
  endtask

  task automatic load_engine();
    int    file;
    string path;
    path = "tests/cases/top/engine.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    $fclose(file);
    $readmemh(path, figures);
    rotators             = int'(figures[0]);
    decomposition_cycles = int'(figures[1]);
    if (rotators < 1 || rotators > 3 || decomposition_cycles <= 0) begin
      fail($sformatf("%s holds %0d rotators and %0d decomposition cycles", path, rotators, decomposition_cycles));
      finish_run();
    end
    decomposition_budget = ROTATOR_CYCLE_BUDGET / rotators;
    stall_limit          = 4 * decomposition_budget;
  endtask

  task automatic load_case();
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      stream[i] = '0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expectation[i] = '0;
    end
    load_file("_stream.hex", 0);
    load_file("_expect.hex", 1);
    if (entry_kind(0) == KIND_END) begin
      fail($sformatf("case %s has an empty stream", test_name));
      finish_run();
    end
  endtask

  task automatic power_up();
    rst_n        = 1'b0;
    ring_rst_n   = 1'b0;
    snap_valid   = 1'b0;
    snap_data    = '0;
    snap_slot    = '0;
    snap_first   = 1'b0;
    snap_close   = 1'b0;
    ev_req_valid = 1'b0;
    ev_req_slot  = '0;
    ev_req_word  = '0;
    ev_rsp_ready = 1'b0;
    for (int s = 0; s < slot_count; s++) begin
      pending_count[s]       = 0;
      results_since_reset[s] = 0;
      sequence_busy[s]       = 1'b0;
      confirmed[s]           = '0;
      last_poll[s]           = '0;
    end
    repeat (6) @(negedge clk);
    ready_check_on       = 1'b1;
    link_check_on        = link_probes_placed();
    ev_response_expected = 1'b1;
    repeat (14) @(negedge clk);
    #(0.3);
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_expect_quiet = 1'b1;
    repeat (4) @(posedge ring_clk);
    #(0.7);
    ring_rst_n        = 1'b1;
    ring_expect_quiet = 1'b0;
    ring_monitor_on   = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_cycles(20);
  endtask

  // Configuration, readiness and the stored results before any traffic
  task automatic start(input logic [7:0] mask, input bit baseline);
    ring_expect(REG_CONTROL, 32'hFFFF_FFFF, control_word(1'b0, 8'hFF), "CONTROL after power-up");
    ring_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h21, "STATUS with the default configuration");
    wait_cycles(20);
    if (snap_ready === 1'b1 || ev_req_ready === 1'b1) begin
      fail("a ready output high before the configuration was written");
    end
    enable_engine(mask);
    wait_status(STATUS_CONFIG_BUSY, 1'b0, 10, "configuration transfer");
    ring_expect(REG_STATUS, (32'h1 << STATUS_CFG_VALID) | (32'h1 << STATUS_QUIET),
                32'h1 << STATUS_CFG_VALID, "STATUS once configured and enabled");
    if (baseline) begin
      sweep(READ_BASE, "baseline");
    end
  endtask

  task automatic check_overflow_clear(input string why);
    ring_expect(REG_STATUS, 32'h1 << STATUS_OVERFLOW, 32'h0, why);
  endtask

  // ==========================================================================
  // Matrix interval
  // ==========================================================================

  // Steady state runs from the first completion of the second round of
  // tiles to the first completion of the last round.
  task automatic report_matrix_interval();
    int first;
    int last;
    int rounds;
    int interval;
    int unsigned gap;
    int unsigned shortest;
    int unsigned longest;
    first  = tiles_enabled;
    rounds = (completion_count - 2 * tiles_enabled) / tiles_enabled;
    if (completion_count > 1024 || rounds < 2) begin
      fail($sformatf("workload: %0d completions, too few for a steady-state interval", completion_count));
      return;
    end
    last     = first + rounds * tiles_enabled;
    interval = int'((completion_cycle[last] - completion_cycle[first] + last - first - 1) / (last - first));
    shortest = completion_cycle[first + 1] - completion_cycle[first];
    longest  = shortest;
    for (int i = first + 1; i < last; i++) begin
      gap = completion_cycle[i + 1] - completion_cycle[i];
      shortest = gap < shortest ? gap : shortest;
      longest  = gap > longest ? gap : longest;
    end
    $display("steady state: results %0d to %0d, cycles %0d to %0d, %0d to %0d cycles apart",
             first, last, completion_cycle[first], completion_cycle[last], shortest, longest);
    $display("FIGURE matrix_interval_cycles %0d", interval);
    $display("FIGURE workload_start_ns %0d", completion_ns[first]);
    $display("FIGURE workload_end_ns %0d", completion_ns[last]);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Before the stream
  // --------------------------------------------------------------------------

  task automatic prologue_workload();
    watchdog_cycles = 100000;
    start(8'hFF, 1'b1);
    sbus_start(SBUS_RANDOM, 100);
    sbus_wait_probe("workload");
    $display("FIGURE sbus_latency_cycles %0d", sbus_measured[0] > sbus_measured[1] ? sbus_measured[0] : sbus_measured[1]);
  endtask

  task automatic prologue_single_carrier();
    int count;
    watchdog_cycles = 100000;
    start(8'hFF, 1'b1);
    sbus_start(SBUS_RANDOM, 25);
    sbus_wait_probe("single_carrier");
    ev_response_stall_percent = 10;

    // The first interval's snapshots spread evenly over 4,400 cycles
    count = 0;
    while (entry_kind(count) == KIND_SNAPSHOT && !stream[count][199]) begin
      count++;
    end
    @(negedge clk);
    snap_pace_start  = cycle;
    snap_pace_count  = 0;
    snap_pace_period = SINGLE_CARRIER_CYCLES * 1000 / (count + 1);
    $display("FIGURE single_carrier_start_ns %0d", int'($realtime));
  endtask

  task automatic prologue_stalls();
    watchdog_cycles = 100000;
    start(8'hFF, 1'b1);
    sbus_start(SBUS_RANDOM, 50);
    hammer_slot      = 5;
    snap_gap_percent = 30;
  endtask

  task automatic prologue_reset_core();
    watchdog_cycles = 100000;
    start(8'h84, 1'b1);
    sbus_start(SBUS_RANDOM, 30);
    sbus_wait_probe("reset_core");
    ev_response_stall_percent = 20;
  endtask

  task automatic prologue_reset_ring();
    watchdog_cycles = 100000;
    start(8'hFF, 1'b1);
    sbus_start(SBUS_RANDOM, 30);
    ev_response_stall_percent = 20;
  endtask

  task automatic prologue_ring_mbist();
    logic [31:0] data;
    logic [31:0] status;
    logic [55:0] response;
    watchdog_cycles = 200000;

    // Plain register access and refusals
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ring_write(REG_ID, 32'h1234_5678, 1'b1);
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a refused write");
    ring_read(REG_UNUSED, data, 1'b1);
    ring_write(REG_SRAM_ADDRESS, 32'h0000_0937, 1'b0);
    ring_expect(REG_SRAM_ADDRESS, 32'hFFFF_FFFF, 32'h0000_0937, "SRAM_ADDRESS written");
    for (int k = 0; k < 4; k++) begin
      ring_write(REG_SRAM_DATA0 + 8'(k), 32'hA5C3_0000 + 32'(k * 32'h1111), 1'b0);
      ring_expect(REG_SRAM_DATA0 + 8'(k), 32'hFFFF_FFFF, 32'hA5C3_0000 + 32'(k * 32'h1111), "SRAM_DATA written");
    end
    ring_expect(REG_CLEAR, 32'hFFFF_FFFF, 32'h0, "CLEAR, write-only");
    ring_expect(REG_MBIST_CONTROL, 32'hFFFF_FFFF, 32'h0, "MBIST_CONTROL, write-only");

    // Forwarding, op 11 and two frames back to back
    ring_exchange({2'b10, 6'd1, REG_STATUS, 32'h1234_5678, 8'h00}, response, "read for the next node");
    check_response(response, {2'b10, 6'd0, REG_STATUS, 32'h1234_5678, 8'h00}, 32'hFFFF_FFFF, "read for the next node");
    ring_exchange({2'b00, 6'd5, 8'h3C, 32'hDEAD_BEEF, 8'h01}, response, "response frame");
    check_response(response, {2'b00, 6'd5, 8'h3C, 32'hDEAD_BEEF, 8'h01}, 32'hFFFF_FFFF, "response frame");
    ring_exchange({2'b11, 6'd0, REG_CONTROL, 32'h0000_0001, 8'h00}, response, "frame with op 11");
    check_response(response, {2'b00, 6'd0, REG_CONTROL, 32'h0, 8'h03}, 32'h0, "frame with op 11");
    ring_expect(REG_CONTROL, 32'hFFFF_FFFF, control_word(1'b0, 8'hFF), "CONTROL after a frame with op 11");
    ring_send({2'b10, 6'd0, REG_ID, 32'h0, 8'h00}, 7);
    ring_send({2'b10, 6'd0, REG_SRAM_ADDRESS, 32'h0, 8'h00}, 7);
    ring_stop();
    ring_receive(response, "first of two frames back to back");
    check_response(response, {8'h00, REG_ID, ID_VALUE, 8'h01}, 32'hFFFF_FFFF, "first of two frames back to back");
    ring_receive(response, "second of two frames back to back");
    check_response(response, {8'h00, REG_SRAM_ADDRESS, 32'h0000_0937, 8'h01}, 32'hFFFF_FFFF, "second of two frames back to back");

    // Test access is refused while the engine runs
    start(8'hFF, 1'b1);
    snap_enable = 1'b1;
    while (snap_accepted < 12) begin
      @(negedge clk);
    end
    ring_write(REG_MBIST_CONTROL, 32'h1, 1'b1);
    ring_write(REG_SRAM_COMMAND, 32'h0, 1'b1);
    read_status(status);
    if (status[STATUS_QUIET] || status[STATUS_MBIST_BUSY] || status[STATUS_MBIST_DONE] || status[STATUS_SRAM_BUSY]) begin
      fail($sformatf("STATUS %08h after refused test commands: quiet, mbist_busy, mbist_done and sram_busy must be 0", status));
    end
  endtask

  task automatic prologue_saturate();
    watchdog_cycles = 100000;
    start(8'hFF, 1'b1);
    ev_response_stall_percent = 25;
    ev_request_gap_percent    = 10;
  endtask

  task automatic prologue_control();
    watchdog_cycles = 100000;
    start(8'hFF, 1'b1);
    ev_response_stall_percent = 10;
  endtask

  task automatic prologue_plain();
    watchdog_cycles = 100000;
    start(8'hFF, 1'b1);
    ev_response_stall_percent = 25;
    ev_request_gap_percent    = 10;
    sbus_start(SBUS_BURSTS, 0);
  endtask

  // --------------------------------------------------------------------------
  // After the stream
  // --------------------------------------------------------------------------

  task automatic epilogue_workload();
    report_matrix_interval();
    if (link_check_on) begin
      if (link_handoffs == 0) begin
        fail("workload: no hand-off was measured at the tile pins");
      end else if (link_tightest != HANDOFF_CYCLES) begin
        fail($sformatf("workload: tightest hand-off %0d cycles, %0d specified", link_tightest, HANDOFF_CYCLES));
      end
      $display("FIGURE handoff_cycles %0d", link_tightest);
    end
    $display("FIGURE rotators %0d", rotators);
    sbus_stop();
    check_overflow_clear("STATUS after the workload");
  endtask

  task automatic epilogue_single_carrier();
    $display("FIGURE single_carrier_end_ns %0d", int'($realtime));
    sbus_stop();
    check_overflow_clear("STATUS after the single-carrier run");
  endtask

  task automatic epilogue_stalls();
    sbus_stop();
    if (hammer_reads < 100) begin
      fail($sformatf("only %0d reads of the hammered slot", hammer_reads));
    end
  endtask

  task automatic epilogue_reset_core();
    int          first;
    int unsigned spread [0:1];

    // Only tile w2 is enabled after the reset, so each matrix waits for the
    // one before it. The last result is the lone slot after the short resets.
    first = completion_count - 4;
    if (first < 0) begin
      fail("fewer than four results after the core reset");
    end else begin
      for (int i = 0; i < 2; i++) begin
        spread[i] = completion_cycle[first + i + 1] - completion_cycle[first + i];
      end
      $display("results after the core reset: first to second %0d cycles, second to third %0d cycles",
               spread[0], spread[1]);
      if (spread[0] < 1000 || spread[1] < 1000) begin
        fail($sformatf("results after the core reset %0d and %0d cycles apart: the one-tile mask written during the reset did not reach the core",
                       spread[0], spread[1]));
      end
    end
    ring_expect(REG_CONTROL, 32'hFFFF_FFFF, control_word(1'b1, 8'h04), "CONTROL after the core reset");
    ring_expect(REG_SRAM_ADDRESS, 32'hFFFF_FFFF, 32'h0000_0A5C, "SRAM_ADDRESS after the core reset");
    ring_expect(REG_STATUS, 32'h1 << STATUS_CFG_VALID, 32'h1 << STATUS_CFG_VALID, "STATUS after the core reset");

    // Nothing from before the reset may keep the engine busy
    ring_write(REG_CONTROL, control_word(1'b0, 8'h04), 1'b0);
    wait_cycles(200);
    expect_ready_low = 1'b1;
    wait_status(STATUS_QUIET, 1'b1, 100, "engine disabled after the core reset");
    sbus_stop();
    run_mbist("after the core reset in traffic");
  endtask

  task automatic epilogue_reset_ring();
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the ring reset");
    ring_write(REG_CONTROL, control_word(1'b1, 8'hFF), 1'b0);
    ring_expect(REG_CONTROL, 32'hFFFF_FFFF, control_word(1'b1, 8'hFF), "CONTROL written again");
    wait_cycles(100);
    if (snap_ready !== 1'b1) begin
      fail("snap_ready low after CONTROL was written again");
    end
    sbus_stop();
  endtask

  task automatic sram_access(input int index, input int address, input bit write,
                             input logic [127:0] data, output logic [127:0] read_data);
    logic [31:0] word;
    ring_write(REG_SRAM_ADDRESS, (32'(index) << SRAM_INDEX_LSB) | 32'(address), 1'b0);
    if (write) begin
      for (int k = 0; k < 4; k++) begin
        ring_write(REG_SRAM_DATA0 + 8'(k), data[32*k +: 32], 1'b0);
      end
    end
    ring_write(REG_SRAM_COMMAND, 32'(write), 1'b0);
    wait_status(STATUS_SRAM_BUSY, 1'b0, 20, $sformatf("SRAM %0d address %0d", index, address));
    ring_expect(REG_SRAM_COMMAND, 32'h1, 32'(write), "SRAM_COMMAND after an access");
    for (int k = 0; k < 4; k++) begin
      ring_read(REG_SRAM_DATA0 + 8'(k), word, 1'b0);
      read_data[32*k +: 32] = word;
    end
  endtask

  // --------------------------------------------------------------------------
  // Test access met by a core reset, with the engine quiet
  // --------------------------------------------------------------------------

  task automatic release_core_reset();
    @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
  endtask

  task automatic wait_configured(input string why);
    logic [31:0] status;
    int          count;
    count = 0;
    read_status(status);
    while ((!status[STATUS_CFG_VALID] || status[STATUS_CONFIG_BUSY]) && count < 20) begin
      wait_cycles(50);
      read_status(status);
      count++;
    end
    if (!status[STATUS_CFG_VALID] || status[STATUS_CONFIG_BUSY]) begin
      fail($sformatf("%s: STATUS %08h, the core never got its configuration back", why, status));
    end
  endtask

  task automatic mbist_stopped_by_core_reset();
    logic [31:0] status;
    ring_write(REG_MBIST_CONTROL, 32'h1, 1'b0);
    wait_status(STATUS_MBIST_BUSY, 1'b1, 5, "MBIST started before a core reset");
    wait_cycles(400);
    #(0.2);
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    release_core_reset();
    wait_configured("MBIST stopped by a core reset");
    wait_cycles(200);
    read_status(status);
    if (status[STATUS_MBIST_BUSY] || status[STATUS_MBIST_DONE] || status[STATUS_MBIST_FAIL]) begin
      fail($sformatf("STATUS %08h after a core reset in MBIST: mbist_busy, mbist_done and mbist_fail must read 0", status));
    end
    ring_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, "MBIST_RESULT after a core reset in MBIST");
    wait_status(STATUS_QUIET, 1'b1, 20, "quiet after the core reset");
  endtask

  // The start is taken by the ring just as the core enters reset, so the core
  // runs MBIST once it is quiet after the reset.
  task automatic mbist_start_meets_core_reset();
    logic [31:0] status;
    int unsigned bytes;
    bytes = ring_bytes_driven;
    fork
      ring_write(REG_MBIST_CONTROL, 32'h1, 1'b0);
      begin
        wait (ring_bytes_driven == bytes + 6);
        #(0.2);
        rst_n = 1'b0;
      end
    join
    read_status(status);
    if (!status[STATUS_MBIST_BUSY] || status[STATUS_MBIST_DONE]) begin
      fail($sformatf("STATUS %08h just after the MBIST start: mbist_busy 1 and mbist_done 0 expected", status));
    end
    release_core_reset();
    wait_status(STATUS_MBIST_DONE, 1'b1, 200, "MBIST started as the core entered reset");
    check_mbist_result("after MBIST started as the core entered reset");
  endtask

  // The write command is taken by the ring just as the core enters reset, so
  // sram_busy stays set through the reset and the write is carried out after
  // it. Writes to SRAM_ADDRESS and SRAM_DATA0 meanwhile are refused and change
  // nothing.
  task automatic sram_access_meets_core_reset();
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] word;
    logic [31:0]  status_before;
    logic [31:0]  status_after;
    int unsigned  bytes;
    old_word = {$urandom(), $urandom(), $urandom(), $urandom()};
    new_word = {$urandom(), $urandom(), $urandom(), $urandom()};
    sram_access(3, 8'h55, 1'b1, old_word, word);
    for (int k = 0; k < 4; k++) begin
      ring_write(REG_SRAM_DATA0 + 8'(k), new_word[32*k +: 32], 1'b0);
    end

    bytes = ring_bytes_driven;
    fork
      ring_write(REG_SRAM_COMMAND, 32'h1, 1'b0);
      begin
        wait (ring_bytes_driven == bytes + 6);
        #(0.2);
        rst_n = 1'b0;
      end
    join

    read_status(status_before);
    ring_write(REG_SRAM_ADDRESS, (32'd8 << SRAM_INDEX_LSB) | 32'h12, 1'b1);
    ring_write(REG_SRAM_DATA0, 32'h5A5A_5A5A, 1'b1);
    ring_write(REG_SRAM_COMMAND, 32'h0, 1'b1);
    ring_write(REG_MBIST_CONTROL, 32'h1, 1'b1);
    read_status(status_after);
    if (!status_before[STATUS_SRAM_BUSY] || !status_after[STATUS_SRAM_BUSY]) begin
      fail($sformatf("STATUS %08h and %08h in a core reset with an SRAM write pending: sram_busy must stay set, so the writes while busy went untested",
                     status_before, status_after));
    end
    ring_expect(REG_SRAM_ADDRESS, 32'hFFFF_FFFF, (32'd3 << SRAM_INDEX_LSB) | 32'h55, "SRAM_ADDRESS after a write while sram_busy");
    ring_expect(REG_SRAM_DATA0, 32'hFFFF_FFFF, new_word[31:0], "SRAM_DATA0 after a write while sram_busy");
    ring_expect(REG_SRAM_COMMAND, 32'h1, 32'h1, "SRAM_COMMAND after a command refused while sram_busy");
    release_core_reset();

    wait_configured("SRAM write met by a core reset");
    wait_status(STATUS_SRAM_BUSY, 1'b0, 30, "SRAM write met by a core reset");
    sram_access(3, 8'h55, 1'b0, '0, word);
    if (word != new_word) begin
      fail($sformatf("SRAM 3 address 55h after a write met by a core reset: %032h, written %032h, held before %032h",
                     word, new_word, old_word));
    end
  endtask

  task automatic epilogue_ring_mbist();
    logic [127:0] word;
    logic [127:0] pattern [0:2];

    // MBIST once quiet, first stopped by a core reset, then started as the
    // core enters reset
    ring_write(REG_CONTROL, control_word(1'b0, 8'hFF), 1'b0);
    wait_cycles(200);
    expect_ready_low = 1'b1;
    wait_status(STATUS_QUIET, 1'b1, 100, "engine disabled");
    mbist_stopped_by_core_reset();
    mbist_start_meets_core_reset();

    // SRAM index 12 refused, a write met by a core reset, then words written
    // and read back
    ring_write(REG_SRAM_ADDRESS, (32'd12 << SRAM_INDEX_LSB) | 32'd3, 1'b0);
    ring_write(REG_SRAM_COMMAND, 32'h0, 1'b1);
    sram_access_meets_core_reset();
    for (int k = 0; k < 3; k++) begin
      pattern[k] = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    sram_access(3, 8'h55, 1'b1, pattern[0], word);
    sram_access(8, 10, 1'b1, pattern[1], word);
    sram_access(8, 138, 1'b1, pattern[1], word);
    sram_access(8, 11, 1'b1, pattern[2], word);
    sram_access(8, 139, 1'b1, pattern[2], word);
    sram_access(3, 8'h55, 1'b0, '0, word);
    if (word != pattern[0]) begin
      fail($sformatf("SRAM 3 address 55h read back %032h through the ring, written %032h", word, pattern[0]));
    end
    sram_access(8, 138, 1'b0, '0, word);
    if (word != pattern[1]) begin
      fail($sformatf("SRAM 8 address 138 read back %032h through the ring, written %032h", word, pattern[1]));
    end

    // Both sides of slot 5 hold the words, so the precoder reads them
    enable_engine(8'hFF);
    compare_value[5][127:0]   = pattern[1];
    compare_value[5][255:128] = pattern[2];
    @(negedge clk);
    request_queue.push_back('{READ_COMPARE, 6'd5, 3'd0});
    request_queue.push_back('{READ_COMPARE, 6'd5, 3'd1});
    wait_precoder_idle(2000, "reading the slot written through the ring");
    ring_write(REG_SRAM_COMMAND, 32'h0, 1'b1);
    check_overflow_clear("STATUS after MBIST");
  endtask

  task automatic epilogue_control();
    ring_expect(REG_CONTROL, 32'hFFFF_FFFF, control_word(1'b1, 8'hFF), "CONTROL at the end");
    check_overflow_clear("STATUS after the CONTROL writes");
  endtask

  task automatic epilogue_saturate();
    logic [127:0] word;
    logic [127:0] side [0:1];
    logic [31:0]  status;
    load_file("_cov.hex", 2);
    read_status(status);
    if (!status[STATUS_OVERFLOW]) begin
      fail($sformatf("STATUS %08h after over 256 full-scale snapshots: overflow bit clear", status));
    end
    ring_write(REG_CLEAR, 32'h1, 1'b0);
    check_overflow_clear("STATUS after CLEAR");

    // The saturated diagonals stay on the closed side of the covariance store
    ring_write(REG_CONTROL, control_word(1'b0, 8'hFF), 1'b0);
    wait_cycles(200);
    expect_ready_low = 1'b1;
    wait_status(STATUS_QUIET, 1'b1, 100, "engine disabled after saturation");
    for (int s = 0; s < 2; s++) begin
      sram_access(4 * s, 4 * 7, 1'b0, '0, word);
      side[s] = word;
    end
    if (side[0] != covariance[0] && side[1] != covariance[0]) begin
      fail($sformatf("slot 7 word 0 in the covariance store: expected %032h, sides read %032h and %032h",
                     covariance[0], side[0], side[1]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs without a stream
  // --------------------------------------------------------------------------

  task automatic run_idle();
    logic [31:0] status;
    watchdog_cycles = 20000;
    start(8'hFF, 1'b0);
    for (int c = 0; c < 2; c++) begin
      sbus_check[c]     = 1'b1;
      sbus_arm_cycle[c] = cycle;
    end
    wait_cycles(200);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    bfw_bench_pkg::sram_idle_window = 1'b1;
    repeat (5000) begin
      @(negedge clk);
      if (snap_ready !== 1'b1 || ev_req_ready !== 1'b1) begin
        fail("a ready output low while the engine is enabled and idle");
      end
      if (ev_rsp_valid !== 1'b0) begin
        fail("ev_rsp_valid high while the engine is idle");
      end
    end
    bfw_bench_pkg::sram_idle_window = 1'b0;
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    read_status(status);
    if (status[STATUS_OVERFLOW] || status[STATUS_QUIET] || !status[STATUS_CFG_VALID]) begin
      fail($sformatf("STATUS %08h while enabled and idle: expected overflow 0, quiet 0, cfg_valid 1", status));
    end
    reset_in_test_mode();
  endtask

  // With test_mode high the synchronizer passes rst_n straight to the
  // partition registers, so the ready outputs fall after the second rising
  // edge instead of the fourth. test_mode stays high until the
  // synchronizer's own flops have left reset, since dropping it earlier
  // would assert the reset again.
  task automatic reset_in_test_mode();
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    #(0.2);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(0.1);
    if (snap_ready !== 1'b0 || ev_req_ready !== 1'b0) begin
      fail("a ready output still high two edges after rst_n fell with test_mode high");
    end
    expect_ready_low = 1'b1;
    wait_cycles(CORE_RESET_CYCLES);
    #(0.2);
    rst_n = 1'b1;
    expect_ready_low = 1'b0;
    wait_cycles(8);
    test_mode = 1'b0;
    wait_snap_ready("core reset in test mode released");
  endtask

  // The engine is idle throughout, so no SRAM is enabled
  task automatic run_sbus();
    watchdog_cycles = 20000;
    start(8'hFF, 1'b0);
    bfw_bench_pkg::sram_idle_window = 1'b1;
    sbus_idle_noise = 1'b1;
    sbus_start(SBUS_ISOLATED, 0);
    sbus_wait_probe("sbus");
    $display("FIGURE sbus_latency_cycles %0d", sbus_measured[0] > sbus_measured[1] ? sbus_measured[0] : sbus_measured[1]);
    wait_cycles(600);
    @(negedge clk);
    sbus_mode[0] = SBUS_BURSTS;
    sbus_mode[1] = SBUS_ISOLATED;
    wait_cycles(800);
    @(negedge clk);
    sbus_mode[0] = SBUS_ISOLATED;
    sbus_mode[1] = SBUS_BURSTS;
    wait_cycles(800);
    @(negedge clk);
    sbus_mode[0]    = SBUS_RANDOM;
    sbus_mode[1]    = SBUS_RANDOM;
    sbus_density[0] = 100;
    sbus_density[1] = 50;
    wait_cycles(300);
    sbus_stop();
    wait_cycles(50);
    bfw_bench_pkg::sram_idle_window = 1'b0;
    for (int c = 0; c < 2; c++) begin
      if (sbus_out_valid[c] !== 1'b0) begin
        fail($sformatf("sample bus column %0d: sbus_out_valid stuck high after traffic", c));
      end
      if (sbus_pulses[c] < 200 || sbus_outputs[c] != sbus_pulses[c]) begin
        fail($sformatf("sample bus column %0d: %0d valids in, %0d out", c, sbus_pulses[c], sbus_outputs[c]));
      end
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    bit stream_run;
    int fault_index;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if ($value$plusargs("sram_fault=%d", fault_index)) begin
      mbist_expected = 32'h1 << fault_index;
      $display("SRAM %0d has a stuck bit, MBIST_RESULT must read %08h", fault_index, mbist_expected);
    end
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    stream_run = test_name != "idle" && test_name != "sbus";
    load_engine();
    if (stream_run) begin
      load_case();
    end
    power_up();

    case (test_name)
      "workload":       prologue_workload();
      "single_carrier": prologue_single_carrier();
      "stalls":         prologue_stalls();
      "reset_core":     prologue_reset_core();
      "reset_ring":     prologue_reset_ring();
      "ring_mbist":     prologue_ring_mbist();
      "saturate":       prologue_saturate();
      "close_slot0":    prologue_plain();
      "partial_slots":  prologue_plain();
      "control":        prologue_control();
      "idle":           run_idle();
      "sbus":           run_sbus();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        stream_run = 1'b0;
      end
    endcase

    if (stream_run) begin
      play();
    end

    case (test_name)
      "workload":       epilogue_workload();
      "single_carrier": epilogue_single_carrier();
      "stalls":         epilogue_stalls();
      "reset_core":     epilogue_reset_core();
      "reset_ring":     epilogue_reset_ring();
      "ring_mbist":     epilogue_ring_mbist();
      "saturate":       epilogue_saturate();
      "control":        epilogue_control();
      default: begin
      end
    endcase
    report_link();
    $display("run %s: %0d cycles, %0d snapshots, %0d results checked", test_name, cycle, snap_accepted, results_checked);
    finish_run();
  end

endmodule
