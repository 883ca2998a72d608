Hold after routing, and the hold ECO
====================================

In run ``layout-l3`` the final stage read hold at -3.5 ps and sign-off at +8.7 ps on the same layout. The final stage timed without wires: the router's extraction reaches the timer only through a SPEF that is written and read back, and the router says so in its log.

::

   [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction

Its hold repair also carried 40 ps of extra hold uncertainty on the paths between core_clk and cfg_clk and into the macros, because an earlier comparison had put the estimates that far from extracted timing. That comparison had the same fault. The tree stage then placed 2,748 hold cells, and the final netlist held 4,632 in all.

Fixes
-----

The final stage now writes the database and DEF first (the extraction drops the router's patches), extracts, and reads its own SPEF back at both corners. On ``l3-region`` it read setup +151.1 ps and hold +9.1 ps, against sign-off's +154.1 ps and +9.3 ps.

With the two readings that close, the margins on the estimates went. The tree stage mends hold to 0 with no extra uncertainty, and the route stage mends only what misses on the global routes. A margin of 0 there still padded the ends that met (638 cells on ``l3-pad``), and a margin just under 0 (-1 ps) ends that. A new stage (``flow/eco.tcl``) then works on the routed database with extracted wires, in both the functional and the shift mode. Each endpoint under the margin gets a delay cell right before its pin, grown through the four HB sizes and chained up to four deep, unless setup would fall under 20 ps. The changed nets lose their wires and are routed again incrementally, and the stage repeats until nothing misses.

The first margin, 3 ps (``l3-scan``), ended at +1.0 ps in sign-off, 2 ps under the flow's figure. The worst pin read +3.1 ps in the flow, +1.8 ps in a session of FF alone on the flow's SPEF, and +1.6 ps on sign-off's own extraction. With 5 ps (``l3-margin``) sign-off read +2.5 ps.

On the RTL of 066051c (``l3-close``), sign-off then failed hold at FF on 45 input ports, by 2.4 ps at worst:

::

   fail hold/func/FF: -0.00244 ns (at least 0), s_axis_tdata[107] to u_ingest.skid_data[107]$_DFFE_PP_/D;
        45 of 14717 endpoints miss, by 0.05464 ns in all

The flow read +5.6 ps on that path, and a session of FF alone read -1.4 ps. Port delays count from a reference register near the mean clock arrival, which the SDC picks once for all corners that a session holds. Sign-off picks it for each corner alone, and the FF pick arrives earlier on the early side, so input hold reads worse. Paths from input ports now get a margin of 12 ps in the ECO (``l3-close2``), and sign-off passes.

.. list-table::
   :header-rows: 1

   * - run
     - hold cells (tree, global route, ECO)
     - hold, flow (ps)
     - hold, sign-off (ps)
     - setup, sign-off (ps)
   * - ``layout-l3``
     - 4,632 in all
     - -3.5 (no wires)
     - +8.7
     - +130.5
   * - ``l3-region``
     - 1,697, 1,008, none
     - +9.1
     - +9.3
     - +154.1
   * - ``l3-eco``
     - 347, 98, 20
     - +3.1
     - not run
     - not run
   * - ``l3-scan``
     - 413, 56, 48
     - +3.0
     - +1.0
     - +167.0
   * - ``l3-margin``
     - 413, 56, 190
     - +5.0
     - +2.5
     - +167.0
   * - ``l3-close``
     - 569, 12, 121
     - +5.0
     - -2.4 (fail)
     - +131.5
   * - ``l3-close2``
     - 569, 12, 220
     - +5.0
     - +3.1
     - +131.5

The ECO's detailed routes left no violation in any run. What stays open is the cause of the 2 ps between the flow and sign-off on the other paths. The ECO margin covers it, but it has not been traced to the extraction or to the session.
