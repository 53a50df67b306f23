#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tests/scan_shift.sh DATABASE CHAIN_FILE" >&2
  exit 2
fi
database=$1
chain_file=$2
work=${SCAN_SHIFT_DIR:-build/scan_shift}
seed=${SCAN_SHIFT_SEED:-1}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for tool in openroad yosys iverilog vvp tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$database" "$chain_file" build/kit/tech.tcl tests/scan_shift_tb.sv models/*.v; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"
rm -f "$work"/{bac.v,cells.v,clock_gates.v,chains.svh,scan_shift.vvp,simulation.log}

# netlist
# cells without signal pins (taps, fill, decap) are left out of the netlist
cat > "$work/netlist.tcl" <<EOF
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set signals [lmap mterm [\$master getMTerms] {expr {[\$mterm getSigType] ni {POWER GROUND}}}]
    if {[lsearch \$signals 1] < 0} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $work/bac.v
EOF
openroad -no_init -no_splash -threads 1 -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 ||
  fail "openroad could not write the netlist (see $work/netlist.log)"
[ -s "$work/bac.v" ] || fail "openroad wrote no netlist"

# cell models
# yosys builds the logic cells from the kit's typical liberty, but leaves out the clock gates
libraries=$(tclsh <<'EOF'
source build/kit/tech.tcl
puts [join [lsearch -all -inline -not $::kit(libs,tt) */fake*] \n]
EOF
)
[ -n "$libraries" ] || fail "build/kit/tech.tcl names no typical liberty"
{
  for library in $libraries; do
    echo "read_liberty -ignore_miss_func $library"
  done
  echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
yosys -q -l "$work/cells.log" "$work/cells.ys" > /dev/null 2>&1 || fail "yosys could not read the liberty (see $work/cells.log)"

for gate in $(grep -oE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' "$work/bac.v" | sort -u); do
  cat <<EOF
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

EOF
done > "$work/clock_gates.v"

# chain table
# every header and flop line is checked, and chains 0 to 8 must each appear once
awk -v out="$work/chains.svh" '
  function bad(message) { print "SCAN SHIFT FAIL: " FILENAME " line " FNR ": " message; failed = 1; exit 1 }
  /^#/ || NF == 0 { next }
  $1 == "chain" {
    if (NF != 7 || $2 !~ /^[0-8]$/ || $4 !~ /^[0-9]+$/ || $7 !~ /^[01]$/) bad("unparsed chain line")
    if ($2 in length_of) bad("chain " $2 " listed twice")
    if ($5 != "scan_in[" $2 "]" || $6 != "scan_out[" $2 "]") bad("chain " $2 " is not between scan_in[" $2 "] and scan_out[" $2 "]")
    chain = $2; length_of[chain] = $4; inverted_of[chain] = $7; count[chain] = 0
    next
  }
  NF == 4 && $1 ~ /^[0-8]$/ && $2 ~ /^[0-9]+$/ && $4 ~ /^[01]$/ {
    if ($1 != chain) bad("flop line outside its chain")
    if ($2 != count[chain]) bad("position " $2 " out of order in chain " chain)
    count[chain]++
    flops[++total] = sprintf("    check_flop(%d, %d, dut.\\%s .QN, %d, \"%s\");", $1, $2, $3, $4, $3)
    next
  }
  { bad("unparsed line") }
  END {
    if (failed) exit 1
    for (chain = 0; chain <= 8; chain++) {
      if (!(chain in length_of)) { print "SCAN SHIFT FAIL: chain " chain " is missing from " FILENAME; exit 1 }
      if (count[chain] != length_of[chain]) { print "SCAN SHIFT FAIL: chain " chain " lists " count[chain] " flops, its length is " length_of[chain]; exit 1 }
      if (length_of[chain] == 0) { print "SCAN SHIFT FAIL: chain " chain " is empty"; exit 1 }
    }
    print "task load_chains;\n  begin" > out
    for (chain = 0; chain <= 8; chain++) {
      printf "    length[%d] = %d;\n    out_inverted[%d] = %d;\n", chain, length_of[chain], chain, inverted_of[chain] > out
    }
    print "  end\nendtask\n\ntask check_flops;\n  begin" > out
    for (i = 1; i <= total; i++) print flops[i] > out
    print "  end\nendtask" > out
  }
' "$chain_file" || exit 1

# simulation
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  tests/scan_shift_tb.sv "$work/bac.v" "$work/cells.v" "$work/clock_gates.v" models/*.v \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "the bench does not compile (see $work/compile.log)"; }
timeout 600 vvp -n "$work/scan_shift.vvp" +seed="$seed" > "$work/simulation.log" 2>&1 ||
  { tail -20 "$work/simulation.log"; fail "the simulation stopped (see $work/simulation.log)"; }
grep -E '^(ok|FAIL|     )' "$work/simulation.log" || true
verdict=$(grep '^SCAN SHIFT ' "$work/simulation.log" || true)
[ -n "$verdict" ] || fail "the bench gave no verdict (see $work/simulation.log)"
echo "$verdict"
[[ $verdict == "SCAN SHIFT PASS"* ]]
