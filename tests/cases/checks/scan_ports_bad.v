// ============================================================================
// scan_ports_bad.v : scan_in[1] reaches a D pin, and one flop's SE is tied
// ============================================================================

module scan_ports_bad (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  output q;
  wire se_buffered;
  wire si_buffered;
  wire q0;
  wire q1;
  BUFx2_ASAP7_75t_L u_se_buffer (.A(scan_en), .Y(se_buffered));
  BUFx2_ASAP7_75t_L u_si_buffer (.A(scan_in[1]), .Y(si_buffered));
  SDFHx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(d), .SE(se_buffered), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(si_buffered), .SE(1'b0), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_L u_out0 (.A(q0), .Y(scan_out[0]));
  INVx1_ASAP7_75t_L u_out1 (.A(q1), .Y(scan_out[1]));
  assign q = q1;
endmodule
