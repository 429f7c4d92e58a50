// Common phase error: pilot angle and prediction from the CP frequency error
//
// Each kept CP frequency error updates the average F_avg, and a shift-and-add
// multiply then forms the predicted phase (F_avg delta) >> 10 in fourteen cycles.
// On a reference symbol with pilots the correlation products are summed, the sum
// is shifted into 24 bits in one step, and the CORDIC angle replaces the
// prediction. A countdown tells the back end how soon the angle arrives, so the
// estimate pass can start while the CORDIC still runs.
module evm_cpe (
  input  wire               clk,
  input  wire               rst_n,

  // CP frequency error of every symbol
  input  wire               freq_valid,
  input  wire [15:0]        freq,
  input  wire               freq_kept,
  input  wire [4:0]         freq_level,
  input  wire               freq_first,
  input  wire               freq_meas_first,
  input  wire               freq_exact,
  input  wire               freq_turned,
  input  wire [13:0]        delta,
  output wire               predict_busy,

  // pilot correlation
  input  wire               pilot_start,
  input  wire               product_valid,
  input  wire [32:0]        product_i,
  input  wire [32:0]        product_q,
  input  wire               pilot_end,
  output reg                angle_done,
  output wire               angle_running,
  output reg  [4:0]         angle_left,

  // symbol phase
  input  wire               phase_clear,
  output reg  [15:0]        phase,
  output reg  [9:0]         phase_index
);

  localparam STATE_IDLE  = 2'd0;
  localparam STATE_SCALE = 2'd1;
  localparam STATE_ANGLE = 2'd2;

  reg signed [15:0] freq_average;
  reg        [1:0]  average_count;
  reg        [4:0]  average_level;
  reg        [3:0]  predict_steps;
  reg        [13:0] predict_delta;
  reg        [24:0] predict_sum;
  reg        [1:0]  state;
  reg signed [39:0] sum_i;
  reg signed [39:0] sum_q;
  reg               cordic_start;

  wire [15:0] cordic_angle;

  // frequency average
  // The difference wraps to 16 bits before the shift, so an average near half a
  // turn follows f across the wrap instead of stepping the long way round.
  wire [15:0] freq_step;
  wire [15:0] freq_next;

  evm_prefix_adder #(.WIDTH(16)) u_freq_step (
    .a        (freq),
    .b        (~freq_average),
    .carry_in (1'b1),
    .sum      (freq_step)
  );

  // The two kept errors after a load add a half and a quarter of the difference, later ones an eighth,
  // so a fresh average settles within a few symbols instead of carrying its first error's noise.
  reg  [15:0] freq_share;

  always @* begin
    case (average_count)
      2'd1:    freq_share = {freq_step[15], freq_step[15:1]};
      2'd2:    freq_share = {{2{freq_step[15]}}, freq_step[15:2]};
      default: freq_share = {{3{freq_step[15]}}, freq_step[15:3]};
    endcase
  end

  evm_prefix_adder #(.WIDTH(16)) u_freq_next (
    .a        (freq_average),
    .b        (freq_share),
    .carry_in (1'b0),
    .sum      (freq_next)
  );

  // A frequency error that is not kept (noise or a near-silent input) leaves the average as it is.
  // The grid's first symbol empties it, and the first kept error after that loads it. So does one
  // whose window level lies above the highest kept since the last load, because a louder input has
  // taken over. Keeping the highest level lets a carrier whose quiet symbols alternate with loud ones
  // load it only once. A DC offset or a spur near the carrier's level need raise no level, so a
  // measurement's first symbol also loads it when every CP product behind its error matched, or when
  // its error lies 1,024 or more from the average. A symbol taken with the unity turn after noise can
  // read a carrier far off the grid's frequency short of its offset, so its distance does not count.
  wire [5:0] level_step = {1'b0, freq_level} - {1'b0, average_level};
  wire       level_rise = ~level_step[5] & (level_step[4:0] != 5'd0);
  wire       freq_jump = freq_step[15] ? (freq_step[14:10] != 5'b11111) : (freq_step[14:10] != 5'b00000);
  wire       meas_load = freq_meas_first & (freq_exact | (freq_turned & freq_jump));
  wire average_empty = freq_first | (average_count == 2'd0) | level_rise | meas_load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_average <= 16'sd0;
      average_count <= 2'd0;
      average_level <= 5'd0;
    end else if (freq_valid) begin
      if (freq_kept) begin
        if (average_empty)
          average_level <= freq_level;
        freq_average <= average_empty ? freq : freq_next;
        if (average_empty)
          average_count <= 2'd1;
        else if (average_count != 2'd3)
          average_count <= average_count + 2'd1;
      end else if (freq_first) begin
        freq_average <= 16'sd0;
        average_count <= 2'd0;
      end
    end
  end

  // phase prediction
  // Only the low 26 bits of the product are kept, because the phase wraps at 16 bits.
  wire [25:0] predict_next;

  evm_prefix_adder #(.WIDTH(26)) u_predict (
    .a        ({predict_sum[24:0], 1'b0}),
    .b        (predict_delta[13] ? {{10{freq_average[15]}}, freq_average} : 26'd0),
    .carry_in (1'b0),
    .sum      (predict_next)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_steps <= 4'd0;
      predict_delta <= 14'd0;
      predict_sum <= 25'd0;
    end else if (freq_valid) begin
      predict_steps <= 4'd14;
      predict_delta <= delta;
      predict_sum <= 25'd0;
    end else if (predict_steps != 4'd0) begin
      predict_steps <= predict_steps - 4'd1;
      predict_delta <= {predict_delta[12:0], 1'b0};
      predict_sum <= predict_next[24:0];
    end
  end

  assign predict_busy = (predict_steps != 4'd0);

  // correlation sums and scaling
  // The shift k is the smallest that brings both sums within -2^22..2^22-1.
  // It is one more than the highest bit in 38:22 that differs from the sign.
  wire [16:0] outside_i = sum_i[38:22] ^ {17{sum_i[39]}};
  wire [16:0] outside_q = sum_q[38:22] ^ {17{sum_q[39]}};
  wire [16:0] outside = outside_i | outside_q;
  reg  [4:0]  scale_shift;
  integer     bit_index;

  always @* begin
    scale_shift = 5'd0;
    for (bit_index = 0; bit_index < 17; bit_index = bit_index + 1) begin
      if (outside[bit_index])
        scale_shift = bit_index[4:0] + 5'd1;
    end
  end

  wire [39:0] scaled_i = sum_i >>> scale_shift;
  wire [39:0] scaled_q = sum_q >>> scale_shift;

  // The CORDIC's last table entry is 0, so its angle is final after the
  // fifteenth add, 31 edges after the start and two before its done pulse. We
  // take the angle there and count down to it.
  wire angle_final = (state == STATE_ANGLE) & (angle_left == 5'd0);

  assign angle_running = (state == STATE_ANGLE);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      cordic_start <= 1'b0;
      angle_done <= 1'b0;
      angle_left <= 5'd0;
    end else begin
      cordic_start <= 1'b0;
      angle_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (pilot_end)
            state <= STATE_SCALE;
        end
        STATE_SCALE: begin
          cordic_start <= 1'b1;
          angle_left <= 5'd31;
          state <= STATE_ANGLE;
        end
        default: begin
          angle_left <= angle_left - 5'd1;
          if (angle_final) begin
            angle_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  wire [39:0] sum_next_i;
  wire [39:0] sum_next_q;

  evm_prefix_adder #(.WIDTH(40)) u_sum_i (
    .a        (sum_i),
    .b        ({{7{product_i[32]}}, product_i}),
    .carry_in (1'b0),
    .sum      (sum_next_i)
  );

  evm_prefix_adder #(.WIDTH(40)) u_sum_q (
    .a        (sum_q),
    .b        ({{7{product_q[32]}}, product_q}),
    .carry_in (1'b0),
    .sum      (sum_next_q)
  );

  always @(posedge clk) begin
    if (pilot_start) begin
      sum_i <= 40'sd0;
      sum_q <= 40'sd0;
    end else if (product_valid) begin
      sum_i <= sum_next_i;
      sum_q <= sum_next_q;
    end else if (state == STATE_SCALE) begin
      sum_i <= {{16{scaled_i[23]}}, scaled_i[23:0]};
      sum_q <= {{16{scaled_q[23]}}, scaled_q[23:0]};
    end
  end

  evm_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .rotate    (1'b0),
    .x_in      (sum_i[23:0]),
    .y_in      (sum_q[23:0]),
    .angle_in  (16'd0),
    .busy      (),
    .done      (),
    .magnitude (),
    .angle     (cordic_angle),
    .cosine    (),
    .sine      ()
  );

  // symbol phase
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 16'd0;
    else if (phase_clear)
      phase <= 16'd0;
    else if (angle_final)
      phase <= cordic_angle;
    else if (predict_steps == 4'd1)
      phase <= predict_next[25:10];
  end

  // phase twiddle index
  // It follows the phase a cycle behind, except that the angle goes in at the
  // same edge, because the estimate pass may already be waiting for it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_index <= 10'd0;
    else if (angle_final)
      phase_index <= cordic_angle[15:6] + {9'd0, cordic_angle[5]};
    else
      phase_index <= phase[15:6] + {9'd0, phase[5]};
  end

endmodule
