Palakkad-NCM interface
======================

You connect the block to the modem through five interfaces. The RF
transceiver sends samples on the east edge with a clock of its own, and the
block drives the RF sequencer's gain and tune words back on the same edge. On
the west edge, software reaches the registers over AHB-Lite, and the layer-1
controller receives results on a valid/ready stream, grants frame gaps and
takes the interrupt. This description is that of release 3.0, the 90 MHz
grade, and the section Operation at 75 MHz says where a part that runs in a
75 MHz modem differs. The internal pipelines and the floorplan are described
in the specification.

Ports
-----

Every port name begins with the prefix of its interface. No other port begins
with ``h``, ``l1_``, ``rf_`` or ``seq_``.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - 90 MHz core clock (11.111 ns) from the modem PLL
   * - ``hclk``
     - in
     - 1
     - 45 MHz bus clock (22.222 ns) from the same PLL, rising edges aligned
       with every second core_clk edge
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, asserted asynchronously and released
       synchronously to hclk

AHB-Lite slave (west, hclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``hsel``
     - in
     - 1
     - Slave select
   * - ``haddr``
     - in
     - 12
     - Byte address
   * - ``htrans``
     - in
     - 2
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - Write when high
   * - ``hsize``
     - in
     - 3
     - Transfer size, only 2 (32 bits) is accepted
   * - ``hburst``
     - in
     - 3
     - Ignored
   * - ``hprot``
     - in
     - 4
     - Ignored
   * - ``hmastlock``
     - in
     - 1
     - Ignored
   * - ``hready``
     - in
     - 1
     - Previous transfer complete
   * - ``hwdata``
     - in
     - 32
     - Write data
   * - ``hreadyout``
     - out
     - 1
     - Transfer complete
   * - ``hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - Read data

Layer-1 stream and interrupt (west, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``l1_data``
     - out
     - 32
     - Message word
   * - ``l1_valid``
     - out
     - 1
     - ``l1_data`` and ``l1_last`` are valid
   * - ``l1_last``
     - out
     - 1
     - Last word of a message
   * - ``l1_ready``
     - in
     - 1
     - The controller takes the word
   * - ``l1_gap``
     - in
     - 1
     - High while the radio is free for measurement
   * - ``l1_irq``
     - out
     - 1
     - Interrupt, active high, level

RF samples (east, rf_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``rf_clk``
     - in
     - 1
     - 26 MHz clock forwarded with the samples, asynchronous to core_clk
   * - ``rf_i``
     - in
     - 12
     - In-phase sample, two's complement
   * - ``rf_q``
     - in
     - 12
     - Quadrature sample, two's complement
   * - ``rf_valid``
     - in
     - 1
     - A new sample is on ``rf_i`` and ``rf_q``

RF sequencer (east, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``seq_gain``
     - out
     - 6
     - Receiver gain code, 0 to 63 in 2 dB steps
   * - ``seq_arfcn``
     - out
     - 10
     - Carrier to tune
   * - ``seq_strobe``
     - out
     - 1
     - One-cycle pulse, the sequencer takes ``seq_gain`` and ``seq_arfcn``

Test (west, south end)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - 0 in functional mode, 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     - Scan enable, opens the clock gates
   * - ``scan_in``
     - in
     - 8
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - Chain outputs

Port timing
~~~~~~~~~~~

Delays count from the mean clock arrival at the registers, except the RF
samples, which count from rf_clk at its pin because the clock is forwarded
with them. Inputs are driven by sky130_fd_sc_hd__buf_4 and clocks by
sky130_fd_sc_hd__clkbuf_8, and each output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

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
   * - AHB-Lite, ``hresetn``
     - hclk
     - 1.0, 11.083
     - 0.0, 10.0
   * - ``l1_*``, and the test ports in functional mode
     - core_clk
     - 1.0, 5.583
     - 0.0, 5.0
   * - ``core_rst_n``
     - asynchronous
     - bounded to 11.111
     -
   * - Test ports, shift mode
     - test_clk
     - 1.0, 20.0
     - 0.0, 20.0

The ``seq_*`` outputs therefore change between 1.0 ns and 6.694 ns after a
core_clk edge, which gives the sequencer 4.417 ns of setup and 1.0 ns of
hold.

Operation at 75 MHz
~~~~~~~~~~~~~~~~~~~

A part of this grade can also run in a 75 MHz modem, with core_clk at
13.333 ns and hclk at 26.666 ns. It then meets the budgets of release 2.0,
which give the block more time than the budgets above.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Ports at 75 MHz
     - Clock
     - Input delay min, max (ns)
     - Output delay min, max (ns)
   * - ``seq_*``
     - core_clk
     -
     - -1.0, 5.3
   * - AHB-Lite, ``hresetn``
     - hclk
     - 1.0, 13.3
     - 0.0, 12.0
   * - ``l1_*``, and the test ports in functional mode
     - core_clk
     - 1.0, 6.7
     - 0.0, 6.0
   * - ``core_rst_n``
     - asynchronous
     - bounded to 13.333
     -

The RF sample budget and the shift-mode budgets are the same at both
periods. The ``seq_*`` outputs change between 1.0 ns and 8.0 ns after a
core_clk edge, which gives the sequencer 5.3 ns of setup. The gain word
leaves at most 11 core cycles after the window's last sample at the pins,
where it takes up to 12 at 90 MHz (section RF and sequencer timing). The
minimum reset lengths in ns and hclk cycles are the same, so 160 ns is 12
core_clk cycles and 4 hclk cycles are 106.7 ns. Every other cycle count
that this description gives holds at both periods.

Registers
---------

Transfers
~~~~~~~~~

The slave follows the AMBA 3 AHB-Lite Protocol Specification (ARM IHI
0033A). Its ERROR response is the two-cycle response of the chapter Slave
Response Signaling, and ``hresetn`` is asserted asynchronously and released
after a rising edge of hclk, as the chapter Clock and Reset requires. The
minimum reset length that chapter asks each slave to state is 4 hclk cycles
(section Resets during transfers).

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high, and IDLE and BUSY transfers get a zero-wait OKAY. Bursts are served as
a sequence of single transfers, and ``hburst``, ``hprot`` and ``hmastlock``
are ignored. A register is written at the hclk edge that ends the data phase.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Response
   * - Read or write of an hclk register
     - OKAY, no wait state
   * - Read of a core-side register
     - OKAY after one wait state
   * - Write to a read-only or unmapped address
     - OKAY, no wait state, no effect
   * - Read of an unmapped address
     - OKAY, no wait state, data 0
   * - ``hsize`` other than 2 (32 bits)
     - Two-cycle ERROR, no effect
   * - Any transfer to a core-side address, or a write to BCCH_CMD, while
       the core is in reset
     - Two-cycle ERROR, no effect

In a two-cycle ERROR, ``hresp`` is high in both cycles and ``hreadyout`` is
low in the first. The wait state of a core-side read is there because the
slave holds the core word for one hclk cycle before it drives ``hrdata``.
Each read returns one whole register value, old or new, and not a mix of
the two.

Register map
~~~~~~~~~~~~

Registers marked core are kept in the core_clk domain. Fields not listed read
as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 9 12 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] run, [1] reconf
   * - 0x004
     - BA_COUNT
     - RW
     - 0
     - [5:0] entries in use, 0 to 32. A larger value is stored as 32.
   * - 0x008
     - MEAS_CFG
     - RW
     - 0x00200510
     - [7:0] settle samples, [9:8] window code, [11:10] windows per dwell
       minus one, [21:16] initial gain
   * - 0x00C
     - AGC_CFG
     - RW
     - 0x00002EC8
     - [7:0] AGC target in quarter-dB, [15:8] RXLEV offset, signed
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] period, [1] reconfirmation, [2] BCCH, [3] BCCH command dropped
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits as IRQ_STATUS
   * - 0x018
     - BCCH_CMD
     - RW
     - 0
     - [4:0] entry, [7:5] TSC, [20:8] offset. [31] reads busy.
   * - 0x01C
     - ID
     - RO
     - 0x4E434D01
     -
   * - 0x020
     - CONFIG
     - RO
     - ``SCH_TAPS``
     - [7:0] SCH taps per cycle
   * - 0x100 + 4e
     - BA_ENTRY[e]
     - RW
     - 0
     - [9:0] ARFCN of entry e (0 to 31)
   * - 0x200 + 4e
     - LEVEL[e]
     - RO, core
     - 0
     - [5:0] average RXLEV, [11:8] valid-period count
   * - 0x280 + 4r
     - RANK[r]
     - RO, core
     - 0
     - [31] valid, [20:16] BA index, [5:0] average RXLEV, for rank r (0 to
       5). When [31] is 0, the other fields are free.
   * - 0x2A0
     - STATUS
     - RO, core
     - 0
     - [0] running, [1] ``l1_gap`` as registered, [2] reconfirmation
       pending or running, [15:8] periods completed, modulo 256. A
       reconfirmation that is discarded keeps [2] set until its running step
       ends.
   * - 0x2A4
     - SCH_RESULT0
     - RO, core
     - 0
     - [31] valid, [30] parity ok, [29:24] BSIC, [18:0] reduced frame number
   * - 0x2A8
     - SCH_RESULT1
     - RO, core
     - 0
     - [26:16] ``sch_pos``, [15:0] frequency offset
   * - 0x2AC
     - PERF_SCH_CYCLES
     - RO, core
     - 0
     - Cycles of the last SCH search
   * - 0x2B0
     - PERF_EQ_CYCLES
     - RO, core
     - 0
     - Trellis cycles since reset
   * - 0x2B4
     - PERF_EQ_SYMBOLS
     - RO, core
     - 0
     - Trellis symbols since reset

``STATUS[0]`` is high while ``CTRL.run`` is set and the list is not empty.
SCH_RESULT holds the last reconfirmation that sent a type-2 message.

Configuration
~~~~~~~~~~~~~

With the reset values, a dwell discards 16 samples after each strobe,
measures two windows of 64 samples and starts a new entry at gain 32. The AGC
target is 200 quarter-dB (50 dB) and the RXLEV offset is 46. The formulas are
given in the specification (dB conversion, AGC and RXLEV). A dwell takes the
``MEAS_CFG`` and ``AGC_CFG`` settings when it starts, so a change applies from
the next dwell. The initial gain is loaded into an entry when the entry is
written or the list is emptied, so you should write ``MEAS_CFG`` before the BA
list.

Writing BA_ENTRY[e] replaces the carrier of entry e. Its valid-period count
returns to 0, its gain to the initial gain, and a job on that entry in
progress is discarded. Writing 0 to BA_COUNT empties the list, with the same
effect on every entry. Lowering BA_COUNT drops the entries at and above the
new count and clears their counts.

Interrupts
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Event
   * - 0
     - A period ended. The LEVEL and RANK registers hold its results and the
       report is queued.
   * - 1
     - A reconfirmation ended, and its type-2 or type-4 message has been
       accepted on the layer-1 stream.
   * - 2
     - A BCCH block has been sent.
   * - 3
     - A BCCH command was dropped. It was written while another was busy,
       its entry lay outside the list, or while it ran its entry was written
       or dropped or BA_COUNT emptied the list.

A status bit is set when its event arrives and cleared when you write 1 to
it. A bit set in the same cycle as your clear stays set. ``l1_irq`` is the
core_clk register of the OR of IRQ_STATUS and IRQ_ENABLE, bit by bit, and it
follows a change of either register at the next core_clk edge. Events are
lost while the core is in reset or ``hresetn`` is low.

BCCH command
~~~~~~~~~~~~

Writing BCCH_CMD asks for one BCCH block from the carrier of BA entry [4:0]
with training sequence [7:5]. The offset [20:8] counts samples from the first
sample after the capture's AGC window and settle period to the first sample
of burst 0. Bursts 1 to 3 follow at steps of 1,250 samples (one TDMA frame).
BCCH_CMD[31] reads 1 from your write until the block's message has been sent
or the command has been dropped. The other fields read back as last written.

A command is served between dwells, after a pending reconfirmation and ahead
of the next dwell, whether or not ``CTRL.run`` is set. Its entry must lie
inside the list when it starts. A command whose entry lies outside the list
when the scheduler reaches it between jobs is dropped at once, also while
``l1_gap`` is low or a report waits. A BCCH capture needs one gap of
2 ``cfg_settle`` + W + offset + 3,898 samples (about 15 ms at the real rate).
A command whose capture never fits holds off the dwells until you write its
entry.

Layer-1 stream
--------------

Handshake
~~~~~~~~~

A word moves at a core_clk edge where ``l1_valid`` and ``l1_ready`` are both
high. Once ``l1_valid`` is high, ``l1_data`` and ``l1_last`` stay unchanged
until the word moves, and a message whose header has been offered completes
unless the core is reset. A decoder result whose job becomes stale before its
header is offered is dropped. One whose header is already offered still goes
out, and you can recognize it by its BA index and ARFCN, which no longer
match the list. It sets neither IRQ_STATUS[1] nor IRQ_STATUS[2] and leaves
SCH_RESULT unchanged. A type-4 report whose reconfirmation becomes stale while
it waits also goes out and sets no IRQ_STATUS bit.

A message is a header word followed by N words, and ``l1_last`` is high on its
last word. Words of two messages do not interleave. When a decoder result and
a scheduler report are both waiting, the decoder result goes first.
``l1_ready`` may stay low for as long as you need. The block keeps its
results until they are taken, and it starts no further job while a message
of its own waits. Holding ``l1_ready`` low therefore stops the measurements.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [31:28]
     - Type (1 to 4)
   * - [27:24]
     - N, the number of words that follow
   * - [23:0]
     - By type

Unused bits of all words are 0.

Type 1, period report
~~~~~~~~~~~~~~~~~~~~~

The scheduler sends one at the end of every period, with N = 6. The header
holds the period number in [23:16], 0 for the first period after reset and
counting modulo 256. Words 1 to 6 give ranks 0 to 5, and the word of an empty
rank is 0.

.. list-table::
   :header-rows: 1

   * - Bits of word r + 1
     - Content
   * - [31]
     - Valid
   * - [28:24]
     - BA index
   * - [21:12]
     - ARFCN
   * - [11:8]
     - Valid-period count
   * - [5:0]
     - Average RXLEV

Type 2, SCH result
~~~~~~~~~~~~~~~~~~

The decoder sends one for every reconfirmation that found FCCH and SCH, with
N = 2.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - Header
     - [23]
     - Parity ok
   * - Header
     - [20:16]
     - BA index
   * - Header
     - [9:0]
     - ARFCN
   * - 1
     - [24:19]
     - BSIC
   * - 1
     - [18:0]
     - Reduced frame number {T1, T2, T3'}
   * - 2
     - [26:16]
     - ``sch_pos``
   * - 2
     - [15:0]
     - Frequency offset

Type 3, BCCH block
~~~~~~~~~~~~~~~~~~

The decoder sends one for every BCCH command that was served, with N = 6. The
header holds the Fire check result in [23], the BA index in [20:16] and the
ARFCN in [9:0]. Words 1 to 6 hold the data bits d(0) to d(183), most
significant bit first, so that d(32m) is in bit 31 of word m + 1. Word 6 holds
d(160) to d(183) in [31:8].

Type 4, reconfirmation failure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler sends one with N = 0 when the search of a reconfirmation finds
no FCCH (reason 1) or finds the FCCH but no SCH (reason 2). The header holds
the reason in [23:22], the BA index in [20:16] and the ARFCN in [9:0]. Reason
3 is reserved. A reconfirmation that is stopped by a list change sends no
message.

RF and sequencer timing
-----------------------

``rf_i``, ``rf_q`` and ``rf_valid`` are sampled at the rising edge of
``rf_clk``. The transceiver sends one sample every 96 rf_clk cycles
(270.833 kS/s), and the block also accepts one sample in every 4 rf_clk
cycles. A sample is delivered to the core side at the second core_clk edge
after the rf_clk edge that takes it, or at the third when the first
synchronizer stage resolves late, and the block takes it at the next edge.
Samples that no dwell or capture needs are dropped.

A dwell starts with a tune word. ``seq_strobe`` is high for one core_clk
cycle, with ``seq_arfcn`` set to the carrier and ``seq_gain`` to the entry's
gain. The dwell counts the samples delivered at or after the edge at which
this strobe rises. The first ``cfg_settle`` samples are discarded, and the
next W form the window. The gain word, a further strobe with the same ARFCN
and the new gain, rises at the sixth core_clk edge after the window's last
sample was delivered. At 11.111 ns this is at most 12 core cycles after that
sample reached the pins. A level dwell sends one gain word after each of its
windows, and a capture sends one after its AGC window. Between strobes
``seq_gain`` and ``seq_arfcn`` hold their last values.

The layer-1 controller lends the radio to the block through ``l1_gap``. A
dwell or capture starts only while the registered copy of ``l1_gap`` is
high. If edge
E is the first core_clk edge that samples ``l1_gap`` low, ``seq_strobe`` can
still be high in the cycle that follows E, and it stays low from the next
edge on. A level dwell whose last gain word rises at E keeps its result. A
capture whose last sample is taken at E or later is discarded. The
unfinished window or capture is discarded, and the entry or job is started
again in a later gap.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - An AHB write to BA_ENTRY[e] while the scheduler reads that entry
     - The scheduler reads either the old or the new ARFCN, not a mix,
       because the two clocks are synchronous and the path is timed. The
       order is free. If a dwell on entry e has started, it is stopped and
       discarded, and entry e is measured again with the new carrier before
       the period moves on. No strobe rises after the first core_clk edge
       that follows the end of the write's data phase.
   * - An AHB write to BA_COUNT while a dwell runs
     - If the new count drops the running entry or empties the list, the
       dwell is stopped and discarded. Otherwise it completes normally.
   * - A BA_ENTRY or BA_COUNT write, or ``hresetn``, during the averaging
       pass
     - The pass reads the entries that it has not yet visited after the
       change and the others before it, completes and sends its report.
   * - An AHB read of LEVEL, RANK, STATUS, SCH_RESULT or a counter while the
       core updates it
     - The read returns the whole old or the whole new value. Two reads are
       not atomic together. LEVEL registers change one entry at a time during
       the averaging pass and RANK registers at its end. Read them after
       the period interrupt and before the next period ends.
   * - An RXLEV capture write and a sync or equalizer read in the same bank
       and cycle
     - The write goes first. The read is not granted and the reader retries
       in the next cycle. Because the scheduler does not run a capture and a
       search at the same time, this does not happen in normal operation.
   * - A sync read and an equalizer read in the same bank and cycle
     - Sync is granted, and the equalizer retries in the next cycle.
   * - An equalizer write and a decoder read of ``u_soft`` in the same cycle
     - The write goes first and the decoder read waits one cycle. Decoder
       jobs use the two soft blocks in turn, and because the scheduler does
       not run the equalizer while the decoder reads, this does not happen in
       normal operation.
   * - A result ready while ``l1_ready`` is low
     - ``l1_valid`` stays high with the word unchanged, nothing is lost, and
       the scheduler waits.
   * - A BCCH command written while another is busy
     - The new command is dropped and IRQ_STATUS[3] is set. The fields
       written are kept in BCCH_CMD but not used.
   * - ``l1_gap`` falls during a dwell or capture
     - No further strobe, the partial result is discarded, and the work is
       retried in a later gap.
   * - Software clears an IRQ_STATUS bit as its event arrives
     - The bit stays set.

Resets during transfers
-----------------------

You must hold ``core_rst_n`` low for at least 160 ns, which is 15 core_clk
cycles at 11.111 ns, and ``hresetn`` low for at least 4 hclk cycles
(88.9 ns at 22.222 ns). The specification (Resets) derives both from the
chains that each reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``core_rst_n`` asserted during a layer-1 message
     - ``l1_valid`` falls at once and the rest of the message is lost. The
       controller must discard a message that ends without ``l1_last``.
   * - ``core_rst_n`` asserted during a dwell or capture
     - ``seq_gain``, ``seq_arfcn`` and ``seq_strobe`` fall to 0 at once.
       Samples are dropped while the core is in reset and at the first two
       rf_clk edges after the release.
   * - ``rf_clk`` runs, stops or restarts while ``core_rst_n`` is low, or
       restarts after it rises
     - The sample FIFO is empty at the release. Samples at
       the first two rf_clk edges after the later of the release and the
       restart are dropped (one more or fewer where the release meets a
       synchronizer's setup window). The first sample delivered to the core
       side is one taken after the release. Release 1.1 needs
       ``core_rst_n`` low until 160 ns after rf_clk restarts.
   * - ``core_rst_n`` asserted during an AHB transfer to a core-side register
       or a write to BCCH_CMD
     - A read returns the old value or the reset value, and once the slave
       has seen the reset, a new transfer gets ERROR. A BCCH command written
       before then is lost with the core. Other transfers to hclk registers
       go on normally.
   * - AHB transfer in the first hclk cycles after ``core_rst_n`` rises
     - A core-side register, and a write to BCCH_CMD, answers ERROR until the
       slave has seen the release, two hclk edges after it, and then its
       reset value.
   * - ``hresetn`` asserted during an AHB transfer
     - The transfer is abandoned. A write whose data phase has not ended has
       no effect, and the slave shows ``hreadyout`` high and OKAY while in
       reset.
   * - ``hresetn`` asserted during a dwell or job
     - The dwell or capture stops at once, a running job is discarded, and
       the scheduler idles until software restarts it. A BCCH command that
       is pending or running is discarded without an event, and BCCH_CMD
       reads 0. A layer-1 message whose header has been offered completes.
   * - AHB transfer in the first hclk cycle after ``hresetn`` rises
     - It is accepted and takes effect.
   * - Both resets together
     - Each side behaves as for its reset alone, and the order of release is
       free.
