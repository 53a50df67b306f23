# outline
# The die is aspect times as tall as it is wide, with the core margin on every side, and
# the core holds the cells and macros at the utilisation, flops counted as scan flops.
set ::design(utilisation) 0.52
set ::design(aspect) 1.5
set ::design(core_margin) 1.08

# macro columns
# Each column lists its macros north to south, and the columns run west to east. I1 and
# E1 are mirrored so that their pins face east.
set ::design(columns) {
  {I1 MY {u_iport.u_bank0.u_macro u_pg.u_bank0.u_macro u_pg.u_bank1.u_macro u_pg.u_bank2.u_macro u_pg.u_bank3.u_macro}}
  {I2 R0 {u_headroom.u_bank0.u_macro u_headroom.u_bank1.u_macro u_headroom.u_bank2.u_macro u_headroom.u_bank3.u_macro u_profiles.u_pg_profile1.u_macro}}
  {E1 MY {u_eport.u_bank0.u_macro u_queue.u_bank0.u_macro u_queue.u_bank1.u_macro u_queue.u_bank2.u_macro u_queue.u_bank3.u_macro}}
  {E2 R0 {u_profiles.u_queue_profile0.u_macro u_profiles.u_queue_profile1.u_macro u_profiles.u_pg_profile0.u_macro}}
}
# I1 and I2 face across the ingress channel, E1 and E2 across the egress channel,
# and I2 and E1 stand back to back
set ::design(channels) {25.0 0.54 25.0}
set ::design(halo_x) 2.16
set ::design(halo_y) 1.08
set ::design(west_keepout) 15.0
set ::design(east_band_min) 10.0

# the columns stop short of the north edge, and the strip holds the xoff flops under their pins
set ::design(north_strip) 8.0

# pins
# The north bus is spread evenly over the north edge in bit order. Each region gives
# ports, an edge and its span as expressions of die_width, die_height and core_x0.
set ::design(north_bus) pfc_xoff
set ::design(pin_regions) {
  {adm_*} left {0.35 * $die_height} {0.70 * $die_height}
  {rel_*} right {0.35 * $die_height} {0.65 * $die_height}
  {ahb_*} bottom {$core_x0 + 2.0} {0.42 * $die_width}
  {clk hclk} bottom {0.5 * $die_width - 1.0} {0.5 * $die_width + 1.0}
  {rst_n hresetn scan_en test_mode scan_in* scan_out*} bottom {0.55 * $die_width} {$die_width - $core_x0 - 2.0}
}

# power
# full load of each macro in W, which sign-off adds to its liberty power
set ::design(macro_power) {fakeregfile_128x64 3e-3 fakeregfile_64x64 3e-3 fakeram7_256x32 2e-3}

# scan
set ::design(scan_enable) scan_en
set ::design(test_mode) test_mode
set ::design(scan_in) scan_in
set ::design(scan_out) scan_out
# chains for each clock port, numbered in this order
set ::design(scan_chains) {clk 8 hclk 1}
# the first stage of every synchroniser
set ::design(synchroniser) {sync[./]first_stage}

# clock tree
# The macros' clock pins hang on the ungated tree of the macro clock. The registers and
# clock gates of the branch clock take the scan enable and the gates' test enable from
# branches of their own, and each port branch (net, port, instance, pin) feeds one pin.
set ::design(macro_clock) clk
set ::design(branch_clock) hclk
set ::design(scan_enable_branch) scan_enable_fabric
set ::design(gate_test_branch) clock_gate_test_fabric
set ::design(port_branches) {
  core_reset_fabric rst_n {u_bridge.u_core_reset_sync.first_stage$_DFF_P_} D
}

# distribution trees built in placement
# rst_n has 553 ps from its pin to every core flop, and its inverse serves 226 loads.
# Each copy of the initialiser's ready flop serves the write selects of one engine's
# macros, and each copy of rst_n in the register unit the write-data mask or 16
# clock-gate enables of the configuration registers. Entries: {port PORT PREFIX
# INVERSE_PREFIX} or {registers PATTERN OUTPUT PREFIX}, where the pattern's one group
# numbers the copies.
set ::design(distribution_trees) {
  {port rst_n reset_tree reset_inverse_tree}
  {registers {^u_init\.ready_copy\\?\[(\d+)\\?\]} QN ready_copy_tree}
  {registers {^u_registers\.reset_copy\\?\[(\d+)\\?\]} QN reset_copy_tree}
}
