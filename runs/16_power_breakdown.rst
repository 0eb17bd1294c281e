16: Power breakdown of release 1.2
==================================

Release 1.2 signs off at 44.88 mW on the testbench's workload at tt in the
functional mode. Before the clock-gating plan of release 2.0 is written, this
run takes that figure apart by unit, by clock gate and by SRAM macro. No
design tool was run. ``scripts/power_breakdown.py`` reads the sign-off run of
release 1.2 (the database of runs 14 and 15, commit 4b1b9f9,
``6_final.odb`` SHA-256 417033e2...) with the ECO build's netlist and RTL::

   python3 scripts/power_breakdown.py build/signoff/ncm_eco1 \
       --netlist build/eco1/flow/6_final.v --rtl build/eco1/rtl \
       --limits signoff/ncm.limits.toml --out OUT

It ran on a copy of that sign-off folder whose ``report.json`` and
``power/instances.tsv`` have the same SHA-256 as the folder itself, and took
12 s. It writes ``breakdown.txt``, ``breakdown.tsv`` (every table in long
form) and ``instances.tsv`` (the unit, part and rule of each instance).

What sign-off measured
----------------------

Sign-off computes the power in OpenROAD from the routed database, the tt
SPEF and the pin activity of the testbench's workload run (``+test=workload``)
on the final netlist. That run lasted 1.437 ms, or 107,756 core_clk cycles at
13.333 ns (13.334 ns in the simulator), and the bench drove one sample in
four rf_clk cycles, 6.5 MS/s, which is 24 times the real 270.833 kS/s. The
sign-off run's power check reported (items and notes of its
``report.json``, then lines of ``power/power.log`` and ``activity/run.log``)::

   annotated   100 % (at least 95), of 205796 pins
   total       44.88 mW on the run test=workload, mode func, corner tt_025C_1v80
   note        activity comes from a run without cell delays, so glitch power is left out
   note        the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8,
               sky130_sram_1kbyte_1rw1r_8x1024_8 is only what Liberty and power.macro_mw state,
               if anything, so power and IR drop are estimates
   PINS 205796
   SCRIPT FINISHED
   SIGNOFF clock core_clk 13.334000 107756

The macro figure holds the specification's 3 mW for each of the eight SRAMs
in the drop analysis (24.0 mW), so the design controls 20.877 mW: 14.556 mW of
standard cells and 6.321 mW of SRAM Liberty power. The script's sums of
``power/instances.tsv`` reproduce every class figure exactly.

======================  ======  =====================================================
Class (report.json)     mW      Instances in this class
======================  ======  =====================================================
clock_power_mw          8.173   1,502 clock tree cells (buffers, inverters, 41 gates)
sequential_power_mw     5.722   7,962 registers
combinational_power_mw  0.661   45,503 logic cells, 375,338 fill, tap and diode cells
macro_power_mw          30.321  8 SRAMs: 6.321 Liberty, 24.000 allowance
power_mw                44.877
======================  ======  =====================================================

How instances are attributed
----------------------------

The clock tree is traced in the netlist from the three clock ports through
buffers and gates to every clock pin. A tree cell below an sdlclkp belongs to
the unit of that gate, and every other tree cell is the ungated tree. A
register or cell with a hierarchical name belongs to its unit. A register
named after a top-level signal (``dec_arfcn[4]$_DFFE_PN0P_``) belongs to the
unit whose output drives that signal in the top module, and a flat register
behind a gate to the gate's unit. None of the 1,276 registers named after a
top-level signal sits behind another unit's gate. The remaining cells are
attributed by connectivity, with scan pins left out. A logic cell takes the
unit of the registers that its output reaches through other unattributed
logic, or else of those that reach its inputs, and a register the reverse.
This is repeated until nothing changes. The script reported::

   [power_breakdown] 430,313 instances in instances.tsv, 98,906 in the netlist, 206,719 pins with activity
   [power_breakdown] 331,407 fill cells are in instances.tsv only
   [power_breakdown] clock trace from core_clk, hclk, rf_clk: 1,502 tree cells, 7,970 clock pins of registers and macros
   [power_breakdown] attribution by connectivity took 4 rounds

==================  =========  =====
Rule                Instances  mW
==================  =========  =====
cell type           375,346    6.321
clock trace         1,502      8.173
name                6,872      4.239
top-level signal    1,276      1.483
clock gate          15         0.000
fan-out             44,179     0.648
fan-in              1,034      0.012
fan-in and fan-out  17         0.001
unattributed        72         0.000
==================  =========  =====

The 72 unattributed cells are buffers on scan_en, scan_in, test_mode and the
two reset inputs, the three gates that combine a reset with test_mode, and
one other logic cell. They draw 2.8 nW together, because these nets change at
most at a reset in the functional workload.

Power by unit
-------------

The tree column holds each unit's gated trees, and the ungated tree is a row
of its own. The fill, tap and diode cells and the 72 unattributed cells draw
about 0.01 uW together and are left out.

============  =========  ============  =======  ========  ======  ======
Unit          Registers  Registers mW  Tree mW  Other mW  mW      Share
============  =========  ============  =======  ========  ======  ======
u_rxlev       467        1.076         0.531    0.169     1.776   8.5 %
u_capture     116        0.038         0.038    0.027     0.104   0.5 %
u_sched       1,277      1.424         0.028    0.003     1.455   7.0 %
u_sync        2,770      2.135         0.978    0.438     3.551   17.0 %
u_mlse        2,101      0.560         0.050    0.016     0.626   3.0 %
u_decoder     741        0.224         0.012    0.007     0.242   1.2 %
u_ahb         486        0.252         0.001    0.001     0.254   1.2 %
top (resets)  4          0.013         \-       0.000     0.013   0.1 %
ungated tree  \-         \-            6.535    \-        6.535   31.3 %
SRAM macros   \-         \-            \-       \-        6.321   30.3 %
total         7,962      5.722         8.173    0.661     20.877
============  =========  ============  =======  ========  ======  ======

The ungated tree is split by the names of its cells, and a cell without a
telling name (a tree-builder buffer, a load cell) joins the group of its
driver. The hclk row includes the three buffers that delay its root:

======================  =========  =====  =====
Ungated tree            Clock      Cells  mW
======================  =========  =====  =====
clock pin buffers       all three  3      0.112
trunk and taps          core_clk   9      0.429
branches to the gates   core_clk   67     0.943
branches to free roots  core_clk   90     0.626
free-register trees     core_clk   233    3.966
free-register trees     hclk       36     0.340
free-register trees     rf_clk     22     0.119
======================  =========  =====  =====

Of the ungated tree, 161 cells (3.10 mW, the trunk, taps and upper free-tree
levels) drive clock pins of several units, and 98 load cells (0.26 mW) drive
none. The rest serves one unit each, the scheduler's free registers most
(0.73 mW).

Gates and SRAMs
---------------

A gate is open in a cycle when its GCLK pulses, so its share of open cycles
is the GCLK pin's share of time high divided by that of its clock. A gate is
used in a cycle in which one of its registers changes. The activity file
holds each register's own toggle rate only, so that share is not derived.
It is bounded below by the busiest register and above by the sum over all
registers or the open share. An SRAM is used when csb0 is low.

======================  ======  =============  ======  ===========  =======  ============
Gate (copies summed)    Copies  Registers      Open    Used         Tree mW  Registers mW
======================  ======  =============  ======  ===========  =======  ============
u_rxlev.u_gate          3       241            75.0 %  2.9-75.0 %   0.531    0.553
u_sync.u_clock_gate     13      2,517          14.9 %  11.1-14.9 %  0.978    1.243
u_capture.u_gate        5       112 + 4 SRAMs  5.9 %   2.0-5.9 %    0.038    0.023
u_sched.u_table_gate    3       548            1.1 %   0.0-1.1 %    0.022    0.019
u_mlse.u_gate           10      1,939          0.5 %   0.4-0.5 %    0.050    0.036
u_decoder.u_clock_gate  4       675            0.2 %   0.1-0.2 %    0.012    0.004
u_sched.u_bank_gate     2       320            0.1 %   0.0-0.1 %    0.005    0.001
u_ahb.u_ba_gate (hclk)  1       320            0.1 %   0.0-0.1 %    0.001    0.000
======================  ======  =============  ======  ===========  =======  ============

The 1,290 registers on the free trees are clocked in every cycle. By
unit, with the share of cycles in which the busiest one changes:

=====================  =========  ==========  =====
Ungated registers      Registers  Used        mW
=====================  =========  ==========  =====
u_sched                409        0.5-8.3 %   1.404
u_sync                 253        14.8-100 %  0.893
u_mlse                 162        0.3-5.5 %   0.524
u_rxlev (core_clk)     114        17.3-100 %  0.400
u_ahb (hclk)           166        0.2-1.4 %   0.251
u_decoder              66         0.0-0.8 %   0.220
u_rxlev (rf_clk FIFO)  112        25.0-100 %  0.123
u_capture, top         8          0.0-7.4 %   0.028
=====================  =========  ==========  =====

=====================  ================  =====  =====  ==========
SRAM                   Clocked by        Open   Used   Liberty mW
=====================  ================  =====  =====  ==========
u_capture.u_cap0 to 3  u_capture.u_gate  5.9 %  1.0 %  4 x 0.140
u_sched.u_hist         free tree         100 %  0.5 %  1.448
u_mlse.u_eqs           free tree         100 %  0.4 %  1.448
u_decoder.u_decs       free tree         100 %  0.1 %  1.448
u_decoder.u_soft       free tree         100 %  0.1 %  1.418
=====================  ================  =====  =====  ==========

The SRAM views charge the same energy at a clock edge whether csb0 is low or
high (13.8 pJ per edge for the 512x32 macro, 9.6 pJ for the 256x32 and 9.4 pJ
for the 1024x8), so an SRAM's Liberty power follows its clock alone. The views
are typical only, so the SRAM figures are estimates.

Where the power goes
--------------------

Of the 20.877 mW that the design controls, 6.54 mW is the ungated tree,
5.76 mW the four SRAMs on the free trees, 3.84 mW the 1,290 ungated
registers, 1.88 mW the gated registers, 1.64 mW the gated trees and 0.66 mW
the logic. Clock edges make nearly all of it, because the logic switches
for 0.66 mW and the register outputs for 0.10 mW.

Most of this power is clocked in cycles with nothing to do:

- u_hist, u_eqs, u_decs and u_soft are clocked at every edge and selected
  in 0.1 to 0.5 % of the cycles (5.76 mW).
- The free-register trees and their branches (5.05 mW) serve these four SRAMs
  and 1,290 registers that change in few cycles. The 409 scheduler registers
  change in at most 8.3 % of the cycles and cost 1.40 mW, nearly all of it
  at their clock pins. The equalizer's, decoder's and AHB slave's free
  registers (0.99 mW) change in at most 5.5 %.
- u_rxlev.u_gate is open in 75 % of the cycles, for the whole of each
  measurement, while its busiest register changes in 2.9 % (1.08 mW for its
  tree and registers).
- The branches to the gates (0.94 mW) toggle in every cycle, whether their
  gate is open or not, because each of the 40 core_clk gate copies has its
  own branch from the taps.
- The capture banks share one gate, so each bank is clocked in 5.9 % of
  the cycles and selected in 1.0 %.

u_sync is the one large consumer whose clock mostly does work: its gate is
open in 14.9 % of the cycles and its busiest register changes in 11.1 %.

Power at the real sample rate
-----------------------------

This estimate keeps the workload's schedule and clocks and slows only the
samples by 24 times. The power that each sample causes is taken to be the
logic of u_rxlev and the switching power of its register outputs, 0.192 mW
in this run, and it scales with the sample rate. The clock trees, the
register clock pins, the SRAM clocks, the leakage and the other units do
not, because gates and clocks follow the schedule, not the samples. The
capture still stores 2,048 samples for each reconfirmation, so u_capture is
counted as fixed. The estimate is 44.877 - 0.192 x 23/24 = 44.69 mW. If
u_rxlev's gate were opened for each sample as well, so that its tree and its
gated registers' clock power (1.075 mW) also scaled, the estimate would be
43.66 mW. Both figures are estimates from the same breakdown, not a
simulation at the real rate. If a measurement window counts samples rather
than time, u_rxlev stays busy 24 times longer at the real rate, and its gate
is open for more cycles than this estimate assumes.

What was not done
-----------------

- The share of cycles in which a gate's registers change is bounded, not
  measured. Measuring it needs a counter per gate in the workload run.
- The 0.66 mW of logic is attributed by connectivity. A different
  tie-break moves only a small part of it between units.
- Glitch power is left out, because the activity comes from a simulation
  without cell delays.
- The script reads the release-1.2 RTL to map top-level signals to units,
  so it must be given the RTL that the netlist was synthesized from.
