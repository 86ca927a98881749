module cal_lms_engine
  import cal_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,

  input  logic                            queue_valid,
  input  logic [2:0]                      queue_lane,
  input  logic [RECORD_WIDTH-1:0]         queue_record,
  input  logic                            queue_echo,
  output logic                            queue_pop,
  input  logic [4:0]                      mu,

  input  logic                            window_request,
  input  logic                            window_write,
  input  logic [2:0]                      window_channel,
  input  logic [7:0]                      window_word,
  input  logic [31:0]                     window_write_data,
  output logic                            window_done,
  output logic [31:0]                     window_read_data,

  input  logic                            save_pending,
  input  logic                            save_echo,
  output logic                            save_taken,
  output logic                            save_busy,

  input  logic [LANES-1:0]                resend_pending,
  input  logic [LANES-1:0]                resend_echo,
  output logic [LANES-1:0]                resend_taken,

  output logic                            handoff,
  output logic [2:0]                      handoff_lane,
  output logic [2:0]                      handoff_slice,
  output logic [WEIGHTS*WEIGHT_WIDTH-1:0] handoff_codes,
  input  logic                            handoff_echo,

  output logic                            reload_busy,
  output logic [LANES-1:0]                nominal,

  output logic [LANES-1:0]                sram_enable,
  output logic                            sram_write,
  output logic [7:0]                      sram_address,
  output logic [LANES*32-1:0]             sram_write_data,
  input  logic [LANES*32-1:0]             sram_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    VERIFY,
    LOAD,
    SAVE,
    WINDOW,
    SLICE_WAIT,
    SLICE
  } state_t;

  state_t state;
  logic [8:0] step;
  logic [8:0] last_step;
  logic       step_done;

  logic                    queue_valid_in;
  logic                    queue_echo_in;
  logic                    window_request_in;
  logic                    save_pending_in;
  logic                    save_echo_in;
  logic [LANES-1:0]        resend_pending_in;
  logic [LANES-1:0]        resend_echo_in;
  logic                    handoff_echo_in;

  logic [2:0]              pass_lane;
  logic [2:0]              pass_slice;
  logic                    pass_update;
  logic                    pass_reload;
  logic                    pass_starts_lane;
  logic                    handoff_free;

  logic [RECORD_WIDTH-4:0] record;
  logic [4:0]              record_mu;
  logic signed [31:0]      scaled;
  logic signed [31:0]      shifted;
  logic [33:0]             delta;

  logic                    window_write_held;
  logic [2:0]              window_channel_held;
  logic [7:0]              window_word_held;
  logic [31:0]             window_data_held;

  logic                    take_window;
  logic                    take_save;
  logic                    take_resend;
  logic                    take_record;
  logic                    resend_found;
  logic [2:0]              resend_lane;

  logic                    all_channels;
  logic                    interleaved;
  logic                    reading;
  logic                    writing;
  logic                    window_writing;
  logic                    invalidating;
  logic [6:0]              read_index;
  logic [7:0]              read_address;
  logic [7:0]              write_address;
  logic [2:0]              channel;
  logic [LANES-1:0]        channel_mask;

  logic                    data_valid;
  logic [LANES-1:0]        data_mask;
  logic [6:0]              data_index;
  logic                    capture_valid;
  logic [6:0]              capture_index;
  logic                    write_now;
  logic [6:0]              write_index;

  logic [31:0]             word [LANES];
  logic [31:0]             selected;
  logic [15:0]             signs;
  logic [33:0]             sum;
  logic [31:0]             updated;
  logic [31:0]             result;

  logic [WEIGHT_WIDTH-1:0] codes [WEIGHTS];
  logic [31:0]             nominal_word;

  // core-domain inputs, sampled on every lms edge
  // Each request from the core is a held level or a toggle, and the engine
  // answers with a toggle that the core echoes, so no transfer depends on a
  // pulse that lms would miss or see four times.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid_in    <= 1'b0;
      queue_echo_in     <= 1'b0;
      window_request_in <= 1'b0;
      save_pending_in   <= 1'b0;
      save_echo_in      <= 1'b0;
      resend_pending_in <= '0;
      resend_echo_in    <= '0;
      handoff_echo_in   <= 1'b0;
    end else begin
      queue_valid_in    <= queue_valid;
      queue_echo_in     <= queue_echo;
      window_request_in <= window_request;
      save_pending_in   <= save_pending;
      save_echo_in      <= save_echo;
      resend_pending_in <= resend_pending;
      resend_echo_in    <= resend_echo;
      handoff_echo_in   <= handoff_echo;
    end
  end

  // lowest pending resend
  always_comb begin
    resend_found = 1'b0;
    resend_lane = '0;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (resend_pending_in[n] && resend_taken[n] == resend_echo_in[n]) begin
        resend_found = 1'b1;
        resend_lane = 3'(n);
      end
    end
  end

  // task choice, in priority order
  assign take_window = (state == IDLE) && (window_request_in != window_done);
  assign take_save = (state == IDLE) && !take_window && save_pending_in && (save_taken == save_echo_in);
  assign take_resend = (state == IDLE) && !take_window && !take_save && resend_found;
  assign take_record = (state == IDLE) && !take_window && !take_save && !resend_found
                       && queue_valid_in && (queue_pop == queue_echo_in);

  assign handoff_free = (handoff == handoff_echo_in);
  assign pass_starts_lane = !pass_update && pass_slice == 3'd0;

  // sweep length by task
  always_comb begin
    case (state)
      VERIFY:  last_step = 9'd129;
      LOAD:    last_step = 9'd257;
      SAVE:    last_step = 9'd257;
      SLICE:   last_step = pass_update ? 9'd33 : 9'd17;
      WINDOW:  last_step = window_write_held ? 9'd0 : 9'd2;
      default: last_step = 9'd0;
    endcase
  end

  assign step_done = (step == last_step);

  // task sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= VERIFY;
      step         <= '0;
      reload_busy  <= 1'b1;
      save_busy    <= 1'b0;
      queue_pop    <= 1'b0;
      window_done  <= 1'b0;
      save_taken   <= 1'b0;
      resend_taken <= '0;
      handoff      <= 1'b0;
      pass_lane    <= '0;
      pass_slice   <= '0;
      pass_update  <= 1'b0;
      pass_reload  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (take_window) begin
            state <= WINDOW;
          end else if (take_save) begin
            save_taken <= ~save_taken;
            save_busy  <= 1'b1;
            state      <= SAVE;
          end else if (take_resend) begin
            pass_lane   <= resend_lane;
            pass_slice  <= '0;
            pass_update <= 1'b0;
            pass_reload <= 1'b0;
            state       <= SLICE_WAIT;
          end else if (take_record) begin
            queue_pop   <= ~queue_pop;
            pass_lane   <= queue_lane;
            pass_slice  <= queue_record[RECORD_WIDTH-1 -: 3];
            pass_update <= 1'b1;
            pass_reload <= 1'b0;
            state       <= SLICE_WAIT;
          end
        end

        VERIFY: begin
          step <= step + 9'd1;
          if (step_done) begin
            step  <= '0;
            state <= LOAD;
          end
        end

        LOAD: begin
          step <= step + 9'd1;
          if (step_done) begin
            pass_lane   <= '0;
            pass_slice  <= '0;
            pass_update <= 1'b0;
            pass_reload <= 1'b1;
            state       <= SLICE_WAIT;
          end
        end

        SAVE: begin
          step <= step + 9'd1;
          if (step_done) begin
            save_busy <= 1'b0;
            state     <= IDLE;
          end
        end

        WINDOW: begin
          step <= step + 9'd1;
          if (step_done) begin
            window_done <= ~window_done;
            state       <= IDLE;
          end
        end

        // The first slice of a lane also clears that lane's pending resend,
        // after the previous clear has been seen by the core.
        SLICE_WAIT: begin
          step <= '0;
          if (handoff_free && (!pass_starts_lane || resend_taken[pass_lane] == resend_echo_in[pass_lane])) begin
            if (pass_starts_lane)
              resend_taken[pass_lane] <= ~resend_taken[pass_lane];
            state <= SLICE;
          end
        end

        SLICE: begin
          step <= step + 9'd1;
          if (step_done) begin
            handoff <= ~handoff;
            if (pass_update) begin
              state <= IDLE;
            end else if (pass_slice != 3'd7) begin
              pass_slice <= pass_slice + 3'd1;
              state      <= SLICE_WAIT;
            end else if (pass_reload && pass_lane != 3'd7) begin
              pass_lane  <= pass_lane + 3'd1;
              pass_slice <= '0;
              state      <= SLICE_WAIT;
            end else begin
              reload_busy <= 1'b0;
              state       <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // task operands
  always_ff @(posedge clk) begin
    if (take_record) begin
      record    <= queue_record[RECORD_WIDTH-4:0];
      record_mu <= mu;
    end
  end

  always_ff @(posedge clk) begin
    if (take_window) begin
      window_write_held   <= window_write;
      window_channel_held <= window_channel;
      window_word_held    <= window_word;
      window_data_held    <= window_write_data;
    end
  end

  // delta = (error * 2**16) >>> mu, exact in 34 bits
  assign scaled = {record[RECORD_WIDTH-4 -: SAMPLE_WIDTH], 16'h0000};
  assign shifted = scaled >>> record_mu;

  always_ff @(posedge clk) begin
    if (state == SLICE_WAIT)
      delta <= {{2{shifted[31]}}, shifted};
  end

  always_ff @(posedge clk) begin
    if (state == SLICE && step_done) begin
      handoff_lane  <= pass_lane;
      handoff_slice <= pass_slice;
    end
  end

  // sram access pattern
  // Tasks that write back read a word on even steps and write it three
  // steps later, so reads and writes never meet on the single port.
  assign all_channels = (state == VERIFY) || (state == LOAD) || (state == SAVE);
  assign interleaved = (state == LOAD) || (state == SAVE) || (state == SLICE && pass_update);

  always_comb begin
    case (state)
      VERIFY:  reading = (step < 9'd128);
      LOAD:    reading = !step[0] && (step < 9'd256);
      SAVE:    reading = !step[0] && (step < 9'd256);
      SLICE:   reading = pass_update ? (!step[0] && step < 9'd32) : (step < 9'd16);
      WINDOW:  reading = !window_write_held && (step == 9'd0);
      default: reading = 1'b0;
    endcase
  end

  assign read_index = interleaved ? step[7:1] : step[6:0];
  assign window_writing = (state == WINDOW) && window_write_held;
  // A SAVE first writes copy word 127 with a failing check and rewrites it
  // last, in step 257, so a sweep cut short by a core reset reloads nominal
  // values. Step 1 is free: the sweep's first write comes in step 3.
  assign invalidating = (state == SAVE) && (step == 9'd1);
  assign writing = write_now || window_writing || invalidating;

  always_comb begin
    case (state)
      VERIFY:  read_address = {1'b1, read_index};
      LOAD:    read_address = {1'b1, read_index};
      SAVE:    read_address = {1'b0, read_index};
      WINDOW:  read_address = window_word_held;
      default: read_address = {1'b0, pass_slice, read_index[3:0]};
    endcase
  end

  always_comb begin
    case (state)
      LOAD:    write_address = {1'b0, write_index};
      SAVE:    write_address = {1'b1, invalidating ? 7'd127 : write_index};
      WINDOW:  write_address = window_word_held;
      default: write_address = {1'b0, pass_slice, write_index[3:0]};
    endcase
  end

  assign channel = (state == WINDOW) ? window_channel_held : pass_lane;
  assign channel_mask = all_channels ? '1 : LANES'(1) << channel;

  assign sram_enable = (reading || writing) ? channel_mask : '0;
  assign sram_write = writing;
  assign sram_address = writing ? write_address : read_address;

  // nominal codes
  function automatic logic [WEIGHTS*WEIGHT_WIDTH-1:0] nominal_codes();
    for (int i = 0; i < WEIGHTS; i++)
      nominal_codes[WEIGHT_WIDTH*i +: WEIGHT_WIDTH] = nominal_code(i);
  endfunction

  localparam logic [WEIGHTS*WEIGHT_WIDTH-1:0] NOMINAL_CODES = nominal_codes();

  assign nominal_word = {NOMINAL_CODES[WEIGHT_WIDTH*write_index[3:0] +: WEIGHT_WIDTH], (32-WEIGHT_WIDTH)'(0)};

  // write data by task
  for (genvar n = 0; n < LANES; n++) begin : g_write_data
    logic [31:0] load_word;
    logic [31:0] save_word;

    assign load_word = nominal[n] ? nominal_word : {word[n][31:16], 16'h0000};
    assign save_word = invalidating ? {16'h0000, ~(CHECK_KEY ^ 16'd127)} :
                       {word[n][31:16], word[n][31:16] ^ CHECK_KEY ^ {9'b0, write_index}};

    assign sram_write_data[32*n +: 32] = (state == LOAD)   ? load_word :
                                         (state == SAVE)   ? save_word :
                                         (state == WINDOW) ? window_data_held :
                                                             result;
  end

  // read pipeline
  // Read data is valid only in the cycle after an enabled read, so it is
  // captured at the end of that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid    <= 1'b0;
      capture_valid <= 1'b0;
      write_now     <= 1'b0;
    end else begin
      data_valid    <= reading;
      capture_valid <= data_valid;
      write_now     <= capture_valid && interleaved;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      data_mask  <= channel_mask;
      data_index <= read_index;
    end
    if (data_valid)
      capture_index <= data_index;
    if (capture_valid)
      write_index <= capture_index;
  end

  for (genvar n = 0; n < LANES; n++) begin : g_word
    always_ff @(posedge clk) begin
      if (data_valid && data_mask[n])
        word[n] <= sram_read_data[32*n +: 32];
    end
  end

  // last-good check
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nominal <= '0;
    end else if (state == VERIFY && capture_valid) begin
      for (int n = 0; n < LANES; n++) begin
        if (word[n][15:0] != (word[n][31:16] ^ CHECK_KEY ^ {9'b0, capture_index}))
          nominal[n] <= 1'b1;
      end
    end
  end

  // accumulator update
  assign selected = word[pass_lane];
  assign signs = {1'b1, record[1], record[0], record[DECISIONS+1:2]};

  always_comb begin
    if (signs[capture_index[3:0]])
      sum = {{2{selected[31]}}, selected} + delta;
    else
      sum = {{2{selected[31]}}, selected} - delta;
    if (!sum[33] && sum[32:31] != 2'b00)
      updated = 32'h7FFF_FFFF;
    else if (sum[33] && sum[32:31] != 2'b11)
      updated = 32'h8000_0000;
    else
      updated = sum[31:0];
  end

  always_ff @(posedge clk) begin
    if (state == SLICE && capture_valid) begin
      result <= updated;
      if (pass_update)
        codes[capture_index[3:0]] <= updated[31 -: WEIGHT_WIDTH];
      else
        codes[capture_index[3:0]] <= selected[31 -: WEIGHT_WIDTH];
    end
  end

  for (genvar i = 0; i < WEIGHTS; i++) begin : g_codes
    assign handoff_codes[WEIGHT_WIDTH*i +: WEIGHT_WIDTH] = codes[i];
  end

  // window read data
  always_ff @(posedge clk) begin
    if (state == WINDOW && capture_valid)
      window_read_data <= word[window_channel_held];
  end

endmodule
