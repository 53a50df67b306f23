PNR_DIR ?= build/pnr
HANDOFF_DIR ?= build/handoff
SIGNOFF_REPORTS ?= build/signoff/$(BLOCK_NAME)
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := $(BLOCK_MODES)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(BLOCK_NAME),.gds .lef .v $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%_min.lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(mode)_%.sdc)))

.PHONY: handoff check-views

handoff: $(HANDOFF_VIEWS)

# one session: SCRIPT, LOG
define handoff_session
PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash \
    -threads $(HANDOFF_THREADS) -exit $(1) > $(2).tmp 2>&1 || { tail -20 $(2).tmp; mv $(2).tmp $(2); exit 1; }
mv $(2).tmp $(2)
endef

$(HANDOFF_DIR)/.inputs: FORCE $(PNR_DIR)/6_final.odb
	$(call stamp,flow/scripts/handoff.tcl $(PNR_DIR)/6_final.odb $(PNR_KIT),$(HANDOFF_THREADS))

$(HANDOFF_DIR)/.model_inputs: FORCE $(HANDOFF_DIR)/.inputs
	$(call stamp,flow/scripts/model.tcl $(HANDOFF_DIR)/.inputs $(BLOCK_FLOW_SDC_FILES) $(foreach mode,$(BLOCK_MODES),$(BLOCK_SDC_$(mode))),$(HANDOFF_THREADS))

$(HANDOFF_DIR)/$(BLOCK_NAME).lef $(HANDOFF_DIR)/$(BLOCK_NAME).v $(HANDOFF_DIR)/$(BLOCK_NAME)_ss.spef $(HANDOFF_DIR)/$(BLOCK_NAME)_ff.spef &: $(HANDOFF_DIR)/.inputs
	$(call handoff_session,flow/scripts/handoff.tcl,$(HANDOFF_DIR)/handoff.log)

# one session a corner, so that neither view takes the other's delays
# The timing models are written in the first mode, the main one, and each other mode
# gives its plain SDC alone.
MAIN_MODE := $(firstword $(HANDOFF_MODES))
$(HANDOFF_DIR)/$(BLOCK_NAME)_%.lib $(HANDOFF_DIR)/$(BLOCK_NAME)_%_min.lib $(HANDOFF_DIR)/$(BLOCK_NAME)_$(MAIN_MODE)_%.sdc: $(HANDOFF_DIR)/$(BLOCK_NAME)_%.spef $(HANDOFF_DIR)/.model_inputs
	CORNER=$* MODE=$(MAIN_MODE) $(call handoff_session,flow/scripts/model.tcl,$(HANDOFF_DIR)/model_$(MAIN_MODE)_$*.log)

define mode_sdc
$(HANDOFF_DIR)/$(BLOCK_NAME)_$(1)_%.sdc: $(HANDOFF_DIR)/$(BLOCK_NAME)_%.spef $(HANDOFF_DIR)/.model_inputs
	CORNER=$$* MODE=$(1) $$(call handoff_session,flow/scripts/model.tcl,$(HANDOFF_DIR)/model_$(1)_$$*.log)
endef
$(foreach mode,$(wordlist 2,$(words $(HANDOFF_MODES)),$(HANDOFF_MODES)),$(eval $(call mode_sdc,$(mode))))

$(HANDOFF_DIR)/$(BLOCK_NAME).gds: $(PNR_DIR)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# views against their database and sign-off's reports of it
check-views: $(HANDOFF_VIEWS)
	PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) KIT_DIR=$(KIT_DIR) \
	    OPENROAD=$(OPENROAD) $(PYTHON) tests/check_views.py

# the generated tables of the integration notes, from the views, the port slacks that check-views
# writes beside them and the scan chains of the layout; RUN names the run in the tables
NOTES ?= doc/integration.rst
.PHONY: integration-tables
integration-tables:
	@test -n "$(RUN)" || { echo "set RUN to the name of the run that built $(HANDOFF_DIR)"; exit 1; }
	$(PYTHON) flow/scripts/pin_table.py --into $(NOTES) $(HANDOFF_DIR)/$(BLOCK_NAME).lef $(RUN)
	$(PYTHON) flow/scripts/port_table.py --into $(NOTES) $(HANDOFF_DIR) $(BLOCK_NAME) $(RUN)
	$(PYTHON) flow/scripts/chain_table.py --into $(NOTES) $(PNR_DIR)/scan_chains.txt $(RUN)
