{
  "top": "ogallala_evm",
  "files": [
    "rtl/evm_multiplier.v",
    "rtl/evm_slice_multiplier.v",
    "rtl/evm_prefix_adder.v",
    "rtl/evm_carry_save_adder.v",
    "rtl/evm_clock_gate.v",
    "rtl/evm_sync.v",
    "rtl/evm_reset_sync.v",
    "rtl/evm_cdc_handshake.v",
    "rtl/evm_apb_regs.v",
    "rtl/evm_sram_256x32.v",
    "rtl/evm_sram_512x32.v",
    "rtl/evm_nco_table.v",
    "rtl/evm_nco.v",
    "rtl/evm_derotator.v",
    "rtl/evm_capture.v",
    "rtl/evm_frontend.v",
    "rtl/evm_cordic.v",
    "rtl/evm_cp_sync.v",
    "rtl/evm_symbol_buffer.v",
    "rtl/evm_twiddle.v",
    "rtl/evm_complex_mult.v",
    "rtl/evm_butterfly.v",
    "rtl/evm_fft_control.v",
    "rtl/evm_fft.v",
    "rtl/evm_refgen.v",
    "rtl/evm_chest.v",
    "rtl/evm_cpe.v",
    "rtl/evm_power.v",
    "rtl/evm_complex_product.v",
    "rtl/evm_reciprocal.v",
    "rtl/evm_equalizer.v",
    "rtl/evm_slicer.v",
    "rtl/evm_evm_accum.v",
    "rtl/evm_aclr.v",
    "rtl/evm_backend.v",
    "rtl/evm_results.v",
    "rtl/ogallala_evm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ogallala_evm_tb",
    "files": [
      "tb/ogallala_evm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=orders +case=orders,cp_sides",
      "+test=offsets +case=offsets,tracking,off_grid,early_with_offset,late_with_offset",
      "+test=level_step +case=level_step,dc_then_level_carrier,spur_then_level_carrier",
      "+test=fullscale +case=fullscale,m0",
      "+test=config_change +case=config_change,measurement",
      "+test=map +case=map,late_after_early_move,grid_restart,reading_after_restart",
      "+test=low_level +case=low_level,silent_zero,silent_lsb,noise_before_carrier,noise_before_carrier_early,noise_off_grid_first_reference,dc_before_offset_carrier,dc_then_offset_carrier,spur_then_near_carrier,dc_then_near_carrier",
      "+test=apb +case=nr",
      "+test=resets +case=cp_mix",
      "+test=backpressure +case=early",
      "+test=acc_wait +case=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/evm.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/ogallala_evm/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
