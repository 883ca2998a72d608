Segment done, memory checks and the layouts of release 1.5
==========================================================

Release 1.4.2 had a bug in the record queue and a weaker constraint on the memories than the specification asks for. Both change every level, so each level was laid out again from synthesis, with the late change and the metal-only change taken again as an ECO and as a metal-only change on the new bases.

Segment done
------------

A segment's records-done was the record queue's flush. The flush of a segment waited until its last group had left the serializer, which takes groups in FIFO order behind the records of earlier segments, and while either port register held a record with the same segment bit. A failed segment's record carried segment bit 0, because its group is cleared. So a decoded segment's ``SEG_DONE`` count and cause 0 waited for records that were not its own, for as long as ``rec_ready`` stayed low: a segment with an erased page behind a held failed-segment record read ``SEG_DONE`` 0 and ``IRQ_STATUS`` 0x4 long after its last page beat.

Each parameter copy now counts its segment's records from the push of their group to their transfer on the record port, and notes the push of the segment's last group. The segment is flushed when both say so. The failed-segment record belongs to no copy. The copy is still released by the flush, which comes only after the segment's last column has left the lanes.

The back-end bench (its Part 4) and the new top-level bench ``tb_segdone`` hold the record port with records of one segment inside and check the segments behind it. Both fail on release 1.4.2's record queue at one, two and three lanes and pass on the new one (commit messages of 7ccbfa6 and of the bench). The top-level bench ``rsd_tb`` is locked, so the new cases run in a bench of their own, which sign-off runs as an extra bench at every level. The back-end bench also showed that the bound of eight cycles from a segment's last transfer to its count holds only from the decode of its last column where that comes later: a segment whose last record left before its last column was decoded was counted 46 cycles after that record. The interface says so.

Memory checks
-------------

The constraints derated the three memories' delay arcs by 10% but not their setup and hold checks, so a 50 ps hold check of a memory pin was timed as 50 ps. ``set_timing_derate -early -cell_check 1.10`` and ``-late -cell_check 1.10`` on the memories now make it 55 ps, and a setup check of 50 ps 55 ps, in both modes and at every level. Sign-off reads the derated checks: the grade's worst write pin showed a library hold time of 55.0 ps in its report.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - what it showed
   * - ``layout-15a``
     - the new RTL and constraints through every level's flow (``make signoff`` stopped at the grade)
     - rsd and the late change routed. The grade's global route left one M4 cell one track over capacity (103%, at x 68, y 73 um) and the compact derivative's one more (107%, x 45, y 70 um), both in the solver's logic between the syndrome memories and the lanes, so both stopped before detailed routing.
   * - ``layout-15b``
     - one free site beside each of the solver's own cells on the grade and the compact derivative (``flow/solver_padding.tcl``, 2,990 and 1,380 cells)
     - No overflow at either global route, no violation after detailed routing. Grade setup +16.6 ps at the global route, compact derivative +164.2 ps.
   * - ``pre-15``
     - sign-off's layout and timing checks alone on each level (``--only``)
     - Every check passed on all five. Hold at FF: rsd +10.5 ps on four memory write pins, the grade +10.8 ps on one (``wdata_in[63]`` of syndrome bank 0 word 0), which the grade left to the memories' clock lead. Sign-off reads the memory write pins up to 0.6 ps below the flow's extraction.
   * - ``layout-15c``
     - rsd's routed stage mends hold to 12 ps (was 11), and the grade's memory write pins take delay cells like other endpoints
     - rsd +12.0 ps at FF in the flow, the late change on it +12.0 ps with 39 delay cells for hold (333 on the base mended to 11 ps), the grade +12.0 ps. The late change removes the same 287 frozen cells. The compact levels came out as in ``layout-15b``.

The cross-clock check (``make check-cross-clock`` and the level variants) times the crossings between ``core_clk`` and ``cfg_clk`` register to register. Hold at FF binds the skew that the two clock pins may have in every level, and the worst are the grade's 12.9 ps with ``cfg_clk`` late and the late change's 14.0 ps with ``cfg_clk`` early, so the integration notes allow 12 ps either way.

Sign-off
--------

Run ``signoff-14`` is sign-off with ``--record`` and every own check on each level of the checkout of ``layout-15c``, at e987b78 for ``rsd`` and ``rsd-eco`` and at 1f66191 for the other three. The two commits differ in the latency check's rule and the unit-test target only, and no database was built again between them. Every level ended in SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - checks
     - own checks
   * - ``rsd``
     - +157.6 ps
     - +11.4 ps
     - PASS, 28
     - all but latency, which passed in ``latency-14`` and ``latency-14b``
   * - ``rsd-eco``
     - +51.9 ps
     - +11.3 ps
     - PASS, 29
     - all but latency, which passed in ``latency-14`` and ``latency-14b``
   * - ``rsd_1g25``
     - +35.2 ps at 800 ps
     - +11.5 ps
     - PASS, 28
     - all passed
   * - ``rsd_compact``
     - +174.7 ps
     - +11.9 ps
     - PASS, 28
     - all passed
   * - ``rsd_compact-metal``
     - +156.4 ps
     - +12.0 ps
     - PASS, 29
     - all but latency, which passed in ``latency-14b``

The latency check read the back-end bench's column latency from the last 30 lines that the bench's script prints, and the held-record cases now print after it: ``latency: FAIL, a bench printed no latency`` on ``rsd`` and ``rsd-eco``, with ``column latency 12 to 12 cycles`` in the bench's log. The rule reads the whole log since 1f66191, and run ``latency-14`` passed both on the same build. On ``rsd_compact-metal`` the bench itself failed: the change's fourth cause (``IRQ_STATUS`` bit 3, dropped columns) was set by the bench's earlier parts, so the held-record cases read 13, 9 and 11 where they expect 5, 1 and 3. They compare causes 0 to 2 alone since d7fbf2b, and run ``latency-14b`` (``make latency`` and its four level variants on the same build) passed on all five levels: 12 cycles, lane 10.

Of ``rsd``'s mutants, 28 of 30 and 19 of 20 in control logic were caught, every one by a run of the top-level bench. The new survivor is ``excess_q`` of lane 0's locator stuck at 0, a guard that the descriptor check makes unreachable (verification notes, section Coverage and mutants).

The metal-only change bound 4 flops and 68 gates to spares: 35 gates and the 4 flops of the control band's groups, 6 gates of the record queue's, 19 of the lane's and 8 of the north groups', and one more spare for hold, 73 in all (``7_1_bind.rpt``, ``7_3_hold_bind.log``). The gates outside the control band and the record queue lie up to 40.5 um from where they belong, 18.2 um on average. The late change's new cells mostly lie beside the logic that they join: 11 of 3,570 lie in the three squares kept free for them (a count of the cells in the final DEF that the frozen database lacks).

What was not run: sign-off's drop with the grade's bumps moved 3 um (``make grade-signoff-ir-moved``, run ``ir-moved-1`` on release 1.2.1's layout) was not run again on the new grade. The metal-only change's sign-off was started twice by mistake. The second start stopped at once on sign-off's lock of its output folder (``SIGNOFF ERROR: another run is using ...``) and was ended with its own checks half done, and both wrote to one log. The lines after the first start's verdict are that start's own checks alone. The record queue's unit on the metal-only change keeps 15.91 ps of hold at FF on one endpoint, under the 16 ps that its repair aims at and over the 11 ps margin.
