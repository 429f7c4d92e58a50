// Unit testbench for evm_backend: symbol runs against the reference model, pass cycles and APB memory waits
`timescale 1ns / 1ps

module be_tb_backend;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg srst_n = 1'b0;

  always #6.51 clk = ~clk;

  // descriptor and unit inputs
  reg         hand_valid = 1'b0;
  reg  [4:0]  desc_slot = 5'd0;
  reg  [2:0]  desc_symbol = 3'd0;
  reg  [15:0] desc_number = 16'd0;
  reg  [4:0]  desc_window = 5'd0;
  reg  [5:0]  desc_move = 6'd0;
  reg  [13:0] desc_delta = 14'd0;
  reg         desc_grid_first = 1'b0;
  reg  [1:0]  desc_type = 2'd0;
  reg  [1:0]  desc_mod = 2'd0;
  reg  [2:0]  desc_comb_offset = 3'd0;
  reg  [1:0]  desc_comb_code = 2'd0;
  reg  [7:0]  desc_ref_start = 8'd0;
  reg  [8:0]  desc_cell_id = 9'd0;
  reg  [24:0] desc_rb_mask = 25'd0;
  reg         desc_nr_mode = 1'b0;
  reg         desc_meas = 1'b0;
  reg         desc_meas_first = 1'b0;
  reg         desc_meas_last = 1'b0;
  reg  [9:0]  desc_meas_index = 10'd0;
  reg         cp_valid = 1'b0;
  reg  [15:0] cp_timing = 16'd0;
  reg         cp_late_unknown = 1'b0;
  reg         cp_trusted = 1'b0;
  reg         cp_freq_kept = 1'b0;
  reg         cp_freq_exact = 1'b0;
  reg         cp_freq_turned = 1'b0;
  reg         cp_matches = 1'b0;
  reg  [4:0]  cp_level = 5'd0;
  reg  [15:0] cp_freq = 16'd0;
  reg         fft_done = 1'b0;
  reg  [3:0]  fft_exponent = 4'd0;
  reg         mem_req = 1'b0;
  reg         mem_sel = 1'b0;
  reg         mem_we = 1'b0;
  reg  [8:0]  mem_addr = 9'd0;
  reg  [31:0] mem_wdata = 32'd0;
  reg         dump_ready = 1'b0;

  wire        busy;
  wire        be_rd_en;
  wire [1:0]  be_rd_bank;
  wire [7:0]  be_rd_addr;
  reg  [31:0] be_rd_data;
  wire        mem_ack;
  wire [31:0] mem_rdata;
  wire        rec_valid;
  wire [15:0] rec_number;
  wire [4:0]  rec_slot;
  wire [2:0]  rec_symbol;
  wire [1:0]  rec_mod;
  wire [1:0]  rec_type;
  wire        rec_meas;
  wire        rec_meas_first;
  wire        rec_meas_last;
  wire        rec_est_valid;
  wire [9:0]  rec_meas_index;
  wire [15:0] rec_timing;
  wire [15:0] rec_freq;
  wire [15:0] rec_cpe;
  wire [3:0]  rec_exponent;
  wire [47:0] rec_err;
  wire [47:0] rec_ref;
  wire [47:0] rec_pc;
  wire [47:0] rec_pl;
  wire [47:0] rec_pu;
  wire        dump_valid;
  wire [8:0]  dump_index;
  wire [31:0] dump_value;
  wire        est_valid;
  wire        dump_busy;
  wire        meas_recorded;

  evm_backend u_backend (
    .clk             (clk),
    .rst_n           (rst_n),
    .srst_n          (srst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .hand_valid      (hand_valid),
    .desc_slot       (desc_slot),
    .desc_symbol     (desc_symbol),
    .desc_number     (desc_number),
    .desc_window     (desc_window),
    .desc_move       (desc_move),
    .desc_delta      (desc_delta),
    .desc_grid_first (desc_grid_first),
    .desc_type       (desc_type),
    .desc_mod        (desc_mod),
    .desc_comb_offset (desc_comb_offset),
    .desc_comb_code  (desc_comb_code),
    .desc_ref_start  (desc_ref_start),
    .desc_cell_id    (desc_cell_id),
    .desc_rb_mask    (desc_rb_mask),
    .desc_nr_mode    (desc_nr_mode),
    .desc_meas       (desc_meas),
    .desc_meas_first (desc_meas_first),
    .desc_meas_last  (desc_meas_last),
    .desc_meas_index (desc_meas_index),
    .cp_valid        (cp_valid),
    .cp_timing       (cp_timing),
    .cp_late_unknown (cp_late_unknown),
    .cp_trusted      (cp_trusted),
    .cp_freq_kept    (cp_freq_kept),
    .cp_freq_exact   (cp_freq_exact),
    .cp_freq_turned  (cp_freq_turned),
    .cp_matches      (cp_matches),
    .cp_level        (cp_level),
    .cp_freq         (cp_freq),
    .fft_done        (fft_done),
    .fft_exponent    (fft_exponent),
    .busy            (busy),
    .be_rd_en        (be_rd_en),
    .be_rd_bank      (be_rd_bank),
    .be_rd_addr      (be_rd_addr),
    .be_rd_data      (be_rd_data),
    .mem_req         (mem_req),
    .mem_sel         (mem_sel),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .rec_valid       (rec_valid),
    .rec_number      (rec_number),
    .rec_slot        (rec_slot),
    .rec_symbol      (rec_symbol),
    .rec_mod         (rec_mod),
    .rec_type        (rec_type),
    .rec_meas        (rec_meas),
    .rec_meas_first  (rec_meas_first),
    .rec_meas_last   (rec_meas_last),
    .rec_est_valid   (rec_est_valid),
    .rec_meas_index  (rec_meas_index),
    .rec_timing      (rec_timing),
    .rec_freq        (rec_freq),
    .rec_cpe         (rec_cpe),
    .rec_exponent    (rec_exponent),
    .rec_err         (rec_err),
    .rec_ref         (rec_ref),
    .rec_pc          (rec_pc),
    .rec_pl          (rec_pl),
    .rec_pu          (rec_pu),
    .dump_valid      (dump_valid),
    .dump_ready      (dump_ready),
    .dump_index      (dump_index),
    .dump_value      (dump_value),
    .est_valid       (est_valid),
    .dump_busy       (dump_busy),
    .meas_recorded   (meas_recorded)
  );

  // transformed buffer, bank-major, with the symbol buffer's back-end read latency:
  // sampled at edge E, data right after E+4
  reg [31:0] image [0:1023];
  reg        mux_read;
  reg [9:0]  mux_slot;
  reg        pin_read;
  reg [9:0]  pin_slot;
  reg [31:0] macro_data;
  reg [31:0] wrapper_data;
  integer    idle_reads = 0;

  always @(posedge clk) begin
    mux_read <= be_rd_en;
    mux_slot <= {be_rd_bank, be_rd_addr};
    pin_read <= mux_read;
    pin_slot <= mux_slot;
    macro_data <= pin_read ? image[pin_slot] : 32'bx;
    wrapper_data <= macro_data;
    be_rd_data <= wrapper_data;
    if (be_rd_en && !busy)
      idle_reads = idle_reads + 1;
  end

  // the channel memory must never read and write one word at one macro edge
  integer collisions = 0;

  always @(posedge clk) begin
    if (!u_backend.u_chan_mem.csb0_q && !u_backend.u_chan_mem.web0_q && !u_backend.u_chan_mem.csb1_q &&
        u_backend.u_chan_mem.addr0_q == u_backend.u_chan_mem.addr1_q) begin
      collisions = collisions + 1;
      $display("ERROR channel memory word %0d read and written at one edge, %0t", u_backend.u_chan_mem.addr0_q,
               $time);
    end
  end

  // cycles per pass, from the back end's own sequence
  integer edge_count = 0;
  integer pass_start = 0;
  integer pilot_cycles = 0;
  integer estimate_cycles = 0;
  integer data_cycles = 0;
  integer longest_pilot = 0;
  integer longest_estimate = 0;
  integer longest_data = 0;
  integer longest_symbol = 0;
  integer symbol_cycles = 0;
  reg [2:0] last_state = 3'd0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    last_state <= u_backend.state;
    if (u_backend.state != last_state) begin
      case (last_state)
        3'd1: begin
          pass_start = edge_count;
          pilot_cycles = 0;
          estimate_cycles = 0;
        end
        3'd3: begin
          pilot_cycles = edge_count - pass_start;
          pass_start = edge_count;
        end
        3'd4: begin
          estimate_cycles = edge_count - pass_start;
          pass_start = edge_count;
        end
        3'd5: begin
          data_cycles = edge_count - pass_start;
          symbol_cycles = pilot_cycles + estimate_cycles + data_cycles;
          if (pilot_cycles > longest_pilot)
            longest_pilot = pilot_cycles;
          if (estimate_cycles > longest_estimate)
            longest_estimate = estimate_cycles;
          if (data_cycles > longest_data)
            longest_data = data_cycles;
          if (symbol_cycles > longest_symbol)
            longest_symbol = symbol_cycles;
        end
        default: begin
        end
      endcase
    end
  end

  // data cycles
  // The count runs on past the data state, so the record state is data cycle 948 and the
  // dump's first read cycle keeps its number.
  integer     data_count = 0;
  wire        data_first = (u_backend.state == 3'd5) && (last_state != 3'd5);
  wire [31:0] data_cycle = data_first ? 32'd0 : data_count;
  wire        hold_cycle = (u_backend.state == 3'd5) && (data_cycle <= 32'd947);
  reg  [2:0]  hold_history = 3'd0;
  integer     dump_read_cycle = 0;
  integer     hold_errors = 0;

  always @(posedge clk) begin
    data_count <= data_cycle + 1;
    hold_history <= {hold_history[1:0], hold_cycle};
    if (u_backend.dump_issue && u_backend.dump_next == 9'd0)
      dump_read_cycle = data_cycle;
    if (u_backend.accum_done && data_cycle != 32'd947) begin
      $display("ERROR accumulator done pulse in data cycle %0d, expected 947, %0t", data_cycle, $time);
      hold_errors = hold_errors + 1;
    end
  end

  // no accumulator write granted in the hold
  // An access is granted three cycles ahead of its acknowledge.
  always @(posedge clk) begin
    if (mem_ack && mem_sel && mem_we && hold_history[2]) begin
      if (hold_errors < 8)
        $display("ERROR accumulator write to word %0d granted in data cycle %0d, inside the hold, %0t", mem_addr,
                 data_cycle - 3, $time);
      hold_errors = hold_errors + 1;
    end
  end

  // APB memory agent: a request held until its acknowledge, then one to three dozen cycles apart.
  // Reads of words that no pass writes are checked; spare words are written and read back.
  reg  [31:0] channel_spare [451:511];
  reg  [31:0] accumulator_spare [300:511];
  reg  [31:0] weights [300:449];
  integer     wait_limit [0:7];
  integer     wait_seen [0:7];
  integer     access_count [0:7];
  integer     apb_errors = 0;
  integer     apb_index;
  integer     last_wait = 0;
  reg         apb_run = 1'b0;

  // Access classes are the back end's state at the request (4 for the estimate pass), and 7 for an
  // accumulator write still waiting in data cycles 0 to 947, which is held to cycle 948.
  task apb_access(input reg select, input reg write, input integer word, input reg [31:0] data);
    integer waited;
    integer access_class;
    reg     held;
    begin
      mem_sel <= select;
      mem_we <= write;
      mem_addr <= word[8:0];
      mem_wdata <= data;
      mem_req <= 1'b1;
      @(posedge clk);
      access_class = u_backend.estimate_busy ? 4 : u_backend.state;
      held = select && write && hold_cycle;
      waited = 1;
      while (!mem_ack) begin
        @(posedge clk);
        waited = waited + 1;
        if (select && write && hold_cycle && !mem_ack)
          held = 1'b1;
      end
      if (held)
        access_class = 7;
      last_wait = waited;
      if (waited > wait_seen[access_class])
        wait_seen[access_class] = waited;
      access_count[access_class] = access_count[access_class] + 1;
      if (!write) begin
        if (!select && word >= 300 && word < 450 && mem_rdata !== weights[word]) begin
          $display("ERROR APB read of weight word %0d: %08h, expected %08h", word, mem_rdata, weights[word]);
          apb_errors = apb_errors + 1;
        end
        if (!select && word > 450 && mem_rdata !== channel_spare[word]) begin
          $display("ERROR APB read of channel word %0d: %08h, expected %08h", word, mem_rdata, channel_spare[word]);
          apb_errors = apb_errors + 1;
        end
        if (select && word >= 300 && mem_rdata !== accumulator_spare[word]) begin
          $display("ERROR APB read of accumulator word %0d: %08h, expected %08h", word, mem_rdata,
                   accumulator_spare[word]);
          apb_errors = apb_errors + 1;
        end
      end else if (!select) begin
        channel_spare[word] = data;
      end else begin
        accumulator_spare[word] = data;
      end
      mem_req <= 1'b0;
      @(posedge clk);
    end
  endtask

  initial begin : apb_agent
    integer choice;
    integer word;
    forever begin
      repeat (10 + $urandom_range(0, 25)) @(posedge clk);
      while (!apb_run)
        @(posedge clk);
      choice = $urandom_range(0, 5);
      case (choice)
        0: apb_access(1'b0, 1'b0, $urandom_range(300, 449), 32'd0);
        1: apb_access(1'b0, 1'b0, $urandom_range(451, 511), 32'd0);
        2: apb_access(1'b0, 1'b1, $urandom_range(451, 511), $urandom);
        3: apb_access(1'b1, 1'b0, $urandom_range(300, 511), 32'd0);
        4: apb_access(1'b1, 1'b1, $urandom_range(300, 511), $urandom);
        default: apb_access(1'b0, 1'b0, $urandom_range(0, 299), 32'd0);
      endcase
    end
  end

  // results side: records are compared in order; dump words move when dump_ready is high,
  // which it is one cycle in three
  reg  [31:0] symbol_line [0:26];
  reg  [31:0] symbol_table [0:27*40-1];
  reg  [31:0] record_table [0:12*40-1];
  reg  [31:0] state_table [0:2*40-1];
  reg  [31:0] dump_table [0:1023];
  integer     record_count = 0;
  integer     record_errors = 0;
  integer     dump_count = 0;
  integer     dump_errors = 0;
  reg  [31:0] dump_first_value;
  integer     field;

  always @(posedge clk) begin
    dump_ready <= ($urandom_range(0, 2) == 0);
  end

  always @(posedge clk) begin
    if (dump_valid && dump_ready) begin
      if (dump_index !== dump_count % 300 || dump_value !== dump_table[dump_count]) begin
        if (dump_errors < 8)
          $display("ERROR dump word %0d: subcarrier %0d value %08h, expected %0d %08h", dump_count, dump_index,
                   dump_value, dump_count % 300, dump_table[dump_count]);
        dump_errors = dump_errors + 1;
      end
      if (dump_index === 9'd0)
        dump_first_value = dump_value;
      dump_count = dump_count + 1;
    end
  end

  task check_field(input [255:0] name, input [63:0] got, input [63:0] expected);
    begin
      if (got !== expected) begin
        $display("ERROR symbol %0d %0s: %0h, expected %0h", record_count, name, got, expected);
        record_errors = record_errors + 1;
      end
    end
  endtask

  always @(posedge clk) begin : record_check
    integer base;
    integer line;
    if (rec_valid) begin
      base = 12 * record_count;
      line = 27 * record_count;
      check_field("number", rec_number, symbol_table[line + 2]);
      check_field("slot", rec_slot, symbol_table[line]);
      check_field("symbol", rec_symbol, symbol_table[line + 1]);
      check_field("type", rec_type, symbol_table[line + 7]);
      check_field("modulation", rec_mod, symbol_table[line + 8]);
      check_field("measurement", {rec_meas, rec_meas_first, rec_meas_last},
                  {symbol_table[line + 15][0], symbol_table[line + 16][0], symbol_table[line + 17][0]});
      check_field("index", rec_meas_index, symbol_table[line + 18]);
      check_field("timing", rec_timing, symbol_table[line + 19]);
      check_field("frequency", rec_freq, symbol_table[line + 20]);
      check_field("exponent", rec_exponent, symbol_table[line + 21]);
      check_field("phase", rec_cpe, record_table[base]);
      check_field("estimate valid", rec_est_valid, record_table[base + 1]);
      check_field("ERR", rec_err, {record_table[base + 2][15:0], record_table[base + 3]});
      check_field("REF", rec_ref, {record_table[base + 4][15:0], record_table[base + 5]});
      check_field("PC", rec_pc, {record_table[base + 6][15:0], record_table[base + 7]});
      check_field("PL", rec_pl, {record_table[base + 8][15:0], record_table[base + 9]});
      check_field("PU", rec_pu, {record_table[base + 10][15:0], record_table[base + 11]});
      check_field("F_avg", u_backend.u_cpe.freq_average[15:0], state_table[2 * record_count][15:0]);
      check_field("word 450", u_backend.u_chan_mem.u_sram.mem[450], state_table[2 * record_count + 1]);
      $display("SYMBOL %0d type %0d pilot %0d estimate %0d data %0d cycles, phase %04h", record_count,
               rec_type, pilot_cycles, estimate_cycles, data_cycles, rec_cpe);
      record_count = record_count + 1;
    end
  end

  // the front end's measurement end, with the record of a measurement's last symbol
  integer recorded_count = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (meas_recorded !== (rec_valid & rec_meas & rec_meas_last)) begin
        $display("ERROR meas_recorded %b with record %b, measurement flags %b %b", meas_recorded, rec_valid,
                 rec_meas, rec_meas_last);
        record_errors = record_errors + 1;
      end
      if (meas_recorded === 1'b1)
        recorded_count = recorded_count + 1;
    end
  end

  // one symbol: descriptor at the hand-off, CP results, then the transform's end
  task run_symbol(input integer index, input string folder, input integer run);
    integer line;
    begin
      line = 27 * index;
      for (field = 0; field < 27; field = field + 1)
        symbol_line[field] = symbol_table[line + field];
      if (symbol_line[16][0]) begin
        while (dump_busy)
          @(posedge clk);
      end
      while (busy)
        @(posedge clk);
      repeat (20) @(posedge clk);
      desc_slot <= symbol_line[0][4:0];
      desc_symbol <= symbol_line[1][2:0];
      desc_number <= symbol_line[2][15:0];
      desc_window <= symbol_line[3][4:0];
      desc_move <= symbol_line[4][5:0];
      desc_delta <= symbol_line[5][13:0];
      desc_grid_first <= symbol_line[6][0];
      desc_type <= symbol_line[7][1:0];
      desc_mod <= symbol_line[8][1:0];
      desc_comb_offset <= symbol_line[9][2:0];
      desc_comb_code <= symbol_line[10][1:0];
      desc_ref_start <= symbol_line[11][7:0];
      desc_cell_id <= symbol_line[12][8:0];
      desc_rb_mask <= symbol_line[13][24:0];
      desc_nr_mode <= symbol_line[14][0];
      desc_meas <= symbol_line[15][0];
      desc_meas_first <= symbol_line[16][0];
      desc_meas_last <= symbol_line[17][0];
      desc_meas_index <= symbol_line[18][9:0];
      hand_valid <= 1'b1;
      @(posedge clk);
      hand_valid <= 1'b0;
      repeat (40) @(posedge clk);
      cp_timing <= symbol_line[19][15:0];
      cp_freq <= symbol_line[20][15:0];
      cp_late_unknown <= symbol_line[22][0];
      cp_trusted <= symbol_line[23][0];
      cp_freq_kept <= symbol_line[24][0];
      cp_freq_exact <= symbol_line[24][1];
      cp_freq_turned <= symbol_line[24][2];
      cp_matches <= symbol_line[25][0];
      cp_level <= symbol_line[26][4:0];
      cp_valid <= 1'b1;
      @(posedge clk);
      cp_valid <= 1'b0;
      $readmemh($sformatf("%s/run%0d_symbol%0d.hex", folder, run, index), image);
      repeat (400) @(posedge clk);
      fft_exponent <= symbol_line[21][3:0];
      fft_done <= 1'b1;
      @(posedge clk);
      fft_done <= 1'b0;
      fft_exponent <= 4'hx;
    end
  endtask

  // held write against the dump
  // A write to word 0 is requested in one data cycle of a measurement's last symbol, with the
  // agent stopped. The record state takes cycle 948 and the dump reads word 0 in cycle 949.
  integer hold_cases = 0;

  task hold_case(input integer request_cycle, input integer grant_expected, input reg dump_written);
    integer    base;
    integer    grant_cycle;
    reg [31:0] value;
    reg [31:0] dump_expected;
    begin
      value = 32'he6000000 + request_cycle;
      base = dump_count;
      if (value === dump_table[base]) begin
        $display("ERROR hold case %0d: written value equals the dump word", request_cycle);
        hold_errors = hold_errors + 1;
      end
      if (dump_written)
        dump_table[base] = value;
      dump_expected = dump_table[base];

      while (mem_req)
        @(posedge clk);
      while (u_backend.state != 3'd5)
        @(posedge clk);
      while (data_cycle != request_cycle - 1)
        @(posedge clk);
      mem_sel <= 1'b1;
      mem_we <= 1'b1;
      mem_addr <= 9'd0;
      mem_wdata <= value;
      mem_req <= 1'b1;
      @(posedge clk);
      while (!mem_ack)
        @(posedge clk);
      grant_cycle = data_cycle - 3;
      mem_req <= 1'b0;
      @(posedge clk);

      if (grant_cycle != grant_expected) begin
        $display("ERROR hold case %0d: write to accumulator word 0 granted in data cycle %0d, expected %0d",
                 request_cycle, grant_cycle, grant_expected);
        hold_errors = hold_errors + 1;
      end
      if (u_backend.u_acc_mem.u_sram.mem[0] !== value) begin
        $display("ERROR hold case %0d: accumulator word 0 %08h after the write, expected %08h", request_cycle,
                 u_backend.u_acc_mem.u_sram.mem[0], value);
        hold_errors = hold_errors + 1;
      end

      while (dump_count <= base)
        @(posedge clk);
      if (dump_first_value !== dump_expected) begin
        $display("ERROR hold case %0d: dump word 0 %08h, expected %08h", request_cycle, dump_first_value,
                 dump_expected);
        hold_errors = hold_errors + 1;
      end
      $display("FIGURE hold_case request %0d grant %0d dump read %0d dump word 0 %08h (%0s)", request_cycle,
               grant_cycle, dump_read_cycle, dump_first_value, dump_written ? "written value" : "sum");
      hold_cases = hold_cases + 1;
    end
  endtask

  // longest hold
  // An accumulator write requested in data cycle 0 is granted in cycle 948 and acknowledged in 951.
  task hold_longest(input integer word);
    begin
      while (mem_req)
        @(posedge clk);
      while (!u_backend.data_start)
        @(posedge clk);
      apb_access(1'b1, 1'b1, word, 32'he6000000 + word);
      if (last_wait != 952) begin
        $display("ERROR accumulator write requested in data cycle 0 waited %0d cycles, expected 952", last_wait);
        hold_errors = hold_errors + 1;
      end
      $display("FIGURE hold_longest request 0 wait %0d cycles", last_wait);
    end
  endtask

  // watchdog
  initial begin
    #3000000;
    $display("FAIL be_tb_backend timeout");
    $finish;
  end

  reg [31:0] channel_image [0:511];
  reg [31:0] accumulator_image [0:511];
  reg [31:0] expected_channel [0:511];
  integer    symbols [0:1];
  integer    dump_words [0:1];
  integer    run;
  integer    index;
  integer    word;
  integer    failures = 0;
  integer    memory_errors = 0;
  reg        last_symbol;
  string     folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      folder = ".";
    if (!$value$plusargs("run0=%d", word))
      word = 0;
    symbols[0] = word;
    if (!$value$plusargs("run1=%d", word))
      word = 0;
    symbols[1] = word;
    $readmemh($sformatf("%s/memory_channel.hex", folder), channel_image);
    $readmemh($sformatf("%s/memory_accumulator.hex", folder), accumulator_image);
    for (word = 0; word < 512; word = word + 1) begin
      u_backend.u_chan_mem.u_sram.mem[word] = channel_image[word];
      u_backend.u_acc_mem.u_sram.mem[word] = accumulator_image[word];
      if (word >= 300 && word < 450)
        weights[word] = channel_image[word];
      if (word > 450)
        channel_spare[word] = channel_image[word];
      if (word >= 300)
        accumulator_spare[word] = accumulator_image[word];
    end
    for (index = 0; index < 8; index = index + 1) begin
      wait_seen[index] = 0;
      access_count[index] = 0;
    end

    repeat (2) @(posedge clk);
    srst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (busy !== 1'b0 || rec_valid !== 1'b0 || dump_valid !== 1'b0 || est_valid !== 1'b0 || be_rd_en !== 1'b0) begin
      $display("ERROR outputs active after reset");
      failures = failures + 1;
    end
    apb_run = 1'b1;

    for (run = 0; run < 2; run = run + 1) begin
      $readmemh($sformatf("%s/run%0d_symbols.hex", folder, run), symbol_table);
      $readmemh($sformatf("%s/run%0d_records.hex", folder, run), record_table);
      $readmemh($sformatf("%s/run%0d_states.hex", folder, run), state_table);
      $readmemh($sformatf("%s/run%0d_dumps.hex", folder, run), dump_table);
      $readmemh($sformatf("%s/run%0d_channel.hex", folder, run), expected_channel);
      record_count = 0;
      dump_count = 0;
      recorded_count = 0;
      for (index = 0; index < symbols[run]; index = index + 1) begin
        last_symbol = symbol_table[27 * index + 15][0] && symbol_table[27 * index + 17][0];
        if (last_symbol || (run == 0 && index == 0)) begin
          while (busy || dump_busy)
            @(posedge clk);
          apb_run = 1'b0;
          run_symbol(index, folder, run);
          if (!last_symbol)
            hold_longest(300);
          else if (hold_cases == 0)
            hold_case(947, 948, 1'b1);
          else if (hold_cases == 1)
            hold_case(948, 948, 1'b1);
          else
            hold_case(949, 950, 1'b0);
          apb_run = 1'b1;
        end else begin
          run_symbol(index, folder, run);
        end
      end
      while (busy || dump_busy)
        @(posedge clk);
      repeat (10) @(posedge clk);
      if (record_count != symbols[run]) begin
        $display("ERROR run %0d: %0d records, expected %0d", run, record_count, symbols[run]);
        failures = failures + 1;
      end
      for (word = 0; word < 451; word = word + 1) begin
        if (u_backend.u_chan_mem.u_sram.mem[word] !== expected_channel[word]) begin
          if (memory_errors < 8)
            $display("ERROR run %0d channel word %0d: %08h, expected %08h", run, word,
                     u_backend.u_chan_mem.u_sram.mem[word], expected_channel[word]);
          memory_errors = memory_errors + 1;
        end
      end
      $display("RUN %0d records %0d dump words %0d measurement ends %0d", run, record_count, dump_count,
               recorded_count);
      if (recorded_count * 300 != dump_count) begin
        $display("ERROR run %0d: %0d measurement ends for %0d dump words", run, recorded_count, dump_count);
        failures = failures + 1;
      end

      // A core reset in the middle of an estimate pass: every request stops, the
      // estimate becomes invalid and the memories keep their words. An APB access
      // in the first cycle after the reset ends completes.
      if (run == 0) begin
        run_symbol(5, folder, 0);
        while (!u_backend.estimate_busy)
          @(posedge clk);
        repeat (120) @(posedge clk);
        apb_run = 1'b0;
        while (mem_req)
          @(posedge clk);
        srst_n <= 1'b0;
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (2) @(posedge clk);
        if (busy !== 1'b0 || be_rd_en !== 1'b0 || rec_valid !== 1'b0 || dump_valid !== 1'b0 || est_valid !== 1'b0 ||
            meas_recorded !== 1'b0 || dump_busy !== 1'b0 || mem_ack !== 1'b0 ||
            u_backend.u_chan_mem.csb0_q !== 1'b1 || u_backend.u_chan_mem.csb1_q !== 1'b1 ||
            u_backend.u_acc_mem.csb0_q !== 1'b1) begin
          $display("ERROR outputs or macro selects active in a core reset");
          failures = failures + 1;
        end
        srst_n <= 1'b1;
        @(posedge clk);
        rst_n <= 1'b1;
        apb_access(1'b1, 1'b1, 511, 32'h5a5a0001);
        apb_access(1'b1, 1'b0, 511, 32'd0);
        apb_run = 1'b1;
      end
    end
    apb_run = 1'b0;

    $display("FIGURE backend_pilot_cycles %0d", longest_pilot);
    $display("FIGURE backend_estimate_cycles %0d", longest_estimate);
    $display("FIGURE backend_data_cycles %0d", longest_data);
    $display("FIGURE backend_symbol_cycles %0d", longest_symbol);
    for (index = 1; index < 7; index = index + 1)
      $display("FIGURE apb_wait_state%0d %0d cycles over %0d accesses", index, wait_seen[index], access_count[index]);
    $display("FIGURE apb_wait_accumulator_hold %0d cycles over %0d accesses", wait_seen[7], access_count[7]);
    if (wait_seen[2] > 8 || wait_seen[3] > 8 || wait_seen[5] > 8 || wait_seen[6] > 8 || wait_seen[4] > 380 ||
        wait_seen[7] > 956) begin
      $display("ERROR an APB memory access waited beyond its bound");
      failures = failures + 1;
    end
    if (hold_cases != 3) begin
      $display("ERROR %0d hold cases ran, expected 3", hold_cases);
      failures = failures + 1;
    end
    // the plan's back-end budget per symbol: pilot pass and angle, estimate pass and data pass
    if (longest_symbol <= 1400)
      $display("PASS be_tb_backend_budget %0d of 1400 cycles", longest_symbol);
    else
      $display("FAIL be_tb_backend_budget %0d of 1400 cycles", longest_symbol);
    if (failures == 0 && record_errors == 0 && dump_errors == 0 && memory_errors == 0 && apb_errors == 0 &&
        collisions == 0 && idle_reads == 0 && hold_errors == 0)
      $display("PASS be_tb_backend");
    else
      $display("FAIL be_tb_backend failures %0d record %0d dump %0d memory %0d apb %0d collisions %0d idle reads %0d hold %0d",
               failures, record_errors, dump_errors, memory_errors, apb_errors, collisions, idle_reads, hold_errors);
    $finish;
  end

endmodule
