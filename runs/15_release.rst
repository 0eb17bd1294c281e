15: Clean rebuild and release run of release 1.2
================================================

``make signoff`` ran from a fresh clone of commit 4b1b9f9 with an empty
``build/``, an empty HOME and the pinned four threads. It rebuilt release
1.1, built the ECO of release 1.2 from its database, and signed both off
with the own checks of each database. ``scripts/signoff.sh`` ran the
sign-off of release 1.1 beside the ECO, and the sign-off of release 1.2
beside the own checks of release 1.1. It took 10,215 s (2 h 50 min) and
ended with exit status 0:

.. code-block:: text

   [signoff] flow started at 09:53:16
   [signoff] flow: exit 0 after 6811 s, log build/signoff-logs/flow.log
   [signoff] eco1_flow started at 11:46:47
   [signoff] signoff_ncm started at 11:46:47
   [signoff] eco1_flow: exit 0 after 1560 s, log build/signoff-logs/eco1_flow.log
   [signoff] signoff_ncm: exit 0 after 1581 s, log build/signoff-logs/signoff_ncm.log
   [signoff] checks_ncm started at 12:13:08
   [signoff] signoff_ncm_eco1 started at 12:13:08
   [signoff] checks_ncm: exit 0 after 303 s, log build/signoff-logs/checks_ncm.log
   [signoff] mutant_proof: exit 0 after 31 s, log build/signoff-logs/mutant_proof.log
   [signoff] mutant_proof_eco1: exit 0 after 25 s, log build/signoff-logs/mutant_proof_eco1.log
   [signoff] fifo_reset_eco1: exit 0 after 3 s, log build/signoff-logs/fifo_reset_eco1.log
   [signoff] signoff_ncm_eco1: exit 0 after 1570 s, log build/signoff-logs/signoff_ncm_eco1.log
   [signoff] checks_ncm_eco1: exit 0 after 253 s, log build/signoff-logs/checks_ncm_eco1.log
   make signoff exit 0 after 10215 s

Reproduction
------------

The rebuild gave release 1.1's database of run 12 and the ECO database of
run 14, byte for byte:

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256
     - Same as
   * - ``build/flow/6_final.odb``
     - cbf9b78e8492bd5e82f04eec7f78e679e5f1891a40bb44ba4528671e96b336d9
     - run 12
   * - ``build/eco1/flow/6_final.odb``
     - 417033e2e6a5613c3c9a4e7cdbdfa719c77cc71f42bdc2471ca0addac14bfd61
     - run 14

Every hand-off view of release 1.1 equals the run-12 build's, except the
date line of each SPEF and the dates in the GDS records; ``strmcmp`` found
the two GDS files' layouts equal (exit status 0, and 1 on a LEF given as the
second layout). The flow of release 1.1 took 6,811 s, of which detailed
routing took 2,853 s, the two post-route ECO rounds 1,971 s and the clock
stage 817 s.

Sign-off
--------

.. code-block:: text

   [signoff_ncm] SIGNOFF PASS ncm: 31 passed; not applicable: frozen, levels, faults
   [signoff_ncm_eco1] SIGNOFF PASS ncm_eco1: 32 passed; not applicable: levels, faults
   [checks_ncm_eco1] [clock_report] ss_100C_1v60 func: PASS on 6_final.ss_100C_1v60.spef
   [checks_ncm_eco1] [clock_layers] PASS
   [checks_ncm_eco1] [hold_share] PASS
   [checks_ncm_eco1] [scan_shift] PASS
   [checks_ncm_eco1] [xprop] PASS
   [mutant_proof_eco1] [mutant-proof] PASS
   [fifo_reset_eco1] [fifo_reset] PASS: 400 cases

The sign-off of release 1.2 compared its figures with the rows of run 14
in ``runs/signoff.csv`` (``record``, 23 of 23 within 2%) and gave the same
figures: setup +0.188 ns at ss, hold +0.075 ns at ff, 536,769 um2,
44.88 mW. The ECO stage took 1,030 s here against 829 s in run 14, because
it ran beside the sign-off of release 1.1.

The own checks passed on both databases: the clock report at ss, tt and ff
in both modes, the layer check of clock nets over 400 um, the hold-buffer
share, the scan shift through all eight chains, the four-state
simulation, the proof of mutant 93 on each RTL and the FIFO reset test.

Release run
-----------

``signoff run signoff/ncm_eco1.toml --release -j 14`` on the same build
(out folder ``build/signoff/ncm_eco1_release``) took 26 minutes and ended
(some lines)::

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 224 s
   PASS  frozen       7 of 7 items passed, 255 s
   PASS  clocks       19 of 19 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 609 s
   PASS  lvs          12 of 12 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1527 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ncm_eco1: 32 passed; not applicable: levels, faults

Timing models
-------------

The timing models of release 1.2 were read at the RF inputs and the
sequencer outputs against their budgets in the interface description, at
the smallest load of each table. Output arcs count from the clock pin, so
the mean core_clk arrival of the own clock report (3.207 ns at ss,
1.185 ns at ff) is taken off. The RF inputs are timed at the pin against
rf_clk, arriving 2.0 to 15.4 ns after its edge, so their arcs count as
they stand. Figures in ns, release 1.1 in parentheses where it differs:

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - ss
     - ff
     - Budget and margin
   * - ``rf_i[0]``
     - setup, hold at rf_clk
     - 0.058, 0.046 (0.047)
     - -0.100 (-0.101), 0.121 (0.122)
     - 23.0 ns of setup and 1.88 ns of hold left at the worst corner
   * - ``rf_q[0]``
     - setup, hold at rf_clk
     - -0.256, 0.346 (0.348)
     - -0.183, 0.199 (0.200)
     - 1.65 ns of hold left at ss
   * - ``rf_valid``
     - setup, hold at rf_clk
     - 3.775 (3.760), -0.859 (-0.672)
     - 1.020 (1.016), -0.137 (-0.100)
     - 19.3 ns of setup left at ss, 2.1 ns of hold at ff
   * - ``seq_strobe``
     - clock to output from core_clk
     - 8.495, 5.288 after the mean
     - 2.936, 1.751 after the mean
     - changes 1.0 to 8.0 ns after the mean arrival
   * - ``seq_gain[0]``
     - clock to output from core_clk
     - 7.118, 3.911 after the mean
     - 2.531, 1.346 after the mean
     - as ``seq_strobe``
   * - ``seq_arfcn[0]``
     - clock to output from core_clk
     - 8.390 (8.389), 5.183 after the mean
     - 2.909 (2.908), 1.724 after the mean
     - as ``seq_strobe``

Only the RF inputs' arcs moved, because their paths end at the registers
that the ECO swapped and moved. Over all 247 arcs of each model, 34 at ss,
35 at tt and 17 at ff differ by more than 0.5 ps, all of them rf_clk arcs
of the RF inputs.

CI
--

``bash .ci/run`` from a fresh clone of commit 4b1b9f9, with an empty HOME,
passed its 11 steps in 1,059 s (17.7 minutes), beside this run's flow:
the FIFO reset test on both releases took 3 s each, the release-1.2
configuration's lock, design and bench checks 82 s, and its mutant proof
30 s.

What failed or was left out
---------------------------

- The commits after 4b1b9f9 change records, documents, the README and the
  default ``make`` target (which now builds the ECO as well). None of them
  changes a stage's inputs or ``scripts/signoff.sh``, so ``make signoff``
  at the last commit runs the same steps.
- CI and this run shared the machine for the first 18 minutes, so both
  times are longer than either alone.
- The GDS files of the two builds differ only in the dates of their
  records, which ``strmcmp`` does not compare; the SPEF files only in their
  date line.
