// Sample port to bank macro write: exactly seven clock edges (+expect=N to check another figure)
`timescale 1ns / 1ps

module tb_latency;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg srst_n = 1'b0;

  always #5 clk = ~clk;

  reg  [15:0] smp_i = 16'd0;
  reg  [15:0] smp_q = 16'd0;
  reg         smp_valid = 1'b0;
  reg         smp_frame = 1'b0;
  reg         cfg_run = 1'b0;
  reg  [4:0]  cfg_window = 5'd8;
  reg         cfg_update = 1'b0;

  wire        cap_we;
  wire [1:0]  cap_bank;
  wire [7:0]  cap_addr;
  wire [31:0] cap_data;
  wire        capture_sel;
  wire        corr_request;
  wire [1:0]  corr_bank;
  wire [7:0]  corr_addr;
  wire        corr_valid;
  wire        corr_window;
  wire [31:0] corr_sample;
  wire        corr_end;
  wire        corr_handed;
  wire        corr_long;
  wire [4:0]  corr_first;
  wire        corr_kept;
  wire        corr_tail;
  wire [6:0]  corr_reading;
  wire        cp_re;
  wire [1:0]  cp_bank;
  wire [7:0]  cp_addr;
  wire [31:0] cp_rdata;
  wire        cp_valid;
  wire [15:0] cp_timing;
  wire        cp_decisive;
  wire        cp_late_unknown;
  wire        cp_trusted;
  wire        cp_matches;
  wire        grid_running;

  evm_frontend u_frontend (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_valid        (smp_valid),
    .smp_frame        (smp_frame),
    .cfg_run          (cfg_run),
    .cfg_nr_mode      (1'b0),
    .cfg_track        (1'b0),
    .cfg_nco_step     (28'h1234567),
    .cfg_window       (cfg_window),
    .cfg_frame_offset (18'd0),
    .cfg_comb_code    (2'd3),
    .cfg_ref_start    (8'd85),
    .cfg_cell_id      (9'd0),
    .cfg_symtab       (98'd0),
    .cfg_rb_mask      (25'h1ffffff),
    .cfg_meas_len     (10'd1),
    .cfg_update       (cfg_update),
    .cmd_start        (1'b0),
    .xform_busy       (1'b0),
    .dump_busy        (1'b0),
    .cp_valid         (cp_valid),
    .cp_timing        (cp_timing),
    .cp_decisive      (cp_decisive),
    .cp_matches       (cp_matches),
    .meas_recorded    (1'b0),
    .cap_we           (cap_we),
    .cap_bank         (cap_bank),
    .cap_addr         (cap_addr),
    .cap_data         (cap_data),
    .capture_sel      (capture_sel),
    .corr_request     (corr_request),
    .corr_window      (corr_window),
    .corr_bank        (corr_bank),
    .corr_addr        (corr_addr),
    .corr_valid       (corr_valid),
    .corr_sample      (corr_sample),
    .corr_end         (corr_end),
    .corr_handed      (corr_handed),
    .corr_long        (corr_long),
    .corr_first       (corr_first),
    .corr_kept        (corr_kept),
    .corr_tail        (corr_tail),
    .corr_reading     (corr_reading),
    .hand_valid       (),
    .sym_max          (),
    .desc_slot        (),
    .desc_symbol      (),
    .desc_number      (),
    .desc_cp_long     (),
    .desc_window      (),
    .desc_move        (),
    .desc_delta       (),
    .desc_grid_first  (),
    .desc_type        (),
    .desc_mod         (),
    .desc_comb_offset (),
    .desc_comb_code   (),
    .desc_ref_start   (),
    .desc_cell_id     (),
    .desc_rb_mask     (),
    .desc_nr_mode     (),
    .desc_meas        (),
    .desc_meas_first  (),
    .desc_meas_last   (),
    .desc_meas_index  (),
    .grid_running     (grid_running),
    .overrun          (),
    .meas_armed       (),
    .meas_running     ()
  );

  evm_cp_sync u_cp_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .corr_request (corr_request),
    .corr_window  (corr_window),
    .corr_bank    (corr_bank),
    .corr_addr    (corr_addr),
    .corr_valid   (corr_valid),
    .corr_sample  (corr_sample),
    .corr_end     (corr_end),
    .corr_handed  (corr_handed),
    .corr_long    (corr_long),
    .corr_first   (corr_first),
    .corr_kept    (corr_kept),
    .corr_tail    (corr_tail),
    .corr_reading (corr_reading),
    .grid_running (grid_running),
    .cp_re        (cp_re),
    .cp_bank      (cp_bank),
    .cp_addr      (cp_addr),
    .cp_rdata     (cp_rdata),
    .cp_valid     (cp_valid),
    .cp_timing    (cp_timing),
    .cp_freq      (),
    .cp_decisive  (cp_decisive),
    .cp_late_unknown (cp_late_unknown),
    .cp_trusted   (cp_trusted),
    .cp_matches   (cp_matches)
  );

  evm_symbol_buffer u_symbol_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .srst_n      (srst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .capture_sel (capture_sel),
    .cap_we      (cap_we),
    .cap_bank    (cap_bank),
    .cap_addr    (cap_addr),
    .cap_data    (cap_data),
    .cp_re       (cp_re),
    .cp_bank     (cp_bank),
    .cp_addr     (cp_addr),
    .cp_rdata    (cp_rdata),
    .fft_rd_en   (4'd0),
    .fft_rd_addr (32'd0),
    .fft_rd_data (),
    .fft_wr_en   (4'd0),
    .fft_wr_addr (32'd0),
    .fft_wr_data (128'd0),
    .be_rd_en    (1'b0),
    .be_rd_bank  (2'd0),
    .be_rd_addr  (8'd0),
    .be_rd_data  ()
  );

  // port 0 write pins of the eight macros, as each macro samples them
  wire [7:0] write_pins = {
    ~u_symbol_buffer.u_bank_b3.u_sram.csb0 & ~u_symbol_buffer.u_bank_b3.u_sram.web0,
    ~u_symbol_buffer.u_bank_b2.u_sram.csb0 & ~u_symbol_buffer.u_bank_b2.u_sram.web0,
    ~u_symbol_buffer.u_bank_b1.u_sram.csb0 & ~u_symbol_buffer.u_bank_b1.u_sram.web0,
    ~u_symbol_buffer.u_bank_b0.u_sram.csb0 & ~u_symbol_buffer.u_bank_b0.u_sram.web0,
    ~u_symbol_buffer.u_bank_a3.u_sram.csb0 & ~u_symbol_buffer.u_bank_a3.u_sram.web0,
    ~u_symbol_buffer.u_bank_a2.u_sram.csb0 & ~u_symbol_buffer.u_bank_a2.u_sram.web0,
    ~u_symbol_buffer.u_bank_a1.u_sram.csb0 & ~u_symbol_buffer.u_bank_a1.u_sram.web0,
    ~u_symbol_buffer.u_bank_a0.u_sram.csb0 & ~u_symbol_buffer.u_bank_a0.u_sram.web0
  };

  // sample 0 of the first symbol goes to location (0 - 80 + 8) mod 1024 = 952: bank 2, address 238
  localparam [15:0] SAMPLE_I = 16'h5a5a;
  localparam [15:0] SAMPLE_Q = 16'hb0c1;
  localparam integer BANK = 2;
  localparam [7:0] ADDRESS = 8'd238;

  function automatic [15:0] unit_turn(input [15:0] value);
    reg signed [33:0] product;
    begin
      product = $signed(value) * 34'sd32767 + 34'sd16384;
      unit_turn = product[30:15];
    end
  endfunction

  wire [31:0] expected_word = {unit_turn(SAMPLE_Q), unit_turn(SAMPLE_I)};

  integer expected_edges = 7;
  integer edge_count = -1;
  integer seen_edge = -1;
  integer errors = 0;
  reg [7:0]  seen_pins;
  reg [7:0]  seen_addr;
  reg [31:0] seen_data;
  reg        seen_clock;

  // the write pins just before each edge, counted from the input register's edge
  always @(negedge clk) begin
    if (edge_count >= 0) begin
      edge_count = edge_count + 1;
      if (seen_edge < 0 && write_pins != 8'd0) begin
        seen_edge = edge_count;
        seen_pins = write_pins;
        seen_addr = u_symbol_buffer.u_bank_a2.u_sram.addr0;
        seen_data = u_symbol_buffer.u_bank_a2.u_sram.din0;
        #6;
        seen_clock = u_symbol_buffer.u_bank_a2.u_sram.clk0;
      end
    end
  end

  initial begin
    if ($value$plusargs("expect=%d", expected_edges)) begin
      $display("expected latency %0d edges", expected_edges);
    end
    repeat (3) @(negedge clk);
    srst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    cfg_run = 1'b1;
    cfg_update = 1'b1;
    @(negedge clk);
    cfg_update = 1'b0;
    repeat (6) @(negedge clk);

    // edge 0 is the rising edge at which the input register takes the sample
    smp_valid = 1'b1;
    smp_frame = 1'b1;
    smp_i = SAMPLE_I;
    smp_q = SAMPLE_Q;
    edge_count = -1;
    @(posedge clk);
    edge_count = 0;
    @(negedge clk);
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    smp_i = 16'hxxxx;
    smp_q = 16'hxxxx;
    repeat (20) @(negedge clk);

    if (seen_edge != expected_edges) begin
      $display("ERROR write reached the macro pins at edge %0d, expected %0d", seen_edge, expected_edges);
      errors = errors + 1;
    end
    if (seen_pins != (8'd1 << BANK) || seen_addr !== ADDRESS || seen_data !== expected_word) begin
      $display("ERROR pins %b address %0d data %08x, expected bank %0d address %0d data %08x", seen_pins, seen_addr,
               seen_data, BANK, ADDRESS, expected_word);
      errors = errors + 1;
    end
    if (seen_clock !== 1'b1) begin
      $display("ERROR the bank's gated clock did not rise at the write edge");
      errors = errors + 1;
    end
    if (u_symbol_buffer.u_bank_a2.u_sram.mem[ADDRESS] !== expected_word) begin
      $display("ERROR bank a2 word %0d holds %08x", ADDRESS, u_symbol_buffer.u_bank_a2.u_sram.mem[ADDRESS]);
      errors = errors + 1;
    end

    $display("CASE latency: write at edge %0d (expected %0d), %0d errors", seen_edge, expected_edges, errors);
    if (errors == 0) begin
      $display("PASS tb_latency");
    end else begin
      $display("FAIL tb_latency");
    end
    $finish;
  end

endmodule
