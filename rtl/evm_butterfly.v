// Radix-4 butterfly datapath of the FFT
//
// Read words are registered, rotated from bank order into point order and summed by the radix-4
// table in two levels. Points 1 to 3 are turned by their twiddles, and every point is rounded with
// the stage shift, saturated and rotated back into bank order for the write. With three twiddle
// multipliers each point has its own multiplier and a butterfly passes every cycle. With one or two,
// each multiplier takes the three points of one butterfly in turn and collects the results until
// the butterfly can be written whole.
module evm_butterfly #(
  parameter TWIDDLE_MULTIPLIERS = 3,
  parameter WRITE_LATENCY = 14
) (
  input  wire                     clk,
  input  wire [127:0]             read_data,
  input  wire [1:0]               read_rotate,
  input  wire [7:0]               twiddle_base,
  input  wire [WRITE_LATENCY-1:0] pipe_valid,
  input  wire [WRITE_LATENCY-1:0] pipe_lane,
  input  wire [1:0]               shift,
  input  wire [1:0]               write_rotate,
  output reg  [127:0]             write_data
);

  // sat16((P + 2^(14 + shift)) >> (15 + shift)), given floor(P / 2^14) = upper + carry
  function [15:0] round_product;
    input [19:0] upper;
    input        carry;
    input [1:0]  scale;
    reg   [3:0]  bias;
    reg   [19:0] biased;
    reg   [18:0] rounded;
    begin
      bias = (4'd1 << scale) + {3'd0, carry};
      biased = upper + {16'd0, bias};
      case (scale)
        2'd0: rounded = biased[19:1];
        2'd1: rounded = {biased[19], biased[19:2]};
        2'd2: rounded = {{2{biased[19]}}, biased[19:3]};
        default: rounded = {{3{biased[19]}}, biased[19:4]};
      endcase
      if (rounded[18:15] == 4'b0000 || rounded[18:15] == 4'b1111)
        round_product = rounded[15:0];
      else if (rounded[18])
        round_product = 16'h8000;
      else
        round_product = 16'h7fff;
    end
  endfunction

  // point 0 skips the twiddle: P = X 2^15
  function [31:0] round_point;
    input [17:0] point_i;
    input [17:0] point_q;
    input [1:0]  scale;
    begin
      round_point = {round_product({point_q[17], point_q, 1'b0}, 1'b0, scale),
                     round_product({point_i[17], point_i, 1'b0}, 1'b0, scale)};
    end
  endfunction

  function [31:0] word_at;
    input [127:0] words;
    input [1:0]   position;
    begin
      case (position)
        2'd0: word_at = words[31:0];
        2'd1: word_at = words[63:32];
        2'd2: word_at = words[95:64];
        default: word_at = words[127:96];
      endcase
    end
  endfunction

  localparam LAST = WRITE_LATENCY - 1;

  reg [127:0] read_word;

  always @(posedge clk) begin
    read_word <= read_data;
  end

  // bank order to point order
  wire [31:0] input0 = word_at(read_word, read_rotate);
  wire [31:0] input1 = word_at(read_word, read_rotate + 2'd1);
  wire [31:0] input2 = word_at(read_word, read_rotate + 2'd2);
  wire [31:0] input3 = word_at(read_word, read_rotate + 2'd3);

  wire signed [15:0] input0_i = input0[15:0];
  wire signed [15:0] input0_q = input0[31:16];
  wire signed [15:0] input1_i = input1[15:0];
  wire signed [15:0] input1_q = input1[31:16];
  wire signed [15:0] input2_i = input2[15:0];
  wire signed [15:0] input2_q = input2[31:16];
  wire signed [15:0] input3_i = input3[15:0];
  wire signed [15:0] input3_q = input3[31:16];

  // radix-4 sums, first level
  reg signed [16:0] sum02_i;
  reg signed [16:0] sum02_q;
  reg signed [16:0] diff02_i;
  reg signed [16:0] diff02_q;
  reg signed [16:0] sum13_i;
  reg signed [16:0] sum13_q;
  reg signed [16:0] diff13_i;
  reg signed [16:0] diff13_q;

  always @(posedge clk) begin
    sum02_i <= input0_i + input2_i;
    sum02_q <= input0_q + input2_q;
    diff02_i <= input0_i - input2_i;
    diff02_q <= input0_q - input2_q;
    sum13_i <= input1_i + input3_i;
    sum13_q <= input1_q + input3_q;
    diff13_i <= input1_i - input3_i;
    diff13_q <= input1_q - input3_q;
  end

  // second level
  wire signed [17:0] point0_i = sum02_i + sum13_i;
  wire signed [17:0] point0_q = sum02_q + sum13_q;
  wire signed [17:0] point1_i = diff02_i + diff13_q;
  wire signed [17:0] point1_q = diff02_q - diff13_i;
  wire signed [17:0] point2_i = sum02_i - sum13_i;
  wire signed [17:0] point2_q = sum02_q - sum13_q;
  wire signed [17:0] point3_i = diff02_i - diff13_q;
  wire signed [17:0] point3_q = diff02_q + diff13_i;

  // rounded results in point order
  wire [127:0] results;

  genvar lane;

  generate
    if (TWIDDLE_MULTIPLIERS == 3) begin : g_parallel

      reg signed [17:0] held0_i;
      reg signed [17:0] held0_q;
      reg signed [17:0] held1_i;
      reg signed [17:0] held1_q;
      reg signed [17:0] held2_i;
      reg signed [17:0] held2_q;
      reg signed [17:0] held3_i;
      reg signed [17:0] held3_q;

      always @(posedge clk) begin
        held0_i <= point0_i;
        held0_q <= point0_q;
        held1_i <= point1_i;
        held1_q <= point1_q;
        held2_i <= point2_i;
        held2_q <= point2_q;
        held3_i <= point3_i;
        held3_q <= point3_q;
      end

      // twiddle indices j 4^s, 2 j 4^s and 3 j 4^s
      reg [7:0] index_single;
      reg [9:0] index_triple;
      reg       unity;

      always @(posedge clk) begin
        index_single <= twiddle_base;
        index_triple <= {2'b00, twiddle_base} + {1'b0, twiddle_base, 1'b0};
        unity <= index_single == 8'd0;
      end

      wire signed [15:0] cos1;
      wire signed [15:0] sin1;
      wire signed [15:0] cos2;
      wire signed [15:0] sin2;
      wire signed [15:0] cos3;
      wire signed [15:0] sin3;

      evm_twiddle u_twiddle_1 (
        .clk       (clk),
        .index     ({2'b00, index_single}),
        .cos_value (cos1),
        .sin_value (sin1)
      );

      evm_twiddle u_twiddle_2 (
        .clk       (clk),
        .index     ({1'b0, index_single, 1'b0}),
        .cos_value (cos2),
        .sin_value (sin2)
      );

      evm_twiddle u_twiddle_3 (
        .clk       (clk),
        .index     (index_triple),
        .cos_value (cos3),
        .sin_value (sin3)
      );

      wire [19:0] upper1_i;
      wire        carry1_i;
      wire [19:0] upper1_q;
      wire        carry1_q;
      wire [19:0] upper2_i;
      wire        carry2_i;
      wire [19:0] upper2_q;
      wire        carry2_q;
      wire [19:0] upper3_i;
      wire        carry3_i;
      wire [19:0] upper3_q;
      wire        carry3_q;

      evm_complex_mult u_multiply_1 (
        .clk       (clk),
        .unity     (unity),
        .data_i    (held1_i),
        .data_q    (held1_q),
        .cos_value (cos1),
        .sin_value (sin1),
        .upper_i   (upper1_i),
        .carry_i   (carry1_i),
        .upper_q   (upper1_q),
        .carry_q   (carry1_q)
      );

      evm_complex_mult u_multiply_2 (
        .clk       (clk),
        .unity     (unity),
        .data_i    (held2_i),
        .data_q    (held2_q),
        .cos_value (cos2),
        .sin_value (sin2),
        .upper_i   (upper2_i),
        .carry_i   (carry2_i),
        .upper_q   (upper2_q),
        .carry_q   (carry2_q)
      );

      evm_complex_mult u_multiply_3 (
        .clk       (clk),
        .unity     (unity),
        .data_i    (held3_i),
        .data_q    (held3_q),
        .cos_value (cos3),
        .sin_value (sin3),
        .upper_i   (upper3_i),
        .carry_i   (carry3_i),
        .upper_q   (upper3_q),
        .carry_q   (carry3_q)
      );

      // point 0 is rounded early and waits out the multiply
      reg [159:0] zero_delay;
      reg [95:0]  rounded;

      always @(posedge clk) begin
        zero_delay <= {zero_delay[127:0], round_point(held0_i, held0_q, shift)};
        rounded[31:0] <= {round_product(upper1_q, carry1_q, shift), round_product(upper1_i, carry1_i, shift)};
        rounded[63:32] <= {round_product(upper2_q, carry2_q, shift), round_product(upper2_i, carry2_i, shift)};
        rounded[95:64] <= {round_product(upper3_q, carry3_q, shift), round_product(upper3_i, carry3_i, shift)};
      end

      assign results = {rounded, zero_delay[159:128]};

    end else begin : g_serial

      // points 0 and 3 are needed one cycle after the load, so every lane shares them
      reg signed [17:0] held0_i;
      reg signed [17:0] held0_q;
      reg signed [17:0] held3_i;
      reg signed [17:0] held3_q;

      always @(posedge clk) begin
        held0_i <= point0_i;
        held0_q <= point0_q;
        held3_i <= point3_i;
        held3_q <= point3_q;
      end

      wire [128*TWIDDLE_MULTIPLIERS-1:0] lane_results;

      for (lane = 0; lane < TWIDDLE_MULTIPLIERS; lane = lane + 1) begin : g_lane

        wire twiddle_load = pipe_valid[6] & (pipe_lane[6] == lane);
        wire point_load = pipe_valid[7] & (pipe_lane[7] == lane);
        wire zero_load = pipe_valid[8] & (pipe_lane[8] == lane);
        wire zero_pass = pipe_valid[11] & (pipe_lane[11] == lane);
        wire zero_last_pass = pipe_valid[14] & (pipe_lane[14] == lane);

        // twiddle index steps through j 4^s, 2 j 4^s, 3 j 4^s
        reg [7:0] base;
        reg [9:0] index;
        reg       unity;

        always @(posedge clk) begin
          if (twiddle_load)
            base <= twiddle_base;
          index <= twiddle_load ? {2'b00, twiddle_base} : index + {2'b00, base};
          unity <= index == 10'd0;
        end

        wire signed [15:0] cos_value;
        wire signed [15:0] sin_value;

        evm_twiddle u_twiddle (
          .clk       (clk),
          .index     (index),
          .cos_value (cos_value),
          .sin_value (sin_value)
        );

        // operand queue: point 1, then 2, then 3
        reg signed [17:0] head_i;
        reg signed [17:0] head_q;
        reg signed [17:0] next_i;
        reg signed [17:0] next_q;

        always @(posedge clk) begin
          head_i <= point_load ? point1_i : next_i;
          head_q <= point_load ? point1_q : next_q;
          next_i <= point_load ? point2_i : held3_i;
          next_q <= point_load ? point2_q : held3_q;
        end

        wire [19:0] upper_i;
        wire        carry_i;
        wire [19:0] upper_q;
        wire        carry_q;

        evm_complex_mult u_multiply (
          .clk       (clk),
          .unity     (unity),
          .data_i    (head_i),
          .data_q    (head_q),
          .cos_value (cos_value),
          .sin_value (sin_value),
          .upper_i   (upper_i),
          .carry_i   (carry_i),
          .upper_q   (upper_q),
          .carry_q   (carry_q)
        );

        // collect the butterfly
        // A lane takes a butterfly every third cycle but holds it for eight, so point 0 passes
        // through three registers, each loaded at the same step of its own butterfly.
        reg [31:0] zero_early;
        reg [31:0] zero_middle;
        reg [31:0] zero_late;
        reg [31:0] result_third;
        reg [31:0] result_second;
        reg [31:0] result_first;

        always @(posedge clk) begin
          if (zero_load)
            zero_early <= round_point(held0_i, held0_q, shift);
          if (zero_pass)
            zero_middle <= zero_early;
          if (zero_last_pass)
            zero_late <= zero_middle;
          result_third <= {round_product(upper_q, carry_q, shift), round_product(upper_i, carry_i, shift)};
          result_second <= result_third;
          result_first <= result_second;
        end

        assign lane_results[128*lane+127:128*lane] = {result_third, result_second, result_first, zero_late};

      end

      if (TWIDDLE_MULTIPLIERS == 2) begin : g_pick
        assign results = pipe_lane[LAST] ? lane_results[255:128] : lane_results[127:0];
      end else begin : g_single
        assign results = lane_results;
      end

    end
  endgenerate

  // point order to bank order
  always @(posedge clk) begin
    write_data[31:0] <= word_at(results, 2'd0 - write_rotate);
    write_data[63:32] <= word_at(results, 2'd1 - write_rotate);
    write_data[95:64] <= word_at(results, 2'd2 - write_rotate);
    write_data[127:96] <= word_at(results, 2'd3 - write_rotate);
  end

endmodule
