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
     - a smoke test of the whole top with its own encoder, back-pressure, a directed stall across a descriptor, the column latency, and segments counted against records of other segments held at the record port
     - ``tests/back/run.sh``
   * - segment done, ``tb_segdone``
     - when a segment is counted while records of other segments are held at the record port, at the ports alone (below)
     - sign-off's coverage and mutant checks (an extra bench), or ``tests/segdone/run.sh``
   * - four-state run after reset
     - no control output is unknown after both resets at their minimum length, idle and with traffic
     - ``make xprop``
   * - scan shift
     - a pattern through each of the 16 chains of the final netlist, every scan_out bit predicted from the chain file
     - ``make scan-shift``

The top-level runs are ``workload`` (four back-to-back 32-page segments with erasures and residual errors, which prints the throughput figures and gives the activity for power), ``decode`` (every P, f and e with 2e + f <= P over a spread of n, erased pages carrying random data), ``range`` (three-error columns at n = 8 and 20), ``backpressure``, ``events``, ``errors`` (every cause, each followed by a good segment), ``resets``, ``records`` (two residual errors in every column), ``axil`` and two random runs. Short runs at one and two lanes run beside them.

The segment done bench checks when a segment is counted while records of other segments are held at the record port. It drives the block through its ports alone and compares every record and page beat with its own encoder. With only cause 0 enabled, it logs ``irq`` in every core cycle: ``irq`` must stay low until the segment's last record or page beat is transferred, and be high 11 cycles later, which is the interface's eight cycles for the count and three for ``irq``. The cases hold a failed segment's record (in both parameter copies), the last four of 4,096 corrections, one correction, an uncorrectable column and the corrections of the last three columns, each with a segment behind it, and a segment with records of its own behind a held failed record, which must not be counted before them. The uncorrectable-column and failed-segment causes must raise ``irq`` within three cycles of their record's first offer, and the counters and ``LAST_FAIL`` are read while the record is held. The top-level bench is kept as it is, so these cases stand in a bench of their own, which sign-off runs as an extra bench at every level. Extra benches count for sign-off's coverage and mutant checks but not at a release run. The bench fails on release 1.4.2's record queue at one, two and three lanes, and on scratch copies of the RTL that count a segment before its own records are out or raise cause 1 or 2 six cycles late. The back-end bench has the same cases with a look inside the block, where it also checks the bound on every segment it counts. A segment with neither records nor page beats has no transfer to time against, so the port bench holds it only to being counted while the records ahead of it are held.

Cycle count
-----------

The top-level bench counts ``core_clk`` cycles with an integer that the clock process raises just before it drives each rising edge, so every process that the edge wakes, and every later one, reads a count that includes that edge, and no process races the edge it counts. Until release 1.2 the bench divided the simulation time by the period and rounded; a rising edge falls at k + 0.5 periods, and at periods such as 0.8 ns that quotient lies just under k + 0.5 in binary arithmetic on about a third of the edges, which then counted one cycle short.

``make bench-edge-count`` (``scripts/bench_edge_count.sh``) compares the two counts: it runs every run of ``tests/run_bench.sh`` at 1.0 ns with release 1.2's bench and with the new one, on ``rsd``'s RTL and on the late change's patched copy, and requires every run's log to be the same line for line (the simulator's closing lines with the wall time left out); it then runs the patched copy, which is the RTL of ``rsd_1g25``, with the new bench at 0.79, 0.8, 0.81 and 0.9 ns, where every run must pass, and with the old bench at 0.8 ns, where the old count must fail. In run ``edge-1`` (commit 3d87393) all 13 logs of ``rsd`` and all 16 of the late change were the same with either count, every run of the grade's RTL passed at the four periods, and the old count failed ``random`` with seed 2 and ``faillog`` at 0.8 ns, as in sign-off's run ``signoff-9``, and ``faillog`` at one and two lanes too (run record of the speed grade).

Coverage and mutants
--------------------

Sign-off's coverage check reads 100% of lines and 100% of branches (run ``signoff-14``). The mutant check caught 28 of 30 drawn mutants and 19 of 20 in control logic there, every one of them by a run of the top-level bench, so a release run, which leaves the extra benches out, counts the same. The record queue's mend moved the draw, and one new survivor came with it (``excess_q`` of lane 0's locator stuck at 0). The three that survive cannot change any output:

- The locator's ``excess`` flag stuck at 0. It marks a column of a segment with more erased pages than parity pages, and the descriptor check fails every such segment (cause 8, interface, section Segment checks), so no such column reaches a lane. The flag stays in the RTL as a guard, and no test at the ports can reach it.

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

Late change
-----------

The late change (specification, section Late change, and interface, section Fail log) is tested by the same top-level bench, changed by the patch ``eco/tests.patch``. The frozen design must keep passing its bench as it stands, so the repository's bench is left alone and the patch is applied with ``patch -p1`` to a copy that already holds ``eco/rtl.patch``. The patched bench reads the expected outputs of every run from ``tests/cases/eco/``, which ``tests/gen_cases.py --late-change`` writes from the model of the revised block. Each run sends the same beats as its frozen version, and a twelfth run, ``faillog``, has stimulus of its own. The patch adds ``faillog`` to the runs of ``design.json`` and ``tests/run_bench.sh`` and to the benches at one and two lanes.

The bench keeps its own copy of the log, with the entries held and the dropped count. A segment's logged columns are added to it once the segment's outputs are complete, and a release or a core reset changes it where the outcome is known. Where the outcome depends on timing that the ports do not show, the bench reads the log, checks that it is one of the allowed outcomes and goes on from what it read. The bench also notes the cycle in which each record is first offered on ``rec_valid``, because a logged column's entry must be present by then.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks of the late change
   * - every run
     - records, page output and counters under the new rule, and ``FAIL_STATUS`` with all 16 entries at every register check
   * - ``range``
     - the three-error columns at n = 8 and n = 20, each segment on its own with a release of the log after it
   * - ``resets``
     - ``FAIL_STATUS`` reads zero during a core reset, and the log is empty after each core reset
   * - ``random``
     - ``FAIL_STATUS`` read while the log changes: the count and the dropped count never fall or pass their final values, and every logged column whose record was first offered two cycles before the read is counted
   * - ``axil``
     - ``ID`` reads 0x52534402, and the window reads the empty log and ignores writes
   * - ``faillog``
     - the rule, the ring, the release and the resets, in the steps below

The ``faillog`` run goes through 36 segments:

.. list-table::
   :header-rows: 1

   * - segments
     - what is checked
   * - 0, 1
     - clean traffic with corrections, erasures and locators with 2L > N logs nothing
   * - 2 to 5
     - the specification's example with its values and with those of design review R2, the repeated root 0x01, 0x82, 0x09, σ_L = 0 at P = 4 and at P = 2, roots at n and above n with one and two erasures, and a root repeated on an erased page
   * - 6
     - 40 more columns, so the log fills and counts the rest as dropped
   * - between 6 and 7
     - ``ID``, the rest of the window reads zero, writes to ``FAIL_STATUS`` and the entries, ``COMMAND`` and a release without its strobe leave the log, and releases of 0, 5, 3 (with bits 31:5 set) and 31 entries
   * - 7
     - every column logged, back to back in every lane, so the dropped count wraps
   * - 8 to 10
     - runs of logged columns in every lane, every other column and a mix with erasures; after each of 7 to 10, a read and a release completing in the same ``cfg_clk`` cycle, one before it, and two and six core cycles after it
   * - 11, 12
     - ``FAIL_STATUS`` and entries read while the log fills: counts never fall, an entry reads zero or its whole value, an entry below a count already read stays whole, and the first offer of each record bounds the count
   * - 13
     - firmware's reading of the log while columns are logged: ``FAIL_STATUS``, that many entries, a release of that many, and the columns logged meanwhile stay
   * - 14
     - a release with the record port stalled: the entry of the one record offered is present, and a release of one removes exactly it
   * - 15 to 22
     - a release of every entry meeting a column logged in every fourth, at eight consecutive core cycles: the log then holds the columns after the release, in order, and none that was offered before it
   * - 23 to 30
     - the same on a full log with a release of eight: the eight newest entries stay, the next eight columns after the release follow, and the dropped count is exact
   * - 31 to 35
     - a configuration reset idle and in traffic (the log keeps its entries and goes on filling), a release caught by a configuration reset at ten offsets (it acts in whole or not at all), a core reset idle (the log reads zero during it, and the entries and the dropped count are empty after it) and the shortest core reset in traffic, whose restarted descriptor is taken in the first cycle after it and logs from entry 0, with ``FAIL_STATUS`` read in the first cycle after each reset

Against the frozen RTL the patched bench fails 14 of its 16 runs, as it should. ``ID`` reads 0x52534401, the window reads zero where entries are due, and the short-root columns come out passed or miscorrected where uncorrectable-column records are due (``faillog``, segment 2, columns 0 and 1). Only ``errors`` and ``records`` pass, because nothing in them is logged. With ``eco/rtl.patch`` as of commit 43a6d07 applied first, all 16 runs pass in Verilator and in the simulator. Sign-off's groups design, bench, coverage and mutants on that copy passed: 100% of lines and branches, and 29 of 30 drawn mutants and 19 of 20 in control logic caught, the survivors being the two listed above. The drawn mutants in ``rsd_fail_log`` and in the lane's new flag were caught by ``faillog`` and ``axil``.

Known limits of the late change's runs:

- A release that meets a logged column in the same core cycle must act first. A design that appended the column first would look at the ports like one whose release came a cycle later, so only the outcome around the meeting is checked, not the order inside it. The sweep over eight consecutive cycles puts releases on cycles that log a column at ``LANES`` = 3.
- The interface bounds only how late an entry may appear (by its record's first offer). The bench does not bound how early, so the lower limit of where the log starts after a release comes from the offers alone.
- The offer check allows two cycles of margin, and the reads that follow the dropped count across its wrap need fewer than 256 drops between two reads.
- The interface states the offer rule for entries only. The bench takes a column dropped from a full log to be counted by its record's first offer as well.
- A release cut by a configuration reset is tried with two entries, so a release that acted on one of them would show, but a partial release of larger sizes is not tried.

Speed grade rsd_1g25
--------------------

The grade has the late change's RTL, so the patched bench above judges it unchanged, at the grade's first clock, 0.8 ns, where sign-off runs it. Release 1.2's bench failed two runs there on the RTL and on both netlists (``random`` with seed 2 at cycle 4,749 and ``faillog`` at cycle 57,185, run ``signoff-9``), because it counted cycles from the time (section Cycle count). With the edge count every run passes at 0.8 ns in sign-off's bench and gate-level checks, and in ``tests/run_bench.sh`` at 0.79, 0.8, 0.81 and 0.9 ns (run ``edge-1``), and sign-off's coverage and mutant checks run on the grade itself: 100% of lines and branches, 29 of 30 drawn mutants and 19 of 20 in control logic caught (run ``signoff-10``), the survivors being the two listed above.

Compact derivative rsd_compact
------------------------------

The derivative has the late change's RTL with one solver lane, so the patched bench judges it unchanged, built with ``RSD_LANES`` = 1 as its main runs; sign-off also builds it at two and three lanes and runs ``decode`` (short) and ``faillog`` there. In sign-off's runs on the routed derivative (``compact-signoff-3``, and ``signoff-11``) all 16 bench runs pass, ``segment_cycles`` reads 4,096 at one lane, the gate-level runs pass on both netlists (24 of 24), coverage reaches 100% of lines and branches, and the mutant check catches 27 of 30 drawn mutants and 19 of 20 in control logic. ``PARAM`` reads one lane, which the bench checks against the macro.

The survivors are the two listed above for ``rsd`` (extra reads of the context memory, reconstruction macro 2 written when fewer than three pages are erased) and two in the syndrome memory's read enables. Neither of the latter changes an output of the block, at one, two or three lanes:

- The solver's read enable inverted in the read request of syndrome bank 1, word 3. The solver drives all eight enables from one net, which the mutant names as bit 0. That macro then skips the solver's read edge, and the inverted term requests a read, and the bank's clock, on every edge without a solver read while the bank select rests on bank 1, so the macro reads on the next edge instead. In those cycles the solver's address is already the address of the columns being selected, so the word arrives one edge late and is otherwise reread unchanged; the accumulator writes only the other bank. Word 3 holds columns 6 and 7 of an address, and in the cycle after a read edge the select stage takes at most columns 0 to ``LANES`` − 1 of the new address (the carry register at three lanes takes columns 14 and 15). So nothing samples the late word at one, two or three lanes. The same inversion in word 0 fails the top bench at every lane count (9 of 13 runs at one lane), and in word 1 at three lanes, where a group can end in column 2.
- The read enable of syndrome bank 0, word 2 stuck at 1. The macro then reads on every edge of its bank's gated clock, and that clock runs only with a request for bank 0. On the solver's reads every word is read anyway. While the accumulator fills bank 0, edges that only write (a first page, and the last writes after a page's beats) reread the word at the solver's address. The accumulator takes a word's read data only in the cycle after its own read of it, and the extra reads fall on later edges. The solver never holds bank 0 data while the accumulator works on it: the bank is released on the edge that takes the segment's last group, and a later segment there starts with a new read.

Both were run with an unchanged copy of the locked bench, 13 runs at one and at three lanes each, against the unmutated RTL: every run passed, and the bench logs, every output port and every column handed to the lane were the same cycle for cycle, while the mutated macro's output differed on up to 18,747 logged edges. Sign-off's own build of its mutant netlist passes all of its runs with either mutant on.

Since the locked bench cannot be extended, the unit bench ``synd_mem`` (``tests/front/tb_synd_mem.sv``, part of ``make unit-tests``) is the better test: it drives the syndrome memory as the block does, one bank filled while the other is read and the roles swapping every phase, and checks both read data ports in every cycle against a model of the macros, and each bank's gated clock edge by edge. It passes on the released RTL and on the patched copy with seeds 1 to 4, and fails on each of the two mutants (19,719 and 7,734 mismatches), and on the word 0 and word 1 variants. Its checks of held outputs are stricter than anything the block relies on.

Not run: the two mutants at two lanes (argued above only), and the top bench with them in the four-state simulator except for the word 0 variant.

Metal-only change rsd_compact-metal
-----------------------------------

The change's RTL and unit benches are ``eco/metal/rtl.patch`` and ``eco/metal/unit.patch``, and the top bench's changes ``eco/metal/tests.patch``, written from the specification apart from the RTL. Make applies them to a copy after the late change's patches, so the locked bench and the late change's test patch stay as they are (design review M1).

The bench's register model expects ``ID`` 0x52534403 and four-bit ``IRQ_ENABLE`` and ``IRQ_STATUS``, with bit 3 set from its own copy of the fail log whenever a segment drops a column, and every run that reads those registers (``axil``, ``events``, ``resets``, ``workload``, ``range``, ``random`` and ``faillog``) reads the new values. Sign-off allows twelve runs, so the new cause's directed runs follow the fail-log run in the same simulation, after a reset of both domains that restarts the stream at segment 0:

- a log filled to exactly 16 entries leaves bit 3 clear;
- the first drops with cause 3 enabled: bit 3 appears no earlier than the dropped count moves, and within four cycles of it, and ``irq`` rises;
- drops with cause 3 disabled set the bit and leave ``irq`` low, and enables of 0111, 1000 and 0000 then give low, high and low;
- write-1-to-clear of bit 3 alone and with the other causes (masks 0x8 without its strobe, 0xFFFFFFF0, 0x7, 0x8, 0x3, 0x9, 0xA, all ones), the bits not written staying;
- a clear swept over 15 core cycles across the last dropped column of a segment, with masks 0x8 and 0xF, and 16 clears while a segment drops a column every cycle: bit 3 is never lost;
- ``core_rst_n`` and ``cfg_rst_n`` alone, idle and in traffic: the core reset clears the status and keeps the enable, the configuration reset the other way round, and an access in the first cycle after each;
- a reset of each domain in every cycle from 8 before to 5 after a clear of mask 0xA on status 1011: afterwards the status reads 1011 or 0001, never a mix, and after a core reset a later drop sets bit 3 again.

At one lane the fail-log run takes 322,651 cycles (3.5 s in Verilator, against the bench's watchdog of 400,000 cycles). All twelve runs pass on the change at one lane, and the fail-log and short decode runs at two and three lanes. On the tape-out revision's RTL every run fails but ``errors`` and ``records``, which do not read the changed registers; the fail-log run first on ``ID`` (read 52534402, expected 52534403). The unit benches check the register block (``ID``, the four-bit registers, ``irq`` from bit 3 alone), the status block (drops, clears of bit 3 with and without other causes, a drop meeting a clear, resets with bit 3 set) and the fail log's drop output against its cycle model. They pass on the change and fail on the revision's RTL, and 15 of 16 hand-made mutants of the change fail them. The survivor reads the command mask bit straight from its ``cfg_clk`` register instead of its ``core_clk`` copy; that register holds its value for both core cycles of the command, so no input tells the two apart.

Known weakness: where a clear and a drop meet, the rule that the drop wins is checked in the unit bench cycle by cycle, but the top bench cannot tell it from a clear that acts one core cycle later, because it samples everything on ``cfg_clk``. A stand-in of the change in which the clear wins passed the top bench's sweep; the status unit bench catches that mutant. The every-cycle drop stream is checked at one lane only, since at two and three lanes the record port takes the columns in groups.

Equivalence of the changes
--------------------------

Sign-off's equivalence check compares a database's final netlist with the netlist that its configuration names as synthesized. For the frozen design, the grade and the tape-out revision that is their own synthesis, whose gates the layout keeps. A change keeps its base's gates wherever the function has not changed, so its reference is built the same way: ``scripts/reference_netlist.py`` starts from the base's synthesized netlist (``rsd``'s for the late change, the tape-out revision's for the metal-only change), drives each point that the change's own comparison lists as changed by a copy of the resynthesis's cone, adds the new registers as plain flops under the resynthesis's names and removes the base gates that then drive nothing. Until release 1.4 the reference was the resynthesis itself, which builds the lanes' GF multiply trees in other shapes, and the check's solver left 212 registers of the late change and 6 of the metal-only change undecided.

.. list-table::
   :header-rows: 1

   * - reference
     - points rewired
     - registers added
     - gates added
     - base gates removed
   * - late change (``make eco-reference``)
     - 134
     - 521
     - 3,436
     - 331
   * - metal-only change (``make metal-reference``)
     - 3
     - 4
     - 105
     - 13

Each change has a chain of three proofs, and the tape-out revision one of its own:

.. list-table::
   :header-rows: 1

   * - proof
     - late change ``rsd-eco``
     - metal-only change ``rsd_compact-metal``
   * - final netlist equal to the reference
     - sign-off's ``equiv``
     - sign-off's ``equiv``
   * - reference equal to the patched RTL
     - the equivalence checker in the rule of ``build/rsd_eco/reference.v``, before the file takes its name
     - the same for ``build/rsd_compact_metal/reference.v``, on the RTL with both patch sets
   * - final netlist equal to the patched RTL
     - sign-off's ``rtl``, and ``make eco-equiv`` (own check)
     - sign-off's ``rtl``, and ``make metal-equiv`` (own check)

``make compact-equiv-final`` (own check) proves the tape-out revision's final netlist equal to its RTL.

The equivalence checker's proofs hold scan off (``scan_en`` = 0, ``scan_out`` not compared), relate the registers through the synthesis's register record rather than pair them one by one, and do not look for glitches on clocks and resets, because the block has two clocks. With ``--every-point`` a proof passes only if every compare point was compared and proved, none open, one-sided, skipped or let off, and every flop of the netlist is a register of the record or an untaken spare flop declared with the constant that it loads. The checker itself takes no list of registers without a partner, so the runner checks the declarations, and the checker's own list of registers that it left without a partner is not read back. The metal-only change's four new registers sit on spare flops, whose names the binding report gives to the record; without them the checker found no relation between the registers (run ``metal-equiv-3``).

.. list-table::
   :header-rows: 1

   * - proof (run ``merge-1``)
     - points proved
     - registers paired
     - spare flops declared
   * - late change's reference
     - 2,972
     - 7,052
     - 0
   * - metal-only change's reference
     - 2,972
     - 4,998
     - 0
   * - tape-out revision's final netlist
     - 2,956
     - 4,994
     - 59
   * - metal-only change's final netlist
     - 2,956
     - 4,998 (4 renamed)
     - 55

Each rule has a test that must see it fail. ``make eco-reference-stale`` and ``metal-reference-stale`` (``tests/reference/stale.sh``) build the reference with ``u_regs.s_axil_rdata[0]`` left as the base has it, and pass only if the proof ends in a difference. ``make compact-equiv-final-changed-gate`` turns the AND3 in front of ``s_axil_awready`` into an OR3, ``compact-equiv-final-spare-undeclared`` leaves one spare flop off the list and ``metal-equiv-final-wrong-spare`` declares a spare flop that the change took. All five failed as they must in run ``merge-1``.
