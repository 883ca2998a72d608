Second whole sign-off, after the power grid change
==================================================

The first whole sign-off (run ``signoff-1``) failed only the static IR drop, 6.74% on VDD and 6.18% on VSS against 3%, both at the memories:

::

   fail drop/VDD: 6.743 % (at most 3), 47.2 mV at u_erasure.u_ctx_ram.u_macro (94.7, 147.36)
   fail drop/VSS: 6.1803 % (at most 3), 43.3 mV at u_synd_mem.g_bank[0].g_word[4].u_ram.u_macro (57.98, 144.384)

The memories draw 134 of the 148 mW at the workload through their M4 supply rails, and only the core's M5 straps, 0.12 um wide at 5.4 um, crossed those rails. The current then ran along the rails and the thin M6 straps to the few via stacks under the M9 straps, 21.6 um apart. Commit df72bab adds a macro grid with M5 straps at a fifth of the core pitch over each memory, joined to M6, and sets the M9 straps at 0.8 um every 2.7 um, so a memory's current runs at most 1.35 um along M6 to the next stack. The M9 straps stay centred on free M7 tracks, so the reservation is untouched.

``make signoff SIGNOFF_ARGS=--record`` then ran from a clean checkout of df72bab and took 19 minutes, layout included. It ended in SIGNOFF PASS, and every own check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - IR drop, worst rail
     - 6.74% (47.2 mV)
     - 1.64% (11.5 mV)
   * - setup slack, SS
     - +131.5 ps
     - +91.9 ps
   * - hold slack, FF
     - +3.1 ps
     - +1.3 ps
   * - placed cells, cell area
     - 57,262, 8,119 um²
     - 57,831, 8,153 um²
   * - utilization, final, as sign-off counts it
     - 47.21%
     - 47.31%
   * - clock-pin slew at TT, clock skew
     - 28.4 ps, 23.0 ps
     - 24.2 ps, 24.4 ps
   * - scan shift, SLVT share, column latency
     - pass, 0.6%, 12
     - pass, 0.4%, 12

The denser grid takes routing resources, and setup fell by 40 ps, to +91.9 ps. Hold at FF keeps only 1.3 ps after the ECO stage, which leaves the margin thin for the late change. The run wrote ``runs/signoff.csv``, against which later runs are held to 2%. Sign-off's DRC read 75 of the die's 374 windows, as it does by default, and noted 32,243 markers in 15 rules that stock blocks break too.

Run ``signoff-3``
-----------------

The kit's DRC deck wants 1 um between M9 edges longer than 1 um, more than the LEF's 0.5 um, which the 0.8 um straps at 2.7 um do not leave. Commit e0e847f narrows the M9 straps to 0.32 um. The drop stays where it was, because every M9 strap is a pin fed over its whole length. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of e0e847f ended in SIGNOFF PASS again, with every own check passing, and its figures replace those of ``signoff-2`` in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - IR drop, worst rail
     - 1.64% (11.5 mV)
     - 1.64% (11.5 mV)
   * - setup slack, SS
     - +91.9 ps
     - +103.4 ps
   * - hold slack, FF
     - +1.3 ps
     - +3.2 ps
   * - placed cells, cell area
     - 57,831, 8,153 um²
     - 57,719, 8,142 um²
   * - clock-pin slew at TT
     - 24.2 ps
     - 27.7 ps

Sign-off's DRC again read 75 of the 374 windows and noted 31,946 markers in 14 rules that stock blocks break too.
