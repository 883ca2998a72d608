Tape-out revision and metal-only change of rsd_compact
======================================================

The tape-out revision is ``rsd_compact`` with spare cells (specification, section Spare cells), built by the derivative's flow on the same die, pins, macros, grid and bumps. The metal-only change ``rsd_compact-metal`` is the firmware request of the specification's section Metal-only change, made on the revision's routed database with its spares alone. Each run was made in the main build on 8 threads (the change's steps on 4). Figures are the flow's own, on OpenROAD's extraction of the routed DEF as sign-off extracts it, unless marked as sign-off's.

Spare cells
-----------

The hook runs after global placement, while the lane's and the record queue's regions still stand, and before the chains are stitched. Its report (``reports/spares.rpt``) gives each region's logic and share, and ``spares.txt`` each group's region, centre and cells, which the floorplan check reads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - what it showed
   * - ``compact-spares-1``
     - 53 groups (the shares of a first estimate), cells in a row through each group's centre, legalized with the rest
     - Legalization and placement improvement pulled the spare flops along their scan and clock nets, up to 14.5 um from their groups. The spare flops, on the root nets, made the ``core_clk`` tree about 20 ps longer (mean register arrival 267 against 246 ps at SS), so the syndrome banks' hooks climbed to the port's net, and the delay cells there read 61.03 ps of slew at SS (own check, limit 60). One group's gates sat 3.5 um from a syndrome macro's pins in a bin at 89.2% on the congestion map.
   * - ``compact-spares-2``
     - each cell on the free site nearest its centre, held there (FIRM); 4 um kept from the macros; each hook on a buffer of its own beside the driver of its tree net, as in the grade
     - Clock slew 34.5 to 38 ps at every corner and mode. Two spares still in bins at 86.1%, in the channel between columns A0 and A1: free of cells at global placement but crossed by many wires.
   * - ``compact-spares-3``
     - bins among the fifth with the most wire demand (bounding boxes of the signal nets) left out
     - Worst bin under a spare 80.6%, none above 85%, no overflow. Sign-off passed every check but its record, which held release 1.3's cell area (5,148.6 against 5,016.9 um², 100 allowed). Every own check passed; control band at 16.00 ps and record queue at 16.06 ps at worst at FF.
   * - ``compact-spares-4``
     - groups as the shares round: 2, 5, 2, 16, 22 and 3 (``compact-spares-3`` had 2, 5, 2, 17, 24 and 3 from a first estimate)
     - 645 spare cells and 50 ties, 2.03% of the 31,726 cells placed before them; worst bin under a spare 79.4%, none above 85%; no overflow at global route (``make compact-review``). Setup +160.9 ps at SS and hold +12.0 ps at FF in the flow, 1,085 delay cells. This is the layout that the release run rebuilds.

rsd's floorplan, placement, routed and final databases were rebuilt with the new hook point, the hold margins by unit and the other flow changes, and came out byte for byte as in release 1.3 (run ``idcheck-2``: ``make final`` in a build of its own).

Metal-only change
-----------------

The change's cones come from the patched RTL synthesized onto the spare types alone: 4 registers and 96 gates (32 NOR2, 25 INV, 20 NAND2, 13 AO22, 6 AOI22), reusing 26 gates of the layout, at 9 points (``rdata`` bits 0 and 3, ``irq``, and the new registers). The first pass took 66 gates, but one value match proved wrong in the check of the edited netlist, and those cones were built again by structure. The edited netlist was then proved equal to the mapped one.

Routing is where the runs differed:

.. list-table::
   :header-rows: 1

   * - run
     - routing of the touched nets
     - result
   * - ``metal-1``
     - incremental global route, the touched nets' wires removed, detailed route of the whole design with M5 as top layer
     - 33,303 violations in the first pass and 2,024 after twelve rounds, stopped: with the top layer at M5 the router routes anew every net with wires above it
   * - ``metal-2``
     - the same with M7 as top layer
     - clean in seconds, but 39 nets changed on V5 to M7 (186 M6 shapes added, 22 removed)
   * - ``metal-3``
     - touched nets keep their wires; global route layers, layer adjustments and ``-first_nets`` tried to keep the new wires below V5; the M6 and M7 track grids taken out; blockages on the free tracks of M6 and M7 with the other nets as they are
     - 35 to 72 nets still took M6 and M7 (the router does not keep to the guides' layers); without track grids 41,889 violations; with blockages, their spacing to existing wires made the router move about 950 nets
   * - ``metal-4``
     - scratch design from the DEF: every other net special, blockages on the free tracks of M6 and M7
     - no access to five spare pins, shut in by the ties' old wires, which were held too: the nets that lose a pin are routed as well from here on
   * - ``metal-5``
     - as ``metal-4`` with those nets
     - 19 nets on M6, alongside the wide supply straps, where the blockages kept room on the next tracks; the reset synchronizer's long net, which gained a pin, lost its M6 and M7 wires
   * - ``metal-6``
     - blockages keep room only ahead of a shape's ends; a signal that buffers repeat is read from the copy nearest the spare
     - 1 net on M6, the reset net again: its copies sit behind inverters
   * - ``metal-7``
     - copies behind pairs of inverters too, copies with wires from V5 up last
     - V5 to M9 unchanged, no violation in the whole layout; setup +8.9 ps at SS on ``s_axil_araddr[11]`` to ``rdata[3]`` through 13 spare gates, which read the address before its port buffer
   * - ``metal-8``
     - inputs read behind their port buffers; on ``compact-spares-4``
     - 176 nets routed, V5 to M9 unchanged, no violation; the hold step put two spares (a BUFx2 and an HB2) in front of two scan inputs at 11.8 and 12.0 ps, and routed 6 nets; setup +135.3 ps at SS, hold +12.0 ps at FF (control band +16.03 ps, record queue +16.01 ps)

Spares taken in ``metal-8``, by region and type:

.. list-table::
   :header-rows: 1

   * - region
     - flops
     - NOR2
     - INV
     - NAND2
     - AO22
     - AOI22
     - BUF, delay
     - all
   * - control band
     - 1 on ``core_clk``, 2 on ``cfg_clk``
     - 6
     - 6
     - 4
     - 3
     - 2
     -
     - 24
   * - record queue
     -
     - 4
     - 3
     - 2
     - 2
     - 1
     -
     - 12
   * - lane's region
     - 1 on ``core_clk``
     - 20
     - 14
     - 12
     - 7
     - 2
     - 1 HB2
     - 57
   * - rest
     -
     - 2
     - 2
     - 2
     - 1
     - 1
     -
     - 8
   * - syndrome columns
     -
     -
     -
     -
     -
     -
     - 1 BUF
     - 1

Each gate took the nearest free spare of its type, and for 65 of them that was in the lane's groups north of the reconstruction block or elsewhere, although the control band kept free spares of every type. Of the record queue's spares every NOR2 and AO22 was taken. Masks changed: M1 to M5 and V1 to V4 (``reports/7_3_hold_layers.tsv``); V5 to M9 and the base layers are the revision's.

Equivalence
-----------

Sign-off's equivalence check of the final netlist against the resynthesized patched RTL leaves registers of the lane's value units undecided. The final netlist keeps the revision's gates there, and the resynthesis, which sees a change elsewhere, builds the value units in other shapes (1,592 against 1,612 cells for one of them).

.. list-table::
   :header-rows: 1

   * - run
     - remedy
     - undecided registers
   * - ``metal-signoff-1``
     - none, on ``metal-7``'s binding
     - 4 (``numerator_q`` of value units 0, 2 and 3)
   * - ``metal-eq-1``
     - ``patience = 4``, on the same
     - the same 4
   * - ``metal-signoff-2``
     - the resynthesis builds its operators as the revision's synthesis chose them (``report_choices``, ``synthesize -like``), on ``metal-8``'s binding
     - 6, as without it (``signoff-12b``): the value units came out the same as without it
   * - ``metal-eq-2``
     - both syntheses without rewrites that are hard to prove (``-provable``), compared on the synthesized netlists alone
     - 34
   * - ``metal-equiv-1``, ``metal-equiv-2``
     - the equivalence checker on the final netlist against the patched RTL, as for the late change, the untaken spare flops tied off in the second
     - inconclusive: the first stopped at 50 points behind spare flops without a partner, the second found no relation between the registers

None closed it, so the item stands in ``signoff/pending`` as a fault of the tool, with the revision's own synthesis and flow unchanged (the remedies were taken back). Release 1.4.1 closes it with a reference that keeps the revision's synthesized gates, and proves the final netlist equal to the patched RTL once the four registers on spare flops are named in the synthesis's register record (run record of the changes' reference netlists). Sign-off's ``rtl`` check of the final netlist against the patched RTL passes, and the change's edits were proved equal to the mapped resynthesis before binding.

What failed on the way besides the routing: sign-off's electrical check failed ``port_buffers`` on ``metal-7`` (11 inputs read before their port buffers), its design check counted 13 bench runs against the twelve it allows (the new runs now follow the fail-log run in the same simulation), and the back-end unit bench still expected the old ``ID``.

Sign-off
--------

In run ``signoff-12`` (a clean checkout of eb017b9) the tape-out revision ended in SIGNOFF PASS with every own check passing: setup +161.0 ps at SS, hold +11.8 ps at FF, drop 2.15% on VDD and 2.31% on VSS, and in our own checks hold 12.02 ps at worst, 16.04 ps in the control band and 16.01 ps in the record queue at FF, and 2.87% on VSS with the bumps 3 um off. The change, in run ``signoff-12b``, ended in SIGNOFF OPEN on its equivalence alone: frozen passed with no cell added, removed, moved or resized and 181 nets rerouted, setup +135.4 ps at SS, hold +11.8 ps at FF (16.03 ps in the control band, 16.01 ps in the record queue), 2,911 um of wire added to the revision's 233,640 um, and every own check passed. The clock nets were held as they were; the new wires were not kept at a distance from them, and the hold check shows no loss beyond the revision's 11.8 ps.
