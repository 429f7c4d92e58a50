// Reciprocal of the estimate power for the equalizer
module evm_reciprocal (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load,
  input  wire [31:0] power,
  output reg  [4:0]  lead,
  output reg         zero,
  output wire [15:0] reciprocal
);

  // P is normalized to mf = (P << (31 - b)) >> 16, the edge after load, and
  // rm = floor(2^30 / mf) follows from a restoring division, one quotient
  // bit a cycle. Each of the five divider stages keeps an element for the
  // three cycles until the next one arrives, so it does three bits. lead and
  // zero are valid for the three edges after load, and reciprocal only at
  // the edge load + 16.

  // stage timing
  reg [13:1] load_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      load_delay <= 13'd0;
    else
      load_delay <= {load_delay[12:1], load};
  end

  // leading one
  reg [4:0] position;
  integer bit_index;

  always @* begin
    position = 5'd0;
    for (bit_index = 1; bit_index < 32; bit_index = bit_index + 1) begin
      if (power[bit_index])
        position = bit_index[4:0];
    end
  end

  wire [31:0] normalized = power << (~position);

  // normalizer
  // mf = 32768 gives the quotient's top bit here, so that the stages only
  // need to divide the remainder 0 or 2^15 left after it.
  reg [15:0] divisor;
  reg        top;

  always @(posedge clk) begin
    if (load) begin
      lead <= position;
      zero <= ~|power;
      divisor <= normalized[31:16];
      top <= ~|normalized[30:16];
    end
  end

  // divider stages
  wire [15:0] stage_remainder [0:5];
  wire [15:0] stage_divisor [0:5];
  wire [15:0] stage_quotient [0:5];

  assign stage_remainder[0] = top ? 16'd0 : 16'd32768;
  assign stage_divisor[0] = divisor;
  assign stage_quotient[0] = {15'd0, top};

  genvar stage;
  generate
    for (stage = 0; stage < 5; stage = stage + 1) begin : divider
      localparam WIDTH = 4 + 3 * stage;

      reg [15:0]      remainder;
      reg [15:0]      divisor_held;
      reg [WIDTH-1:0] quotient;

      wire        take = load_delay[1 + 3 * stage];
      wire [15:0] remainder_in = take ? stage_remainder[stage] : remainder;
      wire [15:0] divisor_in = take ? stage_divisor[stage] : divisor_held;
      wire [15:0] quotient_wide = quotient;
      wire [15:0] quotient_in = take ? stage_quotient[stage] : quotient_wide;
      // 2 R - D in two halves, the upper one for both borrows
      wire [8:0]  low_difference = {1'b0, remainder_in[6:0], 1'b0} - {1'b0, divisor_in[7:0]};
      wire [9:0]  high_difference = {1'b0, remainder_in[15:7]} - {2'b0, divisor_in[15:8]};
      wire [9:0]  high_borrowed = {1'b0, remainder_in[15:7]} - {2'b0, divisor_in[15:8]} - 10'd1;
      wire [9:0]  high_selected = low_difference[8] ? high_borrowed : high_difference;
      wire        fits = ~high_selected[9];

      always @(posedge clk) begin
        remainder <= fits ? {high_selected[7:0], low_difference[7:0]} : {remainder_in[14:0], 1'b0};
        divisor_held <= divisor_in;
        quotient <= {quotient_in[WIDTH-2:0], fits};
      end

      assign stage_remainder[stage + 1] = remainder;
      assign stage_divisor[stage + 1] = divisor_held;
      assign stage_quotient[stage + 1] = quotient_wide;
    end
  endgenerate

  assign reciprocal = stage_quotient[5];

endmodule
