// Simulation model of the sky130_sram_2kbyte_1rw1r_32x512_8 macro: inputs taken at the rising edge,
// writes and read data after the falling edge, as the kit's datasheet describes
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0] <= din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8] <= din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
    end
    if (!csb0_q && web0_q)
      dout0 <= mem[addr0_q];
  end

  always @(negedge clk1) begin
    if (!csb1_q)
      dout1 <= mem[addr1_q];
  end

endmodule
