32: The grade's clock stage with the repair margin, and rebuffer chains
=====================================================================

This run built commit 2fcb634 with ``ncm_late_select`` on the ``l1_ready``
selects (commit 04d890c) from synthesis through the clock stage in the main
build folder (``make final``, four threads), and was stopped in global
routing once ``make paths`` had read its clock-stage database. It did not
have the CORDIC change.

The clock stage met every goal::

   [cts] core_clk   7386 sinks  insertion 3.364 to 3.699 ns, mean 3.498 ns, skew 0.334 ns
   [cts] crossing  core_clk 3.576 ns, hclk 3.584 ns at 813 and 118 registers, offset -0.008 ns, 6 delay cells
   [cts] clock tree meets its goals

``l1_ready`` left the list of endpoints under +0.4 ns, so the late select
does what run 30 asked. The equalizer's metrics keep +0.435 ns at worst,
hold at ff keeps +0.118 ns in both modes, and every clock gate enable
keeps +1.2 ns. Sixteen core_clk endpoints stayed under +0.4 ns, and two
failed, both in RXLEV's window sum::

   u_rxlev.u_power.power[2] -> u_rxlev.u_power.power[14]   -0.864 ns, 36 levels
   u_rxlev.u_power.power[2] -> u_rxlev.u_power.power[24]   -0.023 ns, 27 levels

Of the 36 levels, 20 are ``buf_1`` cells named ``rebuffer10415`` to
``rebuffer10440``, one driving the next, between an ``a311oi_2`` of the sum
and its load: the setup repair, now aiming at +0.4 ns, had rebuffered the
same net again in pass after pass. The database held 111 rebuffer cells,
54 of them links whose only load is the next rebuffer. A session that took
those 54 out (``remove_buffers``) read the endpoint at +3.27 ns and the
worst core_clk endpoint at +0.03 ns before any further repair.

The clock stage and the global routing stage now take the links out after
their setup repair and repair again without buffering (commit 2a8e72c,
``remove_rebuffer_chains`` in ``flow/load.tcl``).
