Release 1.0 runs
================

Run ``signoff-6`` is ``make signoff`` from a clean checkout of commit 4339a02, with the locked limits beside it. It took 53 minutes on 15 cores: synthesis, layout and GDS of the frozen design, its sign-off and own checks, then the late change's copy, synthesis, ECO stage and GDS, its sign-off and own checks. The frozen database came out the same, byte for byte, as those of ``signoff-4`` and ``signoff-5`` (the DEF's SHA-256 begins 8e096755), and the ECO's figures equal those of ``eco-2``. The verdict lines of both sign-offs are in ``runs/signoff-6/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - own checks
   * - ``rsd``
     - SIGNOFF PASS, 29 checks
     - +124.3 ps
     - +10.3 ps
     - 2.18%
     - all passed
   * - ``rsd-eco``
     - SIGNOFF OPEN, 29 checks passed, equiv open
     - +51.5 ps
     - +5.9 ps
     - 2.17%
     - all passed

Sign-off's equivalence check of the ECO left 212 of 7,056 registers undecided, all in the lanes' Forney and error-value registers, where the final netlist keeps the frozen gates and the resynthesized netlist has other ones. This is the one row of ``signoff/pending``, with its figures at other time-outs (run record of the late change). Sign-off's ``rtl`` check of the same netlist against the patched RTL passed, on proofs and 20,000 random cycles for the points that the proof left.

``signoff run signoff/rsd.toml --release`` on a clean checkout of 90fae2a (run ``release-rsd``, 15 minutes), whose frozen database is the one of ``signoff-6``, ended in SIGNOFF PASS. ``signoff run signoff/rsd_eco.toml --release`` on the build of ``signoff-6`` (run ``release-eco``) cannot pass while the equivalence item stays open, since a release allows nothing open. It ended as expected::

   SIGNOFF FAIL rsd-eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Every other check of the ECO passed in the release run as in ``signoff-6``.

Release 1.1 runs
================

Run ``signoff-8`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit e2d59a7, the last change of the late change's stage. It took 48 minutes on 15 cores and wrote ``runs/signoff.csv``. The frozen database came out the same, byte for byte, as those of ``signoff-4`` to ``signoff-6`` (the DEF's SHA-256 begins 8e096755), and the ECO database the same as that of ``eco-7``. Every own check passed on both, ``make check-bumps`` among them. The verdict lines of both sign-offs are in ``runs/signoff-8/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - own checks
   * - ``rsd``
     - SIGNOFF PASS, 28 checks (record written, not compared)
     - +124.3 ps
     - +10.3 ps
     - 2.18%
     - all passed
   * - ``rsd-eco``
     - SIGNOFF OPEN, 28 checks passed, equiv open
     - +116.4 ps
     - +11.4 ps
     - 2.17%
     - all passed

Release 1.1 is commit 79dfb61, which adds the documents, the pending row's figures and ``runs/signoff.csv`` to e2d59a7, so its databases are those of ``signoff-8``. ``signoff run signoff/rsd.toml --release`` on a clean checkout of 79dfb61 with the build of ``signoff-8`` (run ``release-rsd-1.1``) ended in SIGNOFF PASS, with the record check comparing the run's figures with ``runs/signoff.csv``::

   SIGNOFF PASS rsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rsd_eco.toml --release`` on the same checkout and build (run ``release-eco-1.1``) cannot pass while the equivalence item stays open, as in release 1.0. Every other check passed, the record check among them, and it ended::

   SIGNOFF FAIL rsd-eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

``make handoff`` on the same build (run ``handoff-4``) wrote the views of both databases, and the views check passed on both. A CI run (``bash .ci/run``, with an empty home folder) on a fresh clone of 79dfb61 ended in ``ci: 6 passed, 0 failed`` after 8.5 minutes.

Release 1.2 runs
================

Run ``signoff-9`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 2b8dfdf, with the locked limits beside it. It took 79 minutes on 15 cores: the frozen design, the late change's ECO and the grade ``rsd_1g25``, each from synthesis to GDS with its sign-off and own checks, and it wrote ``runs/signoff.csv``. The verdict lines of the three sign-offs are in ``runs/signoff-9/``.

The grade shares constraints and scripts that release 1.1 held for ``rsd`` alone (``constraints/rsd_func.sdc``, ``flow/setup.tcl``, ``flow/cts.tcl``, ``flow/eco.tcl``, ``flow/pins.tcl``, ``flow/pdn.tcl`` and the make includes), generalized with ``rsd``'s values as defaults. In ``signoff-9`` the frozen design's synthesized netlist, placed, routed and final DEFs and final netlist were the same, byte for byte, as those of ``signoff-8`` (the final DEF's SHA-256 begins 8e096755), and so were the ECO's routed and final DEFs and final netlist. Every sign-off figure of both equals that of ``signoff-8``, apart from the bench's simulation time.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - own checks
   * - ``rsd``
     - SIGNOFF PASS, 28 checks (record written, not compared)
     - +124.3 ps
     - +10.3 ps
     - 2.18%
     - all passed
   * - ``rsd-eco``
     - SIGNOFF OPEN, 28 checks passed, equiv open
     - +116.4 ps
     - +11.4 ps
     - 2.17%
     - all passed
   * - ``rsd_1g25``
     - SIGNOFF OPEN, 24 checks passed, bench, coverage, mutants and gatesim open
     - +48.9 ps at 800 ps
     - +12.0 ps
     - 2.55%
     - all passed, among them hold 12.01 ps at FF, clock slew 52.35 ps at SS, drop 2.85% with the bumps 3 um off, ``grade-bench`` 16 of 16 at 0.75 ns

The grade's database is the same, byte for byte, as that of ``grade-12``. What is open on it is the testbench's count of cycles at 0.8 ns (run record of the speed grade).

``make`` on the same build (run ``handoff-5``) wrote the views of all three databases and drew both pictures, which came out the same as the committed ones, and the views check passed on each. The grade's abstract is the same file, byte for byte, as ``rsd``'s.

Release 1.2 is commit 0e7d3b6, which adds the documents, ``runs/signoff.csv`` and the verdict lines to 2b8dfdf, so its databases are those of ``signoff-9``. ``signoff run signoff/rsd.toml --release`` on a clean checkout of 0e7d3b6 with the build of ``signoff-9`` (run ``release-rsd-1.2``) ended::

   SIGNOFF PASS rsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rsd_1g25.toml --release`` on the same checkout and build (run ``release-grade-1.2``) cannot pass while the testbench's runs at 0.8 ns stay open. Every other check passed, the record check among them, and it ended::

   SIGNOFF FAIL rsd_1g25 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2.1 runs
==================

Run ``signoff-10`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 6e946ce, with the locked limits beside it. It took 95 minutes on 15 cores, beside other runs: the three databases from synthesis to GDS, each with its sign-off and own checks. It wrote ``runs/signoff.csv`` with the same figures as ``signoff-9``. The verdict lines of the three sign-offs are in ``runs/signoff-10/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - own checks
   * - ``rsd``
     - SIGNOFF PASS, 28 checks (record written, not compared)
     - +124.3 ps
     - +10.3 ps
     - 2.18%
     - all passed
   * - ``rsd-eco``
     - SIGNOFF OPEN, 28 checks passed, equiv open (212 of 7,056 registers undecided)
     - +116.4 ps
     - +11.4 ps
     - 2.17%
     - all passed
   * - ``rsd_1g25``
     - SIGNOFF PASS, 28 checks: bench 16 of 16, gatesim 24 of 24, coverage 100% and 100%, mutants 96.7% and 95% at 0.8 ns
     - +48.9 ps at 800 ps
     - +12.0 ps
     - 2.55%
     - all passed, among them hold 12.01 ps at FF, clock slew at every corner, our drop 2.85% with the bumps 3 um off

The testbench is the only file of the three databases' inputs that changed from release 1.2, and sign-off's bench figures of ``rsd`` and the ECO are those of ``signoff-9``. Run ``rebuild-1.2`` is ``make final eco-final grade-final`` on a clean checkout of release 1.2's commit 0e7d3b6: its synthesized netlists, final DEFs and final netlists of all three databases are the same, byte for byte, as those of ``signoff-10`` (the frozen design's final DEF's SHA-256 begins 8e096755, the ECO's e8c4aeade54929af and the grade's da66f9bb274316c8), so release 1.2 still builds from its commit, and release 1.2.1 changes no layout.

Run ``equiv-retry-1`` ran ``signoff run signoff/rsd_eco.toml --only equiv`` alone on the same ECO database, to try the tool's row on ``signoff/pending`` again: 212 of 7,056 registers stayed undecided, as in every whole sign-off since release 1.0, so the row stays.

Release 1.2.1 is commit 9c0fe4e, which adds the documents, ``runs/signoff.csv`` and the verdict lines to 6e946ce, so its databases are those of ``signoff-10``. ``signoff run signoff/rsd_1g25.toml --release`` on a clean checkout of 9c0fe4e with the build of ``signoff-10`` (run ``release-grade-1.2.1``) ended::

   SIGNOFF PASS rsd_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rsd.toml --release`` on the same checkout and build (run ``release-rsd-1.2.1``) ended::

   SIGNOFF PASS rsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its first try, beside the grade's release run and a CI run, was ended by the kernel's out-of-memory killer (the sign-off process held 7.3 GB) and left no verdict; it was run again alone. Two sign-offs of this size and a CI run do not fit side by side in the machine's 47 GB.

A CI run (``bash .ci/run``, with an empty home folder) on a fresh clone of 9c0fe4e ended in ``ci: 8 passed, 0 failed`` after 14 minutes, beside the release runs.


Release 1.3 runs
================

Run ``signoff-11`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 4e58ae5, with the locked limits beside it. It took two hours on 15 cores, beside a CI run and four drop runs: the four databases from synthesis to GDS, sign-off and every own check on each, and ``runs/signoff.csv`` written. Its verdict lines are in ``signoff-11/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - own checks
   * - ``rsd``
     - SIGNOFF PASS, 28 checks
     - +124.3 ps
     - +10.3 ps
     - 2.18%
     - all passed
   * - ``rsd-eco``
     - SIGNOFF OPEN, 28 checks passed, equiv open (212 of 7,056 registers undecided)
     - +116.4 ps
     - +11.4 ps
     - 2.17%
     - all passed
   * - ``rsd_1g25``
     - SIGNOFF PASS, 28 checks
     - +48.9 ps at 800 ps
     - +12.0 ps
     - 2.55%
     - all passed
   * - ``rsd_compact``
     - SIGNOFF PASS, 28 checks: bench 16 of 16, gatesim 24 of 24, coverage 100% and 100%, mutants 90% and 95% at one lane
     - +174.6 ps
     - +11.4 ps
     - 2.31%
     - all passed, among them the floorplan check on its own settings and failing on rsd's, hold 11.4 ps at FF, clock slew at every corner, our drop 2.86% with the bumps 3 um off

The synthesized netlists, final DEFs and final netlists of ``rsd``, ``rsd-eco`` and ``rsd_1g25`` are byte for byte those of ``signoff-10`` (SHA-256 of the final DEFs 8e096755..., e8c4aeade54929af... and da66f9bb274316c8...), and so are their figure lines and ``runs/signoff.csv`` rows; the run added the 17 rows of ``rsd_compact``. The compact derivative's synthesized netlist, final DEF (90b15dd0d60deb78...) and final netlist are byte for byte those of ``compact-6`` in the main build, so the hand-off views (``compact-handoff-3``), the region review (``compact-review-2``) and sign-off's drop with the bumps moved (``compact-ir-moved-1``) made there hold for it.

The ECO's equivalence row on ``signoff/pending``, a fault of the tool, was tried again in this run: 212 of 7,056 registers stayed undecided, so it stays.

A CI run (``bash .ci/run``, with an empty home folder) on a fresh clone of 1597cd6 ended in ``ci: 11 passed, 0 failed`` after 18 minutes, beside ``signoff-11``.

Release 1.3 is commit 3590e35, which adds the documents, ``runs/signoff.csv``, the verdict lines and the pictures to 4e58ae5 and the commits after it, none of which builds a database, so its databases are those of ``signoff-11``. ``signoff run signoff/rsd_compact.toml --release`` on a clean checkout of 3590e35 with the build of ``signoff-11`` (run ``release-compact-1.3``) ended, with the record check comparing the run's 19 figures with ``runs/signoff.csv``::

   SIGNOFF PASS rsd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the same checkout and build, ``signoff run signoff/rsd_1g25.toml --release`` (run ``release-grade-1.3``, beside the first) and then ``signoff run signoff/rsd.toml --release`` (run ``release-rsd-1.3``, alone) ended::

   SIGNOFF PASS rsd_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each wrote into an output folder of its own, so the build's sign-off reports of ``signoff-11`` stayed as they were. Run ``handoff-6`` is ``make handoff`` on the clean checkout of 4e58ae5 with the build of ``signoff-11``: the views of all four databases, and the views check passed on each.


Release 1.4 runs
================

Run ``signoff-12`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit eb017b9, with the locked limits beside it. It took 124 minutes on 15 cores, beside a CI run (``ci-1.4``) and the rebuild of release 1.3 (``rebuild-1.3``): the five databases from synthesis to GDS, sign-off and every own check on each, and ``runs/signoff.csv`` written. Its verdict lines are in ``signoff-12/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - own checks
   * - ``rsd``
     - SIGNOFF PASS, 28 checks
     - +124.3 ps
     - +10.3 ps
     - 2.18%
     - all passed
   * - ``rsd-eco``
     - SIGNOFF OPEN, 28 checks passed, equiv open (212 of 7,056 registers undecided)
     - +116.4 ps
     - +11.4 ps
     - 2.17%
     - all passed
   * - ``rsd_1g25``
     - SIGNOFF PASS, 28 checks
     - +48.9 ps at 800 ps
     - +12.0 ps
     - 2.55%
     - all passed
   * - ``rsd_compact`` (tape-out revision)
     - SIGNOFF PASS, 28 checks
     - +161.0 ps
     - +11.8 ps
     - 2.31%
     - all passed, among them the spare plan (695 cells in 50 groups), hold 12.02 ps at worst and 16.04 ps in the control band at FF, clock slew 46.41 ps at SS, our drop 2.87% with the bumps 3 um off
   * - ``rsd_compact-metal``
     - SIGNOFF OPEN in ``signoff-12b``, 28 checks passed, equiv open (6 of 5,048 registers undecided); frozen passed (no cell added, removed, moved or resized, 181 nets rerouted, V5 to M9 unchanged)
     - +135.4 ps
     - +11.8 ps
     - 2.31%
     - all passed in ``signoff-12b``, among them the spare plan with 102 taken, hold 12.02 ps at worst and 16.03 ps in the control band at FF, the unit benches, our drop 2.87% with the bumps 3 um off

The metal-only change's sign-off failed in ``signoff-12``: no rule built its resynthesized netlist, which is sign-off's reference and which no stage needs (the main build had it from a manual ``make metal-synth``), and the disk filled during its own checks (``No space left on device``), which failed four of them. With the rule fixed in 3b8e0aa and old build folders removed, run ``signoff-12b`` is ``make metal-signoff SIGNOFF_ARGS=--record`` on the same checkout updated to 3b8e0aa, with the build of ``signoff-12``: the change's database stayed as ``signoff-12`` built it (its final DEF, netlist and GDS byte for byte those of ``metal-8`` in the main build), its reference was synthesized, and it wrote the change's rows of ``runs/signoff.csv``. Its verdict lines are in ``signoff-12/rsd_compact_metal.txt``.

The synthesized netlists, final DEFs and final netlists of ``rsd``, ``rsd-eco`` and ``rsd_1g25`` are the same, byte for byte, as those of ``signoff-11``, and their figures as in release 1.3. The revision's and the change's final DEFs are those of runs ``compact-spares-4`` and ``metal-8`` in the main build. Sign-off's equivalence check on the ECO, tried again in this run as the tool's row on ``signoff/pending`` asks, left the same 212 registers undecided, so that row stays.

Run ``rebuild-1.3`` is ``make compact-final`` on a clean checkout of release 1.3's commit 3590e35: its synthesized netlist, final DEF and final netlist are the same, byte for byte, as ``signoff-11``'s, so release 1.3's derivative still builds from its commit.

Run ``handoff-7`` is ``make handoff`` on the checkout of ``signoff-12``, updated to 5656400 (the change's views needed its chain file, which that commit copies from the revision), with that run's build: the views of all five databases, and the views check passes on each. ``make metal-check-abstract`` then found the change's abstract equal to the revision's by content; a plain comparison of the two files failed only on the order in which the writer put the supply pins, and the content comparison fails on ``rsd``'s abstract in place of the change's, as it must.

Release 1.4 is commit fc3313d, which adds the documents, ``runs/signoff.csv`` and the verdict lines to 3b8e0aa and the two later rules, so its databases are those of ``signoff-12`` and ``signoff-12b``. ``signoff run --release`` on the checkout of ``signoff-12`` updated to fc3313d, with that run's build, ended as follows. The first two ran side by side, and the last two side by side after them.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
   * - ``release-compact-1.4``
     - ``signoff/rsd_compact.toml``
     - SIGNOFF PASS rsd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``release-metal-1.4``
     - ``signoff/rsd_compact_metal.toml``
     - SIGNOFF FAIL rsd_compact-metal (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
   * - ``release-grade-1.4``
     - ``signoff/rsd_1g25.toml``
     - SIGNOFF PASS rsd_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``release-rsd-1.4``
     - ``signoff/rsd.toml``
     - SIGNOFF PASS rsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.4.1 runs
==================

Run ``signoff-13`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 4ae7215, with the locked limits beside it. It took 129 minutes on 15 cores: the five databases from synthesis to GDS, the two changes' reference netlists with their proofs, sign-off and every own check on each, and ``runs/signoff.csv`` written. Its verdict lines are in ``signoff-13/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - equiv
     - own checks
   * - ``rsd``
     - SIGNOFF PASS, 28 checks
     - against its synthesized netlist
     - all passed
   * - ``rsd-eco``
     - SIGNOFF PASS, 29 checks
     - against its reference netlist: 7,056 of 7,056 registers, 158 outputs, 2,780 macro inputs
     - all passed, ``make eco-equiv`` among them
   * - ``rsd_1g25``
     - SIGNOFF PASS, 28 checks
     - against its synthesized netlist
     - all passed
   * - ``rsd_compact`` (tape-out revision)
     - SIGNOFF PASS, 28 checks
     - against its synthesized netlist
     - all passed
   * - ``rsd_compact-metal``
     - SIGNOFF PASS, 29 checks, frozen among them
     - against its reference netlist: 5,048 of 5,048 registers, 158 outputs, 2,780 macro inputs
     - all passed

The synthesized netlists, final DEFs, final netlists and GDS files of all five are the same, byte for byte, as those of ``signoff-12`` and, for the metal-only change, ``signoff-12b``, and every figure of ``runs/signoff.csv`` is theirs but sign-off's ``synth_cells`` of the two changes, which now counts the reference netlists (56,667 for ``rsd-eco``, 54,548 before; 30,520 for ``rsd_compact-metal``, 30,424 before). The two reference netlists are the same as those of run ``ref-equiv-1``.

Run ``post-13`` is, on the checkout of ``signoff-13`` updated to ead6ab6 and with its build, ``make compact-equiv-final metal-equiv``, the two proofs that became own checks after 4ae7215, with the reference rules and every test that must see a rule fail (6 minutes). Both final netlists were proved, 2,956 points each (4,994 registers paired and 59 spare flops declared on the revision, 4,998 paired with 4 renamed and 55 declared on the change). The reference rules proved the references again under the resynthesis's record and wrote them byte for byte as before, and each of the five tests saw its rule fail.

Release 1.4.1 is commit d0dd287, which adds the documents, ``runs/signoff.csv`` and the verdict lines to ead6ab6, so its databases are those of ``signoff-13``. ``signoff run --release`` on the checkout of ``signoff-13`` updated to d0dd287, with that run's build, ended as follows. The late change and the metal-only change ran side by side with CI (``ci-1.4.1``), the compact derivative and the grade joined as places freed, and the frozen design ran last.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
   * - ``release-eco-1.4.1``
     - ``signoff/rsd_eco.toml``
     - SIGNOFF PASS rsd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``release-metal-1.4.1``
     - ``signoff/rsd_compact_metal.toml``
     - SIGNOFF PASS rsd_compact-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``release-compact-1.4.1``
     - ``signoff/rsd_compact.toml``
     - SIGNOFF PASS rsd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``release-grade-1.4.1``
     - ``signoff/rsd_1g25.toml``
     - SIGNOFF PASS rsd_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``release-rsd-1.4.1``
     - ``signoff/rsd.toml``
     - SIGNOFF PASS rsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are the first release runs that pass on the two changes.

Release 1.4.2 runs
==================

Release 1.4.2 is commit 401abed. It changes documents, the small picture's output of ``make layout-image`` and the script that writes the run excerpts in ``runs/signoff-13/``, and no input of a database, so its databases are those of ``signoff-13``. ``signoff run --release`` on the checkout of ``signoff-13`` updated to 401abed, with that run's build, ended as follows. The late change and the metal-only change ran side by side with CI (``ci-1.4.2``), the compact derivative followed, and the grade and the frozen design ran last, side by side.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - minutes
     - verdict
   * - ``release-eco-1.4.2``
     - ``signoff/rsd_eco.toml``
     - 34
     - SIGNOFF PASS rsd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``release-metal-1.4.2``
     - ``signoff/rsd_compact_metal.toml``
     - 27
     - SIGNOFF PASS rsd_compact-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``release-compact-1.4.2``
     - ``signoff/rsd_compact.toml``
     - 10
     - SIGNOFF PASS rsd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``release-grade-1.4.2``
     - ``signoff/rsd_1g25.toml``
     - 28
     - SIGNOFF PASS rsd_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``release-rsd-1.4.2``
     - ``signoff/rsd.toml``
     - 28
     - SIGNOFF PASS rsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI run ``ci-1.4.2`` (``bash .ci/run`` in a fresh clone of 401abed with an empty HOME) ended in ``ci: 13 passed, 0 failed`` after 27 minutes.

Release 1.5 runs
================

Release 1.5 is commit 3473f21, which adds the documents and the redrawn pictures to the checkout of ``signoff-14``, whose databases it carries (run record of release 1.5). ``signoff run --release`` on the checkout of ``signoff-14`` updated to 3473f21, with that run's build, ended as follows. The late change ran first, side by side with CI (``ci-1.5``). A first start of the frozen design's run beside them ran out of memory after five minutes (the kernel ended it, exit 137), so the frozen design and the compact derivative ran after them, and the metal-only change and the grade last, each as a place freed.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - minutes
     - verdict
   * - ``release-eco-1.5``
     - ``signoff/rsd_eco.toml``
     - 21
     - SIGNOFF PASS rsd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``release-rsd-1.5``
     - ``signoff/rsd.toml``
     - 17
     - SIGNOFF PASS rsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``release-compact-1.5``
     - ``signoff/rsd_compact.toml``
     - 12
     - SIGNOFF PASS rsd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``release-metal-1.5``
     - ``signoff/rsd_compact_metal.toml``
     - 10
     - SIGNOFF PASS rsd_compact-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``release-grade-1.5``
     - ``signoff/rsd_1g25.toml``
     - 16
     - SIGNOFF PASS rsd_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI run ``ci-1.5`` (``bash .ci/run`` in a fresh clone of 3473f21 with an empty HOME) ended in ``ci: 13 passed, 0 failed`` after 20 minutes.
