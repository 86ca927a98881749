module cal_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], 1'b1};
  end

  // scan takes the raw reset so that test patterns control it
  assign sync_rst_n = test_mode ? rst_n : stage[STAGES-1];

endmodule
