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

  localparam LOW_WIDTH = B_WIDTH / 2;
  localparam HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  wire signed [LOW_WIDTH:0]    b_low = {1'b0, b[LOW_WIDTH-1:0]};
  wire signed [HIGH_WIDTH-1:0] b_high = b[B_WIDTH-1:LOW_WIDTH];

  reg signed [A_WIDTH+LOW_WIDTH:0]    low_product;
  reg signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

  // partial products
  always @(posedge clk) begin
    low_product <= a * b_low;
    high_product <= a * b_high;
  end

  // final sum
  always @(posedge clk) begin
    p <= (high_product <<< LOW_WIDTH) + low_product;
  end

endmodule
