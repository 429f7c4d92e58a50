# Worst slack into the FFT's product registers on a synthesized netlist, with no wires or placement
# (ss_100C_1v60, ideal 13.02 ns clock). Writes the lines of unplaced_fft.txt:
#   NETLIST=build/flow/1_synth.v KIT_DIR=build/flow/kit sta -no_splash -exit runs/run27/unplaced_fft.tcl
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $::env(NETLIST)
link_design ogallala_evm
create_clock -name clk -period 13.02 [get_ports clk]
foreach {label pat} {fft_products u_fft.*_product*} {
  set pins [get_pins -hierarchical "$pat/D"]
  set worst 100.0
  set name ""
  foreach p $pins {
    set path [find_timing_paths -to $p -path_delay max]
    set s [get_property $path slack]
    if {$s < $worst} { set worst $s; set name [get_full_name $p] }
  }
  puts "$label: [llength $pins] endpoints, worst slack $worst at $name"
}
