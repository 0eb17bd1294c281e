# Power estimate before routing

FLOW_DIR         ?= build/flow
POWER_STAGE      ?= 3_place
# Output folder, laid out as a sign-off run so that scripts/power_breakdown.py reads it
POWER_OUT        ?= $(FLOW_DIR)/power/$(POWER_STAGE)
# placement, global_routing (stages 5 and 6) or a SPEF file
POWER_PARASITICS ?= placement
POWER_LIMITS     ?= signoff/ncm.limits.toml

.PHONY: power-estimate

power-estimate:
	@test -f $(FLOW_DIR)/$(POWER_STAGE).odb || { echo "[power_estimate] FAIL: no database $(FLOW_DIR)/$(POWER_STAGE).odb"; exit 1; }
	@test -d $(FLOW_DIR)/lib || { echo "[power_estimate] FAIL: no SRAM views in $(FLOW_DIR)/lib"; exit 1; }
	@mkdir -p $(POWER_OUT)
	@echo "[power_estimate] writing the netlist of $(FLOW_DIR)/$(POWER_STAGE).odb"
	@POWER_STAGE=$(POWER_STAGE) POWER_OUT=$(POWER_OUT) $(OPENROAD) scripts/power_estimate/netlist.tcl \
	  > $(POWER_OUT)/netlist.log 2>&1 || { tail -20 $(POWER_OUT)/netlist.log; echo "[power_estimate] FAIL: no netlist"; exit 1; }
	@PDK_ROOT=$(PDK_ROOT) python3 scripts/power_estimate/simulate.py $(POWER_OUT)/$(POWER_STAGE).v $(POWER_OUT)/sim \
	  --threads $(THREADS)
	@echo "[power_estimate] computing power at tt in OpenROAD"
	@POWER_STAGE=$(POWER_STAGE) POWER_OUT=$(POWER_OUT) POWER_PARASITICS=$(POWER_PARASITICS) POWER_LIMITS=$(POWER_LIMITS) \
	  $(OPENROAD) scripts/power_estimate.tcl > $(POWER_OUT)/power.log 2>&1; \
	status=$$?; grep -E '^(\[power_estimate\]|Error)' $(POWER_OUT)/power.log; \
	if [ $$status -ne 0 ]; then echo "[power_estimate] FAIL: see $(POWER_OUT)/power.log"; exit 1; fi
	@echo "[power_estimate] PASS $(POWER_STAGE): $(POWER_OUT)/report.json, $(POWER_OUT)/power/instances.tsv"
