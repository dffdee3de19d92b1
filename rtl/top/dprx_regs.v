module dprx_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        request,
  input  wire [5:0]  request_word,
  input  wire        request_write,
  input  wire [5:0]  request_wdata,
  output reg         acknowledge,
  output reg  [31:0] response_data,
  output reg         response_error,
  input  wire [3:0]  stat_aligned,
  input  wire [3:0]  evt_fec_corrected,
  input  wire [3:0]  evt_fec_uncorrectable,
  input  wire [3:0]  evt_disparity_err,
  input  wire [3:0]  evt_code_err,
  input  wire        locked,
  input  wire        lock_lost,
  input  wire [3:0]  lane_fault,
  input  wire        msa_valid,
  input  wire        msa_new,
  input  wire        format_error,
  input  wire        format_error_new,
  input  wire        pixel_overflow,
  input  wire [23:0] mvid,
  input  wire [23:0] nvid,
  input  wire [15:0] htotal,
  input  wire [15:0] vtotal,
  input  wire [15:0] hstart,
  input  wire [15:0] vstart,
  input  wire [15:0] hsync,
  input  wire [15:0] vsync,
  input  wire [15:0] hwidth,
  input  wire [15:0] vheight,
  input  wire [7:0]  misc0,
  input  wire [7:0]  misc1,
  output reg  [1:0]  lane_code,
  output reg         fec_en,
  output reg         scramble_en,
  output reg         irq_level
);

  // request from the apb domain
  // After a core reset a request that was raised before it and not yet answered is answered with an
  // error and reaches nothing. stale stays set from the reset until the request is seen low. The
  // acknowledge falls only with the request, a core reset included, so that the response stays held
  // from the acknowledge until the request falls.
  wire request_seen;
  reg  stale;

  dprx_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  wire answer = request_seen & ~acknowledge;
  wire access = answer & ~stale;
  wire write = access & request_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= acknowledge & request_seen;
      stale <= 1'b1;
    end else begin
      acknowledge <= request_seen;
      stale <= stale & request_seen;
    end
  end

  // lane status input flops
  reg [3:0]  aligned;
  reg [15:0] lane_events;

  always @(posedge clk) begin
    aligned <= stat_aligned;
    lane_events <= {evt_code_err, evt_disparity_err, evt_fec_uncorrectable, evt_fec_corrected};
  end

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_code <= 2'd2;
      fec_en <= 1'b0;
      scramble_en <= 1'b1;
    end else if (write & (request_word == 6'd1)) begin
      lane_code <= request_wdata[1:0];
      fec_en <= request_wdata[4];
      scramble_en <= request_wdata[5];
    end
  end

  // interrupt status and mask
  reg  [5:0] irq_status;
  reg  [5:0] irq_mask;
  wire [5:0] irq_set;
  wire [5:0] irq_clear = (write & (request_word == 6'd3)) ? request_wdata[5:0] : 6'd0;

  assign irq_set[0] = lock_lost;
  assign irq_set[1] = |lane_events[7:4];
  assign irq_set[2] = |lane_events[15:8];
  assign irq_set[3] = pixel_overflow;
  assign irq_set[4] = msa_new;
  assign irq_set[5] = format_error_new;

  always @(posedge clk) begin
    if (!rst_n)
      irq_status <= 6'd0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_set;
  end

  always @(posedge clk) begin
    if (!rst_n)
      irq_mask <= 6'd0;
    else if (write & (request_word == 6'd4))
      irq_mask <= request_wdata[5:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      irq_level <= 1'b0;
    else
      irq_level <= |(irq_status & irq_mask);
  end

  // error counters, word 8 + 4 * lane + kind
  wire         counter_word = (request_word >= 6'd8) & (request_word <= 6'd23);
  wire [3:0]   counter_index = request_word[3:0] - 4'd8;
  wire [255:0] counts;

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : gen_counter
      dprx_error_counter u_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .count_event (lane_events[4 * (index % 4) + index / 4]),
        .clear       (write & counter_word & (counter_index == index)),
        .count       (counts[16 * index +: 16])
      );
    end
  endgenerate

  // read multiplexer
  // MSA registers read zero until the first MSA is accepted, as their flops have no reset.
  wire [3:0]  msa_index = request_word[3:0];
  wire        msa_word = (request_word >= 6'd32) & (request_word <= 6'd42) & msa_valid;
  reg  [31:0] msa_value;
  reg  [31:0] read_value;

  always @(*) begin
    case (msa_index)
      4'd0: msa_value = {8'd0, mvid};
      4'd1: msa_value = {8'd0, nvid};
      4'd2: msa_value = {16'd0, htotal};
      4'd3: msa_value = {16'd0, vtotal};
      4'd4: msa_value = {16'd0, hstart};
      4'd5: msa_value = {16'd0, vstart};
      4'd6: msa_value = {16'd0, hsync};
      4'd7: msa_value = {16'd0, vsync};
      4'd8: msa_value = {16'd0, hwidth};
      4'd9: msa_value = {16'd0, vheight};
      default: msa_value = {16'd0, misc1, misc0};
    endcase
  end

  always @(*) begin
    read_value = 32'd0;
    if (counter_word)
      read_value = {16'd0, counts[16 * counter_index +: 16]};
    else if (msa_word)
      read_value = msa_value;
    else begin
      case (request_word)
        6'd0: read_value = 32'h44505831;
        6'd1: read_value = {26'd0, scramble_en, fec_en, 2'd0, lane_code};
        6'd2: read_value = {20'd0, lane_fault, irq_status[3], format_error, msa_valid, locked, aligned};
        6'd3: read_value = {26'd0, irq_status};
        6'd4: read_value = {26'd0, irq_mask};
        default: read_value = 32'd0;
      endcase
    end
  end

  always @(posedge clk) begin
    if (answer) begin
      response_data <= read_value;
      response_error <= stale;
    end
  end

endmodule
