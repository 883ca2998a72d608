First layout of the three-lane design
=====================================

Run ``layout-l3`` took the three-lane netlist from synthesis to the extracted final database in about three minutes with 8 threads. The floorplan sized the core from the netlist to 212.1 x 163.1 um (width to height 1.300) at 45.84% on the floorplan and 46.44% after placement, both counted as sign-off counts them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement
     - +100.5
     - -11.7
     - hold is repaired after the tree
   * - clock tree
     - +90.1
     - +10.0
     - seven delay cells balance cfg_clk to core_clk
   * - global route
     - +97.7
     - +9.7
     - 52 tracks over capacity left
   * - final, flow's extraction
     - +159.2
     - -3.5
     -
   * - final, sign-off
     - +130.5
     - +8.7
     - all 36 slack items pass

The global router left 52 tracks over capacity, all horizontal, around x = 59 to 62 um and y = 83 to 91 um. The nets there belong to the solver front, which reads 1,024 bits from the 16 syndrome macros and sits east of them, so its wires cross the macro columns where only M5 to M7 are free. The detailed router still finished with no violation.

Sign-off's timing groups (parasitics, slack, corners, clocks, constrained, exceptions, sdc) pass on this layout. One item failed:

::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 42 ports meet logic with no buffer or pad between: cfg_rst_n, core_rst_n,
         s_axil_araddr[10], s_axil_araddr[11], s_axil_araddr[2] and 37 more

The flow buffers the stream ports but not the control inputs and the resets, so the next layout puts a buffer on every input and output that switches. The global-route overflow is the other open point for the next run.
