--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
       "+test=low_level",
       "+test=apb +case=nr",
       "+test=resets +case=cp_mix",
-      "+test=backpressure +case=early"
+      "+test=backpressure +case=early",
+      "+test=acc_wait +case=workload"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/ogallala_evm_tb.sv
+++ b/tb/ogallala_evm_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [13:0] SYMTAB_ADDR = 14'h040;
   localparam logic [13:0] CHANNEL_BASE = 14'h1000;
   localparam logic [13:0] ACCUM_BASE = 14'h2000;
-  localparam logic [31:0] ID_VALUE = 32'h0E7A_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0E7A_0101;
 
   // ports
   logic        clk;
@@ -127,6 +127,7 @@
   bit reset_run;
   bit pressure_run;
   bit pending_run;
+  bit hold_run;
 
   // case files
   logic [35:0] sample_mem [0:MAX_SAMPLES-1];
@@ -285,16 +286,20 @@
     apb_lock = 1'b0;
   endtask
 
-  function automatic void check_wait(input logic [13:0] address, input int waited);
+  function automatic void check_wait(input bit write, input logic [13:0] address, input int waited);
+    real core_cycles;
     // Register accesses complete in the first access cycle. Memory accesses wait at most about
-    // 330 core cycles plus the crossing: 450 core cycles and 12 pclk cycles are allowed.
+    // 330 core cycles plus the crossing: 450 core cycles and 12 pclk cycles are allowed. An accumulator
+    // write may also wait out a data pass, 949 core cycles, which with the same 12 pclk cycles gives the
+    // specified 631 pclk cycles from the setup phase.
+    core_cycles = (write && address[13:12] == 2'b10) ? 949.0 : 450.0;
     if (address[13:12] == 2'b00) begin
       if (waited != 0)
         miss($sformatf("register access to 0x%04h took %0d wait cycles", address, waited));
     end else begin
       if (waited > memory_wait_most)
         memory_wait_most = waited;
-      if (waited * 20.0 > 450.0 * clk_period + 240.0)
+      if (waited * 20.0 > core_cycles * clk_period + 240.0)
         miss($sformatf("memory access to 0x%04h waited %0d pclk cycles", address, waited));
     end
   endfunction
@@ -307,7 +312,7 @@
     if (error != error_expected)
       miss($sformatf("write of 0x%08h to 0x%04h: pslverr %0d, expected %0d", data, address, error, error_expected));
     if (!error_expected)
-      check_wait(address, waited);
+      check_wait(1'b1, address, waited);
     if (!error)
       note_write(address, data);
   endtask
@@ -319,7 +324,7 @@
     if (error != error_expected)
       miss($sformatf("read of 0x%04h: pslverr %0d, expected %0d", address, error, error_expected));
     if (!error_expected)
-      check_wait(address, waited);
+      check_wait(1'b0, address, waited);
   endtask
 
   task automatic apb_read_check(input logic [13:0] address, input logic [31:0] expected, input string what);
@@ -555,6 +560,7 @@
   int record_pointer = 0;
   int field_pointer = 0;
   int dump_pointer = 0;
+  longint header_at [0:MAX_WORDS-1];
 
   function automatic void split_expected();
     record_total = 0;
@@ -626,6 +632,8 @@
   function automatic void take_word(input logic [63:0] word, input longint moved_at);
     parse_word(word);
     compare_word(word);
+    if (word[63:60] == 4'd1 && record_pointer < record_total)
+      header_at[record_pointer] = moved_at;
     if (figure_run)
       time_symbol(word, moved_at);
     words_received++;
@@ -1040,6 +1048,302 @@
     $display("presetn alone at sample %0d", samples_sent);
   endtask
 
+  // Accumulator writes in data passes
+  // A data symbol's record leaves a fixed number of cycles after its last sample, which the first data
+  // record shows. Its data pass ends 6 cycles before the record's header moves and starts 948 cycles
+  // earlier, so a write issued 600 cycles before the end meets the pass wherever the crossing puts it.
+  localparam int HEADER_DELAY = 6;
+  localparam int MID_PASS = 600;
+  localparam int FREE_WAIT_MOST = 20;
+  localparam logic [31:0] ACCUM_FULL = 32'hFFFF_FFFF;
+
+  bit hold_writes_done = 1'b0;
+  int target_records [$];
+  int written_words [$];
+
+  function automatic int record_last_sample(input int record);
+    logic [63:0] header;
+    int position;
+    header = expect_mem[record_start[record]];
+    position = int'(header[31:27]) * 7 + int'(header[26:24]);
+    record_last_sample = grid_start + frame_offset + (position / 7) * 7680 + 1104 + 1096 * (position % 7) - 1;
+  endfunction
+
+  function automatic void expect_accumulator(input int subcarrier, input logic [31:0] value);
+    expect_mem[dump_at[dump_total - 300 + subcarrier]][31:0] = value;
+    dump_value[subcarrier] = value;
+    foreach (written_words[number])
+      if (written_words[number] == subcarrier)
+        return;
+    written_words.push_back(subcarrier);
+  endfunction
+
+  // Issue times of the writes at a pass's end, in core cycles from its done pulse. The crossing adds 4 to
+  // 6 cycles with the clock phase, so on the case workload these requests reach the core from 4 cycles
+  // before the done pulse to 2 after it, the first cycle after the pass among them.
+  function automatic int boundary_lead(input int number);
+    case (number % 6)
+      0: boundary_lead = -8;
+      1: boundary_lead = -7;
+      2: boundary_lead = -6;
+      3: boundary_lead = -4;
+      4: boundary_lead = -4;
+      default: boundary_lead = -3;
+    endcase
+  endfunction
+
+  task automatic accumulator_setup();
+    for (int word = 300; word < 340; word++)
+      apb_write(ACCUM_BASE + 14'(4 * word), 32'hA000_0000 | 32'(word), 1'b0);
+  endtask
+
+  task automatic read_beside(input int word);
+    logic [31:0] data;
+    bit error;
+    int waited;
+    apb_access(1'b0, ACCUM_BASE + 14'(4 * word), 32'h0, data, error, waited);
+    if (error || data !== accum_image[word])
+      miss($sformatf("accumulator word %0d read in a data pass gives 0x%08h, pslverr %0d, expected 0x%08h", word,
+                     data, error, accum_image[word]));
+    if (waited > FREE_WAIT_MOST)
+      miss($sformatf("accumulator read in a data pass waited %0d pclk cycles", waited));
+  endtask
+
+  task automatic writes_in_data_passes();
+    logic [63:0] header;
+    logic [31:0] value;
+    int timing_record;
+    int record;
+    int word;
+    int boundary;
+    bit last;
+    bit mid_pass;
+    string timing;
+    longint latency;
+    longint pass_end;
+    longint done_at;
+
+    timing_record = -1;
+    for (int number = 0; number < record_total; number++) begin
+      header = expect_mem[record_start[number]];
+      if (header[21:20] == 2'd1) begin
+        if (timing_record < 0)
+          timing_record = number;
+        else if (header[19])
+          target_records.push_back(number);
+      end
+    end
+    if (timing_record < 0 || target_records.size() == 0 || dump_total < 300) begin
+      miss("the case has no measured data symbol or no dump for the accumulator writes");
+      hold_writes_done = 1'b1;
+      return;
+    end
+
+    wait (record_pointer > timing_record);
+    latency = header_at[timing_record] - sample_edge[record_last_sample(timing_record)];
+    $display("data symbol records leave %0d cycles after their last sample", latency);
+
+    boundary = 0;
+    foreach (target_records[t]) begin
+      record = target_records[t];
+      header = expect_mem[record_start[record]];
+      last = header[17];
+      mid_pass = last || (t % 4 == 0);
+      word = (mid_pass && !last) ? 299 - 3 * t : 299;
+      value = 32'h5A00_0000 | (32'(record) << 16) | 32'(word);
+      wait (samples_sent > record_last_sample(record));
+      pass_end = sample_edge[record_last_sample(record)] + latency - HEADER_DELAY;
+
+      // a read beside, the write, and a read right after
+      timing = mid_pass ? "in the pass" : "at the pass end";
+      if (mid_pass) begin
+        wait (clk_cycle >= pass_end - MID_PASS);
+        read_beside(300 + t);
+        apb_write(ACCUM_BASE + 14'(4 * word), value, 1'b0);
+        done_at = clk_cycle;
+        apb_read_check(ACCUM_BASE + 14'(4 * word), value, "accumulator word written in a data pass");
+      end else begin
+        wait (clk_cycle >= pass_end + boundary_lead(boundary));
+        boundary++;
+        apb_write(ACCUM_BASE + 14'(4 * word), value, 1'b0);
+        done_at = clk_cycle;
+        apb_read_check(ACCUM_BASE + 14'(4 * word), value, "accumulator word written as a data pass ends");
+      end
+      if (last)
+        expect_accumulator(word, value);
+
+      // the word once the pass's record has left
+      wait (record_pointer > record);
+      apb_read_check(ACCUM_BASE + 14'(4 * word), value, "accumulator word after the record of its write's pass");
+      if (header_at[record] - HEADER_DELAY != pass_end)
+        miss($sformatf("record %0d left at cycle %0d, not %0d: its write may have missed the data pass", record,
+                       header_at[record], pass_end + HEADER_DELAY));
+      if (mid_pass && done_at < pass_end)
+        miss($sformatf("accumulator write to word %0d completed at cycle %0d, in the data pass ending at %0d", word,
+                       done_at, pass_end));
+      $display("record %0d: write to word %0d %s, completed %0d cycles from the pass end", record, word, timing,
+               done_at - pass_end);
+
+      // Later passes add to the word, so it is filled to saturate, except after the last pass.
+      if (!last) begin
+        apb_write(ACCUM_BASE + 14'(4 * word), ACCUM_FULL, 1'b0);
+        expect_accumulator(word, ACCUM_FULL);
+      end
+    end
+    hold_writes_done = 1'b1;
+  endtask
+
+  // resets under a waiting accumulator write
+  bit more_samples = 1'b0;
+
+  task automatic samples_after_case();
+    int number;
+    number = grid_start + frame_offset;
+    while (more_samples) begin
+      smp_i = sample_mem[number][15:0];
+      smp_q = sample_mem[number][31:16];
+      smp_valid = 1'b1;
+      align_clk();
+      smp_valid = 1'b0;
+      repeat (4)
+        align_clk();
+      number = (number + 1 < sample_count) ? number + 1 : grid_start + frame_offset;
+    end
+  endtask
+
+  // Writes value + 1, value + 2 and so on to one word until a write still waits after 40 pclk cycles,
+  // far beyond a free access. That write is left in its access phase with the bus locked.
+  task automatic start_held_write(input int word, inout logic [31:0] value, output bit held);
+    longint deadline;
+    int waited;
+    held = 1'b0;
+    deadline = clk_cycle + 3 * SYMBOL_PERIOD;
+    while (apb_lock)
+      @(posedge pclk);
+    apb_lock = 1'b1;
+    while (!held && clk_cycle < deadline) begin
+      @(posedge pclk);
+      #1;
+      apb_psel = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite = 1'b1;
+      apb_paddr = ACCUM_BASE + 14'(4 * word);
+      apb_pwdata = value + 1;
+      @(posedge pclk);
+      #1;
+      apb_penable = 1'b1;
+      waited = 0;
+      while (!apb_pready && waited < 40) begin
+        @(posedge pclk);
+        #1;
+        waited++;
+      end
+      if (!apb_pready) begin
+        held = 1'b1;
+      end else begin
+        if (apb_pslverr)
+          miss($sformatf("accumulator write to word %0d gave pslverr", word));
+        value = value + 1;
+        @(posedge pclk);
+        #1;
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+      end
+    end
+    if (!held) begin
+      apb_lock = 1'b0;
+      miss($sformatf("no write to accumulator word %0d waited for a data pass in three symbol periods", word));
+    end
+  endtask
+
+  task automatic resets_in_held_writes();
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] status;
+    bit held;
+    bit error;
+    int waited;
+    int polls;
+
+    // Samples go on after the case, unjudged, so that the grid keeps making data passes.
+    judging = 1'b0;
+    more_samples = 1'b1;
+    fork
+      samples_after_case();
+    join_none
+
+    // presetn: the core keeps the write and the word takes it at the end of the pass
+    value = 32'hC0DE_1000;
+    apb_write(ACCUM_BASE + 14'(4 * 451), value, 1'b0);
+    start_held_write(451, value, held);
+    if (held) begin
+      presetn = 1'b0;
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+      repeat (5)
+        @(posedge pclk);
+      #1;
+      presetn = 1'b1;
+      repeat (8)
+        @(posedge pclk);
+      #1;
+      apb_lock = 1'b0;
+      clear_registers_image();
+
+      // The read waits in the crossing behind the held write.
+      apb_access(1'b0, ACCUM_BASE + 14'(4 * 451), 32'h0, data, error, waited);
+      if (error || data !== value + 1)
+        miss($sformatf("accumulator word 451 reads 0x%08h, pslverr %0d, after presetn fell under its write of 0x%08h",
+                       data, error, value + 1));
+      $display("presetn fell under a waiting accumulator write, the read after it waited %0d pclk cycles", waited);
+    end
+
+    // rst_n: pslverr, and no effect, since the pass has hundreds of cycles left
+    value = 32'hC0DE_0000;
+    apb_write(ACCUM_BASE + 14'(4 * 450), value, 1'b0);
+    start_held_write(450, value, held);
+    if (held) begin
+      rst_n = 1'b0;
+      waited = 0;
+      while (!apb_pready && waited < 40) begin
+        @(posedge pclk);
+        #1;
+        waited++;
+      end
+      if (!apb_pready || !apb_pslverr)
+        miss($sformatf("an accumulator write waiting when rst_n fell: pready %0d, pslverr %0d", apb_pready,
+                       apb_pslverr));
+      @(posedge pclk);
+      #1;
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+      apb_lock = 1'b0;
+      $display("rst_n fell under a waiting accumulator write");
+    end
+    more_samples = 1'b0;
+    if (!held)
+      return;
+
+    // release, then memory accesses once STATUS no longer shows the core in reset
+    repeat (10)
+      @(posedge pclk);
+    align_clk();
+    rst_n = 1'b1;
+    polls = 0;
+    read_status(status);
+    while (status[1] && polls < 50) begin
+      polls++;
+      read_status(status);
+    end
+    apb_read_check(ACCUM_BASE + 14'(4 * 450), value, "accumulator word whose write rst_n cut off");
+
+    // the grid is stopped, so a write no longer waits
+    apb_access(1'b1, ACCUM_BASE + 14'(4 * 299), 32'h0F1E_2D3C, data, error, waited);
+    if (error || waited > FREE_WAIT_MOST)
+      miss($sformatf("accumulator write after the core reset: pslverr %0d after %0d wait cycles", error, waited));
+    apb_read_check(ACCUM_BASE + 14'(4 * 299), 32'h0F1E_2D3C, "accumulator word written after the core reset");
+  endtask
+
   // main sequence
   initial begin
     rst_n = 1'b0;
@@ -1066,6 +1370,7 @@
     reset_run = (test_name == "resets");
     pressure_run = (test_name == "backpressure");
     pending_run = (test_name == "config_change");
+    hold_run = (test_name == "acc_wait");
     drops_allowed = pressure_run;
     $display("test %s on case %s", test_name, case_name);
     load_case();
@@ -1086,6 +1391,13 @@
     if (apb_run)
       check_register_map();
 
+    if (hold_run) begin
+      accumulator_setup();
+      fork
+        writes_in_data_passes();
+      join_none
+    end
+
     if (reset_run) begin
       core_reset_run();
     end else begin
@@ -1108,6 +1420,8 @@
         write_next++;
       end
     end
+    if (hold_run)
+      wait (hold_writes_done);
     wait_stream_end();
     traffic_on = 1'b0;
     if (apb_run)
@@ -1120,6 +1434,13 @@
         miss("the case has no dump to stall");
     end
     end_checks();
+    if (hold_run) begin
+      foreach (written_words[number])
+        apb_read_check(ACCUM_BASE + 14'(4 * written_words[number]), dump_value[written_words[number]],
+                       "accumulator word written in a data pass, after the dump");
+      resets_in_held_writes();
+      apb_read_check(ID_ADDR, ID_VALUE, "ID");
+    end
     finish_run();
   end
 
