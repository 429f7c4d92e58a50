// Three-operand adder: one carry-save level and a prefix adder, with two carry inputs
module evm_carry_save_adder #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire [WIDTH-1:0] c,
  input  wire             carry_save,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum
);

  // The carry word is shifted up one bit, so its free bit 0 takes carry_save.
  wire [WIDTH-1:0] partial = a ^ b ^ c;
  wire [WIDTH-1:0] carries = (a & b) | (a & c) | (b & c);

  evm_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_final_adder (
    .a        (partial),
    .b        ({carries[WIDTH-2:0], carry_save}),
    .carry_in (carry_in),
    .sum      (sum)
  );

endmodule
