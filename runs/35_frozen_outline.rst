35: The grade on the frozen outline, through global routing
===========================================================

This run builds commit 6cdf7a7 (run 33's RTL and flow with the ECO's repair
order and the floorplan on the die fixed at RTL freeze) in the main build
folder with ``make flow`` at four threads. Synthesis was up to date from
run 33 (51,589 cells), and every stage from the floorplan on ran again.

The floorplan now reports::

   cell area 429678 um2, macro area 1913565 um2, die 3246.00 x 1623.00 um, utilization 46.2%

The clock stage met every goal on the frozen outline::

   [cts] core_clk   7386 sinks  insertion 3.114 to 3.563 ns, mean 3.325 ns, skew 0.449 ns
   [cts] crossing  core_clk 3.413 ns, hclk 3.420 ns at 810 and 118 registers, offset -0.007 ns, 5 delay cells
   [cts] clock tree meets its goals

``make paths`` on its database read no failing endpoint and 9 under
+0.4 ns: RXLEV's window sum (``energy_first`` to ``power[30]`` at
+0.076 ns, 24 levels, and ``power[29]``, ``power[31]`` at +0.37 ns), the
cross terms behind the FIFO's read multiplexer (+0.336 and +0.390 ns), two
branch metrics of the equalizer and two sync registers. The equalizer's
metrics keep +0.448 ns, and hold at ff +0.085 ns (functional) and
+0.136 ns (shift). The window sum is the only endpoint far under the
plan's margin. It is a plain 32-bit addition since commit 96e3f8c, and its
logic has moved between runs 30 (-0.001 ns), 32 (-0.864 ns with the
rebuffer chain, +3.27 ns without) and this one, so the mapping of that
adder, not its placement, sets its slack.

Global routing ended without overflow (15.34% of the resources) at
-0.31 ns and TNS -0.54 ns with derates on its estimate, after its antenna
diodes (run 33: -0.29 and -1.44 ns). The run was in detailed routing when
this record was written, and the end of the working session stops it, so it
has no routed or signed-off result.
