Port buffers, the scan enable tree and the chain lengths
========================================================

Three faults that sign-off's electrical check and the floorplan check found on the layouts.

Port buffers
------------

Sign-off failed ``layout-l3`` on ports without a buffer:

::

   fail port_buffers: 42 ports meet logic with no buffer or pad between: cfg_rst_n, core_rst_n,
        s_axil_araddr[10], s_axil_araddr[11], s_axil_araddr[2] and 37 more

Placement now buffers every input and output after the scan chains are stitched, so the scan ports get one too. The port command leaves out scan_en, which the functional mode holds at 0, so scan_en gets its buffer by hand. From ``l3-region`` on the check passes.

The scan enable tree
--------------------

``l3-tune`` then failed the slew limit on the scan enable, in both modes:

::

   fail slew/func/SS: 58 pins over; worst u_accum.g_slice[4].u_slice.beat_coef[22]$_DFF_P_/SE 0.4671 ns (at most 0.32)

The functional constraints hold scan_en at 0, and the design repair passes a constant net by, so nothing had sized the enable's tree. Sign-off still holds it to the limit. The repair now runs with the enable free, in placement and after global routing, and ``l3-scan`` passed with 0 pins over (worst 0.235 ns at SS).

Chain lengths
-------------

The floorplan check failed already on ``layout-l3``:

::

   FAIL scan chains: lengths 349 to 467 differ by 33.8%

The 59 cfg_clk flops close the chain whose strip holds their centre, and that chain's share of core_clk flops is cut by as many. The choice swung between chains 11 and 12, and the loop ended after the strips had been cut for chain 12 but with the flops given to chain 11. The loop now stops at the first chain that it has seen before, so the cut and the flops go to the same chain. From ``l3-scan`` on the chains hold 407 to 408 flops (0.2% apart).
