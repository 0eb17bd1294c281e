# Abstract pin comparison

FLOW_DIR      ?= build/flow
CHECKS_DIR    ?= $(FLOW_DIR)/checks
PIN_LEF       ?= $(FLOW_DIR)/handoff/ncm.lef
PIN_REFERENCE ?= views/2.0/ncm.lef

.PHONY: pin-compare pin-compare-damage

pin-compare:
	@python3 scripts/pin_compare.py $(PIN_LEF) $(PIN_REFERENCE)

# Damage a copy of the abstract four ways: one pin a track off, one pin on another layer, one supply feed point a
# track off, and the file cut short. The comparison must fail on each, with the difference named.
pin-compare-damage:
	@mkdir -p $(CHECKS_DIR)/pin_compare
	@status=0; \
	for case in move:'pin .* position' layer:'pin .* layers' feed:'pin VPWR position' unreadable:'cannot read'; do \
	  damage=$${case%%:*}; expected=$${case#*:}; log=$(CHECKS_DIR)/pin_compare/$$damage.log; \
	  echo "[pin-compare-damage] $$damage"; \
	  python3 scripts/pin_compare.py $(PIN_LEF) $(PIN_REFERENCE) --damage $$damage --tech-lef $(TECH_LEF) \
	    --damaged-copy $(CHECKS_DIR)/pin_compare/$$damage.lef > $$log 2>&1; \
	  code=$$?; \
	  grep -E '^\[pin-compare\] (damage|FAIL)|^DIFF' $$log | sed 's/^/  /'; \
	  if [ $$code -ne 0 ] && grep -qE "$$expected" $$log && grep -q '^\[pin-compare\] FAIL' $$log; then \
	    echo "[pin-compare-damage] the comparison fails on $$damage, as it must"; \
	  else \
	    echo "[pin-compare-damage] the comparison did not fail as expected on $$damage (exit $$code), see $$log"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "[pin-compare-damage] PASS"; else echo "[pin-compare-damage] FAIL"; fi; \
	exit $$status
