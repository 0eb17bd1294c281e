# Hand-off views

VIEWS_DIR    = $(FLOW_DIR)/views
HANDOFF_DIR  = $(FLOW_DIR)/handoff
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   = func shift

# Flow corner, extraction rules and parasitics of each view corner
corner_ss_100C_1v60 = slow
corner_tt_025C_1v80 = typical
corner_ff_n40C_1v95 = fast
rules_ss_100C_1v60  = $(RC_RULES_SLOW)
rules_tt_025C_1v80  = $(RC_RULES_TYPICAL)
rules_ff_n40C_1v95  = $(RC_RULES_FAST)
SPEF_FILES   = $(VIEW_CORNERS:%=$(FLOW_DIR)/6_final.%.spef)
sdc_func     = $(FUNC_SDC)
sdc_shift    = $(SHIFT_SDC)

# Files of the hand-off folder, and the small ones that are committed
HANDOFF_FILES = ncm.gds ncm.lef ncm.v ncm_power.v $(VIEW_CORNERS:%=ncm_%.lib) $(VIEW_CORNERS:%=ncm_%.spef) \
                $(VIEW_MODES:%=ncm_%.sdc)
COMMITTED_VIEWS = ncm.lef $(VIEW_CORNERS:%=ncm_%.lib) $(VIEW_MODES:%=ncm_%.sdc)

.PHONY: spef liberty abstract constraints handoff views-commit unit-size

# Parasitics of the routed database, one session per corner
spef: $(FINAL_TARGET)
	@$(foreach corner,$(VIEW_CORNERS),$(STAGE) spef_$(corner) $(FLOW_DIR)/6_final.$(corner).spef flow/load.tcl \
	  flow/extract.tcl $(FLOW_DIR)/6_final.odb $(rules_$(corner)) -- env SPEF_RULES=$(rules_$(corner)) \
	  SPEF_OUT=$(FLOW_DIR)/6_final.$(corner).spef $(OPENROAD) flow/extract.tcl &&) true

# Timing model of each corner, one session each, because a session of several corners gives the fast model the
# slow clock-to-output
liberty: spef
	@mkdir -p $(VIEWS_DIR)
	@$(foreach corner,$(VIEW_CORNERS),$(STAGE) liberty_$(corner) $(VIEWS_DIR)/ncm_$(corner).lib flow/load.tcl \
	  flow/views.tcl $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.$(corner).spef $(FUNC_SDC) -- env \
	  VIEW_CORNER=$(corner_$(corner)) VIEW_NAME=$(corner) VIEW_SPEF=$(FLOW_DIR)/6_final.$(corner).spef \
	  VIEW_OUT=$(VIEWS_DIR)/ncm_$(corner).lib $(OPENROAD) flow/views.tcl &&) true

# Abstract with the supply pins at the strap ends, and the netlists
abstract: $(FINAL_TARGET)
	@mkdir -p $(VIEWS_DIR)
	@$(STAGE) abstract $(VIEWS_DIR)/ncm.lef flow/load.tcl flow/abstract.tcl $(FLOW_DIR)/6_final.odb \
	  -- env ABSTRACT_OUT=$(VIEWS_DIR)/ncm.lef $(OPENROAD) flow/abstract.tcl
	@grep '^check ' $(VIEWS_DIR)/ncm.lef.log | sed 's/^/[abstract] /'

# Stand-alone constraints of each mode, with the reference registers picked over all three corners
constraints: spef
	@mkdir -p $(VIEWS_DIR)
	@$(foreach mode,$(VIEW_MODES),$(STAGE) constraints_$(mode) $(VIEWS_DIR)/ncm_$(mode).sdc flow/load.tcl \
	  flow/handoff.tcl $(FLOW_DIR)/6_final.odb $(SPEF_FILES) $(sdc_$(mode)) -- env HANDOFF_MODE=$(mode) \
	  HANDOFF_OUT=$(VIEWS_DIR)/ncm_$(mode).sdc \
	  HANDOFF_SPEFS="$(foreach corner,$(VIEW_CORNERS),$(corner_$(corner)) $(FLOW_DIR)/6_final.$(corner).spef)" \
	  $(OPENROAD) flow/handoff.tcl &&) true

# Gather every view of the one database, with a manifest that ties them to it
handoff: gds liberty abstract constraints
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/ncm.gds
	@cp $(VIEWS_DIR)/ncm.lef $(VIEWS_DIR)/ncm.v $(VIEWS_DIR)/ncm_power.v $(VIEW_CORNERS:%=$(VIEWS_DIR)/ncm_%.lib) \
	  $(VIEW_MODES:%=$(VIEWS_DIR)/ncm_%.sdc) $(HANDOFF_DIR)/
	@$(foreach corner,$(VIEW_CORNERS),cp $(FLOW_DIR)/6_final.$(corner).spef $(HANDOFF_DIR)/ncm_$(corner).spef &&) true
	@cd $(HANDOFF_DIR) && { \
	  echo "# ncm hand-off views, each from 6_final.odb with SHA-256 $$(sha256sum $(abspath $(FLOW_DIR))/6_final.odb | cut -c1-64)"; \
	  sha256sum $(HANDOFF_FILES); } > MANIFEST.sha256
	@cd $(HANDOFF_DIR) && test "$$(ls | sort)" = "$$(printf '%s\n' MANIFEST.sha256 $(HANDOFF_FILES) | sort)" \
	  || { echo "[handoff] FAILED: the folder holds other files than the manifest lists"; exit 1; }
	@sed 's/^/[handoff] /' $(HANDOFF_DIR)/MANIFEST.sha256

# Copy the small text views into the repository
COMMIT_DIR ?= views
views-commit: handoff
	@mkdir -p $(COMMIT_DIR)
	@cd $(HANDOFF_DIR) && sha256sum --quiet -c MANIFEST.sha256
	@$(foreach view,$(COMMITTED_VIEWS),cp $(HANDOFF_DIR)/$(view) $(COMMIT_DIR)/$(view) &&) true
	@echo "[views-commit] copied $(COMMITTED_VIEWS) to $(COMMIT_DIR)/"

# Cells and area per unit, for the size table of the specification
unit-size: synth
	@python3 scripts/unit_size.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/unit_size > $(FLOW_DIR)/unit_size.rst
	@cat $(FLOW_DIR)/unit_size.rst
