Runs
====

One row per run that reached a stage worth recording. Setup and hold slack are at SS for setup and the worst of SS and FF for hold, in ps. The flow's own figures come from its estimates or its own extraction; sign-off's figures come from ``signoff run`` on the same layout and are marked so. Overflow is the global router's count of tracks over capacity at its last pass.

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

Records
-------

- ``2026-12-25-lanes.rst``: the lane count from the first synthesis.
- ``2026-12-25-layout-l3.rst``: the first layout of the three-lane design, and what sign-off found on it.
