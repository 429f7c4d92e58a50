// Front end: sample input registers, NCO, derotator and capture
module evm_frontend (
  input  wire        clk,
  input  wire        rst_n,

  // sample port
  input  wire [15:0] smp_i,
  input  wire [15:0] smp_q,
  input  wire        smp_valid,
  input  wire        smp_frame,

  // configuration
  input  wire        cfg_run,
  input  wire        cfg_nr_mode,
  input  wire        cfg_track,
  input  wire [27:0] cfg_nco_step,
  input  wire [4:0]  cfg_window,
  input  wire [17:0] cfg_frame_offset,
  input  wire [1:0]  cfg_comb_code,
  input  wire [7:0]  cfg_ref_start,
  input  wire [8:0]  cfg_cell_id,
  input  wire [97:0] cfg_symtab,
  input  wire [24:0] cfg_rb_mask,
  input  wire [9:0]  cfg_meas_len,
  input  wire        cfg_update,
  input  wire        cmd_start,

  // core state
  input  wire        xform_busy,
  input  wire        dump_busy,
  input  wire        cp_valid,
  input  wire [15:0] cp_timing,
  input  wire        cp_decisive,
  input  wire        cp_matches,
  input  wire        meas_recorded,

  // capture writes
  output wire        cap_we,
  output wire [1:0]  cap_bank,
  output wire [7:0]  cap_addr,
  output wire [31:0] cap_data,
  output wire        capture_sel,

  // CP correlation
  output wire        corr_request,
  output wire        corr_window,
  output wire [1:0]  corr_bank,
  output wire [7:0]  corr_addr,
  output wire        corr_valid,
  output wire [31:0] corr_sample,
  output wire        corr_end,
  output wire        corr_handed,
  output wire        corr_long,
  output wire [4:0]  corr_first,
  output wire        corr_kept,
  output wire        corr_tail,
  output wire [6:0]  corr_reading,

  // hand-off and descriptor
  output wire        hand_valid,
  output wire [15:0] sym_max,
  output wire [4:0]  desc_slot,
  output wire [2:0]  desc_symbol,
  output wire [15:0] desc_number,
  output wire        desc_cp_long,
  output wire [4:0]  desc_window,
  output wire [5:0]  desc_move,
  output wire [13:0] desc_delta,
  output wire        desc_grid_first,
  output wire [1:0]  desc_type,
  output wire [1:0]  desc_mod,
  output wire [2:0]  desc_comb_offset,
  output wire [1:0]  desc_comb_code,
  output wire [7:0]  desc_ref_start,
  output wire [8:0]  desc_cell_id,
  output wire [24:0] desc_rb_mask,
  output wire        desc_nr_mode,
  output wire        desc_meas,
  output wire        desc_meas_first,
  output wire        desc_meas_last,
  output wire [9:0]  desc_meas_index,

  // status
  output wire        grid_running,
  output wire        overrun,
  output wire        meas_armed,
  output wire        meas_running
);

  reg        in_valid;
  reg        in_frame;
  reg [15:0] in_i;
  reg [15:0] in_q;

  wire        nco_advance;
  wire        nco_clear;
  wire [27:0] nco_step;
  wire [15:0] cos_value;
  wire [15:0] sin_value;
  wire [15:0] rotated_i;
  wire [15:0] rotated_q;

  // input registers, straight from the ports
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_frame <= smp_frame;
    end
  end

  always @(posedge clk) begin
    in_i <= smp_i;
    in_q <= smp_q;
  end

  evm_nco u_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (nco_advance),
    .clear     (nco_clear),
    .step      (nco_step),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  evm_derotator u_derotator (
    .clk       (clk),
    .sample_i  (in_i),
    .sample_q  (in_q),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  evm_capture u_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_frame         (in_frame),
    .rotated_i        (rotated_i),
    .rotated_q        (rotated_q),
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
    .nco_advance      (nco_advance),
    .nco_clear        (nco_clear),
    .nco_step         (nco_step),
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
    .desc_cp_long     (desc_cp_long),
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

  assign corr_sample = {rotated_q, rotated_i};

endmodule
