--- a/tests/unit/backend/be_tb_backend.sv
+++ b/tests/unit/backend/be_tb_backend.sv
@@ -232,21 +232,58 @@
     end
   end
 
+  // data cycles
+  // The count runs on past the data state, so the record state is data cycle 948 and the
+  // dump's first read cycle keeps its number.
+  integer     data_count = 0;
+  wire        data_first = (u_backend.state == 3'd5) && (last_state != 3'd5);
+  wire [31:0] data_cycle = data_first ? 32'd0 : data_count;
+  wire        hold_cycle = (u_backend.state == 3'd5) && (data_cycle <= 32'd947);
+  reg  [2:0]  hold_history = 3'd0;
+  integer     dump_read_cycle = 0;
+  integer     hold_errors = 0;
+
+  always @(posedge clk) begin
+    data_count <= data_cycle + 1;
+    hold_history <= {hold_history[1:0], hold_cycle};
+    if (u_backend.dump_issue && u_backend.dump_next == 9'd0)
+      dump_read_cycle = data_cycle;
+    if (u_backend.accum_done && data_cycle != 32'd947) begin
+      $display("ERROR accumulator done pulse in data cycle %0d, expected 947, %0t", data_cycle, $time);
+      hold_errors = hold_errors + 1;
+    end
+  end
+
+  // no accumulator write granted in the hold
+  // An access is granted three cycles ahead of its acknowledge.
+  always @(posedge clk) begin
+    if (mem_ack && mem_sel && mem_we && hold_history[2]) begin
+      if (hold_errors < 8)
+        $display("ERROR accumulator write to word %0d granted in data cycle %0d, inside the hold, %0t", mem_addr,
+                 data_cycle - 3, $time);
+      hold_errors = hold_errors + 1;
+    end
+  end
+
   // APB memory agent: a request held until its acknowledge, then one to three dozen cycles apart.
   // Reads of words that no pass writes are checked; spare words are written and read back.
   reg  [31:0] channel_spare [451:511];
   reg  [31:0] accumulator_spare [300:511];
   reg  [31:0] weights [300:449];
-  integer     wait_limit [0:6];
-  integer     wait_seen [0:6];
-  integer     access_count [0:6];
+  integer     wait_limit [0:7];
+  integer     wait_seen [0:7];
+  integer     access_count [0:7];
   integer     apb_errors = 0;
   integer     apb_index;
+  integer     last_wait = 0;
   reg         apb_run = 1'b0;
 
+  // Access classes are the back end's state at the request (4 for the estimate pass), and 7 for an
+  // accumulator write still waiting in data cycles 0 to 947, which is held to cycle 948.
   task apb_access(input reg select, input reg write, input integer word, input reg [31:0] data);
     integer waited;
-    integer state_at_request;
+    integer access_class;
+    reg     held;
     begin
       mem_sel <= select;
       mem_we <= write;
@@ -254,15 +291,21 @@
       mem_wdata <= data;
       mem_req <= 1'b1;
       @(posedge clk);
-      state_at_request = u_backend.estimate_busy ? 4 : u_backend.state;
+      access_class = u_backend.estimate_busy ? 4 : u_backend.state;
+      held = select && write && hold_cycle;
       waited = 1;
       while (!mem_ack) begin
         @(posedge clk);
         waited = waited + 1;
+        if (select && write && hold_cycle && !mem_ack)
+          held = 1'b1;
       end
-      if (waited > wait_seen[state_at_request])
-        wait_seen[state_at_request] = waited;
-      access_count[state_at_request] = access_count[state_at_request] + 1;
+      if (held)
+        access_class = 7;
+      last_wait = waited;
+      if (waited > wait_seen[access_class])
+        wait_seen[access_class] = waited;
+      access_count[access_class] = access_count[access_class] + 1;
       if (!write) begin
         if (!select && word >= 300 && word < 450 && mem_rdata !== weights[word]) begin
           $display("ERROR APB read of weight word %0d: %08h, expected %08h", word, mem_rdata, weights[word]);
@@ -316,6 +359,7 @@
   integer     record_errors = 0;
   integer     dump_count = 0;
   integer     dump_errors = 0;
+  reg  [31:0] dump_first_value;
   integer     field;
 
   always @(posedge clk) begin
@@ -330,6 +374,8 @@
                    dump_value, dump_count % 300, dump_table[dump_count]);
         dump_errors = dump_errors + 1;
       end
+      if (dump_index === 9'd0)
+        dump_first_value = dump_value;
       dump_count = dump_count + 1;
     end
   end
@@ -425,6 +471,86 @@
     end
   endtask
 
+  // held write against the dump
+  // A write to word 0 is requested in one data cycle of a measurement's last symbol, with the
+  // agent stopped. The record state takes cycle 948 and the dump reads word 0 in cycle 949.
+  integer hold_cases = 0;
+
+  task hold_case(input integer request_cycle, input integer grant_expected, input reg dump_written);
+    integer    base;
+    integer    grant_cycle;
+    reg [31:0] value;
+    reg [31:0] dump_expected;
+    begin
+      value = 32'he6000000 + request_cycle;
+      base = dump_count;
+      if (value === dump_table[base]) begin
+        $display("ERROR hold case %0d: written value equals the dump word", request_cycle);
+        hold_errors = hold_errors + 1;
+      end
+      if (dump_written)
+        dump_table[base] = value;
+      dump_expected = dump_table[base];
+
+      while (mem_req)
+        @(posedge clk);
+      while (u_backend.state != 3'd5)
+        @(posedge clk);
+      while (data_cycle != request_cycle - 1)
+        @(posedge clk);
+      mem_sel <= 1'b1;
+      mem_we <= 1'b1;
+      mem_addr <= 9'd0;
+      mem_wdata <= value;
+      mem_req <= 1'b1;
+      @(posedge clk);
+      while (!mem_ack)
+        @(posedge clk);
+      grant_cycle = data_cycle - 3;
+      mem_req <= 1'b0;
+      @(posedge clk);
+
+      if (grant_cycle != grant_expected) begin
+        $display("ERROR hold case %0d: write to accumulator word 0 granted in data cycle %0d, expected %0d",
+                 request_cycle, grant_cycle, grant_expected);
+        hold_errors = hold_errors + 1;
+      end
+      if (u_backend.u_acc_mem.u_sram.mem[0] !== value) begin
+        $display("ERROR hold case %0d: accumulator word 0 %08h after the write, expected %08h", request_cycle,
+                 u_backend.u_acc_mem.u_sram.mem[0], value);
+        hold_errors = hold_errors + 1;
+      end
+
+      while (dump_count <= base)
+        @(posedge clk);
+      if (dump_first_value !== dump_expected) begin
+        $display("ERROR hold case %0d: dump word 0 %08h, expected %08h", request_cycle, dump_first_value,
+                 dump_expected);
+        hold_errors = hold_errors + 1;
+      end
+      $display("FIGURE hold_case request %0d grant %0d dump read %0d dump word 0 %08h (%0s)", request_cycle,
+               grant_cycle, dump_read_cycle, dump_first_value, dump_written ? "written value" : "sum");
+      hold_cases = hold_cases + 1;
+    end
+  endtask
+
+  // longest hold
+  // An accumulator write requested in data cycle 0 is granted in cycle 948 and acknowledged in 951.
+  task hold_longest(input integer word);
+    begin
+      while (mem_req)
+        @(posedge clk);
+      while (!u_backend.data_start)
+        @(posedge clk);
+      apb_access(1'b1, 1'b1, word, 32'he6000000 + word);
+      if (last_wait != 952) begin
+        $display("ERROR accumulator write requested in data cycle 0 waited %0d cycles, expected 952", last_wait);
+        hold_errors = hold_errors + 1;
+      end
+      $display("FIGURE hold_longest request 0 wait %0d cycles", last_wait);
+    end
+  endtask
+
   // watchdog
   initial begin
     #3000000;
@@ -442,6 +568,7 @@
   integer    word;
   integer    failures = 0;
   integer    memory_errors = 0;
+  reg        last_symbol;
   string     folder;
 
   initial begin
@@ -465,7 +592,7 @@
       if (word >= 300)
         accumulator_spare[word] = accumulator_image[word];
     end
-    for (index = 0; index < 7; index = index + 1) begin
+    for (index = 0; index < 8; index = index + 1) begin
       wait_seen[index] = 0;
       access_count[index] = 0;
     end
@@ -488,8 +615,26 @@
       $readmemh($sformatf("%s/run%0d_channel.hex", folder, run), expected_channel);
       record_count = 0;
       dump_count = 0;
-      for (index = 0; index < symbols[run]; index = index + 1)
-        run_symbol(index, folder, run);
+      for (index = 0; index < symbols[run]; index = index + 1) begin
+        last_symbol = symbol_table[22 * index + 15][0] && symbol_table[22 * index + 17][0];
+        if (last_symbol || (run == 0 && index == 0)) begin
+          while (busy || dump_busy)
+            @(posedge clk);
+          apb_run = 1'b0;
+          run_symbol(index, folder, run);
+          if (!last_symbol)
+            hold_longest(300);
+          else if (hold_cases == 0)
+            hold_case(947, 948, 1'b1);
+          else if (hold_cases == 1)
+            hold_case(948, 948, 1'b1);
+          else
+            hold_case(949, 950, 1'b0);
+          apb_run = 1'b1;
+        end else begin
+          run_symbol(index, folder, run);
+        end
+      end
       while (busy || dump_busy)
         @(posedge clk);
       repeat (10) @(posedge clk);
@@ -545,21 +690,27 @@
     $display("FIGURE backend_symbol_cycles %0d", longest_symbol);
     for (index = 1; index < 7; index = index + 1)
       $display("FIGURE apb_wait_state%0d %0d cycles over %0d accesses", index, wait_seen[index], access_count[index]);
-    if (wait_seen[2] > 8 || wait_seen[3] > 8 || wait_seen[5] > 8 || wait_seen[6] > 8 || wait_seen[4] > 380) begin
+    $display("FIGURE apb_wait_accumulator_hold %0d cycles over %0d accesses", wait_seen[7], access_count[7]);
+    if (wait_seen[2] > 8 || wait_seen[3] > 8 || wait_seen[5] > 8 || wait_seen[6] > 8 || wait_seen[4] > 380 ||
+        wait_seen[7] > 956) begin
       $display("ERROR an APB memory access waited beyond its bound");
       failures = failures + 1;
     end
+    if (hold_cases != 3) begin
+      $display("ERROR %0d hold cases ran, expected 3", hold_cases);
+      failures = failures + 1;
+    end
     // the plan's back-end budget per symbol: pilot pass and angle, estimate pass and data pass
     if (longest_symbol <= 1400)
       $display("PASS be_tb_backend_budget %0d of 1400 cycles", longest_symbol);
     else
       $display("FAIL be_tb_backend_budget %0d of 1400 cycles", longest_symbol);
     if (failures == 0 && record_errors == 0 && dump_errors == 0 && memory_errors == 0 && apb_errors == 0 &&
-        collisions == 0 && idle_reads == 0)
+        collisions == 0 && idle_reads == 0 && hold_errors == 0)
       $display("PASS be_tb_backend");
     else
-      $display("FAIL be_tb_backend failures %0d record %0d dump %0d memory %0d apb %0d collisions %0d idle reads %0d",
-               failures, record_errors, dump_errors, memory_errors, apb_errors, collisions, idle_reads);
+      $display("FAIL be_tb_backend failures %0d record %0d dump %0d memory %0d apb %0d collisions %0d idle reads %0d hold %0d",
+               failures, record_errors, dump_errors, memory_errors, apb_errors, collisions, idle_reads, hold_errors);
     $finish;
   end
 
--- a/tests/unit/control/tb_apb_regs.sv
+++ b/tests/unit/control/tb_apb_regs.sv
@@ -311,7 +311,7 @@
   task automatic check_reset_values;
     integer row;
     begin
-      read_expect(ID, 32'h0E7A0100, 1'b0);
+      read_expect(ID, 32'h0E7A0101, 1'b0);
       read_expect(CTRL, 32'd0, 1'b0);
       read_expect(NCO_STEP, 32'd0, 1'b0);
       read_expect(WINDOW, 32'd8, 1'b0);
@@ -449,7 +449,7 @@
 
     // read-only and undefined offsets
     write_expect(ID, 32'h12345678, 1'b0);
-    read_expect(ID, 32'h0E7A0100, 1'b0);
+    read_expect(ID, 32'h0E7A0101, 1'b0);
     write_expect(DROPPED, 32'hFFFF, 1'b0);
     read_expect(DROPPED, 32'd0, 1'b0);
     write_expect(SYMBOLS, 32'hFFFF, 1'b0);
@@ -707,7 +707,7 @@
     #1;
     presetn_port = 1'b1;
     apb_transfer_now(ID, 1'b0, 32'd0);
-    if (read_error !== 1'b0 || read_data !== 32'h0E7A0100)
+    if (read_error !== 1'b0 || read_data !== 32'h0E7A0101)
       fail("register read in the first cycle after presetn");
     // The slave leaves reset three edges after presetn rises and decides two
     // edges later, once its synchronizers hold the core's levels again.
