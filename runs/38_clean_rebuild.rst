38: Clean rebuild of release 3.0
================================

This run clones the repository into a fresh folder with an empty build
folder and builds it with ``make flow`` at the pinned four threads, in an
environment with an empty HOME. It started at commit 8a2cf5c. Its
detailed route was stopped and restarted at commit dc8b4fb (every stage
before it stayed up to date by content), its first flow ended on the second
ECO round's crash, and a second ``make flow`` at commit 3eb128b built the
rest. No stage was stamped by hand. Then the clone was moved to commit
138d263, whose changes after 3eb128b touch only the views, records,
documents, tests and the RXLEV proof's time-out, and ``make signoff`` ran
there: its flow step found every stage up to date in 14 s.

The routed database equals run 37's (``6_final.odb``, SHA-256
f7f147e838ecfdf5...), and so do its LEF, Liberty, SDC and netlist views.

Of ``make signoff``'s parts, the own checks of the database (17 minutes,
every check and damaged run passing, fifo-latency -0.933 ns at ss), the
mutant proof, the FIFO reset test, the gate tests and their broken run
ended with exit 0.

Result
------

The run ended at 00:38 with ``signoff run`` at ``SIGNOFF PASS ncm: 30
passed; not applicable: lock, frozen, levels, faults`` after 3,151 s (the
lock check has no reference outside the project's own folder). Every own
check passed, but ``make equiv`` failed, so ``make signoff`` as a whole
failed::

   [equiv decoder] NOT PROVED: time-out after 170 s
   [equiv sync] NOT PROVED: dprove did not end within 170 s

Both proofs ran beside ``signoff run -j 10``, as RXLEV's had timed out
beside two flows earlier in the session, and both proved in the
session's first ``make equiv`` on the same RTL. Their time-outs are now
600 s, as RXLEV's is. ``make equiv`` at commit 53ca869 on an otherwise idle
machine then proved all six units (``[equiv] PASS``), but no ``make
signoff`` has run at that limit, and the 75 MHz testbench and the damaged
proofs of run 38 had not ended when this was written.
