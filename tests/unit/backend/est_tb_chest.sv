// Unit testbench for the pilot and estimate passes (evm_chest, evm_cpe, evm_refgen) against the reference model
`timescale 1ns / 1ps

module est_tb_chest;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg srst_n = 1'b0;

  always #6.51 clk = ~clk;

  // symbol parameters
  reg  [1:0]  comb_code = 2'd0;
  reg  [2:0]  comb_offset = 3'd0;
  reg         nr_mode = 1'b0;
  reg  [9:0]  advance = 10'd0;
  reg  [9:0]  turn = 10'd0;
  reg  [4:0]  slot = 5'd0;
  reg  [2:0]  symbol = 3'd0;
  reg  [8:0]  cell_id = 9'd0;
  reg  [7:0]  m0 = 8'd0;
  reg  [3:0]  exponent = 4'd0;
  reg  [3:0]  stored_exponent = 4'd0;
  reg         average_first = 1'b0;
  reg  [16:0] average_weight = 17'd0;
  reg  [31:0] exponent_word = 32'd0;

  reg         load = 1'b0;
  reg         pilot_start = 1'b0;
  reg         estimate_start = 1'b0;
  reg         phase_clear = 1'b0;
  reg         freq_valid = 1'b0;
  reg  [15:0] freq = 16'd0;
  reg         freq_first = 1'b0;
  reg         freq_meas_first = 1'b0;
  reg         freq_exact = 1'b0;
  reg         freq_turned = 1'b0;
  reg         freq_kept = 1'b0;
  reg  [4:0]  freq_level = 5'd0;
  reg  [13:0] delta = 14'd0;

  wire        ready;
  wire        sign_rewind;
  wire        sign_advance;
  wire [1:0]  sign_stride;
  wire        sign_a;
  wire        sign_b;
  wire        pilot_done;
  wire        estimate_done;
  wire        bin_read;
  wire [9:0]  bin_index;
  reg  [31:0] bin_data;
  wire        store_read;
  wire [8:0]  store_read_addr;
  wire [31:0] store_read_data;
  wire        store_write;
  wire [8:0]  store_write_addr;
  wire [31:0] store_write_data;
  wire        product_valid;
  wire [32:0] product_i;
  wire [32:0] product_q;
  wire        predict_busy;
  wire        angle_done;
  wire [15:0] phase;
  wire [9:0]  phase_index;

  evm_refgen u_refgen (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (load),
    .slot    (slot),
    .symbol  (symbol),
    .cell_id (cell_id),
    .m0      (m0),
    .ready   (ready),
    .rewind  (sign_rewind),
    .advance (sign_advance),
    .stride  (sign_stride),
    .sign_a  (sign_a),
    .sign_b  (sign_b)
  );

  evm_cpe u_cpe (
    .clk           (clk),
    .rst_n         (rst_n),
    .freq_valid    (freq_valid),
    .freq          (freq),
    .freq_kept     (freq_kept),
    .freq_level    (freq_level),
    .freq_first    (freq_first),
    .freq_meas_first (freq_meas_first),
    .freq_exact    (freq_exact),
    .freq_turned   (freq_turned),
    .delta         (delta),
    .predict_busy  (predict_busy),
    .pilot_start   (pilot_start),
    .product_valid (product_valid),
    .product_i     (product_i),
    .product_q     (product_q),
    .pilot_end     (pilot_done),
    .angle_done    (angle_done),
    .phase_clear   (phase_clear),
    .phase         (phase),
    .phase_index   (phase_index)
  );

  evm_chest u_chest (
    .clk              (clk),
    .rst_n            (rst_n),
    .pilot_start      (pilot_start),
    .estimate_start   (estimate_start),
    .pilot_done       (pilot_done),
    .estimate_done    (estimate_done),
    .estimate_release (),
    .estimate_busy    (),
    .comb_code        (comb_code),
    .comb_offset      (comb_offset),
    .nr_mode          (nr_mode),
    .advance          (advance),
    .turn             (turn),
    .phase_index      (phase_index),
    .exponent         (exponent),
    .stored_exponent  (stored_exponent),
    .average_first    (average_first),
    .average_weight   (average_weight),
    .exponent_word    (exponent_word),
    .sign_rewind      (sign_rewind),
    .sign_advance     (sign_advance),
    .sign_stride      (sign_stride),
    .sign_a           (sign_a),
    .sign_b           (sign_b),
    .bin_read         (bin_read),
    .bin_index        (bin_index),
    .bin_data         (bin_data),
    .store_read       (store_read),
    .store_read_addr  (store_read_addr),
    .store_read_data  (store_read_data),
    .store_write      (store_write),
    .store_write_addr (store_write_addr),
    .store_write_data (store_write_data),
    .product_valid    (product_valid),
    .product_i        (product_i),
    .product_q        (product_q)
  );

  evm_sram_512x32 u_chan_mem (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .p0_en     (store_write),
    .p0_we     (store_write),
    .p0_addr   (store_write_addr),
    .p0_wdata  (store_write_data),
    .p0_rdata  (),
    .p1_en     (store_read),
    .p1_addr   (store_read_addr),
    .p1_rdata  (store_read_data)
  );

  // symbol buffer with the back-end read latency: sampled at edge E, data right after E+4
  reg [31:0] bin_words [0:1023];
  reg        mux_read;
  reg [9:0]  mux_bin;
  reg        pin_read;
  reg [9:0]  pin_bin;
  reg [31:0] macro_data;
  reg [31:0] wrapper_data;

  always @(posedge clk) begin
    mux_read <= bin_read;
    mux_bin <= bin_index;
    pin_read <= mux_read;
    pin_bin <= mux_bin;
    macro_data <= pin_read ? bin_words[pin_bin] : 32'bx;
    wrapper_data <= macro_data;
    bin_data <= wrapper_data;
  end

  // a macro edge that reads and writes one word is undefined
  integer collisions = 0;

  always @(posedge clk) begin
    if (!u_chan_mem.csb0_q && !u_chan_mem.web0_q && !u_chan_mem.csb1_q && u_chan_mem.addr0_q == u_chan_mem.addr1_q) begin
      collisions = collisions + 1;
      $display("ERROR channel memory word %0d read and written at one edge, %0t", u_chan_mem.addr0_q, $time);
    end
  end

  // cases
  reg [31:0] memory_image [0:511];
  reg [31:0] expected_image [0:511];
  reg [31:0] info [0:19];
  reg [31:0] prediction [0:6*64-1];

  integer case_count;
  integer step_count;
  integer case_index;
  integer word;
  integer mismatches;
  integer failures = 0;
  integer edge_count = 0;
  integer start_edge;
  integer pilot_cycles;
  integer estimate_cycles;
  integer longest_pilot = 0;
  integer longest_estimate = 0;
  string  folder;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  task run_case(input integer index);
    begin
      $readmemh($sformatf("%s/case%0d_bins.hex", folder, index), bin_words);
      $readmemh($sformatf("%s/case%0d_memory.hex", folder, index), memory_image);
      $readmemh($sformatf("%s/case%0d_expected.hex", folder, index), expected_image);
      $readmemh($sformatf("%s/case%0d_info.hex", folder, index), info);
      for (word = 0; word < 512; word = word + 1)
        u_chan_mem.u_sram.mem[word] = memory_image[word];

      comb_code <= info[0][1:0];
      comb_offset <= info[1][2:0];
      nr_mode <= info[2][0];
      advance <= info[3][9:0];
      turn <= info[4][9:0];
      slot <= info[5][4:0];
      symbol <= info[6][2:0];
      cell_id <= info[7][8:0];
      m0 <= info[8][7:0];
      exponent <= info[9][3:0];
      stored_exponent <= info[10][3:0];
      average_first <= (info[11] == 0);
      average_weight <= info[13][16:0];
      exponent_word <= info[14];
      load <= 1'b1;
      @(posedge clk);
      load <= 1'b0;
      @(posedge clk);
      while (!ready)
        @(posedge clk);
      @(posedge clk);

      // pilot pass and angle
      pilot_cycles = 0;
      if (info[15] != 0) begin
        pilot_start <= 1'b1;
        @(posedge clk);
        start_edge = edge_count;
        pilot_start <= 1'b0;
        while (!angle_done)
          @(posedge clk);
        pilot_cycles = edge_count - start_edge;
      end else begin
        phase_clear <= 1'b1;
        @(posedge clk);
        phase_clear <= 1'b0;
      end

      // estimate pass
      estimate_start <= 1'b1;
      @(posedge clk);
      start_edge = edge_count;
      estimate_start <= 1'b0;
      while (!estimate_done)
        @(posedge clk);
      estimate_cycles = edge_count - start_edge;
      repeat (4) @(posedge clk);

      if ($test$plusargs("dump"))
        $writememh($sformatf("%s/case%0d_result.hex", folder, index), u_chan_mem.u_sram.mem);
      mismatches = 0;
      if (phase !== info[12][15:0]) begin
        $display("  phase %04h, expected %04h", phase, info[12][15:0]);
        mismatches = mismatches + 1;
      end
      for (word = 0; word < 512; word = word + 1) begin
        if (u_chan_mem.u_sram.mem[word] !== expected_image[word]) begin
          if (mismatches < 8)
            $display("  word %0d: got %08h, expected %08h", word, u_chan_mem.u_sram.mem[word], expected_image[word]);
          mismatches = mismatches + 1;
        end
      end
      if (mismatches != 0)
        failures = failures + 1;
      if (pilot_cycles > longest_pilot)
        longest_pilot = pilot_cycles;
      if (estimate_cycles > longest_estimate)
        longest_estimate = estimate_cycles;
      $display("CASE %0d spacing code %0d offset %0d d %0d move %0d D %0d D_H %0d n %0d pilot %0d cycles estimate %0d cycles mismatches %0d",
               index, info[0], info[1], info[16], $signed(info[17][7:0]), $signed(info[18][7:0]), $signed(info[19][7:0]),
               info[11], pilot_cycles, estimate_cycles, mismatches);
      repeat (3) @(posedge clk);
    end
  endtask

  // F_avg and the predicted phase over a run of symbols
  task run_prediction;
    integer step;
    begin
      mismatches = 0;
      for (step = 0; step < step_count; step = step + 1) begin
        freq <= prediction[6 * step][15:0];
        freq_first <= prediction[6 * step + 1][0];
        freq_kept <= prediction[6 * step + 1][1];
        freq_meas_first <= prediction[6 * step + 1][2];
        freq_exact <= prediction[6 * step + 1][3];
        freq_turned <= prediction[6 * step + 1][4];
        delta <= prediction[6 * step + 2][13:0];
        freq_level <= prediction[6 * step + 4][4:0];
        freq_valid <= 1'b1;
        @(posedge clk);
        freq_valid <= 1'b0;
        @(posedge clk);
        while (predict_busy)
          @(posedge clk);
        if (phase !== prediction[6 * step + 3][15:0]) begin
          $display("  prediction step %0d: phase %04h, expected %04h", step, phase, prediction[6 * step + 3][15:0]);
          mismatches = mismatches + 1;
        end
        if (u_cpe.freq_average[15:0] !== prediction[6 * step + 5][15:0]) begin
          $display("  prediction step %0d: F_avg %04h, expected %04h", step, u_cpe.freq_average[15:0],
                   prediction[6 * step + 5][15:0]);
          mismatches = mismatches + 1;
        end
      end
      if (mismatches != 0)
        failures = failures + 1;
      $display("CASE prediction steps %0d mismatches %0d", step_count, mismatches);
    end
  endtask

  // watchdog
  initial begin
    #2000000;
    $display("FAIL est_tb_chest timeout in case %0d", case_index);
    $finish;
  end

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      folder = ".";
    if (!$value$plusargs("count=%d", case_count))
      case_count = 1;
    if (!$value$plusargs("steps=%d", step_count))
      step_count = 0;
    $readmemh($sformatf("%s/prediction.hex", folder), prediction);
    repeat (2) @(posedge clk);
    srst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (case_index = 0; case_index < case_count; case_index = case_index + 1)
      run_case(case_index);
    run_prediction;

    $display("FIGURE pilot_pass_cycles %0d", longest_pilot);
    $display("FIGURE estimate_pass_cycles %0d", longest_estimate);
    if (failures == 0 && collisions == 0)
      $display("PASS est_tb_chest");
    else
      $display("FAIL est_tb_chest failures %0d collisions %0d", failures, collisions);
    $finish;
  end

endmodule
