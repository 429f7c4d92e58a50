#!/bin/sh
# Builds and runs the control unit testbenches; exits non-zero if one fails
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_control
mkdir -p "$out"
status=0

for bench in tb_apb_regs tb_results tb_reset_sync; do
  case $bench in
    tb_apb_regs)   rtl="evm_apb_regs.v evm_cdc_handshake.v evm_sync.v evm_reset_sync.v" ;;
    tb_results)    rtl="evm_results.v" ;;
    tb_reset_sync) rtl="evm_reset_sync.v" ;;
  esac
  sources=""
  for file in $rtl; do
    sources="$sources $root/rtl/$file"
  done
  iverilog -g2012 -Wall -Wno-timescale -o "$out/$bench.vvp" "$root/tests/unit/control/$bench.sv" $sources
  vvp -n "$out/$bench.vvp" > "$out/$bench.log" 2>&1 || true
  grep -E "^(PASS|FAIL|ERROR)" "$out/$bench.log" || echo "FAIL $bench: no result"
  grep -q "^PASS $bench" "$out/$bench.log" || status=1
done

exit $status
