// CP synchronizer: matched CP products, timing and frequency error
//
// Every window sample (n = 512..1023) and every CP copy opens a frame of at
// least five cycles. A copy's frame forms its product with the stored CP
// sample and the power term, and its idle fifth multiplier slot turns the
// previous product by the last symbol's frequency error, so that product's
// match error, score and run update follow inside this frame. One flush frame
// after the last copy scores the last product. At the symbol end the sequence
// reads the run for tau, the matched or total sum for the frequency error,
// and turns that error into the next symbol's (C_f, S_f) with the CORDIC.
// With few matches, a coherent first or last segment of 24 products stands
// in for the total sum.
module evm_cp_sync (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // front end
  input  wire        corr_request,
  input  wire        corr_tail,
  input  wire        corr_window,
  input  wire [1:0]  corr_bank,
  input  wire [7:0]  corr_addr,
  input  wire        corr_valid,
  input  wire [31:0] corr_sample,
  input  wire        corr_end,
  input  wire        corr_handed,
  input  wire        corr_long,
  input  wire [4:0]  corr_first,
  input  wire        corr_kept,
  input  wire [6:0]  corr_reading,
  input  wire        grid_running,

  // CP read of the capturing buffer
  output reg         cp_re,
  output reg  [1:0]  cp_bank,
  output reg  [7:0]  cp_addr,
  input  wire [31:0] cp_rdata,

  // result
  output reg         cp_valid,
  output reg  [15:0] cp_timing,
  output reg  [15:0] cp_freq,
  output reg         cp_decisive,
  output reg         cp_late_unknown,
  output reg         cp_trusted,
  output reg         cp_freq_kept,
  output reg         cp_freq_exact,
  output reg         cp_freq_turned,
  output reg         cp_matches,
  output reg  [4:0]  cp_level
);

  localparam STATE_IDLE = 3'd0;
  localparam STATE_MEASURE = 3'd1;
  localparam STATE_SCALE = 3'd3;
  localparam STATE_ANGLE = 3'd4;
  localparam STATE_RESULT = 3'd5;
  localparam STATE_TURN = 3'd6;

  localparam [15:0] ROTATION_UNITY = 16'd16384;
  localparam [2:0]  CLASS_START = 3'd2;
  localparam [2:0]  CLASS_TOP = 3'd4;

  // read request, one edge after the front end's
  reg window_request;
  reg tail_request;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_re <= 1'b0;
      window_request <= 1'b0;
      tail_request <= 1'b0;
    end else begin
      cp_re <= corr_request;
      window_request <= corr_window;
      tail_request <= corr_tail;
    end
  end

  always @(posedge clk) begin
    cp_bank <= corr_bank;
    cp_addr <= corr_addr;
  end

  // frame starts; read data follows the request by five edges
  reg [4:0]  read_pending;
  reg [4:0]  window_pending;
  reg [31:0] copy_hold;
  reg [31:0] copy_sample;
  reg [31:0] stored_sample;
  reg        end_pending;
  reg        product_waiting;

  reg [11:0] stage;
  reg [9:0]  product_stage;
  reg [14:0] tail_line;
  reg [9:0]  window_stage;
  reg [11:0] rotate_stage;
  reg [4:0]  last_stage;
  reg [12:0] flush_stage;

  wire flush_start = product_stage[4] & last_stage[4];
  wire product_start = read_pending[4];
  wire window_start = window_pending[4];
  wire frame_start = product_start | window_start | flush_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 5'd0;
      window_pending <= 5'd0;
      stage <= 12'd0;
      product_stage <= 10'd0;
      tail_line <= 15'd0;
      window_stage <= 10'd0;
      rotate_stage <= 12'd0;
      last_stage <= 5'd0;
      flush_stage <= 13'd0;
      product_waiting <= 1'b0;
    end else begin
      read_pending <= {read_pending[3:0], cp_re};
      window_pending <= {window_pending[3:0], window_request};
      stage <= {stage[10:0], frame_start};
      product_stage <= {product_stage[8:0], product_start};
      tail_line <= {tail_line[13:0], tail_request};
      window_stage <= {window_stage[8:0], window_start};
      rotate_stage <= {rotate_stage[10:0], frame_start & product_waiting};
      last_stage <= {last_stage[3:0], product_start & end_pending};
      flush_stage <= {flush_stage[11:0], flush_start};
      if (frame_start) begin
        product_waiting <= product_start;
      end
    end
  end

  always @(posedge clk) begin
    if (corr_valid) begin
      copy_hold <= corr_sample;
    end
    if (frame_start) begin
      copy_sample <= copy_hold;
      stored_sample <= cp_rdata;
    end
  end

  wire [15:0] copy_i = copy_sample[15:0];
  wire [15:0] copy_q = copy_sample[31:16];
  wire [15:0] stored_i = stored_sample[15:0];
  wire [15:0] stored_q = stored_sample[31:16];

  // finishing sequence state, used by the shared units below
  reg  [2:0]  state;
  reg  [4:0]  step;
  wire        in_measure = (state == STATE_MEASURE);

  // multiplier operands: xI yI, xQ yQ, xQ yI, xI yQ, then u C_f of the previous product
  reg  [15:0] multiplier_a;
  reg  [15:0] multiplier_b;
  reg  [15:0] square_a;
  reg  [15:0] square_b;
  wire [31:0] product;
  wire [31:0] square;

  reg  [15:0] turn_u;
  reg  [15:0] turn_v;
  reg  [15:0] rotation_c;
  reg  [15:0] rotation_s;
  reg  [7:0]  threshold;
  reg  [10:0] mean;
  reg  [6:0]  matched_count;
  reg  [7:0]  timing_raw;
  reg         cp_long;
  reg  [4:0]  first_index;
  reg         kept;
  reg  [6:0]  kept_reading;
  reg         run_one_side;
  reg         run_late_unknown;

  wire [7:0]  timing_magnitude = timing_raw[7] ? 8'd0 - timing_raw : timing_raw;
  wire [4:0]  quarter_cp = cp_long ? 5'd20 : 5'd18;

  always @(posedge clk) begin
    if (stage[4] & rotate_stage[4]) begin
      multiplier_a <= turn_u;
      multiplier_b <= rotation_c;
      square_a <= turn_v;
      square_b <= rotation_s;
    end else if (in_measure & (step < 5'd8)) begin
      case (step)
        5'd0: multiplier_a <= {11'd0, quarter_cp};
        5'd1: multiplier_a <= {8'd0, timing_magnitude};
        5'd2: multiplier_a <= 16'd3;
        5'd3: multiplier_a <= 16'd7;
        default: multiplier_a <= 16'd11;
      endcase
      multiplier_b <= (step < 5'd2) ? {8'd0, threshold} : {9'd0, matched_count};
      square_a <= {5'd0, mean};
      square_b <= {6'd0, product[9:0]};
    end else begin
      multiplier_a <= (stage[1] | stage[2]) ? copy_q : copy_i;
      multiplier_b <= (stage[1] | stage[3]) ? stored_q : stored_i;
      case ({stage[3], stage[2], stage[1]})
        3'b001: square_a <= copy_q;
        3'b010: square_a <= stored_i;
        3'b100: square_a <= stored_q;
        default: square_a <= copy_i;
      endcase
      case ({stage[3], stage[2], stage[1]})
        3'b001: square_b <= copy_q;
        3'b010: square_b <= stored_i;
        3'b100: square_b <= stored_q;
        default: square_b <= copy_i;
      endcase
    end
  end

  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_multiplier (
    .clk (clk),
    .a   (multiplier_a),
    .b   (multiplier_b),
    .p   (product)
  );

  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_power_multiplier (
    .clk (clk),
    .a   (square_a),
    .b   (square_b),
    .p   (square)
  );

  // power term: |x|^2 after two squares, P after four
  reg  [32:0] sample_power;
  wire [32:0] power_sum;

  evm_prefix_adder #(.WIDTH(33)) u_power_adder (
    .a        (stage[3] ? 33'd0 : sample_power),
    .b        ({2'd0, square[30:0]}),
    .carry_in (1'b0),
    .sum      (power_sum)
  );

  always @(posedge clk) begin
    if (stage[3] | stage[4] | stage[5] | stage[6]) begin
      sample_power <= power_sum;
    end
  end

  // pair adder: p_I, p_Q, then T = (u C_f + v S_f) >> 14 of the turned product
  reg  [32:0] pair_hold;
  reg  [32:0] product_i;
  reg  [32:0] product_q;
  reg  [17:0] turned;
  wire [32:0] product_wide = {product[31], product};
  wire [32:0] square_wide = {square[31], square};
  wire [32:0] pair_sum;

  evm_prefix_adder #(.WIDTH(33)) u_pair_adder (
    .a        (stage[7] ? square_wide : pair_hold),
    .b        (stage[6] ? ~product_wide : product_wide),
    .carry_in (stage[6]),
    .sum      (pair_sum)
  );

  always @(posedge clk) begin
    if (stage[3] | stage[5]) begin
      pair_hold <= product_wide;
    end
    if (stage[4] & product_stage[4]) begin
      product_i <= pair_sum;
    end
    if (stage[6] & product_stage[6]) begin
      product_q <= pair_sum;
    end
    if (stage[7] & rotate_stage[7]) begin
      turned <= pair_sum[31:14];
    end
  end

  // the previous product, held while its match is decided
  reg [32:0] held_i;
  reg [32:0] held_q;

  always @(posedge clk) begin
    if (stage[4] & rotate_stage[4]) begin
      held_i <= product_i;
      held_q <= product_q;
    end
  end

  // scaling by 2^-k: u, v and P >> k for products, P' from W after a window sample
  reg  [40:0] window_power;
  reg  [4:0]  scale_shift;
  reg  [16:0] power_scaled;

  wire        window_low = (scale_shift < 5'd10);
  wire        scale_mean = stage[8] & window_stage[8];
  reg  [33:0] scale_value;
  reg  [4:0]  scale_amount;

  always @* begin
    scale_amount = scale_shift;
    if (scale_mean) begin
      scale_value = window_low ? {15'd0, window_power[18:0]} : {2'd0, window_power[40:9]};
      scale_amount = window_low ? scale_shift + 5'd9 : scale_shift;
    end else if (stage[5]) begin
      scale_value = {product_i[32], product_i};
    end else if (stage[7]) begin
      scale_value = {product_q[32], product_q};
    end else begin
      scale_value = {1'b0, sample_power};
    end
  end

  wire signed [43:0] scale_left = {scale_value, 10'd0};
  wire signed [43:0] scaled = scale_left >>> scale_amount;
  wire        fits16 = (scaled[43:15] == {29{1'b0}}) | (scaled[43:15] == {29{1'b1}});
  wire [15:0] saturated16 = fits16 ? scaled[15:0] : {scaled[43], {15{~scaled[43]}}};
  wire        fits17 = (scaled[43:17] == 27'd0);

  always @(posedge clk) begin
    if (stage[5] & product_stage[5]) begin
      turn_u <= saturated16;
    end
    if (stage[7] & product_stage[7]) begin
      turn_v <= saturated16;
    end
    if (stage[8] & product_stage[8]) begin
      power_scaled <= fits17 ? scaled[16:0] : 17'h1ffff;
    end
  end

  // bit length of W sets k; scale_shift holds k + 10
  function [5:0] bit_length;
    input [40:0] value;
    integer index;
    begin
      bit_length = 6'd0;
      for (index = 0; index < 41; index = index + 1) begin
        if (value[index]) begin
          bit_length = index[5:0] + 6'd1;
        end
      end
    end
  endfunction

  wire [5:0] window_bits = bit_length(window_power);
  reg  [2:0] match_class;
  wire [12:0] class_mean = (match_class[2] ? {mean, 2'd0} : 13'd0)
                         + (match_class[1] ? {1'b0, mean, 1'b0} : 13'd0)
                         + (match_class[0] ? {2'd0, mean} : 13'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_shift <= 5'd0;
      mean <= 11'd0;
      threshold <= 8'd0;
    end else begin
      if (stage[7] & window_stage[7]) begin
        scale_shift <= (window_bits > 6'd10) ? window_bits[4:0] - 5'd10 : 5'd0;
      end
      if (scale_mean) begin
        mean <= scaled[10:0];
      end
      if (stage[9] & window_stage[9]) begin
        threshold <= class_mean[12:5];
      end
    end
  end

  // match error e = min(P >> k, 2^17 - 1) - 2 T and score of the turned product
  reg  signed [18:0] match_error;
  reg         matched;
  reg  [7:0]  noise_term;
  reg  signed [9:0]  score;

  wire signed [18:0] threshold_wide = {11'd0, threshold};
  wire        matched_now = (match_error < threshold_wide);
  wire [8:0]  double_threshold = {threshold, 1'b0};
  wire [8:0]  error_clamped = match_error[18] ? 9'd0
                            : (match_error > {10'd0, double_threshold}) ? double_threshold
                            : match_error[8:0];

  always @(posedge clk) begin
    if (stage[8] & rotate_stage[8]) begin
      match_error <= {2'd0, power_scaled} - {turned, 1'b0};
    end
    if (stage[9] & rotate_stage[9]) begin
      matched <= matched_now;
      noise_term <= match_error[18] ? 8'd0 : match_error[7:0];
      score <= {2'd0, threshold} - {1'b0, error_clamped};
    end
  end

  // run of greatest score
  reg  signed [15:0] run_sum;
  reg  [6:0]  run_start;
  reg  signed [15:0] total_score;
  reg  [14:0] best_sum;
  reg  [6:0]  best_start;
  reg  [6:0]  best_end;
  reg  [6:0]  product_index;
  reg  [14:0] noise_sum;
  reg         clear_sums;

  wire signed [15:0] score_wide = {{6{score[9]}}, score};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sum <= 16'd0;
      run_start <= 7'd0;
      total_score <= 16'd0;
      best_sum <= 15'd0;
      best_start <= 7'd0;
      best_end <= 7'd0;
      product_index <= 7'd0;
      noise_sum <= 15'd0;
      matched_count <= 7'd0;
    end else if (clear_sums) begin
      run_sum <= 16'd0;
      run_start <= 7'd0;
      total_score <= 16'd0;
      best_sum <= 15'd0;
      best_start <= 7'd0;
      best_end <= 7'd0;
      product_index <= 7'd0;
      noise_sum <= 15'd0;
      matched_count <= 7'd0;
    end else begin
      if (stage[10] & rotate_stage[10]) begin
        total_score <= total_score + score_wide;
        if (run_sum[15]) begin
          run_sum <= score_wide;
          run_start <= product_index;
        end else begin
          run_sum <= run_sum + score_wide;
        end
        if (matched) begin
          noise_sum <= noise_sum + {7'd0, noise_term};
          matched_count <= matched_count + 7'd1;
        end
      end
      if (stage[11] & rotate_stage[11]) begin
        if (~run_sum[15] & (run_sum != 16'd0) & (run_sum[14:0] >= best_sum)) begin
          best_sum <= run_sum[14:0];
          best_start <= run_start;
          best_end <= product_index + 7'd1;
        end
        product_index <= product_index + 7'd1;
      end
    end
  end

  // shared accumulator adder: S_A and W at +6 and +8, S_M at +9 and +10, and one step of the segment
  // tests in each measure step
  localparam TARGET_ALL_I = 4'd0;
  localparam TARGET_ALL_Q = 4'd1;
  localparam TARGET_MATCHED_I = 4'd2;
  localparam TARGET_MATCHED_Q = 4'd3;
  localparam TARGET_WINDOW = 4'd4;
  localparam TARGET_HEAD_I = 4'd5;
  localparam TARGET_HEAD_Q = 4'd6;
  localparam TARGET_LEAD_I = 4'd7;
  localparam TARGET_LEAD_Q = 4'd8;
  localparam TARGET_LEAD_P = 4'd9;
  localparam TARGET_TEMP = 4'd10;
  localparam TARGET_ORDER = 4'd11;
  localparam TARGET_TEST = 4'd12;

  reg  [39:0] all_i;
  reg  [39:0] all_q;
  reg  [39:0] power_total;
  reg  [39:0] matched_i;
  reg  [39:0] matched_q;
  reg         add_valid;
  reg  [3:0]  add_target;
  reg  [40:0] add_a;
  reg  [40:0] add_b;
  reg         add_carry;
  wire [40:0] add_result;
  // 24-bit range check for the scaling
  function fits;
    input [39:0] value;
    begin
      fits = (value[39:22] == {18{1'b0}}) | (value[39:22] == {18{1'b1}});
    end
  endfunction

  wire all_fit = fits(all_i) & fits(all_q);

  // The scale state checks in one cycle and acts in the next, since the range and zero checks over the
  // 80 sum bits missed setup by 0.94 ns ahead of the result registers after placement.
  reg         scale_check;
  reg         fit_held;
  reg         zero_held;
  reg         power_zero_held;

  reg         use_matched;

  // segments: sums after the first 24 formed products (head) and before the last 24 CP products (lead).
  // Twenty-four products need 37 bits and the lead's 56 need 38.
  reg  [36:0] head_i;
  reg  [36:0] head_q;
  reg  [36:0] head_p;
  reg  [37:0] lead_i;
  reg  [37:0] lead_q;
  reg  [37:0] lead_p;
  reg         head_ok;
  reg         tail_ok;
  wire        segment_load = ~use_matched & (head_ok | tail_ok);
  wire        power_load = in_measure & (step == 5'd21) & segment_load;
  wire [39:0] copy_source_i = use_matched ? matched_i : (head_ok ? {{3{head_i[36]}}, head_i} : {{2{lead_i[37]}}, lead_i});
  wire [39:0] copy_source_q = use_matched ? matched_q : (head_ok ? {{3{head_q[36]}}, head_q} : {{2{lead_q[37]}}, lead_q});
  reg         symbol_matches;
  reg         freq_kept;
  reg         freq_exact;
  reg         turn_kept;
  reg         turn_from_symbol;
  reg         freq_turned;
  reg         sum_coherent;
  wire        scale_step = (state == STATE_SCALE) & scale_check & ~fit_held;

  evm_prefix_adder #(.WIDTH(41)) u_adder (
    .a        (add_a),
    .b        (add_b),
    .carry_in (add_carry),
    .sum      (add_result)
  );

  wire add_all_i = stage[5] & product_stage[5];
  wire add_all_q = stage[7] & product_stage[7];
  wire add_matched_i = stage[8] & rotate_stage[8];
  wire add_matched_q = stage[9] & rotate_stage[9];
  wire add_window = stage[5] & window_stage[5];
  wire copy_i_now = in_measure & (((step == 5'd0) & use_matched) | ((step == 5'd21) & segment_load));
  wire copy_q_now = in_measure & (((step == 5'd1) & use_matched) | ((step == 5'd22) & segment_load));

  // segment test steps: |x| and its undoing, a - b, max + min / 2, 2 t + P / 8, t - P
  reg  [38:0] temp;
  reg         order;
  reg         head_neg_i;
  reg         head_neg_q;
  reg         lead_neg_i;
  reg         lead_neg_q;

  wire [40:0] head_i_wide = {{4{head_i[36]}}, head_i};
  wire [40:0] head_q_wide = {{4{head_q[36]}}, head_q};
  wire [40:0] lead_i_wide = {{3{lead_i[37]}}, lead_i};
  wire [40:0] lead_q_wide = {{3{lead_q[37]}}, lead_q};
  wire [40:0] head_big = order ? head_i_wide : head_q_wide;
  wire [40:0] head_small = order ? head_q_wide : head_i_wide;
  wire [40:0] lead_big = order ? lead_i_wide : lead_q_wide;
  wire [40:0] lead_small = order ? lead_q_wide : lead_i_wide;
  wire        segment_step = in_measure & ~use_matched & (step <= 5'd19) & (step != 5'd15);

  reg         next_valid;
  reg  [3:0]  next_target;
  reg  [40:0] next_a;
  reg  [40:0] next_b;
  reg         next_carry;

  always @* begin
    next_valid = add_all_i | add_all_q | add_matched_i | add_matched_q | add_window | copy_i_now | copy_q_now
               | segment_step;
    next_target = TARGET_ALL_I;
    next_a = {copy_source_q[39], copy_source_q};
    next_b = 41'd0;
    next_carry = 1'b0;
    if (add_window) begin
      next_target = TARGET_WINDOW;
      next_a = window_power;
      next_b = {8'd0, sample_power};
    end else if (add_all_i) begin
      next_a = {all_i[39], all_i};
      next_b = {{8{product_i[32]}}, product_i};
    end else if (add_all_q) begin
      next_target = TARGET_ALL_Q;
      next_a = {all_q[39], all_q};
      next_b = {{8{product_q[32]}}, product_q};
    end else if (add_matched_i) begin
      next_target = TARGET_MATCHED_I;
      next_a = {matched_i[39], matched_i};
      next_b = {{8{held_i[32]}}, held_i};
    end else if (add_matched_q) begin
      next_target = TARGET_MATCHED_Q;
      next_a = {matched_q[39], matched_q};
      next_b = {{8{held_q[32]}}, held_q};
    end else if (copy_i_now) begin
      next_a = {copy_source_i[39], copy_source_i};
    end else if (copy_q_now) begin
      next_target = TARGET_ALL_Q;
    end else if (in_measure) begin
      case (step)
        5'd0: begin
          next_target = TARGET_HEAD_I;
          next_a = head_i[36] ? ~head_i_wide : head_i_wide;
          next_carry = head_i[36];
        end
        5'd1: begin
          next_target = TARGET_HEAD_Q;
          next_a = head_q[36] ? ~head_q_wide : head_q_wide;
          next_carry = head_q[36];
        end
        5'd2: begin
          next_target = TARGET_LEAD_I;
          next_a = {all_i[39], all_i};
          next_b = ~lead_i_wide;
          next_carry = 1'b1;
        end
        5'd3: begin
          next_target = TARGET_ORDER;
          next_a = head_i_wide;
          next_b = ~head_q_wide;
          next_carry = 1'b1;
        end
        5'd4: begin
          next_target = TARGET_LEAD_Q;
          next_a = {all_q[39], all_q};
          next_b = ~lead_q_wide;
          next_carry = 1'b1;
        end
        5'd5: begin
          next_target = TARGET_TEMP;
          next_a = head_big;
          next_b = {1'b0, head_small[40:1]};
        end
        5'd6: begin
          next_target = TARGET_LEAD_P;
          next_a = {1'b0, power_total};
          next_b = ~{3'd0, lead_p};
          next_carry = 1'b1;
        end
        5'd7: begin
          next_target = TARGET_TEMP;
          next_a = {1'b0, temp, 1'b0};
          next_b = {7'd0, head_p[36:3]};
        end
        5'd8: begin
          next_target = TARGET_LEAD_I;
          next_a = lead_i[37] ? ~lead_i_wide : lead_i_wide;
          next_carry = lead_i[37];
        end
        5'd9: begin
          next_target = TARGET_TEST;
          next_a = {2'd0, temp};
          next_b = ~{4'd0, head_p};
          next_carry = 1'b1;
        end
        5'd10: begin
          next_target = TARGET_LEAD_Q;
          next_a = lead_q[37] ? ~lead_q_wide : lead_q_wide;
          next_carry = lead_q[37];
        end
        5'd11: begin
          next_target = TARGET_HEAD_I;
          next_a = head_neg_i ? ~head_i_wide : head_i_wide;
          next_carry = head_neg_i;
        end
        5'd12: begin
          next_target = TARGET_ORDER;
          next_a = lead_i_wide;
          next_b = ~lead_q_wide;
          next_carry = 1'b1;
        end
        5'd13: begin
          next_target = TARGET_HEAD_Q;
          next_a = head_neg_q ? ~head_q_wide : head_q_wide;
          next_carry = head_neg_q;
        end
        5'd14: begin
          next_target = TARGET_TEMP;
          next_a = lead_big;
          next_b = {1'b0, lead_small[40:1]};
        end
        5'd16: begin
          next_target = TARGET_TEMP;
          next_a = {1'b0, temp, 1'b0};
          next_b = {6'd0, lead_p[37:3]};
        end
        5'd17: begin
          next_target = TARGET_LEAD_I;
          next_a = lead_neg_i ? ~lead_i_wide : lead_i_wide;
          next_carry = lead_neg_i;
        end
        5'd18: begin
          next_target = TARGET_TEST;
          next_a = {2'd0, temp};
          next_b = ~{3'd0, lead_p};
          next_carry = 1'b1;
        end
        default: begin
          next_target = TARGET_LEAD_Q;
          next_a = lead_neg_q ? ~lead_q_wide : lead_q_wide;
          next_carry = lead_neg_q;
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_target <= TARGET_ALL_I;
    end else begin
      add_valid <= next_valid;
      add_target <= next_target;
    end
  end

  always @(posedge clk) begin
    add_a <= next_a;
    add_b <= next_b;
    add_carry <= next_carry;
  end

  // a matched product's sums are written only once its match is known
  wire write_all_i = add_valid & (add_target == TARGET_ALL_I);
  wire write_all_q = add_valid & (add_target == TARGET_ALL_Q);
  wire write_matched_i = add_valid & (add_target == TARGET_MATCHED_I) & matched_now;
  wire write_matched_q = add_valid & (add_target == TARGET_MATCHED_Q) & matched;
  wire write_window = add_valid & (add_target == TARGET_WINDOW);

  wire clock_all_i;
  wire clock_all_q;
  wire clock_matched_i;
  wire clock_matched_q;
  wire clock_window;

  evm_clock_gate u_gate_all_i (
    .clk         (clk),
    .enable      (write_all_i | scale_step | clear_sums),
    .test_enable (scan_en),
    .gated_clk   (clock_all_i)
  );

  evm_clock_gate u_gate_all_q (
    .clk         (clk),
    .enable      (write_all_q | scale_step | clear_sums),
    .test_enable (scan_en),
    .gated_clk   (clock_all_q)
  );

  evm_clock_gate u_gate_matched_i (
    .clk         (clk),
    .enable      (write_matched_i | clear_sums),
    .test_enable (scan_en),
    .gated_clk   (clock_matched_i)
  );

  evm_clock_gate u_gate_matched_q (
    .clk         (clk),
    .enable      (write_matched_q | clear_sums),
    .test_enable (scan_en),
    .gated_clk   (clock_matched_q)
  );

  evm_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (write_window | clear_sums),
    .test_enable (scan_en),
    .gated_clk   (clock_window)
  );

  // the sums clear after each symbol's sequence
  always @(posedge clock_all_i or negedge rst_n) begin
    if (!rst_n) begin
      all_i <= 40'd0;
    end else if (clear_sums) begin
      all_i <= 40'd0;
    end else if (scale_step) begin
      all_i <= {all_i[39], all_i[39:1]};
    end else begin
      all_i <= add_result[39:0];
    end
  end

  always @(posedge clock_all_q or negedge rst_n) begin
    if (!rst_n) begin
      all_q <= 40'd0;
    end else if (clear_sums) begin
      all_q <= 40'd0;
    end else if (scale_step) begin
      all_q <= {all_q[39], all_q[39:1]};
    end else begin
      all_q <= add_result[39:0];
    end
  end

  always @(posedge clock_matched_i or negedge rst_n) begin
    if (!rst_n) begin
      matched_i <= 40'd0;
    end else if (clear_sums) begin
      matched_i <= 40'd0;
    end else begin
      matched_i <= add_result[39:0];
    end
  end

  always @(posedge clock_matched_q or negedge rst_n) begin
    if (!rst_n) begin
      matched_q <= 40'd0;
    end else if (clear_sums) begin
      matched_q <= 40'd0;
    end else begin
      matched_q <= add_result[39:0];
    end
  end

  always @(posedge clock_window or negedge rst_n) begin
    if (!rst_n) begin
      window_power <= 41'd0;
    end else if (clear_sums) begin
      window_power <= 41'd0;
    end else begin
      window_power <= add_result;
    end
  end

  // total product power, scaled along with S_A
  wire [39:0] power_next;
  wire        clock_power;
  wire        add_power = stage[7] & product_stage[7];

  evm_prefix_adder #(.WIDTH(40)) u_power_total (
    .a        (power_total),
    .b        ({7'd0, sample_power}),
    .carry_in (1'b0),
    .sum      (power_next)
  );

  evm_clock_gate u_gate_power (
    .clk         (clk),
    .enable      (add_power | scale_step | clear_sums | power_load),
    .test_enable (scan_en),
    .gated_clk   (clock_power)
  );

  always @(posedge clock_power or negedge rst_n) begin
    if (!rst_n) begin
      power_total <= 40'd0;
    end else if (clear_sums) begin
      power_total <= 40'd0;
    end else if (scale_step) begin
      power_total <= {1'b0, power_total[39:1]};
    end else if (power_load) begin
      power_total <= head_ok ? {3'd0, head_p} : {2'd0, lead_p};
    end else begin
      power_total <= power_next;
    end
  end


  // segment snapshots, taken once a product's three sums are written, and the results of the test steps
  reg  [4:0]  formed_count;
  wire        product_done = product_stage[9];
  wire        product_in_tail = tail_line[14];
  wire        write_step = add_valid & in_measure;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      formed_count <= 5'd0;
      head_i <= 37'd0;
      head_q <= 37'd0;
      head_p <= 37'd0;
      lead_i <= 38'd0;
      lead_q <= 38'd0;
      lead_p <= 38'd0;
      head_ok <= 1'b0;
      tail_ok <= 1'b0;
    end else if (clear_sums) begin
      formed_count <= 5'd0;
      head_i <= 37'd0;
      head_q <= 37'd0;
      head_p <= 37'd0;
      lead_i <= 38'd0;
      lead_q <= 38'd0;
      lead_p <= 38'd0;
      head_ok <= 1'b0;
      tail_ok <= 1'b0;
    end else begin
      if (product_done & (formed_count != 5'd24)) begin
        formed_count <= formed_count + 5'd1;
        if (formed_count == 5'd23) begin
          head_i <= all_i[36:0];
          head_q <= all_q[36:0];
          head_p <= power_total[36:0];
        end
      end
      if (product_done & ~product_in_tail) begin
        lead_i <= all_i[37:0];
        lead_q <= all_q[37:0];
        lead_p <= power_total[37:0];
      end
      if (write_step & (add_target == TARGET_HEAD_I)) begin
        head_i <= add_result[36:0];
      end
      if (write_step & (add_target == TARGET_HEAD_Q)) begin
        head_q <= add_result[36:0];
      end
      if (write_step & (add_target == TARGET_LEAD_I)) begin
        lead_i <= add_result[37:0];
      end
      if (write_step & (add_target == TARGET_LEAD_Q)) begin
        lead_q <= add_result[37:0];
      end
      if (write_step & (add_target == TARGET_LEAD_P)) begin
        lead_p <= add_result[37:0];
      end
      if (write_step & (add_target == TARGET_TEST) & (step == 5'd10)) begin
        head_ok <= ~add_result[40] & (head_p != 37'd0);
      end
      if (write_step & (add_target == TARGET_TEST) & (step == 5'd19)) begin
        tail_ok <= ~add_result[40] & (lead_p != 38'd0);
      end
    end
  end

  always @(posedge clk) begin
    if (write_step & (add_target == TARGET_TEMP)) begin
      temp <= add_result[38:0];
    end
    if (write_step & (add_target == TARGET_ORDER)) begin
      order <= ~add_result[40];
    end
    if (in_measure & (step == 5'd0)) begin
      head_neg_i <= head_i[36];
    end
    if (in_measure & (step == 5'd1)) begin
      head_neg_q <= head_q[36];
    end
    if (in_measure & (step == 5'd8)) begin
      lead_neg_i <= lead_i[37];
    end
    if (in_measure & (step == 5'd10)) begin
      lead_neg_q <= lead_q[37];
    end
  end

  wire sum_zero = (all_i == 40'd0) & (all_q == 40'd0);

  always @(posedge clk) begin
    fit_held <= all_fit;
    zero_held <= sum_zero;
    power_zero_held <= (power_total == 40'd0);
  end

  // CORDIC: angle of the sum, then the turn of that angle
  reg         cordic_start;
  reg         cordic_rotate;
  wire        cordic_done;
  wire [15:0] cordic_angle;
  wire [15:0] cordic_cosine;
  wire [15:0] cordic_sine;
  wire [24:0] cordic_magnitude;

  // S_A is coherent when twice its magnitude (with the CORDIC gain) reaches the scaled total power
  wire        magnitude_coherent = (power_total[39:26] == 14'd0)
                                 & ({cordic_magnitude, 1'b0} >= power_total[25:0]);

  evm_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .rotate    (cordic_rotate),
    .x_in      (all_i[23:0]),
    .y_in      (all_q[23:0]),
    .angle_in  (cp_freq),
    .busy      (),
    .done      (cordic_done),
    .magnitude (cordic_magnitude),
    .angle     (cordic_angle),
    .cosine    (cordic_cosine),
    .sine      (cordic_sine)
  );

  // next match class: 1 plus the steps q = 3, 7, 11 with 512 N >= q m P',
  // with q m and then q m P' from the two multipliers
  reg  [1:0]  class_steps;
  reg  [14:0] timing_limit;
  reg  [14:0] decisive_limit;

  wire        noise_above = ({noise_sum, 9'd0} >= {3'd0, square[20:0]});

  // timing error from the run, and whether it stands alone. A run that starts
  // at the first formed product n0 reads no late part, because after an early
  // move a carrier up to n0 samples late looks the same.
  wire [7:0]  run_late = (best_start == 7'd0) ? 8'd0 : {1'b0, best_start} + {3'd0, first_index};
  wire        run_to_end = (best_end == product_index);
  wire        run_weak = (best_sum == 15'd0) | (best_sum < timing_limit);
  wire signed [16:0] run_margin = {2'd0, best_sum} - {total_score[15], total_score};
  wire        run_decisive = (timing_magnitude >= 8'd2) & run_one_side & (run_margin >= $signed({2'd0, decisive_limit}));
  wire [7:0]  timing_samples = run_weak ? 8'd0 : timing_raw;

  wire        result_decisive = run_decisive & ~run_weak;

  // reading and decision registered ahead of the result
  // Their inputs are final from step 4 of the measure state, and the sequence
  // passes the scale state before the result, so the registered values equal
  // the current ones there. The comparison chain missed setup after placement.
  reg  [7:0]  timing_held;
  reg         decisive_held;

  always @(posedge clk) begin
    timing_held <= timing_samples;
    decisive_held <= result_decisive;
  end

  // trusted when decisive or within one sample of the last kept reading
  wire [7:0]  kept_distance = timing_held - {kept_reading[6], kept_reading};
  wire        kept_near = kept & ((kept_distance == 8'd0) | (kept_distance == 8'd1) | (kept_distance == 8'hff));

  wire        window_loud = (window_power[40:10] != 31'd0);
  wire        turn_coherent = ~use_matched & window_loud & sum_coherent;

  // results are kept for the next symbol only while the grid runs on. A grid
  // start restores the first symbol's settings once the products of the last
  // grid's final symbol have been scored, since a start can follow a stop closely.
  reg         handed;
  reg         keep_result;
  reg         grid_was_running;
  reg         restart_pending;
  wire        quiet = (state == STATE_IDLE) & ~end_pending & ~product_waiting & (read_pending == 5'd0)
                    & (stage == 12'd0) & (flush_stage == 13'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= 5'd0;
      end_pending <= 1'b0;
      handed <= 1'b0;
      cp_long <= 1'b0;
      keep_result <= 1'b0;
      grid_was_running <= 1'b0;
      restart_pending <= 1'b0;
      use_matched <= 1'b0;
      symbol_matches <= 1'b0;
      freq_kept <= 1'b0;
      freq_exact <= 1'b0;
      turn_kept <= 1'b1;
      turn_from_symbol <= 1'b0;
      freq_turned <= 1'b0;
      sum_coherent <= 1'b0;
      scale_check <= 1'b0;
      timing_raw <= 8'd0;
      timing_limit <= 15'd0;
      decisive_limit <= 15'd0;
      class_steps <= 2'd0;
      clear_sums <= 1'b0;
      cordic_start <= 1'b0;
      cordic_rotate <= 1'b0;
      cp_valid <= 1'b0;
      cp_timing <= 16'd0;
      cp_freq <= 16'd0;
      cp_decisive <= 1'b0;
      cp_late_unknown <= 1'b0;
      cp_trusted <= 1'b0;
      cp_freq_kept <= 1'b0;
      cp_freq_exact <= 1'b0;
      cp_freq_turned <= 1'b0;
      cp_matches <= 1'b0;
      cp_level <= 5'd0;
      first_index <= 5'd0;
      kept <= 1'b0;
      kept_reading <= 7'd0;
      run_one_side <= 1'b0;
      run_late_unknown <= 1'b0;
      match_class <= CLASS_START;
      rotation_c <= ROTATION_UNITY;
      rotation_s <= 16'd0;
    end else begin
      cordic_start <= 1'b0;
      cp_valid <= 1'b0;
      clear_sums <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (flush_stage[12]) begin
            state <= STATE_MEASURE;
            step <= 5'd0;
            use_matched <= (matched_count >= {2'd0, quarter_cp});
            symbol_matches <= (matched_count >= {2'd0, quarter_cp}) & (window_power[40:10] != 31'd0);
            // A turn from a symbol that did not match (noise) lets through mostly products whose noise
            // lies along it, so the matched sum leans toward that turn and is not averaged.
            freq_kept <= (matched_count >= {2'd0, quarter_cp}) & (window_power[40:10] != 31'd0) & turn_kept;
            freq_exact <= (matched_count >= {2'd0, quarter_cp}) & (window_power[40:10] != 31'd0) & turn_kept
                          & (matched_count == product_index);
            freq_turned <= turn_from_symbol;
            timing_raw <= run_late + {1'b0, best_end} - {1'b0, product_index};
            run_one_side <= (best_start == 7'd0) | run_to_end;
            run_late_unknown <= (first_index != 5'd0) & (best_start == 7'd0) & run_to_end;
          end
        end
        STATE_MEASURE: begin
          step <= step + 5'd1;
          if (step == 5'd0) begin
            class_steps <= 2'd0;
          end
          if (step == 5'd3) begin
            timing_limit <= product[14:0];
          end
          if (step == 5'd4) begin
            decisive_limit <= product[14:0];
          end
          if ((step >= 5'd8) & (step <= 5'd10) & noise_above) begin
            class_steps <= class_steps + 2'd1;
          end
          if (step == 5'd23) begin
            state <= STATE_SCALE;
          end
        end
        STATE_SCALE: begin
          scale_check <= ~scale_check;
          if (scale_check & fit_held) begin
            if (zero_held) begin
              cp_freq <= 16'd0;
              sum_coherent <= power_zero_held;
              state <= STATE_RESULT;
            end else begin
              cordic_start <= 1'b1;
              cordic_rotate <= 1'b0;
              state <= STATE_ANGLE;
            end
          end
        end
        STATE_ANGLE: begin
          if (cordic_done) begin
            cp_freq <= cordic_angle;
            sum_coherent <= magnitude_coherent;
            state <= STATE_RESULT;
          end
        end
        STATE_RESULT: begin
          cp_valid <= handed;
          cp_timing <= {{4{timing_held[7]}}, timing_held, 4'd0};
          cp_decisive <= decisive_held;
          cp_late_unknown <= run_late_unknown;
          cp_trusted <= (decisive_held | kept_near) & ~run_late_unknown;
          cp_freq_kept <= freq_kept;
          cp_freq_exact <= freq_exact;
          cp_freq_turned <= freq_turned;
          cp_matches <= symbol_matches;
          cp_level <= scale_shift;
          cordic_start <= 1'b1;
          cordic_rotate <= 1'b1;
          state <= STATE_TURN;
        end
        default: begin
          if (cordic_done) begin
            // A symbol that neither matches nor has a coherent S_A (noise, a near-silent input)
            // says nothing of a carrier, so the next one starts like the grid's first.
            if (keep_result & (symbol_matches | turn_coherent)) begin
              rotation_c <= cordic_cosine;
              rotation_s <= cordic_sine;
              turn_kept <= symbol_matches;
              turn_from_symbol <= 1'b1;
              match_class <= (matched_count == 7'd0) ? CLASS_TOP : {1'b0, class_steps} + 3'd1;
            end else if (keep_result) begin
              rotation_c <= ROTATION_UNITY;
              rotation_s <= 16'd0;
              turn_kept <= 1'b1;
              turn_from_symbol <= 1'b0;
              match_class <= CLASS_START;
            end
            clear_sums <= 1'b1;
            state <= STATE_IDLE;
          end
        end
      endcase

      if (corr_end) begin
        end_pending <= 1'b1;
        handed <= corr_handed;
        cp_long <= corr_long;
        first_index <= corr_first;
        kept <= corr_kept;
        kept_reading <= corr_reading;
      end else if (product_start) begin
        end_pending <= 1'b0;
      end

      if (corr_end) begin
        keep_result <= grid_running;
      end else if (~grid_running) begin
        keep_result <= 1'b0;
      end

      grid_was_running <= grid_running;
      if (grid_running & ~grid_was_running) begin
        restart_pending <= 1'b1;
      end else if (quiet) begin
        restart_pending <= 1'b0;
      end

      if (restart_pending & quiet) begin
        match_class <= CLASS_START;
        rotation_c <= ROTATION_UNITY;
        rotation_s <= 16'd0;
        turn_kept <= 1'b1;
        turn_from_symbol <= 1'b0;
      end
    end
  end

endmodule
