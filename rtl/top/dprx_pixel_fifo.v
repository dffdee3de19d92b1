module dprx_pixel_fifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        entry_valid,
  input  wire [63:0] entry_data,
  output reg         overflow,
  output wire        stored_line_start,
  input  wire        read_ready,
  output reg         read_pending,
  output reg         read_valid,
  output wire [63:0] read_data,
  output wire [3:0]  bank_write_enable,
  output wire [6:0]  bank_write_address,
  output wire [63:0] bank_write_data,
  output wire [3:0]  bank_read_enable,
  output wire [6:0]  bank_read_address,
  input  wire [63:0] bank_read_data0,
  input  wire [63:0] bank_read_data1,
  input  wire [63:0] bank_read_data2,
  input  wire [63:0] bank_read_data3
);

  // entry k is word k/4 of bank k mod 4
  // A bank is written one cycle after its entry is counted, so reads compare against the
  // pointer of the entries already in the banks.
  reg  [9:0] write_pointer;
  reg  [9:0] written_pointer;
  reg  [9:0] read_pointer;
  wire       empty = written_pointer == read_pointer;
  wire       full = (write_pointer[9] != read_pointer[9]) & (write_pointer[8:0] == read_pointer[8:0]);

  // write side
  // A write that finds the FIFO full starts a discard, even when an entry is read in the same cycle,
  // since both would address the same word. Entries are then dropped up to the next frame start that
  // finds room, so the scaler never sees a line or frame joined to another.
  reg  discarding;
  wire frame_start = entry_data[60];
  wire resume = frame_start & ~full;
  wire write = entry_valid & ~full & (~discarding | frame_start);

  assign stored_line_start = write & entry_data[61];

  always @(posedge clk) begin
    if (!rst_n)
      write_pointer <= 10'd0;
    else if (write)
      write_pointer <= write_pointer + 10'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      written_pointer <= 10'd0;
    else
      written_pointer <= write_pointer;
  end

  always @(posedge clk) begin
    if (!rst_n)
      discarding <= 1'b0;
    else if (entry_valid)
      discarding <= discarding ? ~resume : full;
  end

  always @(posedge clk) begin
    if (!rst_n)
      overflow <= 1'b0;
    else
      overflow <= entry_valid & full & ~discarding;
  end

  assign bank_write_enable[0] = write & (write_pointer[1:0] == 2'd0);
  assign bank_write_enable[1] = write & (write_pointer[1:0] == 2'd1);
  assign bank_write_enable[2] = write & (write_pointer[1:0] == 2'd2);
  assign bank_write_enable[3] = write & (write_pointer[1:0] == 2'd3);
  assign bank_write_address = write_pointer[8:2];
  assign bank_write_data = entry_data;

  // read side
  // A word reaches the output two cycles after its read, through the bank and the register
  // beside it.
  wire       read = ~empty & read_ready;
  reg  [1:0] pending_bank;
  reg  [1:0] read_bank;
  reg [63:0] selected;

  always @(posedge clk) begin
    if (!rst_n)
      read_pointer <= 10'd0;
    else if (read)
      read_pointer <= read_pointer + 10'd1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read;
      read_valid <= read_pending;
    end
  end

  always @(posedge clk) begin
    if (read)
      pending_bank <= read_pointer[1:0];
  end

  always @(posedge clk) begin
    if (read_pending)
      read_bank <= pending_bank;
  end

  assign bank_read_enable[0] = read & (read_pointer[1:0] == 2'd0);
  assign bank_read_enable[1] = read & (read_pointer[1:0] == 2'd1);
  assign bank_read_enable[2] = read & (read_pointer[1:0] == 2'd2);
  assign bank_read_enable[3] = read & (read_pointer[1:0] == 2'd3);
  assign bank_read_address = read_pointer[8:2];

  always @(*) begin
    case (read_bank)
      2'd0: selected = bank_read_data0;
      2'd1: selected = bank_read_data1;
      2'd2: selected = bank_read_data2;
      default: selected = bank_read_data3;
    endcase
  end

  assign read_data = selected;

endmodule
