"""Reference model of the stripe Reed-Solomon decoder rsd."""

from . import gf
from .column import (ColumnResult, berlekamp_massey, decode_column, encode, erasure_locator,
                     errors_for_syndromes, forney_syndromes, syndromes)
from .stream import (Beat, Block, Descriptor, PageBeat, SegmentResult, check_descriptor, fail_entry, page_user,
                     record_word)

__all__ = [
    "gf", "ColumnResult", "berlekamp_massey", "decode_column", "encode", "erasure_locator",
    "errors_for_syndromes", "forney_syndromes", "syndromes", "Beat", "Block", "Descriptor", "PageBeat",
    "SegmentResult", "check_descriptor", "fail_entry", "page_user", "record_word",
]
