`timescale 1ns / 1ps

module dprx_lane_tb;

  localparam int WORDS = 131072;
  localparam int HEADER = 16;
  localparam int FEC_BLOCK = 509;
  localparam int OFF_BLOCK = 508;
  localparam int LATENCY_LIMIT = 24;
  localparam logic [9:0] PM_CODE = 10'h33c;

  // stream word fields, as tests/cases/lane_streams.py writes them
  localparam int DAMAGED = 36;
  localparam int CONTENT = 35;
  localparam int INJECTED = 33;
  localparam int UNCORRECTABLE = 32;
  localparam int CORRECTED = 31;

  localparam int POLICY_TOP = 0;
  localparam int POLICY_GAPS = 1;
  localparam int POLICY_NONE = 2;
  localparam int POLICY_MANUAL = 3;

  localparam int HUNT = 0;
  localparam int SKIP = 1;
  localparam int BLOCK = 2;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic [19:0] link_data = 20'h0;
  logic cfg_fec_en = 1'b1;
  bit fec_setting = 1'b1;
  logic cfg_scramble_en = 1'b1;
  logic cfg_deskewed = 1'b0;
  logic fifo_release = 1'b0;
  wire fifo_avail;
  wire fifo_marker;
  wire fifo_fault;
  wire sym_valid;
  wire [7:0] sym_data;
  wire sym_k;
  wire sym_err;
  wire evt_fec_corrected;
  wire evt_fec_uncorrectable;
  wire evt_disparity_err;
  wire evt_code_err;
  wire stat_aligned;
  wire [7:0] scan_out;

  dprx_lane dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_data(link_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_fec_en(cfg_fec_en),
    .cfg_scramble_en(cfg_scramble_en),
    .cfg_deskewed(cfg_deskewed),
    .fifo_release(fifo_release),
    .fifo_avail(fifo_avail),
    .fifo_marker(fifo_marker),
    .fifo_fault(fifo_fault),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_k(sym_k),
    .sym_err(sym_err),
    .evt_fec_corrected(evt_fec_corrected),
    .evt_fec_uncorrectable(evt_fec_uncorrectable),
    .evt_disparity_err(evt_disparity_err),
    .evt_code_err(evt_code_err),
    .stat_aligned(stat_aligned),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  real core_period = 0.9434;
  real link_period = 2.4691;
  bit failed = 1'b0;
  longint cycle = 0;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, reason, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // clocks
  bit link_divided = 1'b0;
  bit link_running = 1'b1;

  initial begin : core_clock
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the saturating run takes link_clk from core_clk, so that it offers exactly one symbol per core cycle
  initial begin : link_clock
    #(0.3);
    forever begin
      if (link_divided) begin
        @(negedge core_clk);
        #(0.2);
      end else begin
        #(link_period / 2.0);
      end
      if (link_running || link_clk)
        link_clk = ~link_clk;
    end
  end

  // stream and tables
  logic [39:0] words [0:WORDS-1];
  logic [11:0] decode_table [0:2047];
  logic [7:0] model_keys [0:31];
  realtime sent_at [0:WORDS-1];
  int symbol_count = 0;
  bit stream_scrambled = 1'b1;

  function automatic logic [39:0] entry(int index);
    return words[HEADER + index];
  endfunction

  function automatic logic [9:0] code_of(int index);
    return (index >= 0 && index < symbol_count) ? words[HEADER + index][9:0] : 10'h155;
  endfunction

  function automatic logic [9:0] fixed_of(int index);
    return words[HEADER + index][19:10];
  endfunction

  function automatic bit is_marker(logic [9:0] code);
    return code == 10'h17c || code == 10'h283 || code == 10'h0bc || code == 10'h343;
  endfunction

  // the closing BS or SR of an enhanced framing sequence follows two BF and is no marker
  function automatic bit opens_sequence(int index);
    return is_marker(code_of(index)) && !(index >= 2 && code_of(index - 1) inside {10'h33c, 10'h0c3}
                                          && code_of(index - 2) inside {10'h33c, 10'h0c3});
  endfunction

  // the marker is the first symbol of BS or SR, or of BS BF BF BS and SR BF BF SR (BF is K28.3)
  function automatic bit marker_at(int index);
    logic [9:0] one;
    logic [9:0] two;
    if (!is_marker(code_of(index)))
      return 1'b0;
    one = code_of(index - 1);
    two = code_of(index - 2);
    return !((one == 10'h33c || one == 10'h0c3) && (two == 10'h33c || two == 10'h0c3) && is_marker(code_of(index - 3)));
  endfunction

  function automatic logic [15:0] lfsr_step(logic [15:0] state, output logic [7:0] key);
    for (int i = 0; i < 8; i++) begin
      key[i] = state[15];
      state = {state[14:0], 1'b0} ^ (key[i] ? 16'h0039 : 16'h0000);
    end
    return state;
  endfunction

  // link driver
  longint drive_position = 0;
  bit driver_on = 1'b0;
  int driven_symbols = 0;
  bit slip_pending = 1'b0;
  longint slip_at = 0;
  int slip_bits = 0;
  bit slip_done = 1'b0;
  realtime slip_time = 0.0;

  function automatic logic stream_bit(longint position);
    if (position < 0 || position >= 10 * longint'(symbol_count))
      return position[0] ? 1'b0 : 1'b1;
    return words[HEADER + int'(position / 10)][int'(position % 10)];
  endfunction

  // comma and filler words around a link reset
  localparam logic [19:0] FILLER_WORD = 20'h55555;
  localparam logic [19:0] COMMA_PAIR = {10'h283, 10'h17c};
  localparam int FILLER_WORDS = 40;
  int preamble_left = 0;
  int preamble_release = 0;
  logic [19:0] preamble_word = COMMA_PAIR;

  always @(negedge link_clk) begin : driver
    logic [19:0] word;
    realtime sampled;
    if (preamble_left > 0) begin
      link_data <= preamble_left > FILLER_WORDS ? preamble_word : FILLER_WORD;
      if (preamble_left == preamble_release)
        link_rst_n = 1'b1;
      preamble_left--;
    end else if (!driver_on) begin
      link_data <= 20'h55555;
    end else begin
      sampled = $realtime + (link_divided ? core_period : link_period / 2.0);
      for (int j = 0; j < 20; j++)
        word[j] = stream_bit(drive_position + j);
      link_data <= word;
      for (longint last = drive_position; last < drive_position + 20; last++)
        if (last >= 0 && last % 10 == 9 && last / 10 < symbol_count) begin
          sent_at[int'(last / 10)] = sampled;
          if (int'(last / 10) + 1 > driven_symbols)
            driven_symbols = int'(last / 10) + 1;
        end
      drive_position += 20;
      if (slip_pending && drive_position >= slip_at) begin
        drive_position -= slip_bits;
        slip_pending = 1'b0;
        slip_done = 1'b1;
        slip_time = $realtime;
      end
    end
  end

  // top's side of the release loop
  bit top_locked = 1'b0;
  bit avail_q = 1'b0;
  bit marker_q = 1'b0;
  bit fault_q = 1'b0;
  int lock_age = 0;
  int marker_holdoff = 0;
  bit [1:0] top_reset_sync = 2'b00;
  int policy = POLICY_TOP;
  int gap_density = 100;
  bit hold_before_p7 = 1'b0;
  int p7_hold_left = 0;
  bit p7_held = 1'b0;
  int p7_holds = 0;
  logic [31:0] gap_state = 32'h2545f491;
  bit auto_lock = 1'b1;
  bit search_request = 1'b0;
  bit manual_release = 1'b0;
  bit override_release = 1'b0;
  bit override_deskewed = 1'b0;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      top_reset_sync <= 2'b00;
    else
      top_reset_sync <= {top_reset_sync[0], 1'b1};

  // scoreboard state
  int core_age = 0;
  int reset_edges = 0;
  bit head_known = 1'b0;
  int head = 0;
  bit held_valid = 1'b0;
  int held_index = 0;
  longint marker_fall_check = -1;
  bit marker_prev = 1'b0;
  bit popped_marker [8];
  bit popped_any [8];
  bit desk_prev = 1'b0;
  longint desk_rise_edge = -100;
  longint desk_fall_edge = -100;
  longint pops_total = 0;
  bit skip_next_pop = 1'b0;
  int markers_identified = 0;
  int markers_dropped = 0;
  int locks = 0;
  int search_head = -1;
  int head_at_lock = -1;

  bit framer_on = 1'b0;
  int framer_state = HUNT;
  bit framer_fec = 1'b1;
  int framer_count = 0;
  int skip_left = 0;
  int block_first = 0;
  bit block_resumed = 1'b0;
  longint block_e6 = 0;
  bit beyond = 1'b0;

  int queue_first [0:15];
  bit queue_fec [0:15];
  bit queue_resumed [0:15];
  longint queue_e6 [0:15];
  longint queue_e7 [0:15];
  int queue_read = 0;
  int queue_write = 0;
  int queue_count = 0;
  int out_pos = 0;
  longint out_last = 0;
  bit draining = 1'b0;
  bit drain_stopped = 1'b0;
  bit garbled = 1'b0;
  bit flushed = 1'b0;

  int latency = -1;
  int latency_max = -1;
  int latency_min = 1000;
  int codewords_timed = 0;

  bit rd_plus = 1'b0;
  bit rd_known = 1'b0;
  bit rd_reset_pending = 1'b0;
  bit unknown_after_lock = 1'b0;
  bit unknown_neutral = 1'b0;
  logic [15:0] lfsr [0:4];
  bit [4:0] lfsr_alive = 5'b00001;
  bit lfsr_synced = 1'b0;
  bit lfsr_unknown = 1'b0;
  int last_output = -1;

  bit fault_allowed = 1'b0;
  longint fault_clear_edge = -1;
  bit aligned_expected = 1'b0;

  int symbols_checked = 0;
  int content_checked = 0;
  int blocks_done = 0;
  int blocks_fec = 0;
  int blocks_off = 0;
  int events_corrected = 0;
  int events_uncorrectable = 0;
  int code_errors = 0;
  int disparity_errors = 0;
  int sr_seen = 0;
  int drain_symbols = 0;
  int resumed_blocks = 0;
  int resumed_turns = 0;
  int neutral_locks = 0;
  int candidate_resolutions = 0;
  bit covered_single [0:1][0:253];
  bit covered_double [0:1][0:253];
  int codewords_by_errors [0:1][0:3];
  int multi_uncorrectable = 0;
  int multi_miscorrected = 0;

  function automatic void clear_queue();
    queue_read = 0;
    queue_write = 0;
    queue_count = 0;
    out_pos = 0;
  endfunction

  function automatic void core_reset_state();
    head_known = 1'b0;
    held_valid = 1'b0;
    framer_on = 1'b0;
    beyond = 1'b0;
    clear_queue();
    draining = 1'b0;
    garbled = 1'b0;
    flushed = 1'b0;
    rd_plus = 1'b0;
    rd_known = 1'b0;
    rd_reset_pending = 1'b0;
    lfsr[0] = 16'hffff;
    lfsr_alive = 5'b00001;
    lfsr_synced = 1'b0;
    lfsr_unknown = 1'b0;
    last_output = -1;
    desk_prev = 1'b0;
    marker_prev = 1'b0;
    marker_fall_check = -1;
    skip_next_pop = 1'b0;
  endfunction

  function automatic void quiet_check(string when);
    if (sym_valid || evt_fec_corrected || evt_fec_uncorrectable || evt_disparity_err || evt_code_err)
      fail($sformatf("sym_valid or an event pulse %s", when));
    if (fifo_fault || fifo_avail || fifo_marker)
      fail($sformatf("fifo_fault %0b, fifo_avail %0b, fifo_marker %0b %s", fifo_fault, fifo_avail, fifo_marker,
                     when));
  endfunction

  // held marker: the first one at or after a known head, else the last one sent three cycles before
  function automatic void identify_marker();
    realtime limit;
    int index;
    limit = $realtime - 3.0 * core_period;
    if (head_known) begin
      index = head;
      while (index < symbol_count && !marker_at(index))
        index++;
      if (index >= symbol_count)
        fail("fifo_marker rose with no marker left in the stream");
      if (sent_at[index] > limit)
        fail($sformatf("fifo_marker rose before marker %0d was sent", index));
    end else begin
      index = driven_symbols - 1;
      while (index >= 0 && !(marker_at(index) && sent_at[index] <= limit))
        index--;
      if (index < 0)
        fail("fifo_marker rose before any marker was sent");
      if ($realtime - sent_at[index] > 48.0 * core_period)
        fail($sformatf("fifo_marker rose %0.1f ns after the last marker (%0d) was sent",
                       $realtime - sent_at[index], index));
    end
    held_index = index;
    held_valid = 1'b1;
    markers_identified++;
  endfunction

  function automatic void push_block(int first, bit fec, bit resumed, longint e6, longint e7);
    if (queue_count == 16)
      fail("more than 16 complete blocks wait for output");
    queue_first[queue_write] = first;
    queue_fec[queue_write] = fec;
    queue_resumed[queue_write] = resumed;
    queue_e6[queue_write] = e6;
    queue_e7[queue_write] = e7;
    queue_write = (queue_write + 1) % 16;
    queue_count++;
  endfunction

  function automatic void pop_symbol();
    int index;
    int length;
    index = head;
    head++;
    pops_total++;
    popped_marker[cycle % 8] = opens_sequence(index);
    popped_any[cycle % 8] = 1'b1;
    if (!framer_on)
      return;
    case (framer_state)
      HUNT:
        if (fec_setting && code_of(index) == PM_CODE) begin
          framer_state = SKIP;
          skip_left = 8;
        end
      SKIP:
        if (fec_setting) begin
          skip_left--;
          if (skip_left == 0) begin
            framer_state = BLOCK;
            framer_fec = 1'b1;
            framer_count = 0;
            block_resumed = 1'b1;
          end
        end
      default: begin
        length = framer_fec ? FEC_BLOCK : OFF_BLOCK;
        if (framer_count == 0)
          block_first = index;
        if (framer_count == length - 2)
          block_e6 = cycle;
        if (framer_count == length - 1) begin
          if (index < symbol_count)
            push_block(block_first, framer_fec, block_resumed, block_e6, cycle);
          else
            beyond = 1'b1;
          framer_count = 0;
          block_resumed = 1'b0;
          if (fec_setting && !framer_fec)
            framer_state = HUNT;
          else
            framer_fec = fec_setting;
        end else begin
          framer_count++;
        end
      end
    endcase
    if (index >= symbol_count)
      beyond = 1'b1;
  endfunction

  function automatic bit content_between(int first, int last);
    for (int i = first + 1; i < last; i++)
      if (entry(i)[CONTENT])
        return 1'b1;
    return 1'b0;
  endfunction

  // fec coverage of the codewords of one block
  function automatic void count_codewords(int first);
    int errors;
    int position;
    int index;
    for (int interleave = 0; interleave < 2; interleave++) begin
      errors = 0;
      for (position = 0; position < 254; position++) begin
        index = position < 250 ? first + 2 * position + interleave : first + 501 + 2 * (position - 250) + interleave;
        errors += entry(index)[INJECTED];
      end
      codewords_by_errors[interleave][errors > 3 ? 3 : errors]++;
      if (errors >= 3) begin
        if (entry(first + interleave)[UNCORRECTABLE])
          multi_uncorrectable++;
        else
          multi_miscorrected++;
      end
      for (position = 0; position < 254; position++) begin
        index = position < 250 ? first + 2 * position + interleave : first + 501 + 2 * (position - 250) + interleave;
        if (entry(index)[INJECTED] && errors == 1)
          covered_single[interleave][position] = 1'b1;
        if (entry(index)[INJECTED] && errors == 2)
          covered_double[interleave][position] = 1'b1;
      end
    end
  endfunction

  // only a code group with two neutral sub-blocks leaves the disparity as it was (000111, 111000, 0011, 1100 do not)
  function automatic bit sets_disparity(logic [9:0] code);
    return $countones(code[5:0]) != 3 || code[5:0] inside {6'b000111, 6'b111000} ||
           $countones(code[9:6]) != 2 || code[9:6] inside {4'b0011, 4'b1100};
  endfunction

  function automatic void check_symbol(int index, bit fec, int position, bit in_drain, bit resumed);
    logic [9:0] code;
    logic [11:0] decoded;
    logic [7:0] data;
    logic [7:0] key;
    logic [7:0] expected;
    logic [7:0] first_expected;
    bit k;
    bit code_error;
    bit disparity_error;
    bit turned;
    bit sr;
    bit corrected;
    bit uncorrectable;
    logic [39:0] word;

    word = entry(index);
    code = fec ? fixed_of(index) : code_of(index);

    // running disparity unknown after a lock and at the first symbol after a hunt
    if (rd_reset_pending) begin
      rd_plus = 1'b0;
      rd_known = 1'b0;
      rd_reset_pending = 1'b0;
      unknown_after_lock = 1'b1;
      unknown_neutral = 1'b0;
    end else if (resumed) begin
      rd_known = 1'b0;
      unknown_after_lock = 1'b0;
      unknown_neutral = 1'b0;
      resumed_blocks++;
    end

    // Only a known disparity is checked. The first symbol that sets it is a turn when it comes from the
    // other column than the last disparity (negative after a lock).
    decoded = decode_table[{rd_plus, code}];
    turned = !rd_known && decoded[10];
    if (turned)
      decoded = decode_table[{~rd_plus, code}];
    if (!rd_known && sets_disparity(code)) begin
      rd_known = 1'b1;
      if (turned && !unknown_after_lock)
        resumed_turns++;
      if (turned && unknown_after_lock && unknown_neutral)
        neutral_locks++;
    end else if (!rd_known) begin
      unknown_neutral = 1'b1;
    end

    data = decoded[7:0];
    k = decoded[8];
    code_error = decoded[9];
    disparity_error = decoded[10];
    rd_plus = decoded[11];
    if (code_error) begin
      data = 8'h00;
      k = 1'b0;
    end
    sr = !code_error && k && data == 8'h1c;
    corrected = fec && position < 2 && word[CORRECTED];
    uncorrectable = fec && position < 2 && word[UNCORRECTABLE];

    if (last_output >= 0 && content_between(last_output, index))
      lfsr_synced = 1'b0;
    last_output = index;

    first_expected = data;
    for (int c = 4; c >= 0; c--)
      if (lfsr_alive[c]) begin
        if (sr) begin
          expected = data;
        end else begin
          lfsr[c] = lfsr_step(lfsr[c], key);
          expected = (!k && !code_error && cfg_scramble_en) ? data ^ key : data;
        end
        first_expected = expected;
        if (expected != sym_data && !garbled && !(lfsr_unknown && expected != data))
          lfsr_alive[c] = 1'b0;
      end
    if (lfsr_alive == 5'b00000)
      fail($sformatf("symbol %0d: sym_data %02h, expected %02h (code %03h)", index, sym_data, first_expected, code));
    if (sr && !garbled) begin
      lfsr[0] = 16'hffff;
      lfsr_alive = 5'b00001;
      lfsr_unknown = 1'b0;
    end else if (lfsr_alive != 5'b00001 && $countones(lfsr_alive) == 1) begin
      for (int c = 1; c < 5; c++)
        if (lfsr_alive[c])
          lfsr[0] = lfsr[c];
      lfsr_alive = 5'b00001;
      candidate_resolutions++;
    end

    if (!garbled) begin
      if (sym_k != k || evt_code_err != code_error)
        fail($sformatf("symbol %0d: sym_k %0b evt_code_err %0b, expected %0b %0b (code %03h)", index, sym_k,
                       evt_code_err, k, code_error, code));
      if (!(in_drain && disparity_error) && (sym_err != (code_error || disparity_error) ||
                                               evt_disparity_err != disparity_error))
        fail($sformatf("symbol %0d: sym_err %0b evt_disparity_err %0b, expected %0b %0b (code %03h)", index,
                       sym_err, evt_disparity_err, code_error || disparity_error, disparity_error, code));
      if (evt_fec_corrected != corrected || evt_fec_uncorrectable != uncorrectable)
        fail($sformatf("symbol %0d (block position %0d): evt_fec_corrected %0b evt_fec_uncorrectable %0b, expected %0b %0b",
                       index, position, evt_fec_corrected, evt_fec_uncorrectable, corrected, uncorrectable));
      if (word[CONTENT] && !word[DAMAGED] && !code_error && !disparity_error &&
          (stream_scrambled ? (cfg_scramble_en && lfsr_synced && lfsr_alive == 5'b00001 && !lfsr_unknown)
                            : !cfg_scramble_en)) begin
        if ({sym_k, sym_data} != word[28:20])
          fail($sformatf("symbol %0d: %0s %02h, the model sent %0s %02h", index, sym_k ? "K" : "D", sym_data,
                         word[28] ? "K" : "D", word[27:20]));
        content_checked++;
      end
      symbols_checked++;
      code_errors += code_error;
      disparity_errors += disparity_error;
      events_corrected += corrected;
      events_uncorrectable += uncorrectable;
    end
    if (sr && !garbled) begin
      lfsr_synced = 1'b1;
      sr_seen++;
    end
  endfunction

  function automatic longint due_edge();
    if (out_pos == 0)
      return queue_e6[queue_read] + latency;
    if (out_pos == 1)
      return queue_e7[queue_read] + latency;
    return out_last + 1;
  endfunction

  function automatic void output_check();
    int first;
    int length;
    bit fec;
    bit in_drain;
    longint due;
    int measured;
    logic [15:0] base;
    logic [7:0] key;

    if (draining && cycle > desk_fall_edge + 4) begin
      draining = 1'b0;
      clear_queue();
      if (lfsr_alive == 5'b00001) begin
        base = lfsr[0];
        for (int c = 0; c < 5; c++) begin
          lfsr[c] = base;
          base = lfsr_step(base, key);
        end
        lfsr_alive = 5'b11111;
      end
    end
    in_drain = draining && cycle >= desk_fall_edge + 2;

    if (!sym_valid) begin
      if (evt_fec_corrected || evt_fec_uncorrectable || evt_code_err || evt_disparity_err)
        fail("event pulse without sym_valid");
      if (in_drain) begin
        drain_stopped = 1'b1;
      end else if (queue_count > 0) begin
        if (latency >= 0 && cycle == due_edge())
          fail($sformatf("symbol %0d of block %0d missing", out_pos, queue_first[queue_read]));
        if (latency < 0 && cycle > queue_e6[queue_read] + 64)
          fail($sformatf("no output 64 cycles after block %0d was released", queue_first[queue_read]));
      end
      return;
    end

    if (queue_count == 0)
      fail("sym_valid with no complete block released");
    if (in_drain && drain_stopped)
      fail("sym_valid again after the deskew drop stopped the output");
    first = queue_first[queue_read];
    fec = queue_fec[queue_read];
    length = fec ? 500 : OFF_BLOCK;
    if (!in_drain) begin
      if (latency < 0 && out_pos == 0) begin
        latency = int'(cycle - queue_e6[queue_read]);
        $display("decode latency %0d cycles, first seen on block %0d", latency, first);
      end
      due = due_edge();
      if (cycle != due)
        fail($sformatf("symbol %0d of block %0d at cycle %0d, due at %0d", out_pos, first, cycle, due));
      if (out_pos < 2) begin
        measured = int'(cycle - (out_pos == 0 ? queue_e6[queue_read] : queue_e7[queue_read]));
        if (measured > latency_max)
          latency_max = measured;
        if (measured < latency_min)
          latency_min = measured;
        codewords_timed++;
      end
    end else begin
      drain_symbols++;
    end
    if (fec && out_pos == 0 && test_name == "fec_errors")
      count_codewords(first);
    check_symbol(first + out_pos, fec, out_pos, in_drain, queue_resumed[queue_read] && out_pos == 0);
    out_last = cycle;
    out_pos++;
    if (out_pos == length) begin
      queue_read = (queue_read + 1) % 16;
      queue_count--;
      out_pos = 0;
      blocks_done++;
      if (fec)
        blocks_fec++;
      else
        blocks_off++;
    end
  endfunction

  always @(posedge core_clk) begin : edge_step
    bit released;
    bit deskewed;
    bit next_release;
    bit stale;
    int length;

    released = fifo_release;
    deskewed = cfg_deskewed;
    cycle++;

    if (!core_rst_n) begin
      core_age = 0;
      reset_edges++;
      core_reset_state();
      if (reset_edges >= 2)
        quiet_check("during core reset");
    end else begin
      reset_edges = 0;
      core_age++;
      if (core_age <= 3)
        quiet_check($sformatf("in cycle %0d after core reset", core_age));
      if (core_age >= 3) begin
        // a link reset flushes the FIFO, so the head is found again from the next marker
        if (!link_rst_n) begin
          flushed = 1'b1;
          if (!deskewed) begin
            head_known = 1'b0;
            held_valid = 1'b0;
          end
        end

        // deskew transitions as the partition samples them
        if (deskewed && !desk_prev) begin
          if (!held_valid)
            fail("cfg_deskewed rose with no marker held");
          head = held_index;
          head_at_lock = held_index;
          head_known = 1'b1;
          held_valid = 1'b0;
          framer_on = 1'b1;
          framer_fec = fec_setting;
          framer_state = fec_setting ? HUNT : BLOCK;
          framer_count = 0;
          block_resumed = 1'b0;
          desk_rise_edge = cycle;
          rd_reset_pending = 1'b1;
          garbled = 1'b0;
          flushed = 1'b0;
          locks++;
          if (fault_allowed)
            fault_clear_edge = cycle + 3;
        end
        if (!deskewed && desk_prev) begin
          search_head = head;
          framer_on = 1'b0;
          if (flushed || garbled) begin
            head_known = 1'b0;
            held_valid = 1'b0;
          end
          desk_fall_edge = cycle;
          draining = 1'b1;
          drain_stopped = 1'b0;
        end

        // releases: pops while locked, a marker drop while searching
        if (released && deskewed) begin
          if (skip_next_pop)
            skip_next_pop = 1'b0;
          else if (head_known)
            pop_symbol();
          else
            fail("release while the FIFO head is unknown");
        end else if (released && held_valid) begin
          head = held_index + 1;
          head_known = 1'b1;
          held_valid = 1'b0;
          marker_fall_check = cycle + 3;
          markers_dropped++;
        end

        // cfg_fec_en low ends a hunt or skip, dropping the symbol of that cycle, and an FEC-off block follows
        if (framer_on && framer_state != BLOCK && !fec_setting) begin
          framer_state = BLOCK;
          framer_fec = 1'b0;
          framer_count = 0;
          block_resumed = 1'b1;
        end

        // The partition still flags a marker popped just before it registers cfg_deskewed low, so the
        // first three samples after the fall are ignored, as the top's own holdoff does.
        stale = !deskewed && cycle < desk_fall_edge + 3;
        if (fifo_marker && !marker_prev && !deskewed && !stale)
          identify_marker();
        if (cycle == marker_fall_check && fifo_marker)
          fail("fifo_marker still set 3 cycles after the held marker was dropped");
        // Once deskewed, fifo_marker tells which release popped a marker. Every marker popped with
        // FEC off is flagged, and a flag never comes without one (FEC parity is never flagged).
        if (deskewed && cycle >= desk_rise_edge + 3) begin
          if (fifo_marker && !flushed && !garbled && !(cfg_fec_en && slip_done) && !(popped_any[(cycle - 3) % 8] && popped_marker[(cycle - 3) % 8]))
            fail($sformatf("fifo_marker set while deskewed with no marker popped 3 cycles before (%0d cycles after the lock, head %0d)", cycle - desk_rise_edge, head));
          if (!fifo_marker && !cfg_fec_en && !flushed && !garbled && popped_any[(cycle - 3) % 8] && popped_marker[(cycle - 3) % 8])
            fail("a marker popped with FEC off was not flagged 3 cycles later");
        end
        popped_any[(cycle + 5) % 8] = 1'b0;
        popped_marker[(cycle + 5) % 8] = 1'b0;
        marker_prev = fifo_marker && !deskewed && !stale;

        output_check();

        if (cycle == fault_clear_edge) begin
          if (fifo_fault)
            fail("fifo_fault still set 3 cycles after cfg_deskewed rose");
          fault_allowed = 1'b0;
        end else if (fifo_fault && !fault_allowed && cycle > fault_clear_edge) begin
          fail("unexpected fifo_fault");
        end
        if (aligned_expected && !stat_aligned)
          fail("stat_aligned low");
        desk_prev = deskewed;
      end
    end

    // top: registered status in, release and cfg_deskewed from flops
    if (top_reset_sync != 2'b11) begin
      top_locked = 1'b0;
      marker_holdoff = 0;
      avail_q = 1'b0;
      marker_q = 1'b0;
      fault_q = 1'b0;
      fifo_release <= override_release;
      cfg_deskewed <= override_deskewed;
    end else begin
      next_release = 1'b0;
      if (top_locked) begin
        lock_age++;
        if ((fault_q && lock_age > 4) || search_request) begin
          top_locked = 1'b0;
          marker_holdoff = 4;
          search_request = 1'b0;
        end else begin
          gap_state ^= gap_state << 13;
          gap_state ^= gap_state >> 17;
          gap_state ^= gap_state << 5;
          length = framer_fec ? FEC_BLOCK : OFF_BLOCK;
          if (p7_hold_left > 0)
            p7_hold_left--;
          if (hold_before_p7 && framer_on && framer_state == BLOCK && framer_count == length - 1 && !p7_held) begin
            p7_hold_left = 6;
            p7_held = 1'b1;
            p7_holds++;
          end
          if (framer_count == 0)
            p7_held = 1'b0;
          case (policy)
            POLICY_TOP: next_release = avail_q;
            POLICY_GAPS: next_release = avail_q && (gap_state % 100 < gap_density) && p7_hold_left == 0;
            POLICY_MANUAL: next_release = manual_release;
            default: next_release = 1'b0;
          endcase
          manual_release = 1'b0;
        end
      end else begin
        if (manual_release) begin
          next_release = 1'b1;
          manual_release = 1'b0;
        end else if (marker_q && auto_lock && !search_request && marker_holdoff == 0) begin
          top_locked = 1'b1;
          lock_age = 0;
        end
        if (marker_holdoff > 0)
          marker_holdoff--;
        search_request = 1'b0;
      end
      avail_q = fifo_avail;
      marker_q = fifo_marker;
      fault_q = fifo_fault;
      fifo_release <= next_release || override_release;
      cfg_deskewed <= top_locked || override_deskewed;
    end
    override_release = 1'b0;
    override_deskewed = 1'b0;

    // the framer then meets each released symbol with the fec_setting of the edge that released it
    cfg_fec_en <= fec_setting;
  end

  // scenario helpers
  `define WAIT_FOR(condition, limit, what) \
    begin \
      int waited; \
      waited = 0; \
      while (!(condition)) begin \
        @(negedge core_clk); \
        waited++; \
        if (waited > (limit)) \
          fail($sformatf("timed out after %0d cycles waiting for %s", waited, what)); \
      end \
    end

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic power_up(bit fec, bit scramble, int offset);
    fec_setting = fec;
    cfg_scramble_en = scramble;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    cycles(8);
    drive_position = -offset;
    driver_on = 1'b1;
    link_rst_n = 1'b1;
    cycles(8);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_blocks(int count, int limit);
    int target;
    target = blocks_done + count;
    `WAIT_FOR(blocks_done >= target, limit, $sformatf("%0d more blocks", count))
  endtask

  task automatic wait_locked(int limit);
    `WAIT_FOR(desk_prev && framer_on, limit, "deskew lock")
    aligned_expected = 1'b1;
  endtask

  task automatic wait_stream_end();
    `WAIT_FOR(beyond && queue_count == 0 && out_pos == 0, 4 * symbol_count + 4000, "the end of the stream")
  endtask

  task automatic wait_head(int index);
    `WAIT_FOR(head_known && head >= index, 4 * symbol_count, $sformatf("symbol %0d to be released", index))
  endtask

  function automatic void summary();
    $display("checked %0d symbols (%0d against the model's content), %0d blocks (%0d FEC, %0d plain)",
             symbols_checked, content_checked, blocks_done, blocks_fec, blocks_off);
    $display("decode latency %0d to %0d cycles over %0d codewords, %0d deskew locks, %0d markers identified, %0d dropped",
             latency_min, latency_max, codewords_timed, locks, markers_identified, markers_dropped);
    $display("%0d symbols left after a deskew drop, descrambler state found again %0d times", drain_symbols,
             candidate_resolutions);
    $display("events: %0d corrected, %0d uncorrectable, %0d code errors, %0d disparity errors, %0d SR",
             events_corrected, events_uncorrectable, code_errors, disparity_errors, sr_seen);
  endfunction

  function automatic void pass();
    summary();
    if (latency < 0 || symbols_checked == 0)
      fail("no symbol was checked");
    if (latency > LATENCY_LIMIT)
      fail($sformatf("decode latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endfunction

  // runs
  task automatic run_workload();
    power_up(1'b1, 1'b1, 0);
    wait_locked(4000);
    wait_stream_end();
    if (content_checked < 5000)
      fail($sformatf("only %0d symbols checked against the model", content_checked));
    $display("workload: HBR3 link, FEC on, scrambled video lines, every output symbol and event checked");
  endtask

  task automatic run_saturate();
    longint first_cycle;
    longint first_pops;
    longint window_cycles;
    longint window_pops;
    link_divided = 1'b1;
    power_up(1'b1, 1'b1, 5);
    wait_locked(4000);
    wait_blocks(1, 3000);
    @(posedge link_clk);
    first_cycle = cycle;
    first_pops = pops_total;
    repeat (1200) @(posedge link_clk);
    window_cycles = cycle - first_cycle;
    window_pops = pops_total - first_pops;
    wait_stream_end();
    $display("saturate: link_clk at half the core frequency, %0d symbols released in %0d core cycles (%0d link cycles)",
             window_pops, window_cycles, 1200);
    $display("FIGURE lane_symbols_per_cycle %0.4f", real'(window_pops) / real'(window_cycles));
  endtask

  task automatic run_fec_errors();
    int missing;
    power_up(1'b1, 1'b1, 3);
    wait_locked(4000);
    wait_stream_end();
    missing = 0;
    for (int interleave = 0; interleave < 2; interleave++)
      for (int position = 0; position < 254; position++)
        missing += !(covered_single[interleave][position] || covered_double[interleave][position]);
    $display("fec_errors: codewords A with 0/1/2/3+ errors %0d/%0d/%0d/%0d, B %0d/%0d/%0d/%0d",
             codewords_by_errors[0][0], codewords_by_errors[0][1], codewords_by_errors[0][2],
             codewords_by_errors[0][3], codewords_by_errors[1][0], codewords_by_errors[1][1],
             codewords_by_errors[1][2], codewords_by_errors[1][3]);
    $display("fec_errors: 3 or more errors gave %0d uncorrectable and %0d miscorrected codewords",
             multi_uncorrectable, multi_miscorrected);
    if (missing > 0)
      fail($sformatf("%0d codeword positions never carried a corrected error", missing));
    if (multi_uncorrectable < 4)
      fail("fewer than 4 uncorrectable codewords were seen");
    $display("fec_errors: every position of both interleaves corrected, message and parity");
  endtask

  task automatic run_latency();
    power_up(1'b1, 1'b1, 11);
    wait_locked(4000);
    wait_blocks(4, 4000);
    policy = POLICY_GAPS;
    gap_density = 88;
    hold_before_p7 = 1'b1;
    wait_blocks(8, 20000);
    gap_density = 95;
    wait_stream_end();
    $display("latency: %0d codewords timed at full release rate and with gaps, P7 held back in %0d blocks",
             codewords_timed, p7_holds);
    if (p7_holds < 8)
      fail("too few blocks had their last symbol held back");
    $display("FIGURE fec_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("decode latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    if (latency_min != latency_max)
      fail($sformatf("decode latency varies from %0d to %0d cycles", latency_min, latency_max));
  endtask

  task automatic link_reset(int new_offset_bits, int hold_cycles);
    fault_allowed = 1'b1;
    aligned_expected = 1'b0;
    @(negedge link_clk);
    link_rst_n = 1'b0;
    slip_at = 0;
    slip_bits = new_offset_bits;
    slip_pending = 1'b1;
    repeat (hold_cycles) @(negedge link_clk);
    @(negedge core_clk);
    link_rst_n = 1'b1;
    @(negedge core_clk);
    if (!fifo_fault || sym_valid || stat_aligned || fifo_marker || fifo_avail)
      fail($sformatf("first cycle after link reset: fifo_fault %0b sym_valid %0b stat_aligned %0b fifo_marker %0b fifo_avail %0b",
                     fifo_fault, sym_valid, stat_aligned, fifo_marker, fifo_avail));
  endtask

  task automatic run_align();
    int offset;
    longint index;
    int amount;
    string seen;
    power_up(1'b0, 1'b1, 0);
    wait_locked(4000);
    wait_blocks(1, 3000);
    offset = 0;
    seen = "0";
    for (int step = 1; step < 20; step++) begin
      link_reset(7, 12);
      offset = (offset + 7) % 20;
      wait_locked(4000);
      wait_blocks(1, 3000);
      seen = {seen, $sformatf(" %0d", offset)};
    end
    $display("align: locked and checked at bit offsets %0s", seen);

    for (int slip = 0; slip < 3; slip++) begin
      index = words[10 + slip][31:0];
      amount = int'(words[10 + slip][39:32]);
      if (drive_position >= 10 * index)
        fail($sformatf("the stream passed slip point %0d before the previous relock was checked", index));
      slip_at = 10 * index;
      slip_bits = amount;
      slip_pending = 1'b1;
      `WAIT_FOR(!slip_pending, 4 * symbol_count, "the slip")
      garbled = 1'b1;
      lfsr_unknown = 1'b1;
      fault_allowed = 1'b1;
      aligned_expected = 1'b0;
      `WAIT_FOR(!desk_prev, 4000, "the deskew to drop after the slip")
      wait_locked(4000);
      wait_blocks(1, 3000);
      offset = (offset + amount) % 20;
      $display("align: relocked after a slip of %0d bits at symbol %0d, now at offset %0d", amount, index, offset);
    end

    // slip with FEC on
    index = words[13][31:0];
    amount = int'(words[13][39:32]);
    if (drive_position >= 10 * (longint'(index) - 1200))
      fail($sformatf("the stream is too close to FEC slip point %0d", index));
    `WAIT_FOR(framer_state == BLOCK && framer_count == 250, 4000, "the middle of a block")
    fec_setting = 1'b1;
    slip_at = 10 * index;
    slip_bits = amount;
    slip_pending = 1'b1;
    `WAIT_FOR(!slip_pending, 4 * symbol_count, "the slip with FEC on")
    `WAIT_FOR(driven_symbols >= int'(words[14]), 4 * symbol_count, "the end of the watch after the slip")
    if (!desk_prev || !stat_aligned || fifo_fault)
      fail("the slip with FEC on moved the aligner or raised a fault");
    $display("align: slip of %0d bits at symbol %0d with FEC on, boundary held up to symbol %0d", amount, index,
             int'(words[14]));

    // comma words around a link reset release
    fec_setting = 1'b0;
    release_check(2, 1'b0);
    wait_locked(4000);
    wait_blocks(1, 3000);
    release_check(4, 1'b1);
    wait_locked(4000);
    wait_blocks(1, 3000);
    $display("align: after link reset, comma words in the first two link cycles were ignored and four locked");
  endtask

  // The reset synchronizer releases on the second link_clk edge, so the words sampled in the first two
  // edges after link_rst_n rises must not count as commas. Comma words go out during the reset and for
  // commas_after words after it, at the boundary of the stream that follows the filler.
  task automatic release_check(int commas_after, bit lock_expected);
    int boundary;
    fault_allowed = 1'b1;
    aligned_expected = 1'b0;
    @(posedge link_clk);
    link_rst_n = 1'b0;
    boundary = int'((10 - drive_position % 10) % 10);
    preamble_word = 20'((COMMA_PAIR << boundary) | (COMMA_PAIR >> (20 - boundary)));
    preamble_release = FILLER_WORDS + commas_after;
    preamble_left = FILLER_WORDS + commas_after + 12;
    `WAIT_FOR(preamble_left == 0, 400, "the end of the words around the link reset")
    if (stat_aligned != lock_expected)
      fail($sformatf("%0d comma words after link reset: stat_aligned %0b, expected %0b", commas_after,
                     stat_aligned, lock_expected));
  endtask

  task automatic run_resets();
    int junction;
    junction = int'(words[8]);
    power_up(1'b1, 1'b1, 7);
    wait_locked(4000);
    wait_blocks(2, 3000);

    `WAIT_FOR(out_pos > 100 && out_pos < 400, 2000, "a block in mid-output")
    core_rst_n = 1'b0;
    fault_allowed = 1'b0;
    cycles(11);
    override_release = 1'b1;
    override_deskewed = 1'b1;
    cycles(1);
    core_rst_n = 1'b1;
    cycles(8);
    if (fifo_fault)
      fail("a release in the first cycle after core reset was taken");
    wait_locked(4000);
    wait_blocks(2, 4000);
    $display("resets: core reset in mid-block, quiet during and after, release in its first cycle ignored, relocked");

    `WAIT_FOR(driven_symbols >= junction - 60, 4 * symbol_count, "the link reset point")
    fault_allowed = 1'b1;
    aligned_expected = 1'b0;
    link_rst_n = 1'b0;
    `WAIT_FOR(fifo_fault, 20, "fifo_fault after link reset")
    `WAIT_FOR(!stat_aligned, 20, "stat_aligned to fall after link reset")
    `WAIT_FOR(driven_symbols >= junction + 10, 400, "the end of the link reset")
    @(negedge link_clk);
    link_rst_n = 1'b1;
    @(negedge core_clk);
    if (!fifo_fault || sym_valid || stat_aligned || fifo_marker || fifo_avail)
      fail("first cycle after link reset: fault must hold and outputs stay quiet");
    wait_locked(6000);
    wait_blocks(2, 4000);
    $display("resets: link reset in mid-traffic flushed and faulted, relocked on the retrained link, fault cleared");
    wait_stream_end();
  endtask

  task automatic run_fifo();
    int fill;
    int releases;
    power_up(1'b0, 1'b1, 13);
    wait_locked(4000);
    wait_blocks(1, 3000);

    // overflow
    `WAIT_FOR(head_known && head > 0 && marker_at(head - 1), 4000, "a marker to be released")
    policy = POLICY_NONE;
    fault_allowed = 1'b1;
    `WAIT_FOR(fifo_fault, 200, "fifo_fault on overflow")
    begin
      int next;
      next = head;
      while (!marker_at(next))
        next++;
      if (next - head < 100)
        fail("the next marker is too close to the overflow");
    end
    policy = POLICY_TOP;
    wait_locked(4000);
    wait_blocks(1, 3000);
    $display("fifo: overflow faulted, search dropped to the next marker, fault cleared at relock");

    // held marker dropped by a release
    auto_lock = 1'b0;
    search_request = 1'b1;
    `WAIT_FOR(held_valid, 4000, "a held marker")
    cycles(2);
    fill = held_index;
    manual_release = 1'b1;
    `WAIT_FOR(held_valid && held_index != fill, 4000, "the next held marker")
    auto_lock = 1'b1;
    wait_locked(100);
    wait_blocks(1, 3000);
    $display("fifo: held marker %0d dropped by a release, locked on marker %0d", fill, held_index);

    // fifo_avail rule and underflow, with the link stopped
    policy = POLICY_NONE;
    cycles(20);
    link_running = 1'b0;
    cycles(12);
    policy = POLICY_MANUAL;
    releases = 0;
    while (fifo_avail) begin
      manual_release = 1'b1;
      cycles(8);
      releases++;
      if (releases > 64)
        fail("fifo_avail never fell");
    end
    if (releases == 0)
      fail("fewer than five symbols held when the link stopped");
    for (int i = 0; i < 4; i++) begin
      manual_release = 1'b1;
      cycles(8);
      if (fifo_fault)
        fail($sformatf("release %0d of the last four held symbols faulted", i + 1));
    end
    fault_allowed = 1'b1;
    skip_next_pop = 1'b1;
    manual_release = 1'b1;
    cycles(8);
    if (!fifo_fault)
      fail("a release into the empty FIFO set no fault");
    link_running = 1'b1;
    policy = POLICY_TOP;
    wait_locked(4000);
    wait_blocks(1, 3000);
    $display("fifo: fifo_avail fell with four symbols held after %0d releases, the fifth release underflowed",
             releases);
  endtask

  // marker: a search opened at each place around an enhanced framing sequence
  task automatic run_marker();
    int start;
    int entered;
    int offset;
    power_up(1'b0, 1'b1, 7);
    wait_locked(4000);
    wait_blocks(1, 3000);
    entered = 0;
    for (int i = 0; i < 8; i++) begin
      start = head + 150;
      while (!marker_at(start))
        start++;
      // the head moves on by the release in flight before the partition sees the search
      wait_head(start + i % 5 - 1);
      search_request = 1'b1;
      `WAIT_FOR(!desk_prev, 20, "the search")
      offset = search_head - start;
      wait_locked(4000);
      wait_blocks(1, 3000);
      if (offset > 0 && offset <= 3)
        entered++;
      $display("marker: search from symbol %0d, %0d after a sequence start, marker %0d held", search_head, offset,
               head_at_lock);
    end
    if (entered < 3)
      fail($sformatf("only %0d searches opened inside a BS BF BF BS sequence", entered));

    // Link resets released in 2-symbol steps around a BS BF BF BS, so that the aligner's fourth comma
    // is the closing BS of one sequence in some of them and the opening BS of a later one in others.
    for (int i = 0; i < 8; i++) begin
      start = driven_symbols + 300;
      while (!(marker_at(start) && code_of(start) inside {10'h17c, 10'h283}))
        start++;
      `WAIT_FOR(driven_symbols >= start - 40, 4 * symbol_count, "the link reset point")
      fault_allowed = 1'b1;
      aligned_expected = 1'b0;
      link_rst_n = 1'b0;
      `WAIT_FOR(driven_symbols >= start + 2 * i - 10, 400, "the end of the link reset")
      @(negedge link_clk);
      offset = driven_symbols - start;
      link_rst_n = 1'b1;
      wait_locked(6000);
      wait_blocks(1, 3000);
      $display("marker: link reset released %0d symbols after a sequence start, marker %0d held", offset,
               head_at_lock);
    end

    // Slips inside a sequence after which the aligner moves on a later opening BS that is first in its
    // pair, so that the first pair written at the new boundary holds BF and the closing BS.
    for (int slip = 0; slip < 2; slip++) begin
      start = int'(words[10 + slip][31:0]);
      offset = int'(words[10 + slip][39:32]);
      if (offset == 0)
        fail($sformatf("the marker case has no slip %0d", slip));
      if (drive_position >= 10 * longint'(start))
        fail($sformatf("the stream passed slip point %0d before the run reached it", start));
      slip_at = 10 * longint'(start);
      slip_bits = offset;
      slip_pending = 1'b1;
      `WAIT_FOR(!slip_pending, 4 * symbol_count, "the slip")
      garbled = 1'b1;
      lfsr_unknown = 1'b1;
      fault_allowed = 1'b1;
      aligned_expected = 1'b0;
      `WAIT_FOR(!desk_prev, 4000, "the deskew to drop after the slip")
      wait_locked(4000);
      wait_blocks(1, 3000);
      $display("marker: slip of %0d bits inside the sequence at symbol %0d, marker %0d held", offset, start - 1,
               head_at_lock);
    end
  endtask

  task automatic run_fec_switch();
    int flips;
    power_up(1'b1, 1'b1, 17);
    wait_locked(4000);
    flips = 0;
    for (int i = 0; i < 6; i++)
      if (words[2 + i] != 0) begin
        wait_head(int'(words[2 + i]));
        @(negedge core_clk);
        fec_setting = !fec_setting;
        flips++;
      end
    wait_stream_end();
    $display("fec_switch: %0d switches of cfg_fec_en, %0d FEC blocks and %0d plain blocks in order", flips,
             blocks_fec, blocks_off);
    if (blocks_off < 4 || blocks_fec < 6)
      fail("too few blocks in one of the modes");
  endtask

  // Each flip is made in the cycle in which the head reaches its index, so a fall during a hunt drops that
  // symbol or none.
  task automatic run_fec_resume();
    int flips;
    power_up(1'b1, 1'b0, 13);
    wait_locked(4000);
    flips = 0;
    for (int i = 2; i < HEADER && words[i] != 0; i++) begin
      wait_head(int'(words[i]));
      fec_setting = !fec_setting;
      flips++;
    end
    wait_stream_end();
    $display("fec_resume: %0d switches of cfg_fec_en, %0d FEC blocks and %0d plain blocks, %0d blocks after a hunt",
             flips, blocks_fec, blocks_off, resumed_blocks);
    $display("fec_resume: the disparity changed across the symbols dropped before %0d of them", resumed_turns);
    if (resumed_blocks < 6 || resumed_turns < 4)
      fail("too few blocks after a hunt, or too few with a change of disparity");
  endtask

  task automatic run_relock();
    power_up(1'b1, 1'b0, 5);
    wait_locked(4000);
    wait_blocks(1, 3000);
    for (int i = 0; i < 32; i++) begin
      search_request = 1'b1;
      `WAIT_FOR(!desk_prev, 20, "the search")
      wait_locked(4000);
      `WAIT_FOR(queue_count > 0 && out_pos >= 8, 4000, "the first symbols after the relock")
    end
    $display("relock: 32 relocks with FEC on, %0d of %0d locks led by neutral symbols, then positive disparity",
             neutral_locks, locks);
    if (neutral_locks < 12)
      fail("fewer than 12 locks were led by neutral symbols");
  endtask

  task automatic run_disparity();
    int scrambled_blocks;
    power_up(1'b0, 1'b1, 9);
    wait_locked(4000);
    wait_blocks(3, 6000);
    cfg_scramble_en = 1'b0;
    wait_blocks(3, 6000);
    cfg_scramble_en = 1'b1;
    wait_stream_end();
    $display("disparity: descrambler on, bypassed, on again; SR reset the LFSR %0d times", sr_seen);
    if (code_errors < 16 || disparity_errors < 16 || sr_seen < 3)
      fail("too few code errors, disparity errors or SR symbols reached the output");
  endtask

  initial begin : scenario
    string path;
    real period;
    for (int i = 0; i < WORDS; i++) begin
      words[i] = 40'h0;
      sent_at[i] = 1.0e12;
    end
    for (int c = 0; c < 5; c++)
      lfsr[c] = 16'hffff;
    for (int interleave = 0; interleave < 2; interleave++) begin
      for (int position = 0; position < 254; position++) begin
        covered_single[interleave][position] = 1'b0;
        covered_double[interleave][position] = 1'b0;
      end
      for (int count = 0; count < 4; count++)
        codewords_by_errors[interleave][count] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;

    path = test_name == "saturate" ? "workload" : test_name;
    $readmemh({"tests/cases/lane/", path, ".hex"}, words);
    $readmemh("tests/cases/lane/decode_8b10b.hex", decode_table);
    $readmemh("tests/cases/lane/scrambler_keys.hex", model_keys);
    symbol_count = int'(words[0]);
    stream_scrambled = words[1][0];
    if (symbol_count <= 0 || symbol_count > WORDS - HEADER)
      fail($sformatf("no stream for test %0s", test_name));
    begin
      logic [15:0] state;
      logic [7:0] key;
      state = 16'hffff;
      for (int i = 0; i < 32; i++) begin
        state = lfsr_step(state, key);
        if (key != model_keys[i])
          fail($sformatf("bench LFSR key byte %0d is %02h, the model gives %02h", i, key, model_keys[i]));
      end
    end

    case (test_name)
      "workload": run_workload();
      "saturate": run_saturate();
      "fec_errors": run_fec_errors();
      "latency": run_latency();
      "align": run_align();
      "resets": run_resets();
      "fifo": run_fifo();
      "fec_switch": run_fec_switch();
      "disparity": run_disparity();
      "marker": run_marker();
      "fec_resume": run_fec_resume();
      "relock": run_relock();
      default: fail("unknown test");
    endcase
    pass();
  end

  initial begin : watchdog
    #(200000.0);
    fail("watchdog");
  end

endmodule
