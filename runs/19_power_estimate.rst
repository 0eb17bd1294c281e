19: Power estimate before routing
================================

Sign-off measures power on the routed database only, so the clock-gating
plan of release 2.0 needs an estimate at placement and after the clock tree.
``make power-estimate`` (``scripts/power_estimate.mk``) gives one for any
stage database in ``FLOW_DIR``. It writes the stage's netlist, runs the
testbench's workload (``+test=workload``) on it in Verilator with the kit's
cell models and the kit's SRAM models, counts the changes and the high time
of every net at the end of each time slot and writes them as SAIF. OpenROAD
then applies them to every pin and computes the power at tt with the
functional constraints, the flow's layer RC and placement-estimated wires
(``POWER_PARASITICS=global_routing`` from stage 5 on, or a SPEF file). The
specification's 3 mW for each SRAM is added from the limits, as sign-off
does. The output folder is laid out as a sign-off run, so
``scripts/power_breakdown.py`` reads it unchanged::

   make power-estimate POWER_STAGE=3_place FLOW_DIR=build/flow THREADS=3

Verilator's own SAIF trace could not be used. With this testbench it stops
in ``V3Localize`` (``AstVarRef not under function`` at the ``fork`` of
``traffic_reader``) whenever any net below the bench is traced, with or
without ``-fno-localize``, function splitting or trace scopes. The nets of
the netlist module are therefore made readable (``public_flat_rd``) and
counted by ``scripts/power_estimate/activity_main.cpp``, which gave the same
counts as Verilator's trace on a small gated-clock netlist. The model takes
about 19 minutes to build at three threads, nearly all of it one file (the
bench's main process), and the workload runs in 2 to 4 minutes.

Release 1.2 against sign-off
----------------------------

The estimate ran on the final database of release 1.2
(``build/eco1/flow/6_final.odb``, run 14), once with placement-estimated
wires and once with the extracted tt SPEF in place of the estimate
(``POWER_PARASITICS=build/eco1/flow/6_final.tt_025C_1v80.spef``)::

   [power_estimate] bench: 654346 time slots, 1436825271 in simulator units
   [power_estimate] 55,007 nets counted over 1,436.8 us, 46,889 of them toggle
   [power_estimate] activity from the simulation on 205992 of 205992 connected pins and ports (100.00 %), 727 unconnected pins left out
   [power_estimate] 41 clock gate outputs keep their simulated activity

The workload lasted exactly as long as sign-off's (1,436,825.271 ns). With
the SPEF every class lies within 0.002 mW of sign-off, so the activity and
the power computation agree with it. Placement-estimated wires add 0.28 mW,
all of it on clock nets.

======================  ========  ==========  ===========  ==========
Class (mW)              Sign-off  Estimate,   Estimate,    Placement
                                  tt SPEF     placement    less sign-off
======================  ========  ==========  ===========  ==========
power_mw                44.877    44.879      45.156       +0.280 (+0.6 %)
internal_power_mw       16.494    16.495      16.502       +0.008
switching_power_mw      4.273     4.275       4.545        +0.272 (+6.4 %)
leakage_power_mw        0.109     0.109       0.109        0.000
clock_power_mw          8.173     8.173       8.449        +0.276 (+3.4 %)
sequential_power_mw     5.722     5.723       5.722        0.000
combinational_power_mw  0.661     0.663       0.665        +0.004
macro_power_mw          30.321    30.321      30.321       0.000
======================  ========  ==========  ===========  ==========

1,467 of the 205,992 pins toggle more than 1 % apart from sign-off's
activity, 111 of them SRAM outputs and most of the rest the registers and
logic behind them (``u_capture.bank_data``). The kit's SRAM model drives X on
``dout0`` from 1 ns after each clock edge until the next read, and this
model reads X as 0. Registers without reset also start at 0 here. Together
these pins move the combinational class by 0.002 mW.

Release 2.0 trial
-----------------

The estimate ran on the placed, clock-stage and global-route databases of
the trial of run 17 (1fcf8ef), and on the placed database of the trial
before the R29 fix, which gave the same figures within 0.01 mW. Run 17 has
the timing and the clock tree of these databases, and run 18 the sign-off
of the same trial once routed.

======================  ============  ========  ========  =============  =========
Class (mW)              Release 1.2,  Trial,    Trial,    Trial,         Trial,
                        placement     3_place   4_cts     global route   sign-off
======================  ============  ========  ========  =============  =========
power_mw                45.156        26.464    31.666    31.812         31.393
internal_power_mw       16.502        1.694     4.619     4.621          4.601
switching_power_mw      4.545         0.661     2.938     3.082          2.683
leakage_power_mw        0.109         0.109     0.109     0.109          \-
clock_power_mw          8.449         0.142     5.347     5.392          5.059
sequential_power_mw     5.722         1.456     1.428     1.441          1.429
combinational_power_mw  0.665         0.656     0.682     0.770          0.695
macro_power_mw          30.321        24.210    24.210    24.210         24.210
======================  ============  ========  ========  =============  =========

The global-route column uses that stage's routing estimate
(``POWER_PARASITICS=global_routing``) and includes the buffers that repair
added after global routing. The sign-off column is run 18's, on the routed
and repaired database with extracted parasitics.

Before the clock tree is built the clocks are ideal, so the 3_place figure
holds no tree. Its clock class is the 21 gate cells alone. Ideal clocks do
not lower the register figure: the same script on release 1.2's final
database, with the clocks left ideal, read 5.853 mW of sequential power
against 5.722 mW propagated.

The registers fell from 5.72 to 1.43 mW, because the 1,290 free registers
of release 1.2 are down to 290 (112 of them on rf_clk), and the SRAMs' own
power from 6.32 to 0.21 mW, because each macro is now clocked only when
selected (0.1 to 1.1 % of the core_clk cycles). The tree fell from 8.45 to
5.35 mW. ``scripts/power_breakdown.py`` splits it as follows.

=======================  =========  ========
Tree part (mW)           Release    Trial,
                         1.2        4_cts
=======================  =========  ========
pins, trunk and taps     0.582      0.613
gate branches            1.041      2.216
free-tree branches       0.671      0.316
free-register trees      4.488      1.389
gated trees              1.667      0.813
total                    8.449      5.347
=======================  =========  ========

The gate branches are now the largest part. The clock stage made 75 gate
copies (40 in release 1.2), and the 307 cells between the taps and the
gates toggle in every cycle, whether the gate is open or not.

A tree estimate was tried on the placed trial before the clock stage had
run. Release 1.2's leaf trees (free-register and gated, 6.155 mW) were
divided by its clock-sink toggles (1,719 full-rate sinks, counting each
register and SRAM clock pin at its own rate), which gives 3.58 uW per sink.
The trial has 405 full-rate sinks, so its leaves were put at 1.45 mW, and
with release 1.2's upper tree (2.29 mW) the placed trial at 30.07 mW. The
clock stage then read 31.67 mW. The scaling missed the leaves by 0.75 mW and
the gate branches by 1.18 mW, because the smaller gated groups need more
copies and more cells per sink. It is not a substitute for a clock-stage
estimate.

The clock-stage estimate of 31.67 mW lay 0.27 mW (0.9 %) above the routed
trial's sign-off figure of 31.39 mW, nearly all of it in the clock class, as
on release 1.2 (0.28 mW). The global-route estimate lay 0.42 mW above. Both
leave more than 6 mW under the goal of 38.0 mW.

What was not done
-----------------

- The estimate counts no glitches, as sign-off counts none.
- The trial's RTL is not signed off, and the workload drives the samples at
  24 times the real rate (run 16).
- The SRAM power beyond its Liberty view is the specification's allowance.
- The tree estimate above is an extrapolation and was checked only against
  this one clock stage.
