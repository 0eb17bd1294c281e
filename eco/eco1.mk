# Release 1.2: functional ECO on the routed database of release 1.1

ECO1_DIR       = build/eco1
ECO1_FLOW      = $(ECO1_DIR)/flow
ECO1_PATCHES   = $(sort $(wildcard eco/*.patch))
ECO1_RTL_FILES = $(RTL_FILES:rtl/%=$(ECO1_DIR)/rtl/%)

.PHONY: eco1-rtl eco1-synth

# Copy the frozen RTL and bench and apply the patches
eco1-rtl:
	@rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	@mkdir -p $(ECO1_DIR)
	@cp -r rtl tb $(ECO1_DIR)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_DIR) --no-backup-if-mismatch < $$patch || { echo "[eco1-rtl] FAILED on $$patch"; exit 1; }; \
	  echo "[eco1-rtl] applied $$patch"; \
	done

# Synthesis of the patched RTL, the netlist that the ECO is proved against
eco1-synth: eco1-rtl
	@mkdir -p $(ECO1_FLOW)
	@FLOW_DIR=$(ECO1_FLOW) RTL_FILES='$(ECO1_RTL_FILES)' $(STAGE) eco1_synth $(ECO1_FLOW)/1_synth.v flow/synth.tcl \
	  $(ECO1_RTL_FILES) -- env FLOW_DIR=$(ECO1_FLOW) RTL_FILES='$(ECO1_RTL_FILES)' yosys -c flow/synth.tcl
	@grep -m1 ' cells$$' $(ECO1_FLOW)/1_synth.stat | awk '{print "[eco1-synth] " $$1 " cells"}'

.PHONY: eco1 eco1-database eco1-flow

# Registers that the patch changes, against the release netlist
$(ECO1_FLOW)/eco1_changes.tsv: eco1-synth
	@python3 eco/eco1_changes.py $(FLOW_DIR)/1_synth.v $(ECO1_FLOW)/1_synth.v $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO on the routed database of release 1.1: swap, legalize, reroute, antennas, fill
eco1: final $(ECO1_FLOW)/eco1_changes.tsv
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW) libs
	@FLOW_DIR=$(ECO1_FLOW) $(STAGE) eco1 $(ECO1_FLOW)/6_final.odb flow/load.tcl eco/eco1.tcl flow/trunk_check.tcl \
	  $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.txt $(ECO1_FLOW)/eco1_changes.tsv $(FUNC_SDC) \
	  -- env FLOW_DIR=$(ECO1_FLOW) ECO1_START=$(FLOW_DIR)/6_final.odb ECO1_CHANGES=$(ECO1_FLOW)/eco1_changes.tsv \
	  ECO1_CHAINS=$(FLOW_DIR)/scan_chains.txt ECO1_LOG=$(ECO1_FLOW)/6_final.log $(OPENROAD) eco/eco1.tcl
	@grep -E '^\[eco1\]' $(ECO1_FLOW)/6_final.log

# Stands for the final stage in the ECO's folder, whose database the eco1 stage writes
eco1-database:

# GDS, picture and hand-off views of the ECO database
eco1-flow: eco1
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW) FINAL_TARGET=eco1-database gds image handoff

# Lock, design and bench checks of the release-1.2 configuration, for CI
.PHONY: signoff-ci-eco1
signoff-ci-eco1: eco1-rtl
	signoff run signoff/ncm_eco1.toml --only lock,design,bench --out build/signoff-ci-eco1

# Copy the ECO's small text views into views/, as the current hand-off
.PHONY: eco1-views-commit
eco1-views-commit: eco1
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW) FINAL_TARGET=eco1-database COMMIT_DIR=views views-commit

# Mutant 93's proof on the patched RTL
.PHONY: eco1-mutant-proof
eco1-mutant-proof: eco1-rtl
	@$(MAKE) --no-print-directory MUTANT_RTL=$(ECO1_DIR)/rtl MUTANT_DIR=$(ECO1_DIR)/mutant_proof mutant-proof

.PHONY: eco1-fifo-reset fifo-reset-1.1

# Core reset cases of the sample FIFO on the patched RTL
eco1-fifo-reset: eco1-rtl
	python3 tests/fifo_reset/run.py $(ECO1_DIR)/rtl $(ECO1_DIR)/fifo_reset

# The same cases on release 1.1, which must fail in simulation rather than in the build
fifo-reset-1.1:
	@mkdir -p build/fifo_reset_1.1
	@if python3 tests/fifo_reset/run.py rtl build/fifo_reset_1.1 > build/fifo_reset_1.1/run.log; then \
	  echo "[fifo-reset-1.1] FAIL: release 1.1 passed"; exit 1; fi
	@tail -1 build/fifo_reset_1.1/run.log
	@grep -Eq '^\[fifo_reset\] FAIL: [1-9][0-9]* of [0-9]+ cases failed, 0 without a RESULT line$$' build/fifo_reset_1.1/run.log \
	  || { echo "[fifo-reset-1.1] FAIL: release 1.1 did not run to a result"; exit 1; }
	@echo "[fifo-reset-1.1] PASS: release 1.1 fails, as it must"
