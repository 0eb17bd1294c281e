# Sync read-count mutant proofs

[tasks]
hold_prove hold prove
hold_cover hold cover
load_prove load prove

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 40
multiclock on
timeout 900

[engines]
smtbmc yices

[script]
read_verilog -formal start_marker.v
read_slang --top ncm_sync -G SCH_TAPS=8 ncm_sync_bit.sv sky130_fd_sc_hd__sdlclkp_1.sv ncm_clock_gate.sv ncm_late_select.sv ncm_sync_cordic.sv ncm_sync_shadow.sv
proc -norom
memory_map
prep -top ncm_sync

[files]
scripts/mutant_proof/start_marker.v
rtl/ncm_sync_bit.sv
rtl/ncm_clock_gate.sv
rtl/ncm_late_select.sv
rtl/ncm_sync_cordic.sv
tests/unit/models/sky130_fd_sc_hd__sdlclkp_1.sv
hold: ncm_sync_shadow.sv build/mutant_proof/ncm_sync_hold.sv
load: ncm_sync_shadow.sv build/mutant_proof/ncm_sync_load.sv
