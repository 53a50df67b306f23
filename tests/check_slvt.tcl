set limit_pct 25.0

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL no database: set ODB to the database to check"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# standard cells by threshold voltage
# macros and cells without signal pins (taps, fill, decap) are not counted
set flavours {SL SLVT L LVT R RVT SRAM SRAM}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] ni {POWER GROUND}}}]
  if {[lsearch $signals 1] < 0} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] || ![dict exists $flavours $suffix]} {
    lappend unknown [$master getName]
    continue
  }
  set flavour [dict get $flavours $suffix]
  incr count($flavour)
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set cell_area($flavour) [expr {[info exists cell_area($flavour)] ? $cell_area($flavour) + $area : $area}]
}

if {[llength $unknown] > 0} {
  puts "FAIL [llength $unknown] cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 9]"
  exit 1
}
if {[array size count] == 0} {
  puts "FAIL $::env(ODB) holds no standard cells"
  exit 1
}

set total_count 0
set total_area 0.0
foreach flavour [array names count] {
  incr total_count $count($flavour)
  set total_area [expr {$total_area + $cell_area($flavour)}]
}
puts [format "%-6s %8s %8s %12s %8s" vt cells share area_um2 share]
foreach flavour {LVT SLVT RVT SRAM} {
  if {[info exists count($flavour)]} {
    puts [format "%-6s %8d %7.2f%% %12.2f %7.2f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total_count}] \
      $cell_area($flavour) [expr {100.0 * $cell_area($flavour) / $total_area}]]
  }
}
puts [format "%-6s %8d %8s %12.2f" total $total_count "" $total_area]

set slvt [expr {[info exists count(SLVT)] ? $count(SLVT) : 0}]
set share [expr {100.0 * $slvt / $total_count}]
if {$share > $limit_pct} {
  puts [format "FAIL SLVT is %.2f%% of %d cells, above the limit of %.0f%%" $share $total_count $limit_pct]
  exit 1
}
puts [format "ok   SLVT is %.2f%% of %d cells, limit %.0f%%" $share $total_count $limit_pct]
