#!/bin/sh
# the pool-use bench (tests/pool_use_tb.sv) on the RTL, with Icarus Verilog;
# the sign-off command's coverage and mutant checks run the same bench with Verilator
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=${POOL_USE_DIR:-$root/build/pool_use}
mkdir -p "$build"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "POOL USE FAIL: iverilog or vvp not found"
  exit 1
fi

files=$(sed -n 's#^ *"rtl/\([^"]*\.sv\)",\{0,1\}$#\1#p' "$root/design.json")
if [ -z "$files" ]; then
  echo "POOL USE FAIL: no RTL files read from design.json"
  exit 1
fi
set --
for f in $files; do
  set -- "$@" "$rtl/$f"
done

if ! iverilog -g2012 -o "$build/pool_use.vvp" -s pool_use_tb "$root/tests/pool_use_tb.sv" "$@" \
    "$root"/models/*.v > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "POOL USE FAIL: compilation failed"
  exit 1
fi

timeout 300 vvp -n "$build/pool_use.vvp" +period_ns=1.176 > "$build/pool_use.log" 2>&1
status=$?
cat "$build/pool_use.log"
if [ $status -ne 0 ]; then
  echo "POOL USE FAIL: simulation ended with status $status"
  exit 1
fi
if grep -q 'BENCH FAIL\|^ERROR' "$build/pool_use.log" || [ "$(grep -c '^BENCH PASS$' "$build/pool_use.log")" -ne 1 ]; then
  echo "POOL USE FAIL"
  exit 1
fi
echo "POOL USE PASS"
exit 0
