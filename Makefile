# Palakkad-NCM build

include flow/config.mk

FLOW_DIR ?= build/flow
# The stage that writes 6_final.odb in FLOW_DIR
FINAL_TARGET ?= final
STAGE     = scripts/stage.sh
OPENROAD  = openroad -no_init -no_splash -exit -threads $(THREADS)

# Settings that every stage stamp covers, so that a change reruns the stages
FLOW_VARS = DESIGN RTL_FILES SCH_TAPS SYNTH_DELAY_PS DONT_USE SYNTH_DONT_USE UTILIZATION DIE_WIDTH DIE_HEIGHT ASPECT CORE_MARGIN SITE \
            MACRO_CHANNEL MACRO_HALO MACRO_EAST_GAP MACROS_NORTH MACROS_SOUTH PIN_LAYER_H PIN_LAYER_V TAP_CELL TAP_DISTANCE \
            RAIL_WIDTH STRAP4_WIDTH STRAP4_PITCH STRAP5_WIDTH STRAP5_PITCH PLACE_DENSITY MIN_ROUTE_LAYER \
            MAX_ROUTE_LAYER MACROS SCAN_STRIP SCAN_OUT_GATE MIN_CLOCK_LAYER CLOCK_WIRE_R CLOCK_WIRE_C TRUNK_BUFFER TRUNK_SPACING TAP_SPAN TAP_BRANCHES TAP_MIN_BRANCHES TRUNK_LOW_LAYER_MAX TRUNK_LOW_LAYER_GRT \
            CTS_GATE_CELL CTS_GATE_SPLIT CTS_GROUP_RADIUS CTS_FREE_GROUP CTS_BRANCH_SPACING CTS_SKEW_GOAL CTS_TRIM_BUFFER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_REACH CTS_RF_RADIUS CTS_CLOCK_SLEW CTS_LATEST_GOAL CTS_SKEW_GOAL_ROUTE CTS_SLEW_GOAL CTS_OFFSET_GOAL HCLK_DELAY_CELL HCLK_FINE_CELL HCLK_COARSE_OFFSET HCLK_OFFSET SETUP_REPAIR_PASSES CTS_SETUP_MARGIN CTS_TRIM_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT \
            ROUTE_ADJUSTMENT DIODE_CELL ANTENNA_BUFFER ANTENNA_DIODE_END FILL_CELLS ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_HCLK_EARLY ECO_CLOCK_SLEW HCLK_TUNE_CELLS
export FLOW_VARS FLOW_DIR THREADS FUNC_SDC SHIFT_SDC PDK_ROOT FLOW_HOME SC_DIR SRAM_DIR TECH_LEF SC_LEF LIB_SLOW LIB_TYPICAL \
       LIB_FAST LAYER_RC RC_RULES_SLOW RC_RULES_TYPICAL RC_RULES_FAST \
       $(FLOW_VARS)

# Warnings that leave a constraint unmatched or a supply open
CONSTRAINT_ERRORS = not found|unconstrained endpoint|combinational loop|PSM-0069|unconnected

.PHONY: models all flow synth libs floorplan scan shift_check macros pins taps pdn global_place scan_stitch repair place timing \
        cts global_route detail_route eco eco2 eco3 timing_eco antenna_eco clock_reroute final gds image check-floorplan signoff-ci signoff-early ci clean

all: flow
flow: gds image handoff

$(FLOW_DIR):
	@mkdir -p $@

# Synthesis
synth: | $(FLOW_DIR)
	@$(STAGE) synth $(FLOW_DIR)/1_synth.v flow/synth.tcl $(RTL_FILES) -- yosys -c flow/synth.tcl
	@grep -m1 ' cells$$' $(FLOW_DIR)/1_synth.stat | awk '{print "[synth] " $$1 " cells, SCH_TAPS $(SCH_TAPS)"}'

# Run-time SRAM views without their 0.04 ns slew limit, and LEF copies with the antenna areas that the checker needs:
# a gate area on each input that lacks one (the SRAMs' inputs), and none on the diode's pin, which is diffusion only
libs: | $(FLOW_DIR)
	@mkdir -p $(FLOW_DIR)/lib $(FLOW_DIR)/lef
	@for macro in $(MACROS); do \
	  sed '/max_transition *: *0\.04/d' $(SRAM_DIR)/lib/$${macro}_TT_1p8V_25C.lib > $(FLOW_DIR)/lib/$$macro.lib; \
	  python3 scripts/lef_antenna.py $(SRAM_DIR)/lef/$$macro.lef $(FLOW_DIR)/lef/$$macro.lef || exit 1; \
	done
	@python3 scripts/lef_antenna.py $(SC_KIT_LEF) $(SC_LEF)

# Floorplan stages
floorplan: synth libs
	@STAGE_FAIL_ON='$(CONSTRAINT_ERRORS)' $(STAGE) floorplan $(FLOW_DIR)/2_1_floorplan.odb flow/load.tcl flow/floorplan.tcl \
	  $(FLOW_DIR)/1_synth.v $(FUNC_SDC) $(SC_LEF) $(MACROS:%=$(FLOW_DIR)/lef/%.lef) -- $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan $(FLOW_DIR)/2_2_scan.odb flow/load.tcl flow/scan.tcl $(FLOW_DIR)/2_1_floorplan.odb \
	  -- $(OPENROAD) flow/scan.tcl

shift_check: scan
	@STAGE_FAIL_ON='$(CONSTRAINT_ERRORS)' $(STAGE) shift_check $(FLOW_DIR)/2_2_shift.rpt flow/load.tcl flow/shift_check.tcl \
	  $(FLOW_DIR)/2_2_scan.odb $(SHIFT_SDC) -- $(OPENROAD) flow/shift_check.tcl

macros: scan
	@$(STAGE) macros $(FLOW_DIR)/2_3_macros.odb flow/load.tcl flow/macros.tcl $(FLOW_DIR)/2_2_scan.odb \
	  -- $(OPENROAD) flow/macros.tcl

pins: macros
	@STAGE_FAIL_ON='$(CONSTRAINT_ERRORS)' $(STAGE) pins $(FLOW_DIR)/2_4_pins.odb flow/load.tcl flow/pins.tcl $(FLOW_DIR)/2_3_macros.odb \
	  -- $(OPENROAD) flow/pins.tcl

taps: pins
	@$(STAGE) taps $(FLOW_DIR)/2_5_taps.odb flow/load.tcl flow/taps.tcl $(FLOW_DIR)/2_4_pins.odb \
	  -- $(OPENROAD) flow/taps.tcl

pdn: taps
	@STAGE_FAIL_ON='$(CONSTRAINT_ERRORS)' $(STAGE) pdn $(FLOW_DIR)/2_6_pdn.odb flow/load.tcl flow/pdn.tcl \
	  $(FLOW_DIR)/2_5_taps.odb -- $(OPENROAD) flow/pdn.tcl

# Placement stages
global_place: pdn shift_check
	@STAGE_FAIL_ON='$(CONSTRAINT_ERRORS)' $(STAGE) global_place $(FLOW_DIR)/3_1_global_place.odb flow/load.tcl \
	  flow/global_place.tcl $(FLOW_DIR)/2_6_pdn.odb $(FUNC_SDC) -- $(OPENROAD) flow/global_place.tcl

scan_stitch: global_place
	@$(STAGE) scan_stitch $(FLOW_DIR)/3_2_scan_stitch.odb flow/load.tcl flow/scan_stitch.tcl \
	  $(FLOW_DIR)/3_1_global_place.odb $(FUNC_SDC) -- $(OPENROAD) flow/scan_stitch.tcl
	@grep -E '^(chain|stitched)' $(FLOW_DIR)/3_2_scan_stitch.log | sed 's/^/[scan_stitch] /'

repair: scan_stitch
	@$(STAGE) repair $(FLOW_DIR)/3_3_repair.odb flow/load.tcl flow/repair.tcl $(FLOW_DIR)/3_2_scan_stitch.odb \
	  $(FUNC_SDC) -- $(OPENROAD) flow/repair.tcl

place: repair
	@$(STAGE) place $(FLOW_DIR)/3_place.odb flow/load.tcl flow/detail_place.tcl $(FLOW_DIR)/3_3_repair.odb \
	  $(FUNC_SDC) -- $(OPENROAD) flow/detail_place.tcl

timing: place
	@$(STAGE) timing $(FLOW_DIR)/3_timing.rpt flow/load.tcl flow/timing.tcl $(FLOW_DIR)/3_place.odb \
	  $(FUNC_SDC) -- $(OPENROAD) flow/timing.tcl

# Clock trees, with timing repaired after them at the slow and fast corners
cts: place
	@$(STAGE) cts $(FLOW_DIR)/4_cts.odb flow/load.tcl flow/cts.tcl flow/clock_slew.tcl $(FLOW_DIR)/3_place.odb $(FUNC_SDC) \
	  -- $(OPENROAD) flow/cts.tcl
	@sed 's/^/[cts] /' $(FLOW_DIR)/4_cts_clocks.rpt
	@tclsh flow/cts_goals.tcl $(FLOW_DIR)/4_cts_clocks.rpt

# Routing stages
global_route: cts
	@$(STAGE) global_route $(FLOW_DIR)/5_1_global_route.odb flow/load.tcl flow/global_route.tcl flow/trunk_check.tcl \
	  flow/trunk_guides.tcl $(FLOW_DIR)/4_cts.odb \
	  $(FUNC_SDC) -- $(OPENROAD) flow/global_route.tcl
	@grep -E '^Total +[0-9]|^worst slack|^tns' $(FLOW_DIR)/5_1_global_route.log | sed 's/^/[global_route] /'

detail_route: global_route
	@$(STAGE) detail_route $(FLOW_DIR)/5_2_route.odb flow/load.tcl flow/detail_route.tcl flow/trunk_check.tcl $(FLOW_DIR)/5_1_global_route.odb \
	  -- $(OPENROAD) flow/detail_route.tcl
	@grep -E 'Number of violations|antenna violations' $(FLOW_DIR)/5_2_route.log | tail -2 | sed 's/^/[detail_route] /'

# Post-route repair of slew, capacitance, timing and antennas on extracted parasitics, with incremental routing
eco: detail_route
	@for entry in slow:$(RC_RULES_SLOW) fast:$(RC_RULES_FAST); do \
	  corner=$${entry%%:*}; rules=$${entry#*:}; \
	  SPEF_STAGE=5_2_route SPEF_RULES=$$rules SPEF_OUT=$(FLOW_DIR)/5_2_route.$$corner.spef \
	    $(STAGE) route_spef_$$corner $(FLOW_DIR)/5_2_route.$$corner.spef flow/load.tcl flow/extract.tcl \
	    $(FLOW_DIR)/5_2_route.odb $$rules -- $(OPENROAD) flow/extract.tcl || exit 1; \
	done
	@$(STAGE) eco $(FLOW_DIR)/5_3_eco.odb flow/load.tcl flow/eco.tcl flow/clock_slew.tcl flow/trunk_check.tcl flow/npc_pairs.txt $(FLOW_DIR)/5_2_route.odb \
	  $(FLOW_DIR)/5_2_route.slow.spef $(FLOW_DIR)/5_2_route.fast.spef $(FUNC_SDC) -- $(OPENROAD) flow/eco.tcl
	@grep -E '^\[eco\]' $(FLOW_DIR)/5_3_eco.log

# A second round of the same repair on the first round's extraction, for the nets that its routes made too long
eco2: eco
	@$(STAGE) eco2 $(FLOW_DIR)/5_4_eco.odb flow/load.tcl flow/eco2.tcl flow/eco.tcl flow/clock_slew.tcl flow/trunk_check.tcl \
	  flow/npc_pairs.txt $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_3_eco.slow.spef $(FLOW_DIR)/5_3_eco.fast.spef $(FUNC_SDC) \
	  -- env ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco $(OPENROAD) flow/eco2.tcl
	@grep -E '^\[eco\]' $(FLOW_DIR)/5_4_eco.log

# A third round on the second round's extraction, for the paths that the second round's reroute made slower (run 41:
# -0.16 ns at ss after the second round, whose own repair had read -0.007 ns)
eco3: eco2
	@$(STAGE) eco3 $(FLOW_DIR)/5_4_eco3.odb flow/load.tcl flow/eco2.tcl flow/eco.tcl flow/clock_slew.tcl flow/trunk_check.tcl \
	  flow/npc_pairs.txt $(FLOW_DIR)/5_4_eco.odb $(FLOW_DIR)/5_4_eco.slow.spef $(FLOW_DIR)/5_4_eco.fast.spef $(FUNC_SDC) \
	  -- env ECO_INPUT=5_4_eco ECO_OUTPUT=5_4_eco3 $(OPENROAD) flow/eco2.tcl
	@grep -E '^\[eco\]' $(FLOW_DIR)/5_4_eco3.log

# Size the cells of the paths that the third round leaves under zero slack at ss, and reroute their nets
timing_eco: eco3
	@$(STAGE) timing_eco $(FLOW_DIR)/5_4_timing.odb flow/load.tcl flow/timing_eco.tcl flow/eco.tcl $(FLOW_DIR)/5_4_eco3.odb \
	  $(FLOW_DIR)/5_4_eco3.slow.spef $(FLOW_DIR)/5_4_eco3.fast.spef $(FUNC_SDC) \
	  -- env ECO_INPUT=5_4_eco3 ECO_OUTPUT=5_4_timing $(OPENROAD) flow/timing_eco.tcl
	@grep -E '^\[timing_eco\]|^worst slack|^tns' $(FLOW_DIR)/5_4_timing.log

# Buffer each gate of a net whose diodes have passed the end of the technology LEF's PWL, and reroute
antenna_eco: timing_eco
	@$(STAGE) antenna_eco $(FLOW_DIR)/5_4_antenna.odb flow/load.tcl flow/antenna_eco.tcl flow/eco.tcl $(FLOW_DIR)/5_4_timing.odb \
	  $(FUNC_SDC) -- env ECO_INPUT=5_4_timing ECO_OUTPUT=5_4_antenna $(OPENROAD) flow/antenna_eco.tcl
	@grep -E '^\[antenna_eco\]|^worst slack|^tns' $(FLOW_DIR)/5_4_antenna.log

# Route again the clock tree nets that the routes left over the clock layer check's allowance on met1 and met2
clock_reroute: antenna_eco
	@$(STAGE) clock_reroute $(FLOW_DIR)/5_5_clock.odb flow/load.tcl flow/clock_reroute.tcl flow/trunk_check.tcl $(FLOW_DIR)/5_4_antenna.odb \
	  -- $(OPENROAD) flow/clock_reroute.tcl
	@grep -E '^\[clock_reroute\]' $(FLOW_DIR)/5_5_clock.log

final: clock_reroute
	@$(STAGE) final $(FLOW_DIR)/6_final.odb flow/load.tcl flow/final.tcl $(FLOW_DIR)/5_5_clock.odb \
	  -- $(OPENROAD) flow/final.tcl

# Stream the GDS from the kit's cell layouts and the SRAM layouts, with fill mapped to each metal's fill layer
gds: $(FINAL_TARGET)
	@sed -e 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACROS:%=$(abspath $(FLOW_DIR))/lef/%.lef),<lef-files>$(lef)</lef-files>)|' \
	  -e "s|'via.pin : 68/58')|'via.pin : 68/58';'met1.FILL : 68/28';'met2.FILL : 69/28';'met3.FILL : 70/28';'met4.FILL : 71/28';'met5.FILL : 72/28')|" \
	  $(KLAYOUT_TECH) > $(FLOW_DIR)/klayout.lyt
	@$(STAGE) gds $(FLOW_DIR)/6_final.gds flow/stream_gds.py $(FLOW_DIR)/klayout.lyt $(FLOW_DIR)/6_final.def \
	  -- klayout -zz -rd design=$(DESIGN) -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd def_file=$(FLOW_DIR)/6_final.def \
	  -rd gds_files="$(SC_DIR)/gds/sky130_fd_sc_hd.gds $(MACROS:%=$(SRAM_DIR)/gds/%.gds)" -rd out_file=$(FLOW_DIR)/6_final.gds \
	  -r flow/stream_gds.py

image: gds
	@$(STAGE) image $(FLOW_DIR)/6_final.png flow/layout_image.py $(FLOW_DIR)/6_final.gds \
	  -- klayout -zz -rd gds_file=$(FLOW_DIR)/6_final.gds -rd layer_file=$(KLAYOUT_LAYERS) -rd width=1200 \
	  -rd png_file=$(FLOW_DIR)/6_final.png -r flow/layout_image.py

# Checks
# DAMAGE=rotate turns one macro in memory, and the check must then fail
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

signoff-ci:
	signoff run signoff/ncm.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

signoff-early: place
	signoff run signoff/ncm.toml --early $(FLOW_DIR)/3_place.odb --out build/signoff-early

ci:
	scripts/ci.sh

clean:
	rm -rf $(FLOW_DIR)

# Reference model self-tests
models: | $(FLOW_DIR)
	@for model in model/ncm_rxlev.py model/ncm_capture.py model/ncm_sync.py model/ncm_mlse.py model/ncm_decoder.py \
	  model/ncm_sched.py; do \
	  echo "[models] $$model"; python3 $$model > $(FLOW_DIR)/$$(basename $$model .py).log 2>&1 || { tail -20 $(FLOW_DIR)/$$(basename $$model .py).log; exit 1; }; \
	done

# Own sign-off checks
include scripts/checks.mk
include scripts/clock_layers.mk
include scripts/pin_compare.mk
include scripts/mutants.mk
include scripts/power_estimate.mk

# Hand-off views
include flow/handoff.mk

# Core reset cases of the sample FIFO (the specification, Resets, "Core reset and rf_clk")
.PHONY: fifo-reset
fifo-reset:
	python3 tests/fifo_reset/run.py rtl build/fifo_reset

# Sequential equivalence of each unit that the 90 MHz grade changed against its reference (release 2.0, release 2.0
# with the FIFO read register cut for RXLEV, or release 2.0 with release 3.0's functional changes for the
# scheduler); an undecided proof fails
EQUIV_UNITS = rxlev sched decoder_acs decoder sync mlse

.PHONY: equiv equiv-damage
# Three proofs run side by side, each on one thread
equiv:
	@mkdir -p build/equiv
	@printf '%s\n' $(EQUIV_UNITS) | xargs -P 3 -I UNIT sh -c 'tests/equiv/UNIT/run.sh --out build/equiv/UNIT > build/equiv/UNIT.log 2>&1'; \
	status=0; for unit in $(EQUIV_UNITS); do \
	  grep -E '^\[equiv [a-z_]*\] (PROVED|NOT PROVED|FAIL)' build/equiv/$$unit.log || { echo "[equiv] $$unit gave no verdict"; tail -5 build/equiv/$$unit.log; status=1; }; \
	  grep -q '^\[equiv [a-z_]*\] PROVED' build/equiv/$$unit.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "[equiv] PASS"; else echo "[equiv] FAIL"; fi; exit $$status

# Each proof on a copy of its unit with one functional change, which must fail
equiv-damage:
	@mkdir -p build/equiv_damage; status=0; for unit in $(EQUIV_UNITS); do \
	  if tests/equiv/$$unit/run.sh --out build/equiv_damage/$$unit --damage > build/equiv_damage_$$unit.log 2>&1; then \
	    echo "[equiv-damage] $$unit proved on its damaged copy"; status=1; \
	  elif grep -q "^\[equiv $$unit\] FAIL" build/equiv_damage_$$unit.log; then \
	    echo "[equiv-damage] $$unit fails on its damaged copy with a counterexample, as it must"; \
	  else echo "[equiv-damage] $$unit ended without a counterexample on its damaged copy"; tail -3 build/equiv_damage_$$unit.log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "[equiv-damage] PASS"; else echo "[equiv-damage] FAIL"; fi; exit $$status

# The locked testbench at 75 MHz, every run at core_clk 13.333 ns (the specification, section Operation at 75 MHz)
.PHONY: bench-75mhz
bench-75mhz:
	tests/bench_75mhz/run.sh --out build/bench_75mhz

# Clock gate tests: each gated unit against a copy with its gates held open, and no edge where the clock must stop
.PHONY: gate-tests gate-tests-break
gate-tests:
	@status=0; \
	tests/gates/run_rxlev_sram.sh --out build/gates/rxlev_sram || status=1; \
	tests/gates/run_sync_ahb.sh --out build/gates/sync_ahb --threads 2 || status=1; \
	THREADS=2 tests/gates/run_units.sh || status=1; \
	if [ $$status -eq 0 ]; then echo "[gate-tests] PASS"; else echo "[gate-tests] FAIL"; fi; \
	exit $$status

# The same tests on broken copies of the gates, each of which must fail
gate-tests-break:
	@mkdir -p build/gates; status=0; \
	for runner in "tests/gates/run_rxlev_sram.sh --break --out build/gates/rxlev_sram_break" \
	  "tests/gates/run_sync_ahb.sh --break --out build/gates/sync_ahb_break --threads 2" \
	  "tests/gates/run_units.sh --break"; do \
	  if THREADS=2 $$runner > build/gates/break.log 2>&1; then echo "[gate-tests-break] $$runner passed on broken gates"; status=1; \
	  else tail -1 build/gates/break.log; echo "[gate-tests-break] $$runner fails, as it must"; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "[gate-tests-break] PASS"; else echo "[gate-tests-break] FAIL"; fi; \
	exit $$status

# Full sign-off: every result from the committed files, then signoff and the own checks
.PHONY: signoff
signoff:
	@scripts/signoff.sh

# Path reports of a stage database at ss for setup and ff for hold in both modes, and their classes
# PATHS_LIMIT lists every endpoint under that slack; the grade's clock stage must leave +0.4 ns.
PATHS_STAGE = 4_cts
PATHS_OUT   = $(FLOW_DIR)/paths/$(PATHS_STAGE)
PATHS_LIMIT = 0.4
PATHS_RUNS  = func:slow:setup func:fast:hold shift:fast:hold shift:slow:setup

.PHONY: paths
paths:
	@$(MAKE) --no-print-directory path-reports PATHS_DB=$(FLOW_DIR)/$(PATHS_STAGE).odb PATHS_DIR=$(PATHS_OUT)

# Run the four sessions side by side at one thread each, which keeps to the flow's four threads
.PHONY: path-reports
path-reports:
	@mkdir -p $(PATHS_DIR)
	@pids=""; for run in $(PATHS_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; check=$${rest#*:}; \
	  sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  PATHS_DB=$(PATHS_DB) PATHS_SDC=$$sdc PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_CHECK=$$check \
	    PATHS_SLACK_LIMIT=$(PATHS_LIMIT) THREADS=1 PATHS_OUT=$(PATHS_DIR)/$${mode}_$${corner}_$$check.rpt \
	    openroad -no_init -no_splash -exit -threads 1 scripts/path_report.tcl > $(PATHS_DIR)/$${mode}_$${corner}_$$check.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^\[paths\] wrote' $(PATHS_DIR)/*.log; \
	if [ $$status -ne 0 ]; then tail -5 $(PATHS_DIR)/*.log; echo "[paths] FAIL: a report session failed"; exit 1; fi
	python3 scripts/path_classes.py --out $(PATHS_DIR)/classes.txt $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(subst :,_,$(run)).rpt)

# Reports with a line that the classes do not know, or with times that do not add up, must fail
.PHONY: path-classes-damage
path-classes-damage:
	@status=0; for damage in '0,/library setup time/s//library set-up time/' '0,/slack (/{/slack (/s/[0-9]\./7./}'; do \
	  sed "$$damage" $(PATHS_OUT)/func_slow_setup.rpt > $(PATHS_OUT)/damaged.rpt; \
	  if python3 scripts/path_classes.py --out $(PATHS_OUT)/damaged.txt $(PATHS_OUT)/damaged.rpt; then \
	    echo "[classes] FAIL: the report damaged by '$$damage' was read"; status=1; \
	  else echo "[classes] the report damaged by '$$damage' fails, as it must"; fi; \
	done; exit $$status
