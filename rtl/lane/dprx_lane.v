module dprx_lane #(
  parameter FEC_DECODERS = 2
) (
  input  wire        link_clk,
  input  wire        link_rst_n,
  input  wire [19:0] link_data,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        cfg_fec_en,
  input  wire        cfg_scramble_en,
  input  wire        cfg_deskewed,
  input  wire        fifo_release,
  output wire        fifo_avail,
  output wire        fifo_marker,
  output wire        fifo_fault,
  output reg         sym_valid,
  output reg  [7:0]  sym_data,
  output reg         sym_k,
  output reg         sym_err,
  output reg         evt_fec_corrected,
  output reg         evt_fec_uncorrectable,
  output reg         evt_disparity_err,
  output reg         evt_code_err,
  output wire        stat_aligned,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // resets
  wire link_reset_n;
  wire core_reset_n;
  wire core_link_reset_n;

  dprx_reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  dprx_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // the FIFO write side stops for a core reset too
  dprx_reset_sync u_core_link_reset (
    .clk       (link_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_link_reset_n)
  );

  // core-side input flops
  reg deskewed;
  reg release_symbol;
  reg fec_enable;
  reg scramble_enable;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      deskewed <= 1'b0;
      release_symbol <= 1'b0;
    end else begin
      deskewed <= cfg_deskewed;
      release_symbol <= fifo_release;
    end
  end

  always @(posedge core_clk) begin
    fec_enable <= cfg_fec_en;
    scramble_enable <= cfg_scramble_en;
  end

  // comma alignment and elastic FIFO
  wire [21:0] pair;
  wire        pair_valid;
  wire        aligned;
  wire        realign;
  wire        popped_valid;
  wire [9:0]  popped_symbol;
  wire        popped_marker;
  wire        message_marker;

  wire link_fec_enable;

  dprx_sync u_fec_enable_sync (
    .clk (link_clk),
    .d   (fec_enable),
    .q   (link_fec_enable)
  );

  dprx_comma_align u_align (
    .clk        (link_clk),
    .rst_n      (link_reset_n),
    .link_data  (link_data),
    .fec_on     (link_fec_enable),
    .pair       (pair),
    .pair_valid (pair_valid),
    .aligned    (aligned),
    .realign    (realign)
  );

  dprx_elastic_fifo u_fifo (
    .link_clk        (link_clk),
    .link_rst_n      (link_reset_n),
    .core_link_rst_n (core_link_reset_n),
    .write_valid     (pair_valid),
    .write_pair      (pair),
    .realign         (realign),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .deskewed        (deskewed),
    .release_symbol  (release_symbol),
    .message_marker  (message_marker),
    .read_valid      (popped_valid),
    .read_symbol     (popped_symbol),
    .read_marker     (popped_marker),
    .avail           (fifo_avail),
    .marker          (fifo_marker),
    .fault           (fifo_fault)
  );

  dprx_sync u_aligned_sync (
    .clk (core_clk),
    .d   (aligned),
    .q   (stat_aligned)
  );

  // FEC
  wire       fec_valid;
  wire [9:0] fec_symbol;
  wire       fec_resumed;
  wire       fec_corrected;
  wire       fec_uncorrectable;

  dprx_fec #(
    .FEC_DECODERS (FEC_DECODERS)
  ) u_fec (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .desk              (deskewed),
    .fec_en            (fec_enable),
    .in_valid          (popped_valid),
    .in_symbol         (popped_symbol),
    .in_marker         (popped_marker),
    .message_marker    (message_marker),
    .out_valid         (fec_valid),
    .out_symbol        (fec_symbol),
    .out_resumed       (fec_resumed),
    .evt_corrected     (fec_corrected),
    .evt_uncorrectable (fec_uncorrectable)
  );

  // 8b/10b decode stage
  wire       decoded_valid;
  wire [7:0] decoded_data;
  wire       decoded_k;
  wire       decoded_code_err;
  wire       decoded_disp_err;
  reg        decoded_corrected;
  reg        decoded_uncorrectable;

  dprx_dec8b10b u_decode (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .deskewed     (deskewed),
    .in_valid     (fec_valid),
    .in_symbol    (fec_symbol),
    .in_resumed   (fec_resumed),
    .out_valid    (decoded_valid),
    .out_data     (decoded_data),
    .out_k        (decoded_k),
    .out_code_err (decoded_code_err),
    .out_disp_err (decoded_disp_err)
  );

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      decoded_corrected <= 1'b0;
      decoded_uncorrectable <= 1'b0;
    end else begin
      decoded_corrected <= deskewed & fec_corrected;
      decoded_uncorrectable <= deskewed & fec_uncorrectable;
    end
  end

  // descramble stage into the port flops
  wire [7:0] descrambled;
  wire       deliver = deskewed & decoded_valid;

  dprx_descrambler u_descramble (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .enable      (scramble_enable),
    .in_valid    (decoded_valid),
    .in_data     (decoded_data),
    .in_k        (decoded_k),
    .in_code_err (decoded_code_err),
    .out_data    (descrambled)
  );

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      sym_valid <= 1'b0;
      sym_err <= 1'b0;
      evt_code_err <= 1'b0;
      evt_disparity_err <= 1'b0;
      evt_fec_corrected <= 1'b0;
      evt_fec_uncorrectable <= 1'b0;
    end else begin
      sym_valid <= deliver;
      sym_err <= deliver & (decoded_code_err | decoded_disp_err);
      evt_code_err <= deliver & decoded_code_err;
      evt_disparity_err <= deliver & decoded_disp_err;
      evt_fec_corrected <= deskewed & decoded_corrected;
      evt_fec_uncorrectable <= deskewed & decoded_uncorrectable;
    end
  end

  always @(posedge core_clk) begin
    if (decoded_valid)
      sym_data <= descrambled;
  end

  always @(posedge core_clk) begin
    if (!core_reset_n)
      sym_k <= 1'b0;
    else if (decoded_valid)
      sym_k <= decoded_k;
  end

  // the flow stitches the chains and rewires these
  assign scan_out = 8'd0;

endmodule
