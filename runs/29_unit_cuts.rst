29: Adder cuts of the 90 MHz plan, synthesized alone
=====================================================

The plan of the 90 MHz grade (specification, "90 MHz grade", "RTL changes")
moves the decoder's compare beside its candidate sums and writes the adders
of the tightest paths as plain additions. This run checks those two ideas on
the modules alone before any RTL of the main line changes. Each case is
synthesized with the mapping steps of ``flow/synth.tcl`` (Kogge-Stone carry
logic, ``abc -D 8900`` at ss) and timed in OpenSTA at ss with an 11.111 ns
clock, between registers, without wires, derates, uncertainty or sizing.
The figures are therefore only a comparison between the forms of one
module, not the path delays of the placed block. You run it with::

   python3 runs/29_unit_cuts/run.py build/unit_cuts

It took 11 s. The script fails on a report line it does not read, on
a register group without a timed input and on a failed tool. The decoder's
two forms are proved equal for all inputs with a SAT miter in Yosys, and
the proof fails, as it must, on a copy of the cut without one of its
carry-ins (which breaks ties).

::

   [cuts] decoder_acs_2_0        metric_q       arrival   8.798 ns  slack   2.012 ns at 11.111 ns
   [cuts] decoder_acs_cut        metric_q       arrival   7.115 ns  slack   3.594 ns at 11.111 ns
   [cuts] decoder_acs: equal outputs for all inputs (SAT)
   [cuts] decoder_acs_damaged: the proof fails on a cut without one carry-in, as it must
   [cuts] window_sum             power_blocks   arrival  13.965 ns  slack  -3.152 ns at 11.111 ns
   [cuts] window_sum             power_plain    arrival  10.259 ns  slack   0.557 ns at 11.111 ns
   [cuts] equalizer_acs_2_0      metric         arrival   7.343 ns  slack   3.484 ns at 11.111 ns
   [cuts] equalizer_acs_plain    metric         arrival   7.464 ns  slack   3.352 ns at 11.111 ns

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Release 2.0 form (ns)
     - Cut (ns)
     - Earlier by (ns)
   * - Decoder add-compare-select, to the path metric
     - 8.798
     - 7.115
     - 1.683
   * - RXLEV window sum, carry-select blocks against a plain addition
     - 13.965
     - 10.259
     - 3.706
   * - Equalizer add-compare-select, carry-select adder against a plain
       addition
     - 7.343
     - 7.464
     - -0.121

The decoder's cut (``runs/29_unit_cuts/decoder_acs_cut.sv``) reduces
m1 + b1 - m0 - b0 in two carry-save rows, as the equalizer already does, and
takes 1.7 ns off the recursion. A plain 32-bit addition in the window sum,
which the flow maps to Kogge-Stone carry logic, takes 3.7 ns off release
2.0's 8-bit carry-select blocks. The comments in ``ncm_rxlev_power.sv``
and ``ncm_mlse_acs.sv`` say that synthesis maps a plain adder as a ripple
chain, but with the flow's Kogge-Stone map the plain 32-bit addition is the
faster form here. In the
equalizer the plain addition is 0.12 ns slower than its 6-bit carry-select
adder, so that change is not taken.

The window sum harness (``window_sum.sv``) repeats the carry-select
function of ``ncm_rxlev_power.sv``. Its delays are larger than in the placed
block, where the repair sized the path to +0.003 ns at 90 MHz (run 26),
because nothing is sized here.

Not run: no placement, wires or sizing; no other adder of the plan's list
(branch metrics, channel estimate, sync sums, AGC step, counters); the
window sum's two forms were not proved equal.
