// Symbol buffers A and B: eight bank macros with their role multiplexers
//
// The capturing buffer takes capture writes on port 0 and CP reads on port 1;
// the transforming buffer takes FFT writes on port 0 and FFT or back-end reads
// on port 1. Every request is registered here at edge E, in the wrapper's pin
// registers at E + 1 and acted on by the macro at E + 2. Read data comes back
// through the wrapper's read register and our own, right after edge E + 4.
module evm_symbol_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         srst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         capture_sel,

  // capture writes and CP reads, capturing buffer
  input  wire         cap_we,
  input  wire [1:0]   cap_bank,
  input  wire [7:0]   cap_addr,
  input  wire [31:0]  cap_data,
  input  wire         cp_re,
  input  wire [1:0]   cp_bank,
  input  wire [7:0]   cp_addr,
  output reg  [31:0]  cp_rdata,

  // FFT and back end, transforming buffer
  input  wire [3:0]   fft_rd_en,
  input  wire [31:0]  fft_rd_addr,
  output reg  [127:0] fft_rd_data,
  input  wire [3:0]   fft_wr_en,
  input  wire [31:0]  fft_wr_addr,
  input  wire [127:0] fft_wr_data,
  input  wire         be_rd_en,
  input  wire [1:0]   be_rd_bank,
  input  wire [7:0]   be_rd_addr,
  output reg  [31:0]  be_rd_data
);

  // request registers, bank j = 4 buffer + index
  wire [7:0]   write_enable;
  wire [63:0]  write_addr;
  wire [255:0] write_data;
  wire [7:0]   read_enable;
  wire [63:0]  read_addr;
  wire [255:0] read_data;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_request
      localparam INDEX = bank % 4;
      wire capturing = (bank < 4) ? ~capture_sel : capture_sel;
      wire capture_hit = cap_we & (cap_bank == INDEX[1:0]);
      wire cp_hit = cp_re & (cp_bank == INDEX[1:0]);
      wire back_end_hit = be_rd_en & (be_rd_bank == INDEX[1:0]);

      reg        write_enable_q;
      reg        read_enable_q;
      reg [7:0]  write_addr_q;
      reg [31:0] write_data_q;
      reg [7:0]  read_addr_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_enable_q <= 1'b0;
          read_enable_q <= 1'b0;
        end else if (capturing) begin
          write_enable_q <= capture_hit;
          read_enable_q <= cp_hit;
        end else begin
          write_enable_q <= fft_wr_en[INDEX];
          read_enable_q <= fft_rd_en[INDEX] | back_end_hit;
        end
      end

      always @(posedge clk) begin
        if (capturing) begin
          write_addr_q <= cap_addr;
          write_data_q <= cap_data;
          read_addr_q <= cp_addr;
        end else begin
          write_addr_q <= fft_wr_addr[8 * INDEX +: 8];
          write_data_q <= fft_wr_data[32 * INDEX +: 32];
          read_addr_q <= fft_rd_en[INDEX] ? fft_rd_addr[8 * INDEX +: 8] : be_rd_addr;
        end
      end

      assign write_enable[bank] = write_enable_q;
      assign read_enable[bank] = read_enable_q;
      assign write_addr[8 * bank +: 8] = write_addr_q;
      assign write_data[32 * bank +: 32] = write_data_q;
      assign read_addr[8 * bank +: 8] = read_addr_q;
    end
  endgenerate

  // bank macros
  evm_sram_256x32 u_bank_a0 (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (write_enable[0]),
    .p0_we     (write_enable[0]),
    .p0_addr   (write_addr[7:0]),
    .p0_wdata  (write_data[31:0]),
    .p0_rdata  (),
    .p1_en     (read_enable[0]),
    .p1_addr   (read_addr[7:0]),
    .p1_rdata  (read_data[31:0])
  );

  evm_sram_256x32 u_bank_a1 (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (write_enable[1]),
    .p0_we     (write_enable[1]),
    .p0_addr   (write_addr[15:8]),
    .p0_wdata  (write_data[63:32]),
    .p0_rdata  (),
    .p1_en     (read_enable[1]),
    .p1_addr   (read_addr[15:8]),
    .p1_rdata  (read_data[63:32])
  );

  evm_sram_256x32 u_bank_a2 (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (write_enable[2]),
    .p0_we     (write_enable[2]),
    .p0_addr   (write_addr[23:16]),
    .p0_wdata  (write_data[95:64]),
    .p0_rdata  (),
    .p1_en     (read_enable[2]),
    .p1_addr   (read_addr[23:16]),
    .p1_rdata  (read_data[95:64])
  );

  evm_sram_256x32 u_bank_a3 (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (write_enable[3]),
    .p0_we     (write_enable[3]),
    .p0_addr   (write_addr[31:24]),
    .p0_wdata  (write_data[127:96]),
    .p0_rdata  (),
    .p1_en     (read_enable[3]),
    .p1_addr   (read_addr[31:24]),
    .p1_rdata  (read_data[127:96])
  );

  evm_sram_256x32 u_bank_b0 (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (write_enable[4]),
    .p0_we     (write_enable[4]),
    .p0_addr   (write_addr[39:32]),
    .p0_wdata  (write_data[159:128]),
    .p0_rdata  (),
    .p1_en     (read_enable[4]),
    .p1_addr   (read_addr[39:32]),
    .p1_rdata  (read_data[159:128])
  );

  evm_sram_256x32 u_bank_b1 (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (write_enable[5]),
    .p0_we     (write_enable[5]),
    .p0_addr   (write_addr[47:40]),
    .p0_wdata  (write_data[191:160]),
    .p0_rdata  (),
    .p1_en     (read_enable[5]),
    .p1_addr   (read_addr[47:40]),
    .p1_rdata  (read_data[191:160])
  );

  evm_sram_256x32 u_bank_b2 (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (write_enable[6]),
    .p0_we     (write_enable[6]),
    .p0_addr   (write_addr[55:48]),
    .p0_wdata  (write_data[223:192]),
    .p0_rdata  (),
    .p1_en     (read_enable[6]),
    .p1_addr   (read_addr[55:48]),
    .p1_rdata  (read_data[223:192])
  );

  evm_sram_256x32 u_bank_b3 (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (write_enable[7]),
    .p0_we     (write_enable[7]),
    .p0_addr   (write_addr[63:56]),
    .p0_wdata  (write_data[255:224]),
    .p0_rdata  (),
    .p1_en     (read_enable[7]),
    .p1_addr   (read_addr[63:56]),
    .p1_rdata  (read_data[255:224])
  );

  // read tracking: valid, buffer B, bank; FFT: enables, buffer B
  reg [3:0] cp_pending;
  reg [3:0] be_pending;
  reg [4:0] fft_pending;
  reg [3:0] cp_track [0:2];
  reg [3:0] be_track [0:2];
  reg [4:0] fft_track [0:2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_pending <= 4'd0;
      be_pending <= 4'd0;
      fft_pending <= 5'd0;
      cp_track[0] <= 4'd0;
      cp_track[1] <= 4'd0;
      cp_track[2] <= 4'd0;
      be_track[0] <= 4'd0;
      be_track[1] <= 4'd0;
      be_track[2] <= 4'd0;
      fft_track[0] <= 5'd0;
      fft_track[1] <= 5'd0;
      fft_track[2] <= 5'd0;
    end else begin
      cp_pending <= {cp_re, capture_sel, cp_bank};
      be_pending <= {be_rd_en, ~capture_sel, be_rd_bank};
      fft_pending <= {fft_rd_en, ~capture_sel};
      cp_track[0] <= cp_pending;
      cp_track[1] <= cp_track[0];
      cp_track[2] <= cp_track[1];
      be_track[0] <= be_pending;
      be_track[1] <= be_track[0];
      be_track[2] <= be_track[1];
      fft_track[0] <= fft_pending;
      fft_track[1] <= fft_track[0];
      fft_track[2] <= fft_track[1];
    end
  end

  // read data registers
  wire [1:0]   cp_index = cp_track[2][1:0];
  wire [1:0]   be_index = be_track[2][1:0];
  wire [127:0] buffer_a_data = read_data[127:0];
  wire [127:0] buffer_b_data = read_data[255:128];
  wire [127:0] cp_buffer_data = cp_track[2][2] ? buffer_b_data : buffer_a_data;
  wire [127:0] be_buffer_data = be_track[2][2] ? buffer_b_data : buffer_a_data;
  wire [127:0] fft_buffer_data = fft_track[2][0] ? buffer_b_data : buffer_a_data;

  wire [31:0]  cp_bank_data [0:3];
  wire [31:0]  be_bank_data [0:3];

  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : g_bank_word
      assign cp_bank_data[word] = cp_buffer_data[32*word +: 32];
      assign be_bank_data[word] = be_buffer_data[32*word +: 32];
    end
  endgenerate

  always @(posedge clk) begin
    if (cp_track[2][3]) begin
      cp_rdata <= cp_bank_data[cp_index];
    end
    if (be_track[2][3]) begin
      be_rd_data <= be_bank_data[be_index];
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_fft_data
      always @(posedge clk) begin
        if (fft_track[2][slot + 1]) begin
          fft_rd_data[32 * slot +: 32] <= fft_buffer_data[32 * slot +: 32];
        end
      end
    end
  endgenerate

endmodule
