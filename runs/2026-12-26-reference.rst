Reference netlists of the changes
=================================

Sign-off's equivalence check left both changes open. It compared the late change's final netlist with a flat resynthesis of the patched RTL and stopped undecided on 212 of 7,056 lane registers, in every release since 1.0. The metal-only change stopped on 6 of 5,048 ``numerator_q`` registers of the lane's value units in ``signoff-12b``. Both final netlists keep their base's gates in the Forney and value cones, which the resynthesis builds in other shapes, and the solver gives up on comparing two shapes of the same GF multiply trees. The base levels pass the same check against their own synthesized netlists, whose shapes the layout keeps.

So each change now gets a reference that keeps the base's synthesized gates (``scripts/reference_netlist.py``, ``change_reference`` in ``flow/late_change.mk``). It starts from the base's synthesized netlist, which has no scan and no lockup latch, like the base's own reference. The points that the change's own comparison lists (``points.txt``: for the late change 134 endpoints and 521 new registers, for the metal-only change ``rdata`` bits 0 and 3, ``irq`` and the four new registers) are driven by copies of the resynthesis's cones, read from the base's registers, macros and ports of the same names. New registers come in as plain flops under the resynthesis's names, and base gates that then drive nothing are removed. Before the file takes its name the equivalence checker proves it equal to the patched RTL, and the rule fails unless every point is proved and every register accounted for. ``files.synth`` of ``signoff/rsd_eco.toml`` and ``signoff/rsd_compact_metal.toml`` names the reference. The resynthesis stays built, since it supplies the cones. The one earlier try in this direction, the late change's edited netlist from the layout, had failed on its plain new flops and the rewired lockup latch (run record of the late change).

.. list-table::
   :header-rows: 1

   * - figure
     - late change, resynthesis (``signoff-12``)
     - late change, reference (``signoff-13``)
     - metal-only change, resynthesis (``signoff-12b``)
     - metal-only change, reference (``signoff-13``)
   * - sign-off's ``synth_cells``
     - 54,548
     - 56,667
     - 30,424
     - 30,520
   * - sign-off's ``logic_cells``
     - 54,484
     - 56,599
     - 30,402
     - 30,498
   * - registers left undecided by sign-off's ``equiv``
     - 212 of 7,056
     - 0
     - 6 of 5,048
     - 0
   * - sign-off's ``equiv``, seconds into the run at its end
     - 1,008 s (OPEN)
     - 317 s (PASS, 7,056 of 7,056 registers)
     - 695 s (OPEN)
     - 268 s (PASS, 5,048 of 5,048 registers)

The references add to their base's netlists 521 and 4 registers and 3,436 and 105 gates, rewire 134 and 3 registers, and drop 331 and 13 base gates. With the references in place, sign-off's ``equiv`` check passed when run alone on the build of ``signoff-12`` (run ``ref-equiv-1``: 58 s and 35 s), and again in the whole run ``signoff-13``, which ended in SIGNOFF PASS on all five levels with every own check passing. The check decided once the reference kept the base's shapes, and both 'tool:' rows left ``signoff/pending``.

Proofs
------

``ref-equiv-1`` first proved the references with the stages of both syntheses as hints. The checker refused the second register record, since the two guides name the same middle netlists, proved both references without a guide and passed. The rules now give the resynthesis's stages alone, whose record names every register of the reference, and the guide serves (run ``merge-1``: late change 2,972 points, 7,052 registers paired, 35 s; metal-only change 2,972 points, 4,998 registers, 18 s).

The metal-only change's own proof of its final netlist against the patched RTL had ended inconclusive (``metal-equiv-1`` and ``-2``, and again in ``metal-equiv-3``: 5,820 points differing, 1,721 registers of the RTL unknown, 12 minutes). The checker pairs registers through the synthesis's register record by instance name, and the change's four new registers sit on spare flops of other names (``spare_control_03_cfgflop_0`` and three more), so the record failed and the search without it found no relation. With those four lines renamed from the binding report (``7_1_bind.rpt``) the proof passes in 14 s. The checker takes no list of registers without a partner, so the runner accounts for every flop of the netlist itself: each must be in the record, or be an untaken spare flop declared with the constant that its tie drives. The spare flops are no longer tied off in a copy; that copy tied ``QN`` low where a flop loading 0 gives 1, which only the next scan input reads.

.. list-table::
   :header-rows: 1

   * - run
     - proof
     - result
   * - ``merge-1``
     - ``make compact-equiv-final``, the tape-out revision's final netlist
     - 2,956 points proved, 4,994 registers paired, 59 spare flops declared, 1 lockup latch on scan inputs only
   * - ``merge-1``
     - ``make metal-equiv``, the change's final netlist
     - 2,956 points proved, 4,998 registers paired (4 renamed), 55 spare flops declared
   * - ``merge-1``
     - ``make eco-reference-stale``, ``metal-reference-stale``
     - the reference with ``u_regs.s_axil_rdata[0]`` as the base has it fails its proof with a difference, as it must
   * - ``merge-1``, ``mustfail-1``
     - ``compact-equiv-final-changed-gate``, ``-spare-undeclared``, ``metal-equiv-final-wrong-spare``
     - each rule fails on its bad input, as it must

``make eco-equiv``, ``compact-equiv-final`` and ``metal-equiv`` are own checks of their levels. In ``signoff-13`` ``eco-equiv`` ran among the late change's own checks; the other two became own checks after that run's commit and were run on its build in ``post-13``.

Not covered
-----------

- The declaration of untaken spare flops is the runner's check, not the checker's: the checker's own list of netlist registers without a partner was the 59 declared flops and the lockup latch in the run with the changed gate, but it is not read back.
- The proofs do not look for glitches on clocks and resets, and relate registers through the record rather than pair them one to one.
- The stale tests leave one point as the base has it. A reference that drops a new register or rewires a clock is caught only by the same proof, not by a test of its own.
- The metal-only change's edit check still ties the untaken spare flops' ``QN`` low in its copy of the layout's netlist (``scripts/late_change_cones.py``). Only scan inputs read those outputs, and the check holds scan off, so its outcome does not change; the script was left as it is to keep the change's database as released.
