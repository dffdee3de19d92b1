module dprx_fec #(
  parameter FEC_DECODERS = 2
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       desk,
  input  wire       fec_en,
  input  wire       in_valid,
  input  wire [9:0] in_symbol,
  input  wire       in_marker,
  output wire       message_marker,
  output wire       out_valid,
  output wire [9:0] out_symbol,
  output wire       out_resumed,
  output wire       evt_corrected,
  output wire       evt_uncorrectable
);

  wire flush = !desk;

  // framing
  wire       take;
  wire       interleave;
  wire       first;
  wire       last;
  wire       store;
  wire       message;
  wire       word_end;
  wire [1:0] word_position;
  wire [6:0] address;
  wire       block_fec;
  wire       block_slot;
  wire       block_resumed;

  dprx_fec_framer u_framer (
    .clk(clk),
    .rst_n(rst_n),
    .desk(desk),
    .fec_en(fec_en),
    .in_valid(in_valid),
    .in_symbol(in_symbol),
    .take(take),
    .interleave(interleave),
    .first(first),
    .last(last),
    .store(store),
    .message(message),
    .word_end(word_end),
    .word_position(word_position),
    .address(address),
    .block_fec(block_fec),
    .block_slot(block_slot),
    .block_resumed(block_resumed)
  );

  assign message_marker = message && in_marker;

  wire take_a = take && !interleave;
  wire take_b = take && interleave;
  wire end_a = take_a && last;
  wire end_b = take_b && last;

  // syndromes
  wire [9:0] syndrome_a_0;
  wire [9:0] syndrome_a_1;
  wire [9:0] syndrome_a_2;
  wire [9:0] syndrome_a_3;
  wire [9:0] syndrome_b_0;
  wire [9:0] syndrome_b_1;
  wire [9:0] syndrome_b_2;
  wire [9:0] syndrome_b_3;

  dprx_fec_syndrome u_syndrome_a (
    .clk(clk),
    .enable(take_a),
    .first(first),
    .symbol(in_symbol),
    .syndrome_0(syndrome_a_0),
    .syndrome_1(syndrome_a_1),
    .syndrome_2(syndrome_a_2),
    .syndrome_3(syndrome_a_3)
  );

  dprx_fec_syndrome u_syndrome_b (
    .clk(clk),
    .enable(take_b),
    .first(first),
    .symbol(in_symbol),
    .syndrome_0(syndrome_b_0),
    .syndrome_1(syndrome_b_1),
    .syndrome_2(syndrome_b_2),
    .syndrome_3(syndrome_b_3)
  );

  // codeword buffers
  wire        write_enable_a;
  wire        write_enable_b;
  wire [63:0] write_data_a;
  wire [63:0] write_data_b;
  reg  [6:0]  write_address;
  wire        read_enable_a;
  wire        read_enable_b;
  wire [6:0]  read_address;
  wire [63:0] read_data_a;
  wire [63:0] read_data_b;

  always @(posedge clk) begin
    if (word_end) begin
      write_address <= address;
    end
  end

  dprx_fec_packer u_packer_a (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .load(store && !interleave),
    .position(word_position),
    .complete(word_end),
    .symbol(in_symbol),
    .write_enable(write_enable_a),
    .write_data(write_data_a)
  );

  dprx_fec_packer u_packer_b (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .load(store && interleave),
    .position(word_position),
    .complete(word_end),
    .symbol(in_symbol),
    .write_enable(write_enable_b),
    .write_data(write_data_b)
  );

  dprx_ram_128x64 u_buffer_a (
    .clk(clk),
    .read_enable(read_enable_a),
    .read_address(read_address),
    .read_data(read_data_a),
    .write_enable(write_enable_a),
    .write_address(write_address),
    .write_data(write_data_a)
  );

  dprx_ram_128x64 u_buffer_b (
    .clk(clk),
    .read_enable(read_enable_b),
    .read_address(read_address),
    .read_data(read_data_b),
    .write_enable(write_enable_b),
    .write_address(write_address),
    .write_data(write_data_b)
  );

  // key equation, one solver per codeword or one shared in turn
  wire       start;
  wire       release_b;
  wire       load_a;
  wire       load_b;
  wire [9:0] solved_a_root_1;
  wire [9:0] solved_a_root_2;
  wire [9:0] solved_a_value_1;
  wire [9:0] solved_a_value_2;
  wire       solved_a_correctable;
  wire       solved_a_clean;
  wire [9:0] solved_b_root_1;
  wire [9:0] solved_b_root_2;
  wire [9:0] solved_b_value_1;
  wire [9:0] solved_b_value_2;
  wire       solved_b_correctable;
  wire       solved_b_clean;

  generate
    if (FEC_DECODERS == 1) begin : g_shared
      // codeword B marker, in step with the solver's stage valids
      reg [7:0] tag;

      always @(posedge clk) begin
        if (!rst_n || flush) begin
          tag <= 8'd0;
        end else begin
          tag <= {tag[6:0], end_b};
        end
      end

      wire ahead;
      wire done;

      dprx_fec_solver u_solver (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .start(end_a || end_b),
        .syndrome_0(tag[0] ? syndrome_b_0 : syndrome_a_0),
        .syndrome_1(tag[0] ? syndrome_b_1 : syndrome_a_1),
        .syndrome_2(tag[0] ? syndrome_b_2 : syndrome_a_2),
        .syndrome_3(tag[0] ? syndrome_b_3 : syndrome_a_3),
        .ahead(ahead),
        .done(done),
        .root_1(solved_a_root_1),
        .root_2(solved_a_root_2),
        .value_1(solved_a_value_1),
        .value_2(solved_a_value_2),
        .correctable(solved_a_correctable),
        .clean(solved_a_clean)
      );

      assign start = ahead && !tag[6];
      assign release_b = ahead && tag[6];
      assign load_a = done && !tag[7];
      assign load_b = done && tag[7];
      assign solved_b_root_1 = solved_a_root_1;
      assign solved_b_root_2 = solved_a_root_2;
      assign solved_b_value_1 = solved_a_value_1;
      assign solved_b_value_2 = solved_a_value_2;
      assign solved_b_correctable = solved_a_correctable;
      assign solved_b_clean = solved_a_clean;
    end else begin : g_dual
      dprx_fec_solver u_solver_a (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .start(end_a),
        .syndrome_0(syndrome_a_0),
        .syndrome_1(syndrome_a_1),
        .syndrome_2(syndrome_a_2),
        .syndrome_3(syndrome_a_3),
        .ahead(start),
        .done(load_a),
        .root_1(solved_a_root_1),
        .root_2(solved_a_root_2),
        .value_1(solved_a_value_1),
        .value_2(solved_a_value_2),
        .correctable(solved_a_correctable),
        .clean(solved_a_clean)
      );

      dprx_fec_solver u_solver_b (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .start(end_b),
        .syndrome_0(syndrome_b_0),
        .syndrome_1(syndrome_b_1),
        .syndrome_2(syndrome_b_2),
        .syndrome_3(syndrome_b_3),
        .ahead(release_b),
        .done(load_b),
        .root_1(solved_b_root_1),
        .root_2(solved_b_root_2),
        .value_1(solved_b_value_1),
        .value_2(solved_b_value_2),
        .correctable(solved_b_correctable),
        .clean(solved_b_clean)
      );
    end
  endgenerate

  // results, held while the block is read out
  reg [9:0] root_a_1;
  reg [9:0] root_a_2;
  reg [9:0] value_a_1;
  reg [9:0] value_a_2;
  reg       correctable_a;
  reg       clean_a;
  reg [9:0] root_b_1;
  reg [9:0] root_b_2;
  reg [9:0] value_b_1;
  reg [9:0] value_b_2;
  reg       correctable_b;
  reg       clean_b;

  always @(posedge clk) begin
    if (load_a) begin
      root_a_1 <= solved_a_root_1;
      root_a_2 <= solved_a_root_2;
      value_a_1 <= solved_a_value_1;
      value_a_2 <= solved_a_value_2;
      correctable_a <= solved_a_correctable;
      clean_a <= solved_a_clean;
    end
  end

  always @(posedge clk) begin
    if (load_b) begin
      root_b_1 <= solved_b_root_1;
      root_b_2 <= solved_b_root_2;
      value_b_1 <= solved_b_value_1;
      value_b_2 <= solved_b_value_2;
      correctable_b <= solved_b_correctable;
      clean_b <= solved_b_clean;
    end
  end

  // output in stream order
  dprx_fec_scheduler #(
    .FEC_DECODERS(FEC_DECODERS)
  ) u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .entry(end_a),
    .entry_fec(block_fec),
    .entry_slot(block_slot),
    .entry_resumed(block_resumed),
    .start(start),
    .release_b(release_b),
    .root_a_1(root_a_1),
    .root_a_2(root_a_2),
    .value_a_1(value_a_1),
    .value_a_2(value_a_2),
    .correctable_a(correctable_a),
    .clean_a(clean_a),
    .root_b_1(root_b_1),
    .root_b_2(root_b_2),
    .value_b_1(value_b_1),
    .value_b_2(value_b_2),
    .correctable_b(correctable_b),
    .clean_b(clean_b),
    .read_enable_a(read_enable_a),
    .read_enable_b(read_enable_b),
    .read_address(read_address),
    .read_data_a(read_data_a),
    .read_data_b(read_data_b),
    .out_valid(out_valid),
    .out_symbol(out_symbol),
    .out_resumed(out_resumed),
    .evt_corrected(evt_corrected),
    .evt_uncorrectable(evt_uncorrectable)
  );

endmodule
