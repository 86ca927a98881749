module cal_record_merge
  import cal_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic [LANES-1:0]               rec_valid,
  input  logic [LANES*RECORD_WIDTH-1:0]  rec_data,
  output logic [LANES-1:0]               rec_credit,
  output logic                           queue_valid,
  output logic [2:0]                     queue_lane,
  output logic [RECORD_WIDTH-1:0]        queue_record,
  input  logic                           queue_pop,
  output logic                           queue_echo
);

  localparam int QUEUE_DEPTH = 4;

  logic [LANES-1:0]              valid_in;
  logic [LANES*RECORD_WIDTH-1:0] data_in;

  // two entries per lane, as many as the lane holds credits
  logic [RECORD_WIDTH-1:0] buffer [LANES][REC_CREDITS];
  logic [LANES-1:0]        write_pointer;
  logic [LANES-1:0]        read_pointer;
  logic [1:0]              fill [LANES];
  logic [LANES-1:0]        request;
  logic [LANES-1:0]        take;

  logic             moving;
  logic [2:0]       grant;
  logic [2:0]       last;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] candidates;
  logic [2:0]       choice;
  logic             found;

  logic [RECORD_WIDTH+2:0] queue [QUEUE_DEPTH];
  logic [1:0]              queue_write;
  logic [1:0]              queue_read;
  logic [2:0]              queue_fill;
  logic                    push;
  logic                    pop_in;
  logic                    popping;

  // lane input registers
  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_in <= '0;
    else
      valid_in <= rec_valid;
  end

  always_ff @(posedge clk) begin
    data_in <= rec_data;
  end

  // lane buffers
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    always_ff @(posedge clk) begin
      if (valid_in[n])
        buffer[n][write_pointer[n]] <= data_in[n*RECORD_WIDTH +: RECORD_WIDTH];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer[n] <= 1'b0;
        read_pointer[n]  <= 1'b0;
        fill[n]          <= '0;
      end else begin
        if (valid_in[n])
          write_pointer[n] <= ~write_pointer[n];
        if (take[n])
          read_pointer[n] <= ~read_pointer[n];
        case ({valid_in[n], take[n]})
          2'b10:   fill[n] <= fill[n] + 2'd1;
          2'b01:   fill[n] <= fill[n] - 2'd1;
          default: fill[n] <= fill[n];
        endcase
      end
    end

    assign request[n] = (fill[n] != 2'd0);
    assign take[n] = moving && (grant == 3'(n));
  end

  // round robin, starting after the lane granted last
  assign after_last = request & ~((LANES'(2) << last) - LANES'(1));
  assign candidates = (after_last != '0) ? after_last : request;
  assign found = (request != '0);

  always_comb begin
    choice = '0;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (candidates[n])
        choice = 3'(n);
    end
  end

  // A record is granted in one cycle and moved in the next, so the grant
  // always sees the lane buffers after the previous move.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      moving <= 1'b0;
      grant  <= '0;
      last   <= 3'(LANES - 1);
    end else if (moving) begin
      moving <= 1'b0;
    end else if (found && queue_fill < 3'(QUEUE_DEPTH)) begin
      moving <= 1'b1;
      grant  <= choice;
      last   <= choice;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      rec_credit <= '0;
    else
      rec_credit <= take;
  end

  // engine queue
  assign push = moving;

  always_ff @(posedge clk) begin
    if (push)
      queue[queue_write] <= {grant, buffer[grant][read_pointer[grant]]};
  end

  // the engine flips queue_pop to take the head, and sees queue_echo follow
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_in     <= 1'b0;
      queue_echo <= 1'b0;
    end else begin
      pop_in     <= queue_pop;
      queue_echo <= pop_in;
    end
  end

  assign popping = pop_in ^ queue_echo;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_fill  <= '0;
    end else begin
      if (push)
        queue_write <= queue_write + 2'd1;
      if (popping)
        queue_read <= queue_read + 2'd1;
      case ({push, popping})
        2'b10:   queue_fill <= queue_fill + 3'd1;
        2'b01:   queue_fill <= queue_fill - 3'd1;
        default: queue_fill <= queue_fill;
      endcase
    end
  end

  assign queue_valid = (queue_fill != 3'd0);
  assign queue_lane = queue[queue_read][RECORD_WIDTH +: 3];
  assign queue_record = queue[queue_read][RECORD_WIDTH-1:0];

endmodule
