source constraints/bac_clocks_func.sdc
source constraints/bac_common.sdc
source constraints/bac_ports_func.sdc

# scan_en and test_mode are left free here, unlike in the sign-off modes. A clock gate whose test enable is
# held at 1 passes no edge in OpenSTA, so the shift paths behind it would get no hold repair.
set_input_delay {*}$core -max 588 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Every repair stage keeps a net to 20 loads, so that no single buffer serves loads
# spread across several macro columns. Sign-off has no fanout limit.
set_max_fanout 20 [current_design]
