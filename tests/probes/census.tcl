# Probe of the setup endpoints by class (census.py): writes the worst setup path to every endpoint
# of a routed database timed on its extraction at SS in func, and the registers that each clock
# gate of the database clocks. Not a check: it measures, and census.py classifies and counts.
#   ODB=build/pnr/5_2_route.odb SPEF=build/pnr/5_2_route.spef OUT=dir/route.txt \
#     openroad -no_init -no_splash -threads 4 -exit tests/probes/census.tcl
# Without SPEF the database is only read for its clock gates (the sign-off slacks come from the
# sign-off run's own report). Output lines:
#   source ODB SPEF                        what was read
#   endpoint SLACK_PS ENDPOINT STARTPOINT  the worst path to each endpoint, over every path group
#   gate INSTANCE REGISTER...              a clock gate and the registers its output clocks
set path_limit 1000000

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  return $path
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# session set-up as in the eco rounds, ss corner only
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::kit_corners ss
source build/kit/setup.tcl
source blocks/bac/block.tcl
read_db [need $::env(ODB)]
source flow/scripts/names.tcl
set out [open $::env(OUT) w]
puts $out "source [file normalize $::env(ODB)] [expr {$spef eq "" ? "-" : [file normalize $spef]}]"

# clock gates
# A gate's output may reach its registers through clock buffers and inverters, or through a
# further gate, so the net is followed to every clock pin of a register or macro.
set block [ord::get_db_block]
proc clocked_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend found [plain [$inst getName]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clocked_by [$output getNet]]
        }
      }
    }
  }
  return $found
}

set gate_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set registers [clocked_by [$iterm getNet]]
    }
  }
  # an ICG is itself sequential, so a gate behind this one is listed and counts for its own registers
  if {[llength $registers] == 0} {
    fail "clock gate [$inst getName] clocks no register"
  }
  puts $out "gate [plain [$inst getName]] [join [lsort -unique $registers]]"
  incr gate_count
}
if {$gate_count == 0} {
  fail "$::env(ODB) holds no clock gate"
}

if {$spef eq ""} {
  close $out
  puts "census: $gate_count clock gates of $::env(ODB) written to $::env(OUT)"
  exit 0
}

# extracted timing
source $::kit(rc)
set ::clock_tree_built 1
read_sdc constraints/bac_flow.sdc
set_case_analysis 0 [get_ports [list $::design(scan_enable) $::design(test_mode)]]
read_spef -corner ss [need $spef]

set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {[llength $ends] >= $path_limit} {
  fail "$path_limit paths or more, some endpoints may be missing"
}
if {[llength $ends] == 0} {
  fail "no setup path in $::env(ODB)"
}

# an endpoint in several path groups keeps its worst path
set worst [dict create]
foreach end $ends {
  set name [plain [get_full_name [$end pin]]]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slack [plain [get_full_name [get_property $end startpoint]]]]
  }
}
dict for {name item} $worst {
  lassign $item slack start
  puts $out [format "endpoint %.3f %s %s" $slack $name $start]
}
close $out
puts [format "census: %d endpoints of %s on %s, worst %.3f ps, written to %s" [dict size $worst] \
  $::env(ODB) $spef [sta::worst_slack -max] $::env(OUT)]
