source constraints/bac_clocks_func.sdc

# scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/bac_common.sdc
source constraints/bac_ports_func.sdc
