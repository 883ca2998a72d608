Specification of rsd
====================

``rsd`` rebuilds the pages of an SSD stripe whose LDPC decode failed and corrects the byte errors that LDPC left in the other pages. Each byte column of a stripe, one byte from each of up to 32 NAND pages, is a Reed-Solomon codeword over GF(2^8) with up to four parity symbols. The block takes a stripe segment on a 128-bit AXI4-Stream, accumulates four syndromes per column in SRAM, solves each column in one of ``LANES`` solver lanes, and sends the rebuilt pages on a 64-bit AXI4-Stream and the residual corrections as 32-bit records. The controller carries one instance, shared by its 16 NAND channels.

It is one flat block in ASAP7 at 1.0 GHz with about 58,000 placed cells (48,000 were estimated) and 21 SRAM macros. What is seen at the ports and registers is in the interface description. This page covers how the block works inside, and the sizes and margins behind the layout.

Code convention
---------------

The field is GF(2^8) with polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and primitive element α = 0x02. Page p is code position p with locator α^p. The syndromes of a column with received bytes r_p are

   S_j = Σ_p r_p α^(jp),   j = 1..4.

The generator has roots α^1 to α^P, so a clean column has S_1 = ... = S_P = 0. The block always computes four syndromes and ignores those beyond P. Which pages hold parity is up to the controller.

An erased page still arrives, carrying whatever LDPC left. Ingest accepts its beats and multiplies them by zero, so each erased byte counts as a received zero and its error value is the rebuilt byte itself. A column is decodable when 2e + f <= P, with f erased pages and e residual errors in the other pages.

Column decode
-------------

For each column the lane is given S_1..S_4, the segment's n, P, f, erased mask and erasure locator Λ(x) = Π (1 + α^p x) over the erased pages.

1. Forney syndromes. With S(x) = S_1 + S_2 x + S_3 x^2 + S_4 x^3, T(x) = S(x) Λ(x) mod x^4. The first f coefficients carry the erasures, so the error locator is found from Ξ_j = T_(f+j-1), j = 1..N, with N = P - f.
2. Error locator. σ(x) and its recurrence length L are what the Berlekamp-Massey algorithm gives on Ξ_1..Ξ_N. The column is uncorrectable when 2L > N or when σ_L = 0.
3. Errata locator Ψ(x) = σ(x) Λ(x) and evaluator Ω(x) = S(x) Ψ(x) mod x^P.
4. Root search. Position p is a root when p < n and Ψ(α^-p) = 0. Positions at n and above are never roots, so no correction names a page that the stripe does not have.
5. Error value at a root: Ω(α^-p) / Ψ'(α^-p). A root where Ψ' vanishes makes the column uncorrectable.
6. A root at an erased page gives that page's rebuilt byte. A root at any other page gives a correction record.

The check on σ_L matters. Take P = 2, f = 0, with error 0x04 in page 0 and 0x01 in page 1. Then S_1 = 0x06 and S_2 = 0x00, Berlekamp-Massey gives L = 1 and σ = 1, and σ has no root. Without the check the column would pass as clean, although its non-zero syndrome proves it bad.

The lane does not run Berlekamp-Massey step by step. For e <= 2 it uses the closed form below, and the lane bench compares it with the textbook algorithm.

.. list-table::
   :header-rows: 1

   * - N
     - correctable outcome
     - everything else
   * - 0
     - L = 0, σ = 1
     -
   * - 1
     - Ξ_1 = 0: L = 0
     - uncorrectable
   * - 2
     - all zero: L = 0. Ξ_1 ≠ 0 and σ_1 = Ξ_2/Ξ_1 ≠ 0: L = 1
     - uncorrectable
   * - 3
     - all zero: L = 0. Ξ_1 ≠ 0, σ_1 = Ξ_2/Ξ_1 ≠ 0 and Ξ_3 = σ_1 Ξ_2: L = 1
     - uncorrectable
   * - 4
     - all zero: L = 0. The single-error case as for N = 3 with also Ξ_4 = σ_1 Ξ_3: L = 1. Otherwise with D = Ξ_2² + Ξ_1 Ξ_3 ≠ 0: L = 2, σ_1 = (Ξ_2 Ξ_3 + Ξ_1 Ξ_4)/D, σ_2 = (Ξ_2 Ξ_4 + Ξ_3²)/D, and σ_2 ≠ 0
     - uncorrectable

The number of roots found is not compared with the degree of Ψ in the frozen design. A column whose σ has fewer roots below n than L is corrected at the roots found. The late change adds that comparison against deg Ψ = L + f (section Late change).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingest
     - ``rsd_ingest``
     - input skid buffer, descriptor and framing checks, page sequencing, α^(jp) coefficients, bank hand-over
   * - syndrome accumulator
     - ``rsd_accum``, 8 x ``rsd_accum_slice``
     - 16 byte lanes x 4 syndromes: 64 GF multipliers, XOR with the macro read, write back
   * - syndrome memory
     - ``rsd_synd_mem``
     - two banks of eight 128x64 two-port macros, clock gated per idle bank
   * - erasure-locator unit
     - ``rsd_erasure``
     - Λ(x) per new stripe, 64-entry context memory, context valid bits
   * - solver front
     - ``rsd_solver``
     - bank read, two segment-parameter copies, ``LANES`` columns a cycle, pipeline stall
   * - solver lane
     - ``rsd_lane`` x ``LANES``
     - column decode as above
   * - reconstruction buffer
     - ``rsd_recon``
     - staging register per erased page, four 256x64 single-port macros, drain to ``m_axis``
   * - records
     - ``rsd_records``
     - record queue, ``rec_`` output, stall to the solver
   * - status
     - ``rsd_status``
     - counters, interrupt causes and last failure on ``core_clk``
   * - control
     - ``rsd_regs``
     - AXI4-Lite slave and interrupt enable on ``cfg_clk``
   * - wrappers
     - ``rsd_tp_ram_128x64``, ``rsd_tp_ram_64x64``, ``rsd_sp_ram_256x64``, ``rsd_clock_gate``, ``rsd_reset_sync``
     - macros, clock gate, reset synchronizer

Data flow
---------

Ingest checks the descriptor, picks the next syndrome bank and copies n, P, the mask and the tag into that bank's descriptor register. For a new stripe the erasure-locator unit builds Λ and stores mask and Λ in the context memory. For a later segment of the same stripe it reads them back, and a differing mask fails the segment. Λ lands in the bank's descriptor register long before the segment ends, so the decode never reads the context memory, and a context can be rewritten while an older segment of it is still decoded.

Each data beat carries 16 bytes of one page. Slice m of the accumulator takes byte lanes 2m and 2m+1, which are the two columns of word m at the beat's address, so a slice talks only to its own two macros (one per bank). The slice is a four-stage pipeline: input register, multiply by the page's four coefficients α^p, α^2p, α^3p, α^4p, XOR with the macro read of the same address, write back. Beat b of a page addresses word b, so an address comes back only after 128 beats and the read-modify-write needs no forwarding. A good segment's first page writes every word of the bank, so that page writes its products without reading. That clears the bank without a separate pass and keeps old contents out of the result. A segment that stops short fails its framing checks and is never decoded, so the words it left unwritten are never read.

When the last write of a segment has landed, the bank is handed to the solver. The solver takes banks strictly in arrival order. It copies the bank's descriptor into one of two parameter copies, chosen by a segment bit that travels with every column, and releases the bank once all 2,048 columns are read. A copy is only reloaded when no column that uses it is left in the lanes, the staging registers or the record queue. Without the second copy, back-to-back segments with few pages let a new descriptor overwrite n, P and Λ while the previous segment's last columns were still in the lanes.

The lanes hand their results to the reconstruction buffer and the record queue in the same cycle. Rebuilt bytes collect in a 64-bit staging register per erased page, eight columns to a word, and are written to that page's single-port macro. When a segment's last column has been written, the drain reads each erased page's 256 words and sends them on ``m_axis``, with its own copy of mask and tag. Records go into a queue of per-cycle groups, and a serializer sends one record a cycle. Each parameter copy counts its segment's records that are queued and not yet transferred, so a segment's records are done once its last column has left the lanes and its count is zero, whatever records of an earlier segment or a failed segment's record wait ahead of them on a stalled ``rec_`` port.

Back-pressure on ``m_axis`` or ``rec_`` stalls the whole solver pipeline, one clock gate per stage group. The banks then stay full, and in the end ingest holds ``s_axis_tready`` low at the next descriptor.

Timeline and throughput
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - ingest of a 32-page segment
     - 4,096 data beats plus the descriptor beat
   * - decode
     - 2,048 / ``LANES``, plus the column latency
   * - drain
     - 256 beats for each erased page, 1,024 at most

Segment k is decoded and drained while segment k+1 is ingested into the other bank. With one lane, decode and drain take 2,048 + 12 + 1,024 = 3,084 cycles, inside the 4,097 of the next ingest, and the 17 cycles that the plan allowed for the pipeline would still fit (3,089). Decode of a segment with erased pages waits while the drain of the previous one is still reading the single-port macros. Otherwise its columns follow the previous segment's with no bubble.

The worst case for records is two residual errors in every column (f = 0, P = 4). That is 4,096 records per segment, one a cycle, so the record port alone needs 4,096 cycles per segment. It keeps up only because decode of one segment runs straight into the next.

A 32-page segment is 4,097 beats on the stream because of its descriptor, so the interface can carry at most one segment every 4,097 cycles, or 15.996 GB/s of page data. The requirement of one segment every 4,096 cycles (16 GB/s) is read as the segment's data time, and we measure what the block adds to it:

- ``segment_cycles``: over at least four back-to-back 32-page segments offered with ``s_axis_tvalid`` always high, the mean per segment of the data beats plus every cycle in which the block held ``s_axis_tready`` low, on a data or a descriptor beat. The goal is 4,096 or less.
- ``interface_cycles``: the mean interval between descriptor acceptances, 4,097 at best.

The testbench's workload run prints both. A run with output back-pressure shows ``segment_cycles`` above 4,096, so the figure can fail.

Column pipeline and latency
---------------------------

Each lane takes one column per cycle and is fully pipelined. The budget from the syndrome read to the error values in the staging register is 18 cycles. The frozen design takes 12: the back-end bench counts them from the edge that reads a bank's first address to the edge that writes column 0 into the staging register.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - syndrome read, bank and column select
     - 2
   * - Forney syndromes
     - 1
   * - error locator (closed form, kept scaled by its denominator)
     - 2
   * - errata locator and evaluator
     - 1
   * - root search over 32 positions
     - 3
   * - error values at up to four roots, and routing to slots and records; the staging register takes them at the last edge
     - 3

The error locator needs no division. σ is kept multiplied by its denominator (D for two errors, Ξ_1 for one), because neither the roots of Ψ nor the quotient Ω/Ψ' depend on that scale. The only divisions are the four at the roots. Each takes 1/d = d^16 / d^17, where d^17 lies in GF(16), so a 16-entry inverse table replaces a full GF(256) inversion. Every stage holds at most one variable GF multiply and one XOR tree.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - words x bits
     - use
   * - ``fakeregfile_128x64`` (1R1W)
     - 16
     - 128 x 64
     - syndromes, banks 0 and 1, eight macros each; word m of address a holds columns 16a+2m and 16a+2m+1, four syndromes each
   * - ``fakeregfile_64x64`` (1R1W)
     - 1
     - 64 x 64
     - stripe contexts: erased mask and Λ_1..Λ_4
   * - ``fakeram_256x64`` (1RW)
     - 4
     - 256 x 64
     - one erased page's 2 KB segment each

The kit ships typical-only views of these macros (218 ps read, 50 ps setup and hold), so timing derates their delays and their setup and hold checks by 10%. The register-file wrappers use our own behavioural models, because the kit's Verilog models have other ports than the Liberty and LEF views. ``wmask_in`` is tied high. Figures that rest on these views are estimates.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``cfg_clk`` at 500 MHz from the same source, with a ``cfg_clk`` rising edge on every other ``core_clk`` rising edge. ``cfg_clk`` clocks only the AXI4-Lite slave, the interrupt enable and the ``irq`` register. Counters, status events and any log are kept on ``core_clk``, because a register sampling at half rate would miss or merge one-cycle core events. ``rsd_regs`` reads their held values over synchronous paths. A command written over AXI4-Lite is held for one ``cfg_clk`` cycle, never two in a row, and ``rsd_status`` turns its rising edge into exactly one ``core_clk`` pulse. The paths between the clocks are timed as synchronous paths, so the ``cfg_clk`` tree is balanced to the ``core_clk`` tree's insertion delay.

Each domain has a two-flop reset synchronizer without asynchronous clear, so both the assertion and the release of a reset reach the domain on its own clock edge. A reset input that falls just before an edge can then no longer reach half of the flops of a domain that keeps running, or change an output inside the neighbour's setup window. Everything else resets synchronously, which also suits ASAP7's scan flops, none of which has a reset. The synchronized reset is ORed into every clock-gate enable, so registers behind a closed gate are reset too.

The minimum reset length is four cycles of the domain's own clock: two edges for the synchronizer, one gated edge to apply the reset, and one of margin.

Test
----

The design has full scan and clock gating. Flops are swapped for scan flops after the floorplan and stitched by location into 16 chains within 10% of each other after global placement. The ``cfg_clk`` flops sit on one chain behind a lockup latch. The reset synchronizers are kept off the chains. In the ``shift`` mode both clocks run at 10 ns, ``scan_en`` is 1 and both resets are held inactive. Each clock gate's test enable is ``scan_en``.

Floorplan
---------

The outline is a rectangle with width to height 1.3 at 46% starting utilization, counted as sign-off counts it: standard cells, taps and macros over the core area, on the floorplan with the scan-swapped netlist and the taps in. The macros take 7,537 um²: 16 x 8.36 x 33.6 um, 1 x 8.36 x 28 um and 4 x 16.72 x 42 um. The first synthesis fixes the cell area, and the outline is frozen at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 662bdef. From there on an RTL change needs a reason from a report, a review or a failing test. The frozen outline is:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, width x height
     - 211.464 x 162.540 um (width to height 1.301)
   * - core, width x height
     - 209.304 x 160.380 um
   * - utilization on the floorplan, as sign-off counts it
     - 46.18% (cells 7,297 um², scan swap 476 um², taps 191 um², macros 7,537 um²)
   * - utilization of the final layout, as sign-off counts it
     - 47.58% (run signoff-14)

The syndrome macros stand in four columns of four, west of centre. Columns A0 and A1 face each other across channel A, which holds slices 0 to 3, and B0 and B1 do the same across channel B for slices 4 to 7. So slice m's bank-0 and bank-1 macros sit in the same row on either side of its logic. Channels are at least 16 um wide, since rows under 14 um beside a macro get no taps. The stripe input pins are ordered by slice row along the west edge. The lanes share one region in the centre, between the syndrome read on their west side and the staging logic on their east side. The region guides global placement only, and a band for each lane was tried and dropped (run records, lane bands). The reconstruction macros form a 2 x 2 block near the east edge, facing a channel with the staging and drain logic, and the record queue sits between them and the east pins. The context memory, erasure-locator unit, status and control lie along the north edge. About 3% of the core around the records, the lanes' output stage and the status logic is kept free for the late change.

Power grid and routing
----------------------

Signals route on M1 to M7. Every third M7 track (index divisible by 3, counted from the die's first M7 track) is kept free for the controller's NAND-channel buses by routing blockages, and a script checks the routed layout for any wire on them. M7 holds only the landings of the supply via stacks, off the reserved tracks.

The memories draw nine tenths of the power through the M4 rails that cross them, so the grid is built to take that current up to M9 close to where it enters. Widths and pitches below are those of one net. VDD and VSS straps alternate at half the pitch, except on the core's M5, where they run in pairs.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - why
   * - M1, M2
     - rails on every row
     - the cells' supply pins
   * - M5, core
     - 0.12 um straps every 5.4 um
     - joins the rails to M6
   * - M5, over each memory
     - 0.216 um straps every 1.08 um, over its supply pins
     - takes the current from every M4 rail; the width of the kit's wide M4-to-M5 via
   * - M6
     - 0.288 um straps every 5.4 um
     - carries the current to the via stacks
   * - M8
     - 1.68 um straps, one over each M6 strap
     - spreads the current across the block; 1.02 um apart for the deck's 1 um between long M8 edges
   * - M9
     - 0.32 um straps every 2.688 um, centred on free M7 tracks
     - supply pins; 1.02 um apart for the same rule on M9

A via stack (3, 4 and 3 cuts on V6, V7 and V8) joins M6 to M9 at every crossing of two straps of the same net. It has one column, so that its M7 landing fits between two reserved tracks, and it lands inside the M8 strap of its net. So a memory's current runs at most 1.35 um along M6 to a stack. The static drop budget is 3% per rail at the workload's power, with 4 mW added for each two-port macro and 3 mW for each single-port macro.

The top must feed the block from flip-chip bumps over it, in this pattern:

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - lattice
     - each rail on a 50 um square lattice, the two offset by 25 um in x and y
   * - VDD bumps
     - at (25 + 50i, 50j) um from the block's centre
   * - VSS bumps
     - at (50i, 25 + 50j) um from the block's centre
   * - pads
     - 16 um, each joined by V9 to the M9 straps of its rail beneath it
   * - placement
     - within 3 um of these positions in x and y

Sign-off feeds each rail at points every 2 um along the M9 straps under its pads, and reads 2.16% on VDD and 1.97% on VSS (run grid-2). Shifted by 3 um in x and y, the pattern kept our own analysis of the drop under 2.7%, and 6 um took it to 3.3%. Fed only at the ends of its M9 straps, as by a top with no bumps over the block, the grid drops 9.7% (run ir-6), so side feeding is not enough.

Sign-off's DRC runs the kit's deck on a sample of 75 of the die's 374 windows. The grid breaks rules of the deck that sign-off does not judge and that stock blocks break too (run record of the grid, run ``grid-2``). ``V7.M8.AUX.2`` marks every V7 of the M6-to-M9 stacks (3,854 markers in the windows), because the deck wants each V7 as wide as its M8 in x while the kit's only V7 is a 32 nm square, and a wider one would need an M7 landing wider than the reservation allows. ``V5.M6.AUX.2`` rose from 7,388 to 8,481 markers with the wider memory straps, and ``V4.M5.AUX.2`` stays below the first layout's count. ``M8.W.2`` and the crossings without a via are gone.

Timing
------

Setup and hold are signed off at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with 5% OCV, 30 ps setup and 8 ps hold uncertainty. Setup binds at SS and hold at FF. LVT is the base flavour, and SLVT is used where slack needs it, at most 35% of cells. The macros' 50 ps input hold is met mostly by clocking their pins about 40 ps ahead of the register tree at SS (about 25 ps at FF), which costs the write paths only that much setup.

.. list-table::
   :header-rows: 1

   * - interface
     - outside budget
     - inside, of the period
   * - stripe input, ``s_axis_*``
     - 400 ps
     - 600 ps
   * - page output, ``m_axis_*``
     - 450 ps
     - 550 ps
   * - records, ``rec_*``
     - 450 ps
     - 550 ps
   * - AXI4-Lite, ``s_axil_*``, and ``irq``
     - 1.0 ns on ``cfg_clk``
     - 1.0 ns

The budgets also apply to each interface's ready signal, since the neighbour closes that path in the same cycle. So every stream port is registered next to its pin, and ready inputs go through skid buffers. Every input is driven by a ``BUFx4_ASAP7_75t_L`` (a neighbouring block's flop through a buffer) and every output drives 3 fF (a buffer's input and about 20 um of wire). The resets are bounded by ``set_max_delay`` into their synchronizers.

Hold margin
~~~~~~~~~~~

Hold is closed by the hold ECO on the routed layout. The ECO and the final stage time the block as sign-off does, on OpenROAD's extraction of the routed DEF with the kit's rules and via resistances, and with the port budgets referred to routed clock arrivals. The ECO puts delay cells in front of every endpoint whose hold slack at its worst corner is under 11 ps, unless a cell would take that endpoint's setup under 80 ps. The margin covers what the block's own sign-off cannot see:

.. list-table::
   :header-rows: 1

   * - allowance
     - ps
     - basis
   * - flat timing at the top
     - 6.0
     - On ASAP7, hold inside a block has read 4 to 6 ps worse in a flat timing of its top than in the block alone. This is not measured on rsd, which has no top yet.
   * - routing near the late change
     - 4.6
     - All signal nets within 2 um of the three rooms kept for the late change were ripped up and routed again, and both versions timed on sign-off's extraction (runs reroute-1 to reroute-3). The worst hold loss at FF was 3.7 ps on the first layout and 4.6 ps on the other two, on the lanes' output registers and the status logic.
   * - the flow against sign-off
     - 0.2
     - On the endpoints that lost over 1 ps in those runs, the flow reads hold at most 0.1 ps better than sign-off (run timing-2).

The sum on one endpoint is at most 10.8 ps, so the margin is 11 ps. The flow reads up to 0.7 ps better than sign-off only at the memories' write pins, and their hold moved by less than 0.9 ps in the rerouting runs, so they stay inside the margin too. Since release 1.5 the memories' hold checks are derated by 10% as well, and sign-off read some of those pins below 11 ps after a repair to 11 ps, so the hold ECO now repairs to 12 ps, as the late change's stage does. Sign-off then reads +11.4 ps at FF (run ``signoff-14``).

The margin costs delay cells and no setup. With the same layout up to the ECO, a margin of 5 ps placed 352 delay cells, 10 ps placed 588 and 11 ps placed 801 (47 um², 0.6% of the cell area). Setup at SS stayed at +103.4 ps in all three, because the endpoints near the margin keep 180 ps or more of setup at SS, and the 80 ps floor left no endpoint under the margin.

.. list-table::
   :header-rows: 1

   * - run
     - ECO margin (ps)
     - ECO delay cells
     - hold at FF, sign-off (ps)
     - setup at SS, sign-off (ps)
   * - timing-1
     - 5 (12 from input ports)
     - 352
     - +4.4
     - +103.4
   * - timing-2
     - 10
     - 588
     - +10.0
     - +103.4
   * - timing-3
     - 11
     - 801
     - +10.8
     - +103.4

The rerouting runs do not cover the late change's own cells. Its new flops need clock from the existing trees, and its logic reads existing nets. The ECO that makes the change therefore keeps the same margin on every endpoint, existing ones included, and times both modes at SS, TT and FF on sign-off's extraction (section Late change).

Late change
-----------

After closure, firmware asks that a column whose root search finds fewer roots than the errata locator's degree be reported uncorrectable, with its address in a 16-entry fail log readable over AXI4-Lite. The frozen design was planned for it, and the change is taken as an ECO on the frozen database.

Rule. The degree compared against is L + f, with L the recurrence length from the error locator (section Column decode), not the degree of σ read from its coefficients, and roots are counted once each. A column whose locator has 2L > N is uncorrectable as before and has no root search to judge. Every other column with fewer than L + f distinct roots below n is uncorrectable and logged. That takes in three kinds of column. The first is the one the change is asked for: n = 8, P = 4, f = 0 and errors 0x01, 0xA1 and 0xE7 at pages 2, 4 and 5 give L = 2 and σ = 1 + 0x20 x + 0xD4 x², whose roots lie at positions 15 and 26. The frozen design clears both flags and corrects nothing, so the column passes as clean. With the change it finds 0 roots against 2. The second is a column with σ_L = 0, such as the P = 2 example of section Column decode (L = 1, σ = 1, no root against 1). The frozen design already reports it uncorrectable, and now it is logged too. The third is a column whose Ψ has a repeated root, which is where Ψ' vanishes at a root: with n = 8, P = 4, f = 0 and errors 0x01, 0x82 and 0x09 at pages 2, 4 and 5, σ = (1 + α³x)² has one distinct root against 2. Among correctable columns (2e + f <= P) the count always equals L + f, so a clean or correctable workload logs nothing.

Outcome. A logged column is reported exactly as the frozen design reports every uncorrectable column: one uncorrectable-column record, no correction record, zero bytes for its erased pages on the page output, a count in ``COL_UNCORRECTABLE`` and interrupt cause 1. It also takes the next free entry of the fail log (interface, section Fail log).

The log is a ring of 16 entries with a head and a count. Firmware reads ``FAIL_STATUS``, reads that many entries and then releases exactly that many with ``FAIL_RELEASE``, so a column logged between the read and the release stays in the log. A full log drops further columns and counts them in a wrapping 8-bit counter, which firmware compares with its last reading to learn how many it has missed. The tag repeats every 128 segments, about 0.52 ms at one segment every 4,097 cycles, and the controller reuses context slots, so firmware must read the log before it reuses a logged column's tag.

Where it goes. The root flags and f are present in the lane's error-value stages, and L is computed in its locator. The frozen synthesis removed L's pipeline registers because nothing read them, so the ECO brings back about 40 flops in the lanes to carry it. The count of the four root points and the compare with L + f sit in lane stage 9, beside the error values, so the column latency stays at 12 cycles. A σ_L = 0 column cannot be found by the count alone: the lane keeps σ scaled by its denominator, which is zero there, so Ψ is zero and every page below n would count as a root. The locator therefore gets a second flag that tells σ_L = 0 apart from 2L > N, and the lane logs a column on that flag or on a short count. The context number joins the tag in each parameter copy of the solver, loaded while the copy is free, so the entry names the stripe. The log is a module of its own, ``rsd_fail_log``, beside ``rsd_status`` on ``core_clk``. It registers the lanes' flags once before it writes, which keeps the record FIFO's late advance signal off the entry enables and still leaves each entry present a cycle before its record can first be offered. ``rsd_regs`` reads the log through the synchronous path that it uses for the counters.

Physical plan. The frozen design reserves the address window 0x100 to 0x17F, which reads zero there, and leaves about 3% of the core free around ``rsd_records``, the lanes' output stage and ``rsd_status`` (three squares of 18.3 um, 1,007 um² in all). The ECO keeps the outline, pins and macro placement, places new cells in free space with every existing cell locked, and stitches the new flops onto the ends of all 16 chains, so the chains stay within 10% of each other. On the chain that ends with the ``cfg_clk`` flops, the new ``core_clk`` flops go ahead of its lockup latch and the new ``cfg_clk`` flops after the last ``cfg_clk`` flop. The change adds about 520 flops: 384 for the entries, 17 for head, count and dropped counter, about 100 for the lanes' flags, the context bits of the parameter copies and the event stages into ``rsd_status``, and a few for the release command. That is about 33 a chain on chains of 407 to 408, and 300 to 350 um² of cells, which is more than the north square holds at legal density but fits with the area around it, which is about 14% used. All chains start and end at the south edge, so taking each one to the north square and back adds about 6 mm of scan wire in all. Shift runs at 100 MHz, so this costs no timing, only routing.

The squares stayed mostly empty. The legalizer puts new cells beside the logic they join, so only 39 of release 1.0's 3,429 new cells (run ``eco-2``) and 42 of release 1.1's 4,148 landed in them. Release 1.5's change adds 3,570 cells (run ``signoff-14``), and 11 of them lie in the squares. A trial that pulled the new cells into the squares took setup at SS from +51.5 ps to −23.7 ps, because the log's inputs then cross the block, so it was dropped (run records of the late change and of the late change at the hold margin).

Timing of the change. The new flops get copies of the leaf clock buffers that stand nearest to them. A copy, or a copy of its parent where several copies share one, hangs on the existing clock net that feeds the buffer it copies. Placed where the buffer it copies stands, it would add its input and a wire across the block to that net: four of them on the lanes' root net delayed the lane registers' clock by 3.5 ps on average at FF, and up to 6 ps. So each existing clock net keeps exactly one new buffer, placed at the net's driver, and where several would share a net one of them takes all their loads, a ``BUFx24_ASAP7_75t_L`` above 16 loads. The new flops then sit as deep in the tree as the existing ones. A buffer in front of them would have used a smaller input, but it put the fail log's chain-end flops, which are port registers through ``scan_out``, 51 ps after the mean port register at SS, over the 50 ps port skew limit. With the merged buffers the existing registers' clock moves by 1.9 ps on average in the lanes and 1.3 ps elsewhere. What is left comes from the 2.7 fF inputs at the drivers and from new wires that run beside existing clock wires, and the hold repair below covers it. New logic reads existing signals through a buffer of its own at the nearest existing pin, so an existing net gains one input at most.

The change's own paths are repaired to 50 ps of setup at SS. Then every endpoint whose hold slack is under 12 ps at its worst corner gets delay cells in front of it, as in the frozen design's hold ECO and with its 80 ps setup floor: the 11 ps margin above, and 1 ps because sign-off reads the memories' write pins up to 0.75 ps below the flow. A delay cell in front of an existing pin adds a cell and moves or resizes none, and only that pin's net is routed again.

Speed grade rsd_1g25
--------------------

``rsd_1g25`` is the block at 1.25 GHz, for the controller's next generation, which needs 20 GB/s at the same 4,096 cycles a segment. It has the late change's function at full size: the frozen RTL with the late change's patches, fail log included, ``LANES`` = 3 and all 21 memories. It is not an ECO. It is built from synthesis on at the new clock, as a level of its own with its own locked limits, and ``rsd`` and its ECO database stay as released and still build from the same checkout.

The grade is a drop-in for ``rsd`` at the top. It keeps the die, the pin names, sides, positions and order, the macros' places and orientation, the M7 reservation, the supply pins, the bump pattern and the port budgets. The top takes the same abstract, and only the timing views differ (integration notes, section Speed grade rsd_1g25). What follows gives the budgets at 800 ps. Everything not named here is as for ``rsd``.

Clocks and setup
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - ``rsd``
   * - ``core_clk``
     - ``func``
     - 800 ps
     - 1,000 ps
   * - ``cfg_clk``
     - ``func``
     - 1,600 ps, rising on every other ``core_clk`` rising edge
     - 2,000 ps
   * - both
     - ``shift``
     - 10 ns
     - 10 ns

Uncertainty stays at 30 ps for setup and 8 ps for hold, with 5% OCV on cells and wires at SS, TT and FF and 10% on the memories. Setup binds at SS and hold at FF, as before. A register-to-register path on ``core_clk`` has this much of the period at SS:

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - period
     - 800
   * - setup uncertainty
     - −30
   * - left for the path
     - 770
   * - nominal delay of cells and wires, derated 5% late (770 / 1.05)
     - about 733

So a path with no clock skew can spend about 733 ps of nominal delay in its launching flop, logic, wires and the capturing flop's setup. Skew between launch and capture comes on top, and the clock paths that the two do not share are derated as well, late at launch and early at capture. At 1.0 GHz the same sum gave 924 ps, and the ECO database's timing model gave a minimum period of 890 ps at SS (run ``handoff-4``). Its worst paths, in lane 1's root search (a 17-gate AND chain) and in the 32-bit status counters, must therefore lose about 90 ps, a tenth of their delay. We get that from synthesis at 800 ps, SLVT by slack up to the same 35% of cells, and placement and a clock tree built for the shorter period. The RTL stays the late change's. A path that cells and placement cannot bring within the period gets a patch of the grade's own, applied after the late change's patches, reviewed and tested. The column latency stays at 12 cycles against the 18 allowed.

Port budgets
~~~~~~~~~~~~

The top's paths to the pins (a neighbour's flop, a buffer and its wire) do not get faster with this block's clock. The external delays therefore stay in nanoseconds at their ``rsd`` values, and the block's own share takes all of the 200 ps that ``core_clk`` loses (400 ps on ``cfg_clk``). Drivers and loads are those of section Timing.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside budget
     - left to the block after uncertainty
     - ``rsd``, after uncertainty
   * - stripe input, ``s_axis_*``
     - ``core_clk``
     - 0.4 ns
     - 370 ps
     - 570 ps
   * - page output, ``m_axis_*``
     - ``core_clk``
     - 0.45 ns
     - 320 ps
     - 520 ps
   * - records, ``rec_*``
     - ``core_clk``
     - 0.45 ns
     - 320 ps
     - 520 ps
   * - AXI4-Lite, ``s_axil_*``, and ``irq``
     - ``cfg_clk``
     - 1.0 ns
     - 570 ps
     - 970 ps

The east ready inputs, ``m_axis_tready`` and ``rec_ready``, are the tightest ports, because the neighbour closes these paths in the same cycle and ``rec_ready`` goes on to the record queue's advance logic. The released ``rec_ready`` path has a setup arc of 96.9 ps at SS behind a mean register arrival of 246.1 ps. At 800 ps it needs 246.1 + 450 + 96.9 = 793.0 ps against 770 ps and misses by 23 ps, so its setup arc must come down to 73.9 ps. These inputs get SLVT, sizing and placement at the east pins first. A register at the pin, as a patch of the grade's own, is added only if a report shows that they need one.

Memory paths
~~~~~~~~~~~~

The memories' typical-only views give a read of 218 ps and an input setup of 50 ps, which the 10% derate makes 240 ps and 55 ps. A read alone takes almost a third of the 770 ps, so every path that starts or ends at a macro keeps a register next to it, as in ``rsd``. After a read, 530 ps are left for the wire, any logic and the capturing flop's setup, about 505 ps of nominal delay at 5%. A path into a memory input has 770 − 55 = 715 ps, less the memories' clock lead of 85 ps at SS, which the write pins need for their hold (below).

Hold
~~~~

Hold keeps the margin of section Timing, 11 ps at FF on every endpoint, read on sign-off's extraction. The flow repairs to 12 ps on that extraction, as the late change's stage does, because sign-off reads the memories' write pins up to 0.75 ps below the flow.

Delay cells are dearer at 800 ps. A delay cell costs about 1.8 times its FF delay at SS, so a 30 ps cell at FF takes about 53 ps of setup at SS, and an endpoint that kept 180 ps of setup at 1.0 GHz has about −20 ps at 800 ps before any cell is added. The memories' write pins, which were most of the endpoints that sign-off read below the margin at 1.0 GHz, therefore take their hold from the memories' clock lead and not from delay cells on the write paths. Since release 1.5 the memories' hold checks are derated by 10% as well, and a write pin that the lead leaves under the repair's 12 ps takes delay cells like any other endpoint.

The lead at FF is about half the lead at SS, and the routed trees come out about 10 ps short of the target, so the grade's target is 85 ps at SS (``rsd``: 40 ps). To let the memories' hooks reach it, three delay cells stand between ``core_clk`` and the register tree's root, which makes every register about 35 ps later and leaves the port budgets as they were, since these count from the mean register arrival. Each hook takes the clock from a buffer of its own beside the driver of the tree net it needs, so that no long wire hangs on the tree's upper nets. Elsewhere the hold repair may take an endpoint down to 40 ps of setup at SS (``rsd``: 80 ps), because the stripe input's skid registers keep only 70 to 100 ps against the 370 ps that their port leaves. Every endpoint then reaches 12 ps at FF without a register at a pin or a patch of the RTL.

Clock tree
~~~~~~~~~~

Sign-off holds the clock slew to 60 ps at TT and the skew between port registers to 5% of the period, 40 ps. Slew grows by about 1.39 times from TT to SS, so a tree built to 60 ps at TT reads about 83 ps at SS. The grade's constraints apply the 60 ps limit to the clock path at every corner, so the tree is built for the slow corner and our own slew check reads it at every corner and mode. Such a tree reads about 43 ps at TT.

The grade's pins are copied from ``rsd``'s floorplan, so that the pin placer, which would place the pins of each edge's stretch anew for another netlist, cannot move them.

Power and drop
~~~~~~~~~~~~~~

Dynamic power follows the clock. At 1.25 GHz the workload draws about 186 mW, 1.25 times the 148.6 mW at 1.0 GHz, and the memories about 167 mW of it. Sign-off adds 5 mW for each two-port macro and 3.75 mW for each single-port macro on top of their Liberty power, the 1.0 GHz assumptions scaled, which is 100 mW in all against 80 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rsd`` at 1.0 GHz
     - ``rsd_1g25``, expected on the released grid
   * - workload power
     - 148.6 mW
     - about 186 mW
   * - drop at the nominal bumps, worse rail
     - 2.18%
     - about 2.7% (2.18% x 1.25)
   * - drop with the bumps shifted by 3 um in x and y
     - under 2.7%
     - about 3.4%

The budget stays at 3% per rail. At the nominal bumps the released grid is expected to hold it, leaving the top about 0.3%. The 3 um shift is the tolerance the top was given, and at 1.25 times the current the released grid would read about 3.4% there. To keep that tolerance the grade's grid must be lower in resistance. M8 and M9 stand at their spacing limits and M9 holds the supply pins of the shared abstract, so any change to the grid stays below M8: denser M5 and M6 straps over and beside the memories, and more via stacks. Sign-off judges the drop at the nominal bumps, and our own drop analysis runs with the pattern shifted by 3 um. The integration notes give both figures and what the block leaves the top.

The worst drop lies in the band north of the top row of VDD bumps, at the context memory, the top syndrome memories and the cells beside them, and a shift to the south moves the row away from them. Below M8, north-south spreading rests on M5. The grade's grid therefore has M5 straps at a pitch of 0.576 um over the memories (``rsd``: 1.08 um), the tightest that the 72 nm spacing of wide M5 allows, and a second set of core M5 straps halfway between the first from x = 12 to 126 um, over the west memory columns and the channels between them. M6, the via stacks, M8, M9 and the bumps are ``rsd``'s. On the closing layout of release 1.2 sign-off read 2.55% at the nominal bumps, and our own analysis 2.85% with the pattern shifted by 3 um (runs ``grade-12`` and ``grade-11``, run record of the speed grade). Release 1.5's layout reads the same, 2.55% in sign-off and 2.85% in our own analysis (run ``signoff-14``).

Throughput, size and test
~~~~~~~~~~~~~~~~~~~~~~~~~

A 32-page segment carries 32 x 2,048 = 65,536 bytes of page data. At one segment every 4,096 cycles of 0.8 ns, that is 65,536 bytes in 3,276.8 ns, or 20 GB/s, and the goal on ``segment_cycles`` stays at 4,096 or less (section Timeline and throughput). The interface's own limit of 4,097 cycles a segment is 19.995 GB/s.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - ``segment_cycles``
     - 4,096 or less
   * - cells
     - 96,000 at most, twice the 48,000 estimated
   * - column latency
     - 12 cycles (18 allowed)
   * - die
     - 211.464 x 162.540 um, as ``rsd``

Scan is unchanged: 16 chains within 10% of each other, the ``cfg_clk`` flops behind a lockup latch, and shift at 100 MHz.

Compact derivative rsd_compact
------------------------------

``rsd_compact`` is the block for a cost-down controller that needs the same decoder in less area, at the same 1.0 GHz and the same 4,096 cycles a segment. One solver lane keeps that throughput (section Timeline and throughput): decode and drain take 2,048 + 12 + 1,024 = 3,084 cycles, inside the 4,097 of the next ingest. The derivative carries the late change's function (the frozen RTL with the late change's patches, fail log included) with ``LANES`` = 1 and all 21 memories. It is a level of its own with its own locked limits, built from synthesis on, not as an ECO, and ``rsd``, its ECO database and ``rsd_1g25`` stay as released and build from the same checkout. It is not a drop-in: its die, pin positions, bump pattern and abstract are its own, while the pin names, the edges they lie on, the clocks, the modes and the port budgets are ``rsd``'s.

The design description sets the macro ``RSD_LANES`` to 1 for synthesis and for the testbench, whose main runs are those of one lane; sign-off also runs the testbench at two and three lanes. Everything not named here is as for ``rsd``.

Size
~~~~

The first synthesis at one lane gave 30,424 cells and 4,343.5 um² (run ``compact-synth-1``), within a fifth of the 30,000 estimated, so the estimate stands. One lane is 10,376 cells and 1,383.9 um². The scan swap adds 364 um², and the macros take 7,537 um² as in ``rsd``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - first synthesis
   * - cells
     - 60,000 at most, twice the 30,000 estimated
     - 30,424
   * - ``synth_cells`` (goal)
     - 40,000 at most; two lanes would give about 42,000
     - 30,424
   * - ``die_area_um2`` (goal)
     - 22,341.4 um² at most, 65% of ``rsd``'s 34,371.36 um²
     - 22,073.4 um² (below)
   * - ``bench_segment_cycles`` (goal)
     - 4,096 at most
     - see section Results below

Outline
~~~~~~~

The outline is a rectangle with width to height from 1.0 to 1.2, fixed in ``flow/rsd_compact.tcl`` before the first placement run and derived as follows.

- Height. The syndrome columns keep ``rsd``'s arrangement and stand 4 x 33.6 = 134.4 um. The core takes 498 rows (134.46 um) and the die, with 1.08 um margins, 136.62 um. That is the least height; at a ratio of 1.3 the core would be 128.9 um high, and the columns would not fit.
- Width, by area. 22,341.4 / 136.62 = 163.5 um, a ratio of 1.197. A taller die would have to be narrower still.
- Width, by the bumps. Each rail's bumps stand on a 50 um lattice, the two rails 25 um apart (section Power of the derivative). Across a die between 150 and 175 um wide, one rail has three columns 100 um apart, and its bands to the west and east edges stay within ``rsd``'s 31.3 um only if the die is at most 100 + 2 x 31.3 = 162.6 um wide.
- Width, by the floorplan. The input strip, the four columns with their two channels (89.44 um from the core's west edge), a strip of at least 16 um for the lane's bank read and the 49.44 um of the reconstruction block add up to at least 154.9 um of core.

The die is 2,952 sites wide: core 159.408 x 134.460 um, die 161.568 x 136.620 um, 22,073.4 um² (64.2% of ``rsd``'s die), width to height 1.183. On the floorplan, with the scan-swapped netlist and the taps, it is 57.78% full as sign-off counts it (run ``compact-fp-1``; ``rsd``: 46.18%). These replace the ratio of 1.3 and the 46% of section Floorplan for this level alone. The derivative's floorplan settings (its fixed die, the ratio range, 57.8% +/- 1 and no rooms for a later change) are read by the floorplan script and by the floorplan check, and the check fails the derivative on ``rsd``'s settings (design review C4).

Floorplan
~~~~~~~~~

``rsd``'s row of blocks (input strip, the two banks' columns, the lanes, the reconstruction block with its channel and the record strip) is about 175 um wide and does not fit. The derivative keeps the accumulator's arrangement, since its read-modify-write is the block's hardest path: the syndrome columns at the west, flush with the north edge and now filling the core's height, each slice between its two banks, stripe pins by slice row, and the macros in their orientations, because their pins lie on the long edge. The context memory backs onto column B1 at the north edge, as in ``rsd``.

The reconstruction 2 x 2 block (49.4 x 84.5 um with its channel) moves to the south-east corner, flush with the east and south core edges; its channel holds the staging and drain logic and opens to the north, where a soft blockage keeps its mouth free. The one lane takes the strip between the syndrome columns and the reconstruction block, from the south edge to the context memory, where it reads the banks on its west side and feeds the staging logic on its east side, and a band 16 um wide east of the context memory. A region holds its cells there during global placement. The record queue sits north of the reconstruction block, in the north-east corner beside its pins, held there by a region of its own. The solver's front, the erasure unit, the fail log, the status and the register logic take the rest of the band north of the reconstruction block, next to the north edge's AXI4-Lite pins. The plan had expected that band to be about 90% full with the lane in it (design review C2); with the lane in its own region it is 44.5% full, and the input strip, which would have taken control logic had the band filled, holds only the input registers. The root search, the densest logic of the lane, gets three sites of padding on the right of each cell (``rsd``: one), without which the global route left one track of overflow there.

Densities at global placement, as the cells' area over the free area of each region (run ``compact-review-2``, ``make compact-review``, on release 1.3's layout of run ``compact-6``, without the spares; not repeated on later layouts):

.. list-table::
   :header-rows: 1

   * - region
     - density
   * - input strip, west of column A0 (its north third)
     - 10.1% (9.2%)
   * - channel A, slices 0 to 3
     - 41.8%
   * - channel B, slices 4 to 7
     - 37.5%
   * - strip east of the columns, under the context memory
     - 52.7%
   * - lane's region (that strip and the 16 um band)
     - 54.8% of the cells' own area, 62.4% with the root search's padding, all of the lane's cells
   * - record queue's region
     - 34.3%
   * - band north of the reconstruction block
     - 44.5%
   * - reconstruction channel
     - 15.9%
   * - core outside the macros
     - 35.5%

The global route of that placed layout leaves no overflow and uses 16.9% of the routing resources (run record of the compact derivative).

Pins
~~~~

The pins keep ``rsd``'s edges: stripe input west, page output and records east, AXI4-Lite, interrupt and clocks north, scan south. The columns fill the west edge, so each row's 32 stripe data pins stand 0.96 um apart from the row's top (slice m in the upper part of row m mod 4, slice m + 4 below), and the stripe input's control pins take the 2.9 um left at the foot of the second row, in the middle of the edge. The page output and record pins lie on the east edge north of the reconstruction block, page output first: beside the block they would stand behind pages 1 and 3, which are flush with the east edge, and their port buffers 22 um away on the block's far side. Clocks and resets sit in the middle of the north edge, AXI4-Lite and ``irq`` over the control logic east of them, and the scan pins in chain order along the south edge. Signals use M1 to M7 with every third M7 track kept free, as in ``rsd``.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps ``rsd``'s construction (section Power grid and routing): rails, M5 straps over the memories, M6, via stacks, M8 and M9 at ``rsd``'s widths and pitches, with the supply pins on M9. The bumps keep ``rsd``'s 50 um lattices for the two rails, 25 um apart, and 16 um pads, but their position is set from the die's edges instead of its centre (design review C5). In each axis the lines of both rails, 25 um apart, are centred on the die, VSS on the first line from the west and from the south; on ``rsd``'s die this rule gives ``rsd``'s pattern exactly, and ``flow/bumps.py --origin edges`` writes it for either layout.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps, um from the die's lower-left corner
     - band to the west, east, south and north edge
   * - VDD
     - (30.784 + 50i, 30.81 + 50j)
     - 30.78, 30.78, 30.81, 5.81 um
   * - VSS
     - (5.784 + 50i, 5.81 + 50j)
     - 5.78, 5.78, 5.81, 30.81 um

No band is deeper than 30.81 um, against ``rsd``'s 31.3 um. Measured from the centre, the VSS rows of a die 136.6 um high would fall 43 um from the north and south edges, over eight syndrome macros.

At the workload the memories draw most of the power. One lane decodes the same 2,048 columns a segment as three, and the bank being read stays clocked for 2,048 cycles instead of 683, so the workload draws about 150 mW on a die a third smaller. The drop budget is 3% per rail at the workload's measured power, with 4 mW for each two-port macro and 3 mW for each single-port macro on top of their Liberty power, fed at the bumps above. Figures are in section Timing of the derivative.

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

Clocks, uncertainty, OCV and the port budgets are ``rsd``'s (section Timing). Hold keeps the 11 ps margin at FF on every endpoint on sign-off's extraction, and the flow repairs to 12 ps there. The derivative's constraints read ``rsd``'s and add the 60 ps slew limit on the clock paths at every corner, so the tree is built for the slow corner and our own slew check reads it at every corner and mode. Port-register skew stays within 5% of the period. The column latency stays 12 cycles (18 allowed), since the lane is ``rsd``'s.

With one lane a segment's decode takes 2,048 cycles for its columns and 12 for the pipeline, about 2,060 cycles before its drain starts, against about 695 (2,048 / 3 + 12) with three lanes. The interface states it (interface, section Throughput).

Results
~~~~~~~

Sign-off's figures and our own checks on the routed tape-out revision of release 1.5, with its spare cells (run ``signoff-14``). Release 1.3's derivative, without spares, is in the run record of the compact derivative (run ``signoff-11``: setup +174.6 ps, hold +11.4 ps), and release 1.4's tape-out revision read setup +161.0 ps and hold +11.8 ps (run ``signoff-12``).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
   * - setup at SS, 1.0 GHz
     - slack >= 0
     - +174.7 ps (TT +279.3, FF +328.9)
   * - hold at FF, on sign-off's extraction
     - 11 ps (own check); slack >= 0 in sign-off
     - +11.9 ps (TT +18.1, SS +29.0); control band +16.01 ps and record queue +16.11 ps (own check)
   * - ``segment_cycles``
     - 4,096 or less
     - 4,096 at one lane
   * - column latency
     - 18 cycles
     - 12 cycles
   * - synthesized cells (goal ``synth_cells``)
     - 40,000 or less
     - 30,483
   * - die (goal ``die_area_um2``)
     - 22,341.4 um² or less
     - 22,073.4 um²
   * - workload power
     - about 150 mW expected
     - 149.6 mW, 134.7 mW of it in the memories
   * - static drop at the nominal bumps
     - 3% per rail
     - 2.15% on VDD, 2.31% on VSS
   * - drop with the bumps 3 um off, our own analysis
     - 3% per rail
     - 2.34% on VDD, 2.87% on VSS at worst
   * - SLVT share
     - 35%
     - 0.6%
   * - scan chains
     - 16 within 10%
     - 316 to 317 flops, spare flops included
   * - port-register skew, clock slew
     - 50 ps, 60 ps
     - 6.5 ps, 29.6 ps at TT; 44.0 ps at SS at worst (own check, every corner)

Spare cells
~~~~~~~~~~~

The derivative goes to masks, so its tape-out revision keeps spare cells in the base layers, and a late request can then be met by changing metal alone (section Metal-only change). The plan is generic: it knows nothing of any change. The die, pins, macros, grid and bumps stay as above.

Spares come in groups of a fixed mix, each with a ``TIELOx1`` that ties every input. A plain group holds a scan flop (``SDFHx1``), two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, an ``XOR2x1``, an ``AOI22x1``, an ``AO22x1`` (the kit has no 2:1 multiplexer), a ``BUFx2`` and an ``HB2xp67`` delay cell, 12 cells. Firmware-visible changes land in the control band (registers, status and fail log), the record queue and the reconstruction channel. Their groups are busy groups of 17 cells: two scan flops, a second ``BUFx2`` and four delay cells (``HB1xp67`` to ``HB4xp67``) in place of one, because a metal-only change can mend hold only with spares. In the control band one of the two flops is on ``cfg_clk``, since every ``cfg_clk`` flop lies there.

The plan takes 2% of the 31,726 cells placed before the spares (31,732 on release 1.5's layout, with the same 645 spares). Each region's share is its logic at global placement times its weight, twice as much for the three busy regions, so:

.. list-table::
   :header-rows: 1

   * - region
     - cells at global placement
     - weight
     - groups by the share
     - groups
   * - record queue
     - 856
     - 2
     - 1.8
     - 2 busy
   * - control band
     - 2,204
     - 2
     - 4.6
     - 5 busy, with a ``cfg_clk`` flop each
   * - reconstruction channel
     - 1,007
     - 2
     - 2.1
     - 2 busy
   * - lane's region, root search left out
     - 10,635
     - 1
     - 15.7
     - 16
   * - syndrome columns and input strip
     - 14,895
     - 1
     - 22.0
     - 22
   * - the rest (north band, channel's mouth)
     - 2,129
     - 1
     - 3.1
     - 3

That is 645 spare cells and 50 ties (2.03%), by type and clock:

.. list-table::
   :header-rows: 1

   * - type
     - record queue
     - control band
     - reconstruction channel
     - lane
     - syndrome columns
     - rest
     - all
   * - scan flop on ``core_clk``
     - 4
     - 5
     - 4
     - 16
     - 22
     - 3
     - 54
   * - scan flop on ``cfg_clk``
     - 0
     - 5
     - 0
     - 0
     - 0
     - 0
     - 5
   * - NAND2, NOR2, INV (each)
     - 4
     - 10
     - 4
     - 32
     - 44
     - 6
     - 100
   * - XOR2, AOI22, AO22 (each)
     - 2
     - 5
     - 2
     - 16
     - 22
     - 3
     - 50
   * - BUF
     - 4
     - 10
     - 4
     - 16
     - 22
     - 3
     - 59
   * - delay cells
     - 8
     - 20
     - 8
     - 16
     - 22
     - 3
     - 77
   * - tie
     - 2
     - 5
     - 2
     - 16
     - 22
     - 3
     - 50

Each group goes to the freest 4.32 um bin of its region on the global placement, the groups of a region spread apart, and each cell takes the free site nearest the bin's centre and keeps it (``flow/spares.tcl``). Bins in the root search, above 85% cell density, within 4 um of a macro or among the fifth of the bins with the most wire demand (by the signal nets' bounding boxes) take no group, so the lane's share goes to the rest of its strip, mostly the band north of the reconstruction block (design review M4). Spares are made right after global placement, before the chains are stitched, by a hook that is empty for the other levels, so the one stitch puts the spare flops on the chains (M3): 16 chains of 316 to 317 flops in release 1.5 (run ``signoff-14``). Spare flops hang on the root nets of their clocks, so the tree takes them as sinks of ungated leaves, and using one changes no clock net. Combinational spares and ties are dont_touch, and spare outputs drive nothing but the chains. The floorplan check counts the spares by region, type and clock against the plan, checks their ties, clocks and outputs, and fails on the placed layout with the control band's spares taken out (``make compact-check-spares-missing``, in CI).

The spares made the ``core_clk`` tree about 20 ps longer, and the syndrome banks' clock hooks then climbed to the port's net, where their delay cells saw 61.0 ps of slew at SS. As in the grade, each hook now hangs on a buffer of its own beside the driver of its tree net.

Hold is repaired with headroom where a change will land: every endpoint of the control band and the record queue to 16 ps at FF on sign-off's extraction (the 11 ps margin and the 4.6 ps that new wires took from the frozen design's status registers in its late change), the rest to 12 ps as before (M2). That takes 821 delay cells in all on release 1.5's layout (release 1.4: 1,085; release 1.3: 1,202, when the tree was built without the spares and the hooks hung on the port's net).

Metal-only change
-----------------

After tape-out, firmware asks for an interrupt when the fail log drops a column. The change is made on the tape-out revision's routed database with its spare cells alone, as the level ``rsd_compact-metal``. Interface, section Registers, states the new registers.

Function. ``IRQ_STATUS`` bit 3 is set by each dropped column and cleared by writing 1 to it, ``IRQ_ENABLE`` bit 3 is its enable, ``irq`` is high while any cause is set together with its enable, and ``ID`` reads 0x52534403. Records, counters and the log behave as before. The fail log already decides a drop from its own registered flags (the columns taken against those accepted), so that compare is the event, and bit 3 is set on the edge that counts the drop, one edge ahead of where bits 2:0 follow their events. A clear and a drop in the same cycle leave the bit set, as for every cause. The RTL change is four flops (status and clear mask bit 3 on ``core_clk``, enable and command mask bit 3 on ``cfg_clk``) and the logic around them. It is kept as patches in ``eco/metal``, applied after the late change's.

Rules. No cell is added, removed, moved or resized, fill included. Only connections change, on M1 to M5 and V1 to V4. V5 and everything above (M6 to M9 with the grid and the M7 reservation) keep their shapes, and the clock tree keeps its cells, places and sinks. Sign-off's ``[frozen]`` table starts from the tape-out revision's final DEF and keeps ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``, with the layers V5 to M9. Hold can be mended with spare buffers and delay cells only.

Steps (``flow/metal.mk``), each saving a database:

- Synthesis of the patched RTL at one lane as for the derivative, and once more with every cell but the spare types barred, for the cones. Sign-off's reference netlist is the tape-out revision's synthesized netlist with the first synthesis's cones of the changed points (verification notes, section Equivalence of the changes).
- The equivalence checker lists the points whose function changes between the tape-out revision's synthesized netlist and the mapped one: ``rdata`` bits 0 and 3, ``irq`` and the four new registers. Their cones are built in the layout's terms, reusing layout gates of the same structure or the same values, and the edited netlist is proved equal to the mapped one before the layout is touched, as for the late change.
- Binding (``flow/metal_change.tcl``). Each gate and flop takes the nearest free spare of its type, a flop also of its clock. A cut tie leaves the spare's inputs. A signal that buffers or pairs of inverters repeat is read from the copy nearest the spare, and copies with wires on V5 and up come last, because a net that gains a pin is routed again. Inputs are read behind their port buffers.
- Routing (``flow/metal_route.tcl``) in a scratch design read from the DEF. Every net that did not gain or lose a pin is made special, so the router keeps its wires as they are, and blockages cover every free track of M6 and M7, so no new wire reaches V5. The routed nets are spliced back into the DEF, the whole layout is checked against the rules and the layers from V5 up are compared with the tape-out revision's (``scripts/layer_diff.py``).
- Hold at FF on sign-off's extraction: an endpoint under 12 ps gets the nearest free spare delay cell or buffer in front of it, and its nets are routed as above.
- The final step extracts and writes the hand-off files with no fill step, since the fill is the tape-out revision's.

Routing the changed nets in the full design moved neighbours and the clock trunks, and with the top layer at M5 every net with wires above it was routed anew (about 33,000 violations). With the held nets special but M6 and M7 open, 19 new nets took those layers, and the reset synchronizer's long net, which gained a pin, lost its M6 and M7 wires. The blockages and the nearest-copy rule closed both (run record of the metal-only change).

Results of the change on release 1.5's layouts (run ``signoff-14``, with the flow's figures from its build):

.. list-table::
   :header-rows: 1

   * - figure
     - tape-out revision
     - metal-only change
   * - spares taken
     - 
     - 73: 4 scan flops (2 on ``cfg_clk``), 28 INV, 17 NOR2, 11 AO22, 6 NAND2 and 6 AOI22 for the change's logic, and a BUF for hold
   * - cells added, removed, moved, resized (sign-off)
     - 
     - 0, 0, 0, 0
   * - nets routed again (sign-off)
     - 
     - 147
   * - masks changed
     - 
     - M1 to M5, V1 to V4; V5 to M9 unchanged
   * - wire length
     - 238,090 um
     - 240,062 um (+1,972 um)
   * - setup at SS
     - +174.7 ps
     - +156.4 ps, on a status counter; ``s_axil_araddr`` through the read multiplexer's new gates to ``rdata`` keeps +239.7 ps
   * - hold at FF
     - +11.9 ps; control band +16.01 ps, record queue +16.11 ps (own check)
     - +12.0 ps; control band +16.03 ps, record queue +15.91 ps (own check)
   * - static drop at the nominal bumps
     - 2.15% VDD, 2.31% VSS
     - the same
   * - drop with the bumps 3 um off, our own analysis
     - 2.34% VDD, 2.87% VSS
     - the same
   * - equivalence with the reference netlist (sign-off)
     - pass
     - pass (until release 1.4, against the resynthesis, 6 registers of the lane's value units were left undecided)

Sign-off passed on the change in run ``signoff-14``, and so did every own check, the column latency of 12 cycles included (run ``latency-14b``). Release 1.4's change (run ``signoff-12``, flow figures of run ``metal-8``) took 102 spares and routed 181 nets again, with setup at +135.4 ps.

The change's new logic came out larger than the some twenty gates expected: synthesis onto five gate types rebuilt the read multiplexer's cones of ``rdata`` bits 0 and 3 and ``irq``. On release 1.5's layout 39 of their gates were found among the existing cells (11 of the same structure and 28 of the same values), and 68 gates and the 4 flops went to spares. The control band's groups gave 35 gates and the 4 flops, and the record queue's groups 6 gates. The other 27 gates came from the lane's groups (19) and the groups north of the reconstruction block (8), up to 40.5 um from where the logic belongs and 18.2 um on average (binding report of run ``signoff-14``'s build). Release 1.4's change took 33 gates from the control band's and the record queue's groups, the rest up to 31 um away (run record of the metal-only change).

The change's new wires are not kept at a distance from the clock nets, which were held and routed as they were. Sign-off reads no loss of hold at FF against the revision (+12.0 ps against +11.9 ps, run ``signoff-14``). Our own check reads the record queue's worst endpoint at 15.91 ps on the change, 0.2 ps below the revision's 16.11 ps and below the 16 ps of headroom, but above the 11 ps margin.
