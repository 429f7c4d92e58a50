#!/bin/sh
# Scan shift simulation of a stitched database, which fails unless every chain shows its flush pattern
# after exactly its length in flops
#
# usage: scripts/scan_shift.sh DATABASE CHAIN_REPORT WORK_DIR
# CHAIN_REPORT is the stitching stage's scan_chains.txt, which gives the length each chain must have.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
database=$1
report=$2
work=$3
mkdir -p "$work"

# netlist
SCAN_DB=$database SCAN_NETLIST=$work/netlist.v openroad -no_init -no_splash -exit -threads 1 \
  "$root/scripts/scan_shift.tcl" > "$work/netlist.log" 2>&1 || { tail -n 20 "$work/netlist.log"; exit 1; }

# chain lengths
lengths=$(awk '$1 ~ /^[0-9]+$/ { printf " +length%s=%s", $1, $2 }' "$report")

# the kit's functional cell models with unit delays, and the SRAM models of the testbench
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -Wno-timescale -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/models/*.v "$work/netlist.v" \
  "$root/scripts/scan_shift.sv" > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; exit 1; }
vvp -n "$work/scan_shift.vvp" $lengths > "$work/scan_shift.log" 2>&1 || true

grep -E "^(ok|MISS|scan_shift)" "$work/scan_shift.log" || tail -n 20 "$work/scan_shift.log"
grep -q "^scan_shift: PASS" "$work/scan_shift.log"
