# Scheduler divider mutant proofs

[tasks]
hold_prove hold prove
hold_cover hold cover
load_prove load prove

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 40
multiclock on
timeout 900

[engines]
smtbmc yices

[script]
read_verilog -formal start_marker.v history_free.v
read_slang --top ncm_sched ncm_sync_bit.sv sky130_fd_sc_hd__sdlclkp_1.sv ncm_clock_gate.sv ncm_sram_256x32.sv ncm_sched_divide.sv ncm_sched_divide_mutant.sv ncm_sched_rank.sv ncm_late_select.sv ncm_sched_shadow.sv
proc -norom
memory_map
prep -top ncm_sched

[files]
scripts/mutant_proof/start_marker.v
scripts/mutant_proof/history_free.v
rtl/ncm_sync_bit.sv
rtl/ncm_clock_gate.sv
rtl/ncm_sram_256x32.sv
rtl/ncm_sched_divide.sv
rtl/ncm_sched_rank.sv
rtl/ncm_late_select.sv
tests/unit/models/sky130_fd_sc_hd__sdlclkp_1.sv
build/mutant_proof/ncm_sched_shadow.sv
hold: ncm_sched_divide_mutant.sv build/mutant_proof/ncm_sched_divide_hold.sv
load: ncm_sched_divide_mutant.sv build/mutant_proof/ncm_sched_divide_load.sv
