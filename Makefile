SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

# placement and routing results depend on the thread count, so it is fixed
THREADS := 8

KIT_DIR := build/kit
SYNTH_DIR ?= build/synth
SYNTH_WORK := $(SYNTH_DIR)/orfs
SIGNOFF_DIR := build/signoff

# block
# the names that the tools need reach them through the environment
BLOCK_DIR ?= $(wildcard blocks/*)
ifneq ($(words $(BLOCK_DIR)),1)
$(error BLOCK_DIR must name one block folder, not '$(BLOCK_DIR)')
endif
include $(BLOCK_DIR)/block.mk
BLOCK_TCL := $(BLOCK_DIR)/block.tcl
export BLOCK_NAME BLOCK_TCL BLOCK_KEEP_REGISTERS BLOCK_MACROS BLOCK_RC_CALIBRATION BLOCK_SYNTH_PERIOD_PS BLOCK_FLOW_SDC BLOCK_MODES \
    $(addprefix BLOCK_SDC_,$(BLOCK_MODES))

CI_CHECKS ?= lock,design,bench,mutants,coverage,faults

# build/ may be a link into a cache whose folder is gone
$(shell mkdir -p "$$(readlink -m build)")

.PHONY: all kit synth bench xcheck reset-window register-readback pool-use scan-shift scan-shift-final check-slvt check-correlation path-correlation stage-margins signoff ci \
    check-floorplan check-negative clean FORCE

all: finish

# content stamps
# A stage depends on its stamp, which holds the hash of its inputs and settings and is rewritten only
# when that hash changes, so a new date alone reruns nothing.
define stamp
@mkdir -p $(dir $@); \
{ sha256sum $(1) </dev/null; echo '$(2)'; } | sha256sum > $@.$$$$; \
if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# design.json
DESIGN_JSON ?= design.json
design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(*(value if isinstance(value, list) else [value]))' 2>/dev/null)
rtl_files = $(call design_field,["files"])

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_INPUTS := flow/kit/kit.tcl $(BLOCK_RC_CALIBRATION) $(wildcard $(addprefix $(PLATFORM_DIR)/, \
    config.mk setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl openRoad/tapcell.tcl \
    lef/asap7_tech_*.lef lef/asap7sc7p5t_28_L_*.lef lef/asap7sc7p5t_28_SL_*.lef \
    $(BLOCK_MACROS:%=lef/%.lef) $(BLOCK_MACROS:%=lib/NLDM/%.lib) \
    lib/NLDM/asap7sc7p5t_*_LVT_*_nldm_2*.lib* lib/NLDM/asap7sc7p5t_*_SLVT_*_nldm_2*.lib*))

kit: $(KIT_DIR)/kit.mk

$(KIT_DIR)/.inputs: FORCE
	$(call stamp,$(KIT_INPUTS),$(FLOW_HOME))

$(KIT_DIR)/kit.mk: $(KIT_DIR)/.inputs
	FLOW_HOME=$(FLOW_HOME) tclsh flow/kit/kit.tcl $(KIT_DIR)

-include $(KIT_DIR)/kit.mk

# synthesis
SYNTH_RESULT := $(SYNTH_WORK)/results/asap7/$(BLOCK_NAME)/base
SYNTH_INPUTS = $(rtl_files) $(BLOCK_DIR)/block.mk flow/synth/config.mk flow/synth/synth.tcl $(KIT_DIR)/kit.mk \
    $(wildcard $(FLOW_HOME)/scripts/synth*.tcl $(FLOW_HOME)/scripts/util.tcl)
SYNTH_SETTINGS = $(FLOW_HOME) $(shell $(FLOW_HOME)/../tools/install/yosys/bin/yosys -V) parameters=$(BLOCK_TOP_PARAMETERS) \
    $(filter-out THREADS=% SYNTH_DIR=% DESIGN_JSON=%,$(MAKEOVERRIDES))

synth: $(SYNTH_DIR)/$(BLOCK_NAME).v $(SYNTH_DIR)/$(BLOCK_NAME).sdc $(SYNTH_DIR)/$(BLOCK_NAME)_report.txt

$(SYNTH_DIR)/.inputs: FORCE $(KIT_DIR)/kit.mk
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/$(BLOCK_NAME).v: $(SYNTH_DIR)/.inputs
	$(if $(rtl_files),,$(error $(DESIGN_JSON) names no RTL files))
	$(if $(KIT_SYNTH_DONT_USE),,$(error $(KIT_DIR)/kit.mk gives no dont-use list))
	rm -rf $(SYNTH_WORK)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/synth/config.mk \
	    WORK_HOME=$(SYNTH_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	    VERILOG_FILES='$(rtl_files)' DONT_USE_CELLS='$(KIT_SYNTH_DONT_USE)' \
	    $(if $(BLOCK_TOP_PARAMETERS),VERILOG_TOP_PARAMS='$(BLOCK_TOP_PARAMETERS)') \
	    $(SYNTH_RESULT)/1_2_yosys.v
	cp $(SYNTH_WORK)/reports/asap7/$(BLOCK_NAME)/base/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt
	cp $(SYNTH_RESULT)/1_2_yosys.v $@

$(SYNTH_DIR)/$(BLOCK_NAME).sdc: $(SYNTH_DIR)/$(BLOCK_NAME).v $(BLOCK_FLOW_SDC)
	cp $(BLOCK_FLOW_SDC) $@

$(SYNTH_DIR)/.report_inputs: FORCE $(SYNTH_DIR)/$(BLOCK_NAME).v
	$(call stamp,$(SYNTH_DIR)/$(BLOCK_NAME).v flow/synth/report.tcl $(KIT_DIR)/tech.tcl $(wildcard constraints/*.sdc))

$(SYNTH_DIR)/$(BLOCK_NAME)_report.txt: $(SYNTH_DIR)/.report_inputs
	NETLIST=$(SYNTH_DIR)/$(BLOCK_NAME).v $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/synth/report.tcl > $@.log 2>&1
	grep -v '^\[INFO ODB' $@.log > $@

# layout stages: floorplan, scan, place, cts, route, finish, ci-place
-include flow/pnr.mk
include flow/handoff.mk

bench:
	$(SIGNOFF) run $(BLOCK_SIGNOFF) --only design,bench -j $(THREADS) --out $(SIGNOFF_DIR)/bench

# sign-off and ci
# The command judges the routed block, and the project's own scripts the targets
# that it does not measure. Every step runs, and any failure fails the target.
# the sign-off run writes its row in runs/signoff.csv; SIGNOFF_RECORD= leaves it out
SIGNOFF_RECORD ?= --record
signoff: finish
	status=0; \
	$(SIGNOFF) run $(BLOCK_SIGNOFF) -j $(THREADS) --out $(SIGNOFF_DIR)/$(BLOCK_NAME) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory reset-window || status=1; \
	$(MAKE) --no-print-directory register-readback || status=1; \
	$(MAKE) --no-print-directory pool-use || status=1; \
	$(MAKE) --no-print-directory scan-shift-final || status=1; \
	$(MAKE) --no-print-directory check-slvt || status=1; \
	$(MAKE) --no-print-directory check-correlation || status=1; \
	exit $$status

ci:
	$(SIGNOFF) run $(BLOCK_SIGNOFF) --only $(CI_CHECKS) -j $(THREADS) --out $(SIGNOFF_DIR)/ci
	tests/xcheck.sh
	tests/reset_window.sh
	tests/register_readback.sh
	tests/pool_use.sh
	$(MAKE) --no-print-directory ci-place
	$(SIGNOFF) run $(BLOCK_SIGNOFF) --early $(CI_ODB) -j $(THREADS) --out $(SIGNOFF_DIR)/early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory scan-shift

xcheck:
	tests/xcheck.sh

reset-window:
	tests/reset_window.sh

register-readback:
	tests/register_readback.sh

pool-use:
	tests/pool_use.sh

scan-shift: $(PNR_DIR)/3_scan.odb
	tests/scan_shift.sh $(PNR_DIR)/3_scan.odb $(PNR_DIR)/scan_chains.txt

scan-shift-final: $(PNR_DIR)/6_final.odb
	SCAN_SHIFT_DIR=build/scan_shift_final tests/scan_shift.sh $(PNR_DIR)/6_final.odb $(PNR_DIR)/scan_chains_cts.txt

check-correlation: $(PNR_DIR)/6_final.odb $(PNR_DIR)/5_1_grt_func.rpt
	ODB=$(PNR_DIR)/6_final.odb GRT_REPORT=$(PNR_DIR)/5_1_grt_func.rpt SIGNOFF_REPORT=$(SIGNOFF_DIR)/$(BLOCK_NAME)/report.json \
	    $(OPENROAD) -no_init -no_splash -threads 4 -exit tests/check_correlation.tcl

check-slvt: $(PNR_DIR)/6_final.odb
	ODB=$(PNR_DIR)/6_final.odb $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/check_slvt.tcl

check-floorplan: ci-place
	ODB=$(CI_ODB) $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/check_floorplan.tcl

# each own check on bad inputs derived from the build folder's results, which it must reject
# It builds no stage, so the databases, views and sign-off reports must be in place.
check-negative:
	PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) KIT_DIR=$(KIT_DIR) \
	    FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) tests/negative.sh

clean:
	rm -rf build/* build/.[!.]*

FORCE:

# global route against extraction, path by path, on the routed block before the eco
path-correlation: $(PNR_DIR)/5_2_route.spef
	CORRELATION_DIR=build/correlation/paths $(OPENROAD) -no_init -no_splash -threads 4 -exit tests/path_correlation.tcl

# each stage's estimate against extraction, endpoint by endpoint, on the saved databases of a routed run
# The target depends on no stage, so that reading a run never rebuilds one. GRT_ODB, ROUTE_ODB,
# ROUTE_SPEF, GRT_REPORT and MARGINS_DIR select other inputs and another output folder.
stage-margins:
	$(OPENROAD) -no_init -no_splash -threads 4 -exit tests/stage_margins.tcl
