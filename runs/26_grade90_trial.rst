26: Release 2.0's RTL at 90 MHz, through the clock stage
========================================================

This run places release 2.0's RTL at 90 MHz (core_clk 11.111 ns, hclk
22.222 ns, rf_clk and scan shift unchanged) to find the paths that fail
before any RTL or clock-tree work is done for the faster grade. It ran the
main flow's own stages, from synthesis to the clock stage, with the
constraints and make target of commit 10aad59 (``make grade90`` at that
commit finds every stage up to date), with four threads and in a build
folder of its own::

   make grade90          # make cts FLOW_DIR=build/grade90 FUNC_SDC=constraints/grade90/func.sdc
                         #   SHIFT_SDC=constraints/grade90/shift.sdc SYNTH_DELAY_PS=8900 THREADS=4
   make grade90-paths
   make grade90-reference REFERENCE_DIR=<run 22's build>/flow
   make path-classes-damage

The RTL, the flow scripts, ``flow/config.mk`` and the release constraints
are those of release 2.0. With this commit's Makefile, the stamps of run
22's synthesis, floorplan, global placement and clock stage still match
their inputs (each digest computed as ``scripts/stage.sh`` computes it,
without running the stage). The clock stage missed one of its own goals, so
``make grade90`` stopped after it. The stage had written and stamped
``4_cts.odb`` before the goal check, and that database is the one timed
below.

Timing was read by ``make grade90-paths`` (``scripts/path_report.tcl``) on
the clock-stage database, with propagated clocks and the placement
parasitics that the clock stage itself estimates (the layer RC of the kit,
the fitted clock wire RC of ``flow/config.mk``). Each session loads one
corner: ss for setup and ff for hold, in the functional and the shift mode.
``scripts/path_classes.py`` then reads every line of those reports, sorts
the endpoints into classes and fails on a line that it does not know or on a
path whose times do not add up. ``make path-classes-damage`` feeds it two
damaged copies of this run's setup report, and it fails on both, as it
must::

   [classes] FAIL: build/grade90/paths/damaged.rpt:118: unexpected line on the capture side: '  -0.651   13.368   library set-up time'
   [classes] FAIL: build/grade90/paths/damaged.rpt:124: line 9: slack -7.612 does not follow from the times: '           -7.612   slack (VIOLATED)'

The same reports were made on the main line's clock-stage database of run
22 (75 MHz constraints, read only) by ``make grade90-reference``, which
lists every endpoint within 2.222 ns of failing. That is what the shorter
period takes from a full-cycle path, so those endpoints are the ones that
the grade puts at risk.

Constraints
-----------

``constraints/grade90/func.sdc`` and ``shift.sdc`` are the release files
with every figure that follows the period changed. Uncertainty, derates
(5%, 10% on the SRAMs), drivers, loads, case analysis, the minimum delays
and the hresetn multicycle with its reason are kept as they stand.

==================================  ===========  ===========
Figure (ns)                         75 MHz       90 MHz
==================================  ===========  ===========
core_clk period                     13.333       11.111
hclk period                         26.666       22.222
rf_clk period, shift clocks         38.461, 50   unchanged
h* input max, output max            13.3, 12.0   11.083, 10.0
l1_*, scan_in, core_rst_n in max    6.7          5.583
l1_*, scan_out output max           6.0          5.0
seq_* output max (min)              5.3 (-1.0)   4.417 (-1.0)
rf_* input max (min), at the pin    15.4 (2.0)   unchanged
set_max_delay, both modes           13.333       11.111
==================================  ===========  ===========

The comment above the hresetn multicycle now names the 11.083 ns budget.
When this run was made, the testbench checked a release window of 1.0 to
13.3 ns after an hclk edge at every period. Run 24 made the window scale
with the period (11.083 ns at 11.111 ns).

Synthesis got ``SYNTH_DELAY_PS=8900``: the 11.111 ns stage less the same
flop, uncertainty and derate share that turns 13.333 ns into the main line's
11,000 ps. The netlist that ABC wrote is equal byte for byte to run 22's
(50,137 cells), so the mapping does not move between the two targets and
synthesis is no lever for the grade at these settings.

Stages
------

=====================  =========  ==========================================
Stage                  Time (s)   Result
=====================  =========  ==========================================
synthesis              32         50,137 cells, equal to run 22's netlist
floorplan to pdn       22         as the main line, with the shift check
global placement       327        timing-driven on the 90 MHz constraints
scan stitch to place   27         7,967 scan flops in 8 chains
clock stage            676        database written, goal check failed
path reports           21         four sessions of one thread, each database
=====================  =========  ==========================================

``make grade90`` took 18 min 06 s. The clock stage's setup repair found 343
failing endpoints at -2.239 ns and left 29 at -0.545 ns, after resizing 714
cells up and adding 112 buffers (run 22's stage resized 17 cells and added
none). It then added 233 hold buffers (240 in run 22). The design area that
the stage reports, macros included, is 2,505,284 um2, 6,728 um2 more than
run 22's.

Clock trees
-----------

The stage printed::

   [cts] core_clk   7377 sinks  insertion 3.043 to 3.660 ns, mean 3.421 ns, skew 0.617 ns
   [cts] FAIL: core_clk skew 0.617 ns, goal 0.600 ns

===========================  ===========================  ===========================
At ss, estimates, no derate  75 MHz (run 22)              90 MHz (this run)
===========================  ===========================  ===========================
core_clk insertion, skew     3.178 to 3.624 ns, 0.446 ns  3.043 to 3.660 ns, 0.617 ns
hclk insertion, skew         3.199 to 3.533 ns, 0.334 ns  3.346 to 3.667 ns, 0.321 ns
rf_clk insertion, skew       1.365 to 1.551 ns, 0.187 ns  1.286 to 1.487 ns, 0.201 ns
worst clock-pin slew         0.176 ns                     0.176 ns
hclk offset at crossing      0.039 ns, 6 delay cells      -0.025 ns, 6 delay cells
branches, trim stages        81, 19 + 25                  80, 16 + 29
===========================  ===========================  ===========================

Only two registers take their clock before 3.15 ns: ``u_sync.passing_3``
(3.043 ns, below ``u_sync.u_score_gate.u_cell_copy3``) and
``u_mlse.metric[109]`` (3.080 ns, below ``u_mlse.u_gate.u_cell_copy5``).
Each hangs on a buffer one level above the leaves of its gate's tree
(``clkbuf_1_*``), where the other registers of the same gate copy sit below
a leaf buffer. Without them the skew would be at most 0.51 ns. The placement
differs from run 22's because global placement is timing-driven, so the tree
builder's clusters differ too (75 gate copies here, 76 in run 22).

Timing at the clock stage
-------------------------

=============  ==================  ======================  ===========  ============
Path group     Setup WNS, TNS ss   Failing (of)            Hold WNS ff  75 MHz setup
=============  ==================  ======================  ===========  ============
core_clk       -0.612, -9.901      66 (15,091)             +0.111       +0.094
hclk           +3.189, 0           0 (1,008)               +0.133       +4.723
rf_clk         +20.077, 0          0 (218)                 +0.171       +20.008
asynchronous   +4.624, 0           0 (1,971)               +0.159       +7.083
path delay     +1.995, 0           0 (39)                  (no hold)    +2.614
=============  ==================  ======================  ===========  ============

Hold passes at ff in both modes (shift: test_clk +0.111 ns, test_clk_rf
+0.171 ns), and so does setup in shift at ss (test_clk +20.798 ns,
test_clk_rf +25.460 ns, the 11.111 ns bounds +7.660 ns). Run 22's database
reads +0.133 ns and +0.162 ns of hold at ff on core_clk and hclk.

Failing endpoints
-----------------

Each endpoint takes the class of its own worst path. Logic is the sum of
cell delays from the launching clock pin (clock-to-output included), wire is
the RC delay into each input pin (the load of a net is inside its driver's
delay), and clock is the launch insertion less the capture insertion, both
at ss with derates.

=========================  =====  =========  ========  ==============
Class (90 MHz)             Count  Worst ns   TNS ns    Levels, median
=========================  =====  =========  ========  ==============
register to register       52     -0.612     -8.031    24 (max 31)
input port                 5      -0.414     -1.573    13 (max 14)
crossing hclk to core_clk  4      -0.092     -0.175    16 (max 17)
clock gate enable          5      -0.031     -0.119    14 (max 14)
=========================  =====  =========  ========  ==============

By start and end group: 51 from the decoder to the decoder (the
add-compare-select metrics ``u_decoder.g_acs[*].u_acs.metric_*`` from
``u_decoder.cost[*]``, and one survivor word), one in the equalizer
(``u_mlse.branch[190]``, -0.027 ns), four from ``l1_ready`` to the
scheduler's state, one from ``l1_ready`` to the top-level ``l1_data[16]``
register, four from the hclk register ``ba_gen[29]`` to ``u_sched.count``,
four from ``u_rxlev.skip[0]`` to the dwell gate and one from
``u_sched.work_entry[3]`` to the job gate.

=====================================================  =======  ======  ======  =====  ======
Worst path                                             Slack    Levels  Logic   Wire   Clock
=====================================================  =======  ======  ======  =====  ======
u_decoder.cost[25] to g_acs[10].u_acs.metric_one[10]   -0.612   28      10.242  0.007  +0.550
l1_ready to u_sched.state[3] (external 5.658)          -0.414   13      4.225   0.029  +0.563
ba_gen[29] (hclk) to u_sched.count[11]                 -0.092   16      9.655   0.018  +0.442
u_rxlev.skip[0] to u_rxlev.u_dwell_gate.u_cell_copy6   -0.031   14      9.330   0.115  +1.025
=====================================================  =======  ======  ======  =====  ======

The decoder's path, from ``build/grade90/paths/func_slow_setup.rpt``::

   0.001    3.731 ^ u_decoder.cost[25]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   0.747    4.478 v u_decoder.cost[25]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.000   13.980 v u_decoder.g_acs[10].u_acs.metric_one[10]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)
   0.001   14.292 ^ u_decoder.g_acs[10].u_acs.metric_one[10]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
  -0.400   13.892   clock uncertainty
   0.127   14.019   clock reconvergence pessimism
  -0.651   13.368   library setup time
          -0.612   slack (VIOLATED)

The decoder's add-compare-select step is 10.2 ns of cells over 28 levels,
the longest logic among the failing paths. Its capturing registers sit 0.55
ns earlier on the tree than ``u_decoder.cost``, which is almost its whole
miss, so a tree that brings them level would nearly close it on these
estimates, before routing adds to the wire. The dwell gate's path is alike,
with 8.6 ns after the launching register against a gate clock 1.0 ns ahead
of it.

Clock gate enables
------------------

At 11.111 ns the stage budget of the specification (section "Timing budget")
becomes (11.111 - 0.4 - 1.3 - 0.15) / 1.05 = 8.8 ns of logic. A gate's clock
pin sees the edge about 1.6 ns before the registers that launch its enable,
which leaves an enable about 7.2 ns of cells and wire after the launching
register's clock-to-output. Every gate copy is listed in ``classes.txt``;
the table gives each gate with its copies together (worst slack, longest
enable after the launching register, most levels, and the range of the
gate's clock lead over the launching register).

=================================  ===============================  =====================================
Gate                               75 MHz: slack, after, levels     90 MHz: slack, after, levels, lead
=================================  ===============================  =====================================
u_rxlev.u_dwell_gate (10 copies)   +1.185, 9.714, 14                -0.031, 8.602, 14, 0.76 to 1.29 (4 fail)
u_sched.u_job_gate (2)             +0.094, 9.366, 14                -0.027, 7.676, 12, 1.45 to 1.49 (1 fails)
u_sync.u_window_gate (9; 10)       +2.837, 7.567, 10                +0.296, 7.435, 8, 1.28 to 1.48
u_sync.u_score_gate (5)            +3.105, 6.927, 9                 +1.544, 6.552, 8, 1.19 to 1.48
u_sched.u_hist.u_mem_gate          +3.664, 6.651, 12                +1.623, 6.541, 10, 0.96
u_sched.u_bank_gate (2)            +3.298, 6.317, 11                +1.665, 5.929, 9, 1.45 to 1.48
u_capture.u_cap3.u_mem_gate        +4.045, 6.919, 12                +1.709, 7.238, 12, 0.60
u_capture.u_cap2.u_mem_gate        +4.273, 6.908, 12                +2.109, 6.973, 11, 0.39
u_capture.u_cap0.u_mem_gate        +4.294, 6.919, 10                +2.247, 6.854, 10, 0.40
u_sched.u_table_gate (4)           +4.812, 5.295, 13                +2.732, 4.722, 10, 1.42 to 1.44
u_capture.u_cap1.u_mem_gate        +5.048, 5.924, 10                +3.082, 5.877, 10, 0.61
u_capture.u_gate (5)               +5.809, 4.598, 7                 +3.770, 4.546, 7, 1.14 to 1.22
u_decoder.u_clock_gate (6)         +6.070, 4.305, 7                 +3.897, 4.295, 7, 1.11 to 1.41
u_mlse.u_gate (13; 14)             +4.780, 4.979, 8                 +4.151, 3.258, 5, 1.30 to 1.56
u_rxlev.u_power.u_power_gate (2)   +6.970, 2.851, 3                 +4.465, 3.379, 4, 1.13 to 1.22
u_sync.u_control_gate (6; 5)       +6.657, 3.260, 5                 +4.827, 3.134, 5, 1.19 to 1.43
u_decoder.u_decs.u_mem_gate        +8.990, 1.874, 4                 +6.361, 1.866, 4, 0.95
u_decoder.u_soft.u_mem_gate        +8.893, 2.130, 3                 +6.519, 1.756, 3, 1.01
u_mlse.u_eqs.u_mem_gate            +10.583, 0.008, 0                +8.217, 0.009, 0, 0.83
u_ahb.u_config_gate (hclk)         +20.969, 2.957, 3                +16.486, 3.014, 4, 1.21
u_ahb.u_ba_gate (2, hclk)          +20.451, 3.661, 5                +16.761, 2.903, 4, 1.21
=================================  ===============================  =====================================

Twenty-two enables are over 7.2 ns at 90 MHz: every copy of the dwell gate
(8.12 to 8.60 ns), both job gates (7.67 ns), nine window gates (7.42 to 7.44
ns) and the ``u_cap3`` SRAM gate (7.24 ns). Five of them fail. The setup
repair of the clock stage took the job gate from 9.37 ns over 14 levels (run
22, clock stage) to 7.68 ns over 12 by sizing, which is why it fails by
0.027 ns and not by the 2.1 ns that the shorter period alone would take.
Routing will take part of that back, so these enables must be computed a
cycle early from next-state logic: the dwell, job and window gates, with the
``u_cap3`` gate at the margin. Hold on every enable passes at ff (worst
+0.548 ns, ``u_mlse.u_eqs.u_mem_gate``).

SRAM paths
----------

Every read launches at the falling edge of ``clk0`` and is captured at the
next rising edge, so it has half a period (5.556 ns). No SRAM path fails.

=====================  ===============  ===============  =================
At ss                  Read, 75 MHz     Read, 90 MHz     Inputs, 75 / 90
=====================  ===============  ===============  =================
u_capture.u_cap0..3    +5.178 to 5.401  +4.101 to 4.258  +3.624 / +1.510
u_decoder.u_decs       +5.323           +4.273           +9.320 / +6.721
u_decoder.u_soft       +5.496           +4.354           +9.122 / +6.721
u_mlse.u_eqs           +5.345           +4.268           +10.807 / +8.430
u_sched.u_hist         +5.539           +4.482           +4.021 / +1.923
=====================  ===============  ===============  =================

A read is the macro's clock-to-output (0.39 to 0.44 ns with the derate)
straight into its read register, with ``clk0`` up to 0.36 ns later than the
read registers. Each read loses 1.05 to 1.15 ns against 75 MHz, close to the
1.111 ns by which half a period shrinks. The tightest inputs are the capture
writes into ``u_cap2`` (+1.510 ns) and the history reads into ``u_hist``
(+1.923 ns). At ff the reads hold by +5.64 ns or more and the inputs by
+0.189 ns or more.

Ports
-----

=============================  =========  ===========  ===========  ============
Ports (setup at ss)            Budget     75 MHz       90 MHz       Hold at ff
=============================  =========  ===========  ===========  ============
l1_ready, l1_gap in            5.583      +0.137       -0.414       +1.289
l1_* out                       5.0        +4.657       +3.434       +0.297
seq_* out                      4.417      +1.562       +0.473       +0.171
h* in                          11.083     +7.302       +4.975       +1.088
h* out                         10.0       +5.644       +3.189       +0.279
hresetn to core_clk (2 cyc.)   11.083     +10.516      +8.156       +1.413
rf_* in, at the pin            15.4       +20.008      +20.077      +1.665
scan_in[1..7] in               5.583      +4.166       +2.993       +1.135
core_rst_n, scan_in[0] bound   11.111     +2.614       +1.995       (no hold)
=============================  =========  ===========  ===========  ============

``l1_ready`` is the one port that fails: five endpoints, worst -0.414 ns to
``u_sched.state[3]``. Its 13 levels take 4.2 ns (5.1 ns over 12 levels at 75
MHz, before the repair sized them), but the scheduler's state registers take
their clock 0.56 ns before the mean arrival that the budget counts from
(3.142 against 3.705 ns). The RF sequencer outputs keep +0.473 ns at ss and
+0.171 ns of hold at ff.

Crossings between hclk and core_clk
-----------------------------------

===============================  ==========================  ==========================
Crossing                         75 MHz (worst, endpoints)   90 MHz (worst, failing)
===============================  ==========================  ==========================
hclk to core_clk registers       +1.777, 731                 -0.092, 4
hclk to core_clk gate enables    +0.925, 9                   +0.142, 0
hclk to core_clk SRAM inputs     +4.624, 2                   +1.923, 0
core_clk to hclk registers       +7.215, 37                  +5.481, 0
hold at ff, hclk to core_clk     +0.133                      +0.139
hold at ff, core_clk to hclk     +0.174                      +0.133
===============================  ==========================  ==========================

The four failing crossings start at the BA list's ``ba_gen[29]`` in the AHB
slave's hclk domain and end in the scheduler's ``u_sched.count``: 9.66 ns of
logic over 16 levels in one core period, and ``ba_gen[29]`` takes its clock
0.44 ns after the counting registers. The means of the two trees at the
crossing registers stay within 0.025 ns of each other, so the loss is
local to these registers.

Against the 75 MHz main line
----------------------------

At 75 MHz run 22's clock-stage database fails nowhere at ss, and 650
core_clk endpoints lie within 2.222 ns of failing: 588 register to register,
45 from input ports, 12 clock gate enables and 5 output ports. Among them
are 208 within the decoder, 138 within the equalizer, 123 within the
scheduler and 46 within sync. At 90 MHz, after the clock stage's repair at
the new period, 66 endpoints fail on placement estimates. The decoder's
paths (+0.413 ns at worst at 75 MHz) are the ones that sizing could not
bring through, with ``l1_ready``, the dwell and job gates and one hclk
crossing.

Endpoints under +0.4 ns
-----------------------

The plan of the grade asks every core_clk endpoint to keep +0.4 ns at the
clock stage, so the same database was read again with that limit, at ss in
the functional mode alone::

   make grade90-paths PATHS_LIMIT=0.4 PATHS_OUT=build/grade90/paths_04 PATHS_RUNS=func:slow:setup

It took 22 s and found 524 endpoints under +0.4 ns::

   register to register                         375   -0.612    -8.031  22, 31
   input port                                    26   -0.414    -1.573  12, 14
   crossing hclk to core_clk                    105   -0.092    -0.175  16, 17
   clock gate enable                             18   -0.031    -0.119  12, 14

   u_decoder register -> u_decoder register                      198   -0.612
   u_mlse register -> u_mlse register                            115   -0.027
   top register -> u_sched register                               94   -0.092
   u_sync register -> u_sync register                             34    0.002
   port port -> top register                                      19   -0.090
   u_rxlev register -> u_rxlev register                           14    0.003
   top register -> top register                                   14    0.096
   u_rxlev register -> top register                               10    0.209
   u_rxlev register -> u_rxlev gate enable                         8   -0.031
   u_sync register -> u_sync gate enable                           8    0.296
   port port -> u_sched register                                   5   -0.414
   u_sched register -> u_sched gate enable                         2   -0.027
   port port -> u_decoder register                                 2    0.295
   u_mlse register -> top register                                 1    0.160

RXLEV's window sum (``u_rxlev.u_power.power[31]``) keeps +0.003 ns over 24
levels of its carry-select blocks. The equalizer's path metrics, its
add-compare-select recursion, do not appear, and a ``report_checks`` to
every ``u_mlse.metric`` flip-flop in a session of its own, loaded as
``scripts/path_report.tcl`` loads the database, gives +0.407 ns over 18
levels (``u_mlse.metric[90]`` to ``u_mlse.metric[47]``). That query is not
part of the make targets.

What was not checked
--------------------

- Every figure here is from placement estimates at the clock stage. Nothing
  was routed or extracted, and the post-route repair rounds were not run.
- The SRAMs have a typical view only (10% derate), so every SRAM figure is
  an estimate.
- Hold was read at ff only, not at ss or tt, and setup at ss only.
- ``signoff`` was not run on this database, and the clock stage's goal miss
  (skew 0.617 ns against 0.600 ns) was not repaired.
- The testbench, its reset lengths and the hresetn window were not run at
  11.111 ns in this run.
