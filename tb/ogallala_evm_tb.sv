// Self-checking top-level testbench of ogallala_evm
`timescale 1ns/1ps

module ogallala_evm_tb;

  localparam int MAX_SAMPLES = 131072;
  localparam int MAX_WRITES = 8192;
  localparam int MAX_WORDS = 32768;
  localparam int SYMBOL_PERIOD = 5480;
  localparam int SYMBOL_BUDGET = 5400;
  localparam int MOVED_SYMBOL = 1080;
  localparam int APB_HANG = 20000;

  // register map
  localparam logic [13:0] ID_ADDR = 14'h000;
  localparam logic [13:0] CTRL_ADDR = 14'h004;
  localparam logic [13:0] NCO_STEP_ADDR = 14'h008;
  localparam logic [13:0] WINDOW_ADDR = 14'h00C;
  localparam logic [13:0] FRAME_ADDR = 14'h010;
  localparam logic [13:0] REF_ADDR = 14'h014;
  localparam logic [13:0] RB_MASK_ADDR = 14'h018;
  localparam logic [13:0] MEAS_LEN_ADDR = 14'h01C;
  localparam logic [13:0] APPLY_ADDR = 14'h020;
  localparam logic [13:0] STATUS_ADDR = 14'h024;
  localparam logic [13:0] DROPPED_ADDR = 14'h028;
  localparam logic [13:0] SYMBOLS_ADDR = 14'h02C;
  localparam logic [13:0] SYMTAB_ADDR = 14'h040;
  localparam logic [13:0] CHANNEL_BASE = 14'h1000;
  localparam logic [13:0] ACCUM_BASE = 14'h2000;
  localparam logic [31:0] ID_VALUE = 32'h0E7A_0600;

  // ports
  logic        clk;
  logic        rst_n;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_valid;
  logic        smp_frame;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready;
  logic        pclk;
  logic        presetn;
  logic [13:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  ogallala_evm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .smp_frame   (smp_frame),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real clk_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 13.02;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts off phase so that the two clocks drift against each other
  initial begin
    pclk = 1'b0;
    #3.7;
    forever #10 pclk = ~pclk;
  end

  longint clk_cycle = 0;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // verdict
  int misses = 0;
  int case_misses = 0;

  function automatic void miss(input string text);
    misses++;
    case_misses++;
    if (case_misses <= 30)
      $display("MISS at %0t ns: %s", $time, text);
  endfunction

  task automatic finish_run();
    if (misses > 0)
      $display("%0d misses in all", misses);
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // run selection
  string test_name;
  string case_name;
  string case_list [$];
  bit figure_run;
  bit apb_run;
  bit reset_run;
  bit pressure_run;
  bit pending_run;
  bit hold_run;

  // case files
  logic [35:0] sample_mem [0:MAX_SAMPLES-1];
  logic [71:0] write_mem [0:MAX_WRITES-1];
  logic [63:0] expect_mem [0:MAX_WORDS-1];
  logic [31:0] count_mem [0:2];
  int sample_count;
  int write_count;
  int expect_count;
  longint sample_edge [0:MAX_SAMPLES-1];
  longint watchdog_cycles = 64'd2000000;

  // what the stimulus holds, for the property checks: carrier timing in samples and the true EVM in millionths
  logic [31:0] truth_mem [0:1];
  bit truth_known;
  int carrier_timing;
  real true_evm;

  // Where a case has grid.hex, one line per record: [31:0] the symbol's last sample as the model's grid
  // placed it, [47:32] the carrier's timing against the grid without moves, [48] no carrier in the symbol,
  // [49] the record counts in the EVM check, which then takes truth.hex's EVM over these records alone,
  // [50] the symbol's CP reading is not judged (a doctored CP, or a DC offset without carrier).
  localparam int MAX_GRID_RECORDS = MAX_WORDS / 7;

  logic [50:0] grid_mem [0:MAX_GRID_RECORDS-1];
  bit grid_known;

  function automatic int grid_last(input int record);
    grid_last = int'(grid_mem[record][31:0]);
  endfunction

  function automatic int grid_carrier(input int record);
    grid_carrier = int'($signed(grid_mem[record][47:32]));
  endfunction

  task automatic load_case();
    string folder;
    int handle;
    int grid_lines;
    folder = {"tests/cases/", case_name, "/"};
    handle = $fopen({folder, "counts.hex"}, "r");
    if (handle == 0) begin
      miss({"case ", case_name, " has no counts.hex"});
      finish_run();
    end
    $fclose(handle);
    $readmemh({folder, "counts.hex"}, count_mem);
    sample_count = count_mem[0];
    write_count = count_mem[1];
    expect_count = count_mem[2];
    if (sample_count > MAX_SAMPLES || write_count > MAX_WRITES || expect_count > MAX_WORDS) begin
      miss($sformatf("case %s is larger than the bench's tables", case_name));
      finish_run();
    end
    if (sample_count > 0)
      $readmemh({folder, "samples.hex"}, sample_mem, 0, sample_count - 1);
    if (write_count > 0)
      $readmemh({folder, "apb.hex"}, write_mem, 0, write_count - 1);
    if (expect_count > 0)
      $readmemh({folder, "expect.hex"}, expect_mem, 0, expect_count - 1);
    truth_known = 1'b0;
    handle = $fopen({folder, "truth.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({folder, "truth.hex"}, truth_mem);
      truth_known = 1'b1;
      carrier_timing = int'($signed(truth_mem[0]));
      true_evm = real'(truth_mem[1]) / 1.0e6;
    end
    grid_known = 1'b0;
    handle = $fopen({folder, "grid.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      grid_lines = 0;
      for (int number = 0; number < expect_count; number++)
        if (expect_mem[number][63:60] == 4'd1)
          grid_lines++;
      if (grid_lines > 0 && grid_lines <= MAX_GRID_RECORDS) begin
        $readmemh({folder, "grid.hex"}, grid_mem, 0, grid_lines - 1);
        grid_known = 1'b1;
      end
    end
    watchdog_cycles = clk_cycle + 12 * sample_count + 80 * write_count + 30 * SYMBOL_PERIOD;
    $display("case %s: %0d samples, %0d APB writes, %0d result words", case_name, sample_count, write_count,
             expect_count);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (clk_cycle == watchdog_cycles) begin
      miss("watchdog: the run did not finish in time");
      finish_run();
    end
  end

  // Register and memory images
  // The bench keeps what it has written, so that reads can be checked and registers restored.
  logic [31:0] register_image [0:31];
  logic [31:0] channel_image [0:511];
  bit          channel_known [0:511];
  logic [31:0] accum_image [0:511];
  bit          accum_known [0:511];

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      3: reset_value = 32'd8;
      5: reset_value = 32'h0000_5503;
      6: reset_value = 32'h01FF_FFFF;
      7: reset_value = 32'd1;
      default: reset_value = 32'h0;
    endcase
  endfunction

  // readable bits of each read-write register
  function automatic logic [31:0] register_mask(input int index);
    case (index)
      1: register_mask = 32'h0000_0007;
      2: register_mask = 32'h0FFF_FFFF;
      3: register_mask = 32'h0000_001F;
      4: register_mask = 32'h0003_FFFF;
      5: register_mask = 32'h01FF_FF03;
      6: register_mask = 32'h01FF_FFFF;
      7: register_mask = 32'h0000_03FF;
      default: register_mask = (index >= 16 && index <= 29) ? 32'h0000_007F : 32'h0;
    endcase
  endfunction

  function automatic bit is_config(input int index);
    is_config = (index >= 1 && index <= 7) || (index >= 16 && index <= 29);
  endfunction

  // what a read returns after a write of value
  function automatic logic [31:0] read_after_write(input int index, input logic [31:0] value);
    read_after_write = value & register_mask(index);
    if (index == 3 && read_after_write > 32'd16)
      read_after_write = 32'd16;
  endfunction

  function automatic void clear_images();
    clear_registers_image();
    for (int word = 0; word < 512; word++) begin
      channel_known[word] = 1'b0;
      accum_known[word] = 1'b0;
    end
  endfunction

  function automatic void note_write(input logic [13:0] address, input logic [31:0] value);
    if (address[13:12] == 2'b01) begin
      channel_image[address[10:2]] = value;
      channel_known[address[10:2]] = 1'b1;
    end else if (address[13:12] >= 2'b10) begin
      accum_image[address[10:2]] = value;
      accum_known[address[10:2]] = 1'b1;
    end else if (address[13:7] == 7'd0 && is_config(address[6:2])) begin
      register_image[address[6:2]] = value;
    end
  endfunction

  // APB master
  // Every task below starts and ends 1 ns after a pclk edge. pready, prdata and pslverr are read there,
  // so what is seen is what the slave presents at the next edge.
  bit apb_lock = 1'b0;
  int memory_wait_most = 0;

  task automatic apb_cycle(input bit write, input logic [13:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit error, output int waited);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready) begin
      @(posedge pclk);
      #1;
      waited++;
      if (waited == APB_HANG) begin
        miss($sformatf("APB access to 0x%04h never completed", address));
        finish_run();
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waited);
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
    @(posedge pclk);
    #1;
    apb_cycle(write, address, data, read_data, error, waited);
    apb_lock = 1'b0;
  endtask

  function automatic void check_wait(input bit write, input logic [13:0] address, input int waited);
    real core_cycles;
    // Register accesses complete in the first access cycle. Memory accesses wait at most about
    // 330 core cycles plus the crossing: 450 core cycles and 12 pclk cycles are allowed. An accumulator
    // write may also wait out a data pass, 949 core cycles, which with the same 12 pclk cycles gives about
    // 630 pclk cycles from the setup phase. The specified 633 also allows for late synchronizers, which
    // simulation never shows.
    core_cycles = (write && address[13:12] == 2'b10) ? 949.0 : 450.0;
    if (address[13:12] == 2'b00) begin
      if (waited != 0)
        miss($sformatf("register access to 0x%04h took %0d wait cycles", address, waited));
    end else begin
      if (waited > memory_wait_most)
        memory_wait_most = waited;
      if (waited * 20.0 > core_cycles * clk_period + 240.0)
        miss($sformatf("memory access to 0x%04h waited %0d pclk cycles", address, waited));
    end
  endfunction

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] ignored;
    bit error;
    int waited;
    apb_access(1'b1, address, data, ignored, error, waited);
    if (error != error_expected)
      miss($sformatf("write of 0x%08h to 0x%04h: pslverr %0d, expected %0d", data, address, error, error_expected));
    if (!error_expected)
      check_wait(1'b1, address, waited);
    if (!error)
      note_write(address, data);
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data, input bit error_expected);
    bit error;
    int waited;
    apb_access(1'b0, address, 32'h0, data, error, waited);
    if (error != error_expected)
      miss($sformatf("read of 0x%04h: pslverr %0d, expected %0d", address, error, error_expected));
    if (!error_expected)
      check_wait(1'b0, address, waited);
  endtask

  task automatic apb_read_check(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if (data !== expected)
      miss($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_ADDR, status, 1'b0);
  endtask

  // An APPLY is followed by a wait for the core to take it, with the samples held, so that it lands
  // between the same two samples as in the model.
  task automatic wait_apply_taken();
    logic [31:0] status;
    int polls;
    polls = 0;
    read_status(status);
    while (status[0]) begin
      polls++;
      if (polls == 200) begin
        miss("STATUS.pending did not clear while samples were held");
        return;
      end
      read_status(status);
    end
  endtask

  // case writes
  int write_next = 0;

  // Each APPLY.start arms a measurement whose length is MEAS_LEN as written at that moment.
  int     arm_length [$];
  longint arm_issued [$];
  longint arm_taken [$];

  task automatic case_write(input int number);
    logic [13:0] address;
    logic [31:0] data;
    longint issued;
    address = write_mem[number][45:32];
    data = write_mem[number][31:0];
    issued = clk_cycle;
    apb_write(address, data, 1'b0);
    if (address == APPLY_ADDR && data[1:0] != 2'b00) begin
      if (pending_run)
        writes_while_pending();
      wait_apply_taken();
      if (pending_run)
        restore_registers();
    end
    if (address == APPLY_ADDR && data[1]) begin
      arm_length.push_back(register_image[7][9:0] == 10'd0 ? 1 : int'(register_image[7][9:0]));
      arm_issued.push_back(issued);
      arm_taken.push_back(clk_cycle);
    end
  endtask

  // Configuration writes while the shadow is pending must reach only the registers: the second APPLY
  // fails, and scrambled values are put back before any later APPLY.
  logic [31:0] saved_step;
  logic [31:0] saved_mask;
  logic [31:0] saved_row;

  task automatic writes_while_pending();
    saved_step = register_image[2];
    saved_mask = register_image[6];
    saved_row = register_image[17];
    apb_write(APPLY_ADDR, 32'h1, 1'b1);
    apb_write(NCO_STEP_ADDR, ~saved_step, 1'b0);
    apb_write(RB_MASK_ADDR, ~saved_mask, 1'b0);
    apb_write(SYMTAB_ADDR + 14'd4, ~saved_row, 1'b0);
  endtask

  task automatic restore_registers();
    apb_write(NCO_STEP_ADDR, saved_step, 1'b0);
    apb_write(RB_MASK_ADDR, saved_mask, 1'b0);
    apb_write(SYMTAB_ADDR + 14'd4, saved_row, 1'b0);
  endtask

  // samples
  int samples_sent = 0;

  task automatic align_clk();
    @(posedge clk);
    #1;
  endtask

  task automatic send_sample(input int number);
    smp_i = sample_mem[number][15:0];
    smp_q = sample_mem[number][31:16];
    smp_frame = sample_mem[number][32];
    smp_valid = 1'b1;
    sample_edge[number] = clk_cycle + 1;
    samples_sent = number + 1;
    align_clk();
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    repeat (4)
      align_clk();
  endtask

  // Play samples first to last - 1 with the case writes that fall due before each.
  task automatic play(input int first, input int last);
    for (int number = first; number < last; number++) begin
      while (write_next < write_count && write_mem[write_next][71:48] <= number) begin
        case_write(write_next);
        write_next++;
        align_clk();
      end
      send_sample(number);
    end
  endtask

  // result stream
  bit   drops_allowed = 1'b0;
  int   words_received = 0;
  int   records_dropped = 0;
  int   dump_words_received = 0;
  int   parse_next = 0;
  bit   was_stalled = 1'b0;
  logic [63:0] stalled_word;
  int   core_reset_edges = 0;
  bit   judging = 1'b0;

  // result-port rules and the word parser
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges = core_reset_edges + 1;
      parse_next = 0;
      was_stalled = 1'b0;
      if (core_reset_edges >= 6 && res_valid)
        miss("res_valid is high while the core is in reset");
    end else begin
      core_reset_edges = 0;
      if (was_stalled) begin
        if (!res_valid)
          miss("res_valid fell before its word moved");
        else if (res_data !== stalled_word)
          miss("res_data changed before its word moved");
      end
      was_stalled = res_valid && !res_ready;
      stalled_word = res_data;
      if (res_valid && res_ready && judging)
        take_word(res_data, clk_cycle + 1);
    end
  end

  function automatic void parse_word(input logic [63:0] word);
    logic [3:0] kind;
    logic [3:0] field;
    kind = word[63:60];
    field = word[59:56];
    assert (kind == 4'd1 || kind == 4'd2 || kind == 4'd3)
      else miss($sformatf("parse: word 0x%016h has type %0d", word, kind));
    case (kind)
      4'd1: begin
        assert (parse_next == 0)
          else miss($sformatf("parse: header 0x%016h where field %0d was due", word, parse_next));
        assert (word[59:48] == 12'd0 && word[15:10] == 6'd0)
          else miss($sformatf("parse: header 0x%016h has unused bits set", word));
        parse_next = 1;
      end
      4'd2: begin
        assert (parse_next != 0 && field == parse_next[3:0])
          else miss($sformatf("parse: field %0d where %0d was due", field, parse_next));
        assert (field == 4'd2 ? word[55:52] == 4'd0 : word[55:48] == 8'd0)
          else miss($sformatf("parse: field word 0x%016h has unused bits set", word));
        parse_next = (field == 4'd6) ? 0 : int'(field) + 1;
      end
      4'd3: begin
        assert (parse_next == 0)
          else miss($sformatf("parse: dump word inside a record, field %0d due", parse_next));
        assert (word[59:41] == 19'd0)
          else miss($sformatf("parse: dump word 0x%016h has unused bits set", word));
      end
      default: parse_next = 0;
    endcase
  endfunction

  // symbol latency, from the symbol's last sample at the port to field 6 of its record
  int   grid_start = -1;
  int   frame_offset = 0;
  int   frames_passed = 0;
  int   last_position = -1;
  int   record_position = 0;
  longint latency_most = 0;
  int   latency_records = 0;
  int   latency_symbol = -1;
  int   timed_record = -1;
  int   timed_symbol = -1;

  function automatic void find_grid_start();
    logic [31:0] ctrl;
    logic [31:0] frame;
    int apply_at;
    ctrl = 32'h0;
    frame = 32'h0;
    apply_at = -1;
    for (int number = 0; number < write_count && apply_at < 0; number++) begin
      if (write_mem[number][45:32] == CTRL_ADDR)
        ctrl = write_mem[number][31:0];
      if (write_mem[number][45:32] == FRAME_ADDR)
        frame = write_mem[number][31:0];
      if (write_mem[number][45:32] == APPLY_ADDR && write_mem[number][1:0] != 2'b00 && ctrl[0])
        apply_at = int'(write_mem[number][71:48]);
    end
    frame_offset = int'(frame[17:0]);
    for (int number = (apply_at < 0 ? sample_count : apply_at); number < sample_count && grid_start < 0; number++)
      if (sample_mem[number][32])
        grid_start = number;
  endfunction

  function automatic void time_symbol(input logic [63:0] word, input longint moved_at);
    int last_sample;
    if (word[63:60] == 4'd1) begin
      record_position = int'(word[31:27]) * 7 + int'(word[26:24]);
      if (record_position <= last_position)
        frames_passed++;
      last_position = record_position;
      timed_record++;
      timed_symbol = int'(word[47:32]);
    end else if (word[63:60] == 4'd2 && word[59:56] == 4'd6 && grid_start >= 0) begin
      last_sample = grid_start + frame_offset + frames_passed * 153600 + (record_position / 7) * 7680 + 1104
                    + 1096 * (record_position % 7) - 1;
      if (grid_known)
        last_sample = grid_last(timed_record);
      if (last_sample >= 0 && last_sample < samples_sent) begin
        latency_records++;
        if (moved_at - sample_edge[last_sample] > latency_most) begin
          latency_most = moved_at - sample_edge[last_sample];
          latency_symbol = timed_symbol;
        end
      end
    end
  endfunction

  // stalls of res_ready
  longint stall_until = 0;
  bit     one_in_eight = 1'b0;
  bit     dump_stall = 1'b0;
  int     dump_first = -1;

  // The stream is compared as two sequences: records in order, and dump words in order, each dump word
  // after the record of its measurement's last symbol. A record may pass a dump word that waits for
  // FIFO space, so the two may interleave at record boundaries.
  int record_start [0:MAX_WORDS-1];
  int dump_at [0:MAX_WORDS-1];
  int dump_behind [0:MAX_WORDS-1];
  int record_total = 0;
  int dump_total = 0;
  int record_pointer = 0;
  int field_pointer = 0;
  int dump_pointer = 0;
  longint header_at [0:MAX_WORDS-1];

  function automatic void split_expected();
    record_total = 0;
    dump_total = 0;
    for (int number = 0; number < expect_count; number++)
      if (expect_mem[number][63:60] == 4'd3) begin
        dump_at[dump_total] = number;
        dump_behind[dump_total] = record_total;
        dump_total++;
      end else if (expect_mem[number][63:60] == 4'd1) begin
        record_start[record_total] = number;
        record_total++;
      end
  endfunction

  function automatic void restart_compare();
    record_pointer = 0;
    field_pointer = 0;
    dump_pointer = 0;
    records_dropped = 0;
    restart_records();
  endfunction

  function automatic bit stream_complete();
    stream_complete = (record_pointer >= record_total && dump_pointer >= dump_total);
  endfunction

  function automatic void compare_word(input logic [63:0] word);
    logic [63:0] expected;
    if (field_pointer != 0) begin
      expected = expect_mem[record_start[record_pointer] + field_pointer];
      if (word !== expected)
        miss($sformatf("stream: field %0d of record %0d is 0x%016h, expected 0x%016h", field_pointer, record_pointer,
                       word, expected));
      field_pointer = (field_pointer == 6) ? 0 : field_pointer + 1;
      if (field_pointer == 0)
        record_pointer++;
    end else if (word[63:60] == 4'd1) begin
      // Only whole records may go missing, and only at a full FIFO.
      if (drops_allowed)
        while (record_pointer < record_total && word !== expect_mem[record_start[record_pointer]]) begin
          record_pointer++;
          records_dropped++;
        end
      if (record_pointer >= record_total) begin
        miss($sformatf("stream: extra record 0x%016h", word));
      end else begin
        expected = expect_mem[record_start[record_pointer]];
        if (word !== expected)
          miss($sformatf("stream: header of record %0d is 0x%016h, expected 0x%016h", record_pointer, word,
                         expected));
        field_pointer = 1;
      end
    end else if (word[63:60] == 4'd3) begin
      if (dump_pointer >= dump_total) begin
        miss($sformatf("stream: extra dump word 0x%016h", word));
      end else begin
        expected = expect_mem[dump_at[dump_pointer]];
        if (word !== expected)
          miss($sformatf("stream: dump word %0d is 0x%016h, expected 0x%016h", dump_pointer, word, expected));
        if (!drops_allowed && record_pointer < dump_behind[dump_pointer])
          miss($sformatf("stream: dump word %0d came before record %0d", dump_pointer, dump_behind[dump_pointer] - 1));
        dump_pointer++;
      end
    end else begin
      miss($sformatf("stream: word 0x%016h outside a record", word));
    end
  endfunction

  function automatic void take_word(input logic [63:0] word, input longint moved_at);
    parse_word(word);
    compare_word(word);
    note_record(word, moved_at);
    if (word[63:60] == 4'd1 && record_pointer < record_total)
      header_at[record_pointer] = moved_at;
    if (figure_run)
      time_symbol(word, moved_at);
    words_received++;
    if (word[63:60] == 4'd3)
      dump_words_received++;
    if (pressure_run)
      pressure_steps(moved_at);
  endfunction

  // Records as they arrive
  // These serve the checks that do not depend on the model's words.
  localparam int MAX_RECORDS = MAX_WORDS / 7;

  int          received = 0;
  int          received_field = 0;
  logic [63:0] received_header [0:MAX_RECORDS-1];
  int          received_tau [0:MAX_RECORDS-1];
  int          received_phase [0:MAX_RECORDS-1];
  logic [47:0] received_error [0:MAX_RECORDS-1];
  logic [47:0] received_reference [0:MAX_RECORDS-1];
  longint      received_at [0:MAX_RECORDS-1];
  longint      received_end [0:MAX_RECORDS-1];
  int          dumps_received = 0;
  longint      dump_moved [0:MAX_WORDS-1];

  // measurement flags against the lengths armed
  int measure_length = 0;
  int measure_next = 0;
  int measure_count = 0;
  int dump_due = 0;

  function automatic void restart_records();
    received = 0;
    received_field = 0;
    dumps_received = 0;
    measure_length = 0;
    measure_next = 0;
    measure_count = 0;
    dump_due = 0;
    arm_length.delete();
    arm_issued.delete();
    arm_taken.delete();
  endfunction

  function automatic void note_record(input logic [63:0] word, input longint moved_at);
    if (word[63:60] == 4'd1 && received < MAX_RECORDS) begin
      received_header[received] = word;
      received_at[received] = moved_at;
      received_field = 1;
      if (!drops_allowed)
        check_measurement_flags(word);
    end else if (word[63:60] == 4'd2 && received_field != 0 && received < MAX_RECORDS) begin
      case (word[59:56])
        4'd1: begin
          received_tau[received] = int'($signed(word[47:32]));
          received_phase[received] = int'($signed(word[15:0]));
        end
        4'd2: received_error[received] = word[47:0];
        4'd3: received_reference[received] = word[47:0];
        default: ;
      endcase
      if (word[59:56] == 4'd6) begin
        received_end[received] = moved_at;
        received++;
        received_field = 0;
      end
    end else if (word[63:60] == 4'd3) begin
      dump_moved[dumps_received] = moved_at;
      dumps_received++;
      if (!drops_allowed) begin
        if (dump_due == 0)
          miss($sformatf("dump word 0x%016h arrived with no measurement's dump due", word));
        else
          dump_due--;
      end
    end
  endfunction

  function automatic void check_measurement_flags(input logic [63:0] header);
    int index;
    int number;
    index = int'(header[9:0]);
    number = int'(header[47:32]);
    if (!header[19])
      return;
    if (header[18]) begin
      measure_count++;
      measure_next = 0;
      if (arm_length.size() < measure_count) begin
        miss($sformatf("the record of symbol %0d begins measurement %0d, which no APPLY.start armed", number,
                       measure_count));
        measure_length = 1024;
      end else begin
        measure_length = arm_length[measure_count - 1];
      end
    end
    if (index != measure_next || index >= measure_length)
      miss($sformatf("the record of symbol %0d has index %0d in measurement %0d, armed with MEAS_LEN %0d; %0d was due",
                     number, index, measure_count, measure_length, measure_next));
    if (header[17] != (index == measure_length - 1))
      miss($sformatf("the record of symbol %0d, index %0d of measurement %0d (MEAS_LEN %0d), has last flag %0d",
                     number, index, measure_count, measure_length, header[17]));
    measure_next = index + 1;
    if (header[17])
      dump_due += 300;
  endfunction

  // Back-pressure run. After two records res_ready stays low for three and a half symbol periods, so
  // that two records fill the FIFO and the next is dropped. From the first dump word it is high one
  // cycle in eight, with a stall in the dump long enough for the next record to pass the waiting dump.
  function automatic void pressure_steps(input longint moved_at);
    if (words_received == 14) begin
      stall_until = moved_at + 7 * SYMBOL_PERIOD / 2;
      $display("res_ready low for %0d cycles from cycle %0d", 7 * SYMBOL_PERIOD / 2, moved_at);
    end
    if (dump_words_received == 1 && !one_in_eight) begin
      one_in_eight = 1'b1;
      $display("res_ready high one cycle in eight from cycle %0d", moved_at);
    end
    if (dump_words_received == 40 && !dump_stall) begin
      dump_stall = 1'b1;
      stall_until = moved_at + 6000;
      $display("res_ready low for 6000 cycles in the dump from cycle %0d", moved_at);
    end
    if (dump_words_received == 300 && one_in_eight) begin
      one_in_eight = 1'b0;
      $display("res_ready high from cycle %0d", moved_at);
    end
  endfunction

  initial begin
    res_ready = 1'b1;
    forever begin
      align_clk();
      if (clk_cycle < stall_until)
        res_ready = 1'b0;
      else if (one_in_eight)
        res_ready = (clk_cycle % 8 == 0);
      else
        res_ready = 1'b1;
    end
  end

  // dump values of the last dump in the expected stream, and whether a measurement ran after it
  logic [31:0] dump_value [0:299];
  bit          accum_final = 1'b0;

  function automatic void find_dumps();
    int last;
    last = -1;
    dump_first = -1;
    for (int number = 0; number < expect_count; number++)
      if (expect_mem[number][63:60] == 4'd3) begin
        if (dump_first < 0)
          dump_first = number;
        last = number;
      end
    accum_final = 1'b0;
    if (last >= 299) begin
      accum_final = 1'b1;
      for (int subcarrier = 0; subcarrier < 300; subcarrier++)
        dump_value[subcarrier] = expect_mem[last - 299 + subcarrier][31:0];
      for (int number = last + 1; number < expect_count; number++)
        if (expect_mem[number][63:60] == 4'd1 && expect_mem[number][19])
          accum_final = 1'b0;
    end
  endfunction

  // end of a case
  task automatic wait_stream_end();
    longint limit;
    limit = clk_cycle + 6 * SYMBOL_PERIOD + 3000;
    while (!stream_complete() && clk_cycle < limit)
      align_clk();
    repeat (1000)
      align_clk();
  endtask

  task automatic end_checks();
    logic [31:0] data;
    if (!stream_complete())
      miss($sformatf("stream: %0d of %0d records and %0d of %0d dump words arrived", record_pointer, record_total,
                     dump_pointer, dump_total));
    apb_read_check(DROPPED_ADDR, records_dropped, "DROPPED");
    read_status(data);
    if (data[0])
      miss("STATUS.pending is still set at the end");
    if (data[1])
      miss("STATUS says the core is in reset at the end");
    if (data[5])
      miss("STATUS says a dump is still running at the end");
    if (data[7])
      miss("STATUS reports a symbol overrun");
    if (record_total > 0 && data[2] !== expect_mem[record_start[record_total - 1]][16])
      miss($sformatf("STATUS.estimate_valid is %0d at the end", data[2]));
    for (int word = 300; word < 450; word += 7)
      if (channel_known[word])
        apb_read_check(CHANNEL_BASE + 14'(4 * word), channel_image[word], "weight");
    if (accum_final)
      for (int subcarrier = 0; subcarrier < 300; subcarrier += 13)
        apb_read_check(ACCUM_BASE + 14'(4 * subcarrier), dump_value[subcarrier], "accumulator after its dump");
    if (figure_run) begin
      apb_read_check(SYMBOLS_ADDR, record_total & 32'hFFFF, "SYMBOLS");
      $display("symbol latency measured on %0d records", latency_records);
      $display("FIGURE symbol_cycles %0d", latency_most);
      $display("the longest is that of symbol %0d", latency_symbol);
      if (latency_records == 0)
        miss("no record could be timed");
      if (latency_most > SYMBOL_BUDGET)
        miss($sformatf("symbol %0d took %0d cycles from its last sample to its record, over the %0d allowed",
                       latency_symbol, latency_most, SYMBOL_BUDGET));
      check_moved_pair();
    end
  endtask

  // register map
  task automatic check_reset_values(input string what);
    apb_read_check(ID_ADDR, ID_VALUE, what);
    for (int index = 1; index < 30; index++)
      if (is_config(index))
        apb_read_check({7'd0, index[4:0], 2'b00}, reset_value(index), what);
    apb_read_check(APPLY_ADDR, 32'h0, what);
    apb_read_check(STATUS_ADDR, 32'h0, what);
    apb_read_check(DROPPED_ADDR, 32'h0, what);
    apb_read_check(SYMBOLS_ADDR, 32'h0, what);
  endtask

  task automatic check_register_map();
    logic [31:0] patterns [0:2];
    logic [31:0] status;
    logic [13:0] address;
    logic [13:0] holes [0:7];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h5A5A_5A5A;
    patterns[2] = 32'hA5A5_A5A5;
    holes[0] = 14'h030;
    holes[1] = 14'h034;
    holes[2] = 14'h03C;
    holes[3] = 14'h078;
    holes[4] = 14'h07C;
    holes[5] = 14'h100;
    holes[6] = 14'h800;
    holes[7] = 14'hFFC;
    check_reset_values("reset value");

    // APPLY with neither bit, then APPLY while pending
    apb_write(APPLY_ADDR, 32'h0, 1'b0);
    read_status(status);
    if (status[0])
      miss("an APPLY with neither bit set made the shadow pending");
    apb_write(APPLY_ADDR, 32'h1, 1'b0);
    apb_write(APPLY_ADDR, 32'h1, 1'b1);
    wait_apply_taken();

    // read back
    for (int index = 1; index < 30; index++)
      if (is_config(index))
        for (int pattern = 0; pattern < 3; pattern++) begin
          address = {7'd0, index[4:0], 2'b00};
          apb_write(address, patterns[pattern], 1'b0);
          apb_read_check(address, read_after_write(index, patterns[pattern]), "read back");
        end
    apb_write(WINDOW_ADDR, 32'd16, 1'b0);
    apb_read_check(WINDOW_ADDR, 32'd16, "read back");
    apb_write(NCO_STEP_ADDR | 14'h3, 32'h0123_4567, 1'b0);
    apb_read_check(NCO_STEP_ADDR, 32'h0123_4567, "address bits 1:0 ignored");

    // read-only registers and holes
    apb_write(ID_ADDR, 32'h0, 1'b0);
    apb_read_check(ID_ADDR, ID_VALUE, "ID after a write");
    apb_write(DROPPED_ADDR, 32'hFFFF, 1'b0);
    apb_read_check(DROPPED_ADDR, 32'h0, "DROPPED after a write");
    apb_write(SYMBOLS_ADDR, 32'hFFFF, 1'b0);
    apb_read_check(SYMBOLS_ADDR, 32'h0, "SYMBOLS after a write");
    for (int hole = 0; hole < 8; hole++) begin
      apb_write(holes[hole], 32'hFFFF_FFFF, 1'b0);
      apb_read_check(holes[hole], 32'h0, "undefined offset");
    end

    // memories, with the word number taken mod 512
    apb_write(CHANNEL_BASE + 14'(4 * 470), 32'h1357_9BDF, 1'b0);
    apb_read_check(CHANNEL_BASE + 14'(4 * 470), 32'h1357_9BDF, "channel memory");
    apb_read_check(CHANNEL_BASE + 14'(4 * (512 + 470)), 32'h1357_9BDF, "channel memory word 982");
    apb_write(ACCUM_BASE + 14'(4 * 400) + 14'd2, 32'h2468_ACE0, 1'b0);
    apb_read_check(ACCUM_BASE + 14'(4 * 400), 32'h2468_ACE0, "accumulator memory");
    apb_write(CHANNEL_BASE + 14'(4 * (512 + 471)), 32'h0F0F_0F0F, 1'b0);
    apb_read_check(CHANNEL_BASE + 14'(4 * 471), 32'h0F0F_0F0F, "channel memory word 983");

    // presetn alone returns every register to its reset value
    pulse_presetn();
    check_reset_values("reset value after presetn");
  endtask

  task automatic pulse_presetn();
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (5)
      @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (20)
      @(posedge pclk);
    #1;
    apb_lock = 1'b0;
    clear_registers_image();
  endtask

  function automatic void clear_registers_image();
    for (int index = 0; index < 32; index++)
      register_image[index] = reset_value(index);
  endfunction

  // memory traffic through every pass of the case
  bit traffic_on = 1'b0;
  int traffic_count = 0;

  task automatic memory_traffic();
    logic [31:0] data;
    int word;
    int step;
    step = 0;
    while (traffic_on) begin
      case (step % 7)
        0: begin
          word = 300 + $urandom_range(0, 149);
          apb_read(CHANNEL_BASE + 14'(4 * word), data, 1'b0);
          if (channel_known[word] && data !== channel_image[word])
            miss($sformatf("weight %0d reads 0x%08h, expected 0x%08h", word, data, channel_image[word]));
        end
        1: begin
          word = 451 + $urandom_range(0, 60);
          apb_write(CHANNEL_BASE + 14'(4 * word), $urandom, 1'b0);
        end
        2: begin
          word = 451 + $urandom_range(0, 60);
          apb_read(CHANNEL_BASE + 14'(4 * word), data, 1'b0);
          if (channel_known[word] && data !== channel_image[word])
            miss($sformatf("channel word %0d reads 0x%08h, expected 0x%08h", word, data, channel_image[word]));
        end
        3: begin
          word = $urandom_range(0, 299);
          apb_read(ACCUM_BASE + 14'(4 * word), data, 1'b0);
        end
        4: begin
          word = 300 + $urandom_range(0, 211);
          apb_write(ACCUM_BASE + 14'(4 * word), $urandom, 1'b0);
        end
        5: begin
          word = 300 + $urandom_range(0, 211);
          apb_read(ACCUM_BASE + 14'(4 * word), data, 1'b0);
          if (accum_known[word] && data !== accum_image[word])
            miss($sformatf("accumulator word %0d reads 0x%08h, expected 0x%08h", word, data, accum_image[word]));
        end
        default: begin
          // a weight written again with its own value, while the passes read it
          word = 300 + $urandom_range(0, 149);
          if (channel_known[word])
            apb_write(CHANNEL_BASE + 14'(4 * word), channel_image[word], 1'b0);
          else
            apb_read(CHANNEL_BASE + 14'(4 * word), data, 1'b0);
        end
      endcase
      step++;
      traffic_count++;
      repeat ($urandom_range(0, 12))
        @(posedge pclk);
    end
  endtask

  // memory reads while the dump is stalled
  task automatic reads_in_stalled_dump();
    int subcarrier;
    wait (dump_stall);
    for (int read = 0; read < 8; read++) begin
      subcarrier = $urandom_range(0, 299);
      apb_read_check(ACCUM_BASE + 14'(4 * subcarrier), expect_mem[dump_first + subcarrier][31:0],
                     "accumulator during a stalled dump");
    end
    if (clk_cycle >= stall_until)
      miss("the dump stall ended before its memory reads did");
  endtask

  // core reset alone, in mid-traffic
  bit release_due = 1'b0;

  task automatic core_reset_side();
    logic [31:0] data;
    bit error;
    int waited;
    apb_write(CHANNEL_BASE + 14'(4 * 460), 32'h1234_5678, 1'b0);
    fork
      apb_access(1'b0, CHANNEL_BASE + 14'(4 * 461), 32'h0, data, error, waited);
      begin
        wait (apb_psel && apb_penable);
        rst_n = 1'b0;
      end
    join
    if (!error)
      miss("a memory access in flight when rst_n fell completed without pslverr");
    repeat (10)
      @(posedge pclk);
    read_status(data);
    if (!data[1])
      miss("STATUS does not say the core is in reset");
    if (data[7:2] != 6'd0)
      miss($sformatf("STATUS bits 7:2 read 0x%02h in core reset", data[7:2]));
    apb_read_check(DROPPED_ADDR, 32'h0, "DROPPED in core reset");
    apb_read_check(SYMBOLS_ADDR, 32'h0, "SYMBOLS in core reset");
    apb_read_check(ID_ADDR, ID_VALUE, "ID in core reset");
    apb_write(FRAME_ADDR, 32'h0002_ABCD, 1'b0);
    apb_read_check(FRAME_ADDR, 32'h0002_ABCD, "register in core reset");
    apb_write(CHANNEL_BASE + 14'(4 * 460), 32'hDEAD_0001, 1'b1);
    apb_read(CHANNEL_BASE + 14'(4 * 460), data, 1'b1);
    apb_read(ACCUM_BASE + 14'(4 * 400), data, 1'b1);
    apb_write(APPLY_ADDR, 32'h3, 1'b1);
    read_status(data);
    if (data[0])
      miss("an APPLY in core reset made the shadow pending");
    repeat (400)
      @(posedge pclk);
    release_due = 1'b1;
  endtask

  task automatic core_reset_run();
    int reset_at;
    int number;
    reset_at = sample_count / 3;
    if (write_count > 0 && int'(write_mem[write_count - 1][71:48]) >= reset_at)
      reset_at = int'(write_mem[write_count - 1][71:48]) + 1;
    play(0, reset_at);
    fork
      core_reset_side();
    join_none
    number = reset_at;
    while (!release_due) begin
      if (number < sample_count) begin
        send_sample(number);
        number++;
      end else begin
        align_clk();
      end
    end
    $display("core reset over samples %0d to %0d", reset_at, number);

    // The sample in the first cycle after the release carries a frame strobe. The grid is stopped, so it
    // must be ignored, and the rerun below must match the model from its own first frame.
    restart_compare();
    align_clk();
    rst_n = 1'b1;
    smp_i = sample_mem[0][15:0];
    smp_q = sample_mem[0][31:16];
    smp_frame = 1'b1;
    smp_valid = 1'b1;
    align_clk();
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    samples_sent = 0;
    repeat (100)
      align_clk();
    apb_read_check(CHANNEL_BASE + 14'(4 * 460), 32'h1234_5678, "memory word after a write in core reset");

    // rerun the case from its start after putting back the reset values
    for (int index = 1; index < 30; index++)
      if (is_config(index))
        apb_write({7'd0, index[4:0], 2'b00}, reset_value(index), 1'b0);
    write_next = 0;
    fork
      presetn_side(sample_count / 2);
    join_none
    play(0, sample_count);
    while (write_next < write_count) begin
      case_write(write_next);
      write_next++;
    end
  endtask

  // presetn alone, in mid-traffic, with an access in its first cycle after the release
  task automatic presetn_side(input int at_sample);
    logic [31:0] data;
    bit error;
    int waited;
    wait (samples_sent >= at_sample && write_next >= write_count);
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (5)
      @(posedge pclk);
    #1;
    presetn = 1'b1;
    // The slave may hold pready low until its own synchronized reset ends, since no port accepts a
    // transfer while the logic behind it is in reset. The write must then complete without error.
    apb_cycle(1'b1, FRAME_ADDR, 32'h0001_5A5A, data, error, waited);
    if (error || waited > 8)
      miss($sformatf("the write in the first pclk cycle after presetn gave pslverr %0d after %0d wait cycles", error,
                     waited));
    apb_lock = 1'b0;
    apb_read_check(FRAME_ADDR, 32'h0001_5A5A, "write in the first cycle after presetn");
    apb_read_check(CTRL_ADDR, 32'h0, "CTRL after presetn");
    apb_read_check(WINDOW_ADDR, 32'd8, "WINDOW after presetn");
    apb_read_check(REF_ADDR, 32'h5503, "REF after presetn");
    repeat (20)
      @(posedge pclk);
    read_status(data);
    if (data[0] || !data[6])
      miss($sformatf("STATUS after presetn alone is 0x%08h: not pending, grid running expected", data));
    $display("presetn alone at sample %0d", samples_sent);
  endtask

  // Accumulator writes in data passes
  // A data symbol's record leaves a fixed number of cycles after its last sample, which the first data
  // record shows. Its data pass ends 6 cycles before the record's header moves and starts 948 cycles
  // earlier, so a write issued 600 cycles before the end meets the pass wherever the crossing puts it.
  localparam int HEADER_DELAY = 6;
  localparam int MID_PASS = 600;
  localparam int FREE_WAIT_MOST = 20;
  localparam logic [31:0] ACCUM_FULL = 32'hFFFF_FFFF;

  bit hold_writes_done = 1'b0;
  int target_records [$];
  int written_words [$];

  function automatic int record_last_sample(input int record);
    logic [63:0] header;
    int position;
    header = expect_mem[record_start[record]];
    position = int'(header[31:27]) * 7 + int'(header[26:24]);
    record_last_sample = grid_start + frame_offset + (position / 7) * 7680 + 1104 + 1096 * (position % 7) - 1;
    if (grid_known)
      record_last_sample = grid_last(record);
  endfunction

  function automatic void expect_accumulator(input int subcarrier, input logic [31:0] value);
    expect_mem[dump_at[dump_total - 300 + subcarrier]][31:0] = value;
    dump_value[subcarrier] = value;
    foreach (written_words[number])
      if (written_words[number] == subcarrier)
        return;
    written_words.push_back(subcarrier);
  endfunction

  // Issue times of the writes at a pass's end, in core cycles from its done pulse. The crossing adds 4 to
  // 6 cycles with the clock phase, so on the case workload these requests reach the core 4 and 1 cycles
  // before the done pulse, with it, and 1 and 3 cycles after it, the first cycle after the pass among them.
  function automatic int boundary_lead(input int number);
    case (number % 5)
      0: boundary_lead = -8;
      1: boundary_lead = -6;
      2: boundary_lead = -5;
      3: boundary_lead = -4;
      default: boundary_lead = -2;
    endcase
  endfunction

  task automatic accumulator_setup();
    for (int word = 300; word < 340; word++)
      apb_write(ACCUM_BASE + 14'(4 * word), 32'hA000_0000 | 32'(word), 1'b0);
  endtask

  task automatic read_beside(input int word);
    logic [31:0] data;
    bit error;
    int waited;
    apb_access(1'b0, ACCUM_BASE + 14'(4 * word), 32'h0, data, error, waited);
    if (error || data !== accum_image[word])
      miss($sformatf("accumulator word %0d read in a data pass gives 0x%08h, pslverr %0d, expected 0x%08h", word,
                     data, error, accum_image[word]));
    if (waited > FREE_WAIT_MOST)
      miss($sformatf("accumulator read in a data pass waited %0d pclk cycles", waited));
  endtask

  task automatic writes_in_data_passes();
    logic [63:0] header;
    logic [31:0] value;
    int timing_record;
    int record;
    int word;
    int boundary;
    bit last;
    bit mid_pass;
    string timing;
    longint latency;
    longint pass_end;
    longint done_at;

    timing_record = -1;
    for (int number = 0; number < record_total; number++) begin
      header = expect_mem[record_start[number]];
      if (header[21:20] == 2'd1) begin
        if (timing_record < 0)
          timing_record = number;
        else if (header[19])
          target_records.push_back(number);
      end
    end
    if (timing_record < 0 || target_records.size() == 0 || dump_total < 300) begin
      miss("the case has no measured data symbol or no dump for the accumulator writes");
      hold_writes_done = 1'b1;
      return;
    end

    wait (record_pointer > timing_record);
    latency = header_at[timing_record] - sample_edge[record_last_sample(timing_record)];
    $display("data symbol records leave %0d cycles after their last sample", latency);

    boundary = 0;
    foreach (target_records[t]) begin
      record = target_records[t];
      header = expect_mem[record_start[record]];
      last = header[17];
      mid_pass = last || t == 0;
      word = (mid_pass && !last) ? 299 - 3 * t : 299;
      value = 32'h5A00_0000 | (32'(record) << 16) | 32'(word);
      wait (samples_sent > record_last_sample(record));
      pass_end = sample_edge[record_last_sample(record)] + latency - HEADER_DELAY;

      // a read beside, the write, and a read right after
      timing = mid_pass ? "in the pass" : "at the pass end";
      if (mid_pass) begin
        wait (clk_cycle >= pass_end - MID_PASS);
        read_beside(300 + t);
        apb_write(ACCUM_BASE + 14'(4 * word), value, 1'b0);
        done_at = clk_cycle;
        apb_read_check(ACCUM_BASE + 14'(4 * word), value, "accumulator word written in a data pass");
      end else begin
        wait (clk_cycle >= pass_end + boundary_lead(boundary));
        boundary++;
        apb_write(ACCUM_BASE + 14'(4 * word), value, 1'b0);
        done_at = clk_cycle;
        apb_read_check(ACCUM_BASE + 14'(4 * word), value, "accumulator word written as a data pass ends");
      end
      if (last)
        expect_accumulator(word, value);

      // the word once the pass's record has left
      wait (record_pointer > record);
      apb_read_check(ACCUM_BASE + 14'(4 * word), value, "accumulator word after the record of its write's pass");
      if (header_at[record] - HEADER_DELAY != pass_end)
        miss($sformatf("record %0d left at cycle %0d, not %0d: its write may have missed the data pass", record,
                       header_at[record], pass_end + HEADER_DELAY));
      if (mid_pass && done_at < pass_end)
        miss($sformatf("accumulator write to word %0d completed at cycle %0d, in the data pass ending at %0d", word,
                       done_at, pass_end));
      $display("record %0d: write to word %0d %s, completed %0d cycles from the pass end", record, word, timing,
               done_at - pass_end);

      // Later passes add to the word, so it is filled to saturate, except after the last pass.
      if (!last) begin
        apb_write(ACCUM_BASE + 14'(4 * word), ACCUM_FULL, 1'b0);
        expect_accumulator(word, ACCUM_FULL);
      end
    end
    hold_writes_done = 1'b1;
  endtask

  // resets under a waiting accumulator write
  bit more_samples = 1'b0;

  task automatic samples_after_case();
    int number;
    number = grid_start + frame_offset;
    while (more_samples) begin
      smp_i = sample_mem[number][15:0];
      smp_q = sample_mem[number][31:16];
      smp_valid = 1'b1;
      align_clk();
      smp_valid = 1'b0;
      repeat (4)
        align_clk();
      number = (number + 1 < sample_count) ? number + 1 : grid_start + frame_offset;
    end
  endtask

  // Writes value + 1, value + 2 and so on to one word until a write still waits after 40 pclk cycles,
  // far beyond a free access. That write is left in its access phase with the bus locked.
  task automatic start_held_write(input int word, inout logic [31:0] value, output bit held);
    longint deadline;
    int waited;
    held = 1'b0;
    deadline = clk_cycle + 3 * SYMBOL_PERIOD;
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
    while (!held && clk_cycle < deadline) begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = ACCUM_BASE + 14'(4 * word);
      apb_pwdata = value + 1;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      waited = 0;
      while (!apb_pready && waited < 40) begin
        @(posedge pclk);
        #1;
        waited++;
      end
      if (!apb_pready) begin
        held = 1'b1;
      end else begin
        if (apb_pslverr)
          miss($sformatf("accumulator write to word %0d gave pslverr", word));
        value = value + 1;
        @(posedge pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
    if (!held) begin
      apb_lock = 1'b0;
      miss($sformatf("no write to accumulator word %0d waited for a data pass in three symbol periods", word));
    end
  endtask

  task automatic resets_in_held_writes();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] status;
    bit held;
    bit error;
    int waited;
    int polls;

    // Samples go on after the case, unjudged, so that the grid keeps making data passes.
    judging = 1'b0;
    more_samples = 1'b1;
    fork
      samples_after_case();
    join_none

    // presetn: the core keeps the write and the word takes it at the end of the pass
    value = 32'hC0DE_1000;
    apb_write(ACCUM_BASE + 14'(4 * 451), value, 1'b0);
    start_held_write(451, value, held);
    if (held) begin
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (5)
        @(posedge pclk);
      #1;
      presetn = 1'b1;
      repeat (8)
        @(posedge pclk);
      #1;
      apb_lock = 1'b0;
      clear_registers_image();

      // The read waits in the crossing behind the held write.
      apb_access(1'b0, ACCUM_BASE + 14'(4 * 451), 32'h0, data, error, waited);
      if (error || data !== value + 1)
        miss($sformatf("accumulator word 451 reads 0x%08h, pslverr %0d, after presetn fell under its write of 0x%08h",
                       data, error, value + 1));
      $display("presetn fell under a waiting accumulator write, the read after it waited %0d pclk cycles", waited);
    end

    // rst_n: pslverr, and no effect, since the pass has hundreds of cycles left
    value = 32'hC0DE_0000;
    apb_write(ACCUM_BASE + 14'(4 * 450), value, 1'b0);
    start_held_write(450, value, held);
    if (held) begin
      rst_n = 1'b0;
      waited = 0;
      while (!apb_pready && waited < 40) begin
        @(posedge pclk);
        #1;
        waited++;
      end
      if (!apb_pready || !apb_pslverr)
        miss($sformatf("an accumulator write waiting when rst_n fell: pready %0d, pslverr %0d", apb_pready,
                       apb_pslverr));
      @(posedge pclk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_lock = 1'b0;
      $display("rst_n fell under a waiting accumulator write");
    end
    more_samples = 1'b0;
    if (!held)
      return;

    // release, then memory accesses once STATUS no longer shows the core in reset
    repeat (10)
      @(posedge pclk);
    align_clk();
    rst_n = 1'b1;
    polls = 0;
    read_status(status);
    while (status[1] && polls < 50) begin
      polls++;
      read_status(status);
    end
    apb_read_check(ACCUM_BASE + 14'(4 * 450), value, "accumulator word whose write rst_n cut off");

    // the grid is stopped, so a write no longer waits
    apb_access(1'b1, ACCUM_BASE + 14'(4 * 299), 32'h0F1E_2D3C, data, error, waited);
    if (error || waited > FREE_WAIT_MOST)
      miss($sformatf("accumulator write after the core reset: pslverr %0d after %0d wait cycles", error, waited));
    apb_read_check(ACCUM_BASE + 14'(4 * 299), 32'h0F1E_2D3C, "accumulator word written after the core reset");
  endtask

  // Grid positions
  // Samples from a grid's first CP start to the CP start of its symbol number, without moves.
  function automatic int symbol_start(input int number);
    symbol_start = (number / 7) * 7680 + ((number % 7 == 0) ? 0 : 1104 + 1096 * (number % 7 - 1));
  endfunction

  function automatic int symbol_end(input int number);
    symbol_end = symbol_start(number) + ((number % 7 == 0) ? 80 : 72) + 1023;
  endfunction

  // Grids of a case, from its writes: the strobe that starts each, its FRAME.offset and the sample at
  // which it stops (sample_count while it runs to the end).
  localparam int MAX_GRIDS = 8;

  int grid_total = 0;
  bit grid_tracks = 1'b0;
  int grid_strobe [0:MAX_GRIDS-1];
  int grid_offset [0:MAX_GRIDS-1];
  int grid_stop [0:MAX_GRIDS-1];

  function automatic void find_grids();
    logic [31:0] ctrl;
    logic [31:0] frame;
    int at;
    int boundary;
    bit running;
    ctrl = 32'h0;
    frame = 32'h0;
    running = 1'b0;
    grid_total = 0;
    grid_tracks = 1'b0;
    for (int number = 0; number < write_count; number++) begin
      at = int'(write_mem[number][71:48]);
      if (write_mem[number][45:32] == CTRL_ADDR)
        ctrl = write_mem[number][31:0];
      if (write_mem[number][45:32] == FRAME_ADDR)
        frame = write_mem[number][31:0];
      if (write_mem[number][45:32] == APPLY_ADDR && write_mem[number][1:0] != 2'b00) begin
        if (ctrl[0] && !running && grid_total < MAX_GRIDS) begin
          for (int sample = at; sample < sample_count; sample++)
            if (sample_mem[sample][32]) begin
              grid_strobe[grid_total] = sample;
              grid_offset[grid_total] = int'(frame[17:0]);
              grid_stop[grid_total] = sample_count;
              if (grid_total == 0)
                grid_tracks = ctrl[2];
              grid_total++;
              running = 1'b1;
              break;
            end
        end else if (!ctrl[0] && running) begin
          for (int symbol = 0; symbol < 1000; symbol++) begin
            boundary = grid_strobe[grid_total - 1] + grid_offset[grid_total - 1] + symbol_start(symbol);
            if (boundary >= at) begin
              grid_stop[grid_total - 1] = boundary;
              break;
            end
          end
          running = 1'b0;
        end
      end
    end
  endfunction

  // Record numbers restart at every grid start, and the cases let a grid's last record leave before
  // the next grid starts.
  int received_grid [0:MAX_RECORDS-1];

  function automatic void assign_grids();
    int grid;
    grid = 0;
    for (int record = 0; record < received; record++) begin
      if (record > 0 && received_header[record][47:32] <= received_header[record - 1][47:32])
        grid++;
      received_grid[record] = grid;
    end
  endfunction

  function automatic int record_sample(input int record, input bit last);
    int grid;
    int number;
    grid = received_grid[record];
    number = int'(received_header[record][47:32]);
    record_sample = grid_strobe[grid] + grid_offset[grid] + (last ? symbol_end(number) : symbol_start(number));
  endfunction

  // STATUS and SYMBOLS through the status crossing
  // A value may be read up to STATUS_LAG core cycles after the event that set it, and FRONT_LAG covers
  // the front end's pipeline from a sample's port edge to the capture.
  localparam int STATUS_LAG = 48;
  localparam int FRONT_LAG = 8;
  localparam longint NEVER = 64'h0FFF_FFFF_FFFF_FFFF;

  bit          polling = 1'b0;
  longint      status_at [$];
  logic [7:0]  status_seen [$];
  longint      symbols_at [$];
  logic [15:0] symbols_seen [$];

  task automatic control_polls();
    logic [31:0] data;
    status_at.delete();
    status_seen.delete();
    symbols_at.delete();
    symbols_seen.delete();
    while (polling) begin
      apb_read(STATUS_ADDR, data, 1'b0);
      status_at.push_back(clk_cycle);
      status_seen.push_back(data[7:0]);
      // two edges apart, so that a waiting case write takes the bus first
      repeat (2)
        @(posedge pclk);
      apb_read(SYMBOLS_ADDR, data, 1'b0);
      symbols_at.push_back(clk_cycle);
      symbols_seen.push_back(data[15:0]);
      repeat (2)
        @(posedge pclk);
    end
  endtask

  // One span per measurement and STATUS bit: the bit rises somewhere in [rise_low, rise_high] and falls
  // in [fall_low, fall_high], each seen up to STATUS_LAG later.
  longint span_rise_low [$];
  longint span_rise_high [$];
  longint span_fall_low [$];
  longint span_fall_high [$];

  function automatic void add_span(input longint rise_low, input longint rise_high, input longint fall_low,
                                   input longint fall_high);
    span_rise_low.push_back(rise_low);
    span_rise_high.push_back(rise_high);
    span_fall_low.push_back(fall_low);
    span_fall_high.push_back(fall_high);
  endfunction

  function automatic void clear_spans();
    span_rise_low.delete();
    span_rise_high.delete();
    span_fall_low.delete();
    span_fall_high.delete();
  endfunction

  // Reads that disagree are reported once per stretch.
  function automatic void judge_status_bit(input int position, input string name);
    int expected;
    int wrong_first;
    int wrong_count;
    bit sure;
    longint time_read;
    wrong_first = -1;
    wrong_count = 0;
    for (int read = 0; read <= status_at.size(); read++) begin
      sure = 1'b0;
      expected = 0;
      if (read < status_at.size()) begin
        time_read = status_at[read];
        sure = 1'b1;
        foreach (span_rise_low[span]) begin
          if ((time_read >= span_rise_low[span] && time_read < span_rise_high[span] + STATUS_LAG)
              || (time_read >= span_fall_low[span] && time_read < span_fall_high[span] + STATUS_LAG))
            sure = 1'b0;
          else if (time_read >= span_rise_high[span] + STATUS_LAG && time_read < span_fall_low[span])
            expected = 1;
        end
      end
      if (sure && int'(status_seen[read][position]) != expected) begin
        if (wrong_count == 0)
          wrong_first = read;
        wrong_count++;
      end else if (wrong_count > 0) begin
        miss($sformatf("STATUS reads 0x%02h at cycle %0d: %s %0d, expected %0d, in %0d reads to cycle %0d",
                       status_seen[wrong_first], status_at[wrong_first], name, status_seen[wrong_first][position],
                       1 - int'(status_seen[wrong_first][position]), wrong_count, status_at[read - 1]));
        wrong_count = 0;
      end
    end
  endfunction

  function automatic void show_status_changes();
    logic [2:0] shown;
    shown = 3'b000;
    foreach (status_seen[read])
      if (status_seen[read][5:3] != shown) begin
        shown = status_seen[read][5:3];
        $display("STATUS dump, running, armed = %b from cycle %0d", shown, status_at[read]);
      end
  endfunction

  function automatic void judge_status();
    int arm;
    int dump_block;
    int last_of_grid;
    longint first_start;
    longint running_end_low;
    longint running_end_high;
    longint dump_start;
    longint dump_end;

    // armed: from the APPLY.start to the first symbol's capture start
    clear_spans();
    arm = 0;
    for (int record = 0; record < received; record++)
      if (received_header[record][19] && received_header[record][18]) begin
        if (arm < arm_issued.size()) begin
          first_start = sample_edge[record_sample(record, 1'b0)];
          add_span(arm_issued[arm], arm_taken[arm], first_start, first_start + FRONT_LAG);
          $display("measurement %0d: armed at cycle %0d, taken by cycle %0d, first symbol %0d starts at cycle %0d",
                   arm + 1, arm_issued[arm], arm_taken[arm], received_header[record][47:32], first_start);
        end
        arm++;
      end
    while (arm < arm_issued.size()) begin
      add_span(arm_issued[arm], arm_taken[arm], NEVER, NEVER);
      arm++;
    end
    judge_status_bit(3, "armed");

    // running: from the first symbol's start to the last symbol's record, or to the drop at a grid stop
    clear_spans();
    for (int record = 0; record < received; record++)
      if (received_header[record][19] && received_header[record][18]) begin
        first_start = sample_edge[record_sample(record, 1'b0)];
        running_end_low = NEVER;
        running_end_high = NEVER;
        last_of_grid = record;
        for (int later = record; later < received && received_grid[later] == received_grid[record]
                                 && !(later > record && received_header[later][18]); later++) begin
          last_of_grid = later;
          if (received_header[later][17]) begin
            running_end_low = received_at[later] - 16;
            running_end_high = received_at[later];
            break;
          end
        end
        if (running_end_low == NEVER && grid_stop[received_grid[record]] < samples_sent) begin
          running_end_low = sample_edge[grid_stop[received_grid[record]]] - 16;
          running_end_high = received_end[last_of_grid];
        end
        add_span(first_start, first_start + FRONT_LAG, running_end_low, running_end_high);
      end
    judge_status_bit(4, "running");

    // dump: from the end of the last symbol's capture to its last dump word
    clear_spans();
    dump_block = 0;
    for (int record = 0; record < received; record++)
      if (received_header[record][19] && received_header[record][17]) begin
        dump_start = sample_edge[record_sample(record, 1'b1)];
        dump_end = NEVER;
        if (dumps_received >= 300 * (dump_block + 1))
          dump_end = dump_moved[300 * (dump_block + 1) - 1];
        add_span(dump_start, dump_start + FRONT_LAG, dump_end - 16, dump_end);
        dump_block++;
      end
    judge_status_bit(5, "dump");
  endfunction

  // SYMBOLS counts the records of a grid from its start. While the grid is stopped the count is left open.
  function automatic void judge_symbols();
    int expected;
    int grid;
    int wrong_first;
    int wrong_count;
    int wrong_expected;
    int wrong_grid;
    bit sure;
    longint time_read;
    longint strobe_at;
    wrong_first = -1;
    wrong_count = 0;
    for (int read = 0; read <= symbols_at.size(); read++) begin
      sure = 1'b0;
      expected = 0;
      if (read < symbols_at.size()) begin
        time_read = symbols_at[read];
        sure = 1'b1;
        grid = -1;
        for (int number = 0; number < grid_total; number++)
          if (grid_strobe[number] < samples_sent) begin
            strobe_at = sample_edge[grid_strobe[number]];
            if (time_read >= strobe_at + FRONT_LAG + STATUS_LAG)
              grid = number;
            else if (time_read >= strobe_at)
              sure = 1'b0;
          end
        if (grid >= 0 && grid_stop[grid] < samples_sent && time_read >= sample_edge[grid_stop[grid]])
          sure = 1'b0;
        for (int record = 0; record < received; record++)
          if (received_grid[record] == grid) begin
            if (time_read >= received_end[record] + STATUS_LAG)
              expected++;
            else if (time_read >= received_at[record] - 16)
              sure = 1'b0;
          end
      end
      if (sure && int'(symbols_seen[read]) != expected) begin
        if (wrong_count == 0) begin
          wrong_first = read;
          wrong_expected = expected;
          wrong_grid = grid;
        end
        wrong_count++;
      end else if (wrong_count > 0) begin
        miss($sformatf("SYMBOLS reads %0d at cycle %0d, %0d records into grid %0d, in %0d reads to cycle %0d",
                       symbols_seen[wrong_first], symbols_at[wrong_first], wrong_expected, wrong_grid + 1, wrong_count,
                       symbols_at[read - 1]));
        wrong_count = 0;
      end
    end
  endfunction

  // Timing tracking
  // A data symbol's record leaves a fixed time after its last sample, and the grid moves only at
  // reference symbols, so each data record shows the grid's position since the reference symbol
  // before it. The first data record, before any move, gives that time.
  function automatic int grid_offset_of(input int record, input longint latency);
    int nominal;
    longint last_edge;
    nominal = grid_start + frame_offset + symbol_end(int'(received_header[record][47:32]));
    last_edge = received_at[record] - latency;
    grid_offset_of = 1000;
    for (int offset = -64; offset <= 64; offset++)
      if (nominal + offset >= 0 && nominal + offset < samples_sent
          && sample_edge[nominal + offset] >= last_edge - 2 && sample_edge[nominal + offset] <= last_edge + 2)
        grid_offset_of = offset;
  endfunction

  function automatic int magnitude(input int value);
    magnitude = (value < 0) ? -value : value;
  endfunction

  function automatic void check_tracking();
    int reference_count;
    int calibration;
    int offset;
    int grid_now;
    int reference_record;
    int reference_number;
    int number;
    int tau;
    int previous_distance;
    int distance;
    longint latency;

    calibration = -1;
    for (int record = 0; record < received && calibration < 0; record++)
      if (received_header[record][21:20] == 2'd1 && received_header[record][47:32] < 4)
        calibration = record;
    if (calibration < 0) begin
      miss("tracking: the case has no data record before the first possible move");
      return;
    end
    latency = received_at[calibration] - sample_edge[grid_start + frame_offset
                                                      + symbol_end(int'(received_header[calibration][47:32]))];
    $display("tracking: data records leave %0d cycles after their last sample; the carrier is %0d samples late",
             latency, carrier_timing);

    reference_count = 0;
    grid_now = 0;
    reference_record = -1;
    for (int record = 0; record < received; record++) begin
      number = int'(received_header[record][47:32]);
      if (received_header[record][21:20] != 2'd1) begin
        reference_record = record;
        reference_count++;
        continue;
      end
      offset = grid_offset_of(record, latency);
      if (offset == 1000) begin
        miss($sformatf("tracking: the record of symbol %0d left at cycle %0d, at no sample's fixed latency",
                       number, received_at[record]));
        continue;
      end

      // the first data record after a reference symbol judges that symbol and the move at it
      if (reference_record >= 0 && record == reference_record + 1) begin
        reference_number = int'(received_header[reference_record][47:32]);
        tau = received_tau[reference_record];
        previous_distance = carrier_timing - grid_now;
        distance = carrier_timing - offset;
        $display("tracking: reference symbol %0d moved the grid %0d samples, the carrier stands %0d off, tau %0d",
                 reference_number, offset - grid_now, distance, tau);
        if (magnitude(tau - 16 * distance) > 16)
          miss($sformatf("tracking: symbol %0d reports tau %0d, the carrier %0d samples off, expected %0d to %0d",
                         reference_number, tau, distance, 16 * distance - 16, 16 * distance + 16));
        if (magnitude(distance) > magnitude(previous_distance))
          miss($sformatf("tracking: a move of %0d at symbol %0d takes the carrier from %0d to %0d samples off",
                         offset - grid_now, reference_number, previous_distance, distance));
        if (reference_count > 6 && distance != 0)
          miss($sformatf("tracking: reference symbol %0d, the %0dth, stands %0d samples off the carrier, expected 0",
                         reference_number, reference_count, distance));
      end else if (offset != grid_now) begin
        miss($sformatf("tracking: the grid moved %0d samples at data symbol %0d", offset - grid_now, number));
      end
      grid_now = offset;
    end
  endfunction

  // A grid start makes the estimate invalid until the passes of the grid's first reference symbol, which
  // has no pilot pass and so reports a phase of 0.
  function automatic void check_new_grids();
    bit before_reference;
    int number;
    before_reference = 1'b1;
    for (int record = 0; record < received; record++) begin
      if (record > 0 && received_grid[record] != received_grid[record - 1])
        before_reference = 1'b1;
      if (!before_reference)
        continue;
      number = int'(received_header[record][47:32]);
      if (received_header[record][21:20] < 2'd2) begin
        if (received_header[record][16])
          miss($sformatf("grid %0d: the record of symbol %0d, ahead of its first reference symbol, shows the estimate valid",
                         received_grid[record] + 1, number));
      end else begin
        if (received_phase[record] != 0)
          miss($sformatf("grid %0d: its first reference symbol %0d reports phase %0d, expected 0",
                         received_grid[record] + 1, number, received_phase[record]));
        before_reference = 1'b0;
      end
    end
  endfunction

  // Grid position and readings
  // Data records leave a fixed time after their last sample, so each shows where the grid stands. It
  // must stand where the model's grid does, and every reference symbol must read the carrier within a
  // sample of where it stands against that grid. A symbol without signal must read 0, and where the
  // case has one the grid must not move at all.
  function automatic int grid_offset_at(input int record, input longint latency);
    int nominal;
    longint last_edge;
    nominal = record_sample(record, 1'b1);
    last_edge = received_at[record] - latency;
    grid_offset_at = 1000;
    for (int offset = -64; offset <= 64; offset++)
      if (nominal + offset >= 0 && nominal + offset < samples_sent
          && sample_edge[nominal + offset] >= last_edge - 2 && sample_edge[nominal + offset] <= last_edge + 2)
        grid_offset_at = offset;
  endfunction

  function automatic void check_grid();
    int calibration;
    int number;
    int grid;
    int measured;
    int modelled;
    int shown;
    int expected;
    bit silence;
    longint latency;

    silence = 1'b0;
    calibration = -1;
    for (int record = 0; record < received; record++) begin
      if (grid_mem[record][48])
        silence = 1'b1;
      if (calibration < 0 && received_header[record][21:20] == 2'd1)
        calibration = record;
    end
    if (calibration < 0) begin
      miss("grid: the case has no data record to time");
      return;
    end
    latency = received_at[calibration] - sample_edge[grid_last(calibration)];

    shown = 0;
    grid = 0;
    for (int record = 0; record < received; record++) begin
      number = int'(received_header[record][47:32]);
      modelled = grid_last(record) - record_sample(record, 1'b1);
      if (received_grid[record] != grid) begin
        grid = received_grid[record];
        shown = 0;
      end
      if (modelled != shown) begin
        $display("grid %0d: from symbol %0d the grid stands %0d samples off its nominal position", grid + 1, number,
                 modelled);
        shown = modelled;
      end

      if (received_header[record][21:20] == 2'd1) begin
        measured = grid_offset_at(record, latency);
        if (measured != modelled)
          miss($sformatf("grid %0d: the record of data symbol %0d shows the grid %0d samples off, the model %0d",
                         grid + 1, number, measured, modelled));
        else if (silence && measured != 0)
          miss($sformatf("grid %0d: the grid moved %0d samples by data symbol %0d, where no signal gave a reason",
                         grid + 1, measured, number));
      end

      if (grid_mem[record][48]) begin
        if (received_tau[record] != 0)
          miss($sformatf("grid %0d: symbol %0d carries no signal and reads tau %0d, expected 0", grid + 1, number,
                         received_tau[record]));
      end else if (received_header[record][21:20] >= 2'd2 && !grid_mem[record][50]) begin
        expected = 16 * (grid_carrier(record) - modelled);
        $display("grid %0d: reference symbol %0d reads tau %0d, the carrier stands %0d samples off", grid + 1, number,
                 received_tau[record], grid_carrier(record) - modelled);
        if (magnitude(received_tau[record] - expected) > 16)
          miss($sformatf("grid %0d: reference symbol %0d reads tau %0d, the carrier %0d samples off, expected %0d to %0d",
                         grid + 1, number, received_tau[record], grid_carrier(record) - modelled, expected - 16,
                         expected + 16));
      end
    end
  endfunction

  // The workload must hold two consecutive reference symbols of which the second starts with an early
  // move of 16 and so lasts 1,080 samples, and both must be timed.
  function automatic void check_moved_pair();
    int pairs;
    pairs = 0;
    if (!grid_known) begin
      miss("the workload has no grid.hex, so its symbols cannot be placed");
      return;
    end
    for (int record = 1; record < received; record++)
      if (received_header[record][21:20] >= 2'd2 && received_header[record - 1][21:20] >= 2'd2
          && grid_last(record) - grid_last(record - 1) == MOVED_SYMBOL && grid_last(record) < samples_sent) begin
        pairs++;
        $display("reference symbols %0d and %0d, the second moved 16 samples early: %0d and %0d cycles",
                 received_header[record - 1][47:32], received_header[record][47:32],
                 received_end[record - 1] - sample_edge[grid_last(record - 1)],
                 received_end[record] - sample_edge[grid_last(record)]);
      end
    if (pairs == 0)
      miss("the workload has no two consecutive reference symbols of which the second starts 16 samples early");
  endfunction

  // EVM over the measurement from its records' ERR and REF
  function automatic void check_measured_evm();
    real error_sum;
    real reference_sum;
    real measured;
    int records;
    error_sum = 0.0;
    reference_sum = 0.0;
    records = 0;
    for (int record = 0; record < received; record++)
      if (grid_known ? grid_mem[record][49] : received_header[record][19]) begin
        error_sum += real'(received_error[record]);
        reference_sum += real'(received_reference[record]);
        records++;
      end
    if (reference_sum <= 0.0) begin
      miss("EVM: the measurement has no reference power");
      return;
    end
    measured = $sqrt(error_sum / reference_sum);
    $display("EVM over %0d records %.3f%%, the injected noise's %.3f%%", records, 100.0 * measured,
             100.0 * true_evm);
    if (measured > 1.1 * true_evm || measured < 0.9 * true_evm)
      miss($sformatf("EVM over %0d records is %.3f%%, expected within 10%% of the injected %.3f%%", records,
                     100.0 * measured, 100.0 * true_evm));
  endfunction

  // checks of a case beside the comparison with the model's words
  task automatic case_starts();
    case_misses = 0;
    find_grids();
    if (case_name == "measurement") begin
      polling = 1'b1;
      fork
        control_polls();
      join_none
    end
  endtask

  task automatic case_ends();
    assign_grids();
    if (polling) begin
      polling = 1'b0;
      repeat (10)
        @(posedge pclk);
      show_status_changes();
      judge_status();
      judge_symbols();
    end
    if (!drops_allowed)
      check_new_grids();
    if (grid_known && !drops_allowed)
      check_grid();
    if (truth_known && grid_tracks && !grid_known)
      check_tracking();
    if (truth_known && true_evm > 0.0)
      check_measured_evm();
  endtask

  // A later case of the run starts after a core reset alone, as the model starts from one.
  task automatic next_case(input string name);
    logic [31:0] status;
    int polls;
    figure_run = 1'b0;
    pending_run = 1'b0;
    case_name = name;
    $display("test %s on case %s", test_name, case_name);
    align_clk();
    rst_n = 1'b0;
    repeat (10)
      align_clk();
    rst_n = 1'b1;
    polls = 0;
    read_status(status);
    while (status[1] && polls < 50) begin
      polls++;
      read_status(status);
    end
    load_case();
    grid_start = -1;
    find_grid_start();
    find_dumps();
    split_expected();
    restart_compare();
    write_next = 0;
    samples_sent = 0;
    case_starts();
    play(0, sample_count);
    while (write_next < write_count) begin
      case_write(write_next);
      write_next++;
    end
    wait_stream_end();
    case_ends();
    end_checks();
  endtask

  // A run plays its cases one after another, named in +case= and separated by commas.
  function automatic void split_cases(input string names);
    int from;
    from = 0;
    case_list.delete();
    for (int position = 0; position <= names.len(); position++)
      if (position == names.len() || names[position] == ",") begin
        if (position > from)
          case_list.push_back(names.substr(from, position - 1));
        from = position + 1;
      end
  endfunction

  // main sequence
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    smp_i = 16'h0;
    smp_q = 16'h0;
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    apb_paddr = 14'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    split_cases(case_name);
    case_name = case_list[0];
    figure_run = (test_name == "workload");
    apb_run = (test_name == "apb");
    reset_run = (test_name == "resets");
    pressure_run = (test_name == "backpressure");
    pending_run = (test_name == "config_change");
    hold_run = (test_name == "acc_wait");
    drops_allowed = pressure_run;
    $display("test %s on case %s", test_name, case_name);
    load_case();
    clear_images();
    find_grid_start();
    find_dumps();
    split_expected();

    // power-up reset of both domains
    repeat (10)
      align_clk();
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (60)
      align_clk();
    judging = 1'b1;

    if (apb_run)
      check_register_map();

    if (hold_run) begin
      accumulator_setup();
      fork
        writes_in_data_passes();
      join_none
    end

    case_starts();
    if (reset_run) begin
      core_reset_run();
    end else begin
      if (apb_run) begin
        traffic_on = 1'b1;
        fork
          begin
            wait (write_next > 0 && samples_sent > 0);
            memory_traffic();
          end
        join_none
      end
      if (pressure_run)
        fork
          reads_in_stalled_dump();
        join_none
      play(0, sample_count);
      while (write_next < write_count) begin
        case_write(write_next);
        write_next++;
      end
    end
    if (hold_run)
      wait (hold_writes_done);
    wait_stream_end();
    traffic_on = 1'b0;
    if (apb_run)
      $display("%0d memory accesses during the case, longest wait %0d pclk cycles", traffic_count, memory_wait_most);
    if (pressure_run) begin
      $display("%0d records dropped", records_dropped);
      if (records_dropped == 0)
        miss("the long stall dropped no record");
      if (!dump_stall)
        miss("the case has no dump to stall");
    end
    case_ends();
    end_checks();
    if (hold_run) begin
      foreach (written_words[number])
        apb_read_check(ACCUM_BASE + 14'(4 * written_words[number]), dump_value[written_words[number]],
                       "accumulator word written in a data pass, after the dump");
      resets_in_held_writes();
      apb_read_check(ID_ADDR, ID_VALUE, "ID");
    end
    for (int number = 1; number < case_list.size(); number++)
      next_case(case_list[number]);
    finish_run();
  end

endmodule
