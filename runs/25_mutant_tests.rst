25: Proofs and a unit test for mutants 7, 29 and 103
====================================================

Signoff's mutants check on release 2.0 leaves four survivors. Mutant 94 (the
windows_left bit of RXLEV) was already proved equal by ``make mutant-proof``.
This run adds proofs of mutants 7 and 103 to that target and a scheduler unit
test that catches mutant 29. The RTL is release 2.0's, unchanged (no file
under ``rtl/`` differs from commit acb65bc). The proofs and the test are in
commits 0fc2a1a and 7b80d6a.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Place
     - Change
   * - 7
     - ``ncm_sched_divide.sv``, line 43
     - Bit 0 of the hold input of the ``steps_left`` multiplexer is stuck
       at 1. An idle step count of 0 becomes 1, so the divider takes one
       more step, shifts the quotient and raises ``done`` every other cycle
       of ``table_clk`` while idle.
   * - 29
     - ``ncm_sched.sv``, line 927
     - ``soft_block`` is stuck at 1 in ``~soft_block``, so it only ever
       loads 0 and every decoder job uses soft block 0.
   * - 103
     - ``ncm_sync.sv``, line 118
     - ``read_left`` loses its reset.

Why no top-level run catches them
---------------------------------

Mutant 7. Every reader of the divider's ``done`` and ``average`` is
qualified by ``state == AVERAGE_DIVIDE``: the rank insert (``ncm_sched.sv``
line 374, with ``average`` at line 395 as ``new_level`` of
``ncm_sched_rank``, which uses it only on an insert), the ``LEVEL`` table
write (409 and 410), the state change (654) and the next entry of the pass
(796). The scheduler enters
``AVERAGE_DIVIDE`` only from ``AVERAGE_DRAIN`` on ``divide_start``, which is
the divider's ``start``, and a start reloads every register of the divider.
The extra steps while idle are therefore never read. These places were
found by reading the RTL. The proof below checks the divider's outputs in
``AVERAGE_DIVIDE``, not that no other reader exists.

Mutant 103. ``read_left`` is read only by ``rd_req``, which is qualified by
state ``SCAN`` or ``REFILL``. ``SCAN`` is entered only from ``IDLE`` on
``sync_start``, whose edge also loads 2,048, and ``REFILL`` only on
``pass_start``, whose edge loads 64. Reset leaves sync in ``IDLE``, so the
reset value of the count is never read.

Mutant 29. ``u_soft`` is written only by the equalizer and read only by the
decoder. The scheduler runs one job at a time, a job writes every soft value
that its decoder reads (78 for SCH, 456 for BCCH), and the next job's
equalizer starts only after the decoder has finished the block. With one
block the decoder therefore reads the same values as with two, and no port
of ``ncm`` changes. The alternation is still required: the specification
(Scheduler, Jobs) says that decoder jobs use the two soft blocks (base 0 and
512) in turn, and the interface description (When requests meet) relies on
it. It is visible at the ports of ``ncm_sched`` (``eq_soft_base``,
``dec_soft_base``).

Proofs of 7 and 103
-------------------

You run them with the existing target::

   make mutant-proof

``scripts/mutant_proof/divide_mutant.py`` and ``read_mutant.py`` make the
mutated copies from the current RTL in ``build/mutant_proof``. For mutant 7
a renamed mutant divider is placed beside ``u_divide`` in a copy of
``ncm_sched`` on the same clock and inputs, with the history macro's read
data left free (``history_free.v``). The assertions say that in
``AVERAGE_DIVIDE`` both dividers hold the same registers and give the same
``done`` and ``average``. For mutant 103 a copy of ``ncm_sync`` (``SCH_TAPS``
= 8, as in ``ncm``) carries two mutant counts, one that holds while
``rst_n`` is low and one that keeps clocking its next state in reset, and
the assertions say that both give the same ``rd_req`` as ``read_left`` and
equal it in ``SCAN`` and ``REFILL``. Both proofs are k-induction with
smtbmc and Yices (depth 6 and 4) from any state in which the copies agree
where they are read.

Each cover task must reach a step count or read count that differs and, in
the same trace, a division that is read or a read request that is granted
after the difference arose. Each load task replaces the mutant with one that
changes the function (7 steps at a start, or 2,047 reads) and must fail.
The target took 37 s for all nine SBY runs, of which the new six took
about 12 s::

   [build/mutant_proof/divide_hold_prove] summary: successful proof by k-induction.
   [mutant-proof] the steps_left mutant (7 in release 2.0) proved equal in every cycle that ncm_sched reads the divider
   [build/mutant_proof/divide_hold_cover] summary:   reached cover statement ncm_sched._witness_.check_1003 at ncm_sched_shadow.sv:415.5-415.64 step 13
   [build/mutant_proof/divide_load_prove] summary:   failed assertion ncm_sched._witness_.check_995 at ncm_sched_shadow.sv:409.5-409.54 step 1
   [mutant-proof] divide load mutant fails, as it must
   [build/mutant_proof/read_hold_prove] summary: successful proof by k-induction.
   [mutant-proof] the read_left mutant (103 in release 2.0) proved equal at rd_req of ncm_sync, with the count held or clocked in reset
   [build/mutant_proof/read_hold_cover] summary:   reached cover statement ncm_sync._witness_.check_179 at ncm_sync_shadow.sv:249.5-249.42 step 1
   [build/mutant_proof/read_load_prove] summary:   failed assertion ncm_sync._witness_.check_165 at ncm_sync_shadow.sv:242.5-242.88 step 1
   [mutant-proof] read load mutant fails, as it must
   [mutant-proof] PASS

Scheduler unit test for 29
--------------------------

``tests/unit/tb_sched.sv`` (run ``sched`` of ``tests/unit/run.sh``) drives
``ncm_sched`` with responders for RXLEV, sync, the equalizer, the decoder and
the layer-1 side. It runs four BCCH reads and three SCH reconfirmations to
the decoder, and one reconfirmation whose sync search finds nothing, which
ends in a failure report. At each start it checks the fields against the
specification: the other soft block than the last decoder job, BCCH burst k
at ``eq_base`` = 512k and ``eq_soft_base`` = block + 114k, SCH at
``eq_base`` = ``sch_pos`` - 42, and the decoder on the block that the
equalizer wrote. The section Scheduler of the unit tests guide gives the full
list::

   decoder job 4: BCCH entry 0, soft block 0, 4 bursts
   failure report for entry 1, no decoder job
   decoder job 5: BCCH entry 1, soft block 512, 4 bursts
   decoder job 6: SCH  entry 0, soft block 0, 1 bursts
   7 decoder jobs (4 BCCH, 3 SCH), 1 failure reports, 4 period reports
   PASS sched

The mutant was made from the RTL with::

   sed 's/^        soft_block    <= ~soft_block;$/        soft_block    <= ~1'"'"'b1;/' rtl/ncm_sched.sv > build/mutant29/ncm_sched.sv
   SCHED_RTL=build/mutant29/ncm_sched.sv bash tests/unit/run.sh

It fails on the second decoder job, and every other run passes::

   ERROR cycle 943: decoder job 1 burst 0: eq_soft_base 0, expected 512
   ERROR cycle 970: decoder job 1: dec_soft_base 0, expected 512
   FAIL sched (5 errors)
   8 passed, 1 failed

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Command
     - Expected
     - Result
   * - ``make mutant-proof``
     - PASS
     - PASS, 37 s
   * - ``make mutant-proof`` with the divider proof at depth 1
     - FAIL
     - FAIL (``divide load_prove ended with status 4``)
   * - ``bash tests/unit/run.sh``
     - 9 passed
     - 9 passed, 0 failed
   * - ``bash tests/unit/run.sh --break``
     - 1 passed, 8 failed
     - 1 passed, 8 failed (``sched``: ``eq_soft_base 512, expected 0``)
   * - ``SCHED_RTL=build/mutant29/ncm_sched.sv bash tests/unit/run.sh``
     - ``sched`` fails
     - 8 passed, 1 failed

The damaged setup ran the target with ``MUTANT_DIR=build/mutant_proof_damaged``
and a copy of ``divide_mutant.sby`` at depth 1 in ``MUTANT_SBY``. The
divider's load mutant then fails only in the second step, which the base
case at depth 1 does not reach, so SBY returns UNKNOWN (status 4), and the
target prints ``[mutant-proof] FAIL`` and exits non-zero. The hold proof
still passed at depth 1.

Sign-off figures
----------------

``signoff run signoff/ncm.toml --only design,bench,coverage,mutants -j 4
--out build/mut_after`` on commit 7b80d6a took 8 min 14 s and ended
``SIGNOFF PARTIAL``, with the same four survivors and the same verdict for
every drawn mutant as an earlier run of the same checks in this tree on the
same RTL (``build/mut_before``)::

   PASS  mutants      2 of 2 items passed, 493 s
           note: survivor 7 (all): rtl/ncm_sched_divide.sv:43: u_sched.u_divide.steps_left[0] stuck at 1 in ...
           note: survivor 29 (all): rtl/ncm_sched.sv:927: u_sched.soft_block stuck at 1 in '~soft_block', ...
           note: survivor 94 (control): rtl/ncm_rxlev.sv:210: u_rxlev.windows_left[1] stuck at 0 in ...
           note: survivor 103 (control): rtl/ncm_sync.sv:118: u_sync.read_left is never reset

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drawn mutants caught, all (bar 26 of 30)
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Control mutants caught (bar 14 of 20)
     - 18 of 20 (90%)
     - 18 of 20 (90%)

The figures cannot move, because signoff counts only the benches of the top
(``ncm``), and the new proofs and the unit test are not among them. Its own
proof of these mutants stays undecided and counts them as survivors.

Not run or not proved
---------------------

Mutant 29 has no formal proof at the top, only the reasoning above. The
unit test shows the change at the scheduler's ports, not that the top's
outputs are unchanged. The proof of mutant 7 compares the divider only in
``AVERAGE_DIVIDE``, so the claim that nothing else reads it rests on the
reading of the RTL listed above. Both proofs cover ``ncm_sched`` or
``ncm_sync`` alone, with the history read data and sync's inputs free,
which admits more behaviour than ``ncm`` can produce. The covers start from
any state in which the copies agree, not from reset. No gate-level run was
made.
