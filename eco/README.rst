Late change patches
===================

The late change (specification, section Late change, and interface, section Fail log) is kept as patches, so that
the files under ``rtl/`` stay as frozen and the frozen targets still rebuild the frozen database. Both patches are
unified diffs against the repository root. The ECO build applies them with ``patch -p1`` to a copy of the
repository in the build folder, ``rtl.patch`` first, and works on that copy only.

``rtl.patch`` holds the design change:

- ``rsd_lane`` counts the root points of a column in stage 9 and compares them with L + f. A short count makes the
  column uncorrectable, and ``out_logged`` marks it when the locator checks had passed. The column latency stays at
  12 cycles.
- ``rsd_solver`` keeps the stripe context beside the tag in both parameter copies and passes ``out_logged`` on.
- ``rsd_fail_log`` is new. It holds 16 entries of tag, context and column on ``core_clk``, with the count, the
  overflow bit and the edge of the empty command.
- ``rsd_regs`` reads ``FAIL_STATUS`` and ``FAIL_ENTRY[i]`` directly from the log, sends ``COMMAND`` bit 1 and
  reads ``ID`` as 0x52534402.
- ``rsd`` wires the log in, and ``rtl/files.f`` and ``design.json`` list the new file.

``unit.patch`` holds the unit benches of the changed copy. The lane bench's reference decoder applies the root
count rule and checks the new flag, with directed short counts with and without erasures. The front end gains a
fail log bench against a cycle model at one, two and three lanes, and the register bench reads the log window. The
back-end bench ends with twenty short-count columns that fill the log until it overflows.

Both files are written by ``git diff`` in a patched copy of the repository and are not edited by hand.
