// Unit testbench for the data-pass equalizer (evm_equalizer) against the reference model
`timescale 1ns / 1ps

module dp_tb_equalizer;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6.51 clk = ~clk;

  reg         eq_valid = 1'b0;
  reg         eq_start = 1'b0;
  reg         eq_last = 1'b0;
  reg  [8:0]  eq_index = 9'd0;
  reg  [1:0]  eq_class = 2'd0;
  reg  [1:0]  eq_mod = 2'd0;
  reg  [31:0] eq_bin = 32'd0;
  reg  [31:0] eq_h = 32'd0;
  reg  [9:0]  eq_ramp = 10'd0;
  reg  [4:0]  eq_align = 5'd0;
  reg  [9:0]  eq_phi = 10'd0;
  reg         eq_first = 1'b0;
  reg         eq_meas = 1'b0;

  wire        x_valid;
  wire        x_start;
  wire        x_last;
  wire [8:0]  x_index;
  wire [1:0]  x_class;
  wire [1:0]  x_mod;
  wire        x_first;
  wire        x_meas;
  wire [31:0] x_value;

  evm_equalizer dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .eq_valid (eq_valid),
    .eq_start (eq_start),
    .eq_last  (eq_last),
    .eq_index (eq_index),
    .eq_class (eq_class),
    .eq_mod   (eq_mod),
    .eq_bin   (eq_bin),
    .eq_h     (eq_h),
    .eq_ramp  (eq_ramp),
    .eq_align (eq_align),
    .eq_phi   (eq_phi),
    .eq_first (eq_first),
    .eq_meas  (eq_meas),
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

  localparam MAX_ELEMENTS = 8192;
  localparam LATENCY = 35;

  reg [127:0] stimulus [0:MAX_ELEMENTS-1];
  reg [31:0]  expect_value [0:MAX_ELEMENTS-1];
  string      cases;
  integer     count;
  integer     sent = 0;
  integer     received = 0;
  integer     errors = 0;
  integer     cycle = 0;
  integer     sent_cycle [0:MAX_ELEMENTS-1];
  integer     latency_seen = -1;

  always @(posedge clk)
    cycle <= cycle + 1;

  // checker: outputs come back in the order the elements went in
  integer pending [$];
  integer number;

  always @(posedge clk) begin
    if (x_valid) begin
      if (pending.size() == 0) begin
        $display("ERROR unexpected output at cycle %0d", cycle);
        errors = errors + 1;
      end else begin
        number = pending.pop_front();
        if (x_value !== expect_value[number]) begin
          if (errors < 20)
            $display("ERROR element %0d (index %0d): x %08h, expected %08h", number, x_index, x_value,
                     expect_value[number]);
          errors = errors + 1;
        end
        if ({x_start, x_last, x_class, x_index, x_mod} !== stimulus[number][127:113]) begin
          if (errors < 20)
            $display("ERROR element %0d: tags %b %b %0d %0d %0d", number, x_start, x_last, x_class, x_index, x_mod);
          errors = errors + 1;
        end
        if ({x_first, x_meas} !== stimulus[number][97:96]) begin
          if (errors < 20)
            $display("ERROR element %0d: flags first %b meas %b", number, x_first, x_meas);
          errors = errors + 1;
        end
        if (latency_seen < 0)
          latency_seen = cycle - sent_cycle[number];
        else if (cycle - sent_cycle[number] != latency_seen) begin
          $display("ERROR element %0d: latency %0d, earlier %0d", number, cycle - sent_cycle[number], latency_seen);
          errors = errors + 1;
        end
      end
      received = received + 1;
    end
  end

  // control outputs are known whenever the core is out of reset
  always @(posedge clk) begin
    if (rst_n & ((^{x_valid, x_start, x_last, x_index, x_class, x_mod, x_first, x_meas}) === 1'bx)) begin
      $display("ERROR unknown control output at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  task automatic drive(input integer n);
    reg [127:0] s;
    begin
      s = stimulus[n];
      eq_valid <= 1'b1;
      eq_start <= s[127];
      eq_last <= s[126];
      eq_class <= s[125:124];
      eq_index <= s[123:115];
      eq_mod <= s[114:113];
      eq_align <= s[112:108];
      eq_phi <= s[107:98];
      eq_first <= s[97];
      eq_meas <= s[96];
      eq_bin <= s[95:64];
      eq_h <= s[63:32];
      eq_ramp <= s[9:0];
      sent_cycle[n] = cycle + 1;
      pending.push_back(n);
      @(posedge clk);
      eq_valid <= 1'b0;
      eq_start <= 1'b0;
      eq_last <= 1'b0;
      // symbol settings stay put for the pass, as the back end holds them
      eq_bin <= 32'hxxxxxxxx;
      eq_h <= 32'hxxxxxxxx;
      eq_ramp <= 10'bx;
      eq_class <= 2'bx;
      eq_index <= 9'bx;
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = ".";
    if (!$value$plusargs("count=%d", count))
      count = 0;
    $readmemh({cases, "/eq_stimulus.hex"}, stimulus);
    $readmemh({cases, "/eq_expect.hex"}, expect_value);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (sent = 0; sent < count; sent = sent + 1) begin
      repeat (stimulus[sent][31:16] - 1) @(posedge clk);
      drive(sent);
    end
    repeat (LATENCY + 10) @(posedge clk);

    if (received != count) begin
      $display("ERROR received %0d of %0d elements", received, count);
      errors = errors + 1;
    end

    // core reset in the middle of a pass, then the same pass again from its start
    for (sent = 0; sent < 150; sent = sent + 1) begin
      repeat (stimulus[sent][31:16] - 1) @(posedge clk);
      drive(sent);
    end
    repeat (20) @(posedge clk);
    rst_n <= 1'b0;
    pending.delete();
    repeat (3) @(posedge clk);
    if (x_valid !== 1'b0) begin
      $display("ERROR x_valid %b in reset", x_valid);
      errors = errors + 1;
    end
    rst_n <= 1'b1;
    received = 0;
    for (sent = 0; sent < 300; sent = sent + 1) begin
      repeat (stimulus[sent][31:16] - 1) @(posedge clk);
      drive(sent);
    end
    repeat (LATENCY + 10) @(posedge clk);
    if (received != 300) begin
      $display("ERROR received %0d of 300 elements after the reset", received);
      errors = errors + 1;
    end

    $display("FIGURE equalizer_latency %0d", latency_seen);
    if (latency_seen != LATENCY) begin
      $display("ERROR latency %0d, expected %0d", latency_seen, LATENCY);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS dp_tb_equalizer %0d elements", count);
    else
      $display("FAIL dp_tb_equalizer %0d errors", errors);
    $finish;
  end

endmodule
