module cal_top
  import cal_pkg::*;
(
  input  logic                      lane0_clk,
  input  logic                      lane0_rst_n,
  input  logic [103:0]              lane0_adc_decision,
  input  logic [15:0]               lane0_adc_reference,
  input  logic                      lane0_adc_strobe,
  output logic                      lane0_adc_half_clk,
  input  logic                      lane1_clk,
  input  logic                      lane1_rst_n,
  input  logic [103:0]              lane1_adc_decision,
  input  logic [15:0]               lane1_adc_reference,
  input  logic                      lane1_adc_strobe,
  output logic                      lane1_adc_half_clk,
  input  logic                      lane2_clk,
  input  logic                      lane2_rst_n,
  input  logic [103:0]              lane2_adc_decision,
  input  logic [15:0]               lane2_adc_reference,
  input  logic                      lane2_adc_strobe,
  output logic                      lane2_adc_half_clk,
  input  logic                      lane3_clk,
  input  logic                      lane3_rst_n,
  input  logic [103:0]              lane3_adc_decision,
  input  logic [15:0]               lane3_adc_reference,
  input  logic                      lane3_adc_strobe,
  output logic                      lane3_adc_half_clk,
  input  logic                      lane4_clk,
  input  logic                      lane4_rst_n,
  input  logic [103:0]              lane4_adc_decision,
  input  logic [15:0]               lane4_adc_reference,
  input  logic                      lane4_adc_strobe,
  output logic                      lane4_adc_half_clk,
  input  logic                      lane5_clk,
  input  logic                      lane5_rst_n,
  input  logic [103:0]              lane5_adc_decision,
  input  logic [15:0]               lane5_adc_reference,
  input  logic                      lane5_adc_strobe,
  output logic                      lane5_adc_half_clk,
  input  logic                      lane6_clk,
  input  logic                      lane6_rst_n,
  input  logic [103:0]              lane6_adc_decision,
  input  logic [15:0]               lane6_adc_reference,
  input  logic                      lane6_adc_strobe,
  output logic                      lane6_adc_half_clk,
  input  logic                      lane7_clk,
  input  logic                      lane7_rst_n,
  input  logic [103:0]              lane7_adc_decision,
  input  logic [15:0]               lane7_adc_reference,
  input  logic                      lane7_adc_strobe,
  output logic                      lane7_adc_half_clk,
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      apb_clk,
  input  logic                      apb_rst_n,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  input  logic [3:0]                apb_pstrb,
  input  logic [2:0]                apb_pprot,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,
  output logic [511:0]              dout_data,
  output logic                      dout_valid,
  input  logic                      scan_enable,
  input  logic                      test_mode,
  // the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  logic core_gated_clk;
  logic lms_clk;
  // These resets also drive the asynchronous input of the reset
  // synchronizer that follows in the release order.
  /* verilator lint_off SYNCASYNCNET */
  logic lms_reset_n;
  logic core_reset_n;
  logic apb_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic apb_seen_reset_n;
  logic core_seen_reset_n;

  logic [LANES*ENTRY_WIDTH-1:0]  out_data;
  logic [LANES-1:0]              out_valid;
  logic                          out_flush;
  logic                          out_start;
  logic                          out_enable;
  logic [LANES*RECORD_WIDTH-1:0] rec_data;
  logic [LANES-1:0]              rec_valid;
  logic [LANES-1:0]              rec_credit;
  logic [LANES-1:0]              wt_valid;
  logic [2:0]                    wt_slice;
  logic [3:0]                    wt_index;
  logic [WEIGHT_WIDTH-1:0]       wt_data;
  logic                          wt_last;
  logic [LANES-1:0]              wt_credit;
  logic [LANES-1:0]              sts_ready;
  logic [LANES*SLICES-1:0]       sts_loaded;
  logic [LANES-1:0]              sts_drop;
  logic [LANES-1:0]              sts_fifo_error;

  logic                          queue_valid;
  logic [2:0]                    queue_lane;
  logic [RECORD_WIDTH-1:0]       queue_record;
  logic                          queue_pop;
  logic                          queue_echo;

  logic                            handoff;
  logic [2:0]                      handoff_lane;
  logic [2:0]                      handoff_slice;
  logic [WEIGHTS*WEIGHT_WIDTH-1:0] handoff_codes;
  logic                            handoff_echo;
  logic [LANES-1:0]                resend_pending;
  logic [LANES-1:0]                resend_echo;
  logic [LANES-1:0]                resend_taken;

  logic                    stream_enable;
  logic                    lms_enable;
  logic [4:0]              mu;
  logic                    realign;
  logic                    error_clear;
  logic                    streaming;
  logic                    stream_error;
  logic                    all_loaded;
  logic [LANES-1:0]        lane_ready;
  logic [LANES*SLICES-1:0] lane_loaded;

  logic                    reload_busy;
  logic                    engine_save_busy;
  logic [LANES-1:0]        nominal;
  logic                    save_pending;
  logic                    save_echo;
  logic                    save_taken;
  logic                    window_request;
  logic                    window_write;
  logic [2:0]              window_channel;
  logic [7:0]              window_word;
  logic [31:0]             window_write_data;
  logic                    window_done;
  logic [31:0]             window_read_data;

  logic [LANES-1:0]        sram_enable;
  logic                    sram_write;
  logic [7:0]              sram_address;
  logic [LANES*32-1:0]     sram_write_data;
  logic [LANES*32-1:0]     sram_read_data;

  // clocks and resets
  cal_top_clocks u_clocks (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .core_gated_clk    (core_gated_clk),
    .lms_clk           (lms_clk),
    .lms_reset_n       (lms_reset_n),
    .core_reset_n      (core_reset_n),
    .apb_reset_n       (apb_reset_n),
    .apb_seen_reset_n  (apb_seen_reset_n),
    .core_seen_reset_n (core_seen_reset_n)
  );

  // lanes

  cal_lane u_lane0 (
    .lane_clk          (lane0_clk),
    .lane_rst_n        (lane0_rst_n),
    .adc_decision      (lane0_adc_decision),
    .adc_reference     (lane0_adc_reference),
    .adc_strobe        (lane0_adc_strobe),
    .adc_half_clk      (lane0_adc_half_clk),
    .core_clk          (core_gated_clk),
    .core_rst_n        (core_reset_n),
    .out_data          (out_data[0*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .out_valid         (out_valid[0]),
    .out_enable        (out_enable),
    .out_flush         (out_flush),
    .out_start         (out_start),
    .rec_data          (rec_data[0*RECORD_WIDTH +: RECORD_WIDTH]),
    .rec_valid         (rec_valid[0]),
    .rec_credit        (rec_credit[0]),
    .wt_valid          (wt_valid[0]),
    .wt_slice          (wt_slice),
    .wt_index          (wt_index),
    .wt_data           (wt_data),
    .wt_last           (wt_last),
    .wt_credit         (wt_credit[0]),
    .cfg_record_enable (lms_enable),
    .sts_ready         (sts_ready[0]),
    .sts_loaded        (sts_loaded[0*SLICES +: SLICES]),
    .sts_drop          (sts_drop[0]),
    .sts_fifo_error    (sts_fifo_error[0]),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  cal_lane u_lane1 (
    .lane_clk          (lane1_clk),
    .lane_rst_n        (lane1_rst_n),
    .adc_decision      (lane1_adc_decision),
    .adc_reference     (lane1_adc_reference),
    .adc_strobe        (lane1_adc_strobe),
    .adc_half_clk      (lane1_adc_half_clk),
    .core_clk          (core_gated_clk),
    .core_rst_n        (core_reset_n),
    .out_data          (out_data[1*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .out_valid         (out_valid[1]),
    .out_enable        (out_enable),
    .out_flush         (out_flush),
    .out_start         (out_start),
    .rec_data          (rec_data[1*RECORD_WIDTH +: RECORD_WIDTH]),
    .rec_valid         (rec_valid[1]),
    .rec_credit        (rec_credit[1]),
    .wt_valid          (wt_valid[1]),
    .wt_slice          (wt_slice),
    .wt_index          (wt_index),
    .wt_data           (wt_data),
    .wt_last           (wt_last),
    .wt_credit         (wt_credit[1]),
    .cfg_record_enable (lms_enable),
    .sts_ready         (sts_ready[1]),
    .sts_loaded        (sts_loaded[1*SLICES +: SLICES]),
    .sts_drop          (sts_drop[1]),
    .sts_fifo_error    (sts_fifo_error[1]),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  cal_lane u_lane2 (
    .lane_clk          (lane2_clk),
    .lane_rst_n        (lane2_rst_n),
    .adc_decision      (lane2_adc_decision),
    .adc_reference     (lane2_adc_reference),
    .adc_strobe        (lane2_adc_strobe),
    .adc_half_clk      (lane2_adc_half_clk),
    .core_clk          (core_gated_clk),
    .core_rst_n        (core_reset_n),
    .out_data          (out_data[2*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .out_valid         (out_valid[2]),
    .out_enable        (out_enable),
    .out_flush         (out_flush),
    .out_start         (out_start),
    .rec_data          (rec_data[2*RECORD_WIDTH +: RECORD_WIDTH]),
    .rec_valid         (rec_valid[2]),
    .rec_credit        (rec_credit[2]),
    .wt_valid          (wt_valid[2]),
    .wt_slice          (wt_slice),
    .wt_index          (wt_index),
    .wt_data           (wt_data),
    .wt_last           (wt_last),
    .wt_credit         (wt_credit[2]),
    .cfg_record_enable (lms_enable),
    .sts_ready         (sts_ready[2]),
    .sts_loaded        (sts_loaded[2*SLICES +: SLICES]),
    .sts_drop          (sts_drop[2]),
    .sts_fifo_error    (sts_fifo_error[2]),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  cal_lane u_lane3 (
    .lane_clk          (lane3_clk),
    .lane_rst_n        (lane3_rst_n),
    .adc_decision      (lane3_adc_decision),
    .adc_reference     (lane3_adc_reference),
    .adc_strobe        (lane3_adc_strobe),
    .adc_half_clk      (lane3_adc_half_clk),
    .core_clk          (core_gated_clk),
    .core_rst_n        (core_reset_n),
    .out_data          (out_data[3*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .out_valid         (out_valid[3]),
    .out_enable        (out_enable),
    .out_flush         (out_flush),
    .out_start         (out_start),
    .rec_data          (rec_data[3*RECORD_WIDTH +: RECORD_WIDTH]),
    .rec_valid         (rec_valid[3]),
    .rec_credit        (rec_credit[3]),
    .wt_valid          (wt_valid[3]),
    .wt_slice          (wt_slice),
    .wt_index          (wt_index),
    .wt_data           (wt_data),
    .wt_last           (wt_last),
    .wt_credit         (wt_credit[3]),
    .cfg_record_enable (lms_enable),
    .sts_ready         (sts_ready[3]),
    .sts_loaded        (sts_loaded[3*SLICES +: SLICES]),
    .sts_drop          (sts_drop[3]),
    .sts_fifo_error    (sts_fifo_error[3]),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  cal_lane u_lane4 (
    .lane_clk          (lane4_clk),
    .lane_rst_n        (lane4_rst_n),
    .adc_decision      (lane4_adc_decision),
    .adc_reference     (lane4_adc_reference),
    .adc_strobe        (lane4_adc_strobe),
    .adc_half_clk      (lane4_adc_half_clk),
    .core_clk          (core_gated_clk),
    .core_rst_n        (core_reset_n),
    .out_data          (out_data[4*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .out_valid         (out_valid[4]),
    .out_enable        (out_enable),
    .out_flush         (out_flush),
    .out_start         (out_start),
    .rec_data          (rec_data[4*RECORD_WIDTH +: RECORD_WIDTH]),
    .rec_valid         (rec_valid[4]),
    .rec_credit        (rec_credit[4]),
    .wt_valid          (wt_valid[4]),
    .wt_slice          (wt_slice),
    .wt_index          (wt_index),
    .wt_data           (wt_data),
    .wt_last           (wt_last),
    .wt_credit         (wt_credit[4]),
    .cfg_record_enable (lms_enable),
    .sts_ready         (sts_ready[4]),
    .sts_loaded        (sts_loaded[4*SLICES +: SLICES]),
    .sts_drop          (sts_drop[4]),
    .sts_fifo_error    (sts_fifo_error[4]),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

  cal_lane u_lane5 (
    .lane_clk          (lane5_clk),
    .lane_rst_n        (lane5_rst_n),
    .adc_decision      (lane5_adc_decision),
    .adc_reference     (lane5_adc_reference),
    .adc_strobe        (lane5_adc_strobe),
    .adc_half_clk      (lane5_adc_half_clk),
    .core_clk          (core_gated_clk),
    .core_rst_n        (core_reset_n),
    .out_data          (out_data[5*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .out_valid         (out_valid[5]),
    .out_enable        (out_enable),
    .out_flush         (out_flush),
    .out_start         (out_start),
    .rec_data          (rec_data[5*RECORD_WIDTH +: RECORD_WIDTH]),
    .rec_valid         (rec_valid[5]),
    .rec_credit        (rec_credit[5]),
    .wt_valid          (wt_valid[5]),
    .wt_slice          (wt_slice),
    .wt_index          (wt_index),
    .wt_data           (wt_data),
    .wt_last           (wt_last),
    .wt_credit         (wt_credit[5]),
    .cfg_record_enable (lms_enable),
    .sts_ready         (sts_ready[5]),
    .sts_loaded        (sts_loaded[5*SLICES +: SLICES]),
    .sts_drop          (sts_drop[5]),
    .sts_fifo_error    (sts_fifo_error[5]),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20])
  );

  cal_lane u_lane6 (
    .lane_clk          (lane6_clk),
    .lane_rst_n        (lane6_rst_n),
    .adc_decision      (lane6_adc_decision),
    .adc_reference     (lane6_adc_reference),
    .adc_strobe        (lane6_adc_strobe),
    .adc_half_clk      (lane6_adc_half_clk),
    .core_clk          (core_gated_clk),
    .core_rst_n        (core_reset_n),
    .out_data          (out_data[6*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .out_valid         (out_valid[6]),
    .out_enable        (out_enable),
    .out_flush         (out_flush),
    .out_start         (out_start),
    .rec_data          (rec_data[6*RECORD_WIDTH +: RECORD_WIDTH]),
    .rec_valid         (rec_valid[6]),
    .rec_credit        (rec_credit[6]),
    .wt_valid          (wt_valid[6]),
    .wt_slice          (wt_slice),
    .wt_index          (wt_index),
    .wt_data           (wt_data),
    .wt_last           (wt_last),
    .wt_credit         (wt_credit[6]),
    .cfg_record_enable (lms_enable),
    .sts_ready         (sts_ready[6]),
    .sts_loaded        (sts_loaded[6*SLICES +: SLICES]),
    .sts_drop          (sts_drop[6]),
    .sts_fifo_error    (sts_fifo_error[6]),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24])
  );

  cal_lane u_lane7 (
    .lane_clk          (lane7_clk),
    .lane_rst_n        (lane7_rst_n),
    .adc_decision      (lane7_adc_decision),
    .adc_reference     (lane7_adc_reference),
    .adc_strobe        (lane7_adc_strobe),
    .adc_half_clk      (lane7_adc_half_clk),
    .core_clk          (core_gated_clk),
    .core_rst_n        (core_reset_n),
    .out_data          (out_data[7*ENTRY_WIDTH +: ENTRY_WIDTH]),
    .out_valid         (out_valid[7]),
    .out_enable        (out_enable),
    .out_flush         (out_flush),
    .out_start         (out_start),
    .rec_data          (rec_data[7*RECORD_WIDTH +: RECORD_WIDTH]),
    .rec_valid         (rec_valid[7]),
    .rec_credit        (rec_credit[7]),
    .wt_valid          (wt_valid[7]),
    .wt_slice          (wt_slice),
    .wt_index          (wt_index),
    .wt_data           (wt_data),
    .wt_last           (wt_last),
    .wt_credit         (wt_credit[7]),
    .cfg_record_enable (lms_enable),
    .sts_ready         (sts_ready[7]),
    .sts_loaded        (sts_loaded[7*SLICES +: SLICES]),
    .sts_drop          (sts_drop[7]),
    .sts_fifo_error    (sts_fifo_error[7]),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28])
  );

  // the flow stitches the top's own chains
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // records into the engine queue
  cal_record_merge u_merge (
    .clk          (core_gated_clk),
    .reset_n      (core_reset_n),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_credit   (rec_credit),
    .queue_valid  (queue_valid),
    .queue_lane   (queue_lane),
    .queue_record (queue_record),
    .queue_pop    (queue_pop),
    .queue_echo   (queue_echo)
  );

  // lms engine and its srams
  cal_lms_engine u_engine (
    .clk               (lms_clk),
    .reset_n           (lms_reset_n),
    .queue_valid       (queue_valid),
    .queue_lane        (queue_lane),
    .queue_record      (queue_record),
    .queue_echo        (queue_echo),
    .queue_pop         (queue_pop),
    .mu                (mu),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_channel    (window_channel),
    .window_word       (window_word),
    .window_write_data (window_write_data),
    .window_done       (window_done),
    .window_read_data  (window_read_data),
    .save_pending      (save_pending),
    .save_echo         (save_echo),
    .save_taken        (save_taken),
    .save_busy         (engine_save_busy),
    .resend_pending    (resend_pending),
    .resend_echo       (resend_echo),
    .resend_taken      (resend_taken),
    .handoff           (handoff),
    .handoff_lane      (handoff_lane),
    .handoff_slice     (handoff_slice),
    .handoff_codes     (handoff_codes),
    .handoff_echo      (handoff_echo),
    .reload_busy       (reload_busy),
    .nominal           (nominal),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_address      (sram_address),
    .sram_write_data   (sram_write_data),
    .sram_read_data    (sram_read_data)
  );

  cal_sram u_sram0 (
    .clk        (lms_clk),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[0*32 +: 32]),
    .read_data  (sram_read_data[0*32 +: 32])
  );

  cal_sram u_sram1 (
    .clk        (lms_clk),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[1*32 +: 32]),
    .read_data  (sram_read_data[1*32 +: 32])
  );

  cal_sram u_sram2 (
    .clk        (lms_clk),
    .enable     (sram_enable[2]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[2*32 +: 32]),
    .read_data  (sram_read_data[2*32 +: 32])
  );

  cal_sram u_sram3 (
    .clk        (lms_clk),
    .enable     (sram_enable[3]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[3*32 +: 32]),
    .read_data  (sram_read_data[3*32 +: 32])
  );

  cal_sram u_sram4 (
    .clk        (lms_clk),
    .enable     (sram_enable[4]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[4*32 +: 32]),
    .read_data  (sram_read_data[4*32 +: 32])
  );

  cal_sram u_sram5 (
    .clk        (lms_clk),
    .enable     (sram_enable[5]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[5*32 +: 32]),
    .read_data  (sram_read_data[5*32 +: 32])
  );

  cal_sram u_sram6 (
    .clk        (lms_clk),
    .enable     (sram_enable[6]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[6*32 +: 32]),
    .read_data  (sram_read_data[6*32 +: 32])
  );

  cal_sram u_sram7 (
    .clk        (lms_clk),
    .enable     (sram_enable[7]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[7*32 +: 32]),
    .read_data  (sram_read_data[7*32 +: 32])
  );

  // weight bus
  cal_weight_writeback u_writeback (
    .clk            (core_gated_clk),
    .reset_n        (core_reset_n),
    .handoff        (handoff),
    .handoff_lane   (handoff_lane),
    .handoff_slice  (handoff_slice),
    .handoff_codes  (handoff_codes),
    .handoff_echo   (handoff_echo),
    .lane_ready     (lane_ready),
    .resend_taken   (resend_taken),
    .resend_pending (resend_pending),
    .resend_echo    (resend_echo),
    .wt_valid       (wt_valid),
    .wt_slice       (wt_slice),
    .wt_index       (wt_index),
    .wt_data        (wt_data),
    .wt_last        (wt_last),
    .wt_credit      (wt_credit)
  );

  // output stream
  cal_output_align u_align (
    .clk            (core_gated_clk),
    .reset_n        (core_reset_n),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .sts_fifo_error (sts_fifo_error),
    .sts_ready      (sts_ready),
    .sts_loaded     (sts_loaded),
    .out_flush      (out_flush),
    .out_start      (out_start),
    .out_enable     (out_enable),
    .stream_enable  (stream_enable),
    .realign        (realign),
    .reload_busy    (reload_busy),
    .error_clear    (error_clear),
    .streaming      (streaming),
    .stream_error   (stream_error),
    .lane_ready     (lane_ready),
    .lane_loaded    (lane_loaded),
    .all_loaded     (all_loaded),
    .dout_data      (dout_data),
    .dout_valid     (dout_valid)
  );

  // registers
  cal_apb_regs u_apb (
    .apb_clk           (apb_clk),
    .apb_reset_n       (apb_reset_n),
    .core_seen_reset_n (core_seen_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_gated_clk),
    .core_reset_n      (core_reset_n),
    .apb_seen_reset_n  (apb_seen_reset_n),
    .stream_enable     (stream_enable),
    .lms_enable        (lms_enable),
    .mu                (mu),
    .realign           (realign),
    .error_clear       (error_clear),
    .streaming         (streaming),
    .stream_error      (stream_error),
    .all_loaded        (all_loaded),
    .lane_ready        (lane_ready),
    .lane_loaded       (lane_loaded),
    .sts_drop          (sts_drop),
    .reload_busy       (reload_busy),
    .engine_save_busy  (engine_save_busy),
    .nominal           (nominal),
    .save_pending      (save_pending),
    .save_echo         (save_echo),
    .save_taken        (save_taken),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_channel    (window_channel),
    .window_word       (window_word),
    .window_write_data (window_write_data),
    .window_done       (window_done),
    .window_read_data  (window_read_data)
  );

endmodule
