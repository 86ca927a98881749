module scan_chain_broken (clk, rst_n, scan_enable, test_mode, data, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_enable;
  input test_mode;
  input data;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire q0;
  wire q1;
  wire q2;
  wire q2_buffered;
  wire q3;

  SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(data), .SE(scan_enable), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R flop1 (.CLK(clk), .D(q0), .SE(scan_enable), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R flop2 (.CLK(clk), .D(q1), .SE(scan_enable), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_R link (.A(q2), .Y(q2_buffered));

  // broken link: flop3 takes SI from a net that nothing drives
  SDFHx1_ASAP7_75t_R flop3 (.CLK(clk), .D(q2), .SE(scan_enable), .SI(q2_bufered), .QN(q3));
  INVx1_ASAP7_75t_R out (.A(q3), .Y(scan_out[0]));
endmodule
