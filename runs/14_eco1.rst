14: Functional ECO of release 1.2
=================================

Release 1.1 resets the sample FIFO's Gray write pointer and words only at an
rf_clk edge, so a core reset released while rf_clk is stopped leaves old
words for the core side to read (specification, Resets, "Core reset in
release 1.1"). Release 1.2 fixes it in the block by a functional ECO on the
routed database of release 1.1. This run built the ECO on the run-12
database in the working build (commits 014e37e and a262bd4) and signed it
off with ``--record``. The clean rebuild of both releases is run 15.

The patch
---------

The RTL under ``rtl/`` and the release-1.1 flow stay frozen. ``eco/rtl.patch``
gives ``write_gray`` an asynchronous clear from ``rf_rst_n``, the output of
the rf_clk reset synchronizer that already clears the write counter, and
keeps its clear at an rf_clk edge and its update::

   -  always_ff @(posedge rf_clk) begin
   -    if (!rf_clr_n) begin
   -      write_gray <= 3'd0;
   +  always_ff @(posedge rf_clk or negedge rf_rst_n) begin
   +    if (!rf_rst_n) begin
   +      write_gray <= 3'd0;
   +    end else if (!rf_clr_n) begin
   +      write_gray <= 3'd0;

``make eco1-rtl`` applies it and the bench patch ``eco/tb.patch`` to copies in
``build/eco1``. Synthesis of the patched RTL (``make eco1-synth``, 49,796
cells by Yosys's count and 49,788 by signoff's) changes three registers and nothing else, as ``eco/eco1_changes.py``
finds by matching the two netlists' registers on their output nets::

   [eco1_changes] 7962 registers in the release netlist, 7962 in the patched one
   [eco1_changes] u_rxlev.u_fifo.g_pointer_sync[0].u_write_sync.d$_SDFFE_PN0P_ (sky130_fd_sc_hd__dfxtp_1)
     becomes u_rxlev.u_fifo.g_pointer_sync[0].u_write_sync.d$_DFFE_PN0P_ (sky130_fd_sc_hd__dfrtp_1, ...)
   [eco1_changes] 3 registers change

Their next state is as before, so their D logic stays in the database, and
the equivalence check proves the result against the patched synthesis
register by register.

The review of the change (design review, R25 to R27) found no case in which
the patched FIFO takes a sample from before the release. It found the
missing ``[frozen]`` table, the specification text that the patch
contradicted, and the bench's lack of an rf_clk restart near the release,
each fixed as the table says.

The ECO stage
-------------

Release 1.1 has no spare cells, so this is an all-layer ECO. ``make eco1``
(``eco/eco1.tcl``, four threads) starts from release 1.1's ``6_final.odb``,
clears the fill within 20 um and two rows of each changed register, replaces
each sdfxtp_1 with an sdfrtp_1 under the patched netlist's name, connects
RESET_B to ``net5425``, the buffered copy of ``rf_rst_n`` that drives the
write counter beside it, legalizes the three cells with every other cell
locked, clears and reroutes the nets on their pins, repairs antennas, fills
and ties the supplies. It took 829 s::

   [eco1] 15 s: 192 fill cells cleared around 3 registers
   [eco1] 17 s: u_rxlev.u_fifo.g_pointer_sync[0].u_write_sync.d$_DFFE_PN0P_: RESET_B on net5425, 18.6 um from its nearest load
   [eco1] 24 s: 13 nets touched: clknet_3_0__leaf_rf_clk_root_1_net, _02265_, net5425, ...
   [eco1] 364 s: detailed_route ended with 0 markers
   [eco1] 380 s: antenna round 1: 1 nets
   [INFO GRT-0015] Inserted 3 diodes.
   [eco1] 782 s: detailed_route ended with 0 markers
   [eco1] 799 s: antenna round 2: 0 nets
   [INFO DPL-0001] Placed 191 filler instances.

The registers moved to free sites 5 to 24 um from their old places, on the
same rf_clk leaf nets. The two scan-enable nets, the reset copy, two rf_clk
leaf nets and the registers' data and chain nets were rerouted whole. No
timing repair was needed: the stage's own extraction read +0.19 ns setup and
+0.08 ns hold, and the recovery check of the new reset pins has 35.9 ns at
ss and the removal check 0.33 ns at ff.

``make eco1-flow`` then streamed the GDS, drew the picture and wrote the
views from the ECO database, and ``make eco1-views-commit`` copied them to
``views/`` (release 1.1's moved to ``views/1.1``). The abstract and the
functional constraints are unchanged; the timing models differ in the rf_clk
arcs of ``rf_valid`` and in rounding elsewhere (see run 15).

Results
-------

``signoff run signoff/ncm_eco1.toml --record -j 10`` on this build took
25 minutes and ended (some lines)::

   PASS  frozen       7 of 7 items passed, 277 s
   PASS  slack        42 of 42 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 782 s
   PASS  rtl          7 of 7 items passed, 1041 s
   PASS  lvs          12 of 12 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  goals        14 of 14 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5.3677e+05 ... power_mw=44.877 ... setup_slack_ns=0.18812 hold_slack_ns=0.07489
   SIGNOFF PASS ncm_eco1: 31 passed; not applicable: levels, faults, record

``frozen`` kept ports, pins, pin order, outline, placement and the clock
tree, with the six register names excepted::

   figures: cells_added=3 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=22

Slack before (release 1.1, run 12) and after (this run), in ns, extracted:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func, ss
     - +0.188
     - +0.188
     - +0.451
     - +0.451
   * - func, tt
     - +3.286
     - +3.286
     - +0.183
     - +0.183
   * - func, ff
     - +4.462
     - +4.462
     - +0.075
     - +0.075
   * - shift, ss
     - +9.785
     - +9.792
     - +0.451
     - +0.451
   * - shift, tt
     - +11.688
     - +11.692
     - +0.183
     - +0.183
   * - shift, ff
     - +12.365
     - +12.368
     - +0.092
     - +0.092

The own clock report (``make clock-report`` on each database) is unchanged
for core_clk and hclk at every corner and mode, and rf_clk moved by 1 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk latest, skew
     - hclk latest, offset
     - rf_clk mean, latest, skew (1.1)
     - rf_clk mean, latest, skew (1.2)
   * - ss
     - 3.397, 0.473
     - 3.000, -0.144
     - 1.447, 1.456, 0.145
     - 1.448, 1.457, 0.144
   * - tt
     - 1.906, 0.288
     - 1.678, -0.067
     - 0.828, 0.833, 0.086
     - 0.828, 0.833, 0.086
   * - ff
     - 1.262, 0.186
     - 1.127, -0.032
     - 0.553, 0.556, 0.062
     - 0.552, 0.556, 0.061

The other own checks pass on the ECO database: hold buffers 181 (0.33%),
the scan shift through all eight chains (chain 0 holds the three new
registers at the same positions, 256 bits compared per chain, 0 wrong), the
four-state simulation, the layer check of every clock net over 400 um
(20 nets, worst 0.69 of the allowance) and the proof of mutant 93 on the
patched RTL (``make eco1-mutant-proof``).

The bench on the patched RTL passes its twelve runs, coverage is 97.69% of
lines and 95.30% of branches, and every mutant is caught but 93: mutant 105
(the second stage of the rf_clk reset synchronizer without reset) is caught
by ``reset_rf_stopped`` with ``+wake_after_reset``, in its case that stops
rf_clk inside the reset. That run fails on release 1.1 in nine of its eleven
minimum-length resets.

Loose ends of release 1.1
-------------------------

The ``seq_strobe`` output was traced at ss and ff on the databases of
release 1.0 (run 10) and release 1.1 (run 12) with their extracted
parasitics, one corner per session. The register (``seq_strobe$_DFF_PN0_``,
sdfrtp_4 at x = 758 um) and its 2.1 mm output chain to the east pin are
placed and routed as in release 1.0. The rebuilt tree clocks the register
0.30 ns earlier against the mean arrival at ss, and at ff 0.05 ns before the
mean instead of 0.05 ns after it. That left the port about 0.01 ns of hold
against the sequencer's 1.0 ns, under the 0.05 ns margin of the post-route
ECO, which inserted ``hold7563`` (dlygate4sd3_1) after the register::

   0 | 0 | 0 | 0 | +0.0% | -0.001 | -0.001 | seq_strobe
   [INFO RSZ-0032] Inserted 2 hold buffers.

The cell adds 0.47 ns at ff and 1.65 ns at ss, so the output changes
1.39 ns later against the mean at ss. The flow did what it is set to do and
the port stays inside its window of 1.0 to 8.0 ns at every corner, so this
is no defect and the ECO leaves it. The cell gives about nine times the
0.05 ns margin, at 1.4 ns of setup, which a smaller delay cell would have
saved.

.. list-table::
   :header-rows: 1

   * - At ss, derated (ns)
     - Release 1.0
     - Release 1.1
   * - Mean core_clk arrival
     - 3.880
     - 3.207
   * - Register clock, late
     - 4.167
     - 3.195
   * - Q to port
     - 2.955
     - 4.639
   * - Port after the mean arrival
     - 4.362
     - 5.749
   * - Hold slack at ff
     - 0.110
     - 0.475

The layer check of the routing stages covers the trunk, tap and pin nets.
``make clock-layers`` (``scripts/clock_layers.tcl``) now checks every clock
net longer than 400 um, just over the longest branch run as routed
(390 um), for more than 20 um of met1 and met2 per pin, on the final
database. It passes on both releases (20 nets, worst 0.69 of the allowance
on ``core_clk_pin_net``; 15 of the 20 are not covered by the routing
stages' check) and fails on release 1.0's database on three nets, the first
trunk stage with 1,216 um on met1 and met2 for 37 pins among them. Three
shorter nets of release 1.1 (185 to 266 um) exceed the allowance per pin and
are only named in a note. The review's figure for the routing stages' check
(design review, R20) was corrected to 20 um per pin.

Reading the layer check's source against the routing stages' script showed
that ``flow/trunk_check.tcl`` parses ``report_wire_length`` with one space
before a layer's length, and the report pads lengths under 10 um with two,
so such a layer is read as 0 um (on ``rf_clk_pin_net`` of release 1.1,
3.23 um of met2; on ``hclk_pin_net``, 7.1 um of met1 and met2). It can pass a
net by under 10 um a layer. The script is part of the frozen release-1.1
flow and was left as it is; the new check reads the database wires instead.

What failed or was left out
---------------------------

- The first ``--only`` run of the configuration failed ``goals``, because
  the bench figures come from the bench, which was left out of that run.
- The bench may hold twelve runs. The plain ``reset_rf_stopped`` run was
  dropped from the release-1.2 list to make room for the one with
  ``+wake_after_reset``, whose rounds after the sweep are the same four
  rounds with rf_clk restarted after the release. The plain run still passes
  on the patched RTL, outside sign-off.
- The bench runs at zero delay, so it cannot show a first stage resolving
  late. The FIFO reset test (``tests/fifo_reset``) forces those cases and a
  torn pointer bit on the FIFO alone.
- The abstract target grepped a log name from before the stage logs were
  named per output. It was corrected; it only printed the abstract's checks.
