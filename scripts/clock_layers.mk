# Clock net layer check

FLOW_DIR    ?= build/flow
CHECKS_DIR  ?= $(FLOW_DIR)/checks
CHECKS_ROAD ?= openroad -no_init -no_splash -exit -threads 2
CLOCK_ODB   ?= $(FLOW_DIR)/6_final.odb
# Leave both empty for the script's own limits, 400 um and 20 um per pin, which these can only tighten
CLOCK_LAYER_LENGTH  ?=
CLOCK_LAYER_PER_PIN ?=

.PHONY: clock-layers

clock-layers:
	@test -f $(CLOCK_ODB) || { echo "[clock-layers] FAIL: no database $(CLOCK_ODB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@ODB=$(CLOCK_ODB) CLOCK_LAYER_LENGTH=$(CLOCK_LAYER_LENGTH) CLOCK_LAYER_PER_PIN=$(CLOCK_LAYER_PER_PIN) \
	  $(CHECKS_ROAD) scripts/clock_layers.tcl > $(CHECKS_DIR)/clock_layers.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/clock_layers.log; \
	grep -q '^\[clock_layers\] PASS$$' $(CHECKS_DIR)/clock_layers.log || status=1; \
	exit $$status
