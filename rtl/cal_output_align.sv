module cal_output_align
  import cal_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic [LANES*ENTRY_WIDTH-1:0]  out_data,
  input  logic [LANES-1:0]              out_valid,
  input  logic [LANES-1:0]              sts_fifo_error,
  input  logic [LANES-1:0]              sts_ready,
  input  logic [LANES*SLICES-1:0]       sts_loaded,
  output logic                          out_flush,
  output logic                          out_start,
  output logic                          out_enable,

  input  logic                          stream_enable,
  input  logic                          realign,
  input  logic                          reload_busy,
  input  logic                          error_clear,
  output logic                          streaming,
  output logic                          stream_error,
  output logic [LANES-1:0]              lane_ready,
  output logic [LANES*SLICES-1:0]       lane_loaded,
  output logic                          all_loaded,

  output logic [LANES*ENTRY_WIDTH-1:0]  dout_data,
  output logic                          dout_valid
);

  // cycles allowed from out_enable to the first entry of every lane
  localparam int FIRST_ENTRY_LIMIT = 32;

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    START,
    FIRST,
    STREAM
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [5:0] count;
  logic [5:0] count_next;
  logic       flush_next;
  logic       start_next;
  logic       enable_next;

  logic [LANES*ENTRY_WIDTH-1:0] data_in;
  logic [1:0]                   group_good;
  logic                         lanes_good;
  logic                         reload_in;
  logic                         all_ready;
  logic                         start_allowed;
  logic                         can_start;
  logic                         entry_good;
  logic                         stream_open;
  logic                         output_valid;

  // lane input registers
  // Valid and error are registered as one decision for lanes 0 to 3 and one
  // for lanes 4 to 7, so that the output register's clear starts at flops
  // and not at an AND across the lanes. Two groups keep that AND short on
  // the lane buses and still meet in a single gate at the output register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_good  <= '0;
      lane_ready  <= '0;
      lane_loaded <= '0;
      reload_in   <= 1'b1;
    end else begin
      group_good[0] <= &out_valid[3:0] && !(|sts_fifo_error[3:0]);
      group_good[1] <= &out_valid[7:4] && !(|sts_fifo_error[7:4]);
      lane_ready    <= sts_ready;
      lane_loaded   <= sts_loaded;
      reload_in     <= reload_busy;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= out_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      all_loaded <= 1'b0;
    else
      all_loaded <= &lane_loaded;
  end

  assign all_ready = &lane_ready;
  assign lanes_good = &group_good;
  assign start_allowed = stream_enable && !reload_in && all_ready && all_loaded;
  assign entry_good = lanes_good && can_start;
  assign output_valid = lanes_good && stream_open && !realign;

  always_ff @(posedge clk) begin
    if (!reset_n)
      can_start <= 1'b0;
    else
      can_start <= start_allowed;
  end

  // alignment control
  // The lanes start writing on out_start through their own synchronizers
  // and all pop from the same core cycle, so nothing waits on fill levels.
  always_comb begin
    state_next  = state;
    count_next  = count;
    flush_next  = out_flush;
    start_next  = out_start;
    enable_next = out_enable;

    case (state)
      IDLE: begin
        if (can_start) begin
          state_next = FLUSH;
          count_next = '0;
          flush_next = 1'b1;
        end
      end

      FLUSH: begin
        count_next = count + 6'd1;
        if (!can_start || realign) begin
          state_next = IDLE;
          flush_next = 1'b0;
        end else if (count == 6'(FLUSH_CYCLES - 1)) begin
          state_next = START;
          count_next = '0;
          flush_next = 1'b0;
          start_next = 1'b1;
        end
      end

      START: begin
        count_next = count + 6'd1;
        if (!can_start || realign) begin
          state_next = IDLE;
          start_next = 1'b0;
        end else if (count == 6'(START_DELAY - 1)) begin
          state_next  = FIRST;
          count_next  = '0;
          enable_next = 1'b1;
        end
      end

      FIRST: begin
        count_next = count + 6'd1;
        if (!can_start || realign || count == 6'(FIRST_ENTRY_LIMIT - 1)) begin
          state_next  = IDLE;
          start_next  = 1'b0;
          enable_next = 1'b0;
        end else if (entry_good) begin
          state_next = STREAM;
        end
      end

      STREAM: begin
        if (!entry_good || realign) begin
          state_next  = IDLE;
          start_next  = 1'b0;
          enable_next = 1'b0;
        end
      end

      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state      <= IDLE;
      count      <= '0;
      out_flush  <= 1'b0;
      out_start  <= 1'b0;
      out_enable <= 1'b0;
    end else begin
      state      <= state_next;
      count      <= count_next;
      out_flush  <= flush_next;
      out_start  <= start_next;
      out_enable <= enable_next;
    end
  end

  // The stream's own part of the output decision is taken one cycle early,
  // from the next state and the next can_start, for the same reason as
  // group_good. Only realign and the reset meet them at the output register.
  always_ff @(posedge clk) begin
    if (!reset_n)
      stream_open <= 1'b0;
    else
      stream_open <= start_allowed && (state_next == FIRST || state_next == STREAM);
  end

  assign streaming = (state == STREAM);

  // A stream that stops while enabled, and not by command, is an error.
  always_ff @(posedge clk) begin
    if (!reset_n)
      stream_error <= 1'b0;
    else if (state == STREAM && !entry_good && stream_enable)
      stream_error <= 1'b1;
    else if (error_clear)
      stream_error <= 1'b0;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n)
      dout_valid <= 1'b0;
    else
      dout_valid <= output_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !output_valid)
      dout_data <= '0;
    else
      dout_data <= data_in;
  end

endmodule
