# Equivalence proofs of the surviving mutants

# The RTL under proof and the run folder; release 1.2 proves its patched copy in a folder of its own
MUTANT_RTL ?= rtl
MUTANT_DIR ?= build/mutant_proof
MUTANT_SBY  = scripts/mutant_proof/rxlev_mutant.sby scripts/mutant_proof/divide_mutant.sby \
              scripts/mutant_proof/read_mutant.sby

.PHONY: mutant-proof

# Each mutant that signoff leaves as a survivor must be proved equal wherever the design reads what it changes, a
# cover must show the change in a reachable state, and the same proof must fail on a load mutant that does change
# the function. Signoff numbers the windows_left mutant 93 in releases 1.x, 94 in release 2.0 and 97 in release 3.0
# (96 before the stale type-4 report's mend), the steps_left mutant 7 in release 2.0 and 10 in release 3.0, and the
# read_left mutant 103 in release 2.0 and 105 in release 3.0 (104 before that mend).
# SBY exits 0 on PASS and 2 on FAIL; a time-out, an unknown induction or an error is never accepted.
mutant-proof:
	@mkdir -p $(MUTANT_DIR)
	@python3 scripts/mutant_proof/mutate.py hold $(MUTANT_RTL)/ncm_rxlev.sv $(MUTANT_DIR)/ncm_rxlev_hold.sv
	@python3 scripts/mutant_proof/mutate.py load $(MUTANT_RTL)/ncm_rxlev.sv $(MUTANT_DIR)/ncm_rxlev_load.sv
	@python3 scripts/mutant_proof/divide_mutant.py hold $(MUTANT_RTL) $(MUTANT_DIR)
	@python3 scripts/mutant_proof/divide_mutant.py load $(MUTANT_RTL) $(MUTANT_DIR)
	@python3 scripts/mutant_proof/read_mutant.py hold $(MUTANT_RTL)/ncm_sync.sv $(MUTANT_DIR)/ncm_sync_hold.sv
	@python3 scripts/mutant_proof/read_mutant.py load $(MUTANT_RTL)/ncm_sync.sv $(MUTANT_DIR)/ncm_sync_load.sv
	@for sby in $(MUTANT_SBY); do \
	  sed -e 's|^scripts/|$(CURDIR)/scripts/|' -e 's|^tests/|$(CURDIR)/tests/|' -e 's|^rtl/|$(CURDIR)/$(MUTANT_RTL)/|' \
	    -e 's|^\(.* \)\{0,1\}build/mutant_proof/|\1$(CURDIR)/$(MUTANT_DIR)/|' $$sby > $(MUTANT_DIR)/$${sby##*/}; \
	done
	@status=0; \
	for run in rxlev:hold_prove rxlev:hold_cover rxlev:load_prove divide:hold_prove divide:hold_cover \
	           divide:load_prove read:hold_prove read:hold_cover read:load_prove; do \
	  group=$${run%%:*}; task=$${run#*:}; \
	  echo "[mutant-proof] running $$group $$task"; \
	  sby -f $(MUTANT_DIR)/$${group}_mutant.sby -d $(MUTANT_DIR)/$${group}_$$task $$task \
	    > $(MUTANT_DIR)/$${group}_$$task.log 2>&1; \
	  code=$$?; \
	  grep -E 'summary: +(failed|reached|successful)|DONE' $(MUTANT_DIR)/$${group}_$$task.log | sed 's/^SBY *[0-9:]* */  /'; \
	  case $$run:$$code in \
	    rxlev:hold_prove:0) echo "[mutant-proof] the windows_left mutant (93 in releases 1.x, 94 in release 2.0, 97 in release 3.0) proved equal at the ports of ncm_rxlev" ;; \
	    rxlev:hold_cover:0) echo "[mutant-proof] the window count differs in a reachable state, so the proof is not vacuous" ;; \
	    divide:hold_prove:0) echo "[mutant-proof] the steps_left mutant (7 in release 2.0, 10 in release 3.0) proved equal in every cycle that ncm_sched reads the divider" ;; \
	    divide:hold_cover:0) echo "[mutant-proof] the step count differs and a later division is read in one trace, so the proof is not vacuous" ;; \
	    read:hold_prove:0) echo "[mutant-proof] the read_left mutant (103 in release 2.0, 105 in release 3.0) proved equal at rd_req of ncm_sync, with the count held or clocked in reset" ;; \
	    read:hold_cover:0) echo "[mutant-proof] the read count differs and a later read is granted in one trace, so the proof is not vacuous" ;; \
	    *:load_prove:2) echo "[mutant-proof] $$group load mutant fails, as it must" ;; \
	    *) echo "[mutant-proof] $$group $$task ended with status $$code, not the expected result"; status=1 ;; \
	  esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "[mutant-proof] PASS"; else echo "[mutant-proof] FAIL"; fi; \
	exit $$status
