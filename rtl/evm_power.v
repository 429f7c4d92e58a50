// Power of a complex word, I^2 + Q^2, in two pipeline stages
module evm_power (
  input  wire        clk,
  input  wire [31:0] word,
  output reg  [31:0] power
);

  // Each square is taken of the one's complement magnitude m (15 bits) with
  // x^2 = m^2 + sign (2 m + 1), and m^2 is summed from the folded partial
  // products, row i = m[i] ({m >> (i + 1), 0, 1} << 2i). That is about half
  // the rows of a general multiplier. A power of 2^31 (both parts -32768)
  // still fits the 32-bit result.

  wire [15:0] word_i = word[15:0];
  wire [15:0] word_q = word[31:16];
  wire [14:0] magnitude_i = word_i[14:0] ^ {15{word_i[15]}};
  wire [14:0] magnitude_q = word_q[14:0] ^ {15{word_q[15]}};

  reg [30:0] rows_i [0:15];
  reg [30:0] rows_q [0:15];
  integer row;

  // partial product rows
  always @* begin
    for (row = 0; row < 15; row = row + 1) begin
      rows_i[row] = magnitude_i[row] ? ({14'd0, magnitude_i >> (row + 1), 2'b01} << (2 * row)) : 31'd0;
      rows_q[row] = magnitude_q[row] ? ({14'd0, magnitude_q >> (row + 1), 2'b01} << (2 * row)) : 31'd0;
    end
    rows_i[15] = word_i[15] ? {15'd0, magnitude_i, 1'b1} : 31'd0;
    rows_q[15] = word_q[15] ? {15'd0, magnitude_q, 1'b1} : 31'd0;
  end

  reg [30:0] low_i;
  reg [30:0] high_i;
  reg [30:0] low_q;
  reg [30:0] high_q;

  // stage 1: four partial sums
  always @* begin
    low_i = 31'd0;
    low_q = 31'd0;
    high_i = rows_i[15];
    high_q = rows_q[15];
    for (row = 0; row < 8; row = row + 1) begin
      low_i = low_i + rows_i[row];
      low_q = low_q + rows_q[row];
    end
    for (row = 8; row < 15; row = row + 1) begin
      high_i = high_i + rows_i[row];
      high_q = high_q + rows_q[row];
    end
  end

  reg [30:0] sum_low_i;
  reg [30:0] sum_high_i;
  reg [30:0] sum_low_q;
  reg [30:0] sum_high_q;

  always @(posedge clk) begin
    sum_low_i <= low_i;
    sum_high_i <= high_i;
    sum_low_q <= low_q;
    sum_high_q <= high_q;
  end

  // stage 2: two carry-save levels and a prefix adder
  wire [30:0] first_sum = sum_low_i ^ sum_high_i ^ sum_low_q;
  wire [30:0] first_majority = (sum_low_i & sum_high_i) | (sum_low_i & sum_low_q) | (sum_high_i & sum_low_q);
  wire [31:0] first_carry = {first_majority, 1'b0};
  wire [31:0] second_input = {1'b0, first_sum};
  wire [31:0] third_input = {1'b0, sum_high_q};
  wire [31:0] second_sum = second_input ^ first_carry ^ third_input;
  wire [31:0] second_majority = (second_input & first_carry) | (second_input & third_input) | (first_carry & third_input);
  wire [31:0] second_carry = {second_majority[30:0], 1'b0};
  wire [31:0] total;

  evm_prefix_adder #(
    .WIDTH (32)
  ) u_adder (
    .a        (second_sum),
    .b        (second_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  always @(posedge clk) begin
    power <= total;
  end

endmodule
