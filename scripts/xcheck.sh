#!/bin/sh
# Four-state check of the whole top in Icarus; exits non-zero if a control output is X or Z after reset
#
# usage: scripts/xcheck.sh [+cycles=N] [+xcheck_from_start]
# RTL_ROOT may point at another copy of the design (its design.json and rtl/), XCHECK_OUT at another build folder.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=${RTL_ROOT:-$root}
out=${XCHECK_OUT:-$root/build/xcheck}
mkdir -p "$out"

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$rtl_root/design.json")
sources=""
for file in $files; do
  sources="$sources $rtl_root/$file"
done

# the kit's functional cell models stand in for the clock gates
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -Wno-timescale -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/xcheck.vvp" -s xcheck_tb \
  "$root/scripts/xcheck.sv" "$root"/tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $sources
vvp -n "$out/xcheck.vvp" "$@" > "$out/xcheck.log" 2>&1 || true

grep "^XCHECK" "$out/xcheck.log" || true
grep -q "^XCHECK PASS" "$out/xcheck.log"
