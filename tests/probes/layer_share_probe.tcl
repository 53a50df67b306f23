# Probe of each layer's share of the extracted capacitance: extracts a routed database with a
# run-time copy of the kit's extraction rules in which the capacitance columns of one layer's
# tables (coupling and fringe, every context) are scaled by 1 + DELTA, and writes the SPEF.
# layer_share_probe.py takes the change of each net's total against an extraction with the
# unscaled rules, over DELTA, as the capacitance that the extractor gives that net's wires on that
# layer. Not a check: it measures, and passes or fails nothing. The copy goes to OUT's folder.
#   ODB=... LAYER=M4 DELTA=0.1 OUT=dir/M4.spef openroad -no_init -no_splash -exit tests/probes/layer_share_probe.tcl
# LAYER=none extracts with the unscaled rules.
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set level [expr {$::env(LAYER) eq "none" ? 0 : [string range $::env(LAYER) 1 end]}]
set delta [expr {double($::env(DELTA))}]
set in [open $rules]
set copy [file join [file dirname $::env(OUT)] rules_$::env(LAYER).rules]
set out [open $copy w]
set scaling 0
set scaled 0
while {[gets $in line] >= 0} {
  if {[regexp {^Metal (\d+) (\S+)} $line -> table_level context]} {
    set scaling [expr {$table_level == $level && ![string match RES* $context]}]
  } elseif {[regexp {^END DIST} $line]} {
    set scaling 0
  } elseif {$scaling && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance] && [string is double -strict $distance]} {
    set line [format "%s %g %g %s" $distance [expr {$coupling * (1.0 + $delta)}] [expr {$fringe * (1.0 + $delta)}] $resistance]
    incr scaled
  }
  puts $out $line
}
close $in
close $out
if {$level > 0 && $scaled == 0} {
  puts "layer_share_probe: no row of the rules belongs to $::env(LAYER)"
  exit 1
}
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $copy
write_spef $::env(OUT)
puts "layer_share_probe: $scaled rows of $::env(LAYER) scaled by [expr {1.0 + $delta}]; wrote $::env(OUT)"
