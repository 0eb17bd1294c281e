31: Clock stage with a repair margin, on run 30's placement
=========================================================

This run repeats run 30's clock stage on run 30's placed database with two
changes to ``flow/cts.tcl``, which commit 2fcb634 then took into the flow:

- ``repair_timing -setup`` gets ``-setup_margin`` of 0.4 ns
  (``CTS_SETUP_MARGIN``), the margin that the plan keeps at the clock stage
  for routing and extraction;
- the trim stages stop 0.1 ns (``CTS_TRIM_MARGIN``) under the ceiling of
  the latest register, since the setup repair after them makes the leaves
  of the registers that it sizes up later.

The stage ran in a folder of its own (``build/exp_cts1``) with the
environment that make exports, four threads, and took about 13 minutes.
Its repair resized 456 cells and added 127 buffers (run 30: 217 and 48)::

   final |  0 | 456 | 127 | 1 | 95 | +0.1% | -0.856 | -324.0 | -1.8 | 6 | u_sched.state\[0\]$_DFF_PN0_/D

================================  ===============  ===============
At ss, estimates                  Run 30           Run 31
================================  ===============  ===============
core_clk insertion                3.360 to 3.797   3.278 to 3.740
core_clk skew                     0.437            0.462
Trim stages, taps and branches    24 and 47        18 and 75
hclk offset at the crossing       +0.045           -0.012
Clock-stage goals                 latest missed    all met
core_clk WNS, TNS (ns)            -0.867, -1.952   -0.846, -1.916
Failing core_clk endpoints        12               5
Endpoints under +0.4 ns           202              17
Hold WNS at ff, func and shift    +0.108           +0.120
================================  ===============  ===============

The 17 endpoints left under +0.4 ns are ``l1_ready`` into
``u_sched.state[0]`` (-0.846 ns), four CORDIC registers from -0.331 to
-0.168 ns, and eleven sync, RXLEV and equalizer endpoints from +0.305 to
+0.398 ns. Sizing cannot mend the first five, so they take RTL changes
(run 30, "What followed").

Power estimate
--------------

``make power-estimate FLOW_DIR=build/exp_cts1 POWER_STAGE=4_cts THREADS=3``
ran the workload on this run's netlist at 11.111 ns (the estimate now takes
the period from ``design.json``, as sign-off does; it had run at the
bench's default of 13.333 ns) and read, at tt on placement parasitics:

=========================  =======
Class                      mW
=========================  =======
``power_mw``               32.214
``clock_power_mw``         5.784
``internal_power_mw``      4.798
``switching_power_mw``     3.307
``sequential_power_mw``    1.451
``combinational_power_mw`` 0.767
``macro_power_mw``         24.212
=========================  =======

That is under the plan's 32.5 mW and the goal of 33.0 mW before routing.
Release 2.0's clock stage read 31.67 mW in the same way at 75 MHz (run 19
on the trial of runs 17 and 18).
