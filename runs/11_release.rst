Release 1.0
===========

``make signoff`` at commit 1a8d032 rebuilt the database of run 10 (second
pass) from the committed files at four threads, and the release run
``signoff run signoff/ncm.toml --release`` was run on that build.

The rebuilt ``6_final.odb`` had the same SHA-256 (c8ffa4601b54ee18...) as
the second pass of run 10. The release run ended::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ncm: 31 passed; not applicable: frozen, levels, faults

with the figures of ``runs/signoff.csv``: setup +0.199 ns, hold +0.069 ns,
44.51 mW, 540,546 um2 of standard cells, 2.29 m of wire. The own checks were
run on the same build. The hold-buffer share (0.66%), the scan shift
simulation and the four-state simulation passed. The clock report failed at
ss in both modes::

  FAIL ss_100C_1v60 func: core_clk insertion 4.024 ns over 4.000 ns at u_sync.ahead_q[497]$_DFFE_PP_/CLK

and passed at tt and ff. That miss stands in ``signoff/pending`` after three
attempts (run 10), so release 1.0 is not signed off.

Views
-----

``make handoff`` wrote every view from ``6_final.odb`` into
``build/flow/handoff`` with ``MANIFEST.sha256``. The abstract, the three
timing models and the two constraint files are committed in ``views/``, and
sign-off's ``rebuilt`` check held them equal to the build.

The timing models were read at a few ports of each interface against the
port budgets of the interface description, which count from the mean clock
arrival at the registers (at ss 3.880 ns for core_clk and 3.732 ns for hclk,
at ff 1.399 ns and 1.380 ns). The arcs in the models count from the clock
pin, so the mean arrival is taken off. Rise figures at the smallest load of
each table, in ns:

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - ss
     - ff
     - Budget
   * - ``seq_strobe``, ``seq_gain[0]``
     - clock to output from core_clk
     - 7.816, 7.722
     - 2.704, 2.733
     - valid 5.3 ns before the next edge, held 1.0 ns after the edge
   * - ``l1_valid``, ``l1_data[0]``
     - clock to output from core_clk
     - 5.953, 5.801
     - 2.078, 2.014
     - valid 6.0 ns before the next edge, held 0.0 ns
   * - ``l1_ready``
     - setup and hold at core_clk
     - 1.261, 2.715
     - 0.128, 1.024
     - arrives 1.0 to 6.7 ns after the edge
   * - ``hrdata[0]``, ``hreadyout``
     - clock to output from hclk
     - 12.182, 5.210
     - 4.012, 1.910
     - valid 12.0 ns before the next edge, held 0.0 ns
   * - ``haddr[2]``
     - setup and hold at hclk
     - -2.533, 2.621
     - -1.009, 1.028
     - arrives 1.0 to 13.3 ns after the edge
   * - ``rf_i[0]``
     - setup and hold at rf_clk
     - -0.053, 0.156
     - -0.138, 0.158
     - arrives 2.0 to 15.4 ns after rf_clk at the pin

All of them meet their budgets. The seq_* outputs change 3.94 ns after the
mean core_clk arrival at ss and 1.30 ns after it at ff, inside the window of
1.0 to 8.0 ns that the interface description gives the sequencer. The
hrdata outputs are valid 8.45 ns after the mean hclk arrival at ss, against
14.67 ns. The narrowest margin is l1_ready at ss: an input 6.7 ns after the
mean arrival reaches the pin 10.58 ns after the clock pin's edge, and the
model asks for it by 12.07 ns. The RF inputs need 0.16 ns of hold at the pin
against the 2.0 ns that the radio guarantees. The figures of the tables at
the 20 fF of the budgets are up to 0.3 ns later at ss and were not read
one by one.

What was not run
----------------

- No timing model of the shift mode was written, and a capture cycle in
  test mode is not constrained or timed.
- No top-level placement or routing was tried with the abstract.
- The SRAMs have a typical view only, so every SRAM figure at ss and ff,
  and the SRAM power in the IR drop, are estimates.
