#!/usr/bin/env tclsh
# usage: tclsh flow/kit/kit.tcl OUTDIR (FLOW_HOME and BLOCK_MACROS set)

if {[llength $argv] != 1 || ![info exists env(FLOW_HOME)] || ![info exists env(BLOCK_MACROS)]} {
    puts stderr "usage: FLOW_HOME=... BLOCK_MACROS='MACRO ...' tclsh flow/kit/kit.tcl OUTDIR"
    exit 2
}
set out [lindex $argv 0]
set platform [file normalize $env(FLOW_HOME)/platforms/asap7]

proc fail {message} {
    puts stderr "kit: $message"
    exit 1
}

proc find_one {pattern} {
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        fail "expected one file for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_lines {path lines} {
    set channel [open $path.[pid] w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $path.[pid] $path
}

# every pattern must name something in the kit
proc expand {patterns cells} {
    set matched {}
    foreach pattern $patterns {
        set hits [lsearch -all -inline -glob $cells $pattern]
        if {![llength $hits]} {
            fail "pattern $pattern matches no cell of the kit"
        }
        lappend matched {*}$hits
    }
    return [lsort -unique $matched]
}

# views
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set tech_lef [find_one $lef_dir/asap7_tech_1x_*.lef]
set flavours {LVT L SLVT SL}
set cell_lefs {}
foreach {flavour tag} $flavours {
    lappend cell_lefs [find_one $lef_dir/asap7sc7p5t_28_${tag}_1x_*.lef]
}
set macros $env(BLOCK_MACROS)
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    lappend macro_lefs [find_one $lef_dir/$macro.lef]
    lappend macro_libs [find_one $lib_dir/$macro.lib]
}

# clock pins of the macros, from their liberty
set macro_clock_pins {}
foreach macro $macros path $macro_libs {
    set found [regexp -all -inline {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*\mclock\s*:\s*true\s*;} [read_text $path]]
    if {![llength $found]} {
        fail "macro $macro has no clock pin in $path"
    }
    foreach {-> pin} $found {
        lappend macro_clock_pins $pin
    }
}
set macro_clock_pins [lsort -unique $macro_clock_pins]

# liberty by corner, flavour and family
set families {AO INVBUF OA SEQ SIMPLE}
foreach corner {SS TT FF} {
    set libs($corner) {}
    foreach {flavour tag} $flavours {
        foreach family $families {
            lappend libs($corner) [find_one $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]
        }
    }
    set sequential [read_text [find_one $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib*]]
    regexp {nom_voltage\s*:\s*([0-9.]+)} $sequential -> voltage($corner)
    regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $sequential -> temperature($corner)
}

# cells of the kit, from the slow liberty and the cell lefs
set lib_cells {}
foreach path $libs(SS) {
    foreach {-> name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
        lappend lib_cells $name
    }
}
set lib_cells [lsort -unique $lib_cells]
set lef_cells {}
foreach path $cell_lefs {
    foreach {-> name} [regexp -all -inline {\nMACRO\s+(\S+)} [read_text $path]] {
        lappend lef_cells $name
    }
}
set lvt_cells [lsearch -all -inline -glob $lib_cells *_ASAP7_75t_L]
set slvt_cells [lsearch -all -inline -glob $lib_cells *_ASAP7_75t_SL]

# technology
set tech [read_text $tech_lef]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![regexp "\nLAYER $layer\\s" $tech]} {
        fail "layer $layer missing from $tech_lef"
    }
}
set site asap7sc7p5t
foreach path $cell_lefs {
    if {![regexp "\nSITE $site\\s" [read_text $path]]} {
        fail "site $site missing from $path"
    }
}

# exclusions, restated from the platform's DONT_USE_CELLS
set platform_config [read_text $platform/config.mk]
set platform_dont_use {}
foreach {-> list} [regexp -all -inline {\nexport DONT_USE_CELLS\s*\+?=\s*([^\n]*)} $platform_config] {
    lappend platform_dont_use {*}$list
}
if {$platform_dont_use ne {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}} {
    fail "the platform's DONT_USE_CELLS changed to '$platform_dont_use'"
}

# synthesis: lvt only, and no flop without a scan twin
set synth_dont_use [concat $platform_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L *_ASAP7_75t_SL}]
expand $synth_dont_use $lib_cells

# after synthesis: scan flops may be sized, slvt stays barred
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_SL}
set barred [expand $dont_use $lib_cells]

# setup repair only: slvt logic and buffers, never sequential, clock or tie cells
set sequential_slvt [expand {DFF* SDF* ICG* DHL* DLL* CKINV* TIE*} $slvt_cells]
set slvt_barred [expand $platform_dont_use $slvt_cells]
set setup_cells {}
foreach cell $slvt_cells {
    if {$cell ni $sequential_slvt && $cell ni $slvt_barred} {
        lappend setup_cells $cell
    }
}

# hold: the delay cells that the platform bars, and the smallest buffer
set hold_cells [expand {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L} $lvt_cells]

# clock tree
set cts_buffers [expand {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $lvt_cells]
set cts_root_buffer [expand BUFx12_ASAP7_75t_L $lvt_cells]

# scan swap pairs and the clock gate
set scan_pairs {}
foreach size {1 2 3} {
    lappend scan_pairs {*}[expand [list DFFHQNx${size}_ASAP7_75t_L SDFHx${size}_ASAP7_75t_L] $lvt_cells]
}
set clock_gate [expand ICGx1_ASAP7_75t_L $lvt_cells]
expand {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L BUFx2_ASAP7_75t_L} $lvt_cells

# physical cells from the lef
set tap_cell [expand TAPCELL_ASAP7_75t_L $lef_cells]
set fill_cells [expand {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L} $lef_cells]
set tap_distance 25
if {![regexp "\n\\s*-distance $tap_distance\\s" [read_text $platform/openRoad/tapcell.tcl]]} {
    fail "the platform's tap distance is no longer $tap_distance um"
}

# routing layers of the technology lef, bottom up
set layer_order {}
set layer ""
foreach line [split $tech \n] {
    if {[regexp {^LAYER (\S+)\s*$} $line -> name]} {
        set layer $name
        lappend layer_order $layer
        set body($layer) {}
    } elseif {$layer ne "" && [regexp "^END $layer\\s*\$" $line]} {
        set layer ""
    } elseif {$layer ne ""} {
        lappend body($layer) $line
    }
}
set routing_layers {}
foreach name $layer_order {
    if {[llength [lsearch -all -regexp $body($name) {^\s*TYPE ROUTING\s*;}]]} {
        lappend routing_layers $name
    }
}
foreach name $routing_layers {
    set lines $body($name)
    set direction ""
    foreach line $lines {
        regexp {^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;} $line -> direction
        regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width($name)
        if {[regexp {^\s*PITCH\s+([0-9.]+)(?:\s+([0-9.]+))?\s*;} $line -> x_pitch y_pitch]} {
            set pitches($name) [list $x_pitch [expr {$y_pitch eq "" ? $x_pitch : $y_pitch}]]
        }
    }
    if {$direction eq "" || ![info exists width($name)] || ![info exists pitches($name)]} {
        fail "routing layer $name of $tech_lef lacks a direction, width or pitch"
    }
    set pitch($name) [lindex $pitches($name) [expr {$direction eq "HORIZONTAL" ? 1 : 0}]]
}

# extraction rules, one table of rows for each layer and context
set rules_path $platform/rcx_patterns.rules
if {![file exists $rules_path]} {
    fail "no extraction rules at $rules_path"
}
set rules_lines [split [read_text $rules_path] \n]
if {![regexp {\nLayerCount\s+([0-9]+)} [read_text $rules_path] -> rules_layers] || $rules_layers != [llength $routing_layers]} {
    fail "$rules_path does not count the [llength $routing_layers] routing layers of $tech_lef"
}
set heading ""
set context ""
foreach line $rules_lines {
    if {[regexp {^Metal ([0-9]+) (.+\S)\s*$} $line -> level heading_context]} {
        set heading [list $level $heading_context]
    } elseif {$heading ne "" && [regexp {^DIST count ([0-9]+) width ([0-9.]+)} $line -> count table_width]} {
        set context $heading
        set rules_width($context) $table_width
        set rules_rows($context) {}
    } elseif {$context ne "" && [regexp {^END DIST} $line]} {
        set context ""
        set heading ""
    } elseif {$context ne ""} {
        lappend rules_rows($context) [regexp -all -inline {\S+} $line]
    } else {
        set heading ""
    }
}

# a column of a table at a distance, linear between its rows
proc at_distance {rows column distance what} {
    set previous ""
    foreach row $rows {
        if {$previous ne "" && [lindex $previous 0] <= $distance && $distance <= [lindex $row 0]} {
            set span [expr {[lindex $row 0] - [lindex $previous 0]}]
            set share [expr {$span > 0 ? ($distance - [lindex $previous 0]) / $span : 0.0}]
            return [expr {[lindex $previous $column] + $share * ([lindex $row $column] - [lindex $previous $column])}]
        }
        set previous $row
    }
    fail "$what does not reach a spacing of $distance um"
}

# mean of table columns over the distance to the next wire: on each side it lies k tracks away
# with probability taken * (1 - taken)^(k - 1), and beyond the table's last row there is none
proc track_mean {rows columns pitch width taken what} {
    set first [lindex $rows 0 0]
    set far [lindex $rows end 0]
    set mean 0.0
    set free 1.0
    for {set k 1} {[set spacing [expr {round(($k * $pitch - $width) * 1e6) / 1e6}]] <= $far} {incr k} {
        foreach column $columns {
            set mean [expr {$mean + $free * $taken * [at_distance $rows $column [expr {max($spacing, $first)}] $what]}]
        }
        set free [expr {$free * (1.0 - $taken)}]
    }
    foreach column $columns {
        set mean [expr {$mean + $free * [lindex $rows end $column]}]
    }
    return $mean
}

proc rules_table {level context layer_width} {
    global rules_rows rules_width
    set key [list $level $context]
    if {![info exists rules_rows($key)] || ![llength $rules_rows($key)]} {
        fail "the extraction rules have no table 'Metal $level $context'"
    }
    if {abs($rules_width($key) - $layer_width) > 1e-6} {
        fail "the table 'Metal $level $context' is for width $rules_width($key) um, the layer's is $layer_width um"
    }
    return $rules_rows($key)
}

# layer rc from the extraction rules
# Each layer is taken at its default width, between wires on both neighbouring layers, and
# its neighbours' spacing follows the track use of a routed block. Each track beside the wire
# is taken with the probability below.
set track_taken 0.4

# the capacitance tables of one level (every context but the resistance), as one checksum
proc capacitance_checksum {level} {
    global rules_rows
    set text {}
    foreach key [lsort [array names rules_rows]] {
        if {[lindex $key 0] == $level && ![string match RES* [lindex $key 1]]} {
            append text $key \n [join $rules_rows($key) \n] \n
        }
    }
    if {$text eq ""} {
        fail "the extraction rules have no capacitance table for level $level"
    }
    return [format %08x [zlib crc32 $text]]
}

# a block may state a measured capacitance for some layers (BLOCK_RC_CALIBRATION, a Tcl file
# that sets rc_calibration to rows of layer, fF per um, the rules' estimate in fF per um and the
# checksum of the layer's capacitance tables when it was measured). It stands only for the
# rules that it was measured against: the generator stops when they differ.
set calibration_path [expr {[info exists env(BLOCK_RC_CALIBRATION)] ? $env(BLOCK_RC_CALIBRATION) : ""}]
array set calibration {}
if {$calibration_path ne ""} {
    if {![file readable $calibration_path]} {
        fail "no block calibration at $calibration_path"
    }
    if {[catch {source $calibration_path} message]} {
        fail "$calibration_path: $message"
    }
    if {![info exists rc_calibration] || [llength $rc_calibration] == 0 || [llength $rc_calibration] % 4} {
        fail "$calibration_path sets no rc_calibration of rows: layer, capacitance, rules estimate, checksum"
    }
    foreach {name capacitance estimate checksum} $rc_calibration {
        if {$name ni {M1 M2 M3 M4 M5 M6 M7 M8 M9} || ![string is double -strict $capacitance] || $capacitance <= 0 \
            || ![string is double -strict $estimate] || ![regexp {^[0-9a-f]{8}$} $checksum] || [info exists calibration($name)]} {
            fail "$calibration_path: row '$name $capacitance $estimate $checksum' is not a routing layer, once, with a positive capacitance, an estimate and an 8-digit checksum"
        }
        set calibration($name) [list $capacitance $estimate $checksum]
    }
}

set rc_lines {}
set rc_sources {}
set top_level [llength $routing_layers]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set level [expr {[lsearch -exact $routing_layers $name] + 1}]
    if {$level == 0 || $level == $top_level} {
        fail "no routing layer $name with a layer above it in $tech_lef"
    }
    set context [expr {$level > 1 ? "OVER [expr {$level - 1}] UNDER [expr {$level + 1}]" : "UNDER 2"}]
    set rows [rules_table $level $context $width($name)]
    set what "the table 'Metal $level $context'"
    set side [track_mean $rows {1 2} $pitch($name) $width($name) $track_taken $what]
    set resistance_rows {}
    foreach row [rules_table $level "RESOVER 0" $width($name)] {
        if {[lindex $row 0] > 0 && [lindex $row 0] == [lindex $row 1]} {
            lappend resistance_rows [list [lindex $row 0] [lindex $row 3]]
        }
    }
    set resistance [track_mean $resistance_rows 1 $pitch($name) $width($name) $track_taken "the table 'Metal $level RESOVER 0'"]
    # the rules give kohm and pF per um of one side, the liberty kohm and fF
    set capacitance [expr {2000.0 * $side}]
    set source "the extraction rules"
    if {[info exists calibration($name)]} {
        lassign $calibration($name) measured estimate checksum
        set kit_checksum [capacitance_checksum $level]
        if {$kit_checksum ne $checksum || abs($capacitance - $estimate) > 1e-5} {
            fail "the kit's extraction rules for $name (checksum $kit_checksum, estimate [format %.5f $capacitance] fF/um) differ from those that the block's calibration in $calibration_path was measured against (checksum $checksum, estimate $estimate fF/um): measure the layer again on a routed block, or remove its row"
        }
        set source [format "the block's calibration, [expr {$measured >= $estimate ? "+" : ""}]%.1f%% from the rules' %.5f" [expr {100.0 * ($measured / $estimate - 1.0)}] $estimate]
        set capacitance $measured
    }
    if {$resistance <= 0 || $capacitance <= 0} {
        fail "the extraction rules give $name no positive resistance and capacitance"
    }
    if {$name eq "M8"} {
        lappend rc_lines "# m8 and m9 carry only the grid, but the drop analysis stops without their resistance (PSM-0021)"
    }
    lappend rc_lines [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $name $resistance $capacitance]
    lappend rc_sources [format "kit: %s %.4f fF/um from %s, checksum %s" $name $capacitance $source [capacitance_checksum $level]]
}
foreach {unit pattern} {capacitance {capacitive_load_unit\s*\(1,\s*ff\)} resistance {pulling_resistance_unit\s*:\s*"1kohm"}} {
    if {![regexp $pattern $sequential]} {
        fail "the liberty no longer gives $unit in [expr {$unit eq "capacitance" ? "fF" : "kohm"}]"
    }
}

# via resistance, restated from setRC.tcl
set via_lines {}
foreach line [split [read_text $platform/setRC.tcl] \n] {
    if {[regexp {^set_layer_rc -via V[1-8] } $line]} {
        lappend via_lines $line
    }
}
if {[llength $via_lines] != 8} {
    fail "setRC.tcl no longer gives V1 to V8"
}

# tracks, restated from make_tracks.tcl
set track_lines {}
foreach line [split [read_text $platform/openRoad/make_tracks.tcl] \n] {
    if {[regexp {^make_tracks M[1-9] } $line]} {
        lappend track_lines $line
    }
}
if {![llength $track_lines]} {
    fail "make_tracks.tcl gives no tracks on M1 to M9"
}

file mkdir $out
set banner "# generated by flow/kit/kit.tcl from $platform; do not edit"

write_lines $out/tech.tcl [list \
    $banner \
    "set ::kit(platform) $platform" \
    "set ::kit(tech_lef) $tech_lef" \
    "set ::kit(cell_lefs) [list $cell_lefs]" \
    "set ::kit(macro_lefs) [list $macro_lefs]" \
    "set ::kit(macros) [list $macros]" \
    "set ::kit(macro_clock_pins) [list $macro_clock_pins]" \
    "set ::kit(corners) {ss tt ff}" \
    "set ::kit(libs,ss) [list [concat $libs(SS) $macro_libs]]" \
    "set ::kit(libs,tt) [list [concat $libs(TT) $macro_libs]]" \
    "set ::kit(libs,ff) [list [concat $libs(FF) $macro_libs]]" \
    "set ::kit(voltage,ss) $voltage(SS)" \
    "set ::kit(voltage,tt) $voltage(TT)" \
    "set ::kit(voltage,ff) $voltage(FF)" \
    "set ::kit(temperature,ss) $temperature(SS)" \
    "set ::kit(temperature,tt) $temperature(TT)" \
    "set ::kit(temperature,ff) $temperature(FF)" \
    "set ::kit(site) $site" \
    "set ::kit(tracks) $out/tracks.tcl" \
    "set ::kit(rc) $out/rc.tcl" \
    "set ::kit(signal_layers) {M2 M7}" \
    "set ::kit(clock_layers) {M4 M7}" \
    "set ::kit(power_only_layers) {M8 M9}" \
    "set ::kit(tap_distance) $tap_distance" \
]

write_lines $out/cells.tcl [list \
    $banner \
    "set ::kit(synth_dont_use) [list $synth_dont_use]" \
    "set ::kit(dont_use) [list $dont_use]" \
    "set ::kit(setup_cells) [list $setup_cells]" \
    "set ::kit(hold_cells) [list $hold_cells]" \
    "set ::kit(cts_buffers) [list $cts_buffers]" \
    "set ::kit(cts_root_buffer) $cts_root_buffer" \
    "set ::kit(port_buffer) BUFx2_ASAP7_75t_L" \
    "set ::kit(tie_hi) {TIEHIx1_ASAP7_75t_L H}" \
    "set ::kit(tie_lo) {TIELOx1_ASAP7_75t_L L}" \
    "set ::kit(clock_gate) {$clock_gate ENA CLK GCLK SE}" \
    "set ::kit(scan_pairs) [list $scan_pairs]" \
    "set ::kit(tap_cell) $tap_cell" \
    "set ::kit(fill_cells) [list $fill_cells]" \
]

write_lines $out/rc.tcl [concat \
    [list $banner] \
    $rc_lines \
    $via_lines \
    [list \
        "# signal wires at the mean of M2 to M5, which matched the routed block's mix of layers" \
        "set_wire_rc -signal -layers {M2 M3 M4 M5}" \
        "# clock nets are estimated on m5, whose resistance is well below the platform's clock wire" \
        "set_wire_rc -clock -layer M5"] \
]

write_lines $out/setup.tcl [list \
    $banner \
    "source $out/tech.tcl" \
    "source $out/cells.tcl" \
    "source $platform/liberty_suppressions.tcl" \
    "" \
    "read_lef \$::kit(tech_lef)" \
    "foreach lef \[concat \$::kit(cell_lefs) \$::kit(macro_lefs)\] {" \
    "    read_lef \$lef" \
    "}" \
    "" \
    "# the slow and fast corners unless the caller names others" \
    "if {!\[info exists ::kit_corners\]} {" \
    "    set ::kit_corners {ss ff}" \
    "}" \
    "define_corners {*}\$::kit_corners" \
    "foreach corner \$::kit_corners {" \
    "    foreach lib \$::kit(libs,\$corner) {" \
    "        read_liberty -corner \$corner \$lib" \
    "    }" \
    "}" \
]

write_lines $out/tracks.tcl [concat [list $banner] $track_lines]

write_lines $out/kit.mk [list \
    $banner \
    "KIT_PLATFORM := $platform" \
    "KIT_TECH_LEF := $tech_lef" \
    "KIT_CELL_LEFS := $cell_lefs" \
    "KIT_MACRO_LEFS := $macro_lefs" \
    "KIT_MACRO_LIBS := $macro_libs" \
    "KIT_LIBS_SS := [concat $libs(SS) $macro_libs]" \
    "KIT_LIBS_TT := [concat $libs(TT) $macro_libs]" \
    "KIT_LIBS_FF := [concat $libs(FF) $macro_libs]" \
    "KIT_SYNTH_DONT_USE := $synth_dont_use" \
    "KIT_CLOCK_GATE := $clock_gate" \
]

puts [join $rc_sources \n]
puts "kit: [llength $lib_cells] cells, [llength $barred] barred after synthesis, [llength $setup_cells] slvt cells for setup repair, written to $out"
