PNR_DIR ?= build/pnr
HANDOFF_DIR ?= build/handoff
SIGNOFF_REPORTS ?= build/signoff/bac
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/bac,.gds .lef .v $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%_min.lib) \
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
	$(call stamp,flow/scripts/model.tcl $(HANDOFF_DIR)/.inputs $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl,$(HANDOFF_THREADS))

$(HANDOFF_DIR)/bac.lef $(HANDOFF_DIR)/bac.v $(HANDOFF_DIR)/bac_ss.spef $(HANDOFF_DIR)/bac_ff.spef &: $(HANDOFF_DIR)/.inputs
	$(call handoff_session,flow/scripts/handoff.tcl,$(HANDOFF_DIR)/handoff.log)

# one session a corner, so that neither view takes the other's delays
$(HANDOFF_DIR)/bac_%.lib $(HANDOFF_DIR)/bac_%_min.lib $(HANDOFF_DIR)/bac_func_%.sdc: $(HANDOFF_DIR)/bac_%.spef $(HANDOFF_DIR)/.model_inputs
	CORNER=$* MODE=func $(call handoff_session,flow/scripts/model.tcl,$(HANDOFF_DIR)/model_func_$*.log)

$(HANDOFF_DIR)/bac_shift_%.sdc: $(HANDOFF_DIR)/bac_%.spef $(HANDOFF_DIR)/.model_inputs
	CORNER=$* MODE=shift $(call handoff_session,flow/scripts/model.tcl,$(HANDOFF_DIR)/model_shift_$*.log)

$(HANDOFF_DIR)/bac.gds: $(PNR_DIR)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# views against their database and sign-off's reports of it
check-views: $(HANDOFF_VIEWS)
	PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) KIT_DIR=$(KIT_DIR) \
	    OPENROAD=$(OPENROAD) $(PYTHON) tests/check_views.py
