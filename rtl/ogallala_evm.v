// Ogallala-EVM OFDM EVM and ACLR analyzer, top level
module ogallala_evm #(
  parameter TWIDDLE_MULTIPLIERS = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] smp_i,
  input  wire [15:0] smp_q,
  input  wire        smp_valid,
  input  wire        smp_frame,
  output wire [63:0] res_data,
  output wire        res_valid,
  input  wire        res_ready,

  input  wire        pclk,
  input  wire        presetn,
  input  wire [13:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // The chains are stitched after placement. Until then scan_in has no load and
  // scan_out is tied low. The APB slave decides in the setup phase and has no
  // use for apb_penable.
  assign scan_out = 8'd0;

  // resets
  wire core_srst_n;
  wire core_rst_n;
  wire apb_rst_n;

  evm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .srst_n    (core_srst_n),
    .rst_n     (core_rst_n)
  );

  evm_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .srst_n    (),
    .rst_n     (apb_rst_n)
  );

  // configuration and status
  wire        cfg_run;
  wire        cfg_nr_mode;
  wire        cfg_track;
  wire [27:0] cfg_nco_step;
  wire [4:0]  cfg_window;
  wire [17:0] cfg_frame_offset;
  wire [1:0]  cfg_comb_code;
  wire [7:0]  cfg_ref_start;
  wire [8:0]  cfg_cell_id;
  wire [97:0] cfg_symtab;
  wire [24:0] cfg_rb_mask;
  wire [9:0]  cfg_meas_len;
  wire        cfg_update;
  wire        cmd_start;
  wire        mem_req;
  wire        mem_sel;
  wire        mem_we;
  wire [8:0]  mem_addr;
  wire [31:0] mem_wdata;
  wire        mem_ack;
  wire [31:0] mem_rdata;
  wire        est_valid;
  wire        meas_armed;
  wire        meas_running;
  wire        meas_recorded;
  wire        dump_busy;
  wire        grid_running;
  wire        overrun;
  wire [15:0] dropped;
  wire [15:0] symbols;

  evm_apb_regs u_apb (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_run          (cfg_run),
    .cfg_nr_mode      (cfg_nr_mode),
    .cfg_track        (cfg_track),
    .cfg_nco_step     (cfg_nco_step),
    .cfg_window       (cfg_window),
    .cfg_frame_offset (cfg_frame_offset),
    .cfg_comb_code    (cfg_comb_code),
    .cfg_ref_start    (cfg_ref_start),
    .cfg_cell_id      (cfg_cell_id),
    .cfg_symtab       (cfg_symtab),
    .cfg_rb_mask      (cfg_rb_mask),
    .cfg_meas_len     (cfg_meas_len),
    .cfg_update       (cfg_update),
    .cmd_start        (cmd_start),
    .mem_req          (mem_req),
    .mem_sel          (mem_sel),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata),
    .est_valid        (est_valid),
    .meas_armed       (meas_armed),
    .meas_running     (meas_running),
    .dump_busy        (dump_busy),
    .grid_running     (grid_running),
    .overrun          (overrun),
    .dropped          (dropped),
    .symbols          (symbols)
  );

  // front end
  wire        cap_we;
  wire [1:0]  cap_bank;
  wire [7:0]  cap_addr;
  wire [31:0] cap_data;
  wire        capture_sel;
  wire        corr_request;
  wire        corr_window;
  wire [1:0]  corr_bank;
  wire [7:0]  corr_addr;
  wire        corr_valid;
  wire [31:0] corr_sample;
  wire        corr_end;
  wire        corr_handed;
  wire        corr_long;
  wire [4:0]  corr_first;
  wire        corr_kept;
  wire        corr_tail;
  wire [6:0]  corr_reading;
  wire        hand_valid;
  wire [15:0] sym_max;
  wire [4:0]  desc_slot;
  wire [2:0]  desc_symbol;
  wire [15:0] desc_number;
  wire [4:0]  desc_window;
  wire [5:0]  desc_move;
  wire [13:0] desc_delta;
  wire        desc_grid_first;
  wire [1:0]  desc_type;
  wire [1:0]  desc_mod;
  wire [2:0]  desc_comb_offset;
  wire [1:0]  desc_comb_code;
  wire [7:0]  desc_ref_start;
  wire [8:0]  desc_cell_id;
  wire [24:0] desc_rb_mask;
  wire        desc_nr_mode;
  wire        desc_meas;
  wire        desc_meas_first;
  wire        desc_meas_last;
  wire [9:0]  desc_meas_index;
  wire        cp_valid;
  wire [15:0] cp_timing;
  wire [15:0] cp_freq;
  wire        cp_decisive;
  wire        cp_late_unknown;
  wire        cp_trusted;
  wire        cp_freq_kept;
  wire        cp_freq_exact;
  wire        cp_freq_turned;
  wire        cp_matches;
  wire [4:0]  cp_level;
  wire        fft_busy;
  wire        backend_busy;
  wire        xform_busy = fft_busy | backend_busy;

  evm_frontend u_frontend (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_valid        (smp_valid),
    .smp_frame        (smp_frame),
    .cfg_run          (cfg_run),
    .cfg_nr_mode      (cfg_nr_mode),
    .cfg_track        (cfg_track),
    .cfg_nco_step     (cfg_nco_step),
    .cfg_window       (cfg_window),
    .cfg_frame_offset (cfg_frame_offset),
    .cfg_comb_code    (cfg_comb_code),
    .cfg_ref_start    (cfg_ref_start),
    .cfg_cell_id      (cfg_cell_id),
    .cfg_symtab       (cfg_symtab),
    .cfg_rb_mask      (cfg_rb_mask),
    .cfg_meas_len     (cfg_meas_len),
    .cfg_update       (cfg_update),
    .cmd_start        (cmd_start),
    .xform_busy       (xform_busy),
    .dump_busy        (dump_busy),
    .cp_valid         (cp_valid),
    .cp_timing        (cp_timing),
    .cp_decisive      (cp_decisive),
    .cp_matches       (cp_matches),
    .meas_recorded    (meas_recorded),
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
    .hand_valid       (hand_valid),
    .sym_max          (sym_max),
    .desc_slot        (desc_slot),
    .desc_symbol      (desc_symbol),
    .desc_number      (desc_number),
    .desc_cp_long     (),
    .desc_window      (desc_window),
    .desc_move        (desc_move),
    .desc_delta       (desc_delta),
    .desc_grid_first  (desc_grid_first),
    .desc_type        (desc_type),
    .desc_mod         (desc_mod),
    .desc_comb_offset (desc_comb_offset),
    .desc_comb_code   (desc_comb_code),
    .desc_ref_start   (desc_ref_start),
    .desc_cell_id     (desc_cell_id),
    .desc_rb_mask     (desc_rb_mask),
    .desc_nr_mode     (desc_nr_mode),
    .desc_meas        (desc_meas),
    .desc_meas_first  (desc_meas_first),
    .desc_meas_last   (desc_meas_last),
    .desc_meas_index  (desc_meas_index),
    .grid_running     (grid_running),
    .overrun          (overrun),
    .meas_armed       (meas_armed),
    .meas_running     (meas_running)
  );

  // CP synchronizer
  wire        cp_re;
  wire [1:0]  cp_bank;
  wire [7:0]  cp_addr;
  wire [31:0] cp_rdata;

  evm_cp_sync u_cp_sync (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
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
    .cp_freq      (cp_freq),
    .cp_decisive  (cp_decisive),
    .cp_late_unknown (cp_late_unknown),
    .cp_trusted   (cp_trusted),
    .cp_freq_kept (cp_freq_kept),
    .cp_freq_exact (cp_freq_exact),
    .cp_freq_turned (cp_freq_turned),
    .cp_matches   (cp_matches),
    .cp_level     (cp_level)
  );

  // symbol buffer
  wire [3:0]   fft_rd_en;
  wire [31:0]  fft_rd_addr;
  wire [127:0] fft_rd_data;
  wire [3:0]   fft_wr_en;
  wire [31:0]  fft_wr_addr;
  wire [127:0] fft_wr_data;
  wire         be_rd_en;
  wire [1:0]   be_rd_bank;
  wire [7:0]   be_rd_addr;
  wire [31:0]  be_rd_data;

  evm_symbol_buffer u_symbol_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .srst_n      (core_srst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .capture_sel (capture_sel),
    .cap_we      (cap_we),
    .cap_bank    (cap_bank),
    .cap_addr    (cap_addr),
    .cap_data    (cap_data),
    .cp_re       (cp_re),
    .cp_bank     (cp_bank),
    .cp_addr     (cp_addr),
    .cp_rdata    (cp_rdata),
    .fft_rd_en   (fft_rd_en),
    .fft_rd_addr (fft_rd_addr),
    .fft_rd_data (fft_rd_data),
    .fft_wr_en   (fft_wr_en),
    .fft_wr_addr (fft_wr_addr),
    .fft_wr_data (fft_wr_data),
    .be_rd_en    (be_rd_en),
    .be_rd_bank  (be_rd_bank),
    .be_rd_addr  (be_rd_addr),
    .be_rd_data  (be_rd_data)
  );

  // FFT
  wire       fft_done;
  wire [3:0] fft_exponent;

  evm_fft #(
    .TWIDDLE_MULTIPLIERS (TWIDDLE_MULTIPLIERS)
  ) u_fft (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (hand_valid),
    .start_max   (sym_max),
    .busy        (fft_busy),
    .done        (fft_done),
    .exponent    (fft_exponent),
    .fft_rd_en   (fft_rd_en),
    .fft_rd_addr (fft_rd_addr),
    .fft_rd_data (fft_rd_data),
    .fft_wr_en   (fft_wr_en),
    .fft_wr_addr (fft_wr_addr),
    .fft_wr_data (fft_wr_data)
  );

  // back end
  wire        rec_valid;
  wire [15:0] rec_number;
  wire [4:0]  rec_slot;
  wire [2:0]  rec_symbol;
  wire [1:0]  rec_mod;
  wire [1:0]  rec_type;
  wire        rec_meas;
  wire        rec_meas_first;
  wire        rec_meas_last;
  wire        rec_est_valid;
  wire [9:0]  rec_meas_index;
  wire [15:0] rec_timing;
  wire [15:0] rec_freq;
  wire [15:0] rec_cpe;
  wire [3:0]  rec_exponent;
  wire [47:0] rec_err;
  wire [47:0] rec_ref;
  wire [47:0] rec_pc;
  wire [47:0] rec_pl;
  wire [47:0] rec_pu;
  wire        dump_valid;
  wire        dump_ready;
  wire [8:0]  dump_index;
  wire [31:0] dump_value;

  evm_backend u_backend (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .srst_n           (core_srst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .hand_valid       (hand_valid),
    .desc_slot        (desc_slot),
    .desc_symbol      (desc_symbol),
    .desc_number      (desc_number),
    .desc_window      (desc_window),
    .desc_move        (desc_move),
    .desc_delta       (desc_delta),
    .desc_grid_first  (desc_grid_first),
    .desc_type        (desc_type),
    .desc_mod         (desc_mod),
    .desc_comb_offset (desc_comb_offset),
    .desc_comb_code   (desc_comb_code),
    .desc_ref_start   (desc_ref_start),
    .desc_cell_id     (desc_cell_id),
    .desc_rb_mask     (desc_rb_mask),
    .desc_nr_mode     (desc_nr_mode),
    .desc_meas        (desc_meas),
    .desc_meas_first  (desc_meas_first),
    .desc_meas_last   (desc_meas_last),
    .desc_meas_index  (desc_meas_index),
    .cp_valid         (cp_valid),
    .cp_timing        (cp_timing),
    .cp_freq          (cp_freq),
    .cp_late_unknown  (cp_late_unknown),
    .cp_trusted       (cp_trusted),
    .cp_freq_kept     (cp_freq_kept),
    .cp_freq_exact    (cp_freq_exact),
    .cp_freq_turned   (cp_freq_turned),
    .cp_matches       (cp_matches),
    .cp_level         (cp_level),
    .fft_done         (fft_done),
    .fft_exponent     (fft_exponent),
    .busy             (backend_busy),
    .be_rd_en         (be_rd_en),
    .be_rd_bank       (be_rd_bank),
    .be_rd_addr       (be_rd_addr),
    .be_rd_data       (be_rd_data),
    .mem_req          (mem_req),
    .mem_sel          (mem_sel),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata),
    .rec_valid        (rec_valid),
    .rec_number       (rec_number),
    .rec_slot         (rec_slot),
    .rec_symbol       (rec_symbol),
    .rec_mod          (rec_mod),
    .rec_type         (rec_type),
    .rec_meas         (rec_meas),
    .rec_meas_first   (rec_meas_first),
    .rec_meas_last    (rec_meas_last),
    .rec_est_valid    (rec_est_valid),
    .rec_meas_index   (rec_meas_index),
    .rec_timing       (rec_timing),
    .rec_freq         (rec_freq),
    .rec_cpe          (rec_cpe),
    .rec_exponent     (rec_exponent),
    .rec_err          (rec_err),
    .rec_ref          (rec_ref),
    .rec_pc           (rec_pc),
    .rec_pl           (rec_pl),
    .rec_pu           (rec_pu),
    .dump_valid       (dump_valid),
    .dump_ready       (dump_ready),
    .dump_index       (dump_index),
    .dump_value       (dump_value),
    .est_valid        (est_valid),
    .dump_busy        (dump_busy),
    .meas_recorded    (meas_recorded)
  );

  // results
  evm_results u_results (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .grid_running   (grid_running),
    .rec_valid      (rec_valid),
    .rec_number     (rec_number),
    .rec_slot       (rec_slot),
    .rec_symbol     (rec_symbol),
    .rec_mod        (rec_mod),
    .rec_type       (rec_type),
    .rec_meas       (rec_meas),
    .rec_meas_first (rec_meas_first),
    .rec_meas_last  (rec_meas_last),
    .rec_est_valid  (rec_est_valid),
    .rec_meas_index (rec_meas_index),
    .rec_timing     (rec_timing),
    .rec_freq       (rec_freq),
    .rec_cpe        (rec_cpe),
    .rec_exponent   (rec_exponent),
    .rec_err        (rec_err),
    .rec_ref        (rec_ref),
    .rec_pc         (rec_pc),
    .rec_pl         (rec_pl),
    .rec_pu         (rec_pu),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_index     (dump_index),
    .dump_value     (dump_value),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .dropped        (dropped),
    .symbols        (symbols)
  );

endmodule
