Late change patches
===================

The late change (specification, section Late change, and interface, section Fail log) is kept as patches, so that
the files under ``rtl/``, ``tb/`` and ``tests/`` stay as frozen and the frozen targets still rebuild the frozen
database. The patches are unified diffs against the repository root. The ECO build applies them with
``patch -p1 --fuzz=0`` to a copy of the repository in the build folder, in the order of their names, and works on
that copy only.

``rtl.patch`` holds the design change:

- ``rsd_lane_locator`` gains a second flag beside ``fail`` that tells a locator with 2L > N from one whose top
  coefficient vanishes.
- ``rsd_lane`` counts the distinct root points of a column in stage 9 and compares them with L + f. A column with
  2L <= N that has fewer roots, or whose top coefficient vanishes, is uncorrectable and marked by ``out_logged``.
  The column latency stays at 12 cycles.
- ``rsd_solver`` keeps the stripe context beside the tag in both parameter copies and passes ``out_logged`` on.
  The context copy loads while its copy is free, so its flops are not on the late enable of the other copies.
- ``rsd_fail_log`` is new. It is a ring of 16 entries of tag, context and column on ``core_clk``, with head,
  tail, count and the dropped count. The lanes' flags are registered once on arrival, so the late ``advance``
  reaches three flops only, and an entry is still written one cycle before the column's record can first be
  offered on ``rec_valid``.
- ``rsd_regs`` reads ``FAIL_STATUS`` and ``FAIL_ENTRY[i]``, counted from the head, straight from the log. A write
  to ``FAIL_RELEASE`` goes to the core as its amount, held for one ``cfg_clk`` cycle. ``ID`` reads 0x52534402, and
  ``COMMAND`` is as frozen.
- ``rsd`` wires the log in, and ``rtl/files.f`` and ``design.json`` list the new file.

``unit.patch`` holds the unit benches of the changed copy:

- The lane bench's reference decoder applies the rule to every column with 2L <= N. Its directed columns are the
  short count of the specification, σ_L = 0 at P = 2 and at P = 4, and the repeated root of errors 01, 82 and 09
  at pages 2, 4 and 5, with and without erasures.
- ``tb_fail_log`` checks the ring against a cycle model at one, two and three lanes, with releases of every size,
  releases in the cycle of new columns and on a full log, and a dropped count that wraps.
- ``tb_regs`` reads the log window relative to the head and checks the release command.
- ``tb_back`` ends with 24 logged columns of the three kinds, of which four find the log full. Two releases and a
  ``COMMAND`` write follow, each with the whole window read back. It also checks that every logged column is in
  the log, or counted as dropped, when its record is first offered.

``tests.patch`` holds the top testbench of the changed copy, written from the specification apart from the RTL:

- ``tb/rsd_tb.sv`` reads ``FAIL_STATUS`` and all 16 entries at every register check and compares them with its
  own copy of the log, checks ``ID`` 0x52534402, and adds the run ``faillog`` (clean traffic, the three kinds of
  logged column with and without erasures, overflow and the dropped count wrapping, reads while the log fills,
  releases with the record port stalled and on consecutive cycles, and resets of each domain with an access in the
  first cycle after each).
- ``design.json``, ``tests/run_bench.sh`` and the extra benches in ``signoff/rsd.toml`` gain the run ``faillog``.
- The expected outputs come from the reference model with the late change (``tests/gen_cases.py --late-change``,
  into ``tests/cases/eco/``).

The files are written by ``git diff`` in a patched copy of the repository and are not edited by hand.

Metal-only change of the compact derivative
-------------------------------------------

The firmware request on ``rsd_compact``'s tape-out revision (specification, section Metal-only change; interface,
section Registers) is kept in ``eco/metal/``. Make applies those patches to a copy of the repository after the late
change's, into ``build/metal/src``, and works on that copy only; the patches above do not see them, so ``rsd-eco``,
``rsd_1g25`` and ``rsd_compact`` build as before.

``metal/rtl.patch`` holds the design change:

- ``rsd_fail_log`` gains the output ``drop``, high in the cycle whose edge counts one or more dropped columns. It
  compares the columns taken with those accepted, both from the log's own registered flags.
- ``rsd_status`` takes it as ``ev_col_dropped`` into ``IRQ_STATUS`` bit 3, next to the three other causes. A clear
  and a drop in the same cycle leave the bit set, as for every cause. The clear mask grows to four bits.
- ``rsd_regs`` has a four-bit ``IRQ_ENABLE`` and clear command mask, reads bit 3 of both registers, takes bit 3 into
  ``irq``, and reads ``ID`` 0x52534403.
- ``rsd`` wires the event through.

That is four flops (status and clear mask bit 3 on ``core_clk``, enable and command mask bit 3 on ``cfg_clk``) and
a few gates of logic.

``metal/unit.patch`` holds the unit benches of the changed copy: ``tb_regs`` with the new ``ID``, the four-bit
registers and ``irq`` from bit 3 alone, ``tb_status`` with drops, clears of bit 3 alone and with the other causes,
drops in the cycle of a clear and resets with bit 3 set, and the fail-log bench with the drop output checked against
its cycle model.

``metal/tests.patch`` holds the top testbench's changes, written from the specification apart from the RTL.
