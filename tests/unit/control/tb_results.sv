// Unit testbench for evm_results
`timescale 1ns / 1ps

module tb_results;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6.51 clk = ~clk;

  reg         grid_running = 1'b0;
  reg         rec_valid = 1'b0;
  reg  [15:0] rec_number = 16'd0;
  reg  [4:0]  rec_slot = 5'd0;
  reg  [2:0]  rec_symbol = 3'd0;
  reg  [1:0]  rec_mod = 2'd0;
  reg  [1:0]  rec_type = 2'd0;
  reg         rec_meas = 1'b0;
  reg         rec_meas_first = 1'b0;
  reg         rec_meas_last = 1'b0;
  reg         rec_est_valid = 1'b0;
  reg  [9:0]  rec_meas_index = 10'd0;
  reg  [15:0] rec_timing = 16'd0;
  reg  [15:0] rec_freq = 16'd0;
  reg  [15:0] rec_cpe = 16'd0;
  reg  [3:0]  rec_exponent = 4'd0;
  reg  [47:0] rec_err = 48'd0;
  reg  [47:0] rec_ref = 48'd0;
  reg  [47:0] rec_pc = 48'd0;
  reg  [47:0] rec_pl = 48'd0;
  reg  [47:0] rec_pu = 48'd0;
  reg         dump_valid = 1'b0;
  wire        dump_ready;
  reg  [8:0]  dump_index = 9'd0;
  reg  [31:0] dump_value = 32'd0;
  wire [63:0] res_data;
  wire        res_valid;
  reg         res_ready = 1'b0;
  wire [15:0] dropped;
  wire [15:0] symbols;

  evm_results u_results (
    .clk            (clk),
    .rst_n          (rst_n),
    .grid_running   (grid_running),
    .rec_valid      (rec_valid),
    .rec_number     (rec_number),
    .rec_slot       (rec_slot),
    .rec_symbol     (rec_symbol),
    .rec_mod        (rec_mod),
    .rec_type       (rec_type),
    .rec_meas       (rec_meas),
    .rec_meas_first (rec_meas_first),
    .rec_meas_last  (rec_meas_last),
    .rec_est_valid  (rec_est_valid),
    .rec_meas_index (rec_meas_index),
    .rec_timing     (rec_timing),
    .rec_freq       (rec_freq),
    .rec_cpe        (rec_cpe),
    .rec_exponent   (rec_exponent),
    .rec_err        (rec_err),
    .rec_ref        (rec_ref),
    .rec_pc         (rec_pc),
    .rec_pl         (rec_pl),
    .rec_pu         (rec_pu),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_index     (dump_index),
    .dump_value     (dump_value),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .dropped        (dropped),
    .symbols        (symbols)
  );

  integer errors = 0;

  task automatic fail(input [8*96-1:0] what);
    begin
      errors = errors + 1;
      $display("ERROR %0t: %0s", $realtime, what);
    end
  endtask

  // reference model
  // Words are formed here field by field, apart from the RTL. A record needs 7
  // free words and a dump word 8, and a word leaving frees its place at the
  // next edge.
  reg [63:0] expected [0:4095];
  integer    expected_head = 0;
  integer    expected_tail = 0;
  integer    committed = 0;
  integer    record_words = 0;
  integer    model_dropped = 0;
  integer    model_symbols = 0;
  reg        model_grid_seen = 1'b0;
  reg        model_grid_seen_last = 1'b0;
  integer    records_admitted = 0;
  integer    dump_words = 0;
  integer    words_out = 0;
  integer    headers_out = 0;
  integer    field_expected = 0;
  reg        check_ready = 1'b1;

  function automatic [63:0] header_word(input integer unused);
    begin
      header_word = 64'd0;
      header_word[63:60] = 4'd1;
      header_word[47:32] = rec_number;
      header_word[31:27] = rec_slot;
      header_word[26:24] = rec_symbol;
      header_word[23:22] = rec_mod;
      header_word[21:20] = rec_type;
      header_word[19] = rec_meas;
      header_word[18] = rec_meas_first;
      header_word[17] = rec_meas_last;
      header_word[16] = rec_est_valid;
      header_word[9:0] = rec_meas_index;
    end
  endfunction

  function automatic [63:0] field_word(input integer number);
    begin
      field_word = 64'd0;
      field_word[63:60] = 4'd2;
      field_word[59:56] = number;
      case (number)
        1: field_word[47:0] = {rec_timing, rec_freq, rec_cpe};
        2: field_word[51:0] = {rec_exponent, rec_err};
        3: field_word[47:0] = rec_ref;
        4: field_word[47:0] = rec_pc;
        5: field_word[47:0] = rec_pl;
        default: field_word[47:0] = rec_pu;
      endcase
    end
  endfunction

  integer committed_before;
  integer record_words_before;

  always @(posedge clk) begin
    if (rst_n) begin
      // decisions from the state before this edge; the count restarts two edges
      // after grid_running rises
      committed_before = committed;
      record_words_before = record_words;
      if (model_grid_seen && !model_grid_seen_last)
        model_symbols = 0;
      model_grid_seen_last = model_grid_seen;
      model_grid_seen = grid_running;
      if (check_ready && dump_ready !== (committed_before <= 8 && record_words_before == 0))
        fail("dump_ready disagrees with the free space");
      if (dump_valid && dump_ready) begin
        expected[expected_tail % 4096] = {4'd3, 19'd0, dump_index, dump_value};
        expected_tail = expected_tail + 1;
        committed = committed + 1;
        dump_words = dump_words + 1;
      end
      if (record_words > 0)
        record_words = record_words - 1;
      if (rec_valid) begin
        if (committed_before <= 9 && record_words_before == 0) begin
          expected[expected_tail % 4096] = header_word(0);
          expected_tail = expected_tail + 1;
          for (field_expected = 1; field_expected <= 6; field_expected = field_expected + 1) begin
            expected[expected_tail % 4096] = field_word(field_expected);
            expected_tail = expected_tail + 1;
          end
          committed = committed + 7;
          record_words = 7;
          records_admitted = records_admitted + 1;
          model_symbols = (model_symbols + 1) % 65536;
        end else begin
          if (model_dropped < 65535)
            model_dropped = model_dropped + 1;
        end
      end
      if (res_valid && res_ready) begin
        if (expected_head == expected_tail) begin
          fail("word out with none expected");
        end else if (res_data !== expected[expected_head % 4096]) begin
          $display("  word %0d: 0x%016h, expected 0x%016h", words_out, res_data,
                   expected[expected_head % 4096]);
          fail("result word");
        end
        if (res_data[63:60] == 4'd1)
          headers_out = headers_out + 1;
        expected_head = expected_head + 1;
        committed = committed - 1;
        words_out = words_out + 1;
      end
      if (committed > 16)
        fail("model FIFO above 16 words");
    end
  end

  // stability of a word that has not moved
  reg [63:0] held_data;
  reg        held_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n && held_valid && !res_valid)
      fail("res_valid fell before the word moved");
    if (rst_n && held_valid && res_data !== held_data)
      fail("res_data changed before the word moved");
    #0.5;
    held_valid = rst_n && res_valid && !res_ready;
    held_data = res_data;
  end

  // counters follow the model one edge later
  always @(posedge clk) begin
    #1;
    if (rst_n && dropped !== model_dropped[15:0])
      fail("dropped count");
    if (rst_n && symbols !== model_symbols[15:0])
      fail("symbols count");
  end

  // stimulus
  reg [31:0] random_state = 32'h1234ABCD;

  function automatic [31:0] next_random(input integer unused);
    begin
      random_state = random_state * 32'd1664525 + 32'd1013904223;
      next_random = random_state;
    end
  endfunction

  // Records come one per symbol, thousands of cycles apart. send_record leaves
  // the eight cycles that one needs to be written before the next.
  task automatic send_record(input [15:0] number);
    begin
      @(posedge clk);
      #1;
      send_record_now(number);
      repeat (7) @(posedge clk);
      #1;
    end
  endtask

  task automatic send_record_now(input [15:0] number);
    begin
      rec_valid = 1'b1;
      rec_number = number;
      rec_slot = next_random(0);
      rec_symbol = next_random(0);
      rec_mod = next_random(0);
      rec_type = next_random(0);
      {rec_meas, rec_meas_first, rec_meas_last, rec_est_valid} = next_random(0);
      rec_meas_index = next_random(0);
      rec_timing = next_random(0);
      rec_freq = next_random(0);
      rec_cpe = next_random(0);
      rec_exponent = next_random(0);
      rec_err = {next_random(0), next_random(0)};
      rec_ref = {next_random(0), next_random(0)};
      rec_pc = {next_random(0), next_random(0)};
      rec_pl = {next_random(0), next_random(0)};
      rec_pu = {next_random(0), next_random(0)};
      @(posedge clk);
      #1;
      rec_valid = 1'b0;
      // fields are only valid with the pulse
      rec_err = 48'hXXXXXXXXXXXX;
      rec_pu = 48'hXXXXXXXXXXXX;
      rec_number = 16'hXXXX;
    end
  endtask

  task automatic drain;
    begin
      res_ready = 1'b1;
      while (res_valid !== 1'b0 || committed != 0)
        @(posedge clk);
      #1;
    end
  endtask

  // dump source with a running index, paced by dump_ready
  reg dump_on = 1'b0;

  always @(posedge clk) begin
    if (dump_valid && dump_ready) begin
      #1;
      dump_index = dump_index + 9'd1;
      dump_value = next_random(0);
      dump_valid = dump_on;
    end else begin
      #1;
      dump_valid = dump_on;
    end
  end

  // consumer pattern (0 held low, 1 always ready, 8 ready one cycle in eight)
  integer ready_pattern = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    #1;
    case (ready_pattern)
      1: res_ready = 1'b1;
      8: res_ready = (cycle % 8 == 0);
      default: ;
    endcase
  end

  integer count;
  integer words_before;
  integer records_before;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    grid_running = 1'b1;

    // a single record, read straight away
    $display("test record layout");
    ready_pattern = 1;
    send_record(16'd0);
    send_record(16'd1);
    repeat (30) @(posedge clk);
    if (words_out != 14 || headers_out != 2)
      fail("two records did not give fourteen words");

    // res_ready held low, then released
    $display("test res_ready held low");
    ready_pattern = 0;
    res_ready = 1'b0;
    send_record(16'd2);
    repeat (50) @(posedge clk);
    if (res_valid !== 1'b1)
      fail("res_valid low with a record waiting");
    res_ready = 1'b1;
    repeat (20) @(posedge clk);
    if (words_out != 21)
      fail("record not delivered after res_ready rose");

    // dump admission at 8 free words, with the consumer stopped
    $display("test dump admission");
    #1;
    res_ready = 1'b0;
    @(posedge clk);
    #1;
    dump_on = 1'b1;
    repeat (40) @(posedge clk);
    if (committed != 9)
      fail("dump did not stop with 8 words free");
    if (dump_ready !== 1'b0)
      fail("dump_ready high with 7 words free");
    send_record(16'd3);
    if (model_dropped != 0 || committed != 16)
      fail("record behind the dump was not admitted");
    @(posedge clk);
    #1;
    send_record_now(16'd4);
    if (model_dropped != 1)
      fail("record at a full FIFO was not dropped");
    dump_on = 1'b0;
    drain;

    // drops at a full FIFO of records, then more until the count saturates
    $display("test drop counting");
    res_ready = 1'b0;
    ready_pattern = 0;
    send_record(16'd5);
    repeat (8) @(posedge clk);
    send_record(16'd6);
    repeat (8) @(posedge clk);
    @(posedge clk);
    #1;
    send_record_now(16'd7);
    if (model_dropped != 2 || records_admitted != 6)
      fail("third record into 14 words was not dropped");
    // a record arriving while another is still being written is dropped too
    drain;
    res_ready = 1'b0;
    @(posedge clk);
    #1;
    send_record_now(16'd8);
    send_record_now(16'd9);
    if (model_dropped != 3)
      fail("record during a record write was not dropped");
    repeat (10) @(posedge clk);
    send_record(16'd10);
    repeat (10) @(posedge clk);
    for (count = 0; count < 65540; count = count + 1) begin
      @(posedge clk);
      #1;
      rec_valid = 1'b1;
      rec_number = 16'd11;
    end
    @(posedge clk);
    #1;
    rec_valid = 1'b0;
    @(posedge clk);
    #1;
    if (dropped !== 16'hFFFF)
      fail("dropped count did not saturate");
    drain;

    // symbol count: a record numbered 0 does not restart it, a grid start does,
    // and a record from the stopped grid still counts until then
    $display("test symbol count");
    count = symbols;
    send_record(16'd0);
    repeat (10) @(posedge clk);
    if (symbols !== count + 1)
      fail("symbols did not count a record numbered 0");
    #1;
    grid_running = 1'b0;
    repeat (10) @(posedge clk);
    send_record(16'd1);
    repeat (10) @(posedge clk);
    if (symbols !== count + 2)
      fail("symbols changed at a grid stop");
    #1;
    grid_running = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (symbols !== 16'd0)
      fail("symbols did not restart at the grid start");
    repeat (200) @(posedge clk);
    if (symbols !== 16'd0)
      fail("symbols moved before the new grid's first record");
    send_record(16'd0);
    send_record(16'd1);
    repeat (10) @(posedge clk);
    if (symbols !== 16'd2)
      fail("symbols did not count the new grid's records");

    // one cycle in eight across a dump, with a record every 200 cycles
    $display("test one cycle in eight");
    ready_pattern = 8;
    dump_index = 9'd0;
    words_before = dump_words;
    records_before = records_admitted;
    count = model_dropped;
    dump_on = 1'b1;
    while (dump_words - words_before < 300) begin
      repeat (200) @(posedge clk);
      send_record(16'd100 + records_admitted);
    end
    dump_on = 1'b0;
    ready_pattern = 1;
    drain;
    if (model_dropped != count)
      fail("a record was dropped during the dump");
    $display("  %0d dump words and %0d records at one cycle in eight",
             dump_words - words_before, records_admitted - records_before);

    // core reset in mid-traffic, and a record in the first cycle after it
    $display("test reset in mid-traffic");
    ready_pattern = 8;
    dump_on = 1'b1;
    repeat (100) @(posedge clk);
    #3;
    rst_n = 1'b0;
    dump_on = 1'b0;
    #1;
    if (res_valid !== 1'b0)
      fail("res_valid high in reset");
    if (dump_ready !== 1'b0 && dump_ready !== 1'b1)
      fail("dump_ready unknown in reset");
    expected_head = expected_tail;
    committed = 0;
    record_words = 0;
    model_dropped = 0;
    model_symbols = 0;
    grid_running = 1'b0;
    model_grid_seen = 1'b0;
    model_grid_seen_last = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    ready_pattern = 1;
    words_before = words_out;
    send_record_now(16'd0);
    repeat (20) @(posedge clk);
    if (words_out != words_before + 7)
      fail("record in the first cycle after reset was not delivered");

    if (errors == 0)
      $display("PASS tb_results");
    else
      $display("FAIL tb_results: %0d errors", errors);
    $finish;
  end

endmodule
