// ============================================================================
// word_every_cycle.sv : a faulty link stage, a bad case of the link bench
// ============================================================================
//
// rtl/top/bfw_link_stage.sv with one fault: the word registers are clocked
// in every cycle instead of behind the stage's clock gate, so a word leaves
// the tile pins the cycle after its valid. scripts/link_bench.sh --stage
// with this file must fail (exit 1). Only the link checks see it.

module bfw_link_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // dispatcher side, bit 0 west tile, bit 1 east tile
  input  logic [1:0]   in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [5:0]   in_slot,
  output logic [1:0]   ready,

  // tile side
  output logic [1:0]   mx_valid,
  output logic [127:0] mx_data,
  output logic         mx_last,
  output logic [5:0]   mx_slot,
  input  logic [1:0]   mx_ready
);

  logic word_enable;
  logic word_clock;

  // Valid and ready flops on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mx_valid <= 2'b00;
      ready    <= 2'b00;
    end else begin
      mx_valid <= in_valid;
      ready    <= mx_ready;
    end
  end

  // Word registers clocked only for a word to this row
  // The word registers have no reset, so the gate may stay closed in reset.
  assign word_enable = |in_valid;

  bfw_clock_gate u_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge clk) begin
    mx_data <= in_data;
    mx_last <= in_last;
    mx_slot <= in_slot;
  end

endmodule
