40: The stale type-4 report's mend, laid out from a clean checkout
==================================================================

This run lays out the scheduler's mend for a type-4 report whose
reconfirmation becomes stale while it waits on the layer-1 stream (commit
7dd651e). A fresh clone of the repository, with an empty build folder and
an empty HOME, ran ``make signoff`` at the pinned four threads from commit
f692e86 (the mend and the two document commits after it).

The mend
--------

``reconf_done`` took its type-4 term as ``failure_waiting & rep_sent``,
with no stale check, and after FAILURE_REPORT the scheduler waits in IDLE,
where the stale flag was not updated. Now the flag also follows every term
of the stale check while a failure report waits, and the type-4 term needs
``~work_stale`` when the word moves. The same change stands in the
scheduler proof's reference patch.

- The new unit run ``sched_ahb_stale_failure`` holds a type-4 report at the
  stream for 600 cycles and makes its reconfirmation stale 70 cycles after
  the offer by an entry write with its own carrier, a smaller BA_COUNT, a
  BA_COUNT of 0 or an ``hresetn`` pulse, and leaves a fifth report alone.
  On the scheduler of commit cedaad1 the four stale cases fail::

     ERROR cycle 1505: entry written: IRQ_STATUS reads 00000002 after the stale report moved
     ERROR cycle 4313: BA_COUNT drop: IRQ_STATUS reads 00000002 after the stale report moved
     ERROR cycle 5717: list emptied: IRQ_STATUS reads 00000002 after the stale report moved
     ERROR cycle 7167: hresetn: IRQ_STATUS reads 00000002 after the stale report moved
     ERROR cycle 7167: hresetn: l1_irq rose after the stale report moved

  On the mend every report goes out unchanged, the stale ones leave
  IRQ_STATUS at 0, and the report left alone sets IRQ_STATUS[1] 5 cycles
  after its word moves. ``tests/unit/run.sh``: 17 passed, 0 failed;
  ``--break``: 1 passed, 16 failed.
- ``tests/equiv/sched/run.sh`` with the amended reference: PROVED (151 s).
  ``make equiv`` proved all six units, and ``make equiv-damage``,
  ``make bench-75mhz``, ``make mutant-proof``, ``make fifo-reset`` and
  ``make gate-tests`` passed, in the main build folder before the layout.
- ``signoff run --only function`` on the mend: design, coverage (97.61%
  of lines, 94.87% of branches), bench (17 of 17), gatesim (24 of 24) and
  mutants passed. The mutants are 93.3% of all and 85% of control logic
  caught, with survivors 7, 10, 90, 97 and 105. Mutant 90 is new:
  ``u_sched.failure_waiting stuck at 0``, under which no type-4 report sets
  IRQ_STATUS[1]. The locked bench does not read IRQ_STATUS after a type-4
  report; the scheduler's unit test does, and catches it::

     sed 's/^      failure_waiting <= 1'"'"'b1;$/      failure_waiting <= 1'"'"'b0;/' rtl/ncm_sched.sv > build/mutant90/ncm_sched.sv
     SCHED_RTL=build/mutant90/ncm_sched.sv UNIT_OUT=build/unit_mutant90 tests/unit/run.sh

  gives 15 passed and 2 failed, ``sched_ahb_failure_irq`` ("IRQ_STATUS
  reads 00000000 after the type-4 word moved") and
  ``sched_ahb_stale_failure`` ("left alone: IRQ_STATUS reads 00000000
  after the report moved"). The
  windows_left and read_left survivors are numbered 97 and 105 now (96 and
  104 before), and ``make mutant-proof`` proves them as before.

Synthesis and clock stage
-------------------------

Synthesis gave a cell area of 429,690 um2 (run 37: 429,921). The clock
stage met every goal::

   [cts] core_clk   7398 sinks  insertion 3.279 to 3.726 ns, mean 3.459 ns, skew 0.447 ns
   [cts] hclk        486 sinks  insertion 3.364 to 3.665 ns, mean 3.610 ns, skew 0.301 ns
   [cts] rf_clk      112 sinks  insertion 1.407 to 1.422 ns, mean 1.415 ns, skew 0.015 ns
   [cts] crossing  core_clk 3.579 ns, hclk 3.580 ns at 765 and 118 registers, offset -0.002 ns, 6 delay cells
   [cts] clock tree meets its goals

with worst setup +0.28 ns and hold +0.10 ns at the end of the stage
(run 37: +0.38 and +0.12).

Global routing
--------------

Global routing ended without overflow (15.69% of the resources) at
-0.28 ns and TNS -1.33 ns on its estimate (run 37: -0.30 and -11.76 ns),
and then stopped on its trunk check::

   Error: global_route.tcl, 60 trunk layer check at 40 um per pin: core_clk_pin_net has 821.10 um on met1 and met2, over 280.0 um

The router had laid the core_clk pin net with 724.5 um of met2 and 96.6 um
of met1 for 7 pins, most of it met2 runs up from the pin buffer at the
die's edge (a bare global route of the clock stage's database gave the
same). Run 37 had 315 um for 9 pins on the same net, which passed this
stage and then went through detailed routing and both ECO rounds before
the clock reroute stage laid it again at 34 um. Commit 67a67d1 moves such
a net's met1 and met2 guide runs up two layers in the guide file right
after global routing, as the clock reroute stage does on routed nets, so
that the ECO rounds time the tree as it ends. On this run's guide file the
pin net's 13 runs moved up and none was left on met1 or met2
(``tclsh flow/trunk_guides.tcl``), and a guide file with a line that
cannot be read stops it. The clone was moved to commit 67a67d1 and
``make signoff`` run again there: every stage before global routing stayed
up to date by content, and global routing gave the same figures, with::

   [trunk guides] core_clk_pin_net: 821.10 um of met1 and met2 for 7 pins, over 140.0 um
   [trunk guides] core_clk_pin_net: 13 guide runs moved up to met3 and met4

Detailed routing and the ECO rounds
-----------------------------------

Detailed routing took 116 minutes (6,968 s) and ended with 0 violations.
Its trunk report gave the core_clk pin net 24.14 um of met1 and met2 for 7
pins (allowance 140 um), so the lifted guides were followed.

The first ECO round read the routed extraction at -0.28 ns with 36 slew and
5 capacitance misses, repaired those (29 cells resized, 10 buffers) and
then setup (16 cells resized, 3 pin swaps; +0.109 ns on that extraction),
with one hold buffer. Its incremental routing stopped once on wires that it
could not access and was run again, and one antenna round of 2 nets
followed. The stage took 74 minutes and ended at -0.01 ns, TNS -0.01 ns,
hold +0.07 ns on its own extraction. The second round resized 4 cells for
3 endpoints, retuned the hclk offset (-0.001 ns before, +0.024 ns after),
needed no antenna round, and ended at +0.02 ns, hold +0.07 ns, in 28
minutes. The clock reroute stage found no clock tree, trunk or pin net
over its allowance and laid nothing again.

The final database is ``6_final.odb`` with SHA-256
944dee3196e933b3cc7bab033c77fd2b88a97f0c95d912770e5d4e2ded8dfbfb, at 50%
utilization. The first flow took 3,832 s from synthesis to the stop in
global routing, and the second 14,772 s (4 h 6 min) from global routing to
the hand-off views. The hand-off LEF equals run 37's; the SDCs differ in their
reference registers and comments, and the timing models in their figures.
The views were committed from this build (commit 1153e36), and
``runs/40_layout.png`` is its ``make image``.

Sign-off
--------

The clone's first ``make signoff`` (at commit 67a67d1) was stopped as soon
as its flow step had ended, since the committed views were still run 37's
and the rebuilt check compares them. The clone was moved to commit
1153e36, whose changes after 67a67d1 are the views, this record, the
README and a comment in ``scripts/mutants.mk``, and ``make signoff`` ran
there: its flow step found every stage up to date in 18 s.

Its signoff run (``-j 10``) ended after 3,708 s with::

   SIGNOFF FAIL ncm (not signed off): 29 passed; failed: record; not applicable: lock, frozen, levels, faults
   FAIL  record       23 of 24 items passed, 0 s
           fail excepted_endpoints: 413, recorded as 437 (within 0.02)

The lock check has no reference outside the project's own folder. Every
other recorded figure lay within 2% of run 37's: setup +0.022 ns at ss
(``bcch_busy`` to ``meas_arfcn[3]``, run 37: +0.091), hold +0.073 ns at
ff (the ``seq_arfcn[1]`` output, run 37: +0.093), 31.946 mW (31.856),
51,857 synthesized cells (51,717), 552,686 um2 of standard cells
(554,501), 2,405,335 um of wire (2,414,117), 34,756 timed endpoints
(34,768), 19 exceptions. The drop of excepted endpoints was traced
afterwards in signoff's own exception reports (func mode, ss) of run 37
and run 40: every exception covers the same endpoints in both but the
core reset's bound and its hold cut (``constraints/func.sdc`` lines 74
and 75), which cover 20 endpoints in run 37 and 8 in run 40. An OpenSTA
session of each final netlist with the functional constraints
(``report_checks -from [get_ports core_rst_n]``, one path per endpoint)
lists the same eight endpoints in both, the D pins of the three clear
synchronizers' first stages, the four RESET_B pins of the two reset
synchronizers and an input of the test-mode reset gate, and in run 37
twelve antenna diodes as well (``ANTENNA_2534`` to ``ANTENNA_2544`` and
``ANTENNA_2785``), which its antenna repair had put on the buffered net
that feeds two of those first stages and which the timer counts as
endpoints. Run 40 has no diode on that net. So the 24 endpoints are those twelve diode pins under the two
exceptions, and no timed register lost its bound. DRC found 0 markers, LVS was clean, IR drop 0.24%, clock-pin slew
119.2 ps, and the mutants were as in the function run above.

Of the own checks, ``checks_ncm`` (clock report, clock layers and their
damaged run, hold share, scan shift, xprop, pin compare and its damaged
runs, port arcs and their damaged run, FIFO latency and its damaged run),
the mutant proof, the FIFO reset test (400 cases), the gate tests and
their broken run, and ``make equiv`` ended with exit 0. The clock report
gives core_clk 3.188 to 3.697 ns at ss with 0.509 ns of skew (run 37:
0.387 ns), and hclk to core_clk offsets of -0.027, -0.018 and -0.003 ns
at ss, tt and ff; hold buffers are 195 (0.36% of the standard-cell area);
the write pointer's delay is -1.204, -0.744 and -0.479 ns against 3.54 ns,
and 4.796 ns in the damaged run. ``make equiv-damage`` and ``make
bench-75mhz`` (12 runs at 13.333 ns) passed too. ``make signoff`` ended at
08:40 with exit 2, from the signoff run's record alone.

A release run (``signoff run signoff/ncm.toml --release``) was started at
commit 1153e36 beside it and stopped once the record's failure was known,
since it fails on the same figure. ``signoff run signoff/ncm.toml
--record -j 3`` on the same database, started beside them in a separate
checkout of commit 1153e36, was stopped unfinished after 92 minutes: every
check up to the IR drop had passed, but its mutants had run 11 of about
100 variants, which could not end within the session. So
``runs/signoff.csv`` still holds run 37's figures. A second release run at
commit fa5c275 (``-j 10``, alone on the machine) was started to show the
release bars on this database; with the record not renewed, it must fail
on the excepted endpoints. By 09:35 it had passed 28 checks (lock,
rebuilt, design, size, structure, crossings, equiv, parasitics,
electrical, slack, placement, corners, routing, bench, grid, antenna,
coverage, constrained, clocks, exceptions, sdc, power, ir, macros,
gatesim, mutants, lvs and rtl, with frozen not applicable), and drc,
goals, record, levels and faults had not ended.

That second release run ended unfinished when the session stopped, after
its rtl check; no verdict was reached.

The record
----------

``signoff run signoff/ncm.toml --record -j 12`` ran alone on the machine
in the main checkout at commit cc6730d, on run 40's build (the same
``6_final.odb``), from 10:17 to 11:14 (57 minutes). It ended with::

   SIGNOFF PASS ncm: 30 passed; not applicable: frozen, levels, faults, record
   N/A   record       22 figures were written to runs/signoff.csv, not compared

and wrote run 40's figures into ``runs/signoff.csv``: setup +0.021952 ns,
hold +0.073002 ns, 31.9459 mW, 51,857 synthesized cells, 552,686 um2 of
standard cells, 2,405,335 um of wire, 34,756 timed endpoints and 413
excepted endpoints; the other figures did not change. DRC took 3,417 s,
the mutants 1,657 s (the same five survivors) and LVS 2,083 s. The
release bars and a ``make signoff`` in a clean checkout against this record
follow below.

Sign-off against the record
---------------------------

Commit 3e38ca2 holds the renewed record. The clean clone was moved to it
(``git pull``; its views and every flow input unchanged), and ``make
signoff`` ran there with a new empty HOME and ``env -i``, from 11:14 to
12:17 (62 minutes). Its flow step found every stage up to date in 26 s,
and its signoff run (``-j 10``) ended after 3,486 s with::

   SIGNOFF PASS ncm: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  record       24 of 24 items passed, 0 s

The lock check has no reference there, as above. Every own check passed
with the figures of the first ``make signoff`` above (clock report
core_clk skew 0.509 ns at ss, hclk to core_clk offsets -0.027, -0.018 and
-0.003 ns; hold buffers 195, 0.36%; write pointer -1.204, -0.744 and
-0.479 ns, and 4.796 ns in the damaged run), and so did the mutant proof,
the FIFO reset test, the gate tests and their broken run, ``make equiv``,
``make equiv-damage`` and ``make bench-75mhz``. ``make signoff`` ended
with exit 0.

A release run in the main checkout at commit 3e38ca2 (``signoff run
signoff/ncm.toml --release -j 5 --out`` a folder of its own) ran beside
that ``make signoff``, with about 17 threads on the 15 cores, and failed
on one check::

   FAIL  rtl          4 of 6 items passed, 3839 s
           fail registers: 1670 of 8044 registers' next states differ from the RTL: u_decoder.read_addr[9], bcch_busy, cap_wr_addr[0], cap_wr_addr[10], cap_wr_addr[1] and 1665 more
           fail macros: 6 of 441 macro inputs differ from the RTL: u_sched.u_hist.u_mem/addr0[3], ...
           note: 146 registers of the RTL have no partner: u_sched.state[0], u_rxlev.address[1], ...
           note: 88 registers of the final netlist have no partner: _87083_, _87084_, _87085_, _87086_, _87087_ and 83 more
   SIGNOFF FAIL ncm (not signed off): 30 passed; failed: rtl; not applicable: frozen, levels, faults

The same check on the same netlist and RTL passed 7 of 7 items in the
``make signoff`` beside it (8,151 of 8,154 registers proved, 3 on random
cycles), in the record run, and in the release run at commit fa5c275
above (7 of 7, 2,130 s) before it was stopped. The Yosys scripts in the check's folder that read the RTL are
the same in both runs but for the folder names, and the ABC input
(``abc.aig``) has the same size; the item "random" is missing from the
failed run. The cause
inside the check was not looked into, since the project does not audit
signoff's checks; the failure is recorded here as seen. The release run
was then repeated alone on the machine (``-j 12``, out folder of its own),
from 12:27 to 13:23 (56 minutes), and ended with::

   PASS  rtl          7 of 7 items passed, 1706 s
   PASS  drc          3 of 3 items passed, 3327 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS ncm: 31 passed; not applicable: frozen, levels, faults

So release 3.0 with the mend is signed off on run 40's database
(``6_final.odb`` SHA-256 944dee3196e933b3...), with the views of commit
1153e36 and the record of commit 3e38ca2.
