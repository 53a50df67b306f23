#!/bin/sh
# the configuration reset assertion at the end of the initialisation window
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=${RESET_WINDOW_DIR:-$root/build/reset_window}
mkdir -p "$build"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "RESET WINDOW FAIL: iverilog or vvp not found"
  exit 1
fi

if ! iverilog -g2012 -o "$build/reset_window.vvp" -s reset_window_tb "$root/tests/reset_window_tb.sv" "$rtl"/*.sv \
    "$root"/models/*.v > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "RESET WINDOW FAIL: compilation failed"
  exit 1
fi

# icarus reports a failed immediate assertion as an ERROR line and carries on
timeout 120 vvp -n "$build/reset_window.vvp" > "$build/reset_window.log" 2>&1
status=$?
cat "$build/reset_window.log"
if [ $status -ne 0 ]; then
  echo "RESET WINDOW FAIL: simulation ended with status $status"
  exit 1
fi
if grep -q '^ERROR' "$build/reset_window.log"; then
  echo "RESET WINDOW FAIL: assertion failed"
  exit 1
fi
if [ "$(grep -c '^RESET WINDOW PASS' "$build/reset_window.log")" -ne 1 ]; then
  echo "RESET WINDOW FAIL"
  exit 1
fi
exit 0
