`timescale 1ns / 1ps

module cal_fourstate_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real CHECK_START = 50.0;
  localparam real LANE_RELEASE = 120.0;
  localparam real CORE_RELEASE = 200.0;
  localparam real APB_RELEASE = 230.0;
  localparam real IDLE_END = 7500.0;
  localparam real WATCHDOG = 20000.0;
  localparam int OUTPUTS = 14;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [7:0] lane_clk = '0;
  logic core_rst_n;
  logic apb_rst_n;
  logic [7:0] lane_rst_n;

  logic [103:0] adc_decision [8];
  logic [15:0] adc_reference [8];
  logic [7:0] adc_strobe;
  logic [7:0] adc_half_clk;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [511:0] dout_data;
  logic dout_valid;
  logic scan_enable;
  logic test_mode;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  // clocks, each lane with its own phase
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  for (genvar n = 0; n < 8; n++) begin : g_lane_clock
    initial begin
      #(0.07 + 0.113 * n);
      forever begin
        lane_clk[n] = 1'b1;
        #(CORE_PERIOD / 2.0);
        lane_clk[n] = 1'b0;
        #(CORE_PERIOD / 2.0);
      end
    end
  end

  initial begin
    #0.37;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // converter words change after each half-rate edge
  for (genvar n = 0; n < 8; n++) begin : g_converter
    initial begin
      adc_decision[n] = {8{13'h0AAA}} ^ 104'(n);
      adc_reference[n] = 16'(n);
      adc_strobe[n] = 1'b0;
    end

    always @(negedge adc_half_clk[n]) begin
      adc_decision[n] <= {adc_decision[n][102:0], ~adc_decision[n][103]};
    end
  end

  cal_top dut (
    .lane0_clk           (lane_clk[0]),
    .lane0_rst_n         (lane_rst_n[0]),
    .lane0_adc_decision  (adc_decision[0]),
    .lane0_adc_reference (adc_reference[0]),
    .lane0_adc_strobe    (adc_strobe[0]),
    .lane0_adc_half_clk  (adc_half_clk[0]),
    .lane1_clk           (lane_clk[1]),
    .lane1_rst_n         (lane_rst_n[1]),
    .lane1_adc_decision  (adc_decision[1]),
    .lane1_adc_reference (adc_reference[1]),
    .lane1_adc_strobe    (adc_strobe[1]),
    .lane1_adc_half_clk  (adc_half_clk[1]),
    .lane2_clk           (lane_clk[2]),
    .lane2_rst_n         (lane_rst_n[2]),
    .lane2_adc_decision  (adc_decision[2]),
    .lane2_adc_reference (adc_reference[2]),
    .lane2_adc_strobe    (adc_strobe[2]),
    .lane2_adc_half_clk  (adc_half_clk[2]),
    .lane3_clk           (lane_clk[3]),
    .lane3_rst_n         (lane_rst_n[3]),
    .lane3_adc_decision  (adc_decision[3]),
    .lane3_adc_reference (adc_reference[3]),
    .lane3_adc_strobe    (adc_strobe[3]),
    .lane3_adc_half_clk  (adc_half_clk[3]),
    .lane4_clk           (lane_clk[4]),
    .lane4_rst_n         (lane_rst_n[4]),
    .lane4_adc_decision  (adc_decision[4]),
    .lane4_adc_reference (adc_reference[4]),
    .lane4_adc_strobe    (adc_strobe[4]),
    .lane4_adc_half_clk  (adc_half_clk[4]),
    .lane5_clk           (lane_clk[5]),
    .lane5_rst_n         (lane_rst_n[5]),
    .lane5_adc_decision  (adc_decision[5]),
    .lane5_adc_reference (adc_reference[5]),
    .lane5_adc_strobe    (adc_strobe[5]),
    .lane5_adc_half_clk  (adc_half_clk[5]),
    .lane6_clk           (lane_clk[6]),
    .lane6_rst_n         (lane_rst_n[6]),
    .lane6_adc_decision  (adc_decision[6]),
    .lane6_adc_reference (adc_reference[6]),
    .lane6_adc_strobe    (adc_strobe[6]),
    .lane6_adc_half_clk  (adc_half_clk[6]),
    .lane7_clk           (lane_clk[7]),
    .lane7_rst_n         (lane_rst_n[7]),
    .lane7_adc_decision  (adc_decision[7]),
    .lane7_adc_reference (adc_reference[7]),
    .lane7_adc_strobe    (adc_strobe[7]),
    .lane7_adc_half_clk  (adc_half_clk[7]),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_pprot           (apb_pprot),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .dout_data           (dout_data),
    .dout_valid          (dout_valid),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // outputs checked in every core cycle
  string names [OUTPUTS];
  logic [OUTPUTS-1:0] unknown;
  int checked;
  int failures [OUTPUTS];
  real first_failure [OUTPUTS];
  int valid_cycles;
  int valid_unknown_data;
  real first_valid;
  bit checking;

  initial begin
    for (int n = 0; n < 8; n++)
      names[n] = $sformatf("lane%0d_adc_half_clk", n);
    names[8] = "dout_valid";
    names[9] = "apb_pready";
    names[10] = "apb_pslverr";
    names[11] = "apb_prdata";
    names[12] = "scan_out";
    names[13] = "dout_data_when_valid_low";
    checked = 0;
    valid_cycles = 0;
    valid_unknown_data = 0;
    first_valid = -1.0;
    checking = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      failures[i] = 0;
      first_failure[i] = -1.0;
    end
  end

  // The last entry stands for dout_data, which is judged only while dout_valid is 0.
  always_comb begin
    for (int n = 0; n < 8; n++)
      unknown[n] = $isunknown(adc_half_clk[n]);
    unknown[8] = $isunknown(dout_valid);
    unknown[9] = $isunknown(apb_pready);
    unknown[10] = $isunknown(apb_pslverr);
    unknown[11] = $isunknown(apb_prdata);
    unknown[12] = $isunknown(scan_out);
    unknown[13] = (dout_valid !== 1'b1) && (dout_data !== '0);
  end

  // sample away from the core edge
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (failures[i] == 0)
            first_failure[i] = $realtime;
          failures[i]++;
        end
      end
      if (dout_valid === 1'b1) begin
        if (first_valid < 0.0)
          first_valid = $realtime;
        valid_cycles++;
        if ($isunknown(dout_data))
          valid_unknown_data++;
      end
    end
  end

  // apb read
  task automatic apb_read(input string name, input logic [11:0] address);
    int waited;
    logic [31:0] data;
    logic error;
    bit answered;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1 || waited >= 20)
        break;
      waited++;
    end
    answered = (apb_pready === 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    $display("FOURSTATE READ %s %03h %08h %b %0d %0d", name, address, data, error, answered, waited);
  endtask

  // reset, release, idle and reads
  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    lane_rst_n = '0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;

    #(CHECK_START);
    checking = 1'b1;

    // lanes first, then core, then apb
    #(LANE_RELEASE - CHECK_START);
    for (int n = 0; n < 8; n++) begin
      lane_rst_n[n] = 1'b1;
      #1.3;
    end
    #(CORE_RELEASE - $realtime);
    core_rst_n = 1'b1;
    #(APB_RELEASE - $realtime);
    apb_rst_n = 1'b1;

    #(IDLE_END - $realtime);
    apb_read("ID", 12'h000);
    apb_read("STATUS", 12'h00C);
    apb_read("ERRORS", 12'h010);
    apb_read("LOADED0", 12'h01C);
    apb_read("LOADED1", 12'h020);
    #100;

    checking = 1'b0;
    for (int i = 0; i < OUTPUTS; i++)
      $display("FOURSTATE CHECK %s %0d %0d %0.3f", names[i], checked, failures[i], first_failure[i]);
    $display("FOURSTATE VALID %0d %0d %0.3f", valid_cycles, valid_unknown_data, first_valid);
    $display("FOURSTATE END %0.3f %0.3f", CHECK_START, $realtime);
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("FOURSTATE TIMEOUT %0.3f", $realtime);
    $finish;
  end

endmodule
