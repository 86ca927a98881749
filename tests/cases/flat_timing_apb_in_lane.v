// Every port of cal_top and one lane, in which apb_clk reaches a register
// only inside u_lane0. Flat timing must stop at the apb port budgets, which
// count from a register of the top's own, instead of taking the lane's. The
// parasitics of both levels are read from flat_timing_one_net.spef.
module cal_lane (lane_clk, core_clk, apb_clk, half_clk, data_in, data_out);
  input lane_clk;
  input core_clk;
  input apb_clk;
  output half_clk;
  input data_in;
  output data_out;
  wire captured;
  wire answer;

  ICGx1_ASAP7_75t_R \u_control/u_half_gate/u_cell  (.CLK(lane_clk), .ENA(data_in), .SE(1'b0), .GCLK(half_clk));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(lane_clk), .D(data_in), .QN(captured));
  DFFHQNx1_ASAP7_75t_R output_reg (.CLK(core_clk), .D(captured), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R answer_reg (.CLK(apb_clk), .D(captured), .QN(answer));
endmodule

module cal_top (apb_clk,
    apb_penable,
    apb_psel,
    apb_pwrite,
    apb_rst_n,
    core_clk,
    core_rst_n,
    scan_enable,
    test_mode,
    lane0_adc_strobe,
    lane0_clk,
    lane0_rst_n,
    lane1_adc_strobe,
    lane1_clk,
    lane1_rst_n,
    lane2_adc_strobe,
    lane2_clk,
    lane2_rst_n,
    lane3_adc_strobe,
    lane3_clk,
    lane3_rst_n,
    lane4_adc_strobe,
    lane4_clk,
    lane4_rst_n,
    lane5_adc_strobe,
    lane5_clk,
    lane5_rst_n,
    lane6_adc_strobe,
    lane6_clk,
    lane6_rst_n,
    lane7_adc_strobe,
    lane7_clk,
    lane7_rst_n,
    apb_pready,
    apb_pslverr,
    dout_valid,
    lane0_adc_half_clk,
    lane1_adc_half_clk,
    lane2_adc_half_clk,
    lane3_adc_half_clk,
    lane4_adc_half_clk,
    lane5_adc_half_clk,
    lane6_adc_half_clk,
    lane7_adc_half_clk,
    apb_paddr,
    apb_pprot,
    apb_pstrb,
    apb_pwdata,
    scan_in,
    lane0_adc_decision,
    lane0_adc_reference,
    lane1_adc_decision,
    lane1_adc_reference,
    lane2_adc_decision,
    lane2_adc_reference,
    lane3_adc_decision,
    lane3_adc_reference,
    lane4_adc_decision,
    lane4_adc_reference,
    lane5_adc_decision,
    lane5_adc_reference,
    lane6_adc_decision,
    lane6_adc_reference,
    lane7_adc_decision,
    lane7_adc_reference,
    apb_prdata,
    dout_data,
    scan_out);
  input apb_clk;
  input apb_penable;
  input apb_psel;
  input apb_pwrite;
  input apb_rst_n;
  input core_clk;
  input core_rst_n;
  input scan_enable;
  input test_mode;
  input lane0_adc_strobe;
  input lane0_clk;
  input lane0_rst_n;
  input lane1_adc_strobe;
  input lane1_clk;
  input lane1_rst_n;
  input lane2_adc_strobe;
  input lane2_clk;
  input lane2_rst_n;
  input lane3_adc_strobe;
  input lane3_clk;
  input lane3_rst_n;
  input lane4_adc_strobe;
  input lane4_clk;
  input lane4_rst_n;
  input lane5_adc_strobe;
  input lane5_clk;
  input lane5_rst_n;
  input lane6_adc_strobe;
  input lane6_clk;
  input lane6_rst_n;
  input lane7_adc_strobe;
  input lane7_clk;
  input lane7_rst_n;
  output apb_pready;
  output apb_pslverr;
  output dout_valid;
  output lane0_adc_half_clk;
  output lane1_adc_half_clk;
  output lane2_adc_half_clk;
  output lane3_adc_half_clk;
  output lane4_adc_half_clk;
  output lane5_adc_half_clk;
  output lane6_adc_half_clk;
  output lane7_adc_half_clk;
  input [11:0] apb_paddr;
  input [2:0] apb_pprot;
  input [3:0] apb_pstrb;
  input [31:0] apb_pwdata;
  input [36:0] scan_in;
  input [103:0] lane0_adc_decision;
  input [15:0] lane0_adc_reference;
  input [103:0] lane1_adc_decision;
  input [15:0] lane1_adc_reference;
  input [103:0] lane2_adc_decision;
  input [15:0] lane2_adc_reference;
  input [103:0] lane3_adc_decision;
  input [15:0] lane3_adc_reference;
  input [103:0] lane4_adc_decision;
  input [15:0] lane4_adc_reference;
  input [103:0] lane5_adc_decision;
  input [15:0] lane5_adc_reference;
  input [103:0] lane6_adc_decision;
  input [15:0] lane6_adc_reference;
  input [103:0] lane7_adc_decision;
  input [15:0] lane7_adc_reference;
  output [31:0] apb_prdata;
  output [511:0] dout_data;
  output [36:0] scan_out;
  wire lms_clk;
  wire lane0_out;
  wire lane0_half;
  wire stream;

  ICGx1_ASAP7_75t_R \u_clocks/u_lms_gate/u_cell  (.CLK(core_clk), .ENA(stream), .SE(test_mode), .GCLK(lms_clk));
  DFFHQNx1_ASAP7_75t_R \u_engine/window_reg  (.CLK(lms_clk), .D(lane0_out), .QN(stream));
  DFFHQNx1_ASAP7_75t_R \u_align/dout_data_reg  (.CLK(core_clk), .D(stream), .QN(dout_data[0]));
  cal_lane u_lane0 (.lane_clk(lane0_clk), .core_clk(core_clk), .apb_clk(apb_clk), .half_clk(lane0_half),
    .data_in(lane0_adc_strobe), .data_out(lane0_out));
  BUFx2_ASAP7_75t_R half_buffer (.A(lane0_half), .Y(lane0_adc_half_clk));
endmodule
