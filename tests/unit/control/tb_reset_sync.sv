// Unit testbench for evm_reset_sync
`timescale 1ns / 1ps

module tb_reset_sync;

  reg clk = 1'b0;
  reg rst_in_n = 1'b0;
  reg test_mode = 1'b0;
  wire srst_n;
  wire rst_n;

  always #6.51 clk = ~clk;

  evm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .srst_n    (srst_n),
    .rst_n     (rst_n)
  );

  integer errors = 0;

  task automatic fail(input [8*80-1:0] what);
    begin
      errors = errors + 1;
      $display("ERROR %0t: %0s", $realtime, what);
    end
  endtask

  // the outputs may change only just after a rising edge
  realtime last_edge = 0;

  always @(posedge clk)
    last_edge = $realtime;

  always @(srst_n or rst_n) begin
    if (!test_mode && $realtime > 30.0 && $realtime - last_edge > 0.1)
      fail("reset output changed away from a clock edge");
  end

  // edges from the input change to srst_n and to rst_n
  task automatic measure(input level, input integer srst_edges, input integer rst_edges);
    integer edges;
    begin
      @(negedge clk);
      #2;
      rst_in_n = level;
      edges = 0;
      while (srst_n !== level) begin
        @(posedge clk);
        #0.1;
        edges = edges + 1;
      end
      if (edges != srst_edges || rst_n === level)
        fail("srst_n timing");
      while (rst_n !== level) begin
        @(posedge clk);
        #0.1;
        edges = edges + 1;
      end
      if (edges != rst_edges)
        fail("rst_n timing");
      $display("  input %b: srst_n after %0d edges, rst_n after %0d", level, srst_edges, edges);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (4) @(posedge clk);

    $display("test release and assertion");
    measure(1'b1, 2, 3);
    measure(1'b0, 2, 3);
    measure(1'b1, 2, 3);

    // a low pulse between two edges is not seen
    @(posedge clk);
    #2;
    rst_in_n = 1'b0;
    #4;
    rst_in_n = 1'b1;
    repeat (4) @(posedge clk);
    if (srst_n !== 1'b1 || rst_n !== 1'b1)
      fail("a pulse between edges reset the domain");

    $display("test bypass");
    test_mode = 1'b1;
    #1;
    rst_in_n = 1'b0;
    #0.1;
    if (srst_n !== 1'b0 || rst_n !== 1'b0)
      fail("test mode did not bypass the assertion");
    #1;
    rst_in_n = 1'b1;
    #0.1;
    if (srst_n !== 1'b1 || rst_n !== 1'b1)
      fail("test mode did not bypass the release");

    if (errors == 0)
      $display("PASS tb_reset_sync");
    else
      $display("FAIL tb_reset_sync: %0d errors", errors);
    $finish;
  end

endmodule
