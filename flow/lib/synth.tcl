# Synthesis in Yosys, mapped for delay at the slow corner
#
# env: FLOW_DIR, BLOCK_DIR, RTL_FILES, SYNTH_PASS (flat writes the netlist, units counts cells per unit)
yosys -import

set flow_dir $env(FLOW_DIR)
source $flow_dir/kit/kit.tcl
source $env(BLOCK_DIR)/setup.tcl
set pass $env(SYNTH_PASS)
set top $flow(top)

set dont_use {}
foreach cell $kit(synth_dont_use) {
    lappend dont_use -dont_use $cell
}

# sources
# The macros and the kit's cells stand as black boxes, with their ports from Liberty.
foreach lib [list $kit(slow_lib) {*}$kit(macro_lib)] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
foreach file $env(RTL_FILES) {
    read_verilog -defer $file
}
hierarchy -check -top $top

# coarse synthesis
# The counting pass keeps each unit under the top as a module of its own, so its cells can be counted.
if {$pass eq "units"} {
    select -set units $top/c:* %M
    setattr -mod -set keep_hierarchy 1 @units
    select -clear
}
# Generic ABC is left out: its area mapping turned wide adders into ripple chains that the delay
# mapping below could not recover. Carry chains are mapped as Han-Carlson prefix trees, because a 33-bit
# ripple add in the channel estimate missed by 7.8 ns after placement. Multipliers are not Booth
# encoded: the Booth lowering builds each product's final adder before this mapping, partly as a
# ripple chain, and a 16x16 multiplier then took 17.7 ns unplaced against 10.3 ns without it.
synth -flatten -top $top -noabc -run :fine
synth -top $top -noabc -extra-map +/choices/han-carlson.v -run fine:check

# register names
# Flops take the names of the registers they drive, so equivalence and the SDC can find them.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# mapping
dfflibmap -liberty $kit(slow_lib) {*}$dont_use
opt
set constraints $flow_dir/abc_$pass.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $flow(abc_driver)"
puts $channel "set_load [expr {$flow(abc_load_ff) / 1000.0}]"
close $channel
# ABC relaxes every path that it maps up to the slowest one that it cannot speed up, which in one run
# over the whole design is a multiplier at about 10 ns. The input cones of the registers named in
# flow(abc_groups) are therefore mapped in runs of their own, each against its own slowest path, ahead
# of the run for the rest. A cone stops at registers, so the boundaries between runs are register
# outputs and the logic shared with a later cone.
# The script is Yosys's own for a delay target with constraints, less its buffering step. Global
# placement removes every buffer before it places, so buffers mapped here would only be counted.
set script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;retime,-o,{D};strash;&get,-n;&dch,-f;&nf,{D};&put;upsize,{D};dnsize,{D};stime,-p"
foreach group $flow(abc_groups) {
    select -set cone $top/c:$group %ci1 %cie*
    abc -D $flow(abc_delay_ps) -constr $constraints -script $script -liberty $kit(slow_lib) {*}$dont_use @cone
    select -clear
}
abc -D $flow(abc_delay_ps) -constr $constraints -script $script -liberty $kit(slow_lib) {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[list $kit(tie_cell) HI] -locell {*}[list $kit(tie_cell) LO]
insbuf -buf sky130_fd_sc_hd__buf_2 A X

# checks and reports
tee -o $flow_dir/reports/synth_check_$pass.txt check -mapped
tee -q -o $flow_dir/reports/synth_stat_$pass.json stat -json -liberty $kit(slow_lib)

if {$pass eq "flat"} {
    write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
} else {
    set channel [open $flow_dir/reports/synth_units.txt w]
    foreach module [split [string trim [tee -q -s result.string select -list @units]] \n] {
        foreach instance [split [string trim [tee -q -s result.string select -list $top/t:$module]] \n] {
            puts $channel "[lindex [split $instance /] 1] $module"
        }
    }
    close $channel
}
