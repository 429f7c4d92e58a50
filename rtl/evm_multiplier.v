// Signed multiplier in two pipeline stages
module evm_multiplier #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 16
) (
  input  wire                               clk,
  input  wire signed [A_WIDTH-1:0]          a,
  input  wire signed [B_WIDTH-1:0]          b,
  output reg  signed [A_WIDTH+B_WIDTH-1:0]  p
);

  // b is cut into three slices, so the first stage holds only a third of the
  // partial-product rows. With two slices the first stage missed 13.02 ns at
  // the slow corner after placement.
  localparam LOW_WIDTH = B_WIDTH / 3;
  localparam HIGH_WIDTH = B_WIDTH - 2 * LOW_WIDTH;
  localparam WIDTH = A_WIDTH + B_WIDTH;

  wire signed [LOW_WIDTH:0]    b_low = {1'b0, b[LOW_WIDTH-1:0]};
  wire signed [LOW_WIDTH:0]    b_middle = {1'b0, b[2*LOW_WIDTH-1:LOW_WIDTH]};
  wire signed [HIGH_WIDTH-1:0] b_high = b[B_WIDTH-1:2*LOW_WIDTH];

  reg signed [A_WIDTH+LOW_WIDTH:0]    low_product;
  reg signed [A_WIDTH+LOW_WIDTH:0]    middle_product;
  reg signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

  wire signed [WIDTH-1:0] low_extended = low_product;
  wire signed [WIDTH-1:0] middle_shifted = middle_product <<< LOW_WIDTH;
  wire signed [WIDTH-1:0] high_shifted = high_product <<< (2 * LOW_WIDTH);
  wire        [WIDTH-1:0] sum;

  // partial products
  always @(posedge clk) begin
    low_product <= a * b_low;
    middle_product <= a * b_middle;
    high_product <= a * b_high;
  end

  // final sum
  evm_carry_save_adder #(
    .WIDTH (WIDTH)
  ) u_final_adder (
    .a          (low_extended),
    .b          (middle_shifted),
    .c          (high_shifted),
    .carry_save (1'b0),
    .carry_in   (1'b0),
    .sum        (sum)
  );

  always @(posedge clk) begin
    p <= sum;
  end

endmodule
