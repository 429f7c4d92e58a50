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
  localparam LOW_WIDTH = (B_WIDTH + 2) / 3;
  localparam HIGH_WIDTH = B_WIDTH - 2 * LOW_WIDTH;
  localparam WIDTH = A_WIDTH + B_WIDTH;

  reg signed [A_WIDTH+LOW_WIDTH:0]    low_product;
  reg signed [A_WIDTH+LOW_WIDTH:0]    middle_product;
  reg signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

  wire [A_WIDTH+LOW_WIDTH:0]    low_sum;
  wire [A_WIDTH+LOW_WIDTH:0]    middle_sum;
  wire [A_WIDTH+HIGH_WIDTH-1:0] high_sum;

  wire signed [WIDTH-1:0] low_extended = low_product;
  wire signed [WIDTH-1:0] middle_shifted = middle_product <<< LOW_WIDTH;
  wire signed [WIDTH-1:0] high_shifted = high_product <<< (2 * LOW_WIDTH);
  wire        [WIDTH-1:0] sum;

  // partial products
  evm_slice_multiplier #(
    .A_WIDTH       (A_WIDTH),
    .B_WIDTH       (LOW_WIDTH),
    .B_SIGNED      (0),
    .PRODUCT_WIDTH (A_WIDTH + LOW_WIDTH + 1)
  ) u_low (
    .a       (a),
    .b       (b[LOW_WIDTH-1:0]),
    .product (low_sum)
  );

  evm_slice_multiplier #(
    .A_WIDTH       (A_WIDTH),
    .B_WIDTH       (LOW_WIDTH),
    .B_SIGNED      (0),
    .PRODUCT_WIDTH (A_WIDTH + LOW_WIDTH + 1)
  ) u_middle (
    .a       (a),
    .b       (b[2*LOW_WIDTH-1:LOW_WIDTH]),
    .product (middle_sum)
  );

  evm_slice_multiplier #(
    .A_WIDTH       (A_WIDTH),
    .B_WIDTH       (HIGH_WIDTH),
    .B_SIGNED      (1),
    .PRODUCT_WIDTH (A_WIDTH + HIGH_WIDTH)
  ) u_high (
    .a       (a),
    .b       (b[B_WIDTH-1:2*LOW_WIDTH]),
    .product (high_sum)
  );

  always @(posedge clk) begin
    low_product <= low_sum;
    middle_product <= middle_sum;
    high_product <= high_sum;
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
