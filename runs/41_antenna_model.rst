41: Antenna views as the layout has them
========================================

Run 40's GDS, measured with the SRAMs' own metal and gates, had 17 nets
whose side area on one metal over their gate area was above the technology
LEF's limit, while ``check_antennas`` and signoff's antenna check passed.
The worst was ``output9838/A`` (net ``net9812``): 15,195 on met3 against
5,938. This run finds the cause, mends the views that the flow and signoff
judge antennas by, adds two own antenna checks and lays the block out again
from synthesis.

The cause
---------

The kit's cell LEF gives ``sky130_fd_sc_hd__diode_2``'s pin
``ANTENNAGATEAREA 0.4347`` beside its ``ANTENNADIFFAREA 0.4347``, and
``check_antennas`` adds that gate area to the net's gates. The probe
``41_antenna_model/diode_gate_probe.tcl`` routes an inv_2 to an inv_2
1,480 um away (global routes) with and without ten diodes beside the load,
and prints the met1 side-area ratio that ``check_antennas -verbose`` reads:

.. list-table::
   :header-rows: 1

   * - Cell LEF
     - Diodes
     - met1 side-area ratio
     - Limit
   * - the kit's
     - 0
     - 2,106.82
     - 2,778.20
   * - the kit's
     - 10
     - 219.06
     - 4,517.00
   * - run-time copy, diode pin without gate area
     - 10
     - 2,142.81
     - 4,517.00

With the kit's LEF each diode counts as 0.4347 um2 of gate, so ten diodes
cut the ratio that the checker reads ten-fold, while in the GDS they add
only diffusion, which raises the limit. ``repair_antennas`` therefore
mended nets by diodes that, on the GDS, leave the ratio as it was. The
worst nets of run 40's measurement fit this: their limits (5,938 on met3
for ``output9838/A``) need about 8 um2 of diffusion, some 18 diodes. Run
40's GDS was not kept and was not measured here.

The SRAMs' LEFs state no gate area on their inputs; the flow's run-time
copies had already given each input 0.06 um2 (a ``sed`` in the Makefile),
and still do.

The change
----------

- ``scripts/lef_antenna.py`` writes the run-time LEF copies: every signal
  input without ``ANTENNAGATEAREA`` gets 0.06 um2 (the SRAMs' 150 inputs;
  every cell input already has one), and the diode's pin loses its gate
  area and keeps its diffusion. The flow reads the copy of the cell LEF in
  place of the kit's, and the floorplan stage takes the copies as inputs,
  so a change in them reruns the flow.
- ``signoff/ncm.toml`` names the same copy under ``[platform]``, so that
  signoff's antenna check judges the layout by the views it was made
  with.
- ``make antenna-model`` holds the masters of the final database to these
  views; ``make antenna-model-damage`` runs it on the kit's own LEFs, where
  it must fail (it does: the diode's gate area and 150 SRAM inputs without
  one).
- ``make antenna-gds`` (``scripts/antenna_gds.drc``, KLayout) measures the
  final GDS as run 40's measurement did: for each metal from li1 to met5
  a net is what the layers up to that metal join, its side area on that
  metal (perimeter times the technology LEF's thickness) is divided by the
  gate area it joins (poly over diffusion, the SRAMs' own gates included),
  and the limit is the technology LEF's PWL of the source, drain and diode
  diffusion it joins. ``make antenna-gds-damage`` must fail on an inv_2
  with 1,500 um of met2 on its input (it does: 2,122 against 400). The
  deck took 88 s on ``sky130_sram_2kbyte_1rw1r_32x512_8`` alone and found
  no net over the limit inside it.
- The ECO rounds buffer a gate that diodes leave over the limit: after
  the three diode rounds, each gate that ``check_antennas`` still names
  gets a ``sky130_fd_sc_hd__buf_8`` (``ANTENNA_BUFFER``, input gate
  0.7425 um2) beside it, at most two rounds. Diodes cannot mend a long run
  into an SRAM input (0.06 um2 of gate): the PWL ends at 11,600.
- A third ECO round (``make eco3``), a sizing stage (``make
  timing_eco``) and an antenna stage (``make antenna_eco``) follow the
  second round (see below). The antenna stage gives each gate of a net
  with 52 diodes or more (``ANTENNA_DIODE_END``) a buf_8 beside it:
  ``check_antennas`` extends the PWL beyond its last point, so repair
  keeps adding diodes that no longer raise the limit.
- The flow runs at twelve threads (``flow/config.mk``), CI's flow steps at
  four.

Magic's ``antennacheck`` was tried first for the GDS measurement; on
``sky130_sram_2kbyte_1rw1r_32x512_8`` alone it had analysed 1,500 gates
after 4 minutes and made no progress in the next minute, and was stopped.

The layout
----------

The flow ran from synthesis in the main build folder at twelve threads,
with the run-time LEF copies from the start (commit 9b9eb6e; the ECO
stages as committed in 7956aa5 and the sizing stage as in 6399f3e). At
commit 6399f3e ``make flow`` finds every stage up to date.

- Synthesis: 51,865 cells (68 s). Global placement 660 s.
- Clock stage (1,830 s): every goal met; core_clk 3.279 to 3.726 ns,
  skew 0.447 ns; hclk skew 0.301 ns; rf_clk 0.015 ns.
- Global routing (255 s): no overflow, -0.35 ns, TNS -2.20 ns. Antenna
  repair, at a 30% margin on the limit, found 717 nets and in five
  iterations moved runs of 239 nets to another layer (206, 27, 5, 1 and 0
  jumpers) and added 4,478 diodes (2,487, 792, 480, 387 and 332); 34 nets
  were still within 30% of their limit (``GRT-0243``: unable to repair
  with diodes).
- Detailed routing (2,204 s): 0 violations. ``check_antennas`` then found
  43 nets over the limit: 24 at the limit without diffusion (400), the
  piece next to the gate not joined to a driver or diode on that metal,
  with ratios of 435 to 5,487; and 19 whose diffusion raised the limit
  but not enough: 15 SRAM address or write-enable nets (up to 17,087
  against 12,163 on ``u_capture.u_cap0.u_mem/addr0[5]``, whose 0.06 um2
  gate carries a long met3 and met4 run), ``output9838/A`` (12,320
  against 12,163), two o21ai_0 inputs and one clock gate's enable.
- First ECO round (2,713 s): setup repair from -0.36 ns (29 cells resized,
  2 pin swaps, 2 hold buffers); antenna repair (266, 38 and 35 diodes,
  10 jumpers) and three rounds after routing: 10, 2, 2 and then 0 nets.
  Extracted: -1.09 ns, the path from ``bcch_busy`` to ``meas_arfcn[3]``
  through ``load_slew10353``, a clkbuf_1 that drove 0.086 pF in 1.478 ns.
- Second round (about 17 minutes): 12 diodes, no antenna net left;
  extracted -0.16 ns, TNS -0.33 ns on four endpoints (``meas_arfcn[3]``
  -0.163 ns, ``u_mlse.branch[17]`` -0.127 ns through a nand2_1 on
  0.077 pF, ``u_mlse.branch[16]`` -0.040 ns, ``u_mlse.branch[18]``
  -0.001 ns), where the round's own repair had read -0.007 ns.
- Third round (``make eco3``, 598 s to its last route): 5 cells resized,
  1 clone; extracted -0.02 ns on ``meas_arfcn[3]`` alone.
- Sizing stage (``make timing_eco``, 504 s to its antenna check): on the
  one failing path it sized ``load_slew10353`` from clkbuf_4 to clkbuf_8
  (stage delay 0.890 ns) and ``place7105`` from buf_12 to buf_16
  (0.769 ns), rerouted 4 nets, found no antenna net, and ended at
  +0.11 ns setup and +0.12 ns hold on its own extraction.
- Clock reroute: no clock tree, trunk or pin net over its allowance.
  That database, 50% utilization and 5,057 diodes, is ``6_final.odb``
  with SHA-256
  bea758c30a1011f7182b34fa9fa0da3fb64cf648b24d81d7c43e317469b70448 (the
  first final database).
- Antenna stage (``make antenna_eco``, added after the GDS measurement
  below, 436 s): 28 nets with 52 diodes or more (21 SRAM address or
  select inputs, five output buffers, the D pin of
  ``u_rxlev.u_power.mantissa_db[0]`` and one scan-enable net with 19
  gates); 46 buf_8 buffers beside their gates, 74 nets rerouted with 0
  markers, no antenna net after; +0.11 ns setup and +0.12 ns hold on its
  own extraction. The second final database is ``6_final.odb`` with
  SHA-256
  014ee1ae30b03bb41720a227b068cfd63abf12f74857565b3f9f9c5ec2f17dbe, and
  ``runs/41_layout.png`` is its ``make image``. At commit 39061d0
  ``make flow`` finds every stage up to date.

The flow's first pass had read the Makefile before ``ANTENNA_BUFFER`` was
exported, so its ECO stage ran without that setting (its buffer step was
not reached). The stage stamp counts the setting, so ``make flow`` ran the
first and second ECO rounds again; both logs gave the same cells, nets and
figures as the first pass, step by step.

A trial on a copy, at three threads, that sized all 13 sizable cells of
the one failing path after the third round ended at -0.28 ns, TNS
-0.79 ns: the larger inputs loaded the shared fan-in (an a21oi_1 before
the nor2 that had become nor2_8 then drove 0.044 pF in 1.244 ns on the
path from ``u_sched.state[3]`` to ``meas_gain[4]``). The stage now sizes
the two slowest sizable cells of each failing path.

Antennas on the first final layout
----------------------------------

- ``make antenna-model``: 224 masters, 852 inputs with a gate area, the
  diode's pin with diffusion only, 0 misses, 5,057 diodes placed.
- ``check_antennas`` (the last ECO stage) and signoff's antenna check,
  which reads the same LEF copy: no violation.
- The pins that run 40's measurement named, on this database
  (``41_antenna_model/named_pins.tcl``): every one is on a net that
  ``check_antennas`` passes, with 1 to 73 diodes (``output9838/A``: 73,
  ``_85599_/A0``: 49, ``place2700/A``: 1).
- ``make antenna-gds`` (11 min 46 s, one thread for most of it): 0 nets
  over the limit on li1, met1, met2, met4 and met5, and 4 on met3:

  .. list-table::
     :header-rows: 1

     * - Gate
       - Ratio
       - Limit
       - Gate area
       - Diffusion
     * - ``output9838/A`` (net9812, 73 diodes)
       - 14,925
       - 11,600
       - 0.1965 um2
       - 35.30 um2
     * - ``u_rxlev.u_power.mantissa_db[0]`` D (net6286, 57 diodes)
       - 12,036
       - 11,600
       - 0.1590 um2
       - 27.45 um2
     * - ``output9833/A`` (net9807, 56 diodes)
       - 11,858
       - 11,600
       - 0.1965 um2
       - 27.91 um2
     * - ``output9829/A`` (net9803, 55 diodes)
       - 11,688
       - 11,600
       - 0.1965 um2
       - 27.47 um2

  ``check_antennas -verbose`` on the same nets reads the same ratios
  (14,924.70 on net9812) but a limit of 16,718.84 there: it extends the
  PWL's last slope beyond 22.5 um2, where the deck holds the last ratio.
  The deck's reading is the stricter one, and it stays. Which reading the
  technology LEF's PWL intends beyond its last point was not settled from
  a reference here. With a buf_8 beside each gate (input gate 0.7425 um2)
  the first net's ratio would fall to about 3,950 if its route stayed as
  it is; that buffer is not in this layout, since the ECO rounds buffer
  only the gates that ``check_antennas`` names.

  The antenna stage above was added for these nets. ``make antenna-gds``
  on the second final database (11 min 6 s): 0 nets over the limit on
  li1, met1, met2, met3, met4 and met5. There ``output9838/A``,
  ``output9829/A``, ``output9830/A`` and ``output9840/A`` hang on the
  short net of a buf_8, with no diode; the other named pins are on the
  nets above, which ``check_antennas`` passes.

Sign-off of the first final database
------------------------------------

``signoff run signoff/ncm.toml --record -j 10`` on the first final database, in the
main checkout at commit 6399f3e, ended after 45 min 47 s with::

   PASS  antenna      1 of 1 items passed, 349 s
   PASS  slack        42 of 42 items passed, 444 s
   PASS  routing      7 of 7 items passed, 692 s
   PASS  power        5 of 5 items passed, 896 s
   PASS  lvs          12 of 12 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 2736 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ncm: 30 passed; not applicable: frozen, levels, faults, record

Setup +0.110 ns at ss (``u_mlse.u_branch.sample_sum[2][6]`` to
``u_mlse.branch[2]``), hold +0.115 ns at ff, 31.945 mW, core_clk skew
0.549 ns, clock-pin slew 120.7 ps, IR drop 0.24%, 558,508 um2 of cells,
0 DRC and router markers, LVS clean. ``runs/signoff.csv`` changed in cell
area, hold and setup slack, power and wire length.

Beside it, one at a time at two threads, the own checks of ``make
signoff`` passed: clock-report (core_clk 3.758 ns latest, skew 0.548 ns
at ss; offset -0.020, +0.004 and +0.015 ns), clock-layers and its damage
run, hold-share (196 buffers, 0.36%), scan-shift, xprop, pin-compare and
its damage run, xprop-gate-damage, port-arcs and its damage run,
fifo-latency (-1.240, -0.765 and -0.489 ns) and its damage run,
antenna-model and its damage run, and antenna-gds-damage. ``make
antenna-gds`` failed, with the four nets above. The testbench, the proofs,
the mutant proof, the FIFO reset test and the gate tests were not run
again here: the RTL is that of run 40, and they passed in CI at commit
7956aa5 (15 of 15 steps, 24 min 39 s, at the lowest priority beside the
ECO stages). No ``make signoff`` in a clean checkout and no release run
were made for this database.

The flow's synthesis report gives 51,865 cells, where signoff counts
51,857 synthesized cells, as it did for run 40; run 40's record gives no
count from the flow's report. The difference between the two counts was
not looked into.

Sign-off of the second final database
-------------------------------------

``signoff run signoff/ncm.toml --record -j 10`` on the second final
database, in the main checkout at commit 8aed69b, ended after 45 min 50 s
with::

   PASS  antenna      1 of 1 items passed
   PASS  slack        42 of 42 items passed, 486 s
   PASS  routing      7 of 7 items passed, 641 s
   PASS  lvs          12 of 12 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 2738 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ncm: 30 passed; not applicable: frozen, levels, faults, record

Setup +0.109 ns at ss (``u_rxlev.u_power.power[1]`` to
``u_rxlev.u_power.mantissa_db[0]``, the flop whose D pin the antenna stage
buffered), hold +0.115 ns at ff, 31.947 mW, core_clk skew 0.567 ns,
clock-pin slew 120.7 ps, IR drop 0.24%, 559,199 um2 of cells, 0 DRC and
router markers, LVS clean. ``runs/signoff.csv`` holds these figures.

A first start of this run stopped at once with ``SIGNOFF ERROR``: the row
``ncm:antenna-gds`` that the first database's record had put in
``signoff/pending`` named no check of signoff's. The row went with the
fault it listed (commit 39061d0).

Beside it, one at a time at two threads, every own check of ``make
signoff`` on the database passed: clock-report (core_clk 3.776 ns latest,
skew 0.566 ns at ss; offsets -0.020, +0.004 and +0.015 ns), clock-layers,
hold-share (196 buffers, 0.36%), scan-shift, xprop, pin-compare, port-arcs,
fifo-latency (-1.247, -0.768 and -0.491 ns), antenna-model (5,057 diodes),
antenna-gds (above) and each damage run. The functional runs were not
repeated, as for the first database.

make signoff from a clean checkout
----------------------------------

A fresh clone of commit fd553a6 (run 41's flow, this record as it stood
then), with an empty build folder and an empty HOME, ran ``make signoff``
under ``env -i`` from 03:30 to 07:19 (3 h 49 min). Its flow step built
every stage from synthesis at the pinned 12 threads in 10,289 s, with no
stage up to date beforehand.

Each stage database that the flow step wrote, from ``1_synth.v`` to
``6_final.odb``, is byte for byte that of run 41 (``cmp`` on each file
whose stage stamp was written). ``6_final.odb`` has SHA-256
014ee1ae30b03bb41720a227b068cfd63abf12f74857565b3f9f9c5ec2f17dbe, the
database signed off above. Six stage stamps differ from run 41's: those
of the three ECO rounds and the sizing stage, which hash parasitics files
among their inputs, the GDS stage's, whose KLayout technology file names
the build folder, and the picture's, which hashes the GDS. The parasitics files differ only in
their ``*DATE`` line, and the GDS only in the dates of its BGNLIB record
and its 691 BGNSTR records: ``gds_records.py`` in ``runs/41_antenna_model``
read 12,600,465 records in each file and found no other record that
differs. Given a database in place of the second GDS, it reads 1 record
there, reports the differing one and exits with 1. The six views that ``views/`` holds (LEF,
three Liberty corners, two SDC modes) are the built ones byte for byte, and
the layout picture is the same file.

Its signoff run (``-j 10``) ended after 2,620 s with::

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 334 s
   PASS  slack        42 of 42 items passed, 563 s
   PASS  lvs          12 of 12 items passed, 1672 s
   PASS  drc          3 of 3 items passed, 2609 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS ncm: 30 passed; not applicable: lock, frozen, levels, faults

The lock check has no reference in a clone of the repository alone (as for
run 40); the record check compared its figures with ``runs/signoff.csv``
and every one passed: setup +0.109 ns, hold +0.115 ns, 31.947 mW, 559,199
um2 of cells, 413 excepted endpoints, 51,857 synthesized cells. Every own
check of ``make signoff`` passed beside it: clock-report (core_clk 3.776 ns
latest, skew 0.566 ns at ss; offsets -0.020, +0.004 and +0.015 ns),
clock-layers, hold-share (196 buffers, 0.36%), scan-shift, xprop,
pin-compare, port-arcs, fifo-latency (-1.247, -0.768 and -0.491 ns),
antenna-model (5,057 diodes), antenna-gds (0 nets over the limit on li1
to met5) and each damage run; and after them the mutant proof, the FIFO
reset test (400 cases), the gate tests and their broken-RTL run, ``make
equiv``, ``make equiv-damage`` and ``make bench-75mhz`` (12 runs at 13.333
ns). ``make signoff`` ended with exit 0.

No release run (``signoff run --release``) was made for this database.
