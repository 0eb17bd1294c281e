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

Of ``make signoff``'s parts, these had ended when this record was written,
all with exit 0: the own checks of the database (17 minutes, every check
and damaged run passing, fifo-latency -0.933 ns at ss), the mutant proof,
the FIFO reset test, the gate tests and their broken run. ``signoff run``
had passed 27 checks with none failing and was still in DRC, and the
equivalence proofs and the 75 MHz testbench had not run yet. The run's
verdict is therefore not recorded here.
