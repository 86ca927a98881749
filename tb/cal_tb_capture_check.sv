module cal_tb_capture_check
  import cal_pkg::*;
(
  input logic                        lane_clk,
  input logic                        half_clk,
  input logic                        scan_enable,
  input logic                        reset_n,
  input logic [SLICES*DECISIONS-1:0] adc_decision,
  input logic [SAMPLE_WIDTH-1:0]     adc_reference,
  input logic                        adc_strobe,
  input logic [SLICES*DECISIONS-1:0] decision,
  input logic [SAMPLE_WIDTH-1:0]     reference,
  input logic                        strobe,
  input logic [2*SLICES-1:0]         memory
);

  import cal_tb_pkg::*;

  localparam int WORD_BITS = SLICES * DECISIONS + SAMPLE_WIDTH + 1;

  logic [WORD_BITS+2*SLICES-1:0] registers;
  logic [WORD_BITS+2*SLICES-1:0] registers_before;
  logic [WORD_BITS-1:0] sampled;
  bit primed = 0;
  bit lane_rose = 0;
  bit half_rose = 0;
  bit half_rose_before = 0;
  bit load_expected = 0;

  assign registers = {decision, reference, strobe, memory};

  // half-rate edges
  // The top's multicycle on the converter inputs holds only if these
  // registers take the word at a lane_half_clk edge and keep it through the
  // lane edge between two such edges. The inputs are read here as the
  // registers see them, before the edge's updates.
  always @(posedge half_clk) begin
    if (lane_clk !== 1'b1)
      bound_fail($sformatf("%m: lane_half_clk rose while lane_clk is low"));
    half_rose = 1;
    load_expected = reset_n === 1'b1;
    sampled = {adc_decision, adc_reference, adc_strobe};
  end

  always @(posedge lane_clk)
    lane_rose = 1;

  // checked at the falling lane edge, when every register has settled
  always @(negedge lane_clk) begin
    if (primed && lane_rose) begin
      capture_edges++;
      if (!half_rose && registers !== registers_before)
        bound_fail($sformatf("%m: capture registers changed at a lane_clk edge without a lane_half_clk edge (bits %h)",
                             registers ^ registers_before));
      if (half_rose && half_rose_before && !scan_enable)
        bound_fail($sformatf("%m: lane_half_clk rose at two successive lane_clk edges"));
      if (half_rose && load_expected && registers[2*SLICES +: WORD_BITS] !== sampled)
        bound_fail($sformatf("%m: capture registers do not hold the converter word of the lane_half_clk edge (bits %h)",
                             registers[2*SLICES +: WORD_BITS] ^ sampled));
      half_rose_before = half_rose;
    end
    primed = 1;
    registers_before = registers;
    lane_rose = 0;
    half_rose = 0;
  end

endmodule

// The lane's clock and divided clock are taken from the lane's divider, not
// from the capture unit's clock pin, so that a capture unit clocked by the
// wrong branch is seen.
bind cal_capture cal_tb_capture_check u_capture_check (
  .lane_clk      (u_control.lane_clk),
  .half_clk      (u_control.lane_half_clk),
  .scan_enable   (u_control.scan_enable),
  .reset_n       (reset_n),
  .adc_decision  (adc_decision),
  .adc_reference (adc_reference),
  .adc_strobe    (adc_strobe),
  .decision      (decision),
  .reference     (reference),
  .strobe        (strobe),
  .memory        (memory)
);
