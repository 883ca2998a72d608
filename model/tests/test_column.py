import random

import pytest

from rsd_model import decode_column, encode, errors_for_syndromes, gf, syndromes
from rsd_model.column import berlekamp_massey, erasure_locator


def mask_of(pages):
    mask = 0
    for page in pages:
        mask |= 1 << page
    return mask


def test_encoder_zeroes_the_syndromes():
    rng = random.Random(1)
    for parity in range(1, 5):
        for n in (parity + 1, 9, 32):
            word = encode([rng.randrange(256) for _ in range(n)], parity)
            assert syndromes(word)[:parity] == [0] * parity


def test_erasure_locator_roots():
    locator = erasure_locator(mask_of([0, 5, 31]))
    for page in range(32):
        root = gf.poly_eval(locator, gf.alpha_power(-page)) == 0
        assert root == (page in (0, 5, 31))


def test_berlekamp_massey_single_error():
    word = [0] * 10
    word[6] = 0x39
    sigma, length = berlekamp_massey(syndromes(word))
    assert length == 1
    assert sigma[:2] == [1, gf.alpha_power(6)]


@pytest.mark.parametrize("seed", range(4))
def test_random_columns_within_capability(seed):
    rng = random.Random(seed)
    for _ in range(400):
        parity = rng.randint(1, 4)
        n = rng.randint(parity + 1, 32)
        erasures = rng.randint(0, parity)
        errors = rng.randint(0, (parity - erasures) // 2)
        word = encode([rng.randrange(256) for _ in range(n)], parity)
        pages = rng.sample(range(n), erasures + errors)
        received = list(word)
        for page in pages[:erasures]:
            received[page] = rng.randrange(1, 256)
        expected = {}
        for page in pages[erasures:]:
            value = rng.randrange(1, 256)
            received[page] ^= value
            expected[page] = value
        result = decode_column(received, n, parity, mask_of(pages[:erasures]))
        assert not result.uncorrectable
        assert result.corrections == sorted(expected.items())
        assert result.rebuilt == {page: word[page] for page in pages[:erasures]}


def test_erased_bytes_count_as_zero():
    # design review R1: pages 3 and 17 erased, page 9 off by 0x21
    rng = random.Random(7)
    data = [rng.randrange(256) for _ in range(20)]
    data[3] = 0x3C
    data[17] = 0x75
    word = encode(data, 4, [10, 11, 12, 13])
    received = list(word)
    received[3] = 0x5A
    received[17] = 0xC3
    received[9] ^= 0x21
    result = decode_column(received, 20, 4, mask_of([3, 17]))
    assert result.rebuilt == {3: 0x3C, 17: 0x75}
    assert result.corrections == [(9, 0x21)]


def test_top_coefficient_zero_is_uncorrectable():
    received = [0] * 6
    received[0] = 0x04
    received[1] = 0x01
    result = decode_column(received, 6, 2, 0)
    assert result.syndromes[:2] == [0x06, 0x00]
    assert result.length == 1
    assert result.sigma[:2] == [1, 0]
    assert result.uncorrectable


def test_forney_zero_a_zero_zero_is_uncorrectable():
    received = [0] * 12
    values = errors_for_syndromes([0, 0x5B, 0, 0], [1, 4, 7, 10])
    for page, value in zip([1, 4, 7, 10], values):
        received[page] = value
    result = decode_column(received, 12, 4, 0)
    assert result.forney == [0, 0x5B, 0, 0]
    assert result.length == 2
    assert result.uncorrectable


def test_roots_at_or_above_n_are_ignored():
    # design review R2: n = 8, three errors at pages 2, 4 and 5
    received = [0] * 8
    received[2] = 0xFF
    received[4] = 0x0B
    received[5] = 0x02
    result = decode_column(received, 8, 4, 0)
    assert result.sigma[:3] == [1, 0x20, 0xD4]
    assert result.length == 2
    assert not result.uncorrectable
    assert result.roots == []
    assert result.corrections == []


def test_repeated_root_is_uncorrectable():
    # sigma = 1 + alpha^3 x puts a second root on erased page 3, so Psi' vanishes there
    erased = mask_of([3])
    ratio = gf.alpha_power(3)
    xi = [0x11, gf.mul(0x11, ratio), gf.mul(0x11, gf.mul(ratio, ratio))]
    locator = erasure_locator(erased)
    # S = T / Lambda mod x^4, with T_0 free
    target = [0x42] + xi
    synd = [0, 0, 0, 0]
    for k in range(4):
        total = target[k]
        for i in range(1, k + 1):
            total ^= gf.mul(locator[i], synd[k - i])
        synd[k] = total
    pages = [0, 6, 9, 12]
    received = [0] * 14
    for page, value in zip(pages, errors_for_syndromes(synd, pages)):
        received[page] = value
    result = decode_column(received, 14, 4, erased)
    assert result.forney == xi
    assert result.sigma[:2] == [1, ratio]
    assert 3 in result.roots
    assert result.uncorrectable
    assert result.rebuilt == {}


def test_clean_column_sends_nothing():
    word = encode(list(range(10)), 3)
    result = decode_column(word, 10, 3, 0)
    assert not result.uncorrectable
    assert result.corrections == []
    assert result.rebuilt == {}
