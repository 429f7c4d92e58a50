// Four-state check of ogallala_evm, in which no control output may be X or Z once both resets have acted
`timescale 1ns / 1ps

module xcheck_tb;

  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         presetn = 1'b0;
  reg  [15:0] smp_i = 16'd0;
  reg  [15:0] smp_q = 16'd0;
  reg         smp_valid = 1'b0;
  reg         smp_frame = 1'b0;
  reg         res_ready = 1'b0;
  reg  [13:0] apb_paddr = 14'd0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [31:0] apb_pwdata = 32'd0;
  wire [63:0] res_data;
  wire        res_valid;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [7:0]  scan_out;

  always #6.51 clk = ~clk;
  always #10.0 pclk = ~pclk;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // check
  // Checking starts once both resets have been low for six edges of their
  // clocks, which is past the three edges that a reset synchronizer needs.
  // +xcheck_from_start checks from time zero instead and must fail.
  reg     checking = 1'b0;
  integer misses = 0;
  integer samples_sent = 0;
  integer words_taken = 0;

  wire [10:0] control = {res_valid, apb_pready, apb_pslverr, scan_out};

  task automatic check_outputs;
    begin
      if (checking && (^control === 1'bx)) begin
        misses = misses + 1;
        if (misses <= 10)
          $display("XCHECK MISS %0t: res_valid %b apb_pready %b apb_pslverr %b scan_out %b", $realtime,
                   res_valid, apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  always @(control)
    check_outputs;

  always @(posedge clk)
    check_outputs;

  always @(posedge pclk)
    check_outputs;

  // sample source: one sample in five cycles, a frame strobe every 2,000 so
  // that the grid starts soon after each APPLY
  reg [31:0] random_state = 32'h0BADF00D;
  integer    phase = 0;

  always @(posedge clk) begin
    #1;
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    phase = (phase + 1) % 5;
    smp_valid = (phase == 0);
    smp_frame = (phase == 0) && (samples_sent % 2000 == 0);
    smp_i = random_state[15:0];
    smp_q = random_state[31:16];
    if (phase == 0)
      samples_sent = samples_sent + 1;
    res_ready = random_state[7] | random_state[9];
    if (res_valid === 1'b1 && res_ready)
      words_taken = words_taken + 1;
  end

  // APB master
  task automatic apb_transfer(input [13:0] address, input write, input [31:0] data);
    integer timeout;
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = address;
      apb_pwrite = write;
      apb_pwdata = data;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      timeout = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && timeout < 2000) begin
        timeout = timeout + 1;
        @(posedge pclk);
      end
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic configure;
    begin
      apb_transfer(14'h000, 1'b0, 32'd0);
      apb_transfer(14'h004, 1'b1, 32'd5);
      apb_transfer(14'h008, 1'b1, 32'h0012345);
      apb_transfer(14'h010, 1'b1, 32'd100);
      apb_transfer(14'h040, 1'b1, 32'h0E);
      apb_transfer(14'h044, 1'b1, 32'h0D);
      apb_transfer(14'h01C, 1'b1, 32'd2);
      apb_transfer(14'h020, 1'b1, 32'd3);
      apb_transfer(14'h024, 1'b0, 32'd0);
      apb_transfer(14'h1010, 1'b1, 32'h12345678);
      apb_transfer(14'h1010, 1'b0, 32'd0);
      apb_transfer(14'h2004, 1'b0, 32'd0);
    end
  endtask

  integer cycles;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    checking = $test$plusargs("xcheck_from_start");
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 30000;

    // both resets low, then released
    repeat (6) @(posedge clk);
    repeat (6) @(posedge pclk);
    checking = 1'b1;
    repeat (4) @(posedge pclk);
    #3;
    rst_n = 1'b1;
    presetn = 1'b1;

    configure;
    repeat (cycles / 3) @(posedge clk);

    // each reset alone in mid-traffic
    #3;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #3;
    rst_n = 1'b1;
    configure;
    repeat (cycles / 3) @(posedge clk);
    #3;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #3;
    presetn = 1'b1;
    configure;
    repeat (cycles / 3) @(posedge clk);

    $display("XCHECK %0d samples, %0d result words, %0d misses", samples_sent, words_taken, misses);
    if (misses == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
