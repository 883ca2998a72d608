Release notes of rsd
====================

These notes list the releases of ``rsd`` from 1.0 to 1.5, newest first, with what each brought to the top level, the runs behind it, how to build it and what it left open. The design is described in the specification and the integration notes.

Releases
--------

Dates are those of the release commits. A sign-off run made with ``SIGNOFF_ARGS=--record`` writes ``runs/signoff.csv`` instead of checking it, so it counts one check fewer than a release run on the same database. The verdict lines of each sign-off run are in ``runs/signoff-N/`` (those of ``signoff-12b`` in ``runs/signoff-12/``).

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - date
     - sign-off run
     - release runs
   * - 1.5
     - 3473f21
     - 2026-12-27
     - ``signoff-14``
     - ``release-eco-1.5``, ``release-rsd-1.5``, ``release-compact-1.5``, ``release-metal-1.5``, ``release-grade-1.5``
   * - 1.4.2
     - 401abed
     - 2026-12-26
     - ``signoff-13`` (release 1.4.1's)
     - ``release-eco-1.4.2``, ``release-metal-1.4.2``, ``release-compact-1.4.2``, ``release-grade-1.4.2``, ``release-rsd-1.4.2``
   * - 1.4.1
     - d0dd287
     - 2026-12-26
     - ``signoff-13``
     - ``release-eco-1.4.1``, ``release-metal-1.4.1``, ``release-compact-1.4.1``, ``release-grade-1.4.1``, ``release-rsd-1.4.1``
   * - 1.4
     - fc3313d
     - 2026-12-26
     - ``signoff-12``, ``signoff-12b``
     - ``release-compact-1.4``, ``release-metal-1.4``, ``release-grade-1.4``, ``release-rsd-1.4``
   * - 1.3
     - 3590e35
     - 2026-12-26
     - ``signoff-11``
     - ``release-compact-1.3``, ``release-grade-1.3``, ``release-rsd-1.3``
   * - 1.2.1
     - 9c0fe4e
     - 2026-12-26
     - ``signoff-10``
     - ``release-grade-1.2.1``, ``release-rsd-1.2.1``
   * - 1.2
     - 0e7d3b6
     - 2026-12-25
     - ``signoff-9``
     - ``release-rsd-1.2``, ``release-grade-1.2``
   * - 1.1
     - 79dfb61
     - 2026-12-25
     - ``signoff-8``
     - ``release-rsd-1.1``, ``release-eco-1.1``
   * - 1.0
     - 4339a02
     - 2026-12-25
     - ``signoff-6``
     - ``release-rsd``, ``release-eco``

Databases and releases
----------------------

Each sign-off run rebuilt the databases that its release carried over and found them the same, byte for byte. Two were replaced rather than carried over, the ECO in release 1.1 and the compact derivative in release 1.4, and release 1.5 replaced all five. The prefixes are those of the final DEFs' SHA-256 sums in the release record and, for the databases of release 1.4.1, in the excerpt of run ``signoff-13`` (``runs/signoff-13/figures.txt``).

.. list-table::
   :header-rows: 1

   * - database
     - make target
     - release
     - commit
     - final DEF, SHA-256
   * - ``rsd``, the frozen design
     - ``make final``
     - 1.5
     - 3473f21
     - 83c12259c7d0c36a
   * - ``rsd-eco``, the late change as an ECO
     - ``make eco-gds``
     - 1.5
     - 3473f21
     - c4a951f111abdb2e
   * - ``rsd_1g25``, the 1.25 GHz grade
     - ``make grade-final``
     - 1.5
     - 3473f21
     - caec379ad70a81c7
   * - ``rsd_compact``, tape-out revision
     - ``make compact-gds``
     - 1.5
     - 3473f21
     - dcb1c79d94aaeeb3
   * - ``rsd_compact-metal``, metal-only change
     - ``make metal-gds``
     - 1.5
     - 3473f21
     - 0f11dc5413ad28b7
   * - ``rsd``, the frozen design
     - ``make final``
     - 1.0
     - 4339a02
     - 8e096755
   * - ``rsd-eco``, the late change as an ECO
     - ``make eco-gds``
     - 1.1 (1.0's database was replaced)
     - 79dfb61
     - e8c4aeade54929af (1.0's not recorded)
   * - ``rsd_1g25``, the 1.25 GHz grade
     - ``make grade-final``
     - 1.2, signed off at its clock in 1.2.1
     - 0e7d3b6, 9c0fe4e
     - da66f9bb274316c8
   * - ``rsd_compact`` without spares
     - ``make compact-gds``
     - 1.3
     - 3590e35
     - 90b15dd0d60deb78
   * - ``rsd_compact``, tape-out revision
     - ``make compact-gds``
     - 1.4
     - fc3313d
     - dc31bd40710c4aa0
   * - ``rsd_compact-metal``, metal-only change
     - ``make metal-gds``
     - 1.4
     - fc3313d
     - 92dbdb5bd1662203

The rows below release 1.5's are the databases of releases 1.0 to 1.4.2, which build from their commits. Release 1.4.1 (d0dd287) signs off the late change and the metal-only change with the same databases as 1.4. Release 1.3's derivative without spares builds from 3590e35. Later commits build ``rsd_compact`` as the tape-out revision.

Release 1.5
-----------

This release mends one bug and one constraint, and every level was laid out again from synthesis for them.

- A decoded segment was counted in ``SEG_DONE`` and raised cause 0 only once the records of earlier segments had left the record port, a held failed-segment record included, so with ``rec_ready`` low it could wait indefinitely behind records that were not its own. The record queue now counts each parameter copy's records from their push to their transfer, and a segment is done once its last column has left the lanes and its own count is zero (specification, section Data flow, and the run record of release 1.5). A segment is counted within eight ``core_clk`` cycles of its last record or page beat transfer, or of the decode of its last column where that comes later (interface, section Registers).
- The memories' setup and hold checks are now derated by 10%, each the way that makes it harder, as their delays were. A 50 ps hold check of a memory pin is timed as 55 ps.
- The interface settles what unnamed register bits do, that a failed segment is never done, which handshakes make a read and a write meet, the edge on which a domain first takes a transfer, and when counts and causes follow their events. The integration notes give the stripe input's shift-mode budget as 400 ps, as the constraints set it, and allow 12 ps of skew either way between the two clock pins, which the new own check ``check-cross-clock`` holds every level to.
- The new bench ``tb_segdone`` checks at the ports when a segment is counted behind held records, and sign-off runs it as an extra bench at every level. The back-end bench has the same cases.
- The pin placer moved two groups of ``rsd``'s pins along their edges: ``m_axis_*`` now span y 50.268 to 84.540 um on the east edge (was 43.644 to 106.812) and ``core_rst_n`` stands at x 109.212 um (was 99.804). On ``rsd_compact`` the stripe input's control pins, ``rec_*`` and the clocks and resets moved by up to 5.1 um. The integration notes give the new positions, and the top's floorplan must take them.
- Layout: the grade and the compact derivative pad the solver's own cells by one site (their global routes left one track of overflow), ``rsd``'s routed stage mends hold to 12 ps (sign-off read 10.5 ps at a repair to 11), and the grade's memory write pins take delay cells like other endpoints. ``rsd``'s hold at FF is now +11.4 ps in sign-off, so the one open point of the frozen design's hold margin is closed.

The late change is taken again as an ECO on the new frozen database (3,570 cells added, 287 removed, none moved or resized), and the metal-only change again on the spare cells of the new tape-out revision (73 spares taken, 147 nets routed again). The scripts and patches of both changes are those of release 1.4.2, and none of them was left unused.

Run ``signoff-14`` is sign-off with ``SIGNOFF_ARGS=--record`` and every own check on each level, on a checkout of e987b78 (for ``rsd`` and ``rsd-eco``) and 1f66191 (for the other three) with the databases built there from 529a5ce on (layouts ``layout-15a`` to ``layout-15c``). Every level ended in SIGNOFF PASS. The latency own check failed there on three levels and passed on all five when run again on the same build (run ``latency-14b``): on ``rsd`` and ``rsd-eco`` it read the back-end bench's figure from the last 30 lines of its log, which the new cases had pushed out, and on ``rsd_compact-metal`` the bench's new cases counted the change's fourth interrupt cause as an error. Both were mended in the checks and the bench, not in the design (run record of release 1.5).

Every level passed sign-off in ``signoff-14``: ``rsd`` with 28 checks, ``rsd-eco`` with 29 and 7,068 of 7,068 registers equal to the reference, ``rsd_1g25`` and ``rsd_compact`` with 28, and ``rsd_compact-metal`` with 29 and 5,059 of 5,059 registers equal to the reference. To build it, run ``make signoff`` on a checkout of 3473f21.

The release runs are ``signoff run --release`` on the checkout of ``signoff-14`` updated to 3473f21, with that run's build (release record).

.. list-table::
   :header-rows: 1

   * - configuration
     - release run
     - release verdict
   * - ``rsd``
     - ``release-rsd-1.5``
     - PASS, 29 checks
   * - ``rsd-eco``
     - ``release-eco-1.5``
     - PASS, 30 checks
   * - ``rsd_1g25``
     - ``release-grade-1.5``
     - PASS, 29 checks
   * - ``rsd_compact``
     - ``release-compact-1.5``
     - PASS, 29 checks
   * - ``rsd_compact-metal``
     - ``release-metal-1.5``
     - PASS, 30 checks

CI run ``ci-1.5`` on a fresh clone of 3473f21 with an empty HOME ended in ``ci: 13 passed, 0 failed`` after 20 minutes, beside the late change's release run.

Still open at this release: the README lists each point with the section that explains it. Sign-off's drop with the grade's bumps moved 3 um was not run again on the new grade.

Release 1.4.2
-------------

Release 1.4.2 is commit 401abed. It changes documents only, and no database, lock file, constraint or check. The README became a short front page with one small picture of ``rsd``, these notes took the release history from it, and the pictures of ``rsd_1g25``, ``rsd_compact`` and ``rsd_compact-metal`` moved to their sections of the integration notes. ``make layout-image`` writes the small picture as a second output, and the picture of ``rsd`` with the M7 strip and those of the other levels come out byte for byte as before (run ``image-small-1``). ``scripts/run_excerpt.py`` writes excerpts of a sign-off run's reports and of the own checks' results, and ``runs/signoff-13/figures.txt`` and ``runs/signoff-13/own_checks.txt`` now back the figures that the documents quote from run ``signoff-13``.

Reading the documents against those excerpts corrected a few figures. The cell limit of ``rsd`` and the ECO is the 96,000 planned in the locked limits (twice the estimate of 48,000), which the README had given as the estimate. With the bumps 3 um off our own analysis leaves 0.135% of the supply on VSS on the tape-out revision (2.865%, run ``signoff-13``) and 0.134% on the metal-only change (2.866%), where the README had 2.87% and 0.13% for both and the integration notes release 1.3's 0.14%. The metal-only change took 21 gates from the control band's spares and 12 from the record queue's, which the README and the run record of the change had called used up. The spare cells are 2.03% of the cells placed before them, not of the placed cells.

The databases, and so every figure, are those of release 1.4.1 and run ``signoff-13``. What is open is as in release 1.4.1, and the README lists it with the section that explains each point. To build it, run ``make signoff`` on a checkout of 401abed.

The release runs are ``signoff run --release`` on the checkout of ``signoff-13`` updated to 401abed, with that run's build (release record).

.. list-table::
   :header-rows: 1

   * - configuration
     - release run
     - release verdict
   * - ``rsd``
     - ``release-rsd-1.4.2``
     - PASS, 29 checks
   * - ``rsd-eco``
     - ``release-eco-1.4.2``
     - PASS, 30 checks
   * - ``rsd_1g25``
     - ``release-grade-1.4.2``
     - PASS, 29 checks
   * - ``rsd_compact``
     - ``release-compact-1.4.2``
     - PASS, 29 checks
   * - ``rsd_compact-metal``
     - ``release-metal-1.4.2``
     - PASS, 30 checks

CI run ``ci-1.4.2`` on a fresh clone of 401abed with an empty HOME ended in ``ci: 13 passed, 0 failed`` after 27 minutes, beside two of the release runs.

Release 1.4.1
-------------

This release closes sign-off's equivalence check, the one check left open on ``rsd-eco`` and ``rsd_compact-metal``. Each change's final netlist is now compared with a reference netlist that keeps its base's synthesized gates, with the altered points driven by the resynthesis's cones (verification notes, section Equivalence of the changes). ``make eco-reference`` and ``make metal-reference`` prove each reference equal to its patched RTL before sign-off reads it. No database changed, and no hand-off run is recorded for this release. In ``runs/signoff.csv`` the ``synth_cells`` of the two changes now count the references (56,667 for ``rsd-eco``, was 54,548, and 30,520 for ``rsd_compact-metal``, was 30,424). ``make compact-equiv-final`` and ``make metal-equiv`` join the own checks.

Run ``signoff-13`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 4ae7215 (129 minutes on 15 cores), and every own check passed. The release runs used its checkout updated to d0dd287 and its build.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff-13``
     - release run
     - release verdict
   * - ``rsd``
     - PASS, 28 checks
     - ``release-rsd-1.4.1``
     - PASS, 29 checks
   * - ``rsd-eco``
     - PASS, 29 checks, 7,056 of 7,056 registers equal to the reference
     - ``release-eco-1.4.1``
     - PASS, 30 checks
   * - ``rsd_1g25``
     - PASS, 28 checks
     - ``release-grade-1.4.1``
     - PASS, 29 checks
   * - ``rsd_compact``
     - PASS, 28 checks
     - ``release-compact-1.4.1``
     - PASS, 29 checks
   * - ``rsd_compact-metal``
     - PASS, 29 checks, 5,048 of 5,048 registers equal to the reference
     - ``release-metal-1.4.1``
     - PASS, 30 checks

The two new own checks came after 4ae7215 and did not run inside ``signoff-13``. Run ``post-13`` ran them on its build at ead6ab6 and proved both final netlists (2,956 points each), and the five tests that must see an equivalence rule fail saw it fail. CI run ``ci-1.4.1`` on a fresh clone of d0dd287 ended in ``ci: 13 passed, 0 failed`` after 22 minutes.

To build it, ``make signoff`` on a checkout of d0dd287 builds the five databases and both references. The release record takes them to be those of ``signoff-13``, because d0dd287 adds only documents, ``runs/signoff.csv`` and the verdict lines to ead6ab6.

Still open at this release:

- The metal-only change took 65 of its 98 spare gates from the lane's groups and the rest of the block, up to 31 um from the logic, and ``rdata[3]`` runs through 13 spare gates (specification, section Metal-only change).
- The metal-only change's new wires are not kept away from the clock nets. Hold at FF stays at +11.8 ps.
- The untaken spare flops are declared to the equivalence runner, and the checker's own list of unpaired registers is not read back (run record of the changes' reference netlists, section Not covered).
- With the bumps 3 um off, the grade's drop reads 2.76% (``ir-moved-1``) and the tape-out revision's 2.865% on VSS (our own analysis in ``signoff-13``), against the 3% limit.

Release 1.4
-----------

``rsd_compact`` is from now on the tape-out revision, with 645 spare cells and 50 ties in 50 groups (2.03% of the 31,726 cells placed before them, run ``compact-spares-4``) and hold repaired to 16 ps at FF where a change will land (specification, section Spare cells). Die, pins, bumps, abstract and function are release 1.3's, and its timing views differ only in their figures.

``rsd_compact-metal`` is a firmware request made on the revision in metal alone. ``IRQ_STATUS`` bit 3 is set for each column that the fail log drops, ``IRQ_ENABLE`` gains bit 3, and ``ID`` reads 0x52534403 (interface, section Interrupt on dropped columns). It takes 102 spares, 4 flops and 96 gates for the logic and 2 for hold (run ``metal-8``), and changes only M1 to M5 and V1 to V4. Sign-off's frozen check found no cell added, removed, moved or resized and 181 nets rerouted (``signoff-12b``). The top keeps its floorplan, bumps and abstract (equal by content, ``make metal-check-abstract``) and the revision's scan chains. Timing changes in the AXI4-Lite address inputs, read data and ``irq``, so the top must take the change's own timing models.

Run ``signoff-12`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of eb017b9 (124 minutes on 15 cores). The metal-only change failed there, because no rule built its resynthesized netlist, sign-off's reference at the time, and the disk filled during its own checks. Run ``signoff-12b`` is ``make metal-signoff SIGNOFF_ARGS=--record`` on the same checkout and build, updated to 3b8e0aa, which adds the rule. The release runs used the checkout of ``signoff-12`` updated to fc3313d and its build.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff-12``, ``signoff-12b``
     - release run
     - release verdict
   * - ``rsd``
     - PASS, 28 checks
     - ``release-rsd-1.4``
     - PASS, 29 checks
   * - ``rsd-eco``
     - OPEN, 28 passed, equiv open (212 of 7,056 registers undecided)
     - not run
     -
   * - ``rsd_1g25``
     - PASS, 28 checks
     - ``release-grade-1.4``
     - PASS, 29 checks
   * - ``rsd_compact``
     - PASS, 28 checks
     - ``release-compact-1.4``
     - PASS, 29 checks
   * - ``rsd_compact-metal``
     - OPEN in ``signoff-12b``, 28 passed, equiv open (6 of 5,048 registers undecided)
     - ``release-metal-1.4``
     - FAIL, 29 passed, equiv failed

Every own check passed on all five (on the change in ``signoff-12b``). In run ``handoff-7`` the views check passed on all five databases. CI run ``ci-1.4`` on a fresh clone of 4c78c57, not the release commit, ended in ``ci: 13 passed, 0 failed`` after 17 minutes (run table).

To build it, run ``make signoff`` on a checkout of fc3313d, or ``make compact-gds`` and ``make metal-gds``. The release record takes the databases to be those of ``signoff-12`` and ``signoff-12b``, because fc3313d adds documents, ``runs/signoff.csv`` and the verdict lines to 3b8e0aa and two later rules.

Sign-off's equivalence check stayed open on both changes. On the metal-only change it left 6 ``numerator_q`` registers of the lane's value units undecided after three remedies (run record of the tape-out revision and the metal-only change, section Equivalence). Release 1.4.1 closed both.

Release 1.3
-----------

This release adds ``rsd_compact``, the late change's function with one solver lane on a die of 161.568 x 136.620 um (22,073.4 um², 64.2% of ``rsd``'s), without spare cells. It has ``rsd``'s ports, clocks, modes and port budgets but is not a drop-in. Its die, pin positions, bump pattern (measured from the die's edges) and abstract are its own (integration notes, section Compact derivative rsd_compact). With one lane a segment's first output comes about 2,060 cycles after the solver takes its bank, against about 695 in ``rsd``, so firmware that times out on a segment's first record must allow for it. The block still takes a segment every 4,097 cycles.

Run ``signoff-11`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 4e58ae5 (two hours on 15 cores). The release runs used a clean checkout of 3590e35 with its build.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff-11``
     - release run
     - release verdict
   * - ``rsd``
     - PASS, 28 checks
     - ``release-rsd-1.3``
     - PASS, 29 checks
   * - ``rsd-eco``
     - OPEN, 28 passed, equiv open (212 of 7,056 registers undecided)
     - not run
     -
   * - ``rsd_1g25``
     - PASS, 28 checks
     - ``release-grade-1.3``
     - PASS, 29 checks
   * - ``rsd_compact``
     - PASS, 28 checks
     - ``release-compact-1.3``
     - PASS, 29 checks

Every own check passed on all four, and in run ``handoff-6`` so did the views check. CI run ``ci-1.3`` on a fresh clone of 1597cd6, not the release commit, ended in ``ci: 11 passed, 0 failed`` after 18 minutes.

To build it, run ``make signoff`` on a checkout of 3590e35, or ``make compact-gds``. Run ``rebuild-1.3`` (``make compact-final`` on that commit) gave the synthesized netlist, final DEF and final netlist of ``signoff-11`` again.

The late change's equivalence check stayed open until 1.4.1. Two mutants in the syndrome memory's read enables survive sign-off's draw besides ``rsd``'s two. Neither changes an output, and the unit bench ``synd_mem`` catches both (verification notes, section Compact derivative rsd_compact). The views check compares only ``rec_valid`` with the block's own report, so the ``m_axis_*`` arcs may read a few percent early at the top, which still stands.

Release 1.2.1
-------------

This release signs off ``rsd_1g25`` at 0.8 ns. The testbench now counts ``core_clk`` rising edges instead of dividing the simulation time by the period (verification notes, section Cycle count). It is the only input of the databases that changed, and no layout changed. Sign-off's drop check with the bumps moved 3 um in each diagonal direction read at worst 2.76% on VDD and 2.49% on VSS (run ``ir-moved-1``), so the grade's bumps must lie within 3 um of their positions, with 0.24% of the supply left on VDD (integration notes, section Speed grade rsd_1g25).

Run ``signoff-10`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 6e946ce (95 minutes on 15 cores, beside other runs). The release runs used a clean checkout of 9c0fe4e with its build.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff-10``
     - release run
     - release verdict
   * - ``rsd``
     - PASS, 28 checks
     - ``release-rsd-1.2.1``
     - PASS, 29 checks
   * - ``rsd-eco``
     - OPEN, 28 passed, equiv open (212 of 7,056 registers undecided)
     - not run
     -
   * - ``rsd_1g25``
     - PASS, 28 checks, at 0.8 ns: bench 16 of 16, gate-level 24 of 24, coverage 100% and 100%, mutants 96.7% and 95%
     - ``release-grade-1.2.1``
     - PASS, 29 checks

The first try of ``release-rsd-1.2.1``, beside the grade's release run and a CI run, was ended by the out-of-memory killer with no verdict and was run again alone. A CI run on a fresh clone of 9c0fe4e, which the record does not name, ended in ``ci: 8 passed, 0 failed`` after 14 minutes.

To build it, run ``make signoff`` on a checkout of 9c0fe4e, or ``make final``, ``make eco-gds`` and ``make grade-final``. Run ``rebuild-1.2`` (``make final eco-final grade-final`` on 0e7d3b6) gave the netlists and final DEFs of ``signoff-10``, so 1.2 and 1.2.1 share their databases.

The late change's equivalence check stayed open until 1.4.1 (``equiv-retry-1`` left the same 212 registers undecided).

Release 1.2
-----------

This release adds ``rsd_1g25``, the late change's function built again from synthesis with ``core_clk`` at 1.25 GHz and ``cfg_clk`` at 625 MHz. It is a drop-in for ``rsd``, with the same abstract (the same file, byte for byte, in run ``handoff-5``), pins, supply pins, M7 reservation, bump pattern and port budgets. Its ``core_clk`` latency is 375.6 ps at SS in the models, about 120 ps later than ``rsd``'s, and the top's registers that talk to the block must be clocked near that arrival, using the grade's own views. It leaves the top 0.45% of the supply at the nominal bumps (integration notes, section Speed grade rsd_1g25). The frozen design and the ECO came out byte for byte as in release 1.1.

Run ``signoff-9`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 2b8dfdf (79 minutes on 15 cores). The release runs used a clean checkout of 0e7d3b6 with its build.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff-9``
     - release run
     - release verdict
   * - ``rsd``
     - PASS, 28 checks
     - ``release-rsd-1.2``
     - PASS, 29 checks
   * - ``rsd-eco``
     - OPEN, 28 passed, equiv open (212 of 7,056 registers undecided)
     - not run
     -
   * - ``rsd_1g25``
     - OPEN, 24 passed, bench, coverage, mutants and gatesim open
     - ``release-grade-1.2``
     - FAIL, 25 passed, bench, coverage, mutants and gatesim failed

Every own check passed on all three, among them the grade's bench at 0.75 ns (``make grade-bench``, 16 of 16), and in run ``handoff-5`` so did the views check. No CI run is recorded for this release.

To build it, run ``make signoff`` on a checkout of 0e7d3b6, or ``make grade-final``. Run ``rebuild-1.2`` shows that this commit still builds the same three databases.

The grade's runs at 0.8 ns stayed open. Two testbench runs (``random`` with seed 2 and ``faillog``) failed there on every netlist by the testbench's cycle count, so coverage and mutants could not start (run record of the speed grade, section The testbench at 0.8 ns). Release 1.2.1 closed them, and the late change's equivalence check stayed open until 1.4.1.

Release 1.1
-----------

This release takes the late change's ECO database to the specification's 11 ps hold margin (run record of the late change at the hold margin). Each frozen clock net gets one new clock buffer at its driver and hold is repaired to 12 ps on every endpoint. Setup at SS rose from +51.5 ps to +116.4 ps and hold at FF from +5.9 ps to +11.4 ps. Outline, pins, macros and frozen cells are release 1.0's, with 4,148 cells added, 292 removed and none moved or resized. Its models give a ``core_clk`` minimum period of 890.0 ps at SS, and ``make handoff`` now writes its views beside the frozen ones (integration notes, section The ECO database). The frozen design is unchanged.

Run ``signoff-8`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of e2d59a7 (48 minutes on 15 cores). The release runs used a clean checkout of 79dfb61 with its build.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff-8``
     - release run
     - release verdict
   * - ``rsd``
     - PASS, 28 checks
     - ``release-rsd-1.1``
     - PASS, 29 checks
   * - ``rsd-eco``
     - OPEN, 28 passed, equiv open (212 of 7,056 registers undecided)
     - ``release-eco-1.1``
     - FAIL, 29 passed, equiv failed

Every own check passed on both, and in run ``handoff-4`` so did the views check. A CI run on a fresh clone of 79dfb61, which the record does not name, ended in ``ci: 6 passed, 0 failed`` after 8.5 minutes.

To build it, run ``make signoff`` on a checkout of 79dfb61, or ``make final`` and ``make eco-gds``. 79dfb61 adds only documents, the pending row's figures and ``runs/signoff.csv`` to e2d59a7.

The late change's equivalence check stayed open until 1.4.1. The new clock buffers delay the frozen registers' clock by 1.3 to 1.9 ps on average at FF and up to 4.4 ps, which the hold repair covers inside the block.

Release 1.0
-----------

This is the frozen design ``rsd``, a hard block of 211.464 x 162.540 um with ``core_clk`` at 1.0 GHz, ``cfg_clk`` at 500 MHz, 16 scan chains and ``ID`` 0x52534401. Its drop holds only if the top feeds it from bumps over it (integration notes, section Power). The late change ``rsd-eco`` comes with it as an ECO on the frozen routed database (specification, section Late change). It adds the fail log at 0x100 to 0x17F, reads ``ID`` 0x52534402 and keeps the frozen outline, pins, macros and M7 reservation, so one abstract and supply feed serve both. The ECO added 3,429 cells and removed 292 (run ``eco-2``).

Run ``signoff-6`` is ``make signoff`` on a clean checkout of 4339a02 (53 minutes on 15 cores).

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff-6``
     - release run
     - release verdict
   * - ``rsd``
     - PASS, 29 checks
     - ``release-rsd``
     - PASS, no check count recorded
   * - ``rsd-eco``
     - OPEN, 29 passed, equiv open (212 of 7,056 registers undecided)
     - ``release-eco``
     - FAIL, 29 passed, equiv failed

Every own check passed on both. ``release-rsd`` ran on a clean checkout of 90fae2a, whose frozen database is that of ``signoff-6`` (15 minutes), and ``release-eco`` on the build of ``signoff-6``. No CI run is recorded.

To build it, run ``make signoff`` on a checkout of 4339a02, or ``make final`` and ``make eco-gds``.

Open at this release:

- The late change's equivalence check, with 212 of 7,056 registers undecided, because the final netlist keeps the lanes' frozen gates and the resynthesis builds them in other shapes (run record of the late change). Sign-off's ``rtl`` check passed, on proofs and 20,000 random cycles for the points that the proof left, and ``make eco-equiv`` proved the final netlist equal to the patched RTL. Release 1.4.1 closed it.
- The ECO's hold of +5.9 ps at FF, under the specification's 11 ps margin, closed in release 1.1.
- The frozen design's sign-off reads hold down to +10.3 ps at FF on 38 endpoints, where its flow read 11 ps. This stays in every release, and the ECO database repairs those endpoints from 1.1 on.
