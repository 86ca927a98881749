module cal_record_fifo
  import cal_pkg::*;
(
  input  logic                    lane_clk,
  input  logic                    lane_reset_n,
  input  logic                    scan_enable,
  input  logic                    push,
  input  logic [RECORD_WIDTH-1:0] push_data,
  input  logic                    core_clk,
  input  logic                    core_reset_n,
  input  logic                    core_link_reset_n,
  input  logic                    rec_credit,
  output logic [RECORD_WIDTH-1:0] rec_data,
  output logic                    rec_valid,
  output logic                    sts_drop
);

  localparam int ADDRESS_WIDTH = $clog2(REC_FIFO_DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int CREDIT_WIDTH  = $clog2(REC_CREDITS + 1);

  logic [RECORD_WIDTH-1:0] entries [REC_FIFO_DEPTH];

  logic                     full;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_sync;
  logic                     drop_toggle;

  logic                     empty;
  logic                     pop;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic                     credit_in;
  logic [CREDIT_WIDTH-1:0]  credits;
  logic                     drop_sync;
  logic                     drop_seen;

  // write side
  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_read_sync
    cal_sync u_pointer_sync (
      .clk   (lane_clk),
      .rst_n (lane_reset_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  assign full = write_gray == {~read_gray_sync[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_sync[POINTER_WIDTH-3:0]};
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      drop_toggle   <= 1'b0;
    end else if (push) begin
      if (full) begin
        drop_toggle <= ~drop_toggle;
      end else begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // entries, one clock gate each
  for (genvar i = 0; i < REC_FIFO_DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [RECORD_WIDTH-1:0] stored;

    cal_clock_gate u_entry_gate (
      .clk         (lane_clk),
      .enable      (push && !full && write_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(i)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[i] = stored;
  end

  // read side
  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_write_sync
    cal_sync u_pointer_sync (
      .clk   (core_clk),
      .rst_n (core_link_reset_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  // A lane reset alone must not spend a credit, so pop waits for the link.
  assign empty = read_gray == write_gray_sync;
  assign pop = core_link_reset_n && !empty && credits != '0;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      rec_valid    <= 1'b0;
    end else begin
      rec_valid <= pop;
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop)
      rec_data <= entries[read_pointer[ADDRESS_WIDTH-1:0]];
  end

  // credits
  // The credits count the top's buffer, which only the core reset clears,
  // so a lane reset leaves them as they are.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      credit_in <= 1'b0;
    else
      credit_in <= rec_credit;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      credits <= CREDIT_WIDTH'(REC_CREDITS);
    else if (pop && !credit_in)
      credits <= credits - 1'b1;
    else if (credit_in && !pop)
      credits <= credits + 1'b1;
  end

  // drop events
  cal_sync u_drop_sync (
    .clk   (core_clk),
    .rst_n (core_link_reset_n),
    .d     (drop_toggle),
    .q     (drop_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n)
      drop_seen <= 1'b0;
    else
      drop_seen <= drop_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      sts_drop <= 1'b0;
    else
      sts_drop <= drop_sync ^ drop_seen;
  end

endmodule
