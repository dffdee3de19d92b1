module dprx (
  input  wire        link_clk0,
  input  wire        link_clk1,
  input  wire        link_clk2,
  input  wire        link_clk3,
  input  wire        link_rst_n0,
  input  wire        link_rst_n1,
  input  wire        link_rst_n2,
  input  wire        link_rst_n3,
  input  wire [19:0] link_data0,
  input  wire [19:0] link_data1,
  input  wire [19:0] link_data2,
  input  wire [19:0] link_data3,
  input  wire        core_clk,
  input  wire        core_rst_n,
  output wire        pix_valid,
  input  wire        pix_ready,
  output wire [59:0] pix_data,
  output wire [3:0]  pix_flags,
  input  wire        apb_clk,
  input  wire        apb_rst_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        irq,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [37:0] scan_in,
  output wire [37:0] scan_out
);

  // resets
  wire core_reset_n;
  wire apb_reset_n;

  dprx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  dprx_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // lane partitions
  wire        fec_en;
  wire        scramble_en;
  wire [3:0]  cfg_deskewed;
  wire [3:0]  fifo_release;
  wire [3:0]  fifo_avail;
  wire [3:0]  fifo_marker;
  wire [3:0]  fifo_fault;
  wire [3:0]  sym_valid;
  wire [31:0] sym_data;
  wire [3:0]  sym_k;
  wire [3:0]  sym_err;
  wire [3:0]  evt_fec_corrected;
  wire [3:0]  evt_fec_uncorrectable;
  wire [3:0]  evt_disparity_err;
  wire [3:0]  evt_code_err;
  wire [3:0]  stat_aligned;

  dprx_lane u_lane0 (
    .link_clk              (link_clk0),
    .link_rst_n            (link_rst_n0),
    .link_data             (link_data0),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .cfg_fec_en            (fec_en),
    .cfg_scramble_en       (scramble_en),
    .cfg_deskewed          (cfg_deskewed[0]),
    .fifo_release          (fifo_release[0]),
    .fifo_avail            (fifo_avail[0]),
    .fifo_marker           (fifo_marker[0]),
    .fifo_fault            (fifo_fault[0]),
    .sym_valid             (sym_valid[0]),
    .sym_data              (sym_data[7:0]),
    .sym_k                 (sym_k[0]),
    .sym_err               (sym_err[0]),
    .evt_fec_corrected     (evt_fec_corrected[0]),
    .evt_fec_uncorrectable (evt_fec_uncorrectable[0]),
    .evt_disparity_err     (evt_disparity_err[0]),
    .evt_code_err          (evt_code_err[0]),
    .stat_aligned          (stat_aligned[0]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[13:6]),
    .scan_out              (scan_out[13:6])
  );

  dprx_lane u_lane1 (
    .link_clk              (link_clk1),
    .link_rst_n            (link_rst_n1),
    .link_data             (link_data1),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .cfg_fec_en            (fec_en),
    .cfg_scramble_en       (scramble_en),
    .cfg_deskewed          (cfg_deskewed[1]),
    .fifo_release          (fifo_release[1]),
    .fifo_avail            (fifo_avail[1]),
    .fifo_marker           (fifo_marker[1]),
    .fifo_fault            (fifo_fault[1]),
    .sym_valid             (sym_valid[1]),
    .sym_data              (sym_data[15:8]),
    .sym_k                 (sym_k[1]),
    .sym_err               (sym_err[1]),
    .evt_fec_corrected     (evt_fec_corrected[1]),
    .evt_fec_uncorrectable (evt_fec_uncorrectable[1]),
    .evt_disparity_err     (evt_disparity_err[1]),
    .evt_code_err          (evt_code_err[1]),
    .stat_aligned          (stat_aligned[1]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[21:14]),
    .scan_out              (scan_out[21:14])
  );

  dprx_lane u_lane2 (
    .link_clk              (link_clk2),
    .link_rst_n            (link_rst_n2),
    .link_data             (link_data2),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .cfg_fec_en            (fec_en),
    .cfg_scramble_en       (scramble_en),
    .cfg_deskewed          (cfg_deskewed[2]),
    .fifo_release          (fifo_release[2]),
    .fifo_avail            (fifo_avail[2]),
    .fifo_marker           (fifo_marker[2]),
    .fifo_fault            (fifo_fault[2]),
    .sym_valid             (sym_valid[2]),
    .sym_data              (sym_data[23:16]),
    .sym_k                 (sym_k[2]),
    .sym_err               (sym_err[2]),
    .evt_fec_corrected     (evt_fec_corrected[2]),
    .evt_fec_uncorrectable (evt_fec_uncorrectable[2]),
    .evt_disparity_err     (evt_disparity_err[2]),
    .evt_code_err          (evt_code_err[2]),
    .stat_aligned          (stat_aligned[2]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[29:22]),
    .scan_out              (scan_out[29:22])
  );

  dprx_lane u_lane3 (
    .link_clk              (link_clk3),
    .link_rst_n            (link_rst_n3),
    .link_data             (link_data3),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .cfg_fec_en            (fec_en),
    .cfg_scramble_en       (scramble_en),
    .cfg_deskewed          (cfg_deskewed[3]),
    .fifo_release          (fifo_release[3]),
    .fifo_avail            (fifo_avail[3]),
    .fifo_marker           (fifo_marker[3]),
    .fifo_fault            (fifo_fault[3]),
    .sym_valid             (sym_valid[3]),
    .sym_data              (sym_data[31:24]),
    .sym_k                 (sym_k[3]),
    .sym_err               (sym_err[3]),
    .evt_fec_corrected     (evt_fec_corrected[3]),
    .evt_fec_uncorrectable (evt_fec_uncorrectable[3]),
    .evt_disparity_err     (evt_disparity_err[3]),
    .evt_code_err          (evt_code_err[3]),
    .stat_aligned          (stat_aligned[3]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[37:30]),
    .scan_out              (scan_out[37:30])
  );

  // the flow stitches the top's own chains and rewires these
  assign scan_out[5:0] = 6'd0;

  // deskew
  wire [1:0] lane_code;
  wire [3:0] active;
  wire       locked;
  wire       lock_lost;
  wire       symbol_time;
  wire [3:0] lane_fault;
  wire [3:0] lane_valid;

  dprx_deskew u_deskew (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .lane_code    (lane_code),
    .fifo_avail   (fifo_avail),
    .fifo_marker  (fifo_marker),
    .fifo_fault   (fifo_fault),
    .lane_valid   (lane_valid),
    .fifo_release (fifo_release),
    .cfg_deskewed (cfg_deskewed),
    .active       (active),
    .locked       (locked),
    .lock_lost    (lock_lost),
    .symbol_time  (symbol_time),
    .lane_fault   (lane_fault)
  );

  // lane receivers
  wire        pixel_valid;
  wire [31:0] pixel_bytes;
  wire        line_start;
  wire        line_end;
  wire        vertical_blank;
  wire        packet_valid;
  wire [7:0]  packet_data;
  wire        packet_k;
  wire        packet_err;

  dprx_lane_rx u_lane_rx0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .locked         (locked),
    .scramble_en    (scramble_en),
    .sym_valid      (sym_valid[0]),
    .sym_data       (sym_data[7:0]),
    .sym_k          (sym_k[0]),
    .sym_err        (sym_err[0]),
    .symbol_valid   (lane_valid[0]),
    .pixel_valid    (pixel_valid),
    .pixel_byte     (pixel_bytes[7:0]),
    .line_start     (line_start),
    .line_end       (line_end),
    .vertical_blank (vertical_blank),
    .packet_valid   (packet_valid),
    .packet_data    (packet_data),
    .packet_k       (packet_k),
    .packet_err     (packet_err)
  );

  dprx_lane_rx u_lane_rx1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .locked         (locked),
    .scramble_en    (scramble_en),
    .sym_valid      (sym_valid[1]),
    .sym_data       (sym_data[15:8]),
    .sym_k          (sym_k[1]),
    .sym_err        (sym_err[1]),
    .symbol_valid   (lane_valid[1]),
    .pixel_valid    (),
    .pixel_byte     (pixel_bytes[15:8]),
    .line_start     (),
    .line_end       (),
    .vertical_blank (),
    .packet_valid   (),
    .packet_data    (),
    .packet_k       (),
    .packet_err     ()
  );

  dprx_lane_rx u_lane_rx2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .locked         (locked),
    .scramble_en    (scramble_en),
    .sym_valid      (sym_valid[2]),
    .sym_data       (sym_data[23:16]),
    .sym_k          (sym_k[2]),
    .sym_err        (sym_err[2]),
    .symbol_valid   (lane_valid[2]),
    .pixel_valid    (),
    .pixel_byte     (pixel_bytes[23:16]),
    .line_start     (),
    .line_end       (),
    .vertical_blank (),
    .packet_valid   (),
    .packet_data    (),
    .packet_k       (),
    .packet_err     ()
  );

  dprx_lane_rx u_lane_rx3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .locked         (locked),
    .scramble_en    (scramble_en),
    .sym_valid      (sym_valid[3]),
    .sym_data       (sym_data[31:24]),
    .sym_k          (sym_k[3]),
    .sym_err        (sym_err[3]),
    .symbol_valid   (lane_valid[3]),
    .pixel_valid    (),
    .pixel_byte     (pixel_bytes[31:24]),
    .line_start     (),
    .line_end       (),
    .vertical_blank (),
    .packet_valid   (),
    .packet_data    (),
    .packet_k       (),
    .packet_err     ()
  );

  // MSA parser
  wire        msa_valid;
  wire        msa_new;
  wire        format_error;
  wire        format_error_new;
  wire [23:0] mvid;
  wire [15:0] htotal;
  wire [15:0] vtotal;
  wire [15:0] hstart;
  wire [15:0] vstart;
  wire [15:0] hsync;
  wire [15:0] vsync;
  wire [15:0] hwidth;
  wire [15:0] vheight;
  wire [23:0] nvid;
  wire [7:0]  misc0;
  wire [7:0]  misc1;

  dprx_msa u_msa (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .packet_valid     (packet_valid),
    .packet_data      (packet_data),
    .packet_k         (packet_k),
    .packet_err       (packet_err),
    .msa_valid        (msa_valid),
    .msa_new          (msa_new),
    .format_error     (format_error),
    .format_error_new (format_error_new),
    .mvid             (mvid),
    .htotal           (htotal),
    .vtotal           (vtotal),
    .hstart           (hstart),
    .vstart           (vstart),
    .hsync            (hsync),
    .vsync            (vsync),
    .hwidth           (hwidth),
    .vheight          (vheight),
    .nvid             (nvid),
    .misc0            (misc0),
    .misc1            (misc1)
  );

  // unpacker
  wire        entry_valid;
  wire [63:0] entry_data;

  dprx_unpack u_unpack (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .active         (active),
    .format_valid   (msa_valid & ~format_error),
    .bpc_code       (misc0[6:5]),
    .hwidth         (hwidth),
    .pixel_valid    (pixel_valid),
    .pixel_bytes    (pixel_bytes),
    .line_start     (line_start),
    .line_end       (line_end),
    .vertical_blank (vertical_blank),
    .entry_valid    (entry_valid),
    .entry_data     (entry_data)
  );

  // pixel FIFO
  wire        pixel_overflow;
  wire        stored_line_start;
  wire        read_ready;
  wire        read_pending;
  wire        read_valid;
  wire [63:0] read_data;
  wire [3:0]  bank_write_enable;
  wire [6:0]  bank_write_address;
  wire [63:0] bank_write_data;
  wire [3:0]  bank_read_enable;
  wire [6:0]  bank_read_address;
  wire [63:0] bank_read_data0;
  wire [63:0] bank_read_data1;
  wire [63:0] bank_read_data2;
  wire [63:0] bank_read_data3;

  dprx_pixel_fifo u_pixel_fifo (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .entry_valid        (entry_valid),
    .entry_data         (entry_data),
    .overflow           (pixel_overflow),
    .stored_line_start  (stored_line_start),
    .read_ready         (read_ready),
    .read_pending       (read_pending),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data0    (bank_read_data0),
    .bank_read_data1    (bank_read_data1),
    .bank_read_data2    (bank_read_data2),
    .bank_read_data3    (bank_read_data3)
  );

  dprx_pixel_bank u_pixel_bank0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data0),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  dprx_pixel_bank u_pixel_bank1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data1),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  dprx_pixel_bank u_pixel_bank2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data2),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  dprx_pixel_bank u_pixel_bank3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data3),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  // pacer and output stage
  wire       head_valid;
  wire       head_second;
  wire       head_line_start;
  wire       head_line_end;
  wire       permit;
  wire       moved;

  dprx_pacer u_pacer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .symbol_time   (symbol_time),
    .msa_new       (msa_new),
    .mvid          (mvid),
    .nvid          (nvid),
    .htotal        (htotal),
    .hwidth        (hwidth),
    .head_valid    (head_valid),
    .head_second   (head_second),
    .head_line_start (head_line_start),
    .head_line_end (head_line_end),
    .stored_line_start (stored_line_start),
    .moved         (moved),
    .permit        (permit)
  );

  dprx_pixel_out u_pixel_out (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .read_pending  (read_pending),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_ready    (read_ready),
    .head_valid    (head_valid),
    .head_second   (head_second),
    .head_line_start (head_line_start),
    .head_line_end (head_line_end),
    .permit        (permit),
    .moved         (moved),
    .pix_ready     (pix_ready),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_flags     (pix_flags)
  );

  // registers and apb
  wire        request;
  wire [5:0]  request_word;
  wire        request_write;
  wire [5:0]  request_wdata;
  wire        acknowledge;
  wire [31:0] response_data;
  wire        response_error;
  wire        irq_level;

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
    .stat_aligned          (stat_aligned),
    .evt_fec_corrected     (evt_fec_corrected),
    .evt_fec_uncorrectable (evt_fec_uncorrectable),
    .evt_disparity_err     (evt_disparity_err),
    .evt_code_err          (evt_code_err),
    .locked                (locked),
    .lock_lost             (lock_lost),
    .lane_fault            (lane_fault),
    .msa_valid             (msa_valid),
    .msa_new               (msa_new),
    .format_error          (format_error),
    .format_error_new      (format_error_new),
    .pixel_overflow        (pixel_overflow),
    .mvid                  (mvid),
    .nvid                  (nvid),
    .htotal                (htotal),
    .vtotal                (vtotal),
    .hstart                (hstart),
    .vstart                (vstart),
    .hsync                 (hsync),
    .vsync                 (vsync),
    .hwidth                (hwidth),
    .vheight               (vheight),
    .misc0                 (misc0),
    .misc1                 (misc1),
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

endmodule
