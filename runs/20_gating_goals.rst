20: Release 2.0 with the clock stage that meets its goals, routed and signed
==========================================================================

This run builds commit 1f578dd, whose clock stage meets every goal of its
own (latest register 3.624 ns at ss on estimates, skew 0.446 ns, hclk
offset 0.039 ns, 81 branches and 44 trim stages), from the clock stage's
database to the hand-off views, and runs ``signoff run signoff/ncm.toml -j
10`` and the project's own checks on it. It started from the placement of
runs 17 and 18 (the stage stamps hashed the same content) in a build folder
outside the checkout, at four threads. The flow from global route to the
views took 75 min, and sign-off 20 min 15 s.

Sign-off passed 28 checks and failed the same two as run 18, ``rebuilt``
(no release-2.0 views committed) and ``record`` (no release-2.0 row)::

   SIGNOFF FAIL ncm (not signed off): 28 passed; failed: rebuilt, record; not applicable: lock, frozen, levels, faults
           fail power_mw: 30.992, recorded as 44.876 (within 0.898)

==============================  ==================  ==================  ==================
Figure                          Release 1.2         Run 18 (trial)      This run
==============================  ==================  ==================  ==================
power_mw                        44.877              31.393              30.992
clock / sequential power        8.173 / 5.722       5.059 / 1.429       4.655 / 1.429
setup at ss, hold               +0.188 / +0.075     +0.216 / +0.113     +0.036 / +0.107
core_clk latest at ss (own)     3.397 ns            3.736 ns            3.633 ns
core_clk skew at ss (own)       0.473 ns            0.392 ns            0.501 ns
hclk offset at ss (own)         -0.144 ns           -0.049 ns           -0.069 ns
register clock-pin slew at tt   120.7 ps            121.6 ps            120.1 ps
hold buffers                    0.33%               0.52%               0.46%
IR drop                         0.33%               0.24%               0.24%
cell area                       536,769 um2         542,218 um2         541,325 um2
==============================  ==================  ==================  ==================

The ungated tree fell from 4.25 to 3.84 mW against run 18, most of it in
the branches to the gates (1.35 mW for 79 cells against 2.06 mW for 300),
because the taps are trimmed at their input and not branch by branch. The
eight SRAM branches and their gates draw about 0.1 mW together. At the real
sample rate the breakdown gives an estimate of 30.78 mW.

Setup at ss is +0.036 ns, less than run 18's +0.216 ns and release 1.2's
+0.188 ns. It is not negative, but the margin is thin and the path was not
read in this run.

Own checks: the clock report passes at every corner in both modes (test_clk
skew 0.545 ns at ss in shift), and so do the hold share, the scan shift
simulation, the four-state simulation and the pin comparison with release
1.2's abstract. The clock layer check fails on seven leaf nets::

   [clock_layers] 1104 clock nets checked: 926 up to 0.5 of the allowance, 157 up to 0.8, 14 up to 1.0, 7 over
   [clock_layers] worst ratio 1.90 on clknet_1_0__leaf_core_clk_free_2_root_net

The clock stage's estimate of the latest register (3.624 ns) read 0.01 ns
earlier than extraction's 3.633 ns in this run, where run 18's read 0.23 ns
later. This database is not release 2.0: the clean ``make signoff`` from a
checkout has not been run.

.. image:: 20_layout.png
   :width: 600
   :alt: Routed layout of run 20, routing metals only (make image)
