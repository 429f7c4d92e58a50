// Complex product over three cycles on one multiplier
module evm_complex_product #(
  parameter CONJUGATE = 0,
  parameter ROUNDED = 1
) (
  input  wire                             clk,
  input  wire                             rst_n,
  input  wire                             load,
  input  wire [31:0]                      vector,
  input  wire signed [16:0]               factor_real,
  input  wire signed [15:0]               factor_imag,
  output reg  signed [(ROUNDED ? 16 : 33)-1:0] product_real,
  output reg  signed [(ROUNDED ? 16 : 33)-1:0] product_imag
);

  // The vector (a + ib) is multiplied by (c + is), or by (c - is) when
  // CONJUGATE is set, with three real products in consecutive cycles:
  // k1 = c (a + b), then b (c +- s) for the real part and a (c -+ s) for the
  // imaginary part, each subtracted from k1 over two cycles, low half first.
  // The vector is sampled with load and the factor must stay unchanged for
  // that cycle and the two after. The real part is ready five edges after
  // load and the imaginary part six. With ROUNDED the parts come out as
  // sat16((x + 2^14) >> 15), the 2^14 added to k1. A factor real part of
  // 32768 (with an imaginary part of 0) gives the exact bypass of a turn by
  // zero.

  localparam OUT_WIDTH = ROUNDED ? 16 : 33;

  wire signed [15:0] vector_real = vector[15:0];
  wire signed [15:0] vector_imag = vector[31:16];

  // slot timing
  reg [6:1] phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 6'd0;
    else
      phase <= {phase[5:1], load};
  end

  // vector held for the second and third products
  reg signed [15:0] held_real;
  reg signed [15:0] held_imag;

  always @(posedge clk) begin
    if (load) begin
      held_real <= vector_real;
      held_imag <= vector_imag;
    end
  end

  // operands, one pair a cycle
  // c + s for the real part when not conjugated and for the imaginary part
  // when conjugated, c - s otherwise, from one adder
  wire               factor_add = phase[1] ^ (CONJUGATE != 0);
  wire [16:0]        factor_addend = factor_add ? {factor_imag[15], factor_imag} : ~{factor_imag[15], factor_imag};
  wire signed [16:0] factor_turned = factor_real + factor_addend + {16'd0, ~factor_add};

  reg signed [16:0] operand_vector;
  reg signed [16:0] operand_factor;

  always @(posedge clk) begin
    if (load) begin
      operand_vector <= vector_real + vector_imag;
      operand_factor <= factor_real;
    end else if (phase[1]) begin
      operand_vector <= {held_imag[15], held_imag};
      operand_factor <= factor_turned;
    end else begin
      operand_vector <= {held_real[15], held_real};
      operand_factor <= factor_turned;
    end
  end

  wire signed [33:0] product;

  evm_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_multiplier (
    .clk (clk),
    .a   (operand_vector),
    .b   (operand_factor),
    .p   (product)
  );

  // k1 held, then each part taken from it
  reg signed [33:0] common;

  always @(posedge clk) begin
    if (phase[3])
      common <= ROUNDED ? product + 34'sd16384 : product;
  end

  reg [17:0] low_difference;
  reg [16:0] high_product;

  always @(posedge clk) begin
    low_difference <= {1'b0, common[16:0]} - {1'b0, product[16:0]};
    high_product <= product[33:17];
  end

  wire [16:0] high_difference = common[33:17] - high_product - {16'd0, low_difference[17]};
  wire [33:0] part = {high_difference, low_difference[16:0]};

  // sat16(part >> 15) from the bits above 30
  wire               part_inside = (part[33:30] == 4'b0000) | (part[33:30] == 4'b1111);
  wire signed [15:0] part_saturated = part_inside ? part[30:15] : part[33] ? -16'sd32768 : 16'sd32767;
  wire signed [OUT_WIDTH-1:0] part_out;

  generate
    if (ROUNDED) begin : g_rounded
      assign part_out = part_saturated;
    end else begin : g_exact
      assign part_out = part[OUT_WIDTH-1:0];
    end
  endgenerate

  always @(posedge clk) begin
    if (phase[5])
      product_real <= part_out;
  end

  always @(posedge clk) begin
    if (phase[6])
      product_imag <= part_out;
  end

endmodule
