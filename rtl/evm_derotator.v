// Complex derotation of one sample by the NCO phase, with saturating round
module evm_derotator (
  input  wire        clk,
  input  wire [15:0] sample_i,
  input  wire [15:0] sample_q,
  input  wire [15:0] cos_value,
  input  wire [15:0] sin_value,
  output reg  [15:0] rotated_i,
  output reg  [15:0] rotated_q
);

  wire signed [31:0] i_cos;
  wire signed [31:0] q_sin;
  wire signed [31:0] q_cos;
  wire signed [31:0] i_sin;

  // products, two stages
  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_i_cos (
    .clk (clk),
    .a   (sample_i),
    .b   (cos_value),
    .p   (i_cos)
  );

  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_q_sin (
    .clk (clk),
    .a   (sample_q),
    .b   (sin_value),
    .p   (q_sin)
  );

  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_q_cos (
    .clk (clk),
    .a   (sample_q),
    .b   (cos_value),
    .p   (q_cos)
  );

  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_i_sin (
    .clk (clk),
    .a   (sample_i),
    .b   (sin_value),
    .p   (i_sin)
  );

  // sums with rounding
  wire signed [32:0] sum_i = {i_cos[31], i_cos} + {q_sin[31], q_sin} + 33'sd16384;
  wire signed [32:0] sum_q = {q_cos[31], q_cos} - {i_sin[31], i_sin} + 33'sd16384;

  wire [17:0] scaled_i = sum_i[32:15];
  wire [17:0] scaled_q = sum_q[32:15];

  wire high_i = ~scaled_i[17] & (scaled_i[16] | scaled_i[15]);
  wire low_i = scaled_i[17] & ~(scaled_i[16] & scaled_i[15]);
  wire high_q = ~scaled_q[17] & (scaled_q[16] | scaled_q[15]);
  wire low_q = scaled_q[17] & ~(scaled_q[16] & scaled_q[15]);

  // saturate to 16 bits
  always @(posedge clk) begin
    if (high_i) begin
      rotated_i <= 16'h7fff;
    end else if (low_i) begin
      rotated_i <= 16'h8000;
    end else begin
      rotated_i <= scaled_i[15:0];
    end
    if (high_q) begin
      rotated_q <= 16'h7fff;
    end else if (low_q) begin
      rotated_q <= 16'h8000;
    end else begin
      rotated_q <= scaled_q[15:0];
    end
  end

endmodule
