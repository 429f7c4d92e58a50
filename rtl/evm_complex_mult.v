// Complex twiddle multiply, three-multiplier form
//
// The product P = X (C - jS) is exact, so P_I = X_I C + X_Q S and P_Q = X_Q C - X_I S. We use three
// real multipliers, m1 = C (X_I + X_Q), m2 = X_Q (C - S) and m3 = X_I (C + S), with P_I = m1 - m2 and
// P_Q = m1 - m3. With unity set, the twiddle is 2^15 exactly. Inputs are sampled at edge 0 and the
// result is valid right after edge 3 as floor(P / 2^14) = upper + carry.
module evm_complex_mult (
  input  wire               clk,
  input  wire               unity,
  input  wire signed [17:0] data_i,
  input  wire signed [17:0] data_q,
  input  wire signed [15:0] cos_value,
  input  wire signed [15:0] sin_value,
  output reg         [19:0] upper_i,
  output reg                carry_i,
  output reg         [19:0] upper_q,
  output reg                carry_q
);

  localparam signed [16:0] UNITY = 17'sd32768;

  reg signed [18:0] data_sum;
  reg signed [17:0] data_i_held;
  reg signed [17:0] data_q_held;
  reg signed [16:0] factor_cos;
  reg signed [16:0] factor_plus;
  reg signed [16:0] factor_minus;

  wire signed [35:0] product_sum;
  wire signed [34:0] product_minus;
  wire signed [34:0] product_plus;

  // pre-adds
  always @(posedge clk) begin
    data_sum <= data_i + data_q;
    data_i_held <= data_i;
    data_q_held <= data_q;
    factor_cos <= unity ? UNITY : cos_value;
    factor_plus <= unity ? UNITY : cos_value + sin_value;
    factor_minus <= unity ? UNITY : cos_value - sin_value;
  end

  evm_multiplier #(
    .A_WIDTH (19),
    .B_WIDTH (17)
  ) u_multiplier_sum (
    .clk (clk),
    .a   (data_sum),
    .b   (factor_cos),
    .p   (product_sum)
  );

  evm_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (17)
  ) u_multiplier_minus (
    .clk (clk),
    .a   (data_q_held),
    .b   (factor_minus),
    .p   (product_minus)
  );

  evm_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (17)
  ) u_multiplier_plus (
    .clk (clk),
    .a   (data_i_held),
    .b   (factor_plus),
    .p   (product_plus)
  );

  // post-adds
  // Bits below 2^14 never reach a rounded FFT result, so only their carry is formed here, and the
  // rounding adds it. That keeps the 34-bit add out of one cycle. Every product of 18-bit data and a
  // table twiddle is below 2^33 in magnitude, so the partial products may wrap and still cancel.
  wire [14:0] low_i;
  wire [14:0] low_q;
  wire [19:0] high_i;
  wire [19:0] high_q;

  evm_prefix_adder #(
    .WIDTH (15)
  ) u_low_i (
    .a        ({1'b0, product_sum[13:0]}),
    .b        ({1'b0, ~product_minus[13:0]}),
    .carry_in (1'b1),
    .sum      (low_i)
  );

  evm_prefix_adder #(
    .WIDTH (15)
  ) u_low_q (
    .a        ({1'b0, product_sum[13:0]}),
    .b        ({1'b0, ~product_plus[13:0]}),
    .carry_in (1'b1),
    .sum      (low_q)
  );

  evm_prefix_adder #(
    .WIDTH (20)
  ) u_high_i (
    .a        (product_sum[33:14]),
    .b        (~product_minus[33:14]),
    .carry_in (1'b0),
    .sum      (high_i)
  );

  evm_prefix_adder #(
    .WIDTH (20)
  ) u_high_q (
    .a        (product_sum[33:14]),
    .b        (~product_plus[33:14]),
    .carry_in (1'b0),
    .sum      (high_q)
  );

  always @(posedge clk) begin
    upper_i <= high_i;
    carry_i <= low_i[14];
    upper_q <= high_q;
    carry_q <= low_q[14];
  end

endmodule
