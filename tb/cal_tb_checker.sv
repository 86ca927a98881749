module cal_tb_checker (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         dout_valid,
  input logic [511:0] dout_data,
  input logic [7:0]   lane_clk,
  input logic [7:0]   half_clk,
  input logic [7:0]   lane_rst_n,
  input logic [103:0] decision [8],
  input logic [15:0]  reference [8],
  input logic [7:0]   strobe
);

  import cal_tb_pkg::*;

  cal_tb_model model = new();
  int half_edges = 0;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    always @(posedge half_clk[n])
      model.capture(n, !lane_rst_n[n], decision[n], reference[n], strobe[n]);
    always @(negedge lane_rst_n[n])
      model.lane_reset(n);

    // half-rate edges at the lane pins
    // The top times the converter inputs with a multicycle of two lane
    // periods. That holds only if adc_half_clk rises with lane_clk, never at
    // two successive lane edges, and the word stands unchanged from the lane
    // edge between two half-rate edges to the next half-rate edge.
    localparam int WORD_BITS = 104 + 16 + 1;

    realtime lane_rise = -1.0;
    realtime half_rise = -1.0;
    bit half_rose = 0;
    bit half_rose_before = 0;
    bit word_held = 0;
    logic [WORD_BITS-1:0] word_at_rise;
    logic [WORD_BITS-1:0] word_between;

    // Events at time zero come from the start state, which gate simulation
    // draws at random, and are not judged.
    always @(posedge lane_clk[n]) begin
      if ($realtime > 0.0) begin
        lane_rise = $realtime;
        word_at_rise = {decision[n], reference[n], strobe[n]};
      end
    end

    always @(posedge half_clk[n]) begin
      if ($realtime > 0.0) begin
        if (lane_rise > 0.0 && lane_rst_n[n]) begin
          half_edges++;
          if (word_held && {decision[n], reference[n], strobe[n]} !== word_between)
            model.fail($sformatf("lane %0d: the converter word changed after the lane edge between two adc_half_clk edges (bits %h)",
                                 n, {decision[n], reference[n], strobe[n]} ^ word_between));
        end
        half_rose = 1;
        half_rise = $realtime;
      end
    end

    // checked at the falling lane edge, after every process of the rising one
    always @(negedge lane_clk[n]) begin
      if ($realtime > 0.0) begin
        if (lane_rise > 0.0 && lane_rst_n[n] && half_rose && half_rise != lane_rise)
          model.fail($sformatf("lane %0d: adc_half_clk rose without a lane_clk edge", n));
        if (lane_rise > 0.0 && lane_rst_n[n] && half_rose && half_rose_before)
          model.fail($sformatf("lane %0d: adc_half_clk rose at two successive lane_clk edges", n));
        word_held = lane_rise > 0.0 && !half_rose;
        word_between = word_at_rise;
        half_rose_before = half_rose;
        half_rose = 0;
      end
    end
  end

  always @(negedge core_rst_n)
    model.core_reset();

  always @(negedge core_clk)
    model.output_cycle(dout_valid, dout_data, !core_rst_n);

endmodule
