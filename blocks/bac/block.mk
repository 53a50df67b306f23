BLOCK_NAME := bac
BLOCK_SIGNOFF := signoff/bac.toml

# rtl parameters
# SERVICE_POOLS=N on make's command line overrides the rtl default, and empty keeps it
SERVICE_POOLS ?=
BLOCK_TOP_PARAMETERS := $(if $(SERVICE_POOLS),SERVICE_POOLS $(SERVICE_POOLS))

# macros of the kit that the rtl instantiates
BLOCK_MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32

# measured capacitance of the signal layers, which the kit generator takes in place of its
# estimate from the extraction rules while the kit's rules are those it was measured against
BLOCK_RC_CALIBRATION := $(BLOCK_DIR)/rc_calibration.tcl

# registers that synthesis keeps apart: the initialiser's ready flop and its copies,
# one for each memory engine, and the copies of rst_n for the configuration registers
BLOCK_KEEP_REGISTERS := u_init.ready u_init.ready_copy u_registers.reset_copy

# synthesis maps at the core clock period
BLOCK_SYNTH_PERIOD_PS := 1176

# constraints
# The flow SDC comes first, with every file that it sources. Each sign-off mode has an SDC
# of its own, and the first mode is the one that the timing models are written in.
BLOCK_FLOW_SDC := constraints/bac_flow.sdc
BLOCK_FLOW_SDC_FILES := $(BLOCK_FLOW_SDC) constraints/bac_clocks_func.sdc constraints/bac_common.sdc \
    constraints/bac_ports_func.sdc /opt/signoff/sdc.tcl
BLOCK_MODES := func shift
BLOCK_SDC_func := constraints/bac_func.sdc
BLOCK_SDC_shift := constraints/bac_shift.sdc
