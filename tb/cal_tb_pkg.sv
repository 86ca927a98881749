package cal_tb_pkg;

  import cal_pkg::*;

  // converter modes
  localparam int MODE_PHYSICAL = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_FIXED = 2;
  localparam int MODE_EXTREME = 3;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERRORS = 12'h010;
  localparam logic [11:0] REG_DROPS0 = 12'h014;
  localparam logic [11:0] REG_DROPS1 = 12'h018;
  localparam logic [11:0] REG_LOADED0 = 12'h01C;
  localparam logic [11:0] REG_LOADED1 = 12'h020;
  localparam logic [11:0] REG_WIN_ADDR = 12'h024;
  localparam logic [11:0] REG_WIN_DATA = 12'h028;

  localparam int ACC_SHIFT = 32 - WEIGHT_WIDTH;

  function automatic int sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic logic [31:0] sat32(input longint value);
    if (value > 64'sd2147483647)
      return 32'h7fff_ffff;
    if (value < -64'sd2147483648)
      return 32'h8000_0000;
    return value[31:0];
  endfunction

  function automatic logic [31:0] nominal_accumulator(input int index);
    logic [31:0] code;
    code = 32'(signed'(nominal_code(index)));
    return code << ACC_SHIFT;
  endfunction

  function automatic int weight_of(input logic [31:0] accumulator);
    logic signed [31:0] value;
    value = signed'(accumulator);
    return int'(value >>> ACC_SHIFT);
  endfunction

  // decisions d(s,0..12), memory {second, first}, codes w(s,0..15)
  function automatic longint sum_of(input logic [12:0] decision, input logic [1:0] memory, input int weight[16]);
    longint sum;
    sum = weight[15];
    for (int i = 0; i < 13; i++)
      sum += decision[i] ? weight[i] : -weight[i];
    sum += memory[0] ? weight[13] : -weight[13];
    sum += memory[1] ? weight[14] : -weight[14];
    return sum;
  endfunction

  function automatic int sample_of(input logic [12:0] decision, input logic [1:0] memory, input int weight[16]);
    return sat16(sum_of(decision, memory, weight) * (64'sd1 << WEIGHT_SHIFT));
  endfunction

  // the unsaturated sum in whole multiples of full scale, rounded down (-16 to 15)
  function automatic int scale_of(input longint sum);
    return int'(sum >>> (WEIGHT_WIDTH - 1));
  endfunction

  function automatic logic [15:0] check_field(input logic [31:0] accumulator, input int word);
    return accumulator[31:16] ^ CHECK_KEY ^ {9'b0, 7'(word)};
  endfunction

  function automatic logic [31:0] last_good_word(input logic [31:0] accumulator, input int word);
    return {accumulator[31:16], check_field(accumulator, word)};
  endfunction

  // an accumulator plus its update, before saturation
  function automatic longint lms_sum(input logic [31:0] accumulator, input bit sign, input int error, input int mu);
    longint delta;
    delta = (longint'(error) <<< 16) >>> mu;
    return longint'(signed'(accumulator)) + (sign ? delta : -delta);
  endfunction

  // failures of the checks bound into the design, counted in the run's result
  int bound_errors = 0;
  int bound_printed = 0;
  int capture_edges = 0;

  function automatic void bound_fail(input string message);
    bound_errors++;
    if (bound_printed < 30)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    bound_printed++;
  endfunction

  // the specification's model of one calibrator: words as captured, weights, SRAM contents and the output check
  class cal_tb_model;

    localparam int HISTORY = 512;
    localparam int VERSIONS = 16;
    localparam int QUEUE = 64;
    localparam int SEARCH_WORDS = 64;
    localparam int SETTLE_WORDS = 40;
    localparam int FRESH_WORDS = 8;
    localparam int PRINT_LIMIT = 30;

    // set by the test
    bit monitor_on;
    bit verbose;
    bit expect_stream;
    bit record_expect [8];
    bit model_on [8];
    int mu;

    int errors;
    int printed;

    // converter words as the lanes capture them
    logic [103:0] hist_decision [8 * HISTORY];
    logic [15:0] hist_reference [8 * HISTORY];
    bit hist_strobe [8 * HISTORY];
    int hist_slice [8 * HISTORY];
    bit hist_fresh [8 * HISTORY];
    bit hist_seen [8 * HISTORY];
    int hist_seen_sample [8 * HISTORY];
    realtime hist_time [8 * HISTORY];
    int word_count [8];
    int ref_slice [8];
    int fresh_words [8];
    realtime reset_time [8];

    // weight versions that a lane may hold, from the one last seen in use
    int version [8 * 8 * VERSIONS * 16];
    int version_head [8 * 8];
    int version_tail [8 * 8];
    int restart_index [8 * 8];
    int restart_word [8];

    // SRAM contents as the specification makes them
    logic [31:0] accumulator [8 * 128];
    logic [31:0] last_good [8 * 128];
    bit last_good_known [8];
    logic [7:0] expected_nominal;

    // strobes whose records are still to be modelled
    int pending [8 * QUEUE];
    int pending_head [8];
    int pending_tail [8];

    int strobes [8 * 8];
    int records [8 * 8];
    int errors_saturated_high;
    int errors_saturated_low;
    int accumulators_saturated_high;
    int accumulators_saturated_low;

    // delivered samples by sum unit (slices j and j+4) and by full-scale multiple of their sum, -16 to 15
    int scale_count [8 * 4 * 32];

    // output stream
    bit aligned [8];
    int next_word [8];
    int next_half [8];
    int last_entry [8];
    int alignments [8];
    realtime latency [8];
    longint valid_cycles;
    longint valid_run;
    longint samples_checked;
    bit zero_reported;
    bit valid_in_reset;
    int reset_cycles;

    function new();
      monitor_on = 0;
      verbose = 0;
      expect_stream = 0;
      mu = 12;
      errors = 0;
      printed = 0;
      valid_cycles = 0;
      valid_run = 0;
      samples_checked = 0;
      zero_reported = 0;
      valid_in_reset = 0;
      reset_cycles = 0;
      errors_saturated_high = 0;
      errors_saturated_low = 0;
      accumulators_saturated_high = 0;
      accumulators_saturated_low = 0;
      expected_nominal = '0;
      for (int n = 0; n < 8; n++) begin
        record_expect[n] = 0;
        model_on[n] = 1;
        word_count[n] = 0;
        restart_word[n] = 0;
        ref_slice[n] = 0;
        fresh_words[n] = FRESH_WORDS;
        reset_time[n] = 0.0;
        last_good_known[n] = 0;
        pending_head[n] = 0;
        pending_tail[n] = 0;
        aligned[n] = 0;
        next_word[n] = 0;
        next_half[n] = 0;
        last_entry[n] = -1;
        alignments[n] = 0;
        latency[n] = 0.0;
        for (int i = 0; i < 4 * 32; i++)
          scale_count[n * 4 * 32 + i] = 0;
        for (int s = 0; s < 8; s++) begin
          strobes[n * 8 + s] = 0;
          records[n * 8 + s] = 0;
          version_head[n * 8 + s] = 0;
          version_tail[n * 8 + s] = 0;
          restart_index[n * 8 + s] = 0;
        end
        for (int w = 0; w < HISTORY; w++) begin
          hist_decision[n * HISTORY + w] = '0;
          hist_reference[n * HISTORY + w] = '0;
          hist_strobe[n * HISTORY + w] = 0;
          hist_slice[n * HISTORY + w] = 0;
          hist_fresh[n * HISTORY + w] = 1;
          hist_seen[n * HISTORY + w] = 0;
          hist_seen_sample[n * HISTORY + w] = 0;
          hist_time[n * HISTORY + w] = 0.0;
        end
        for (int i = 0; i < 128; i++) begin
          accumulator[n * 128 + i] = nominal_accumulator(i % 16);
          last_good[n * 128 + i] = '0;
        end
      end
    endfunction

    function void fail(input string message);
      errors++;
      if (printed < PRINT_LIMIT)
        $display("ERROR %0.3f ns: %s", $realtime, message);
      printed++;
    endfunction

    // model state

    function void slice_weights(input int n, input int s, output int weight[16]);
      for (int i = 0; i < 16; i++)
        weight[i] = weight_of(accumulator[n * 128 + (16 * s + i)]);
    endfunction

    function void push_version(input int n, input int s, input int weight[16]);
      int last;
      bit same;
      if (version_tail[n * 8 + s] > version_head[n * 8 + s]) begin
        last = (version_tail[n * 8 + s] - 1) % VERSIONS;
        same = 1;
        for (int i = 0; i < 16; i++)
          if (version[((n * 8 + s) * VERSIONS + last) * 16 + i] != weight[i])
            same = 0;
        if (same)
          return;
      end
      if (version_tail[n * 8 + s] - version_head[n * 8 + s] >= VERSIONS)
        version_head[n * 8 + s]++;
      for (int i = 0; i < 16; i++)
        version[((n * 8 + s) * VERSIONS + (version_tail[n * 8 + s] % VERSIONS)) * 16 + i] = weight[i];
      version_tail[n * 8 + s]++;
    endfunction

    function void push_accumulators(input int n, input int s);
      int weight[16];
      slice_weights(n, s, weight);
      push_version(n, s, weight);
    endfunction

    // Words captured from now on use exactly the accumulators' weights. Words already in flight keep the older ones.
    function void restart_versions(input int n);
      restart_word[n] = word_count[n];
      for (int s = 0; s < 8; s++) begin
        int weight[16];
        slice_weights(n, s, weight);
        if (version_tail[n * 8 + s] - version_head[n * 8 + s] >= VERSIONS)
          version_head[n * 8 + s]++;
        for (int i = 0; i < 16; i++)
          version[((n * 8 + s) * VERSIONS + (version_tail[n * 8 + s] % VERSIONS)) * 16 + i] = weight[i];
        restart_index[n * 8 + s] = version_tail[n * 8 + s];
        version_tail[n * 8 + s]++;
      end
    endfunction

    function void power_up();
      for (int n = 0; n < 8; n++) begin
        for (int i = 0; i < 128; i++)
          accumulator[n * 128 + i] = nominal_accumulator(i % 16);
        restart_versions(n);
      end
    endfunction

    function bit copy_passes(input int n);
      if (!last_good_known[n])
        return 0;
      for (int i = 0; i < 128; i++)
        if (last_good[n * 128 + i][15:0] != check_field(last_good[n * 128 + i], i))
          return 0;
      return 1;
    endfunction

    function void reload();
      for (int n = 0; n < 8; n++) begin
        bit passes;
        passes = copy_passes(n);
        expected_nominal[n] = !passes;
        for (int i = 0; i < 128; i++)
          accumulator[n * 128 + i] = passes ? {last_good[n * 128 + i][31:16], 16'h0000} : nominal_accumulator(i % 16);
        for (int s = 0; s < 8; s++)
          push_accumulators(n, s);
      end
    endfunction

    function void save();
      for (int n = 0; n < 8; n++) begin
        for (int i = 0; i < 128; i++)
          last_good[n * 128 + i] = last_good_word(accumulator[n * 128 + i], i);
        last_good_known[n] = 1;
      end
    endfunction

    // A SAVE cut short by a core reset. It writes copy word 127 with a failing check first, so every channel's copy
    // fails at the reload whatever mix of old and new words the sweep left.
    function void cut_save();
      for (int n = 0; n < 8; n++) begin
        last_good[n * 128 + 127] = {16'h0000, ~(CHECK_KEY ^ 16'd127)};
        last_good_known[n] = 1;
      end
    endfunction

    function logic [31:0] word_of(input int n, input int address);
      return address < 128 ? accumulator[n * 128 + address] : last_good[n * 128 + (address - 128)];
    endfunction

    function void write_word(input int n, input int address, input logic [31:0] value);
      if (address < 128)
        accumulator[n * 128 + address] = value;
      else
        last_good[n * 128 + (address - 128)] = value;
    endfunction

    function int total_records(input int n);
      int sum;
      sum = 0;
      for (int s = 0; s < 8; s++)
        sum += records[n * 8 + s];
      return sum;
    endfunction

    function int total_strobes(input int n);
      int sum;
      sum = 0;
      for (int s = 0; s < 8; s++)
        sum += strobes[n * 8 + s];
      return sum;
    endfunction

    function bit records_pending();
      for (int n = 0; n < 8; n++)
        if (pending_head[n] != pending_tail[n])
          return 1;
      return 0;
    endfunction

    // samples

    function logic [12:0] decisions_of(input int n, input int w, input int s);
      logic [103:0] word;
      word = hist_decision[n * HISTORY + (w % HISTORY)];
      return word[13 * s +: 13];
    endfunction

    function logic [1:0] memory_of(input int n, input int w, input int s);
      logic [103:0] word;
      if (w == 0)
        return 2'b00;
      word = hist_decision[n * HISTORY + ((w - 1) % HISTORY)];
      return {word[13 * s + 11], word[13 * s + 12]};
    endfunction

    function int expected_sample(input int n, input int w, input int s, input int index);
      int weight[16];
      for (int i = 0; i < 16; i++)
        weight[i] = version[((n * 8 + s) * VERSIONS + (index % VERSIONS)) * 16 + i];
      return sample_of(decisions_of(n, w, s), memory_of(n, w, s), weight);
    endfunction

    // the first words after a lane reset may carry memory bits of 0
    function bit sample_matches(input int n, input int w, input int s, input int index, input int value);
      int weight[16];
      for (int i = 0; i < 16; i++)
        weight[i] = version[((n * 8 + s) * VERSIONS + (index % VERSIONS)) * 16 + i];
      if (sample_of(decisions_of(n, w, s), memory_of(n, w, s), weight) == value)
        return 1;
      if (hist_fresh[n * HISTORY + (w % HISTORY)] && sample_of(decisions_of(n, w, s), 2'b00, weight) == value)
        return 1;
      return 0;
    endfunction

    // versions that word w may use, before or after a lane reset
    function int first_version(input int n, input int w, input int s);
      if (w >= restart_word[n] && restart_index[n * 8 + s] > version_head[n * 8 + s])
        return restart_index[n * 8 + s];
      return version_head[n * 8 + s];
    endfunction

    function int end_version(input int n, input int w, input int s);
      if (w < restart_word[n] && restart_index[n * 8 + s] > version_head[n * 8 + s])
        return restart_index[n * 8 + s];
      return version_tail[n * 8 + s];
    endfunction

    function void count_scale(input int n, input int w, input int s, input int index);
      int weight[16];
      for (int i = 0; i < 16; i++)
        weight[i] = version[((n * 8 + s) * VERSIONS + (index % VERSIONS)) * 16 + i];
      scale_count[(n * 4 + s % 4) * 32 + scale_of(sum_of(decisions_of(n, w, s), memory_of(n, w, s), weight)) + 16]++;
    endfunction

    function bit match_sample(input int n, input int w, input int s, input int value, input bit commit);
      for (int index = first_version(n, w, s); index < end_version(n, w, s); index++) begin
        if (sample_matches(n, w, s, index, value)) begin
          if (commit) begin
            count_scale(n, w, s, index);
            version_head[n * 8 + s] = index;
            if (hist_strobe[n * HISTORY + (w % HISTORY)] && hist_slice[n * HISTORY + (w % HISTORY)] == s) begin
              hist_seen[n * HISTORY + (w % HISTORY)] = 1;
              hist_seen_sample[n * HISTORY + (w % HISTORY)] = value;
            end
          end
          return 1;
        end
      end
      return 0;
    endfunction

    function bit match_entry(input int n, input int w, input int h, input logic [63:0] entry, input bit commit);
      for (int k = 0; k < 4; k++)
        if (!match_sample(n, w, 4 * h + k, int'(signed'(entry[16 * k +: 16])), commit))
          return 0;
      return 1;
    endfunction

    function bit find_alignment(input int n, input logic [63:0] entry);
      int lowest;
      lowest = word_count[n] - SEARCH_WORDS;
      if (lowest < 0)
        lowest = 0;
      for (int w = word_count[n] - 1; w >= lowest; w--) begin
        for (int h = 1; h >= 0; h--) begin
          if (match_entry(n, w, h, entry, 0)) begin
            if (2 * w + h <= last_entry[n])
              fail($sformatf("lane %0d: the stream starts again at word %0d half %0d, which was already delivered", n, w, h));
            void'(match_entry(n, w, h, entry, 1));
            last_entry[n] = 2 * w + h;
            next_word[n] = h == 1 ? w + 1 : w;
            next_half[n] = 1 - h;
            latency[n] = $realtime - hist_time[n * HISTORY + (w % HISTORY)];
            alignments[n]++;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function void check_lane(input int n, input logic [63:0] entry);
      int w;
      int h;
      if (!aligned[n]) begin
        if (!find_alignment(n, entry)) begin
          fail($sformatf("lane %0d: output entry %h matches no entry of the last %0d converter words", n, entry, SEARCH_WORDS));
          return;
        end
        aligned[n] = 1;
        samples_checked += 4;
        return;
      end
      w = next_word[n];
      h = next_half[n];
      if (w >= word_count[n]) begin
        fail($sformatf("lane %0d: output entry for word %0d, which the converter has not given yet", n, w));
        aligned[n] = 0;
        return;
      end
      if (!match_entry(n, w, h, entry, 1)) begin
        for (int k = 0; k < 4; k++) begin
          int s;
          s = 4 * h + k;
          if (!match_sample(n, w, s, int'(signed'(entry[16 * k +: 16])), 0))
            fail($sformatf("lane %0d word %0d slice %0d: sample %0d, expected %0d (%0d weight versions possible)",
                           n, w, s, int'(signed'(entry[16 * k +: 16])), expected_sample(n, w, s, first_version(n, w, s)),
                           end_version(n, w, s) - first_version(n, w, s)));
        end
        aligned[n] = 0;
        if (printed <= PRINT_LIMIT)
          explain(n, w, h, entry);
        return;
      end
      samples_checked += 4;
      last_entry[n] = 2 * w + h;
      next_word[n] = h == 1 ? w + 1 : w;
      next_half[n] = 1 - h;
    endfunction

    // names the weights that a wrong sample was formed with, where the model knows them
    function void explain(input int n, input int w, input int h, input logic [63:0] entry);
      for (int k = 0; k < 4; k++) begin
        int s;
        int value;
        s = 4 * h + k;
        value = int'(signed'(entry[16 * k +: 16]));
        if (match_sample(n, w, s, value, 0))
          continue;
        for (int other = 0; other < 8; other++)
          for (int index = version_tail[n * 8 + other] - VERSIONS; index < version_tail[n * 8 + other]; index++) begin
            int weight[16];
            if (index < 0)
              continue;
            for (int i = 0; i < 16; i++)
              weight[i] = version[((n * 8 + other) * VERSIONS + (index % VERSIONS)) * 16 + i];
            if (sample_of(decisions_of(n, w, s), memory_of(n, w, s), weight) == value)
              $display("  lane %0d slice %0d: sample %0d fits the weights of slice %0d, version %0d (head %0d, tail %0d)", n, s, value,
                       other, index, version_head[n * 8 + other], version_tail[n * 8 + other]);
          end
      end
    endfunction

    // records

    function void apply_record(input int n, input int w, input int sample);
      int slot;
      int s;
      longint difference;
      longint sum;
      int error;
      logic [12:0] bits;
      logic [1:0] memory;
      slot = w % HISTORY;
      s = hist_slice[n * HISTORY + slot];
      bits = decisions_of(n, w, s);
      memory = memory_of(n, w, s);
      difference = longint'(signed'(hist_reference[n * HISTORY + slot])) - sample;
      error = sat16(difference);
      if (difference > 32767)
        errors_saturated_high++;
      if (difference < -32768)
        errors_saturated_low++;
      if (model_on[n]) begin
        for (int i = 0; i < 16; i++) begin
          bit sign;
          sign = i < 13 ? bits[i] : (i == 13 ? memory[0] : (i == 14 ? memory[1] : 1'b1));
          sum = lms_sum(accumulator[n * 128 + (16 * s + i)], sign, error, mu);
          if (sum > 64'sd2147483647)
            accumulators_saturated_high++;
          if (sum < -64'sd2147483648)
            accumulators_saturated_low++;
          accumulator[n * 128 + (16 * s + i)] = sat32(sum);
        end
        push_accumulators(n, s);
      end
      records[n * 8 + s]++;
      if (verbose)
        $display("record %0.3f ns: lane %0d word %0d slice %0d error %0d decisions %b memory %b", $realtime, n, w, s, error, bits, memory);
    endfunction

    function int model_sample(input int n, input int w, input int s);
      int value;
      value = expected_sample(n, w, s, first_version(n, w, s));
      for (int index = first_version(n, w, s) + 1; index < end_version(n, w, s); index++)
        if (expected_sample(n, w, s, index) != value)
          fail($sformatf("bench: the record of lane %0d word %0d was not seen, and its slice %0d had changing weights", n, w, s));
      return value;
    endfunction

    function void process_records(input int n, input bit flush);
      while (pending_head[n] != pending_tail[n]) begin
        int w;
        int slot;
        int value;
        w = pending[n * QUEUE + (pending_head[n] % QUEUE)];
        slot = w % HISTORY;
        if (hist_seen[n * HISTORY + slot])
          value = hist_seen_sample[n * HISTORY + slot];
        else if (!flush && aligned[n] && next_word[n] <= w)
          break;
        else if (!flush && !aligned[n] && word_count[n] - w <= SETTLE_WORDS)
          break;
        else
          value = model_sample(n, w, hist_slice[n * HISTORY + slot]);
        apply_record(n, w, value);
        pending_head[n]++;
      end
    endfunction

    // capture

    function void capture(input int n, input bit lane_in_reset, input logic [103:0] decision,
                         input logic [15:0] reference, input bit strobe);
      int w;
      int slot;
      if (lane_in_reset) begin
        if ($realtime - reset_time[n] > 1.5)
          fail($sformatf("lane %0d: adc_half_clk rose while the lane is in reset", n));
        return;
      end
      w = word_count[n];
      slot = w % HISTORY;
      hist_decision[n * HISTORY + slot] = decision;
      hist_reference[n * HISTORY + slot] = reference;
      hist_strobe[n * HISTORY + slot] = strobe;
      hist_slice[n * HISTORY + slot] = 0;
      hist_fresh[n * HISTORY + slot] = fresh_words[n] > 0;
      hist_seen[n * HISTORY + slot] = 0;
      hist_time[n * HISTORY + slot] = $realtime;
      if (fresh_words[n] > 0)
        fresh_words[n]--;
      if (strobe) begin
        if (verbose)
          $display("strobe %0.3f ns: lane %0d word %0d slice %0d record %0d", $realtime, n, w, ref_slice[n], record_expect[n]);
        hist_slice[n * HISTORY + slot] = ref_slice[n];
        strobes[n * 8 + (ref_slice[n])]++;
        ref_slice[n] = (ref_slice[n] + 1) % 8;
        if (record_expect[n]) begin
          if (pending_tail[n] - pending_head[n] >= QUEUE)
            fail($sformatf("bench: record queue of lane %0d overflows", n));
          pending[n * QUEUE + (pending_tail[n] % QUEUE)] = w;
          pending_tail[n]++;
        end
      end
      word_count[n]++;
    endfunction

    function void lane_reset(input int n);
      reset_time[n] = $realtime;
      process_records(n, 1);
      restart_versions(n);
      ref_slice[n] = 0;
      fresh_words[n] = FRESH_WORDS;
      record_expect[n] = 0;
    endfunction

    // records still in flight are lost or overwritten by the reload
    function void core_reset();
      for (int n = 0; n < 8; n++) begin
        process_records(n, 1);
        record_expect[n] = 0;
      end
      mu = 12;
      reload();
    endfunction

    // output, sampled at the falling edge between updates
    function void output_cycle(input bit valid, input logic [511:0] data, input bit core_in_reset);
      if (core_in_reset)
        reset_cycles = 8;
      else if (reset_cycles > 0)
        reset_cycles--;
      if (monitor_on && (core_in_reset || reset_cycles > 0)) begin
        if (valid && !valid_in_reset) begin
          fail("dout_valid is high while the core is in reset (or in the 8 cycles after its release), with the entry held from before");
          valid_in_reset = 1;
        end
        valid_run = 0;
        for (int n = 0; n < 8; n++)
          aligned[n] = 0;
      end else if (monitor_on) begin
        valid_in_reset = 0;
        if (!valid) begin
          if (data != '0 && !zero_reported) begin
            fail("dout_data is not zero while dout_valid is low");
            zero_reported = 1;
          end
          if (expect_stream) begin
            fail("dout_valid fell in steady state");
            expect_stream = 0;
          end
          valid_run = 0;
          for (int n = 0; n < 8; n++)
            aligned[n] = 0;
        end else begin
          zero_reported = 0;
          valid_run++;
          valid_cycles++;
          for (int n = 0; n < 8; n++)
            check_lane(n, data[64 * n +: 64]);
        end
      end
      for (int n = 0; n < 8; n++)
        process_records(n, 0);
    endfunction

  endclass

endpackage
