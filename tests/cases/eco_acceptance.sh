#!/usr/bin/env bash
# ECO stage with no round to run, on a routed block and its SPEF that miss the acceptance
# figures (release-4's ECO result): the stage must stop with FLW-63 and print the extracted figures.
# tests/cases/eco_acceptance.sh DB SPEF [WORK]
set -uo pipefail

db=$1
spef=$2
work=${3:-build/negative/eco_acceptance}
rm -rf "$work"
mkdir -p "$work"

BLOCK_FLOW_SDC=${BLOCK_FLOW_SDC:-constraints/bac_flow.sdc} ECO_FROM_DB=$db ECO_FROM_SPEF=$spef ECO_DIR=$work ECO_ROUNDS=0 \
  ${OPENROAD:-openroad} -no_init -no_splash -threads ${THREADS:-2} -exit flow/scripts/eco.tcl > "$work/eco.log" 2>&1
status=$?
grep -h "eco: round 1 reads\|ERROR" "$work/eco.log" "$work/5_3_eco_round1.log"

if [ $status -ne 0 ] && grep -q "FLW-0063" "$work/eco.log" && [ ! -e "$work/5_3_eco.odb" ]; then
  echo "eco_acceptance: failed as planted (exit $status)"
  exit 0
fi
echo "eco_acceptance: the stage did not stop on the missed figures (exit $status)"
exit 1
