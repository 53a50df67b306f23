source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# west: admission
set admission_in [get_ports {adm_req_valid adm_req_data[*]}]
set admission_out [get_ports {adm_dec_valid adm_dec_data[*]}]
set_input_delay {*}$core -max 765 $admission_in
set_input_delay {*}$core -min 0 $admission_in
set_output_delay {*}$core -max 765 $admission_out
set_output_delay {*}$core -min 0 $admission_out

# east: releases and credits
set release_in [get_ports {rel_valid rel_data[*]}]
set release_out [get_ports rel_credit]
set_input_delay {*}$core -max 588 $release_in
set_input_delay {*}$core -min 0 $release_in
set_output_delay {*}$core -max 588 $release_out
set_output_delay {*}$core -min 0 $release_out

# north: pfc
set pfc_out [get_ports {pfc_xoff[*]}]
set_output_delay {*}$core -max 470 $pfc_out
set_output_delay {*}$core -min 0 $pfc_out

# south: ahb on hclk
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1125 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1125 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# south: resets and scan, half a period of their own clock
set_input_delay {*}$core -max 588 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 588 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 588 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]
