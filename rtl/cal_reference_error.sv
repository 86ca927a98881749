module cal_reference_error
  import cal_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               ref_tag,
  input  logic [2:0]                         ref_slice,
  input  logic [SAMPLE_WIDTH-1:0]            ref_reference,
  input  logic [SUM_UNITS*DECISIONS-1:0]     group_decision,
  input  logic [2*SUM_UNITS-1:0]             group_memory,
  input  logic [SLICES-1:0]                  weight_valid,
  input  logic                               record_enable,
  input  logic [SUM_UNITS*SAMPLE_WIDTH-1:0]  samples_next,
  output logic                               record_push,
  output logic [RECORD_WIDTH-1:0]            record_data
);

  // The sample of the tagged slice enters its sum unit's output register four
  // cycles after the regroup register, so the record fields follow it through
  // four stages and the sample is taken beside that register.
  localparam int DELAY = 4;

  logic [1:0] unit;

  logic                    make_pipe      [DELAY];
  logic [2:0]              slice_pipe     [DELAY];
  logic [SAMPLE_WIDTH-1:0] reference_pipe [DELAY];
  logic [DECISIONS-1:0]    decision_pipe  [DELAY];
  logic [1:0]              memory_pipe    [DELAY];

  logic [SAMPLE_WIDTH-1:0] sample;
  logic [SAMPLE_WIDTH:0]   difference;
  logic                    overflow;
  logic [SAMPLE_WIDTH-1:0] limit;
  logic [SAMPLE_WIDTH-1:0] error;

  // record request, judged with the weights the sample uses
  assign unit = ref_slice[1:0];

  always_ff @(posedge clk) begin
    if (!reset_n)
      make_pipe[0] <= 1'b0;
    else
      make_pipe[0] <= ref_tag && record_enable && weight_valid[ref_slice];
  end

  always_ff @(posedge clk) begin
    slice_pipe[0]     <= ref_slice;
    reference_pipe[0] <= ref_reference;
    decision_pipe[0]  <= group_decision[DECISIONS*unit +: DECISIONS];
    memory_pipe[0]    <= group_memory[2*unit +: 2];
  end

  // alignment with the sum units
  for (genvar k = 1; k < DELAY; k++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!reset_n)
        make_pipe[k] <= 1'b0;
      else
        make_pipe[k] <= make_pipe[k-1];
    end

    always_ff @(posedge clk) begin
      slice_pipe[k]     <= slice_pipe[k-1];
      reference_pipe[k] <= reference_pipe[k-1];
      decision_pipe[k]  <= decision_pipe[k-1];
      memory_pipe[k]    <= memory_pipe[k-1];
    end
  end

  // error
  always_ff @(posedge clk) begin
    sample <= samples_next[SAMPLE_WIDTH*slice_pipe[DELAY-2][1:0] +: SAMPLE_WIDTH];
  end

  assign difference = {reference_pipe[DELAY-1][SAMPLE_WIDTH-1], reference_pipe[DELAY-1]} - {sample[SAMPLE_WIDTH-1], sample};

  assign overflow = difference[SAMPLE_WIDTH] != difference[SAMPLE_WIDTH-1];
  assign limit    = difference[SAMPLE_WIDTH] ? 16'h8000 : 16'h7fff;
  assign error    = overflow ? limit : difference[SAMPLE_WIDTH-1:0];

  // the record FIFO takes the record at the end of this cycle
  assign record_push = make_pipe[DELAY-1];
  assign record_data = {slice_pipe[DELAY-1], error, decision_pipe[DELAY-1], memory_pipe[DELAY-1]};

endmodule
