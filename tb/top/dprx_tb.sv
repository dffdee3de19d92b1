`timescale 1ns/1ps

module dprx_tb;

  localparam int MAX_WORDS = 65536;
  localparam int MAX_ENTRIES = 16384;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_LINES = 512;
  localparam int MAX_MARKS = 32;
  localparam int MAX_CHECKS = 64;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_MASK = 12'h010;
  localparam logic [11:0] REG_COUNTERS = 12'h020;
  localparam logic [11:0] REG_MSA = 12'h080;
  localparam logic [11:0] REG_MSA_MISC = 12'h0A8;
  localparam logic [31:0] ID_VALUE = 32'h44505831;
  localparam logic [31:0] CTRL_RESET = 32'h00000022;

  localparam int RECORD_WORDS = 8'h01;
  localparam int RECORD_ENTRIES = 8'h02;
  localparam int RECORD_CTRL = 8'h03;
  localparam int RECORD_MARK = 8'h04;
  localparam int RECORD_LINE = 8'h05;
  localparam int RECORD_LINE_MSA = 8'h06;
  localparam int RECORD_LINE_TIMING = 8'h07;
  localparam int RECORD_REGISTER = 8'h08;
  localparam int RECORD_MASK = 8'h09;
  localparam int RECORD_CTRL_AT = 8'h0A;
  localparam int RECORD_WINDOW = 8'h0B;
  localparam int RECORD_BURST = 8'h0C;

  localparam string CASE_FILES [3] = '{".link.hex", ".pixels.hex", ".info.hex"};
  localparam int MARK_CLEAR = 1;
  localparam logic [19:0] IDLE_WORD = 20'h55555;

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  localparam logic [3:0] FLAG_FRAME_START = 4'b0001;

  // run settings
  string test_name = "workload";
  string case_dir = "tests/cases/top";
  real core_period = 0.9434;
  real apb_period = 10.0;
  real link_period [4] = '{2.4691, 2.4691, 2.4691, 2.4691};
  real link_phase [4] = '{0.0, 0.37, 0.81, 1.53};

  // clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  bit clocks_on = 1'b0;
  bit [3:0] link_clock_on = 4'b1111;
  longint core_cycle = 0;

  initial begin
    real target;
    longint edges;
    edges = 0;
    wait (clocks_on);
    forever begin
      edges++;
      target = edges * core_period / 2.0;
      #(target - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    real target;
    longint edges;
    edges = 0;
    wait (clocks_on);
    forever begin
      edges++;
      target = 0.25 + edges * apb_period / 2.0;
      #(target - $realtime);
      apb_clk = ~apb_clk;
    end
  end

  // a dropped link clock stops at the port while its lane's words run on, as when the PHY loses lock
  logic [3:0] lane_clock = 4'b0000;
  bit [3:0] link_drop = 4'b0000;
  wire [3:0] link_clk = lane_clock & ~link_drop;

  for (genvar lane = 0; lane < 4; lane++) begin : g_clock
    initial begin
      real target;
      longint edges;
      edges = 0;
      wait (clocks_on);
      forever begin
        edges++;
        target = link_phase[lane] + edges * link_period[lane] / 2.0;
        #(target - $realtime);
        if (link_clock_on[lane] || lane_clock[lane])
          lane_clock[lane] = ~lane_clock[lane];
      end
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // design
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  bit [3:0] link_hold = 4'b1111;
  wire [3:0] link_rst_n;
  wire [19:0] link_data [4];
  logic pix_ready = 1'b0;
  wire pix_valid;
  wire [59:0] pix_data;
  wire [3:0] pix_flags;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h000;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [37:0] scan_out;

  dprx dut (
    .link_clk0(link_clk[0]),
    .link_clk1(link_clk[1]),
    .link_clk2(link_clk[2]),
    .link_clk3(link_clk[3]),
    .link_rst_n0(link_rst_n[0]),
    .link_rst_n1(link_rst_n[1]),
    .link_rst_n2(link_rst_n[2]),
    .link_rst_n3(link_rst_n[3]),
    .link_data0(link_data[0]),
    .link_data1(link_data[1]),
    .link_data2(link_data[2]),
    .link_data3(link_data[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_flags(pix_flags),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(38'h0),
    .scan_out(scan_out)
  );

  // case data
  logic [95:0] link_words [MAX_WORDS];
  logic [63:0] expected [MAX_ENTRIES];
  logic [63:0] records [MAX_RECORDS];
  int word_count = 0;
  int entry_count = 0;
  logic [31:0] case_ctrl = CTRL_RESET;

  int line_count = 0;
  int line_entry [MAX_LINES];
  int line_entries [MAX_LINES];
  int line_word [MAX_LINES];
  int line_mvid [MAX_LINES];
  int line_nvid [MAX_LINES];
  int line_htotal [MAX_LINES];
  int line_hwidth [MAX_LINES];

  int mark_count = 0;
  int mark_id [MAX_MARKS];
  int mark_word [MAX_MARKS];
  bit mark_done [MAX_MARKS];
  int ctrl_at_id [MAX_MARKS];
  logic [31:0] ctrl_at_value [MAX_MARKS];
  int ctrl_at_count = 0;

  int check_count = 0;
  logic [11:0] check_address [MAX_CHECKS];
  logic [31:0] check_value [MAX_CHECKS];
  logic [31:0] check_mask [MAX_CHECKS];
  int window_first_line = -1;
  int window_last_line = -1;
  int burst_index = -1;
  int burst_words = 0;
  logic [19:0] burst_word = 20'h0;

  bit failed = 1'b0;
  bit checking = 1'b0;
  bit reviewing = 1'b0;
  bit case_failed = 1'b0;

  // In the review run a failure ends only its case. The caller returns, and the review stops the case's
  // processes once this one waits.
  task automatic fail(string reason);
    if (!failed && !case_failed)
      $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, reason, core_cycle, $realtime);
    if (reviewing) begin
      case_failed = 1'b1;
      checking = 1'b0;
      return;
    end
    failed = 1'b1;
    $finish;
    // the time step runs on after $finish, so park this process to keep it from printing a pass
    forever #1000;
  endtask

  task automatic load_case(string name);
    logic [31:0] mask;
    int kind;
    int file;
    foreach (CASE_FILES[i]) begin
      file = $fopen({case_dir, "/", name, CASE_FILES[i]}, "r");
      if (file == 0)
        fail($sformatf("case file %s/%s%s is missing", case_dir, name, CASE_FILES[i]));
      $fclose(file);
    end
    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = 64'h0;
    word_count = 0;
    entry_count = 0;
    case_ctrl = CTRL_RESET;
    line_count = 0;
    mark_count = 0;
    ctrl_at_count = 0;
    check_count = 0;
    window_first_line = -1;
    window_last_line = -1;
    burst_index = -1;
    burst_words = 0;
    $readmemh({case_dir, "/", name, ".link.hex"}, link_words);
    $readmemh({case_dir, "/", name, ".pixels.hex"}, expected);
    $readmemh({case_dir, "/", name, ".info.hex"}, records);
    mask = 32'hFFFFFFFF;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      kind = int'(records[i][63:56]);
      case (kind)
        0: break;
        RECORD_WORDS: word_count = int'(records[i][31:0]);
        RECORD_ENTRIES: entry_count = int'(records[i][31:0]);
        RECORD_CTRL: case_ctrl = records[i][31:0];
        RECORD_MARK: begin
          mark_id[mark_count] = int'(records[i][55:48]);
          mark_word[mark_count] = int'(records[i][31:0]);
          mark_done[mark_count] = 1'b0;
          mark_count++;
        end
        RECORD_LINE: begin
          line_entry[line_count] = int'(records[i][55:32]);
          line_word[line_count] = int'(records[i][31:0]);
        end
        RECORD_LINE_MSA: begin
          line_mvid[line_count] = int'(records[i][47:24]);
          line_nvid[line_count] = int'(records[i][23:0]);
        end
        RECORD_LINE_TIMING: begin
          line_entries[line_count] = int'(records[i][47:32]);
          line_htotal[line_count] = int'(records[i][31:16]);
          line_hwidth[line_count] = int'(records[i][15:0]);
          line_count++;
        end
        RECORD_MASK: mask = records[i][31:0];
        RECORD_REGISTER: begin
          check_address[check_count] = records[i][43:32];
          check_value[check_count] = records[i][31:0];
          check_mask[check_count] = mask;
          check_count++;
          mask = 32'hFFFFFFFF;
        end
        RECORD_CTRL_AT: begin
          ctrl_at_id[ctrl_at_count] = int'(records[i][55:48]);
          ctrl_at_value[ctrl_at_count] = records[i][31:0];
          ctrl_at_count++;
        end
        RECORD_WINDOW: begin
          window_first_line = int'(records[i][47:24]);
          window_last_line = int'(records[i][23:0]);
        end
        RECORD_BURST: begin
          burst_word = records[i][51:32];
          burst_words = int'(records[i][31:16]);
          burst_index = int'(records[i][15:0]);
        end
        default: fail($sformatf("record %0d of kind %0d is not understood", i, kind));
      endcase
    end
    if (word_count <= 0 || word_count > MAX_WORDS || entry_count <= 0 || entry_count > MAX_ENTRIES)
      fail($sformatf("case %s is missing or too large (%0d words, %0d entries)", name, word_count, entry_count));
    if (line_count == 0 || line_entry[line_count - 1] + line_entries[line_count - 1] != entry_count)
      fail($sformatf("case %s: line records do not cover the %0d entries", name, entry_count));
  endtask

  // link lanes
  bit stream_on = 1'b0;
  wire [3:0] lane_done;
  int word_cycle [MAX_WORDS];

  // link words, and the burst that a record repeats on every lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_link
    int word_index = 0;
    int burst_sent = 0;
    bit running = 1'b1;
    bit done = 1'b0;
    logic [19:0] data = 20'h0;
    always @(posedge lane_clock[lane]) begin
      if (stream_on && word_index == burst_index && burst_sent < burst_words) begin
        data <= burst_word;
        running <= 1'b1;
        burst_sent <= burst_sent + 1;
      end else if (stream_on && word_index < word_count) begin
        data <= link_words[word_index][24 * lane +: 20];
        running <= link_words[word_index][24 * lane + 20];
        if (lane == 0)
          word_cycle[word_index] <= int'(core_cycle);
        word_index <= word_index + 1;
      end else if (stream_on) begin
        data <= IDLE_WORD;
        done <= 1'b1;
      end else begin
        word_index <= 0;
        burst_sent <= 0;
        done <= 1'b0;
      end
    end
    assign link_data[lane] = data;
    assign link_rst_n[lane] = running && !link_hold[lane];
    assign lane_done[lane] = done;
  end

  // pixel ready
  int ready_mode = READY_HIGH;
  int ready_percent = 50;

  always @(posedge core_clk) begin
    case (ready_mode)
      READY_HIGH: pix_ready <= 1'b1;
      READY_TOGGLE: pix_ready <= !pix_ready;
      READY_RANDOM: pix_ready <= ($urandom_range(99) < ready_percent);
      default: pix_ready <= 1'b0;
    endcase
  end

  // pixel checker
  int next_entry = 0;
  int received = 0;
  int entry_cycle [MAX_ENTRIES];
  bit window_open = 1'b0;
  bit window_resynced = 1'b0;
  bit window_auto_close = 1'b1;
  bit require_frame_start = 1'b0;
  int window_unmatched_limit = 0;
  int window_skip_limit = 0;
  int window_matches = 0;
  int window_skipped = 0;
  int window_unmatched = 0;
  int skipped = 0;
  int unmatched = 0;
  int windows = 0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_entry = 64'h0;
  int reset_edges = 0;
  bit discard_expected = 1'b0;
  int stall_entry = -1;
  int stored_entries = -1;
  int discarded_entries = -1;
  int run_length = 0;
  int longest_run = 0;
  longint last_transfer = -10;

  function automatic bit same_entry(logic [63:0] got, logic [63:0] want, bit ignore_frame_start);
    logic [63:0] mask;
    mask = ignore_frame_start ? ~(64'(FLAG_FRAME_START) << 60) : ~64'h0;
    return (got & mask) == (want & mask);
  endfunction

  function automatic string entry_text(logic [63:0] entry);
    return $sformatf("flags %b data %h", entry[63:60], entry[59:0]);
  endfunction

  task automatic open_window(int skip_limit, int unmatched_limit, bit auto_close = 1'b1);
    window_open = 1'b1;
    window_auto_close = auto_close;
    window_resynced = 1'b0;
    window_skip_limit = skip_limit;
    window_unmatched_limit = unmatched_limit;
    window_matches = 0;
    window_skipped = 0;
    window_unmatched = 0;
    windows++;
  endtask

  task automatic close_window();
    if (window_open)
      $display("%s: disturbance window %0d closed at entry %0d, core cycle %0d, with %0d entries skipped and %0d unmatched",
               test_name, windows, next_entry, core_cycle, window_skipped, window_unmatched);
    window_open = 1'b0;
  endtask

  task automatic take_entry(logic [63:0] got);
    int found;
    received++;
    if (require_frame_start) begin
      if (!got[60])
        fail($sformatf("entry before the first frame start after core reset: %s", entry_text(got)));
      require_frame_start = 1'b0;
    end
    if (next_entry < entry_count && same_entry(got, expected[next_entry], 1'b0)) begin
      entry_cycle[next_entry] = int'(core_cycle);
      next_entry++;
      window_matches++;
      if (window_open && window_auto_close && window_resynced && window_matches >= 16)
        close_window();
      return;
    end
    if (discard_expected) begin
      resume_at_frame(got);
      return;
    end
    if (!window_open) begin
      if (next_entry >= entry_count)
        fail($sformatf("entry after the last expected one: %s", entry_text(got)));
      fail($sformatf("entry %0d: got %s, expected %s", next_entry, entry_text(got), entry_text(expected[next_entry])));
    end
    window_resynced = 1'b1;
    window_matches = 0;
    found = -1;
    for (int k = next_entry + 1; k < entry_count && found < 0; k++)
      if (same_entry(got, expected[k], 1'b1))
        found = k;
    if (found < 0) begin
      unmatched++;
      window_unmatched++;
      if (window_unmatched > window_unmatched_limit)
        fail($sformatf("%0d entries belong to no line of the stream, at most %0d allowed; last %s",
                       window_unmatched, window_unmatched_limit, entry_text(got)));
      return;
    end
    for (int k = next_entry; k < found; k++)
      entry_cycle[k] = -1;
    skipped += found - next_entry;
    window_skipped += found - next_entry;
    if (window_skipped > window_skip_limit)
      fail($sformatf("%0d entries lost from entry %0d on around a disturbance, at most %0d allowed",
                     window_skipped, next_entry, window_skip_limit));
    entry_cycle[found] = int'(core_cycle);
    next_entry = found + 1;
    window_matches = 1;
  endtask

  // after an overflow the stream must go on exactly at the next frame start
  task automatic resume_at_frame(logic [63:0] got);
    int resume;
    resume = next_entry;
    while (resume < entry_count && !expected[resume][60])
      resume++;
    discard_expected = 1'b0;
    stored_entries = next_entry - stall_entry;
    discarded_entries = resume - next_entry;
    if (resume >= entry_count || got !== expected[resume])
      fail($sformatf("after %0d entries from the stall, entry %0d was followed by %s, not by the frame start of entry %0d (%s)",
                     stored_entries, next_entry - 1, entry_text(got), resume,
                     resume < entry_count ? entry_text(expected[resume]) : "none left"));
    if (stored_entries < 512 || stored_entries > 516)
      fail($sformatf("%0d entries left between the stall and the first discarded one, where the FIFO and the output stage hold 512 to 516",
                     stored_entries));
    for (int k = next_entry; k < resume; k++)
      entry_cycle[k] = -1;
    skipped += discarded_entries;
    entry_cycle[resume] = int'(core_cycle);
    next_entry = resume + 1;
  endtask

  // reset synchronizers assert at once, so the output flops clear on the first edge and show it at the second
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
      hold_pending = 1'b0;
      run_length = 0;
      if (checking && reset_edges >= 2 && pix_valid !== 1'b0)
        fail("pix_valid is not 0 during core reset");
    end else begin
      reset_edges = 0;
      if (checking && pix_valid === 1'bx)
        fail("pix_valid is unknown");
      if (checking && hold_pending && (pix_valid !== 1'b1 || {pix_flags, pix_data} !== hold_entry))
        fail("pix_valid, pix_data or pix_flags changed while pix_ready was 0");
      hold_pending = pix_valid && !pix_ready;
      hold_entry = {pix_flags, pix_data};
      if (checking && pix_valid && pix_ready) begin
        take_entry({pix_flags, pix_data});
        run_length = (last_transfer == core_cycle - 1) ? run_length + 1 : 1;
        if (run_length > longest_run)
          longest_run = run_length;
        last_transfer = core_cycle;
      end
    end
  end

  // apb master
  int apb_ticket = 0;
  int apb_serving = 0;
  int apb_min_cycles = 1000;
  int apb_max_cycles = 0;
  int apb_accesses = 0;
  int irq_reset_edges = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      irq_reset_edges++;
      if (irq_reset_edges >= 2 && apb_pready !== 1'b0)
        fail("apb_pready is not 0 during APB reset");
      if (irq_reset_edges >= 2 && irq !== 1'b0)
        fail("irq is not 0 during APB reset");
    end else begin
      irq_reset_edges = 0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit timed = 1'b1);
    int cycles;
    int ticket;
    ticket = apb_ticket++;
    while (apb_serving != ticket)
      @(posedge apb_clk);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    cycles = 1;
    forever begin
      @(posedge apb_clk);
      cycles++;
      if (apb_pready === 1'b1)
        break;
      if (cycles > 40)
        fail($sformatf("APB %s of 0x%03h got no apb_pready in 40 cycles", write ? "write" : "read", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_serving++;
    apb_accesses++;
    if ($isunknown(read_data) || $isunknown(error))
      fail($sformatf("APB access to 0x%03h returned unknown data or error", address));
    if (timed && !error) begin
      if (cycles < apb_min_cycles)
        apb_min_cycles = cycles;
      if (cycles > apb_max_cycles)
        apb_max_cycles = cycles;
      if (cycles < 5 || cycles > 8)
        fail($sformatf("APB access to 0x%03h took %0d cycles, outside 5 to 8", address, cycles));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    apb_access(1'b1, address, value, ignored, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h ended with PSLVERR", value, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, 32'h0, value, error);
    if (error)
      fail($sformatf("read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] got;
    read_register(address, got);
    if ((got & mask) !== (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, got, value, mask));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] value = 32'h0);
    logic [31:0] got;
    bit error;
    apb_access(write, address, value, got, error, 1'b0);
    if (!error || got !== 32'h0)
      fail($sformatf("%s of 0x%03h gave PSLVERR %0b and data 0x%08h, expected 1 and 0",
                     write ? "write" : "read", address, error, got));
  endtask

  // Each setup phase follows the cycle in which the previous transfer completed, so the request waits
  // for the acknowledge of the last one to fall and the access phase takes one cycle more.
  task automatic apb_back_to_back();
    logic [11:0] address [6] = '{REG_ID, REG_CTRL, REG_IRQ_MASK, REG_IRQ_MASK, REG_IRQ_MASK, REG_IRQ_MASK};
    bit write [6] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    logic [31:0] data [6] = '{ID_VALUE, CTRL_RESET, 32'h2A, 32'h2A, 32'h0, 32'h0};
    int ticket;
    int cycles;
    ticket = apb_ticket++;
    while (apb_serving != ticket)
      @(posedge apb_clk);
    @(posedge apb_clk);
    for (int i = 0; i < 6; i++) begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= write[i];
      apb_paddr <= address[i];
      apb_pwdata <= data[i];
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      cycles = 0;
      do begin
        @(posedge apb_clk);
        cycles++;
        if (cycles > 40)
          fail($sformatf("back-to-back transfer %0d got no apb_pready in 40 cycles", i));
      end while (apb_pready !== 1'b1);
      if (apb_pslverr !== 1'b0 || (!write[i] && apb_prdata !== data[i]))
        fail($sformatf("back-to-back transfer %0d to 0x%03h: PSLVERR %0b data 0x%08h", i, address[i], apb_pslverr,
                       apb_prdata));
      if (cycles != (i == 0 ? 4 : 5))
        fail($sformatf("back-to-back transfer %0d took %0d access cycles, expected %0d", i, cycles, i == 0 ? 4 : 5));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_serving++;
    apb_accesses += 6;
  endtask

  task automatic wait_irq(bit level, string reason);
    for (int i = 0; i < 12; i++) begin
      @(posedge apb_clk);
      if (irq === level)
        return;
    end
    fail($sformatf("irq is not %0b within 12 APB cycles %s", level, reason));
  endtask

  task automatic clear_counters();
    for (int lane = 0; lane < 4; lane++)
      for (int counter = 0; counter < 4; counter++)
        write_register(REG_COUNTERS + 12'(16 * lane + 4 * counter), 32'h0);
    write_register(REG_IRQ_STATUS, 32'h3F);
  endtask

  // resets and start
  task automatic reset_all();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    link_hold = 4'b1111;
    clocks_on = 1'b1;
    repeat (4) @(posedge apb_clk);
    link_hold = 4'b0000;
    apb_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic start_stream();
    checking = 1'b1;
    stream_on = 1'b1;
    fork
      watch_marks();
    join_none
  endtask

  // marks
  task automatic on_mark(int id);
    for (int i = 0; i < ctrl_at_count; i++)
      if (ctrl_at_id[i] == id) begin
        write_register(REG_CTRL, ctrl_at_value[i]);
        return;
      end
    if (id == MARK_CLEAR) begin
      clear_counters();
      return;
    end
    case (test_name)
      "resets": resets_mark(id);
      "apb": apb_mark(id);
      "skew": skew_mark(id);
      "block_skew", "enhanced": relock_mark(id);
      "overflow": overflow_mark(id);
      "pm_hunt": pm_hunt_mark(id);
      "slip_relock": slip_relock_mark(id);
      "lag": lag_mark(id);
      default: fail($sformatf("mark %0d has no action in this run", id));
    endcase
  endtask

  task automatic watch_marks();
    forever begin
      @(posedge core_clk);
      for (int i = 0; i < mark_count; i++)
        if (!mark_done[i] && g_link[0].word_index >= mark_word[i]) begin
          mark_done[i] = 1'b1;
          fork
            automatic int id = mark_id[i];
            on_mark(id);
          join_none
        end
    end
  endtask

  // end of stream
  task automatic finish_stream(int drain_cycles = 30000);
    longint start;
    wait (lane_done == 4'b1111);
    repeat (8) @(posedge lane_clock[0]);
    link_clock_on = 4'b0000;
    start = core_cycle;
    while (next_entry < entry_count) begin
      @(posedge core_clk);
      if (core_cycle - start > drain_cycles)
        fail($sformatf("only %0d of %0d entries arrived (%0d skipped, %0d received)",
                       next_entry, entry_count, skipped, received));
    end
    repeat (400) @(posedge core_clk);
    for (int i = 0; i < mark_count; i++)
      if (!mark_done[i])
        fail($sformatf("mark %0d was never reached", mark_id[i]));
  endtask

  task automatic check_records();
    for (int i = 0; i < check_count; i++)
      expect_register(check_address[i], check_value[i], check_mask[i]);
  endtask

  task automatic report_pixels();
    $display("%s: %0d entries in %0d lines checked in order against the model, %0d received, %0d skipped and %0d unmatched in %0d disturbance windows",
             test_name, next_entry - skipped, line_count, received, skipped, unmatched, windows);
    $display("%s: %0d link words a lane, %0d registers compared at the end, APB accesses %0d (%0d to %0d cycles)",
             test_name, word_count, check_count, apb_accesses, apb_min_cycles, apb_max_cycles);
  endtask

  task automatic run_stream(int drain_cycles = 30000);
    reset_all();
    write_register(REG_CTRL, case_ctrl);
    start_stream();
    finish_stream(drain_cycles);
    check_records();
  endtask

  // workload
  task automatic test_workload();
    longint first;
    run_stream();
    $display("workload: HBR3, 4 lanes, FEC on, scrambled, 8 bpc, five frames, corrected errors in pixel bytes; counters, STATUS, IRQ_STATUS and MSA registers as the model gives");
    first = entry_cycle[0];
    $display("FIGURE traffic_start_ns %0d", int'(first * core_period));
    $display("FIGURE traffic_end_ns %0d", int'(entry_cycle[entry_count - 1] * core_period));
  endtask

  // saturate
  task automatic test_saturate();
    int first_entry;
    int last_entry;
    int first_word;
    int last_word;
    int window;
    int offered;
    int measured;
    int drift;
    real figure;
    for (int lane = 0; lane < 4; lane++)
      link_period[lane] = 2.0 * core_period;
    run_stream();
    if (window_first_line < 0 || window_last_line >= line_count || window_last_line <= window_first_line)
      fail("saturate case has no valid window record");
    first_entry = line_entry[window_first_line];
    last_entry = line_entry[window_last_line];
    first_word = line_word[window_first_line];
    last_word = line_word[window_last_line];
    if (entry_cycle[first_entry] < 0 || entry_cycle[last_entry] < 0)
      fail("window lines were not received");
    window = 2 * (last_word - first_word);
    offered = 2 * (last_word - first_word);
    measured = word_cycle[last_word] - word_cycle[first_word];
    drift = (entry_cycle[last_entry] - word_cycle[last_word]) - (entry_cycle[first_entry] - word_cycle[first_word]);
    if (window < 2000)
      fail($sformatf("window of %0d core cycles is shorter than 2000", window));
    if (measured < window - 1 || measured > window + 1)
      fail($sformatf("link words of the window span %0d core cycles, not %0d", measured, window));
    if (drift > 2 || drift < -2)
      fail($sformatf("latency from link to pixel port moved by %0d cycles over the window, so the FIFOs are not steady", drift));
    figure = real'(offered - (drift > 0 ? drift : 0)) / real'(window);
    $display("saturate: lines %0d to %0d, link words %0d to %0d, %0d core cycles, %0d symbols offered a lane, latency drift %0d cycles",
             window_first_line, window_last_line, first_word, last_word, window, offered, drift);
    $display("FIGURE lane_symbols_per_cycle %0.4f", figure);
  endtask

  // pacing
  task automatic check_line_time(int line, real rate, real jitter);
    real ratio;
    real low;
    real high;
    int first;
    int last;
    int duration;
    int need;
    first = line_entry[line];
    last = first + line_entries[line] - 1;
    if (entry_cycle[first] < 0 || entry_cycle[last] < 0)
      fail($sformatf("line %0d was not received whole", line));
    ratio = real'(line_mvid[line]) / real'(line_nvid[line]);
    need = line_hwidth[line] - (expected[first][63] ? 2 : 1);
    duration = entry_cycle[last] - entry_cycle[first];
    low = ((need - 3) / ratio - jitter) / rate;
    high = ((need + 3) / ratio + jitter) / rate + 2.0;
    $display("%s: line %0d, M/N %0.4f, %0d pixels after the first entry in %0d cycles, credits allow %0.1f to %0.1f",
             test_name, line, ratio, need, duration, low, high);
    if (duration < low)
      fail($sformatf("line %0d left in %0d cycles, before its credits existed (%0.1f)", line, duration, low));
    if (duration > high)
      fail($sformatf("line %0d took %0d cycles, longer than its credits allow (%0.1f)", line, duration, high));
  endtask

  task automatic test_pacing();
    real rate;
    real ratio;
    real low;
    real high;
    real jitter;
    int last;
    int duration;
    int need;
    int checked;
    jitter = 10.0;
    rate = 2.0 * core_period / link_period[0];
    run_stream(60000);
    checked = 0;
    for (int line = 0; line < line_count; line++) begin
      check_line_time(line, rate, jitter);
      last = line_entry[line] + line_entries[line] - 1;
      ratio = real'(line_mvid[line]) / real'(line_nvid[line]);
      checked++;
      if (line + 1 < line_count && line_entry[line + 1] == last + 1 && !expected[last + 1][60]) begin
        need = line_htotal[line] - line_hwidth[line] + (expected[last + 1][63] ? 2 : 1);
        duration = entry_cycle[last + 1] - entry_cycle[last];
        low = ((need - 3) / ratio - jitter) / rate;
        high = ((need + 3) / ratio + jitter) / rate + 3.0;
        $display("%s: blank after line %0d, %0d positions and the first entry in %0d cycles, credits allow %0.1f to %0.1f",
                 test_name, line, need, duration, low, high);
        if (duration < low || duration > high)
          fail($sformatf("blanking after line %0d took %0d cycles, outside %0.1f to %0.1f", line, duration, low, high));
        checked++;
      end
    end
    $display("%s: %0d line and blanking durations within the credits of M/N", test_name, checked);
  endtask

  // wide_mn
  // The pacing case's rates with Mvid and Nvid near the top of their 24-bit range; the MSA registers at
  // the end show Mvid 0xFFFFFF.
  task automatic test_wide_mn();
    test_pacing();
    $display("wide_mn: Mvid/Nvid 0x%06h/0x%06h, then 0x%06h/0x%06h", line_mvid[0], line_nvid[0],
             line_mvid[line_count - 1], line_nvid[line_count - 1]);
  endtask

  // ready
  task automatic test_ready();
    int burst;
    reset_all();
    write_register(REG_CTRL, case_ctrl);
    start_stream();
    fork
      begin
        wait (next_entry >= line_entry[0]);
        ready_mode = READY_TOGGLE;
        wait (next_entry >= line_entry[2]);
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        wait (next_entry >= line_entry[4]);
        ready_mode = READY_LOW;
        repeat (400) @(posedge core_clk);
        longest_run = 0;
        ready_mode = READY_HIGH;
        wait (next_entry >= line_entry[5]);
        burst = longest_run;
        ready_mode = READY_RANDOM;
        ready_percent = 80;
      end
    join_none
    finish_stream();
    check_records();
    $display("ready: longest run of back-to-back entries after pix_ready was held low is %0d", burst);
    if (burst < 128)
      fail($sformatf("only %0d entries left back to back after a stall, at least 128 expected", burst));
  endtask

  // resets
  task automatic resets_mark(int id);
    logic [31:0] value;
    bit error;
    case (id)
      2: begin
        wait_irq(1'b1, "for the new MSA before the APB reset");
        @(posedge apb_clk);
        #1 apb_rst_n = 1'b0;
        repeat (5) @(posedge apb_clk);
        #1 apb_rst_n = 1'b1;
        read_register(REG_CTRL, value);
        if (value !== case_ctrl)
          fail($sformatf("CTRL read in the first cycle after APB reset gives 0x%08h", value));
        expect_register(REG_IRQ_MASK, 32'h10);
        wait_irq(1'b1, "after the APB reset");
        $display("resets: APB reset kept CTRL and IRQ_MASK, the first access after it was served, irq returned");
      end
      3: begin
        open_window(600, 48);
        @(posedge link_clk[2]);
        #0.1 link_hold[2] = 1'b1;
        #400;
        @(posedge link_clk[2]);
        #0.1 link_hold[2] = 1'b0;
        read_register(REG_STATUS, value);
        if (value[4] !== 1'b0 || value[10] !== 1'b1 || value[2] !== 1'b0)
          fail($sformatf("STATUS right after the link reset of lane 2 is 0x%08h", value));
        for (int i = 0; i < 200; i++) begin
          read_register(REG_STATUS, value);
          if (value[11:0] == 12'h03F)
            break;
        end
        if (value[11:0] !== 12'h03F)
          fail($sformatf("lanes did not realign after the link reset of lane 2 (STATUS 0x%08h)", value));
        expect_register(REG_IRQ_STATUS, 32'h1, 32'h1);
        write_register(REG_IRQ_STATUS, 32'h1);
        $display("resets: link reset of lane 2 set its fault and dropped lock, lanes realigned at core cycle %0d", core_cycle);
      end
      4: begin
        fork
          begin
            logic [31:0] data;
            bit failed;
            apb_access(1'b0, REG_ID, 32'h0, data, failed, 1'b0);
            if (!failed || data !== 32'h0)
              fail($sformatf("read waiting when core reset came gave PSLVERR %0b data 0x%08h", failed, data));
          end
          begin
            @(posedge apb_clk);
            @(posedge apb_clk);
            #1 core_rst_n = 1'b0;
            open_window(600, 0);
            require_frame_start = 1'b1;
          end
        join
        expect_error(1'b0, REG_ID);
        expect_error(1'b1, REG_CTRL, 32'h0);
        #100;
        @(posedge apb_clk);
        #1 core_rst_n = 1'b1;
        expect_error(1'b0, REG_ID);
        repeat (3) @(posedge apb_clk);
        expect_register(REG_ID, ID_VALUE);
        expect_register(REG_CTRL, CTRL_RESET);
        expect_register(REG_IRQ_MASK, 32'h0);
        write_register(REG_CTRL, case_ctrl);
        $display("resets: core reset ended a waiting access and those during and just after it with PSLVERR, registers reset");
      end
      default: fail($sformatf("mark %0d has no action in resets", id));
    endcase
  endtask

  task automatic test_resets();
    reset_all();
    write_register(REG_CTRL, case_ctrl);
    write_register(REG_IRQ_MASK, 32'h10);
    start_stream();
    finish_stream();
    check_records();
  endtask

  // apb
  task automatic apb_mark(int id);
    case (id)
      3: begin
        open_window(700, 0, 1'b0);
        ready_mode = READY_LOW;
        fork
          begin
            wait (next_entry >= line_entry[window_last_line]);
            close_window();
          end
        join_none
      end
      4: ready_mode = READY_HIGH;
      default: fail($sformatf("mark %0d has no action in apb", id));
    endcase
  endtask

  task automatic test_apb();
    logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h060, 12'h07C, 12'h0AC, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [14] = '{REG_ID, REG_STATUS, 12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094, 12'h098,
                                    12'h09C, 12'h0A0, 12'h0A4, REG_MSA_MISC, 12'h000};
    logic [31:0] value;
    bit [5:0] pending;
    reset_all();

    expect_register(REG_ID, ID_VALUE);
    expect_register(12'h003, ID_VALUE);
    expect_register(REG_CTRL, CTRL_RESET);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_MASK, 32'h0);
    for (int offset = 0; offset < 16; offset++)
      expect_register(REG_COUNTERS + 12'(4 * offset), 32'h0);
    for (int offset = 0; offset <= 10; offset++)
      expect_register(REG_MSA + 12'(4 * offset), 32'h0);
    $display("apb: reset values of all 34 registers read back");

    apb_back_to_back();
    $display("apb: six transfers back to back, the first in 4 access cycles and the others in 5");

    write_register(REG_CTRL, 32'hFFFFFFFF);
    expect_register(REG_CTRL, 32'h00000033);
    write_register(REG_CTRL, 32'h00000011);
    expect_register(REG_CTRL, 32'h00000011);
    write_register(REG_IRQ_MASK, 32'hFFFFFFFF);
    expect_register(REG_IRQ_MASK, 32'h0000003F);
    write_register(REG_IRQ_MASK, 32'h00000015);
    expect_register(REG_IRQ_MASK, 32'h00000015);
    for (int i = 0; i < 14; i++) begin
      read_register(read_only[i], value);
      write_register(read_only[i], ~value);
      expect_register(read_only[i], value);
    end
    write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
    expect_register(REG_IRQ_STATUS, 32'h0);
    for (int i = 0; i < 10; i++) begin
      expect_error(1'b0, unmapped[i]);
      expect_error(1'b1, unmapped[i], 32'hFFFFFFFF);
    end
    expect_register(REG_CTRL, 32'h00000011);
    expect_register(REG_IRQ_MASK, 32'h00000015);
    write_register(REG_IRQ_MASK, 32'h0);
    $display("apb: CTRL and IRQ_MASK written, read-only writes ignored, 10 unmapped addresses gave PSLVERR");

    write_register(REG_CTRL, case_ctrl);
    start_stream();
    finish_stream();
    check_records();
    $display("apb: counters, STATUS, IRQ_STATUS and MSA registers match the model after error injection and overflow");

    read_register(REG_IRQ_STATUS, value);
    pending = value[5:0];
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      write_register(REG_IRQ_MASK, 32'(1) << bit_index);
      if (pending[bit_index]) begin
        wait_irq(1'b1, $sformatf("with IRQ_STATUS bit %0d pending and enabled", bit_index));
      end else begin
        repeat (12) @(posedge apb_clk);
        if (irq !== 1'b0)
          fail($sformatf("irq is 1 with only IRQ_STATUS bit %0d enabled, which is clear", bit_index));
      end
      write_register(REG_IRQ_MASK, 32'h0);
      wait_irq(1'b0, "with IRQ_MASK cleared");
    end
    write_register(REG_IRQ_MASK, 32'h3F);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (!pending[bit_index])
        continue;
      write_register(REG_IRQ_STATUS, 32'(1) << bit_index);
      pending[bit_index] = 1'b0;
      expect_register(REG_IRQ_STATUS, 32'(pending));
      if (bit_index == 3)
        expect_register(REG_STATUS, 32'h0, 32'h80);
      if (pending != 0)
        wait_irq(1'b1, "while other IRQ_STATUS bits are pending");
    end
    wait_irq(1'b0, "after every IRQ_STATUS bit was cleared");
    write_register(REG_IRQ_MASK, 32'h0);
    $display("apb: irq follows IRQ_STATUS and IRQ_MASK bit by bit, W1C clears one bit at a time, overflow clears with bit 3");

    for (int offset = 0; offset < 16; offset++) begin
      read_register(REG_COUNTERS + 12'(4 * offset), value);
      write_register(REG_COUNTERS + 12'(4 * offset), 32'h1234);
      expect_register(REG_COUNTERS + 12'(4 * offset), 32'h0);
    end
    $display("apb: every counter clears on a write");

    @(posedge apb_clk);
    #1 core_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    expect_error(1'b0, REG_ID);
    expect_error(1'b0, REG_MSA);
    expect_error(1'b1, REG_IRQ_MASK, 32'h3F);
    #1 core_rst_n = 1'b1;
    expect_error(1'b0, REG_ID);
    repeat (3) @(posedge apb_clk);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_IRQ_MASK, 32'h0);
    $display("apb: accesses during core reset and in the first cycle after it gave PSLVERR and read 0");
  endtask

  // skew
  task automatic skew_mark(int id);
    logic [31:0] value;
    case (id)
      2: begin
        open_window(0, 64);
        wait_realigned("lane 3 slipped");
        $display("skew: lane 3 slipped, deskew lock dropped and the lanes realigned by core cycle %0d", core_cycle);
        repeat (2000) @(posedge core_clk);
        close_window();
      end
      3: begin
        write_register(REG_IRQ_STATUS, 32'h1);
        open_window(600, 72);
        @(negedge lane_clock[1]);
        link_drop[1] = 1'b1;
        #300;
        @(negedge lane_clock[1]);
        link_drop[1] = 1'b0;
        read_register(REG_STATUS, value);
        if (value[4] !== 1'b0 || value[11:8] != 4'b1101)
          fail($sformatf("STATUS 0x%08h after lane 1 lost its clock, expected no lock and the other lanes' FIFOs overflowed", value));
        wait_realigned("lane 1 lost its clock");
        $display("skew: lane 1 lost its clock for 300 ns, the other lanes overflowed and all realigned by core cycle %0d", core_cycle);
      end
      default: fail($sformatf("mark %0d has no action in skew", id));
    endcase
  endtask

  task automatic wait_realigned(string reason);
    logic [31:0] value;
    for (int i = 0; i < 400; i++) begin
      read_register(REG_IRQ_STATUS, value);
      if (value[0])
        break;
    end
    if (!value[0])
      fail($sformatf("no loss of deskew lock after %s", reason));
    for (int i = 0; i < 400; i++) begin
      read_register(REG_STATUS, value);
      if (value[11:0] == 12'h03F)
        break;
    end
    if (value[11:0] !== 12'h03F)
      fail($sformatf("lanes did not realign after %s (STATUS 0x%08h)", reason, value));
  endtask

  task automatic test_skew();
    run_stream();
    $display("skew: lanes 16 symbols apart locked and stayed in step through a slip in blanking and a lost link clock");
  endtask

  // lanes, formats, fec_switch
  task automatic test_lanes();
    run_stream();
    $display("lanes: a 1-lane and then a 2-lane link, idle lanes first held in link reset and then carrying garbage in mid-traffic");
  endtask

  task automatic test_formats();
    run_stream();
    $display("formats: 6, 8 and 10 bpc at 1, 2 and 4 lanes, an unsupported MSA format in between; IRQ_STATUS shows new MSA and format error");
  endtask

  task automatic test_errors();
    for (int lane = 0; lane < 4; lane++)
      link_period[lane] = 2.0 * core_period;
    run_stream();
    $display("errors: locks on an SR of each disparity, stray controls in active lines, an errored MSA dropped, %0d code errors a lane",
             2 * burst_words);
  endtask

  task automatic test_fec_switch();
    run_stream();
    $display("fec_switch: FEC switched on in blanking and off inside an active line, every counter 0 afterwards");
  endtask

  // blanking
  task automatic test_blanking();
    real rate;
    real ratio;
    real low;
    real high;
    real jitter;
    real spread;
    int first;
    int next;
    int spacing;
    int latency;
    int latency_min;
    int latency_max;
    jitter = 10.0;
    rate = 2.0 * core_period / link_period[0];
    run_stream(60000);
    latency_min = 1 << 30;
    latency_max = -(1 << 30);
    for (int line = 0; line < line_count; line++) begin
      check_line_time(line, rate, jitter);
      first = line_entry[line];
      latency = entry_cycle[first] - word_cycle[line_word[line]];
      $display("blanking: line %0d starts %0d cycles after lane 0 sent its BE%s", line, latency,
               expected[first][60] ? string'(", after vertical blanking") : string'(""));
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (line + 1 < line_count && !expected[line_entry[line + 1]][60]) begin
        next = line_entry[line + 1];
        ratio = real'(line_mvid[line]) / real'(line_nvid[line]);
        spacing = entry_cycle[next] - entry_cycle[first];
        low = ((line_htotal[line] - 3) / ratio - jitter) / rate;
        high = ((line_htotal[line] + 3) / ratio + jitter) / rate + 3.0;
        $display("blanking: line %0d starts %0d cycles after line %0d, Htotal allows %0.1f to %0.1f", line + 1, spacing,
                 line, low, high);
        if (spacing < low || spacing > high)
          fail($sformatf("line %0d started %0d cycles after line %0d, outside the %0d pixel times of Htotal (%0.1f to %0.1f)",
                         line + 1, spacing, line, line_htotal[line], low, high));
      end
    end
    // The lanes hand on whole 508-symbol blocks, one symbol a cycle, so a BE leaves them up to
    // 508 / rate - 508 cycles later or earlier than another, and the lane FIFOs add their swing.
    spread = 508.0 / rate - 508.0 + jitter / rate + 4.0;
    if (latency_max - latency_min > spread)
      fail($sformatf("line starts are not tied to the received lines: %0d to %0d cycles after their BE, at most %0.1f apart",
                     latency_min, latency_max, spread));
    $display("blanking: Htotal %0d and Hwidth %0d, every line starts %0d to %0d cycles after its BE, no entry lost",
             line_htotal[0], line_hwidth[0], latency_min, latency_max);
  endtask

  // block_skew and enhanced, whose lines after each relock are all expected
  task automatic relock_mark(int id);
    wait_realigned($sformatf("the link reset at mark %0d", id));
    write_register(REG_IRQ_STATUS, 32'h1);
    $display("%s: lock lost and regained after the link reset at mark %0d, by core cycle %0d", test_name, id, core_cycle);
  endtask

  task automatic test_block_skew();
    run_stream();
    $display("block_skew: FEC off at HBR3 with lanes 0, 3, 6 and 9 symbols late, every entry in order after four locks");
  endtask

  task automatic test_enhanced();
    run_stream();
    $display("enhanced: BS BF BF BS framing, lanes 2 symbols apart, five link resets of lane 0, pixels in order after each relock");
  endtask

  // overflow
  task automatic overflow_mark(int id);
    logic [31:0] value;
    case (id)
      2: begin
        stall_entry = next_entry;
        ready_mode = READY_LOW;
        discard_expected = 1'b1;
        read_register(REG_STATUS, value);
        if (value[7])
          fail($sformatf("STATUS 0x%08h shows an overflow before the stall", value));
        $display("overflow: pix_ready low from entry %0d at core cycle %0d", stall_entry, core_cycle);
      end
      3: begin
        ready_mode = READY_HIGH;
        wait_irq(1'b1, "with the pixel FIFO overflow enabled in IRQ_MASK");
        expect_register(REG_STATUS, 32'h80, 32'h80);
        $display("overflow: pix_ready high again at core cycle %0d, overflow status and irq set", core_cycle);
      end
      default: fail($sformatf("mark %0d has no action in overflow", id));
    endcase
  endtask

  task automatic test_overflow();
    reset_all();
    write_register(REG_CTRL, case_ctrl);
    write_register(REG_IRQ_MASK, 32'h8);
    start_stream();
    finish_stream();
    check_records();
    if (stored_entries < 0)
      fail("no entry was discarded after the stall");
    $display("overflow: %0d entries stored at the stall left, the next %0d were discarded and the stream went on at the frame start of entry %0d",
             stored_entries, discarded_entries, stall_entry + stored_entries + discarded_entries);
  endtask

  // pm_hunt
  // The window record gives the first line that must come whole. Lines before it may be lost to the
  // realignment, and no entry may come out wrong.
  task automatic pm_hunt_mark(int id);
    if (id != 2)
      fail($sformatf("mark %0d has no action in pm_hunt", id));
    if (window_last_line <= 0 || window_last_line >= line_count)
      fail("pm_hunt case has no valid window record");
    open_window(line_entry[window_last_line], 0);
  endtask

  task automatic test_pm_hunt();
    run_stream();
    $display("pm_hunt: FEC on, lane 2's first PM after the lock damaged; lock lost, lanes realigned and every entry from line %0d on in order",
             window_last_line);
  endtask

  // slip_relock
  task automatic slip_relock_mark(int id);
    if (id != 2)
      fail($sformatf("mark %0d has no action in slip_relock", id));
    if (window_first_line < 0 || window_last_line + 1 >= line_count)
      fail("slip_relock case has no valid window record");
    open_window(line_entry[window_last_line + 1] - line_entry[window_first_line], 0);
    wait_realigned("lane 3 slipped");
    $display("slip_relock: lane 3 slipped, deskew lock dropped and the lanes realigned by core cycle %0d", core_cycle);
  endtask

  task automatic test_slip_relock();
    run_stream();
    $display("slip_relock: enhanced framing, lane 3 slipped and moved on an opening BS; line %0d lost at most and every later entry in order",
             window_first_line);
  endtask

  // bf_disparity
  task automatic test_bf_disparity();
    run_stream();
    $display("bf_disparity: enhanced framing with lane 2's sequences first in their pair and their second BF in RD+, lock never lost, every entry in order");
  endtask

  // neutral_lock
  task automatic test_neutral_lock();
    run_stream();
    $display("neutral_lock: FEC on, every lane's first symbol after the lock neutral with the transmitter at RD+; no disparity error counted");
  endtask

  
  // full_rate
  // pix_ready is low from the first transfer of line 1 for 450 cycles, which fills the FIFO and piles up
  // credits. For 800 cycles from the first transfer after pix_ready rises, pix_valid must be 1 in every
  // cycle. At HBR3 the pacer gains 1.34 credits a cycle and spends 2, so the piled credits end the run
  // of full-rate cycles after about 900.
  localparam int FULL_RATE_STALL = 450;
  localparam int FULL_RATE_WINDOW = 800;

  task automatic test_full_rate();
    int run;
    longint start;
    reset_all();
    write_register(REG_CTRL, case_ctrl);
    start_stream();
    wait (next_entry > line_entry[1]);
    ready_mode = READY_LOW;
    repeat (FULL_RATE_STALL) @(posedge core_clk);
    ready_mode = READY_HIGH;
    wait (pix_ready && pix_valid);
    start = core_cycle;
    run = 0;
    while (run < FULL_RATE_WINDOW) begin
      @(posedge core_clk);
      if (!pix_valid || !pix_ready)
        fail($sformatf("pix_valid %b with pix_ready %b after %0d entries in a row", pix_valid, pix_ready, run));
      if (pix_flags[2])
        fail($sformatf("line 1 ended after %0d entries in a row, inside the window", run));
      run++;
    end
    finish_stream();
    check_records();
    $display("full_rate: %0d entries left in %0d consecutive cycles with pix_ready high, from core cycle %0d",
             run, run, start);
  endtask

  // rounding
  // The source sends 3840x2160 at 24 Hz on HBR3 with Mvid 12,014 for 12,014.93, so the pacer runs slow
  // against the lines it receives. The frame is cut to a few lines, since the pacer works line by line.
  localparam int ROUNDING_FRAME_LINES = 2160;

  task automatic test_rounding();
    real rate;
    real ratio;
    real low;
    real high;
    real jitter;
    real slope;
    real mean_line;
    real mean_latency;
    real spread;
    real lag_pixels;
    real limit;
    int first;
    int next;
    int spacing;
    int latency_min;
    int latency_max;
    int latency [MAX_LINES];
    jitter = 10.0;
    rate = 2.0 * core_period / link_period[0];
    run_stream(60000);
    for (int line = 0; line < line_count; line++) begin
      check_line_time(line, rate, jitter);
      first = line_entry[line];
      latency[line] = entry_cycle[first] - word_cycle[line_word[line]];
      if (line + 1 < line_count) begin
        next = line_entry[line + 1];
        ratio = real'(line_mvid[line]) / real'(line_nvid[line]);
        spacing = entry_cycle[next] - entry_cycle[first];
        low = ((line_htotal[line] - 3) / ratio - jitter) / rate;
        high = ((line_htotal[line] + 3) / ratio + jitter) / rate + 3.0;
        $display("rounding: line %0d starts %0d cycles after line %0d, Htotal allows %0.1f to %0.1f", line + 1, spacing,
                 line, low, high);
        if (spacing < low || spacing > high)
          fail($sformatf("line %0d started %0d cycles after line %0d, outside the %0d pixel times of Htotal (%0.1f to %0.1f)",
                         line + 1, spacing, line, line_htotal[line], low, high));
      end
    end
    mean_line = real'(line_count - 1) / 2.0;
    mean_latency = 0.0;
    for (int line = 0; line < line_count; line++)
      mean_latency += real'(latency[line]) / real'(line_count);
    slope = 0.0;
    spread = 0.0;
    for (int line = 0; line < line_count; line++) begin
      slope += (line - mean_line) * (latency[line] - mean_latency);
      spread += (line - mean_line) * (line - mean_line);
    end
    slope /= spread;
    ratio = real'(line_mvid[0]) / real'(line_nvid[0]);
    lag_pixels = slope * rate * ratio * (ROUNDING_FRAME_LINES - 1);
    latency_min = latency[0];
    latency_max = latency[0];
    for (int line = 0; line < line_count; line++) begin
      $display("rounding: line %0d starts %0d cycles after lane 0 sent its BE", line, latency[line]);
      if (latency[line] < latency_min)
        latency_min = latency[line];
      if (latency[line] > latency_max)
        latency_max = latency[line];
    end
    // the same span as in the blanking case
    limit = 508.0 / rate - 508.0 + jitter / rate + 4.0;
    if (latency_max - latency_min > limit)
      fail($sformatf("line starts are not tied to the received lines: %0d to %0d cycles after their BE, at most %0.1f apart",
                     latency_min, latency_max, limit));
    $display("rounding: line starts fall behind the received lines by %0.2f cycles a line, %0.1f pixels over a frame of %0d lines",
             slope, lag_pixels, ROUNDING_FRAME_LINES);
  endtask

  // lag
  // Mvid 64 at Nvid 128 for 200 pixels in 397 symbol times leaves the pacer 0.75% slow, 1.5 pixels a
  // line, with FEC off, so that a line's latency carries no block spread. A core reset in the first
  // frame, while line starts wait in the FIFO and before the lag reaches the pacer's limit, ends that
  // frame; the checks hold over the 120 lines of the second. Its line 0 starts from IDLE after the fill
  // length, and a line that keeps to the received lines leaves at most twice the fill length plus 64
  // symbol times after it is stored, after which the blanking is two positions shorter until the lag
  // is back under that limit. Without the correction the latency grows by 3.9 cycles a line and passes
  // the bound near line 60.
  task automatic lag_mark(int id);
    if (id != 2) begin
      fail($sformatf("mark %0d has no action in lag", id));
      return;
    end
    // pix_ready low for about two and a half lines first, so that line starts wait in the FIFO at the
    // reset whatever the phase of the clocks
    open_window(1500, 0);
    ready_mode = READY_LOW;
    repeat (1300) @(posedge core_clk);
    @(posedge apb_clk);
    #1 core_rst_n = 1'b0;
    require_frame_start = 1'b1;
    #100;
    @(posedge apb_clk);
    #1 core_rst_n = 1'b1;
    ready_mode = READY_HIGH;
    repeat (3) @(posedge apb_clk);
    write_register(REG_CTRL, case_ctrl);
    $display("lag: pix_ready low for 1,300 cycles, then a core reset in the first frame at core cycle %0d", core_cycle);
  endtask

  task automatic test_lag();
    real rate;
    real ratio;
    real low;
    real high;
    real jitter;
    real fill;
    real bound;
    real reached;
    real band;
    int start;
    int first;
    int next;
    int spacing;
    int latency_max;
    int tail_min;
    int tail_max;
    int latency [MAX_LINES];
    jitter = 10.0;
    rate = 2.0 * core_period / link_period[0];
    fill = 508.0 * (1.0 - rate);
    run_stream(60000);
    // the checked frame starts at the last frame start
    start = 0;
    for (int line = 0; line < line_count; line++)
      if (expected[line_entry[line]][60])
        start = line;
    if (line_count - start < 100)
      fail($sformatf("lag case checks %0d lines, fewer than 100", line_count - start));
    for (int line = start; line < line_count; line++) begin
      check_line_time(line, rate, jitter);
      first = line_entry[line];
      latency[line] = entry_cycle[first] - word_cycle[line_word[line]];
      if (line + 1 < line_count) begin
        next = line_entry[line + 1];
        ratio = real'(line_mvid[line]) / real'(line_nvid[line]);
        spacing = entry_cycle[next] - entry_cycle[first];
        low = ((line_htotal[line] - 3) / ratio - jitter) / rate;
        high = ((line_htotal[line] + 3) / ratio + jitter) / rate + 3.0;
        if (spacing < low || spacing > high)
          fail($sformatf("line %0d started %0d cycles after line %0d, outside the %0d pixel times of Htotal (%0.1f to %0.1f)",
                         line + 1, spacing, line, line_htotal[line], low, high));
      end
    end
    ratio = real'(line_mvid[start]) / real'(line_nvid[start]);
    // latency limit over the frame's first line, and the level that shows the limit was reached; the
    // first line may have been stored up to a transfer unit (64 symbol times) early in its own line
    bound = latency[start] + (fill + 128.0 + 4.0 / ratio + jitter) / rate + 4.0;
    reached = latency[start] + (fill + 32.0) / rate;
    latency_max = latency[start];
    for (int line = start; line < line_count; line++) begin
      if ((line - start) % 10 == 0 || line == line_count - 1)
        $display("lag: line %0d starts %0d cycles after lane 0 sent its BE", line - start, latency[line]);
      if (latency[line] > latency_max)
        latency_max = latency[line];
      if (latency[line] > bound)
        fail($sformatf("line %0d starts %0d cycles after its BE, later than the pacer's limit allows (%0.1f)",
                       line - start, latency[line], bound));
    end
    if (latency_max < reached)
      fail($sformatf("the lag never reached the pacer's limit: at most %0d cycles after the BE, %0.1f needed",
                     latency_max, reached));
    // over the last 40 lines the latency stays in a band of a transfer unit and two corrections
    tail_min = latency[line_count - 40];
    tail_max = tail_min;
    for (int line = line_count - 40; line < line_count; line++) begin
      if (latency[line] < tail_min)
        tail_min = latency[line];
      if (latency[line] > tail_max)
        tail_max = latency[line];
    end
    band = (64.0 + 8.0 / ratio + jitter) / rate + 4.0;
    if (tail_max - tail_min > band)
      fail($sformatf("the last 40 lines start %0d to %0d cycles after their BE, more than %0.1f apart",
                     tail_min, tail_max, band));
    $display("lag: line 0 starts %0d cycles after its BE, later lines at most %0d (limit %0.1f), the last 40 within %0d to %0d",
             latency[start], latency_max, bound, tail_min, tail_max);
  endtask

  // review cases, one run
  string review_cases [12] = '{"blanking", "block_skew", "enhanced", "overflow", "pm_hunt", "slip_relock", "bf_disparity",
                                "full_rate", "rounding", "lag", "neutral_lock", "wide_mn"};

  task automatic clear_case();
    stream_on = 1'b0;
    checking = 1'b0;
    ready_mode = READY_HIGH;
    link_clock_on = 4'b1111;
    link_drop = 4'b0000;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_serving = apb_ticket;
    next_entry = 0;
    received = 0;
    window_open = 1'b0;
    windows = 0;
    skipped = 0;
    unmatched = 0;
    hold_pending = 1'b0;
    require_frame_start = 1'b0;
    discard_expected = 1'b0;
    stall_entry = -1;
    stored_entries = -1;
    discarded_entries = -1;
    run_length = 0;
    longest_run = 0;
    apb_accesses = 0;
    apb_min_cycles = 1000;
    apb_max_cycles = 0;
    for (int i = 0; i < MAX_ENTRIES; i++)
      entry_cycle[i] = -1;
  endtask

  task automatic run_review_case();
    case (test_name)
      "blanking": test_blanking();
      "block_skew": test_block_skew();
      "enhanced": test_enhanced();
      "overflow": test_overflow();
      "pm_hunt": test_pm_hunt();
      "slip_relock": test_slip_relock();
      "bf_disparity": test_bf_disparity();
      "neutral_lock": test_neutral_lock();
      "full_rate": test_full_rate();
      "rounding": test_rounding();
      "lag": test_lag();
      "wide_mn": test_wide_mn();
      default: fail("unknown review case");
    endcase
    report_pixels();
  endtask

  // Each case starts from a reset of every domain, and a failure ends only its own case.
  task automatic test_review();
    real limit;
    string missed;
    missed = "";
    reviewing = 1'b1;
    foreach (review_cases[i]) begin
      test_name = review_cases[i];
      case_failed = 1'b0;
      clear_case();
      load_case(test_name);
      limit = 2.0 * (word_count + burst_words) * link_period[0] + 120000.0;
      fork
        run_review_case();
        wait (case_failed);
        begin
          #(limit);
          fail($sformatf("watchdog at %0.0f ns into the case", limit));
        end
      join_any
      disable fork;
      $display("review: %s %s", test_name, case_failed ? "missed" : "passed");
      if (case_failed)
        missed = {missed, " ", test_name};
    end
    reviewing = 1'b0;
    case_failed = 1'b0;
    test_name = "review";
    if (missed != "")
      fail($sformatf("review cases missed:%s", missed));
  endtask

  // main
  initial begin
    real period;
    real limit;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period) != 0)
      core_period = period;
    void'($value$plusargs("cases=%s", case_dir));
    if (test_name == "review") begin
      test_review();
    end else begin
      load_case(test_name);
      limit = 2.0 * (word_count + burst_words) * link_period[0] + 120000.0;
      fork
        begin
          #(limit);
          fail($sformatf("watchdog at %0.0f ns", limit));
        end
      join_none
      case (test_name)
        "workload": test_workload();
        "saturate": test_saturate();
        "pacing": test_pacing();
        "ready": test_ready();
        "resets": test_resets();
        "apb": test_apb();
        "skew": test_skew();
        "lanes": test_lanes();
        "formats": test_formats();
        "fec_switch": test_fec_switch();
        "errors": test_errors();
        "blanking": test_blanking();
        "block_skew": test_block_skew();
        "enhanced": test_enhanced();
        "overflow": test_overflow();
        "pm_hunt": test_pm_hunt();
        "slip_relock": test_slip_relock();
        "bf_disparity": test_bf_disparity();
        "neutral_lock": test_neutral_lock();
        "full_rate": test_full_rate();
        "rounding": test_rounding();
        "lag": test_lag();
        "wide_mn": test_wide_mn();
        default: fail("unknown test");
      endcase
      report_pixels();
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
