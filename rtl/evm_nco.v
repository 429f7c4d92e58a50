// NCO phase accumulator with quarter-wave sine and cosine
//
// The 28-bit phase P steps once per sample and closes in one cycle through a
// Kogge-Stone adder and a select. The sine and cosine of P are worked out
// ahead, for the next sample, from one quarter-wave table read twice: the
// table alternates between Q[r] and Q[512 - r] every cycle, and the quadrant
// signs are applied in a final register. Both are valid three edges after P
// changes, which the five cycles between samples leave room for.
module evm_nco (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        advance,
  input  wire        clear,
  input  wire [27:0] step,
  output reg  [15:0] cos_value,
  output reg  [15:0] sin_value
);

  reg [27:0] phase;
  reg        lookup_cos;
  reg [14:0] table_sin;
  reg [14:0] table_cos;

  // Kogge-Stone sum of phase and step
  wire [27:0] phase_sum;

  evm_prefix_adder #(.WIDTH(28)) u_adder (
    .a        (phase),
    .b        (step),
    .carry_in (1'b0),
    .sum      (phase_sum)
  );

  // accumulator: add and select
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 28'd0;
    end else if (clear) begin
      phase <= 28'd0;
    end else if (advance) begin
      phase <= phase_sum;
    end
  end

  // quarter-wave lookups, alternating
  wire [1:0]  quadrant = phase[27:26];
  wire [8:0]  offset = phase[25:17];
  wire [9:0]  mirror = 10'd512 - {1'b0, offset};
  wire [9:0]  table_index = lookup_cos ? mirror : {1'b0, offset};
  wire [14:0] table_value;

  evm_nco_table u_table (
    .index (table_index),
    .value (table_value)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_cos <= 1'b0;
    end else begin
      lookup_cos <= ~lookup_cos;
    end
  end

  always @(posedge clk) begin
    if (lookup_cos) begin
      table_cos <= table_value;
    end else begin
      table_sin <= table_value;
    end
  end

  // quadrant signs
  wire [15:0] sin_magnitude = {1'b0, quadrant[0] ? table_cos : table_sin};
  wire [15:0] cos_magnitude = {1'b0, quadrant[0] ? table_sin : table_cos};
  wire        sin_negative = quadrant[1];
  wire        cos_negative = quadrant[1] ^ quadrant[0];

  always @(posedge clk) begin
    sin_value <= sin_negative ? -sin_magnitude : sin_magnitude;
    cos_value <= cos_negative ? -cos_magnitude : cos_magnitude;
  end

endmodule
