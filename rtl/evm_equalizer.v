// Data-pass equalizer
module evm_equalizer (
  input  wire        clk,
  input  wire        rst_n,

  // in-band elements, one every third cycle
  input  wire        eq_valid,
  input  wire        eq_start,
  input  wire        eq_last,
  input  wire [8:0]  eq_index,
  input  wire [1:0]  eq_class,
  input  wire [1:0]  eq_mod,
  input  wire [31:0] eq_bin,
  input  wire [31:0] eq_h,
  input  wire [9:0]  eq_ramp,
  input  wire [4:0]  eq_align,
  input  wire [9:0]  eq_phi,
  input  wire        eq_first,
  input  wire        eq_meas,

  // equalized elements
  output wire        x_valid,
  output reg         x_start,
  output reg         x_last,
  output reg  [8:0]  x_index,
  output reg  [1:0]  x_class,
  output wire [1:0]  x_mod,
  output wire        x_first,
  output wire        x_meas,
  output wire [31:0] x_value
);

  // Each element takes the ramp turn W*, the exponent alignment, Z = Y conj(H),
  // the reciprocal of |H|^2 with the order gain, the scaling to X and the CPE
  // turn W, and leaves 35 cycles after it came in. Elements arrive a multiple
  // of three cycles apart, so every multiplier serves three steps of an
  // element (one per cycle) and every register holds its value for the three
  // cycles until the next element overwrites it. The symbol's modulation,
  // alignment, CPE angle and measurement flags are taken with the first
  // element of the pass and hold until the next pass starts.

  // element timing: valid_delay[t] marks the edge t cycles after eq_valid
  reg [35:1] valid_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_delay <= 35'd0;
    else
      valid_delay <= {valid_delay[34:1], eq_valid};
  end

  // symbol settings
  reg [1:0] pass_mod;
  reg [4:0] pass_align;
  reg [9:0] pass_phi;
  reg       pass_first;
  reg       pass_meas;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_mod <= 2'd0;
      pass_align <= 5'd0;
      pass_phi <= 10'd0;
      pass_first <= 1'b0;
      pass_meas <= 1'b0;
    end else if (eq_valid & eq_start) begin
      pass_mod <= eq_mod;
      pass_align <= eq_align;
      pass_phi <= eq_phi;
      pass_first <= eq_first;
      pass_meas <= eq_meas;
    end
  end

  assign x_mod = pass_mod;
  assign x_first = pass_first;
  assign x_meas = pass_meas;

  // input registers
  reg [31:0] bin;
  reg [31:0] estimate;
  reg        ramp_zero;

  always @(posedge clk) begin
    if (eq_valid) begin
      bin <= eq_bin;
      estimate <= eq_h;
      ramp_zero <= (eq_ramp == 10'd0);
    end
  end

  // element tags, moved on every third cycle
  reg  [12:0] tag;
  wire [12:0] tag_stage [1:12];

  always @(posedge clk) begin
    if (eq_valid)
      tag <= {eq_last, eq_start, eq_class, eq_index};
  end

  assign tag_stage[1] = tag;

  genvar hop;
  generate
    for (hop = 1; hop < 12; hop = hop + 1) begin : tag_hop
      reg [12:0] tag_held;

      always @(posedge clk) begin
        if (valid_delay[3 * hop])
          tag_held <= tag_stage[hop];
      end

      assign tag_stage[hop + 1] = tag_held;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_start <= 1'b0;
      x_last <= 1'b0;
      x_index <= 9'd0;
      x_class <= 2'd0;
    end else if (valid_delay[34]) begin
      x_last <= tag_stage[12][12];
      x_start <= tag_stage[12][11];
      x_class <= tag_stage[12][10:9];
      x_index <= tag_stage[12][8:0];
    end
  end

  assign x_valid = valid_delay[35];

  // twiddle lookup: the element's ramp, or once per pass the CPE angle
  wire [9:0]  twiddle_index = eq_valid ? eq_ramp : pass_phi;
  wire [15:0] twiddle_cos;
  wire [15:0] twiddle_sin;

  evm_twiddle u_twiddle (
    .clk       (clk),
    .index     (twiddle_index),
    .cos_value (twiddle_cos),
    .sin_value (twiddle_sin)
  );

  // A turn by zero is made exact by the factor 32768 + 0i.
  reg signed [16:0] ramp_real;
  reg signed [15:0] ramp_imag;

  always @(posedge clk) begin
    if (valid_delay[1]) begin
      ramp_real <= ramp_zero ? 17'sd32768 : {twiddle_cos[15], twiddle_cos};
      ramp_imag <= ramp_zero ? 16'sd0 : twiddle_sin;
    end
  end

  reg signed [16:0] turn_real;
  reg signed [15:0] turn_imag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_real <= 17'sd32768;
      turn_imag <= 16'sd0;
    end else if (valid_delay[2] & tag_stage[1][11]) begin
      turn_real <= (pass_phi == 10'd0) ? 17'sd32768 : {twiddle_cos[15], twiddle_cos};
      turn_imag <= (pass_phi == 10'd0) ? 16'sd0 : twiddle_sin;
    end
  end

  // ramp removal, W*[ramp] Y
  wire signed [15:0] turned_real;
  wire signed [15:0] turned_imag;

  evm_complex_product #(
    .CONJUGATE (0),
    .ROUNDED   (1)
  ) u_ramp (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (valid_delay[2]),
    .vector       (bin),
    .factor_real  (ramp_real),
    .factor_imag  (ramp_imag),
    .product_real (turned_real),
    .product_imag (turned_imag)
  );

  // exponent alignment
  function [15:0] align_word;
    input signed [15:0] word;
    input        [4:0]  difference;
    reg          [30:0] widened;
    reg          [3:0]  right_shift;
    reg   signed [15:0] truncated;
    reg          [16:0] incremented;
    begin
      widened = {{15{word[15]}}, word} << difference[3:0];
      right_shift = ~difference[3:0];
      truncated = word >>> right_shift;
      incremented = {truncated[15], truncated} + 17'd1;
      if (difference[4])
        align_word = incremented[16:1];
      else if (widened[30:15] != {16{widened[15]}})
        align_word = widened[30] ? 16'h8000 : 16'h7FFF;
      else
        align_word = widened[15:0];
    end
  endfunction

  reg [31:0] aligned;

  always @(posedge clk) begin
    if (valid_delay[9]) begin
      aligned[15:0] <= align_word(turned_real, pass_align);
      aligned[31:16] <= align_word(turned_imag, pass_align);
    end
  end

  // estimate delayed to the product
  reg [31:0] estimate_early;
  reg [31:0] estimate_middle;
  reg [31:0] estimate_late;

  always @(posedge clk) begin
    if (valid_delay[3])
      estimate_early <= estimate;
    if (valid_delay[6])
      estimate_middle <= estimate_early;
    if (valid_delay[9])
      estimate_late <= estimate_middle;
  end

  // Z = Y conj(H)
  wire signed [32:0] product_real;
  wire signed [32:0] product_imag;

  evm_complex_product #(
    .CONJUGATE (1),
    .ROUNDED   (0)
  ) u_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (valid_delay[10]),
    .vector       (aligned),
    .factor_real  ({estimate_late[15], estimate_late[15:0]}),
    .factor_imag  (estimate_late[31:16]),
    .product_real (product_real),
    .product_imag (product_imag)
  );

  // P = |H|^2 and its reciprocal
  wire [31:0] power;
  wire [4:0]  lead;
  wire        zero;
  wire [15:0] reciprocal;

  evm_power u_power (
    .clk   (clk),
    .word  (estimate),
    .power (power)
  );

  evm_reciprocal u_reciprocal (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (valid_delay[3]),
    .power      (power),
    .lead       (lead),
    .zero       (zero),
    .reciprocal (reciprocal)
  );

  // leading-one position and zero flag, carried to the scaling steps
  wire [5:0] scale_stage [0:7];

  assign scale_stage[0] = {zero, lead};

  generate
    for (hop = 0; hop < 7; hop = hop + 1) begin : scale_hop
      reg [5:0] scale;

      always @(posedge clk) begin
        if (valid_delay[6 + 3 * hop])
          scale <= scale_stage[hop];
      end

      assign scale_stage[hop + 1] = scale;
    end
  endgenerate

  // Z' = sat18(Z >> max(0, b - 12))
  wire [4:0]         lead_early = scale_stage[4][4:0];
  wire [4:0]         down_shift = (lead_early > 5'd12) ? lead_early - 5'd12 : 5'd0;
  wire signed [32:0] product_part = valid_delay[17] ? product_real : product_imag;
  wire signed [32:0] product_down = product_part >>> down_shift;
  wire               down_high = product_down > 33'sd131071;
  wire               down_low = product_down < -33'sd131072;
  wire signed [17:0] product_clamped = down_high ? 18'sd131071 : down_low ? -18'sd131072 : product_down[17:0];

  reg signed [17:0] clamped_real;
  reg signed [17:0] clamped_imag;
  reg signed [17:0] clamped_real_late;
  reg signed [17:0] clamped_imag_late;

  always @(posedge clk) begin
    if (valid_delay[17])
      clamped_real <= product_clamped;
    if (valid_delay[18])
      clamped_imag <= product_clamped;
    if (valid_delay[20])
      clamped_real_late <= clamped_real;
    if (valid_delay[21])
      clamped_imag_late <= clamped_imag;
  end

  // order gain and scaling multiplier: K = (rm G_M) >> 15, then Z' K
  reg [15:0] order_gain;

  always @* begin
    case (pass_mod)
      2'd0: order_gain = 16'd5793;
      2'd1: order_gain = 16'd12953;
      2'd2: order_gain = 16'd26545;
      default: order_gain = 16'd53405;
    endcase
  end

  reg signed [17:0] scale_operand;
  reg signed [16:0] gain_operand;
  reg        [15:0] gain;
  wire signed [34:0] scale_product;

  always @(posedge clk) begin
    if (valid_delay[19]) begin
      scale_operand <= {2'b00, reciprocal};
      gain_operand <= {1'b0, order_gain};
    end else if (valid_delay[23]) begin
      scale_operand <= clamped_real_late;
      gain_operand <= {1'b0, gain};
    end else begin
      scale_operand <= clamped_imag_late;
      gain_operand <= {1'b0, gain};
    end
  end

  evm_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (17)
  ) u_scale (
    .clk (clk),
    .a   (scale_operand),
    .b   (gain_operand),
    .p   (scale_product)
  );

  always @(posedge clk) begin
    if (valid_delay[22])
      gain <= scale_product[30:15];
  end

  // X = sat16((Z' K + 2^(h-1)) >> h), h = 4 + min(b, 12), taken as
  // ((Z' K >> (h - 1)) + 1) >> 1. The limits are found before the rounding
  // add, so that the add only needs the low 17 bits.
  wire [4:0]         lead_late = scale_stage[7][4:0];
  wire               zero_late = scale_stage[7][5];
  wire [3:0]         half_shift = (lead_late > 5'd12) ? 4'd15 : lead_late[3:0] + 4'd3;
  wire signed [34:0] scale_down = scale_product >>> half_shift;
  wire               scale_high = scale_down > 35'sd65534;
  wire               scale_low = scale_down < -35'sd65537;
  wire [16:0]        scale_rounded = scale_down[16:0] + 17'd1;
  wire signed [15:0] scale_clamped = scale_high ? 16'sd32767 : scale_low ? -16'sd32768 : scale_rounded[16:1];
  wire signed [15:0] scale_out = zero_late ? 16'sd0 : scale_clamped;

  reg [31:0] equalized;

  always @(posedge clk) begin
    if (valid_delay[26])
      equalized[15:0] <= scale_out;
    if (valid_delay[27])
      equalized[31:16] <= scale_out;
  end

  // common phase error turn, W[phi] X
  wire signed [15:0] result_real;
  wire signed [15:0] result_imag;

  evm_complex_product #(
    .CONJUGATE (1),
    .ROUNDED   (1)
  ) u_turn (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (valid_delay[28]),
    .vector       (equalized),
    .factor_real  (turn_real),
    .factor_imag  (turn_imag),
    .product_real (result_real),
    .product_imag (result_imag)
  );

  assign x_value = {result_imag, result_real};

endmodule
