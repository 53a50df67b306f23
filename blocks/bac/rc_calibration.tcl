# Capacitance per um of the signal layers M2 to M7, measured on this block's routed runs.
# The kit generator uses these figures in place of its own estimate from the extraction rules,
# and stops when the kit's rules for a layer are no longer those that the figure was measured
# against (flow/kit/kit.tcl).
#
# Each figure is the layer's share of the extracted capacitance of its signal wires on the two
# routed databases route-2 and release-3 (each before its ECO), averaged. The share is measured
# by tests/check_correlation.tcl, with the same rules and that layer's capacitance columns scaled
# (correlation record, "Capacitance per layer without a fit"). The rules' estimate assumes wires
# on both neighbouring layers all along, and read up to 11.7% high on M4 and 15.2% high on M7.
# fF per um:
#            route-2  release-3  mean
#   M2       0.1780   0.1801     0.1791
#   M3       0.1834   0.1870     0.1852
#   M4       0.1845   0.1898     0.1872
#   M5       0.1966   0.2035     0.2001
#   M6       0.1917   0.1811     0.1864
#   M7       0.1957   0.1759     0.1858
#
# columns: layer, measured fF per um, the rules' estimate in fF per um at measurement, and the
# CRC-32 of the layer's capacitance tables in the rules (both as the generator prints them)
set rc_calibration {
    M2 0.1791 0.17686 a5a3e79e
    M3 0.1852 0.18476 574c5fb9
    M4 0.1872 0.20613 cbd70338
    M5 0.2001 0.20055 3323b651
    M6 0.1864 0.19024 4e0e4cee
    M7 0.1858 0.20185 32a5fc57
}
