33: The grade routed
====================

This run builds commit 2a8e72c (the CORDIC's carry-select rotation, the late
selects, the clock stage's repair margin and rebuffer cure) in the main
build folder at four threads, with ``make flow`` from synthesis to the
hand-off views. The post-route ECO was changed during the run (commit
below) and the flow was run again from the ECO stage, which the stage
stamps allow because nothing before it changed.

Synthesis mapped 51,589 cells.

Clock stage
-----------

The stage met every goal::

   [cts] core_clk   7386 sinks  insertion 3.138 to 3.581 ns, mean 3.338 ns, skew 0.443 ns
   [cts] branches  87, trim stages 18 at taps and 47 at branches
   [cts] clock pins worst slew 0.178 ns at u_mlse.expected_q[105]$_DFFE_PP_/CLK
   [cts] tree levels  7976 registers in 85 trees, 0 above the leaf level of their tree
   [cts] crossing  core_clk 3.432 ns, hclk 3.434 ns at 813 and 118 registers, offset -0.002 ns, 5 delay cells
   [cts] clock tree meets its goals

``make paths`` on its database, at ss with derates on placement
estimates:

=============================  ===========  ===========  ===========
Figure                         Run 30       Run 31       Run 33
=============================  ===========  ===========  ===========
core_clk WNS (ns)              -0.867       -0.846       +0.340
Failing core_clk endpoints     12           5            0
Endpoints under +0.4 ns        202          17           19
Equalizer metrics, worst (ns)  +0.794       \-           +0.455
Hold at ff, func / shift (ns)  +0.108       +0.120       +0.140
Setup in shift, test_clk (ns)  +21.126      +20.963      +20.170
=============================  ===========  ===========  ===========

No endpoint fails, and 19 lie between +0.340 and +0.399 ns: branch
metrics of the equalizer (``u_mlse.branch``, 9), ``seq_gain`` from the AGC
target (3), RXLEV's cross terms and window sum (3), and sync (4). The
stage's repair aims at +0.4 ns and stops short of it on these by up to
0.06 ns. The plan's margin is therefore missed by 0.06 ns on 19 of 15,118
endpoints, and the run went on to routing on that reading: every one of
them is a sizing path with positive slack, and the post-route repair
works on the real goal of zero slack at sign-off.

Routing
-------

Global routing ended without overflow (15.35% of the resources used) at
-0.29 ns with derates on its estimate, after its antenna diodes; a session
that routed it again incrementally read -0.06 ns, on the equalizer metric
``u_mlse.metric[144]`` (+0.455 ns at the clock stage, where the launch and
capture registers hang on different copies of the equalizer's gate and the
5% derate falls on about 2.5 ns of unshared tree). Detailed routing took
about 36 minutes and ended with 0 violations.

Post-route ECO
--------------

Extraction of the routed database read -0.17 ns on one endpoint,
``u_mlse.branch[7]`` (the branch metric sum, whose carry-select adder the
grade keeps), and +0.00 ns or more on every other. The ECO stage then
reported ``RSZ-0098 No setup violations found`` and left it. The stage
repaired setup after its antenna diodes and its design repair, and by then
the resizer saw no extracted delay on the nets that those had changed
(``EST-0027``, a worst slack of -20.33 ns on wire-load models, then 0.00 ns
once the constraints were read again). A session on the routed database
that repaired setup right after reading the extraction found the endpoint
and mended it with two resizes (+0.001 ns).

Three changes followed, each tried on this run's routed database and then
run through the ECO stage again:

- Setup and hold are repaired first, on the extracted parasitics, with a
  0.1 ns setup margin for the reroute (commit a5a36c7, ECO_SETUP_MARGIN).
  The repair found 10 endpoints under the margin and resized 11 cells,
  +0.103 ns.
- The design repair after the diodes then stopped with ``RSZ-0074`` (no
  tree from global routes for a net whose driver the setup repair had
  resized), so it reads placement estimates (commit 1fa62e4).
- The ECO's antenna repair put a diode on ``hclk_pin_net``, the router laid
  the net again with 163 um of met1 and met2 against its allowance of
  120 um, and the stage's trunk check stopped the flow after 26 minutes
  with setup at +0.11 ns. The ECO now reports such a net, and the clock
  reroute stage routes it again with its guide runs lifted and ends on the
  trunk check (commit 96a8e1f). On that ECO database the stage laid
  ``hclk_pin_net`` with 35.57 um of met1 and met2 and 0 router markers.

After the two ECO rounds and the clock reroute stage (``hclk_pin_net``
35.6 um of met1 and met2), ``make flow`` wrote the final database, the GDS
and the hand-off views (``6_final.odb`` with SHA-256 4aeb5d51112fd9be...).

Sign-off and own checks
-----------------------

``signoff run signoff/ncm.toml -j 8 --record`` on this build took 23 min and
ended::

   FAIL  electrical   15 of 19 items passed, 380 s
           fail slew/func/ss_100C_1v60: 34 pins over; worst _78764_/Y 1.616 ns (at most 1.49), _78765_/B 1.616 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 8 pins over; worst hold10706/X 108.3 fF (at most 100.7), place8508/X 88.17 fF (at most 81.49)
   FAIL  goals        9 of 12 items passed, 0 s
           fail die_area_um2/max: 5.2878e+06 (at most 5.2683e+06)
           fail die_width_um/max: 3252 (at most 3246)
           fail die_height_um/max: 1626 (at most 1623)
   SIGNOFF FAIL ncm (not signed off): 28 passed; failed: electrical, goals; not applicable: frozen, levels, faults, record

Every other check passed, among them slack in both modes at all three
corners, clocks, power, IR drop, DRC, LVS, antennas, routing, equivalence,
gate-level simulation, coverage and mutants. The own checks passed but the
pin comparison, which found 161 differences from release 2.0's abstract.

=====================================  ==================================
Figure                                 Run 33
=====================================  ==================================
Setup at ss, functional (ns)           +0.111
Hold at ff, functional and shift (ns)  +0.034, +0.121
Power on the workload at tt (mW)       32.068 (clock 5.617, macros 24.212)
core_clk at ss, own clock report       3.099 to 3.469 ns, skew 0.370 ns
hclk, rf_clk at ss                     skew 0.315 ns, 0.127 ns
hclk offset at the crossing, ss        -0.009 ns
Clock-pin slew at tt (ps)              119.2
Hold buffers                           173, 0.31% of the cell area
Static IR drop                         0.233%
Standard-cell area (um2)               554,333 (60,416 placed cells)
Coverage, lines and branches           97.60%, 94.82%
Mutants caught, all and control        93.3%, 90%
=====================================  ==================================

Two causes, two fixes:

- The electrical misses come from the ECO's design repair on placement
  estimates (second change above). Repaired on the extraction of this
  run's routes instead, first, the same misses took 25 resizes and 7
  buffers in a session, and setup still reached +0.103 ns. The ECO now
  runs that repair first (commit a716f6b).
- The floorplan sized the die for 46% utilization of each netlist, and the
  grade's netlist (429,678 um2 of cells against release 2.0's frozen one)
  gave 3252 x 1626 um. The outline is fixed at RTL freeze, so the
  floorplan now takes 3246.00 x 1623.00 um from ``flow/config.mk``
  (46.2% utilization), and the flow runs again from the floorplan (run
  35).

Run 34 was ``make signoff`` from a clean clone of commit 96a8e1f, started
beside this run's second ECO. It reached global routing with the same
figures as this run (``tns max -1.44``) and was stopped when the ECO and
the outline changed again.
