// Weighted channel power of the carrier and both adjacent channels
module evm_aclr (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // bins, one a cycle
  input  wire        aclr_valid,
  input  wire        aclr_start,
  input  wire        aclr_last,
  input  wire [1:0]  aclr_channel,
  input  wire [31:0] aclr_bin,
  input  wire [15:0] aclr_weight,

  // channel powers
  output reg  [47:0] pc,
  output reg  [47:0] pl,
  output reg  [47:0] pu,
  output reg         aclr_done
);

  // Each bin's power pw = I^2 + Q^2 is weighted, (pw w) >> 16, and added to
  // its channel's sum five edges after the bin was taken. The weighting is
  // split at bit 16 of pw, pw_high w + ((pw_low w) >> 16), which is exact
  // because the high product has no bits below 16. The start bin clears all
  // three sums. The sums and aclr_done change together.

  localparam CARRIER = 2'd0;
  localparam LOWER = 2'd1;
  localparam UPPER = 2'd2;

  // bin timing
  reg [5:1]  valid_delay;
  reg [5:1]  start_delay;
  reg [5:1]  last_delay;
  reg [15:1] channel_delay;

  // channel one-hot: carrier in bit 0, lower in bit 1, upper in bit 2
  wire [2:0] channel_in = {aclr_channel == UPPER, aclr_channel == LOWER, aclr_channel == CARRIER};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 5'd0;
      start_delay <= 5'd0;
      last_delay <= 5'd0;
      channel_delay <= 15'd0;
    end else begin
      valid_delay <= {valid_delay[4:1], aclr_valid};
      start_delay <= {start_delay[4:1], aclr_valid & aclr_start};
      last_delay <= {last_delay[4:1], aclr_valid & aclr_last};
      channel_delay <= {channel_delay[12:1], channel_in};
    end
  end

  // bin power
  wire [31:0] power;

  evm_power u_power (
    .clk   (clk),
    .word  (aclr_bin),
    .power (power)
  );

  reg [15:0] weight_early;
  reg [15:0] weight_late;

  always @(posedge clk) begin
    weight_early <= aclr_weight;
    weight_late <= weight_early;
  end

  // weighting
  wire [33:0] weighted_high;
  wire [33:0] weighted_low;

  evm_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_weight_high (
    .clk (clk),
    .a   ({1'b0, power[31:16]}),
    .b   ({1'b0, weight_late}),
    .p   (weighted_high)
  );

  evm_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_weight_low (
    .clk (clk),
    .a   ({1'b0, power[15:0]}),
    .b   ({1'b0, weight_late}),
    .p   (weighted_low)
  );

  wire [31:0] term_sum;

  evm_prefix_adder #(
    .WIDTH (32)
  ) u_term (
    .a        (weighted_high[31:0]),
    .b        ({16'd0, weighted_low[31:16]}),
    .carry_in (1'b0),
    .sum      (term_sum)
  );

  // Each channel's term is selected as it is registered, so that the channel select does not fan out
  // ahead of the 48-bit adders.
  wire [2:0] channel_early = channel_delay[12:10];
  reg  [31:0] carrier_term;
  reg  [31:0] lower_term;
  reg  [31:0] upper_term;

  always @(posedge clk) begin
    carrier_term <= channel_early[0] ? term_sum : 32'd0;
    lower_term <= channel_early[1] ? term_sum : 32'd0;
    upper_term <= channel_early[2] ? term_sum : 32'd0;
  end

  // channel sums, one adder each; the start bin clears the other two
  // The start bin's clear selects after the adders, as pc_next = start ? term : pc + term, so that its
  // fan-out over 144 bits runs beside the carry and not ahead of it.
  wire [2:0]  channel = channel_delay[15:13];
  wire        start = start_delay[5];
  wire        valid = valid_delay[5];
  wire [47:0] carrier_sum;
  wire [47:0] lower_sum;
  wire [47:0] upper_sum;

  evm_prefix_adder #(
    .WIDTH (48)
  ) u_carrier_adder (
    .a        (pc),
    .b        ({16'd0, carrier_term}),
    .carry_in (1'b0),
    .sum      (carrier_sum)
  );

  evm_prefix_adder #(
    .WIDTH (48)
  ) u_lower_adder (
    .a        (pl),
    .b        ({16'd0, lower_term}),
    .carry_in (1'b0),
    .sum      (lower_sum)
  );

  evm_prefix_adder #(
    .WIDTH (48)
  ) u_upper_adder (
    .a        (pu),
    .b        ({16'd0, upper_term}),
    .carry_in (1'b0),
    .sum      (upper_sum)
  );

  wire carrier_clock;
  wire lower_clock;
  wire upper_clock;

  evm_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (valid & (channel[0] | start)),
    .test_enable (scan_en),
    .gated_clk   (carrier_clock)
  );

  evm_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (valid & (channel[1] | start)),
    .test_enable (scan_en),
    .gated_clk   (lower_clock)
  );

  evm_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (valid & (channel[2] | start)),
    .test_enable (scan_en),
    .gated_clk   (upper_clock)
  );

  always @(posedge carrier_clock or negedge rst_n) begin
    if (!rst_n)
      pc <= 48'd0;
    else
      pc <= start ? {16'd0, carrier_term} : carrier_sum;
  end

  always @(posedge lower_clock or negedge rst_n) begin
    if (!rst_n)
      pl <= 48'd0;
    else
      pl <= start ? {16'd0, lower_term} : lower_sum;
  end

  always @(posedge upper_clock or negedge rst_n) begin
    if (!rst_n)
      pu <= 48'd0;
    else
      pu <= start ? {16'd0, upper_term} : upper_sum;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      aclr_done <= 1'b0;
    else
      aclr_done <= valid & last_delay[5];
  end

endmodule
