Flow and sign-off timing in step, and the hold margin
=====================================================

The final stage read hold about 2 ps better than sign-off on ordinary paths, and timed SS and FF only. On the layout of ``signoff-3`` it read +5.0 ps at FF where sign-off read +3.2 ps. We timed that layout in single sessions of the router, one thing changed at a time, against sign-off's own report of every endpoint.

Cause
-----

The difference is the extraction. Sign-off extracts the routed DEF in OpenROAD with the platform's rules and the platform's via resistances, and since ASAP7 has one set of rules its SS, TT and FF files are the same. The final stage and the hold ECO used the router's own extractor with the same rules. It grounds every coupling and gave 61.9 pF on the nets that both files hold, against sign-off's 57.0 pF, and 14% more on the median net. Resistance agreed within 2%, and both files give a V1 cut 17.2 ohm. Slower data paths read as more hold:

.. list-table:: FF alone, layout of ``signoff-3``
   :header-rows: 1

   * - timed on
     - worst hold (ps)
     - 20 worst hold endpoints, flow minus sign-off (ps)
   * - the router's extraction
     - +5.05
     - +0.45 to +2.30
   * - sign-off's extraction
     - +3.15
     - -0.07 to +0.60

The rest was checked and agrees. Both read the same SDC, so derates (5%, 10% on the memories), uncertainty and port budgets are the same, and both propagate the clocks. Sign-off also reads the RVT libraries, which the layout does not use, and its own copies of the SEQ libraries with the clock gates' ``when`` conditions taken out. With sign-off's library list the router read the same 3.89 ps on the path to ``u_synd_mem.g_bank[0].g_word[2].u_ram.u_macro/wdata_in[7]``.

Two smaller effects came from the session. The SDC sets the port budgets against a reference register near the mean clock arrival, which sign-off's helper picks when the SDC is read. The final stage read the SDC before its wires, so the pick rested on unextracted clock nets. And a session with several corners picks one register for all of them, where sign-off picks one a corner. On three corners with sign-off's extraction, the 20 worst setup endpoints at TT and FF (record inputs, all on ``rec_ready``) read 4.4 to 6.2 ps worse than sign-off with the SDC read first, and 0.9 to 1.5 ps worse with the wires read first.

Fix
---

The ECO and the final stage now write the DEF, extract it in OpenROAD as sign-off does (``flow/extract.tcl``), and read the file with ``read_spef -corner`` at each corner of the session. The wires are read before the SDC and again after it, because the timer sees the SDC's loads only once the file is read again. The final stage loads SS, TT and FF and writes every endpoint's slack by corner to ``reports/6_final_slack.tsv``, and ``scripts/compare_timing.py`` lists sign-off's 20 worst endpoints of each corner and check beside it. The ECO of ``timing-3`` took 90 s on 4 threads with its three extractions.

On the layout of ``signoff-3`` the new extraction equals sign-off's byte for byte apart from the date, and every one of the 120 endpoints listed lies within 1.45 ps.

What still differs
------------------

On our own layouts (runs ``timing-1`` to ``timing-3``) the flow never reads hold more than 0.73 ps better than sign-off, on any endpoint at any corner. What is left comes from the router's timer, on the same extraction:

- The memories' write pins read 0.5 to 0.7 ps better. The router times the heavily loaded leaf nets of the memories' clock trees a little faster (``clkbuf_leaf_0_u_synd_mem__0002_`` takes 29.20 ps with 19.6 ps of slew at FF, against sign-off's 29.83 ps and 20.7 ps).
- Setup at TT and FF reads 1.0 to 1.5 ps worse on the record inputs, from the one reference register for three corners.
- Some endpoints read worse, never better, and far from their limits. Output ports read 15 ps (FF) to 26 ps (SS) worse on the median, in step with the clock latency, because the SDC helper's branch for the router picks another reference register and the router derates its latency. About 1,000 register and memory endpoints a corner read 2 to 32 ps worse where complex gates have several arcs from one input (``u_solver._4894_``, an AO32x1, takes 20.0 ps at FF in the router and 27.8 ps in sign-off on the path to ``u_solver.seg_parity[3]``).

Comparison on the final layout
------------------------------

Run ``timing-3`` (ECO margin 11 ps), the 20 worst endpoints of each corner, flow against sign-off. Output of ``scripts/compare_timing.py build/rsd/reports/6_final_slack.tsv build/signoff/timing-3``:

::

   SS setup: worst sign-off +103.4 ps, flow +103.4 ps
      sign-off      flow  flow-so  endpoint
       +103.42   +103.38    -0.04  u_status.seg_failed_count[31]$_SDFF_PP0_/D
       +108.03   +107.63    -0.40  u_solver.g_lane[1].u_lane.u_search.second_q[0]$_DFF_P_/D
       +113.74   +113.70    -0.04  u_solver.g_lane[1].u_lane.u_search.second_q[4]$_DFF_P_/D
       +120.45   +120.32    -0.13  u_solver.g_lane[0].u_lane.u_search.second_q[0]$_DFF_P_/D
       +120.52   +120.47    -0.05  u_status.col_corrected_count[31]$_SDFF_PP0_/D
       +121.11   +120.88    -0.23  u_solver.g_lane[1].u_lane.u_search.first_q[0]$_DFF_P_/D
       +121.18   +120.84    -0.34  u_solver.g_lane[1].u_lane.u_search.first_q[1]$_DFF_P_/D
       +122.96   +122.90    -0.06  u_solver.g_lane[0].u_lane.u_search.first_q[0]$_DFF_P_/D
       +123.11   +123.06    -0.05  u_status.col_uncorrectable_count[31]$_SDFF_PP0_/D
       +123.73   +123.61    -0.12  u_solver.g_lane[0].u_lane.u_search.second_q[1]$_DFF_P_/D
       +125.57   +125.03    -0.54  u_status.seg_done_count[31]$_SDFF_PP0_/D
       +126.66   +126.65    -0.01  u_status.sym_corrected_count[31]$_SDFF_PP0_/D
       +127.44   +127.32    -0.12  u_solver.g_lane[0].u_lane.u_search.second_q[3]$_DFF_P_/D
       +128.09   +127.98    -0.11  u_solver.g_lane[0].u_lane.u_search.second_q[2]$_DFF_P_/D
       +129.56   +129.45    -0.11  u_solver.g_lane[0].u_lane.u_search.second_q[4]$_DFF_P_/D
       +130.35   +130.26    -0.09  u_solver.g_lane[2].u_lane.u_search.second_q[4]$_DFF_P_/D
       +131.36   +131.28    -0.08  u_solver.g_lane[2].u_lane.u_search.second_q[3]$_DFF_P_/D
       +132.14   +132.12    -0.02  u_status.sym_corrected_count[30]$_SDFF_PP0_/D
       +132.38   +132.31    -0.07  u_solver.g_lane[2].u_lane.u_search.second_q[0]$_DFF_P_/D
       +132.94   +132.90    -0.04  u_status.seg_failed_count[30]$_SDFF_PP0_/D
   SS hold: worst sign-off +28.0 ps, flow +28.1 ps
      sign-off      flow  flow-so  endpoint
        +28.01    +28.05    +0.04  u_solver.g_lane[0].u_lane.fail_q[6]$_DFF_P_/SI
        +29.57    +29.57    +0.00  u_accum.g_slice[1].u_slice.sum_q[46]$_DFF_P_/SI
        +30.84    +30.82    -0.02  u_accum.g_slice[3].u_slice.product_q[37]$_DFF_P_/SI
        +30.90    +30.92    +0.02  u_recon.drain_mask[20]$_DFFE_PP_/SI
        +31.09    +31.11    +0.02  u_records.current[60]$_DFFE_PP_/SI
        +31.31    +31.34    +0.03  u_records.fifo[0][90]$_DFFE_PP_/SI
        +31.38    +31.38    +0.00  u_accum.g_slice[5].u_slice.sum_q[17]$_DFF_P_/SI
        +31.43    +31.46    +0.03  u_records.fifo[1][73]$_DFFE_PP_/SI
        +31.48    +31.49    +0.01  u_accum.g_slice[2].u_slice.sum_addr[6]$_DFF_P_/SI
        +31.56    +31.61    +0.05  u_solver.g_lane[1].u_lane.psi_q4[16]$_DFF_P_/SI
        +31.57    +31.56    -0.01  u_ingest.bank_desc[144]$_SDFFE_PP0P_/SI
        +31.65    +31.63    -0.02  u_accum.g_slice[3].u_slice.sum_q[56]$_DFF_P_/SI
        +31.69    +31.72    +0.03  u_records.fifo[1][43]$_DFFE_PP_/SI
        +31.76    +31.79    +0.03  u_records.fifo[0][68]$_DFFE_PP_/SI
        +31.77    +31.79    +0.02  u_solver.g_lane[1].u_lane.fail_q[5]$_DFF_P_/SI
        +31.81    +31.81    -0.00  u_accum.g_slice[1].u_slice.sum_q[36]$_DFF_P_/SI
        +32.01    +32.03    +0.02  u_recon.drain_mask[21]$_DFFE_PP_/SI
        +32.01    +32.01    -0.00  u_accum.g_slice[1].u_slice.sum_addr[0]$_DFF_P_/SI
        +32.09    +32.12    +0.03  u_records.current[108]$_DFFE_PP_/SI
        +32.13    +32.15    +0.02  u_records.fifo[1][51]$_DFFE_PP_/SI
   TT setup: worst sign-off +281.3 ps, flow +280.2 ps
      sign-off      flow  flow-so  endpoint
       +281.26   +280.20    -1.06  u_records.skid_seg$_DFFE_PP_/D
       +283.88   +282.85    -1.03  u_records.skid_data[6]$_DFFE_PP_/D
       +284.00   +282.90    -1.10  u_ingest.skid_data[115]$_DFFE_PP_/D
       +284.54   +283.44    -1.10  u_ingest.skid_data[116]$_DFFE_PP_/D
       +284.78   +283.68    -1.10  u_ingest.skid_data[119]$_DFFE_PP_/D
       +285.35   +284.25    -1.10  u_ingest.skid_data[122]$_DFFE_PP_/D
       +285.72   +284.62    -1.10  u_ingest.skid_data[123]$_DFFE_PP_/D
       +286.32   +285.23    -1.09  u_ingest.skid_data[124]$_DFFE_PP_/D
       +286.50   +285.48    -1.02  u_records.skid_data[27]$_DFFE_PP_/D
       +286.94   +285.91    -1.03  u_records.skid_data[29]$_DFFE_PP_/D
       +287.95   +286.93    -1.02  u_records.skid_data[25]$_DFFE_PP_/D
       +288.79   +287.75    -1.04  u_records.skid_data[28]$_DFFE_PP_/D
       +288.97   +287.95    -1.02  u_records.skid_data[12]$_DFFE_PP_/D
       +288.97   +287.95    -1.02  u_records.skid_data[26]$_DFFE_PP_/D
       +289.05   +288.02    -1.03  u_records.skid_data[15]$_DFFE_PP_/D
       +289.36   +288.34    -1.02  u_records.skid_data[30]$_DFFE_PP_/D
       +289.74   +288.72    -1.02  u_records.skid_data[31]$_DFFE_PP_/D
       +290.50   +289.68    -0.82  u_records.skid_data[10]$_DFFE_PP_/D
       +290.90   +290.08    -0.82  u_records.skid_data[13]$_DFFE_PP_/D
       +291.21   +290.39    -0.82  u_records.skid_data[11]$_DFFE_PP_/D
   TT hold: worst sign-off +16.9 ps, flow +16.9 ps
      sign-off      flow  flow-so  endpoint
        +16.92    +16.93    +0.01  u_solver.g_lane[0].u_lane.fail_q[6]$_DFF_P_/SI
        +17.32    +17.35    +0.03  u_accum.g_slice[1].u_slice.sum_q[46]$_DFF_P_/SI
        +17.70    +17.71    +0.01  u_ingest.bank_desc[144]$_SDFFE_PP0P_/SI
        +18.02    +18.03    +0.01  u_recon.drain_mask[20]$_DFFE_PP_/SI
        +18.12    +18.13    +0.01  u_ingest.bank_desc[142]$_SDFFE_PP0P_/SI
        +18.16    +18.18    +0.02  u_records.fifo[0][90]$_DFFE_PP_/SI
        +18.20    +18.21    +0.01  u_accum.g_slice[1].u_slice.sum_addr[0]$_DFF_P_/SI
        +18.22    +18.26    +0.04  u_accum.g_slice[3].u_slice.product_q[37]$_DFF_P_/SI
        +18.23    +18.23    -0.00  u_records.fifo[1][51]$_DFFE_PP_/SI
        +18.29    +18.29    -0.00  u_accum.g_slice[2].u_slice.sum_addr[6]$_DFF_P_/SI
        +18.31    +18.32    +0.01  u_records.fifo[1][73]$_DFFE_PP_/SI
        +18.34    +18.36    +0.02  u_solver.g_lane[0].u_lane.point_page_q[9][3]$_DFF_P_/SI
        +18.40    +18.40    +0.00  u_records.current[60]$_DFFE_PP_/SI
        +18.41    +18.41    -0.00  u_ingest.bank_desc[82]$_SDFFE_PP0P_/SI
        +18.44    +18.44    -0.00  u_accum.g_slice[7].u_slice.beat_data[9]$_DFF_P_/SI
        +18.44    +18.44    -0.00  u_records.fifo[1][35]$_DFFE_PP_/SI
        +18.50    +18.50    -0.00  u_solver.g_lane[1].u_lane.u_locator.xi_zero_q[3]$_DFF_P_/SI
        +18.53    +18.55    +0.02  u_solver.g_lane[0].u_lane.point_page_q[9][11]$_DFF_P_/SI
        +18.53    +18.54    +0.01  u_erasure.ers_lambda[13]$_DFFE_PP_/SI
        +18.54    +18.55    +0.01  u_erasure.ers_lambda[19]$_DFFE_PP_/SI
   FF setup: worst sign-off +332.4 ps, flow +332.3 ps
      sign-off      flow  flow-so  endpoint
       +332.40   +332.28    -0.12  u_records.skid_seg$_DFFE_PP_/D
       +335.09   +334.99    -0.10  u_records.skid_data[6]$_DFFE_PP_/D
       +336.35   +336.26    -0.09  u_records.skid_data[27]$_DFFE_PP_/D
       +336.67   +336.59    -0.08  u_records.skid_data[29]$_DFFE_PP_/D
       +337.79   +337.71    -0.08  u_records.skid_data[25]$_DFFE_PP_/D
       +338.80   +338.72    -0.08  u_records.skid_data[12]$_DFFE_PP_/D
       +338.84   +338.75    -0.09  u_records.skid_data[26]$_DFFE_PP_/D
       +338.86   +338.78    -0.08  u_records.skid_data[15]$_DFFE_PP_/D
       +338.96   +338.86    -0.10  u_records.skid_data[28]$_DFFE_PP_/D
       +339.27   +339.17    -0.10  u_records.skid_data[30]$_DFFE_PP_/D
       +339.57   +339.48    -0.09  u_records.skid_data[31]$_DFFE_PP_/D
       +340.32   +340.40    +0.08  u_records.skid_data[10]$_DFFE_PP_/D
       +340.78   +340.85    +0.07  u_records.skid_data[13]$_DFFE_PP_/D
       +341.03   +341.10    +0.07  u_records.skid_data[9]$_DFFE_PP_/D
       +341.09   +341.16    +0.07  u_records.skid_data[1]$_DFFE_PP_/D
       +341.17   +341.24    +0.07  u_records.skid_data[11]$_DFFE_PP_/D
       +341.36   +341.42    +0.06  u_records.skid_data[14]$_DFFE_PP_/D
       +341.39   +341.47    +0.08  u_records.skid_data[20]$_DFFE_PP_/D
       +341.45   +341.52    +0.07  u_records.skid_data[0]$_DFFE_PP_/D
       +341.45   +341.52    +0.07  u_records.skid_data[8]$_DFFE_PP_/D
   FF hold: worst sign-off +10.8 ps, flow +11.0 ps
      sign-off      flow  flow-so  endpoint
        +10.81    +11.41    +0.60  u_synd_mem.g_bank[0].g_word[2].u_ram.u_macro/waddr_in[1]
        +10.95    +11.62    +0.67  u_synd_mem.g_bank[0].g_word[0].u_ram.u_macro/wdata_in[49]
        +10.99    +11.01    +0.02  u_solver.g_lane[2].u_lane.omega_q[5][4]$_DFF_P_/SI
        +10.99    +11.00    +0.01  u_solver.g_lane[0].u_lane.point_page_q[9][3]$_DFF_P_/SI
        +10.99    +11.00    +0.01  u_solver.g_lane[1].u_lane.forney_q[2][19]$_DFF_P_/SI
        +11.00    +11.01    +0.01  u_recon.drain_mask[20]$_DFFE_PP_/SI
        +11.01    +11.03    +0.02  u_ingest.beat_data[33]$_DFFE_PP_/D
        +11.02    +11.03    +0.01  u_accum.g_slice[2].u_slice.sum_addr[4]$_DFF_P_/SI
        +11.02    +11.02    +0.00  u_records.fifo[1][51]$_DFFE_PP_/SI
        +11.03    +11.05    +0.02  u_accum.g_slice[1].u_slice.sum_q[27]$_DFF_P_/SI
        +11.03    +11.04    +0.01  u_solver.g_lane[1].u_lane.column_q[2]$_DFF_P_/D
        +11.04    +11.01    -0.03  u_regs.aw_addr[4]$_DFFE_PP_/D
        +11.04    +11.07    +0.03  u_ingest.beat_data[54]$_DFFE_PP_/SI
        +11.04    +11.04    -0.00  u_ingest.beat_data[38]$_DFFE_PP_/D
        +11.04    +11.07    +0.03  u_ingest.bank_desc[144]$_SDFFE_PP0P_/SI
        +11.05    +11.07    +0.02  u_solver.g_lane[0].u_lane.column_q[61]$_DFF_P_/SI
        +11.05    +11.04    -0.01  u_erasure.u_ctx_ram.u_macro/wdata_in[56]
        +11.05    +11.04    -0.01  u_accum.g_slice[1].u_slice.product_q[63]$_DFF_P_/SI
        +11.05    +11.04    -0.01  u_erasure.ers_lambda[13]$_DFFE_PP_/SI
        +11.05    +11.07    +0.02  u_solver.g_lane[0].u_lane.g_value[2].u_value.norm_q[2]$_DFF_P_/SI
   compare-timing: PASS, the 20 worst endpoints of each corner and check agree within 2 ps

Sign-off's worst hold at FF, +10.8 ps, is a syndrome memory's write address pin, where the flow reads 0.6 ps more.

Hold margin
-----------

The ECO now mends hold to 11 ps at the worst corner, with a setup floor of 80 ps (it was 5 ps, 12 ps on paths from input ports, and 20 ps). The specification derives the figure (section Timing, Hold margin). The port margin went, because with the wires read first the flow reads input-port hold at most 0.2 ps better than sign-off at any corner, and up to 1.5 ps worse on the median.

The figure for routing near the late change comes from ``flow/reroute_probe.tcl``, which the router runs like a stage, with ``RESULTS_DIR`` holding the ECO's database. It loads that database, rips up every signal net whose wires reach within 2 um of one of the three rooms kept for the late change, routes them again and times both versions on sign-off's extraction. It ran on the ECO databases of ``timing-1`` (``reroute-1``), ``timing-2`` (``reroute-2``) and ``timing-3`` (``reroute-3``):

.. list-table::
   :header-rows: 1

   * - run
     - nets
     - FF hold endpoints losing over 1, 2 and 3 ps
     - worst loss at FF (ps)
     - worst FF hold before and after (ps)
   * - ``reroute-1``
     - 566
     - 39, 18, 3
     - 3.67 (``u_status.col_uncorrectable[1]``)
     - +5.0, +5.0
   * - ``reroute-2``
     - 570
     - 39, 16, 5
     - 4.61 (``u_solver.g_lane[2].u_lane.out_rec_valid[1]``)
     - +10.0, +10.0
   * - ``reroute-3``
     - 570
     - 38, 16, 5
     - 4.61 (the same)
     - +11.0, +10.7

The losses fall on the lanes' output registers and the status logic, whose hold was 20 ps and more, so the worst hold of the block hardly moved. The detailed route left no violation in any of them.

Runs
----

All from the RTL and layout of ``signoff-3`` up to the routed database, which came out the same at 4 threads as at 8. Hold cells are those of the ECO. Sign-off figures are from ``signoff run signoff/rsd.toml --only timing``.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - ECO margin (ps)
     - ECO delay cells
     - hold FF, flow (ps)
     - hold FF, sign-off (ps)
     - hold TT, sign-off (ps)
     - hold SS, sign-off (ps)
     - setup SS, sign-off (ps)
   * - ``signoff-3``
     - before
     - 5, ports 12
     - 243
     - +5.0
     - +3.2
     - +10.0
     - +18.8
     - +103.4
   * - ``timing-1``
     - in step
     - 5, ports 12
     - 352
     - +5.0
     - +4.4
     - +10.6
     - +20.1
     - +103.4
   * - ``timing-2``
     - in step
     - 10
     - 588
     - +10.0
     - +10.0
     - +15.8
     - +27.5
     - +103.4
   * - ``timing-3``
     - in step
     - 11
     - 801
     - +11.0
     - +10.8
     - +16.9
     - +28.0
     - +103.4

The in-step ECO placed more cells at the same margin because it no longer reads hold 2 ps better. In every run the worst setup path is ``u_status.seg_failed`` to ``u_status.seg_failed_count[31]``, and the setup floor left no endpoint under the margin.

Not run
-------

Only sign-off's timing group ran on these layouts. Routing, DRC, LVS, power, IR and the other groups, the GDS and the hand-off views were not run again, and the hand-off SPEF is now OpenROAD's extraction. The shift mode is compared by its worst hold alone, which equals the functional mode's at every corner, in the flow and in sign-off. The 6 ps for timing at the top is the kit's experience and was not measured on rsd, and the rerouting runs leave out the late change's own cells and clock-tree load.
