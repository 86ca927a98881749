module cal_tb_checker (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         dout_valid,
  input logic [511:0] dout_data,
  input logic [7:0]   half_clk,
  input logic [7:0]   lane_rst_n,
  input logic [103:0] decision [8],
  input logic [15:0]  reference [8],
  input logic [7:0]   strobe
);

  import cal_tb_pkg::*;

  cal_tb_model model = new();

  for (genvar n = 0; n < 8; n++) begin : g_lane
    always @(posedge half_clk[n])
      model.capture(n, !lane_rst_n[n], decision[n], reference[n], strobe[n]);
    always @(negedge lane_rst_n[n])
      model.lane_reset(n);
  end

  always @(negedge core_rst_n)
    model.core_reset();

  always @(negedge core_clk)
    model.output_cycle(dout_valid, dout_data, !core_rst_n);

endmodule
