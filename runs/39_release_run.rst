39: Release run of release 3.0
==============================

``signoff run signoff/ncm.toml --release -j 8`` ran on run 37's database
(``6_final.odb``, SHA-256 f7f147e838ecfdf5...) at commit f87ee87, with
``signoff/pending`` empty, the views of that database in ``views/`` and its
figures in ``runs/signoff.csv``. It took 45 minutes beside run 38::

   SIGNOFF PASS ncm: 31 passed; not applicable: frozen, levels, faults

The figures equal those of run 37: setup +0.091 ns at ss, hold +0.093 ns at
ff, 31.856 mW on the workload at tt, IR drop 0.24%, DRC 0 markers and LVS
clean.

Run 38 rebuilt the same database from a clean checkout: its
``6_final.odb`` has the same SHA-256, and its LEF, Liberty, SDC and netlist
views equal run 37's byte for byte. Its GDS and SPEF files differ from run
37's, which was not looked into further; the sign-off reads the database
and its own extraction.
