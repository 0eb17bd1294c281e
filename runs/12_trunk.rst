Core_clk trunk rebuilt (release 1.1)
====================================

Run 12 rebuilt the core_clk trunk from the clock stage onwards, on the
placement of release 1.0 (the RTL, outline and placement are unchanged), and
took the block through routing, the post-route ECO, the views and the whole
sign-off. It was made by ``make`` at four threads.

Where the time went in release 1.0
----------------------------------

The extracted path of release 1.0 to its latest register,
u_sync.ahead_q[497], confirmed the reading that the trunk lost the time, and
showed why. The first trunk stage spent 0.629 ns in its wire and reached the
repeater with 1.335 ns of slew, so the repeater itself took 0.982 ns::

   0.323   core_clk_pin/X      (clkbuf_16, 36 loads, 0.432 pF, slew 0.501)
   0.629   wire to core_clk_trunk_1/A (slew 1.335)
   0.982   core_clk_trunk_1/X  (30 loads, 0.434 pF, slew 0.663)
   0.136   wire to the branch buffer

The net core_clk_pin_net was routed on 493 um of met1 and 723 um of met2
besides met3 and met4, with an extracted resistance of 2.9 kohm, and it
carried 14 antenna diodes. A plain global route of the same database kept
it on met3 and met4. Antenna repair had moved it: legalizing the repair's
diodes moved the pin buffer by 0.9 um, and the router then laid the net
again without its clock layers. In run 12 the first attempt to route the new
tree failed the same way (552 um of the first stage on met2), although every
trunk input had a diode and ``check_antennas`` found no violation on that
net::

   trunk net core_clk_pin_net               662.4 um on met1 and met2
   Error: global_route.tcl, 49 trunk nets on met1 and met2 beyond 40 um: core_clk_pin_net core_clk_trunk_1_net

The global routing stage now holds the trunk's cells FIRM, and the new layer
check in the routing stages (``flow/trunk_check.tcl``) stops a stage when a
trunk, tap or clock pin net has more met1 and met2 than its pin access
needs. With the FIRM cells, the global route kept the first stage at 103.5
um of met1 and met2, all of it pin access in whole routing cells.

The check first allowed 40 um a net, and the detailed route of run 12 (0
markers after 2,569 s) stopped on it: the tap nets, with 17 or 18 pins each,
need 46 to 79 um of met1 and met2 to reach their pins, and core_clk_pin_net
97 um for 7. The limit is now 20 um per pin after detailed routing and 40 um
per pin after global routing. On release 1.0 the check fails, as it must,
on core_clk_pin_net (1,216 um for 37 pins). The saved databases of both
routing stages pass it, so their stamps were written by hand for the
changed check instead of routing again (43 minutes); a clean build runs the
check in the stages.

Stage table and calibration
---------------------------

``scripts/trunk_table.py`` times clkbuf_16 stages in OpenSTA with the ss
Liberty and RC ladders of met3 and met4 wire at the extraction's values
(0.232 ohm and 0.242 fF per um). The full table is in the specification's
clocking section; an excerpt, delay and output slew in ns with a 0.15 ns
edge at the driver::

   length   1 load          3 loads         9 loads
   500 um   0.396 / 0.217   0.408 / 0.241   0.460 / 0.306
   750 um   0.459 / 0.302   0.476 / 0.325   0.528 / 0.396
   1000 um  0.527 / 0.392   0.545 / 0.416   0.598 / 0.488
   1250 um  0.597 / 0.484   0.615 / 0.508   0.669 / 0.581
   2000 um  0.813 / 0.770   0.832 / 0.796   0.889 / 0.873

Whole 3,300 um trunks in the same tool, loads lumped at each node, gave
2.385 ns to the farthest tap with one load and 2.509 ns with three at 660 um
spacing (worst slew 0.29 ns), and 3.546 ns with nine loads at 471 um. Fewer
stages were always faster, so the slew goal alone set the spacing. Wire capacitance sets a stage's delay, and a stage's own
delay of about 0.34 ns dominates a short one. Holding every trunk node under
0.30 ns of slew needs a repeater every 660 um: five stages and about 2.5 ns
to the farthest tap in the table. The 1.1 ns from the pin to the farthest
tap that was first aimed at is not reachable with clkbuf_16 at ss.

The clock stage's wire values were fitted to the extraction of release 1.0
at ss. Per clock net, extracted capacitance over the estimate was 0.84 for
branch nets, 0.95 for tree-builder levels, 1.10 for leaves (routed 28%
longer than their Steiner length) and 1.03 over all nets but the trunk and
the clock ports. The own clock report on estimates missed extraction mostly
through two groups of nets: the trunk, whose met1 and met2 detours gave it
4,151 ohm against 560 ohm estimated, and the hclk and rf_clk pin nets, which
the tree builder had made about 1 mm long by moving the pin buffers to the
roots of their trees. With those nets read from the SPEF and 0.232 ohm and
0.205 fF per um for the rest, the report on estimates came within 32 ps of
extraction in every figure at ss:

.. list-table::
   :header-rows: 1

   * - Clock (release 1.0, ss, func)
     - Extracted earliest, latest, skew
     - Estimates, kit values
     - Estimates, calibrated, trunk and pin nets extracted
   * - core_clk
     - 3.435, 4.024, 0.589
     - 3.255, 3.834, 0.578
     - 3.458, 4.035, 0.577
   * - hclk
     - 3.552, 3.826, 0.275
     - 3.784, 4.072, 0.288
     - 3.520, 3.805, 0.285
   * - rf_clk
     - 1.456, 1.602, 0.146
     - 1.728, 1.871, 0.144
     - 1.447, 1.591, 0.144
   * - hclk to core_clk offset
     - -0.091
     - +0.316
     - -0.121

This explains both earlier readings: run 10's estimates read core_clk
early because the trunk's detours were not in them. Run 09's 0.37 ns was
measured on the tree of run 08, which was not rebuilt to check. The clock
stage now uses the calibrated values, and the pin buffers' nets are built by
hand so that the tree builder no longer moves them.

Trials at the clock stage
-------------------------

Each trial ran the clock stage up to the first measurement of the latest
core_clk register (``CTS_TRIAL``), before the branch delays and the timing
repair. These figures carry the 5% late derate of the functional
constraints, so they read about 5% above the own clock report.

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk
     - Other settings
     - Latest core_clk register (ns)
   * - t1
     - 1.2 mm, taps of 8, kit wire values
     - gates split at 300, leaves of 20
     - 4.390
   * - t2
     - 2 mm, branches on the trunk (release 1.0)
     - as t1, calibrated wire values from here on
     - 4.202
   * - t3
     - 1.75 mm, taps of 8
     - as t1
     - 4.131
   * - t5
     - 1.4 mm, taps of 8
     - as t1
     - 3.919
   * - t6
     - 1.4 mm, taps of 8
     - gates split at 200 and 300 um
     - 3.861
   * - t7
     - 1.4 mm, taps of 8
     - leaves of 30 within 80 um
     - 3.872
   * - t9
     - 1.3 mm, taps of 8
     - both
     - 3.859
   * - t10
     - 1.3 mm, taps of 8, taps of one or two branches without a driver
     - both
     - 3.687
   * - t13
     - 660 um (every node under 0.30 ns of slew)
     - as t10
     - 4.207
   * - w1
     - as t10, both SRAM rows 300 um west
     - as t10
     - 3.723

From t3 to t9 the latest registers sat behind the east taps, which had two
branches each and a driver of their own. Hanging those branches on the
trunk node (t10) took 0.17 ns off. The trunk of t13 kept every node sharp
and was 0.52 ns later. Moving the SRAM rows west (w1) shortened the trunk by
286 um, but the latest registers lie in the middle of the band, and setup
at placement fell from +0.124 ns to -0.124 ns (half-perimeter wire 4.5%
shorter), so the rows stay where they were.

The clock stage of t10, with the rf_clk groups and the leaf splits, wrote
its report on estimates without derates::

   core_clk   7380 sinks  insertion 3.058 to 3.473 ns, mean 3.293 ns, skew 0.416 ns
   hclk        486 sinks  insertion 3.141 to 3.281 ns, mean 3.226 ns, skew 0.140 ns
   rf_clk      112 sinks  insertion 1.396 to 1.548 ns, mean 1.539 ns, skew 0.151 ns
   clock pins worst slew 0.180 ns at u_decoder.info[215]$_DFFE_PN0P_/CLK
   crossing  core_clk 3.208 ns, hclk 3.175 ns at 862 and 119 registers, offset 0.033 ns, 4 delay cells

Its first version read 0.211 ns at one leaf of 30 registers, so the stage
now splits leaves over 0.18 ns on estimates, and ``make cts`` stops when
the report misses the goals for routing (latest register 3.75 ns, skew
0.6 ns, clock-pin slew 0.20 ns, offset 0.1 ns).

Router markers after the ECO route
----------------------------------

The 545 markers that every ECO route of release 1.0 ended with were not in
the layout. The ECO stage's first ``detailed_route`` stops with DRT-1231 on
u_sched.gain[120]$_DFFE_PN0P_/RESET_B at 30% of its first iteration, holding
exactly 545 markers. The router keeps one copy of the design for the whole
session, and every later ``detailed_route`` in it began with "Completing 10%
with 545 violations" before doing any work. The three marker reports were
byte-identical, which is why clearing and rerouting the nets never changed
the count.

They fell into these classes, every marker naming at least one net that the
ECO created or rerouted:

.. list-table::
   :header-rows: 1

   * - Rule
     - Layer
     - Markers
   * - Short
     - met1, met2, met3, met4, via
     - 220, 90, 150, 20, 1
   * - Spacing
     - met1, met2, met3
     - 38, 9, 17

A fresh router session's own check (``drt::check_drc``) on the ECO database
found none of them, and it did report a short added on purpose to a copy.
At all 545 places in the final database and in the streamed DEF, no shapes
of two nets overlap and no two stand closer than the spacing rule, so no
short hides in a merged polygon, and the clean DRC and LVS of release 1.0
stand for these places. The ECO stage now calls ``pin_access`` after a
stopped route, which reloads the router's copy of the design, and prints a
FAIL line when a route ends with markers. A rerun of the release-1.0 ECO
with that change ended every route with 0 markers and the same timing.

The router's full check also reports 52 li1 spacing and 5 li1 markers
inside sdfxtp, mux2, buf_4, nor2b and nor3 cells, each on one net. They were
already in the routed database before the ECO. In the GDS, li1 fills each of
those boxes, and a 0.17 um li1 spacing check around them found nothing, so
they are not violations.

The 29 ps between two ECO passes
--------------------------------

The first ECO pass of release 1.0 was rebuilt from its scripts (commit
e6104df) and gave the recorded 3.995 ns, at the same register
u_sync.ahead_q[497] as the second pass (4.024 ns). Every cell on the path
was the same. Both passes took out the only delay stage of two u_sync
branches whose inputs hung on the trunk net core_clk_trunk_1_net, and the
ECO then cleared and rerouted that whole 1.57 mm net. The second pass
touched 317 nets against 182, and the router laid the trunk differently:
151 um of met1 against 363 um, with a met1 detour of 17.5 um and four vias
on the stretch shared by the 15 loads east of x = 1,440 um. Swapping only
the trunk net's parasitics between the two SPEFs moved the register by
28.2 ps of the 29.5 ps. The registers under that trunk moved by -45.7 to
+29.7 ps between the passes, while those with no rerouted net on their clock
path moved by -1.8 to +2.4 ps.

The ECO stage therefore no longer takes out a branch's only delay stage,
which hangs on a trunk or tap net, so it changes no pin of the trunk, and
the trunk keeps the wires of the main route.

Routing and the ECO
-------------------

Global routing ended without overflow, with setup at -0.18 ns and hold at
+0.14 ns on its own estimate. The detailed route ended with 0 markers. The
first ECO round found hclk 0.017 ns late at the crossing and took out the
last clkbuf_2 of the hclk delay (offset +0.169 ns at ss after it), replaced
35 and2_0 cells, resized 31 cells, inserted 11 buffers and 2 hold buffers
and 151 diodes, and its routes ended with 0 markers. Its own extraction
then showed two nets that its routes had made too long::

   output7092/A                            1.50    2.17   -0.67 (VIOLATED)
   wire7559/X                              0.08    0.12   -0.04 (VIOLATED)

and the whole sign-off run on that database failed ``electrical`` on those
nets (9 pins over 1.5 ns, 2 over the capacitance limit), besides
``rebuilt`` for the views of release 1.0. A second round of the same ECO
(``make eco2``, the same script with ``ECO_INPUT=5_3_eco``) resized three
cells on the first round's extraction, rerouted seven nets with 0 markers,
and its extraction showed no slew or capacitance violation.

Four stage stamps were written by hand instead of running the stages again,
each after a change that leaves the stage's database as it was: global and
detailed routing (the layer check counted per pin), the first ECO round
(its stage names taken from the environment, with the old names as
defaults) and the clock stage (a comment corrected). The check of the
routing stages was rerun on their saved databases and passed.

Clock trees before and after
----------------------------

The own clock report on the extracted parasitics of each corner, in ns,
functional mode (earliest, mean, latest, skew). Release 1.0 is run 10. The
shift mode gave the same trees; its test_clk adds the hclk registers to
core_clk's, so its skew at ss is 0.523 ns in run 12.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.0 (run 10)
     - Release 1.1 (run 12)
   * - core_clk
     - ss
     - 3.435, 3.880, 4.024, 0.589
     - 2.924, 3.207, 3.397, 0.473
   * - core_clk
     - tt
     - 1.910, 2.159, 2.260
     - 1.618, 1.794, 1.906, 0.288
   * - core_clk
     - ff
     - 1.239, 1.399, 1.466
     - 1.076, 1.185, 1.262, 0.186
   * - hclk
     - ss
     - 3.552, 3.732, 3.826, 0.275
     - 2.874, 2.951, 3.000, 0.126
   * - hclk
     - tt
     - 1.975, 2.072, 2.124
     - 1.611, 1.651, 1.678, 0.067
   * - hclk
     - ff
     - 1.318, 1.380, 1.414
     - 1.081, 1.107, 1.127, 0.047
   * - rf_clk
     - ss
     - 1.456, 1.524, 1.602, 0.146
     - 1.312, 1.447, 1.456, 0.145
   * - rf_clk
     - tt
     - 0.832, 0.875, 0.925
     - 0.747, 0.828, 0.833, 0.086
   * - rf_clk
     - ff
     - 0.547, 0.578, 0.610
     - 0.495, 0.553, 0.556, 0.062
   * - hclk to core_clk offset
     - ss, tt, ff
     - -0.091, -0.040, +0.010
     - -0.144, -0.067, -0.032

The latest core_clk register at ss came 0.627 ns earlier. The offset at ss
is within its 0.2 ns limit, but wider than at the clock stage (0.033 ns),
because the ECO took out a clkbuf_2 of the hclk delay when extraction read
hclk 0.017 ns late.

Correlation of estimates and extraction
---------------------------------------

The own clock report on placement estimates of the final database, with the
clock stage's calibrated values (0.232 ohm and 0.205 fF per um), at ss in
functional mode, against the same report on its extraction:

.. list-table::
   :header-rows: 1

   * - Clock
     - Extracted
     - Estimates, 0.205 fF/um
     - Estimates, 0.18 fF/um
   * - core_clk
     - 2.924, 3.207, 3.397
     - 3.062, 3.309, 3.496
     - 2.940, 3.169, 3.337
   * - hclk
     - 2.874, 2.951, 3.000
     - 2.991, 3.079, 3.139
     - 2.917, 3.010, 3.072
   * - rf_clk
     - 1.312, 1.447, 1.456
     - 1.406, 1.547, 1.555
     - 1.342, 1.481, 1.489
   * - offset
     - -0.144
     - -0.137
     - -0.105

With the trunk on met3 and met4, the calibrated values read every clock 94
to 139 ps late, more than the 50 ps aimed at. The trunk and pin nets now run
with few neighbours, and the fit on release 1.0 gave such wires about
0.12 to 0.20 fF per um. With 0.18 fF per um all figures come within 72 ps,
but core_clk then reads early and hclk late, so no single value brings both
within 50 ps. The clock stage's figures were therefore pessimistic by about
0.1 ns: it read the latest register at 3.473 ns, and extraction at 3.397 ns.
The clock stage's values were not changed, since that would have meant a
new tree and route.

Sign-off
--------

The whole sign-off run on the database of the first ECO round failed
``electrical`` (above) and ``rebuilt`` (the views of release 1.0), with 28
checks passing. On the database of the second round,
``signoff run signoff/ncm.toml --record`` ended::

  PASS  clocks       19 of 19 items passed, 454 s
  PASS  slack        42 of 42 items passed, 315 s
  PASS  electrical   19 of 19 items passed, 313 s
  PASS  drc          3 of 3 items passed, 1384 s
  SIGNOFF PASS ncm: 30 passed; not applicable: frozen, levels, faults, record

Figures from its ``report.json``: setup +0.188 ns at ss
(u_mlse.u_branch.sample_sum[0][0] to u_mlse.branch[69]), hold +0.075 ns at
ff, worst register clock-pin slew at tt 120.7 ps (u_sync.window_i[5];
release 1.0 read 147.1 ps at an rf_clk register 516 um from its buffer),
536,750 um2 of standard cells, 2.29 m of wire, 44.88 mW, IR drop 0.33% on
VPWR and 0.24% on VGND, 0 DRC markers, LVS clean, 0 antenna nets. Setup is
11 ps short of release 1.0's +0.199 ns, on an equalizer data path that the
trunk does not reach.

The own checks on the same database passed: the clock report at every
corner and mode, the hold-buffer share (0.33%, 181 buffers), the scan shift
through all eight chains, the four-state simulation and the mutant proof.
CI (``.ci/run`` from a fresh clone at commit cdb9f8d with an empty HOME)
passed its seven steps in 14.6 minutes.
