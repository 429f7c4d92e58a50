// Back end: passes over each transformed symbol, its record and the dumps
//
// A reference symbol gets a pilot pass when the estimate is valid and then an
// estimate pass, and every symbol gets a data pass that streams the in-band bins
// to the equalizer chain and all 900 bins to the ACLR sums. The record follows,
// and the accumulator dump after a measurement's last symbol. Both 512x32 macros
// live here and serve APB memory requests in the cycles that the passes leave.
module evm_backend (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        srst_n,
  input  wire        test_mode,
  input  wire        scan_en,

  // symbol descriptor, taken at the hand-off
  input  wire        hand_valid,
  input  wire [4:0]  desc_slot,
  input  wire [2:0]  desc_symbol,
  input  wire [15:0] desc_number,
  input  wire [4:0]  desc_window,
  input  wire [5:0]  desc_move,
  input  wire [13:0] desc_delta,
  input  wire        desc_grid_first,
  input  wire [1:0]  desc_type,
  input  wire [1:0]  desc_mod,
  input  wire [2:0]  desc_comb_offset,
  input  wire [1:0]  desc_comb_code,
  input  wire [7:0]  desc_ref_start,
  input  wire [8:0]  desc_cell_id,
  input  wire [24:0] desc_rb_mask,
  input  wire        desc_nr_mode,
  input  wire        desc_meas,
  input  wire        desc_meas_first,
  input  wire        desc_meas_last,
  input  wire [9:0]  desc_meas_index,

  // CP results and transform
  input  wire        cp_valid,
  input  wire [15:0] cp_timing,
  input  wire        cp_late_unknown,
  input  wire        cp_trusted,
  input  wire [15:0] cp_freq,
  input  wire        cp_freq_kept,
  input  wire        cp_freq_exact,
  input  wire        cp_freq_turned,
  input  wire        cp_matches,
  input  wire [4:0]  cp_level,
  input  wire        fft_done,
  input  wire [3:0]  fft_exponent,
  output reg         busy,

  // symbol buffer reads
  output wire        be_rd_en,
  output wire [1:0]  be_rd_bank,
  output wire [7:0]  be_rd_addr,
  input  wire [31:0] be_rd_data,

  // APB memory window
  input  wire        mem_req,
  input  wire        mem_sel,
  input  wire        mem_we,
  input  wire [8:0]  mem_addr,
  input  wire [31:0] mem_wdata,
  output wire        mem_ack,
  output wire [31:0] mem_rdata,

  // record
  output reg         rec_valid,
  output reg  [15:0] rec_number,
  output reg  [4:0]  rec_slot,
  output reg  [2:0]  rec_symbol,
  output reg  [1:0]  rec_mod,
  output reg  [1:0]  rec_type,
  output reg         rec_meas,
  output reg         rec_meas_first,
  output reg         rec_meas_last,
  output wire        rec_est_valid,
  output reg  [9:0]  rec_meas_index,
  output reg  [15:0] rec_timing,
  output reg  [15:0] rec_freq,
  output wire [15:0] rec_cpe,
  output reg  [3:0]  rec_exponent,
  output wire [47:0] rec_err,
  output wire [47:0] rec_ref,
  output wire [47:0] rec_pc,
  output wire [47:0] rec_pl,
  output wire [47:0] rec_pu,

  // accumulator dump
  output reg         dump_valid,
  input  wire        dump_ready,
  output reg  [8:0]  dump_index,
  output reg  [31:0] dump_value,

  // status
  output reg         est_valid,
  output reg         dump_busy,
  output reg         meas_recorded
);

  localparam STATE_IDLE     = 3'd0;
  localparam STATE_WAIT     = 3'd1;
  localparam STATE_PILOT    = 3'd2;
  localparam STATE_ANGLE    = 3'd3;
  localparam STATE_ESTIMATE = 3'd4;
  localparam STATE_DATA     = 3'd5;
  localparam STATE_RECORD   = 3'd6;

  // symbol settings
  reg [4:0]  symbol_window;
  reg [5:0]  symbol_move;
  reg [13:0] symbol_delta;
  reg        symbol_grid_first;
  reg [2:0]  symbol_comb_offset;
  reg [1:0]  symbol_comb_code;
  reg [24:0] symbol_rb_mask;
  reg        symbol_nr_mode;

  reg [2:0]  state;
  reg        fft_seen;
  reg        cp_seen;
  reg        accum_seen;
  reg        aclr_seen;
  reg [3:0]  stored_exponent;
  reg        exponent_read;
  reg [2:0]  exponent_pipe;
  reg        exponent_loaded;
  reg [7:0]  stored_delay;
  reg        symbol_estimate_valid;
  reg        timing_late_unknown;
  reg        timing_trusted;
  reg        symbol_matches;
  reg [4:0]  symbol_level;
  reg [4:0]  estimate_level;
  reg        delay_unconfirmed;
  reg [3:0]  delay_settle;
  reg [4:0]  average_count;

  wire reference_symbol = rec_type[1];

  // A reference symbol far louder than the one before (a carrier after a DC offset) restarts
  // the estimate and takes its own delay.
  wire [5:0] estimate_step = {1'b0, cp_level} - {1'b0, estimate_level};
  wire       estimate_jump = ~estimate_step[5] & (estimate_step[4:0] >= 5'd4);
  wire       level_restart = cp_valid & (state == STATE_WAIT) & reference_symbol & est_valid & estimate_jump;
  wire       unconfirmed_restart;
  wire       unconfirmed_check;

  // unit handshakes
  wire        refgen_ready;
  wire        sign_rewind;
  wire        sign_advance;
  wire [1:0]  sign_stride;
  wire        sign_a;
  wire        sign_b;
  wire        predict_busy;
  wire        angle_running;
  wire [4:0]  angle_left;
  wire [5:0]  phase_lead;
  wire [15:0] phase;
  wire [9:0]  phase_index;
  wire        pilot_done;
  wire        estimate_done;
  wire        estimate_release;
  wire        estimate_busy;
  wire        chest_bin_read;
  wire [9:0]  chest_bin_index;
  wire        store_read;
  wire [8:0]  store_read_addr;
  wire        store_write;
  wire [8:0]  store_write_addr;
  wire [31:0] store_write_data;
  wire        product_valid;
  wire [32:0] product_i;
  wire [32:0] product_q;
  wire        accum_done;
  wire        aclr_done;
  wire [31:0] chan_p0_rdata;
  wire [31:0] chan_p1_rdata;
  wire [31:0] acc_p0_rdata;

  wire passes_ready = fft_seen & ~predict_busy & refgen_ready & delay_settle[3];
  wire pilot_start = (state == STATE_WAIT) & passes_ready & reference_symbol & est_valid;
  wire direct_estimate = (state == STATE_WAIT) & passes_ready & reference_symbol & ~est_valid;
  // The estimate pass starts while the CORDIC still runs, as soon as the angle
  // will be in phase_index by the time the pass first turns a stored estimate.
  wire estimate_start = direct_estimate | ((state == STATE_ANGLE) & angle_running & ({1'b0, angle_left} <= phase_lead));
  // The data pass starts as the estimate pass's last reads go out, so that its
  // own port 1 reads follow them directly. The remaining estimate writes land
  // ahead of every word that the data pass reads.
  wire data_start = ((state == STATE_WAIT) & passes_ready & ~reference_symbol) | ((state == STATE_ESTIMATE) & estimate_release);
  wire record_now = (state == STATE_DATA) & (accum_seen | accum_done) & (aclr_seen | aclr_done);

  // descriptor
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_window <= 5'd0;
      symbol_move <= 6'd0;
      symbol_delta <= 14'd0;
      symbol_grid_first <= 1'b0;
      symbol_estimate_valid <= 1'b0;
      symbol_comb_offset <= 3'd0;
      symbol_comb_code <= 2'd0;
      symbol_rb_mask <= 25'd0;
      symbol_nr_mode <= 1'b0;
      rec_number <= 16'd0;
      rec_slot <= 5'd0;
      rec_symbol <= 3'd0;
      rec_mod <= 2'd0;
      rec_meas_index <= 10'd0;
      rec_type <= 2'd0;
      rec_meas <= 1'b0;
      rec_meas_first <= 1'b0;
      rec_meas_last <= 1'b0;
    end else if ((state == STATE_IDLE) & hand_valid) begin
      symbol_window <= desc_window;
      symbol_move <= desc_move;
      symbol_delta <= desc_delta;
      symbol_grid_first <= desc_grid_first;
      symbol_estimate_valid <= est_valid & ~desc_grid_first;
      symbol_comb_offset <= desc_comb_offset;
      symbol_comb_code <= desc_comb_code;
      symbol_rb_mask <= desc_rb_mask;
      symbol_nr_mode <= desc_nr_mode;
      rec_number <= desc_number;
      rec_slot <= desc_slot;
      rec_symbol <= desc_symbol;
      rec_mod <= desc_mod;
      rec_meas_index <= desc_meas_index;
      rec_type <= desc_type;
      rec_meas <= desc_meas;
      rec_meas_first <= desc_meas_first;
      rec_meas_last <= desc_meas_last;
    end else if (level_restart | (unconfirmed_check & unconfirmed_restart)) begin
      symbol_estimate_valid <= 1'b0;
    end
  end

  // pass sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      fft_seen <= 1'b0;
      cp_seen <= 1'b0;
      accum_seen <= 1'b0;
      aclr_seen <= 1'b0;
      rec_valid <= 1'b0;
      rec_exponent <= 4'd0;
      rec_timing <= 16'd0;
      rec_freq <= 16'd0;
      timing_late_unknown <= 1'b0;
      timing_trusted <= 1'b0;
      symbol_matches <= 1'b0;
      symbol_level <= 5'd0;
    end else begin
      rec_valid <= 1'b0;
      if (fft_done) begin
        fft_seen <= 1'b1;
        rec_exponent <= fft_exponent;
      end
      if (cp_valid) begin
        cp_seen <= 1'b1;
        rec_timing <= cp_timing;
        rec_freq <= cp_freq;
        timing_late_unknown <= cp_late_unknown;
        timing_trusted <= cp_trusted;
        symbol_matches <= cp_matches;
        symbol_level <= cp_level;
      end
      if (data_start) begin
        accum_seen <= 1'b0;
        aclr_seen <= 1'b0;
      end else begin
        if (accum_done)
          accum_seen <= 1'b1;
        if (aclr_done)
          aclr_seen <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (hand_valid) begin
            state <= STATE_WAIT;
            busy <= 1'b1;
            fft_seen <= 1'b0;
            cp_seen <= 1'b0;
          end
        end
        STATE_WAIT: begin
          if (pilot_start)
            state <= STATE_PILOT;
          else if (direct_estimate)
            state <= STATE_ESTIMATE;
          else if (data_start)
            state <= STATE_DATA;
        end
        STATE_PILOT: begin
          if (pilot_done)
            state <= STATE_ANGLE;
        end
        STATE_ANGLE: begin
          if (estimate_start)
            state <= STATE_ESTIMATE;
        end
        STATE_ESTIMATE: begin
          if (estimate_release)
            state <= STATE_DATA;
        end
        STATE_DATA: begin
          if (record_now)
            state <= STATE_RECORD;
        end
        default: begin
          rec_valid <= 1'b1;
          busy <= 1'b0;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // estimate state
  // A grid start clears the estimate when its first symbol's passes begin, so the
  // old grid's last passes still finish against the old estimate. A reference
  // symbol that does not match like a carrier (noise) stores its estimate but
  // leaves it invalid, and the next one restarts the average.
  wire [4:0] average_next = (average_count == 5'd16) ? 5'd16 : average_count + 5'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      average_count <= 5'd0;
      estimate_level <= 5'd0;
      delay_unconfirmed <= 1'b0;
    end else if ((state == STATE_IDLE) & hand_valid) begin
      if (desc_grid_first | desc_meas_first)
        average_count <= 5'd0;
      if (desc_grid_first)
        est_valid <= 1'b0;
    end else if (level_restart | (unconfirmed_check & unconfirmed_restart)) begin
      est_valid <= 1'b0;
      average_count <= 5'd0;
    end else if (estimate_done) begin
      est_valid <= symbol_matches;
      average_count <= symbol_matches ? average_next : 5'd0;
      estimate_level <= symbol_level;
      delay_unconfirmed <= ~symbol_estimate_valid & ~timing_trusted;
    end
  end

  // E_H and D_H live in word 450, which outlasts a core reset and may be written
  // over APB, so every symbol reads them back before its passes.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_read <= 1'b0;
      exponent_pipe <= 3'd0;
      exponent_loaded <= 1'b0;
      stored_exponent <= 4'd0;
      stored_delay <= 8'd0;
    end else begin
      exponent_read <= (state == STATE_IDLE) & hand_valid;
      exponent_pipe <= {exponent_pipe[1:0], exponent_read};
      if ((state == STATE_IDLE) & hand_valid)
        exponent_loaded <= 1'b0;
      else if (exponent_pipe[2])
        exponent_loaded <= 1'b1;
      if (exponent_pipe[2])
        stored_exponent <= chan_p1_rdata[3:0];
      else if (estimate_done)
        stored_exponent <= rec_exponent;
      if (exponent_pipe[2])
        stored_delay <= chan_p1_rdata[31:24];
    end
  end

  // carrier delay and the turns that follow from it, all modulo 1024
  // Any symbol without reference elements is taken at D_H. A reference symbol
  // takes its own reading tau_s = tau >> 4 or the prediction D_p, as the
  // reading's flags and its distance from D_p decide. The turns settle in four
  // registered steps after the CP results and word 450 are in, and the passes
  // wait for them.
  reg [8:0] predicted_full;
  reg [7:0] predicted_delay;
  reg [9:0] symbol_delay;
  reg [9:0] ramp_advance;
  reg [9:0] estimate_turn;
  reg [9:0] ramp_first;

  wire [9:0] stored_delay_wide = {{2{stored_delay[7]}}, stored_delay};

  // prediction D_p = D_H - mv, limited to -60..60
  // The reading is compared with D_H - mv before the limit, as in the reference
  // model, and only the delay taken is limited.
  wire signed [8:0] predicted_next = $signed({stored_delay[7], stored_delay}) - $signed({{3{symbol_move[5]}}, symbol_move});
  wire predicted_high = predicted_next > 9'sd60;
  wire predicted_low = predicted_next < -9'sd60;

  // reading against the prediction
  wire signed [12:0] reading_offset = $signed({rec_timing[15], rec_timing[15:4]}) - $signed({{4{predicted_full[8]}}, predicted_full});
  wire reading_near = (reading_offset >= -13'sd1) & (reading_offset <= 13'sd1);
  // The choice uses the estimate's state at the hand-off, because est_valid rises
  // with the estimate pass and the data pass must keep the same delay.
  // A stored delay that came from a reading nothing confirmed gives way to a later reading more
  // than a sample from it: that symbol restarts the estimate at its own delay. The restart falls
  // once the reading and D_p are in, two edges before the passes may start.
  assign unconfirmed_restart = reference_symbol & symbol_estimate_valid & delay_unconfirmed
                             & ~timing_late_unknown & ~reading_near;
  assign unconfirmed_check = delay_settle[1] & ~delay_settle[2];
  wire take_reading = ~symbol_estimate_valid | unconfirmed_restart
                    | (~timing_late_unknown & (timing_trusted | reading_near));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_settle <= 4'd0;
      predicted_full <= 9'd0;
      predicted_delay <= 8'd0;
      symbol_delay <= 10'd0;
      ramp_advance <= 10'd0;
      estimate_turn <= 10'd0;
      ramp_first <= 10'd0;
    end else begin
      if ((state == STATE_IDLE) & hand_valid)
        delay_settle <= 4'd0;
      else
        delay_settle <= {delay_settle[2:0], cp_seen & exponent_loaded};
      predicted_full <= predicted_next;
      if (predicted_high)
        predicted_delay <= 8'sd60;
      else if (predicted_low)
        predicted_delay <= -8'sd60;
      else
        predicted_delay <= predicted_next[7:0];
      if (~reference_symbol)
        symbol_delay <= stored_delay_wide;
      else if (take_reading)
        symbol_delay <= rec_timing[13:4];
      else
        symbol_delay <= {{2{predicted_delay[7]}}, predicted_delay};
      ramp_advance <= {5'd0, symbol_window} + symbol_delay;
      estimate_turn <= {{4{symbol_move[5]}}, symbol_move} + symbol_delay - stored_delay_wide;
      ramp_first <= 10'd0 - ramp_advance * 10'd150;
    end
  end

  // average weight G[min(n, 16)]
  // The first symbol takes 32768 with H_old' = 0, which stores H_new.
  reg [16:0] average_weight;

  always @* begin
    case (average_next)
      5'd1:    average_weight = 17'd32768;
      5'd2:    average_weight = 17'd16384;
      5'd3:    average_weight = 17'd10923;
      5'd4:    average_weight = 17'd8192;
      5'd5:    average_weight = 17'd6554;
      5'd6:    average_weight = 17'd5461;
      5'd7:    average_weight = 17'd4681;
      5'd8:    average_weight = 17'd4096;
      5'd9:    average_weight = 17'd3641;
      5'd10:   average_weight = 17'd3277;
      5'd11:   average_weight = 17'd2979;
      5'd12:   average_weight = 17'd2731;
      5'd13:   average_weight = 17'd2521;
      5'd14:   average_weight = 17'd2341;
      5'd15:   average_weight = 17'd2185;
      default: average_weight = 17'd2048;
    endcase
  end

  // exponent word
  wire [31:0] exponent_word = {symbol_delay[7:0], 7'd0, symbol_matches, 3'd0, average_next, 4'd0, rec_exponent};

  // reference sequence
  evm_refgen u_refgen (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    ((state == STATE_IDLE) & hand_valid),
    .slot    (desc_slot),
    .symbol  (desc_symbol),
    .cell_id (desc_cell_id),
    .m0      (desc_ref_start),
    .ready   (refgen_ready),
    .rewind  (sign_rewind),
    .advance (sign_advance),
    .stride  (sign_stride),
    .sign_a  (sign_a),
    .sign_b  (sign_b)
  );

  // allocated resource blocks
  // A partly allocated carrier's CP frequency error scatters from symbol to symbol even where every
  // product matched, so only a carrier with 12 or more resource blocks may reload the frequency
  // average from a measurement's first symbol alone.
  reg     [4:0] block_count;
  integer       block_index;

  always @* begin
    block_count = 5'd0;
    for (block_index = 0; block_index < 25; block_index = block_index + 1)
      block_count = block_count + {4'd0, symbol_rb_mask[block_index]};
  end

  wire wide_allocation = (block_count >= 5'd12);

  // common phase error
  evm_cpe u_cpe (
    .clk          (clk),
    .rst_n        (rst_n),
    .freq_valid   (cp_valid & (state == STATE_WAIT)),
    .freq         (cp_freq),
    .freq_kept    (cp_freq_kept),
    .freq_level   (cp_level),
    .freq_first   (symbol_grid_first),
    .freq_meas_first (rec_meas & rec_meas_first),
    .freq_exact   (cp_freq_exact & wide_allocation),
    .freq_turned  (cp_freq_turned),
    .delta        (symbol_delta),
    .predict_busy (predict_busy),
    .pilot_start  (pilot_start),
    .product_valid (product_valid),
    .product_i    (product_i),
    .product_q    (product_q),
    .pilot_end    (pilot_done),
    .angle_done   (),
    .angle_running (angle_running),
    .angle_left   (angle_left),
    .phase_clear  (direct_estimate),
    .phase        (phase),
    .phase_index  (phase_index)
  );

  // pilot and estimate passes
  evm_chest u_chest (
    .clk              (clk),
    .rst_n            (rst_n),
    .pilot_start      (pilot_start),
    .estimate_start   (estimate_start),
    .pilot_done       (pilot_done),
    .estimate_done    (estimate_done),
    .estimate_release (estimate_release),
    .estimate_busy    (estimate_busy),
    .phase_lead       (phase_lead),
    .comb_code        (symbol_comb_code),
    .comb_offset      (symbol_comb_offset),
    .nr_mode          (symbol_nr_mode),
    .advance          (ramp_advance),
    .turn             (estimate_turn),
    .phase_index      (phase_index),
    .exponent         (rec_exponent),
    .stored_exponent  (stored_exponent),
    .average_first    (average_count == 5'd0),
    .average_weight   (average_weight),
    .exponent_word    (exponent_word),
    .sign_rewind      (sign_rewind),
    .sign_advance     (sign_advance),
    .sign_stride      (sign_stride),
    .sign_a           (sign_a),
    .sign_b           (sign_b),
    .bin_read         (chest_bin_read),
    .bin_index        (chest_bin_index),
    .bin_data         (be_rd_data),
    .store_read       (store_read),
    .store_read_addr  (store_read_addr),
    .store_read_data  (chan_p1_rdata),
    .store_write      (store_write),
    .store_write_addr (store_write_addr),
    .store_write_data (store_write_data),
    .product_valid    (product_valid),
    .product_i        (product_i),
    .product_q        (product_q)
  );

  // data pass issue
  // Position i reads its in-band, lower and upper bin on three cycles, with the
  // weight word on the second and the stored estimate on the third.
  reg       data_on;
  reg [8:0] data_position;
  reg [1:0] data_slot;
  reg       data_read;
  reg [9:0] data_bin;
  reg       data_store_read;
  reg [8:0] data_store_addr;
  reg [4:0] data_valid;
  reg [3:0] weight_pipe;

  wire [9:0] data_subcarrier_bin = {1'b0, data_position} - 10'd150 + ((!symbol_nr_mode && (data_position >= 9'd150)) ? 10'd1 : 10'd0);
  wire       data_final = (data_position == 9'd299) & (data_slot == 2'd2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_on <= 1'b0;
      data_position <= 9'd0;
      data_slot <= 2'd0;
      data_read <= 1'b0;
      data_store_read <= 1'b0;
      data_valid <= 5'd0;
      weight_pipe <= 4'd0;
    end else begin
      if (data_start) begin
        data_on <= 1'b1;
        data_position <= 9'd0;
        data_slot <= 2'd0;
      end else if (data_on) begin
        data_on <= ~data_final;
        data_slot <= (data_slot == 2'd2) ? 2'd0 : data_slot + 2'd1;
        if (data_slot == 2'd2)
          data_position <= data_position + 9'd1;
      end
      data_read <= data_on;
      data_store_read <= data_on & (data_slot != 2'd0);
      data_valid <= {data_valid[3:0], data_read};
      weight_pipe <= {weight_pipe[2:0], data_on & (data_slot == 2'd1)};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_bin <= 10'd0;
      data_store_addr <= 9'd0;
    end else begin
      case (data_slot)
        2'd0:    data_bin <= data_subcarrier_bin;
        2'd1:    data_bin <= 10'd541 + {1'b0, data_position};
        default: data_bin <= 10'd183 + {1'b0, data_position};
      endcase
      data_store_addr <= (data_slot == 2'd1) ? 9'd300 + {1'b0, data_position[8:1]} : data_position;
    end
  end

  // symbol buffer request
  wire [9:0] read_bin = chest_bin_read ? chest_bin_index : data_bin;

  assign be_rd_en = chest_bin_read | data_read;
  assign be_rd_bank = read_bin[1:0] + read_bin[3:2] + read_bin[5:4] + read_bin[7:6] + read_bin[9:8];
  assign be_rd_addr = {read_bin[1:0], read_bin[3:2], read_bin[5:4], read_bin[7:6]};

  // data pass outputs, six cycles behind the issue
  reg  [8:0]  out_position;
  reg  [1:0]  out_slot;
  reg  [2:0]  out_comb_phase;
  reg  [3:0]  out_block_phase;
  reg  [4:0]  out_block;
  reg  [31:0] weight_hold;

  reg [2:0] spacing;
  reg [2:0] comb_phase_start;

  always @* begin
    case (symbol_comb_code)
      2'd0: begin
        spacing = 3'd1;
        comb_phase_start = 3'd0;
      end
      2'd1: begin
        spacing = 3'd2;
        comb_phase_start = {2'd0, symbol_comb_offset[0]};
      end
      2'd2: begin
        spacing = 3'd3;
        comb_phase_start = (symbol_comb_offset >= 3'd6) ? symbol_comb_offset - 3'd6 : (symbol_comb_offset >= 3'd3) ? symbol_comb_offset - 3'd3 : symbol_comb_offset;
      end
      default: begin
        spacing = 3'd6;
        comb_phase_start = (symbol_comb_offset >= 3'd6) ? symbol_comb_offset - 3'd6 : symbol_comb_offset;
      end
    endcase
  end

  wire       out_reference = reference_symbol & (out_comb_phase == 3'd0);
  wire       out_data = (rec_type == 2'd1 || rec_type == 2'd2) & symbol_rb_mask[out_block] & ~out_reference;
  reg  [9:0] out_ramp;

  // Subcarrier m is on the comb when m mod S = v mod S. The comb phase counts
  // down from v mod S and wraps at S, so it is 0 exactly there. The ramp index
  // k (d + D) steps by the advance, and by twice that over LTE's skipped DC bin.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position <= 9'd0;
      out_slot <= 2'd0;
      out_comb_phase <= 3'd0;
      out_block_phase <= 4'd0;
      out_block <= 5'd0;
      out_ramp <= 10'd0;
    end else if (data_start) begin
      out_position <= 9'd0;
      out_slot <= 2'd0;
      out_comb_phase <= comb_phase_start;
      out_block_phase <= 4'd0;
      out_block <= 5'd0;
      out_ramp <= ramp_first;
    end else if (data_valid[4]) begin
      out_slot <= (out_slot == 2'd2) ? 2'd0 : out_slot + 2'd1;
      if (out_slot == 2'd2) begin
        out_position <= out_position + 9'd1;
        out_ramp <= out_ramp + ((!symbol_nr_mode && (out_position == 9'd149)) ? {ramp_advance[8:0], 1'b0} : ramp_advance);
        out_comb_phase <= (out_comb_phase == 3'd0) ? spacing - 3'd1 : out_comb_phase - 3'd1;
        out_block_phase <= (out_block_phase == 4'd11) ? 4'd0 : out_block_phase + 4'd1;
        if (out_block_phase == 4'd11)
          out_block <= out_block + 5'd1;
      end
    end
  end

  // equalizer stream
  reg        eq_valid;
  reg        eq_start;
  reg        eq_last;
  reg [8:0]  eq_index;
  reg [1:0]  eq_class;
  reg [31:0] eq_bin;
  reg [31:0] eq_h;
  reg [9:0]  eq_ramp;

  wire [4:0] eq_align = reference_symbol ? 5'd0 : {1'b0, rec_exponent} - {1'b0, stored_exponent};
  wire [9:0] eq_phi = reference_symbol ? 10'd0 : phase_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_start <= 1'b0;
      eq_last <= 1'b0;
      eq_index <= 9'd0;
      eq_class <= 2'd0;
    end else begin
      eq_valid <= data_valid[4] & (out_slot == 2'd0);
      if (data_valid[4] & (out_slot == 2'd0)) begin
        eq_start <= (out_position == 9'd0);
        eq_last <= (out_position == 9'd299);
        eq_index <= out_position;
        eq_class <= out_reference ? 2'd1 : out_data ? 2'd2 : 2'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (weight_pipe[3])
      weight_hold <= chan_p1_rdata;
    if (data_valid[4] & (out_slot == 2'd0)) begin
      eq_bin <= be_rd_data;
      eq_h <= chan_p1_rdata;
      eq_ramp <= out_ramp;
    end
  end

  // ACLR stream
  reg        aclr_valid;
  reg        aclr_start;
  reg        aclr_last;
  reg [1:0]  aclr_channel;
  reg [31:0] aclr_bin;
  reg [15:0] aclr_weight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aclr_valid <= 1'b0;
      aclr_start <= 1'b0;
      aclr_last <= 1'b0;
      aclr_channel <= 2'd0;
    end else begin
      aclr_valid <= data_valid[4];
      if (data_valid[4]) begin
        aclr_start <= (out_position == 9'd0) & (out_slot == 2'd0);
        aclr_last <= (out_position == 9'd299) & (out_slot == 2'd2);
        aclr_channel <= out_slot;
      end
    end
  end

  always @(posedge clk) begin
    if (data_valid[4]) begin
      aclr_bin <= be_rd_data;
      aclr_weight <= out_position[0] ? weight_hold[31:16] : weight_hold[15:0];
    end
  end

  // data-pass units
  wire        x_valid;
  wire        x_start;
  wire        x_last;
  wire [8:0]  x_index;
  wire [1:0]  x_class;
  wire [1:0]  x_mod;
  wire        x_first;
  wire        x_meas;
  wire [31:0] x_value;
  wire        slice_valid;
  wire        slice_start;
  wire        slice_last;
  wire [8:0]  slice_index;
  wire [1:0]  slice_class;
  wire [1:0]  slice_mod;
  wire        slice_first;
  wire        slice_meas;
  wire [31:0] slice_error;
  wire [9:0]  slice_decision;
  wire        acc_en;
  wire        acc_we;
  wire [8:0]  acc_addr;
  wire [31:0] acc_wdata;

  evm_equalizer u_equalizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .eq_valid (eq_valid),
    .eq_start (eq_start),
    .eq_last  (eq_last),
    .eq_index (eq_index),
    .eq_class (eq_class),
    .eq_mod   (rec_mod),
    .eq_bin   (eq_bin),
    .eq_h     (eq_h),
    .eq_ramp  (eq_ramp),
    .eq_align (eq_align),
    .eq_phi   (eq_phi),
    .eq_first (rec_meas & rec_meas_first),
    .eq_meas  (rec_meas),
    .x_valid  (x_valid),
    .x_start  (x_start),
    .x_last   (x_last),
    .x_index  (x_index),
    .x_class  (x_class),
    .x_mod    (x_mod),
    .x_first  (x_first),
    .x_meas   (x_meas),
    .x_value  (x_value)
  );

  evm_slicer u_slicer (
    .clk            (clk),
    .rst_n          (rst_n),
    .x_valid        (x_valid),
    .x_start        (x_start),
    .x_last         (x_last),
    .x_index        (x_index),
    .x_class        (x_class),
    .x_mod          (x_mod),
    .x_first        (x_first),
    .x_meas         (x_meas),
    .x_value        (x_value),
    .slice_valid    (slice_valid),
    .slice_start    (slice_start),
    .slice_last     (slice_last),
    .slice_index    (slice_index),
    .slice_class    (slice_class),
    .slice_mod      (slice_mod),
    .slice_first    (slice_first),
    .slice_meas     (slice_meas),
    .slice_error    (slice_error),
    .slice_decision (slice_decision)
  );

  evm_evm_accum u_evm_accum (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slice_valid    (slice_valid),
    .slice_start    (slice_start),
    .slice_last     (slice_last),
    .slice_index    (slice_index),
    .slice_class    (slice_class),
    .slice_mod      (slice_mod),
    .slice_first    (slice_first),
    .slice_meas     (slice_meas),
    .slice_error    (slice_error),
    .slice_decision (slice_decision),
    .acc_en         (acc_en),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_p0_rdata),
    .err_sum        (rec_err),
    .ref_sum        (rec_ref),
    .accum_done     (accum_done)
  );

  evm_aclr u_aclr (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .aclr_valid   (aclr_valid),
    .aclr_start   (aclr_start),
    .aclr_last    (aclr_last),
    .aclr_channel (aclr_channel),
    .aclr_bin     (aclr_bin),
    .aclr_weight  (aclr_weight),
    .pc           (rec_pc),
    .pl           (rec_pl),
    .pu           (rec_pu),
    .aclr_done    (aclr_done)
  );

  assign rec_est_valid = est_valid;
  assign rec_cpe = phase;

  // APB memory access
  // The channel memory takes APB on port 0 except in the estimate pass. A write
  // waits a cycle when port 1 reads the same word, because the macro leaves that
  // read undefined. The accumulator memory serves the data pass, then the dump.
  // An accumulator write is held from the data pass's first cycle through the
  // accumulator's done pulse, because a write between the pass's read and
  // write-back of a word would be lost.
  reg  [2:0] apb_pipe;
  wire       apb_busy = |apb_pipe;
  wire       chan_read = store_read | data_store_read | exponent_read;
  wire [8:0] chan_read_addr = store_read ? store_read_addr : exponent_read ? 9'd450 : data_store_addr;
  wire       chan_apb = mem_req & ~mem_sel & ~apb_busy & ~estimate_busy & ~(mem_we & chan_read & (chan_read_addr == mem_addr));
  wire       dump_issue;
  wire       data_pass = (state == STATE_DATA) & ~accum_seen;
  wire       acc_apb = mem_req & mem_sel & ~apb_busy & ~acc_en & ~dump_issue & ~(mem_we & data_pass);
  reg  [8:0] dump_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      apb_pipe <= 3'd0;
    else
      apb_pipe <= {apb_pipe[1:0], chan_apb | acc_apb};
  end

  assign mem_ack = apb_pipe[2];
  assign mem_rdata = mem_sel ? acc_p0_rdata : chan_p0_rdata;

  evm_sram_512x32 u_chan_mem (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (store_write | chan_apb),
    .p0_we     (store_write | mem_we),
    .p0_addr   (store_write ? store_write_addr : mem_addr),
    .p0_wdata  (store_write ? store_write_data : mem_wdata),
    .p0_rdata  (chan_p0_rdata),
    .p1_en     (chan_read),
    .p1_addr   (chan_read_addr),
    .p1_rdata  (chan_p1_rdata)
  );

  evm_sram_512x32 u_acc_mem (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (acc_en | dump_issue | acc_apb),
    .p0_we     (acc_en ? acc_we : ~dump_issue & mem_we),
    .p0_addr   (acc_en ? acc_addr : dump_issue ? dump_next : mem_addr),
    .p0_wdata  (acc_en ? acc_wdata : mem_wdata),
    .p0_rdata  (acc_p0_rdata),
    .p1_en     (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  // accumulator dump
  reg       dump_on;
  reg [2:0] dump_pipe;

  assign dump_issue = dump_on & ~acc_en & ~(|dump_pipe) & (~dump_valid | dump_ready) & (dump_next != 9'd300);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_on <= 1'b0;
      dump_next <= 9'd0;
      dump_pipe <= 3'd0;
      dump_valid <= 1'b0;
      dump_index <= 9'd0;
    end else begin
      dump_pipe <= {dump_pipe[1:0], dump_issue};
      if ((state == STATE_RECORD) & rec_meas & rec_meas_last) begin
        dump_on <= 1'b1;
        dump_next <= 9'd0;
      end else if (dump_issue) begin
        dump_next <= dump_next + 9'd1;
      end
      if (dump_pipe[2]) begin
        dump_valid <= 1'b1;
        dump_index <= dump_next - 9'd1;
      end else if (dump_ready) begin
        dump_valid <= 1'b0;
        if (dump_valid & (dump_index == 9'd299))
          dump_on <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (dump_pipe[2])
      dump_value <= acc_p0_rdata;
  end

  // status
  // The dump counts as busy from the hand-off of a measurement's last symbol, so
  // that no new measurement can begin on the symbol after it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_busy <= 1'b0;
      meas_recorded <= 1'b0;
    end else begin
      meas_recorded <= (state == STATE_RECORD) & rec_meas & rec_meas_last;
      if ((state == STATE_IDLE) & hand_valid & desc_meas & desc_meas_last)
        dump_busy <= 1'b1;
      else if (dump_valid & dump_ready & (dump_index == 9'd299))
        dump_busy <= 1'b0;
    end
  end

endmodule
