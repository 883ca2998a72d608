First whole sign-off
====================

``make signoff`` rebuilt the block from synthesis to GDS with the scripts of commit 320b7d6 (RTL of 662bdef) and ran every sign-off group and the project's own checks. It took 19 minutes with the layout. Every check passed except the static IR drop and the record of figures:

::

   FAIL  ir           0 of 2 items passed, 738 s
         fail drop/VDD: 6.743 % (at most 3), 47.2 mV at u_erasure.u_ctx_ram.u_macro (94.7, 147.36)
         fail drop/VSS: 6.1803 % (at most 3), 43.3 mV at u_synd_mem.g_bank[0].g_word[4].u_ram.u_macro (57.98, 144.384)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for rsd: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +131.5 / +302.5 / +350.2 ps
   * - hold slack, SS / TT / FF
     - +18.3 / +9.7 / +3.1 ps
   * - clock skew, clock-pin slew at TT, port skew
     - 23.0 ps, 28.4 ps, 7.9 ps
   * - placed cells, cell area
     - 57,262, 8,119 um²
   * - die, core
     - 211.464 x 162.540 um, 209.304 x 160.380 um
   * - utilization as sign-off counts it, final
     - 47.21%
   * - router violations, DRC, LVS
     - 0, 0 (26,660 markers of rules that stock blocks break too), clean
   * - coverage, mutants
     - 100% lines and branches; 96.7% of all and 95% of control mutants
   * - power at the workload
     - 148.3 mW, of which 133.9 mW in the memories
   * - own checks
     - scan shift (16 chains, 7,569 bits), SLVT share 0.6%, four-state run, column latency 12 cycles, floorplan, M7 reservation: all pass

The drop peaks at the memories, which draw 90% of the power through their M4 supply rails. The supply pins are already the full-length M9 straps, so the drop lies in the grid below M9.
