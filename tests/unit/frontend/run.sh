#!/bin/sh
# Builds the front-end cases from the reference model, runs the unit testbench on each and the latency test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_frontend
cells=/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"
status=0

python3 "$root/tests/unit/frontend/frontend_cases.py" "$out/cases"

sources=""
for module in evm_frontend evm_capture evm_nco evm_nco_table evm_derotator evm_multiplier evm_slice_multiplier evm_carry_save_adder evm_cp_sync evm_cordic evm_prefix_adder \
  evm_clock_gate evm_symbol_buffer evm_sram_256x32; do
  sources="$sources $root/rtl/$module.v"
done
sources="$sources $root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $cells/primitives.v $cells/sky130_fd_sc_hd.v"

iverilog -g2012 -Wall -Wno-timescale -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$out/tb_frontend.vvp" \
  "$root/tests/unit/frontend/tb_frontend.sv" $sources 2>&1 | grep -v "^$cells" || true
# every case, then one with samples up to three cycles further apart than the port
# allows at its fastest; JOBS runs them side by side (default 1)
runs="$(cat "$out/cases/cases.txt") late_track:spread"
echo $runs | tr ' ' '\n' | xargs -P "${JOBS:-1}" -I RUN sh -c '
  name=${1%%:*}
  plus=""
  [ "$name" = "$1" ] || plus=+${1#*:}
  vvp -n "$0/tb_frontend.vvp" +case="$0/cases/$name" $plus > "$0/tb_frontend_$(echo $1 | tr : _).log" 2>&1 || true
' "$out" RUN
for run in $runs; do
  log="$out/tb_frontend_$(echo $run | tr : _).log"
  grep "^CASE" "$log" || true
  grep -E "^(PASS|FAIL) tb_frontend" "$log" || tail -n 3 "$log"
  grep -q "^PASS tb_frontend" "$log" || status=1
done

iverilog -g2012 -Wall -Wno-timescale -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$out/tb_cordic.vvp" \
  "$root/tests/unit/frontend/tb_cordic.sv" "$root/rtl/evm_cordic.v"
vvp -n "$out/tb_cordic.vvp" +vectors="$out/cases/cordic.hex" +turns="$out/cases/cordic_turns.hex" > "$out/tb_cordic.log" 2>&1 || true
grep -E "^(PASS|FAIL) tb_cordic" "$out/tb_cordic.log" || tail -n 3 "$out/tb_cordic.log"
grep -q "^PASS tb_cordic" "$out/tb_cordic.log" || status=1

iverilog -g2012 -Wall -Wno-timescale -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$out/tb_latency.vvp" \
  "$root/tests/unit/frontend/tb_latency.sv" $sources 2>&1 | grep -v "^$cells" || true
vvp -n "$out/tb_latency.vvp" > "$out/tb_latency.log" 2>&1 || true
grep -E "^(PASS|FAIL) tb_latency" "$out/tb_latency.log" || tail -n 3 "$out/tb_latency.log"
grep -q "^PASS tb_latency" "$out/tb_latency.log" || status=1

# the same check with a wrong figure must fail
vvp -n "$out/tb_latency.vvp" +expect=6 > "$out/tb_latency_expect6.log" 2>&1 || true
if grep -q "^FAIL tb_latency" "$out/tb_latency_expect6.log"; then
  echo "latency check with +expect=6 fails as it should"
else
  echo "latency check with +expect=6 did not fail"
  status=1
fi

exit $status
