# Extracts a routed database with the kit's rules and no layers above or below a wire taken into
# account (extract_parasitics -context_depth 0), for inlayer_model_probe.py. Not a check.
#   ODB=... OUT=depth0.spef openroad -no_init -no_splash -exit tests/probes/inlayer_model_probe.tcl
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -context_depth 0
write_spef $::env(OUT)
puts "inlayer_model_probe: wrote $::env(OUT)"
