package cal_pkg;

  parameter int WEIGHT_WIDTH = 15;
  parameter int WEIGHT_SHIFT = 16 - WEIGHT_WIDTH;

  parameter int SLICES = 8;
  parameter int DECISIONS = 13;
  parameter int WEIGHTS = 16;
  parameter int LANES = 8;
  parameter int SUM_UNITS = 4;

  parameter int SAMPLE_WIDTH = 16;
  parameter int ENTRY_WIDTH = 64;
  parameter int RECORD_WIDTH = 34;

  parameter int OUT_FIFO_DEPTH = 16;
  parameter int REC_FIFO_DEPTH = 4;
  parameter int REC_CREDITS = 2;
  parameter int FLUSH_CYCLES = 8;
  parameter int START_DELAY = 8;

  parameter int LANE_SCAN_CHAINS = 4;
  parameter int TOP_SCAN_CHAINS = 5;
  parameter int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  parameter logic [15:0] CHECK_KEY = 16'hA5C3;
  parameter logic [31:0] ID_VALUE = 32'h4341_4C01;

  // nominal code of weight index 0 to 12; memory terms and offset are 0
  function automatic logic [WEIGHT_WIDTH-1:0] nominal_code(input int index);
    int exponent;
    exponent = index + WEIGHT_WIDTH - 14;
    if (index > 12 || exponent < 0)
      return '0;
    return WEIGHT_WIDTH'(1) << exponent;
  endfunction

endpackage
