include build/kit/kit.mk

export DESIGN_NAME = bac
export PLATFORM = asap7
export SDC_FILE = constraints/bac_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner, lvt only
export CORNER = WC
export ASAP7_USE_VT = LVT
export DFF_LIB_FILE = $(WC_NLDM_DFF_LIB_FILE)

# macros as black boxes from their liberty
export ADDITIONAL_LEFS = $(KIT_MACRO_LEFS)
export ADDITIONAL_LIBS = $(KIT_MACRO_LIBS)

# No adder cells and a single abc pass at the core period. The platform's area script maps
# for delay with 'map' and gave the shortest paths of the two scripts.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# own script, with clock gating ahead of flop mapping
export SYNTH_SCRIPT = flow/synth/synth.tcl
export CLOCK_GATE_CELL = $(KIT_CLOCK_GATE)
export CLOCK_GATE_MIN_FLOPS = 8
# the initialiser's ready flop and its copies, one for each memory engine
export SYNTH_KEEP_REGISTERS = u_init.ready u_init.ready_copy
