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
