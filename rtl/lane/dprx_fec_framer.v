module dprx_fec_framer (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       desk,
  input  wire       fec_en,
  input  wire       in_valid,
  input  wire [9:0] in_symbol,
  output wire       take,
  output wire       interleave,
  output reg        first,
  output wire       last,
  output wire       store,
  output wire       message,
  output wire       word_end,
  output wire [1:0] word_position,
  output wire [6:0] address,
  output reg        block_fec,
  output reg        block_slot,
  output reg        block_resumed
);

  // PM (K28.3) in its RD- form, abcdei fghj = 001111 0011
  localparam [9:0] PARITY_MARKER = 10'h33c;

  reg       hunting;
  reg       skipping;
  reg [2:0] skip_count;
  reg       at_marker;
  reg [8:0] count;

  wire framing = hunting || skipping;
  wire symbol = desk && in_valid;
  wire block_last = count == 9'd507;

  // symbol classes
  assign take = symbol && !framing && !at_marker;
  assign interleave = count[0];
  assign last = count[8:1] == 8'd253;
  assign store = take && (!block_fec || count < 9'd500);
  assign message = store || (symbol && hunting);
  assign word_end = store && (count[2:1] == 2'd3 || (block_fec ? count[8:1] == 8'd249 : last));
  assign word_position = count[2:1];
  assign address = {block_slot, count[8:3]};

  always @(posedge clk) begin
    if (!rst_n) begin
      block_fec <= 1'b0;
      block_slot <= 1'b0;
      block_resumed <= 1'b0;
      hunting <= 1'b0;
      skipping <= 1'b0;
      skip_count <= 3'd0;
      at_marker <= 1'b0;
      count <= 9'd0;
      first <= 1'b1;
    end else if (!desk) begin
      block_fec <= fec_en;
      block_slot <= 1'b0;
      block_resumed <= 1'b0;
      hunting <= fec_en;
      skipping <= 1'b0;
      skip_count <= 3'd0;
      at_marker <= 1'b0;
      count <= 9'd0;
      first <= 1'b1;
    end else if (framing) begin
      // the mode follows fec_en until a block starts, and the block marks the symbols dropped before it
      block_fec <= fec_en;
      block_resumed <= 1'b1;
      if (!fec_en) begin
        hunting <= 1'b0;
        skipping <= 1'b0;
      end else if (symbol && hunting && in_symbol == PARITY_MARKER) begin
        hunting <= 1'b0;
        skipping <= 1'b1;
        skip_count <= 3'd0;
      end else if (symbol && skipping) begin
        skip_count <= skip_count + 3'd1;
        if (skip_count == 3'd7) begin
          skipping <= 1'b0;
        end
      end
    end else if (symbol) begin
      if (at_marker) begin
        at_marker <= 1'b0;
      end else if (block_last) begin
        count <= 9'd0;
        first <= 1'b1;
        block_slot <= !block_slot;
        block_fec <= fec_en;
        block_resumed <= 1'b0;
        hunting <= fec_en && !block_fec;
      end else begin
        count <= count + 9'd1;
        first <= count == 9'd0;
        at_marker <= block_fec && count == 9'd499;
      end
    end
  end

endmodule
