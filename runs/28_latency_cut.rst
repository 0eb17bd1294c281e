28: Gain latency cut on a copy of the RTL
=========================================

At 11.111 ns release 2.0's RTL delivers the gain word up to 13 core cycles
after the window's last sample reaches the pins, against a limit of 12
(run 27). The plan of the 90 MHz grade (the specification, "90 MHz grade",
"Gain latency") takes one core edge out of that chain by removing the sample
FIFO's read register. This run tries that cut on a patched copy of release
2.0's RTL (commit 70b05e9, where no file under ``rtl/`` differs from
acb65bc). It runs the chain sweep, the testbench at both periods, the FIFO
reset test, the unit tests and the clock gate tests on that copy. ``rtl/``
is unchanged, so release 2.0's database is still the one that was signed
off. No synthesis, layout or timing tool was run.

The patch
---------

``runs/28_latency_cut/fifo_read.patch`` changes ``ncm_rxlev_fifo.sv``
alone. The ``sample_valid`` register and the 24-bit read register are
removed. ``sample_valid`` becomes ``rst_n && pop``, and ``sample_i`` and
``sample_q`` become the FIFO word that ``read_bin`` selects. RXLEV is not
changed. Its state machine, its capture write register and the partial
squares now take each sample at the edge that pops it, one edge earlier than
before.

The ``rst_n`` term is needed because ``pop`` can fire from a torn write
pointer in the core_clk edges before ``core_clr_n`` falls (design review,
R26). ``rst_n`` asserts asynchronously, so ``sample_valid`` falls at the
reset just as the register's output did. Every reader of the three outputs
is in ``ncm_rxlev``: the dwell gate's enable, the state machine (settle,
window and skip counts), ``write_sample`` with the capture write register,
and the partial squares through ``power_valid``. Nothing under ``tb/``,
``flow/`` or ``constraints/`` names them.

You make the copy with::

   runs/28_latency_cut/apply.sh build/cut

The script copies ``rtl/`` to ``build/cut/rtl`` and applies the patch there.
It also writes copies of ``design.json`` that point at the patched RTL
(``design_13.json`` at 13.333 and 26.666 ns, ``design_11.json`` at 11.111
and 22.222 ns) and copies of ``signoff/ncm.toml`` that name them
(``ncm_13.toml``, ``ncm_11.toml``). On a checkout whose ``rtl/`` already
held the patched file it ends with ``Reversed (or previously applied) patch
detected!`` and ``FAIL: runs/28_latency_cut/fifo_read.patch does not apply
to rtl/``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Run
     - Result
     - Figures
   * - Chain sweep on the cut (``build/agc_chain_cut``)
     - fail
     - 1,960 of 1,960 runs fail the read register check. Gain word worst
       12 (best 10) at 11.111 ns, worst 11 (best 9) at 13.333 ns
   * - Chain sweep on release 2.0 (``build/agc_chain_rel20``)
     - fail
     - 0 runs failed. Worst 13 (best 11) at 11.111 ns, 12 (10) at
       13.333 ns, as in run 27
   * - Testbench at 13.333 ns with coverage (``build/bench13_cut``)
     - pass
     - 12 of 12 runs. ``agc_latency_cycles`` 11, SCH search 15,950 cycles
       at 8 taps, equalizer 148 cycles for 148 symbols. Lines 97.695%,
       branches 95.000%
   * - Testbench at 11.111 ns (``build/bench11_cut``)
     - pass
     - 12 of 12 runs. ``agc_latency_cycles`` 12, SCH search 15,950 cycles
       at 8 taps, equalizer 148 cycles for 148 symbols
   * - FIFO reset test on the cut (``build/fifo_reset_cut``)
     - pass
     - 400 cases. 158 tore a pointer bit and 92 popped words in reset
   * - FIFO reset test, cut without the ``rst_n`` term
     - fail
     - 194 of 400 cases fail ``valid_in_reset``
   * - Unit tests (``tests/unit/run.sh``)
     - pass
     - 9 of 9. RXLEV's worst gain word 10.49 to 10.71 cycles over the five
       rf_clk phases
   * - RXLEV and SRAM gate tests (``run_rxlev_sram.sh``)
     - fail
     - 4 of 5. Seed 1 cuts no dwell in state 6 (``BURST``)
   * - Unit gate tests (``run_units.sh``)
     - pass
     - 14 of 14
   * - Sync and AHB gate tests (``run_sync_ahb.sh``)
     - pass
     - 2 of 2

The testbench runs used ``signoff run build/cut/ncm_13.toml -j 1 --only
design,bench,coverage --out build/bench13_cut`` and ``signoff run
build/cut/ncm_11.toml -j 2 --only design,bench --out build/bench11_cut``.
Both printed the same ``FIGURE`` lines in the workload run, except for the
latency::

   FIGURE sch_search_cycles 15950
   FIGURE sch_taps 8
   FIGURE eq_cycles 148
   FIGURE eq_symbols 148
   FIGURE agc_latency_cycles 11     (12 at 11.111 ns)

``rf_timing`` reports the range at its own rf_clk phase::

   progress: test rf_timing, seed 1, core_clk 11.111 ns, rf_clk phase 3.10 ns
   progress: samples 2.0 ns after rf_clk, AGC latency 11 to 12 core cycles
   progress: samples 15.4 ns after rf_clk, AGC latency 10 to 11 core cycles
   progress: test rf_timing, seed 1, core_clk 13.333 ns, rf_clk phase 3.10 ns
   progress: samples 2.0 ns after rf_clk, AGC latency 10 to 11 core cycles
   progress: samples 15.4 ns after rf_clk, AGC latency 9 to 10 core cycles

At 13.333 ns the best case of 9 is exactly the testbench's floor
(``LATENCY_FLOOR``). A coverage run on release 2.0's RTL
(``build/cov13_rel20``) gives 97.705% and 95.023%. Both runs leave the same
43 points uncovered, and the small drop comes from the lines and branches of
the removed registers, which were covered.

Edges of the chain
------------------

``tests/agc_chain/run.py build/cut/rtl build/agc_chain_cut`` ran its default
sweep (both periods, both ends of the input window, 50 ps phase steps, late
first stage within 1.0 ns). Every run failed on a check of its testbench::

   [agc_chain] run at 11111 ps, 2000 ps, late 0 ps, phase 7 ps failed: ERROR 8489805 ps: read register does not hold the last sample
   [agc_chain] 1960/1960 runs, 1960 failed
   [agc_chain] FAIL: 1960 of 1960 runs failed their checks

That check reads ``{sample_q, sample_i}`` 1 ps after the edge at which
``read_gray`` takes the last sample's pointer and expects the last sample
there. Without the register these outputs show the word that the advanced
read pointer selects, so the check cannot hold on the cut. The sweep's chain
check would fail as well, since it expects the partial squares one edge
after the read pointer and they now take the sample on the same edge. The
sweep stores only the first problem of a run in ``chain.csv`` and prints its
summary only from runs without a problem, so its table came out empty. Every
run's ``CHAIN`` line is complete, for example::

   CHAIN period_ps=11111 rf_delay_ps=2000 phase_ps=7 late_ps=0 late=0 core_spacing_ps=11111 rf_spacing_ps=38461 wait_ps=36461 phi_ps=5154 write=3 stage1=4 stage2=5 read=6 squares=6 energy=7 sum=8 lead=9 lookup=10 gain=11
   RESULT FAIL latency=11 errors=1

The table below was read from ``build/agc_chain_cut/chain.csv`` and gives
each stage's core edge at the worst phase, counted from the sample's arrival
at the pins. In all 1,960 runs the write edge, both synchronizer stages and
the first stage's late resolution match the documented chain, and the
partial squares share the read pointer's edge. Against the same sweep on
release 2.0 (``build/agc_chain_rel20``) the write edge, the synchronizer
stages and the pop are unchanged in every run, and every stage from the
squares on comes one edge earlier. The phases of the worst case are those of
run 27 (8.02 to 11.06, 10.31 to 11.06, 3.58 to 13.31 and 3.63 to 13.31 ns).

=========================================  =============  ==============  =============  =============
Stage                                      11.111 ns,     11.111 ns,      13.333 ns,     13.333 ns,
                                           2.0 ns         15.4 ns         2.0 ns         15.4 ns
=========================================  =============  ==============  =============  =============
Write edge, storage and Gray pointer       4              3               3              2
First synchronizer stage                   5              4               4              3
Second synchronizer stage                  6              5               5              4
Pop and partial squares                    7              6               6              5
Sample energy                              8              7               7              6
Window sum                                 9              8               8              7
Leading one, octave and mantissa           10             9               9              8
Table look-up to quarter-dB                11             10              10             9
AGC step, ``seq_gain`` and ``seq_strobe``  12             11              11             10
Best phase                                 11             10              10             9
=========================================  =============  ==============  =============  =============

.. list-table::
   :header-rows: 1

   * - Chain, worst (best) core cycles
     - 11.111 ns
     - 13.333 ns
   * - Release 2.0 (``build/agc_chain_rel20``)
     - 13 (11)
     - 12 (10)
   * - Cut (``build/agc_chain_cut``)
     - 12 (10)
     - 11 (9)

These are the figures that the specification gives for the grade ("Gain
latency").

FIFO reset and unit tests
-------------------------

``python3 tests/fifo_reset/run.py build/cut/rtl build/fifo_reset_cut``
passes 400 cases at its default seed. Against release 2.0
(``build/fifo_reset_rel20``) every case drops the same samples at the release,
pushes as many and pops as many in reset. In 115 cases one more sample
reaches the output before the case ends, because each sample leaves one edge
earlier. To see that the test
covers the ``rst_n`` term, a second copy (``build/cut_nogate``) had
``assign sample_valid = pop;`` instead. It fails 194 cases, the first with::

   [fifo_reset] case 9 (stops after the release) failed: ERROR 1118981 ps: valid_in_reset: sample_valid high after the fall

The unit tests and the clock gate tests read ``rtl/`` and take no other RTL
folder. They ran unchanged from a copy of the checkout
(``build/tree_cut``, ``git archive`` of commit 70b05e9 with the patched
``ncm_rxlev_fifo.sv`` in its ``rtl/``). ``tests/unit/run.sh`` passes 9 of
9, and ``THREADS=2 tests/gates/run_units.sh`` passes 14 of 14, with the
block testbench's 12 runs and the capture gate's 913,809 idle cycles with no
edge passed. ``tests/gates/run_sync_ahb.sh --threads 2`` passes.

``tests/gates/run_rxlev_sram.sh`` fails one of its three RXLEV seeds::

   running rxlev_gate_seed_1
     FAIL rxlev_gate_seed_1 (ERROR at 3167872.719 ns: no dwell cut in state 6)
       compared 237554 cycles at the unit's outputs
       edges passed while the gate must be closed: dwell gate 0 of 23458 idle and 0 of 190369 between samples, power gate 0 of 221462
   FAIL rxlev and SRAM gate tests

This is the test's own check that its random dwells cut a dwell in every
state. It is not a comparison with the open-gate copy, which found no
mismatch, and no gate passed an edge while it had to be closed. The test
draws its stimulus cycle by cycle while a dwell is busy, so a dwell that ends
one edge earlier shifts every later draw. With seed 1 the cut dwells ended
in states 1 to 6 as ``4 31 0 23 12 0``, where release 2.0's RTL gives ``3 22
0 18 18 3`` and passes (``build/gates/rxlev_sram_rel20``). Seeds 2 and 3 pass
on the cut with 4 and 3 dwells cut in ``BURST``, and so do seeds 4 and 5,
run directly from the same build (``vvp -n
build/gates/rxlev_sram/rxlev_gate.vvp +seed=N +dwells=150``), with 2 and 6.
The test was not changed, so the failure stands.

Not run
-------

No synthesis, placement or timing was run on the cut, so the new paths are
not timed. They run from the storage words through the read multiplexer into
the partial squares and the capture write register, and from the pointer
synchronizers through the pop compare into the state machine and the dwell
gate's enable. The signoff checks of crossings, mutants and gate-level
simulation were not run. The crossing check must accept the storage words
reaching the squares and the capture write register through logic, where
before they reached only the read register. The mutant proof
(``make mutant-proof``) was not run on the cut. Its RXLEV miter compares
``u_fifo.sample_valid``, ``sample_i`` and ``sample_q`` as state, and these
are now wires. The scan-shift and four-state checks need a netlist, and none
was built. The 25 flip-flops that the cut removes from the ungated tree were
counted in the RTL, not in a netlist.
