Closure of the clock trees and the sign-off items
=================================================

Run 10 rebuilt the block with the clock stage of run 09 and the post-route
ECO stage, and ran the whole sign-off and the own checks on the result. It
took three passes through the ECO stage and the views. The second is the
released database.

First pass
----------

The ECO stage took the last stage out of ten trimmed branches that extraction
showed later than the latest undelayed one, and retuned the hclk root::

  [eco] 30 s: branch core_clk_free_3_branch at 4.127 ns after the latest undelayed one at 3.979 ns, stage 7 taken out
  [eco] 30 s: 10 delay stages taken out
  [eco] 32 s: hclk offset 0.241 ns at ss before retuning, at 462 hclk and 1217 core_clk registers
  [eco] 32 s: hclk offset 0.109 ns at ss after hclk_delay_eco0 became sky130_fd_sc_hd__clkbuf_2

The own clock report on the extracted parasitics of that database passed at
every corner in both modes (core_clk 3.529 to 3.995 ns at ss, skew 0.465 ns,
hclk 3.552 to 3.826 ns, offset -0.100 ns). The whole sign-off run on it
(``signoff run signoff/ncm.toml --record``) ended ``SIGNOFF FAIL`` with 25
checks passing, timing among them (setup +0.209 ns at ss, hold +0.045 ns at
ff), and five failing::

  FAIL  electrical   slew/func/ss_100C_1v60: 4 pins over; worst u_capture.u_cap0.u_mem/addr1[0] 0.2038 ns (at most 0.04)
  FAIL  grid         pins: 864 supply pins are on no net of their kind ... core_clk_pin/VGND ...
  FAIL  clocks       slew/func/tt_025C_1v80: 209.62 ps (at most 150), perf_sch_cycles[17]$_SDFFE_PN0P_/CLK; 22 of 7962 pins over
  ERROR ir           the current of core_clk_pin, hclk_pin, rf_clk_pin and 213 more cannot be counted
  FAIL  drc          rule/npc.2: 35 of 'npc.2 : min. npc spacing ...' at (782.08, 828.50) ...

Causes and fixes
----------------

Grid and IR drop. ``global_connect`` leaves dont_touch cells alone, and the
clock stage marks its own 216 cells dont_touch, so their supply pins stayed
on no net. The final stage now frees them for ``global_connect``, holds them
again and stops when any supply pin is left open.

Clock-pin slew. The tree builder hangs registers and dummy loads
(``clkload*``, clkinv_16) on upper levels of the tree, next to up to ten
clkbuf_16 inputs. One such net carried 0.206 pF and gave perf_sch_cycles[17]
0.324 ns at ss. Two rf_clk leaf nets span 600 and 750 um. The ECO stage now
splits every net whose register clock pins see more than 0.20 ns at ss
(about 0.13 ns at tt, since the ratio of the two corners is 1.40 to 1.66 at
these pins). Each part gets a clone of the driving clkbuf_16 on the same
input net, so the depth of the tree does not change. Eight nets were split
into two or three parts.

npc.2. Every marker was an and2_0 whose left edge abutted an o21ai_0, buf_1,
a311oi_1 or a similar cell. ``scripts/npc_pairs.py`` abuts every ordered pair
of the kit's cells and lists those whose npc shapes come closer than 0.27 um
(18 pairs, 13 of them with and2_0 on the right). The ECO stage replaces each
such and2_0 by an and2_1, which has the same outline and clears every
neighbour (36 cells).

SRAM port-1 ties. u_cap0 and u_cap2 stand in the northeast and southeast
corners, and their port-1 pins lie on the die edge. Their tie cells stand
about 420 um away, below or above the macro, and no cell can give those
wires the 0.04 ns slew of the SRAM view. An attempt to move the ties beside
the pins in the ECO stage failed legalization (DPL-0033), because no row
lies between the macro and the die edge. The pins are listed under
``[[timing.macro_pin]]`` with that reason, like the port-0 pins, and the SDC
holds them to 1.5 ns. Their nets never switch.

Router markers. Every ECO route ended with about 500 markers of the
router's own (475 in the first pass), mostly shorts between wires on
neighbouring tracks. They stayed through 64 iterations, and when the wires
of every net in them were cleared and routed again they came back at the
same count. Sign-off's DRC deck found no metal short or spacing error on the
streamed layout of the first pass, its routing check passed and LVS was
clean, so the stage prints the count and does not act on it. The cause was
not found.

Second pass
-----------

With those fixes the whole sign-off run gave ``SIGNOFF PASS ncm: 30
passed`` (frozen, levels, faults and record not applicable, the last because
the run wrote ``runs/signoff.csv``). Figures from its ``report.json``: setup
+0.199 ns at ss, hold +0.069 ns at ff, 540,546 um2 of standard cells, 2.29 m
of signal wire, 44.51 mW. The own checks passed on the hold-buffer share
(0.66%, 356 buffers), the scan shift simulation (eight chains) and the
four-state simulation. The ECO stage split eight nets and replaced 36 and2_0
cells, and its last extraction read a worst register clock-pin slew of
0.231 ns at ss on an rf_clk net whose farthest register stood 516 um from
its buffer. Sign-off read it at tt as 147.1 ps, within the 150 ps limit.

The own clock report failed at ss in both modes::

  core_clk       7372      8     3.435     3.880     4.024   0.589
  FAIL ss_100C_1v60 func: core_clk insertion 4.024 ns over 4.000 ns at u_sync.ahead_q[497]$_DFFE_PP_/CLK

The latest path was an undelayed branch::

  0.323   core_clk_pin/X (clkbuf_16, 36 loads, 0.432 pF)
  1.611   core_clk_trunk_1/X (clkbuf_16, 30 loads, 0.434 pF, slew 0.663)
  0.659   u_sync.u_clock_gate.u_cell_copy8_branch/X
  0.327   u_sync.u_clock_gate.u_cell_copy8/GCLK (sdlclkp_4)
  0.681   clkbuf_0 and clkbuf_1_1__f_u_sync.gclk_copy8 (13 loads, 0.195 pF, slew 0.307)
  0.388   clkbuf_leaf_4_u_sync.gclk_copy8/X
  4.024   at u_sync.ahead_q[497]

No net of that branch was split. The first pass had read 3.995 ns as its
latest register, and which register that was was not recorded, so the 29 ps
between the two passes is not traced to a cause.

Third pass
----------

The ECO stage then also split every net with more than 0.20 ns of slew on
the way up from a register later than 3.90 ns, and cut the groups at the
widest gaps, so that an outlying register got a buffer of its own (27 nets).
The latest register moved to another branch and got later::

  core_clk       7372      8     3.456     3.864     4.052   0.596
  FAIL ss_100C_1v60 func: core_clk insertion 4.052 ns over 4.000 ns at u_mlse.expected_i[5]$_DFFE_PP_/CLK

Each clone hangs on the net above the one that it splits, and there
clkbuf_0_u_mlse.gclk_copy5 now drove 8 loads at 0.310 ns. Placement
estimates read the same database 150 ps earlier (latest 3.900 ns), so the
split could not be repeated on estimates until it converged. The change was
taken out again, and ``make`` rebuilt the second pass from the committed
flow.

Clock trees before and after
----------------------------

Before is the own clock report of run 06 on placement estimates, of which
only the figures below were recorded. After is the second pass on the
extracted parasitics of each corner, in ns, functional mode. The shift mode
gave the same figures for test_clk and test_clk_rf.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Run 06 insertion
     - Run 06 skew
     - Run 10 earliest, mean, latest
     - Run 10 skew
   * - core_clk
     - ss
     - 6.133
     - 1.473
     - 3.435, 3.880, 4.024 (limit 4.0)
     - 0.589
   * - core_clk
     - tt
     - \-
     - 0.877
     - 1.910, 2.159, 2.260
     - 0.350
   * - core_clk
     - ff
     - \-
     - \-
     - 1.239, 1.399, 1.466
     - 0.227
   * - hclk
     - ss
     - 5.244
     - \-
     - 3.552, 3.732, 3.826
     - 0.275
   * - hclk
     - tt
     - \-
     - \-
     - 1.975, 2.072, 2.124
     - 0.148
   * - hclk
     - ff
     - \-
     - \-
     - 1.318, 1.380, 1.414
     - 0.095
   * - rf_clk
     - ss
     - \-
     - \-
     - 1.456, 1.524, 1.602
     - 0.146
   * - rf_clk
     - tt
     - \-
     - \-
     - 0.832, 0.875, 0.925
     - 0.093
   * - rf_clk
     - ff
     - \-
     - \-
     - 0.547, 0.578, 0.610
     - 0.063

The hclk to core_clk offset at the crossing registers was -0.091 ns at ss,
-0.040 ns at tt and +0.010 ns at ff (limit 0.2 ns).

What stays open
---------------

The core_clk insertion delay at ss misses the 4.0 ns limit by 24 ps, and it
stays in ``signoff/pending``. Three attempts missed it: the spine with
trimmed branches (3.995 ns, but 22 register clock pins over 150 ps at tt),
the split leaf nets (4.024 ns) and the split late nets (4.052 ns). The trunk
stage before the taps takes 1.6 ns at ss, against 1.3 ns in the budget of
the specification for the pin buffer and trunk together. A shorter trunk
stage or a second trunk row would have to come from the clock stage, which
means a new placement of the clock tree and a new route.
