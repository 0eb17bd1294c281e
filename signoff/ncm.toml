include = "signoff/ncm.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "hclk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's technology LEF and the run-time copy of the cells' LEF that the flow reads, whose diode pin carries
# diffusion only (scripts/lef_antenna.py), so that antennas are judged as the layout was made
[platform]
lef = ["$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef", "build/flow/lef/sky130_fd_sc_hd.lef"]

# SRAM macros from the kit, with the run-time LEF copies that carry input antenna areas
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# Scan ports exist in the RTL but are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by placement"

# SRAM address and mask pins ask for 0.04 ns slew
[[timing.macro_pin]]
name = ["*.u_mem/addr0*", "*.u_mem/wmask0*", "*.u_mem/din0*", "*.u_mem/csb0", "*.u_mem/web0"]
reason = "the SRAM views set a 0.04 ns transition limit on these inputs that no sky130hd cell can drive; the SDC holds them to its own 1.5 ns limit"

# Tied port-1 pins of the SRAMs in the die corners
[[timing.macro_pin]]
name = ["u_capture.u_cap0.u_mem/addr1*", "u_capture.u_cap0.u_mem/csb1", "u_capture.u_cap2.u_mem/addr1*", "u_capture.u_cap2.u_mem/csb1"]
reason = "port 1 is tied off and its nets never switch; these two macros stand in the die corners with their port-1 pins on the die edge, so each tie reaches its pin across the macro (about 420 um) and no sky130hd cell meets the 0.04 ns limit of the SRAM view there; the SDC holds them to its own 1.5 ns limit"

# AHB-Lite signals that a word-only slave does not need
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hmastlock", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "only word accesses are accepted, so the byte-lane address bits are unused; SEQ and NONSEQ are handled alike; burst, protection and lock carry no meaning for these registers; no register field reaches above bit 21"

# Sample FIFO between rf_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_rxlev.u_fifo.g_pointer_sync[*].u_read_sync.d", "u_rxlev.u_fifo.g_pointer_sync[*].u_write_sync.d"]
reason = "Gray-coded FIFO pointers, one two-flop synchronizer per bit"

[[crossing]]
scheme = "qualified"
from = ["u_rxlev.u_fifo.storage"]
reason = "FIFO storage words are read only after the synchronized Gray write pointer shows them written, and are not rewritten until the synchronized read pointer frees them"

# Core reset into every domain
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst.stage1", "u_core_rst.stage2", "u_rxlev.u_fifo.u_rf_rst.stage1", "u_rxlev.u_fifo.u_rf_rst.stage2"]
reason = "asynchronous assertion, release synchronized into core_clk and rf_clk by ncm_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_ahb.u_core_sync.stage1", "u_core_clr.stage1", "u_rxlev.u_fifo.u_rf_clr.stage1"]
reason = "copies of the core reset through two flops of each reading clock, for the synchronous clears of registers that another domain reads and for the AHB slave's view of the core reset"

# Outline fixed at RTL freeze: 2:1 at 46% utilization of the frozen netlist
[[goal]]
figure = "die_width_um"
min = 3246.0
max = 3246.0

[[goal]]
figure = "die_height_um"
min = 1623.0
max = 1623.0

# Power on the workload at tt in the functional mode. Release 2.0 drew 30.99 mW at 75 MHz (run 22), of which the
# design controls 6.99 mW beside the 24.0 mW SRAM allowance; scaled to 90 MHz with the grade's changes that is the
# plan's 32.5 mW, and the goal keeps 0.5 mW for a longer clock tree under the specification's 34.0 mW
[[goal]]
figure = "power_mw"
max = 33.0

# Feed points at both ends of every met5 strap, where the modem grid joins the block on its east and west edges
[power]
workload = "test=workload"
sources.VPWR = [
  ["met5", 1.0, 86.76],
  ["met5", 3245.0, 86.76],
  ["met5", 1.0, 176.76],
  ["met5", 3245.0, 176.76],
  ["met5", 1.0, 266.76],
  ["met5", 3245.0, 266.76],
  ["met5", 1.0, 356.76],
  ["met5", 3245.0, 356.76],
  ["met5", 1.0, 446.76],
  ["met5", 3245.0, 446.76],
  ["met5", 1.0, 536.76],
  ["met5", 3245.0, 536.76],
  ["met5", 1.0, 626.76],
  ["met5", 3245.0, 626.76],
  ["met5", 1.0, 716.76],
  ["met5", 3245.0, 716.76],
  ["met5", 1.0, 806.76],
  ["met5", 3245.0, 806.76],
  ["met5", 1.0, 896.76],
  ["met5", 3245.0, 896.76],
  ["met5", 1.0, 986.76],
  ["met5", 3245.0, 986.76],
  ["met5", 1.0, 1076.76],
  ["met5", 3245.0, 1076.76],
  ["met5", 1.0, 1166.76],
  ["met5", 3245.0, 1166.76],
  ["met5", 1.0, 1256.76],
  ["met5", 3245.0, 1256.76],
  ["met5", 1.0, 1346.76],
  ["met5", 3245.0, 1346.76],
  ["met5", 1.0, 1436.76],
  ["met5", 3245.0, 1436.76],
  ["met5", 1.0, 1526.76],
  ["met5", 3245.0, 1526.76],
]
sources.VGND = [
  ["met5", 1.0, 41.76],
  ["met5", 3245.0, 41.76],
  ["met5", 1.0, 131.76],
  ["met5", 3245.0, 131.76],
  ["met5", 1.0, 221.76],
  ["met5", 3245.0, 221.76],
  ["met5", 1.0, 311.76],
  ["met5", 3245.0, 311.76],
  ["met5", 1.0, 401.76],
  ["met5", 3245.0, 401.76],
  ["met5", 1.0, 491.76],
  ["met5", 3245.0, 491.76],
  ["met5", 1.0, 581.76],
  ["met5", 3245.0, 581.76],
  ["met5", 1.0, 671.76],
  ["met5", 3245.0, 671.76],
  ["met5", 1.0, 761.76],
  ["met5", 3245.0, 761.76],
  ["met5", 1.0, 851.76],
  ["met5", 3245.0, 851.76],
  ["met5", 1.0, 941.76],
  ["met5", 3245.0, 941.76],
  ["met5", 1.0, 1031.76],
  ["met5", 3245.0, 1031.76],
  ["met5", 1.0, 1121.76],
  ["met5", 3245.0, 1121.76],
  ["met5", 1.0, 1211.76],
  ["met5", 3245.0, 1211.76],
  ["met5", 1.0, 1301.76],
  ["met5", 3245.0, 1301.76],
  ["met5", 1.0, 1391.76],
  ["met5", 3245.0, 1391.76],
  ["met5", 1.0, 1481.76],
  ["met5", 3245.0, 1481.76],
  ["met5", 1.0, 1571.76],
  ["met5", 3245.0, 1571.76],
]

# Hand-off views, committed by make views-commit
[[rebuilt]]
committed = "views/ncm.lef"
built = "build/flow/handoff/ncm.lef"

[[rebuilt]]
committed = "views/ncm_*.lib"
built = "build/flow/handoff/ncm_*.lib"

[[rebuilt]]
committed = "views/ncm_*.sdc"
built = "build/flow/handoff/ncm_*.sdc"
