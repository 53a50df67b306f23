#!/bin/sh
# configuration registers written and read back over AHB
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=${READBACK_DIR:-$root/build/register_readback}
mkdir -p "$build"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "READBACK FAIL: iverilog or vvp not found"
  exit 1
fi

if ! iverilog -g2012 -o "$build/register_readback.vvp" -s register_readback_tb "$root/tests/register_readback_tb.sv" "$rtl"/*.sv \
    "$root"/models/*.v > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "READBACK FAIL: compilation failed"
  exit 1
fi

# icarus reports a failed immediate assertion as an ERROR line and carries on
timeout 300 vvp -n "$build/register_readback.vvp" > "$build/register_readback.log" 2>&1
status=$?
cat "$build/register_readback.log"
if [ $status -ne 0 ]; then
  echo "READBACK FAIL: simulation ended with status $status"
  exit 1
fi
if grep -q '^ERROR' "$build/register_readback.log"; then
  echo "READBACK FAIL: assertion failed"
  exit 1
fi
if [ "$(grep -c '^READBACK PASS' "$build/register_readback.log")" -ne 1 ]; then
  echo "READBACK FAIL"
  exit 1
fi
exit 0
