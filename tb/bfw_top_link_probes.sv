// ============================================================================
// bfw_top_link_probes.sv : link-pin probes for the top bench's link checks
// ============================================================================
//
// Compiled only by the link bench (scripts/link_bench.sh), beside
// tb/bfw_bench_pkg.sv and tb/bfw_top_tb.sv. Sign-off's bench may not reach
// inside the design, so these binds stay out of its file list.
//
// Each tile's link pins are sampled by a probe bound to the tile, and a
// marker bound to each link stage shows that the top's hierarchy is intact.

bind bfw_tile bfw_link_probe u_link_probe (
  .clk      (clk),
  .rst_n    (rst_n),
  .mx_valid (mx_valid),
  .mx_ready (mx_ready),
  .mx_data  (mx_data),
  .mx_last  (mx_last),
  .mx_slot  (mx_slot)
);

bind bfw_link_stage bfw_link_marker u_link_marker ();


// ============================================================================
// Link probe, bound to each tile
// ============================================================================

// The tile is found from the probe's path, which a flat netlist may escape or
// prefix (u_u_tile_w0), so only the name's end is read.
module bfw_link_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         mx_valid,
  input logic         mx_ready,
  input logic [127:0] mx_data,
  input logic         mx_last,
  input logic [5:0]   mx_slot
);

  int    tile = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "tile_w" || path.substr(i, i + 5) == "tile_e") begin
        if (path[i + 6] >= "0" && path[i + 6] <= "3") begin
          tile = (path[i + 5] == "e" ? 4 : 0) + int'(path[i + 6] - "0");
        end
      end
    end
    if (tile < 0 || bfw_bench_pkg::link_probes[tile]) begin
      bfw_bench_pkg::link_probe_faults++;
      $display("link probe at %s names no tile of its own", path);
    end else begin
      bfw_bench_pkg::link_probes[tile] = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (tile >= 0) begin
      bfw_bench_pkg::link_rst_n[tile]     = rst_n;
      bfw_bench_pkg::link_valid[tile]     = mx_valid;
      bfw_bench_pkg::link_ready[tile]     = mx_ready;
      bfw_bench_pkg::link_last[tile]      = mx_last;
      bfw_bench_pkg::link_slot[tile]      = mx_slot;
      bfw_bench_pkg::link_data[tile]      = mx_data;
      bfw_bench_pkg::link_sample_ns[tile] = $realtime;
    end
  end

endmodule


// ============================================================================
// Link stage marker, bound to each stage
// ============================================================================

module bfw_link_marker;

  initial begin
    bfw_bench_pkg::link_stages++;
  end

endmodule
