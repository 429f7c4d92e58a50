--- a/rtl/evm_apb_regs.v
+++ b/rtl/evm_apb_regs.v
@@ -51,7 +51,7 @@
   input  wire [15:0] symbols
 );
 
-  localparam [31:0] IDENTITY = 32'h0E7A0100;
+  localparam [31:0] IDENTITY = 32'h0E7A0101;
 
   localparam [9:0] WORD_ID       = 10'd0;
   localparam [9:0] WORD_CTRL     = 10'd1;
--- a/rtl/evm_backend.v
+++ b/rtl/evm_backend.v
@@ -753,13 +753,17 @@
   // The channel memory takes APB on port 0 except in the estimate pass. A write
   // waits a cycle when port 1 reads the same word, because the macro leaves that
   // read undefined. The accumulator memory serves the data pass, then the dump.
+  // An accumulator write is held from the data pass's first cycle through the
+  // accumulator's done pulse, because a write between the pass's read and
+  // write-back of a word would be lost.
   reg  [2:0] apb_pipe;
   wire       apb_busy = |apb_pipe;
   wire       chan_read = store_read | data_store_read | exponent_read;
   wire [8:0] chan_read_addr = store_read ? store_read_addr : exponent_read ? 9'd450 : data_store_addr;
   wire       chan_apb = mem_req & ~mem_sel & ~apb_busy & ~estimate_busy & ~(mem_we & chan_read & (chan_read_addr == mem_addr));
   wire       dump_issue;
-  wire       acc_apb = mem_req & mem_sel & ~apb_busy & ~acc_en & ~dump_issue;
+  wire       data_pass = (state == STATE_DATA) & ~accum_seen;
+  wire       acc_apb = mem_req & mem_sel & ~apb_busy & ~acc_en & ~dump_issue & ~(mem_we & data_pass);
   reg  [8:0] dump_next;
 
   always @(posedge clk or negedge rst_n) begin
