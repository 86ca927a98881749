// deliberate test fault: a clock tree of 16 buffers, about 450 ps at SS, and a
// forwarded clock taken ahead of it, so report_clocks.tcl must fail on the
// insertion limit and on the forwarded window
module clocks_deep_tree (
  input  lane_clk,
  input  d,
  output q,
  output adc_half_clk
);
  wire [16:0] tree;
  wire [4:0] data;

  assign tree[0] = lane_clk;
  assign data[0] = d;

  // clock tree
  BUFx2_ASAP7_75t_R u_tree_0 (.A(tree[0]), .Y(tree[1]));
  BUFx2_ASAP7_75t_R u_tree_1 (.A(tree[1]), .Y(tree[2]));
  BUFx2_ASAP7_75t_R u_tree_2 (.A(tree[2]), .Y(tree[3]));
  BUFx2_ASAP7_75t_R u_tree_3 (.A(tree[3]), .Y(tree[4]));
  BUFx2_ASAP7_75t_R u_tree_4 (.A(tree[4]), .Y(tree[5]));
  BUFx2_ASAP7_75t_R u_tree_5 (.A(tree[5]), .Y(tree[6]));
  BUFx2_ASAP7_75t_R u_tree_6 (.A(tree[6]), .Y(tree[7]));
  BUFx2_ASAP7_75t_R u_tree_7 (.A(tree[7]), .Y(tree[8]));
  BUFx2_ASAP7_75t_R u_tree_8 (.A(tree[8]), .Y(tree[9]));
  BUFx2_ASAP7_75t_R u_tree_9 (.A(tree[9]), .Y(tree[10]));
  BUFx2_ASAP7_75t_R u_tree_10 (.A(tree[10]), .Y(tree[11]));
  BUFx2_ASAP7_75t_R u_tree_11 (.A(tree[11]), .Y(tree[12]));
  BUFx2_ASAP7_75t_R u_tree_12 (.A(tree[12]), .Y(tree[13]));
  BUFx2_ASAP7_75t_R u_tree_13 (.A(tree[13]), .Y(tree[14]));
  BUFx2_ASAP7_75t_R u_tree_14 (.A(tree[14]), .Y(tree[15]));
  BUFx2_ASAP7_75t_R u_tree_15 (.A(tree[15]), .Y(tree[16]));

  // forwarded clock, taken ahead of the tree
  BUFx2_ASAP7_75t_R u_forward (.A(lane_clk), .Y(adc_half_clk));

  // registers
  DFFHQNx1_ASAP7_75t_R u_stage_0 (.CLK(tree[16]), .D(data[0]), .QN(data[1]));
  DFFHQNx1_ASAP7_75t_R u_stage_1 (.CLK(tree[16]), .D(data[1]), .QN(data[2]));
  DFFHQNx1_ASAP7_75t_R u_stage_2 (.CLK(tree[16]), .D(data[2]), .QN(data[3]));
  DFFHQNx1_ASAP7_75t_R u_stage_3 (.CLK(tree[16]), .D(data[3]), .QN(data[4]));

  assign q = data[4];
endmodule
