// Symbol grid, capture addressing, M0 and hand-off of each captured symbol
//
// Every valid sample is classified at edge 1 against the grid: skipped (before
// the first CP, inside a late move) or captured as sample n of the current
// symbol. A captured sample goes to location (n - L + d) mod 1024, in bank
// (digit sum mod 4) at address n[9:2], while its tag travels along the
// derotator's pipeline. The symbol's configuration is taken where it begins on
// the grid, ahead of any late move, and the descriptor, M0 and the buffer swap
// follow its last sample.
module evm_capture (
  input  wire        clk,
  input  wire        rst_n,

  // input register and derotator
  input  wire        in_valid,
  input  wire        in_frame,
  input  wire [15:0] rotated_i,
  input  wire [15:0] rotated_q,

  // configuration
  input  wire        cfg_run,
  input  wire        cfg_nr_mode,
  input  wire        cfg_track,
  input  wire [27:0] cfg_nco_step,
  input  wire [4:0]  cfg_window,
  input  wire [17:0] cfg_frame_offset,
  input  wire [1:0]  cfg_comb_code,
  input  wire [7:0]  cfg_ref_start,
  input  wire [8:0]  cfg_cell_id,
  input  wire [97:0] cfg_symtab,
  input  wire [24:0] cfg_rb_mask,
  input  wire [9:0]  cfg_meas_len,
  input  wire        cfg_update,
  input  wire        cmd_start,

  // core state
  input  wire        xform_busy,
  input  wire        dump_busy,
  input  wire        cp_valid,
  input  wire [15:0] cp_timing,
  input  wire        cp_decisive,
  input  wire        cp_matches,
  input  wire        meas_recorded,

  // NCO
  output reg         nco_advance,
  output reg         nco_clear,
  output reg  [27:0] nco_step,

  // capture writes
  output reg         cap_we,
  output reg  [1:0]  cap_bank,
  output reg  [7:0]  cap_addr,
  output reg  [31:0] cap_data,
  output reg         capture_sel,

  // CP correlation
  output reg         corr_request,
  output reg         corr_tail,
  output reg         corr_window,
  output reg  [1:0]  corr_bank,
  output reg  [7:0]  corr_addr,
  output reg         corr_valid,
  output reg         corr_end,
  output reg         corr_handed,
  output reg         corr_long,
  output reg  [4:0]  corr_first,
  output reg         corr_kept,
  output reg  [6:0]  corr_reading,

  // hand-off and descriptor
  output reg         hand_valid,
  output reg  [15:0] sym_max,
  output reg  [4:0]  desc_slot,
  output reg  [2:0]  desc_symbol,
  output reg  [15:0] desc_number,
  output reg         desc_cp_long,
  output reg  [4:0]  desc_window,
  output reg  [5:0]  desc_move,
  output reg  [13:0] desc_delta,
  output reg         desc_grid_first,
  output reg  [1:0]  desc_type,
  output reg  [1:0]  desc_mod,
  output reg  [2:0]  desc_comb_offset,
  output reg  [1:0]  desc_comb_code,
  output reg  [7:0]  desc_ref_start,
  output reg  [8:0]  desc_cell_id,
  output reg  [24:0] desc_rb_mask,
  output reg         desc_nr_mode,
  output reg         desc_meas,
  output reg         desc_meas_first,
  output reg         desc_meas_last,
  output reg  [9:0]  desc_meas_index,

  // status
  output wire        grid_running,
  output reg         overrun,
  output reg         meas_armed,
  output reg         meas_running
);

  localparam PHASE_IDLE = 2'd0;
  localparam PHASE_GAP = 2'd1;
  localparam PHASE_SYMBOL = 2'd2;
  localparam PHASE_NEXT = 2'd3;

  // grid state
  reg [1:0]  phase;
  reg        start_armed;
  reg [17:0] wait_count;
  reg        gap_is_move;
  reg [10:0] count;
  reg [9:0]  location;
  reg [4:0]  slot;
  reg [2:0]  symbol;
  reg        write_flag;
  reg        window_flag;
  reg        copy_flag;
  reg [6:0]  limit_window;
  reg [6:0]  limit_write;
  reg        move_valid;
  reg [5:0]  move_value;
  reg        moved_last;
  reg        reading_stale;
  reg        earlier_kept;
  reg [6:0]  earlier_first;
  reg [6:0]  earlier_second;
  reg [15:0] number;
  reg        first_pending;
  reg [13:0] distance;
  reg        reference_seen;
  reg        meas_active;
  reg [9:0]  meas_index;
  reg [9:0]  meas_last_index;
  reg [9:0]  armed_last_index;
  reg        dump_wait;
  reg        dump_busy_last;

  // the symbol being captured
  reg [4:0]  sym_slot;
  reg [2:0]  sym_symbol;
  reg [15:0] sym_number;
  reg        sym_long;
  reg [4:0]  sym_window;
  reg [5:0]  sym_move;
  reg [4:0]  sym_start;
  reg [13:0] sym_delta;
  reg        sym_grid_first;
  reg [6:0]  sym_row;
  reg [1:0]  sym_comb_code;
  reg [7:0]  sym_ref_start;
  reg [8:0]  sym_cell_id;
  reg [24:0] sym_rb_mask;
  reg        sym_nr_mode;
  reg        sym_meas;
  reg        sym_meas_first;
  reg        sym_meas_last;
  reg [9:0]  sym_meas_index;

  // sample tags, by edge
  reg        tag1_begin;
  reg        tag1_write;
  reg        tag1_window;
  reg        tag1_window_first;
  reg        tag1_copy;
  reg        tag1_tail;
  reg        tag1_power;
  reg        tag1_last;
  reg [9:0]  tag1_location;
  reg        tag2_write;
  reg        tag2_window;
  reg        tag2_window_first;
  reg        tag2_copy;
  reg        tag2_power;
  reg        tag2_last;
  reg [9:0]  tag2_location;
  reg        tag3_write;
  reg        tag3_window;
  reg        tag3_window_first;
  reg        tag3_last;
  reg [1:0]  tag3_bank;
  reg [7:0]  tag3_addr;
  reg        tag4_window;
  reg        tag4_window_first;
  reg        tag4_last;
  reg [15:0] magnitude_i;
  reg [15:0] magnitude_q;

  // upcoming symbol's row of the symbol table
  wire [3:0]  row_index = slot[0] ? {1'b0, symbol} + 4'd7 : {1'b0, symbol};
  wire [6:0]  table_row [0:13];
  wire [6:0]  row = table_row[row_index];

  genvar table_index;
  generate
    for (table_index = 0; table_index < 14; table_index = table_index + 1) begin : g_table_row
      assign table_row[table_index] = cfg_symtab[7*table_index +: 7];
    end
  endgenerate
  wire        row_reference = row[1];

  // configuration values
  wire [4:0]  window_clamped = (cfg_window > 5'd16) ? 5'd16 : cfg_window;
  wire        offset_zero = (cfg_frame_offset == 18'd0);
  wire [17:0] offset_last = cfg_frame_offset - 18'd1;
  wire [9:0]  meas_last_configured = (cfg_meas_len == 10'd0) ? 10'd0 : cfg_meas_len - 10'd1;

  // timing move of the upcoming reference symbol
  wire        move_take = row_reference & cfg_track & move_valid;
  wire        move_apply = move_take & (move_value != 6'd0);
  wire        move_late = move_apply & ~move_value[5];
  wire        move_early = move_apply & move_value[5];
  wire [4:0]  move_start = 5'd0 - move_value[4:0];
  wire [4:0]  move_wait = move_value[4:0] - 5'd1;

  // sample events; a symbol begins at its grid boundary, its capture after any late move
  wire        in_idle = (phase == PHASE_IDLE);
  wire        in_gap = (phase == PHASE_GAP);
  wire        in_symbol = (phase == PHASE_SYMBOL);
  wire        in_next = (phase == PHASE_NEXT);
  wire        wait_done = (wait_count == 18'd0);
  wire        grid_start = in_valid & in_idle & start_armed & in_frame;
  wire        offset_end = in_valid & in_gap & wait_done & ~gap_is_move;
  wire        move_end = in_valid & in_gap & wait_done & gap_is_move;
  wire        boundary = in_valid & in_next;
  wire        grid_stop = (offset_end | boundary) & ~cfg_run;
  wire        symbol_begin = (grid_start & offset_zero) | ((offset_end | boundary) & cfg_run);
  wire        late_gap = symbol_begin & move_late;
  wire        capture_begin = (symbol_begin & ~move_late) | move_end;
  wire        symbol_sample = in_valid & in_symbol;

  // measurement sequencing at a symbol's begin
  wire        meas_begin = symbol_begin & row_reference & meas_armed & ~meas_active & ~dump_wait & ~dump_busy;
  wire        meas_single = (armed_last_index == 10'd0);
  wire        meas_continued_last = (meas_index == meas_last_index);
  wire        meas_last_now = (meas_begin & meas_single) | (symbol_begin & meas_active & meas_continued_last);

  // positions within the symbol
  wire        at_window_start = (count == {4'd0, limit_window});
  wire        at_write_last = (count == {4'b1000, limit_write});
  wire        at_copy_first = (count == {6'b100000, sym_start});
  wire        at_last = (count == (sym_long ? 11'd1103 : 11'd1095));
  wire        in_tail = (count >= (sym_long ? 11'd1080 : 11'd1072));
  wire        sample_window = window_flag | at_window_start;
  wire        sample_copy = copy_flag | at_copy_first;
  wire        sample_power = (count[10:9] == 2'b01);

  // first location of the symbol, from its own settings
  wire [6:0]  cp_length = sym_long ? 7'd80 : 7'd72;
  wire [9:0]  location_begin = {5'd0, sym_start} + {5'd0, sym_window} - {3'd0, cp_length};

  // bank from the digit sum of a location
  function [1:0] bank_of;
    input [9:0] index;
    begin
      bank_of = index[9:8] + index[7:6] + index[5:4] + index[3:2] + index[1:0];
    end
  endfunction

  // grid start and stop
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      start_armed <= 1'b0;
      wait_count <= 18'd0;
      gap_is_move <= 1'b0;
    end else begin
      if (cfg_update & in_idle & ~grid_start) begin
        start_armed <= cfg_run;
      end else if (grid_start) begin
        start_armed <= 1'b0;
      end

      if (grid_stop) begin
        phase <= PHASE_IDLE;
      end else if (grid_start & ~offset_zero) begin
        phase <= PHASE_GAP;
        wait_count <= offset_last;
        gap_is_move <= 1'b0;
      end else if (late_gap) begin
        phase <= PHASE_GAP;
        wait_count <= {13'd0, move_wait};
        gap_is_move <= 1'b1;
      end else if (capture_begin) begin
        phase <= PHASE_SYMBOL;
      end else if (in_valid & in_gap) begin
        wait_count <= wait_count - 18'd1;
      end else if (symbol_sample & at_last) begin
        phase <= PHASE_NEXT;
      end
    end
  end

  // slot and symbol of the upcoming symbol
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'd0;
      symbol <= 3'd0;
    end else if (in_idle) begin
      slot <= 5'd0;
      symbol <= 3'd0;
    end else if (symbol_sample & at_last) begin
      if (symbol == 3'd6) begin
        symbol <= 3'd0;
        slot <= (slot == 5'd19) ? 5'd0 : slot + 5'd1;
      end else begin
        symbol <= symbol + 3'd1;
      end
    end
  end

  // sample count and location; a capture start is completed one edge later
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 11'd0;
      location <= 10'd0;
      limit_window <= 7'd0;
      limit_write <= 7'd0;
    end else if (tag1_begin) begin
      count <= {6'd0, sym_start} + 11'd1;
      location <= location_begin + 10'd1;
      limit_window <= cp_length - {2'd0, sym_window};
      limit_write <= cp_length - {2'd0, sym_window} - 7'd1;
    end else if (symbol_sample) begin
      count <= count + 11'd1;
      location <= location + 10'd1;
    end
  end

  // position flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_flag <= 1'b0;
      window_flag <= 1'b0;
      copy_flag <= 1'b0;
    end else if (capture_begin) begin
      write_flag <= 1'b1;
      window_flag <= 1'b0;
      copy_flag <= 1'b0;
    end else if (symbol_sample) begin
      write_flag <= write_flag & ~at_write_last;
      window_flag <= sample_window & ~at_write_last;
      copy_flag <= sample_copy;
    end
  end

  // timing moves from the readings tau_s of reference symbols. A reading
  // measured before a move that has just been applied is dropped, so it is not
  // applied twice, and so is one that arrives after a grid stop.
  wire [6:0]  arrived = cp_timing[10:4];

  // a reading that is not decisive needs one of the last two on this alignment
  // leaning the same way, and then the one of smaller magnitude is taken
  wire [6:0]  arrived_magnitude = arrived[6] ? 7'd0 - arrived : arrived;
  wire [6:0]  first_magnitude = earlier_first[6] ? 7'd0 - earlier_first : earlier_first;
  wire [6:0]  second_magnitude = earlier_second[6] ? 7'd0 - earlier_second : earlier_second;
  wire        arrived_zero = (arrived == 7'd0);
  wire        first_agrees = ~arrived_zero & (earlier_first != 7'd0) & (earlier_first[6] == arrived[6]);
  wire        second_agrees = ~arrived_zero & (earlier_second != 7'd0) & (earlier_second[6] == arrived[6]);
  wire        first_smaller = (first_magnitude < arrived_magnitude);
  wire        second_smaller = (second_magnitude < arrived_magnitude);
  reg  [6:0]  chosen;

  always @* begin
    if (cp_decisive) begin
      chosen = arrived;
    end else if (first_agrees) begin
      chosen = first_smaller ? earlier_first : arrived;
    end else if (second_agrees) begin
      chosen = second_smaller ? earlier_second : arrived;
    end else begin
      chosen = 7'd0;
    end
  end

  wire        chosen_high = ~chosen[6] & (chosen[5:0] > 6'd16);
  wire        chosen_low = chosen[6] & (chosen[5:0] < 6'd48);
  wire [5:0]  confirmed = chosen_high ? 6'd16 : chosen_low ? 6'b110000 : chosen[5:0];

  // A reference symbol that does not match like a carrier (noise) gives no reading.
  wire        result_taken = cp_valid & desc_type[1] & ~moved_last & ~reading_stale & cp_matches;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_valid <= 1'b0;
      move_value <= 6'd0;
      moved_last <= 1'b0;
      reading_stale <= 1'b0;
      earlier_kept <= 1'b0;
      earlier_first <= 7'd0;
      earlier_second <= 7'd0;
    end else if (in_idle) begin
      move_valid <= 1'b0;
      moved_last <= 1'b0;
      reading_stale <= 1'b1;
      earlier_kept <= 1'b0;
      earlier_first <= 7'd0;
      earlier_second <= 7'd0;
    end else begin
      if (symbol_begin) begin
        moved_last <= move_apply;
      end

      if (tag4_last) begin
        reading_stale <= 1'b0;
      end

      if (result_taken) begin
        move_valid <= 1'b1;
        move_value <= confirmed;
      end else if (symbol_begin & move_take) begin
        move_valid <= 1'b0;
      end

      if (symbol_begin & move_apply) begin
        earlier_kept <= 1'b0;
        earlier_first <= 7'd0;
        earlier_second <= 7'd0;
      end else if (result_taken) begin
        earlier_kept <= 1'b1;
        earlier_first <= arrived;
        earlier_second <= earlier_first;
      end
    end
  end

  // symbol numbering and distance from the last reference window
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number <= 16'd0;
      first_pending <= 1'b0;
      distance <= 14'd0;
      reference_seen <= 1'b0;
      sym_delta <= 14'd0;
    end else begin
      if (symbol_begin) begin
        number <= number + 16'd1;
        first_pending <= 1'b0;
      end else if (in_idle) begin
        number <= 16'd0;
        first_pending <= 1'b1;
      end

      if (in_idle) begin
        distance <= 14'd0;
        reference_seen <= 1'b0;
      end else if (symbol_sample & at_window_start & sym_row[1]) begin
        distance <= 14'd1;
        reference_seen <= 1'b1;
        sym_delta <= 14'd0;
      end else if (in_valid) begin
        if (symbol_sample & at_window_start) begin
          sym_delta <= reference_seen ? distance : 14'd0;
        end
        if (distance != 14'h3fff) begin
          distance <= distance + 14'd1;
        end
      end
    end
  end

  // measurement
  // A grid stop drops a measurement with symbols still to come, and a lost last
  // symbol drops it too, since no record of that symbol will follow.
  wire        meas_dropped = (in_idle & meas_active) | (tag4_last & xform_busy & sym_meas_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_armed <= 1'b0;
      meas_running <= 1'b0;
      meas_active <= 1'b0;
      meas_index <= 10'd0;
      meas_last_index <= 10'd0;
      armed_last_index <= 10'd0;
      dump_wait <= 1'b0;
      dump_busy_last <= 1'b0;
    end else begin
      dump_busy_last <= dump_busy;

      if (cmd_start) begin
        meas_armed <= 1'b1;
        armed_last_index <= meas_last_configured;
      end else if (meas_begin) begin
        meas_armed <= 1'b0;
      end

      if (meas_begin) begin
        meas_running <= 1'b1;
      end else if (meas_dropped | meas_recorded) begin
        meas_running <= 1'b0;
      end

      // at a frame offset of 0 the first symbol begins while the grid is still idle
      if (meas_begin) begin
        meas_active <= ~meas_single;
        meas_index <= 10'd1;
        meas_last_index <= armed_last_index;
      end else if (in_idle) begin
        meas_active <= 1'b0;
      end else if (symbol_begin & meas_active) begin
        meas_active <= ~meas_continued_last;
        meas_index <= meas_index + 10'd1;
      end

      if (meas_last_now) begin
        dump_wait <= 1'b1;
      end else if (dump_busy_last & ~dump_busy) begin
        dump_wait <= 1'b0;
      end else if (tag4_last & xform_busy & sym_meas_last) begin
        dump_wait <= 1'b0;
      end
    end
  end

  // configuration of the symbol, taken at its begin
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_step <= 28'd0;
      sym_slot <= 5'd0;
      sym_symbol <= 3'd0;
      sym_number <= 16'd0;
      sym_long <= 1'b0;
      sym_window <= 5'd0;
      sym_move <= 6'd0;
      sym_start <= 5'd0;
      sym_grid_first <= 1'b0;
      sym_row <= 7'd0;
      sym_comb_code <= 2'd0;
      sym_ref_start <= 8'd0;
      sym_cell_id <= 9'd0;
      sym_rb_mask <= 25'd0;
      sym_nr_mode <= 1'b0;
      sym_meas <= 1'b0;
      sym_meas_first <= 1'b0;
      sym_meas_last <= 1'b0;
      sym_meas_index <= 10'd0;
    end else begin
      if (grid_start | symbol_begin) begin
        nco_step <= cfg_nco_step;
      end

      if (symbol_begin) begin
        sym_slot <= slot;
        sym_symbol <= symbol;
        sym_number <= number;
        sym_long <= (symbol == 3'd0);
        sym_window <= window_clamped;
        sym_move <= move_apply ? move_value : 6'd0;
        sym_start <= move_early ? move_start : 5'd0;
        sym_grid_first <= first_pending;
        sym_row <= row;
        sym_comb_code <= cfg_comb_code;
        sym_ref_start <= cfg_ref_start;
        sym_cell_id <= cfg_cell_id;
        sym_rb_mask <= cfg_rb_mask;
        sym_nr_mode <= cfg_nr_mode;
        sym_meas <= meas_begin | meas_active;
        sym_meas_first <= meas_begin;
        sym_meas_last <= meas_last_now;
        sym_meas_index <= meas_active ? meas_index : 10'd0;
      end
    end
  end

  // NCO control, one edge ahead of its add
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_advance <= 1'b0;
      nco_clear <= 1'b1;
    end else begin
      nco_advance <= in_valid & (grid_start | ~in_idle);
      nco_clear <= (in_idle & ~grid_start) | grid_stop;
    end
  end

  // tags at edge 1
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_begin <= 1'b0;
      tag1_write <= 1'b0;
      tag1_window <= 1'b0;
      tag1_window_first <= 1'b0;
      tag1_copy <= 1'b0;
      tag1_tail <= 1'b0;
      tag1_power <= 1'b0;
      tag1_last <= 1'b0;
    end else begin
      tag1_begin <= capture_begin;
      tag1_write <= capture_begin | (symbol_sample & write_flag);
      tag1_window <= symbol_sample & sample_window;
      tag1_window_first <= symbol_sample & at_window_start;
      tag1_copy <= symbol_sample & sample_copy;
      tag1_tail <= in_tail;
      tag1_power <= symbol_sample & sample_power;
      tag1_last <= symbol_sample & at_last;
    end
  end

  always @(posedge clk) begin
    tag1_location <= location;
  end

  // tags at edge 2; CP read request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2_write <= 1'b0;
      tag2_window <= 1'b0;
      tag2_window_first <= 1'b0;
      tag2_copy <= 1'b0;
      tag2_power <= 1'b0;
      tag2_last <= 1'b0;
      corr_request <= 1'b0;
      corr_tail <= 1'b0;
      corr_window <= 1'b0;
    end else begin
      tag2_write <= tag1_write;
      tag2_window <= tag1_window;
      tag2_window_first <= tag1_window_first;
      tag2_copy <= tag1_copy;
      tag2_power <= tag1_power;
      tag2_last <= tag1_last;
      corr_request <= tag1_copy;
      corr_tail <= tag1_tail;
      corr_window <= tag1_power;
    end
  end

  always @(posedge clk) begin
    tag2_location <= tag1_begin ? location_begin : tag1_location;
    corr_bank <= bank_of(tag1_location);
    corr_addr <= tag1_location[9:2];
  end

  // tags at edge 3, with the derotated sample
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag3_write <= 1'b0;
      tag3_window <= 1'b0;
      tag3_window_first <= 1'b0;
      tag3_last <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      tag3_write <= tag2_write;
      tag3_window <= tag2_window;
      tag3_window_first <= tag2_window_first;
      tag3_last <= tag2_last;
      corr_valid <= tag2_copy | tag2_power;
    end
  end

  always @(posedge clk) begin
    tag3_bank <= bank_of(tag2_location);
    tag3_addr <= tag2_location[9:2];
  end

  // capture write at edge 4
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_we <= 1'b0;
      tag4_window <= 1'b0;
      tag4_window_first <= 1'b0;
      tag4_last <= 1'b0;
    end else begin
      cap_we <= tag3_write;
      tag4_window <= tag3_window;
      tag4_window_first <= tag3_window_first;
      tag4_last <= tag3_last;
    end
  end

  always @(posedge clk) begin
    cap_bank <= tag3_bank;
    cap_addr <= tag3_addr;
    cap_data <= {rotated_q, rotated_i};
    magnitude_i <= rotated_i[15] ? 16'd0 - rotated_i : rotated_i;
    magnitude_q <= rotated_q[15] ? 16'd0 - rotated_q : rotated_q;
  end

  // M0 over the window
  wire i_above_max = (magnitude_i > sym_max);
  wire q_above_max = (magnitude_q > sym_max);
  wire q_above_i = (magnitude_q > magnitude_i);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_max <= 16'd0;
    end else if (tag4_window_first) begin
      sym_max <= q_above_i ? magnitude_q : magnitude_i;
    end else if (tag4_window) begin
      if (q_above_i & q_above_max) begin
        sym_max <= magnitude_q;
      end else if (~q_above_i & i_above_max) begin
        sym_max <= magnitude_i;
      end
    end
  end

  // hand-off after the last sample
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_valid <= 1'b0;
      capture_sel <= 1'b0;
      overrun <= 1'b0;
      corr_end <= 1'b0;
      corr_handed <= 1'b0;
      corr_long <= 1'b0;
      corr_first <= 5'd0;
      corr_kept <= 1'b0;
      corr_reading <= 7'd0;
    end else begin
      hand_valid <= tag4_last & ~xform_busy;
      corr_end <= tag4_last;
      corr_handed <= ~xform_busy;
      if (tag4_last) begin
        corr_long <= sym_long;
        corr_first <= sym_start;
        corr_kept <= earlier_kept;
        corr_reading <= earlier_first;
      end
      if (tag4_last & ~xform_busy) begin
        capture_sel <= ~capture_sel;
      end
      if (grid_start) begin
        overrun <= 1'b0;
      end else if (tag4_last & xform_busy) begin
        overrun <= 1'b1;
      end
    end
  end

  // descriptor, held until the next hand-off
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_slot <= 5'd0;
      desc_symbol <= 3'd0;
      desc_number <= 16'd0;
      desc_cp_long <= 1'b0;
      desc_window <= 5'd0;
      desc_move <= 6'd0;
      desc_delta <= 14'd0;
      desc_grid_first <= 1'b0;
      desc_type <= 2'd0;
      desc_mod <= 2'd0;
      desc_comb_offset <= 3'd0;
      desc_comb_code <= 2'd0;
      desc_ref_start <= 8'd0;
      desc_cell_id <= 9'd0;
      desc_rb_mask <= 25'd0;
      desc_nr_mode <= 1'b0;
      desc_meas <= 1'b0;
      desc_meas_first <= 1'b0;
      desc_meas_last <= 1'b0;
      desc_meas_index <= 10'd0;
    end else if (tag4_last & ~xform_busy) begin
      desc_slot <= sym_slot;
      desc_symbol <= sym_symbol;
      desc_number <= sym_number;
      desc_cp_long <= sym_long;
      desc_window <= sym_window;
      desc_move <= sym_move;
      desc_delta <= sym_delta;
      desc_grid_first <= sym_grid_first;
      desc_type <= sym_row[1:0];
      desc_mod <= sym_row[3:2];
      desc_comb_offset <= sym_row[6:4];
      desc_comb_code <= sym_comb_code;
      desc_ref_start <= sym_ref_start;
      desc_cell_id <= sym_cell_id;
      desc_rb_mask <= sym_rb_mask;
      desc_nr_mode <= sym_nr_mode;
      desc_meas <= sym_meas;
      desc_meas_first <= sym_meas_first;
      desc_meas_last <= sym_meas_last;
      desc_meas_index <= sym_meas_index;
    end
  end

  assign grid_running = ~in_idle;

endmodule
