# Scan stage: every flip-flop becomes its scan twin, chains are stitched after placement
source flow/lib/open.tcl
open_stage $flow_dir/2_floorplan.odb 0

# The scan twin has two pins more, so each flop is rebuilt under its own name with its nets moved over.
# Until the chains are stitched, each scan flop shifts its own output, which keeps the scan data pin
# driven with the short local wire that a stitched chain will have. scan_en drives every enable.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq $master} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    set output [$flop findITerm Q]
    if {![dict exists $nets Q] && [dict exists $nets Q_N]} {
        set output [$flop findITerm Q_N]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $output connect $net
    }
    [$flop findITerm SCD] connect $net
    dict incr swapped "[$master getName] [$twin getName]"
}

global_connect

set report [open $flow_dir/reports/scan_replace.txt w]
set total 0
dict for {pair count} $swapped {
    puts $report [format "%-28s -> %-28s %6d" {*}$pair $count]
    incr total $count
}
puts $report "flip-flops replaced: $total"
close $report
puts "scan: $total flip-flops replaced by their scan twins"

write_db $flow_dir/3_scan.odb
stage_done scan
