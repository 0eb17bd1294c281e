30: The grade's RTL through the clock stage
==========================================

This run builds the grade's RTL (commit e9a6520: the FIFO read register
cut, the dwell gate's enable module, the scheduler's one-hot work entry,
``l1_ready`` selection and job gate term, the decoder compare and
``l1_ready`` selection, the window gate's flags and the plain additions)
with the grade's constraints from synthesis to the clock stage, at four
threads, in the main build folder::

   make cts
   make paths            # setup at ss, hold at ff, both modes, endpoints under +0.4 ns

Synthesis mapped 51,628 cells (run 26: 50,137). The clock stage took
720 s and stopped on its own goal of the latest register::

   [cts] core_clk   7386 sinks  insertion 3.360 to 3.797 ns, mean 3.540 ns, skew 0.437 ns
   [cts] tree levels  7976 registers in 76 trees, 0 above the leaf level of their tree
   [cts] FAIL: latest core_clk register at 3.797 ns, goal 3.750 ns

The leaf-level move works: no register hangs above its tree's leaves, and
the skew is 0.437 ns against run 26's 0.617 ns. The latest registers sit
on the scheduler's table gate under the west tap. The trim stages had
brought that tap's earliest register up to the skew goal with the tap's
latest one just under the ceiling, and the setup repair that follows the
trims then sized up registers in the scheduler and made their leaves
about 0.05 ns later. An earlier attempt on a part of the RTL (commit
805e330, without the decoder, sync and equalizer changes) showed the same
at 3.887 ns, with seven trim stages at that tap.

Timing at the clock stage
-------------------------

``make paths`` read the database at ss (setup, 5% derate, 0.4 ns
uncertainty) and ff (hold), with propagated clocks and placement
parasitics:

=============================  ==============  ===========
Figure                         Run 26          Run 30
=============================  ==============  ===========
core_clk WNS, TNS (ns)         -0.612, -9.901  -0.867, -1.952
Failing core_clk endpoints     66              12
Endpoints under +0.4 ns        524             202
hclk, rf_clk WNS (ns)          +3.189, +20.077 +3.440, +18.753
Hold WNS at ff, func (ns)      +0.111          +0.108
Hold WNS at ff, shift (ns)     +0.111          +0.108
=============================  ==============  ===========

The endpoints under +0.4 ns, by start and end group::

   u_mlse register -> u_mlse register        134   -0.022
   u_sync register -> u_sync register         33   -0.340
   u_rxlev register -> u_rxlev register       17   -0.143
   u_rxlev register -> top register           12    0.004
   top register -> u_sched gate enable         3    0.357
   port port -> u_sched register               2   -0.867
   port port -> top register                   1    0.212

The decoder's add-compare-select, run 26's worst class with 198 endpoints,
has left the list. So has the hclk BA list into the scheduler. The
equalizer's path metrics keep +0.794 ns at worst (192 endpoints), above
run 26's +0.407 ns. Every clock gate enable but the scheduler's table gate
(+0.357 ns, 7.006 ns of logic) keeps more than +1.1 ns.

Two paths are far under the margin:

- ``l1_ready`` to ``u_sched.state[0]`` at -0.867 ns over 12 levels. The
  RTL forms both next states and selects with ``rep_ready`` last, but the
  mapping folded the select back into the next-state logic (an ``or4`` of
  1.15 ns among the 12 levels).
- The sync CORDIC's rotation, ``x_shifted`` to ``y`` at -0.340 ns, and the
  coherent sum ``half_second_1`` to ``coherent_2``, 19 to 23 levels for
  a 22-bit addition.

The stage's setup repair ended with ``RSZ-0062`` (unable to repair all
setup violations): it repairs to zero slack, and it began with 136
violating endpoints and the l1_ready path, which sizing cannot mend.

What followed
-------------

- The clock stage repairs setup to +0.4 ns and stops its trims 0.1 ns
  under the latest register (commit 2fcb634, tried in run 31).
- ``l1_ready`` selects through ``ncm_late_select``, a module that
  synthesis keeps apart until mapping is done (commit 04d890c).
- The CORDIC's rotation is restructured.
