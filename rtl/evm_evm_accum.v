// Error power per symbol and per subcarrier
module evm_evm_accum (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // decisions and errors
  input  wire        slice_valid,
  input  wire        slice_start,
  input  wire        slice_last,
  input  wire [8:0]  slice_index,
  input  wire [1:0]  slice_class,
  input  wire [1:0]  slice_mod,
  input  wire        slice_first,
  input  wire        slice_meas,
  input  wire [31:0] slice_error,
  input  wire [9:0]  slice_decision,

  // accumulator memory, port 0
  output reg         acc_en,
  output reg         acc_we,
  output reg  [8:0]  acc_addr,
  output reg  [31:0] acc_wdata,
  input  wire [31:0] acc_rdata,

  // symbol sums
  output reg  [47:0] err_sum,
  output reg  [47:0] ref_sum,
  output reg         accum_done
);

  // Each element gives err = ((eI^2 + eQ^2) A_M) >> 8 and, from its
  // decision, ref = ((dI^2 + dQ^2) A_M) << 8. Data elements add both to the
  // symbol sums. In a measurement the subcarrier's word is read on the edge
  // after the element arrives and written back five edges later, so with
  // elements three cycles apart the port is busy on two cycles of three. The
  // first symbol writes every subcarrier without reading. An err above
  // 2^32 - 1 (a far outlier on an outer decision) is written as 2^32 - 1,
  // because the word has 32 bits. A_M is applied by shifts and adds:
  // 32768 = 2^15, 6554 = 3 (2^11 + 2^7 + 2^3) + 2, 1560 = 3 (2^9 + 2^3)
  // and 386 = 3 (2^7) + 2.

  localparam DATA = 2'd2;

  // element timing: valid_delay[t] marks the edge t cycles after slice_valid
  reg [5:1] valid_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_delay <= 5'd0;
    else
      valid_delay <= {valid_delay[4:1], slice_valid};
  end

  // tags for the sums and the write-back
  reg [8:0] index;
  reg       data;
  reg       start;
  reg       last;

  always @(posedge clk) begin
    if (valid_delay[2]) begin
      index <= slice_index;
      data <= (slice_class == DATA);
      start <= slice_start;
      last <= slice_last;
    end
  end

  // error power, then A_M
  wire [31:0] error_power;

  evm_power u_power (
    .clk   (clk),
    .word  (slice_error),
    .power (error_power)
  );

  reg [30:0] power_held;
  reg [32:0] power_triple;

  wire [32:0] triple_sum;

  evm_prefix_adder #(
    .WIDTH (33)
  ) u_triple (
    .a        ({2'b00, error_power[30:0]}),
    .b        ({1'b0, error_power[30:0], 1'b0}),
    .carry_in (1'b0),
    .sum      (triple_sum)
  );

  always @(posedge clk) begin
    power_held <= error_power[30:0];
    power_triple <= triple_sum;
  end

  reg [46:0] scaled_terms [0:3];

  always @* begin
    case (slice_mod)
      2'd0: begin
        scaled_terms[0] = {1'b0, power_held, 15'd0};
        scaled_terms[1] = 47'd0;
        scaled_terms[2] = 47'd0;
        scaled_terms[3] = 47'd0;
      end
      2'd1: begin
        scaled_terms[0] = {3'd0, power_triple, 11'd0};
        scaled_terms[1] = {7'd0, power_triple, 7'd0};
        scaled_terms[2] = {11'd0, power_triple, 3'd0};
        scaled_terms[3] = {15'd0, power_held, 1'b0};
      end
      2'd2: begin
        scaled_terms[0] = {5'd0, power_triple, 9'd0};
        scaled_terms[1] = {11'd0, power_triple, 3'd0};
        scaled_terms[2] = 47'd0;
        scaled_terms[3] = 47'd0;
      end
      default: begin
        scaled_terms[0] = {7'd0, power_triple, 7'd0};
        scaled_terms[1] = {15'd0, power_held, 1'b0};
        scaled_terms[2] = 47'd0;
        scaled_terms[3] = 47'd0;
      end
    endcase
  end

  // two cycles for the sum of the terms
  wire [46:0] pair_first_sum;
  wire [46:0] pair_second_sum;
  wire [46:0] scaled;
  reg  [46:0] scaled_pair_first;
  reg  [46:0] scaled_pair_second;

  evm_prefix_adder #(
    .WIDTH (47)
  ) u_pair_first (
    .a        (scaled_terms[0]),
    .b        (scaled_terms[1]),
    .carry_in (1'b0),
    .sum      (pair_first_sum)
  );

  evm_prefix_adder #(
    .WIDTH (47)
  ) u_pair_second (
    .a        (scaled_terms[2]),
    .b        (scaled_terms[3]),
    .carry_in (1'b0),
    .sum      (pair_second_sum)
  );

  always @(posedge clk) begin
    scaled_pair_first <= pair_first_sum;
    scaled_pair_second <= pair_second_sum;
  end

  evm_prefix_adder #(
    .WIDTH (47)
  ) u_scaled (
    .a        (scaled_pair_first),
    .b        (scaled_pair_second),
    .carry_in (1'b0),
    .sum      (scaled)
  );

  // Elements other than data count as 0 from here on.
  reg [37:0] error_scaled;

  always @(posedge clk) begin
    if (valid_delay[4])
      error_scaled <= data ? scaled[45:8] : 38'd0;
  end

  // reference power from the decision
  function [7:0] level_square;
    input [4:0] level;
    reg   [3:0] magnitude;
    begin
      magnitude = level[4] ? 4'd0 - level[3:0] : level[3:0];
      level_square = magnitude * magnitude;
    end
  endfunction

  reg [8:0]  decision_power;
  reg [10:0] decision_triple;
  reg [23:0] reference_terms [0:3];

  always @(posedge clk) begin
    decision_power <= level_square(slice_decision[4:0]) + level_square(slice_decision[9:5]);
    decision_triple <= 3 * (level_square(slice_decision[4:0]) + level_square(slice_decision[9:5]));
  end

  always @* begin
    case (slice_mod)
      2'd0: begin
        reference_terms[0] = {decision_power, 15'd0};
        reference_terms[1] = 24'd0;
        reference_terms[2] = 24'd0;
        reference_terms[3] = 24'd0;
      end
      2'd1: begin
        reference_terms[0] = {2'd0, decision_triple, 11'd0};
        reference_terms[1] = {6'd0, decision_triple, 7'd0};
        reference_terms[2] = {10'd0, decision_triple, 3'd0};
        reference_terms[3] = {14'd0, decision_power, 1'b0};
      end
      2'd2: begin
        reference_terms[0] = {4'd0, decision_triple, 9'd0};
        reference_terms[1] = {10'd0, decision_triple, 3'd0};
        reference_terms[2] = 24'd0;
        reference_terms[3] = 24'd0;
      end
      default: begin
        reference_terms[0] = {6'd0, decision_triple, 7'd0};
        reference_terms[1] = {14'd0, decision_power, 1'b0};
        reference_terms[2] = 24'd0;
        reference_terms[3] = 24'd0;
      end
    endcase
  end

  wire [23:0] reference_sum = reference_terms[0] + reference_terms[1] + reference_terms[2] + reference_terms[3];
  reg  [23:0] reference_scaled;

  always @(posedge clk) begin
    if (valid_delay[2])
      reference_scaled <= (slice_class == DATA) ? reference_sum : 24'd0;
  end

  // symbol sums
  wire sum_enable = valid_delay[5] & (data | start);
  wire sum_clock;

  evm_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  wire [47:0] err_base = start ? 48'd0 : err_sum;
  wire [47:0] ref_base = start ? 48'd0 : ref_sum;
  wire [47:0] err_next;
  wire [47:0] ref_next;

  evm_prefix_adder #(
    .WIDTH (48)
  ) u_err_sum (
    .a        (err_base),
    .b        ({10'd0, error_scaled}),
    .carry_in (1'b0),
    .sum      (err_next)
  );

  evm_prefix_adder #(
    .WIDTH (48)
  ) u_ref_sum (
    .a        (ref_base),
    .b        ({16'd0, reference_scaled, 8'd0}),
    .carry_in (1'b0),
    .sum      (ref_next)
  );

  always @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      err_sum <= 48'd0;
      ref_sum <= 48'd0;
    end else begin
      err_sum <= err_next;
      ref_sum <= ref_next;
    end
  end

  // accumulator read-modify-write
  reg [31:0] stored;

  always @(posedge clk) begin
    if (valid_delay[4])
      stored <= acc_rdata;
  end

  wire        read_request = slice_valid & slice_meas & ~slice_first & (slice_class == DATA);
  wire        write_request = valid_delay[5] & slice_meas & (slice_first | data);
  wire [38:0] total;

  evm_prefix_adder #(
    .WIDTH (39)
  ) u_total (
    .a        ({7'd0, stored}),
    .b        ({1'b0, error_scaled}),
    .carry_in (1'b0),
    .sum      (total)
  );

  wire [31:0] first_value = (error_scaled[37:32] != 6'd0) ? 32'hFFFFFFFF : error_scaled[31:0];
  wire [31:0] total_value = (total[38:32] != 7'd0) ? 32'hFFFFFFFF : total[31:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_en <= 1'b0;
      acc_we <= 1'b0;
      acc_addr <= 9'd0;
      acc_wdata <= 32'd0;
    end else if (read_request) begin
      acc_en <= 1'b1;
      acc_we <= 1'b0;
      acc_addr <= slice_index;
    end else if (write_request) begin
      acc_en <= 1'b1;
      acc_we <= 1'b1;
      acc_addr <= index;
      acc_wdata <= slice_first ? first_value : total_value;
    end else begin
      acc_en <= 1'b0;
      acc_we <= 1'b0;
    end
  end

  // done after the last write request has been taken
  reg finishing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      accum_done <= 1'b0;
    end else begin
      finishing <= valid_delay[5] & last;
      accum_done <= finishing;
    end
  end

endmodule
