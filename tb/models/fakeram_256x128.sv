// ============================================================================
// fakeram_256x128.sv : behavioural model of the kit's 256x128 SRAM
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import bfw_bench_pkg::*;

  localparam logic [7:0]   FAULT_ADDRESS = 8'h10;
  localparam logic [127:0] FAULT_MASK    = 128'h1 << 77;

  logic [127:0] mem [0:255];

  // Stuck bit
  // +sram_fault=N makes bit 77 of word 10h read as 1 in SRAM N, numbered as
  // for MBIST and ring access. The instance is matched on the end of its
  // path. A flat netlist names it with an escaped identifier, which a
  // flattening tool may also prefix (\u_u_cov_store.g_sram[6]...), so the
  // path is compared without its backslashes and spaces and without the
  // separator before the unit's name.
  int    fault_index;
  string fault_path;
  string own_path;
  string raw_path;
  string unit_path;
  int    own_index = -1;
  bit    faulty = 1'b0;

  // %m is read at module level: inside a block that declares a variable it
  // would name the block too.
  initial begin
    raw_path = $sformatf("%m");
    own_path = "";
    for (int i = 0; i < raw_path.len(); i++) begin
      if (raw_path[i] != "\\" && raw_path[i] != " ") begin
        own_path = {own_path, raw_path.substr(i, i)};
      end
    end
    for (int i = 0; i < 11; i++) begin
      if (i < 8) begin
        unit_path = $sformatf("u_cov_store.g_sram[%0d].u_sram.u_macro", i);
      end else begin
        unit_path = $sformatf("u_ev_store.g_sram[%0d].u_sram.u_macro", i - 8);
      end
      if (own_path.len() > unit_path.len()) begin
        if (own_path.substr(own_path.len() - unit_path.len(), own_path.len() - 1) == unit_path) begin
          own_index = i;
        end
      end
    end
    if ($value$plusargs("sram_fault=%d", fault_index)) begin
      if (fault_index < 8) begin
        fault_path = $sformatf("u_cov_store.g_sram[%0d].u_sram.u_macro", fault_index);
      end else begin
        fault_path = $sformatf("u_ev_store.g_sram[%0d].u_sram.u_macro", fault_index - 8);
      end
      if (own_path.len() > fault_path.len()) begin
        faulty = own_path.substr(own_path.len() - fault_path.len(), own_path.len() - 1) == fault_path;
      end
    end
  end

  // Write replaces the word, read returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (faulty && addr_in == FAULT_ADDRESS) begin
        rd_out <= mem[addr_in] | FAULT_MASK;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // Idle check
  always @(posedge clk) begin
    if (ce_in === 1'b1 && sram_idle_window) begin
      $error("%m: SRAM enabled while the engine is idle");
    end
  end

  // Covariance reads, as rd_out takes them
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && own_index >= 0 && own_index < 8) begin
      if (faulty && addr_in == FAULT_ADDRESS) begin
        note_cov_read(own_index, addr_in, mem[addr_in] | FAULT_MASK, $realtime);
      end else begin
        note_cov_read(own_index, addr_in, mem[addr_in], $realtime);
      end
    end
  end

  // Activity times
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      note_sram_enable(we_in === 1'b1, $realtime);
    end
  end

endmodule
