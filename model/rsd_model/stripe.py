"""Test stripes: encoded pages, injected faults and the beats of a segment."""

import numpy

from . import gf
from .column import parity_matrix
from .stream import BEATS_PER_PAGE, COLUMNS, Beat

_PRODUCT = numpy.array([[gf.mul(a, b) for b in range(256)] for a in range(256)], dtype=numpy.uint8)


def encode_stripe(pages, parity, positions=None):
    """Fill the parity pages of a stripe (a list of n byte arrays of 2,048 columns) in place."""
    n = len(pages)
    if positions is None:
        positions = list(range(n - parity, n))
    matrix = parity_matrix(parity, positions)
    target = [numpy.zeros(COLUMNS, dtype=numpy.uint8) for _ in range(parity)]
    for page in range(n):
        if page in positions:
            continue
        data = numpy.asarray(pages[page], dtype=numpy.uint8)
        for j in range(parity):
            target[j] ^= _PRODUCT[gf.alpha_power((j + 1) * page)][data]
    for i, page in enumerate(positions):
        value = numpy.zeros(COLUMNS, dtype=numpy.uint8)
        for j in range(parity):
            value ^= _PRODUCT[matrix[i][j]][target[j]]
        pages[page] = value
    return pages


def random_stripe(rng, n, parity, positions=None):
    pages = [numpy.array([rng.randrange(256) for _ in range(COLUMNS)], dtype=numpy.uint8) for _ in range(n)]
    return encode_stripe(pages, parity, positions)


def page_beats(index, data, user=None):
    """The 128 beats of one page; user overrides the page index on chosen beats ({beat: value})."""
    beats = []
    raw = bytes(numpy.asarray(data, dtype=numpy.uint8))
    for beat in range(BEATS_PER_PAGE):
        word = int.from_bytes(raw[16 * beat:16 * beat + 16], "little")
        beats.append(Beat(word, index, False))
    for beat, value in (user or {}).items():
        beats[beat].user = value
    return beats


def segment_beats(descriptor, pages, order):
    """Descriptor beat, then the pages in the given order, tlast on the last beat."""
    beats = [Beat(descriptor.pack(), 0, False)]
    for index in order:
        beats.extend(page_beats(index, pages[index]))
    beats[-1].last = True
    return beats
