module dprx_pixel_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        read_pending,
  input  wire        read_valid,
  input  wire [63:0] read_data,
  output wire        read_ready,
  output wire        head_valid,
  output wire        head_second,
  output wire        head_line_start,
  output wire        head_line_end,
  input  wire        permit,
  output wire        moved,
  input  wire        pix_ready,
  output reg         pix_valid,
  output reg  [59:0] pix_data,
  output reg  [3:0]  pix_flags
);

  // three-entry buffer behind the banks
  // Every read lands in the slot at the write select. When the buffer is empty the arriving word is
  // also offered straight to the output flops, so an entry can leave in the cycle it arrives.
  reg  [63:0] slot0;
  reg  [63:0] slot1;
  reg  [63:0] slot2;
  reg  [1:0]  write_select;
  reg  [1:0]  read_select;
  reg  [1:0]  count;
  wire        buffered = count != 2'd0;
  wire [63:0] slot_head = read_select == 2'd0 ? slot0 : read_select == 2'd1 ? slot1 : slot2;
  wire [63:0] head = buffered ? slot_head : read_data;

  always @(posedge clk) begin
    if (read_valid & (write_select == 2'd0))
      slot0 <= read_data;
  end

  always @(posedge clk) begin
    if (read_valid & (write_select == 2'd1))
      slot1 <= read_data;
  end

  always @(posedge clk) begin
    if (read_valid & (write_select == 2'd2))
      slot2 <= read_data;
  end

  // A read is issued only if its word finds a free slot even when nothing leaves meanwhile.
  // Two earlier reads may still be on their way.
  wire [2:0] claimed = {1'b0, count} + {2'b0, read_pending} + {2'b0, read_valid};

  assign read_ready = claimed < 3'd3;
  assign head_valid = buffered | read_valid;
  assign head_second = head[63];
  assign head_line_end = head[62];
  assign head_line_start = head[61];

  // output flops
  // pix_ready reaches only the load multiplexers of these flops, the buffer pointers and the last
  // selects of the pacer.
  wire load = pix_ready | ~pix_valid;

  assign moved = load & permit;

  always @(posedge clk) begin
    if (!rst_n)
      pix_valid <= 1'b0;
    else if (load)
      pix_valid <= permit;
  end

  always @(posedge clk) begin
    if (load)
      pix_data <= head[59:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      pix_flags <= 4'd0;
    else if (load)
      pix_flags <= permit ? head[63:60] : 4'd0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select <= 1'b0;
      count <= 2'd0;
    end else begin
      if (read_valid)
        write_select <= write_select == 2'd2 ? 2'd0 : write_select + 2'd1;
      if (moved)
        read_select <= read_select == 2'd2 ? 2'd0 : read_select + 2'd1;
      count <= count + {1'b0, read_valid} - {1'b0, moved};
    end
  end

endmodule
