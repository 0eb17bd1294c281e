Palakkad-NCM integration notes
==============================

``ncm`` is a hard block of 3246.00 x 1623.00 um (5.268 mm2), long side
east-west. You place it as one macro, connect its signal pins on the west and
east edges, join its met5 supply straps to the modem grid at both edges, and
clock it from the modem PLL. Release 3.0 is the block's 90 MHz grade
(core_clk 11.111 ns, hclk 22.222 ns), and a part of it also works in a
75 MHz modem (section Operation at 75 MHz). Every view of the block comes
from one routed database. These notes give what you need beyond the views.
The port functions are in the interface description, and the reset and scan
rules in the specification.

Views
-----

``make`` writes the views into ``build/flow/handoff`` from the routed
database, together with ``MANIFEST.sha256``, which lists the SHA-256 of each
file and of the database that they come from. ``make views-commit`` copies
the abstract, the timing models and the constraints into ``views/``, and
sign-off holds them equal to a fresh build.

Release 2.0's views are kept in ``views/2.0``, and release 2.0 rebuilds from
commit e1f4e04. The views of release 1.2 stay in ``views/1.2`` and those of
release 1.1 in ``views/1.1``, both rebuilt from commit 4b1b9f9 (Palakkad-NCM
overview, "Earlier releases"). For integration, release 3.0 changes the
following against release 2.0:

* The outline, the pins, the pin order, the power grid and the supply feed
  points stay as they are. ``make pin-compare`` holds the abstract's size,
  pins, pin order and feed points to release 2.0's
  (``views/2.0/ncm.lef``).
* The clocks run at 90 and 45 MHz, and the port budgets shrink with the
  period (section Port timing).
* The timing models and the constraints are new. They come from the
  grade's own routed database at the grade's periods, so you must not mix
  them with release 2.0's. As in release 2.0, the models are written without the constraints'
  port drivers, so each arc starts at an ideal edge on the pin, and your
  timing adds your own driver's delay into the pin capacitance that the
  model gives.
* ``core_rst_n`` must stay low for 15 core_clk cycles in place of 12, which
  is the same 160 ns (section Resets).
* The gain word still leaves within 12 core cycles of the window's last
  sample, as in release 2.0, because the sample FIFO has lost its read
  register (section RF sequencer).
* The scan chains keep their ports, clocks and order of domains, but the
  grade adds and removes core_clk flip-flops, so their lengths change
  (section Scan).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``ncm.gds``
     - Layout, with the kit's cell and SRAM layouts and metal fill
   * - ``ncm.lef``
     - Abstract: outline, signal pins, supply feed points, obstructions
   * - ``ncm_ss_100C_1v60.lib``, ``ncm_tt_025C_1v80.lib``,
       ``ncm_ff_n40C_1v95.lib``
     - Timing models of the functional mode, each made in a session of its
       own with that corner's parasitics
   * - ``ncm_ss_100C_1v60.spef``, ``ncm_tt_025C_1v80.spef``,
       ``ncm_ff_n40C_1v95.spef``
     - Parasitics extracted with the kit's maximum, nominal and minimum rules
   * - ``ncm.v``, ``ncm_power.v``
     - Netlist without and with supply pins, fill cells left out
   * - ``ncm_func.sdc``, ``ncm_shift.sdc``
     - The block's constraints of each mode. They read no other file.

Outline and pins
----------------

The origin is the southwest corner. The core lies 20 um inside every edge,
and the margin carries the ties of the unused SRAM ports. Every signal pin is
a 0.30 x 0.80 um met3 rectangle on the west or east edge, at the position
that the LEF gives. The block routes its signals on met1 to met4, so the LEF
obstructs those layers over the whole outline, except a pitch-wide approach
to each pin on met3. On met5 only the supply straps are obstructed, and your
met5 routing can cross the block between them.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Edge
     - Pins
     - y span (um)
   * - West, south end
     - ``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 116.5 to 159.6
   * - West
     - AHB-Lite, with the layer-1 stream and ``l1_irq`` among them
     - 777.4 to 1,591.7
   * - East
     - ``rf_*`` and ``seq_*``, in the band between the SRAM rows
     - 769.3 to 855.3

The spans are those of the abstract of the rebuilt database (run 08).
The pins follow from the frozen outline and the pin script, so they change
only with the flow, and releases 1.2, 2.0 and 3.0 place them alike.

Clocks
------

``core_clk`` (90 MHz, 11.111 ns) and ``hclk`` (45 MHz, 22.222 ns) must come
from the same PLL with the same origin, so that every rising edge of
``hclk`` coincides with a rising edge of ``core_clk``. The block is timed
with both rising together at their pins, and the paths between the two
domains are timed both ways with no exception. Any skew between the two
pins therefore adds in full to those paths, and you must deliver the two
clocks to the pins with their rising edges aligned. Inside the block the
``hclk`` tree is delayed so that both trees reach the crossing registers
together. ``rf_clk`` is asynchronous to both and needs no relation to them.

Each tree inside the block has its own insertion delay, from the clock pin to
the registers. Your tree must balance against it, so that the registers that
exchange data with the block see their clock edge at the block's mean
arrival. The timing models give the earliest and latest arrival of each clock
(``min_clock_tree_path`` and ``max_clock_tree_path``), and the hand-off SDC
gives the mean in a comment. The specification holds each tree to at most
4.0 ns of insertion delay and 0.7 ns of skew at every corner and mode, and
the hclk crossing registers to within 0.2 ns of core_clk.

Resets
------

Both resets are active low and may be asserted at any time. While a reset is
low, no port accepts a transfer for the logic behind it.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Reset
     - Release
     - Shortest low time
     - While low
   * - ``core_rst_n``
     - Any time. It is synchronized inside into core_clk and rf_clk.
     - 160 ns (15 core_clk cycles at 11.111 ns)
     - ``l1_valid`` and ``seq_*`` low, samples dropped, AHB transfers to
       core registers end with ERROR
   * - ``hresetn``
     - Synchronous to ``hclk``, within the AHB input budget
     - 4 hclk cycles (88.9 ns at 22.222 ns)
     - No AHB transfer is taken, the BA list and configuration return to
       their reset values, and the scheduler stops and idles

The radio may stop rf_clk while it sleeps. rf_clk can run, stop or restart
at any time during a core reset, and the sample FIFO is empty at the release
in every case. The samples at the first two rf_clk edges after the later of
the release and the restart of rf_clk are dropped.

An AHB transfer in the first cycle after ``hresetn`` rises is accepted. The
two resets may be released in either order. The specification (Resets)
gives what each domain keeps and loses. In scan shift you must hold both
resets high.

Port timing
-----------

The port budgets count from the mean arrival of the port's clock at the
block's registers, not from the clock pin, except the RF samples, which
count from ``rf_clk`` at its pin. In ``ncm_func.sdc`` each clock has one
reference register, the one whose clock pin lies nearest the mean arrival at
all three corners, and every delay of that clock refers to it with
``-reference_pin``. A comment above it gives the mean arrival at ss, tt and
ff.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Ports
     - Clock
     - Input delay min, max (ns)
     - Output delay min, max (ns)
   * - ``rf_i``, ``rf_q``, ``rf_valid``
     - rf_clk at the pin
     - 2.0, 15.4
     -
   * - ``seq_*``
     - core_clk
     -
     - -1.0, 4.417
   * - AHB-Lite (``h*``), ``hresetn``
     - hclk
     - 1.0, 11.083
     - 0.0, 10.0
   * - ``l1_*`` and the other core_clk ports
     - core_clk
     - 1.0, 5.583
     - 0.0, 5.0
   * - ``core_rst_n``
     - asynchronous
     - bounded to 11.111
     -

The RF sample budget is that of release 2.0. Every core_clk and hclk budget
is release 2.0's times 75/90, and the hold figures stay in ns. For example,
an AHB input that your master launches from a register whose clock edge
arrives together with the block's mean ``hclk`` arrival must reach the pin
within 11.083 ns of that edge and hold for 1.0 ns after it. The asynchronous
``core_rst_n`` is bounded to one core_clk period from the ``core_clk`` edge
at its pin, and ``hresetn`` is an AHB input.

``make port-arcs`` reads every port's arcs in the timing models against
these budgets, with the mean arrivals from the hand-off SDC and each output
at its 20 fF load. The arcs of ``hresetn`` to core_clk (a two-cycle path),
of ``core_rst_n`` to hclk and rf_clk (asynchronous, bounded inside the
block) and of the scan inputs (the scan flops' SCD pins, unused in the
functional mode) are listed and not judged. Twenty-one inputs that the block
ignores (``hburst``, ``hprot``, ``hmastlock``, ``haddr[1:0]``, ``htrans[0]``
and ``hwdata[31:22]``) drive nothing and have no arcs.

RF samples
~~~~~~~~~~

The transceiver forwards ``rf_clk`` with ``rf_i``, ``rf_q`` and ``rf_valid``,
and the block captures them with ``rf_clk`` from its own pin. Only their
relation at the east pins matters: the samples may change only between
2.0 ns and 15.4 ns after a rising edge of ``rf_clk`` at the pin. Route
``rf_clk`` and the samples together, so that the transceiver's output timing
and the skew of your routes stay within that window. The block's ``rf_clk``
tree lies behind the pin and is part of the block's own timing.

RF sequencer
~~~~~~~~~~~~

The ``seq_*`` outputs change between 1.0 ns and 6.694 ns after the block's
mean ``core_clk`` arrival (output delays -1.0 ns and 4.417 ns), which gives
the sequencer 4.417 ns of setup. The -1.0 ns assumes that the sequencer's
capture register is clocked no later than that mean arrival and needs at
most 1.0 ns of hold, wire included. A later clock at the sequencer takes the
same amount off the hold margin, which is small at the fast corner, so you
must check these paths at the top level with the netlist and SPEF rather
than with the timing model alone. The model gives one clock-to-output
figure per edge, not the shortest path.

The gain word leaves at most 12 core cycles after the window's last sample
reached the east pins at 90 MHz, and at least 10.

Operation at 75 MHz
-------------------

A part of release 3.0 also works in a 75 MHz modem, with core_clk at
13.333 ns, hclk at 26.666 ns and release 2.0's port budgets (the interface
description, Operation at 75 MHz).

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Ports at 75 MHz
     - Clock
     - Input delay min, max (ns)
     - Output delay min, max (ns)
   * - ``seq_*``
     - core_clk
     -
     - -1.0, 5.3
   * - AHB-Lite (``h*``), ``hresetn``
     - hclk
     - 1.0, 13.3
     - 0.0, 12.0
   * - ``l1_*`` and the other core_clk ports
     - core_clk
     - 1.0, 6.7
     - 0.0, 6.0

Every one of these budgets leaves the block more time than the grade's budget
at 90 MHz, every register path and gate enable gains 2.222 ns, and the hold
figures are the same, so timing at 75 MHz follows from timing at 90 MHz. The
RF samples keep their budget, and the rf_clk crossings and ``core_rst_n``
stay bounded to 11.111 ns inside the block. The function at 13.333 ns is
shown by the project's own run of the locked testbench with every run at
that period (``make bench-75mhz``). The gain word then leaves at most 11
core cycles after the window's last sample. The reset minimums are the same
in ns and hclk cycles, so 160 ns is 12 core_clk cycles and 4 hclk cycles are
106.7 ns.

Power
-----

VPWR and VGND are fed at both ends of every met5 strap, at x = 0 and
x = 3246 um, where the modem grid joins the block. The straps are 3.2 um wide
and 90 um apart for each net.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Lower edge of strap k (um)
   * - VPWR
     - 17
     - 85.16 + 90 k, k = 0 to 16
   * - VGND
     - 18
     - 40.16 + 90 k, k = 0 to 17

Each LEF supply pin is the 1.6 um end of a strap at the edge, and you must
join every one of them. The static IR-drop analysis of the block takes these
points as ideal sources, with 3 mW for each SRAM macro and the switching
activity of the testbench's sustained workload run, and holds the drop within
3% per rail at the typical corner. That limit is the block's share only. The
drop of the modem grid up to the feed points adds to it, so the chip budget
must leave room for both.

The specification (Power) limits the grade to 34.0 mW on the testbench's
sustained workload at tt in the functional mode. That figure includes
24 mW, the 3 mW allowance of each SRAM macro, which does not depend on the
clock. Release 3.0 draws 31.947 mW on that workload (run 41). For
comparison, release 2.0 drew 30.99 mW on the same workload at 75 MHz (run 22), about 7.0 mW of it in the logic, the clock trees and the
SRAMs' own Liberty share. The workload feeds one sample every 4 rf_clk
cycles, 24 times the real rate, and the same breakdown estimates release
2.0 at 30.78 mW at the real rate (specification, Release 2.0, "Power of
releases 1.2 and 2.0").

Scan
----

Scan is full, with eight chains. In shift you must set ``test_mode`` and
``scan_en`` high, hold both resets high and drive one 20 MHz tester clock on
``core_clk``, ``hclk`` and ``rf_clk`` together. The clock gates are then
open and the SRAM macros deselected. ``scan_in[k]`` feeds the first flop of
chain k, and ``scan_out[k]`` comes from its last flop through an AND gate
with ``scan_en``, so it is low in functional mode. A full load takes as many
clocks as the longest chain has flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock tree
     - SDC clock
   * - 0
     - rf_clk
     - ``test_clk_rf``
   * - 1
     - hclk
     - ``test_clk``
   * - 2 to 7
     - core_clk, in about equal lengths
     - ``test_clk``

Placement stitches the chains and writes their lengths into the chain
record of the database (``scan_chains.txt``). The grade takes the 25
flip-flops of the FIFO's read register and ``sample_valid`` out and adds
others, among them the one-hot copy of the scheduler's work entry, so its
core_clk chains differ in length from release 2.0's (1,228 and 1,229
flops). No chain crosses
from one clock tree to another, so none has a lockup latch, and no chain
ends on a synchronizer's first stage.

SRAM port 1
-----------

Only port 0 of each SRAM macro is used. Port 1 is tied off with ``csb1``
high and ``clk1`` and ``addr1`` low. Some of those pins face the core edge,
so the ties run in the 20 um margin between core and die. The LEF obstructs
the margin like the rest of the block, and you need not connect anything to
port 1.

Estimates and open points
-------------------------

The SRAM macros have a typical timing view only, and every corner times them
with it and a 10% derate. Figures that rest on the macros are therefore
estimates: setup at ss and hold at ff on paths to and from the macros, the
clock arrival at the macro clock pins, the 3 mW per macro and the IR drop
computed from it.

Release 3.0 is laid out as run 41, with the antenna views that the layout
has (specification, section Antennas). ``make signoff`` from a clean
checkout rebuilt its database and gave ``SIGNOFF PASS ncm`` with every own
check passed; no release run was made for it. The README gives
the state, and the record of release 2.0's sign-off is runs 22 and 23.

Antennas inside the block are judged with the SRAMs' layouts in place
(``make antenna-gds``), and no net stands over the technology LEF's limit
there. The abstract (``views/ncm.lef``) states no antenna areas on its
pins, so your own ``check_antennas`` cannot see the gates and drivers
behind them: give the block's inputs a gate area in your copy of the LEF,
as the flow does for the SRAMs, and measure the assembled GDS.

The following was not run or checked when these notes were written:

* A capture cycle (``test_mode`` high, ``scan_en`` low) has no constraints and
  is not timed. Only the shift mode is.
* There is no timing model of the shift mode. In the functional models the
  test ports have no arcs, because ``test_mode`` and ``scan_en`` are held at 0
  and ``scan_out`` is then constant.
* No timing model or constraint set is written for 75 MHz.
* Each abstract is read back and compared with its routed database when
  it is written (outline, every pin, the supply feed points and the
  obstructions), but no top-level placement or routing has been tried with
  one.
