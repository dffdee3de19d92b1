module dprx_dec8b10b (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       deskewed,
  input  wire       in_valid,
  input  wire [9:0] in_symbol,
  input  wire       in_resumed,
  output reg        out_valid,
  output reg  [7:0] out_data,
  output reg        out_k,
  output reg        out_code_err,
  output reg        out_disp_err
);

  // sub-blocks in wire order, so that literals read abcdei and fghj
  wire [5:0] abcdei = {in_symbol[0], in_symbol[1], in_symbol[2], in_symbol[3], in_symbol[4], in_symbol[5]};
  wire [3:0] fghj = {in_symbol[6], in_symbol[7], in_symbol[8], in_symbol[9]};
  wire [2:0] ones6 = {2'd0, in_symbol[0]} + {2'd0, in_symbol[1]} + {2'd0, in_symbol[2]} + {2'd0, in_symbol[3]} + {2'd0, in_symbol[4]} + {2'd0, in_symbol[5]};
  wire [2:0] ones4 = {2'd0, in_symbol[6]} + {2'd0, in_symbol[7]} + {2'd0, in_symbol[8]} + {2'd0, in_symbol[9]};

  // columns of each sub-block
  wire six_plus = (ones6 == 3'd4) & (abcdei != 6'b111100);
  wire six_minus = (ones6 == 3'd2) & (abcdei != 6'b000011);
  wire six_neutral = ones6 == 3'd3;
  wire six_in_negative = six_plus | (six_neutral & (abcdei != 6'b000111));
  wire six_in_positive = six_minus | (six_neutral & (abcdei != 6'b111000));
  wire four_plus = ones4 == 3'd3;
  wire four_minus = ones4 == 3'd1;
  wire four_neutral = ones4 == 3'd2;
  wire four_in_negative = four_plus | (four_neutral & (fghj != 4'b0011));
  wire four_in_positive = four_minus | (four_neutral & (fghj != 4'b1100));

  // alternate x.7 and K28 rules
  wire k28_from_negative = abcdei == 6'b001111;
  wire k28_from_positive = abcdei == 6'b110000;
  wire kx7_from_negative = (abcdei == 6'b111010) | (abcdei == 6'b110110) | (abcdei == 6'b101110) | (abcdei == 6'b011110);
  wire kx7_from_positive = (abcdei == 6'b000101) | (abcdei == 6'b001001) | (abcdei == 6'b010001) | (abcdei == 6'b100001);
  wire alternate_at_negative = (abcdei == 6'b100011) | (abcdei == 6'b010011) | (abcdei == 6'b001011);
  wire alternate_at_positive = (abcdei == 6'b110100) | (abcdei == 6'b101100) | (abcdei == 6'b011100);
  wire seven_allowed = (fghj == 4'b0111) ? (alternate_at_negative | k28_from_positive | kx7_from_positive)
                     : (fghj == 4'b1000) ? (alternate_at_positive | k28_from_negative | kx7_from_negative)
                     : (fghj == 4'b1110) ? ~(alternate_at_negative | k28_from_positive)
                     : (fghj == 4'b0001) ? ~(alternate_at_positive | k28_from_negative)
                     : 1'b1;

  // validity against each running disparity
  reg  running_positive;
  reg  disparity_known;

  wire fits_negative = six_in_negative & (six_plus ? four_in_positive : four_in_negative) & seven_allowed;
  wire fits_positive = six_in_positive & (six_minus ? four_in_negative : four_in_positive) & seven_allowed;
  wire code_err = ~fits_negative & ~fits_positive;
  // The running disparity is unknown after a reset, while deskewed is low, and for the first symbol of
  // a block that follows a hunt (in_resumed). A symbol is checked only against a known disparity. One
  // whose sub-blocks are both neutral, 000111, 111000, 0011 and 1100 aside, leaves it unknown; any
  // other sets it.
  wire known = disparity_known & ~in_resumed;
  wire sets_disparity = (ones6 != 3'd3) | (abcdei == 6'b000111) | (abcdei == 6'b111000)
                      | (ones4 != 3'd2) | (fghj == 4'b0011) | (fghj == 4'b1100);
  wire disp_err = ~code_err & known & ~(running_positive ? fits_positive : fits_negative);

  // running disparity from the received sub-blocks, errors or not
  wire middle_positive = ((ones6 > 3'd3) | (abcdei == 6'b000111)) ? 1'b1
                       : ((ones6 < 3'd3) | (abcdei == 6'b111000)) ? 1'b0
                       : running_positive;
  wire end_positive = ((ones4 > 3'd2) | (fghj == 4'b0011)) ? 1'b1
                    : ((ones4 < 3'd2) | (fghj == 4'b1100)) ? 1'b0
                    : middle_positive;

  // 5b/6b and 3b/4b decode
  reg  [4:0] edcba;
  reg  [2:0] hgf;
  // K28 sent from positive disparity carries the complement of the data 3b/4b code
  wire [3:0] fghj_data = k28_from_positive ? ~fghj : fghj;
  wire       is_k = k28_from_negative | k28_from_positive | ((kx7_from_negative | kx7_from_positive) & ((fghj == 4'b0111) | (fghj == 4'b1000)));

  always @(*) begin
    case (abcdei)
      6'b100111, 6'b011000: edcba = 5'd0;
      6'b011101, 6'b100010: edcba = 5'd1;
      6'b101101, 6'b010010: edcba = 5'd2;
      6'b110001: edcba = 5'd3;
      6'b110101, 6'b001010: edcba = 5'd4;
      6'b101001: edcba = 5'd5;
      6'b011001: edcba = 5'd6;
      6'b111000, 6'b000111: edcba = 5'd7;
      6'b111001, 6'b000110: edcba = 5'd8;
      6'b100101: edcba = 5'd9;
      6'b010101: edcba = 5'd10;
      6'b110100: edcba = 5'd11;
      6'b001101: edcba = 5'd12;
      6'b101100: edcba = 5'd13;
      6'b011100: edcba = 5'd14;
      6'b010111, 6'b101000: edcba = 5'd15;
      6'b011011, 6'b100100: edcba = 5'd16;
      6'b100011: edcba = 5'd17;
      6'b010011: edcba = 5'd18;
      6'b110010: edcba = 5'd19;
      6'b001011: edcba = 5'd20;
      6'b101010: edcba = 5'd21;
      6'b011010: edcba = 5'd22;
      6'b111010, 6'b000101: edcba = 5'd23;
      6'b110011, 6'b001100: edcba = 5'd24;
      6'b100110: edcba = 5'd25;
      6'b010110: edcba = 5'd26;
      6'b110110, 6'b001001: edcba = 5'd27;
      6'b001110, 6'b001111, 6'b110000: edcba = 5'd28;
      6'b101110, 6'b010001: edcba = 5'd29;
      6'b011110, 6'b100001: edcba = 5'd30;
      6'b101011, 6'b010100: edcba = 5'd31;
      default: edcba = 5'd0;
    endcase
  end

  always @(*) begin
    case (fghj_data)
      4'b1011, 4'b0100: hgf = 3'd0;
      4'b1001: hgf = 3'd1;
      4'b0101: hgf = 3'd2;
      4'b1100, 4'b0011: hgf = 3'd3;
      4'b1101, 4'b0010: hgf = 3'd4;
      4'b1010: hgf = 3'd5;
      4'b0110: hgf = 3'd6;
      default: hgf = 3'd7;
    endcase
  end

  // stage registers
  always @(posedge clk) begin
    if (!rst_n | !deskewed) begin
      out_valid <= 1'b0;
      running_positive <= 1'b0;
      disparity_known <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        running_positive <= end_positive;
        disparity_known <= known | sets_disparity;
      end
    end
  end

  always @(posedge clk) begin
    if (in_valid) begin
      out_data <= code_err ? 8'd0 : {hgf, edcba};
      out_k <= ~code_err & is_k;
      out_code_err <= code_err;
      out_disp_err <= disp_err;
    end
  end

endmodule
