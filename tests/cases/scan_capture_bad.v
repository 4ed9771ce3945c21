// Small level for scripts/scan_capture_check: two scan flops on one chain, the scan enable buffered
// as in layout. The first flop's scan enable is tied high, a broken
// enable net: the chain input then reaches a register in functional mode, and the check must fail.
module scan_capture_case (clk, scan_en, test_mode, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  output q;
  wire se_buffered, se_delayed, first_qn, second_qn, si_delayed;
  BUFx8_ASAP7_75t_SL u_se_buffer (.A(scan_en), .Y(se_buffered));
  HB4xp67_ASAP7_75t_L u_se_hold (.A(se_buffered), .Y(se_delayed));
  HB4xp67_ASAP7_75t_L u_si_hold (.A(scan_in[0]), .Y(si_delayed));
  SDFHx1_ASAP7_75t_L u_first (.CLK(clk), .D(d), .SE(1'b1), .SI(si_delayed), .QN(first_qn));
  SDFHx1_ASAP7_75t_L u_second (.CLK(clk), .D(first_qn), .SE(se_delayed), .SI(first_qn), .QN(second_qn));
  BUFx2_ASAP7_75t_L u_q (.A(second_qn), .Y(q));
  BUFx2_ASAP7_75t_L u_scan_out (.A(second_qn), .Y(scan_out[0]));
endmodule
