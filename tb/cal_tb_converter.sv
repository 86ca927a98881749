module cal_tb_converter #(
  parameter int LANE = 0
) (
  input  logic         half_clk,
  input  logic         lane_rst_n,
  input  int           mode,
  input  bit           strobe_on,
  input  int           spacing,
  input  int           first_gap,
  input  int           limit,
  output logic [103:0] decision,
  output logic [15:0]  reference,
  output logic         strobe,
  output int           strobe_count
);

  import cal_pkg::*;
  import cal_tb_pkg::*;

  real true_weight [8][13];
  real memory_gain [8][2];
  real offset [8];
  real input_value [8];
  bit previous [8][2];

  bit restart_pending;
  bit strobe_now;
  bit strobe_next;
  int countdown;
  int rotation;
  logic [103:0] word;

  // converter with known mismatch in the upper weights, the memory terms and the offset
  initial begin
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 13; k++) begin
        real error;
        error = (k >= 7) ? 0.002 * real'((LANE * 3 + s * 5 + k * 7) % 11 - 5) : 0.0;
        true_weight[s][k] = 4.0 * real'(1 << k) * (1.0 + error);
      end
      memory_gain[s][0] = 6.0 * real'((LANE + s) % 5 - 2);
      memory_gain[s][1] = 3.0 * real'((LANE + 2 * s) % 5 - 2);
      offset[s] = 10.0 * real'((LANE + 3 * s) % 9 - 4);
      previous[s][0] = 0;
      previous[s][1] = 0;
      input_value[s] = 0.0;
    end
    restart_pending = 1;
    strobe_now = 0;
    strobe_next = 0;
    countdown = 0;
    rotation = 0;
    strobe_count = 0;
    decision = '0;
    reference = '0;
    strobe = 0;
  end

  // the rotation restarts at slice 0 on the first edge after a lane reset
  always @(negedge lane_rst_n)
    restart_pending = 1;

  // SAR conversion with the true weights, decision 12 first
  function automatic logic [12:0] convert(input int slice, input real value);
    real residual;
    logic [12:0] bits;
    residual = value + memory_gain[slice][0] * (previous[slice][0] ? 1.0 : -1.0)
             + memory_gain[slice][1] * (previous[slice][1] ? 1.0 : -1.0) - offset[slice];
    for (int k = 12; k >= 0; k--) begin
      bits[k] = residual >= 0.0;
      residual -= bits[k] ? true_weight[slice][k] : -true_weight[slice][k];
    end
    return bits;
  endfunction

  function automatic int quantize(input real value);
    return sat16(longint'($rtoi(value + (value >= 0.0 ? 0.5 : -0.5))));
  endfunction

  // a new word a little after each rising edge, captured at the next one
  always @(posedge half_clk) begin
    #0.2;
    if (restart_pending && lane_rst_n) begin
      restart_pending = 0;
      rotation = 0;
      countdown = first_gap;
      strobe_next = 0;
    end
    strobe_now = strobe_next;

    for (int s = 0; s < 8; s++) begin
      logic [12:0] bits;
      if (mode == MODE_PHYSICAL) begin
        input_value[s] = real'(int'($urandom % 56001) - 28000);
        bits = convert(s, input_value[s]);
      end else begin
        bits = 13'($urandom);
      end
      if (mode == MODE_FIXED && strobe_now && s == rotation)
        bits = '1;
      // Decisions 12 and 11 set the reference. Three of decisions 3 to 0 drive the saturation run's end-code
      // weights the other way, so the sample lies at the opposite end of full scale and the error saturates. The
      // fourth, weight 0 or 1 by decision 5, pulls against them, so the update pushes its accumulator past the end.
      if (mode == MODE_EXTREME && strobe_now && s == rotation) begin
        bits[11] = bits[12];
        bits[3:0] = (bits[5] ? 4'b0111 : 4'b0100) ^ {4{bits[12]}};
      end
      word[13 * s +: 13] = bits;
    end

    reference = '0;
    if (strobe_now) begin
      logic [12:0] bits;
      bits = word[13 * rotation +: 13];
      case (mode)
        MODE_PHYSICAL: reference = 16'(quantize(input_value[rotation]));
        MODE_RANDOM, MODE_EXTREME: reference = 16'(sat16(8 * longint'(bits) - 32764 + longint'(int'($urandom % 129) - 64)));
        default: reference = 16'h7fff;
      endcase
      rotation = (rotation + 1) % 8;
      strobe_count++;
    end

    if (countdown > 0)
      countdown--;
    strobe_next = countdown == 0 && strobe_on && spacing > 0 && strobe_count < limit;
    if (strobe_next) begin
      countdown = spacing;
      // the fixed pattern also sets the memory bits of the next strobed conversion
      if (mode == MODE_FIXED) begin
        word[13 * rotation + 12] = 1;
        word[13 * rotation + 11] = 1;
      end
    end

    for (int s = 0; s < 8; s++) begin
      previous[s][0] = word[13 * s + 12];
      previous[s][1] = word[13 * s + 11];
    end
    decision = word;
    strobe = strobe_now;
  end

endmodule
