Release 1.1
===========

The release run ``signoff run signoff/ncm.toml --release`` was run on the
build of run 12, after the whole run with ``--record`` had written
``runs/signoff.csv``. The build is ``6_final.odb`` with SHA-256
cbf9b78e8492bd5e..., made by ``make`` stage by stage at four threads.

The release run took 25 minutes at ``-j 14`` and ended::

  PASS  rebuilt      6 of 6 items passed, 0 s
  PASS  clocks       19 of 19 items passed, 336 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ncm: 31 passed; not applicable: frozen, levels, faults

with the figures of ``runs/signoff.csv``: setup +0.188 ns, hold +0.075 ns,
44.88 mW, 536,750 um2 of standard cells, 2.29 m of wire. ``signoff/pending``
was empty. The own checks on the same build passed (run 12).

Views
-----

``make handoff`` wrote every view from that database into
``build/flow/handoff`` with ``MANIFEST.sha256``, and ``make views-commit``
copied the abstract, the three timing models and the two constraint files
into ``views/``.

The timing models were read at a few ports of each interface against the
port budgets of the interface description, which count from the mean clock
arrival at the registers (at ss 3.207 ns for core_clk and 2.951 ns for hclk,
at ff 1.185 ns and 1.107 ns, from the own clock report). The arcs in the
models count from the clock pin, so the mean arrival is taken off. Rise
figures at the smallest load of each table, in ns:

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - ss
     - ff
     - Budget
   * - ``seq_strobe``, ``seq_gain[0]``
     - clock to output from core_clk
     - 8.495, 7.118
     - 2.936, 2.531
     - valid 5.3 ns before the next edge, held 1.0 ns after the edge
   * - ``l1_valid``, ``l1_data[0]``
     - clock to output from core_clk
     - 5.224, 5.046
     - 1.850, 1.789
     - valid 6.0 ns before the next edge, held 0.0 ns
   * - ``l1_ready``
     - setup and hold at core_clk
     - 2.143, 1.812
     - 0.402, 0.733
     - arrives 1.0 to 6.7 ns after the edge
   * - ``hrdata[0]``, ``hreadyout``
     - clock to output from hclk
     - 11.415, 4.566
     - 3.756, 1.681
     - valid 12.0 ns before the next edge, held 0.0 ns
   * - ``haddr[2]``
     - setup and hold at hclk
     - -1.827, 1.916
     - -0.764, 0.783
     - arrives 1.0 to 13.3 ns after the edge
   * - ``rf_i[0]``
     - setup and hold at rf_clk
     - 0.058, 0.047
     - -0.101, 0.122
     - arrives 2.0 to 15.4 ns after rf_clk at the pin

All of them meet their budgets. The seq_* outputs change 5.29 ns
(seq_strobe) and 3.91 ns (seq_gain[0]) after the mean core_clk arrival at
ss and 1.75 and 1.35 ns after it at ff, inside the window of 1.0 to 8.0 ns
that the interface description gives the sequencer. seq_strobe comes 1.35 ns
later after the mean than in release 1.0 (3.94 ns); its path was not traced.
The hrdata outputs are valid 8.46 ns after the mean hclk arrival at ss,
against 14.67 ns. The narrowest margin is l1_ready at ss: an input 6.7 ns
after the mean arrival reaches the pin 9.91 ns after the clock pin's edge,
and the model asks for it by 11.19 ns. The RF inputs need 0.05 ns of hold
at the pin against the 2.0 ns that the radio guarantees. The figures of the
tables at the 20 fF of the budgets were not read one by one.

What was not run
----------------

- No rebuild from a clean checkout: the build reused the synthesis and
  placement stages of release 1.0 (unchanged flow up to the clock stage),
  and four stage stamps were written by hand (run 12).
- No timing model of the shift mode was written, and a capture cycle in
  test mode is not constrained or timed.
- No top-level placement or routing was tried with the abstract.
- The SRAMs have a typical view only, so every SRAM figure at ss and ff,
  and the SRAM power in the IR drop, are estimates.
