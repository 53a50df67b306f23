source build/kit/setup.tcl
read_db build/pnr/5_1_grt.odb
source $::kit(rc)
set_dont_use $::kit(dont_use)

# fill
# Decaps take the gaps that fit them, fillers the rest. They go in ahead of the
# router, because a decap added after it can break spacing to the wires. The placer
# fills next to each threshold voltage with its own cells, so the SLVT twins join.
set fill_cells [concat $::kit(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::kit(fill_cells)]]
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
# the guides of the global route are kept in the database, and the layers too
set_routing_layers -signal [join $::kit(signal_layers) -] -clock [join $::kit(clock_layers) -]
detailed_route -output_drc build/pnr/5_2_route_drc.rpt -verbose 1

write_db build/pnr/5_2_route.odb
