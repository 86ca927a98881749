module cal_apb_regs
  import cal_pkg::*;
(
  input  logic                      apb_clk,
  input  logic                      apb_reset_n,
  input  logic                      core_seen_reset_n,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  input  logic [3:0]                apb_pstrb,
  // pprot is accepted and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  input  logic                      core_clk,
  input  logic                      core_reset_n,
  input  logic                      apb_seen_reset_n,

  output logic                      stream_enable,
  output logic                      lms_enable,
  output logic [4:0]                mu,
  output logic                      realign,
  output logic                      error_clear,
  input  logic                      streaming,
  input  logic                      stream_error,
  input  logic                      all_loaded,
  input  logic [LANES-1:0]          lane_ready,
  input  logic [LANES*SLICES-1:0]   lane_loaded,
  input  logic [LANES-1:0]          sts_drop,

  input  logic                      reload_busy,
  input  logic                      engine_save_busy,
  input  logic [LANES-1:0]          nominal,
  output logic                      save_pending,
  output logic                      save_echo,
  input  logic                      save_taken,
  output logic                      window_request,
  output logic                      window_write,
  output logic [2:0]                window_channel,
  output logic [7:0]                window_word,
  output logic [31:0]               window_write_data,
  input  logic                      window_done,
  input  logic [31:0]               window_read_data
);

  localparam logic [11:0] ADDRESS_ID       = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL     = 12'h004;
  localparam logic [11:0] ADDRESS_CMD      = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h00C;
  localparam logic [11:0] ADDRESS_ERRORS   = 12'h010;
  localparam logic [11:0] ADDRESS_DROPS0   = 12'h014;
  localparam logic [11:0] ADDRESS_DROPS1   = 12'h018;
  localparam logic [11:0] ADDRESS_LOADED0  = 12'h01C;
  localparam logic [11:0] ADDRESS_LOADED1  = 12'h020;
  localparam logic [11:0] ADDRESS_WIN_ADDR = 12'h024;
  localparam logic [11:0] ADDRESS_WIN_DATA = 12'h028;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WINDOW_ISSUE,
    WINDOW_WAIT
  } state_t;

  // apb side
  logic        apb_link_reset_n;
  logic        core_down;
  logic        busy;
  logic        setup;
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        answer_sync;
  logic        answer_seen;
  logic        answered;

  // core side
  logic        core_link_reset_n;
  logic        request_sync;
  logic        request_seen;
  logic        answer;
  logic [31:0] response_data;
  logic        response_error;
  state_t      state;
  logic [11:0] access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  logic select_id;
  logic select_ctrl;
  logic select_cmd;
  logic select_status;
  logic select_errors;
  logic select_drops0;
  logic select_drops1;
  logic select_loaded0;
  logic select_loaded1;
  logic select_win_addr;
  logic select_win_data;
  logic unmapped;
  logic strobe_bad;
  logic write_accepted;
  logic [31:0] read_value;

  logic [10:0]      window_address;
  logic [7:0]       drops [LANES];
  logic [LANES-1:0] drop_in;
  logic [LANES-1:0] nominal_sticky;
  logic [LANES-1:0] nominal_in;
  logic [LANES-1:0] nominal_last;
  logic             reload_in;
  logic             engine_save_in;
  logic             save_taken_in;
  logic             window_done_in;
  logic             save_busy;

  // apb slave
  assign apb_link_reset_n = apb_reset_n && core_seen_reset_n;
  assign core_down = !core_seen_reset_n;
  // A transfer is also taken in its access phase, because the setup phase
  // can fall in the cycles in which this side is still held in reset.
  assign setup = apb_psel && !busy && !apb_pready;

  // An access while the core is seen in reset ends in its first access
  // cycle with pslverr, and so does one that is waiting when the core resets.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      busy        <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (apb_pready) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (busy && core_down) begin
      busy        <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (busy && answered) begin
      busy        <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= response_error;
      apb_prdata  <= response_data;
    end else if (setup && core_down) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (setup) begin
      busy <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (setup && !core_down) begin
      request_address <= apb_paddr;
      request_write   <= apb_pwrite;
      request_data    <= apb_pwdata;
      request_strobe  <= apb_pstrb;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_link_reset_n)
      request <= 1'b0;
    else if (setup && !core_down)
      request <= ~request;
  end

  cal_sync u_answer_sync (
    .clk   (apb_clk),
    .rst_n (apb_link_reset_n),
    .d     (answer),
    .q     (answer_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_link_reset_n)
      answer_seen <= 1'b0;
    else
      answer_seen <= answer_sync;
  end

  assign answered = answer_sync ^ answer_seen;

  // core side of the crossing
  assign core_link_reset_n = core_reset_n && apb_seen_reset_n;

  cal_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_link_reset_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n)
      request_seen <= 1'b0;
    else
      request_seen <= request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_sync != request_seen) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_data    <= request_data;
      access_strobe  <= request_strobe;
    end
  end

  // address decode
  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      select_id       <= (access_address == ADDRESS_ID);
      select_ctrl     <= (access_address == ADDRESS_CTRL);
      select_cmd      <= (access_address == ADDRESS_CMD);
      select_status   <= (access_address == ADDRESS_STATUS);
      select_errors   <= (access_address == ADDRESS_ERRORS);
      select_drops0   <= (access_address == ADDRESS_DROPS0);
      select_drops1   <= (access_address == ADDRESS_DROPS1);
      select_loaded0  <= (access_address == ADDRESS_LOADED0);
      select_loaded1  <= (access_address == ADDRESS_LOADED1);
      select_win_addr <= (access_address == ADDRESS_WIN_ADDR);
      select_win_data <= (access_address == ADDRESS_WIN_DATA);
      unmapped        <= (access_address > ADDRESS_WIN_DATA) || (access_address[1:0] != 2'b00);
      strobe_bad      <= access_write && (access_strobe != 4'b1111);
    end
  end

  assign write_accepted = (state == EXECUTE) && access_write && !strobe_bad && !unmapped;

  // access sequence
  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n) begin
      state  <= IDLE;
      answer <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync != request_seen)
            state <= DECODE;
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (select_win_data && !strobe_bad) begin
            state <= WINDOW_ISSUE;
          end else begin
            answer <= ~answer;
            state  <= IDLE;
          end
        end

        // a window access left by an apb reset must finish before the next
        WINDOW_ISSUE: begin
          if (window_request == window_done_in)
            state <= WINDOW_WAIT;
        end

        WINDOW_WAIT: begin
          if (window_request == window_done_in) begin
            answer <= ~answer;
            state  <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == EXECUTE) begin
      response_data  <= access_write ? '0 : read_value;
      response_error <= unmapped || strobe_bad;
    end else if (state == WINDOW_WAIT && window_request == window_done_in) begin
      response_data  <= access_write ? '0 : window_read_data;
      response_error <= 1'b0;
    end
  end

  // window request to the engine
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      window_request <= 1'b0;
    else if (state == WINDOW_ISSUE && window_request == window_done_in)
      window_request <= ~window_request;
  end

  always_ff @(posedge core_clk) begin
    if (state == WINDOW_ISSUE && window_request == window_done_in) begin
      window_write      <= access_write;
      window_channel    <= window_address[10:8];
      window_word       <= window_address[7:0];
      window_write_data <= access_data;
    end
  end

  // engine status
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reload_in      <= 1'b1;
      engine_save_in <= 1'b0;
      nominal_in     <= '0;
      nominal_last   <= '0;
      save_taken_in  <= 1'b0;
      window_done_in <= 1'b0;
    end else begin
      reload_in      <= reload_busy;
      engine_save_in <= engine_save_busy;
      nominal_in     <= nominal;
      nominal_last   <= nominal_in;
      save_taken_in  <= save_taken;
      window_done_in <= window_done;
    end
  end

  // registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stream_enable <= 1'b1;
      lms_enable    <= 1'b0;
      mu            <= 5'd12;
    end else if (write_accepted && select_ctrl) begin
      stream_enable <= access_data[0];
      lms_enable    <= access_data[1];
      mu            <= access_data[8:4];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      window_address <= '0;
    else if (write_accepted && select_win_addr)
      window_address <= access_data[10:0];
  end

  // commands
  // A save written while another runs is kept pending, so the accumulators
  // changed meanwhile are saved too.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      save_pending <= 1'b0;
      save_echo    <= 1'b0;
      realign      <= 1'b0;
    end else begin
      save_echo    <= save_taken_in;
      save_pending <= (save_pending && save_taken_in == save_echo)
                      || (write_accepted && select_cmd && access_data[0]);
      realign      <= write_accepted && select_cmd && access_data[1];
    end
  end

  assign save_busy = save_pending || engine_save_in;

  // errors
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      error_clear    <= 1'b0;
      nominal_sticky <= '0;
    end else begin
      error_clear <= write_accepted && select_errors && access_data[0];
      if (write_accepted && select_errors)
        nominal_sticky <= (nominal_sticky & ~access_data[15:8]) | (nominal_in & ~nominal_last);
      else
        nominal_sticky <= nominal_sticky | (nominal_in & ~nominal_last);
    end
  end

  // drop counters
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      drop_in <= '0;
    else
      drop_in <= sts_drop;
  end

  // a drop in the cycle of a clearing write is counted after the clear
  for (genvar n = 0; n < LANES; n++) begin : g_drops
    logic clear;

    assign clear = write_accepted && (n < 4 ? select_drops0 : select_drops1);

    always_ff @(posedge core_clk) begin
      if (!core_reset_n)
        drops[n] <= '0;
      else if (clear)
        drops[n] <= {7'b0, drop_in[n]};
      else if (drop_in[n] && drops[n] != 8'hFF)
        drops[n] <= drops[n] + 8'd1;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (select_id)
      read_value = read_value | ID_VALUE;
    if (select_ctrl)
      read_value = read_value | {23'b0, mu, 2'b00, lms_enable, stream_enable};
    if (select_status)
      read_value = read_value | {16'b0, lane_ready, 4'b0, all_loaded, save_busy, reload_in, streaming};
    if (select_errors)
      read_value = read_value | {16'b0, nominal_sticky, 7'b0, stream_error};
    if (select_drops0)
      read_value = read_value | {drops[3], drops[2], drops[1], drops[0]};
    if (select_drops1)
      read_value = read_value | {drops[7], drops[6], drops[5], drops[4]};
    if (select_loaded0)
      read_value = read_value | lane_loaded[31:0];
    if (select_loaded1)
      read_value = read_value | lane_loaded[63:32];
    if (select_win_addr)
      read_value = read_value | {21'b0, window_address};
  end

endmodule
