PNR_DIR := build/pnr
NETLIST := $(SYNTH_DIR)/$(BLOCK_NAME).v

# placement results depend on the thread count, so the layout stages pin their own
PNR_THREADS := 4
ROUTE_THREADS := 8
# detailed routing alone takes most of the machine
DRT_THREADS := 12
# The ECO's thread count can be given apart, in the environment, so that the ECO can be run
# again on a routed block without routing it again; on make's command line it would
# change synthesis's stamp too.
ECO_THREADS ?= $(DRT_THREADS)

PNR_KIT = $(addprefix $(KIT_DIR)/,kit.mk setup.tcl tech.tcl cells.tcl rc.tcl tracks.tcl) $(BLOCK_DIR)/block.mk $(BLOCK_TCL)
PNR_SDC := $(BLOCK_FLOW_SDC_FILES)
CI_ODB := $(PNR_DIR)/3_scan.odb

.PHONY: floorplan scan place cts grt route eco finish ci-place

floorplan: $(PNR_DIR)/2_1_pdn.odb
scan: $(PNR_DIR)/3_scan.odb
place: $(PNR_DIR)/4_place.odb
cts: $(PNR_DIR)/5_cts.odb
grt: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_2_route.odb
eco: $(PNR_DIR)/5_3_eco.odb
finish: $(PNR_DIR)/6_final.gds
ci-place: $(CI_ODB)

# one stage: SCRIPT, LOG, and THREADS where not PNR_THREADS
define pnr_stage
NETLIST=$(NETLIST) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(or $(3),$(PNR_THREADS)) \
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
	$(call stamp,flow/scripts/cts.tcl flow/scripts/scan_order.tcl $(PNR_DIR)/4_place.odb $(PNR_DIR)/scan_chains.txt $(PNR_KIT) $(PNR_SDC),$(ROUTE_THREADS))

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/.cts_inputs
	$(call pnr_stage,flow/scripts/cts.tcl,$(PNR_DIR)/5_cts.log,$(ROUTE_THREADS))

$(PNR_DIR)/.grt_inputs: FORCE $(PNR_DIR)/5_cts.odb
	$(call stamp,flow/scripts/grt.tcl $(PNR_DIR)/5_cts.odb $(PNR_KIT) $(PNR_SDC),$(ROUTE_THREADS))

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/.grt_inputs
	$(call pnr_stage,flow/scripts/grt.tcl,$(PNR_DIR)/5_1_grt.log,$(ROUTE_THREADS))

$(PNR_DIR)/.grt_report_inputs: FORCE $(PNR_DIR)/5_1_grt.odb
	$(call stamp,flow/scripts/grt_report.tcl $(PNR_DIR)/5_1_grt.odb $(PNR_KIT) $(PNR_SDC),4)

$(PNR_DIR)/5_1_grt_func.rpt: $(PNR_DIR)/.grt_report_inputs
	$(call pnr_stage,flow/scripts/grt_report.tcl,$(PNR_DIR)/5_1_grt_report.log,4)

$(PNR_DIR)/.route_inputs: FORCE $(PNR_DIR)/5_1_grt.odb
	$(call stamp,flow/scripts/route.tcl $(PNR_DIR)/5_1_grt.odb $(PNR_KIT),$(DRT_THREADS))

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/.route_inputs
	$(call pnr_stage,flow/scripts/route.tcl,$(PNR_DIR)/5_2_route.log,$(DRT_THREADS))

$(PNR_DIR)/.extract_inputs: FORCE $(PNR_DIR)/5_2_route.odb
	$(call stamp,flow/scripts/extract.tcl flow/scripts/names.tcl $(PNR_DIR)/5_2_route.odb $(PNR_KIT) $(KIT_PLATFORM)/rcx_patterns.rules,$(ROUTE_THREADS))

$(PNR_DIR)/5_2_route.spef: $(PNR_DIR)/.extract_inputs
	$(call pnr_stage,flow/scripts/extract.tcl,$(PNR_DIR)/5_2_extract.log,$(ROUTE_THREADS))

$(PNR_DIR)/.eco_inputs: FORCE $(PNR_DIR)/5_2_route.spef
	$(call stamp,flow/scripts/eco.tcl flow/scripts/eco_round.tcl flow/scripts/eco_route_run.tcl flow/scripts/eco_slew.tcl flow/scripts/eco_swap.tcl flow/scripts/eco_route.tcl flow/scripts/extract.tcl flow/scripts/names.tcl $(PNR_DIR)/5_2_route.odb $(PNR_DIR)/5_2_route.spef $(PNR_KIT) $(PNR_SDC),$(ECO_THREADS))

$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/.eco_inputs
	$(call pnr_stage,flow/scripts/eco.tcl,$(PNR_DIR)/5_3_eco.log,$(ECO_THREADS))

$(PNR_DIR)/.finish_inputs: FORCE $(PNR_DIR)/5_3_eco.odb
	$(call stamp,flow/scripts/finish.tcl $(PNR_DIR)/5_3_eco.odb $(PNR_KIT) $(PNR_SDC),$(ROUTE_THREADS))

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/.finish_inputs
	$(call pnr_stage,flow/scripts/finish.tcl,$(PNR_DIR)/6_final.log,$(ROUTE_THREADS))

# gds
# The cells' layout replaces their LEF abstracts. The kit ships no layout for the
# fakeram and fakeregfile macros, which stay empty and are judged by their LEF.
PYTHON_EXE ?= $(PYTHON)
KIT_CELL_GDS = $(subst /lef/,/gds/,$(subst _1x_,_,$(KIT_CELL_LEFS:.lef=.gds)))
STREAM_INPUTS = flow/scripts/stream.py $(PNR_DIR)/6_final.odb $(KIT_CELL_GDS) $(KIT_PLATFORM)/KLayout/asap7.lyt

$(PNR_DIR)/.stream_inputs: FORCE $(PNR_DIR)/6_final.odb
	$(call stamp,$(STREAM_INPUTS))

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/.stream_inputs
	$(PYTHON_EXE) flow/scripts/stream.py --tech $(KIT_PLATFORM)/KLayout/asap7.lyt --def $(PNR_DIR)/6_final.def \
	    --top $(BLOCK_NAME) --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --gds $(KIT_CELL_GDS) \
	    --allow-empty 'fake(ram|regfile).*' --out $@ > $(PNR_DIR)/6_final_gds.log 2>&1 || { tail -20 $(PNR_DIR)/6_final_gds.log; exit 1; }
