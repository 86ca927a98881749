// Two lanes, of which u_lane1 names a module that no netlist defines. The
// flat timing run must stop at the link instead of timing it as a black box.
module cal_lane (lane_clk, core_clk, data_in, data_out);
  input lane_clk;
  input core_clk;
  input data_in;
  output data_out;
  wire captured;

  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(lane_clk), .D(data_in), .QN(captured));
  DFFHQNx1_ASAP7_75t_R output_reg (.CLK(core_clk), .D(captured), .QN(data_out));
endmodule

module cal_top (core_clk, lane0_clk, lane1_clk, data_in, data_out);
  input core_clk;
  input lane0_clk;
  input lane1_clk;
  input data_in;
  output data_out;
  wire core_tree;
  wire lane0_out;
  wire lane1_out;

  BUFx4_ASAP7_75t_R core_buffer (.A(core_clk), .Y(core_tree));
  cal_lane u_lane0 (.lane_clk(lane0_clk), .core_clk(core_tree), .data_in(data_in), .data_out(lane0_out));
  cal_lane_spare u_lane1 (.lane_clk(lane1_clk), .core_clk(core_tree), .data_in(lane0_out), .data_out(lane1_out));
  BUFx2_ASAP7_75t_R output_buffer (.A(lane1_out), .Y(data_out));
endmodule
