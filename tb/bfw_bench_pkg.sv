// ============================================================================
// bfw_bench_pkg.sv : testbench flags, SRAM activity and link samples
// ============================================================================

package bfw_bench_pkg;

  // Set by the testbench while the engine is idle and every SRAM must stay
  // deselected
  bit      sram_idle_window = 1'b0;

  // SRAM activity, any of the eleven
  realtime sram_last_enable_ns  = 0.0;
  realtime sram_last_write_ns   = 0.0;
  realtime sram_burst_before_ns = 0.0;
  int      sram_write_bursts    = 0;

  // Called by the SRAM model in every enabled cycle. Writes more than 20 ns
  // apart start a new burst.
  task automatic note_sram_enable(input bit write, input realtime now);
    sram_last_enable_ns = now;
    if (write) begin
      if (now - sram_last_write_ns > 20.0) begin
        sram_burst_before_ns = sram_last_write_ns;
        sram_write_bursts++;
      end
      sram_last_write_ns = now;
    end
  endtask

  // Covariance SRAM reads, the last two of each word, for the link checks
  logic [127:0] cov_read_data [0:7][0:255][0:1];
  realtime      cov_read_ns   [0:7][0:255][0:1];

  task automatic note_cov_read(input int index, input logic [7:0] address, input logic [127:0] data,
                               input realtime now);
    cov_read_data[index][address][1] = cov_read_data[index][address][0];
    cov_read_ns[index][address][1]   = cov_read_ns[index][address][0];
    cov_read_data[index][address][0] = data;
    cov_read_ns[index][address][0]   = now;
  endtask

  // Matrix link at each tile's pins, sampled mid-cycle by the probe bound to
  // the tile. Tiles are numbered w0 to w3 = 0 to 3 and e0 to e3 = 4 to 7.
  bit   [7:0]   link_probes       = 8'h00;
  int           link_probe_faults = 0;
  int           link_stages       = 0;
  logic         link_rst_n     [0:7];
  logic         link_valid     [0:7];
  logic         link_ready     [0:7];
  logic         link_last      [0:7];
  logic [5:0]   link_slot      [0:7];
  logic [127:0] link_data      [0:7];
  realtime      link_sample_ns [0:7];

endpackage
