# Synthesis
yosys -import

set out $::env(FLOW_DIR)

# Read cells and macros as black boxes
read_liberty -lib $::env(LIB_SLOW)
foreach macro $::env(MACROS) {
  read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_TT_1p8V_25C.lib
}

# Elaborate the RTL
read_slang --keep-hierarchy --top ncm -G SCH_TAPS=$::env(SCH_TAPS) {*}$::env(RTL_FILES)
hierarchy -check -top ncm

# Keep the dwell gate's enable apart from RXLEV's next-state logic until the logic is mapped, so that it shares no
# gates with the slower decode (the specification, section Clock gate enables), and keep l1_ready's selects at the
# last level of their logic
setattr -mod -set keep_hierarchy 1 ncm_rxlev_dwell_enable* ncm_late_select*

# Map generic logic
# Use Kogge-Stone carry logic in every adder. The ripple and Brent-Kung forms left the channel estimate's sum
# 9.5 ns over the period at the slow corner, and this cuts that to 4.9 ns for 6% more cells.
synth -top ncm -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -fast -purge

# Keep register names for the equivalence proofs
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic to the slow corner
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(LIB_SLOW) {*}$dont_use
abc -liberty $::env(LIB_SLOW) -D $::env(SYNTH_DELAY_PS) {*}$dont_use
opt_clean -purge

# Flatten the kept modules once they are mapped
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Tie constants and clean up
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge

check -assert
tee -o $out/1_synth.stat stat -liberty $::env(LIB_SLOW)
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
