module dprx_fec_scheduler #(
  parameter FEC_DECODERS = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,
  input  wire        entry,
  input  wire        entry_fec,
  input  wire        entry_slot,
  input  wire        entry_resumed,
  input  wire        start,
  input  wire        release_b,
  input  wire [9:0]  root_a_1,
  input  wire [9:0]  root_a_2,
  input  wire [9:0]  value_a_1,
  input  wire [9:0]  value_a_2,
  input  wire        correctable_a,
  input  wire        clean_a,
  input  wire [9:0]  root_b_1,
  input  wire [9:0]  root_b_2,
  input  wire [9:0]  value_b_1,
  input  wire [9:0]  value_b_2,
  input  wire        correctable_b,
  input  wire        clean_b,
  output reg         read_enable_a,
  output reg         read_enable_b,
  output reg  [6:0]  read_address,
  input  wire [63:0] read_data_a,
  input  wire [63:0] read_data_b,
  output reg         out_valid,
  output reg  [9:0]  out_symbol,
  output reg         out_resumed,
  output reg         evt_corrected,
  output reg         evt_uncorrectable
);

  // block mode, slot and hunt mark, held from the end of codeword A until its output starts
  reg pending_fec;
  reg pending_slot;
  reg pending_resumed;

  always @(posedge clk) begin
    if (entry) begin
      pending_fec <= entry_fec;
      pending_slot <= entry_slot;
      pending_resumed <= entry_resumed;
    end
  end

  // output order
  reg       active;
  reg [8:0] next_index;
  reg       ready_b;
  reg       block_fec;
  reg       block_slot;

  wire       waiting = next_index == 9'd1 && !ready_b && !release_b;
  wire       emit = start || (active && !waiting);
  wire [8:0] index = start ? 9'd0 : next_index;
  wire       fec = start ? pending_fec : block_fec;
  wire       slot = start ? pending_slot : block_slot;
  wire [8:0] last_index = block_fec ? 9'd499 : 9'd507;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      active <= 1'b0;
      next_index <= 9'd0;
      ready_b <= 1'b0;
      block_fec <= 1'b0;
      block_slot <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      next_index <= 9'd1;
      ready_b <= 1'b0;
      block_fec <= pending_fec;
      block_slot <= pending_slot;
    end else begin
      if (release_b) begin
        ready_b <= 1'b1;
      end
      if (emit) begin
        next_index <= next_index + 9'd1;
        if (next_index == last_index) begin
          active <= 1'b0;
        end
      end
    end
  end

  // read request
  reg       r0_valid;
  reg       r0_interleave;
  reg [1:0] r0_position;
  reg       r0_first;
  reg       r0_fec;
  reg       r0_resumed;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      r0_valid <= 1'b0;
      read_enable_a <= 1'b0;
      read_enable_b <= 1'b0;
    end else begin
      r0_valid <= emit;
      read_enable_a <= emit && index[2:0] == 3'd0;
      read_enable_b <= emit && index[2:0] == 3'd1;
    end
  end

  always @(posedge clk) begin
    if (emit) begin
      r0_interleave <= index[0];
      r0_position <= index[2:1];
      r0_first <= index[8:1] == 8'd0;
      r0_fec <= fec;
      r0_resumed <= start && pending_resumed;
      read_address <= {slot, index[8:3]};
    end
  end

  // read data and search
  reg       r1_valid;
  reg       r1_read_a;
  reg       r1_read_b;
  reg       r1_interleave;
  reg [1:0] r1_position;
  reg       r1_first;
  reg       r1_fec;
  reg       r1_resumed;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      r1_valid <= 1'b0;
      r1_read_a <= 1'b0;
      r1_read_b <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
      r1_read_a <= read_enable_a;
      r1_read_b <= read_enable_b;
    end
  end

  always @(posedge clk) begin
    if (r0_valid) begin
      r1_interleave <= r0_interleave;
      r1_position <= r0_position;
      r1_first <= r0_first;
      r1_fec <= r0_fec;
      r1_resumed <= r0_resumed;
    end
  end

  reg [39:0] word_a;
  reg [39:0] word_b;

  always @(posedge clk) begin
    if (r1_read_a) begin
      word_a <= read_data_a[39:0];
    end
  end

  always @(posedge clk) begin
    if (r1_read_b) begin
      word_b <= read_data_b[39:0];
    end
  end

  wire [9:0] correction;

  generate
    if (FEC_DECODERS == 1) begin : g_shared
      // one unit for both codewords, stepping after each symbol of B
      wire [9:0] root_1 = r1_interleave ? root_b_1 : root_a_1;
      wire [9:0] root_2 = r1_interleave ? root_b_2 : root_a_2;
      wire [9:0] value_1 = r1_interleave ? value_b_1 : value_a_1;
      wire [9:0] value_2 = r1_interleave ? value_b_2 : value_a_2;
      wire       correctable = r1_interleave ? correctable_b : correctable_a;

      dprx_fec_chien u_chien (
        .clk(clk),
        .enable(r1_valid),
        .first(r1_first),
        .advance(r1_interleave),
        .fix(r1_fec && correctable),
        .root_1(root_1),
        .root_2(root_2),
        .value_1(value_1),
        .value_2(value_2),
        .correction(correction)
      );
    end else begin : g_dual
      wire [9:0] correction_a;
      wire [9:0] correction_b;

      dprx_fec_chien u_chien_a (
        .clk(clk),
        .enable(r1_valid && !r1_interleave),
        .first(r1_first),
        .advance(1'b1),
        .fix(r1_fec && correctable_a),
        .root_1(root_a_1),
        .root_2(root_a_2),
        .value_1(value_a_1),
        .value_2(value_a_2),
        .correction(correction_a)
      );

      dprx_fec_chien u_chien_b (
        .clk(clk),
        .enable(r1_valid && r1_interleave),
        .first(r1_first),
        .advance(1'b1),
        .fix(r1_fec && correctable_b),
        .root_1(root_b_1),
        .root_2(root_b_2),
        .value_1(value_b_1),
        .value_2(value_b_2),
        .correction(correction_b)
      );

      assign correction = r1_interleave ? correction_b : correction_a;
    end
  endgenerate

  // correction
  reg       r2_valid;
  reg       r2_interleave;
  reg [1:0] r2_position;
  reg       r2_first;
  reg       r2_fec;
  reg       r2_resumed;
  reg [9:0] r2_correction;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always @(posedge clk) begin
    if (r1_valid) begin
      r2_interleave <= r1_interleave;
      r2_position <= r1_position;
      r2_first <= r1_first;
      r2_fec <= r1_fec;
      r2_resumed <= r1_resumed;
      r2_correction <= correction;
    end
  end

  wire [39:0] word = r2_interleave ? word_b : word_a;
  wire [9:0]  received = word[10 * r2_position +: 10];
  wire        clean = r2_interleave ? clean_b : clean_a;
  wire        correctable = r2_interleave ? correctable_b : correctable_a;
  wire        report = r2_valid && r2_first && r2_fec && !clean;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
      evt_corrected <= 1'b0;
      evt_uncorrectable <= 1'b0;
    end else begin
      out_valid <= r2_valid;
      evt_corrected <= report && correctable;
      evt_uncorrectable <= report && !correctable;
    end
  end

  always @(posedge clk) begin
    if (r2_valid) begin
      out_symbol <= received ^ r2_correction;
      out_resumed <= r2_resumed;
    end
  end

endmodule
