18: Release 2.0 trial, routed and run through sign-off
======================================================

This run takes the database of run 17 through detailed routing, both
post-route repair rounds, the final stage, the GDS and the hand-off views,
and runs ``signoff run signoff/ncm.toml -j 6`` on it, to measure the power
and timing of the clock-gating plan on a routed layout. It is a trial: its
clock stage missed the stage's goals (run 17) and was passed on by hand, and
the build folder lay outside the project's checkout, so sign-off could not
compare the lock. It ran at commit 1fcf8ef at four threads.

Routing
-------

Detailed routing took 2,371 s and ended with 0 markers, as release 1.1's
did after about the same number of passes. The first repair round touched
192 nets and rerouted them with 0 markers (1,387 s, two antenna rounds),
and the second touched one net. The repair left one clock net at 0.209 ns
of slew at ss, above its own 0.200 ns aim, because the net is driven by a
cell that is not a clock buffer::

   [eco] worst clock-pin slew at ss 0.209 ns (limit ECO_CLOCK_SLEW 0.200 ns)

Sign-off
--------

Sign-off took 26 min 15 s and passed 28 checks. It failed ``rebuilt``,
because release 2.0's views are not yet committed in ``views/``, and
``record``, because the figures differ from the last recorded row (release
1.2's) in power and in the number of excepted endpoints. ``lock`` was not
applicable outside the checkout::

   SIGNOFF FAIL ncm (not signed off): 28 passed; failed: rebuilt, record; not applicable: lock, frozen, levels, faults
           fail excepted_endpoints: 176, recorded as 178 (within 0.02)
           fail power_mw: 31.393, recorded as 44.876 (within 0.898)

==============================  ======================  ==================
Figure                          Release 1.2 (run 15)    This run
==============================  ======================  ==================
power_mw                        44.877                  31.393
  internal / switching          16.494 / 4.273          4.601 / 2.683
  clock / sequential            8.173 / 5.722           5.059 / 1.429
  combinational / macro         0.661 / 30.321          0.695 / 24.210
setup at ss, hold at ff         +0.188 / +0.075 ns      +0.216 / +0.113 ns
core_clk arrival at ss (mean)   \-                      3.610 ns
sign-off clock skew             \-                      0.670 ns
register clock-pin slew at tt   120.7 ps                121.6 ps
IR drop                         0.33%                   0.24%
cell area                       536,769 um2             542,218 um2
synthesized cells               49,788                  50,129
coverage, line and branch       97.69 / 95.30%          97.71 / 95.02%
mutants, all and control        100 / 95%               93.3 / 90%
==============================  ======================  ==================

The breakdown of the sign-off run's power (``scripts/power_breakdown.py``)
puts 7.39 mW in the design's hands against 20.88 mW in release 1.2. The
ungated tree is now the largest part, 4.25 mW, and within it the branches
to the gates with their trim stages draw 2.06 mW (300 cells). The SRAMs'
Liberty power fell from 6.32 to 0.21 mW, with every macro clocked only in
the 0.1 to 1.1% of cycles that select it. The sync unit is the largest
unit, 1.57 mW, with its control gate open in 14.9% of the cycles.

======================  =====  =====
Part                    1.2    2.0
======================  =====  =====
ungated clock tree      6.54   4.25
SRAM Liberty power      6.32   0.21
ungated registers       3.84   0.65
gated registers         1.88   0.78
gated trees             1.64   0.81
logic                   0.66   0.70
======================  =====  =====

At the real sample rate the same rule as in run 16 gives an estimate of
31.18 mW.

Own checks
----------

The project's own checks ran on the trial's final database afterwards. All
but the clock layer check pass::

   [clock_report] ss_100C_1v60 func: PASS on 6_final.ss_100C_1v60.spef
   [hold_share] PASS
   [scan_shift] PASS
   [xprop] PASS
   [pin-compare] PASS: macro statements, 198 pins and their feed points equal views/1.2/ncm.lef (obstructions not compared)
   [clock_layers] 1298 clock nets checked: 1116 up to 0.5 of the allowance, 162 up to 0.8, 11 up to 1.0, 9 over
   [clock_layers] FAIL

=====================  ============================  ==================
Clock report, func     ss                            tt / ff
=====================  ============================  ==================
core_clk latest, skew  3.736 ns, 0.392 ns            2.128 / 1.406 ns
hclk latest, skew      3.636 ns, 0.567 ns            2.022 / 1.351 ns
rf_clk latest, skew    1.425 ns, 0.191 ns            0.811 / 0.546 ns
hclk offset            -0.049 ns                     -0.012 / +0.009 ns
=====================  ============================  ==================

In shift mode test_clk's skew is 0.667 ns at ss, against the 0.7 ns limit,
because hclk's tree is no longer tuned apart from core_clk's for its
registers behind the new AHB gates. Hold buffers are 0.52% of the
standard-cell area. The clock stage's estimate of the latest register,
3.968 ns, read 0.23 ns later than extraction, against 0.09 to 0.14 ns in
release 1.2.

The nine clock nets over the layer allowance are leaf nets of 4 to 13 pins
that the global router laid on met1 and met2 (worst
``clknet_1_0__leaf_core_clk_free_2_root_net``, 152.1 um for 4 pins against
80 um). They are open in ``signoff/pending``.

What was not done
-----------------

- The clock stage missed its own goals, and the clock stage that meets them
  (commit 1f578dd, 81 branches and 44 trim stages against 73 and 277 here)
  is a later build.
