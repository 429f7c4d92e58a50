// FFT schedule, bank addresses and block floating point
//
// Butterfly t of stage s takes the four locations that share every base-4 digit of t and differ in
// digit 4 - s. The issue, twiddle and write sides each run their own copy of the (s, t) count, stepped
// by a valid bit that travels with the butterfly, so the pipeline carries no addresses. A stage issues
// only when the write side has finished the one before, and its shift is taken from the range seen in
// that stage's writes.
module evm_fft_control #(
  parameter TWIDDLE_MULTIPLIERS = 3,
  parameter WRITE_LATENCY = 14
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     start,
  input  wire [15:0]              start_max,
  output reg                      busy,
  output reg                      done,
  output reg  [3:0]               exponent,
  output reg  [3:0]               fft_rd_en,
  output reg  [31:0]              fft_rd_addr,
  output reg  [3:0]               fft_wr_en,
  output reg  [31:0]              fft_wr_addr,
  input  wire [127:0]             fft_wr_data,
  output reg  [7:0]               twiddle_base,
  output reg  [1:0]               read_rotate,
  output wire [WRITE_LATENCY-1:0] pipe_valid,
  output wire [WRITE_LATENCY-1:0] pipe_lane,
  output reg  [1:0]               shift,
  output wire [1:0]               write_rotate
);

  localparam LAST = WRITE_LATENCY - 1;
  localparam [2:0] STAGES = 3'd5;

  // digit sum of t, mod 4: the bank offset of point 0
  function [1:0] digit_sum;
    input [7:0] index;
    begin
      digit_sum = index[1:0] + index[3:2] + index[5:4] + index[7:6];
    end
  endfunction

  // address n[9:2] of point k: the digit k goes in at position 4 - s
  function [7:0] point_address;
    input [7:0] index;
    input [2:0] stage;
    input [1:0] point;
    begin
      case (stage)
        3'd0: point_address = {point, index[7:2]};
        3'd1: point_address = {index[7:6], point, index[5:2]};
        3'd2: point_address = {index[7:4], point, index[3:2]};
        3'd3: point_address = {index[7:2], point};
        default: point_address = index;
      endcase
    end
  endfunction

  // bank b holds point b - digit sum
  function [31:0] bank_addresses;
    input [7:0] index;
    input [2:0] stage;
    reg   [1:0] offset;
    begin
      offset = digit_sum(index);
      bank_addresses = {point_address(index, stage, 2'd3 - offset),
                        point_address(index, stage, 2'd2 - offset),
                        point_address(index, stage, 2'd1 - offset),
                        point_address(index, stage, 2'd0 - offset)};
    end
  endfunction

  // twiddle index of point 1: j 4^s, where j is t below digit 4 - s
  function [7:0] twiddle_step;
    input [7:0] index;
    input [2:0] stage;
    begin
      case (stage)
        3'd0: twiddle_step = index;
        3'd1: twiddle_step = {index[5:0], 2'b00};
        3'd2: twiddle_step = {index[3:0], 4'b0000};
        3'd3: twiddle_step = {index[1:0], 6'b000000};
        default: twiddle_step = 8'd0;
      endcase
    end
  endfunction

  // shift for a largest magnitude below 4096, 8192, 16384 or above
  function [1:0] shift_for;
    input [2:0] above;
    begin
      if (above[2])
        shift_for = 2'd3;
      else if (above[1])
        shift_for = 2'd2;
      else if (above[0])
        shift_for = 2'd1;
      else
        shift_for = 2'd0;
    end
  endfunction

  // |value| >= 4096, 8192, 16384
  function [2:0] magnitude_above;
    input [15:0] value;
    reg   [14:0] folded;
    begin
      folded = value[15] ? ~value[14:0] : value[14:0];
      if (value[15])
        magnitude_above = {folded[14] | (&folded[13:0]),
                           |folded[14:13] | (&folded[12:0]),
                           |folded[14:12] | (&folded[11:0])};
      else
        magnitude_above = {folded[14], |folded[14:13], |folded[14:12]};
    end
  endfunction

  reg [1:0] phase;
  reg [2:0] issue_stage;
  reg [7:0] issue_index;
  reg [2:0] twiddle_stage;
  reg [7:0] twiddle_index;
  reg [2:0] write_stage;
  reg [7:0] write_index;
  reg [LAST:1] valid_delay;
  reg [LAST:0] lane_delay;
  reg       stage_written;
  reg       stage_settled;
  reg [2:0] range_above;

  // issue slots: every cycle with three multipliers, else the first one or two of every three,
  // counted from the end of the drain
  wire slot_open = (TWIDDLE_MULTIPLIERS == 3) || (phase < TWIDDLE_MULTIPLIERS);
  wire issue = busy & slot_open & (issue_stage == write_stage) & (issue_stage != STAGES);
  wire write_valid = pipe_valid[LAST];

  // M0 is a magnitude, 0 to 32768
  wire [2:0] first_above = {|start_max[15:14], |start_max[15:13], |start_max[15:12]};

  assign pipe_valid = {valid_delay, fft_rd_en[0]};
  assign pipe_lane = lane_delay;
  assign write_rotate = digit_sum(write_index);

  // run control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= 2'd0;
    end else begin
      done <= stage_written & (write_stage == STAGES);
      if (start && !busy)
        busy <= 1'b1;
      else if (stage_written && write_stage == STAGES)
        busy <= 1'b0;
      if (!busy || phase == 2'd2 || issue_stage != write_stage)
        phase <= 2'd0;
      else
        phase <= phase + 2'd1;
    end
  end

  // issue side
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_stage <= 3'd0;
      issue_index <= 8'd0;
      fft_rd_en <= 4'b0000;
      fft_rd_addr <= 32'd0;
    end else begin
      if (start && !busy)
        issue_stage <= 3'd0;
      else if (issue && issue_index == 8'd255)
        issue_stage <= issue_stage + 3'd1;
      if (issue)
        issue_index <= issue_index + 8'd1;
      fft_rd_en <= {4{issue}};
      fft_rd_addr <= bank_addresses(issue_index, issue_stage);
    end
  end

  // butterfly pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= {LAST{1'b0}};
      lane_delay <= {WRITE_LATENCY{1'b0}};
    end else begin
      valid_delay <= pipe_valid[LAST-1:0];
      lane_delay <= {lane_delay[LAST-1:0], phase[0]};
    end
  end

  // twiddle side, five cycles after the issue
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_stage <= 3'd0;
      twiddle_index <= 8'd0;
      read_rotate <= 2'd0;
      twiddle_base <= 8'd0;
    end else begin
      if (start && !busy)
        twiddle_stage <= 3'd0;
      else if (pipe_valid[5] && twiddle_index == 8'd255)
        twiddle_stage <= twiddle_stage + 3'd1;
      if (pipe_valid[5])
        twiddle_index <= twiddle_index + 8'd1;
      read_rotate <= digit_sum(twiddle_index);
      twiddle_base <= twiddle_step(twiddle_index, twiddle_stage);
    end
  end

  // write side
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage <= 3'd0;
      write_index <= 8'd0;
      fft_wr_en <= 4'b0000;
      fft_wr_addr <= 32'd0;
      stage_written <= 1'b0;
      stage_settled <= 1'b0;
    end else begin
      if (start && !busy)
        write_stage <= 3'd0;
      else if (write_valid && write_index == 8'd255)
        write_stage <= write_stage + 3'd1;
      if (write_valid)
        write_index <= write_index + 8'd1;
      fft_wr_en <= {4{write_valid}};
      fft_wr_addr <= bank_addresses(write_index, write_stage);
      stage_written <= write_valid & (write_index == 8'd255);
      stage_settled <= stage_written;
    end
  end

  // block floating point
  // The range flags take in a write one edge after it leaves, so the new shift is taken one edge later
  // still. The next stage rounds its first point several edges after that.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_above <= 3'b000;
      shift <= 2'd0;
      exponent <= 4'd0;
    end else begin
      if (start && !busy) begin
        shift <= shift_for(first_above);
        exponent <= {2'b00, shift_for(first_above)};
      end else if (stage_settled && write_stage != STAGES) begin
        shift <= shift_for(range_above);
        exponent <= exponent + {2'b00, shift_for(range_above)};
      end
      if (stage_settled)
        range_above <= 3'b000;
      else if (fft_wr_en[0])
        range_above <= range_above | magnitude_above(fft_wr_data[15:0]) | magnitude_above(fft_wr_data[31:16])
                       | magnitude_above(fft_wr_data[47:32]) | magnitude_above(fft_wr_data[63:48])
                       | magnitude_above(fft_wr_data[79:64]) | magnitude_above(fft_wr_data[95:80])
                       | magnitude_above(fft_wr_data[111:96]) | magnitude_above(fft_wr_data[127:112]);
    end
  end

endmodule
