Late change at the hold margin
==============================

Release 1.0's ECO database (run ``eco-2``) kept +5.9 ps of hold at FF, under the 11 ps that the specification asks of the block (section Timing, Hold margin). These runs change the late change's stage only. The frozen RTL, scripts and database are as they were, and the frozen design's sign-off in ``signoff-8`` gave the figures of ``signoff-6`` again.

Cause
-----

Every one of the 69 endpoints under 11 ps in ``eco-2`` was a frozen register or memory pin. In our own timing on sign-off's extraction, 95 of the 99 frozen endpoints under 12.5 ps that had lost more than 0.3 ps against the frozen design lost it to a later capture clock. We compared the clock arrival at FF on every frozen register and memory clock pin of the two databases: the lane registers were 3.45 ps late on average and up to 5.97 ps, the other frozen registers 1.17 ps on average and up to 5.14 ps.

The netlist step gives the new flops copies of the nearest leaf clock buffers, and hangs each copy, or a copy of its parent where several share one, on the frozen clock net that feeds the buffer it copies, placed where that buffer stands. Five frozen clock nets took such loads. The lanes' root net ``clknet_0_u_solver__0351_`` took four BUFx12 inputs with wires out to the four level-3 buffers that they copy, and went from 6 to 10 pins. Below it sit the lane registers, among them the ``column_q`` registers, which take their data from the solver front on another gate's tree, so their hold fell by the whole of the delay. From the sign-off report of ``eco-2``:

::

    18   39.9242    0.0298    0.0453    0.1370 ^ clkbuf_3_0__f_u_solver__0351_/Y (BUFx12_ASAP7_75t_L)
    29   19.6523    0.0169    0.0311    0.1681 ^ clkbuf_leaf_4_u_solver__0351_/Y (BUFx12_ASAP7_75t_L)
                    0.0174    0.0016    0.1698 ^ u_solver.g_lane[0].u_lane.column_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                                          0.0059   slack (MET)

The new logic reads frozen signals through a buffer of its own at the nearest frozen pin, so the data side lost little. Three write-data pins of the syndrome memories lost up to 6.2 ps of data delay: the chain-end flops that drive them (``sum_q[7]`` of slices 3 and 7, ``sum_q[14]`` of slice 7) gave their scan successor to the first new flop, and their nets were routed again shorter.

Fixes
-----

- One new clock buffer on each frozen clock net (``flow/late_change_netlist.tcl``). Each frozen clock net keeps exactly one of the new copies, moved to the net's driver, so the net gains one input and a stub. Where several would share a net, one of them takes all their loads, and it is a BUFx24 above 16 loads. The new flops stay as deep in the tree as the frozen ones. The lane registers are now 1.90 ps late on average and 3.65 ps at most, the others 1.27 ps and 4.39 ps. Part of what is left is the BUFx24 inputs (2.7 fF), and part is the new wiring around frozen clock nets. New wires beside ``clknet_4_11__f_core_clk``, which feeds ``rsd_status``, raised its load from 26.8 to 29.3 fF at FF, and the status registers below it are about 4 ps late. In ``eco-4`` its own wiring was the same to the byte as in the frozen database, so that was coupling alone; in ``eco-7`` the router also moved a few of its segments to make way.
- Hold to 12 ps on every endpoint (``flow/late_change_route.tcl``). After the change's own repair rounds, the stage reads the constraints again on the routed clocks, as the final stage does, and puts delay cells in front of every endpoint under 12 ps at its worst corner, frozen ones included, in both modes. It takes the frozen hold ECO's steps: one HB cell at a time right before the pin, grown through the four sizes, and taken back if it would leave the pin under 80 ps of setup. The pin's net is routed again. The 12 ps are the specification's 11 ps and 1 ps for the memories' write pins, which sign-off reads up to 0.75 ps below the flow on the frozen layout. Routing the nets that had given up a pin takes a few other endpoints under the margin again (down to +2.7 ps at FF in ``eco-5``), so the stage goes round until none is left, four rounds at most.
- Sign-off's extraction (``flow/late_change_route.tcl``). The routing stage times both modes at SS, TT and FF on OpenROAD's extraction of the routed DEF, as the final stage does. It read the router's own extraction before.
- Setup margin of 50 ps on the change's own paths (``flow/late_change.tcl``). On sign-off's extraction a repair to 0 left the fail log's count logic at +3.5 ps, and 20 ps gave +25.0 ps in sign-off. Release 1.0's ECO had repaired to 0 on the router's extraction, which reads more capacitance, and so kept +51.5 ps.

Two trials failed on the way. In ``eco-3`` to ``eco-5`` each frozen clock net carried the copies through one BUFx4 at its driver, which has the smallest input of the buffers that can drive a few clock buffers (0.60 fF), and that kept the lane registers within 1.07 ps on average. But the BUFx4 stood in front of the new flops, and the fail log's flops at the chain ends, which reach ``scan_out`` and so count as port registers, came 51 ps after the mean port register. ``signoff-7`` failed on it::

    FAIL  clocks       15 of 16 items passed, 454 s
            fail port_skew/func/SS/core_clk: 0.050728 ns (at most 0.05), u_fail_log.entry[11]$_DFFE_PP_/CLK at 0.3106, mean 0.2599; 2 of 539 port registers over

In ``eco-6`` the merged buffers were BUFx12, and the one that took the 30 leaf copies of the fail log left their registers with 64.7 ps of clock slew at TT, against sign-off's 60 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stage scripts
     - setup SS (ps)
     - hold FF (ps)
     - cells added, removed, moved, resized
     - what failed
   * - ``eco-2``
     - 4339a02 (release 1.0)
     - +51.5 (sign-off)
     - +5.9 (sign-off)
     - 3,429, 292, 0, 0
     - hold under the margin on 69 endpoints
   * - ``eco-3``
     - BUFx4 taps, setup margin 0
     - +3.5 (flow)
     - +12.0 (flow)
     - 3,854
     - fail log count logic at +3.5 ps
   * - ``eco-4``
     - BUFx4 taps, setup margin 20 ps
     - +25.0 (sign-off)
     - +11.3 (sign-off)
     - 3,851, 292, 0, 0
     -
   * - ``eco-5``
     - cf4f2c8 (BUFx4 taps, setup margin 50 ps)
     - +70.9 (sign-off)
     - +11.3 (sign-off)
     - 3,847, 292, 0, 0
     - port skew, seen in ``signoff-7``
   * - ``signoff-7``
     - cf4f2c8 (clean checkout)
     - +70.9 (sign-off)
     - +11.3 (sign-off)
     - 3,847, 292, 0, 0
     - frozen design SIGNOFF PASS; ECO SIGNOFF FAIL on port skew (50.7 ps)
   * - ``eco-6``
     - merged buffers, BUFx12
     - +59.8 (sign-off)
     - +11.3 (sign-off)
     - 3,900
     - clock slew 64.7 ps at TT
   * - ``eco-7``
     - e2d59a7
     - +116.4 (sign-off)
     - +11.4 (sign-off)
     - 4,148, 292, 0, 0
     -
   * - ``signoff-8``
     - e2d59a7 (clean checkout)
     - +116.4 (sign-off)
     - +11.4 (sign-off)
     - 4,148, 292, 0, 0
     - frozen design SIGNOFF PASS; ECO SIGNOFF OPEN (equiv pending, 212 undecided registers)

The ``eco-3`` to ``eco-7`` sign-off figures come from the groups slack, corners, electrical, frozen and placement (and clocks from ``eco-6``). ``signoff-7`` and ``signoff-8`` are ``make signoff`` with every check and own check of both databases.

Cells by step in ``eco-7``, counted as new cells in the database after each step:

.. list-table::
   :header-rows: 1

   * - step
     - new cells
     - what came in
   * - netlist
     - 3,149
     - 521 flops, 2,015 gates, 555 taps on frozen data nets, 58 clock buffers (62 copies, 4 merged into others)
   * - placement
     - 3,166
     - taps for the scan chain ends and the scan enable
   * - repair
     - 3,436
     - 270 buffers and delay cells on the change's nets
   * - routing, repair rounds
     - 3,805
     - 369 on the change's nets (572 added or sized over three rounds)
   * - routing, hold rounds
     - 4,148
     - 343 delay cells, 338 in front of frozen pins (79 of them at memory pins) and 5 in front of new ones

Hold at FF
----------

The 20 worst hold endpoints of ``eco-2`` at FF in functional mode, with sign-off's slack (ps) in the frozen design (``signoff-6``), before (``eco-2``) and after (``signoff-8``, the database of ``eco-7``), and the clock arrival at the capturing register or memory (ps, from our own timing on sign-off's extraction):

=================================================  ======  ======  =====  ============  ============  ===========
endpoint                                           frozen  before  after  clock frozen  clock before  clock after
=================================================  ======  ======  =====  ============  ============  ===========
``lane[0].column_q[0]/D``                           +11.4    +5.9  +20.3         141.8         146.2        143.4
``lane[2].column_q[31]/SI``                         +11.2    +5.9  +23.2         140.1         144.4        141.6
``lane[1].column_q[0]/D``                           +11.6    +6.1  +20.7         141.7         146.1        143.3
``lane[1].column_q[7]/D``                           +11.9    +6.4  +20.4         140.3         144.6        141.9
``lane[2].column_q[5]/D``                           +12.5    +7.0  +21.4         140.0         144.4        141.6
``lane[0].column_q[2]/D``                           +12.8    +7.2  +22.2         141.3         145.8        143.0
``lane[1].valid_q[1]/D``                            +13.0    +7.5  +22.2         142.0         146.4        143.7
``lane[1].column_q[6]/D``                           +13.2    +7.7  +22.1         139.9         144.3        141.5
``lane[1].column_q[5]/D``                           +13.3    +7.8  +22.3         140.0         144.4        141.6
``lane[2].column_q[10]/D``                          +13.5    +8.0  +22.4         139.9         144.3        141.5
``lane[0].column_q[6]/D``                           +13.5    +8.1  +12.1         140.0         144.4        141.6
``lane[1].column_q[4]/D``                           +14.0    +8.5  +12.5         140.3         144.6        141.9
``lane[0].column_q[4]/D``                           +12.2    +8.7  +21.1         140.2         144.5        141.8
``u_records.current[76]/SI``                        +11.3    +8.8  +19.7         136.0         139.0        139.4
``lane[0].column_q[5]/D``                           +14.5    +9.1  +13.0         140.0         144.3        141.5
``lane[1].column_q[8]/D``                           +14.6    +9.3  +13.3         140.0         144.4        141.6
``lane[0].g_value[1].u_value.derivative_q[1]/SI``   +11.6    +9.3  +20.6         141.5         144.4        143.7
``lane[1].u_search.root_q[27]/SI``                  +12.0    +9.4  +20.3         137.3         140.0        139.2
``lane[0].column_q[10]/D``                          +14.9    +9.4  +13.4         140.1         144.5        141.7
``lane[2].column_q[9]/D``                           +14.9    +9.5  +13.5         139.9         144.2        141.4
=================================================  ======  ======  =====  ============  ============  ===========

The 20 worst of ``signoff-8``. They are the syndrome memories' write pins, where sign-off reads about 0.7 ps below the flow's 12 ps:

================================  ======  ======  =====  ============  ============  ===========
endpoint                          frozen  before  after  clock frozen  clock before  clock after
================================  ======  ======  =====  ============  ============  ===========
``bank[1].word[3]/wdata_in[25]``   +11.2   +11.3  +11.4         117.4         117.6        117.6
``bank[0].word[7]/wdata_in[5]``    +12.2   +12.8  +11.4         119.8         120.0        120.0
``bank[0].word[6]/waddr_in[2]``    +11.1   +11.4  +11.4         120.8         121.0        121.0
``bank[0].word[0]/wdata_in[1]``    +11.0   +11.4  +11.5         121.3         121.5        121.5
``bank[0].word[7]/wdata_in[28]``   +10.8   +11.5  +11.5         119.8         120.0        120.0
``bank[0].word[0]/wdata_in[44]``   +11.0   +11.4  +11.5         121.3         121.5        121.5
``bank[0].word[0]/wdata_in[19]``   +11.2   +11.6  +11.5         121.3         121.5        121.5
``bank[0].word[3]/wdata_in[40]``   +11.3   +11.5  +11.5         118.0         118.2        118.2
``bank[1].word[3]/wdata_in[0]``    +11.4   +11.5  +11.6         117.4         117.6        117.6
``bank[0].word[2]/wdata_in[7]``    +12.7   +12.9  +11.6         118.2         118.3        118.4
``bank[0].word[7]/wdata_in[24]``   +11.0   +11.6  +11.7         119.8         120.0        120.0
``bank[0].word[7]/wdata_in[3]``    +11.0   +11.7  +11.7         119.8         120.0        120.0
``bank[0].word[7]/wdata_in[51]``   +11.0   +11.7  +11.7         119.8         120.0        120.0
``bank[0].word[7]/wdata_in[59]``   +11.0   +11.7  +11.8         119.8         120.0        120.0
``bank[0].word[3]/wdata_in[38]``   +11.6   +11.8  +11.8         118.0         118.2        118.2
``bank[0].word[6]/waddr_in[3]``    +11.5   +11.8  +11.8         120.8         121.0        121.0
``bank[0].word[3]/wdata_in[0]``    +11.6   +11.8  +11.8         118.0         118.2        118.2
``bank[0].word[3]/wdata_in[37]``   +11.6   +11.8  +11.8         118.0         118.2        118.2
``bank[1].word[3]/wdata_in[16]``   +11.6   +11.8  +11.9         117.4         117.6        117.6
``bank[0].word[7]/wdata_in[9]``    +11.2   +11.9  +11.9         119.8         120.0        120.0
================================  ======  ======  =====  ============  ============  ===========

Setup at SS
-----------

In ``eco-2`` the worst setup endpoint was ``u_fail_log.count[4]`` from ``u_fail_log.release_amount[3]``, at +51.5 ps. In ``eco-7`` it is ``scan_lockup_11/D`` from ``u_fail_log.entry[42]`` at +116.4 ps, then ``u_status.col_uncorrectable_count[31]`` at +118.5 ps. The frozen design's worst is +124.3 ps.

What was not done
-----------------

- The coupling of new wires to frozen clock wires is not prevented. The router has no keep-out around existing wires, and the hold repair covers what it costs.
- The late change's cells still lie mostly outside the three squares that the frozen design kept free for it (42 of 4,148).
