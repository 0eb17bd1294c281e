36: Run 35's build again on a new build machine, through global routing
=======================================================================

The build folder of run 35 did not survive a change of build machine. This
run builds commit e76ca78's RTL (run 35's design) with ``make flow`` at four
threads in a folder of its own, with the constraints of commit 9b7450b, whose
bound on the FIFO's write pointer applies from global placement on. It was
stopped in detailed routing once the scheduler's mends (run 37) were
building, so that run 37 and its clean rebuild got the cores.

The clock stage gave run 35's figures to the picosecond::

   core_clk   7386 sinks  insertion 3.114 to 3.563 ns, mean 3.325 ns, skew 0.449 ns
   hclk        486 sinks  insertion 3.184 to 3.493 ns, mean 3.446 ns, skew 0.309 ns
   rf_clk      112 sinks  insertion 1.447 to 1.460 ns, mean 1.456 ns, skew 0.014 ns

Global routing ended as run 35 did, at -0.31 ns and TNS -0.54 ns on the
routing estimate, with no overflow.

``scripts/fifo_latency.tcl`` was tried on this clock-stage database with
placement estimates in place of a SPEF (a scratch copy of the script; the
committed one refuses a database without its SPEF). The write pointer reached
the first core_clk stage 0.874 ns before the core_clk edge there (arrival
2.399 ns with the rf_clk tree, core_clk at 3.274 ns), far within 3.54 ns.
With 4 ns added to rf_clk the delay was 3.126 ns and the check still passed,
so the damaged run now adds 6 ns (5.582 ns at ff, FAIL as it must).
