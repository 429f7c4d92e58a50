// Scan shift testbench that sends a flush pattern with a marker through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LEAD = 8;
  localparam int MARKER_BITS = 16;
  localparam int TAIL = 16;
  localparam int MAX_CYCLES = 8192;

  reg        clock = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // shift mode, every functional input quiet
  ogallala_evm dut (
    .clk         (clock),
    .rst_n       (1'b1),
    .smp_i       (16'd0),
    .smp_q       (16'd0),
    .smp_valid   (1'b0),
    .smp_frame   (1'b0),
    .res_data    (),
    .res_valid   (),
    .res_ready   (1'b0),
    .pclk        (clock),
    .presetn     (1'b1),
    .apb_paddr   (14'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The tester drives clk and pclk with one 40 ns waveform.
  always #20 clock = ~clock;

  // 0011 repeated, with the chain's own marker after the lead
  function automatic logic stream_bit(input int chain, input int index);
    logic [MARKER_BITS-1:0] marker;
    marker = {8'hF0, 1'b1, chain[2:0], 4'h6};
    if (index >= LEAD && index < LEAD + MARKER_BITS)
      return marker[MARKER_BITS - 1 - (index - LEAD)];
    return index[1];
  endfunction

  int length [CHAINS];
  int given;
  logic [CHAINS-1:0] observed [0:MAX_CYCLES];
  int cycles;
  int longest;
  int errors;
  int first_error;
  int arrival;
  int matched;
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("scan_shift: FAIL, no +length%0d given", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + LEAD + MARKER_BITS + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL, %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // shift
    // Bit n of each stream goes in before edge n + 1, and the output is sampled at the falling edge
    // after each rising one, so sample i of a chain of L flops must show bit i - L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, cycle);
      @(posedge clock);
      @(negedge clock);
      observed[cycle + 1] = scan_out;
    end

    // check
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first_error = -1;
      for (int sample = length[chain]; sample <= cycles; sample++) begin
        if (observed[sample][chain] !== stream_bit(chain, sample - length[chain])) begin
          if (first_error < 0)
            first_error = sample;
          errors++;
        end
      end

      // marker arrival, for the report
      arrival = -1;
      for (int delay = 1; delay + LEAD + MARKER_BITS - 1 <= cycles && arrival < 0; delay++) begin
        matched = 1;
        for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++)
          if (observed[delay + LEAD + bit_index][chain] !== stream_bit(chain, LEAD + bit_index))
            matched = 0;
        if (matched)
          arrival = delay;
      end

      if (errors == 0) begin
        $display("ok    chain %0d: %0d flops, marker after %0d cycles", chain, length[chain], arrival);
      end else begin
        failed++;
        if (arrival < 0)
          $display("MISS  chain %0d: %0d flops, marker never seen, %0d of %0d samples wrong from cycle %0d",
                   chain, length[chain], errors, cycles - length[chain] + 1, first_error);
        else
          $display("MISS  chain %0d: %0d flops, marker after %0d cycles, %0d of %0d samples wrong from cycle %0d",
                   chain, length[chain], arrival, errors, cycles - length[chain] + 1, first_error);
      end
    end

    if (failed == 0)
      $display("scan_shift: PASS, %0d chains over %0d cycles", CHAINS, cycles);
    else
      $display("scan_shift: FAIL, %0d of %0d chains missed", failed, CHAINS);
    $finish;
  end

endmodule
