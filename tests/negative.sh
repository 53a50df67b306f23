#!/usr/bin/env bash
set -uo pipefail

pnr=${PNR_DIR:-build/pnr}
handoff=${HANDOFF_DIR:-build/handoff}
reports=${SIGNOFF_REPORTS:-build/signoff/bac}
kit=${KIT_DIR:-build/kit}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${NEGATIVE_DIR:-build/negative}
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
threads=${NEGATIVE_THREADS:-2}
limit=${NEGATIVE_TIMEOUT:-1800}

cases=0
failures=0
rm -rf "$work"
mkdir -p "$work"

# results
# ok: the check failed and printed the message of the planted fault, and nothing else failed
record() {
  local result=$1 check=$2 fault=$3 message=$4 seconds=$5
  printf '%-5s %-22s %-62s %4ss  %s\n' "$result" "$check" "$fault" "$seconds" "$message"
  [ "$result" = ok ] || failures=$((failures + 1))
}

# derive NAME COMMAND...
# A case whose bad input cannot be derived is recorded as not run.
derive() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  if ! timeout "$limit" "$@" >> "$work/$name/derive.log" 2>&1; then
    echo "stopped: $*" >> "$work/$name/derive.log"
    touch "$work/$name/derive.failed"
  fi
}

# expect NAME CHECK FAULT MESSAGE OTHERS COMMAND...
# MESSAGE is the line that names the fault. OTHERS matches the further failure lines
# that the same fault causes, and any other failure line counts against the case.
expect() {
  local name=$1 check=$2 fault=$3 message=$4 others=$5
  shift 5
  local log=$work/$name/check.log
  cases=$((cases + 1))
  if [ -e "$work/$name/derive.failed" ]; then
    record ERROR "$check" "$fault" "bad input not derived: $(tail -1 "$work/$name/derive.log")" 0
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local seen other own=/dev/null
  if [ -n "${BASELINE:-}" ]; then
    own=$work/baseline_$BASELINE/failures
    if [ -e "$work/baseline_$BASELINE/baseline.failed" ] || [ ! -f "$own" ]; then
      record ERROR "$check" "$fault" "the check did not run on the good inputs: $(tail -1 "$work/baseline_$BASELINE/check.log")" 0
      return
    fi
  fi
  seen=$(grep -m 1 -E -- "$message" "$log")
  other=$(grep -E 'FAIL|\[ERROR|^Error' "$log" | grep -v -E -- "$message" | grep -v -E -- "${others:-^$}" \
    | grep -v -x -F -f "$own" | head -1)

  if [ $status -eq 0 ]; then
    record MISS "$check" "$fault" "passed on its bad input: $(tail -1 "$log")" $seconds
  elif [ $status -eq 124 ]; then
    record ERROR "$check" "$fault" "timed out after $limit s" $seconds
  elif [ -z "$seen" ]; then
    record ERROR "$check" "$fault" "failed (exit $status) without the fault's message: $(grep -m 1 -E 'FAIL|ERROR' "$log" || tail -1 "$log")" $seconds
  elif grep -q -x -F -- "$seen" "$own"; then
    record ERROR "$check" "$fault" "the good inputs fail with the same line: $seen" $seconds
  elif [ -n "$other" ]; then
    record ERROR "$check" "$fault" "failed for another reason too: $other" $seconds
  else
    record ok "$check" "$fault" "$(sed -E 's/^ +//' <<< "$seen")" $seconds
  fi
}

for file in "$pnr/3_scan.odb" "$pnr/scan_chains.txt" "$pnr/5_2_route.odb" "$pnr/5_2_route.spef" "$pnr/6_final.odb" "$pnr/5_1_grt_func.rpt" \
    "$reports/report.json" "$handoff/bac.lef" "$handoff/bac_func_ss.sdc" "$kit/tech.tcl" "$kit/rc.tcl"; do
  if [ ! -f "$file" ]; then
    echo "NEGATIVE FAIL: $file is missing, so the cases cannot be derived"
    exit 1
  fi
done

# baseline NAME COMMAND...
# The check run once on the good inputs. A failure line that it prints there belongs to the run,
# not to a planted fault, so the cases run with BASELINE=NAME do not count that exact line against
# their fault; the lines are printed with the results. A baseline that times out makes its cases errors.
baseline() {
  local name=$1
  shift
  mkdir -p "$work/baseline_$name"
  local log=$work/baseline_$name/check.log
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ] || [ $status -gt 128 ]; then
    touch "$work/baseline_$name/baseline.failed"
    echo "baseline $name: stopped (exit $status)"
    return
  fi
  grep -E 'FAIL|\[ERROR|^Error' "$log" > "$work/baseline_$name/failures"
  echo "baseline $name: exit $status, $(wc -l < "$work/baseline_$name/failures") failure lines on the good inputs"
  sed 's/^/  baseline: /' "$work/baseline_$name/failures"
}

# openroad session on a copy of a database: NAME SCRIPT DATABASE, settings in the environment
edit_database() {
  local name=$1 script=$2 database=$3
  derive "$name" env ODB="$database" OUTPUT="$work/$name/$(basename "$database")" CHAINS="$pnr/scan_chains.txt" \
    "$openroad" -no_init -no_splash -threads 1 -exit "$script"
}

chain_field() {
  awk -v chain="$1" -v field="$2" '$1 == "chain" && $2 == chain { print $field }' "$pnr/scan_chains.txt"
}

echo "cases derived from $pnr, $handoff and $reports into $work"
echo

# scan shift
# Positions 301 and 302 of chain 2 hold equal bits after the whole pattern under seed 1,
# so this swap passed while the bench looked at the flops once.
derive scan_swap awk -v chain=2 -v position=301 -v output="$work/scan_swap/scan_chains.txt" \
  -f tests/cases/scan_swap.awk "$pnr/scan_chains.txt"
expect scan_swap scan_shift.sh "chain file: flops 301 and 302 of chain 2 swapped" \
  '^ +chain 2 position 30[12] \(' \
  '^FAIL chain 2: 0 of [0-9]+ bits wrong at scan_out\[2\], 0 unknown, 2 flops out of place$|^SCAN SHIFT FAIL: 1 of 9 chains$' \
  env SCAN_SHIFT_DIR="$work/scan_swap/simulation" tests/scan_shift.sh "$pnr/3_scan.odb" "$work/scan_swap/scan_chains.txt"

length=$(chain_field 5 4)
inverted=$(chain_field 5 7)
CHAIN=5 POSITION=400 edit_database scan_bypass tests/cases/scan_bypass.tcl "$pnr/3_scan.odb"
expect scan_bypass scan_shift.sh "netlist: flop 400 of chain 5 bypassed" \
  "scan_out\\[5\\] follows scan_in\\[5\\] after $((length - 1)) clocks, inverted $((1 - inverted)); the chain file gives $length, inverted $inverted" \
  '^FAIL chain 5: [0-9]+ of [0-9]+ bits wrong at scan_out\[5\], 0 unknown, [0-9]+ flops out of place$|^SCAN SHIFT FAIL: 1 of 9 chains$' \
  env SCAN_SHIFT_DIR="$work/scan_bypass/simulation" tests/scan_shift.sh "$work/scan_bypass/3_scan.odb" "$pnr/scan_chains.txt"

# four-state simulation
for fault in pfc_reset hresp_reset; do
  derive xcheck_$fault cp -r rtl "$work/xcheck_$fault/rtl"
  derive xcheck_$fault patch --batch --forward -d "$work/xcheck_$fault/rtl" -p1 -i "$PWD/tests/cases/xcheck_$fault.patch"
done
expect xcheck_pfc_reset xcheck.sh "rtl: pfc_xoff not reset" \
  '^XCHECK unknown at [0-9]+: .* pfc_xoff has x: 1$' \
  '^XCHECK FAIL(: [0-9]+ cycles with an unknown control output)?$' \
  tests/xcheck.sh "$work/xcheck_pfc_reset/rtl"
expect xcheck_hresp_reset xcheck.sh "rtl: ahb_hresp not reset" \
  '^XCHECK unknown at [0-9]+: ahb_hreadyout [01] ahb_hresp x$' \
  '^XCHECK FAIL(: [0-9]+ cycles with an unknown control output)?$' \
  tests/xcheck.sh "$work/xcheck_hresp_reset/rtl"

# configuration reset assertion
derive reset_window_init cp -r rtl "$work/reset_window_init/rtl"
derive reset_window_init patch --batch --forward -d "$work/reset_window_init/rtl" -p1 -i "$PWD/tests/cases/reset_window_init.patch"
expect reset_window_init reset_window.sh "rtl: initialisation window one cycle shorter" \
  '^RESET WINDOW FAIL: assertion failed$' \
  '^ERROR: .*bac_registers\.sv:[0-9]+: *$' \
  env RESET_WINDOW_DIR="$work/reset_window_init/simulation" tests/reset_window.sh "$work/reset_window_init/rtl"

# configuration registers read back
derive readback_eport_index cp -r rtl "$work/readback_eport_index/rtl"
derive readback_eport_index patch --batch --forward -d "$work/readback_eport_index/rtl" -p1 -i "$PWD/tests/cases/readback_eport_index.patch"
expect readback_eport_index register_readback.sh "rtl: egress port limit 21 decoded at index 23" \
  '^READBACK mismatch at 0x1154: ' \
  '^READBACK FAIL(: 1 of [0-9]+ registers read back wrong)?$' \
  env READBACK_DIR="$work/readback_eport_index/simulation" tests/register_readback.sh "$work/readback_eport_index/rtl"

# eco acceptance
# The routed block before the ECO with every capacitance doubled misses the acceptance
# figures, and the ECO stage with no round to run must stop on them.
derive eco_acceptance awk -v scale=2 -v output="$work/eco_acceptance/5_2_route.spef" -f tests/cases/spef_scale.awk \
  "$pnr/5_2_route.spef"
mkdir -p "$work/eco_acceptance/eco"
expect eco_acceptance eco.tcl "spef: every capacitance of the routed block doubled" \
  '^\[ERROR FLW-0063\] eco: .* misses the acceptance figures: ended after 0 rounds, extracted setup -[0-9.]+ ps' \
  '^Error: eco\.tcl, [0-9]+ FLW-0063$' \
  env ECO_FROM_DB="$pnr/5_2_route.odb" ECO_FROM_SPEF="$work/eco_acceptance/5_2_route.spef" \
    ECO_DIR="$work/eco_acceptance/eco" ECO_ROUNDS=0 "$openroad" -no_init -no_splash -threads "$threads" \
    -exit flow/scripts/eco.tcl

# kit generator
# A kit whose extraction rules give M4 10% more capacitance: a copy of the platform in which
# every entry but the rules is a link to the installed one. The generator must not restate the
# block's measured M4 figure for rules that it was not measured against.
derive kit_rules mkdir -p "$work/kit_rules/flow/platforms/asap7"
for entry in "$flow_home"/platforms/asap7/*; do
  [ "$(basename "$entry")" = rcx_patterns.rules ] || derive kit_rules ln -s "$entry" "$work/kit_rules/flow/platforms/asap7/"
done
derive kit_rules awk -v level=4 -v scale=1.1 -v output="$work/kit_rules/flow/platforms/asap7/rcx_patterns.rules" \
  -f tests/cases/rules_scale.awk "$flow_home/platforms/asap7/rcx_patterns.rules"
expect kit_rules kit.tcl "rules: M4 capacitance tables 10% higher" \
  "^kit: the kit's extraction rules for M4 \\(checksum [0-9a-f]{8}, estimate 0\\.2[0-9]+ fF/um\\) differ from those that the block's calibration" '' \
  env FLOW_HOME="$work/kit_rules/flow" tclsh flow/kit/kit.tcl "$work/kit_rules/kit"

# floorplan and scan targets on the placed database
floorplan() {
  local name=$1 fault=$2 message=$3 others=$4
  expect "$name" check_floorplan.tcl "$fault" "$message" "$others" \
    env ODB="$work/$name/3_scan.odb" "$openroad" -no_init -no_splash -threads 1 -exit tests/check_floorplan.tcl
}

edit_database floorplan_keepout tests/cases/floorplan_keepout.tcl "$pnr/3_scan.odb"
floorplan floorplan_keepout "placement: column I1 at 10 um from the west core edge" \
  '^FAIL u_[a-z_.0-9]+\.u_macro lies 10\.00 um from the west core edge, at least 15$' ''

edit_database floorplan_orient tests/cases/floorplan_orient.tcl "$pnr/3_scan.odb"
floorplan floorplan_orient "placement: u_headroom.u_bank2 mirrored to MY" \
  '^FAIL u_headroom\.u_bank2\.u_macro in column I2 is R0 \(MY\)$' ''

edit_database floorplan_pin_side tests/cases/floorplan_pin_side.tcl "$pnr/3_scan.odb"
floorplan floorplan_pin_side "pins: rel_credit on the west edge" \
  '^FAIL [0-9]+ signal pins on their edges by prefix \(misplaced: rel_credit\)$' ''

edit_database floorplan_utilisation tests/cases/floorplan_utilisation.tcl "$pnr/3_scan.odb"
floorplan floorplan_utilisation "netlist: spare buffers of 3% of the core area" \
  '^FAIL starting utilisation 5[4-6]\.[0-9]{2}% .* within 52 \+- 1%$' ''

edit_database floorplan_layers tests/cases/floorplan_layers.tcl "$pnr/3_scan.odb"
floorplan floorplan_layers "settings: signal routing up to M8" \
  '^FAIL signal routing ends at routing level 8, M7 or below$' ''

length=$(chain_field 4 4)
CHAIN=4 POSITION=350 edit_database floorplan_chain_break tests/cases/floorplan_chain_break.tcl "$pnr/3_scan.odb"
floorplan floorplan_chain_break "netlist: SI of flop 350 of chain 4 open" \
  '^FAIL chain 4 forks or breaks after .* \(0 successors\)$' \
  "^FAIL chain 4 runs from scan_in\\[4\\] through 350 flops to ''$|^FAIL all [0-9]+ scan flops are on a chain \\($((length - 350)) are not|^FAIL the eight clk chains are balanced"

edit_database floorplan_sync_end tests/cases/floorplan_sync_end.tcl "$pnr/3_scan.odb"
floorplan floorplan_sync_end "netlist: a chain ends on u_request_sync's first stage" \
  "^FAIL chain [0-8] does not end on a synchroniser's first stage \\(u_bridge\\.u_request_sync\\.first_stage\\\$_DFF_P_\\)$" ''

CHAIN=6 POSITION=200 edit_database floorplan_scan_enable tests/cases/floorplan_scan_enable.tcl "$pnr/3_scan.odb"
floorplan floorplan_scan_enable "netlist: SE of flop 200 of chain 6 on test_mode" \
  '^FAIL every scan flop takes SE from scan_en \([^ )]+' ''

# slvt share on the routed database
edit_database slvt_share tests/cases/slvt_share.tcl "$pnr/6_final.odb"
expect slvt_share check_slvt.tcl "cells: LVT swapped to SLVT up to 25% plus one cell" \
  '^FAIL SLVT is 25\.00% of [0-9]+ cells, above the limit of 25%$' '' \
  env ODB="$work/slvt_share/6_final.odb" "$openroad" -no_init -no_splash -threads 1 -exit tests/check_slvt.tcl

# correlation
baseline correlation env ODB="$pnr/6_final.odb" GRT_REPORT="$pnr/5_1_grt_func.rpt" SIGNOFF_REPORT="$reports/report.json" \
  CORRELATION_DIR="$work/baseline_correlation/correlation" \
  "$openroad" -no_init -no_splash -threads "$threads" -exit tests/check_correlation.tcl
derive correlation_slack "$python" tests/cases/correlation_slack.py "$reports/report.json" "$pnr/5_1_grt_func.rpt" 30 \
  "$work/correlation_slack/report.json"
BASELINE=correlation expect correlation_slack check_correlation.tcl "report.json: sign-off setup slack 30 ps below global route" \
  '^FAIL global-route setup slack is \+30\.0 ps from sign-off, limit 25 ps$' '^CORRELATION FAIL: [0-9]+ misses$' \
  env ODB="$pnr/6_final.odb" GRT_REPORT="$pnr/5_1_grt_func.rpt" SIGNOFF_REPORT="$work/correlation_slack/report.json" \
  CORRELATION_DIR="$work/correlation_slack/correlation" \
  "$openroad" -no_init -no_splash -threads "$threads" -exit tests/check_correlation.tcl

derive correlation_rc awk -v layer=M4 -v scale=1.25 -v output="$work/correlation_rc/rc.tcl" \
  -f tests/cases/correlation_rc.awk "$kit/rc.tcl"
BASELINE=correlation expect correlation_rc check_correlation.tcl "rc: M4 capacitance estimate 25% high" \
  '^FAIL M4 pre-route R [-+][0-9.]+% and C \+[0-9.]+% against extraction, limit 10%$' '^CORRELATION FAIL: [0-9]+ misses$' \
  env ODB="$pnr/6_final.odb" GRT_REPORT="$pnr/5_1_grt_func.rpt" SIGNOFF_REPORT="$reports/report.json" \
  RC="$work/correlation_rc/rc.tcl" CORRELATION_DIR="$work/correlation_rc/correlation" \
  "$openroad" -no_init -no_splash -threads "$threads" -exit tests/check_correlation.tcl

# hand-off views
# every view but the planted one is a link to the good view
views() {
  local name=$1 view=$2
  mkdir -p "$work/$name/handoff"
  for file in "$handoff"/* ; do
    [ "$(basename "$file")" = "$view" ] || ln -s "$(readlink -f "$file")" "$work/$name/handoff/"
  done
}

views views_pin bac.lef
derive views_pin awk -v pin=rel_credit -v dy=0.192 -v output="$work/views_pin/handoff/bac.lef" \
  -f tests/cases/views_pin.awk "$handoff/bac.lef"
expect views_pin check_views.py "bac.lef: rel_credit moved 0.192 um along its edge" \
  '^FAIL  pin rel_credit: LEF OUTPUT' '^FAIL  signal pins: [0-9]+ of [0-9]+ in the database' \
  env PNR_DIR="$pnr" HANDOFF_DIR="$work/views_pin/handoff" SIGNOFF_REPORTS="$reports" KIT_DIR="$kit" \
  OPENROAD="$openroad" "$python" tests/check_views.py

views views_sdc bac_func_ss.sdc
derive views_sdc awk -v clock=clk -v extra=5 -v output="$work/views_sdc/handoff/bac_func_ss.sdc" \
  -f tests/cases/views_uncertainty.awk "$handoff/bac_func_ss.sdc"
expect views_sdc check_views.py "bac_func_ss.sdc: clk setup uncertainty 5 ps above sign-off's" \
  '^FAIL  func ss worst setup: view netlist, SPEF and SDC ' '' \
  env PNR_DIR="$pnr" HANDOFF_DIR="$work/views_sdc/handoff" SIGNOFF_REPORTS="$reports" KIT_DIR="$kit" \
  OPENROAD="$openroad" "$python" tests/check_views.py

echo
if [ $failures -gt 0 ]; then
  echo "NEGATIVE FAIL: $failures of $cases cases did not fail as planted"
  exit 1
fi
echo "NEGATIVE PASS: each of $cases cases failed on its planted fault"
