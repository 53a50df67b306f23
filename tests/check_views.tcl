# sessions of tests/check_views.py, by VIEW_CHECK: database (openroad), flat or model (sta)

proc emit {args} {
  puts [join $args \t]
}

proc microns {box dbu} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $dbu}] }
}

# the hand-off's copies of the sequential cells stand in for the kit's, as in sign-off
proc read_kit_libraries {corner} {
  source $::env(KIT_DIR)/tech.tcl
  foreach lib $::kit(libs,$corner) {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $::env(HANDOFF_DIR)/liberty/[file tail $lib]
    }
    read_liberty $lib
  }
}

# worst slack of every port by edge, in ps
proc port_slacks {} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    set net [get_nets -quiet [get_full_name $port]]
    if {[sta::port_direction $port] eq "input" && ($net eq "" || ![llength [get_pins -quiet -of_objects $net]])} {
      emit unread [get_full_name $port]
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        emit port [get_full_name $port] $side $edge [get_property $port slack_${side}_$edge]
      }
    }
  }
}

proc worst_slacks {} {
  foreach side {max min} {
    emit worst $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  }
}

# Warnings go to the report, which is caught here, so that the caller can fail on any of them.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[string trim $line] ne ""} {
      emit sdc_said $line
    }
  }
  if {$failed} {
    emit sdc_error [string map {\n " "} $message]
  }
  emit sdc_read $sdc
}

set role $::env(VIEW_CHECK)
set handoff_dir $::env(HANDOFF_DIR)

if {$role eq "database"} {
  read_db $::env(PNR_DIR)/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  emit die {*}[microns [$block getDieArea] $dbu]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        emit pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] {*}[microns $box $dbu]
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          emit special [$net getName] [[$box getTechLayer] getName] {*}[microns $box $dbu]
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        emit via [$net getName] [[$via getTopLayer] getName] [[$via getBottomLayer] getName] {*}[microns $box $dbu]
      }
    }
  }

  # metal layers in use by routed wires and placed cells
  set used [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        dict set used [[$decoder getLayer] getName] 1
      }
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    foreach box [$master getObstructions] {
      dict set used [[$box getTechLayer] getName] 1
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set used [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer [dict keys $used] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {[$tech_layer getType] eq "ROUTING"} {
      emit used $layer
    }
  }
  emit end
  exit
}

set corner $::env(CORNER)
set mode $::env(MODE)
read_kit_libraries $corner

if {$role eq "flat"} {
  read_verilog $handoff_dir/bac.v
  link_design bac
  read_spef $handoff_dir/bac_$corner.spef
  read_constraints $handoff_dir/bac_${mode}_$corner.sdc
  worst_slacks
  if {$mode eq "func"} {
    port_slacks
  }
  emit end
  exit
}

if {$role eq "model"} {
  read_liberty -max $handoff_dir/bac_$corner.lib
  read_liberty -min $handoff_dir/bac_${corner}_min.lib
  read_verilog $::env(WRAPPER)
  link_design bac_top
  read_constraints $handoff_dir/bac_${mode}_$corner.sdc

  # the models hold the block's own derates already
  set_timing_derate -cell_delay -early 1.0 [get_cells u_bac]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_bac]
  worst_slacks
  port_slacks
  emit end
  exit
}

error "unknown VIEW_CHECK $role"
