#!/bin/sh
# Each stage's database and the hand-off views of two flow folders, by SHA-1, in flow order. The first
# database that differs is also written as DEF and its differing lines counted.
# usage: compare_builds.sh FLOW_A FLOW_B WORK
set -u
first=$1
second=$2
work=$3
mkdir -p "$work"
openroad_run="stdbuf -oL openroad -no_init -no_splash -exit -threads 6"
status=0
parted=""
for file in 1_synth.v 2_floorplan.odb 3_scan.odb 4_1_global.odb 4_1_scan.odb 4_place.odb 5_1_cts.odb \
        5_2_guides.odb 5_2_groute.odb 5_3_route_first.odb 5_3_route.odb 5_4_eco.odb 6_final.odb 6_final.gds \
        views/ogallala_evm.lef views/ogallala_evm.v \
        views/ogallala_evm_func_ss_100C_1v60.lib views/ogallala_evm_func_tt_025C_1v80.lib \
        views/ogallala_evm_func_ff_n40C_1v95.lib views/ogallala_evm_shift_ss_100C_1v60.lib \
        views/ogallala_evm_shift_tt_025C_1v80.lib views/ogallala_evm_shift_ff_n40C_1v95.lib \
        views/ogallala_evm_ss_100C_1v60.spef views/ogallala_evm_tt_025C_1v80.spef views/ogallala_evm_ff_n40C_1v95.spef \
        views/ogallala_evm.gds views/ogallala_evm_pg.v views/ogallala_evm_noscan.v views/ogallala_evm_func.sdc \
        views/ogallala_evm_shift.sdc; do
    if [ ! -f "$first/$file" ] || [ ! -f "$second/$file" ]; then
        printf "%-40s missing\n" "$file"
        status=1
        continue
    fi
    a=$(sha1sum < "$first/$file" | cut -c1-40)
    b=$(sha1sum < "$second/$file" | cut -c1-40)
    if [ "$a" = "$b" ]; then
        printf "%-40s %s  same\n" "$file" "$a"
    else
        printf "%-40s %s  differs from %s\n" "$file" "$a" "$b"
        status=1
        case $file in
            *.odb) [ -z "$parted" ] && parted=$file ;;
        esac
    fi
done

if [ -n "$parted" ]; then
    for side in first second; do
        eval folder=\$$side
        DB=$folder/$parted DEF=$work/$side.def $openroad_run scripts/write_def.tcl > "$work/def_$side.log" 2>&1
    done
    diff "$work/first.def" "$work/second.def" > "$work/def.diff"
    echo "first database that differs: $parted, $(grep -c '^[<>]' "$work/def.diff") DEF lines differ; the first:"
    grep '^[<>]' "$work/def.diff" | head -n 10
fi
exit $status
