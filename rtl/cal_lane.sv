module cal_lane
  import cal_pkg::*;
(
  input  logic                         lane_clk,
  input  logic                         lane_rst_n,
  input  logic [103:0]                 adc_decision,
  input  logic [15:0]                  adc_reference,
  input  logic                         adc_strobe,
  output logic                         adc_half_clk,
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  output logic [63:0]                  out_data,
  output logic                         out_valid,
  input  logic                         out_enable,
  input  logic                         out_flush,
  input  logic                         out_start,
  output logic [33:0]                  rec_data,
  output logic                         rec_valid,
  input  logic                         rec_credit,
  input  logic                         wt_valid,
  input  logic [2:0]                   wt_slice,
  input  logic [3:0]                   wt_index,
  input  logic [WEIGHT_WIDTH-1:0]      wt_data,
  input  logic                         wt_last,
  output logic                         wt_credit,
  input  logic                         cfg_record_enable,
  output logic                         sts_ready,
  output logic [7:0]                   sts_loaded,
  output logic                         sts_drop,
  output logic                         sts_fifo_error,
  input  logic                         scan_enable,
  input  logic                         test_mode,
  // the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                   scan_out
);

  localparam int SLICE_BITS = WEIGHTS * WEIGHT_WIDTH;

  logic lane_clk_gated;
  logic lane_half_clk;
  logic half_phase;
  // Both resets also drive the asynchronous input of the next reset
  // synchronizer in the release order.
  /* verilator lint_off SYNCASYNCNET */
  logic half_reset_n;
  logic lane_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic lane_link_reset_n;
  logic core_reset_n;
  logic core_link_reset_n;
  logic record_enable;

  logic [SLICES*DECISIONS-1:0] capture_decision;
  logic [SAMPLE_WIDTH-1:0]     capture_reference;
  logic                        capture_strobe;
  logic [2*SLICES-1:0]         capture_memory;

  logic [SUM_UNITS*DECISIONS-1:0] group_decision;
  logic [2*SUM_UNITS-1:0]         group_memory;
  logic                           group_phase;
  logic                           ref_tag;
  logic [2:0]                     ref_slice;
  logic [SAMPLE_WIDTH-1:0]        ref_reference;

  logic                              load;
  logic [2:0]                        load_slice;
  logic [SLICE_BITS-1:0]             load_weights;
  logic [SUM_UNITS*SLICE_BITS-1:0]   unit_weights;
  logic [SLICES-1:0]                 weight_valid;

  logic [SUM_UNITS*SAMPLE_WIDTH-1:0] samples_next;
  logic [SUM_UNITS*SAMPLE_WIDTH-1:0] samples;

  logic                    record_push;
  logic [RECORD_WIDTH-1:0] record_data;

  // clocks, resets and static controls
  cal_lane_control u_control (
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .cfg_record_enable (cfg_record_enable),
    .weight_valid      (weight_valid),
    .lane_clk_gated    (lane_clk_gated),
    .lane_half_clk     (lane_half_clk),
    .half_phase        (half_phase),
    .half_reset_n      (half_reset_n),
    .lane_reset_n      (lane_reset_n),
    .lane_link_reset_n (lane_link_reset_n),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_n),
    .record_enable     (record_enable),
    .sts_ready         (sts_ready),
    .sts_loaded        (sts_loaded)
  );

  assign adc_half_clk = lane_half_clk;

  // converter word at half rate
  cal_capture u_capture (
    .clk           (lane_half_clk),
    .reset_n       (half_reset_n),
    .adc_decision  (adc_decision),
    .adc_reference (adc_reference),
    .adc_strobe    (adc_strobe),
    .decision      (capture_decision),
    .reference     (capture_reference),
    .strobe        (capture_strobe),
    .memory        (capture_memory)
  );

  cal_regroup u_regroup (
    .clk               (lane_clk_gated),
    .reset_n           (lane_reset_n),
    .half_phase        (half_phase),
    .capture_decision  (capture_decision),
    .capture_reference (capture_reference),
    .capture_strobe    (capture_strobe),
    .capture_memory    (capture_memory),
    .group_decision    (group_decision),
    .group_memory      (group_memory),
    .group_phase       (group_phase),
    .ref_tag           (ref_tag),
    .ref_slice         (ref_slice),
    .ref_reference     (ref_reference)
  );

  // weights
  cal_weight_staging u_staging (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_n),
    .scan_enable       (scan_enable),
    .wt_valid          (wt_valid),
    .wt_slice          (wt_slice),
    .wt_index          (wt_index),
    .wt_data           (wt_data),
    .wt_last           (wt_last),
    .wt_credit         (wt_credit),
    .lane_clk          (lane_clk_gated),
    .lane_reset_n      (lane_link_reset_n),
    .load              (load),
    .load_slice        (load_slice),
    .load_weights      (load_weights)
  );

  cal_weight_bank u_weights (
    .clk          (lane_clk_gated),
    .reset_n      (lane_reset_n),
    .scan_enable  (scan_enable),
    .load         (load),
    .load_slice   (load_slice),
    .load_weights (load_weights),
    .phase        (group_phase),
    .unit_weights (unit_weights),
    .valid        (weight_valid)
  );

  // sample formation
  cal_sum_unit u_sum0 (
    .clk         (lane_clk_gated),
    .weights     (unit_weights[0*SLICE_BITS +: SLICE_BITS]),
    .decision    (group_decision[0*DECISIONS +: DECISIONS]),
    .memory      (group_memory[0 +: 2]),
    .sample_next (samples_next[0*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample      (samples[0*SAMPLE_WIDTH +: SAMPLE_WIDTH])
  );

  cal_sum_unit u_sum1 (
    .clk         (lane_clk_gated),
    .weights     (unit_weights[1*SLICE_BITS +: SLICE_BITS]),
    .decision    (group_decision[1*DECISIONS +: DECISIONS]),
    .memory      (group_memory[2 +: 2]),
    .sample_next (samples_next[1*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample      (samples[1*SAMPLE_WIDTH +: SAMPLE_WIDTH])
  );

  cal_sum_unit u_sum2 (
    .clk         (lane_clk_gated),
    .weights     (unit_weights[2*SLICE_BITS +: SLICE_BITS]),
    .decision    (group_decision[2*DECISIONS +: DECISIONS]),
    .memory      (group_memory[4 +: 2]),
    .sample_next (samples_next[2*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample      (samples[2*SAMPLE_WIDTH +: SAMPLE_WIDTH])
  );

  cal_sum_unit u_sum3 (
    .clk         (lane_clk_gated),
    .weights     (unit_weights[3*SLICE_BITS +: SLICE_BITS]),
    .decision    (group_decision[3*DECISIONS +: DECISIONS]),
    .memory      (group_memory[6 +: 2]),
    .sample_next (samples_next[3*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample      (samples[3*SAMPLE_WIDTH +: SAMPLE_WIDTH])
  );

  // reference error and records
  cal_reference_error u_reference (
    .clk            (lane_clk_gated),
    .reset_n        (lane_reset_n),
    .ref_tag        (ref_tag),
    .ref_slice      (ref_slice),
    .ref_reference  (ref_reference),
    .group_decision (group_decision),
    .group_memory   (group_memory),
    .weight_valid   (weight_valid),
    .record_enable  (record_enable),
    .samples_next   (samples_next),
    .record_push    (record_push),
    .record_data    (record_data)
  );

  cal_record_fifo u_rec_fifo (
    .lane_clk          (lane_clk_gated),
    .lane_reset_n      (lane_link_reset_n),
    .scan_enable       (scan_enable),
    .push              (record_push),
    .push_data         (record_data),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_n),
    .rec_credit        (rec_credit),
    .rec_data          (rec_data),
    .rec_valid         (rec_valid),
    .sts_drop          (sts_drop)
  );

  // output stream
  cal_out_fifo u_out_fifo (
    .lane_clk          (lane_clk_gated),
    .lane_reset_n      (lane_link_reset_n),
    .scan_enable       (scan_enable),
    .write_data        (samples),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_n),
    .out_flush         (out_flush),
    .out_start         (out_start),
    .out_enable        (out_enable),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .sts_fifo_error    (sts_fifo_error)
  );

  assign scan_out = '0;

endmodule
