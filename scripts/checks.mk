# Own sign-off checks

FLOW_DIR      ?= build/flow
PDK_ROOT      ?= /opt/pdk
FLOW_HOME     ?= /opt/orfs/flow
CHECKS_DIR    ?= $(FLOW_DIR)/checks
CHECKS_ROAD    = openroad -no_init -no_splash -exit -threads 2

# Clock trees at every corner and mode, one session each
CLOCK_ODB     ?= $(FLOW_DIR)/6_final.odb
CLOCK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES   ?= func shift
# Extracted parasitics of the final database, with CORNER in place of the corner name. A missing SPEF fails the
# report, and only an explicit empty CLOCK_SPEF falls back to placement estimates, which the report then flags.
CLOCK_SPEF    ?= $(FLOW_DIR)/6_final.CORNER.spef

# Hold buffers in the routed database, against the hold repair that the flow logs report
HOLD_ODB      ?= $(FLOW_DIR)/6_final.odb
HOLD_LOGS     ?= $(wildcard $(FLOW_DIR)/[3-6]_*.log)

# Gate-level simulations
NETLIST       ?= $(FLOW_DIR)/6_final.v
SCAN_CHAINS   ?= $(FLOW_DIR)/scan_chains.txt
# Set SCAN_SWAP to a chain number, or XPROP_TIE to an output port, to damage a copy of the netlist
SCAN_SWAP     ?=
XPROP_TIE     ?=

.PHONY: clock-report hold-share scan-shift xprop xprop-gate-damage

clock-report:
	@test -f $(CLOCK_ODB) || { echo "[clock-report] FAIL: no database $(CLOCK_ODB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    spef=$$(echo '$(CLOCK_SPEF)' | sed "s/CORNER/$$corner/g"); \
	    ODB=$(CLOCK_ODB) MODE=$$mode CORNER=$$corner SPEF=$$spef PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	      $(CHECKS_ROAD) scripts/clock_report.tcl > $(CHECKS_DIR)/clock_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -E '^(\[clock_report\]|clock |core_clk|hclk|rf_clk|test_clk|crossing|FAIL|Error)' \
	      $(CHECKS_DIR)/clock_$${corner}_$$mode.log; \
	  done; \
	done; \
	exit $$status

hold-share:
	@test -f $(HOLD_ODB) || { echo "[hold-share] FAIL: no database $(HOLD_ODB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@ODB=$(HOLD_ODB) HOLD_LOGS='$(HOLD_LOGS)' $(CHECKS_ROAD) scripts/hold_share.tcl > $(CHECKS_DIR)/hold_share.log 2>&1; \
	status=$$?; grep -E '^(\[hold_share\]|hold buffers|FAIL|Error)' $(CHECKS_DIR)/hold_share.log; exit $$status

scan-shift:
	@test -f $(NETLIST) || { echo "[scan-shift] FAIL: no netlist $(NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "[scan-shift] FAIL: no chain record $(SCAN_CHAINS)"; exit 1; }
	@PDK_ROOT=$(PDK_ROOT) python3 scripts/scan_shift/run.py $(NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift \
	  $(if $(SCAN_SWAP),--swap $(SCAN_SWAP))

xprop:
	@test -f $(NETLIST) || { echo "[xprop] FAIL: no netlist $(NETLIST)"; exit 1; }
	@PDK_ROOT=$(PDK_ROOT) python3 tests/xprop/run.py $(NETLIST) $(CHECKS_DIR)/xprop $(if $(XPROP_TIE),--tie-reset $(XPROP_TIE))

# Leave the first clock gate's enable unconnected in a copy of the netlist: the four-state run must then fail on it
xprop-gate-damage:
	@test -f $(NETLIST) || { echo "[xprop-gate-damage] FAIL: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@PDK_ROOT=$(PDK_ROOT) python3 tests/xprop/run.py $(NETLIST) $(CHECKS_DIR)/xprop_gate_damage --float-gate \
	  > $(CHECKS_DIR)/xprop_gate_damage.log 2>&1; \
	code=$$?; grep -E '^\[xprop\] (left|FAIL)|^FAIL' $(CHECKS_DIR)/xprop_gate_damage.log | head -4; \
	if [ $$code -ne 0 ] && grep -q '^\[xprop\] FAIL: .* unknown clock gate enables' $(CHECKS_DIR)/xprop_gate_damage.log; then \
	  echo "[xprop-gate-damage] PASS: the four-state run fails on the floating enable, as it must"; \
	else \
	  echo "[xprop-gate-damage] FAIL: the four-state run did not fail on the floating enable (exit $$code)"; exit 1; \
	fi

# Every port's arcs in the timing models against its budget in the interface description. It reads the hand-off
# folder of the build by default; PORT_ARCS_VIEWS=views reads the committed copies. port-arcs-damage adds 30 ns to
# the setup arcs of l1_ready and must fail on them.
PORT_ARCS_VIEWS ?= $(FLOW_DIR)/handoff

.PHONY: port-arcs port-arcs-damage

port-arcs:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/port_arcs.py --views $(PORT_ARCS_VIEWS) > $(CHECKS_DIR)/port_arcs.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/port_arcs.log; \
	grep -q '^\[port_arcs\] PASS$$' $(CHECKS_DIR)/port_arcs.log || status=1; \
	exit $$status

port-arcs-damage:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/port_arcs.py --views $(PORT_ARCS_VIEWS) --damage l1_ready > $(CHECKS_DIR)/port_arcs_damage.log 2>&1; \
	code=$$?; grep -E '^\[port_arcs\] damage|^FAIL' $(CHECKS_DIR)/port_arcs_damage.log; \
	if [ $$code -ne 0 ] && grep -q '^FAIL .*l1_ready misses its setup budget' $(CHECKS_DIR)/port_arcs_damage.log; then \
	  echo "[port-arcs-damage] PASS: the check fails on the damaged port, as it must"; \
	else \
	  echo "[port-arcs-damage] FAIL: the check did not fail on the damaged port (exit $$code)"; exit 1; \
	fi

# Write pointer delay into the core synchronizer, with both clock trees, against the gain latency's 3.54 ns at every
# corner. fifo-latency-damage delays rf_clk by 6 ns and must fail.
FIFO_ODB  ?= $(FLOW_DIR)/6_final.odb
FIFO_SPEF ?= $(FLOW_DIR)/6_final.CORNER.spef
FIFO_DAMAGE ?=

.PHONY: fifo-latency fifo-latency-damage

fifo-latency:
	@test -f $(FIFO_ODB) || { echo "[fifo-latency] FAIL: no database $(FIFO_ODB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  spef=$$(echo '$(FIFO_SPEF)' | sed "s/CORNER/$$corner/g"); \
	  ODB=$(FIFO_ODB) CORNER=$$corner SPEF=$$spef PDK_ROOT=$(PDK_ROOT) FIFO_DAMAGE=$(FIFO_DAMAGE) \
	    $(CHECKS_ROAD) scripts/fifo_latency.tcl > $(CHECKS_DIR)/fifo_latency_$$corner.log 2>&1 || status=1; \
	  grep -E '^(\[fifo_latency\]|pointer|PASS|FAIL|Error)' $(CHECKS_DIR)/fifo_latency_$$corner.log; \
	  grep -qE '^PASS ' $(CHECKS_DIR)/fifo_latency_$$corner.log || status=1; \
	done; exit $$status

fifo-latency-damage:
	@if $(MAKE) -s --no-print-directory fifo-latency FIFO_DAMAGE=1 CHECKS_DIR=$(CHECKS_DIR)/damage; then \
	  echo "[fifo-latency-damage] FAIL: the check passed with rf_clk 6 ns late"; exit 1; \
	else echo "[fifo-latency-damage] PASS: the check fails with rf_clk 6 ns late, as it must"; fi

# Antenna views of the masters in the final database: a gate area on every signal input, diffusion alone on the
# diode's pin (scripts/antenna_model.py)
ANTENNA_ODB   ?= $(FLOW_DIR)/6_final.odb
ANTENNA_KIT_LEFS = $(TECH_LEF) $(SC_KIT_LEF) $(MACROS:%=$(SRAM_DIR)/lef/%.lef)

.PHONY: antenna-model antenna-model-damage

antenna-model:
	@mkdir -p $(CHECKS_DIR)
	@ODB=$(ANTENNA_ODB) openroad -python -no_init -no_splash -exit scripts/antenna_model.py > $(CHECKS_DIR)/antenna_model.log 2>&1; \
	status=$$?; grep -E '^\[antenna_model\]|Error' $(CHECKS_DIR)/antenna_model.log; exit $$status

# The kit's own LEFs must fail, on the diode's gate area and on the SRAM inputs without one
antenna-model-damage:
	@mkdir -p $(CHECKS_DIR)
	@if LEFS='$(ANTENNA_KIT_LEFS)' openroad -python -no_init -no_splash -exit scripts/antenna_model.py \
	    > $(CHECKS_DIR)/antenna_model_damage.log 2>&1; then \
	  echo "[antenna-model-damage] FAIL: the kit's LEFs passed"; exit 1; fi; \
	if grep -q 'FAIL: sky130_fd_sc_hd__diode_2/DIODE: antenna cell pin with gate area' $(CHECKS_DIR)/antenna_model_damage.log && \
	   grep -q 'FAIL: sky130_sram_[^ ]*/din0\[0\]: input with no gate area' $(CHECKS_DIR)/antenna_model_damage.log; then \
	  grep -E '^\[antenna_model\] /' $(CHECKS_DIR)/antenna_model_damage.log; \
	  echo "[antenna-model-damage] the kit's LEFs fail on the diode's gate area and the SRAM inputs, as they must"; \
	else tail -5 $(CHECKS_DIR)/antenna_model_damage.log; echo "[antenna-model-damage] FAIL: not the misses wanted"; exit 1; fi

# Antenna ratios on the final GDS with the SRAMs' own metal and gates (scripts/antenna_gds.drc): every net within
# the technology LEF's side-area ratio on each metal; a report without its six layers or its total fails
ANTENNA_GDS     ?= $(FLOW_DIR)/6_final.gds
ANTENNA_TOP     ?= $(DESIGN)
ANTENNA_THREADS ?= 4

.PHONY: antenna-gds antenna-gds-damage

antenna-gds:
	@test -f $(ANTENNA_GDS) || { echo "[antenna-gds] FAIL: no GDS $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/antenna_gds.txt
	@klayout -b -rd input=$(ANTENNA_GDS) -rd topcell=$(ANTENNA_TOP) -rd tlef=$(TECH_LEF) \
	  -rd report=$(abspath $(CHECKS_DIR))/antenna_gds.txt -rd threads=$(ANTENNA_THREADS) -r scripts/antenna_gds.drc \
	  > $(CHECKS_DIR)/antenna_gds.log 2>&1 || { tail -5 $(CHECKS_DIR)/antenna_gds.log; echo "[antenna-gds] FAIL: klayout ended with an error"; exit 1; }
	@python3 scripts/antenna_gds_report.py $(CHECKS_DIR)/antenna_gds.txt

# A layout with one inverter and 1,500 um of met2 on its input must fail
antenna-gds-damage:
	@mkdir -p $(CHECKS_DIR)/antenna_damage
	@klayout -zz -rd cell_gds=$(SC_DIR)/gds/sky130_fd_sc_hd.gds -rd out_file=$(CHECKS_DIR)/antenna_damage/damage.gds \
	  -r tests/antenna_gds/damage_layout.py
	@if $(MAKE) --no-print-directory antenna-gds ANTENNA_GDS=$(CHECKS_DIR)/antenna_damage/damage.gds ANTENNA_TOP=antenna_damage \
	    CHECKS_DIR=$(CHECKS_DIR)/antenna_damage > $(CHECKS_DIR)/antenna_damage/run.log 2>&1; then \
	  cat $(CHECKS_DIR)/antenna_damage/run.log; echo "[antenna-gds-damage] FAIL: the damaged layout passed"; exit 1; fi; \
	if grep -q '^violation met2 .*against 400 ' $(CHECKS_DIR)/antenna_damage/antenna_gds.txt; then \
	  grep '^violation' $(CHECKS_DIR)/antenna_damage/antenna_gds.txt; \
	  echo "[antenna-gds-damage] the damaged layout fails on met2, as it must"; \
	else cat $(CHECKS_DIR)/antenna_damage/run.log; echo "[antenna-gds-damage] FAIL: not the violation wanted"; exit 1; fi
