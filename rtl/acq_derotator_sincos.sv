// Phase to rotation operands
module acq_derotator_sincos (
  input  logic        clk,
  input  logic [19:0] phase,
  output logic [47:0] trig
);

  logic [19:1] phase_0;
  logic [1:0]  quadrant;
  logic        octant;
  logic [5:0]  index;
  logic [9:0]  offset;
  logic [52:0] entry;

  logic [1:0]  quadrant_1;
  logic        octant_1;
  logic [16:0] cos_1;
  logic [15:0] sin_1;
  logic [9:0]  cos_step_1;
  logic [9:0]  sin_step_1;
  logic [5:0]  booth_one_1;
  logic [5:0]  booth_two_1;
  logic [5:0]  booth_minus_1;

  logic [1:0]  quadrant_2;
  logic        octant_2;
  logic [16:0] cos_2;
  logic [15:0] sin_2;
  logic [9:0]  cos_slope_2;
  logic [9:0]  sin_slope_2;

  // stage 0, request
  always_ff @(posedge clk)
    phase_0 <= phase[19:1];

  // fold the phase into the first octant
  assign quadrant = phase_0[19:18];
  assign octant = phase_0[17];
  assign index = phase_0[16:11] ^ {6{octant}};
  assign offset = phase_0[10:1] ^ {10{octant}};

  // Cosine, sine and their steps to the next entry at 64 points of the
  // octant, scaled by 2^16. Each pair of points is lifted by half the
  // sagitta of its chord, and the cosine by 1 and the sine by 2 more to
  // round the interpolated value. The phase is taken at the centre of
  // its least significant bit, so the mirrored octant uses the
  // complement of the offset without an error.
  always_comb begin
    case (index)
      6'd0: entry = {17'd65538, 16'd2, 10'd5, 10'd804};
      6'd1: entry = {17'd65533, 16'd806, 10'd15, 10'd804};
      6'd2: entry = {17'd65518, 16'd1610, 10'd25, 10'd804};
      6'd3: entry = {17'd65493, 16'd2414, 10'd35, 10'd804};
      6'd4: entry = {17'd65459, 16'd3218, 10'd44, 10'd803};
      6'd5: entry = {17'd65414, 16'd4021, 10'd54, 10'd802};
      6'd6: entry = {17'd65360, 16'd4823, 10'd64, 10'd802};
      6'd7: entry = {17'd65296, 16'd5625, 10'd74, 10'd801};
      6'd8: entry = {17'd65222, 16'd6426, 10'd84, 10'd800};
      6'd9: entry = {17'd65138, 16'd7226, 10'd94, 10'd799};
      6'd10: entry = {17'd65045, 16'd8024, 10'd103, 10'd798};
      6'd11: entry = {17'd64941, 16'd8822, 10'd113, 10'd796};
      6'd12: entry = {17'd64828, 16'd9618, 10'd123, 10'd795};
      6'd13: entry = {17'd64705, 16'd10413, 10'd133, 10'd793};
      6'd14: entry = {17'd64573, 16'd11206, 10'd142, 10'd792};
      6'd15: entry = {17'd64430, 16'd11998, 10'd152, 10'd790};
      6'd16: entry = {17'd64278, 16'd12788, 10'd162, 10'd788};
      6'd17: entry = {17'd64117, 16'd13575, 10'd171, 10'd786};
      6'd18: entry = {17'd63945, 16'd14361, 10'd181, 10'd784};
      6'd19: entry = {17'd63764, 16'd15145, 10'd191, 10'd781};
      6'd20: entry = {17'd63574, 16'd15926, 10'd200, 10'd779};
      6'd21: entry = {17'd63373, 16'd16705, 10'd210, 10'd776};
      6'd22: entry = {17'd63164, 16'd17481, 10'd219, 10'd774};
      6'd23: entry = {17'd62944, 16'd18255, 10'd229, 10'd771};
      6'd24: entry = {17'd62716, 16'd19026, 10'd238, 10'd768};
      6'd25: entry = {17'd62477, 16'd19794, 10'd248, 10'd765};
      6'd26: entry = {17'd62230, 16'd20560, 10'd257, 10'd762};
      6'd27: entry = {17'd61973, 16'd21322, 10'd266, 10'd759};
      6'd28: entry = {17'd61707, 16'd22081, 10'd276, 10'd756};
      6'd29: entry = {17'd61431, 16'd22836, 10'd285, 10'd752};
      6'd30: entry = {17'd61146, 16'd23588, 10'd294, 10'd749};
      6'd31: entry = {17'd60852, 16'd24337, 10'd303, 10'd745};
      6'd32: entry = {17'd60549, 16'd25082, 10'd312, 10'd741};
      6'd33: entry = {17'd60237, 16'd25823, 10'd321, 10'd737};
      6'd34: entry = {17'd59915, 16'd26560, 10'd330, 10'd733};
      6'd35: entry = {17'd59585, 16'd27293, 10'd339, 10'd729};
      6'd36: entry = {17'd59245, 16'd28023, 10'd348, 10'd725};
      6'd37: entry = {17'd58897, 16'd28747, 10'd357, 10'd721};
      6'd38: entry = {17'd58540, 16'd29468, 10'd366, 10'd716};
      6'd39: entry = {17'd58174, 16'd30184, 10'd375, 10'd712};
      6'd40: entry = {17'd57799, 16'd30896, 10'd383, 10'd707};
      6'd41: entry = {17'd57416, 16'd31603, 10'd392, 10'd702};
      6'd42: entry = {17'd57024, 16'd32305, 10'd401, 10'd697};
      6'd43: entry = {17'd56623, 16'd33002, 10'd409, 10'd692};
      6'd44: entry = {17'd56214, 16'd33695, 10'd418, 10'd687};
      6'd45: entry = {17'd55796, 16'd34382, 10'd426, 10'd682};
      6'd46: entry = {17'd55370, 16'd35064, 10'd434, 10'd677};
      6'd47: entry = {17'd54935, 16'd35741, 10'd443, 10'd671};
      6'd48: entry = {17'd54493, 16'd36412, 10'd451, 10'd666};
      6'd49: entry = {17'd54042, 16'd37078, 10'd459, 10'd660};
      6'd50: entry = {17'd53583, 16'd37739, 10'd467, 10'd655};
      6'd51: entry = {17'd53116, 16'd38393, 10'd475, 10'd649};
      6'd52: entry = {17'd52641, 16'd39042, 10'd483, 10'd643};
      6'd53: entry = {17'd52157, 16'd39685, 10'd491, 10'd637};
      6'd54: entry = {17'd51667, 16'd40322, 10'd499, 10'd631};
      6'd55: entry = {17'd51168, 16'd40953, 10'd506, 10'd625};
      6'd56: entry = {17'd50661, 16'd41578, 10'd514, 10'd619};
      6'd57: entry = {17'd50147, 16'd42197, 10'd522, 10'd612};
      6'd58: entry = {17'd49626, 16'd42809, 10'd529, 10'd606};
      6'd59: entry = {17'd49097, 16'd43414, 10'd536, 10'd599};
      6'd60: entry = {17'd48560, 16'd44014, 10'd544, 10'd593};
      6'd61: entry = {17'd48017, 16'd44606, 10'd551, 10'd586};
      6'd62: entry = {17'd47466, 16'd45192, 10'd558, 10'd579};
      6'd63: entry = {17'd46908, 16'd45771, 10'd565, 10'd572};
      default: entry = '0;
    endcase
  end

  // Radix-4 Booth digits of the interpolation fraction {offset, 1}, formed
  // beside the table so that the slope products start from registered digits
  logic [11:0] fraction;
  logic [5:0]  booth_one;
  logic [5:0]  booth_two;
  logic [5:0]  booth_minus;

  assign fraction = {1'b0, offset, 1'b1};

  always_comb
    for (int n = 0; n < 6; n++) begin
      logic low;
      low = (n == 0) ? 1'b0 : fraction[2 * n - 1];
      booth_one[n] = fraction[2 * n] ^ low;
      booth_two[n] = (fraction[2 * n + 1] & ~fraction[2 * n] & ~low) | (~fraction[2 * n + 1] & fraction[2 * n] & low);
      booth_minus[n] = fraction[2 * n + 1] & ~(fraction[2 * n] & low);
    end

  // stage 1, table
  always_ff @(posedge clk) begin
    quadrant_1 <= quadrant;
    octant_1 <= octant;
    cos_1 <= entry[52:36];
    sin_1 <= entry[35:20];
    cos_step_1 <= entry[19:10];
    sin_step_1 <= entry[9:0];
    booth_one_1 <= booth_one;
    booth_two_1 <= booth_two;
    booth_minus_1 <= booth_minus;
  end

  // Step times fraction from the Booth digits, modulo 2^21. Each row keeps
  // its sign bit inverted instead of extended, and the last row carries the
  // constant that restores the signs, 2^21 less 2^11 times the sum of 4^n,
  // with the +1 of each negated row.
  function automatic logic [20:0] slope_product(input logic [9:0] step, input logic [5:0] digit_one,
                                                input logic [5:0] digit_two, input logic [5:0] digit_minus);
    logic [20:0] row [7];
    logic [20:0] sum;
    logic [20:0] carry;
    logic [20:0] next_sum;
    logic [20:0] next_carry;
    row[6] = 21'h155800;
    for (int n = 0; n < 6; n++) begin
      logic [11:0] magnitude;
      logic [11:0] signed_row;
      magnitude = digit_one[n] ? 12'(step) : digit_two[n] ? {1'b0, step, 1'b0} : 12'd0;
      signed_row = digit_minus[n] ? ~magnitude : magnitude;
      row[n] = 21'({~signed_row[11], signed_row[10:0]}) << (2 * n);
      row[6][2 * n] = digit_minus[n];
    end
    sum = row[0] ^ row[1] ^ row[2];
    carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    next_sum = row[3] ^ row[4] ^ row[5];
    next_carry = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    row[0] = sum ^ carry ^ next_sum;
    row[1] = ((sum & carry) | (sum & next_sum) | (carry & next_sum)) << 1;
    row[2] = next_carry ^ row[6];
    row[3] = (next_carry & row[6]) << 1;
    sum = row[0] ^ row[1] ^ row[2];
    carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    next_sum = sum ^ carry ^ row[3];
    next_carry = ((sum & carry) | (sum & row[3]) | (carry & row[3])) << 1;
    return next_sum + next_carry;
  endfunction

  // stage 2, interpolation slopes, the low product bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] cos_product;
  logic [20:0] sin_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cos_product = slope_product(cos_step_1, booth_one_1, booth_two_1, booth_minus_1);
  assign sin_product = slope_product(sin_step_1, booth_one_1, booth_two_1, booth_minus_1);

  always_ff @(posedge clk) begin
    quadrant_2 <= quadrant_1;
    octant_2 <= octant_1;
    cos_2 <= cos_1;
    sin_2 <= sin_1;
    cos_slope_2 <= cos_product[20:11];
    sin_slope_2 <= sin_product[20:11];
  end

  // stage 3, cosine, sine, their sum and difference at 2^14
  logic [14:0] cos_high;
  logic [13:0] sin_high;
  logic [15:0] cos_slope_high;
  logic [15:0] sin_slope_high;
  logic        cos_borrow;
  logic        sin_carry;
  logic        swap;

  assign cos_high = cos_2[16:2];
  assign sin_high = sin_2[15:2];
  assign cos_slope_high = {8'd0, cos_slope_2[9:2]};
  assign sin_slope_high = {8'd0, sin_slope_2[9:2]};
  assign cos_borrow = cos_2[1:0] < cos_slope_2[1:0];
  assign sin_carry = (3'(sin_2[1:0]) + 3'(sin_slope_2[1:0])) > 3'd3;

  // cosine or sine, whichever the quadrant needs as c
  logic [15:0] pick_base;
  logic [15:0] pick_slope;
  logic        pick_in;
  logic [15:0] pick_sum;
  logic [15:0] pick_carry;
  logic [15:0] pick;

  assign swap = quadrant_2[0] ^ octant_2;
  assign pick_base = swap ? 16'(sin_high) : 16'(cos_high);
  assign pick_slope = swap ? sin_slope_high : ~cos_slope_high;
  assign pick_in = swap ? sin_carry : ~cos_borrow;
  assign pick_sum = pick_base ^ pick_slope;
  assign pick_carry = {(pick_base[14:0] & pick_slope[14:0]), pick_in};
  assign pick = pick_sum + pick_carry;

  // sum, cos + sin + (carry - borrow)
  logic [15:0] plus_extra;
  logic [15:0] plus_sum_1;
  logic [15:0] plus_carry_1;
  logic [15:0] plus_sum_2;
  logic [15:0] plus_carry_2;
  logic [15:0] plus_sum_3;
  logic [15:0] plus_carry_3;
  logic [15:0] plus;

  assign plus_extra = {14'd0, sin_carry & ~cos_borrow, sin_carry ~^ cos_borrow};
  assign plus_sum_1 = 16'(cos_high) ^ 16'(sin_high) ^ ~cos_slope_high;
  assign plus_carry_1 = {majority(16'(cos_high), 16'(sin_high), ~cos_slope_high), 1'b0};
  assign plus_sum_2 = plus_sum_1 ^ plus_carry_1 ^ sin_slope_high;
  assign plus_carry_2 = {majority(plus_sum_1, plus_carry_1, sin_slope_high), 1'b0};
  assign plus_sum_3 = plus_sum_2 ^ plus_carry_2 ^ plus_extra;
  assign plus_carry_3 = {majority(plus_sum_2, plus_carry_2, plus_extra), 1'b0};
  assign plus = plus_sum_3 + plus_carry_3;

  // difference, cos - sin - (carry + borrow)
  logic [15:0] minus_extra;
  logic [15:0] minus_sum_1;
  logic [15:0] minus_carry_1;
  logic [15:0] minus_sum_2;
  logic [15:0] minus_carry_2;
  logic [15:0] minus_sum_3;
  logic [15:0] minus_carry_3;
  logic [15:0] minus;
  logic [1:0]  minus_count;

  assign minus_count = 2'(sin_carry) + 2'(cos_borrow);
  assign minus_extra = {14'd0, ~minus_count};
  assign minus_sum_1 = 16'(cos_high) ^ ~16'(sin_high) ^ ~cos_slope_high;
  assign minus_carry_1 = {majority(16'(cos_high), ~16'(sin_high), ~cos_slope_high), 1'b0};
  assign minus_sum_2 = minus_sum_1 ^ minus_carry_1 ^ ~sin_slope_high;
  assign minus_carry_2 = {majority(minus_sum_1, minus_carry_1, ~sin_slope_high), 1'b0};
  assign minus_sum_3 = minus_sum_2 ^ minus_carry_2 ^ minus_extra;
  assign minus_carry_3 = {majority(minus_sum_2, minus_carry_2, minus_extra), 1'b0};
  assign minus = minus_sum_3 + minus_carry_3;

  function automatic logic [14:0] majority(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [15:0] all;
    all = (x & y) | (x & z) | (y & z);
    majority = all[14:0];
  endfunction

  // Operands of the three products as magnitude and sign: c = cos(phi),
  // d - c and c + d with d = -sin(phi).
  logic        c_negative;
  logic        dc_negative;
  logic        cd_negative;

  assign c_negative = quadrant_2[1] ^ quadrant_2[0];

  always_comb
    case (quadrant_2)
      2'd0: begin
        dc_negative = 1'b1;
        cd_negative = octant_2;
      end
      2'd1: begin
        dc_negative = ~octant_2;
        cd_negative = 1'b1;
      end
      2'd2: begin
        dc_negative = 1'b0;
        cd_negative = ~octant_2;
      end
      default: begin
        dc_negative = octant_2;
        cd_negative = 1'b0;
      end
    endcase

  assign trig = {cd_negative, quadrant_2[0] ? plus[14:0] : minus[14:0],
                 dc_negative, quadrant_2[0] ? minus[14:0] : plus[14:0],
                 c_negative, pick[14:0]};

endmodule
