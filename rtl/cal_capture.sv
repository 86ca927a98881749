module cal_capture
  import cal_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [SLICES*DECISIONS-1:0]   adc_decision,
  input  logic [SAMPLE_WIDTH-1:0]       adc_reference,
  input  logic                          adc_strobe,
  output logic [SLICES*DECISIONS-1:0]   decision,
  output logic [SAMPLE_WIDTH-1:0]       reference,
  output logic                          strobe,
  output logic [2*SLICES-1:0]           memory
);

  logic [SLICES*DECISIONS-1:0] decision_reg;
  logic [2*SLICES-1:0]         memory_next;

  // converter word
  // Decisions 12 and 11 of every slice reset to 0, so the first word after
  // reset takes memory bits of 0. The other decisions need no reset.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!reset_n)
        decision_reg[DECISIONS*s+11 +: 2] <= 2'b00;
      else
        decision_reg[DECISIONS*s+11 +: 2] <= adc_decision[DECISIONS*s+11 +: 2];
    end

    always_ff @(posedge clk) begin
      decision_reg[DECISIONS*s +: 11] <= adc_decision[DECISIONS*s +: 11];
    end

    assign memory_next[2*s]   = decision_reg[DECISIONS*s+12];
    assign memory_next[2*s+1] = decision_reg[DECISIONS*s+11];
  end

  always_ff @(posedge clk) begin
    reference <= adc_reference;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      strobe <= 1'b0;
    else
      strobe <= adc_strobe;
  end

  // previous conversion, first memory term in the lower bit of each pair
  always_ff @(posedge clk) begin
    if (!reset_n)
      memory <= '0;
    else
      memory <= memory_next;
  end

  assign decision = decision_reg;

endmodule
