import random

import pytest

from rsd_model import Beat, Block, Descriptor, record_word, stripe
from rsd_model import stream


def good_segment(rng, n=5, parity=2, mask=0, context=0, new=True, tag=1):
    pages = stripe.random_stripe(rng, n, parity)
    desc = Descriptor(context=context, new_stripe=new, n=n, parity=parity, tag=tag, mask=mask)
    order = list(range(n))
    rng.shuffle(order)
    return stripe.segment_beats(desc, pages, order), pages


def failure(result):
    assert result.failed
    assert result.records == [record_word(0, 0, result.cause, 1, result.tag)]
    assert result.pages == []
    return result.cause


def test_descriptor_round_trip():
    desc = Descriptor(context=45, new_stripe=False, n=17, parity=3, tag=0x5A, mask=0x10004)
    word = desc.pack() | stream.RESERVED_BITS
    back = Descriptor.unpack(word)
    assert (back.context, back.new_stripe, back.n, back.parity, back.tag, back.mask) == (45, False, 17, 3, 0x5A, 0x10004)


def test_clean_segment_gives_nothing_but_done():
    rng = random.Random(1)
    block = Block()
    beats, _ = good_segment(rng)
    result = block.segment(beats)
    assert not result.failed and result.records == [] and result.pages == []
    assert block.seg_done == 1 and block.irq_status == 0b001


def test_page_output_layout_and_records():
    rng = random.Random(2)
    n, parity = 7, 4
    pages = stripe.random_stripe(rng, n, parity)
    received = [p.copy() for p in pages]
    received[2][:] = 0xA5
    received[6][:] = 0x11
    received[4][100] ^= 0x3C
    desc = Descriptor(context=3, n=n, parity=parity, tag=0x21, mask=(1 << 2) | (1 << 6))
    block = Block()
    result = block.segment(stripe.segment_beats(desc, received, [6, 0, 1, 2, 3, 4, 5]))
    assert result.records == [record_word(4, 100, 0x3C, 0, 0x21)]
    assert len(result.pages) == 512
    for index, page in enumerate((2, 6)):
        packet = result.pages[256 * index:256 * (index + 1)]
        assert [b.last for b in packet] == [False] * 255 + [True]
        assert all(b.user == page | (0x21 << 5) for b in packet)
        rebuilt = b"".join(b.data.to_bytes(8, "little") for b in packet)
        assert rebuilt == bytes(pages[page])
    assert (block.col_corrected, block.sym_corrected, block.col_uncorrectable) == (1, 1, 0)


@pytest.mark.parametrize("field, value", [("parity", 0), ("parity", 5), ("n", 2), ("n", 33), ("mask", 1 << 5)])
def test_bad_descriptor(field, value):
    rng = random.Random(3)
    beats, _ = good_segment(rng, n=5, parity=2)
    desc = Descriptor(n=5, parity=2, tag=9)
    setattr(desc, field, value)
    beats[0] = Beat(desc.pack())
    block = Block()
    assert failure(block.segment(beats)) == stream.BAD_DESCRIPTOR
    assert block.contexts == {}
    assert block.last_fail == 9 | (9 << 8)


def test_check_order_of_descriptor_causes():
    block = Block()
    block.contexts[4] = 0b1
    assert stream.check_descriptor(Descriptor(context=4, new_stripe=False, n=5, parity=1, mask=0b111), block.contexts) == 8
    assert stream.check_descriptor(Descriptor(context=5, new_stripe=False, n=5, parity=2, mask=0b10), block.contexts) == 6
    assert stream.check_descriptor(Descriptor(context=4, new_stripe=False, n=5, parity=2, mask=0b10), block.contexts) == 7
    assert stream.check_descriptor(Descriptor(context=4, new_stripe=False, n=5, parity=2, mask=0b1), block.contexts) == 0
    assert stream.check_descriptor(Descriptor(context=5, new_stripe=False, n=5, parity=2, mask=1 << 6), block.contexts) == 9


def test_failed_new_stripe_keeps_or_writes_context():
    rng = random.Random(4)
    block = Block()
    beats, _ = good_segment(rng, mask=0b1, context=8)
    block.segment(beats)
    # too many erasures leaves the context as it was
    beats, _ = good_segment(rng, mask=0b111, context=8)
    assert failure(block.segment(beats)) == stream.TOO_MANY_ERASURES
    assert block.contexts[8] == 0b1
    # a framing failure still writes it
    beats, _ = good_segment(rng, mask=0b10, context=8)
    beats = beats[:40]
    beats[-1].last = True
    assert failure(block.segment(beats)) == stream.EARLY_TLAST
    assert block.contexts[8] == 0b10
    beats, _ = good_segment(rng, mask=0b10, context=8, new=False)
    assert not block.segment(beats).failed


def test_framing_causes():
    rng = random.Random(5)
    block = Block()
    beats, _ = good_segment(rng)
    beats[0].last = True
    assert failure(block.segment(beats[:1])) == stream.EARLY_TLAST

    beats, _ = good_segment(rng)
    beats[-1].last = False
    extra = [Beat(0, 0, False), Beat(0, 0, True)]
    results = block.stream(beats + extra)
    assert len(results) == 1 and failure(results[0]) == stream.LATE_TLAST

    beats, _ = good_segment(rng)
    for beat in beats[1 + 128:1 + 256]:
        beat.user = beats[1].user
    assert failure(block.segment(beats)) == stream.REPEATED_PAGE

    beats, _ = good_segment(rng)
    for beat in beats[1 + 256:1 + 384]:
        beat.user = 200
    assert failure(block.segment(beats)) == stream.PAGE_RANGE

    beats, _ = good_segment(rng)
    beats[1 + 50].user ^= 1
    assert failure(block.segment(beats)) == stream.PAGE_SWITCH

    # early tlast wins over a page index out of range on the same beat
    beats, _ = good_segment(rng)
    beats[1 + 128].user = 31
    beats[1 + 128].last = True
    assert failure(block.segment(beats[:1 + 129])) == stream.EARLY_TLAST
    assert block.seg_failed == 6 and block.seg_done == 0 and block.irq_status == 0b100


def test_erased_page_contents_are_ignored():
    rng = random.Random(6)
    n, parity = 9, 3
    pages = stripe.random_stripe(rng, n, parity)
    desc = Descriptor(n=n, parity=parity, tag=3, mask=0b100000010)
    first = Block().segment(stripe.segment_beats(desc, pages, range(n)))
    noisy = [p.copy() for p in pages]
    noisy[1][:] = 0xFF
    noisy[8][:] = 0x5A
    second = Block().segment(stripe.segment_beats(desc, noisy, range(n)))
    assert first.pages == second.pages and first.records == second.records == []


def test_registers_clears_and_strobes():
    rng = random.Random(7)
    block = Block(lanes=2)
    pages = stripe.random_stripe(rng, 6, 1)
    pages[0][0:3] ^= 0x40
    pages[1][0] ^= 0x01
    desc = Descriptor(n=6, parity=1, tag=5)
    result = block.segment(stripe.segment_beats(desc, pages, range(6)))
    # one parity page detects but never corrects
    assert result.col_corrected == 0 and result.col_uncorrectable == 3
    assert block.irq_status == 0b011
    assert block.read(stream.REG_ID) == 0x52534401
    assert block.read(stream.REG_PARAM) == 2
    assert block.read(0x100) == 0 and block.read(0x17C) == 0
    block.write(stream.REG_IRQ_ENABLE, 0xFFFFFFFF, 0b0010)
    assert block.read(stream.REG_IRQ_ENABLE) == 0
    block.write(stream.REG_IRQ_ENABLE, 0xFFFFFFFF, 0b0001)
    assert block.read(stream.REG_IRQ_ENABLE) == 7
    assert block.irq
    block.write(stream.REG_IRQ_STATUS, 0b011, 0b1110)
    assert block.read(stream.REG_IRQ_STATUS) == 0b011
    block.write(stream.REG_IRQ_STATUS, 0b011)
    assert block.read(stream.REG_IRQ_STATUS) == 0 and not block.irq
    block.write(stream.REG_COMMAND, 1)
    assert block.read(stream.REG_COL_UNCORRECTABLE) == 0 and block.read(stream.REG_SEG_DONE) == 0
    assert block.read(stream.REG_COMMAND) == 0
    block.reset_core()
    assert block.read(stream.REG_IRQ_ENABLE) == 7
    block.reset_cfg()
    assert block.read(stream.REG_IRQ_ENABLE) == 0
