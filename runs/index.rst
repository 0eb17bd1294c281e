Runs
====

Every run that decided something is listed here, newest last. Timing is at
ss_100C_1v60 with the functional constraints (0.4 ns setup uncertainty, 5%
derate, 10% on the SRAMs). Cell area counts taps, scan flops and repair buffers. Before the clock tree is built, clocks are ideal
and wires are estimated from placement. A dash means that the stage was not
reached. Each row links to its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - SCH_TAPS
     - Cells
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Standard-cell area (um2)
   * - ``01_first_synthesis.rst``
     - synthesis
     - 16, 8, 32
     - 50,720 / 48,706 / 52,753
     - \-
     - \-
     - \-
     - \-
     - \-
     - 414,018 (16 taps)
   * - ``02_first_placement.rst``
     - detailed placement
     - 16
     - 50,720
     - -4.917
     - -541.2
     - \-
     - \-
     - \-
     - 554,814
   * - ``03_rtl_pipelining.rst``
     - detailed placement
     - 8
     - 50,058
     - +0.124
     - 0.0
     - \-
     - \-
     - \-
     - 550,783
   * - ``04_first_route.rst``
     - GDS (development netlist)
     - 8
     - older than run 03
     - -0.90 (extracted)
     - -26.85
     - -0.33 (ff)
     - 0
     - 0 router
     - 581,858
   * - ``05_routed_frozen.rst``
     - GDS and views
     - 8
     - 50,058
     - +0.10 (extracted)
     - 0.0
     - +0.03 (ff)
     - 0
     - 0 router
     - 541,547
   * - ``06_first_signoff.rst``
     - signoff, whole
     - 8
     - 50,050
     - +0.099
     - 0.0
     - +0.021 (ff)
     - 0
     - 21 (npc.2)
     - 541,547
   * - ``07_eco_trial.rst``
     - ECO trial, no final database
     - 8
     - 50,050 + 54 buffers
     - +0.09
     - 0.0
     - +0.04 (ff)
     - \-
     - 0 router
     - \-
   * - ``08_rebuild.rst``
     - GDS and views
     - 8
     - 50,058
     - +0.06 (extracted)
     - 0.0
     - +0.07 (ff)
     - 0
     - 0 router
     - 541,604
   * - ``09_clock_tree.rst``
     - clock stage trials
     - 8
     - 50,058
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``10_closure.rst``
     - signoff, whole, and release
     - 8
     - 50,050
     - +0.199
     - 0.0
     - +0.069 (ff)
     - 0
     - 0
     - 540,546
   * - ``11_release.rst``
     - release run on the rebuild
     - 8
     - 50,050
     - +0.199
     - 0.0
     - +0.069 (ff)
     - 0
     - 0
     - 540,546
   * - ``12_trunk.rst``
     - signoff, whole
     - 8
     - 50,050
     - +0.188
     - 0.0
     - +0.075 (ff)
     - 0
     - 0
     - 536,750
   * - ``13_release.rst``
     - release run
     - 8
     - 50,050
     - +0.188
     - 0.0
     - +0.075 (ff)
     - 0
     - 0
     - 536,750
   * - ``14_eco1.rst``
     - ECO of release 1.2, signoff whole
     - 8
     - 49,788
     - +0.188
     - 0.0
     - +0.075 (ff)
     - 0
     - 0
     - 536,769
   * - ``15_release.rst``
     - clean rebuild of both releases, signoff whole and release run
     - 8
     - 49,788
     - +0.188
     - 0.0
     - +0.075 (ff)
     - 0
     - 0
     - 536,769
   * - ``16_power_breakdown.rst``
     - power breakdown of release 1.2 (no build)
     - 8
     - 49,788
     - +0.188
     - 0.0
     - +0.075 (ff)
     - 0
     - 0
     - 536,769
   * - ``17_gating_trial.rst``
     - global route (release 2.0 trial)
     - 8
     - 50,137
     - -0.34 (global route)
     - -2.47
     - +0.11
     - 0
     - \-
     - \-
   * - ``18_gating_routed.rst``
     - sign-off of the routed trial (release 2.0)
     - 8
     - 50,129
     - +0.216
     - 0.0
     - +0.113 (ff)
     - 0
     - 0
     - 542,218
   * - ``19_power_estimate.rst``
     - power estimate of the run-17 trial at placement, clock stage and global route
     - 8
     - 50,137
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``20_gating_goals.rst``
     - sign-off of the build with the clock stage's goals met (release 2.0)
     - 8
     - 50,129
     - +0.036
     - 0.0
     - +0.107 (ff)
     - 0
     - 0
     - 541,325
   * - ``21_clock_reroute.rst``
     - clock reroute stage on run 20's database, sign-off with --record
     - 8
     - 50,129
     - +0.038
     - 0.0
     - +0.107 (ff)
     - 0
     - 0
     - 541,325
   * - ``22_release_2_0.rst``
     - release 2.0: make signoff from a clean checkout (SIGNOFF PASS, every own check)
     - 8
     - 50,129
     - +0.038
     - 0.0
     - +0.107 (ff)
     - 0
     - 0
     - 541,325
   * - ``23_release_run.rst``
     - release 2.0: release run on run 22's build
     - 8
     - 50,129
     - +0.038
     - 0.0
     - +0.107 (ff)
     - 0
     - 0
     - 541,325
   * - ``24_bench_periods.rst``
     - testbench at core_clk 10.0 to 13.333 ns on release 2.0's RTL (no build)
     - 8
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``25_mutant_tests.rst``
     - proofs of mutants 7 and 103 in ``make mutant-proof`` and a scheduler unit test that catches mutant 29 (no build)
     - 8
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``26_grade90_trial.rst``
     - clock stage at 90 MHz on release 2.0 RTL (goal check missed on skew)
     - 8
     - 50,137 (synthesis)
     - -0.612 (clock stage)
     - -9.901
     - +0.111 (ff)
     - \-
     - \-
     - \-
   * - ``27_agc_chain.rst``
     - RTL simulation of the AGC gain latency chain at 11.111 and 13.333 ns (no build)
     - 8
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``28_latency_cut.rst``
     - RTL simulation of the FIFO read register cut on a patched copy at 11.111 and 13.333 ns (no build)
     - 8
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``29_unit_cuts.rst``
     - adder cuts of the 90 MHz plan synthesized alone (no build)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``30_grade_clock_stage.rst``
     - clock stage of the grade's RTL (goal check missed on the latest register)
     - 8
     - 51,628 (synthesis)
     - -0.867 (clock stage)
     - -1.952
     - +0.108 (ff)
     - \-
     - \-
     - \-
   * - ``31_clock_stage_margin.rst``
     - clock stage with a 0.4 ns repair margin on run 30's placement
     - 8
     - 51,628 (synthesis)
     - -0.846 (clock stage)
     - -1.916
     - +0.120 (ff)
     - \-
     - \-
     - \-
   * - ``32_rebuffer_chains.rst``
     - clock stage with the late selects, stopped in global routing (rebuffer chains)
     - 8
     - 51,692 (synthesis)
     - -0.864 (clock stage)
     - -0.887
     - +0.118 (ff)
     - \-
     - \-
     - \-
   * - ``33_grade_routed.rst``
     - the grade routed and signed off (FAIL: slew and capacitance, outline)
     - 8
     - 51,589
     - +0.111 (extracted)
     - 0.0
     - +0.034 (ff)
     - 0
     - 0
     - 554,333
   * - ``35_frozen_outline.rst``
     - the grade on the frozen outline, through global routing (ended unrouted)
     - 8
     - 51,589
     - +0.076 (clock stage)
     - 0.0
     - +0.085 (ff)
     - 0
     - \-
     - \-
   * - ``36_machine_rerun.rst``
     - run 35's build on a new build machine, through global routing (stopped)
     - 8
     - 51,589
     - -0.31 (global route)
     - -0.54
     - \-
     - 0
     - \-
     - \-
   * - ``37_mended_grade.rst``
     - the grade with the scheduler's and the AHB slave's mends, routed and signed off
     - 8
     - 51,725
     - +0.091 (extracted)
     - 0.0
     - +0.093 (ff)
     - 0
     - 0
     - 554,501
   * - ``39_release_run.rst``
     - release run on run 37's database: SIGNOFF PASS, 31 checks
     - 8
     - 51,725
     - +0.091 (extracted)
     - 0.0
     - +0.093 (ff)
     - 0
     - 0
     - 554,501
   * - ``38_clean_rebuild.rst``
     - clean checkout, make flow and make signoff (signoff PASS; make equiv timed out)
     - 8
     - 51,725
     - +0.091 (same database as run 37)
     - 0.0
     - +0.093 (ff)
     - 0
     - \-
     - 554,501
   * - ``40_stale_report.rst``
     - the stale type-4 report's mend from a clean checkout, routed; record renewed, make signoff and the release run passed
     - 8
     - 51,857
     - +0.022 (extracted)
     - 0.0
     - +0.073 (ff)
     - 0
     - 0
     - 552,686
   * - ``41_antenna_model.rst``
     - antenna views as the layout has them, from synthesis, routed with three ECO rounds, a sizing stage and an antenna stage; record renewed, SIGNOFF PASS, no net over the antenna limit on the GDS; make signoff from a clean checkout of fd553a6 rebuilt the same database (SHA-256 014ee1ae...) and passed
     - 8
     - 51,857
     - +0.109 (extracted)
     - 0.0
     - +0.115 (ff)
     - 0
     - 0
     - 559,199
