Lane count from the first synthesis
===================================

The size parameter ``LANES`` is set to the value whose cell count after scan comes nearest 48,000. Scan swaps each flop for a scan flop one to one, so the count after scan equals the synthesized count.

Both runs used the same RTL except for the lane count (``RSD_LANES`` 2 and 3), flat synthesis at SS with LVT and SLVT cells and the functional constraints.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - cells
     - flops
     - cell area (um²)
     - after scan (um², estimate)
     - distance from 48,000
   * - synth-l2
     - 2
     - 40,713
     - 5,781
     - 5,733
     - 6,155
     - 7,287
   * - synth-l3
     - 3
     - 52,767
     - 6,978
     - 7,398
     - 7,907
     - 4,767

Each lane is about 10,400 cells, under the 11,500 planned, so three lanes come nearest the size. The design is built with ``LANES`` = 3 from here on. Decode then takes 683 cycles per segment, and the benches run the other accepted values, 1 and 2, beside the main one.

The synthesis estimate met the 1,000 ps clock at both sizes with a 10% late derate (4 ps to spare at three lanes). The latest path at three lanes runs inside lane 2's error locator, from ``sigma`` to the errata-locator register ``psi_q4``.
