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

  state_t state;
  logic [5:0] count;

  logic [LANES*ENTRY_WIDTH-1:0] data_in;
  logic [LANES-1:0]             valid_in;
  logic [LANES-1:0]             error_in;
  logic                         reload_in;
  logic                         all_ready;
  logic                         all_valid;
  logic                         any_error;
  logic                         can_start;
  logic                         entry_good;
  logic                         output_valid;

  // lane input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_in    <= '0;
      error_in    <= '0;
      lane_ready  <= '0;
      lane_loaded <= '0;
      reload_in   <= 1'b1;
    end else begin
      valid_in    <= out_valid;
      error_in    <= sts_fifo_error;
      lane_ready  <= sts_ready;
      lane_loaded <= sts_loaded;
      reload_in   <= reload_busy;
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
  assign all_valid = &valid_in;
  assign any_error = |error_in;
  assign entry_good = all_valid && !any_error && can_start;
  assign output_valid = entry_good && (state == FIRST || state == STREAM) && !realign;

  always_ff @(posedge clk) begin
    if (!reset_n)
      can_start <= 1'b0;
    else
      can_start <= stream_enable && !reload_in && all_ready && all_loaded;
  end

  // alignment control
  // The lanes start writing on out_start through their own synchronizers
  // and all pop from the same core cycle, so nothing waits on fill levels.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state      <= IDLE;
      count      <= '0;
      out_flush  <= 1'b0;
      out_start  <= 1'b0;
      out_enable <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (can_start) begin
            state     <= FLUSH;
            count     <= '0;
            out_flush <= 1'b1;
          end
        end

        FLUSH: begin
          count <= count + 6'd1;
          if (!can_start || realign) begin
            state     <= IDLE;
            out_flush <= 1'b0;
          end else if (count == 6'(FLUSH_CYCLES - 1)) begin
            state     <= START;
            count     <= '0;
            out_flush <= 1'b0;
            out_start <= 1'b1;
          end
        end

        START: begin
          count <= count + 6'd1;
          if (!can_start || realign) begin
            state     <= IDLE;
            out_start <= 1'b0;
          end else if (count == 6'(START_DELAY - 1)) begin
            state      <= FIRST;
            count      <= '0;
            out_enable <= 1'b1;
          end
        end

        FIRST: begin
          count <= count + 6'd1;
          if (!can_start || realign || count == 6'(FIRST_ENTRY_LIMIT - 1)) begin
            state      <= IDLE;
            out_start  <= 1'b0;
            out_enable <= 1'b0;
          end else if (entry_good) begin
            state <= STREAM;
          end
        end

        STREAM: begin
          if (!entry_good || realign) begin
            state      <= IDLE;
            out_start  <= 1'b0;
            out_enable <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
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
