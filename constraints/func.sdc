# Ogallala-EVM, functional mode
source /opt/signoff/sdc.tcl

set core_period 13.02
set apb_period 20.0

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# Sign-off holds both at 0 in this mode. The flow leaves them free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# Neighbouring blocks drive through a buf_4 and the clocks through a clkbuf_8. Each output sees about
# 150 um of wire and one buffer input, 20 fF in all.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# derates
# The SRAM Liberty is typical only, so its instances get twice the margin of the standard cells. Their
# setup checks grow by 10% as well.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# transition limit
# The SRAM views ask for 0.04 ns at their address and mask pins, which no cell meets. The flow's copy of
# the view drops that figure, and this design-wide limit holds there as everywhere else.
set_max_transition 0.75 [current_design]

# port budgets from the mean clock arrival
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# samples
set samples [get_ports {smp_i[*] smp_q[*] smp_valid smp_frame}]
set_input_delay {*}$core -max 8.46 $samples
set_input_delay {*}$core -min 0.0 $samples

# results
set results [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core -max 5.2 $results
set_output_delay {*}$core -min 0.0 $results
set_input_delay {*}$core -max 8.46 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan
# scan_en and test_mode are static in this mode, so they count from the clock edge. The tester gives
# scan_in and scan_out 40% of the period each.
set_input_delay {*}$core -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# asynchronous resets
# rst_n and presetn are asynchronous. Each enters a reset synchronizer, whose first flop samples it, and
# the test bypass. The input delay only gives that first flop a start point. The bound on the wire is one
# core period, with no hold check.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
set resets [get_ports {rst_n presetn}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clock-domain crossings
# clk and pclk are asynchronous. Every crossing is a synchronizer or a word held behind one, so the data
# path gets one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
