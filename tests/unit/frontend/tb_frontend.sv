// Front end, CP synchronizer and symbol buffer against the reference model's captures
`timescale 1ns / 1ps

module tb_frontend;

  localparam MAX_SAMPLES = 40000;
  localparam MAX_WRITES = 40000;
  localparam MAX_SYMBOLS = 64;
  localparam MAX_EVENTS = 16;
  localparam FIELDS = 48;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg srst_n = 1'b0;

  always #5 clk = ~clk;

  // sample port
  reg  [15:0] smp_i = 16'd0;
  reg  [15:0] smp_q = 16'd0;
  reg         smp_valid = 1'b0;
  reg         smp_frame = 1'b0;

  // configuration as the control unit would hand it over
  reg         cfg_run = 1'b0;
  reg         cfg_nr_mode = 1'b0;
  reg         cfg_track = 1'b0;
  reg  [27:0] cfg_nco_step = 28'd0;
  reg  [4:0]  cfg_window = 5'd8;
  reg  [17:0] cfg_frame_offset = 18'd0;
  reg  [1:0]  cfg_comb_code = 2'd3;
  reg  [7:0]  cfg_ref_start = 8'd85;
  reg  [8:0]  cfg_cell_id = 9'd0;
  reg  [97:0] cfg_symtab = 98'd0;
  reg  [24:0] cfg_rb_mask = 25'h1ffffff;
  reg  [9:0]  cfg_meas_len = 10'd1;
  reg         cfg_update = 1'b0;
  reg         cmd_start = 1'b0;

  // transform and dump, as the FFT and back end would report them
  reg         xform_busy = 1'b0;
  reg         dump_busy = 1'b0;
  reg         meas_recorded = 1'b0;

  wire        cap_we;
  wire [1:0]  cap_bank;
  wire [7:0]  cap_addr;
  wire [31:0] cap_data;
  wire        capture_sel;
  wire        corr_request;
  wire [1:0]  corr_bank;
  wire [7:0]  corr_addr;
  wire        corr_valid;
  wire        corr_window;
  wire [31:0] corr_sample;
  wire        corr_end;
  wire        corr_handed;
  wire        corr_long;
  wire [4:0]  corr_first;
  wire        corr_kept;
  wire        corr_tail;
  wire [6:0]  corr_reading;
  wire        hand_valid;
  wire [15:0] sym_max;
  wire [4:0]  desc_slot;
  wire [2:0]  desc_symbol;
  wire [15:0] desc_number;
  wire        desc_cp_long;
  wire [4:0]  desc_window;
  wire [5:0]  desc_move;
  wire [13:0] desc_delta;
  wire        desc_grid_first;
  wire [1:0]  desc_type;
  wire [1:0]  desc_mod;
  wire [2:0]  desc_comb_offset;
  wire [1:0]  desc_comb_code;
  wire [7:0]  desc_ref_start;
  wire [8:0]  desc_cell_id;
  wire [24:0] desc_rb_mask;
  wire        desc_nr_mode;
  wire        desc_meas;
  wire        desc_meas_first;
  wire        desc_meas_last;
  wire [9:0]  desc_meas_index;
  wire        grid_running;
  wire        overrun;
  wire        meas_armed;
  wire        meas_running;
  wire        cp_re;
  wire [1:0]  cp_bank;
  wire [7:0]  cp_addr;
  wire [31:0] cp_rdata;
  wire        cp_valid;
  wire [15:0] cp_timing;
  wire        cp_decisive;
  wire        cp_late_unknown;
  wire        cp_trusted;
  wire        cp_freq_kept;
  wire        cp_freq_exact;
  wire        cp_freq_turned;
  wire        cp_matches;
  wire [4:0]  cp_level;
  wire [15:0] cp_freq;

  evm_frontend u_frontend (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_valid        (smp_valid),
    .smp_frame        (smp_frame),
    .cfg_run          (cfg_run),
    .cfg_nr_mode      (cfg_nr_mode),
    .cfg_track        (cfg_track),
    .cfg_nco_step     (cfg_nco_step),
    .cfg_window       (cfg_window),
    .cfg_frame_offset (cfg_frame_offset),
    .cfg_comb_code    (cfg_comb_code),
    .cfg_ref_start    (cfg_ref_start),
    .cfg_cell_id      (cfg_cell_id),
    .cfg_symtab       (cfg_symtab),
    .cfg_rb_mask      (cfg_rb_mask),
    .cfg_meas_len     (cfg_meas_len),
    .cfg_update       (cfg_update),
    .cmd_start        (cmd_start),
    .xform_busy       (xform_busy),
    .dump_busy        (dump_busy),
    .cp_valid         (cp_valid),
    .cp_timing        (cp_timing),
    .cp_decisive      (cp_decisive),
    .cp_matches       (cp_matches),
    .meas_recorded    (meas_recorded),
    .cap_we           (cap_we),
    .cap_bank         (cap_bank),
    .cap_addr         (cap_addr),
    .cap_data         (cap_data),
    .capture_sel      (capture_sel),
    .corr_request     (corr_request),
    .corr_window      (corr_window),
    .corr_bank        (corr_bank),
    .corr_addr        (corr_addr),
    .corr_valid       (corr_valid),
    .corr_sample      (corr_sample),
    .corr_end         (corr_end),
    .corr_handed      (corr_handed),
    .corr_long        (corr_long),
    .corr_first       (corr_first),
    .corr_kept        (corr_kept),
    .corr_tail        (corr_tail),
    .corr_reading     (corr_reading),
    .hand_valid       (hand_valid),
    .sym_max          (sym_max),
    .desc_slot        (desc_slot),
    .desc_symbol      (desc_symbol),
    .desc_number      (desc_number),
    .desc_cp_long     (desc_cp_long),
    .desc_window      (desc_window),
    .desc_move        (desc_move),
    .desc_delta       (desc_delta),
    .desc_grid_first  (desc_grid_first),
    .desc_type        (desc_type),
    .desc_mod         (desc_mod),
    .desc_comb_offset (desc_comb_offset),
    .desc_comb_code   (desc_comb_code),
    .desc_ref_start   (desc_ref_start),
    .desc_cell_id     (desc_cell_id),
    .desc_rb_mask     (desc_rb_mask),
    .desc_nr_mode     (desc_nr_mode),
    .desc_meas        (desc_meas),
    .desc_meas_first  (desc_meas_first),
    .desc_meas_last   (desc_meas_last),
    .desc_meas_index  (desc_meas_index),
    .grid_running     (grid_running),
    .overrun          (overrun),
    .meas_armed       (meas_armed),
    .meas_running     (meas_running)
  );

  evm_cp_sync u_cp_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .corr_request (corr_request),
    .corr_window  (corr_window),
    .corr_bank    (corr_bank),
    .corr_addr    (corr_addr),
    .corr_valid   (corr_valid),
    .corr_sample  (corr_sample),
    .corr_end     (corr_end),
    .corr_handed  (corr_handed),
    .corr_long    (corr_long),
    .corr_first   (corr_first),
    .corr_kept    (corr_kept),
    .corr_tail    (corr_tail),
    .corr_reading (corr_reading),
    .grid_running (grid_running),
    .cp_re        (cp_re),
    .cp_bank      (cp_bank),
    .cp_addr      (cp_addr),
    .cp_rdata     (cp_rdata),
    .cp_valid     (cp_valid),
    .cp_timing    (cp_timing),
    .cp_freq      (cp_freq),
    .cp_decisive  (cp_decisive),
    .cp_late_unknown (cp_late_unknown),
    .cp_trusted   (cp_trusted),
    .cp_freq_kept (cp_freq_kept),
    .cp_freq_exact (cp_freq_exact),
    .cp_freq_turned (cp_freq_turned),
    .cp_matches   (cp_matches),
    .cp_level     (cp_level)
  );

  evm_symbol_buffer u_symbol_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .srst_n      (srst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .capture_sel (capture_sel),
    .cap_we      (cap_we),
    .cap_bank    (cap_bank),
    .cap_addr    (cap_addr),
    .cap_data    (cap_data),
    .cp_re       (cp_re),
    .cp_bank     (cp_bank),
    .cp_addr     (cp_addr),
    .cp_rdata    (cp_rdata),
    .fft_rd_en   (4'd0),
    .fft_rd_addr (32'd0),
    .fft_rd_data (),
    .fft_wr_en   (4'd0),
    .fft_wr_addr (32'd0),
    .fft_wr_data (128'd0),
    .be_rd_en    (1'b0),
    .be_rd_bank  (2'd0),
    .be_rd_addr  (8'd0),
    .be_rd_data  ()
  );

  // case files
  reg [32:0]  samples [0:MAX_SAMPLES-1];
  reg [42:0]  writes [0:MAX_WRITES-1];
  reg [31:0]  images [0:MAX_SYMBOLS*1024-1];
  reg [31:0]  event_index [0:MAX_EVENTS-1];
  reg [31:0]  event_words [0:MAX_EVENTS-1][0:11];
  reg [97:0]  event_symtab [0:MAX_EVENTS-1];
  reg [63:0]  expected [0:MAX_SYMBOLS-1][0:FIELDS-1];
  reg [1:0]   status [0:MAX_SAMPLES-1];
  integer     sample_count;
  integer     event_count;
  integer     write_count;
  integer     symbol_count;
  integer     errors = 0;
  string      case_dir;

  task automatic load_case;
    integer file;
    integer fields;
    integer k;
    integer j;
    reg [63:0] value;
    begin
      file = $fopen({case_dir, "/counts.txt"}, "r");
      fields = $fscanf(file, "%d %d %d %d", sample_count, event_count, write_count, symbol_count);
      $fclose(file);
      $readmemh({case_dir, "/samples.hex"}, samples);
      $readmemh({case_dir, "/writes.hex"}, writes);
      $readmemh({case_dir, "/buffers.hex"}, images);
      $readmemh({case_dir, "/status.hex"}, status);
      file = $fopen({case_dir, "/config.txt"}, "r");
      for (k = 0; k < event_count; k = k + 1) begin
        fields = $fscanf(file, "%h", event_index[k]);
        for (j = 0; j < 12; j = j + 1) begin
          fields = $fscanf(file, "%h", value);
          event_words[k][j] = value[31:0];
        end
        fields = $fscanf(file, "%h", event_symtab[k]);
      end
      $fclose(file);
      file = $fopen({case_dir, "/symbols.txt"}, "r");
      for (k = 0; k < symbol_count; k = k + 1) begin
        for (j = 0; j < FIELDS; j = j + 1) begin
          fields = $fscanf(file, "%h", value);
          expected[k][j] = value;
        end
      end
      $fclose(file);
    end
  endtask

  // configuration taken by the core between two samples
  task automatic apply_event(input integer k);
    begin
      @(negedge clk);
      cfg_run = event_words[k][0][0];
      cfg_nr_mode = event_words[k][1][0];
      cfg_track = event_words[k][2][0];
      cfg_nco_step = event_words[k][3][27:0];
      cfg_window = event_words[k][4][4:0];
      cfg_frame_offset = event_words[k][5][17:0];
      cfg_comb_code = event_words[k][6][1:0];
      cfg_ref_start = event_words[k][7][7:0];
      cfg_cell_id = event_words[k][8][8:0];
      cfg_rb_mask = event_words[k][9][24:0];
      cfg_meas_len = event_words[k][10][9:0];
      cfg_symtab = event_symtab[k];
      cfg_update = 1'b1;
      cmd_start = event_words[k][11][0];
      @(negedge clk);
      cfg_update = 1'b0;
      cmd_start = 1'b0;
    end
  endtask

  // transform and dump occupancy
  // The record of a measurement's last symbol is taken to follow its hand-off at
  // once, as in the model.
  integer busy_left = 0;
  integer dump_start_in = -1;
  integer dump_left = 0;

  always @(posedge clk) begin
    meas_recorded <= hand_valid & desc_meas & desc_meas_last;
    if (hand_valid) begin
      busy_left <= 3000;
      xform_busy <= 1'b1;
      if (desc_meas_last) begin
        dump_start_in <= 1000;
      end
    end else if (busy_left > 1) begin
      busy_left <= busy_left - 1;
    end else begin
      busy_left <= 0;
      xform_busy <= 1'b0;
    end
    if (dump_start_in > 0) begin
      dump_start_in <= dump_start_in - 1;
    end else if (dump_start_in == 0) begin
      dump_start_in <= -1;
      dump_left <= 1500;
      dump_busy <= 1'b1;
    end else if (dump_left > 1) begin
      dump_left <= dump_left - 1;
    end else begin
      dump_left <= 0;
      dump_busy <= 1'b0;
    end
  end

  // capture writes, in order
  integer write_seen = 0;

  always @(posedge clk) begin
    if (rst_n && cap_we) begin
      if (write_seen >= write_count) begin
        $display("ERROR write %0d beyond the expected %0d", write_seen, write_count);
        errors = errors + 1;
      end else if ({capture_sel, cap_bank, cap_addr, cap_data} !== writes[write_seen]) begin
        if (errors < 20) begin
          $display("ERROR write %0d: buffer %0d bank %0d addr %0d data %08x, expected %011x",
                   write_seen, capture_sel, cap_bank, cap_addr, cap_data, writes[write_seen]);
        end
        errors = errors + 1;
      end
      write_seen = write_seen + 1;
    end
  end

  // descriptor, M0 and, a little later, the buffer image at each hand-off
  integer hand_seen = 0;
  integer image_symbol = 0;
  integer image_buffer = 0;
  integer image_wait = 0;

  always @(posedge clk) begin
    if (image_wait == 1) begin
      check_image(image_symbol, image_buffer);
    end
    if (image_wait > 0) begin
      image_wait = image_wait - 1;
    end
  end

  task automatic check_field(input integer symbol, input integer field, input [63:0] actual, input string name);
    begin
      if (actual !== expected[symbol][field]) begin
        $display("ERROR symbol %0d %s: %0h, expected %0h", symbol, name, actual, expected[symbol][field]);
        errors = errors + 1;
      end
    end
  endtask

  function automatic [31:0] bank_word(input integer buffer, input integer bank, input integer address);
    case (buffer * 4 + bank)
      0: bank_word = u_symbol_buffer.u_bank_a0.u_sram.mem[address];
      1: bank_word = u_symbol_buffer.u_bank_a1.u_sram.mem[address];
      2: bank_word = u_symbol_buffer.u_bank_a2.u_sram.mem[address];
      3: bank_word = u_symbol_buffer.u_bank_a3.u_sram.mem[address];
      4: bank_word = u_symbol_buffer.u_bank_b0.u_sram.mem[address];
      5: bank_word = u_symbol_buffer.u_bank_b1.u_sram.mem[address];
      6: bank_word = u_symbol_buffer.u_bank_b2.u_sram.mem[address];
      default: bank_word = u_symbol_buffer.u_bank_b3.u_sram.mem[address];
    endcase
  endfunction

  task automatic check_image(input integer symbol, input integer buffer);
    integer location;
    integer digits;
    integer image_errors;
    reg [31:0] word;
    begin
      image_errors = 0;
      for (location = 0; location < 1024; location = location + 1) begin
        digits = (location % 4) + ((location / 4) % 4) + ((location / 16) % 4) + ((location / 64) % 4) + (location / 256);
        word = bank_word(buffer, digits % 4, location / 4);
        if (word !== images[symbol * 1024 + location]) begin
          image_errors = image_errors + 1;
        end
      end
      if (image_errors != 0) begin
        $display("ERROR symbol %0d: %0d buffer locations differ from the model", symbol, image_errors);
        errors = errors + 1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && hand_valid) begin
      if (hand_seen >= symbol_count) begin
        $display("ERROR hand-off %0d beyond the expected %0d", hand_seen, symbol_count);
        errors = errors + 1;
      end else begin
        check_field(hand_seen, 0, desc_slot, "slot");
        check_field(hand_seen, 1, desc_symbol, "symbol");
        check_field(hand_seen, 2, desc_number, "number");
        check_field(hand_seen, 3, desc_cp_long, "cp_long");
        check_field(hand_seen, 4, desc_window, "window");
        check_field(hand_seen, 5, desc_move, "move");
        check_field(hand_seen, 6, desc_delta, "delta");
        check_field(hand_seen, 7, desc_grid_first, "grid_first");
        check_field(hand_seen, 8, desc_type, "type");
        check_field(hand_seen, 9, desc_mod, "mod");
        check_field(hand_seen, 10, desc_comb_offset, "comb_offset");
        check_field(hand_seen, 11, desc_comb_code, "comb_code");
        check_field(hand_seen, 12, desc_ref_start, "ref_start");
        check_field(hand_seen, 13, desc_cell_id, "cell_id");
        check_field(hand_seen, 14, desc_rb_mask, "rb_mask");
        check_field(hand_seen, 15, desc_nr_mode, "nr_mode");
        check_field(hand_seen, 16, desc_meas, "meas");
        check_field(hand_seen, 17, desc_meas_first, "meas_first");
        check_field(hand_seen, 18, desc_meas_last, "meas_last");
        check_field(hand_seen, 19, desc_meas_index, "meas_index");
        check_field(hand_seen, 20, !capture_sel, "buffer");
        check_field(hand_seen, 21, sym_max, "M0");
        image_symbol = hand_seen;
        image_buffer = !capture_sel;
        image_wait = 20;
      end
      hand_seen = hand_seen + 1;
    end
  end

  // synchronizer state when the symbol-end sequence starts, then the results
  integer sums_seen = 0;
  integer results_seen = 0;

  always @(posedge clk) begin
    if (rst_n && u_cp_sync.flush_stage[12] && sums_seen < symbol_count) begin
      check_field(sums_seen, 25, u_cp_sync.best_start, "run start");
      check_field(sums_seen, 26, u_cp_sync.best_end, "run end");
      check_field(sums_seen, 27, u_cp_sync.matched_count, "matched count");
      check_field(sums_seen, 28, u_cp_sync.best_sum, "best score");
      check_field(sums_seen, 29, u_cp_sync.total_score[15:0], "total score");
      check_field(sums_seen, 30, u_cp_sync.noise_sum, "noise sum");
      check_field(sums_seen, 31, u_cp_sync.match_class, "match class");
      check_field(sums_seen, 32, u_cp_sync.threshold, "threshold");
      check_field(sums_seen, 33, u_cp_sync.scale_shift, "shift");
      check_field(sums_seen, 34, u_cp_sync.mean, "mean power");
      check_field(sums_seen, 35, u_cp_sync.all_i, "S_A I");
      check_field(sums_seen, 36, u_cp_sync.all_q, "S_A Q");
      check_field(sums_seen, 37, u_cp_sync.matched_i, "S_M I");
      check_field(sums_seen, 38, u_cp_sync.matched_q, "S_M Q");
      check_field(sums_seen, 39, u_cp_sync.window_power, "W");
      check_field(sums_seen, 40, u_cp_sync.rotation_c, "C_f");
      check_field(sums_seen, 41, u_cp_sync.rotation_s, "S_f");
      sums_seen = sums_seen + 1;
    end
    if (rst_n && cp_valid) begin
      if (results_seen < symbol_count) begin
        check_field(results_seen, 22, cp_timing, "tau");
        check_field(results_seen, 23, cp_freq, "frequency");
        check_field(results_seen, 24, cp_decisive, "decisive");
        check_field(results_seen, 42, cp_late_unknown, "late unknown");
        check_field(results_seen, 43, cp_trusted, "trusted");
        check_field(results_seen, 44, cp_freq_kept, "frequency kept");
        check_field(results_seen, 45, cp_matches, "matches");
        check_field(results_seen, 46, cp_level, "level");
        check_field(results_seen, 47, u_cp_sync.turn_coherent, "coherent");
      end
      results_seen = results_seen + 1;
    end
  end

  // measurement armed and running after each sample
  integer status_errors = 0;

  task automatic check_status(input integer sample);
    begin
      if ({meas_armed, meas_running} !== status[sample]) begin
        if (status_errors < 10) begin
          $display("ERROR sample %0d: armed %b running %b, expected %b %b", sample, meas_armed, meas_running,
                   status[sample][1], status[sample][0]);
        end
        status_errors = status_errors + 1;
        errors = errors + 1;
      end
    end
  endtask

  // stimulus
  integer index;
  integer next_event;
  reg     spread = 1'b0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL tb_frontend: no +case=");
      $finish;
    end
    load_case();
    spread = $test$plusargs("spread");

    repeat (3) @(posedge clk);
    @(negedge clk);
    srst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    next_event = 0;
    for (index = 0; index < sample_count; index = index + 1) begin
      while (next_event < event_count && event_index[next_event] == index) begin
        apply_event(next_event);
        next_event = next_event + 1;
      end
      @(negedge clk);
      smp_valid = 1'b1;
      smp_frame = samples[index][32];
      smp_q = samples[index][31:16];
      smp_i = samples[index][15:0];
      @(negedge clk);
      smp_valid = 1'b0;
      smp_frame = 1'b0;
      repeat (3) @(negedge clk);
      check_status(index);
      if (spread) begin
        repeat ($urandom % 4) @(negedge clk);
      end
    end
    repeat (400) @(posedge clk);

    if (write_seen != write_count) begin
      $display("ERROR %0d capture writes, expected %0d", write_seen, write_count);
      errors = errors + 1;
    end
    if (hand_seen != symbol_count || results_seen != symbol_count || sums_seen != symbol_count) begin
      $display("ERROR %0d hand-offs, %0d CP sums, %0d CP results, expected %0d", hand_seen, sums_seen,
               results_seen, symbol_count);
      errors = errors + 1;
    end
    if (overrun) begin
      $display("ERROR overrun flagged");
      errors = errors + 1;
    end
    $display("CASE %s: %0d samples, %0d writes, %0d symbols, %0d errors", case_dir, sample_count, write_seen,
             hand_seen, errors);
    if (errors == 0) begin
      $display("PASS tb_frontend");
    end else begin
      $display("FAIL tb_frontend");
    end
    $finish;
  end

endmodule
