// ============================================================================
// bfw_top.sv : eigen-beamforming weight engine, top level
// ============================================================================

module bfw_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic [191:0] snap_data,
  input  logic [5:0]   snap_slot,
  input  logic         snap_first,
  input  logic         snap_close,

  input  logic         ev_req_valid,
  output logic         ev_req_ready,
  input  logic [5:0]   ev_req_slot,
  input  logic [2:0]   ev_req_word,
  output logic         ev_rsp_valid,
  input  logic         ev_rsp_ready,
  output logic [127:0] ev_rsp_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic [511:0] sbus_in_data,
  input  logic [1:0]   sbus_in_valid,
  output logic [511:0] sbus_out_data,
  output logic [1:0]   sbus_out_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [69:0]  scan_in,
  output logic [69:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       ring_sync_rst_n;
  logic       control_rst_n;
  logic       accum_rst_n;
  logic       dispatch_rst_n;
  logic       collect_rst_n;
  logic       gs_rst_n;
  logic       ev_store_rst_n;
  logic [7:0] tile_rst_n;
  logic [1:0] sbus_rst_n;

  bfw_reset u_rst (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .ring_sync_rst_n (ring_sync_rst_n),
    .control_rst_n   (control_rst_n),
    .accum_rst_n     (accum_rst_n),
    .dispatch_rst_n  (dispatch_rst_n),
    .collect_rst_n   (collect_rst_n),
    .gs_rst_n        (gs_rst_n),
    .ev_store_rst_n  (ev_store_rst_n),
    .tile_rst_n      (tile_rst_n),
    .sbus_rst_n      (sbus_rst_n)
  );

  // ==========================================================================
  // Register ring and crossing
  // ==========================================================================

  logic         ring_engine_enable;
  logic [7:0]   ring_tile_enable;
  logic         config_write;
  logic         clear_write;
  logic         mbist_start_write;
  logic         access_start;
  logic         access_write;
  logic [3:0]   access_index;
  logic [7:0]   access_address;
  logic [127:0] access_data;
  logic         ring_core_quiet;
  logic         ring_config_busy;
  logic         ring_config_valid;
  logic         ring_overflow;
  logic         ring_mbist_busy;
  logic         ring_mbist_done;
  logic [10:0]  ring_mbist_fail;
  logic         ring_access_busy;
  logic         ring_access_load;
  logic [127:0] ring_access_read_data;

  bfw_ring u_ring (
    .ring_clk         (ring_clk),
    .rst_n            (ring_sync_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .engine_enable    (ring_engine_enable),
    .tile_enable      (ring_tile_enable),
    .config_write     (config_write),
    .clear_write      (clear_write),
    .mbist_start      (mbist_start_write),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_index     (access_index),
    .access_address   (access_address),
    .access_data      (access_data),
    .core_quiet       (ring_core_quiet),
    .config_busy      (ring_config_busy),
    .config_valid     (ring_config_valid),
    .overflow         (ring_overflow),
    .mbist_busy       (ring_mbist_busy),
    .mbist_done       (ring_mbist_done),
    .mbist_fail       (ring_mbist_fail),
    .access_busy      (ring_access_busy),
    .access_load      (ring_access_load),
    .access_read_data (ring_access_read_data)
  );

  logic               cfg_valid;
  logic               cfg_engine_enable;
  logic [7:0]         cfg_tile_enable;
  logic               engine_idle;
  logic               accum_overflow;
  logic               clear_overflow;
  logic               mbist_start;
  logic               mbist_running;
  logic               mbist_done;
  logic [10:0]        mbist_fail;
  logic               access_select;
  logic [10:0]        access_enable;
  logic               access_bus_write;
  logic [7:0]         access_bus_address;
  logic [127:0]       access_bus_data;
  logic [10:0][127:0] sram_read_data;

  bfw_cdc u_cdc (
    .clk                   (clk),
    .rst_n                 (control_rst_n),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_sync_rst_n),
    .scan_en               (scan_en),
    .ring_engine_enable    (ring_engine_enable),
    .ring_tile_enable      (ring_tile_enable),
    .config_write          (config_write),
    .clear_write           (clear_write),
    .mbist_start_write     (mbist_start_write),
    .access_start          (access_start),
    .access_write          (access_write),
    .access_index          (access_index),
    .access_address        (access_address),
    .access_data           (access_data),
    .ring_core_quiet       (ring_core_quiet),
    .ring_config_busy      (ring_config_busy),
    .ring_config_valid     (ring_config_valid),
    .ring_overflow         (ring_overflow),
    .ring_mbist_busy       (ring_mbist_busy),
    .ring_mbist_done       (ring_mbist_done),
    .ring_mbist_fail       (ring_mbist_fail),
    .ring_access_busy      (ring_access_busy),
    .ring_access_load      (ring_access_load),
    .ring_access_read_data (ring_access_read_data),
    .cfg_valid             (cfg_valid),
    .cfg_engine_enable     (cfg_engine_enable),
    .cfg_tile_enable       (cfg_tile_enable),
    .engine_idle           (engine_idle),
    .accum_overflow        (accum_overflow),
    .clear_overflow        (clear_overflow),
    .mbist_start           (mbist_start),
    .mbist_running         (mbist_running),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail),
    .test_select           (access_select),
    .test_enable           (access_enable),
    .test_write            (access_bus_write),
    .test_address          (access_bus_address),
    .test_write_data       (access_bus_data),
    .sram_read_data        (sram_read_data)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  logic       mbist_enable;
  logic       mbist_write;
  logic       mbist_data;
  logic [7:0] mbist_address;

  bfw_mbist u_mbist (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .scan_en      (scan_en),
    .start        (mbist_start),
    .running      (mbist_running),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .test_enable  (mbist_enable),
    .test_write   (mbist_write),
    .test_data    (mbist_data),
    .test_address (mbist_address),
    .read_data    (sram_read_data)
  );

  // Test access merge, MBIST and ring access never overlap
  logic         test_select;
  logic [10:0]  test_enable;
  logic         test_write;
  logic [7:0]   test_address;
  logic [127:0] test_write_data;

  assign test_select     = mbist_running | access_select;
  assign test_enable     = mbist_running ? {11{mbist_enable}} : access_enable;
  assign test_write      = mbist_running ? mbist_write : access_bus_write;
  assign test_address    = mbist_running ? mbist_address : access_bus_address;
  assign test_write_data = mbist_running ? {128{mbist_data}} : access_bus_data;

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  logic         side;
  logic [63:0]  closed_mask;
  logic         dispatch_start;
  logic         side_free;
  logic         accum_read_enable;
  logic [1:0]   accum_read_lane;
  logic [7:0]   accum_read_address;
  logic [127:0] accum_read_data;
  logic         accum_write_enable;
  logic [1:0]   accum_write_lane;
  logic [7:0]   accum_write_address;
  logic [127:0] accum_write_data;
  logic         accum_busy;

  bfw_accum u_accum (
    .clk               (clk),
    .rst_n             (accum_rst_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_engine_enable (cfg_engine_enable),
    .snap_valid        (snap_valid),
    .snap_ready        (snap_ready),
    .snap_data         (snap_data),
    .snap_slot         (snap_slot),
    .snap_first        (snap_first),
    .snap_close        (snap_close),
    .clear_overflow    (clear_overflow),
    .accum_overflow    (accum_overflow),
    .side              (side),
    .closed_mask       (closed_mask),
    .dispatch_start    (dispatch_start),
    .side_free         (side_free),
    .read_enable       (accum_read_enable),
    .read_lane         (accum_read_lane),
    .read_address      (accum_read_address),
    .read_data         (accum_read_data),
    .write_enable      (accum_write_enable),
    .write_lane        (accum_write_lane),
    .write_address     (accum_write_address),
    .write_data        (accum_write_data),
    .busy              (accum_busy)
  );

  logic         dispatch_read_enable;
  logic [1:0]   dispatch_read_lane;
  logic [7:0]   dispatch_read_address;
  logic [127:0] dispatch_read_data;

  bfw_cov_store u_cov_store (
    .clk                   (clk),
    .scan_en               (scan_en),
    .side                  (side),
    .accum_read_enable     (accum_read_enable),
    .accum_read_lane       (accum_read_lane),
    .accum_read_address    (accum_read_address),
    .accum_write_enable    (accum_write_enable),
    .accum_write_lane      (accum_write_lane),
    .accum_write_address   (accum_write_address),
    .accum_write_data      (accum_write_data),
    .accum_read_data       (accum_read_data),
    .dispatch_read_enable  (dispatch_read_enable),
    .dispatch_read_lane    (dispatch_read_lane),
    .dispatch_read_address (dispatch_read_address),
    .dispatch_read_data    (dispatch_read_data),
    .test_select           (test_select),
    .test_enable           (test_enable[7:0]),
    .test_write            (test_write),
    .test_address          (test_address),
    .test_write_data       (test_write_data),
    .read_data             (sram_read_data[7:0])
  );

  // ==========================================================================
  // Dispatch and collection
  // ==========================================================================

  logic [7:0]   link_valid;
  logic [7:0]   link_ready;
  logic [127:0] link_data;
  logic         link_last;
  logic [5:0]   link_slot;
  logic [7:0]   mx_valid;
  logic [7:0]   mx_ready;
  logic         queue_valid;
  logic [2:0]   queue_tile;
  logic         queue_pop;
  logic         dispatch_busy;

  bfw_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (dispatch_rst_n),
    .scan_en         (scan_en),
    .cfg_tile_enable (cfg_tile_enable),
    .dispatch_start  (dispatch_start),
    .closed_mask     (closed_mask),
    .side_free       (side_free),
    .read_enable     (dispatch_read_enable),
    .read_lane       (dispatch_read_lane),
    .read_address    (dispatch_read_address),
    .read_data       (dispatch_read_data),
    .mx_valid        (link_valid),
    .mx_ready        (link_ready),
    .mx_data         (link_data),
    .mx_last         (link_last),
    .mx_slot         (link_slot),
    .stage_valid     (mx_valid),
    .queue_valid     (queue_valid),
    .queue_tile      (queue_tile),
    .queue_pop       (queue_pop),
    .busy            (dispatch_busy)
  );

  // ==========================================================================
  // Matrix link stages, one for each tile row
  // ==========================================================================

  // Each stage is placed in the spine beside its row's link pins, so the
  // tiles' input budget holds only the short hop from the stage. Bit 0 of a
  // stage serves the west tile r, bit 1 the east tile 4 + r.
  logic [3:0][127:0] row_data;
  logic [3:0]        row_last;
  logic [3:0][5:0]   row_slot;

  bfw_link_stage u_link_row0 (
    .clk      (clk),
    .rst_n    (dispatch_rst_n),
    .scan_en  (scan_en),
    .in_valid ({link_valid[4], link_valid[0]}),
    .in_data  (link_data),
    .in_last  (link_last),
    .in_slot  (link_slot),
    .ready    ({link_ready[4], link_ready[0]}),
    .mx_valid ({mx_valid[4], mx_valid[0]}),
    .mx_data  (row_data[0]),
    .mx_last  (row_last[0]),
    .mx_slot  (row_slot[0]),
    .mx_ready ({mx_ready[4], mx_ready[0]})
  );

  bfw_link_stage u_link_row1 (
    .clk      (clk),
    .rst_n    (dispatch_rst_n),
    .scan_en  (scan_en),
    .in_valid ({link_valid[5], link_valid[1]}),
    .in_data  (link_data),
    .in_last  (link_last),
    .in_slot  (link_slot),
    .ready    ({link_ready[5], link_ready[1]}),
    .mx_valid ({mx_valid[5], mx_valid[1]}),
    .mx_data  (row_data[1]),
    .mx_last  (row_last[1]),
    .mx_slot  (row_slot[1]),
    .mx_ready ({mx_ready[5], mx_ready[1]})
  );

  bfw_link_stage u_link_row2 (
    .clk      (clk),
    .rst_n    (dispatch_rst_n),
    .scan_en  (scan_en),
    .in_valid ({link_valid[6], link_valid[2]}),
    .in_data  (link_data),
    .in_last  (link_last),
    .in_slot  (link_slot),
    .ready    ({link_ready[6], link_ready[2]}),
    .mx_valid ({mx_valid[6], mx_valid[2]}),
    .mx_data  (row_data[2]),
    .mx_last  (row_last[2]),
    .mx_slot  (row_slot[2]),
    .mx_ready ({mx_ready[6], mx_ready[2]})
  );

  bfw_link_stage u_link_row3 (
    .clk      (clk),
    .rst_n    (dispatch_rst_n),
    .scan_en  (scan_en),
    .in_valid ({link_valid[7], link_valid[3]}),
    .in_data  (link_data),
    .in_last  (link_last),
    .in_slot  (link_slot),
    .ready    ({link_ready[7], link_ready[3]}),
    .mx_valid ({mx_valid[7], mx_valid[3]}),
    .mx_data  (row_data[3]),
    .mx_last  (row_last[3]),
    .mx_slot  (row_slot[3]),
    .mx_ready ({mx_ready[7], mx_ready[3]})
  );

  logic [7:0]   res_valid;
  logic [7:0]   res_ready;
  logic [511:0] res_data;
  logic [47:0]  res_slot;
  logic         result_valid;
  logic [5:0]   result_slot;
  logic [63:0]  result_word;
  logic         result_shift;
  logic         collect_busy;

  bfw_collect u_collect (
    .clk          (clk),
    .rst_n        (collect_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_slot     (res_slot),
    .queue_valid  (queue_valid),
    .queue_tile   (queue_tile),
    .queue_pop    (queue_pop),
    .result_valid (result_valid),
    .result_slot  (result_slot),
    .result_word  (result_word),
    .result_shift (result_shift),
    .busy         (collect_busy)
  );

  // ==========================================================================
  // Gram-Schmidt and eigenvector store
  // ==========================================================================

  logic         write_valid;
  logic [5:0]   write_slot;
  logic [2:0]   write_word;
  logic [127:0] write_data;
  logic         gs_busy;
  logic         ev_store_busy;

  bfw_gs u_gs (
    .clk          (clk),
    .rst_n        (gs_rst_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_slot  (result_slot),
    .result_word  (result_word),
    .result_shift (result_shift),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_word   (write_word),
    .write_data   (write_data),
    .busy         (gs_busy)
  );

  bfw_ev_store u_ev_store (
    .clk               (clk),
    .rst_n             (ev_store_rst_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_engine_enable (cfg_engine_enable),
    .ev_req_valid      (ev_req_valid),
    .ev_req_ready      (ev_req_ready),
    .ev_req_slot       (ev_req_slot),
    .ev_req_word       (ev_req_word),
    .ev_rsp_valid      (ev_rsp_valid),
    .ev_rsp_ready      (ev_rsp_ready),
    .ev_rsp_data       (ev_rsp_data),
    .write_valid       (write_valid),
    .write_slot        (write_slot),
    .write_word        (write_word),
    .write_data        (write_data),
    .test_select       (test_select),
    .test_enable       (test_enable[10:8]),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .read_data         (sram_read_data[10:8]),
    .busy              (ev_store_busy)
  );

  // ==========================================================================
  // Engine idle, for the quiet status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= !(accum_busy || dispatch_busy || collect_busy || gs_busy || ev_store_busy) && &link_ready;
    end
  end

  // ==========================================================================
  // Sample bus columns
  // ==========================================================================

  logic [1:0][255:0] column_entry_data;
  logic [1:0]        column_entry_valid;
  logic [1:0][255:0] column_exit_data;
  logic [1:0]        column_exit_valid;

  bfw_sbus_edge u_sbus_w (
    .clk             (clk),
    .rst_n           (sbus_rst_n[0]),
    .scan_en         (scan_en),
    .entry_in_data   (sbus_in_data[255:0]),
    .entry_in_valid  (sbus_in_valid[0]),
    .entry_out_data  (column_entry_data[0]),
    .entry_out_valid (column_entry_valid[0]),
    .exit_in_data    (column_exit_data[0]),
    .exit_in_valid   (column_exit_valid[0]),
    .exit_out_data   (sbus_out_data[255:0]),
    .exit_out_valid  (sbus_out_valid[0])
  );

  bfw_sbus_edge u_sbus_e (
    .clk             (clk),
    .rst_n           (sbus_rst_n[1]),
    .scan_en         (scan_en),
    .entry_in_data   (sbus_in_data[511:256]),
    .entry_in_valid  (sbus_in_valid[1]),
    .entry_out_data  (column_entry_data[1]),
    .entry_out_valid (column_entry_valid[1]),
    .exit_in_data    (column_exit_data[1]),
    .exit_in_valid   (column_exit_valid[1]),
    .exit_out_data   (sbus_out_data[511:256]),
    .exit_out_valid  (sbus_out_valid[1])
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Sample bus in tile order: tile t takes stage t and drives stage t + 1
  // within its column (west t = 0..3, east t = 4..7).
  logic [7:0][255:0] tile_sbus_in_data;
  logic [7:0]        tile_sbus_in_valid;
  logic [7:0][255:0] tile_sbus_out_data;
  logic [7:0]        tile_sbus_out_valid;

  for (genvar c = 0; c < 2; c++) begin : g_column
    assign tile_sbus_in_data[4*c]  = column_entry_data[c];
    assign tile_sbus_in_valid[4*c] = column_entry_valid[c];
    for (genvar r = 1; r < 4; r++) begin : g_row
      assign tile_sbus_in_data[4*c + r]  = tile_sbus_out_data[4*c + r - 1];
      assign tile_sbus_in_valid[4*c + r] = tile_sbus_out_valid[4*c + r - 1];
    end
    assign column_exit_data[c]  = tile_sbus_out_data[4*c + 3];
    assign column_exit_valid[c] = tile_sbus_out_valid[4*c + 3];
  end

  // The collector counts result words itself, so res_last is left open
  bfw_tile u_tile_w0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .mx_valid       (mx_valid[0]),
    .mx_ready       (mx_ready[0]),
    .mx_data        (row_data[0]),
    .mx_last        (row_last[0]),
    .mx_slot        (row_slot[0]),
    .res_valid      (res_valid[0]),
    .res_ready      (res_ready[0]),
    .res_data       (res_data[63:0]),
    .res_last       (),
    .res_slot       (res_slot[5:0]),
    .sbus_in_data   (tile_sbus_in_data[0]),
    .sbus_in_valid  (tile_sbus_in_valid[0]),
    .sbus_out_data  (tile_sbus_out_data[0]),
    .sbus_out_valid (tile_sbus_out_valid[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  bfw_tile u_tile_w1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .mx_valid       (mx_valid[1]),
    .mx_ready       (mx_ready[1]),
    .mx_data        (row_data[1]),
    .mx_last        (row_last[1]),
    .mx_slot        (row_slot[1]),
    .res_valid      (res_valid[1]),
    .res_ready      (res_ready[1]),
    .res_data       (res_data[127:64]),
    .res_last       (),
    .res_slot       (res_slot[11:6]),
    .sbus_in_data   (tile_sbus_in_data[1]),
    .sbus_in_valid  (tile_sbus_in_valid[1]),
    .sbus_out_data  (tile_sbus_out_data[1]),
    .sbus_out_valid (tile_sbus_out_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  bfw_tile u_tile_w2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .mx_valid       (mx_valid[2]),
    .mx_ready       (mx_ready[2]),
    .mx_data        (row_data[2]),
    .mx_last        (row_last[2]),
    .mx_slot        (row_slot[2]),
    .res_valid      (res_valid[2]),
    .res_ready      (res_ready[2]),
    .res_data       (res_data[191:128]),
    .res_last       (),
    .res_slot       (res_slot[17:12]),
    .sbus_in_data   (tile_sbus_in_data[2]),
    .sbus_in_valid  (tile_sbus_in_valid[2]),
    .sbus_out_data  (tile_sbus_out_data[2]),
    .sbus_out_valid (tile_sbus_out_valid[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  bfw_tile u_tile_w3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .mx_valid       (mx_valid[3]),
    .mx_ready       (mx_ready[3]),
    .mx_data        (row_data[3]),
    .mx_last        (row_last[3]),
    .mx_slot        (row_slot[3]),
    .res_valid      (res_valid[3]),
    .res_ready      (res_ready[3]),
    .res_data       (res_data[255:192]),
    .res_last       (),
    .res_slot       (res_slot[23:18]),
    .sbus_in_data   (tile_sbus_in_data[3]),
    .sbus_in_valid  (tile_sbus_in_valid[3]),
    .sbus_out_data  (tile_sbus_out_data[3]),
    .sbus_out_valid (tile_sbus_out_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  bfw_tile u_tile_e0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .mx_valid       (mx_valid[4]),
    .mx_ready       (mx_ready[4]),
    .mx_data        (row_data[0]),
    .mx_last        (row_last[0]),
    .mx_slot        (row_slot[0]),
    .res_valid      (res_valid[4]),
    .res_ready      (res_ready[4]),
    .res_data       (res_data[319:256]),
    .res_last       (),
    .res_slot       (res_slot[29:24]),
    .sbus_in_data   (tile_sbus_in_data[4]),
    .sbus_in_valid  (tile_sbus_in_valid[4]),
    .sbus_out_data  (tile_sbus_out_data[4]),
    .sbus_out_valid (tile_sbus_out_valid[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32])
  );

  bfw_tile u_tile_e1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .mx_valid       (mx_valid[5]),
    .mx_ready       (mx_ready[5]),
    .mx_data        (row_data[1]),
    .mx_last        (row_last[1]),
    .mx_slot        (row_slot[1]),
    .res_valid      (res_valid[5]),
    .res_ready      (res_ready[5]),
    .res_data       (res_data[383:320]),
    .res_last       (),
    .res_slot       (res_slot[35:30]),
    .sbus_in_data   (tile_sbus_in_data[5]),
    .sbus_in_valid  (tile_sbus_in_valid[5]),
    .sbus_out_data  (tile_sbus_out_data[5]),
    .sbus_out_valid (tile_sbus_out_valid[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:40]),
    .scan_out       (scan_out[47:40])
  );

  bfw_tile u_tile_e2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .mx_valid       (mx_valid[6]),
    .mx_ready       (mx_ready[6]),
    .mx_data        (row_data[2]),
    .mx_last        (row_last[2]),
    .mx_slot        (row_slot[2]),
    .res_valid      (res_valid[6]),
    .res_ready      (res_ready[6]),
    .res_data       (res_data[447:384]),
    .res_last       (),
    .res_slot       (res_slot[41:36]),
    .sbus_in_data   (tile_sbus_in_data[6]),
    .sbus_in_valid  (tile_sbus_in_valid[6]),
    .sbus_out_data  (tile_sbus_out_data[6]),
    .sbus_out_valid (tile_sbus_out_valid[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[55:48]),
    .scan_out       (scan_out[55:48])
  );

  bfw_tile u_tile_e3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .mx_valid       (mx_valid[7]),
    .mx_ready       (mx_ready[7]),
    .mx_data        (row_data[3]),
    .mx_last        (row_last[3]),
    .mx_slot        (row_slot[3]),
    .res_valid      (res_valid[7]),
    .res_ready      (res_ready[7]),
    .res_data       (res_data[511:448]),
    .res_last       (),
    .res_slot       (res_slot[47:42]),
    .sbus_in_data   (tile_sbus_in_data[7]),
    .sbus_in_valid  (tile_sbus_in_valid[7]),
    .sbus_out_data  (tile_sbus_out_data[7]),
    .sbus_out_valid (tile_sbus_out_valid[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:56]),
    .scan_out       (scan_out[63:56])
  );

  // Top chains are stitched by the flow
  assign scan_out[69:64] = 6'd0;

endmodule
