source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic, flat
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
# Registers that the RTL copies on purpose, one for each load group, would be
# merged back into one by opt_merge: after elaboration they are marked keep,
# by the names that $::env(SYNTH_KEEP_REGISTERS) lists.
synth -flatten -run :coarse {*}$synth_args
yosys proc
flatten
foreach name $::env(SYNTH_KEEP_REGISTERS) {
  select -assert-min 1 w:$name %ci1:+\[Q\] t:\$*dff* %i
  setattr -set keep 1 w:$name %ci1:+\[Q\] t:\$*dff* %i
}
synth -flatten -run coarse:fine {*}$synth_args

# no large memory may be left to flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# registers keep their rtl names
splitnets
renames -wire t:*DFF*

# clock gates, test enable tied low until scan insertion
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops with a scan twin only
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
