module cal_regroup
  import cal_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               half_phase,
  input  logic [SLICES*DECISIONS-1:0]        capture_decision,
  input  logic [SAMPLE_WIDTH-1:0]            capture_reference,
  input  logic                               capture_strobe,
  input  logic [2*SLICES-1:0]                capture_memory,
  output logic [SUM_UNITS*DECISIONS-1:0]     group_decision,
  output logic [2*SUM_UNITS-1:0]             group_memory,
  output logic                               group_phase,
  output logic                               ref_tag,
  output logic [2:0]                         ref_slice,
  output logic [SAMPLE_WIDTH-1:0]            ref_reference
);

  localparam int HALF_DECISIONS = SUM_UNITS * DECISIONS;

  logic [2:0] ref_count;
  logic       ref_in_half;

  // phase 0 takes slices 0 to 3 of the word just captured, phase 1 slices 4 to 7
  always_ff @(posedge clk) begin
    if (half_phase) begin
      group_decision <= capture_decision[HALF_DECISIONS +: HALF_DECISIONS];
      group_memory   <= capture_memory[2*SUM_UNITS +: 2*SUM_UNITS];
    end else begin
      group_decision <= capture_decision[0 +: HALF_DECISIONS];
      group_memory   <= capture_memory[0 +: 2*SUM_UNITS];
    end
  end

  always_ff @(posedge clk) begin
    group_phase   <= half_phase;
    ref_slice     <= ref_count;
    ref_reference <= capture_reference;
  end

  // strobe tagging
  // A word is seen in both phases, so the reference slice advances only in
  // phase 1, after both halves of the word have been tagged.
  assign ref_in_half = ref_count[2] == half_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ref_tag   <= 1'b0;
      ref_count <= '0;
    end else begin
      ref_tag <= capture_strobe && ref_in_half;
      if (capture_strobe && half_phase)
        ref_count <= ref_count + 3'd1;
    end
  end

endmodule
