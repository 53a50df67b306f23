include build/kit/kit.mk

export DESIGN_NAME = $(BLOCK_NAME)
export PLATFORM = asap7
export SDC_FILE = $(BLOCK_FLOW_SDC)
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
export ABC_CLOCK_PERIOD_IN_PS = $(BLOCK_SYNTH_PERIOD_PS)
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# own script, with clock gating ahead of flop mapping
export SYNTH_SCRIPT = flow/synth/synth.tcl
export CLOCK_GATE_CELL = $(KIT_CLOCK_GATE)
export CLOCK_GATE_MIN_FLOPS = 8
# registers that synthesis must not merge, named by the block
export SYNTH_KEEP_REGISTERS = $(BLOCK_KEEP_REGISTERS)
