// Unit testbench for the pilot sum scaling and angle of evm_cpe against the reference model
`timescale 1ns / 1ps

module est_tb_cpe;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6.51 clk = ~clk;

  reg         pilot_start = 1'b0;
  reg         product_valid = 1'b0;
  reg  [32:0] product_i = 33'd0;
  reg  [32:0] product_q = 33'd0;
  reg         pilot_end = 1'b0;
  wire        angle_done;
  wire        predict_busy;
  wire [15:0] phase;

  evm_cpe u_cpe (
    .clk           (clk),
    .rst_n         (rst_n),
    .freq_valid    (1'b0),
    .freq          (16'd0),
    .freq_kept     (1'b0),
    .freq_level    (5'd0),
    .freq_first    (1'b0),
    .freq_meas_first (1'b0),
    .freq_exact    (1'b0),
    .freq_turned   (1'b0),
    .delta         (14'd0),
    .predict_busy  (predict_busy),
    .pilot_start   (pilot_start),
    .product_valid (product_valid),
    .product_i     (product_i),
    .product_q     (product_q),
    .pilot_end     (pilot_end),
    .angle_done    (angle_done),
    .angle_running (),
    .angle_left    (),
    .phase_clear   (1'b0),
    .phase         (phase),
    .phase_index   ()
  );

  reg [39:0] heads [0:255];
  reg [39:0] products [0:16383];

  integer sum_count;
  integer sum_index;
  integer product_count;
  integer product_base = 0;
  integer product_index;
  integer mismatches;
  integer failures = 0;
  string  folder;

  task run_sum(input integer index);
    reg signed [39:0] expected_i;
    reg signed [39:0] expected_q;
    begin
      product_count = heads[4 * index];
      expected_i = heads[4 * index + 1];
      expected_q = heads[4 * index + 2];

      pilot_start <= 1'b1;
      @(posedge clk);
      pilot_start <= 1'b0;

      // products, with a gap after every third on odd sums
      for (product_index = 0; product_index < product_count; product_index = product_index + 1) begin
        product_i <= products[product_base + 2 * product_index][32:0];
        product_q <= products[product_base + 2 * product_index + 1][32:0];
        product_valid <= 1'b1;
        @(posedge clk);
        product_valid <= 1'b0;
        if (index % 2 == 1 && product_index % 3 == 2)
          @(posedge clk);
      end
      product_base = product_base + 2 * product_count;
      pilot_end <= 1'b1;
      @(posedge clk);
      pilot_end <= 1'b0;
      while (!angle_done)
        @(posedge clk);
      @(posedge clk);

      // The scaled sums stay in the sum registers until the next pilot pass, so we
      // compare them too, because a shift one short seldom moves the angle.
      mismatches = 0;
      if (u_cpe.sum_i !== expected_i || u_cpe.sum_q !== expected_q) begin
        $display("  sum %0d: scaled (%0d, %0d), expected (%0d, %0d)", index, $signed(u_cpe.sum_i),
                 $signed(u_cpe.sum_q), expected_i, expected_q);
        mismatches = mismatches + 1;
      end
      if (phase !== heads[4 * index + 3][15:0]) begin
        $display("  sum %0d: phase %04h, expected %04h", index, phase, heads[4 * index + 3][15:0]);
        mismatches = mismatches + 1;
      end
      if (mismatches != 0)
        failures = failures + 1;
      repeat (2) @(posedge clk);
    end
  endtask

  // watchdog
  initial begin
    #2000000;
    $display("FAIL est_tb_cpe timeout in sum %0d", sum_index);
    $finish;
  end

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      folder = ".";
    if (!$value$plusargs("sums=%d", sum_count))
      sum_count = 0;
    $readmemh($sformatf("%s/pilot_sums.hex", folder), heads);
    $readmemh($sformatf("%s/pilot_products.hex", folder), products);
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (sum_index = 0; sum_index < sum_count; sum_index = sum_index + 1)
      run_sum(sum_index);

    $display("CASE pilot sums %0d failing %0d", sum_count, failures);
    if (sum_count > 0 && failures == 0)
      $display("PASS est_tb_cpe");
    else
      $display("FAIL est_tb_cpe sums %0d failing %0d", sum_count, failures);
    $finish;
  end

endmodule
