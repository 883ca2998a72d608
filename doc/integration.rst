Integration notes for rsd
=========================

``rsd`` is delivered to the controller's top as a hard block of 211.464 x 162.540 um in ASAP7, with signal pins on M4 and M5 at the die edge, supply pins on M9, and every third M7 track left free for the controller's NAND-channel buses. It runs on two clocks from one source, ``core_clk`` at 1.0 GHz and ``cfg_clk`` at 500 MHz, and has 16 scan chains. This page tells the top's team how to place, feed, route and time it. What the ports mean is in the interface description, and why the block is built as it is in the specification.

Unless a figure names another run, it comes from run ``handoff-8``: ``make handoff`` on the databases of run ``signoff-14`` (commit 1f66191), which are the layouts of release 1.5 and which sign-off passed at every level. A figure that names a run of release 1.4.2 or earlier (``handoff-1`` and ``signoff-3``, for example, of the layout with the first grid) is of an earlier layout and is kept as history.

Views
-----

``make handoff`` writes the views into ``build/rsd/handoff/``, each in a session of its own, and then runs the views check on them. A file ``SHA256SUMS`` lists the sums of all of them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use at the top
     - size (``handoff-8``)
   * - ``rsd.lef``
     - abstract: outline, pins, supply pins on M9, M1 to M9 blocked but for the reserved M7 tracks
     - floorplan, placement and routing
     - 118 kB
   * - ``rsd.gds``
     - layout with the kit's cells; the memories are empty cells of their own names
     - stream-out, DRC and LVS of the top
     - 123.2 MB
   * - ``rsd_SS.lib``, ``rsd_TT.lib``, ``rsd_FF.lib``
     - timing model in the functional mode, one per corner
     - timing of the top with the block as one cell
     - 980, 963, 966 kB
   * - ``rsd.v``
     - final netlist without fill, decap and taps
     - flat timing, gate-level simulation
     - 15.0 MB
   * - ``rsd_pg.v``
     - final netlist with supplies and every cell
     - LVS
     - 53.3 MB
   * - ``rsd_SS.spef``, ``rsd_TT.spef``, ``rsd_FF.spef``
     - parasitics of the routed block, one per corner
     - flat timing with ``rsd.v``
     - 105.5 MB each
   * - ``rsd_func.sdc``, ``rsd_shift.sdc``
     - the block's own constraints in each mode, as timed on the layout
     - timing the block alone, checking the budgets
     - 3.5 MB, 197 kB
   * - ``rsd_scan_chains.txt``
     - the 16 chains, element by element in shift order
     - pattern generation
     - 485 kB

Pins
----

Every signal pin is a 0.084 x 0.024 um rectangle on M4 (west and east) or 0.024 x 0.084 um on M5 (north and south), flush with the die edge. Positions below are along the edge, in um from the die's lower-left corner with the block in orientation N. The pin script places the stripe data by accumulator slice and the scan pins by chain. Every other group is spread by the pin placer over its stretch, at least two tracks apart, so take single positions from ``rsd.lef``.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - position
   * - west
     - ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - 11
     - M4
     - y 24.060 to 25.020, under the syndrome memory columns
   * - west
     - ``s_axis_tdata[127:0]``
     - 128
     - M4
     - y 27.564 to 160.956, four rows of 32 from the top, each with slice m's 16 bits above slice m+4's, highest bit first
   * - east
     - ``rec_valid``, ``rec_ready``, ``rec_data[31:0]``
     - 34
     - M4
     - y 34.044 to 37.212
   * - east
     - ``m_axis_*``
     - 83
     - M4
     - y 50.268 to 84.540, beside the reconstruction memories
   * - north
     - ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_clk``
     - 4
     - M5
     - x 95.196, 109.212, 109.788 and 109.884
   * - north
     - ``s_axil_*``, ``irq``
     - 107
     - M5
     - x 116.316 to 205.116
   * - south
     - ``scan_in[i]``, ``scan_out[i]``
     - 32
     - M5
     - pairs in chain order from the west, ``scan_in[i]`` at about x 6.11 + 13.217 i and ``scan_out[i]`` 1.008 um east of it
   * - south
     - ``scan_en``
     - 1
     - M5
     - x 107.244

The supply pins are described under Power.

Clocks and resets
-----------------

Both clocks come from the same source. ``cfg_clk`` rises on every other rising edge of ``core_clk``, and paths between the two are timed as synchronous paths (interface, section Clocks and resets). The top must deliver them in that phase, with their rising edges aligned at the block's pins.

The timing models have no arc between the two clock pins, so the top cannot time these crossings itself. It must keep the skew between the two pins within 12 ps either way: ``cfg_clk`` may rise up to 12 ps before or after ``core_clk``. Each crossing is a register-to-register path inside the block, and a skew moves its setup and hold slack by as much. The allowance is the worst slack of those paths at SS and FF in both modes, which hold at FF binds in every level (own check ``check-cross-clock``, run ``signoff-14``):

.. list-table::
   :header-rows: 1

   * - level
     - ``cfg_clk`` early by up to
     - ``cfg_clk`` late by up to
   * - ``rsd``
     - 14.4 ps
     - 17.9 ps
   * - ``rsd-eco``
     - 14.0 ps
     - 22.2 ps
   * - ``rsd_1g25``
     - 16.7 ps
     - 12.9 ps
   * - ``rsd_compact``
     - 19.7 ps
     - 23.0 ps
   * - ``rsd_compact-metal``
     - 20.0 ps
     - 22.8 ps

Early, the commands from ``cfg_clk`` into the core (clear, interrupt clear and release pulses) lose hold. Late, the counters and status read into ``s_axil_rdata`` and ``irq`` do. Setup leaves 68.8 ps or more each way at SS, the least on the late change's fail-log count into ``s_axil_rdata``. The 8 ps hold uncertainty of the block's constraints is already taken off these figures.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - waveform
     - mean register arrival SS, TT, FF (``signoff-14``)
     - insertion, earliest to latest register, SS (``handoff-8``)
     - pin capacitance, SS (``handoff-8``)
   * - ``core_clk``
     - 1,000 ps
     - rise 0, fall 500
     - 231.4, 170.5, 136.0 ps
     - 167 to 240 ps
     - 6.5 fF
   * - ``cfg_clk``
     - 2,000 ps
     - rise 0, fall 1,000
     - 231.7, 169.7, 133.4 ps
     - 224 to 263 ps
     - 0.65 fF

``core_clk`` drives only the root buffer of its tree, a ``BUFx12``, while ``cfg_clk`` drives a ``BUFx2`` at the head of seven buffers that bring its registers' arrival to that of ``core_clk``, hence the difference in load. The insertion figures are the models' shortest and longest clock-tree paths at the least input slew. The port budgets below count from the mean register arrival, so the top's registers that talk to the block must be clocked at about that arrival. The timing models give the block's insertion as clock-tree paths, which a top's clock tree builder can take as the delay behind each clock pin.

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each goes only to the two-flop synchronizer of its own domain. Each must stay low for at least four cycles of its own clock, that is 4 ns for ``core_rst_n`` and 8 ns for ``cfg_rst_n``. They may come in any order and may overlap. Inside the block, the wire from each pin to its synchronizer is bounded by ``set_max_delay`` to one period of its clock, 1,000 ps and 2,000 ps. In the shift mode both must be held high.

Port budgets
------------

Every budget is the delay outside the block, counted from the mean register arrival of its clock. The block keeps the rest of the period, less 30 ps of setup uncertainty. The minimum delay is 0 in every case: an input may change from the mean register arrival on, and an output changes no earlier than that arrival. These are sign-off's bars (the ``[[timing.port]]`` entries of the sign-off configuration) and the SDC's values.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - functional mode, in and out
     - shift mode, in and out
   * - stripe input
     - ``s_axis_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - page output
     - ``m_axis_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - records
     - ``rec_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - control
     - ``s_axil_*``, ``irq``
     - ``cfg_clk``
     - 1,000 ps
     - 1,000 ps
   * - scan
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 400 ps
     - 2,000 ps of the 10 ns shift period
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``
     - own clock
     - bounded inside, see above
     - held high
   * - scan enable
     - ``scan_en``
     - none
     - held at 0
     - held at 1

The budgets assume that every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_L`` (a neighbour's flop through a buffer), and that every output drives 3 fF (a buffer's input and about 20 um of wire). A stronger load or a weaker driver at the top eats into the outside share. Every port has its own buffer next to the pin, and every stream port is registered close to it (specification, section Timing).

Timing views
------------

Sign-off timed the block at SS, TT and FF, setup at SS and hold at SS and FF, with 5% on-chip variation on cells and wires (0.95 early, 1.05 late) and 10% on the memories. There is one timing model for each corner. Use SS for setup and SS and FF for hold, as the block was signed off.

The models carry the variation as follows, and the views check holds them to it.

- Setup, hold, pulse-width and period checks carry the block's derates. Such a check joins an internal data path and an internal clock path that need opposite derates, which the top cannot apply to one arc.
- Clock-to-output arcs are nominal. The clock and the data of such an arc take the same derate along their whole length, which is exactly what the top's own ``set_timing_derate -cell_delay`` does to a cell's delay arcs.

So the top keeps its usual 5% ``-cell_delay`` derate, early and late, and it reaches the block's outputs once. The top must set no ``-cell_check`` derate on the block's instance, or the checks are derated twice. In ``handoff-8`` the views check found, at every corner, the nominal clock-to-output of ``rec_valid`` times 1.05 or 0.95 within 0.3% of the block's own derated report, the hold arcs of ``rec_ready`` within 0.1 ps of the block's own derated checks and its setup arcs within 1.6 ps (``handoff-1``: 0.5% and 0.1 ps). We also read the SS model of ``handoff-1`` into a top of one instance in OpenSTA with propagated clocks and the global 5% derate: ``rec_valid`` arrived at 398.9 ps late and 336.5 ps early, against the block's 398.4 and 336.7 ps, and the ``rec_ready`` setup arc stayed at 96.9 ps with or without the derate.

Each model was written in a session with its corner alone and from the constraints without drivers, so that no arc holds the clock port's driver. With ideal clocks OpenSTA takes the block's insertion off its clock-to-output arcs, so time the top with propagated clocks.

.. list-table:: Model figures (``handoff-8``)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``rec_valid`` clock-to-output at 3 fF, nominal, late
     - 380.4 ps
     - 274.7 ps
     - 213.6 ps
   * - ``core_clk`` minimum period
     - 841.4 ps
     - 606.4 ps
     - 482.5 ps
   * - ``cfg_clk`` minimum period
     - 455.2 ps
     - 327.8 ps
     - 257.0 ps
   * - clock latency in the model, ``core_clk``, ``cfg_clk``
     - 240.4, 262.6 ps
     - 178.8, 181.4 ps
     - 146.2, 137.7 ps

The ``core_clk`` minimum period at SS lies within 2 ps of the period less sign-off's worst setup slack between ``core_clk`` registers, 160.1 ps in ``signoff-14``.

For flat timing, read ``rsd.v`` and the SPEF of the corner under analysis with ``read_spef -path`` on the block's instance. The SPEF files are extracted as sign-off extracts them, with the kit's rules file and the platform's via resistances, and equal sign-off's own to the byte but for the date line. ASAP7 has one set of extraction rules, so the three files hold the same parasitics (57.702 pF of wire in ``handoff-8``), named by corner so that each corner's session reads its own.

``rsd_func.sdc`` and ``rsd_shift.sdc`` are the block's constraints as sign-off read them, written back after reading them on the layout with every corner loaded. Each port budget therefore names its reference register pin, the one nearest the mean clock arrival at all three corners, and the files need none of the project's helper scripts. They create clocks on the block's own ports, so a top reads them only to time the block alone or to compare its budgets.

Routing over the block
----------------------

Signals inside the block use M1 to M7. Every third M7 track is kept free from the block's own wiring: the M7 tracks start at x = 0.016 um from the die's left edge with a pitch of 0.064 um, and the tracks of index 0, 3, 6 and so on are reserved, at x = 0.016 + 0.192 k um for k = 0 to 1101 (1,102 tracks). The abstract leaves a channel of 0.096 um centred on each, a 0.032 um wire and its 0.032 um spacing on either side, over the full height of the die, and blocks M7 between them. M1 to M6, M8 and M9 are blocked over the whole die, apart from the supply pins on M9.

The top's buses can therefore cross the block north to south on M7, one wire of minimum width on each reserved track.

.. figure:: layout.png
   :alt: Routed rsd with a strip of M7

   The routed ``rsd`` of run ``signoff-14``, redrawn from that run's database by ``make layout-image``: the 16 syndrome macros in four columns (A0, A1, B0, B1) west of centre with the accumulator slices in the channels between them, the context memory at the top of the last column, the three solver lanes in colour in the centre, the four reconstruction macros (R0 to R3) near the east edge with the record queue between them, and the status and register logic at the north edge. M7 signal wiring is pink. The strip below is a 10 x 2.5 um window of M7 where the signal nets use it most. Wires run on two of every three tracks, and the dim lines are the blockages that keep every third track free for the top's buses. The block's origin must sit on the top's M7 grid (a multiple of 0.064 um from the top's track offset), so that its tracks are the top's. Orientations N and FS keep the reserved tracks where they are. FN and S mirror them to x = 211.448 - 0.192 k, which lies off the M7 grid, because the die is not a whole number of M7 pitches wide.

Power
-----

The supply pins are M9 straps over the full height of the core, y 1.071 to 161.469 um, 0.32 um wide: 76 for VDD and 77 for VSS, alternating every 1.344 um, so that each net repeats every 2.688 um. There are no supply pins on any other layer.

The block's drop assumes that the top feeds it from flip-chip bumps over it, and this is a requirement on the top. Each rail has its bumps on a 50 um square lattice, and the two lattices are offset by 25 um in x and y: VDD bumps at (25 + 50i, 50j) um and VSS bumps at (50i, 25 + 50j) um from the block's centre, each a 16 um pad joined by V9 to the M9 straps of its rail beneath it, placed within 3 um of these positions (specification, section Power grid and routing).

Sign-off analysed the static drop at TT (0.7 V) with each rail fed at points every 2 um along its M9 straps under the pads. At the workload's 148.7 mW, of which the memories draw 133.9 mW, the block's drop is 2.15% (15.0 mV) on VDD and 1.97% (13.8 mV) on VSS in run ``signoff-14``. The budget is 3% per rail, so 0.85% (6.0 mV at TT) is left for the top, from its supply to the bumps. The pattern's position matters: in our own analysis of the drop on the layout of run ``grid-2``, a shift of 3 um kept it under 2.7% and a shift of 6 um took it to 3.3%. That analysis was not repeated on the layout of release 1.5. A top that feeds the block only at the ends of its M9 straps, with no bumps over it, gives 9.7% (run ``ir-6``), so that is not an option.

Scan
----

All flops but those of the two reset synchronizers are scan flops, stitched by location into 16 chains (specification, section Test). Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0, 3, 6, 9 and 12 hold 408 flops and the others 409 (``handoff-8``). The 59 ``cfg_clk`` flops close chain 12, behind a lockup latch. ASAP7's scan flop has only an inverted output, so every flop inverts the bit that passes it, and ``rsd_scan_chains.txt`` lists each chain's elements in shift order for pattern generation. In ``signoff-14`` the project's own shift check moved a random pattern through every chain of the final netlist for 882 cycles and found all 7,589 bits at ``scan_out`` as predicted.

In the shift mode both clocks run at 10 ns from the same source, ``scan_en`` is 1 and both resets are held high. Each clock gate's test enable is ``scan_en``. The scan ports take 2 ns of the shift period outside the block in each direction. The functional ports keep their functional budgets (400 ps on the stripe input, 450 ps on the other ``core_clk`` ports, 1,000 ps on ``cfg_clk``), because the block's timing still checks those paths while it shifts.

Memories
--------

The block holds 21 memories: 16 ``fakeregfile_128x64``, one ``fakeregfile_64x64`` and four ``fakeram_256x64`` (specification, section Memories). The kit ships only typical timing views and no layout for them. The block's timing therefore uses the typical view at every corner with 10% derates either way in place of 5%, on the memories' delays and on their setup and hold checks alike (a 50 ps hold check is timed as 55 ps), and every figure that rests on them, setup and hold at the memory pins included, is an estimate. The power analysis adds 4 mW for each two-port and 3 mW for each single-port memory. In ``rsd.gds`` each memory is an empty cell of its own name, so the top's DRC and LVS see nothing inside them.

The ECO database
----------------

The late change (specification, section Late change) is built by make as an ECO on the frozen routed database, into ``build/rsd_eco/``. It has the frozen outline, pins, pin order, macro places and M7 reservation, and every frozen cell stays where it was, so the abstract, the pin plan and the supply feed above serve both databases. Its ``ID`` register reads 0x52534402, and the fail log sits at 0x100 to 0x17F (interface, section Fail log). Its scan chains hold 441 or 442 flops each, with the new flops at the end of each chain, and its scan chain list comes with its views. ``make handoff`` (and so ``make``) builds the ECO's views into ``build/rsd_eco/handoff/``, named ``rsd`` like the frozen ones, because ``HANDOFF_EXTRA`` names its folder, design name and sign-off configuration (``build/rsd_eco:rsd:signoff/rsd_eco.toml``). The variables are listed at the top of the hand-off make include. In run ``signoff-14`` its setup slack at SS is +51.9 ps, on the fail log's count register, and its hold slack at FF +11.3 ps, so it keeps the specification's 11 ps of hold on every endpoint, as the frozen design does with +11.4 ps. The late change adds 3,570 cells and removes 287 frozen cells, and it moves and resizes none. In run ``handoff-8`` the views check passed on both databases. The ECO's models give a ``core_clk`` minimum period of 949.0 ps at SS and a ``rec_valid`` clock-to-output of 382.9 ps, against 841.4 ps and 380.4 ps for the frozen design, and its SPEF holds 66.013 pF of wire. Release 1.0's ECO database (commit 4339a02) kept +51.5 ps of setup and +5.9 ps of hold.

Speed grade rsd_1g25
--------------------

The speed grade ``rsd_1g25`` (specification, section Speed grade rsd_1g25) is the ECO database's function built again from synthesis, with ``core_clk`` at 1.25 GHz and ``cfg_clk`` at 625 MHz. For the top's floorplan, routing and supply it is ``rsd``: the same abstract and GDS footprint, the same pins in the same places, the same supply pins on M9 and the same reserved M7 tracks, fed from the same bump pattern, with the same port budgets outside the block (section Port budgets). A top takes it with no change to its floorplan.

What differs are the timing views and the files that describe the inside of the block:

.. list-table::
   :header-rows: 1

   * - view
     - ``rsd_1g25``
   * - timing models at SS, TT and FF
     - the grade's arcs, at ``core_clk`` 800 ps and ``cfg_clk`` 1,600 ps
   * - SPEF at SS, TT and FF
     - the grade's own routing
   * - constraints, both modes
     - periods of 800 and 1,600 ps in the functional mode, the same 10 ns shift, and a 60 ps slew limit on the clock paths
   * - netlists, GDS and scan chain list
     - the grade's own cells and chains, in the same footprint and with the same 16 chain ports

The port budgets count from the grade's own mean register arrival, which its timing models give as a ``core_clk`` latency of 361.4, 259.4 and 203.5 ps at SS, TT and FF (``cfg_clk`` 385.1, 265.3 and 200.9 ps, run ``handoff-8``), about 120 ps later at SS than in ``rsd`` (240.4 ps), because three delay cells ahead of the register tree give the memories their clock lead. The top's registers that talk to the block must be clocked at about that arrival. The models give a ``core_clk`` minimum period of 759.5 ps at SS and a ``rec_valid`` clock-to-output of 494.0 ps. The minimum reset lengths stay at four cycles of each clock, which is 3.2 ns for ``core_rst_n`` and 6.4 ns for ``cfg_rst_n``.

The grade draws 185.8 mW at the workload in sign-off, 1.25 times ``rsd``'s 148.7 mW. Sign-off reads a drop of 2.55% (17.8 mV) on VDD and 2.32% (16.2 mV) on VSS at the nominal bumps (run ``signoff-14``), so 0.45% (3.2 mV at TT) of the 3% budget is left for the top from its supply to the bumps, against 0.85% for ``rsd``. The bumps of the grade must be placed within 3 um of the positions in section Power, as for ``rsd``. Sign-off's own drop check with every bump point moved by 3 um in x and y in each of the four diagonal directions (``make grade-signoff-ir-moved``, run ``ir-moved-1``) read at worst 2.76% (19.3 mV) on VDD, with the pattern moved by (−3, −3) um, and 2.49% (17.4 mV) on VSS, moved by (+3, +3) um, both at the context memory, which left the top 0.24% (1.7 mV at TT) of the supply on VDD. These figures are of release 1.2.1's layout, and that check was not repeated on later layouts. Our own analysis of the same shift on release 1.5's layout reads at worst 2.85% (19.9 mV) on VDD, with the pattern moved by (−3, −3) um, at the context memory, and 2.29% on VSS (``make grade-check-ir-shift``, run ``signoff-14``), which leaves the top 0.15% of the supply on VDD.

``make handoff`` builds the grade's views into ``build/rsd_1g25/handoff/``, beside those of the other levels.

.. figure:: layout_rsd_1g25.png
   :alt: Routed rsd_1g25

   The routed grade of run ``signoff-14``, redrawn from that run's database by ``make grade-layout-image``, with ``rsd``'s floorplan. What the grade changes in ``rsd``'s flow is in ``flow/rsd_1g25.tcl`` and the run record of the speed grade: hold repaired to 12 ps with a 40 ps setup floor, the memories' write pins held by an 85 ps clock lead from three delay cells ahead of the register tree and a buffer of its own for each memory hook, with delay cells on a write pin that the lead leaves under the margin as on any other endpoint, the pins copied from ``rsd``'s floorplan, more padding in the root search and one free site beside each of the solver's own cells (``flow/solver_padding.tcl``), and M5 straps at 0.576 um over the memories and a second set of core M5 straps from x 12 to 126 um for the drop with the bumps 3 um off. M8, M9 and the bumps are ``rsd``'s.

Compact derivative rsd_compact
------------------------------

The compact derivative ``rsd_compact`` (specification, section Compact derivative rsd_compact) is the ECO database's function with one solver lane, built again from synthesis on a smaller die for a cost-down controller. It has ``rsd``'s ports, clocks, modes and port budgets, and the same edges for each group of pins, but it is not a drop-in: its die, pin positions, bump pattern and abstract are its own, so the top needs its own floorplan for it. Unless a figure names another run, it comes from run ``handoff-8`` or, for sign-off's figures and the own checks, from run ``signoff-14``, both on the tape-out revision with its spares.

Die and pins. The die is 161.568 x 136.620 um (22,073.4 um², 64.2% of ``rsd``'s), the core 159.408 x 134.460 um with 1.08 um margins. Pins are on M4 (west and east) and M5 (north and south) at the die edge, in um from the die's lower-left corner with the block in orientation N:

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position
   * - ``s_axis_tdata``, 128
     - west
     - y 4.524 to 135.084, 32 by syndrome row, 0.96 um apart within a row
   * - ``s_axis_tuser``, ``tlast``, ``tvalid``, ``tready``
     - west
     - y 68.604 to 71.004
   * - ``m_axis_*``, 83
     - east
     - y 87.612 to 95.484
   * - ``rec_*``, 34
     - east
     - y 120.732 to 127.836
   * - clocks and resets
     - north
     - x 72.732 to 83.964
   * - ``s_axil_*``, 106, and ``irq``
     - north
     - x 88.956 to 156.636
   * - ``scan_*``, 33
     - south
     - x 4.572 to 157.020, in chain order

The supply pins are the M9 straps over the core's height, as in ``rsd``, at the same 2.688 um repeat for each net. Every third M7 track is reserved as in ``rsd``, counted from the die's first M7 track: 842 of its 2,525 M7 tracks. The die is not a whole number of M7 pitches wide either, so orientations N and FS keep the reserved tracks on the top's grid.

Bumps and drop. Each rail keeps ``rsd``'s 50 um lattice, the two 25 um apart, with 16 um pads, but the lattices are measured from the die's edges: VDD at (30.784 + 50i, 30.81 + 50j) um and VSS at (5.784 + 50i, 5.81 + 50j) um from the lower-left corner, placed within 3 um of these positions. No rail's band from an edge to its nearest bump row or column is deeper than 30.81 um (``rsd``: 31.3 um). At the workload the block draws 149.6 mW in sign-off, 134.7 mW of it in the memories. Sign-off reads a static drop of 2.15% (15.1 mV) on VDD and 2.31% (16.2 mV) on VSS at the nominal bumps, which leaves the top 0.69% (4.8 mV at TT) of the 3% budget. Our own analysis with the pattern shifted by 3 um in each diagonal direction reads at worst 2.34% on VDD and 2.87% (20.1 mV) on VSS, with the pattern moved by (+3, −3) um, at the context memory (``make compact-check-ir-shift``, run ``signoff-14``), so the 3 um tolerance holds, with 0.13% of the supply to spare. The metal-only change reads the same, 2.87% (20.1 mV) on VSS at worst (``make metal-check-ir-shift``, run ``signoff-14``), and sign-off's drop at the nominal bumps is 2.31% on both. Sign-off's own drop check with every bump point moved by 3 um in each diagonal direction (``make compact-signoff-ir-moved``, run ``compact-ir-moved-1``) read at worst 2.22% (15.5 mV) on VDD and 2.51% (17.6 mV) on VSS, both with the pattern moved by (+3, −3) um, the latter at the context memory. That check is of release 1.3's layout and was not repeated on later layouts.

Timing. The block has ``rsd``'s clocks and port budgets, and its timing models were written one corner a session, as ``rsd``'s. They give a ``core_clk`` latency of 252.2, 182.3 and 144.0 ps at SS, TT and FF (``cfg_clk`` 271.3, 188.6 and 143.9 ps), from which the port budgets count, and the top's registers that talk to the block must be clocked at about that arrival. The ``core_clk`` minimum period is 825.4 ps at SS, and ``rec_valid``'s clock-to-output 371.2 ps at SS at 3 fF, nominal, within 0.8% of the block's own report times the derate. The views check found the models 3 to 4% under the block's own report on ``rec_valid`` when the record queue stood 20 to 60 um from its pins (runs ``compact-handoff-1`` and ``-2``), so the record queue is held beside its pins. The page output's drain logic lies in the reconstruction channel, 10 to 45 um from the ``m_axis`` pins, and the check compares only ``rec_valid``, so the models' clock-to-output arcs of ``m_axis_*`` may read a few percent early at the top; they have 286.6 ps at worst of setup inside the block against the 450 ps outside.

Decode time. One lane decodes a segment's 2,048 columns one a cycle, so the page output and records of a segment start about 2,060 cycles after the solver takes its bank, against about 695 cycles in ``rsd``, and the block still takes one 32-page segment every 4,097 cycles (interface, section Throughput). Controller firmware that times out on a segment's first record must allow for it.

What the block leaves the top: the supply from the bumps down, within the budget above; the bump pattern within 3 um; M7 on the reserved tracks; and nothing else above or around the block, which has no keep-out of its own beyond its outline.

``make handoff`` builds the derivative's views into ``build/rsd_compact/handoff/``, named ``rsd`` like the others, from its own settings (``HANDOFF_EXTRA``'s sixth field), and the views check passes on them.

.. figure:: layout_rsd_compact.png
   :alt: Routed rsd_compact

   The routed tape-out revision of run ``signoff-14``, redrawn from that run's database by ``make compact-layout-image``: the syndrome columns as in ``rsd`` but filling the core's height, the context memory at the top of the last column, the one lane in yellow in the strip east of the columns and in a band north of the reconstruction block, the reconstruction macros (R0 to R3) in the south-east corner against the east edge, the record queue in the north-east corner beside its pins, and the status and register logic north of the reconstruction block. The small grey clusters are the spare groups (``flow/spares.tcl``, settings in ``flow/rsd_compact.tcl``). What the derivative changes in ``rsd``'s flow is in ``flow/rsd_compact.tcl``, ``flow/floorplan_compact.tcl`` and the run record of the compact derivative: the fixed die and its derivation, the reconstruction block in the corner, the lane's region, the page output and record pins north of the block, the record queue's region, three sites of padding in the root search and one beside each of the solver's own cells (``flow/solver_padding.tcl``), a BUFx24 for the context memory's clock, hold repaired to 12 ps and to 16 ps in the control band and the record queue, and the bumps measured from the die's edges. ``make compact-review`` gives the regions' densities at global placement, a congestion map and the bin under each spare.

Metal-only change rsd_compact-metal
-----------------------------------

``rsd_compact`` as built from this repository is the tape-out revision with spare cells in its base layers (specification, section Spare cells); release 1.3's derivative builds from commit 3590e35 and has none. The two differ in their placement and wiring but not in their outside: die, pins, bumps, abstract and function are the same, and their timing views differ only in their figures.

``rsd_compact-metal`` is the firmware request of the specification's section Metal-only change, made on the tape-out revision with its spares: ``IRQ_STATUS`` bit 3 for columns that the fail log drops, its enable, and ``ID`` 0x52534403 (interface, section Interrupt on dropped columns). Only the masks of M1 to M5 and V1 to V4 change. The base layers, V5 to M9 (the grid, the M7 reservation, the supply pins), the clock tree and every pin keep the revision's shapes, so the top keeps its floorplan, its bumps and the block's abstract, and firmware reads ``ID`` to tell the two apart.

What the top sees change is timing, in the paths that the new gates join: the AXI4-Lite address inputs and read data and ``irq``. The scan chains are the revision's, four spare flops taken where they stood. ``make handoff`` (run ``handoff-8``, on the build of ``signoff-14``) writes the change's views as it writes the revision's, and the views check passes on both and on the three other databases. The change's abstract equals the revision's by content, size, pins with their shapes and obstructions (``make metal-check-abstract`` on release 1.4's views; the writer orders the supply pins otherwise). That check was not run on release 1.5's views, whose two abstracts in ``handoff-8`` are of the same size and hold the same lines in another order. Of the timing models only the arcs that the views check compares were held against each other: ``rec_valid``'s clock-to-output at SS reads 371.5 ps on the change and 371.2 ps on the revision, and ``rec_ready``'s setup 88.8 and 89.4 ps. A top that moves from the revision to the change takes the change's own models.

.. figure:: layout_rsd_compact_metal.png
   :alt: rsd_compact-metal

   The metal-only change of run ``signoff-14``, redrawn from that run's database by ``make metal-layout-image``: the spare groups left in red, the spares taken in grey, and the 147 nets routed again in magenta, north of the reconstruction block. The RTL and test changes are patches in ``eco/metal`` (described in ``eco/README.rst``). ``flow/metal.mk`` takes the change from the revision's final database through synthesis onto the spare types, binding, routing in a scratch design with every other net held and blockages over the free M6 and M7 tracks, and a hold step with spare delay cells. ``signoff/rsd_compact_metal.toml`` signs it off to the derivative's locked limits with a ``[frozen]`` table on the revision's DEF, and its reference for sign-off's equivalence check is the revision's synthesized netlist with the changed cones (``make metal-reference``). The run record of the metal-only change gives the spares taken by type and region and the routing runs that failed.

Open points
-----------

- The ECO database's new registers hang on new clock buffers at the drivers of five frozen clock nets, which delayed the frozen registers' clock by 1.3 to 1.9 ps on average at FF, up to 4.4 ps, partly through coupling to new wires, on an earlier layout (run record of the late change at the hold margin). Its hold repair covers this inside the block, at 12 ps on every endpoint. In release 1.5 the frozen layout is already repaired to 12 ps, and the late change adds 39 delay cells for hold.
- The drop leaves the top 0.85% of the supply (run ``signoff-14``) and holds only with the bump pattern above, centred within 3 um.
- The memories have typical views only and no layout (section Memories).
- Sign-off's DRC samples 75 of the die's 374 windows, and the grid breaks rules of the kit's deck that sign-off does not judge (specification, section Power grid and routing).
- The timing models cover the functional mode only. The shift mode is in ``rsd_shift.sdc`` and needs flat timing at the top.
- The three SPEF files are equal, because the kit has one set of extraction rules. No corner of wire variation is modelled beyond the 5% derate.
- The views check compares one output (``rec_valid``) and one input (``rec_ready``) against the block's own reports at each corner. For every other port it checks only that the model has its clock, its arcs or a listed reason for having none.
- The router's own extraction read 9% more wire capacitance than sign-off's on an earlier layout. The views, the final stage, the hold ECO and the late change's routing stage all extract the routed DEF as sign-off does, so the flow's own final figures rest on the same parasitics as sign-off's (runs table, head note).
- The grade leaves the top 0.45% of the supply at its nominal bumps (run ``signoff-14``). With the bumps 3 um off in the worst direction it leaves 0.15% on VDD in our own analysis (run ``signoff-14``), and left 0.24% in sign-off's own reading of release 1.2.1's layout (run ``ir-moved-1``), which was not repeated (section Speed grade rsd_1g25).
- The compact derivative's tape-out revision and its metal-only change each leave the top 0.13% of the supply on VSS with their bumps 3 um off in the worst direction, in our own analysis (run ``signoff-14``), and its page output's clock-to-output arcs are not compared with the block's own report (section Compact derivative rsd_compact).
