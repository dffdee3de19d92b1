module dprx_pacer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        symbol_time,
  input  wire        msa_new,
  input  wire [23:0] mvid,
  input  wire [23:0] nvid,
  input  wire [15:0] htotal,
  input  wire [15:0] hwidth,
  input  wire        head_valid,
  input  wire        head_second,
  input  wire        head_line_start,
  input  wire        head_line_end,
  input  wire        stored_line_start,
  input  wire        moved,
  output wire        permit
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] ACTIVE = 2'd1;
  localparam [1:0] BLANK = 2'd2;
  localparam [1:0] FILL = 2'd3;

  // M/N accumulator
  // The accumulator stays below Nvid. Mvid and Mvid minus one and two Nvid are taken once per MSA, so a
  // symbol time needs three adders side by side, no compare chain and no path from the MSA registers.
  // With Mvid at or above twice Nvid the two-credit sum is never negative, so every symbol time gives
  // two credits.
  reg  [23:0] rate_mvid;
  reg  [25:0] less_one;
  reg  [25:0] less_two;
  reg         rate_valid;
  reg  [23:0] accumulator;
  reg  [1:0]  gain;
  wire [25:0] sum_zero = {2'b00, accumulator} + {2'b00, rate_mvid};
  wire [25:0] sum_one = {2'b00, accumulator} + less_one;
  wire [25:0] sum_two = {2'b00, accumulator} + less_two;
  wire        accumulate = symbol_time & rate_valid;

  always @(posedge clk) begin
    if (msa_new) begin
      rate_mvid <= mvid;
      less_one <= {2'b00, mvid} - {2'b00, nvid};
      less_two <= {2'b00, mvid} - {1'b0, nvid, 1'b0};
    end
  end

  // horizontal blanking in pixel positions
  reg  [15:0] blank_length;
  wire [16:0] blank_difference = {1'b0, htotal} - {1'b0, hwidth};

  always @(posedge clk) begin
    if (msa_new)
      blank_length <= blank_difference[16] ? 16'd0 : blank_difference[15:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
      accumulator <= 24'd0;
      gain <= 2'd0;
    end else if (msa_new) begin
      rate_valid <= 1'b1;
      accumulator <= 24'd0;
      gain <= 2'd0;
    end else begin
      gain <= 2'd0;
      if (accumulate) begin
        if (~sum_two[25]) begin
          gain <= 2'd2;
          accumulator <= sum_two[23:0];
        end else if (~sum_one[25]) begin
          gain <= 2'd1;
          accumulator <= sum_one[23:0];
        end else begin
          accumulator <= sum_zero[23:0];
        end
      end
    end
  end

  // block spread window
  // A line's first entry reaches the head 508 to 508 / r cycles after its BE is released (r releases a
  // cycle), because the lanes hand on whole 508-symbol blocks. A line started from IDLE waits as many
  // symbol times as a 508-cycle window has idle cycles, which takes the whole spread.
  reg  [8:0] window_cycle;
  reg  [8:0] window_idle;
  reg  [8:0] fill_length;
  wire       window_end = window_cycle == 9'd507;
  wire [8:0] idle_count = window_idle + {8'd0, ~symbol_time};

  always @(posedge clk) begin
    if (!rst_n) begin
      window_cycle <= 9'd0;
      window_idle <= 9'd0;
      fill_length <= 9'd0;
    end else begin
      window_cycle <= window_end ? 9'd0 : window_cycle + 9'd1;
      window_idle <= window_end ? 9'd0 : idle_count;
      if (window_end)
        fill_length <= idle_count;
    end
  end

  // line start latency
  // A line that keeps to the received lines leaves the head at most twice the fill length after the
  // FIFO stored its first entry. One that leaves twice the fill length plus 64 released symbol times
  // after it was stored or later has fallen behind, as a pacer slower than the source does, and the
  // blanking after it ends two positions early. Only a line start that the FIFO stores while it holds
  // no other is timed, by a count down from that limit; it is then the oldest, so the next line start
  // to leave is the timed one. The late flag changes only when a timed line start leaves. Stores and
  // departures are registered first, so that moved drives one flop here.
  reg         stored_start;
  reg         start_left;
  reg  [9:0]  starts_pending;
  reg         timing;
  reg  [10:0] countdown;
  reg         late;
  wire [10:0] lag_limit = {1'b0, fill_length, 1'b0} + 11'd64;
  wire        pending_none = starts_pending == 10'd0;
  wire        pending_one = starts_pending == 10'd1;
  wire        time_start = stored_start & (start_left ? pending_one : pending_none);
  wire        count_up = stored_start & ~start_left;
  wire        count_down = start_left & ~stored_start;

  always @(posedge clk) begin
    if (!rst_n) begin
      stored_start <= 1'b0;
      start_left <= 1'b0;
      starts_pending <= 10'd0;
      timing <= 1'b0;
      late <= 1'b0;
    end else begin
      stored_start <= stored_line_start;
      start_left <= moved & head_line_start;
      if (count_up | count_down)
        starts_pending <= starts_pending + {{9{count_down}}, 1'b1};
      if (start_left) begin
        timing <= time_start;
        if (timing)
          late <= countdown == 11'd0;
      end else if (time_start)
        timing <= 1'b1;
    end
  end

  // The count has no reset: timing, which is reset, is set only together with its load.
  always @(posedge clk) begin
    if (time_start)
      countdown <= lag_limit;
    else if (symbol_time & (countdown != 11'd0))
      countdown <= countdown - 11'd1;
  end

  // credits and blanking count
  // remaining counts the blank positions left in BLANK, the symbol times left in FILL, and in ACTIVE
  // the credits that may still arrive while the head is empty before the line is given up. Both credit
  // results are formed ahead of moved, which carries pix_ready, so that it only selects between them.
  reg  [1:0]  phase;
  reg  [9:0]  credits;
  reg  [15:0] remaining;
  wire        one_credit = credits != 10'd0;
  wire        two_credits = credits[9:1] != 9'd0;
  wire        one_left = remaining != 16'd0;
  wire        two_left = remaining[15:1] != 15'd0;
  wire [1:0]  entry_pixels = head_second ? 2'd2 : 2'd1;
  wire [1:0]  blank_step = (two_credits & two_left) ? 2'd2 : ((one_credit & one_left) ? 2'd1 : 2'd0);
  wire [3:0]  late_step = {2'b00, blank_step} + 4'd2;
  wire        blank_done = ((remaining[15:2] == 14'd0) & (remaining[1:0] == blank_step)) |
                           (late & (remaining[15:3] == 13'd0) & ({1'b0, remaining[2:0]} <= late_step));
  wire        gap_done = (remaining[15:2] == 14'd0) & (remaining[1:0] < gain);
  wire [1:0]  kept_used = (phase == BLANK) ? blank_step : 2'd0;
  wire [10:0] credits_gained = {1'b0, credits} + {9'd0, gain};
  wire [10:0] credits_kept = credits_gained - {9'd0, kept_used};
  wire [10:0] credits_spent = credits_gained - {9'd0, entry_pixels};
  wire [9:0]  kept_limited = credits_kept[10] ? 10'd1023 : credits_kept[9:0];
  wire [9:0]  spent_limited = credits_spent[10] ? 10'd1023 : credits_spent[9:0];

  assign permit = (phase == ACTIVE) & head_valid & (head_second ? two_credits : one_credit);

  always @(posedge clk) begin
    if (!rst_n)
      credits <= 10'd0;
    else if ((phase == IDLE) | (phase == FILL))
      credits <= 10'd0;
    else
      credits <= moved ? spent_limited : kept_limited;
  end

  // phase and count without a move, then the move selected last
  // Every move restarts the count at the blanking length, so BLANK after a line end lasts Htotal minus
  // Hwidth positions however short the line was, and the next line keeps to the received lines after a
  // lock loss.
  reg  [1:0]  phase_kept;
  reg  [15:0] remaining_kept;
  wire [1:0]  phase_spent = head_line_end ? BLANK : ACTIVE;

  always @(*) begin
    phase_kept = phase;
    remaining_kept = remaining;
    case (phase)
      BLANK: begin
        // after a late line the last two positions are not counted
        if (blank_done) begin
          phase_kept = head_valid ? ACTIVE : IDLE;
          remaining_kept = blank_length;
        end else
          remaining_kept = remaining - {14'd0, blank_step};
      end
      ACTIVE: begin
        if (~head_valid & gap_done)
          phase_kept = IDLE;
        else if (~head_valid)
          remaining_kept = remaining - {14'd0, gain};
      end
      FILL: begin
        if (~one_left) begin
          phase_kept = ACTIVE;
          remaining_kept = blank_length;
        end else if (symbol_time)
          remaining_kept = remaining - 16'd1;
      end
      default: begin
        if (head_valid & (fill_length == 9'd0)) begin
          phase_kept = ACTIVE;
          remaining_kept = blank_length;
        end else if (head_valid) begin
          phase_kept = FILL;
          remaining_kept = {7'd0, fill_length};
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      phase <= IDLE;
    else
      phase <= moved ? phase_spent : phase_kept;
  end

  // The count has no reset, which keeps a gate off the path from pix_ready. IDLE ignores it and every
  // way out of IDLE loads it.
  always @(posedge clk) begin
    remaining <= moved ? blank_length : remaining_kept;
  end

endmodule
