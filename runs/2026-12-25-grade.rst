Speed grade rsd_1g25
====================

The grade is the late change's RTL built from synthesis on at 800 ps by rsd's flow, with the settings of ``flow/rsd_1g25.tcl`` over rsd's (specification, section Speed grade rsd_1g25). Runs ``grade-1`` to ``grade-8`` and ``grade-12`` were made by ``make grade-final`` in the main build; ``grade-9`` to ``grade-11`` were the three grid trials, made the same way in a build of their own. Each took three to four minutes from synthesis to the final stage. Figures are the final stage's, on OpenROAD's extraction of the routed DEF as sign-off extracts it, unless marked as sign-off's.

Synthesis at 800 ps gave 55,118 cells, 7,052 of them registers, and 7.8% SLVT before placement (rsd at 1.0 GHz: 53,041). The synthesis estimate missed the clock by 12 ps, on ``m_axis_tready`` into the page output registers, an unbuffered net of 129 loads that placement buffers. Placement gave +42 to +48 ps of setup at SS in every run, so the RTL needed no patch of the grade's own.

Hold and the setup floor
------------------------

``grade-1`` ran with rsd's settings, apart from the 12 ps hold margin and a utilization target of 47.5% for the larger netlist on the same die. It closed setup at +18.6 ps but kept +0.5 ps of hold at FF on 84 endpoints, every one an input skid register behind ``s_axis_tdata``. Those keep 70 to 100 ps of setup against the 370 ps that the stripe input leaves, and rsd's hold ECO takes back any delay cell that leaves an endpoint under 80 ps of setup. The grade's floor is 40 ps (``eco_setup_floor``), which is still above the block's worst setup path.

The hold endpoints that the first synthesis left with under 133 ps of setup, where rsd's floor would have stopped a 30 ps delay cell at FF (design review, row G3): of the 1,042 endpoints behind delay cells in ``grade-12``, 281 are data pins that synthesis times (the others are scan inputs, which come with the layout), and 95 of these had under 133 ps of setup in the synthesized netlist at SS. Two are record skid registers behind ``rec_ready`` (82.5 ps) and the other 93 are stripe input skid registers behind ``s_axis_tdata`` (117.9 to 132.9 ps). With the 40 ps floor every one of them reached 12 ps at FF.

The memories' write pins and the clock tree
-------------------------------------------

The grade leaves the memories' write pins to their clock lead, with no delay cells on the write paths (``eco_mend_macro_pins 0``). The lead at FF comes out at about half the lead at SS, and the routed trees about 10 ps short of the target, so the target went up in steps:

.. list-table::
   :header-rows: 1

   * - run
     - lead target at SS
     - change
     - worst write pin at FF
     - what else failed
   * - ``grade-2``
     - 60 ps
     - write pins left to the lead; BUFx24 for the context memory's clock buffer
     - +8.1 ps (44 pins under 12 ps)
     - clock slew 70.2 ps at SS on ``clkbuf_0_core_clk/A``, 73.8 ps at two hook delay cells
   * - ``grade-3``
     - 70 ps
     - hooks that reach the port's net hang on a BUFx24 beside the root
     - −5.9 ps (1,508 pin checks under 12 ps)
     - the syndrome banks reached only 44 to 47 ps of lead after routing
   * - ``grade-4``
     - 70 ps
     - two delay cells ahead of the register tree's root
     - +5.9 ps (10 pins of one bank)
     -
   * - ``grade-5``
     - 85 ps
     - three delay cells ahead of the root
     -
     - the routed stage stopped: a hook with three delay cells, where its trim sized two
   * - ``grade-6``
     - 85 ps
     - the trim sizes three cells together
     - +12.0 ps (none under 12 ps)
     - pins placed anew (below)

In ``grade-2`` two syndrome banks' clock gates hung straight on the ``core_clk`` port's net to reach their lead, and the wires across the die from the port to them took the slew at the tree root's input to 70 ps at SS, over the grade's 60 ps clock-path limit (design review, row G4). In ``grade-11`` they hung on the root buffer's output and read 75 ps there. Each hook now hangs on a BUFx24 of its own beside the driver of the net it needs, or beside the root for the port's net (``macro_clock_root_buffer``). The hook's search for the latest net that is still early enough now tries each net through its buffer, and buffers left without a load go again.

The three delay cells ahead of the register tree make every register about 35 ps later at SS. The port budgets count from the registers' mean arrival, so the ports see none of it, and register-to-register paths share it.

Pins and routing
----------------

``grade-6`` closed timing, but our drop-in check found 159 of its 402 pins elsewhere than in rsd: the pin placer places the pins that are only held to a stretch of an edge (the page output and records east, AXI4-Lite, clocks and resets north) anew for each netlist. The grade now copies every signal pin from rsd's floorplan DEF (``PIN_REFERENCE_DEF``), and the check passes on the placed DEF and on the hand-off abstract.

With rsd's pins, ``grade-7`` left 5 tracks of overflow after the global route, one over capacity in five grid cells of lane 2's root search, and the stage stopped. The root search cells get two sites of padding (rsd: one), and ``grade-8`` routed with no overflow and no violations: +44.5 ps of setup at SS and +12.0 ps of hold at FF, 649 delay cells.

The east ready inputs
---------------------

Release 1.1's ECO database, timed with the grade's constraints on its sign-off extraction, misses on both east ready inputs. ``grade-12`` meets them by 51.5 and 65.6 ps with synthesis at 800 ps, sizing and SLVT, and needs no register at the pin:

.. list-table::
   :header-rows: 1

   * - input
     - release 1.1's ECO database at 800 ps
     - ``grade-12``
   * - ``rec_ready``
     - −14.0 ps to ``u_records.skid_seg``: BUFx2 input buffer, OR2x4 with 39 loads, OR2x2, INVx5 with 35 loads, INVx6 with 33
     - +51.5 ps to ``u_records.skid_valid``: BUFx6f input buffer, OR2x6, INVx11 with 35 loads, SLVT capture flop
   * - ``m_axis_tready``
     - −11.7 ps to ``u_recon.skid_data[1]``: BUFx3, OR2x6, OR3x2, two rebuffers with 29 and 12 loads
     - +65.6 ps to ``u_recon.m_axis_tuser[6]``: BUFx6f, OR2x6 in SLVT, BUFx12f with 43 loads

The grid below M8
-----------------

Sign-off read 2.79% at the nominal bumps on ``grade-8``, within the 3% limit, but our own analysis with the bump pattern shifted by 3 um read 3.42% on VDD at (−3, −3) um and 3.40% at (+3, −3). The worst points lie in the north band, north of the top VDD bump row at y = 131.3 um: the context memory, the top syndrome memories and the leaf clock buffers beside them. A shift to the south moves the row away from them. Scaling one layer's resistance at a time over the die showed that north-south spreading below M8 rests on M5 (ideal M5: 1.8%; M5 at half its resistance: 3.2%), then on the stacks and M6. The cells beside the memories reached their M5 straps over up to 5.4 um of M2 rail. The three trials, each judged first on ``grade-8``'s placement with the grid rebuilt and then on a layout of its own:

.. list-table::
   :header-rows: 1

   * - run
     - change below M8
     - VDD worst shift
     - VDD / VSS nominal
     - setup at SS, hold at FF
     - kept
   * - ``grade-8``
     - none
     - 3.42%
     - 3.00% / 2.29%
     - +44.5, +12.0
     -
   * - ``grade-9``
     - memory M5 pitch 1.08 to 0.72 um; a second set of core M5 straps from x 12 to 126 um
     - 2.96%
     - 2.50% / 2.14%
     - +42.7, +12.0
     - no: clock slew 92.4 ps at SS
   * - ``grade-10``
     - as ``grade-9``, with M6 straps 0.416 um wide on the same centres
     - 2.72%
     - 2.26% / 1.88%
     - +40.9, +11.9
     - no: the M8-to-M9 stack vias grew from 3 to 4 cuts, so M8 and M9 changed
   * - ``grade-11``
     - memory M5 pitch 0.576 um, the tightest that the deck's 72 nm spacing allows, and the second core straps
     - 2.85%
     - 2.40% / 2.10%
     - +53.4, +12.0
     - yes, with the hook buffers: clock slew was 75.0 ps at SS

Over the memories, 0.72 um already left no signal track between the straps, so 0.576 um costs the router nothing more. The global router's M5 capacity fell from 724,219 to 630,525 and the M5 wire from 60,170 to 57,846 um. M8, M9 and the bumps are the same in every shape, and ``make grade-check-bumps`` holds the bump points to them.

Closing run
-----------

``grade-12`` is ``grade-11``'s grid with the hook buffers. The final stage read +48.4 ps of setup at SS (TT +132.3, FF +173.4) and +12.0 ps of hold at FF (TT +17.8, SS +26.2), with 608 delay cells, no overflow and no routing violations. Our own checks on it:

::

    check_clock_slew: PASS SS func: worst 52.35 ps at clkbuf_leaf_13_u_synd_mem__0001_/A, limit 60 ps (TT 42.05, FF 37.84)
    check_hold: PASS FF func: worst 12.01 ps at u_records.rec_data[28]$_DFFE_PP_/SI, 0 of 15929 timed endpoints below 11 ps
    check-ir-shift: VDD: nominal 2.400 %, moved by -3, -3 um 2.849 % (19.94 mV at u_erasure.u_ctx_ram.u_macro)
    check-ir-shift: VSS: nominal 2.100 %, moved by 3, 3 um 2.287 % (16.01 mV at u_erasure.u_ctx_ram.u_macro)
    check_drop_in: PASS (placed DEF and hand-off abstract against rsd's)
    scan-shift: PASS: 16 chains, 946 cycles, 8104 scan_out bits as predicted
    check-vt: PASS: SLVT share 1.0%, limit 35%

With the pattern shifted by 2 um our analysis reads 2.74% on VDD. Sign-off on ``grade-12`` (``signoff run`` into ``grade-12``) passed every layout and timing check: setup +48.9 ps at SS, hold +12.0 ps at FF, drop 2.55% on VDD (17.8 mV) and 2.31% on VSS at 185.7 mW, port register skew 7.1 ps, clock slew 32.5 ps. Our solver reads the nominal VDD drop 0.15% below sign-off on this grid, where it read 0.15 to 0.21% above on the released grid, so sign-off's reading of the 3 um shift could come out about 3.0%. Sign-off does not judge the shifted pattern.

The testbench at 0.8 ns
-----------------------

Sign-off's bench, coverage, mutant and gate-level checks run the testbench at the first clock's period, 0.8 ns, and two of its runs fail there on every netlist, at cycles 4,749 (``random`` seed 2) and 57,185 (``faillog``). The testbench counts ``core_clk`` cycles as ``round(time / period)`` at each edge. A rising edge falls at (k + 0.5) periods, and at 0.8 ns the quotient of the picosecond time and the period lands just under k + 0.5 in binary arithmetic on about a third of the edges, so those edges count one cycle short, and its bookkeeping of IRQ_STATUS reads and of fail log releases slips. The same compiled bench passes both runs at 0.6, 0.7, 0.75, 1.0, 1.25 and 2.0 ns and fails them at 0.79, 0.81 and 0.9 ns, exactly where this count goes wrong, and sign-off's own gate-level builds of both netlists pass them at 0.75 and 1.0 ns. The RTL is cycle-based, so the period does not change what it does. The testbench is kept as it judged release 1.1, so the items stand on ``signoff/pending`` with this cause, and ``make grade-bench`` runs every run of the grade's RTL at 0.75 ns in their place (16 passed). Coverage and mutants cannot start at 0.8 ns. They were judged on the same RTL and testbench at 1.0 ns in rsd-eco's sign-off, not on the grade.

The edge count (release 1.2.1)
------------------------------

The testbench now counts ``core_clk`` cycles with an integer that its clock process raises just before it drives each rising edge (verification notes, section Cycle count); nothing else in it changed, and ``eco/tests.patch`` changed only in its hunks' line numbers and its index line. The six rows of the grade on ``signoff/pending`` went, and so did ``make grade-bench``.

Run ``edge-1`` is ``make bench-edge-count`` on commit 3d87393, against release 1.2's testbench of commit 0e7d3b6:

::

    pass rsd at 1.0 ns: 13 run logs equal, line for line (bench: 13 passed, 0 failed)
    pass late change at 1.0 ns: 16 run logs equal, line for line (bench: 16 passed, 0 failed)
    pass grade RTL at 0.79 ns, new testbench: bench: 16 passed, 0 failed
    pass grade RTL at 0.8 ns, new testbench: bench: 16 passed, 0 failed
    pass grade RTL at 0.81 ns, new testbench: bench: 16 passed, 0 failed
    pass grade RTL at 0.9 ns, new testbench: bench: 16 passed, 0 failed
    pass grade RTL at 0.8 ns, old testbench fails as expected: bench: 12 passed, 4 failed
    FAIL main test=random seed=2              exit 0, BENCH FAIL at core cycle 4749: irq low 3 cycles after IRQ_STATUS read 111 with enable 111
    FAIL main test=faillog                    exit 0, BENCH FAIL at core cycle 57185: faillog: no release of kind 0 was placed at offset 4
    FAIL lanes1 test=faillog                  exit 0, BENCH FAIL at core cycle 95087: faillog: no release of kind 0 was placed at offset 1
    FAIL lanes2 test=faillog                  exit 0, BENCH FAIL at core cycle 65919: faillog: no release of kind 0 was placed at offset 4
    bench edge count: PASS

At 1.0 ns every run's log, every message with its cycle number and every FIGURE line, is the same with either count, on ``rsd``'s RTL and on the late change's copy. At 0.8 ns the old count fails the two runs that sign-off failed in ``signoff-9`` (``random`` seed 2 at cycle 4,749 and ``faillog`` at cycle 57,185) and also ``faillog`` at one and two lanes, which sign-off does not run; with the edge count every run passes at 0.79, 0.8, 0.81 and 0.9 ns. A trial of the script before that commit, with a counter whose name clashed with a task of the bench, reported FAIL on every run and on every log comparison, since the new bench did not build.

Sign-off's own runs of the grade at 0.8 ns then passed: bench 16 of 16, gate-level 24 of 24 on both netlists, coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20 in control logic (a run of those four checks on this session's build, before the pending rows went, and ``signoff-10``).

The drop with the bumps moved, in sign-off's terms
--------------------------------------------------

Run ``ir-moved-1`` (``make grade-signoff-ir-moved``) ran sign-off's ``ir`` check on the grade's routed database four times side by side, with every bump point moved by 3 um in x and y in each diagonal direction, each from a copy of ``signoff/rsd_1g25.toml`` in the build folder that differs only in its power sources (run record of the grid, section The grade's drop with the bumps moved). The worst is 2.76% (19.3 mV) on VDD with the pattern moved by (−3, −3) um and 2.49% (17.4 mV) on VSS with it moved by (+3, +3) um, both at the context memory, so the 3 um tolerance holds in sign-off's terms and no run at 2 um was needed. Sign-off reads the shifted pattern 0.09% below our own analysis (2.85% on VDD), where it read the nominal pattern 0.15% above it.
