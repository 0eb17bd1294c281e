27: AGC gain latency chain at 11.111 and 13.333 ns
==================================================

The gain word must leave within 12 core cycles of the window's last sample
reaching the east pins (the specification, "Gain latency"). Release 2.0's RTL
meets this at 13.333 ns with a worst case of 12, and the locked testbench
measures 13 at 11.111 ns. This run times every stage of that chain on
release 2.0's RTL (commit acb65bc, no RTL change) at both periods, at both
ends of the RF input window and over the rf_clk phase. It explains the 13th
cycle and lists the stages that could come out. No synthesis, layout or
timing tool was run.

Cause
-----

The chain after the write edge is fixed at nine core edges: two synchronizer
stages, the read register and the six arithmetic edges. What varies is the
wait before it. A sample that arrives 2.0 ns after an rf_clk edge is written
36.461 ns later, which is 3.28 core cycles at 11.111 ns. The first
synchronizer stage then takes the pointer at the next core edge, a time phi
after the write edge (0 < phi <= one period). The latency that the testbench
counts is therefore ceil((w + phi) / T) + 8 core cycles, where w is the wait
for the write edge (36.461 ns for a sample at 2.0 ns, 23.061 ns for one at
15.4 ns) and T the core_clk period. At 11.111 ns the
wait and phi cover a fifth core edge before the first stage whenever
phi > 4 x 11.111 - 36.461 = 7.98 ns, and the gain word then leaves on edge 13.
This is 28% of the phases. At 13.333 ns the same sum stays under four periods
(36.461 + 13.333 = 49.79 ns against 53.33 ns), so the worst is 12.

The specification's crossing budget (36.5 ns plus three core cycles, 5.7 cycles
at 13.333 ns) is 69.8 ns or 6.28 cycles at 11.111 ns. The crossing then ends
on edge 7 instead of 6, and the six arithmetic edges are as specified.

The measurement
---------------

``tests/agc_chain/tb_agc_chain.sv`` drives ``ncm_rxlev`` alone in Icarus, with
the gate model of the unit tests. It starts a level dwell (4 settle samples,
one window of 32), offers one sample every fourth rf_clk edge at 2.0 or
15.4 ns after the edge, and records the core edge at which each stage first
holds the window's last sample or its result. Edges are counted exactly as
the top-level testbench counts them (``stamp`` and ``cycle`` in its
``on_strobe`` task): the core_clk rising edges after the sample reaches the
pins, up to and including the edge that registers ``seq_strobe``. You run the
sweep with::

   python3 tests/agc_chain/run.py rtl build/agc_chain

It sweeps the rf_clk phase over one core period in 50 ps steps, for each
period and each end of the input window, so phi is covered with no gap over
50 ps. It checks each run against the documented chain (first stage on the
first core edge after the write edge, then one edge per stage), the core_clk
and rf_clk periods against those asked for, the storage and read register
against the sample, and that no core edge coincides with the arrival or the
write edge. It writes every run to ``build/agc_chain/chain.csv`` and fails
when a run fails a check or when a period's worst latency is over 12. The
1,960 runs took 26 s at two at a time::

   [agc_chain] 1960/1960 runs, 0 failed
   [agc_chain] core_clk 11.111 ns: gain word at most 13 core cycles after the last sample, limit 12
   [agc_chain] core_clk 13.333 ns: gain word at most 12 core cycles after the last sample, limit 12
   [agc_chain] FAIL: over the limit at 11.111 ns

With ``--period 13.333`` alone it ends ``PASS: 1068 runs within 12 core
cycles``. It fails on two bad inputs, as it must. With ``--break stage``, which
adds a third flop to every ``ncm_sync_bit`` in a copy of the sources, 1,028
of 1,068 runs at 13.333 ns fail the chain check and the gain word comes
13 edges after the sample at 196 of 267 phases. The 40 runs that pass are
runs of the late sweep, in which the forced stage lands where the check
expects the first stage. With ``--break period``,
which hands the testbench a core period 1 ns longer than the one checked,
all 892 runs at 11.111 ns fail on ``core_clk edges 12111 ps apart, 11111 ps
asked for``.

Edges of the chain
------------------

Each figure is the core_clk edge, counted from the sample's arrival at the
pins, on which the stage takes the sample or its result, at the worst
phase. For the write edge it is the number of core edges that pass while the
sample waits for it.

=========================================  ========  =============  ==============  =============  =============
Stage                                      Domain    11.111 ns,     11.111 ns,      13.333 ns,     13.333 ns,
                                                     2.0 ns         15.4 ns         2.0 ns         15.4 ns
=========================================  ========  =============  ==============  =============  =============
Write edge, storage and Gray pointer       rf_clk    4              3               3              2
First synchronizer stage                   crossing  5              4               4              3
Second synchronizer stage                  crossing  6              5               5              4
Read register (``pop``)                    core_clk  7              6               6              5
Partial squares                            core_clk  8              7               7              6
Sample energy                              core_clk  9              8               8              7
Window sum                                 core_clk  10             9               9              8
Leading one, octave and mantissa           core_clk  11             10              10             9
Table look-up to quarter-dB                core_clk  12             11              11             10
AGC step, ``seq_gain`` and ``seq_strobe``  core_clk  13             12              12             11
Best phase                                           12             11              11             10
Worst phi (ns)                                       8.02 to 11.06  10.31 to 11.06  3.58 to 13.31  3.63 to 13.31
=========================================  ========  =============  ==============  =============  =============

Between the last phase with the short chain and the first with the long one
the sweep finds phi of 7.965 and 8.015 ns (11.111 ns, 2.0 ns), 10.265 and
10.315 ns (11.111 ns, 15.4 ns), 3.527 and 3.577 ns (13.333 ns, 2.0 ns), and
3.577 and 3.627 ns (13.333 ns, 15.4 ns). These bracket the boundaries of the
closed form above (7.983, 10.272, 3.538 and 3.605 ns).

The top-level testbench agrees. It was built with Verilator 5.046 from the
file list of ``design.json``, the SRAM models of the PDK and the unit tests'
gate model, and run with ``+test=rf_timing`` at each period::

   progress: test rf_timing, seed 1, core_clk 11.111 ns, rf_clk phase 3.10 ns
   progress: samples 2.0 ns after rf_clk, AGC latency 12 to 13 core cycles
   progress: samples 15.4 ns after rf_clk, AGC latency 11 to 12 core cycles
   FIGURE agc_latency_cycles 13
   BENCH FAIL
   progress: test rf_timing, seed 1, core_clk 13.333 ns, rf_clk phase 3.10 ns
   progress: samples 2.0 ns after rf_clk, AGC latency 11 to 12 core cycles
   progress: samples 15.4 ns after rf_clk, AGC latency 10 to 11 core cycles
   FIGURE agc_latency_cycles 12
   BENCH PASS

A late first stage
------------------

A zero-delay RTL simulation always resolves the first synchronizer stage at
the first core edge after the write edge. In silicon that edge can fall
inside the flop's aperture, after the rf_clk insertion, the pointer's
clock-to-output and its wire, and the stage can then settle to the old
pointer and take the new one an edge later. The sweep repeats every run with
the first stage forced to the old pointer whenever its edge comes within
1.0 ns of the write edge. That window is a modelling choice, not a measured
aperture. A late stage adds one edge in the runs it touches (20 phases in
each case) and moves them from the short chain to the long one, but it does
not raise the worst case: 13 at 11.111 ns and 12 at 13.333 ns. A late
resolution acts as a phi one period longer, so at 13.333 ns it would need to
move the first stage's edge more than 3.54 ns past the write edge to give
13. At 11.111 ns the worst case is 13 with or without it.

Candidate cuts
--------------

A cycle must come out of the nine core edges after the write edge, because
the wait for the write edge is set by the input window and the two
synchronizer stages stay. These are proposals. No RTL was changed and none
was timed.

======================================  ==========================  ==========================
Cut                                     11.111 ns, worst (best)     13.333 ns, worst (best)
======================================  ==========================  ==========================
None (release 2.0)                      13 (11)                     12 (10)
Any one edge below                      12 (10)                     11 (9)
======================================  ==========================  ==========================

Read register into the squares. The squares stage takes the FIFO word
through the read multiplexer at the edge of ``pop``, and the dwell state
machine counts and flags the last window sample on ``pop`` instead of on
``sample_valid``. The read register stays for the capture writes, whose
timing is not bounded. The path from the storage words gains the 4:1
multiplexer ahead of the 6-bit products, and it still ends under the
crossing's one-period bound, because the words are stable for two core edges
before the synchronized pointer shows them. This is the preferred cut, since
it removes an edge that does no arithmetic. The clock-domain crossing check
must still accept logic between the storage words and the squares, which
already holds for the read multiplexer.

Look-up and AGC step in one edge. The octave and mantissa tables feed the AGC
step directly (E[o] + M[m] + 4 - t as a three-operand sum, then the step and
the clamp), and the level is formed beside it. This needs a timing trial
against the 8.8 ns stage budget at 11.111 ns before it is chosen.

Leading one and look-up in one edge. The 32-bit priority encoder, the shift
for the mantissa and the tables would follow one another in one stage. It is
the longest of the three and the least likely to close at 11.111 ns.

These do not qualify: the second synchronizer stage (the plan keeps two-flop
``ncm_sync_bit`` synchronizers), the output register of ``seq_gain`` and
``seq_strobe`` (the 4.417 ns output budget and the receiver's 1.0 ns hold
need a register at the port), and capturing the samples at the falling edge
of rf_clk. That last one is not a stage. It would shorten the wait by
19.23 ns but leave 3.83 ns of setup after the 15.4 ns input delay, less
uncertainty and insertion, and rest on an rf_clk duty cycle that the
requirements do not give.

At 13.333 ns any one cut brings the worst case to 11 and the best to 9, which
is the locked testbench's floor (``LATENCY_FLOOR``, 9). A second cut would
take the best case at 13.333 ns under that floor.

Not run
-------

No gate-level or SDF simulation was run, so clock insertion, skew and the
clock-to-output of the pointer flops are not in the figures. The late-stage
window of 1.0 ns is assumed, not taken from the library. rf_clk has a fixed
50% duty cycle and no jitter. No cut was written or timed. The top-level
testbench was built outside ``signoff``, which was not run.
