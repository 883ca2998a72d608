Interface of rsd
================

This page describes everything that can be seen at the ports and registers of ``rsd``. A testbench and a reference model can be written from it alone. The decoding rules themselves are in the specification, section Column decode. This page says what goes in and what comes out.

Ports
-----

All stream and record ports are on ``core_clk``. The AXI4-Lite slave and ``irq`` are on ``cfg_clk``. The speed grade rsd_1g25 (specification, section Speed grade rsd_1g25) has the ports and registers of the revision with the fail log, with ``core_clk`` at 1.25 GHz and ``cfg_clk`` at 625 MHz, and every figure on this page that is given in cycles holds for it unchanged. The compact derivative rsd_compact has them too, with one solver lane (section Throughput).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - control clock, 500 MHz, same source, rises on every other ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - control domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``core_clk``
     - west
     - stripe input data (descriptor or 16 page bytes)
   * - ``s_axis_tuser``
     - in
     - 8
     - ``core_clk``
     - west
     - page index on data beats, ignored on descriptors
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - west
     - last data beat of a segment
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - ``core_clk``
     - west
     - handshake
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - east
     - rebuilt page bytes, eight columns a beat
   * - ``m_axis_tuser``
     - out
     - 16
     - ``core_clk``
     - east
     - page index and segment tag
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - east
     - last beat of a rebuilt page
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - ``core_clk``
     - east
     - handshake
   * - ``rec_data``
     - out
     - 32
     - ``core_clk``
     - east
     - correction record
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1
     - ``core_clk``
     - east
     - handshake
   * - ``s_axil_*``
     - both
     - AXI4-Lite, 12-bit address, 32-bit data
     - ``cfg_clk``
     - north
     - control slave (no AxPROT)
   * - ``irq``
     - out
     - 1
     - ``cfg_clk``
     - north
     - level interrupt, from a register
   * - ``scan_en``
     - in
     - 1
     - shift mode
     - south
     - scan enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - shift mode
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift mode
     - south
     - scan chain outputs (low in the RTL, driven by the chains after layout)

Every stream port follows AXI4-Stream rules: a transfer happens on a ``core_clk`` rising edge where valid and ready are both high, and once valid is high, the payload holds until the transfer. The block's ready may fall at any time.

Stripe input
------------

A segment is one descriptor beat followed by n x 128 data beats, with ``s_axis_tlast`` on the last data beat. The first beat after reset, and the first beat after any beat with ``s_axis_tlast``, is a descriptor.

Descriptor beat
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits of ``s_axis_tdata``
     - field
     - values
   * - 5:0
     - context
     - stripe context 0 to 63
   * - 7
     - new stripe
     - 1: build and store the erasure locator for this context
   * - 13:8
     - n
     - pages in the stripe, P+1 to 32
   * - 18:16
     - P
     - parity pages, 1 to 4
   * - 30:24
     - tag
     - segment tag, returned in every record and page output beat of the segment
   * - 63:32
     - erased mask
     - bit p set: page p failed its LDPC decode and is rebuilt
   * - 6, 15:14, 23:19, 31, 127:64
     - reserved
     - ignored

``s_axis_tuser`` is ignored on a descriptor.

Data beats
~~~~~~~~~~

Each page sends 128 consecutive beats with its index in ``s_axis_tuser``. Pages may come in any order. Byte k of beat b of a page (``s_axis_tdata[8k+7:8k]``) is column 16b + k of that page, so a segment has 2,048 columns. Erased pages still send their beats. The block accepts them and ignores their contents.

Segment checks
~~~~~~~~~~~~~~

The descriptor is checked when it is accepted. The first failed check, in this order, gives the cause:

.. list-table::
   :header-rows: 1

   * - cause
     - code
     - condition
   * - bad descriptor
     - 9
     - P is 0 or above 4, n is below P+1 or above 32, or a mask bit is set at or above n
   * - too many erasures
     - 8
     - more mask bits set than P
   * - context empty
     - 6
     - new stripe is 0 and the context was not written since the core reset
   * - mask mismatch
     - 7
     - new stripe is 0 and the mask differs from the one stored for the context

A new-stripe descriptor that passes the first two checks writes the context (mask and erasure locator) and marks it valid, even if the segment later fails a framing check. One that fails them leaves the context as it was.

Data beats are then checked in order. The first failure gives the cause, unless the descriptor already failed:

.. list-table::
   :header-rows: 1

   * - cause
     - code
     - condition
   * - early tlast
     - 1
     - ``s_axis_tlast`` on any beat before the last beat of the n-th page, the descriptor included
   * - late tlast
     - 2
     - no ``s_axis_tlast`` on the last beat of the n-th page
   * - repeated page
     - 3
     - the first beat of a page carries an index already seen in this segment
   * - page out of range
     - 4
     - the first beat of a page carries an index at or above n
   * - page switch
     - 5
     - a beat inside a page carries an index other than the page's

When one beat fails several checks, the one listed first gives the cause. After a failure the block accepts and discards beats up to and including the next beat with ``s_axis_tlast``. The beat after that is a descriptor.

A failed segment gives exactly one segment record (below), no column records and no page output. It counts in ``SEG_FAILED``, sets ``LAST_FAIL`` and raises interrupt cause 2. Because the descriptor lists every erased page and is checked on its own, a failure never disturbs the segments before or after it.

Page output
-----------

For each segment that decodes, each erased page is sent as one packet of 256 beats, in ascending page order. Byte i of beat k (``m_axis_tdata[8i+7:8i]``) is the rebuilt byte of column 8k + i. ``m_axis_tlast`` is high on beat 255.

.. list-table::
   :header-rows: 1

   * - bits of ``m_axis_tuser``
     - field
   * - 4:0
     - page index
   * - 11:5
     - segment tag
   * - 15:12
     - zero

A byte of an uncorrectable column is sent as zero. A segment without erased pages sends nothing here. Segments are sent in the order they arrived.

Correction records
------------------

.. list-table::
   :header-rows: 1

   * - bits of ``rec_data``
     - field
   * - 4:0
     - page
   * - 15:5
     - column
   * - 23:16
     - value
   * - 24
     - uncorrectable
   * - 31:25
     - segment tag

There are three kinds of record:

.. list-table::
   :header-rows: 1

   * - kind
     - page
     - column
     - value
     - uncorrectable
   * - correction
     - page in error (never erased, always below n)
     - column
     - XOR to apply to the stored byte
     - 0
   * - uncorrectable column
     - 0
     - column
     - 0
     - 1
   * - failed segment
     - 0
     - 0
     - cause code (1 to 9)
     - 1

Within a segment, records come in column order, and within a column in ascending page order. A column with no residual error sends nothing. Records of one segment all come before those of the next. The tag tells the controller which segment a record belongs to, and a failed-segment record is told from an uncorrectable column by its non-zero value.

Registers
---------

Addresses are byte addresses; bits 1:0 are ignored. Every access gets an OKAY response. Unlisted addresses read zero and ignore writes. Bits that a register's row does not name read zero and ignore writes. The window 0x100 to 0x17F is reserved and reads zero. A write takes effect only on the bytes whose ``s_axil_wstrb`` bit is set.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x52534401
     - block identifier
   * - 0x004
     - ``PARAM``
     - RO
     - LANES
     - bits 1:0: number of solver lanes
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 2:0: enable of each interrupt cause
   * - 0x00C
     - ``IRQ_STATUS``
     - RO, write 1 to clear
     - 0
     - bit 0 segment done, bit 1 uncorrectable column, bit 2 segment failed
   * - 0x010
     - ``COMMAND``
     - WO, reads 0
     - 0
     - bit 0: clear the five counters and ``LAST_FAIL``
   * - 0x020
     - ``SEG_DONE``
     - RO
     - 0
     - segments decoded (failed segments not counted)
   * - 0x024
     - ``SEG_FAILED``
     - RO
     - 0
     - segments that failed a check
   * - 0x028
     - ``COL_CORRECTED``
     - RO
     - 0
     - columns with at least one correction record
   * - 0x02C
     - ``COL_UNCORRECTABLE``
     - RO
     - 0
     - uncorrectable columns
   * - 0x030
     - ``SYM_CORRECTED``
     - RO
     - 0
     - correction records
   * - 0x034
     - ``LAST_FAIL``
     - RO
     - 0
     - bits 6:0 tag and bits 11:8 cause of the last failed segment

Counters are 32 bits wide and wrap. They count each event once, also when several lanes report in the same ``core_clk`` cycle. A segment is done when all of its records and page output beats have been transferred, or when its last column has been decoded if it has neither. A failed segment is never done. It raises cause 2 alone. Interrupt cause 1 is raised by each uncorrectable column, cause 2 by each failed segment, cause 0 by each segment done. ``irq`` is high while any cause bit is set together with its enable bit. It comes from a ``cfg_clk`` register and follows a status change within three ``core_clk`` cycles.

A column's counts and cause 1, and a failed segment's count, ``LAST_FAIL`` and cause 2, are in place by the cycle in which its record is first offered on ``rec_valid``. ``SEG_DONE`` and cause 0 follow a segment's last record or page beat transfer within eight ``core_clk`` cycles, or the decode of its last column where that comes later.

Counters, ``IRQ_STATUS`` and ``LAST_FAIL`` are kept on ``core_clk``, so events in consecutive core cycles are never merged. A write to ``IRQ_STATUS`` or ``COMMAND`` reaches the core as exactly one ``core_clk`` pulse, one to three ``core_clk`` cycles after the later of its AW and W handshakes.

Fail log
~~~~~~~~

The late change (specification, section Late change) adds a fail log to the window 0x100 to 0x17F. The frozen design has no log, reads zero over the whole window and has ``ID`` 0x52534401. The revision with the log has ``ID`` 0x52534402, so firmware can tell the two apart.

A column is logged when its locator has 2L <= N (P - f) but its root search finds fewer distinct roots below n than L + f. Its records and counters are those of any uncorrectable column (section Correction records), and it also takes the next free entry of the log. Columns are logged in the order in which they leave the lanes, which is column order within a segment and segment order across segments. Up to ``LANES`` columns can be logged in one ``core_clk`` cycle. A column's entry is present no later than the cycle in which its uncorrectable-column record is first offered on ``rec_valid``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x100
     - ``FAIL_STATUS``
     - RO
     - 0
     - bits 4:0 number of entries (0 to 16), bits 15:8 columns dropped because the log was full (wraps at 256)
   * - 0x104
     - ``FAIL_RELEASE``
     - WO, reads 0
     - 0
     - bits 4:0: number of entries to release, oldest first
   * - 0x140 + 4i
     - ``FAIL_ENTRY[i]``, i = 0 to 15
     - RO
     - 0
     - the i-th oldest entry, in the format below, or zero when i is not below the number of entries

.. list-table::
   :header-rows: 1

   * - bits of an entry
     - field
   * - 4:0
     - zero
   * - 15:5
     - column
   * - 21:16
     - stripe context
   * - 24:22
     - zero
   * - 31:25
     - segment tag

Column and tag sit where a record has them, so an entry can be matched with the uncorrectable-column record of the same column. ``FAIL_ENTRY[0]`` is always the oldest entry held. A write of k to ``FAIL_RELEASE`` removes the k oldest entries, and the others move down by k, so ``FAIL_ENTRY[0]`` is then the oldest that remains. A k above the number of entries releases them all, and k = 0 does nothing. Like a ``COMMAND`` write, it reaches the core as one ``core_clk`` pulse one to three cycles after the later of its AW and W handshakes. To read the log, firmware reads ``FAIL_STATUS``, reads that number of entries and writes that number to ``FAIL_RELEASE``. Columns logged meanwhile stay in the log.

When the log holds 16 entries, a column to be logged is dropped and counted in bits 15:8 of ``FAIL_STATUS``. It is still reported by its record and counted in ``COL_UNCORRECTABLE``. The dropped count is never cleared but by a core reset, so firmware compares it with its last reading. Other addresses in the window read zero and ignore writes.

Interrupt on dropped columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only change of the compact derivative (``rsd_compact-metal``; specification, section Metal-only change) adds a fourth interrupt cause. The tape-out revision of ``rsd_compact``, like every other level with the log, keeps ``ID`` 0x52534402 and three causes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - in ``rsd_compact-metal``
   * - 0x000
     - ``ID``
     - 0x52534403
   * - 0x008
     - ``IRQ_ENABLE``
     - bits 3:0: enable of each interrupt cause
   * - 0x00C
     - ``IRQ_STATUS``
     - bit 3 set by each column that the fail log drops, cleared by writing 1 to it; bits 2:0 as above

``irq`` is high while any of the four cause bits is set together with its enable bit. Bit 3 is set on the ``core_clk`` edge that counts the drop in ``FAIL_STATUS``, so a read that sees the new dropped count sees bit 3 too. Several columns dropped in one cycle set it once. A clear of bit 3 and a drop in the same ``core_clk`` cycle leave the bit set, as for every cause (section Where requests meet). A core reset clears the bit, and a configuration reset clears its enable.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a counter clear and an event in the same ``core_clk`` cycle
     - the counter holds the events of that cycle only
   * - a status clear and the same cause in the same ``core_clk`` cycle
     - the bit stays set
   * - a read of a counter while it changes
     - the value before or after the change; the order is free
   * - a read whose AR handshake falls on the ``cfg_clk`` edge of the later of a write's AW and W handshakes, to the same register
     - the read returns the value before the write
   * - a write on AW and W in different cycles
     - accepted; the response follows the later of the two
   * - a new-stripe descriptor that rewrites a context while an older segment of that context is still decoded
     - the older segment decodes with its own copy of mask and locator, taken when it was ingested; the order is free
   * - a register read while the core domain is in reset
     - core registers read their reset values (zero)
   * - a column logged and a read of ``FAIL_STATUS`` or of an entry, in the same ``core_clk`` cycle
     - the read returns the log before or after that cycle, never a part of an entry; every entry below the number that a read of ``FAIL_STATUS`` returned reads its full value until it is released
   * - a release and a column logged in the same ``core_clk`` cycle
     - both take effect: the k oldest entries go and the new column takes the first free entry after the others
   * - a read of the log whose AR handshake falls on the ``cfg_clk`` edge of the later of a ``FAIL_RELEASE`` write's AW and W handshakes
     - the read returns the log before the release
   * - a column to be logged while the log holds 16 entries, also in the cycle of a release
     - the release takes effect first, so a column is dropped only if the log is still full after it; otherwise the dropped count goes up by one for each column, and the entries stay as they are
   * - a write whose AW and W handshakes have completed when ``cfg_rst_n`` falls
     - it may still take effect (a ``COMMAND`` or ``FAIL_RELEASE`` pulse can reach the core) while its B response is dropped

The slave takes one write and one read at a time.

Clocks and resets
-----------------

``cfg_clk`` comes from the same source as ``core_clk`` at half its rate, and its rising edges fall on every other ``core_clk`` rising edge. Paths between the two clocks are timed as synchronous paths.

Each reset input is sampled by a two-flop synchronizer in its own domain, on both edges. A domain's registers take their reset values at the third rising edge of its clock after the input falls, and run again from the third rising edge after the input rises. The input must stay low for at least four cycles of its own clock: four ``core_clk`` cycles for ``core_rst_n``, four ``cfg_clk`` cycles for ``cfg_rst_n``. The two resets may come in any order and may overlap.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``core_rst_n`` alone
     - Every core register is reset: segments in flight, the syndrome banks, the record queue, the counters, ``IRQ_STATUS``, ``LAST_FAIL``, the fail log and the context valid bits. Nothing more of the segments in flight is sent, so a page packet can end without ``m_axis_tlast``. ``s_axis_tready``, ``m_axis_tvalid`` and ``rec_valid`` are low from the third ``core_clk`` edge after the input falls until the domain runs again. The first beat accepted afterwards is a descriptor. ``IRQ_ENABLE`` keeps its value.
   * - ``cfg_rst_n`` alone
     - The AXI4-Lite slave drops any transfer in progress, ``IRQ_ENABLE`` clears and ``irq`` falls. All ``s_axil_`` ready and valid outputs are low from the third ``cfg_clk`` edge after the input falls until the domain runs again. Decoding goes on and the fail log keeps its entries and goes on filling. No command from a write accepted after the reset is sampled reaches the core (see section Where requests meet for a write caught at the reset).
   * - both
     - Both of the above.

A transfer can be taken on the third rising edge after the input rises, the first on which the domain runs. A transfer accepted before the domain's registers are reset is lost with the rest of its segment.

Throughput
----------

The block accepts one 32-page segment every 4,097 ``core_clk`` cycles (the descriptor and 4,096 data beats) while the page output and record port take every beat offered. Holding ``m_axis_tready`` or ``rec_ready`` low stalls decoding, and in the end ``s_axis_tready``. The specification, section Throughput, defines the figures that the testbench measures.

The compact derivative ``rsd_compact`` (specification, section Compact derivative rsd_compact) has these ports and registers with one solver lane, so bits 1:0 of ``PARAM`` read 1. It accepts segments at the same rate, but decodes a segment's 2,048 columns one a cycle: its page output and records start about 2,060 cycles after the solver takes the segment's bank, against about 695 with three lanes. Every other figure on this page holds for it unchanged.
