# RXLEV mutant proofs

[tasks]
hold_prove hold prove
hold_cover hold cover
load_prove load prove

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 12
multiclock on
timeout 900

[engines]
prove: smtbmc yices
cover: smtbmc yices

[script]
read_verilog -formal start_marker.v
read_slang --top rxlev_miter ncm_sync_bit.sv ncm_reset_sync.sv sky130_fd_sc_hd__sdlclkp_1.sv ncm_clock_gate.sv ncm_rxlev_fifo.sv ncm_rxlev_power.sv ncm_rxlev_dwell_enable.sv ncm_rxlev.sv ncm_rxlev_mutant.sv rxlev_miter.sv
proc -norom
memory_map
prep -top rxlev_miter

[files]
scripts/mutant_proof/start_marker.v
scripts/mutant_proof/rxlev_miter.sv
rtl/ncm_sync_bit.sv
rtl/ncm_reset_sync.sv
rtl/ncm_clock_gate.sv
rtl/ncm_rxlev_fifo.sv
rtl/ncm_rxlev_power.sv
rtl/ncm_rxlev_dwell_enable.sv
rtl/ncm_rxlev.sv
tests/unit/models/sky130_fd_sc_hd__sdlclkp_1.sv
hold: ncm_rxlev_mutant.sv build/mutant_proof/ncm_rxlev_hold.sv
load: ncm_rxlev_mutant.sv build/mutant_proof/ncm_rxlev_load.sv
