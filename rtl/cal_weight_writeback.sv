module cal_weight_writeback
  import cal_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,

  input  logic                            handoff,
  input  logic [2:0]                      handoff_lane,
  input  logic [2:0]                      handoff_slice,
  input  logic [WEIGHTS*WEIGHT_WIDTH-1:0] handoff_codes,
  output logic                            handoff_echo,

  input  logic [LANES-1:0]                lane_ready,
  input  logic [LANES-1:0]                resend_taken,
  output logic [LANES-1:0]                resend_pending,
  output logic [LANES-1:0]                resend_echo,

  output logic [LANES-1:0]                wt_valid,
  output logic [2:0]                      wt_slice,
  output logic [3:0]                      wt_index,
  output logic [WEIGHT_WIDTH-1:0]         wt_data,
  output logic                            wt_last,
  input  logic [LANES-1:0]                wt_credit
);

  logic                    handoff_in;
  logic                    taking;

  logic                    buffer_valid;
  logic [2:0]              buffer_lane;
  logic [2:0]              buffer_slice;
  logic [WEIGHT_WIDTH-1:0] buffer_codes [WEIGHTS];

  logic [LANES-1:0]        credit_in;
  logic [LANES-1:0]        credit;
  logic                    sending;
  logic [3:0]              index;
  logic                    target_ready;
  logic                    starting;

  logic [LANES-1:0]        ready_last;
  logic [LANES-1:0]        taken_in;

  // slice from the engine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      handoff_in   <= 1'b0;
      handoff_echo <= 1'b0;
    end else begin
      handoff_in <= handoff;
      if (taking)
        handoff_echo <= handoff_in;
    end
  end

  assign taking = (handoff_in != handoff_echo) && !buffer_valid;

  always_ff @(posedge clk) begin
    if (taking) begin
      buffer_lane  <= handoff_lane;
      buffer_slice <= handoff_slice;
      for (int i = 0; i < WEIGHTS; i++)
        buffer_codes[i] <= handoff_codes[WEIGHT_WIDTH*i +: WEIGHT_WIDTH];
    end
  end

  // A lane that is not ready has its staging buffer in reset, so a slice
  // for it is dropped, also in mid-transfer, and its credit is restored.
  assign target_ready = lane_ready[buffer_lane];
  assign starting = buffer_valid && !sending && target_ready && credit[buffer_lane];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid <= 1'b0;
      sending      <= 1'b0;
      index        <= '0;
    end else if (taking) begin
      buffer_valid <= 1'b1;
    end else if (buffer_valid && !target_ready) begin
      buffer_valid <= 1'b0;
      sending      <= 1'b0;
    end else if (starting) begin
      sending <= 1'b1;
      index   <= '0;
    end else if (sending) begin
      index <= index + 4'd1;
      if (index == 4'd15) begin
        sending      <= 1'b0;
        buffer_valid <= 1'b0;
      end
    end
  end

  // credits, one slice per lane
  always_ff @(posedge clk) begin
    if (!reset_n)
      credit_in <= '0;
    else
      credit_in <= wt_credit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= '1;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (starting && buffer_lane == 3'(n))
          credit[n] <= 1'b0;
        else if (credit_in[n] || !lane_ready[n])
          credit[n] <= 1'b1;
      end
    end
  end

  // weight bus
  always_ff @(posedge clk) begin
    if (!reset_n)
      wt_valid <= '0;
    else if (sending && target_ready)
      wt_valid <= LANES'(1) << buffer_lane;
    else
      wt_valid <= '0;
  end

  always_ff @(posedge clk) begin
    wt_slice <= buffer_slice;
    wt_index <= index;
    wt_data  <= buffer_codes[index];
    wt_last  <= (index == 4'd15);
  end

  // resend when a lane leaves its reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_last     <= '0;
      taken_in       <= '0;
      resend_echo    <= '0;
      resend_pending <= '0;
    end else begin
      ready_last     <= lane_ready;
      taken_in       <= resend_taken;
      resend_echo    <= taken_in;
      resend_pending <= (resend_pending & ~(taken_in ^ resend_echo)) | (lane_ready & ~ready_last);
    end
  end

endmodule
