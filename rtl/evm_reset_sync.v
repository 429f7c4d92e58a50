// Reset synchronizer with an early synchronous reset for SRAM pin registers
module evm_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire srst_n,
  output wire rst_n
);

  // These flops take no reset of their own, because they are the reset. The
  // domain enters reset at a clock edge, just as it leaves it, so the clock
  // must run while rst_in_n is low. srst_n deselects every macro one edge
  // before rst_n clears the logic that drives the macro pins.
  reg meta;
  reg sync;
  reg late;

  always @(posedge clk) begin
    meta <= rst_in_n;
    sync <= meta;
    late <= sync;
  end

  assign srst_n = test_mode ? rst_in_n : sync;
  assign rst_n = test_mode ? rst_in_n : late;

endmodule
