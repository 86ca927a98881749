module cal_out_fifo
  import cal_pkg::*;
(
  input  logic                   lane_clk,
  input  logic                   lane_reset_n,
  input  logic                   scan_enable,
  input  logic [ENTRY_WIDTH-1:0] write_data,
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic                   core_link_reset_n,
  input  logic                   out_flush,
  input  logic                   out_start,
  input  logic                   out_enable,
  output logic [ENTRY_WIDTH-1:0] out_data,
  output logic                   out_valid,
  output logic                   sts_fifo_error
);

  localparam int ADDRESS_WIDTH = $clog2(OUT_FIFO_DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  logic [ENTRY_WIDTH-1:0] entries [OUT_FIFO_DEPTH];

  logic flush_in;
  logic start_in;
  logic enable_in;

  logic                     write_flush;
  logic                     write_start;
  logic                     write_active;
  logic                     write_entry;
  logic                     full;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_sync;
  logic                     overflow;

  logic                     empty;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic                     underflow;
  logic                     overflow_sync;

  // core input registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      flush_in  <= 1'b0;
      start_in  <= 1'b0;
      enable_in <= 1'b0;
    end else begin
      flush_in  <= out_flush;
      start_in  <= out_start;
      enable_in <= out_enable;
    end
  end

  // alignment controls seen by the write side
  cal_sync u_flush_sync (
    .clk   (lane_clk),
    .rst_n (lane_reset_n),
    .d     (flush_in),
    .q     (write_flush)
  );

  cal_sync u_start_sync (
    .clk   (lane_clk),
    .rst_n (lane_reset_n),
    .d     (start_in),
    .q     (write_start)
  );

  assign write_active = write_start && !write_flush;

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
    if (!lane_reset_n || write_flush) begin
      write_pointer <= '0;
      write_gray    <= '0;
      overflow      <= 1'b0;
    end else if (write_active) begin
      if (full) begin
        overflow <= 1'b1;
      end else begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // entries, one clock gate each
  assign write_entry = write_active && !full;

  for (genvar i = 0; i < OUT_FIFO_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] stored;

    cal_clock_gate u_entry_gate (
      .clk         (lane_clk),
      .enable      (write_entry && write_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(i)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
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

  cal_sync u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_link_reset_n),
    .d     (overflow),
    .q     (overflow_sync)
  );

  assign empty = read_gray == write_gray_sync;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n || flush_in) begin
      read_pointer <= '0;
      read_gray    <= '0;
      underflow    <= 1'b0;
      out_valid    <= 1'b0;
    end else if (enable_in) begin
      if (empty) begin
        underflow <= 1'b1;
        out_valid <= 1'b0;
      end else begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
        out_valid    <= 1'b1;
      end
    end else begin
      out_valid <= 1'b0;
    end
  end

  // The entry is read in the core domain from flops written by the lane
  // clock. It is stable because the write pointer is seen only after two
  // synchronizer stages.
  always_ff @(posedge core_clk) begin
    if (enable_in && !empty)
      out_data <= entries[read_pointer[ADDRESS_WIDTH-1:0]];
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      sts_fifo_error <= 1'b0;
    else
      sts_fifo_error <= underflow || overflow_sync;
  end

endmodule
