// CP synchronizer: lag-1,024 correlation of the cyclic prefix
//
// For each CP copy the front end asks for the stored CP sample, which we read
// on port 1 of the capturing buffer before the copy overwrites it. One
// multiplier forms the four real products and a second the four squares of
// the power term. A shared adder with registered operands takes five updates
// per sample (I, Q, I, Q, power), so a sum is never read while its last
// update is in flight. At the symbol end the sums are scaled into 24 bits, the
// CORDIC gives the angle of their total and both magnitudes, and a serial
// unit normalizes each half by its power for the timing error.
module evm_cp_sync (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // front end
  input  wire        corr_request,
  input  wire [1:0]  corr_bank,
  input  wire [7:0]  corr_addr,
  input  wire        corr_valid,
  input  wire        corr_late,
  input  wire [31:0] corr_sample,
  input  wire        corr_end,
  input  wire        corr_handed,
  input  wire        corr_long,

  // CP read of the capturing buffer
  output reg         cp_re,
  output reg  [1:0]  cp_bank,
  output reg  [7:0]  cp_addr,
  input  wire [31:0] cp_rdata,

  // result
  output reg         cp_valid,
  output reg  [15:0] cp_timing,
  output reg  [15:0] cp_freq
);

  localparam STATE_IDLE = 4'd0;
  localparam STATE_SUM_I = 4'd1;
  localparam STATE_SUM_Q = 4'd2;
  localparam STATE_SUM_WAIT = 4'd3;
  localparam STATE_SCALE = 4'd4;
  localparam STATE_ANGLE = 4'd5;
  localparam STATE_EARLY = 4'd6;
  localparam STATE_LATE = 4'd7;
  localparam STATE_RATIO = 4'd8;
  localparam STATE_TIMING = 4'd9;
  localparam STATE_RESULT = 4'd10;

  localparam STEP_START = 3'd0;
  localparam STEP_MULTIPLY = 3'd1;
  localparam STEP_SCALE = 3'd2;
  localparam STEP_SHIFT = 3'd3;
  localparam STEP_COMPARE = 3'd4;
  localparam STEP_DIVIDE = 3'd5;

  localparam SOURCE_SUM = 2'd0;
  localparam SOURCE_EARLY = 2'd1;
  localparam SOURCE_LATE = 2'd2;

  // sum registers by index
  localparam TARGET_EARLY_I = 3'd0;
  localparam TARGET_EARLY_Q = 3'd1;
  localparam TARGET_LATE_I = 3'd2;
  localparam TARGET_LATE_Q = 3'd3;
  localparam TARGET_TOTAL_I = 3'd4;
  localparam TARGET_TOTAL_Q = 3'd5;
  localparam TARGET_POWER_EARLY = 3'd6;
  localparam TARGET_POWER_LATE = 3'd7;

  // CORDIC gain taken out of a magnitude, 2^15 / 1.6468
  localparam [14:0] GAIN_INVERSE = 15'd19898;

  // read request, one edge after the front end's
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_re <= 1'b0;
    end else begin
      cp_re <= corr_request;
    end
  end

  always @(posedge clk) begin
    cp_bank <= corr_bank;
    cp_addr <= corr_addr;
  end

  // read data follows the request by five edges
  reg [4:0]  read_pending;
  reg [31:0] copy_hold;
  reg        late_hold;
  reg [31:0] copy_sample;
  reg [31:0] stored_sample;
  reg        late_work;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 5'd0;
    end else begin
      read_pending <= {read_pending[3:0], cp_re};
    end
  end

  always @(posedge clk) begin
    if (corr_valid) begin
      copy_hold <= corr_sample;
      late_hold <= corr_late;
    end
    if (read_pending[4]) begin
      copy_sample <= copy_hold;
      stored_sample <= cp_rdata;
      late_work <= late_hold;
    end
  end

  // products xI yI, xQ yI, xQ yQ, xI yQ on the shared multiplier
  reg [3:0]  operand_phase;
  reg [15:0] multiplier_a;
  reg [15:0] multiplier_b;
  reg [2:0]  product_valid;
  reg [1:0]  product_step [0:2];
  reg [2:0]  product_late;

  wire [15:0] copy_i = copy_sample[15:0];
  wire [15:0] copy_q = copy_sample[31:16];
  wire [15:0] stored_i = stored_sample[15:0];
  wire [15:0] stored_q = stored_sample[31:16];
  wire [31:0] product;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_phase <= 4'd0;
      product_valid <= 3'd0;
    end else begin
      operand_phase <= {operand_phase[2:0], read_pending[4]};
      product_valid <= {product_valid[1:0], |operand_phase};
    end
  end

  always @(posedge clk) begin
    multiplier_a <= (operand_phase[1] | operand_phase[2]) ? copy_q : copy_i;
    multiplier_b <= (operand_phase[2] | operand_phase[3]) ? stored_q : stored_i;
    product_step[0] <= {operand_phase[2] | operand_phase[3], operand_phase[1] | operand_phase[3]};
    product_step[1] <= product_step[0];
    product_step[2] <= product_step[1];
    product_late <= {product_late[1:0], late_work};
  end

  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_multiplier (
    .clk (clk),
    .a   (multiplier_a),
    .b   (multiplier_b),
    .p   (product)
  );

  // power term: squares of xI, xQ, yI, yQ, summed per sample
  reg  [15:0] square_operand;
  reg  [32:0] sample_power;
  reg         power_ready;
  reg         power_late;
  wire [31:0] square;
  wire        square_first = (product_step[2] == 2'd0);
  wire [32:0] power_sum;

  always @(posedge clk) begin
    case (operand_phase)
      4'b0010: square_operand <= copy_q;
      4'b0100: square_operand <= stored_i;
      4'b1000: square_operand <= stored_q;
      default: square_operand <= copy_i;
    endcase
  end

  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_power_multiplier (
    .clk (clk),
    .a   (square_operand),
    .b   (square_operand),
    .p   (square)
  );

  evm_prefix_adder #(.WIDTH(33)) u_power_adder (
    .a        (square_first ? 33'd0 : sample_power),
    .b        ({2'd0, square[30:0]}),
    .carry_in (1'b0),
    .sum      (power_sum)
  );

  always @(posedge clk) begin
    if (product_valid[2]) begin
      sample_power <= power_sum;
    end
    power_late <= product_late[2];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_ready <= 1'b0;
    end else begin
      power_ready <= product_valid[2] & (product_step[2] == 2'd3);
    end
  end

  // finishing sequence state
  reg [3:0]  state;
  reg        end_pending;
  reg        handed;
  reg        cp_long;
  reg        cordic_start;
  reg [1:0]  cordic_source;
  reg [15:0] angle_total;
  reg [4:0]  scale_count;

  wire        cordic_done;
  wire [24:0] cordic_magnitude;
  wire [15:0] cordic_angle;

  wire        in_scale = (state == STATE_SCALE);
  wire        in_result = (state == STATE_RESULT);

  // sums: early and late per component, and their total
  reg  [39:0] early_i;
  reg  [39:0] early_q;
  reg  [39:0] late_i;
  reg  [39:0] late_q;
  reg  [39:0] total_i;
  reg  [39:0] total_q;
  reg  [39:0] power_early_sum;
  reg  [39:0] power_late_sum;

  // 24-bit range check for the scaling
  function fits;
    input [39:0] value;
    begin
      fits = (value[39:22] == {18{1'b0}}) | (value[39:22] == {18{1'b1}});
    end
  endfunction

  wire all_fit = fits(early_i) & fits(early_q) & fits(late_i) & fits(late_q) & fits(total_i) & fits(total_q);
  wire scale_shift = in_scale & ~all_fit;

  // shared 40-bit adder with registered operands
  reg         add_valid;
  reg  [2:0]  add_target;
  reg  [39:0] add_a;
  reg  [39:0] add_b;
  reg         add_carry;

  wire        engine_busy = (|read_pending) | (|operand_phase) | (|product_valid) | power_ready | add_valid;
  wire        step_q = product_step[2][0];
  wire        step_subtract = (product_step[2] == 2'd3);
  wire        step_late = product_late[2];
  wire [39:0] product_wide = {{8{product[31]}}, product};
  wire [39:0] add_result;

  evm_prefix_adder #(.WIDTH(40)) u_adder (
    .a        (add_a),
    .b        (add_b),
    .carry_in (add_carry),
    .sum      (add_result)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_target <= TARGET_EARLY_I;
    end else begin
      add_valid <= product_valid[2] | power_ready | (state == STATE_SUM_I) | (state == STATE_SUM_Q);
      if (state == STATE_SUM_I) begin
        add_target <= TARGET_TOTAL_I;
      end else if (state == STATE_SUM_Q) begin
        add_target <= TARGET_TOTAL_Q;
      end else if (power_ready) begin
        add_target <= power_late ? TARGET_POWER_LATE : TARGET_POWER_EARLY;
      end else begin
        add_target <= {1'b0, step_late, step_q};
      end
    end
  end

  always @(posedge clk) begin
    if (state == STATE_SUM_I) begin
      add_a <= early_i;
      add_b <= late_i;
      add_carry <= 1'b0;
    end else if (state == STATE_SUM_Q) begin
      add_a <= early_q;
      add_b <= late_q;
      add_carry <= 1'b0;
    end else if (power_ready) begin
      add_a <= power_late ? power_late_sum : power_early_sum;
      add_b <= {7'd0, sample_power};
      add_carry <= 1'b0;
    end else begin
      case ({step_late, step_q})
        2'b00:   add_a <= early_i;
        2'b01:   add_a <= early_q;
        2'b10:   add_a <= late_i;
        default: add_a <= late_q;
      endcase
      add_b <= step_subtract ? ~product_wide : product_wide;
      add_carry <= step_subtract;
    end
  end

  // sum registers, each on its own clock gate
  wire write_early_i = add_valid & (add_target == TARGET_EARLY_I);
  wire write_early_q = add_valid & (add_target == TARGET_EARLY_Q);
  wire write_late_i = add_valid & (add_target == TARGET_LATE_I);
  wire write_late_q = add_valid & (add_target == TARGET_LATE_Q);
  wire write_total_i = add_valid & (add_target == TARGET_TOTAL_I);
  wire write_total_q = add_valid & (add_target == TARGET_TOTAL_Q);
  wire write_power_early = add_valid & (add_target == TARGET_POWER_EARLY);
  wire write_power_late = add_valid & (add_target == TARGET_POWER_LATE);

  wire clock_early_i;
  wire clock_early_q;
  wire clock_late_i;
  wire clock_late_q;
  wire clock_total_i;
  wire clock_total_q;
  wire clock_power_early;
  wire clock_power_late;

  evm_clock_gate u_gate_early_i (
    .clk         (clk),
    .enable      (write_early_i | scale_shift | in_result),
    .test_enable (scan_en),
    .gated_clk   (clock_early_i)
  );

  evm_clock_gate u_gate_early_q (
    .clk         (clk),
    .enable      (write_early_q | scale_shift | in_result),
    .test_enable (scan_en),
    .gated_clk   (clock_early_q)
  );

  evm_clock_gate u_gate_late_i (
    .clk         (clk),
    .enable      (write_late_i | scale_shift | in_result),
    .test_enable (scan_en),
    .gated_clk   (clock_late_i)
  );

  evm_clock_gate u_gate_late_q (
    .clk         (clk),
    .enable      (write_late_q | scale_shift | in_result),
    .test_enable (scan_en),
    .gated_clk   (clock_late_q)
  );

  evm_clock_gate u_gate_total_i (
    .clk         (clk),
    .enable      (write_total_i | scale_shift),
    .test_enable (scan_en),
    .gated_clk   (clock_total_i)
  );

  evm_clock_gate u_gate_total_q (
    .clk         (clk),
    .enable      (write_total_q | scale_shift),
    .test_enable (scan_en),
    .gated_clk   (clock_total_q)
  );

  evm_clock_gate u_gate_power_early (
    .clk         (clk),
    .enable      (write_power_early | in_result),
    .test_enable (scan_en),
    .gated_clk   (clock_power_early)
  );

  evm_clock_gate u_gate_power_late (
    .clk         (clk),
    .enable      (write_power_late | in_result),
    .test_enable (scan_en),
    .gated_clk   (clock_power_late)
  );

  // the sums clear after each symbol's result
  always @(posedge clock_early_i or negedge rst_n) begin
    if (!rst_n) begin
      early_i <= 40'd0;
    end else if (in_result) begin
      early_i <= 40'd0;
    end else if (scale_shift) begin
      early_i <= {early_i[39], early_i[39:1]};
    end else begin
      early_i <= add_result;
    end
  end

  always @(posedge clock_early_q or negedge rst_n) begin
    if (!rst_n) begin
      early_q <= 40'd0;
    end else if (in_result) begin
      early_q <= 40'd0;
    end else if (scale_shift) begin
      early_q <= {early_q[39], early_q[39:1]};
    end else begin
      early_q <= add_result;
    end
  end

  always @(posedge clock_late_i or negedge rst_n) begin
    if (!rst_n) begin
      late_i <= 40'd0;
    end else if (in_result) begin
      late_i <= 40'd0;
    end else if (scale_shift) begin
      late_i <= {late_i[39], late_i[39:1]};
    end else begin
      late_i <= add_result;
    end
  end

  always @(posedge clock_late_q or negedge rst_n) begin
    if (!rst_n) begin
      late_q <= 40'd0;
    end else if (in_result) begin
      late_q <= 40'd0;
    end else if (scale_shift) begin
      late_q <= {late_q[39], late_q[39:1]};
    end else begin
      late_q <= add_result;
    end
  end

  always @(posedge clock_power_early or negedge rst_n) begin
    if (!rst_n) begin
      power_early_sum <= 40'd0;
    end else if (in_result) begin
      power_early_sum <= 40'd0;
    end else begin
      power_early_sum <= add_result;
    end
  end

  always @(posedge clock_power_late or negedge rst_n) begin
    if (!rst_n) begin
      power_late_sum <= 40'd0;
    end else if (in_result) begin
      power_late_sum <= 40'd0;
    end else begin
      power_late_sum <= add_result;
    end
  end

  always @(posedge clock_total_i) begin
    if (scale_shift) begin
      total_i <= {total_i[39], total_i[39:1]};
    end else begin
      total_i <= add_result;
    end
  end

  always @(posedge clock_total_q) begin
    if (scale_shift) begin
      total_q <= {total_q[39], total_q[39:1]};
    end else begin
      total_q <= add_result;
    end
  end

  // CORDIC, shared by the angle of the total and both magnitudes
  reg [23:0] cordic_x;
  reg [23:0] cordic_y;

  always @* begin
    case (cordic_source)
      SOURCE_SUM: begin
        cordic_x = total_i[23:0];
        cordic_y = total_q[23:0];
      end
      SOURCE_EARLY: begin
        cordic_x = early_i[23:0];
        cordic_y = early_q[23:0];
      end
      default: begin
        cordic_x = late_i[23:0];
        cordic_y = late_q[23:0];
      end
    endcase
  end

  evm_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .x_in      (cordic_x),
    .y_in      (cordic_y),
    .busy      (),
    .done      (cordic_done),
    .magnitude (cordic_magnitude),
    .angle     (cordic_angle)
  );

  // normalized correlation of each half: rho = min(65535, (m << (k + 16)) / P)
  // with m the gain-corrected magnitude. Every step of the serial unit is an
  // add into the trial register and then a select, so the adder stands alone.
  reg [24:0] magnitude_early;
  reg        ratio_half;
  reg [2:0]  ratio_step;
  reg        ratio_select;
  reg [4:0]  ratio_count;
  reg [41:0] ratio;
  reg [42:0] trial;
  reg [14:0] quotient;
  reg [15:0] rho_early;
  reg [15:0] rho_late;
  reg [16:0] rho_difference;
  reg [24:0] ratio_magnitude;
  reg [39:0] ratio_power;
  reg [14:0] gain_bits;

  wire        ratio_multiply = (ratio_step == STEP_MULTIPLY);
  wire        ratio_compare = (ratio_step == STEP_COMPARE);
  wire        trial_negative = trial[42];
  wire        power_zero = (ratio_power == 40'd0);
  wire [42:0] trial_a = ratio_compare ? {1'b0, ratio} : {ratio, 1'b0};
  wire [42:0] trial_b = ratio_multiply ? (gain_bits[14] ? {18'd0, ratio_magnitude} : 43'd0)
                                       : ~{3'd0, ratio_power};
  wire [42:0] trial_sum;

  evm_prefix_adder #(.WIDTH(43)) u_ratio_adder (
    .a        (trial_a),
    .b        (trial_b),
    .carry_in (~ratio_multiply),
    .sum      (trial_sum)
  );

  // operands of the half being normalized, held so that no multiplexer sits before the adder
  always @(posedge clk) begin
    if (state == STATE_EARLY & cordic_done) begin
      magnitude_early <= cordic_magnitude;
    end
    if (state == STATE_RATIO & ratio_step == STEP_START) begin
      ratio_magnitude <= ratio_half ? cordic_magnitude : magnitude_early;
      ratio_power <= ratio_half ? power_late_sum : power_early_sum;
      gain_bits <= GAIN_INVERSE;
    end else if (ratio_multiply & ratio_select) begin
      gain_bits <= {gain_bits[13:0], 1'b0};
    end
    trial <= trial_sum;
  end

  // L (rho_L - rho_E) >> 12 with L = 80 (64 + 16) or 72 (64 + 8)
  wire [23:0] rho_scaled = {{7{rho_difference[16]}}, rho_difference} << 6;
  wire [23:0] rho_tail = cp_long ? {{7{rho_difference[16]}}, rho_difference} << 4
                                 : {{7{rho_difference[16]}}, rho_difference} << 3;
  wire [23:0] rho_product = rho_scaled + rho_tail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_half <= 1'b0;
      ratio_step <= STEP_START;
      ratio_select <= 1'b0;
      ratio_count <= 5'd0;
      ratio <= 42'd0;
      quotient <= 15'd0;
      rho_early <= 16'd0;
      rho_late <= 16'd0;
      rho_difference <= 17'd0;
    end else if (state == STATE_LATE & cordic_done) begin
      ratio_half <= 1'b0;
      ratio_step <= STEP_START;
    end else if (state == STATE_RATIO) begin
      case (ratio_step)
        STEP_START: begin
          ratio <= 42'd0;
          ratio_count <= 5'd14;
          ratio_select <= 1'b0;
          ratio_step <= STEP_MULTIPLY;
        end
        STEP_MULTIPLY: begin
          ratio_select <= ~ratio_select;
          if (ratio_select) begin
            ratio <= trial[41:0];
            ratio_count <= ratio_count - 5'd1;
            if (ratio_count == 5'd0) begin
              ratio_step <= STEP_SCALE;
            end
          end
        end
        STEP_SCALE: begin
          ratio <= {15'd0, ratio[41:15]};
          ratio_count <= scale_count;
          ratio_step <= STEP_SHIFT;
        end
        STEP_SHIFT: begin
          if (ratio_count == 5'd0) begin
            ratio_select <= 1'b0;
            ratio_step <= STEP_COMPARE;
          end else begin
            ratio <= {ratio[40:0], 1'b0};
            ratio_count <= ratio_count - 5'd1;
          end
        end
        STEP_COMPARE: begin
          ratio_select <= ~ratio_select;
          if (ratio_select) begin
            quotient <= 15'd0;
            ratio_count <= 5'd15;
            if (power_zero | ~trial_negative) begin
              if (ratio_half) begin
                rho_late <= power_zero ? 16'd0 : 16'hffff;
              end else begin
                rho_early <= power_zero ? 16'd0 : 16'hffff;
              end
              ratio_half <= 1'b1;
              ratio_step <= STEP_START;
            end else begin
              ratio_step <= STEP_DIVIDE;
            end
          end
        end
        default: begin
          ratio_select <= ~ratio_select;
          if (ratio_select) begin
            ratio <= trial_negative ? {ratio[40:0], 1'b0} : trial[41:0];
            quotient <= {quotient[13:0], ~trial_negative};
            ratio_count <= ratio_count - 5'd1;
            if (ratio_count == 5'd0) begin
              if (ratio_half) begin
                rho_late <= {quotient[14:0], ~trial_negative};
              end else begin
                rho_early <= {quotient[14:0], ~trial_negative};
              end
              ratio_half <= 1'b1;
              ratio_step <= STEP_START;
            end
          end
        end
      endcase
    end else if (state == STATE_TIMING) begin
      rho_difference <= {1'b0, rho_late} - {1'b0, rho_early};
    end
  end

  wire ratio_finished = (state == STATE_RATIO) & ratio_half & ratio_select
                      & (((ratio_step == STEP_COMPARE) & (power_zero | ~trial_negative))
                         | ((ratio_step == STEP_DIVIDE) & (ratio_count == 5'd0)));

  // sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      end_pending <= 1'b0;
      handed <= 1'b0;
      cp_long <= 1'b0;
      cordic_start <= 1'b0;
      cordic_source <= SOURCE_SUM;
      angle_total <= 16'd0;
      scale_count <= 5'd0;
      cp_valid <= 1'b0;
      cp_timing <= 16'd0;
      cp_freq <= 16'd0;
    end else begin
      cordic_start <= 1'b0;
      cp_valid <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (end_pending & ~engine_busy) begin
            end_pending <= 1'b0;
            state <= STATE_SUM_I;
          end
        end
        STATE_SUM_I: begin
          scale_count <= 5'd0;
          state <= STATE_SUM_Q;
        end
        STATE_SUM_Q: begin
          state <= STATE_SUM_WAIT;
        end
        STATE_SUM_WAIT: begin
          state <= STATE_SCALE;
        end
        STATE_SCALE: begin
          if (all_fit) begin
            cordic_start <= 1'b1;
            cordic_source <= SOURCE_SUM;
            state <= STATE_ANGLE;
          end else begin
            scale_count <= scale_count + 5'd1;
          end
        end
        STATE_ANGLE: begin
          if (cordic_done) begin
            angle_total <= cordic_angle;
            cordic_start <= 1'b1;
            cordic_source <= SOURCE_EARLY;
            state <= STATE_EARLY;
          end
        end
        STATE_EARLY: begin
          if (cordic_done) begin
            cordic_start <= 1'b1;
            cordic_source <= SOURCE_LATE;
            state <= STATE_LATE;
          end
        end
        STATE_LATE: begin
          if (cordic_done) begin
            state <= STATE_RATIO;
          end
        end
        STATE_RATIO: begin
          if (ratio_finished) begin
            state <= STATE_TIMING;
          end
        end
        STATE_TIMING: begin
          state <= STATE_RESULT;
        end
        default: begin
          if (handed) begin
            cp_valid <= 1'b1;
            cp_freq <= angle_total;
            cp_timing <= {{4{rho_product[23]}}, rho_product[23:12]};
          end
          state <= STATE_IDLE;
        end
      endcase

      if (corr_end) begin
        end_pending <= 1'b1;
        handed <= corr_handed;
        cp_long <= corr_long;
      end
    end
  end

endmodule
