`timescale 1ns / 1ps

module dprx_apb_crossing_tb;

  localparam real CORE_PERIOD = 0.9434;
  localparam real CORE_PHASE = 0.113;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE = 0.25;

  // Reset offsets are taken from the edge that samples the setup phase of the swept transfer. The range
  // runs from the cycle before the setup phase to past the completion of the next transfer.
  localparam real FIRST_OFFSET = -22.0;
  localparam real LAST_OFFSET = 42.0;
  localparam real READ_STEP = 0.0977;
  localparam real WRITE_STEP = 0.2911;
  localparam real APB_STEP = 0.1937;
  localparam real CORE_RESET_SHORT = 2.83;
  localparam real CORE_RESET_LONG = 20.3;
  localparam real CORE_RESET_MINIMUM = 2.0 * APB_PERIOD;
  localparam real APB_RESET_SHORT = 3.7;
  localparam real APB_RESET_LONG = 16.3;
  localparam int TRANSFER_LIMIT = 40;
  localparam real WATCHDOG_NS = 2.0e6;
  localparam int FAIL_LIMIT = 20;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_MSA_MVID = 12'h080;
  localparam logic [11:0] REG_MSA_HWIDTH = 12'h0A0;
  localparam logic [31:0] CTRL_RESET = 32'h00000022;

  localparam logic [11:0] READ_ORDER [8] = '{REG_CTRL, REG_ID, REG_CTRL, REG_STATUS, REG_CTRL, REG_MSA_MVID,
                                             REG_CTRL, REG_MSA_HWIDTH};
  localparam logic [31:0] CTRL_PATTERNS [8] = '{32'h31, 32'h13, 32'h20, 32'h03, 32'h11, 32'h30, 32'h01, 32'h12};

  // fixed status and MSA inputs
  localparam logic [3:0] ALIGNED = 4'b1010;
  localparam logic [3:0] LANE_FAULT = 4'b0101;
  localparam logic [23:0] MVID = 24'h001777;
  localparam logic [23:0] NVID = 24'h008000;
  localparam logic [15:0] HTOTAL = 16'd2200;
  localparam logic [15:0] VTOTAL = 16'd1125;
  localparam logic [15:0] HSTART = 16'd192;
  localparam logic [15:0] VSTART = 16'd41;
  localparam logic [15:0] HSYNC = 16'd44;
  localparam logic [15:0] VSYNC = 16'd5;
  localparam logic [15:0] HWIDTH = 16'd1920;
  localparam logic [15:0] VHEIGHT = 16'd1080;
  localparam logic [7:0] MISC0 = 8'h21;
  localparam logic [7:0] MISC1 = 8'h00;

  // clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    longint edges = 0;
    forever begin
      edges++;
      #(CORE_PHASE + edges * CORE_PERIOD / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    longint edges = 0;
    forever begin
      edges++;
      #(APB_PHASE + edges * APB_PERIOD / 2.0 - $realtime);
      apb_clk = ~apb_clk;
    end
  end

  // resets, wired as at the top
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  wire core_reset_n;
  wire apb_reset_n;

  dprx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  dprx_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (1'b0),
    .rst_n_out (apb_reset_n)
  );

  // crossing
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h000;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire request;
  wire [5:0] request_word;
  wire request_write;
  wire [5:0] request_wdata;
  wire acknowledge;
  wire [31:0] response_data;
  wire response_error;
  wire irq_level;
  wire [1:0] lane_code;
  wire fec_en;
  wire scramble_en;

  dprx_regs u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .request               (request),
    .request_word          (request_word),
    .request_write         (request_write),
    .request_wdata         (request_wdata),
    .acknowledge           (acknowledge),
    .response_data         (response_data),
    .response_error        (response_error),
    .stat_aligned          (ALIGNED),
    .evt_fec_corrected     (4'b0000),
    .evt_fec_uncorrectable (4'b0000),
    .evt_disparity_err     (4'b0000),
    .evt_code_err          (4'b0000),
    .locked                (1'b1),
    .lock_lost             (1'b0),
    .lane_fault            (LANE_FAULT),
    .msa_valid             (1'b1),
    .msa_new               (1'b0),
    .format_error          (1'b0),
    .format_error_new      (1'b0),
    .pixel_overflow        (1'b0),
    .mvid                  (MVID),
    .nvid                  (NVID),
    .htotal                (HTOTAL),
    .vtotal                (VTOTAL),
    .hstart                (HSTART),
    .vstart                (VSTART),
    .hsync                 (HSYNC),
    .vsync                 (VSYNC),
    .hwidth                (HWIDTH),
    .vheight               (VHEIGHT),
    .misc0                 (MISC0),
    .misc1                 (MISC1),
    .lane_code             (lane_code),
    .fec_en                (fec_en),
    .scramble_en           (scramble_en),
    .irq_level             (irq_level)
  );

  dprx_apb u_apb (
    .clk            (apb_clk),
    .rst_n          (apb_reset_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .irq            (irq),
    .request        (request),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .core_rst_n     (core_rst_n),
    .irq_level      (irq_level)
  );

  // results
  int failures = 0;
  int reads = 0;
  int writes = 0;
  int core_resets = 0;
  int core_resets_pending = 0;
  int core_resets_held = 0;
  int apb_resets = 0;
  int apb_resets_pending = 0;
  int responses_held = 0;
  int core_samples = 0;
  int late_refusals = 0;

  task automatic finish_run();
    $display("checked %0d reads and %0d writes, %0d responses held", reads, writes, responses_held);
    $display("core resets %0d, %0d with a request pending, %0d while a response was held", core_resets,
             core_resets_pending, core_resets_held);
    $display("apb resets %0d, %0d with a request pending, %0d core samples of the request", apb_resets,
             apb_resets_pending, core_samples);
    $display("writes refused after they were performed, under a core pulse below the minimum width: %0d",
             late_refusals);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  endtask

  task automatic fail(string message);
    failures++;
    if (failures <= FAIL_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures == FAIL_LIMIT)
      finish_run();
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog, the run is still going after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // reset state
  bit core_reset_busy = 1'b0;
  bit apb_reset_busy = 1'b0;
  bit master_reset = 1'b0;
  real core_reset_time = 0.0;

  // held data on both sides of the crossing
  // Both checks sample at core_clk edges before the flops update, which is what the core flops see. The
  // request data must not change while the request is high or the core still holds it synchronized,
  // and the response must not change from the edge that raises the acknowledge until the request falls.
  logic acknowledge_before = 1'b0;
  logic request_before = 1'b0;
  logic [12:0] request_data_before = 13'h0;
  bit holding = 1'b0;
  logic [31:0] held_data;
  logic held_error;
  real held_since;
  real edge_before = 0.0;

  always @(posedge core_clk) begin
    logic [12:0] request_data;

    request_data = {request_word, request_write, request_wdata};
    if (request_data !== request_data_before && (request_before === 1'b1 || u_regs.request_seen === 1'b1))
      fail($sformatf("request data changed from word %0d write %b wdata %h to word %0d write %b wdata %h while the core may sample it (request %b, synchronized %b)",
                     request_data_before[12:7], request_data_before[6], request_data_before[5:0], request_data[12:7],
                     request_data[6], request_data[5:0], request_before, u_regs.request_seen));
    if (u_regs.answer === 1'b1)
      core_samples++;

    if (holding) begin
      if (request_before !== 1'b1) begin
        holding = 1'b0;
      end else if (response_data !== held_data || response_error !== held_error) begin
        fail($sformatf("response changed from data %h error %b to data %h error %b with the request high, held since %0.3f ns, last core_rst_n fall at %0.3f ns",
                       held_data, held_error, response_data, response_error, held_since, core_reset_time));
        holding = 1'b0;
      end
    end
    if (!holding && acknowledge === 1'b1 && acknowledge_before === 1'b0 && request_before === 1'b1) begin
      holding = 1'b1;
      held_data = response_data;
      held_error = response_error;
      held_since = edge_before;
      responses_held++;
    end

    acknowledge_before = acknowledge;
    request_before = request;
    request_data_before = request_data;
    edge_before = $realtime;
  end

  int request_rises = 0;
  real request_rise_time = 0.0;

  always @(posedge request) begin
    request_rises++;
    request_rise_time = $realtime;
  end

  // reset pulses
  task automatic pulse_core_reset(real delay, real width);
    #(delay);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    core_resets++;
    if (request === 1'b1)
      core_resets_pending++;
    if (holding)
      core_resets_held++;
    #(width);
    core_rst_n = 1'b1;
    core_reset_busy = 1'b0;
  endtask

  // The master is taken to share apb_rst_n, so it drops its transfer at the next edge. It then starts the
  // next one at once, which puts a setup phase on the bus while the slave is still in reset.
  task automatic pulse_apb_reset(real delay, real width);
    #(delay);
    apb_rst_n = 1'b0;
    master_reset = 1'b1;
    apb_resets++;
    if (request === 1'b1)
      apb_resets_pending++;
    #(width);
    apb_rst_n = 1'b1;
    apb_reset_busy = 1'b0;
  endtask

  // apb master
  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address, logic [31:0] ctrl);
    case (address)
      REG_ID: return 32'h44505831;
      REG_CTRL: return ctrl & 32'h33;
      REG_STATUS: return {20'd0, LANE_FAULT, 4'b0011, ALIGNED};
      REG_MSA_MVID: return {8'd0, MVID};
      REG_MSA_HWIDTH: return {16'd0, HWIDTH};
      default: return 32'hx;
    endcase
  endfunction

  // A transfer is called at an apb_clk edge, and its setup phase is sampled at the next one. It returns at
  // the edge that sees apb_pready, or at the first edge after an APB reset with abandoned set.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit abandoned);
    int cycles;

    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    abandoned = 1'b0;
    read_data = 32'h0;
    error = 1'b0;

    cycles = 0;
    forever begin
      @(posedge apb_clk);
      if (master_reset) begin
        master_reset = 1'b0;
        abandoned = 1'b1;
        break;
      end
      if (cycles > 0 && apb_pready === 1'b1)
        break;
      apb_penable <= 1'b1;
      cycles++;
      if (cycles > TRANSFER_LIMIT) begin
        fail($sformatf("%s of 0x%03h got no apb_pready in %0d cycles", access_name(write), address,
                       TRANSFER_LIMIT));
        finish_run();
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (abandoned)
      return;

    read_data = apb_prdata;
    error = apb_pslverr;
    if (write)
      writes++;
    else
      reads++;
    if ($isunknown(read_data) || $isunknown(error))
      fail($sformatf("%s of 0x%03h returned data %h error %b", access_name(write), address, read_data,
                     error));
    else if (error && read_data !== 32'h0)
      fail($sformatf("%s of 0x%03h ended with apb_pslverr and data %h", access_name(write), address,
                     read_data));
    else if (write && read_data !== 32'h0)
      fail($sformatf("write of 0x%03h returned data %h", address, read_data));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit error;
    bit abandoned;

    transfer(1'b0, address, 32'h0, data, error, abandoned);
    if (abandoned || error || data !== value)
      fail($sformatf("read of 0x%03h gave apb_pslverr %b data %h, expected 0 and %h", address, error, data,
                     value));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit error;
    bit abandoned;

    transfer(1'b1, address, value, data, error, abandoned);
    if (abandoned || error)
      fail($sformatf("write of %h to 0x%03h gave apb_pslverr %b", value, address, error));
  endtask

  task automatic settle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    wait (!core_reset_busy && !apb_reset_busy);
    repeat (6)
      @(posedge apb_clk);
  endtask

  // core reset over one transfer
  // The swept transfer's setup phase is sampled three apb_clk cycles after the CTRL write returns, which
  // is where the reset offset counts from.
  task automatic core_reset_case(bit write, logic [11:0] address, real offset, real width, int index);
    logic [31:0] ctrl_value;
    logic [31:0] new_ctrl;
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    bit abandoned;
    int rises;
    bit requested;
    real request_time;
    bit reset_first;

    ctrl_value = CTRL_PATTERNS[index % 8];
    new_ctrl = CTRL_PATTERNS[(index + 3) % 8];
    settle();
    expect_write(REG_CTRL, ctrl_value);

    core_reset_busy = 1'b1;
    fork
      pulse_core_reset(3.0 * APB_PERIOD + offset, width);
    join_none
    repeat (2)
      @(posedge apb_clk);
    rises = request_rises;
    transfer(write, address, new_ctrl, data, error, abandoned);
    wait (!core_reset_busy);

    requested = request_rises != rises;
    request_time = request_rise_time;
    reset_first = !requested || core_reset_time < request_time;
    if (!error && !requested)
      fail($sformatf("%s of 0x%03h completed without apb_pslverr and without a request",
                     access_name(write), address));
    if (!write && !error) begin
      expected = (address == REG_CTRL && reset_first) ? CTRL_RESET : register_value(address, ctrl_value);
      if (data !== expected)
        fail($sformatf("read of 0x%03h gave %h, expected %h (core reset at %0.3f ns, request at %0.3f ns)", address,
                       data, expected, core_reset_time, request_time));
    end

    // CTRL keeps a write only if it was served after the reset, and a refused write changes nothing
    if (write) begin
      logic [31:0] ctrl_read;
      bit read_error;

      settle();
      expected = (!error && reset_first) ? new_ctrl : CTRL_RESET;
      transfer(1'b0, REG_CTRL, 32'h0, ctrl_read, read_error, abandoned);

      // A pulse below the minimum width can reach the slave a cycle late, after the write was performed.
      if (width < CORE_RESET_MINIMUM && error && requested && reset_first && ctrl_read === new_ctrl) begin
        expected = new_ctrl;
        late_refusals++;
      end
      if (read_error || ctrl_read !== expected)
        fail($sformatf("write of %h to CTRL ended with apb_pslverr %b, then CTRL reads %h, expected %h (core_rst_n low from %0.3f to %0.3f ns, %s)",
                       new_ctrl, error, ctrl_read, expected, core_reset_time, core_reset_time + width,
                       requested ? $sformatf("request at %0.3f ns", request_time) : "no request"));
    end
  endtask

  // apb reset over one transfer and the one after it
  // The next transfer reads another register, so that the slave reloads the request data with new values.
  task automatic apb_reset_case(bit write, logic [11:0] address, real offset, real width, int index);
    logic [31:0] ctrl_value;
    logic [31:0] new_ctrl;
    logic [31:0] data;
    logic [31:0] expected;
    logic [11:0] next_address;
    bit error;
    bit abandoned;
    int rises;
    int attempts;

    ctrl_value = CTRL_PATTERNS[index % 8];
    new_ctrl = CTRL_PATTERNS[(index + 5) % 8];
    settle();
    master_reset = 1'b0;
    expect_write(REG_CTRL, ctrl_value);

    apb_reset_busy = 1'b1;
    fork
      pulse_apb_reset(3.0 * APB_PERIOD + offset, width);
    join_none
    repeat (2)
      @(posedge apb_clk);
    rises = request_rises;
    transfer(write, address, new_ctrl, data, error, abandoned);
    if (!abandoned && (error || data !== (write ? 32'h0 : register_value(address, ctrl_value))))
      fail($sformatf("%s of 0x%03h gave apb_pslverr %b data %h around an APB reset", access_name(write),
                     address, error, data));

    // A write whose request rose has reached the core, because the request stays high for at least one
    // apb_clk cycle, which is more than the two core_clk cycles of the synchronizer.
    next_address = write ? REG_CTRL : READ_ORDER[(index + 2) % 8];
    expected = register_value(next_address, (write && request_rises != rises) ? new_ctrl : ctrl_value);
    attempts = 0;
    do begin
      transfer(1'b0, next_address, 32'h0, data, error, abandoned);
      attempts++;
    end while (abandoned && attempts < 4);
    if (abandoned || error || data !== expected)
      fail($sformatf("read of 0x%03h after an APB reset gave apb_pslverr %b data %h, expected 0 and %h",
                     next_address, error, data, expected));
    wait (!apb_reset_busy);
  endtask

  // sweeps
  initial begin
    int index;
    real offset;

    #(5.0 * APB_PERIOD);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4)
      @(posedge apb_clk);
    expect_read(REG_ID, 32'h44505831);
    expect_read(REG_CTRL, CTRL_RESET);

    // the second pass starts a few picoseconds later, so that its offsets fall between those of the first
    index = 0;
    for (int pass = 0; pass < 2; pass++) begin
      offset = FIRST_OFFSET + 0.0131 * pass;
      while (offset < LAST_OFFSET) begin
        core_reset_case(1'b0, READ_ORDER[index % 8], offset, pass ? CORE_RESET_LONG : CORE_RESET_SHORT, index);
        offset += READ_STEP;
        index++;
      end
      offset = FIRST_OFFSET + 0.0173 * pass;
      while (offset < LAST_OFFSET) begin
        core_reset_case(1'b1, REG_CTRL, offset, pass ? CORE_RESET_LONG : CORE_RESET_SHORT, index);
        offset += WRITE_STEP;
        index++;
      end
      offset = FIRST_OFFSET + 0.0217 * pass;
      while (offset < LAST_OFFSET) begin
        apb_reset_case(index % 2 == 0, index % 2 == 0 ? REG_CTRL : READ_ORDER[index % 8], offset,
                       pass ? APB_RESET_LONG : APB_RESET_SHORT, index);
        offset += APB_STEP;
        index++;
      end
    end

    settle();
    finish_run();
  end

endmodule
