// 512x32 two-port SRAM with registered pins, gated clock and read registers
module evm_sram_512x32 (
  input  wire        clk,
  input  wire        srst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        p0_en,
  input  wire        p0_we,
  input  wire [8:0]  p0_addr,
  input  wire [31:0] p0_wdata,
  output reg  [31:0] p0_rdata,
  input  wire        p1_en,
  input  wire [8:0]  p1_addr,
  output reg  [31:0] p1_rdata
);

  reg        csb0_q;
  reg        web0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;
  reg        read0_q;
  reg        read1_q;

  wire        sram_clk;
  wire [31:0] dout0;
  wire [31:0] dout1;

  // pin registers; the early reset deselects the macro at a clock edge
  always @(posedge clk) begin
    if (!srst_n) begin
      csb0_q <= 1'b1;
      web0_q <= 1'b1;
      addr0_q <= {9{1'b0}};
      din0_q <= 32'd0;
      csb1_q <= 1'b1;
      addr1_q <= {9{1'b0}};
    end else begin
      csb0_q <= ~p0_en;
      web0_q <= ~p0_we;
      addr0_q <= p0_addr;
      din0_q <= p0_wdata;
      csb1_q <= ~p1_en;
      addr1_q <= p1_addr;
    end
  end

  // clock runs only in a cycle with an access, or while shifting
  evm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~csb0_q | ~csb1_q),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (sram_clk),
    .csb0   (csb0_q | test_mode),
    .web0   (web0_q),
    .wmask0 (4'hf),
    .addr0  (addr0_q),
    .din0   (din0_q),
    .dout0  (dout0),
    .clk1   (sram_clk),
    .csb1   (csb1_q | test_mode),
    .addr1  (addr1_q),
    .dout1  (dout1)
  );

  // read data arrives after the falling edge; registered at the next rising edge
  always @(posedge clk) begin
    if (!srst_n) begin
      read0_q <= 1'b0;
      read1_q <= 1'b0;
    end else begin
      read0_q <= ~csb0_q & web0_q;
      read1_q <= ~csb1_q;
    end
  end

  always @(posedge clk) begin
    if (read0_q)
      p0_rdata <= dout0;
    if (read1_q)
      p1_rdata <= dout1;
  end

endmodule
