Runs
====

One row per run that reached a stage worth recording. The IR study's layouts ``ir-0`` to ``ir-2`` are those of ``signoff-1`` to ``signoff-3``. Setup and hold slack are at SS for setup and the worst of SS and FF for hold, in ps. Sign-off's figures come from ``signoff run`` on the same layout and are marked so. The flow's own figures rest on one of three parasitic models, by run. Up to ``signoff-3`` the final stage and the hold ECO read the router's own extraction, which reads about 8% more wire capacitance than sign-off's. From ``timing-1`` (56a5ea1) on, both extract the routed DEF in OpenROAD as sign-off does. The late change's routing stage read the router's extraction in ``eco-1`` and ``eco-2``, and sign-off's way from ``eco-3`` on. Figures of stages before routing rest on placement estimates. Overflow is the global router's count of tracks over capacity at its last pass before detailed routing. Cells and cell area are those of the final netlist without taps and fill, except for the synthesis rows and ``layout-l3``'s placed count.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and scripts
     - LANES
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um²)
   * - synth-l2
     - 0f22336
     - 2
     - synthesis
     - +1 (estimate)
     - 0
     -
     -
     -
     - 40,713
     - 5,733
   * - layout-l2
     - f6a0c86
     - 2
     - final
     - +186.4
     - 0
     - -6.1
     - 8
     - 0
     - 43,462
     - 6,336
   * - synth-l3
     - 628f9d3
     - 3
     - synthesis
     - +4 (estimate)
     - 0
     -
     -
     -
     - 52,767
     - 7,398
   * - layout-l3
     - 74ffbfd
     - 3
     - final
     - +159.2 (flow), +130.5 (sign-off)
     - 0
     - -3.5 (flow), +8.7 (sign-off)
     - 52
     - 0
     - 55,818
     - 7,957
   * - l3-fence
     - 42ae49d
     - 3
     - detailed route
     - +109.5 (global route)
     - 0
     - +9.9 (global route)
     - 13
     - 0
     -
     -
   * - l3-region
     - 42ae49d
     - 3
     - final
     - +151.1 (flow), +154.1 (sign-off)
     - 0
     - +9.1 (flow), +9.3 (sign-off)
     - 10
     - 0
     - 59,393
     - 8,250.1
   * - l3-pad
     - 42ae49d
     - 3
     - final
     - +154.9
     - 0
     - +8.8
     - 0
     - 0
     - 58,918
     - 8,243.0
   * - l3-eco
     - 42ae49d
     - 3
     - final
     - +144.8
     - 0
     - +3.1
     - 0
     - 0
     - 57,066
     - 8,125.2
   * - l3-tune
     - 42ae49d
     - 3
     - final
     - +164.8 (flow), +164.9 (sign-off)
     - 0
     - +3.2 (flow), +2.0 (sign-off)
     - 0
     - 0
     - 57,648
     - 8,167.8
   * - l3-lead
     - 42ae49d
     - 3
     - final
     - +166.7
     - 0
     - +3.0
     - 0
     - 0
     - 57,620
     - 8,166.2
   * - l3-scan
     - 42ae49d
     - 3
     - final
     - +164.4 (flow), +167.0 (sign-off)
     - 0
     - +3.0 (flow), +1.0 (sign-off)
     - 0
     - 0
     - 57,212
     - 8,148.1
   * - l3-bands
     - 42ae49d
     - 3
     - final
     - +147.2
     - 0
     - +3.1
     - 0
     - 0
     - 57,437
     - 8,130.9
   * - l3-margin
     - 42ae49d
     - 3
     - final
     - +164.4 (flow), +167.0 (sign-off)
     - 0
     - +5.0 (flow), +2.5 (sign-off)
     - 0
     - 0
     - 57,354
     - 8,156.4
   * - l3-close
     - 066051c
     - 3
     - final
     - +125.7 (flow), +131.5 (sign-off)
     - 0
     - +5.0 (flow), -2.4 (sign-off, fails)
     - 0
     - 0
     - 57,163
     - 8,113.2
   * - l3-close2
     - 066051c
     - 3
     - final
     - +125.7 (flow), +131.5 (sign-off)
     - 0
     - +5.0 (flow), +3.1 (sign-off)
     - 0
     - 0
     - 57,262
     - 8,119.0
   * - signoff-1
     - 320b7d6
     - 3
     - GDS, whole sign-off
     - +131.5 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - 57,262
     - 8,119.0
   * - signoff-2
     - df72bab
     - 3
     - GDS, whole sign-off, SIGNOFF PASS
     - +91.9 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0
     - 57,831
     - 8,152.9
   * - signoff-3
     - e0e847f
     - 3
     - GDS, whole sign-off, SIGNOFF PASS
     - +103.4 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 57,719
     - 8,142.0
   * - timing-1
     - 56a5ea1
     - 3
     - final, sign-off timing (layout of signoff-3, hold ECO redone)
     - +103.4 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0
     - -
     - -
   * - timing-2
     - 56a5ea1, ECO margin 10 ps
     - 3
     - final, sign-off timing
     - +103.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - -
     - -
   * - timing-3
     - 61994ae
     - 3
     - final, sign-off timing
     - +103.4 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - -
     - -
   * - grid-1
     - abe4d1b
     - 3
     - final
     - +131.5
     - 0
     - +5.0
     - 0
     - 0
     - -
     - -
   * - grid-2
     - ed0def5
     - 3
     - GDS, whole sign-off (all but record)
     - +124.3 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - -
     - -
   * - signoff-4
     - d515b72
     - 3
     - GDS, whole sign-off, SIGNOFF PASS
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - signoff-5
     - 90fae2a (clean checkout)
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF PASS
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - eco-1
     - f803675 (late change stage) on signoff-3
     - 3
     - GDS, whole sign-off, FAIL
     - +37.9 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - -
     - -
   * - eco-2
     - 4339a02 on signoff-4
     - 3
     - GDS, whole sign-off, OPEN (equiv pending)
     - +51.5 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 61,342 placed
     - 8,606.3
   * - signoff-6
     - 4339a02 (clean checkout), frozen
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF PASS
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - signoff-6 ECO
     - 4339a02 (clean checkout), late change
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF OPEN (equiv pending)
     - +51.5 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 61,342
     - 8,606.3
   * - release-rsd
     - 90fae2a (clean checkout), frozen
     - 3
     - signoff --release, SIGNOFF PASS
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - release-eco
     - 4339a02 (build of signoff-6), late change
     - 3
     - signoff --release, SIGNOFF FAIL on equiv (pending item not allowed)
     - +51.5 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 61,342
     - 8,606.3
   * - eco-3
     - late change, BUFx4 clock taps, setup margin 0
     - 3
     - final (flow)
     - +3.5
     - 0
     - +12.0
     - 138
     - 0
     - -
     - -
   * - eco-4
     - late change, BUFx4 clock taps, setup margin 20 ps
     - 3
     - GDS, sign-off timing groups
     - +25.0 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 138
     - 0
     - 61,764
     - 8,630.8
   * - eco-5
     - cf4f2c8, late change
     - 3
     - GDS, sign-off timing groups
     - +70.9 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 138
     - 0
     - 61,760
     - 8,631.2
   * - signoff-7
     - cf4f2c8 (clean checkout), frozen
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF PASS
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - signoff-7 ECO
     - cf4f2c8 (clean checkout), late change
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF FAIL (port skew 50.7 ps)
     - +70.9 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 138
     - 0
     - 61,760
     - 8,631.2
   * - eco-6
     - late change, merged clock buffers as BUFx12
     - 3
     - GDS, sign-off timing and clock groups, FAIL (clock slew 64.7 ps)
     - +59.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 116
     - 0
     - 61,813
     - 8,633.2
   * - eco-7
     - e2d59a7, late change
     - 3
     - GDS, sign-off timing and clock groups
     - +116.4 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 83
     - 0
     - 62,061
     - 8,661.1
   * - signoff-8
     - e2d59a7 (clean checkout), frozen
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF PASS
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - signoff-8 ECO
     - e2d59a7 (clean checkout), late change
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF OPEN (equiv pending)
     - +116.4 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 83
     - 0
     - 62,061
     - 8,661.1
   * - handoff-4
     - e2d59a7 (build of signoff-8), both databases
     - 3
     - hand-off views, views check PASS on both
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-rsd-1.1
     - 79dfb61 (clean checkout, build of signoff-8), frozen
     - 3
     - signoff --release, SIGNOFF PASS
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - release-eco-1.1
     - 79dfb61 (clean checkout, build of signoff-8), late change
     - 3
     - signoff --release, SIGNOFF FAIL on equiv (pending item not allowed)
     - +116.4 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 83
     - 0
     - 62,061
     - 8,661.1
   * - synth-g
     - work tree before 2a8529e, rsd_1g25
     - 3
     - synthesis at 800 ps
     - -12 (estimate)
     - -
     - -
     - -
     - -
     - 55,118
     - 7,682.1
   * - grade-1
     - work tree before 2a8529e, rsd_1g25
     - 3
     - final
     - +18.6
     - 0
     - +0.5
     - 0
     - 0
     - -
     - -
   * - grade-2
     - work tree before 2a8529e, rsd_1g25
     - 3
     - final
     - +43.6
     - 0
     - +8.1
     - 0
     - 0
     - -
     - -
   * - grade-3
     - work tree before 2a8529e, rsd_1g25
     - 3
     - final
     - +24.3
     - 0
     - -5.9
     - 0
     - 0
     - -
     - -
   * - grade-4
     - work tree before 2a8529e, rsd_1g25
     - 3
     - final
     - +42.8
     - 0
     - +5.9
     - 0
     - 0
     - -
     - -
   * - grade-5
     - work tree before 2a8529e, rsd_1g25
     - 3
     - routed, hold ECO stopped (three delay cells at one hook)
     - +53.2 (routed)
     - 0
     - -1.7 (routed)
     - 0
     - 0
     - -
     - -
   * - grade-6
     - work tree before 2a8529e, rsd_1g25
     - 3
     - final; pins not rsd's
     - +45.7
     - 0
     - +12.0
     - 0
     - 0
     - -
     - -
   * - grade-7
     - work tree before 2a8529e, rsd_1g25
     - 3
     - global route stopped
     - -
     - -
     - -
     - 5
     - -
     - -
     - -
   * - grade-8
     - 6c695f6, rsd_1g25
     - 3
     - final
     - +44.5
     - 0
     - +12.0
     - 0
     - 0
     - 60,033 (sign-off)
     - -
   * - grade-8 sign-off
     - 6c695f6, rsd_1g25
     - 3
     - sign-off on grade-8
     - +43.4 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0
     - 60,033
     - 8,615.5
   * - grade-9
     - 51ac29e and grid trial 1, rsd_1g25
     - 3
     - final; clock slew 92.4 ps at SS
     - +42.7
     - 0
     - +12.0
     - 0
     - 0
     - -
     - -
   * - grade-10
     - 51ac29e and grid trial 2, rsd_1g25
     - 3
     - final; M8-to-M9 vias changed
     - +40.9
     - 0
     - +11.9
     - 0
     - 0
     - -
     - -
   * - grade-11
     - 51ac29e and grid trial 3, rsd_1g25
     - 3
     - final; clock slew 75.0 ps at SS
     - +53.4
     - 0
     - +12.0
     - 0
     - 0
     - -
     - -
   * - grade-12
     - 734b9d2, rsd_1g25
     - 3
     - final, every own check passes
     - +48.4
     - 0
     - +12.0
     - 0
     - 0
     - 59,758 (sign-off)
     - -
   * - grade-12 sign-off
     - 734b9d2, rsd_1g25
     - 3
     - sign-off on grade-12: every layout and timing check passes; bench items pending
     - +48.9 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 59,758
     - 8,615.6
   * - signoff-9
     - 2b8dfdf (clean checkout), frozen
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF PASS
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - signoff-9 ECO
     - 2b8dfdf (clean checkout), late change
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF OPEN (equiv pending)
     - +116.4 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 83
     - 0
     - 62,061
     - 8,661.1
   * - signoff-9 grade
     - 2b8dfdf (clean checkout), rsd_1g25
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF OPEN (bench, coverage, mutants, gatesim pending)
     - +48.9 (sign-off, 800 ps)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 59,758
     - 8,615.6
   * - handoff-5
     - 2b8dfdf (build of signoff-9), all three databases
     - 3
     - make: hand-off views and pictures, views check PASS on all three
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-rsd-1.2
     - 0e7d3b6 (clean checkout, build of signoff-9), frozen
     - 3
     - signoff --release, SIGNOFF PASS
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - release-grade-1.2
     - 0e7d3b6 (clean checkout, build of signoff-9), rsd_1g25
     - 3
     - signoff --release, SIGNOFF FAIL on bench, coverage, mutants and gatesim (pending items not allowed)
     - +48.9 (sign-off, 800 ps)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 59,758
     - 8,615.6
   * - edge-1
     - 3d87393, testbench against 0e7d3b6's
     - 3
     - make bench-edge-count: equal logs at 1.0 ns (rsd 13, late change 16), grade RTL 16 of 16 at 0.79, 0.8, 0.81, 0.9 ns, old count fails at 0.8 ns; PASS
     -
     -
     -
     -
     -
     -
     -
   * - equiv-retry-1
     - ECO database byte-identical to signoff-10's, late change
     - 3
     - signoff --only equiv on rsd-eco, the tool row tried again: OPEN, 212 of 7,056 registers undecided as before
     -
     -
     -
     -
     -
     -
     -
   * - ir-moved-1
     - 6e946ce (build byte-identical to signoff-10), rsd_1g25
     - 3
     - make grade-signoff-ir-moved: sign-off's ir check with the bumps moved 3 um in four directions, worst 2.76% VDD, 2.49% VSS; PASS
     -
     -
     -
     -
     -
     -
     -
   * - rebuild-1.2
     - 0e7d3b6 (clean checkout), all three databases
     - 3
     - make final eco-final grade-final: synthesized netlists, final DEFs and final netlists byte-identical to signoff-10's
     -
     -
     -
     -
     -
     -
     -
   * - signoff-10
     - 6e946ce (clean checkout), frozen
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF PASS
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - signoff-10 ECO
     - 6e946ce (clean checkout), late change
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF OPEN (equiv pending)
     - +116.4 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 83
     - 0
     - 62,061
     - 8,661.1
   * - signoff-10 grade
     - 6e946ce (clean checkout), rsd_1g25
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF PASS (bench, coverage, mutants, gatesim at 0.8 ns)
     - +48.9 (sign-off, 800 ps)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 59,758
     - 8,615.6
   * - release-rsd-1.2.1
     - 9c0fe4e (clean checkout, build of signoff-10), frozen
     - 3
     - signoff --release, SIGNOFF PASS (second try; the first was ended by the out-of-memory killer)
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - release-grade-1.2.1
     - 9c0fe4e (clean checkout, build of signoff-10), rsd_1g25
     - 3
     - signoff --release, SIGNOFF PASS
     - +48.9 (sign-off, 800 ps)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 59,758
     - 8,615.6
   * - idcheck-1
     - d1fbbe8 (before commit), rsd
     - 3
     - make floorplan in a build of its own: synthesized netlist, floorplan database and DEF byte-identical to signoff-10's
     -
     -
     -
     -
     -
     -
     -
   * - compact-synth-1
     - c657f29, rsd_compact
     - 1
     - synthesis
     - +4 (estimate)
     - 0
     -
     -
     -
     - 30,424
     - 4,343.5
   * - compact-fp-1
     - c657f29, rsd_compact
     - 1
     - floorplan, 57.78% as sign-off counts it
     -
     -
     -
     -
     -
     -
     -
   * - compact-1
     - c657f29, rsd_compact
     - 1
     - final; clock slew 64.1 ps at SS (own check)
     - +186.4
     - 0
     - +12.0
     - 0
     - 0
     - -
     - -
   * - compact-signoff-1
     - c657f29, rsd_compact
     - 1
     - sign-off on compact-1: 28 passed, record missing
     - +186.5 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - 0
     - -
     - -
   * - compact-2
     - 0fcd110, rsd_compact
     - 1
     - final, every own check passes
     - +171.6
     - 0
     - +12.0
     - 0
     - 0
     - -
     - -
   * - compact-signoff-2
     - 0fcd110, rsd_compact
     - 1
     - sign-off on compact-2: 28 passed, record missing
     - +171.7 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 0
     - 0
     - -
     - 5,055.6
   * - compact-handoff-1
     - 0fcd110, rsd_compact
     - 1
     - views check FAIL: abstract size held to rsd's die, rec_valid model 4.3% under the report
     -
     -
     -
     -
     -
     -
     -
   * - compact-3
     - 0fcd110 and pins north of the block, rsd_compact
     - 1
     - global route stopped: 1 track of overflow on M2 in the root search
     -
     -
     -
     - 1
     -
     -
     -
   * - compact-4
     - 0fcd110, pins north, padding 2, rsd_compact
     - 1
     - global route stopped: 1 track of overflow on M3 in the root search
     -
     -
     -
     - 1
     -
     -
     -
   * - compact-5
     - 0fcd110, pins north, padding 3, north band 16 um, rsd_compact
     - 1
     - final; compact-handoff-2: rec_valid model 3.2% under the report
     - +148.5 (global route)
     - 0
     -
     - 0
     - 0
     -
     -
   * - compact-6
     - c1ce8b0, rsd_compact
     - 1
     - final, every own check passes; compact-handoff-3: views check PASS
     - +174.5
     - 0
     - +12.0
     - 0
     - 0
     - -
     - -
   * - compact-signoff-3
     - c1ce8b0, rsd_compact
     - 1
     - sign-off on compact-6: 28 passed, record missing
     - +174.6 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 0
     - 0
     - 34,745
     - 5,016.9
   * - compact-review-2
     - c1ce8b0 (layout of compact-6), rsd_compact
     - 1
     - make compact-review: lane region 54.8% (62.4% with padding) at global placement, no overflow
     -
     -
     -
     - 0
     -
     -
     -
   * - compact-ir-moved-1
     - 1597cd6 (layout of compact-6), rsd_compact
     - 1
     - make compact-signoff-ir-moved: sign-off's ir check with the bumps moved 3 um in four directions, worst 2.22% VDD, 2.51% VSS; PASS
     -
     -
     -
     -
     -
     -
     -
   * - signoff-11
     - 4e58ae5 (clean checkout), frozen
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF PASS; databases byte-identical to signoff-10's
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - signoff-11 ECO
     - 4e58ae5 (clean checkout), late change
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF OPEN (equiv pending); databases byte-identical to signoff-10's
     - +116.4 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 83
     - 0
     - 62,061
     - 8,661.1
   * - signoff-11 grade
     - 4e58ae5 (clean checkout), rsd_1g25
     - 3
     - GDS, whole sign-off and own checks, SIGNOFF PASS; databases byte-identical to signoff-10's
     - +48.9 (sign-off, 800 ps)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 59,758
     - 8,615.6
   * - signoff-11 compact
     - 4e58ae5 (clean checkout), rsd_compact
     - 1
     - GDS, whole sign-off and own checks, SIGNOFF PASS; databases byte-identical to compact-6's
     - +174.6 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 0
     - 0
     - 34,745
     - 5,016.9
   * - handoff-6
     - 4e58ae5 (build of signoff-11), all four databases
     - 3, 1
     - make handoff: hand-off views, views check PASS on all four
     -
     -
     -
     -
     -
     -
     -
   * - release-compact-1.3
     - 3590e35 (clean checkout, build of signoff-11), rsd_compact
     - 1
     - signoff --release, SIGNOFF PASS
     - +174.6 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 0
     - 0
     - 34,745
     - 5,016.9
   * - release-grade-1.3
     - 3590e35 (clean checkout, build of signoff-11), rsd_1g25
     - 3
     - signoff --release, SIGNOFF PASS
     - +48.9 (sign-off, 800 ps)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 59,758
     - 8,615.6
   * - release-rsd-1.3
     - 3590e35 (clean checkout, build of signoff-11), frozen
     - 3
     - signoff --release, SIGNOFF PASS
     - +124.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 58,205
     - 8,174.0
   * - ci-1.3
     - 1597cd6 (fresh clone, empty home)
     -
     - bash .ci/run: ci: 11 passed, 0 failed, 18 minutes
     -
     -
     -
     -
     -
     -
     -
   * - idcheck-2
     - 694fd29 (before commit), rsd
     - 3
     - make final in a build of its own: synthesized netlist, 3_place, 5_eco and final DEF and netlist byte-identical to signoff-11's
     -
     -
     -
     -
     -
     -
     -
   * - compact-spares-1
     - 694fd29 (before commit), rsd_compact
     - 1
     - final; 53 spare groups legalized with the rest; clock slew 61.03 ps at SS (own check); a spare in a bin at 89.2%
     - +166.8
     - 0
     - +12.0
     - 0
     - 0
     -
     -
   * - compact-spares-2
     - 694fd29 (before commit), rsd_compact
     - 1
     - final; spares held on their sites, 4 um from the macros, a hook buffer for each tree net; two spares in bins at 86.1%
     -
     -
     -
     - 0
     -
     -
     -
   * - compact-spares-3
     - 694fd29, rsd_compact
     - 1
     - final and sign-off: all but the record (cell area over release 1.3's); spares' worst bin 80.6%
     - +168.1 (+168.2 sign-off)
     - 0
     - +12.0 (+11.4 sign-off)
     - 0
     - 0
     -
     -
   * - compact-spares-4
     - 85332d7, rsd_compact
     - 1
     - final; 645 spares and 50 ties, worst bin under a spare 79.4%
     - +160.9
     - 0
     - +12.0
     - 0
     - 0
     - 36,163
     - 5,153.4
   * - metal-1
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - route: incremental, top layer M5; 2,024 violations after 12 rounds, stopped
     -
     -
     -
     -
     -
     -
     -
   * - metal-2
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - route: top layer M7, touched wires removed; clean, 39 nets changed on V5 to M7
     -
     -
     -
     -
     -
     -
     -
   * - metal-3
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - route: wires kept, layer limits, first nets, no M6 and M7 tracks, blockages with the nets live; 35 to 950 nets changed on V5 to M7
     -
     -
     -
     -
     -
     -
     -
   * - metal-4
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - route in a scratch design with the other nets special: no access to five spare pins
     -
     -
     -
     -
     -
     -
     -
   * - metal-5
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - route: 19 nets on M6, the reset net's M6 and M7 wires lost
     -
     -
     -
     -
     -
     -
     -
   * - metal-6
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - route: the reset net's M6 and M7 wires lost
     -
     -
     -
     -
     -
     -
     -
   * - metal-7
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - final on compact-spares-3: V5 to M9 unchanged
     - +8.9
     - 0
     - +12.0
     -
     - 0
     -
     -
   * - metal-signoff-1
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - sign-off on metal-7: port_buffers, 13 bench runs, equiv (4 undecided) failed; frozen passed
     -
     -
     -
     -
     -
     -
     -
   * - metal-8
     - b6c2663, rsd_compact-metal
     - 1
     - final on compact-spares-4: 4 flops and 96 gates on spares, 176 + 6 nets routed, V5 to M9 unchanged
     - +135.3
     - 0
     - +12.0
     -
     - 0
     - 36,163
     - 5,153.4
   * - metal-signoff-2
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - sign-off on metal-8 with the resynthesis built like the revision's (synthesize -like): equiv 6 undecided, bench 13 runs; the rest passed
     - +135.4 (sign-off)
     - 0
     - +11.8 (sign-off)
     -
     - 0
     -
     -
   * - metal-eq-1
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - sign-off's equiv alone with patience = 4: 4 undecided
     -
     -
     -
     -
     -
     -
     -
   * - metal-eq-2
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - sign-off's equiv alone, both syntheses with -provable, on the synthesized netlists: 34 undecided
     -
     -
     -
     -
     -
     -
     -
   * - metal-equiv-1, -2
     - b6c2663 (before commit), rsd_compact-metal
     - 1
     - make metal-equiv: inconclusive (spare flops without partner; with them tied, no relation found)
     -
     -
     -
     -
     -
     -
     -
   * - rebuild-1.3
     - 3590e35 (clean checkout), rsd_compact
     - 1
     - make compact-final: synthesized netlist, final DEF and netlist byte-identical to signoff-11's
     -
     -
     -
     -
     -
     -
     -
   * - ci-1.4
     - 4c78c57 (fresh clone, empty home)
     -
     - bash .ci/run: ci: 13 passed, 0 failed, 17 minutes
     -
     -
     -
     -
     -
     -
     -
   * - signoff-12
     - eb017b9 (clean checkout), all five
     -
     - make signoff SIGNOFF_ARGS=--record, 124 minutes: rsd PASS, rsd-eco OPEN (equiv), rsd_1g25 PASS, rsd_compact PASS, rsd_compact-metal FAIL (no reference netlist, disk full)
     -
     -
     -
     -
     -
     -
     -
   * - signoff-12 (rsd_compact)
     - eb017b9, rsd_compact tape-out revision
     - 1
     - sign-off, SIGNOFF PASS, every own check passed
     - +161.0 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     - 36,163
     - 5,153.4
   * - signoff-12b
     - 3b8e0aa (signoff-12's checkout and build), rsd_compact-metal
     - 1
     - make metal-signoff SIGNOFF_ARGS=--record: SIGNOFF OPEN on equiv (6 undecided), every own check passed
     - +135.4 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     - 36,163
     - 5,153.4
   * - handoff-7
     - 5656400 (signoff-12's checkout and build), all five
     -
     - make handoff: views check PASS on all five; make metal-check-abstract: the change's abstract equals the revision's by content
     -
     -
     -
     -
     -
     -
     -
   * - release-compact-1.4
     - fc3313d (signoff-12's checkout and build), rsd_compact
     - 1
     - signoff --release, SIGNOFF PASS, 29 checks
     -
     -
     -
     -
     -
     -
     -
   * - release-metal-1.4
     - fc3313d (signoff-12's checkout and build), rsd_compact-metal
     - 1
     - signoff --release, SIGNOFF FAIL on equiv alone, 29 checks passed
     -
     -
     -
     -
     -
     -
     -
   * - release-grade-1.4
     - fc3313d (signoff-12's checkout and build), rsd_1g25
     - 3
     - signoff --release, SIGNOFF PASS, 29 checks
     -
     -
     -
     -
     -
     -
     -
   * - release-rsd-1.4
     - fc3313d (signoff-12's checkout and build), frozen
     - 3
     - signoff --release, SIGNOFF PASS, 29 checks
     -
     -
     -
     -
     -
     -
     -
   * - metal-equiv-3
     - 4f41b31 (signoff-12's build), rsd_compact-metal
     - 1
     - the final netlist against the patched RTL by the old rule (spare flops tied off): inconclusive twice, no relation between the registers, 5,820 points differing, 12 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ref-equiv-1
     - 3d83ac5 (signoff-12's build), rsd-eco and rsd_compact-metal
     -
     - make eco-reference metal-reference, then sign-off's equiv alone on each with the reference netlists: PASS in 58 s and 35 s (the references proved without a guide, the second record refused)
     -
     -
     -
     -
     -
     -
     -
   * - merge-1
     - 4edf4e8 (main build, the databases of signoff-12), all five
     -
     - the references proved with the resynthesis's record (2,972 points each), make compact-equiv-final (2,956 points, 59 spare flops declared) and metal-equiv (2,956 points, 4 registers renamed, 55 declared) passed; the five tests that must see a rule fail failed as they must
     -
     -
     -
     -
     -
     -
     -
   * - mustfail-1
     - ead6ab6 (main build)
     -
     - the three final-netlist tests through tests/must_fail.sh: each rule fails on its bad input
     -
     -
     -
     -
     -
     -
     -
   * - signoff-13
     - 4ae7215 (clean checkout), all five
     -
     - make signoff SIGNOFF_ARGS=--record, 129 minutes: rsd, rsd-eco, rsd_1g25, rsd_compact and rsd_compact-metal SIGNOFF PASS, every own check passed; databases byte for byte those of signoff-12 and signoff-12b
     -
     -
     -
     -
     -
     -
     -
   * - post-13
     - ead6ab6 (signoff-13's checkout and build), rsd_compact and rsd_compact-metal
     -
     - make compact-equiv-final metal-equiv, the reference rules and the five tests that must see a rule fail: all as expected, references byte for byte as before
     -
     -
     -
     -
     -
     -
     -
   * - release-eco-1.4.1
     - d0dd287 (signoff-13's checkout and build), rsd-eco
     - 3
     - signoff --release, SIGNOFF PASS, 30 checks
     -
     -
     -
     -
     -
     -
     -
   * - release-metal-1.4.1
     - d0dd287 (signoff-13's checkout and build), rsd_compact-metal
     - 1
     - signoff --release, SIGNOFF PASS, 30 checks
     -
     -
     -
     -
     -
     -
     -
   * - release-compact-1.4.1
     - d0dd287 (signoff-13's checkout and build), rsd_compact
     - 1
     - signoff --release, SIGNOFF PASS, 29 checks
     -
     -
     -
     -
     -
     -
     -
   * - release-grade-1.4.1
     - d0dd287 (signoff-13's checkout and build), rsd_1g25
     - 3
     - signoff --release, SIGNOFF PASS, 29 checks
     -
     -
     -
     -
     -
     -
     -
   * - release-rsd-1.4.1
     - d0dd287 (signoff-13's checkout and build), frozen
     - 3
     - signoff --release, SIGNOFF PASS, 29 checks
     -
     -
     -
     -
     -
     -
     -
   * - ci-1.4.1
     - d0dd287 (fresh clone, empty home)
     -
     - bash .ci/run: ci: 13 passed, 0 failed, 22 minutes beside four release runs
     -
     -
     -
     -
     -
     -
     -
   * - image-small-1
     - 149942e, copies of signoff-13's databases
     - 3
     - make layout-image grade-layout-image compact-layout-image metal-layout-image: doc/layout_small.png 600 x 461 px, 350 kB; doc/layout.png and the three other levels' pictures byte for byte as committed
     -
     -
     -
     -
     -
     -
     -
   * - release-eco-1.4.2
     - 401abed (signoff-13's checkout and build), late change
     - 3
     - signoff --release, SIGNOFF PASS, 30 checks, 34 minutes
     -
     -
     -
     -
     -
     -
     -
   * - release-metal-1.4.2
     - 401abed (signoff-13's checkout and build), metal-only change
     - 1
     - signoff --release, SIGNOFF PASS, 30 checks, 27 minutes
     -
     -
     -
     -
     -
     -
     -
   * - release-compact-1.4.2
     - 401abed (signoff-13's checkout and build), tape-out revision
     - 1
     - signoff --release, SIGNOFF PASS, 29 checks, 10 minutes
     -
     -
     -
     -
     -
     -
     -
   * - release-grade-1.4.2
     - 401abed (signoff-13's checkout and build), grade
     - 3
     - signoff --release, SIGNOFF PASS, 29 checks, 28 minutes
     -
     -
     -
     -
     -
     -
     -
   * - release-rsd-1.4.2
     - 401abed (signoff-13's checkout and build), frozen
     - 3
     - signoff --release, SIGNOFF PASS, 29 checks, 28 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ci-1.4.2
     - 401abed (fresh clone, empty home)
     -
     - bash .ci/run: ci: 13 passed, 0 failed, 27 minutes beside two release runs
     -
     -
     -
     -
     -
     -
     -
   * - layout-15a
     - 529a5ce (clean checkout), all five
     - 3 and 1
     - make -k signoff, stopped before sign-off: rsd and the late change routed, the grade's and the compact derivative's global routes left overflow
     -
     -
     -
     - 1 (grade), 1 (compact)
     -
     -
     -
   * - layout-15b
     - e6b1a3d (copies of layout-15a's build), rsd_1g25 and rsd_compact
     - 3 and 1
     - routed, the solver's own cells padded by one site
     - +16.6 (grade), +164.2 (compact), at global route
     - 0
     - +3.2, +1.8 at global route
     - 0
     - 0
     -
     -
   * - pre-15
     - 4170a68 to d4e0709 (layout-15a's checkout and build), all five
     -
     - sign-off's layout and timing checks alone (--only): every one passed on all five; rsd +10.5 and the grade +10.8 ps of hold at FF on memory write pins
     -
     -
     - +10.5 (rsd), +10.8 (grade)
     -
     -
     -
     -
   * - layout-15c
     - d4e0709 (the same checkout and build), all five
     - 3 and 1
     - final; rsd mended to 12 ps, the grade's memory write pins mended; the compact levels as in layout-15b
     -
     -
     - +12.0 (flow, rsd, rsd-eco, grade)
     - 0
     - 0
     -
     -
   * - signoff-14 (rsd)
     - e987b78 (layout-15c's checkout and build)
     - 3
     - make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 28 checks; own checks passed but latency (re-run in latency-14)
     - +157.6 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 0
     - 0
     - 59,032
     - 8,243.5
   * - signoff-14 (rsd-eco)
     - e987b78 (the same checkout and build)
     - 3
     - make eco-signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks; own checks passed but latency (re-run in latency-14)
     - +51.9 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0
     - 62,315
     - 8,683.5
   * - latency-14
     - 1f66191 (signoff-14's checkout and build), rsd and rsd-eco
     - 3
     - make latency eco-latency: PASS, column latency 12 cycles, lane 10, on both
     -
     -
     -
     -
     -
     -
     -
   * - signoff-14 (rsd_1g25)
     - 1f66191 (the same checkout and build)
     - 3
     - make grade-signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 28 checks, every own check passed
     - +35.2 at 800 ps (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - 0
     - 60,065
     - 8,605.3
   * - signoff-14 (rsd_compact)
     - 1f66191 (the same checkout and build)
     - 1
     - make compact-signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 28 checks, every own check passed
     - +174.7 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0
     - 36,447
     - 5,182.7
   * - signoff-14 (rsd_compact-metal)
     - 1f66191 (the same checkout and build)
     - 1
     - make metal-signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks; own checks passed but latency (re-run in latency-14b); 73 spares taken, 147 nets routed again
     - +156.4 (sign-off)
     - 0
     - +12.0 (sign-off)
     -
     - 0
     - 36,447
     - 5,182.7
   * - latency-14b
     - d7fbf2b (signoff-14's checkout and build), all five
     -
     - make latency eco-latency grade-latency compact-latency metal-latency: PASS on all five, column latency 12 cycles, lane 10
     -
     -
     -
     -
     -
     -
     -
   * - handoff-8
     - 1f66191 (signoff-14's checkout and build), all five
     -
     - make handoff: every level's views written and the views check passed
     -
     -
     -
     -
     -
     -
     -
   * - image-15
     - 1f66191 (signoff-14's checkout and build)
     -
     - make layout-image grade-layout-image compact-layout-image metal-layout-image: the five pictures of the documents
     -
     -
     -
     -
     -
     -
     -
   * - release-rsd-1.5 (first start)
     - 3473f21 (signoff-14's checkout and build), frozen
     -
     - signoff run --release, beside release-eco-1.5 and CI: ended by the kernel for lack of memory after 5 minutes (exit 137), no verdict
     -
     -
     -
     -
     -
     -
     -
   * - release-eco-1.5
     - 3473f21 (signoff-14's checkout and build), rsd-eco
     -
     - signoff run --release: SIGNOFF PASS, 30 checks, 21 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ci-1.5
     - 3473f21 (fresh clone, empty HOME)
     -
     - bash .ci/run: ci: 13 passed, 0 failed, 20 minutes beside release-eco-1.5
     -
     -
     -
     -
     -
     -
     -
   * - release-rsd-1.5
     - 3473f21 (signoff-14's checkout and build), frozen
     -
     - signoff run --release: SIGNOFF PASS, 29 checks, 17 minutes
     -
     -
     -
     -
     -
     -
     -
   * - release-compact-1.5
     - 3473f21 (signoff-14's checkout and build), rsd_compact
     -
     - signoff run --release: SIGNOFF PASS, 29 checks, 12 minutes
     -
     -
     -
     -
     -
     -
     -
   * - release-metal-1.5
     - 3473f21 (signoff-14's checkout and build), rsd_compact-metal
     -
     - signoff run --release: SIGNOFF PASS, 30 checks, 10 minutes
     -
     -
     -
     -
     -
     -
     -
   * - release-grade-1.5
     - 3473f21 (signoff-14's checkout and build), rsd_1g25
     -
     - signoff run --release: SIGNOFF PASS, 29 checks, 16 minutes
     -
     -
     -
     -
     -
     -
     -


Records
-------

- ``2026-12-25-lanes.rst``: the lane count from the first synthesis.
- ``2026-12-25-layout-l3.rst``: the first layout of the three-lane design, and what sign-off found on it.
- ``2026-12-25-layout-congestion.rst``: the overflow over the syndrome columns, the lanes' region, the padding of the root search and the upper layers' adjustment.
- ``2026-12-25-layout-hold.rst``: the final stage's timing without wires, the margins on the estimates and the hold ECO.
- ``2026-12-25-layout-clocks.rst``: the macros' clock lead and the balance of cfg_clk to core_clk.
- ``2026-12-25-layout-bands.rst``: one band for each lane, tried and dropped.
- ``2026-12-25-layout-ports-scan.rst``: port buffers, the scan enable's tree and the chain lengths.
- ``2026-12-25-layout-close.rst``: the closing run and what stays open.
- ``2026-12-25-signoff-1.rst``: the first whole sign-off, with the IR drop open.
- ``2026-12-25-ir.rst``: where the static drop lay and how the grid changed.
- ``2026-12-25-signoff-2.rst``: the power grid change and the whole sign-offs that passed (signoff-2 and signoff-3).
- ``2026-12-25-timing.rst``: the flow's timing against sign-off's and the hold ECO's margin (timing-1 to timing-3, and the rerouting probes reroute-1 to reroute-3, which leave the layout as it was).
- ``2026-12-25-release.rst``: the release runs, for release 1.0 (signoff-6, release-rsd, release-eco), release 1.1 (signoff-8, release-rsd-1.1, release-eco-1.1), release 1.2 (signoff-9, handoff-5, release-rsd-1.2, release-grade-1.2) release 1.2.1 (signoff-10, rebuild-1.2, release-rsd-1.2.1, release-grade-1.2.1) release 1.3 (signoff-11 and the release runs) release 1.4 (signoff-12, signoff-12b, rebuild-1.3, handoff-7 and the release runs) release 1.4.1 (signoff-13, post-13 and the release runs) release 1.4.2 (the release runs) and release 1.5 (the release runs, ci-1.5), with the verdict lines in ``signoff-6/``, ``signoff-8/``, ``signoff-9/``, ``signoff-10/``, ``signoff-11/``, ``signoff-12/`` and ``signoff-13/``.
- ``2026-12-25-eco.rst``: the late change's ECO stage and its sign-offs (eco-1, eco-2).
- ``2026-12-25-eco-hold.rst``: the late change at the hold margin: clock buffers on frozen nets, hold repair on every endpoint, and the runs for release 1.1 (eco-3 to eco-7, signoff-7, signoff-8).
- ``2026-12-25-grade.rst``: the speed grade rsd_1g25 from its first layout to ``grade-12``: hold and the setup floor, the memories' clock lead and the hook buffers, rsd's pins, the east ready inputs, the grid below M8, the testbench at 0.8 ns, and for release 1.2.1 the edge count (edge-1) and sign-off's drop with the bumps moved (ir-moved-1).
- ``2026-12-26-metal.rst``: the tape-out revision of rsd_compact with spare cells (compact-spares-1 to -4) and the metal-only change on it: the routing runs (metal-1 to metal-8), the spares taken and the equivalence check's remedies (metal-signoff-1 and -2, metal-eq-1 and -2, metal-equiv-1 and -2).
- ``2026-12-26-reference.rst``: the changes' reference netlists for sign-off's equivalence check and the proofs of the final netlists with spare cells (metal-equiv-3, ref-equiv-1, merge-1, mustfail-1, signoff-13, post-13).
- ``2026-12-26-compact.rst``: the compact derivative rsd_compact from its first synthesis to ``compact-6``: the outline, the floorplans tried, the clock buffer of the context memory, the east pins and the record queue, the root search's padding, the regions' densities and congestion at global placement, the sign-off and own checks.
- ``2026-12-27-segment-done.rst``: release 1.5: the record queue's mend, the memories' derated checks, the layouts of all five levels (layout-15a to layout-15c, pre-15), the skew between the clock pins, signoff-14, latency-14 and latency-14b.
- ``2026-12-25-grid.rst``: the grid's own DRC markers, the top's bump feed, the grid of grid-1 and grid-2, and the grade's drop with the bumps moved (ir-moved-1).
