Verification
============

The block is checked against a Python reference model written from the specification, by a top-level testbench written from the specification by someone other than the RTL's authors, and by unit benches for the lane, the front end and the back end. The sign-off command runs the top-level bench on the RTL and on the netlists, measures coverage and draws mutants.

Benches
-------

.. list-table::
   :header-rows: 1

   * - bench
     - what it checks
     - command
   * - reference model
     - the model's own tests: 1,600 random columns within 2e + f <= P, the review cases, every segment cause, registers and clears, and that the committed cases are what the generator writes
     - ``python3 -m pytest model/tests``
   * - top level, ``rsd_tb``
     - eleven runs, each against the model's expected page output, records, counters and status (below)
     - sign-off's bench check, or ``tests/run_bench.sh``
   * - lane
     - the closed-form locator against textbook Berlekamp-Massey, Chien search and Forney over 27,079 columns; prints the lane latency
     - ``tests/lane/run.sh``
   * - front end
     - ingest, accumulator and syndrome memory against a plain syndrome reference; erasure unit; status; AXI4-Lite registers; wrappers
     - ``tests/front/run.sh``
   * - back end
     - a smoke test of the whole top with its own encoder, back-pressure, a directed stall across a descriptor, and the column latency
     - ``tests/back/run.sh``
   * - four-state run after reset
     - no control output is unknown after both resets at their minimum length, idle and with traffic
     - ``make xprop``
   * - scan shift
     - a pattern through each of the 16 chains of the final netlist, every scan_out bit predicted from the chain file
     - ``make scan-shift``

The top-level runs are ``workload`` (four back-to-back 32-page segments with erasures and residual errors, which prints the throughput figures and gives the activity for power), ``decode`` (every P, f and e with 2e + f <= P over a spread of n, erased pages carrying random data), ``range`` (three-error columns at n = 8 and 20), ``backpressure``, ``events``, ``errors`` (every cause, each followed by a good segment), ``resets``, ``records`` (two residual errors in every column), ``axil`` and two random runs. Short runs at one and two lanes run beside them.

Coverage and mutants
--------------------

Sign-off's coverage check reads 100% of lines and 100% of branches (run on commit 61e4ec6). The mutant check caught 29 of 30 drawn mutants and 19 of 20 in control logic (commit 299298e), after the bench was extended for two earlier survivors. The two that survive cannot change any output:

- The context memory's read enable stuck at 1. The erasure unit uses the read data only in its one-cycle lookup state, which it enters on exactly the edge that performs the real read, and it takes the data on the edge that leaves that state. Extra reads change the macro's output only in cycles where nothing samples it, and no write can land on the read edge.
- Reconstruction macro 2 written when fewer than three pages are erased. Macro 2 is read only while a segment with at least three erased pages drains, and such a segment first rewrites all 256 words of it. A new segment with erased pages reaches the buffer only when it is idle, so staging never overlaps a drain.

Known limits of the bench
-------------------------

- A counter clear acting on two consecutive core edges cannot be told at the ports from a single clear one cycle later, which the interface's one-to-three-cycle window allows.
- A status clear that meets its own cause is checked only as the bit being set afterwards, because the interface gives no latency from an event to the status bit.
- The check that ``irq`` rises within two cycles of an enabled cause depends on where register reads fall, and catches a late ``irq`` about half of the time. The check that it falls six cycles after a clear is exact.
- The stored erasure locator of a context is read back only for contexts that get full follow-on segments.
- No run comes near the 32-bit counter wrap.
- The scan outputs are driven only after layout, so the RTL bench does not check them. The scan shift simulation covers them on the final netlist.
