// Unit testbench for the channel powers (evm_aclr) against the reference model
`timescale 1ns / 1ps

module dp_tb_aclr;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6.51 clk = ~clk;

  reg         aclr_valid = 1'b0;
  reg         aclr_start = 1'b0;
  reg         aclr_last = 1'b0;
  reg  [1:0]  aclr_channel = 2'd0;
  reg  [31:0] aclr_bin = 32'd0;
  reg  [15:0] aclr_weight = 16'd0;

  wire [47:0] pc;
  wire [47:0] pl;
  wire [47:0] pu;
  wire        aclr_done;

  evm_aclr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .aclr_valid   (aclr_valid),
    .aclr_start   (aclr_start),
    .aclr_last    (aclr_last),
    .aclr_channel (aclr_channel),
    .aclr_bin     (aclr_bin),
    .aclr_weight  (aclr_weight),
    .pc           (pc),
    .pl           (pl),
    .pu           (pu),
    .aclr_done    (aclr_done)
  );

  localparam BINS = 900;
  localparam MAX_PASSES = 8;
  localparam LATENCY = 6;

  reg [63:0]  stimulus [0:MAX_PASSES*BINS-1];
  reg [143:0] expect_powers [0:MAX_PASSES-1];
  string      cases;
  integer     passes;
  integer     pass;
  integer     bin;
  integer     errors = 0;
  integer     done_count = 0;
  integer     expected_pass = 0;
  integer     cycle = 0;
  integer     last_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (aclr_done) begin
      if ({pc, pl, pu} !== expect_powers[expected_pass]) begin
        $display("ERROR pass %0d: pc %0d pl %0d pu %0d, expected %0d %0d %0d", expected_pass, pc, pl, pu,
                 expect_powers[expected_pass][143:96], expect_powers[expected_pass][95:48],
                 expect_powers[expected_pass][47:0]);
        errors = errors + 1;
      end
      if (cycle - last_cycle != LATENCY) begin
        $display("ERROR pass %0d: aclr_done %0d cycles after the last bin", expected_pass, cycle - last_cycle);
        errors = errors + 1;
      end
      done_count = done_count + 1;
      expected_pass = expected_pass + 1;
    end
  end

  task automatic send_pass(input integer pass_number, input integer bin_count);
    integer i;
    begin
      for (i = 0; i < bin_count; i = i + 1) begin
        aclr_valid <= 1'b1;
        aclr_start <= stimulus[pass_number * BINS + i][63];
        aclr_last <= stimulus[pass_number * BINS + i][62];
        aclr_channel <= stimulus[pass_number * BINS + i][61:60];
        aclr_weight <= stimulus[pass_number * BINS + i][47:32];
        aclr_bin <= stimulus[pass_number * BINS + i][31:0];
        if (stimulus[pass_number * BINS + i][62])
          last_cycle = cycle + 1;
        @(posedge clk);
      end
      aclr_valid <= 1'b0;
      aclr_start <= 1'b0;
      aclr_last <= 1'b0;
    end
  endtask

  // control outputs are known whenever the core is out of reset
  always @(posedge clk) begin
    if (rst_n & ((^{aclr_done, pc, pl, pu}) === 1'bx)) begin
      $display("ERROR unknown output at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = ".";
    if (!$value$plusargs("aclr_passes=%d", passes))
      passes = 0;
    $readmemh({cases, "/aclr_stimulus.hex"}, stimulus);
    $readmemh({cases, "/aclr_powers.hex"}, expect_powers);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // The second and fourth passes follow the one before without a gap.
    for (pass = 0; pass < passes; pass = pass + 1) begin
      send_pass(pass, BINS);
      if (pass % 2 == 1)
        repeat (20) @(posedge clk);
    end
    repeat (20) @(posedge clk);

    // core reset in the middle of a pass, then the first pass again
    send_pass(1, 400);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    if ((aclr_done !== 1'b0) | (pc !== 48'd0) | (pl !== 48'd0) | (pu !== 48'd0)) begin
      $display("ERROR outputs not cleared in reset");
      errors = errors + 1;
    end
    rst_n <= 1'b1;
    @(posedge clk);
    expected_pass = 0;
    send_pass(0, BINS);
    repeat (20) @(posedge clk);

    if (done_count != passes + 1) begin
      $display("ERROR %0d aclr_done pulses for %0d passes", done_count, passes + 1);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS dp_tb_aclr %0d passes", passes);
    else
      $display("FAIL dp_tb_aclr %0d errors", errors);
    $finish;
  end

endmodule
