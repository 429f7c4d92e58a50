// Channel estimate: the pilot pass and the estimate pass of a reference symbol
//
// Both passes turn each reference bin back by the window ramp and the carrier's
// delay and multiply it by the conjugate reference value, and both turn the
// stored estimate by the move and the change of delay. The pilot pass sends the
// products of the two to the CPE sum. The estimate pass smooths, with a line
// through the nine references at each band edge, interpolates and averages, and
// writes one subcarrier a cycle.
module evm_chest (
  input  wire               clk,
  input  wire               rst_n,

  // pass control
  input  wire               pilot_start,
  input  wire               estimate_start,
  output reg                pilot_done,
  output reg                estimate_release,
  output reg                estimate_done,
  output reg                estimate_busy,
  output reg  [5:0]         phase_lead,

  // symbol parameters, held through the passes
  input  wire [1:0]         comb_code,
  input  wire [2:0]         comb_offset,
  input  wire               nr_mode,
  input  wire [9:0]         advance,
  input  wire [9:0]         turn,
  input  wire [9:0]         phase_index,
  input  wire [3:0]         exponent,
  input  wire [3:0]         stored_exponent,
  input  wire               average_first,
  input  wire [16:0]        average_weight,
  input  wire [31:0]        exponent_word,

  // reference signs
  output wire               sign_rewind,
  output wire               sign_advance,
  output wire [1:0]         sign_stride,
  input  wire               sign_a,
  input  wire               sign_b,

  // symbol buffer reads
  output reg                bin_read,
  output reg  [9:0]         bin_index,
  input  wire [31:0]        bin_data,

  // channel memory: port 1 reads, port 0 writes
  output reg                store_read,
  output reg  [8:0]         store_read_addr,
  input  wire [31:0]        store_read_data,
  output reg                store_write,
  output reg  [8:0]         store_write_addr,
  output reg  [31:0]        store_write_data,

  // pilot products
  output reg                product_valid,
  output reg  [32:0]        product_i,
  output reg  [32:0]        product_q
);

  // comb geometry
  // The estimate pass reads reference slots 0 to 8 on cycles 0 to 8, for the
  // lower edge line, and slot j >= 9 at cycle j S + G. It interpolates
  // subcarrier m at cycle m - v' + B (interp_delay). G is the least delay that
  // leaves the edge line time to form, and each B - G is the one value that
  // delivers every smoothed estimate just in time and puts every smoothing
  // multiply on a cycle whose interpolation needs none, so the two share a
  // multiplier pair. burst_gap is 9 S + G - 9, and lower_first is 4 S + G + 13.
  reg [2:0] spacing;
  reg [2:0] pilot_spacing;
  reg [1:0] pilot_stride;
  reg [2:0] offset;
  reg [5:0] interp_delay;
  reg [5:0] burst_gap;
  reg [5:0] lower_first;
  reg [8:0] last_slot;

  always @* begin
    case (comb_code)
      2'd0: begin
        spacing = 3'd1;
        pilot_spacing = 3'd3;
        pilot_stride = 2'd3;
        interp_delay = 6'd29;
        burst_gap = 6'd5;
        lower_first = 6'd22;
        last_slot = 9'd303;
        offset = 3'd0;
      end
      2'd1: begin
        spacing = 3'd2;
        pilot_spacing = 3'd4;
        pilot_stride = 2'd2;
        interp_delay = 6'd30;
        burst_gap = 6'd10;
        lower_first = 6'd22;
        last_slot = 9'd153;
        offset = {2'd0, comb_offset[0]};
      end
      2'd2: begin
        spacing = 3'd3;
        pilot_spacing = 3'd3;
        pilot_stride = 2'd1;
        interp_delay = 6'd36;
        burst_gap = 6'd18;
        lower_first = 6'd25;
        last_slot = 9'd103;
        offset = (comb_offset >= 3'd6) ? comb_offset - 3'd6 : (comb_offset >= 3'd3) ? comb_offset - 3'd3 : comb_offset;
      end
      default: begin
        spacing = 3'd6;
        pilot_spacing = 3'd6;
        pilot_stride = 2'd1;
        interp_delay = 6'd51;
        burst_gap = 6'd45;
        lower_first = 6'd37;
        last_slot = 9'd53;
        offset = (comb_offset >= 3'd6) ? comb_offset - 3'd6 : comb_offset;
      end
    endcase
  end

  // last reference subcarrier, and the arrivals that bound the upper edge window
  wire [9:0] last_reference = 10'd300 - {7'd0, spacing} + {7'd0, offset};
  wire [8:0] upper_first = last_slot - 9'd12;
  wire [8:0] upper_centre = last_slot - 9'd3;

  // FFT bin of subcarrier m
  function [9:0] subcarrier_bin;
    input [9:0] m;
    input       nr;
    begin
      subcarrier_bin = m - 10'd150 + ((!nr && (m >= 10'd150)) ? 10'd1 : 10'd0);
    end
  endfunction

  // sum >> 15, saturated
  function [15:0] saturate_high;
    input [20:0] high;
    begin
      if ((&high[20:15]) | ~(|high[20:15]))
        saturate_high = high[15:0];
      else
        saturate_high = high[20] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  // exponent alignment
  function [15:0] align;
    input signed [15:0] value;
    input signed [4:0]  shift;
    reg   signed [30:0] left;
    reg   signed [15:0] right;
    reg          [3:0]  distance;
    begin
      distance = 4'd0 - shift[3:0];
      left = {{15{value[15]}}, value} <<< shift[3:0];
      right = value >>> (distance - 4'd1);
      if (shift > 0)
        align = ((&left[30:15]) | ~(|left[30:15])) ? left[15:0] : (value[15] ? 16'h8000 : 16'h7fff);
      else if (shift < 0)
        align = (right >>> 1) + $signed({15'd0, right[0]});
      else
        align = value;
    end
  endfunction

  // pass cycle, held at 1023 between passes
  reg       pilot_mode;
  reg [9:0] cycle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_mode <= 1'b0;
      cycle <= 10'h3ff;
    end else if (pilot_start | estimate_start) begin
      pilot_mode <= pilot_start;
      cycle <= 10'd0;
    end else if (cycle != 10'h3ff) begin
      cycle <= cycle + 10'd1;
    end
  end

  assign sign_rewind = pilot_start | estimate_start;

  // reference stream
  // The last four slots of the estimate pass read nothing and only time the
  // upper edge estimates.
  reg       ref_on;
  reg [9:0] ref_m;
  reg [5:0] ref_wait;
  reg [8:0] ref_slot;

  wire ref_issue = ref_on & (ref_wait == 6'd0);
  wire ref_real = ref_issue & (ref_m < 10'd300);
  wire ref_final = pilot_mode ? (ref_m + {7'd0, pilot_spacing} >= 10'd300) : (ref_slot == last_slot);

  assign sign_advance = ref_real;
  assign sign_stride = pilot_mode ? pilot_stride : 2'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_on <= 1'b0;
      ref_m <= 10'd0;
      ref_wait <= 6'd0;
      ref_slot <= 9'd0;
    end else if (pilot_start | estimate_start) begin
      ref_on <= 1'b1;
      ref_m <= {7'd0, offset};
      ref_wait <= 6'd0;
      ref_slot <= 9'd0;
    end else if (ref_issue) begin
      ref_on <= ~ref_final;
      ref_m <= ref_m + {7'd0, pilot_mode ? pilot_spacing : spacing};
      if (pilot_mode | (ref_slot < 9'd8))
        ref_wait <= 6'd0;
      else if (ref_slot == 9'd8)
        ref_wait <= burst_gap;
      else
        ref_wait <= {3'd0, spacing} - 6'd1;
      ref_slot <= ref_slot + 9'd1;
    end else if (ref_on) begin
      ref_wait <= ref_wait - 6'd1;
    end
  end

  // raw chain tags
  reg [13:0] raw_valid;
  reg [13:0] raw_arrive;
  reg [16:0] raw_last;
  reg [19:0] raw_signs;
  reg [9:0]  ramp_low;
  reg [4:0]  ramp_high;
  reg [29:0] raw_ramps;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_read <= 1'b0;
      bin_index <= 10'd0;
      raw_valid <= 14'd0;
      raw_arrive <= 14'd0;
      raw_last <= 17'd0;
    end else begin
      bin_read <= ref_real;
      bin_index <= subcarrier_bin(ref_m, nr_mode);
      raw_valid <= {raw_valid[12:0], ref_real};
      raw_arrive <= {raw_arrive[12:0], ref_issue};
      raw_last <= {raw_last[15:0], ref_issue & ref_final & pilot_mode};
    end
  end

  // ramp index k (d + D) mod 1024
  // The high half of the advance only needs bin_index modulo 32, and it gets
  // its own step.
  always @(posedge clk) begin
    raw_signs <= {raw_signs[17:0], sign_a, sign_b};
    ramp_low <= bin_index * {5'd0, advance[4:0]};
    ramp_high <= bin_index[4:0] * advance[9:5];
    raw_ramps <= {raw_ramps[19:0], ramp_low + {ramp_high, 5'd0}};
  end

  // ramp removal
  // Index 0 must pass the word unchanged, so its cosine operand is 32768.
  wire [9:0]  ramp_index = raw_ramps[29:20];
  wire [15:0] ramp_cos;
  wire [15:0] ramp_sin;
  reg         ramp_zero;
  reg  [16:0] ramp_c;
  reg  [15:0] ramp_s;
  reg  [31:0] bin_word;

  evm_twiddle u_ramp_twiddle (
    .clk       (clk),
    .index     (ramp_index),
    .cos_value (ramp_cos),
    .sin_value (ramp_sin)
  );

  always @(posedge clk) begin
    ramp_zero <= (ramp_index == 10'd0);
    ramp_c <= ramp_zero ? 17'h08000 : {ramp_cos[15], ramp_cos};
    ramp_s <= ramp_sin;
    bin_word <= bin_data;
  end

  wire [32:0] ramp_ic;
  wire [31:0] ramp_qs;
  wire [32:0] ramp_qc;
  wire [31:0] ramp_is;

  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_ramp_ic (.clk(clk), .a(bin_word[15:0]), .b(ramp_c), .p(ramp_ic));
  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_ramp_qs (.clk(clk), .a(bin_word[31:16]), .b(ramp_s), .p(ramp_qs));
  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_ramp_qc (.clk(clk), .a(bin_word[31:16]), .b(ramp_c), .p(ramp_qc));
  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_ramp_is (.clk(clk), .a(bin_word[15:0]), .b(ramp_s), .p(ramp_is));

  // ramp rounding
  wire [35:0] ramp_sum_i;
  wire [35:0] ramp_sum_q;
  reg  [15:0] turned_bin_i;
  reg  [15:0] turned_bin_q;

  evm_carry_save_adder #(.WIDTH(36)) u_ramp_round_i (
    .a          ({{3{ramp_ic[32]}}, ramp_ic}),
    .b          (~{{4{ramp_qs[31]}}, ramp_qs}),
    .c          (36'h4000),
    .carry_save (1'b1),
    .carry_in   (1'b0),
    .sum        (ramp_sum_i)
  );

  evm_carry_save_adder #(.WIDTH(36)) u_ramp_round_q (
    .a          ({{3{ramp_qc[32]}}, ramp_qc}),
    .b          ({{4{ramp_is[31]}}, ramp_is}),
    .c          (36'h4000),
    .carry_save (1'b0),
    .carry_in   (1'b0),
    .sum        (ramp_sum_q)
  );

  always @(posedge clk) begin
    turned_bin_i <= saturate_high(ramp_sum_i[35:15]);
    turned_bin_q <= saturate_high(ramp_sum_q[35:15]);
  end

  // conjugate reference product
  // Each sum takes the negation of one term as inverted bits and a carry input.
  // The other term's +1 is added after the scaling, as 23170 in the rounding sum.
  wire        sign_i = raw_signs[19];
  wire        sign_q = raw_signs[18];
  wire [16:0] conj_u_sum;
  wire [16:0] conj_v_sum;
  reg  [16:0] conj_u;
  reg  [16:0] conj_v;
  reg         carry_u;
  reg         carry_v;

  evm_prefix_adder #(.WIDTH(17)) u_conj_u (
    .a        ({turned_bin_i[15], turned_bin_i} ^ {17{sign_i}}),
    .b        ({turned_bin_q[15], turned_bin_q} ^ {17{sign_q}}),
    .carry_in (sign_i),
    .sum      (conj_u_sum)
  );

  evm_prefix_adder #(.WIDTH(17)) u_conj_v (
    .a        ({turned_bin_q[15], turned_bin_q} ^ {17{sign_i}}),
    .b        ({turned_bin_i[15], turned_bin_i} ^ {17{~sign_q}}),
    .carry_in (sign_i),
    .sum      (conj_v_sum)
  );

  always @(posedge clk) begin
    conj_u <= conj_u_sum;
    conj_v <= conj_v_sum;
    carry_u <= sign_q;
    carry_v <= ~sign_q;
  end

  // scaling by 1 / sqrt 2
  wire [32:0] scaled_u;
  wire [32:0] scaled_v;
  wire [35:0] scale_sum_u;
  wire [35:0] scale_sum_v;
  reg  [1:0]  carry_u_late;
  reg  [1:0]  carry_v_late;

  evm_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_scale_u (.clk(clk), .a(conj_u), .b(16'sd23170), .p(scaled_u));
  evm_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_scale_v (.clk(clk), .a(conj_v), .b(16'sd23170), .p(scaled_v));

  always @(posedge clk) begin
    carry_u_late <= {carry_u_late[0], carry_u};
    carry_v_late <= {carry_v_late[0], carry_v};
  end

  evm_carry_save_adder #(.WIDTH(36)) u_scale_round_u (
    .a          ({{3{scaled_u[32]}}, scaled_u}),
    .b          (carry_u_late[1] ? 36'd23170 : 36'd0),
    .c          (36'h4000),
    .carry_save (1'b0),
    .carry_in   (1'b0),
    .sum        (scale_sum_u)
  );

  evm_carry_save_adder #(.WIDTH(36)) u_scale_round_v (
    .a          ({{3{scaled_v[32]}}, scaled_v}),
    .b          (carry_v_late[1] ? 36'd23170 : 36'd0),
    .c          (36'h4000),
    .carry_save (1'b0),
    .carry_in   (1'b0),
    .sum        (scale_sum_v)
  );

  // smoothing window
  // The nine-term sum runs. Each arrival adds the newest estimate and drops the
  // one that leaves the window.
  reg  [143:0] window_i;
  reg  [143:0] window_q;
  reg  [15:0]  leaving_i;
  reg  [15:0]  leaving_q;
  reg  [8:0]   arrivals;

  wire [15:0] raw_i = saturate_high(scale_sum_u[35:15]);
  wire [15:0] raw_q = saturate_high(scale_sum_v[35:15]);
  wire [15:0] newest_i = window_i[15:0];
  wire [15:0] newest_q = window_q[15:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      arrivals <= 9'd0;
    else if (estimate_start)
      arrivals <= 9'd0;
    else if (raw_arrive[12])
      arrivals <= arrivals + 9'd1;
  end

  always @(posedge clk) begin
    if (estimate_start) begin
      window_i <= 144'd0;
      window_q <= 144'd0;
      leaving_i <= 16'd0;
      leaving_q <= 16'd0;
    end else if (raw_arrive[12]) begin
      window_i <= {window_i[127:0], raw_valid[12] ? raw_i : 16'd0};
      window_q <= {window_q[127:0], raw_valid[12] ? raw_q : 16'd0};
      leaving_i <= window_i[143:128];
      leaving_q <= window_q[143:128];
    end
  end

  // running sum
  reg  [19:0] smooth_sum_i;
  reg  [19:0] smooth_sum_q;
  wire [19:0] smooth_next_i;
  wire [19:0] smooth_next_q;

  evm_carry_save_adder #(.WIDTH(20)) u_smooth_sum_i (
    .a          (smooth_sum_i),
    .b          ({{4{newest_i[15]}}, newest_i}),
    .c          (~{{4{leaving_i[15]}}, leaving_i}),
    .carry_save (1'b1),
    .carry_in   (1'b0),
    .sum        (smooth_next_i)
  );

  evm_carry_save_adder #(.WIDTH(20)) u_smooth_sum_q (
    .a          (smooth_sum_q),
    .b          ({{4{newest_q[15]}}, newest_q}),
    .c          (~{{4{leaving_q[15]}}, leaving_q}),
    .carry_save (1'b1),
    .carry_in   (1'b0),
    .sum        (smooth_next_q)
  );

  always @(posedge clk) begin
    if (estimate_start) begin
      smooth_sum_i <= 20'd0;
      smooth_sum_q <= 20'd0;
    end else if (raw_arrive[13]) begin
      smooth_sum_i <= smooth_next_i;
      smooth_sum_q <= smooth_next_q;
    end
  end

  // edge slopes
  // B = sum (n - g) h_n over the nine references at a band edge takes one term
  // (n - g) h_n per arrival. A term of 3 is formed as 4 h - h, and the one
  // negation takes the adder's carry input. B of the lower edge is held until
  // the upper edge window begins.
  reg        slope_on;
  reg        slope_first;
  reg        slope_negative;
  reg [2:0]  slope_size;
  reg [21:0] slope_i;
  reg [21:0] slope_q;

  wire [3:0] lower_weight = arrivals[3:0] - 4'd4;
  wire [3:0] upper_weight = arrivals[3:0] - upper_first[3:0] - 4'd4;
  wire [3:0] slope_weight = (arrivals <= 9'd8) ? lower_weight : upper_weight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_on <= 1'b0;
      slope_first <= 1'b0;
      slope_negative <= 1'b0;
      slope_size <= 3'd0;
    end else if (raw_arrive[12]) begin
      slope_on <= ~pilot_mode & ((arrivals <= 9'd8) | ((arrivals >= upper_first) & (arrivals < upper_centre)));
      slope_first <= (arrivals == 9'd0) | (arrivals == upper_first);
      slope_negative <= slope_weight[3];
      slope_size <= slope_weight[3] ? 3'd0 - slope_weight[2:0] : slope_weight[2:0];
    end
  end

  function [21:0] slope_term;
    input [15:0] value;
    input [2:0]  size;
    input        negative;
    reg   [21:0] wide;
    begin
      wide = {{6{value[15]}}, value};
      case (size)
        3'd0:    slope_term = 22'd0;
        3'd1:    slope_term = wide ^ {22{negative}};
        3'd2:    slope_term = {wide[20:0], 1'b0} ^ {22{negative}};
        default: slope_term = {wide[19:0], 2'b00} ^ {22{negative}};
      endcase
    end
  endfunction

  wire [21:0] slope_back_i = (slope_size == 3'd3) ? {{6{newest_i[15]}}, newest_i} ^ {22{~slope_negative}} : 22'd0;
  wire [21:0] slope_back_q = (slope_size == 3'd3) ? {{6{newest_q[15]}}, newest_q} ^ {22{~slope_negative}} : 22'd0;
  wire        slope_carry = slope_negative ? (slope_size != 3'd0) : (slope_size == 3'd3);
  wire [21:0] slope_next_i;
  wire [21:0] slope_next_q;

  evm_carry_save_adder #(.WIDTH(22)) u_slope_i (
    .a          (slope_first ? 22'd0 : slope_i),
    .b          (slope_term(newest_i, slope_size, slope_negative)),
    .c          (slope_back_i),
    .carry_save (1'b0),
    .carry_in   (slope_carry),
    .sum        (slope_next_i)
  );

  evm_carry_save_adder #(.WIDTH(22)) u_slope_q (
    .a          (slope_first ? 22'd0 : slope_q),
    .b          (slope_term(newest_q, slope_size, slope_negative)),
    .c          (slope_back_q),
    .carry_save (1'b0),
    .carry_in   (slope_carry),
    .sum        (slope_next_q)
  );

  always @(posedge clk) begin
    if (raw_arrive[13] & slope_on) begin
      slope_i <= slope_next_i;
      slope_q <= slope_next_q;
    end
  end

  // lower edge slots
  // hs_0 to hs_4 are formed on the cycles that their smoothing would take in a
  // stream without the burst, one every S cycles from lower_first + 1.
  reg       lower_on;
  reg [2:0] lower_left;
  reg [2:0] lower_wait;

  wire lower_tick = lower_on & (lower_wait == 3'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_on <= 1'b0;
      lower_left <= 3'd0;
      lower_wait <= 3'd0;
    end else if (pilot_start | estimate_start) begin
      lower_on <= 1'b0;
    end else if (~pilot_mode & (cycle == {4'd0, lower_first})) begin
      lower_on <= 1'b1;
      lower_left <= 3'd4;
      lower_wait <= 3'd0;
    end else if (lower_tick) begin
      lower_on <= (lower_left != 3'd0);
      lower_left <= lower_left - 3'd1;
      lower_wait <= spacing - 3'd1;
    end else if (lower_on) begin
      lower_wait <= lower_wait - 3'd1;
    end
  end

  // smoothing slots
  // Arrival 9 multiplies the lower window sum by D9 into edge_base, arrivals 10
  // to N give hs_5 to hs_(N-5), and N also keeps its product in edge_base. The
  // edge slots multiply B by 546 (j - g) and add edge_base before the rounding.
  wire       arrival_slot = raw_arrive[13] & ~pilot_mode & (arrivals >= 9'd9);
  reg  [3:0] smooth_go;
  reg  [3:0] smooth_edge;
  reg  [3:0] smooth_write;
  reg  [3:0] smooth_keep;
  reg  [3:0] smooth_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_go <= 4'd0;
      smooth_edge <= 4'd0;
      smooth_write <= 4'd0;
      smooth_keep <= 4'd0;
    end else begin
      smooth_go <= {smooth_go[2:0], arrival_slot | lower_tick};
      smooth_edge <= {smooth_edge[2:0], lower_tick | (arrival_slot & (arrivals > upper_centre))};
      smooth_write <= {smooth_write[2:0], lower_tick | (arrival_slot & (arrivals != 9'd9))};
      smooth_keep <= {smooth_keep[2:0], arrival_slot & ((arrivals == 9'd9) | (arrivals == upper_centre))};
    end
  end

  always @(posedge clk) begin
    smooth_step <= lower_tick ? 4'd0 - {1'b0, lower_left} : arrivals[3:0] - upper_centre[3:0];
  end

  // 546 (j - g)
  reg [15:0] edge_factor;

  always @* begin
    case (smooth_step)
      4'd1:    edge_factor = 16'd546;
      4'd2:    edge_factor = 16'd1092;
      4'd3:    edge_factor = 16'd1638;
      4'd4:    edge_factor = 16'd2184;
      4'd12:   edge_factor = -16'd2184;
      4'd13:   edge_factor = -16'd1638;
      4'd14:   edge_factor = -16'd1092;
      4'd15:   edge_factor = -16'd546;
      default: edge_factor = 16'd0;
    endcase
  end

  // stored-estimate stream
  reg       store_on;
  reg [9:0] store_m;
  reg [9:0] store_turn_bin;
  reg [9:0] turn_low;
  reg [4:0] turn_high;
  reg [9:0] store_turn;

  wire [9:0] store_begin = pilot_mode ? 10'd4 : {4'd0, interp_delay} - {7'd0, offset} - 10'd7;
  wire       store_issue = store_on & (store_m < 10'd300);

  // The estimate pass first reads phase_index for the turn of subcarrier 0, so
  // phase_index may take the new angle up to this many edges after the start.
  // We register the figure because the estimate start that compares it drives
  // several hundred flops.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_lead <= 6'd0;
    else
      phase_lead <= interp_delay - {3'd0, offset} - 6'd4;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_on <= 1'b0;
      store_m <= 10'd0;
      store_read <= 1'b0;
      store_read_addr <= 9'd0;
      estimate_release <= 1'b0;
    end else begin
      if (pilot_start | estimate_start) begin
        store_on <= 1'b0;
      end else if (cycle == store_begin) begin
        store_on <= 1'b1;
        store_m <= pilot_mode ? {7'd0, offset} : 10'd0;
      end else if (store_issue) begin
        store_m <= store_m + (pilot_mode ? {7'd0, pilot_spacing} : 10'd1);
      end else begin
        store_on <= 1'b0;
      end
      store_read <= store_issue & (pilot_mode | ~average_first);
      store_read_addr <= store_m[8:0];
      // The data pass's first read of port 1 comes three cycles after the
      // release, so we give it two reads before our last.
      estimate_release <= store_issue & ~pilot_mode & (store_m == 10'd297);
    end
  end

  // turn index k (mv + D - D_H) + phi, split like the ramp index
  always @(posedge clk) begin
    store_turn_bin <= subcarrier_bin(store_m, nr_mode);
    turn_low <= store_turn_bin * {5'd0, turn[4:0]};
    turn_high <= store_turn_bin[4:0] * turn[9:5];
    store_turn <= turn_low + {turn_high, 5'd0} + (pilot_mode ? 10'd0 : phase_index);
  end

  // stored estimate turn and alignment
  wire [15:0] turn_cos;
  wire [15:0] turn_sin;
  reg         turn_zero;
  reg  [16:0] turn_c;
  reg  [15:0] turn_s;
  reg  [31:0] store_word;

  evm_twiddle u_turn_twiddle (
    .clk       (clk),
    .index     (store_turn),
    .cos_value (turn_cos),
    .sin_value (turn_sin)
  );

  always @(posedge clk) begin
    turn_zero <= (store_turn == 10'd0);
    turn_c <= turn_zero ? 17'h08000 : {turn_cos[15], turn_cos};
    turn_s <= turn_sin;
    store_word <= store_read_data;
  end

  wire [32:0] turn_ic;
  wire [31:0] turn_qs;
  wire [32:0] turn_qc;
  wire [31:0] turn_is;
  wire [35:0] turn_sum_i;
  wire [35:0] turn_sum_q;

  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_turn_ic (.clk(clk), .a(store_word[15:0]), .b(turn_c), .p(turn_ic));
  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_turn_qs (.clk(clk), .a(store_word[31:16]), .b(turn_s), .p(turn_qs));
  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_turn_qc (.clk(clk), .a(store_word[31:16]), .b(turn_c), .p(turn_qc));
  evm_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_turn_is (.clk(clk), .a(store_word[15:0]), .b(turn_s), .p(turn_is));

  evm_carry_save_adder #(.WIDTH(36)) u_turn_round_i (
    .a          ({{3{turn_ic[32]}}, turn_ic}),
    .b          (~{{4{turn_qs[31]}}, turn_qs}),
    .c          (36'h4000),
    .carry_save (1'b1),
    .carry_in   (1'b0),
    .sum        (turn_sum_i)
  );

  evm_carry_save_adder #(.WIDTH(36)) u_turn_round_q (
    .a          ({{3{turn_qc[32]}}, turn_qc}),
    .b          ({{4{turn_is[31]}}, turn_is}),
    .c          (36'h4000),
    .carry_save (1'b0),
    .carry_in   (1'b0),
    .sum        (turn_sum_q)
  );

  reg  [15:0] turned_store_i;
  reg  [15:0] turned_store_q;
  reg  [15:0] old_i;
  reg  [15:0] old_q;

  wire [4:0] stored_shift = pilot_mode ? 5'd0 : {1'b0, stored_exponent} - {1'b0, exponent};
  wire       old_cleared = ~pilot_mode & average_first;

  always @(posedge clk) begin
    turned_store_i <= saturate_high(turn_sum_i[35:15]);
    turned_store_q <= saturate_high(turn_sum_q[35:15]);
    old_i <= old_cleared ? 16'd0 : align(turned_store_i, stored_shift);
    old_q <= old_cleared ? 16'd0 : align(turned_store_q, stored_shift);
  end

  // interpolation stream
  // It starts at subcarrier v' - S, an empty step that loads hs_0.
  reg               interp_on;
  reg signed [10:0] interp_m;
  reg        [2:0]  interp_t;
  reg        [15:0] near_i;
  reg        [15:0] near_q;
  reg        [15:0] far_i;
  reg        [15:0] far_q;
  reg        [16:0] span_i;
  reg        [16:0] span_q;
  reg        [15:0] smoothed_i;
  reg        [15:0] smoothed_q;
  wire       [16:0] span_next_i;
  wire       [16:0] span_next_q;

  wire [9:0] interp_begin = {4'd0, interp_delay} - {7'd0, spacing} - 10'd1;
  wire       interp_at_reference = (interp_t == 3'd0);
  wire       interp_below = (interp_m < $signed({8'd0, offset}));
  wire       interp_beyond = (interp_m > $signed({1'b0, last_reference}));
  wire       interp_inside = (interp_m >= 11'sd0) & (interp_m < 11'sd300);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_on <= 1'b0;
      interp_m <= 11'sd0;
      interp_t <= 3'd0;
    end else if (pilot_start | estimate_start) begin
      interp_on <= 1'b0;
    end else if (~pilot_mode & (cycle == interp_begin)) begin
      interp_on <= 1'b1;
      interp_m <= $signed({8'd0, offset}) - $signed({8'd0, spacing});
      interp_t <= 3'd0;
    end else if (interp_on) begin
      interp_on <= (interp_m != 11'sd299);
      interp_m <= interp_m + 11'sd1;
      interp_t <= (interp_t == spacing - 3'd1) ? 3'd0 : interp_t + 3'd1;
    end
  end

  // neighbouring smoothed estimates
  evm_prefix_adder #(.WIDTH(17)) u_span_i (
    .a        ({smoothed_i[15], smoothed_i}),
    .b        (~{far_i[15], far_i}),
    .carry_in (1'b1),
    .sum      (span_next_i)
  );

  evm_prefix_adder #(.WIDTH(17)) u_span_q (
    .a        ({smoothed_q[15], smoothed_q}),
    .b        (~{far_q[15], far_q}),
    .carry_in (1'b1),
    .sum      (span_next_q)
  );

  always @(posedge clk) begin
    if (interp_on & interp_at_reference) begin
      near_i <= far_i;
      near_q <= far_q;
      far_i <= smoothed_i;
      far_q <= smoothed_q;
      span_i <= span_next_i;
      span_q <= span_next_q;
    end
  end

  // interpolation fractions
  reg [15:0] fraction;

  always @* begin
    case ({comb_code, interp_t})
      5'b01_001: fraction = 16'd16384;
      5'b10_001: fraction = 16'd10923;
      5'b10_010: fraction = 16'd21845;
      5'b11_001: fraction = 16'd5461;
      5'b11_010: fraction = 16'd10923;
      5'b11_011: fraction = 16'd16384;
      5'b11_100: fraction = 16'd21845;
      5'b11_101: fraction = 16'd27307;
      default:   fraction = 16'd0;
    endcase
  end

  // shared multiplier pair
  // B needs 21 bits (up to 10 x 65535).
  reg  [20:0] share_a_i;
  reg  [15:0] share_b_i;
  reg  [20:0] share_a_q;
  reg  [15:0] share_b_q;
  wire [36:0] share_p_i;
  wire [36:0] share_p_q;

  always @(posedge clk) begin
    if (pilot_mode) begin
      share_a_i <= {{5{newest_i[15]}}, newest_i};
      share_b_i <= old_i;
      share_a_q <= {{5{newest_q[15]}}, newest_q};
      share_b_q <= old_q;
    end else if (smooth_go[0] & smooth_edge[0]) begin
      share_a_i <= slope_i[20:0];
      share_b_i <= edge_factor;
      share_a_q <= slope_q[20:0];
      share_b_q <= edge_factor;
    end else if (smooth_go[0]) begin
      share_a_i <= {smooth_sum_i[19], smooth_sum_i};
      share_b_i <= 16'd3641;
      share_a_q <= {smooth_sum_q[19], smooth_sum_q};
      share_b_q <= 16'd3641;
    end else begin
      share_a_i <= {{4{span_i[16]}}, span_i};
      share_b_i <= fraction;
      share_a_q <= {{4{span_q[16]}}, span_q};
      share_b_q <= fraction;
    end
  end

  evm_multiplier #(.A_WIDTH(21), .B_WIDTH(16)) u_share_i (.clk(clk), .a(share_a_i), .b(share_b_i), .p(share_p_i));
  evm_multiplier #(.A_WIDTH(21), .B_WIDTH(16)) u_share_q (.clk(clk), .a(share_a_q), .b(share_b_q), .p(share_p_q));

  // smoothed estimate
  // An edge estimate adds the product D9 sum h_n of its window's centre slot,
  // kept in edge_base with the rounding constant already added.
  reg  [35:0] edge_base_i;
  reg  [35:0] edge_base_q;
  reg  [35:0] round_addend_i;
  reg  [35:0] round_addend_q;
  wire [35:0] smooth_round_i;
  wire [35:0] smooth_round_q;

  // rounding addend, chosen a cycle ahead
  // It takes the edge base as it will stand after this edge, since a keep can
  // come just before an edge slot. The select and its fanout then leave the
  // rounding adder's path, which missed setup after global routing.
  wire        edge_keep = smooth_go[3] & smooth_keep[3];
  wire [35:0] edge_next_i = edge_keep ? smooth_round_i : edge_base_i;
  wire [35:0] edge_next_q = edge_keep ? smooth_round_q : edge_base_q;

  always @(posedge clk) begin
    round_addend_i <= smooth_edge[2] ? edge_next_i : 36'h4000;
    round_addend_q <= smooth_edge[2] ? edge_next_q : 36'h4000;
  end

  evm_prefix_adder #(.WIDTH(36)) u_smooth_round_i (
    .a        (share_p_i[35:0]),
    .b        (round_addend_i),
    .carry_in (1'b0),
    .sum      (smooth_round_i)
  );

  evm_prefix_adder #(.WIDTH(36)) u_smooth_round_q (
    .a        (share_p_q[35:0]),
    .b        (round_addend_q),
    .carry_in (1'b0),
    .sum      (smooth_round_q)
  );

  always @(posedge clk) begin
    if (edge_keep) begin
      edge_base_i <= smooth_round_i;
      edge_base_q <= smooth_round_q;
    end
    if (smooth_go[3] & smooth_write[3]) begin
      smoothed_i <= saturate_high(smooth_round_i[35:15]);
      smoothed_q <= saturate_high(smooth_round_q[35:15]);
    end
  end

  // interpolation base and step
  reg [6:0]  interp_valid;
  reg [2:0]  new_product;
  reg [47:0] new_base_i;
  reg [47:0] new_base_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 7'd0;
      new_product <= 3'd0;
    end else begin
      interp_valid <= {interp_valid[5:0], interp_on & interp_inside};
      new_product <= {new_product[1:0], ~(interp_at_reference | interp_below | interp_beyond)};
    end
  end

  always @(posedge clk) begin
    new_base_i <= {new_base_i[31:0], (interp_at_reference | interp_below) ? far_i : near_i};
    new_base_q <= {new_base_q[31:0], (interp_at_reference | interp_below) ? far_q : near_q};
  end

  // difference to the turned estimate
  // H_old' is 0 for the first symbol. The negation's +1 and the rounding bit p[14]
  // take the adder's two carry inputs.
  wire [16:0] base_i = {new_base_i[47], new_base_i[47:32]};
  wire [16:0] base_q = {new_base_q[47], new_base_q[47:32]};
  wire [16:0] step_i = new_product[2] ? share_p_i[31:15] : 17'd0;
  wire [16:0] step_q = new_product[2] ? share_p_q[31:15] : 17'd0;
  wire [16:0] change_next_i;
  wire [16:0] change_next_q;
  reg  [16:0] change_i;
  reg  [16:0] change_q;
  reg  [63:0] old_delay_i;
  reg  [63:0] old_delay_q;

  evm_carry_save_adder #(.WIDTH(17)) u_change_i (
    .a          (base_i),
    .b          (step_i),
    .c          (~{old_i[15], old_i}),
    .carry_save (1'b1),
    .carry_in   (new_product[2] & share_p_i[14]),
    .sum        (change_next_i)
  );

  evm_carry_save_adder #(.WIDTH(17)) u_change_q (
    .a          (base_q),
    .b          (step_q),
    .c          (~{old_q[15], old_q}),
    .carry_save (1'b1),
    .carry_in   (new_product[2] & share_p_q[14]),
    .sum        (change_next_q)
  );

  always @(posedge clk) begin
    change_i <= change_next_i;
    change_q <= change_next_q;
    old_delay_i <= {old_delay_i[47:0], old_i};
    old_delay_q <= {old_delay_q[47:0], old_q};
  end

  // average multiplier pair
  reg  [16:0] average_a_i;
  reg  [16:0] average_b_i;
  reg  [16:0] average_a_q;
  reg  [16:0] average_b_q;
  wire [33:0] average_p_i;
  wire [33:0] average_p_q;

  always @(posedge clk) begin
    if (pilot_mode) begin
      average_a_i <= {newest_q[15], newest_q};
      average_b_i <= {old_i[15], old_i};
      average_a_q <= {newest_i[15], newest_i};
      average_b_q <= {old_q[15], old_q};
    end else begin
      average_a_i <= change_i;
      average_b_i <= average_weight;
      average_a_q <= change_q;
      average_b_q <= average_weight;
    end
  end

  evm_multiplier #(.A_WIDTH(17), .B_WIDTH(17)) u_average_i (.clk(clk), .a(average_a_i), .b(average_b_i), .p(average_p_i));
  evm_multiplier #(.A_WIDTH(17), .B_WIDTH(17)) u_average_q (.clk(clk), .a(average_a_q), .b(average_b_q), .p(average_p_q));

  // pilot products
  reg [2:0]  correlate;
  wire [32:0] product_next_i;
  wire [32:0] product_next_q;

  evm_prefix_adder #(.WIDTH(33)) u_product_i (
    .a        (share_p_i[32:0]),
    .b        (share_p_q[32:0]),
    .carry_in (1'b0),
    .sum      (product_next_i)
  );

  evm_prefix_adder #(.WIDTH(33)) u_product_q (
    .a        (average_p_i[32:0]),
    .b        (~average_p_q[32:0]),
    .carry_in (1'b1),
    .sum      (product_next_q)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlate <= 3'd0;
      product_valid <= 1'b0;
      pilot_done <= 1'b0;
    end else begin
      correlate <= {correlate[1:0], raw_valid[13] & pilot_mode};
      product_valid <= correlate[2];
      pilot_done <= raw_last[16];
    end
  end

  always @(posedge clk) begin
    product_i <= product_next_i;
    product_q <= product_next_q;
  end

  // averaged estimate writes, then word 450
  wire [15:0] average_sum_i;
  wire [15:0] average_sum_q;
  reg         write_exponent;
  reg  [8:0]  write_count;

  evm_prefix_adder #(.WIDTH(16)) u_average_sum_i (
    .a        (old_delay_i[63:48]),
    .b        (average_p_i[30:15]),
    .carry_in (average_p_i[14]),
    .sum      (average_sum_i)
  );

  evm_prefix_adder #(.WIDTH(16)) u_average_sum_q (
    .a        (old_delay_q[63:48]),
    .b        (average_p_q[30:15]),
    .carry_in (average_p_q[14]),
    .sum      (average_sum_q)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_exponent <= 1'b0;
      write_count <= 9'd0;
      store_write <= 1'b0;
      store_write_addr <= 9'd0;
      estimate_done <= 1'b0;
      estimate_busy <= 1'b0;
    end else begin
      write_exponent <= interp_valid[6] & (write_count == 9'd299);
      store_write <= interp_valid[6] | write_exponent;
      store_write_addr <= write_exponent ? 9'd450 : write_count;
      estimate_done <= write_exponent;
      if (estimate_start)
        write_count <= 9'd0;
      else if (interp_valid[6])
        write_count <= write_count + 9'd1;
      if (estimate_start)
        estimate_busy <= 1'b1;
      else if (estimate_done)
        estimate_busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    store_write_data <= write_exponent ? exponent_word : {average_sum_q, average_sum_i};
  end

endmodule
