PNR_DIR := build/pnr
NETLIST := $(SYNTH_DIR)/bac.v

# placement results depend on the thread count, so the layout stages pin their own
PNR_THREADS := 4

PNR_KIT = $(addprefix $(KIT_DIR)/,kit.mk setup.tcl tech.tcl cells.tcl rc.tcl tracks.tcl)
PNR_SDC := $(wildcard constraints/bac_flow.sdc constraints/bac_clocks_func.sdc constraints/bac_common.sdc \
    constraints/bac_ports_func.sdc) /opt/signoff/sdc.tcl
CI_ODB := $(PNR_DIR)/3_scan.odb

.PHONY: floorplan scan place cts ci-place

floorplan: $(PNR_DIR)/2_1_pdn.odb
scan: $(PNR_DIR)/3_scan.odb
place: $(PNR_DIR)/4_place.odb
cts: $(PNR_DIR)/5_cts.odb
ci-place: $(CI_ODB)

# one stage: SCRIPT, LOG
define pnr_stage
NETLIST=$(NETLIST) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) \
    -exit $(1) > $(2).tmp 2>&1 || { tail -20 $(2).tmp; mv $(2).tmp $(2); exit 1; }
mv $(2).tmp $(2)
endef

$(PNR_DIR)/.floorplan_inputs: FORCE $(NETLIST) $(KIT_DIR)/kit.mk
	$(call stamp,flow/scripts/floorplan.tcl $(NETLIST) $(PNR_KIT),$(PNR_THREADS))

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/.floorplan_inputs
	$(call pnr_stage,flow/scripts/floorplan.tcl,$(PNR_DIR)/2_floorplan.log)

$(PNR_DIR)/.pdn_inputs: FORCE $(PNR_DIR)/2_floorplan.odb
	$(call stamp,flow/scripts/pdn.tcl $(PNR_DIR)/2_floorplan.odb $(PNR_KIT) $(PNR_SDC),$(PNR_THREADS))

$(PNR_DIR)/2_1_pdn.odb: $(PNR_DIR)/.pdn_inputs
	$(call pnr_stage,flow/scripts/pdn.tcl,$(PNR_DIR)/2_1_pdn.log)

$(PNR_DIR)/.scan_inputs: FORCE $(PNR_DIR)/2_1_pdn.odb
	$(call stamp,flow/scripts/scan.tcl $(PNR_DIR)/2_1_pdn.odb $(PNR_KIT),$(PNR_THREADS))

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/.scan_inputs
	$(call pnr_stage,flow/scripts/scan.tcl,$(PNR_DIR)/3_scan.log)

$(PNR_DIR)/.place_inputs: FORCE $(PNR_DIR)/3_scan.odb
	$(call stamp,flow/scripts/place.tcl $(PNR_DIR)/3_scan.odb $(PNR_KIT) $(PNR_SDC),$(PNR_THREADS))

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/.place_inputs
	$(call pnr_stage,flow/scripts/place.tcl,$(PNR_DIR)/4_place.log)

$(PNR_DIR)/.cts_inputs: FORCE $(PNR_DIR)/4_place.odb
	$(call stamp,flow/scripts/cts.tcl $(PNR_DIR)/4_place.odb $(PNR_KIT) $(PNR_SDC),$(PNR_THREADS))

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/.cts_inputs
	$(call pnr_stage,flow/scripts/cts.tcl,$(PNR_DIR)/5_cts.log)
