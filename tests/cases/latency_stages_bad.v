module latency_fifo (lane_clk, write_data);
  input lane_clk;
  input [1:0] write_data;
  wire entry_clk;
  wire [1:0] stored;

  ICGx1_ASAP7_75t_R u_entry_gate (
    .CLK(lane_clk),
    .ENA(1'b1),
    .SE(1'b0),
    .GCLK(entry_clk)
  );
  DFFHQNx1_ASAP7_75t_R \g_entry[0].stored[0]$_DFF_P_  (
    .CLK(entry_clk),
    .D(write_data[0]),
    .QN(stored[0])
  );
  DFFHQNx1_ASAP7_75t_R \g_entry[0].stored[1]$_DFF_P_  (
    .CLK(entry_clk),
    .D(write_data[1]),
    .QN(stored[1])
  );
endmodule

module latency_stages_bad (lane_clk, adc_half_clk, adc_decision);
  input lane_clk;
  input adc_half_clk;
  input [1:0] adc_decision;
  wire [7:0] stage0;
  wire [5:0] stage1;
  wire [1:0] sample;

  DFFHQNx1_ASAP7_75t_R capture0 (
    .CLK(adc_half_clk),
    .D(adc_decision[0]),
    .QN(stage0[0])
  );
  DFFHQNx1_ASAP7_75t_R sum0_1 (
    .CLK(lane_clk),
    .D(stage0[0]),
    .QN(stage0[1])
  );
  DFFHQNx1_ASAP7_75t_R sum0_2 (
    .CLK(lane_clk),
    .D(stage0[1]),
    .QN(stage0[2])
  );
  DFFHQNx1_ASAP7_75t_R sum0_3 (
    .CLK(lane_clk),
    .D(stage0[2]),
    .QN(stage0[3])
  );
  DFFHQNx1_ASAP7_75t_R sum0_4 (
    .CLK(lane_clk),
    .D(stage0[3]),
    .QN(stage0[4])
  );
  DFFHQNx1_ASAP7_75t_R sum0_5 (
    .CLK(lane_clk),
    .D(stage0[4]),
    .QN(stage0[5])
  );
  DFFHQNx1_ASAP7_75t_R sum0_6 (
    .CLK(lane_clk),
    .D(stage0[5]),
    .QN(stage0[6])
  );
  DFFHQNx1_ASAP7_75t_R sum0_7 (
    .CLK(lane_clk),
    .D(stage0[6]),
    .QN(stage0[7])
  );
  INVx1_ASAP7_75t_R invert0 (
    .A(stage0[7]),
    .Y(sample[0])
  );
  DFFHQNx1_ASAP7_75t_R capture1 (
    .CLK(adc_half_clk),
    .D(adc_decision[1]),
    .QN(stage1[0])
  );
  DFFHQNx1_ASAP7_75t_R sum1_1 (
    .CLK(lane_clk),
    .D(stage1[0]),
    .QN(stage1[1])
  );
  DFFHQNx1_ASAP7_75t_R sum1_2 (
    .CLK(lane_clk),
    .D(stage1[1]),
    .QN(stage1[2])
  );
  DFFHQNx1_ASAP7_75t_R sum1_3 (
    .CLK(lane_clk),
    .D(stage1[2]),
    .QN(stage1[3])
  );
  DFFHQNx1_ASAP7_75t_R sum1_4 (
    .CLK(lane_clk),
    .D(stage1[3]),
    .QN(stage1[4])
  );
  DFFHQNx1_ASAP7_75t_R sum1_5 (
    .CLK(lane_clk),
    .D(stage1[4]),
    .QN(stage1[5])
  );
  INVx1_ASAP7_75t_R invert1 (
    .A(stage1[5]),
    .Y(sample[1])
  );
  latency_fifo u_out_fifo (
    .lane_clk(lane_clk),
    .write_data(sample)
  );
endmodule
