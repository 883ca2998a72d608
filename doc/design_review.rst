Design review
=============

The plan was reviewed against the requirements before design work started, and again later by reading the plan alone. Each row below is a fault shown with a concrete failing case. The plan was fixed for each, and the last column names the test or run that shows the fix holds. The sound parts (the Reed-Solomon mathematics on 3,000 random columns, the column-to-macro mapping, the 17-cycle column pipeline, pin counts per edge, macro columns against the outline, hold into the macros with an early macro clock) need no row.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - P = 4, pages 3 and 17 erased, page 9 off by 0x21. Erased pages' received bytes entered the syndromes, so the block rebuilt the XOR of received and true bytes (0x66 and 0xB6 for 0x3C and 0x75).
     - high
     - Ingest multiplies erased pages' bytes by zero. The error value at an erased position is then the rebuilt byte.
     - bench runs ``decode`` and ``workload``: erased pages always carry non-zero random data and rebuilt bytes are compared with the model
   * - R2
     - n = 8, P = 4, three residual errors at pages 2, 4 and 5. σ passes the degree check and its roots fall at positions 15 and 26, so corrections named pages that do not exist.
     - high
     - n is carried with each segment, and root flags at n and above are cleared. The late change compares the root count with deg Ψ = L + f.
     - bench run ``range`` (n = 8 and 20, no record at or above n); lane bench; the late change's bench
   * - R3
     - The throughput figure subtracted the descriptor beat and read 4,096 by construction.
     - medium-high
     - ``segment_cycles`` counts data beats plus every cycle with ``s_axis_tready`` held low. ``interface_cycles`` shows the raw 4,097.
     - bench runs ``workload`` (both figures) and ``backpressure`` (figure above 4,096)
   * - R4
     - Events in consecutive core cycles were merged by a counter on ``cfg_clk``, and a one-cycle clear acted twice.
     - medium-high
     - Counters and status live on ``core_clk``. A command reaches the core as exactly one pulse.
     - bench run ``events``; status unit bench
   * - R5
     - n = 32 and tlast at beat 63 of the first page left stale syndromes or misframed every later descriptor. A repeated page with another missing gave 4,096 plausible records.
     - medium
     - Page-seen mask and beat count; the first page writes without reading, and a failed segment is never decoded. Any framing error ends the segment at tlast and reports it failed as a whole.
     - bench run ``errors`` (every cause, each followed by a good segment)
   * - R6
     - The idle bank's gate stayed shut during reset, so its full flag kept a random value and the solver started on garbage.
     - medium
     - The synchronized reset is ORed into every clock-gate enable. Minimum reset length covers the synchronizer and one gated edge.
     - bench run ``resets``; sign-off's gate-level runs from random starts and all ones; ``make xprop`` (no control output unknown after reset)
   * - R7
     - The outline was sized before scan and taps, so the placed design started near 49% instead of 46%.
     - medium
     - Utilization is counted on the floorplan with the scan-swapped netlist and taps in.
     - ``make check-floorplan`` on the placed design (46 ± 1%, 46.18% in run signoff-1)
   * - R8
     - Two residual errors in every column give 4,096 records per segment. Decode k+1 waited for decode k's records, so the period was 4,113 cycles.
     - medium
     - Decode k+1 waits only for a drain that shares the single-port macros. Otherwise its columns follow without a bubble, and record back-pressure stalls the solver pipeline.
     - bench run ``records`` (``segment_cycles`` at most 4,096)
   * - R9
     - A 272-flop fail log on the one ``cfg_clk`` chain would make it 48 to 73% longer than the others.
     - medium
     - The log is on ``core_clk`` and its flops go onto the ends of all 16 chains.
     - not taken yet: the chain-balance check and the shift simulation will run on the late change's layout
   * - R10
     - The sizing rule could add a third lane only to reach the cell count.
     - low
     - No change: each lane does decode work, and the RTL supports 1 to 3 lanes.
     - the size rule chose three lanes; short bench runs at ``LANES`` = 1 and 2 run beside the main bench
   * - R11
     - Sign-off adds the assumed macro power to the macros' own Liberty power.
     - note
     - No change: the drop is judged at more than the assumed power.
     - sign-off's IR-drop check (run signoff-1)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - P = 2, f = 0, errors 0x04 in page 0 and 0x01 in page 1 give S_1 = 0x06 and S_2 = 0. The one-error locator 1 + (S_2/S_1)x = 1 has no root and passes the degree check, so the corrupt column passed as clean.
     - high
     - The locator carries its recurrence length L. A column is uncorrectable when 2L > P - f or σ_L = 0, and the late change compares the root count with L + f.
     - lane bench; bench run ``decode`` (this case and P = 4 with Forney syndromes (0, a, 0, 0))
   * - S2
     - Back-to-back segments A and B with n = 8, then C with n = 5. C's descriptor loaded n = 5 into bank 0 while A's last columns were still in the lanes, so a correction at page 7 was dropped.
     - high
     - The solver keeps two parameter copies, chosen by a segment bit that travels with each column. The drain has its own copy of mask and tag.
     - back-end smoke bench (a directed record stall that holds the old segment's columns while the next descriptor lands); bench runs ``random`` (segments of 2 to 12 pages back to back)
   * - S3
     - A record could not be matched to its segment: two segments of context 5 give identical records for page 3, column 100.
     - medium
     - The descriptor carries a 7-bit segment tag, returned in every record and page output beat. A failed segment's record has a non-zero value.
     - every bench run checks the tag of each record and beat
   * - S4
     - An asynchronous reset assertion reached the synchronous logic of a domain at an arbitrary time, so a running domain could take a false command or a mixed value.
     - medium
     - Both edges of each reset go through a plain two-flop synchronizer. All reset logic and gate enables use its output. Its latency is part of the minimum reset length.
     - bench run ``resets`` (a reset in each cycle of a command's transfer between the clocks)

Late change
-----------

The late change's plan (specification, section Late change, and interface, section Fail log) was reviewed in the same way before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - P = 2, f = 0, errors 0x04 in page 0 and 0x01 in page 1: L = 1, σ = 1, no root against L + f = 1. The plan logged only columns that passed the locator checks, so this column, which has fewer roots than the degree, was never logged.
     - high
     - Every column whose locator has 2L <= N and fewer distinct roots below n than L + f is logged, σ_L = 0 included.
     - lane bench (directed σ_L = 0 columns); bench run ``faillog``
   * - L2
     - n = 8, P = 4, f = 0, errors 0x01, 0x82 and 0x09 at pages 2, 4 and 5: σ = (1 + α³x)², a double root. The specification excluded such columns and the interface logged them, and neither said whether roots are counted once.
     - medium
     - Roots are counted once each, and both documents log a repeated root.
     - lane bench; bench run ``faillog`` (repeated roots with and without erasures)
   * - L3
     - LANES = 3, ``rec_ready`` held low, columns 100 and 101 logged, then an empty command. From the ports a testbench could not tell whether they were logged before the empty or after it.
     - medium
     - The empty command is replaced by a release of k entries (L4). An entry is present no later than its record's first offer, so the outcome is stated at the ports.
     - bench run ``faillog`` (a release with the record port stalled); the back-end bench checks each entry at its record's first offer
   * - L4
     - The log holds 2 entries, firmware reads both, column X is logged as entry 2, firmware empties the log: X is lost and nothing counts the loss.
     - medium
     - The log is a ring. ``FAIL_RELEASE`` removes only the k entries that firmware has read, and a wrapping count of dropped columns replaces the overflow bit.
     - bench run ``faillog`` (firmware's read-then-release while columns are logged, the dropped count wrapping); fail-log unit bench
   * - L5
     - Every chain starts and ends at the south edge and the log lies in the north, so the new flops at the chain ends add about 6 mm of scan wire. The chain that ends with the ``cfg_clk`` flops would take ``core_clk`` flops after them with no lockup latch.
     - medium
     - New ``core_clk`` flops go ahead of that chain's lockup latch and new ``cfg_clk`` flops after its last ``cfg_clk`` flop. The scan wire is accepted: shift runs at 100 MHz.
     - scan shift and chain balance on the ECO layout; sign-off crossings on the ECO
   * - L6
     - ``cfg_rst_n`` falls just before a write's handshake: the command pulse still reaches the core while the B response is dropped, against "no command reaches the core".
     - low
     - Interface, section Where requests meet, states it.
     - bench run ``faillog`` (a release cut by a configuration reset acts in whole or not at all)
   * - L7
     - The plan counted about 390 new flops and left out the lanes' flags, the context bits, the event stages and the command, about 520 in all, 300 to 350 um² of cells, more than the north square.
     - low
     - The specification gives the full count, the chain figure (about 440) and the area around the square.
     - the ECO stage's cell and chain report
   * - L8
     - The specification's example gave no error values, and its timeline used 17 pipeline cycles where the design takes 12.
     - low
     - Values 0x01, 0xA1 and 0xE7 are given, and the timeline uses 12.
     - model tests of the late change
   * - L9
     - A 7-bit tag repeats every 128 segments, so an old entry could match a later segment.
     - low
     - The release makes the log a queue that firmware empties as it reads. The specification requires firmware to read the log before it reuses a logged tag.
     - none (a rule for firmware)

1.25 GHz grade
--------------

The plan of the speed grade (specification, section Speed grade rsd_1g25) and its draft limits were read against the released figures, looking for faults in the budgets. The plan and the limits were fixed for each row below before the limits were locked.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The draft limits set the outside budgets at 40% and 45% of 800 ps (320 and 360 ps). A top path of 420 ps into ``m_axis_tready``, legal under ``rsd``'s 450 ps, then failed by 60 ps, and AXI4-Lite lost 200 ps, although the top takes the same abstract and its paths do not get faster. With 450 ps outside, ``rec_ready``'s released path (96.9 ps setup arc at SS, clock arrival 246.1 ps) misses by about 23 ps.
     - high
     - The external delays stay in ns at their ``rsd`` values (0.4, 0.45, 0.45 and 1.0 ns). The east ready inputs get SLVT, sizing and placement at the east pins first, and a register at the pin, by a patch of the grade's own, only if a report shows that they need one.
     - sign-off's port budgets on ``rsd_1g25``; the speed grade's run record names the worst path at ``m_axis_tready`` and ``rec_ready`` in release 1.1's ECO database timed at 800 ps (−11.7 and −14.0 ps) and in ``grade-12`` (+65.6 and +51.5 ps)
   * - G2
     - At 186 mW the released grid reads about 2.72% at the nominal bumps, and about 3.4% with the bumps shifted by 3 um, the tolerance the top was given (under 2.7% at 1.0 GHz). The planned fallback widened the M8 and M9 straps, which stand at their spacing limits, and M9 holds the abstract's supply pins.
     - high
     - Grid changes stay below M8 (M5 and M6 density, via stacks). Our own drop analysis also runs with the pattern shifted by 3 um, and the integration notes give the grade's tolerance and what is left to the top.
     - sign-off's IR-drop check at the nominal bumps; our own drop analysis at the 3 um shift (``make grade-check-ir-shift``); sign-off's IR-drop check with the bumps moved by 3 um in each diagonal direction (``make grade-signoff-ir-moved``, run ``ir-moved-1``: 2.76% on VDD and 2.49% on VSS at worst)
   * - G3
     - The inherited repair works to 11 ps on the flow's extraction, and sign-off read +10.3 ps on 38 endpoints, most of them memory write pins. At 800 ps an endpoint with 180 ps of setup at 1.0 GHz keeps about −20 ps. A 30 ps delay cell at FF costs about 53 ps at SS, so the 80 ps setup floor stops the repair on every endpoint with less than 80 + 53 = 133 ps of setup.
     - medium
     - The grade repairs hold to 12 ps on sign-off's extraction. The memories' write pins take their hold from the memories' clock lead instead of delay cells.
     - sign-off's hold at FF read against 11 ps (``make grade-check-hold``); the speed grade's run record lists the hold endpoints with under 133 ps of setup after the first synthesis (95, every one at 12 ps at FF in ``grade-12``)
   * - G4
     - Clock slew was planned at TT only. A tree at 60 ps at TT reads about 83 ps at SS (1.39 times), where our own check applies once the constraints set a clock-path limit.
     - low
     - The grade's constraints set the 60 ps limit on the clock path at every corner, and the tree is built to it at the slow corner.
     - sign-off's clock checks; our own slew check at every corner and mode (``make grade-check-clock-slew``)

Compact derivative
------------------

The plan of the compact derivative (specification, section Compact derivative rsd_compact) and its draft limits were read against the released floorplan, grid and figures, looking for faults in the budgets. The plan and the limits were fixed for each row below before the limits were locked.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The syndrome columns stand 134.4 um, so the die must be at least 136.6 um high, which the 22,341 um² cap allows only up to 163.6 um wide (ratio 1.2). At the draft's ratio of 1.3 the core is 128.9 um high; at 0.8 it is 131.5 um wide against at least 141 um of columns and reconstruction block. The fallback of two rows of eight macros facing a horizontal channel needs the macros turned a quarter, since their pins lie on the long edge.
     - high
     - The ratio runs from 1.0 to 1.2, the syndrome columns are kept, the fallback is dropped and the macros keep their orientation.
     - the derivative's own floorplan check (die, ratio range, utilization, macro orientation and channels; ``make compact-check-floorplan``, in CI); sign-off's goal ``die_area_um2`` (22,073.4 um², run ``signoff-11``)
   * - C2
     - North of the reconstruction block the band east of the columns holds about 3,200 um², and the lane (1,665 um²), solver front, erasure unit, status and registers (about 730 um²), fail log (about 280 um²), scan swap and taps come to about 2,830 um², against a placement density of 0.62. The input strip is about 13% full and the channels about 33%.
     - medium
     - The lane gets a region of its own between the columns and the reconstruction block, held to about 60% at global placement, and the control logic goes where there is room.
     - region densities and the congestion map at global placement in the floorplan's run record (``make compact-review``, run ``compact-review-2``: the lane's region at 54.8% of its cells' area, 62.4% with the root search's padding, with all of its cells; the band north of the block at 44.5%; no overflow)
   * - C3
     - ``cells = 60000`` lets synthesis hold 60,000 cells, so a netlist built with three lanes (55,118 cells in the grade) passes, as do the throughput and die goals.
     - medium
     - ``cells`` stays at twice the estimate, and a goal holds ``synth_cells`` at 40,000 or less (one lane about 30,000, two about 42,000).
     - sign-off's goals on the synthesized netlist (30,424 cells, runs ``compact-synth-1`` and ``signoff-11``)
   * - C4
     - The floorplan check and the outline step used ``rsd``'s 46% and ratio 1.3 and looked for the late change's rooms. At 57% the check fails, and without a fixed die the outline step builds 188.6 x 145.6 um (27,456 um², 80% of ``rsd``'s), over the goal.
     - medium
     - The derivative has its own floorplan settings (its fixed die, its utilization, the ratio range, no rooms), read by its floorplan script and by the check, which replace the 1.3 and 46% for this level only.
     - the floorplan check on the derivative in CI, which also runs it with ``rsd``'s settings and requires it to fail (``make compact-check-floorplan-rsd``: utilization, outline, die and keep-outs fail); the check's tests fail on a wrong ratio range, die or room share
   * - C5
     - On a die 136.6 um high, VSS rows at 25 + 50j um from the centre fall 43.3 um from the north and south edges, leaving 43 um bands over eight syndrome macros, where ``rsd``'s worst is 31.3 um and a 6 um shift (about 37 um) already read 3.3% in our own analysis. The plan said about 140 mW, but one lane decodes the same 2,048 columns, and the bank being read stays clocked three times as long, about 7 mW more: about 150 mW.
     - medium
     - The bump lattices are measured from the die's edges, so that no band of either rail is deeper than 31.3 um; the drop is judged at the workload's measured power.
     - the bump pattern and band depths in the specification (30.81 um at most); ``make compact-check-bumps`` (fails on a band over 31.3 um); sign-off's IR-drop check at the nominal bumps; our own analysis with the bumps shifted by 3 um (``make compact-check-ir-shift``); in run ``signoff-11`` sign-off read 2.23% on VDD and 2.31% on VSS at the nominal bumps and our own analysis 2.86% at worst with the bumps 3 um off

Tape-out revision and metal-only change
---------------------------------------

The plan of the tape-out revision and the metal-only change (specification, sections Spare cells and Metal-only change) was read against the released compact layout, its run records, the register RTL, the late change's patches and the scan flow, looking for faults against the budgets and between the parts. The plan was fixed for each row below. No limit changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The locked bench's register run reads ``ID`` and expects 0x52534402, writes all ones to ``IRQ_ENABLE`` with strobe 0001 and expects 0x7; the fail-log run opens with the same ``ID`` read and, once segment 6 drops columns, expects ``IRQ_STATUS`` bits 31:3 zero; the register unit bench also expects the old ``ID``. With the change these read 0x52534403, 0xF and bit 3 set.
     - high
     - The change's test patch edits the patched copy of the bench (``ID``, four-bit enable and status, bit 3 from the bench's own log model, every run that read the old values) and adds the new cause's directed runs to the fail-log run, with a reset in each cycle of the clear's transfer between the clocks. The unit benches follow in a patch of their own. The locked files stay as they are.
     - sign-off's bench on ``rsd_compact-metal`` with both test patches (run ``signoff-12``: 16 of 16, the twelve runs at one lane and the extra benches at two and three lanes); the same runs fail on the tape-out revision's RTL (all but ``errors`` and ``records``); the unit benches pass on the change and fail on the revision's RTL (``make metal-unit-tests``, in CI)
   * - M2
     - The compact closes every endpoint at 12 ps in the flow and +11.4 ps at FF in sign-off. In the frozen design's late change, new wires beside the status registers' clock leaf made those registers about 4 ps late, and rerouting pulled other endpoints to +2.7 ps. The same wiring here lands near 8 ps, and a metal-only change can mend it only with spare delay cells, about one a group in the plan.
     - high
     - The tape-out revision repairs the control band and the record queue to 16 ps at FF, and their spare groups carry four delay cells each.
     - our own hold check at 11 ps on both databases, with the units' worst listed (run ``signoff-12``: +12.02 ps at worst on both, control band +16.04 ps on the revision and +16.03 ps on the change, record queue +16.01 ps on both); the metal-only change's hold step, which took two spares (run record of the metal-only change)
   * - M3
     - The place stage stitches the chains right after global placement and only then runs its post-placement hook, so spares made there join no chain, and a second stitch fails because the scan outputs are no longer driven by a constant.
     - medium
     - Spares are made after global placement and before stitching, by a hook that is empty for ``rsd``, ``rsd-eco`` and ``rsd_1g25``.
     - the chains' lengths in the floorplan check (16 chains of 315 to 316 flops, spare flops included) and the shift simulation through every chain on both databases; the three released databases byte for byte as in release 1.3 (run ``signoff-12``)
   * - M4
     - 2% of the lane's 10,376 cells is about 208 spares, and the root search holds 45% of the lane, so about 94 spares would sit where the tightest bin reads 99% with three sites of padding and overflowed with two. Each group adds about 30 pins of ties, scan and clock wiring.
     - medium
     - No spares in the root search or in crowded bins: the groups take the freest bins of their regions, away from the macros and from the fifth of the bins with the most wire demand, and the lane's share goes to the rest of its strip.
     - the spare counts by region in the floorplan check; the congestion map of the revision's placement with the bin under each spare (worst 79.4%, none above 85%) and no overflow at global route (``make compact-review``, run ``compact-spares-4``)
