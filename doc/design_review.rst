Design review
=============

The plan was reviewed against the requirements before design work started,
and each finding below was shown with a concrete failing case. The plan was
changed where a fix is given, and the rules that came out of it are stated in
the specification. Findings R10 to R14 come from a second review of the
changed plan. Findings R15 to R19 come from a review of the redesigned clock
trees (the section "Clock trees" of the specification) made with the
requirements and the specification alone. Findings R20 to R24 come from a
review of the trunk of release 1.1, worked on the clock-stage database of
run 12 with placement estimates. Findings R25 to R27 come from a review of
the release-1.2 change to the sample FIFO reset, worked on the patch, the
specification and the requirements by reasoning and by a simulation of the
FIFO alone (4,000 random cases of reset phase and length, rf_clk stop and
restart, late first stages and a torn pointer bit). It found no case in
which the patched FIFO takes a sample from before the release. Finding R28
came from the FIFO reset test written after that review. Findings R29 to
R33 come from a review of the release-2.0 clock gating (the sections
"Clock gating", "Clock trees", "Resets", "Modes and scan" and "Memories",
the RTL and the clock stage), worked by hand on the RTL, by a simulation of
the 512x32 wrapper with the kit's gate and SRAM models, by Liberty look-ups
at ss, and on the clock-stage log of a trial of the merged RTL. It found no
register that changes in a cycle in which its gate is closed, no gate that
adds a cycle to the gain path, and no register left unclocked in scan
shift. Findings R34 to R42 come from a review of the plan of the 90 MHz grade (the
section "90 MHz grade" of the specification and the sections that it builds
on, the interface description, runs 24, 26 and 27, the RTL and the trial
constraints), worked by hand at 11.111 ns and 13.333 ns, by reading the RTL,
and by simulations outside the project: the sample FIFO without its read
register against release 2.0's FIFO in Icarus (400 core resets per run with
rf_clk stopping and restarting, first stages resolving late and a torn write
pointer, at both periods), the restructured decoder compare on two million
random cases with ties and wrapped metrics, and the testbench's twelve runs
on copies of the RTL with the FIFO change and with the planned stale check.
With the FIFO change alone every run passes at both periods, with
``agc_latency_cycles`` 12 at 11.111 ns and 11 at 13.333 ns and a best case
of 9, and the FIFO takes no word from before a release and keeps its order.
The review found no fault in the port budgets and what they leave in the
block at both periods, the stage, enable and SRAM half-cycle budgets, the
``hresetn`` multicycle and its capture edge at the end of the hclk cycle, the
crossings of each clock pair, the reset chain table with rf_clk running,
stopped or restarting, the qualified crossing and the capture writes without
the read register, the decoder compare (the same decision on ties and across
the modulo-2^12 wrap), the one-hot copy of ``work_entry``, the ``l1_ready``
selection, the registers behind the wider job gate (each loads under its own
condition), timing at 75 MHz, and the power estimate, which is an upper bound
because the gated units clock with the workload and not with the period.

A testbench run is named by its
``+test`` argument, and a sign-off check by its name in ``signoff run``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The FIFO crossing from rf_clk to core_clk was budgeted at 3 core
       cycles, but a sample that arrives 2.0 ns after an rf_clk edge waits
       36.5 ns for that clock, then one core cycle for each synchronizer
       stage and one for the read register, 5.7 cycles in all. With 9 cycles
       planned after the FIFO, the gain word leaves 13 to 15 cycles after the
       window's last sample and misses the 12-cycle limit.
     - High
     - The budget is 6 cycles for the crossing and 6 for power, logarithm,
       AGC step and output register, and power is taken before derotation.
     - ``workload`` (``FIGURE agc_latency_cycles``, at most 12) and
       ``rf_timing`` (phase sweep, both ends of the input window)
   * - R2
     - With one shift clock on all three clock ports, the core_clk and hclk
       trees arrive at about 3.2 ns and the rf_clk tree under 1.0 ns. The
       port registers of chain 0 and the FIFO storage lie 2.2 ns from the
       mean arrival, beyond the 1.5 ns allowed at 50 ns.
     - High
     - The shift SDC names the tester clock ``test_clk`` at core_clk and
       hclk and ``test_clk_rf`` at rf_clk, with the same waveform. Crossings
       between them keep their functional bounds.
     - Sign-off ``clocks`` and ``slack`` checks in the shift mode at every
       corner
   * - R3
     - A two-flop synchronizer on ``hresetn`` holds the slave in reset for two
       edges after the master releases it. A NONSEQ write issued in the first
       cycle completes with OKAY and has no effect.
     - High
     - ``hresetn`` is released synchronously to hclk, so the bus logic uses
       it directly and it is timed as an hclk input. ``core_rst_n`` keeps its
       synchronizers.
     - ``reset_ahb`` (write and read in the first cycle after release, alone
       and in mid-traffic)
   * - R4
     - ``hresetn`` falls 0.1 ns before a core_clk edge and clears the BA list
       at once. The scheduler's next-carrier register captures the change in
       its setup window and can hold a mix of old and cleared bits, so a
       wrong ARFCN is tuned. The core registers that AHB reads have the same
       hazard with ``core_rst_n``.
     - Medium
     - Registers that the other domain reads are cleared synchronously at
       their own clock's edge. The other domain sees the reset through a
       synchronizer, and a read in that window returns the old or the reset
       value.
     - ``reset_core``, ``reset_ahb`` and ``reset_min`` (each reset at every
       phase of the other clock during traffic), sign-off ``crossings``
   * - R5
     - History was addressed by BA index only. After index 5 changes from a
       carrier at RXLEV 50 to one at RXLEV 5, its average reads 44.4 after
       one period and outranks a real neighbour at 35 for two periods.
     - Medium
     - Each entry keeps a count of valid periods, cleared when the entry is
       written or the list is emptied, and averages cover valid periods only.
     - ``list`` (entry rewritten and list emptied in mid-measurement)
   * - R6
     - Derotating ``rf_i`` = -2048 at n mod 4 = 2 negates it to +2048, which
       wraps to -2048 in 12 bits. The 4,096 LSB error reaches the FCCH and
       SCH search and the channel estimate.
     - Low
     - The capture holds samples as received. Derotation is applied on read
       and widens I and Q to 13 bits.
     - ``derotation`` (-2048 on I and Q at every n mod 4, compared with the
       model)
   * - R7
     - The stage budget assumed 12 ns of logic at the slow corner. With
       0.4 ns uncertainty, 1.3 ns for the scan flop, 0.15 ns of clock derate
       and the 5% late derate on the logic, only 10.9 ns is left.
     - Medium
     - The budget is 11 ns (nine full-adder delays), and the
       add-compare-select loop and the AGC pipeline are sized from it.
     - Placed timing at ss in the flow's placement stage, sign-off ``slack``
   * - R8
     - ``clk1`` and some ``addr1`` pins of the 512x32 and 256x32 macros are
       met4 pins on the top edge. With the macros flush with the core edge in
       both rows, the ties cannot be routed and those inputs float.
     - Medium
     - The core sits 20 um inside the die on every side, and the port-1
       ties are routed in that margin.
     - Sign-off ``routing`` (no opens), the floorplan check of macro
       orientation and core margin
   * - R9
     - The limits set 76,000 planned cells, twice the 38,000 estimate, so
       the size check allows up to 114,000 synthesized cells.
     - Low
     - No change. The 38,000 figure is an estimate, and synthesis settings
       alone move the count by up to 1.8 times. The limit is a ceiling.
       The size is held to 38,000 by choosing ``SCH_TAPS`` after the first
       synthesis, and the outline is derived from the synthesized area, so
       utilization stays at 46%.
     - Cell count and chosen ``SCH_TAPS`` of the first synthesis, recorded in
       runs/ and in the README, sign-off ``size``
   * - R10
     - Software rewrites BA entry 5 while entry 5 is being measured, or
       pulses ``hresetn`` briefly. The dwell or reconfirmation in flight
       finishes and its level or SCH result is credited to the new carrier.
     - High
     - A running dwell, capture or reconfirmation is marked stale when its
       entry is written, dropped or the list emptied, or ``hresetn`` is
       asserted. A stale dwell or capture is stopped at once, and a stale
       job is discarded on completion with no history write, no count
       increase and no message. A result message already offered on the
       layer-1 stream completes, because ``l1_valid`` must not fall early.
     - ``list`` (rewrite and emptying in mid-dwell and mid-reconfirmation),
       ``reset_min`` (``hresetn`` pulse of minimum length in traffic)
   * - R11
     - The memories are single-port in use. The equalizer writes ``u_soft``
       while the decoder reads it, and RXLEV writes a capture bank while sync
       or the equalizer reads it. Without a rule, one access in the same
       cycle is lost.
     - High
     - Writes have priority and the reader waits one cycle. The writer
       does not stall.
     - The unit tests ``capture`` and ``decoder`` in ``tests/unit`` (writes
       against reads on the same bank and on ``u_soft``, compared with the
       model), and ``workload`` (eq_cycles / eq_symbols at most 1.05). The
       scheduler never runs the writer and the reader together, so no
       top-level run reaches the collision itself.
   * - R12
     - ``l1_gap`` falls while a window or capture is running. The block goes
       on tuning the radio in the paging block and writes a partial window.
     - High
     - No ``seq_strobe`` rises after the first core_clk edge that samples
       ``l1_gap`` low. The unfinished window or capture is discarded and
       retried in a later gap.
     - ``gap`` (fall in mid-window and mid-capture, no strobe after the
       stated cycle, retry)
   * - R13
     - A synchronous clear driven from a reset that asserts asynchronously
       starts at an arbitrary point of the clock cycle and can tear a value
       that the other domain is reading.
     - Medium
     - Registers that the other domain reads are cleared from a copy of the
       reset that passes two flip-flops of their clock on assertion and
       release. That delay is part of each reset's minimum length.
     - ``reset_min`` (both resets at their minimum lengths, alone and
       together, from a random start state), sign-off ``crossings``
   * - R14
     - The trellis keeps only survivor decisions, so the traceback yields
       hard bits and the decoder gets no soft values.
     - Medium
     - The forward pass stores an 8-bit reliability per symbol in the spare
       bits of the ``u_eqs`` word, and the traceback supplies the sign.
     - ``workload`` (SCH result equal to the model), ``bcch`` (type-3
       message with the Fire check passing, equal to the model)
   * - R15
     - A clkbuf_16 branch buffer at a central hub that drives 1 mm of met3 to a
       clock gate gives 0.22 ns of slew at the gate's clock pin at tt, over the
       150 ps limit. Weakening the branch buffer of an early branch to
       clkbuf_2 or clkbuf_1 on such a run gives 1.7 to 3.7 ns at ss, over the
       1.5 ns transition limit and the cell's capacitance limit.
     - High
     - The hub gave way to a spine along the band, so that a branch run
       crosses at most about 400 um of the band. An early branch is delayed
       by clkbuf_2 stages that each drive the next cell beside it, never by a
       weaker driver on a long run.
     - Run 09 (clock stage), sign-off ``clocks`` and ``electrical``
   * - R16
     - With the real spread of the branches (from about 270 um to 2,830 um
       in x once the capture read registers stand at their SRAMs), a hub at
       the centre of the span is up to 1.6 mm from a gate, and the plan's
       stages reach 3.9 to 4.0 ns at ss, against the 3.6 ns budget and the
       4.0 ns limit.
     - High
     - The spine taps each branch off the trunk segment that passes it. Gates
       are cloned into groups of fewer registers, so that the subtree below a
       gate needs fewer levels.
     - Run 09 (clock stage), own clock report on extracted parasitics
   * - R17
     - hclk is matched to core_clk by clkdlybuf4s50 cells tuned on placement
       estimates at ss alone. The cells' steps are about 0.9 ns, their delay
       scales from ss to ff unlike the core_clk path, and on extracted
       parasitics of the first layout the offset was 0.54 ns.
     - High
     - The post-route repair retunes the hclk root on extracted parasitics,
       adding a delay cell while hclk is early and stepping the last one
       through faster cells (down to clkbuf_4) while it is late. The own
       clock report checks the offset at ss, tt and ff in both modes. The
       offset is taken between the mean arrivals of the crossing registers,
       so a crossing register in an early core_clk branch still sees up to
       that branch's skew.
     - Own clock report (offset at every corner and mode)
   * - R18
     - In shift mode at ff, a scan hop from an early branch into the latest
       one has a hold slack of -0.09 to -0.15 ns with no buffer, and chains
       stitched by place hop between branches often.
     - Medium
     - Hold is repaired with ``scan_en`` free after the tree, after global
       routing and after detailed routing, so shift paths get hold buffers.
       The chains are not restitched by branch, and no lockup latch is used,
       because every chain stays within one clock tree.
     - Sign-off ``slack`` (hold, shift, ff), own hold-share check
   * - R19
     - An SRAM clock pin hung on the nearest leaf of core_clk could land on
       another unit's gated branch, so that a capture write runs while that
       gate is closed.
     - High
     - An SRAM behind a gate is hung only on a leaf of that gate or of one of
       its copies, which share its enable, and an ungated SRAM only on an
       ungated leaf. The clock stage finds the leaf by tracing from the
       macro's own clock net.
     - Gate-level runs of the bench on the final netlist (sign-off
       ``gatesim``)
   * - R20
     - The clock stage's database passed to global routing put 552 um of
       core_clk_pin_net on met2 after antenna repair, although
       ``check_antennas`` found no violation on that net and every trunk
       input had a diode. Legalizing the repair's diodes moved the pin
       buffer by 0.9 um, and the router then laid the net again without
       its clock layers. The same fault cost 0.6 ns at ss in release 1.0.
     - High
     - The global routing stage holds the pin buffers, trunk repeaters,
       tap drivers and their diodes FIRM, and the routing stages stop when
       a trunk, tap or clock pin net has more met1 and met2 than 20 um per
       pin of the net after detailed routing and each ECO round, or 40 um
       per pin after global routing, which counts pin access in whole
       routing cells.
     - Routing stages of run 12 (layer lengths in their logs)
   * - R21
     - With hclk late at the crossing and a clkbuf_2 as the last delay
       cell, the post-route repair could only swap it for a clkbuf_4,
       which is 0.023 ns slower in that place, and then stopped. One fine
       cell adds 0.16 to 0.22 ns, a wider step than the 0.15 ns window.
     - Medium
     - A late fine cell is taken out instead, and the repair prints a FAIL
       line when the offset ends beyond 0.2 ns.
     - ECO stage of run 12, own clock report (offset at every corner and
       mode)
   * - R22
     - The clock stage wrote a database whose worst register clock pin saw
       0.211 ns at ss, over the 0.20 ns goal for routing, and nothing
       stopped it.
     - Medium
     - The clock stage splits leaf nets over 0.18 ns at ss on estimates, and
       ``make cts`` stops when its report misses the latest-register,
       skew, slew or offset goal (``flow/cts_goals.tcl``).
     - Clock stage of run 12 (``[cts] clock tree meets its goals``)
   * - R23
     - The hclk and rf_clk pin nets run about 1 mm and 1.3 mm to their root
       buffers and have no diodes, and the first global route put 814 um
       of hclk_pin_net on met1 and met2.
     - Medium
     - The layer check of the routing stages covers both pin nets. Diodes
       were not added, because the nets were not found to break an
       antenna rule after repair.
     - Routing stages of run 12
   * - R24
     - The clocking section gave the rf_clk insertion as about 1.8 ns
       (1.40 to 1.55 ns at the clock stage), two to four stubs on a trunk
       node (five tap drivers on the first repeater's net) and branch runs
       of at most 300 um (up to 381 um).
     - Low
     - The section was corrected to the built tree.
     - Clock stage of run 12
   * - R25
     - The release-1.2 sign-off configuration had no ``[frozen]`` table. The
       ECO stage clears and reroutes nets that it did not change wherever
       the router stops, and the router can move neighbouring wiring and
       the clock trunks, so a moved cell, a rerouted trunk or a changed
       chain order would have passed.
     - Medium
     - The configuration keeps ports, pins, pin order, outline, placement
       and the clock tree of the release-1.1 database, with only the three
       swapped write-pointer registers excepted, and sets goals on the
       patch's size (cells added, removed, moved and resized, nets
       rerouted).
     - ``frozen`` and ``goals`` of the release-1.2 configuration
   * - R26
     - The specification still said that a register read by the other
       domain is never cleared by the asynchronous reset. With the patch,
       ``write_gray`` at 3'b011 and ``core_rst_n`` falling 0.05 ns before
       a core_clk edge C1, ``u_write_sync.stage1`` of bit 0 can keep its 1,
       so ``write_gray_core`` reads 3'b001 at C2. If ``u_core_clr.stage1``
       resolves late on the same fall, ``core_clr_n`` is still high at C2,
       ``pop`` fires and the read register loads a word that rf_clk may be
       writing. ``sample_valid`` is held low by the core reset and
       ``read_gray`` is cleared at C3, so nothing reaches RXLEV.
     - Low
     - The specification states the exception and why the core side
       tolerates it ("Resets" and "Core reset and rf_clk"), and the reasons
       of the crossings in the release-1.2 configuration say it.
     - FIFO reset test (``tests/fifo_reset``, torn bit and late first
       stages), ``reset_min``
   * - R27
     - No bench case restarted rf_clk near the release of a core reset. The
       run ``reset_rf_stopped`` restarted it 0 to 2 ns after the fall, or
       with ``+wake_after_reset`` 100 to 3000 ns after the release, and the
       bench still said that run must fail.
     - Low
     - The release-1.2 bench adds 11 minimum-length resets with rf_clk
       running, stopping in the reset, and restarting from 130 ns before
       to 1 us after the release, with full-scale samples offered before
       each release, and the comment was corrected.
     - ``reset_rf_stopped`` with ``+wake_after_reset`` (fails on release
       1.1 in nine of the eleven cases)
   * - R28
     - Release 1.1, rf_clk running: where ``u_rf_rst`` resolves the release
       one rf_clk edge later than ``u_rf_clr``, the write side takes a
       sample while the write counter is still held. ``write_gray`` steps
       to 3'b001 and the word goes to ``storage[0]``, and the next sample
       is written to the same word with the pointer unchanged, so one of
       the two is lost. The order of the others is kept.
     - Low
     - Release 1.2 holds ``write_gray`` with the write counter in the
       rf_clk reset, so both start together. Release 1.1 is frozen.
     - FIFO reset test (``make eco1-fifo-reset`` passes; ``make
       fifo-reset-1.1`` shows the 20 running-clock cases failing on
       release 1.1)
   * - R29
     - The capture banks' SRAM gates hung below the capture gate's copies, so
       their ``clk0`` passed two sdlclkp_4 cells. The trial's clock stage
       reported the latest core_clk sink at ``u_capture.u_cap1.u_mem/clk0``,
       3.971 ns at ss, 0.26 ns after the latest register and 0.03 ns under
       the 4.0 ns limit, and every other branch was delayed towards it
       (``core_clk_free_0`` from 2.249 to 3.582 ns with eight clkbuf_2
       stages). An sdlclkp_4 takes 0.49 ns at ss where the clkbuf_8 that it
       replaces takes 0.36 ns.
     - High
     - Fixed. The 512x32 wrapper has a second clock input, and the capture
       buffer gives its SRAM gate the free-running core_clk, while the
       read-data register stays on the capture gate's clock. Every select
       lies inside the capture gate's enable, so the macro sees the same
       edges.
     - Clock stage goals (latest sink, SRAM ``clk0`` included);
       ``make gate-tests`` (SRAM and capture gate tests); the clock report
       at every corner
   * - R30
     - An SRAM gate stood beside its macro but was fed from the input net of
       the nearest leaf of its branch, 144 to 277 um away, and neither the
       leaf-reach rule nor the clock-slew split read a gate's clock pin. The
       trial gave ``u_decs``'s gate 0.29 ns of slew at ss at its clock pin.
     - Medium
     - Fixed. Each SRAM gate now has a branch of its own from the trunk,
       with a clkbuf_8 beside the gate, so the gate sees a sharp edge
       (0.048 to 0.052 ns at ss at the clock stage) and no stub loads a
       register group's tree. The stage prints each gate's clock-pin slew.
     - Clock stage report; sign-off ``clocks`` (clock-pin slew at tt)
   * - R31
     - The specification put a gate's clock pin about 1.2 ns ahead of its
       registers, but its own stage table gives 0.4 + 1.15 = 1.55 ns. With
       0.42 ns of setup at the gate, 0.7 ns of clock-to-output and the 5%
       derate, an enable has (13.333 - 0.4 - 1.55 - 0.7 - 0.42 - 0.15) /
       1.05 = 9.6 ns of logic, where synthesis aims at 11 ns. The clock
       stage's goals read the select slack of the SRAM gates only.
     - Medium
     - The specification gives 1.55 ns and 9.6 ns. Every gate's enable is
       timed as a setup check at the gate by the flow's repairs and by
       sign-off at ss. A goal for every unit gate's enable at the clock
       stage was not added.
     - Sign-off ``slack`` (setup and gating checks at ss)
   * - R32
     - The specification said every enable is a function of reset
       registers. The gates that take ``core_srst_n`` or the AHB ``clear``
       read copies of the resets from flip-flops without a reset, and the
       equalizer gate also reads ``count_cycle`` and ``count_symbol``, which
       have none. At power-up these gated clocks are unknown until the
       second edge of the reset. After a reset of the minimum length every
       enable is known.
     - Low
     - The specification now says that the enables are known once each
       reset copy has passed its two flip-flops, which the minimum reset
       lengths cover.
     - Four-state simulation (``make xprop``); enable checks of the gate
       tests after every reset
   * - R33
     - The gating table ended in a placeholder, the section "Clock trees"
       still gave each SRAM a buffer of its own, and no section said that
       hclk reads gated core registers (``sch_result``, the level and rank
       tables, the performance counters).
     - Low
     - Fixed in the specification.
     - Reading of the specification against the RTL
   * - R34
     - The plan keeps the BA-count compare of the work entry as a flag that
       is loaded with the entry and cleared by a count change. A larger
       ``BA_COUNT`` then makes the running job stale, where release 2.0 and
       the design rule "Stale jobs" do so only when a smaller count drops
       the entry. With the flag in a copy of the RTL, the testbench at
       13.333 ns fails ``+test=boundaries`` and ``+test=derotation`` when
       ``BA_COUNT`` goes from 1 to 2 during a dwell ("dwell of entry 0 ended
       after 0 windows with l1_gap high"). A flag that is loaded again at the
       change is one cycle late instead. In the cycle after a write that
       drops the work entry (``count_copy`` still old), release 2.0 discards
       a ``meas_done`` of that cycle, but the flag still shows the entry, so
       ``dwell_commit`` writes a history word and loads ``gain[e]`` with
       ``meas_gain_out`` for a dropped entry. The drop clears its count and
       not its gain, so its next tune word after a later raise differs. The
       testbench passes this variant, because no run meets that cycle.
     - Medium
     - Fixed in the plan. The compare of ``work_entry`` with ``ba_count``
       stays as in release 2.0. It is a 6-bit compare on the hclk register,
       and run 26's long path is the 32-to-1 multiplexer of
       ``entry_written``, which the one-hot copy removes by itself (all
       twelve runs passed at 13.333 ns with the one-hot copy alone in the
       review's copy of the RTL).
     - The scheduler unit test's stale-job case, which drops the work
       entry in the cycle of ``meas_done`` (``tests/unit``, run ``sched``),
       and the scheduler's equivalence proof
   * - R35
     - The plan gives the equalizer's recursion more margin from a compare
       that reads the sign of the difference beside the candidate sums.
       Release 2.0's ``ncm_mlse_acs`` already works this way (two carry-save
       rows into ``split_add``, with both candidate sums formed beside
       them), so run 26's +0.407 ns on ``u_mlse.metric`` includes it and no
       planned change touches the loop. That is 0.007 ns above the grade's
       +0.4 ns rule, which the plan sets because routing and extraction take
       part of the clock stage's slack. One carry-save level would need
       ``branch1 - branch0`` registered with the branch metrics, whose path
       (``u_branch`` to ``branch[190]``, -0.027 ns) is the equalizer's
       failing one.
     - Medium
     - Stated in the plan. A plain addition in the loop is 0.12 ns slower
       (run 29), so no RTL change is planned for it. The grade's clock
       stage reports every ``u_mlse.metric`` endpoint, and if the loop falls
       under the margin the metric registers and their loads are placed as
       one group.
     - The path reports of the clock stage, which list every
       ``u_mlse.metric`` endpoint (run 30: +0.794 ns at worst; run 33:
       +0.455 ns, then -0.06 ns on the global routing estimate and at least
       +0.111 ns after the post-route ECO, so the metric registers were not
       grouped)
   * - R36
     - The plan says that IDLE with work waiting lasts one cycle. After the
       last word of a period report is handed over, the scheduler returns to
       IDLE with ``report_waiting`` high, and ``idle_ready`` stays low until
       ``rep_sent``. With ``l1_gap`` and ``running`` high, the new enable
       term then opens the job gate at every edge for as long as layer 1
       holds ``l1_ready`` low, with a pending reconfirmation too. The
       function is kept, because every register on ``job_clk`` loads only
       under its own condition.
     - Low
     - Fixed in the plan. The IDLE term of the job gate's enable takes
       ``~report_waiting``, a register that ``launch`` already requires, so
       the enable still covers every load.
     - The gate tests' edge share (job gate 111 of 107,757 edges, 0.103%)
       and the scheduler's equivalence proof
   * - R37
     - The plan computes the window gate's registered flags from the next
       values of the phase and lag counters. ``filling`` also depends on
       ``state`` and ``loaded``, and the lag term on ``state``, ``loaded``
       and ``lags_done``. A ``filling`` flag taken from the present
       ``loaded`` still reads 1 in the cycle after the 64th shift (``loaded``
       63 to 64). With a sample queued (``fifo_ready``), the gate then passes
       a 65th shift that release 2.0 does not make, and lag 0 correlates a
       window one sample late. ``lag_stop`` is already a register.
     - Low
     - Fixed in the plan. Each flag takes the next values of ``state``,
       ``loaded``, ``lags_done``, ``phase`` and ``lag``, including their
       loads at ``sync_start`` and ``pass_start``.
     - The sync equivalence proof (every register equal from a start with
       all registers at zero) and the sync gate tests
   * - R38
     - The plan says that the scan chains do not change. The grade takes 25
       core_clk flip-flops out (the read register and ``sample_valid``) and
       adds at least 32 for the one-hot copy of ``work_entry``, 18 for the
       decoder's cost differences and the new flags, so chains 2 to 7
       change length and are stitched again by placement.
     - Low
     - Fixed in the plan. The chains are stitched again by placement with
       the same rules (by clock tree, about equal lengths, none ending on a
       first synchronizer stage).
     - The scan shift simulation through every chain on the grade's
       database (``make signoff``, own checks)
   * - R39
     - The plan leaves the interface description as it is, although the
       grade changes what it states. Its section "RF and sequencer timing"
       delivers a sample at the third core_clk edge after its rf_clk edge
       (the fourth when late) and raises the gain word at the sixth edge
       after that, 9 edges after the write edge. Without the read register
       the gain word comes 8 edges after it. Its port timing table still
       gives 13.3, 12.0, 6.7, 6.0 and 5.3 ns, the 13.333 ns bound of
       ``core_rst_n`` and ``seq_*`` changing up to 8.0 ns after an edge,
       where the grade gives 6.694 ns.
     - Low
     - Stated in the plan. When the grade is built, the interface
       description takes the grade's port budgets and the delivery at the
       second core_clk edge (the third when late), with the gain word still
       at the sixth edge after it. Until then it describes release 2.0.
     - The interface description, sections Port timing and RF and
       sequencer timing
   * - R40
     - The gain-latency table of the grade rests on run 27's closed form.
       The sweep that measured it (``tests/agc_chain``) checks that the read
       register holds the last sample and that each stage follows the one
       before by one edge, so it fails on the grade's RTL, where the squares
       take the FIFO word at the pop edge. The figures at both ends of the
       input window and with a late first stage would then stand unmeasured.
     - Low
     - Stated in the plan. The sweep's chain becomes eight edges after the
       first stage's edge, with the squares' inputs checked at the pop
       edge. Run 28 found the same on the patched copy, where every run of
       the sweep failed on the read register check while the edges were
       one shorter.
     - The gain latency sweep on the chain of eight edges (12 worst and 10
       best at 11.111 ns, 11 and 9 at 13.333 ns). It fails with the read
       register put back or a third synchronizer flop.
   * - R41
     - The comment above the ``hresetn`` multicycle in the trial's
       ``func.sdc`` says that the testbench fails a release outside 1.0 to
       13.3 ns after an hclk edge. Since run 24 the testbench scales that
       window with the period, and at 11.111 ns it fails a release 12 ns
       after hclk ("outside its input window of 1.0 to 11.083 ns"), so the
       written reason of the grade's only multicycle exception is wrong.
     - Low
     - Fixed. The comment now gives the testbench's window of 1.0 ns to the
       budget, scaled with the period (11.083 ns at 11.111 ns).
     - The comment above the ``hresetn`` multicycle in the constraints
   * - R42
     - The plan counts 524 endpoints under +0.4 ns, but its groups add up to
       523. Run 26's list also has one endpoint from the equalizer into a
       top-level register (+0.160 ns), which no group names, so no planned
       change is tied to it.
     - Low
     - Fixed in the plan. The equalizer's group counts 116 endpoints and
       names the path into a performance counter, which the plain additions
       of the counters cover.
     - Runs 30 and 31 (``make paths`` with ``PATHS_LIMIT=0.4``)
