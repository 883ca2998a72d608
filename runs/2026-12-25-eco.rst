Late change as an ECO
=====================

The late change (specification, section Late change) was laid on the frozen routed database by the scripted stage of ``flow/late_change.mk``. Make copies the sources into ``build/eco/src``, applies ``eco/*.patch`` and synthesizes the copy with the frozen script. The equivalence checker then pairs the frozen and new netlists' registers by name and lists the points whose logic really differs, because resynthesis rebuilds about 4,700 unchanged cones in other shapes and a structural diff would call them all changed. It found 134 changed endpoints (29 in ``u_regs``, 35 in each lane) and 521 new registers. Their cones are copied into a copy of the frozen ``5_eco`` database, reusing frozen gates of the same structure or the same simulated values where it can, and the edited netlist is proved equal to the new one before the layout is touched. The 292 frozen gates that no longer drive anything are removed. New cells are legalized with every frozen cell locked, new flops are swapped to scan flops and stitched onto the ends of the 16 chains (the new ``core_clk`` flops of chain 11 ahead of its lockup latch, the new ``cfg_clk`` flops after its last ``cfg_clk`` flop), repair runs on new nets only, the new and rewired nets are routed with the M7 blockages in place, and the frozen final stage fills, extracts and writes the files.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - frozen database
     - sign-off
     - setup SS
     - hold FF
     - cells added, removed, moved
     - what failed
   * - ``eco-1``
     - ``signoff-3`` (first grid)
     - FAIL
     - +37.9 ps
     - +4.9 ps
     - 3,475, 291, 0
     - equiv (ended in an error), electrical (limits on new nets), record
   * - ``eco-2``
     - ``signoff-4`` (bump-fed grid)
     - OPEN
     - +51.5 ps
     - +5.9 ps
     - 3,429, 292, 0
     - equiv (undecided, on the pending list)

``eco-1`` failed the electrical check on new nets that repair had left at the limits. Repair now works to 10% inside the slew and capacitance limits on the new nets, and every round of routing takes the nets that repair left without wire, so the step fails if any is left. On ``eco-2`` the chains hold 440 to 441 flops (0.2% apart), the SLVT share is 0.7%, the column latency 12 cycles, IR drop 2.17%, and DRC, LVS and the router's checks are clean. Sign-off's ``rtl`` check passes, and ``make eco-equiv`` proves the final netlist equal to the patched RTL.

Findings
--------

Sign-off's equivalence check compares the final netlist with the resynthesized one. The final netlist keeps the frozen gates of the lanes' unchanged cones, which resynthesis built in other shapes, and the check's solver leaves the Forney and error-value registers undecided at its conflict limit: 212 of 7,056 registers at the default time-outs, 20 with ``patience = 4`` and 16 with ``patience = 16`` (17 minutes for this check alone), all in the lanes' error-value and Forney registers. This stands in ``signoff/pending`` as a fault of the tool, with ``make eco-equiv`` and sign-off's ``rtl`` check standing in. We also tried the edited netlist (before placement) as the synthesized netlist, since it keeps the same frozen gates. Then 522 registers differ: the new flops are plain flops there and scan flops in the final netlist, and chain 11's lockup latch is rewired by the stitching. That was dropped. Release 1.4.1 gives sign-off a reference that keeps the frozen synthesized netlist, no scan and no lockup latch, with the changed cones from the resynthesis, and the check then decides every register (run record of the changes' reference netlists).

Only 39 of the 3,429 new cells landed in the three squares that the frozen design kept free. The legalizer puts new cells beside the logic they join, and the area around the status logic was about 14% used. A trial that pulled them into the squares took SS setup to -23.7 ps, because the log's inputs then cross the block, so it was dropped.

Hold at FF on frozen endpoints (the lanes' ``column_q``) fell from the frozen 10.3 ps to 5.9 ps, because new loads on frozen clock leaves and frozen nets moved their timing while repair may not touch frozen paths. It stays positive. Setup fell from +124.3 ps to +51.5 ps on paths of the new logic.
