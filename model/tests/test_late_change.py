import random

import numpy
import pytest

from rsd_model import Block, Descriptor, decode_column, encode, errors_for_syndromes, fail_entry, gf, record_word
from rsd_model import stream, stripe
from rsd_model.column import erasure_locator


def mask_of(pages):
    mask = 0
    for page in pages:
        mask |= 1 << page
    return mask


def syndromes_for_forney(xi, first, erased):
    """S_1..S_4 whose Forney syndromes start with xi, with T_0..T_(f-1) = first."""
    locator = erasure_locator(mask_of(erased))
    target = (list(first) + list(xi) + [0, 0, 0, 0])[:4]
    synd = [0, 0, 0, 0]
    for k in range(4):
        total = target[k]
        for i in range(1, k + 1):
            total ^= gf.mul(locator[i], synd[k - i])
        synd[k] = total
    return synd


def column_with_syndromes(synd, pages, n):
    received = [0] * n
    for page, value in zip(pages, errors_for_syndromes(synd, pages)):
        received[page] = value
    return received


def single_error_forney(value, position):
    ratio = gf.alpha_power(position)
    return [value, gf.mul(value, ratio), gf.mul(value, gf.mul(ratio, ratio))]


def all_roots(psi):
    return [p for p in range(255) if gf.poly_eval(psi, gf.alpha_power(-p)) == 0]


def error_column(n, errors):
    received = [0] * n
    for page, value in errors:
        received[page] ^= value
    return received


SPEC_EXAMPLE = [(2, 0x01), (4, 0xA1), (5, 0xE7)]
DESIGN_REVIEW_R2 = [(2, 0xFF), (4, 0x0B), (5, 0x02)]
REPEATED_ROOT = [(2, 0x01), (4, 0x82), (5, 0x09)]


# column rule

@pytest.mark.parametrize("errors", [SPEC_EXAMPLE, DESIGN_REVIEW_R2])
def test_spec_example_is_uncorrectable_and_logged(errors):
    frozen = decode_column(error_column(8, errors), 8, 4, 0)
    assert not frozen.uncorrectable and frozen.corrections == [] and not frozen.logged

    result = decode_column(error_column(8, errors), 8, 4, 0, late_change=True)
    assert result.length == 2
    assert result.sigma[:3] == [1, 0x20, 0xD4]
    assert all_roots(result.psi) == [15, 26]
    assert result.roots == []
    assert result.uncorrectable and result.logged
    assert result.corrections == [] and result.rebuilt == {}


def test_spec_example_on_a_codeword():
    rng = random.Random(3)
    word = encode([rng.randrange(256) for _ in range(8)], 4)
    received = [w ^ e for w, e in zip(word, error_column(8, SPEC_EXAMPLE))]
    result = decode_column(received, 8, 4, 0, late_change=True)
    assert result.uncorrectable and result.logged


def test_sigma_top_coefficient_zero_is_logged():
    # specification, section Column decode: P = 2, 0x04 in page 0 and 0x01 in page 1 give L = 1 and sigma = 1
    frozen = decode_column(error_column(6, [(0, 0x04), (1, 0x01)]), 6, 2, 0)
    assert frozen.uncorrectable and not frozen.logged
    result = decode_column(error_column(6, [(0, 0x04), (1, 0x01)]), 6, 2, 0, late_change=True)
    assert result.length == 1 and result.sigma[:2] == [1, 0]
    assert result.roots == []
    assert result.uncorrectable and result.logged


def test_repeated_root_without_erasures_is_logged():
    frozen = decode_column(error_column(8, REPEATED_ROOT), 8, 4, 0)
    assert frozen.uncorrectable
    result = decode_column(error_column(8, REPEATED_ROOT), 8, 4, 0, late_change=True)
    assert result.length == 2
    assert result.sigma[:3] == [1, 0, gf.alpha_power(6)]
    assert all_roots(result.psi) == [3]
    assert result.uncorrectable and result.logged


def test_short_roots_with_an_erasure():
    # f = 1, N = 3: one error whose locator points at position 20, above n = 6
    erased = [2]
    synd = syndromes_for_forney(single_error_forney(0x37, 20), [0x42], erased)
    received = column_with_syndromes(synd, [0, 1, 3, 4], 6)
    frozen = decode_column(received, 6, 4, mask_of(erased))
    assert frozen.length == 1 and frozen.roots == [2]
    assert not frozen.uncorrectable and list(frozen.rebuilt) == [2]

    result = decode_column(received, 6, 4, mask_of(erased), late_change=True)
    assert result.roots == [2]
    assert result.uncorrectable and result.logged and result.rebuilt == {}


def test_repeated_root_is_logged():
    # sigma = 1 + alpha^3 x with page 3 erased: Psi has a double root there
    erased = [3]
    synd = syndromes_for_forney(single_error_forney(0x11, 3), [0x42], erased)
    received = column_with_syndromes(synd, [0, 6, 9, 12], 14)
    frozen = decode_column(received, 14, 4, mask_of(erased))
    assert frozen.uncorrectable and not frozen.logged

    result = decode_column(received, 14, 4, mask_of(erased), late_change=True)
    assert result.roots == [3]
    assert result.uncorrectable and result.logged


def test_long_locators_are_not_logged():
    # Forney syndromes (0, x, 0) leave L = 2 with N = 3, so 2L > N
    rng = random.Random(8)
    for _ in range(20):
        synd = syndromes_for_forney([0, rng.randrange(1, 256), 0], [0x42], [5])
        received = column_with_syndromes(synd, [0, 1, 2, 3], 9)
        result = decode_column(received, 9, 4, mask_of([5]), late_change=True)
        assert 2 * result.length > len(result.forney)
        assert result.uncorrectable and not result.logged


@pytest.mark.parametrize("seed", range(3))
def test_columns_within_capability_are_unchanged(seed):
    rng = random.Random(50 + seed)
    for _ in range(300):
        parity = rng.randint(1, 4)
        n = rng.randint(parity + 1, 32)
        erasures = rng.randint(0, parity)
        errors = rng.randint(0, (parity - erasures) // 2)
        word = encode([rng.randrange(256) for _ in range(n)], parity)
        pages = rng.sample(range(n), erasures + errors)
        received = list(word)
        for page in pages:
            received[page] ^= rng.randrange(1, 256)
        mask = mask_of(pages[:erasures])
        frozen = decode_column(received, n, parity, mask)
        result = decode_column(received, n, parity, mask, late_change=True)
        assert not result.logged and not result.uncorrectable
        assert (result.corrections, result.rebuilt) == (frozen.corrections, frozen.rebuilt)


@pytest.mark.parametrize("seed", range(3))
def test_columns_beyond_capability(seed):
    rng = random.Random(60 + seed)
    logged = 0
    for _ in range(600):
        parity = rng.randint(2, 4)
        n = rng.randint(parity + 1, rng.choice([8, 20, 32]))
        erasures = rng.randint(0, parity - 1)
        errors = min(n - erasures, (parity - erasures) // 2 + rng.randint(1, 2))
        pages = rng.sample(range(n), erasures + errors)
        received = [0] * n
        for page in pages[erasures:]:
            received[page] = rng.randrange(1, 256)
        mask = mask_of(pages[:erasures])
        frozen = decode_column(received, n, parity, mask)
        result = decode_column(received, n, parity, mask, late_change=True)
        if 2 * result.length <= len(result.forney):
            below_n = [p for p in all_roots(result.psi) if p < n]
            assert result.logged == (len(below_n) < result.length + erasures)
        else:
            assert not result.logged
        if result.logged:
            logged += 1
            assert result.uncorrectable and result.corrections == [] and result.rebuilt == {}
        else:
            assert (result.uncorrectable, result.corrections, result.rebuilt) == \
                   (frozen.uncorrectable, frozen.corrections, frozen.rebuilt)
    assert logged > 20


# segment outcome

def short_root_segment(rng, late_change, columns=(5, 6, 700, 2047), context=9, tag=0x33):
    n, parity, erased = 6, 4, [2]
    pages = stripe.random_stripe(rng, n, parity)
    received = [p.copy() for p in pages]
    received[2] = numpy.array([rng.randrange(1, 256) for _ in range(stream.COLUMNS)], dtype=numpy.uint8)
    synd = syndromes_for_forney(single_error_forney(0x37, 20), [0x42], erased)
    errors = column_with_syndromes(synd, [0, 1, 3, 4], n)
    for column in columns:
        for page in range(n):
            received[page][column] ^= errors[page]
    desc = Descriptor(context=context, n=n, parity=parity, tag=tag, mask=mask_of(erased))
    block = Block(lanes=3, late_change=late_change)
    result = block.segment(stripe.segment_beats(desc, received, list(range(n))))
    return block, result, pages


def test_short_root_columns_at_the_ports():
    block, result, pages = short_root_segment(random.Random(4), True)
    columns = (5, 6, 700, 2047)
    assert result.records == [record_word(0, c, 0, 1, 0x33) for c in columns]
    assert result.logged == [fail_entry(c, 9, 0x33) for c in columns]
    rebuilt = b"".join(b.data.to_bytes(8, "little") for b in result.pages)
    for column in range(stream.COLUMNS):
        assert rebuilt[column] == (0 if column in columns else pages[2][column])
    assert (block.col_uncorrectable, block.col_corrected, block.sym_corrected) == (4, 0, 0)
    assert block.irq_status == 0b011
    assert block.read(stream.REG_FAIL_STATUS) == 4
    assert [block.read(stream.REG_FAIL_ENTRY + 4 * i) for i in range(5)] == result.logged + [0]


def test_frozen_block_passes_the_columns_and_has_no_log():
    block, result, pages = short_root_segment(random.Random(4), False)
    assert result.records == [] and result.logged == []
    assert block.col_uncorrectable == 0 and block.irq_status == 0b001
    assert block.read(stream.REG_ID) == 0x52534401
    block.fail_log = [1]
    block.write(stream.REG_FAIL_RELEASE, 1)
    assert block.fail_log == [1]
    assert all(block.read(a) == 0 for a in range(0x100, 0x180, 4))


# fail log

def entries(count, start=0):
    return [fail_entry(start + i, 17, 5) for i in range(count)]


def log_reads(block, count=16):
    return [block.read(stream.REG_FAIL_ENTRY + 4 * i) for i in range(count)]


def test_entry_layout():
    assert fail_entry(0x7FF, 0x3F, 0x7F) == 0xFE3FFFE0
    record = record_word(0, 1234, 0, 1, 0x55)
    entry = fail_entry(1234, 0x2A, 0x55)
    assert entry & 0x01C0001F == 0
    assert entry & 0xFE00FFE0 == record & 0xFE00FFE0
    assert (entry >> 16) & 0x3F == 0x2A


def test_log_order_and_dropped_count():
    block = Block(lanes=3, late_change=True)
    assert block.read(stream.REG_ID) == 0x52534402
    logged = entries(20)
    for first in range(0, 20, 3):
        block.log_columns(logged[first:first + 3])
        assert block.read(stream.REG_FAIL_STATUS) & 0x1F == min(16, first + len(logged[first:first + 3]))
    assert block.read(stream.REG_FAIL_STATUS) == 16 | (4 << 8)
    assert log_reads(block) == logged[:16]
    block.log_columns(entries(3, 100))
    assert log_reads(block) == logged[:16]
    assert block.read(stream.REG_FAIL_STATUS) == 16 | (7 << 8)
    assert all(block.read(a) == 0 for a in range(0x104, 0x140, 4))
    assert block.read(0x180) == 0


def test_dropped_count_wraps():
    block = Block(lanes=3, late_change=True)
    block.log_columns(entries(16 + 255))
    assert block.read(stream.REG_FAIL_STATUS) == 16 | (255 << 8)
    block.log_columns(entries(2, 400))
    assert block.read(stream.REG_FAIL_STATUS) == 16 | (1 << 8)


def test_release():
    block = Block(lanes=3, late_change=True)
    block.log_columns(entries(18))
    block.write(stream.REG_FAIL_RELEASE, 5)
    assert block.read(stream.REG_FAIL_STATUS) == 11 | (2 << 8)
    assert log_reads(block) == entries(11, 5) + [0] * 5
    block.write(stream.REG_FAIL_RELEASE, 0)
    block.write(stream.REG_FAIL_RELEASE, 3, strobe=0xE)
    assert block.read(stream.REG_FAIL_STATUS) & 0x1F == 11
    block.write(stream.REG_FAIL_RELEASE, 0xE2)
    assert log_reads(block, 10) == entries(9, 7) + [0]
    assert block.read(stream.REG_FAIL_RELEASE) == 0
    block.log_columns(entries(9, 50))
    assert block.read(stream.REG_FAIL_STATUS) == 16 | (4 << 8)
    assert log_reads(block) == entries(9, 7) + entries(7, 50)
    block.write(stream.REG_FAIL_RELEASE, 31)
    assert block.read(stream.REG_FAIL_STATUS) == 4 << 8
    assert log_reads(block) == [0] * 16


def test_release_meeting_columns_acts_first():
    block = Block(lanes=3, late_change=True)
    block.log_columns(entries(16))
    block.log_columns(entries(3, 30), release=2)
    assert block.read(stream.REG_FAIL_STATUS) == 16 | (1 << 8)
    assert log_reads(block) == entries(14, 2) + entries(2, 30)
    block.log_columns(entries(3, 40), release=31)
    assert block.read(stream.REG_FAIL_STATUS) == 3 | (1 << 8)
    assert log_reads(block, 4) == entries(3, 40) + [0]


def test_command_leaves_the_log():
    block = Block(lanes=3, late_change=True)
    block.log_columns(entries(18))
    block.col_uncorrectable = 18
    block.write(stream.REG_COMMAND, 0xFFFFFFFF)
    assert block.col_uncorrectable == 0
    assert block.read(stream.REG_FAIL_STATUS) == 16 | (2 << 8)
    block.write(stream.REG_FAIL_STATUS, 0xFFFFFFFF)
    block.write(stream.REG_FAIL_ENTRY, 0xFFFFFFFF)
    assert log_reads(block) == entries(16)


def test_resets():
    block = Block(lanes=3, late_change=True)
    block.log_columns(entries(17))
    block.reset_cfg()
    assert block.read(stream.REG_FAIL_STATUS) == 16 | (1 << 8)
    block.reset_core()
    assert block.read(stream.REG_FAIL_STATUS) == 0
    block.log_columns(entries(2, 50))
    block.reset_cfg()
    block.log_columns(entries(1, 60))
    assert log_reads(block, 3) == entries(2, 50) + entries(1, 60)
