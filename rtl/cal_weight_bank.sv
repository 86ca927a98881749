module cal_weight_bank
  import cal_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset_n,
  input  logic                                        scan_enable,
  input  logic                                        load,
  input  logic [2:0]                                  load_slice,
  input  logic [WEIGHTS*WEIGHT_WIDTH-1:0]             load_weights,
  input  logic                                        phase,
  output logic [SUM_UNITS*WEIGHTS*WEIGHT_WIDTH-1:0]   unit_weights,
  output logic [SLICES-1:0]                           valid
);

  localparam int SLICE_BITS = WEIGHTS * WEIGHT_WIDTH;

  logic [SLICES-1:0]     slice_load;
  logic [SLICE_BITS-1:0] slice_weights [SLICES];

  // slice storage, one clock gate per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                  slice_clk;
    logic [SLICE_BITS-1:0] stored;

    assign slice_load[s] = load && (load_slice == 3'(s));

    cal_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (slice_load[s]),
      .test_enable (scan_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      stored <= load_weights;
    end

    assign slice_weights[s] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= '0;
    else
      valid <= valid | slice_load;
  end

  // sum unit j takes slice j in phase 0 and slice j+4 in phase 1
  for (genvar j = 0; j < SUM_UNITS; j++) begin : g_unit
    assign unit_weights[SLICE_BITS*j +: SLICE_BITS] = phase ? slice_weights[j+SUM_UNITS] : slice_weights[j];
  end

endmodule
