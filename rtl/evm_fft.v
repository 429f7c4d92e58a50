// In-place radix-4 FFT of 1,024 points over the four banks of the transforming buffer
//
// Five stages of 256 butterflies read four banks and write four banks per butterfly, each stage
// waiting for the last write of the one before. TWIDDLE_MULTIPLIERS (1 to 3) sets how many complex
// twiddle multipliers the butterfly has, and so the issue rate, while the results stay the same.
module evm_fft #(
  parameter TWIDDLE_MULTIPLIERS = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [15:0]  start_max,
  output wire         busy,
  output wire         done,
  output wire [3:0]   exponent,
  output wire [3:0]   fft_rd_en,
  output wire [31:0]  fft_rd_addr,
  input  wire [127:0] fft_rd_data,
  output wire [3:0]   fft_wr_en,
  output wire [31:0]  fft_wr_addr,
  output wire [127:0] fft_wr_data
);

  // Edges from a read request to the write register: 6 to the read register, 2 for the sums, then 6
  // through the twiddle multiply and rounding. A shared multiplier adds 2 for the later points.
  localparam WRITE_LATENCY = (TWIDDLE_MULTIPLIERS == 3) ? 14 : 16;

  wire [7:0]               twiddle_base;
  wire [1:0]               read_rotate;
  wire [WRITE_LATENCY-1:0] pipe_valid;
  wire [WRITE_LATENCY-1:0] pipe_lane;
  wire [1:0]               shift;
  wire [1:0]               write_rotate;

  evm_fft_control #(
    .TWIDDLE_MULTIPLIERS (TWIDDLE_MULTIPLIERS),
    .WRITE_LATENCY       (WRITE_LATENCY)
  ) u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_max    (start_max),
    .busy         (busy),
    .done         (done),
    .exponent     (exponent),
    .fft_rd_en    (fft_rd_en),
    .fft_rd_addr  (fft_rd_addr),
    .fft_wr_en    (fft_wr_en),
    .fft_wr_addr  (fft_wr_addr),
    .fft_wr_data  (fft_wr_data),
    .twiddle_base (twiddle_base),
    .read_rotate  (read_rotate),
    .pipe_valid   (pipe_valid),
    .pipe_lane    (pipe_lane),
    .shift        (shift),
    .write_rotate (write_rotate)
  );

  evm_butterfly #(
    .TWIDDLE_MULTIPLIERS (TWIDDLE_MULTIPLIERS),
    .WRITE_LATENCY       (WRITE_LATENCY)
  ) u_butterfly (
    .clk          (clk),
    .read_data    (fft_rd_data),
    .read_rotate  (read_rotate),
    .twiddle_base (twiddle_base),
    .pipe_valid   (pipe_valid),
    .pipe_lane    (pipe_lane),
    .shift        (shift),
    .write_rotate (write_rotate),
    .write_data   (fft_wr_data)
  );

endmodule
