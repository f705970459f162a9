// Two-stage 13 x 13 signed multiplier
module acq_autocorr_multiply (
  input  logic               clk,
  input  logic signed [12:0] a,
  input  logic signed [12:0] b,
  output logic signed [25:0] product
);

  logic signed [12:0] operand_a;
  logic signed [12:0] operand_b;
  logic [25:0]        row [8];
  logic [25:0]        level1 [6];
  logic [25:0]        level2 [4];
  logic [25:0]        level3 [3];
  logic [25:0]        next_sum;
  logic [25:0]        next_carry;
  logic [25:0]        partial_sum;
  logic [25:0]        partial_carry;

  // carry-save adder of three rows, sums modulo 2^26
  function automatic logic [51:0] compress(input logic [25:0] x, input logic [25:0] y, input logic [25:0] z);
    logic [25:0] carry;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, x ^ y ^ z};
  endfunction

  // Radix-4 Booth rows of b. A negative digit inverts its row and adds the
  // missing one in the correction row.
  always_comb begin
    row[7] = 26'd0;
    for (int n = 0; n < 7; n++) begin
      logic        low;
      logic        high;
      logic        one;
      logic        two;
      logic        negative;
      logic [25:0] magnitude;
      low = (n == 0) ? 1'b0 : operand_b[2 * n - 1];
      high = (n == 6) ? operand_b[12] : operand_b[2 * n + 1];
      one = operand_b[2 * n] ^ low;
      two = (high & ~operand_b[2 * n] & ~low) | (~high & operand_b[2 * n] & low);
      negative = high & ~(operand_b[2 * n] & low);
      magnitude = one ? 26'(operand_a) : two ? (26'(operand_a) << 1) : 26'd0;
      row[n] = (negative ? ~magnitude : magnitude) << (2 * n);
      row[7][2 * n] = negative;
    end
  end

  // compress eight rows to two
  always_comb begin
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    level1[4] = row[6];
    level1[5] = row[7];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {next_carry, next_sum} = compress(level3[0], level3[1], level3[2]);
  end

  // Free-running pipeline, the schedule picks the cycles that matter. The
  // middle stage holds the product in carry-save form, so each stage has
  // either the rows or one carry-propagate adder.
  always_ff @(posedge clk) begin
    operand_a <= a;
    operand_b <= b;
    partial_sum <= next_sum;
    partial_carry <= next_carry;
    product <= partial_sum + partial_carry;
  end

endmodule
