# Flow settings

# Design
DESIGN     = ncm
RTL_FILES  = $(sort $(wildcard rtl/ncm_*.sv)) rtl/ncm.sv
SCH_TAPS   = 8
THREADS    = 12
FUNC_SDC   = constraints/func.sdc
SHIFT_SDC  = constraints/shift.sdc

# Kit
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SC_DIR     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF   = $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
SC_KIT_LEF = $(SC_DIR)/lef/sky130_fd_sc_hd.lef
# The flow reads a run-time copy of the cells' LEF, whose diode pin has no gate area (scripts/lef_antenna.py)
SC_LEF     = $(abspath $(FLOW_DIR))/lef/sky130_fd_sc_hd.lef
LIB_SLOW   = $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL = $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST   = $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LAYER_RC   = $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
RC_RULES_SLOW    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_TYPICAL = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RC_RULES_FAST    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
KLAYOUT_TECH     = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
KLAYOUT_LAYERS   = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp
MACROS     = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8

# Synthesis
# Aim ABC at the 8.9 ns of logic that an 11.111 ns stage leaves after flops, uncertainty and derate
SYNTH_DELAY_PS = 8900
DONT_USE       = *__probe* *__lpflow* *__einv* *__ebuf* *__clkdly* *__dlymetal* *__sdfrbp* *__sdfxbp* *__sdfsbp* \
                 *__sdfbb* *__sedf*
SYNTH_DONT_USE = $(DONT_USE) *__dlygate* *__dl* *__edf* *__dfxbp* *__dfrbp* *__dfsbp* *__dfbb* *__dfrtn* *__sdf*

# Floorplan
# The die was sized at RTL freeze for 46% utilization of the frozen netlist, and every later release keeps it
UTILIZATION = 46
DIE_WIDTH   = 3246.0
DIE_HEIGHT  = 1623.0
# Die height over width
ASPECT      = 0.5
CORE_MARGIN = 20
SITE        = unithd

# Macro placement
MACRO_CHANNEL = 60
MACRO_HALO    = 10
# Rows start this many um inside the east core edge
MACRO_EAST_GAP = 0
MACROS_NORTH  = u_cap0 u_cap1 u_eqs u_soft
MACROS_SOUTH  = u_cap2 u_cap3 u_decs u_hist

# Pins
PIN_LAYER_H = met3
PIN_LAYER_V = met2

# Taps
TAP_CELL     = sky130_fd_sc_hd__tapvpwrvgnd_1
# Tap every 14 um to stay inside the 15 um well rule with the checkerboard offset
TAP_DISTANCE = 14

# Power grid
RAIL_WIDTH      = 0.48
STRAP4_WIDTH    = 1.6
STRAP4_PITCH    = 56.0
STRAP5_WIDTH    = 3.2
STRAP5_PITCH    = 90.0

# Placement
PLACE_DENSITY   = 0.60

# Scan chains
# Strips of about 30 um keep the hop between neighbours in a chain near the spacing of the flops
SCAN_STRIP      = 30
SCAN_OUT_GATE = sky130_fd_sc_hd__and2_2
MIN_ROUTE_LAYER = met1
MAX_ROUTE_LAYER = met4

# Clock trees
MIN_CLOCK_LAYER     = met3
# Clock wire estimates of the clock stage in kohm and pF per um, fitted to the extraction of a routed database at ss
CLOCK_WIRE_R        = 2.32e-4
CLOCK_WIRE_C        = 2.05e-4
TRUNK_BUFFER        = sky130_fd_sc_hd__clkbuf_16
# Repeaters along the core_clk trunk in um, and tap drivers each serving the branches within TAP_SPAN um, at most
# TAP_BRANCHES of them
TRUNK_SPACING       = 1300
TAP_SPAN            = 400
TAP_BRANCHES        = 8
TAP_MIN_BRANCHES    = 3
# Wire of a trunk, tap or clock pin net on met1 and met2 beyond this many um per pin of the net fails the routing
# stages; global routing counts pin access in whole routing cells of 6.9 um
TRUNK_LOW_LAYER_MAX = 20
TRUNK_LOW_LAYER_GRT = 40
# Clock gates take the strongest drive and are cloned above this many registers or this radius in um, and the free
# core_clk registers are split into groups of about this many
CTS_GATE_CELL       = sky130_fd_sc_hd__sdlclkp_4
CTS_FREE_GROUP      = 150
CTS_GATE_SPLIT      = 200
CTS_GROUP_RADIUS    = 300
# Branch runs longer than this in um get a repeater, and early taps and branches get stages of the trim buffer until
# they are within the skew goal of the latest register
CTS_BRANCH_SPACING  = 500
CTS_SKEW_GOAL       = 0.45
CTS_TRIM_BUFFER     = sky130_fd_sc_hd__clkbuf_2
CTS_ROOT_BUFFER     = sky130_fd_sc_hd__clkbuf_16
CTS_BUFFERS         = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# Leaf clusters of the tree builder, in registers and um
CTS_CLUSTER_SIZE    = 30
CTS_CLUSTER_DIAMETER = 80
# Leaf nets whose registers see more than this many ns at ss on placement estimates are split in two
CTS_CLOCK_SLEW      = 0.18
# Goals at ss on the clock stage's estimates without derates, which its report must meet before routing: latest core_clk
# register, core_clk skew and worst register clock-pin slew in ns, and the hclk offset at the crossing
CTS_LATEST_GOAL     = 3.75
CTS_SKEW_GOAL_ROUTE = 0.6
CTS_SLEW_GOAL       = 0.20
CTS_OFFSET_GOAL     = 0.1
# rf_clk registers are grouped within this radius in um, each group under a root buffer of its own
CTS_RF_RADIUS       = 150
# Registers farther than this many um from their leaf buffer get a clone of it
CTS_LEAF_REACH      = 150
# hclk is delayed by coarse cells down to an offset of 1.0 ns from core_clk at the crossing, then by fine ones to 0.1 ns
# A coarse cell adds about 0.99 ns at ss, so it is used only where it cannot put hclk behind core_clk.
HCLK_DELAY_CELL     = sky130_fd_sc_hd__clkdlybuf4s50_2
HCLK_FINE_CELL      = sky130_fd_sc_hd__clkbuf_2
HCLK_COARSE_OFFSET  = 1.0
HCLK_OFFSET         = 0.1
# Masters tried for the last hclk delay cell, from the longest delay to the shortest, here and in the post-route ECO
HCLK_TUNE_CELLS     = sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2 \
                      sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
SETUP_REPAIR_PASSES = 20
# The clock stage repairs setup to this margin, which routing and extraction take from its estimates
CTS_SETUP_MARGIN    = 0.4
# Trim stages stop this many ns under the latest register, since the setup repair after them sizes up registers and
# makes their leaves later
CTS_TRIM_MARGIN     = 0.1
HOLD_MARGIN         = 0.15
HOLD_BUFFER_PERCENT = 8

# Routing
# Share of each layer, met1 to met4, held back from global routing so that detailed routing converges quickly
ROUTE_ADJUSTMENT = 0.45 0.35 0.1 0.1
DIODE_CELL       = sky130_fd_sc_hd__diode_2
# Buffer beside a gate that diodes leave over the antenna limit (input gate area 0.7425 um2)
ANTENNA_BUFFER   = sky130_fd_sc_hd__buf_8
# Diodes on one net past which the technology LEF's PWL ends (52 of 0.4347 um2 give 22.6 um2 against its last 22.5)
ANTENNA_DIODE_END = 52

# Post-route ECO
# Margins cover the detours that incremental routing gives the new nets
ECO_SLEW_MARGIN  = 10
ECO_CAP_MARGIN   = 10
ECO_HOLD_MARGIN  = 0.05
# Setup repair on the extracted routes leaves this much for the reroute of the nets that it touches
ECO_SETUP_MARGIN = 0.1
# hclk may arrive this many ns before core_clk at the crossing registers, and never after
ECO_HCLK_EARLY   = 0.15
# Worst clock-pin slew at ss before a leaf net is split: the specification's 150 ps at tt is about 0.23 ns at ss
ECO_CLOCK_SLEW   = 0.20
FILL_CELLS       = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
