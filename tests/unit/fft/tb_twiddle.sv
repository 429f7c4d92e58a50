// Unit testbench for evm_twiddle: every index against the twiddle table
`timescale 1ns / 1ps

module tb_twiddle;

  reg clk = 1'b0;

  always #6.51 clk = ~clk;

  reg  [9:0]  index = 10'd0;
  wire [15:0] cos_value;
  wire [15:0] sin_value;

  evm_twiddle u_twiddle (
    .clk       (clk),
    .index     (index),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  reg [31:0] table_words [0:1023];
  string     folder;
  integer    entry;
  integer    errors = 0;

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      folder = ".";
    $readmemh($sformatf("%s/twiddle.hex", folder), table_words);

    // one index a cycle, each value checked right after the edge that took it
    for (entry = 0; entry < 1024; entry = entry + 1) begin
      index <= entry;
      @(posedge clk);
      #1;
      if ({sin_value, cos_value} !== table_words[entry]) begin
        if (errors < 8)
          $display("  index %0d: cos %0d sin %0d, expected %08h", entry, $signed(cos_value), $signed(sin_value),
                   table_words[entry]);
        errors = errors + 1;
      end
    end

    if (errors == 0)
      $display("PASS tb_twiddle");
    else
      $display("FAIL tb_twiddle: %0d of 1024 indices wrong", errors);
    $finish;
  end

endmodule
