24: Testbench at core_clk periods from 10.0 to 13.333 ns
=========================================================

The testbench was written for core_clk at 13.333 ns. The 90 MHz grade runs
core_clk at 11.111 ns and hclk at 22.222 ns with rf_clk unchanged at
38.461 ns, and sign-off hands the first clock's period to every run as
``+period_ns``. With release 2.0's RTL and a copy of ``design.json`` at
11.111 ns (``build/bench11_before``), eleven runs ended with BENCH FAIL on
the AGC latency alone, and ``reset_rf_stopped`` crashed in Verilator::

   ERROR at 8428.6 ns: gain word 13 core cycles after the window's last sample
   %Error: /opt/sim/share/verilator/include/verilated_timing.cpp:76: %Error: Encountered process that should've been resumed at an earlier simulation time. Missed a time slot?

The 13-cycle gain word is a limit of the RTL and stays a failure. This run
makes the bench itself correct at every core_clk period from 10.0 to
13.333 ns, with hclk at twice the period and shared rising edges.

Cause
-----

The rf_clk restart sweep of ``reset_rf_stopped`` held each core reset for
12 core_clk cycles and restarted rf_clk 130 ns before the release. The
delay to that restart is 12 periods less 149.2 ns, which is negative below
12.44 ns. Twelve cycles are also 133.3 ns at 11.111 ns, under the 160 ns
minimum of the specification (Resets, Core reset alone). The same sweep
asserted the reset 1.3 to 12.3 ns after a core_clk edge and released it at
the same phase, so below 12.3 ns a late phase passed the next edge, added a
cycle to the reset and moved every restart offset by a period.

Three more figures assumed 13.333 ns. The hresetn release check held the
release to 1.0 to 13.3 ns after an hclk edge, wider than the AHB input
window of the faster grade. A sample counted as in flight at a strobe for 8
core cycles after it was driven, which no longer covers the rf_clk wait, a
stretched rf_clk phase in ``rf_timing`` and the four-edge crossing below
about 12 ns. The assertion phases of ``reset_core`` (0 to 26 ns) and
``reset_ahb`` (0 to 13 ns) were fixed in ns.

Reading every delay of the bench also showed that ``reset_min`` released
hresetn a fixed four hclk edges after its fall. Its falls step through the
hclk cycle, and for a fall more than the 4.0 ns release delay after an edge
hresetn was low for less than four hclk cycles, down to 87.0 ns against the
106.7 ns minimum at 13.333 ns. This does not depend on the period.

Fix
---

The bench takes every period-dependent figure from ``+period_ns``:

* A minimum core reset lasts the smallest whole number of core_clk cycles
  that reaches 160 ns, counting 12 x 13.333 ns as 160 ns: 12 cycles at
  13.333 ns, 14 at 12.0, 15 at 11.111 and 16 at 10.0. Resets held in ns
  (``reset_min``, ``reset_rf_stopped``) use that length and never less than
  160 ns, so they stay at 160.0 ns at 13.333 ns. The -130 ns restart then
  lies 30 to 38 ns into the reset at every period, as it did at 13.333 ns.
* The sweep's reset phase, the hresetn release window (13.3 ns x period /
  13.333 ns, 11.083 ns at 11.111) and the assertion phases of
  ``reset_core`` and ``reset_ahb`` scale with the period. At 13.333 ns the
  scale is exactly 1.
* The in-flight bound is four core_clk edges after the rf_clk edge that
  takes the sample, with one rf_clk phase stretched by a core cycle: 8
  cycles at 13.333 ns and 9 at 12.0, 11.111 and 10.0 ns.
* Every run prints ``FIGURE core_period_ps``.
* A monitor fails a run whose core_rst_n is low for less than 160 ns (with
  5 ps allowed) or whose hresetn is low for less than four hclk cycles.
* ``reset_min`` releases hresetn at the first hclk edge after four full
  hclk cycles, which is a fifth edge for falls late in the cycle.

The AHB inputs are driven 4.0 ns and the layer-1 inputs 2.0 ns after their
clock edge, inside the scaled windows at 10.0 ns (9.975 ns and 5.025 ns),
so they stay. The other delays are either rf_clk times, radio gap times or
time-outs that only grow looser in core cycles as the period falls, and
every other cycle count of the bench stands for core_clk logic, not for a
time.

Runs at 13.333 ns
-----------------

``signoff run signoff/ncm.toml -j 3 --only design,bench --out
build/bench13_before`` on commit acb65bc, ``--out build/bench13_stepA``
on the period changes alone, and ``--only design,bench,coverage --out
build/bench13`` on the final bench. All three pass 12 of 12 runs with
AGC latency 12, SCH search 15,950 cycles at 8 taps and the equalizer at
148 cycles for 148 symbols. Coverage is 97.705% of lines and 95.023% of
branches, as in run 22.

Against ``build/bench13_before``, the logs of the period changes differ
only in the new line ``FIGURE core_period_ps 13333``, the source line of
``$finish`` and the wall time. The sign-off probe's clock and reset lines
are equal too. The final bench differs in ``reset_min`` alone, where
hresetn stays low one hclk cycle longer in 12 of 16 AHB resets. The
traffic that follows then moves, and only the run's closing counts and its
end time change (493 us before, 500 us after):

.. list-table::
   :header-rows: 1

   * - ``reset_min`` line
     - Before
     - After
   * - core-side reads during minimum resets
     - 574
     - 637
   * - l1_ready low for cycles of a waiting word
     - 11
     - 15

Runs at 12.0, 11.111 and 10.0 ns
--------------------------------

Each period ran from a copy of ``design.json`` under ``build/``
(``design_12.json``, ``design_11.json``, ``design_10.json``) with core_clk
and hclk changed, and a copy of ``signoff/ncm.toml`` whose ``design``
names it, for example ``signoff run build/ncm_11.toml -j 3 --only
design,bench --out build/bench11``. Every run ends without a crash, and
every failing line reads as below, with its own time::

   ERROR at 8428.6 ns: gain word 13 core cycles after the window's last sample

The table gives each run's result and its number of failing lines.

.. list-table::
   :header-rows: 1

   * - Run
     - 13.333 ns
     - 12.0 ns
     - 11.111 ns
     - 10.0 ns
   * - ``test=workload``
     - PASS
     - FAIL, 3
     - FAIL, 37 lines
     - FAIL, 85 lines
   * - ``test=registers``
     - PASS
     - FAIL, 1
     - FAIL, 1
     - FAIL, 2
   * - ``test=gap``
     - PASS
     - FAIL, 2
     - FAIL, 5
     - FAIL, 15
   * - ``test=list``
     - PASS
     - FAIL, 1
     - FAIL, 11
     - FAIL, 25
   * - ``test=reset_core``
     - PASS
     - FAIL, 1
     - FAIL, 14
     - FAIL, 32
   * - ``test=reset_ahb``
     - PASS
     - PASS
     - FAIL, 11
     - FAIL, 22
   * - ``test=reset_min,seed=7``
     - PASS
     - FAIL, 1
     - FAIL, 7
     - FAIL, 20
   * - ``test=reset_rf_stopped,wake_after_reset``
     - PASS
     - FAIL, 3
     - FAIL, 9
     - FAIL, 25
   * - ``test=rf_timing``
     - PASS
     - FAIL, 1
     - FAIL, 4
     - FAIL, 9
   * - ``test=derotation``
     - PASS
     - FAIL, 1
     - FAIL, 2
     - FAIL, 4
   * - ``test=bcch``
     - PASS
     - FAIL, 2
     - FAIL, 4
     - FAIL, 5
   * - ``test=boundaries``
     - PASS
     - PASS
     - FAIL, 3
     - FAIL, 9

.. list-table::
   :header-rows: 1

   * - Figure
     - 13.333 ns
     - 12.0 ns
     - 11.111 ns
     - 10.0 ns
   * - ``core_period_ps``
     - 13333
     - 12000
     - 11111
     - 10000
   * - ``agc_latency_cycles`` (workload, rf_timing)
     - 12, 12
     - 13, 13
     - 13, 13
     - 13, 13
   * - rf_timing latency at 2.0 ns, 15.4 ns
     - 11 to 12, 10 to 11
     - 12 to 13, 11 to 11
     - 12 to 13, 11 to 12
     - 12 to 13, 11 to 12
   * - ``sch_search_cycles``, ``sch_taps``
     - 15950, 8
     - 15950, 8
     - 15950, 8
     - 15950, 8
   * - ``eq_cycles``, ``eq_symbols``
     - 148, 148
     - 148, 148
     - 148, 148
     - 148, 148

The sweep prints ``15-cycle core reset`` at 11.111 ns and ``16-cycle core
reset`` at 10.0 ns. The 12 runs take 7.8 to 9.1 s of simulation together at
every period.

Bad inputs
----------

The reset monitor was run on two scratch copies of the bench at 13.333 ns
(``build/demo_d1``, ``build/demo_d2``). With the old hresetn release of
``reset_min`` it fails that run alone, on 12 resets::

   ERROR at 187193.5 ns: hresetn low for 103.705 ns, under its minimum of four hclk cycles (106.664 ns)
   ERROR at 406911.1 ns: hresetn low for 87.039 ns, under its minimum of four hclk cycles (106.664 ns)

With the minimum core reset forced to 11 cycles, it fails the first two
resets of the sweep, and the third (restart 130 ns before the release)
crashes Verilator as at 11.111 ns before::

   ERROR at 4299.3 ns: core_rst_n low for 146.674 ns, under its minimum of 160 ns

The simulated core_clk period is 13.334 ns, because each half period is
rounded to 1 ps, which is why 11 cycles read 146.674 ns.

The scaled hresetn release check was run with ``+test=reset_ahb`` and the
``.cmd`` line of the final bench's run. A release 15 ns after hclk fails
at 13.333 ns, and one 12 ns after hclk fails at 11.111 ns, which the old
bench let pass. A release 11 ns after hclk at 11.111 ns raises no window
line::

   ERROR at 235.1 ns: hresetn rose 15.00 ns after hclk, outside its input window of 1.0 to 13.300 ns
   ERROR at 217.7 ns: hresetn rose 12.00 ns after hclk, outside its input window of 1.0 to 11.083 ns

Mutants
-------

``signoff run signoff/ncm.toml -j 3 --only mutants --out build/mut13`` on
the final bench took 451 s::

   PASS  mutants      2 of 2 items passed, 451 s
   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are mutants 7, 29, 94 and 103, as in run 22. Mutant 94 is the
window-count bit that ``make mutant-proof`` proves equivalent. That proof
was not run again, since the RTL did not change.

Not run
-------

Gate-level runs, the layout checks and coverage and mutants at periods
other than 13.333 ns were not run. The specification and the limits were
not changed: the reset rule above is the one the 90 MHz grade will state,
and the copies of ``design.json`` are not committed.
