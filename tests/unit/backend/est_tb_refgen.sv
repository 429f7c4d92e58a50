// Unit testbench for evm_refgen: sign bits of the used reference elements against the reference model
`timescale 1ns / 1ps

module est_tb_refgen;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6.51 clk = ~clk;

  reg        load = 1'b0;
  reg        rewind = 1'b0;
  reg        advance = 1'b0;
  reg  [1:0] stride = 2'd1;
  reg  [4:0] slot = 5'd0;
  reg  [2:0] symbol = 3'd0;
  reg  [8:0] cell_id = 9'd0;
  reg  [7:0] m0 = 8'd0;
  wire       ready;
  wire       sign_a;
  wire       sign_b;

  evm_refgen u_refgen (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (load),
    .slot    (slot),
    .symbol  (symbol),
    .cell_id (cell_id),
    .m0      (m0),
    .ready   (ready),
    .rewind  (rewind),
    .advance (advance),
    .stride  (stride),
    .sign_a  (sign_a),
    .sign_b  (sign_b)
  );

  reg [31:0] vectors [0:47];
  reg [95:0] expected;
  reg [95:0] got;
  integer    setting;
  integer    element;
  integer    pass;
  integer    load_cycles;
  integer    longest_load = 0;
  integer    failures = 0;
  string     folder;

  initial begin
    #1000000;
    $display("FAIL est_tb_refgen timeout");
    $finish;
  end

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      folder = ".";
    $readmemh($sformatf("%s/sequence.hex", folder), vectors);
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (setting = 0; setting < 6; setting = setting + 1) begin
      slot <= vectors[8 * setting][4:0];
      symbol <= vectors[8 * setting + 1][2:0];
      cell_id <= vectors[8 * setting + 2][8:0];
      m0 <= vectors[8 * setting + 3][7:0];
      stride <= vectors[8 * setting + 4][1:0];
      expected = {vectors[8 * setting + 5], vectors[8 * setting + 6], vectors[8 * setting + 7]};
      load <= 1'b1;
      @(posedge clk);
      load <= 1'b0;
      load_cycles = 1;
      @(posedge clk);
      while (!ready) begin
        @(posedge clk);
        load_cycles = load_cycles + 1;
      end
      if (load_cycles > longest_load)
        longest_load = load_cycles;
      // two passes over the elements, the second after a rewind
      for (pass = 0; pass < 2; pass = pass + 1) begin
        got = 96'd0;
        for (element = 0; element < 48; element = element + 1) begin
          #1;
          got[2 * element + 1] = sign_a;
          got[2 * element] = sign_b;
          advance <= 1'b1;
          @(posedge clk);
          advance <= 1'b0;
        end
        if (got !== expected) begin
          $display("  setting %0d pass %0d: %024h, expected %024h", setting, pass, got, expected);
          failures = failures + 1;
        end
        rewind <= 1'b1;
        @(posedge clk);
        rewind <= 1'b0;
      end
      $display("CASE sequence %0d slot %0d symbol %0d cell %0d m0 %0d stride %0d ready after %0d cycles", setting,
               slot, symbol, cell_id, m0, stride, load_cycles);
    end
    $display("FIGURE refgen_load_cycles %0d", longest_load);
    if (failures == 0)
      $display("PASS est_tb_refgen");
    else
      $display("FAIL est_tb_refgen failures %0d", failures);
    $finish;
  end

endmodule
