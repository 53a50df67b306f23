source build/kit/setup.tcl
source $::env(BLOCK_TCL)
set_thread_count 4
read_db build/pnr/2_floorplan.odb
source $::kit(rc)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# m7 is a signal layer, so the m6 to m9 connection stacks its vias through short
# m7 and m8 landings at each crossing. The deck allows m7 no wider than 0.64 um,
# which sets the m9 strap width.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set m9_width 0.544
set m9_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114

# macro grid
# the sram supply pins are m4 bars across the whole macro, so denser m5 straps
# keep the path along each bar short
set sram_m5_pitch 2.16
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells $::kit(macros) -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $sram_m5_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# static drop estimate
# each term is a uniformly loaded segment fed at both ends (j r l^2 / 8) or the
# via array that feeds it, so the sum overstates the worst point
proc via_resistance {bottom} {
  set best 0.0
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      set params [[$wire getBlockVia] getViaParams]
      if {[[$params getBottomLayer] getName] ne $bottom} {
        continue
      }
      set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
      set resistance [expr {[[$params getCutLayer] getResistance] / $cuts}]
      set best [expr {max($best, $resistance)}]
    }
  }
  return $best
}

proc sheet {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getResistance]
}

proc drop_terms {density strap_pitch} {
  global m5_width m6_width m6_pitch m9_pitch
  set m5 [expr {$density * $strap_pitch * [sheet M5] / $m5_width * $m6_pitch ** 2 / 8}]
  set v5 [expr {$density * $strap_pitch * $m6_pitch * [via_resistance M5]}]
  set m6 [expr {$density * $m6_pitch * [sheet M6] / $m6_width * $m9_pitch ** 2 / 8}]
  set v6 [expr {$density * $m6_pitch * $m9_pitch * \
    ([via_resistance M6] + [via_resistance M7] + [via_resistance M8])}]
  return [list m5 $m5 v5 $v5 m6 $m6 v6_v8 $v6]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
read_sdc $::env(BLOCK_FLOW_SDC)
set_power_activity -global -activity 0.2
set supply $::kit(voltage,ss)
set scene [sta::cmd_scene]
set power [sta::design_power $scene]
set cell_power [expr {[lindex $power 3] - [lindex $power 19]}]
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu ** 2}]
}
set cell_density [expr {$cell_power / $supply / $row_area}]

# cells
# each rail feeds the two rows that share it
set rail_pitch [expr {2.0 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / $dbu}]
set rail [expr {[sheet M1] / $rail_width * [sheet M2] / $rail_width / ([sheet M1] / $rail_width + [sheet M2] / $rail_width)}]
set terms [list rails [expr {$cell_density * $rail_pitch * $rail * $m5_pitch ** 2 / 8}]]
lappend terms stacks [expr {$cell_density * $rail_pitch * $m5_pitch * \
  ([via_resistance M2] + [via_resistance M3] + [via_resistance M4])}]
lappend terms {*}[drop_terms $cell_density $m5_pitch]
set cell_drop [tcl::mathop::+ {*}[dict values $terms]]
puts [format "ir estimate: cells %.2f mW at the slow corner, every net toggling in 20%% of cycles, %.3f uA/um2 over %.0f um2 of rows" \
  [expr {$cell_power * 1e3}] [expr {$cell_density * 1e6}] $row_area]
dict for {term volts} $terms {
  puts [format "ir estimate:   %-6s %6.2f mV" $term [expr {$volts * 1e3}]]
}

# macros
# sign-off adds the full-load figure to the liberty power of every macro
set requirement $::design(macro_power)
set macro_density 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set watts [expr {[lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3] + \
    [dict get $requirement [$master getName]]}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu ** 2}]
  if {$watts / $supply / $area > $macro_density} {
    set macro_density [expr {$watts / $supply / $area}]
    set worst [format "%s %.2f mW" [$inst getName] [expr {$watts * 1e3}]]
    set bars [[lindex [[$master findMTerm VDD] getMPins] 0] getGeometry]
    set bar_pitch [expr {double([$master getHeight]) / $dbu / [llength $bars]}]
    set bar_width [expr {double([[lindex $bars 0] getDY]) / $dbu}]
  }
}
set terms [list m4_bars [expr {$macro_density * $bar_pitch * [sheet M4] / $bar_width * $sram_m5_pitch ** 2 / 8}]]
lappend terms v4 [expr {$macro_density * $bar_pitch * $sram_m5_pitch * [via_resistance M4]}]
lappend terms {*}[drop_terms $macro_density $sram_m5_pitch]
set macro_drop [tcl::mathop::+ {*}[dict values $terms]]
puts [format "ir estimate: worst macro %s, %.3f uA/um2" $worst [expr {$macro_density * 1e6}]]
dict for {term volts} $terms {
  puts [format "ir estimate:   %-6s %6.2f mV" $term [expr {$volts * 1e3}]]
}
puts [format "ir estimate: cells %.2f mV, macros %.2f mV, limit %.2f mV (2.5%% of %.2f V) on each rail" \
  [expr {$cell_drop * 1e3}] [expr {$macro_drop * 1e3}] [expr {0.025 * $supply * 1e3}] $supply]

write_db build/pnr/2_1_pdn.odb
