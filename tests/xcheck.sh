#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
# a modified copy of the rtl may be checked instead
rtl=${1:-$root/rtl}
build=$root/build/xcheck
mkdir -p "$build"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "XCHECK FAIL: iverilog or vvp not found"
  exit 1
fi

if ! iverilog -g2012 -o "$build/xcheck.vvp" -s bac_xcheck_tb "$root/tb/bac_xcheck_tb.sv" "$rtl"/*.sv \
    "$root"/models/*.v > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "XCHECK FAIL: compilation failed"
  exit 1
fi

timeout 300 vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
status=$?
cat "$build/xcheck.log"
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL: simulation ended with status $status"
  exit 1
fi
if [ "$(grep -c '^XCHECK PASS' "$build/xcheck.log")" -ne 1 ] || grep -q '^XCHECK FAIL' "$build/xcheck.log"; then
  echo "XCHECK FAIL"
  exit 1
fi
exit 0
