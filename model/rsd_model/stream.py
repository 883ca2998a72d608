"""Segment framing, checks, records, page output, counters and interrupt causes of the block."""

from dataclasses import dataclass, field

from .column import decode_column

BEATS_PER_PAGE = 128
COLUMNS = 2048
PAGE_BEATS = 256
MAX_PAGES = 32
CONTEXTS = 64

# segment failure causes
EARLY_TLAST = 1
LATE_TLAST = 2
REPEATED_PAGE = 3
PAGE_RANGE = 4
PAGE_SWITCH = 5
CONTEXT_EMPTY = 6
MASK_MISMATCH = 7
TOO_MANY_ERASURES = 8
BAD_DESCRIPTOR = 9

# interrupt causes (IRQ_STATUS bits)
IRQ_SEGMENT_DONE = 0
IRQ_UNCORRECTABLE = 1
IRQ_SEGMENT_FAILED = 2

# register addresses
REG_ID = 0x000
REG_PARAM = 0x004
REG_IRQ_ENABLE = 0x008
REG_IRQ_STATUS = 0x00C
REG_COMMAND = 0x010
REG_SEG_DONE = 0x020
REG_SEG_FAILED = 0x024
REG_COL_CORRECTED = 0x028
REG_COL_UNCORRECTABLE = 0x02C
REG_SYM_CORRECTED = 0x030
REG_LAST_FAIL = 0x034
REG_FAIL_STATUS = 0x100
REG_FAIL_RELEASE = 0x104
REG_FAIL_ENTRY = 0x140
FAIL_WINDOW_END = 0x180
ID_VALUE = 0x52534401
ID_LATE_CHANGE = 0x52534402

FAIL_ENTRIES = 16
MASK32 = 0xFFFFFFFF


@dataclass
class Descriptor:
    context: int = 0
    new_stripe: bool = True
    n: int = 32
    parity: int = 4
    tag: int = 0
    mask: int = 0
    reserved: int = 0   # bits to place in the reserved fields, to show they are ignored

    def pack(self):
        word = (self.context & 0x3F) | (int(self.new_stripe) << 7)
        word |= (self.n & 0x3F) << 8
        word |= (self.parity & 0x7) << 16
        word |= (self.tag & 0x7F) << 24
        word |= (self.mask & MASK32) << 32
        return word | (self.reserved & RESERVED_BITS)

    @classmethod
    def unpack(cls, word):
        return cls(context=word & 0x3F, new_stripe=bool((word >> 7) & 1), n=(word >> 8) & 0x3F,
                   parity=(word >> 16) & 0x7, tag=(word >> 24) & 0x7F, mask=(word >> 32) & MASK32)


RESERVED_BITS = (1 << 6) | (0x3 << 14) | (0x1F << 19) | (1 << 31) | (((1 << 64) - 1) << 64)


@dataclass
class Beat:
    data: int
    user: int = 0
    last: bool = False


def record_word(page, column, value, uncorrectable, tag):
    return (page & 0x1F) | ((column & 0x7FF) << 5) | ((value & 0xFF) << 16) | (int(uncorrectable) << 24) | ((tag & 0x7F) << 25)


def fail_entry(column, context, tag):
    return ((column & 0x7FF) << 5) | ((context & 0x3F) << 16) | ((tag & 0x7F) << 25)


def page_user(page, tag):
    return (page & 0x1F) | ((tag & 0x7F) << 5)


@dataclass
class PageBeat:
    data: int
    user: int
    last: bool


@dataclass
class SegmentResult:
    """What one segment gives at the ports, and the events it adds to the registers."""
    tag: int = 0
    n: int = 0
    parity: int = 0
    mask: int = 0
    beats: int = 0
    failed: bool = False
    cause: int = 0
    records: list = field(default_factory=list)
    pages: list = field(default_factory=list)
    col_corrected: int = 0
    col_uncorrectable: int = 0
    sym_corrected: int = 0
    status: int = 0
    logged: list = field(default_factory=list)   # fail-log entries, column order

    @property
    def fail_word(self):
        return (self.tag | (self.cause << 8)) if self.failed else 0


def check_descriptor(desc, contexts):
    """First failed descriptor check, or 0."""
    if not 1 <= desc.parity <= 4:
        return BAD_DESCRIPTOR
    if desc.n < desc.parity + 1 or desc.n > MAX_PAGES:
        return BAD_DESCRIPTOR
    if desc.mask >> desc.n:
        return BAD_DESCRIPTOR
    if bin(desc.mask).count("1") > desc.parity:
        return TOO_MANY_ERASURES
    if not desc.new_stripe:
        if desc.context not in contexts:
            return CONTEXT_EMPTY
        if contexts[desc.context] != desc.mask:
            return MASK_MISMATCH
    return 0


def decode_segment(desc, pages, late_change=False):
    """Decode the columns of a framed segment. pages maps page index -> 2048 received bytes."""
    result = SegmentResult(tag=desc.tag, n=desc.n, parity=desc.parity, mask=desc.mask)
    erased = [p for p in range(desc.n) if (desc.mask >> p) & 1]
    rebuilt = {p: [0] * COLUMNS for p in erased}
    for column in range(COLUMNS):
        received = [pages[p][column] for p in range(desc.n)]
        outcome = decode_column(received, desc.n, desc.parity, desc.mask, late_change)
        if outcome.uncorrectable:
            result.records.append(record_word(0, column, 0, 1, desc.tag))
            result.col_uncorrectable += 1
            if outcome.logged:
                result.logged.append(fail_entry(column, desc.context, desc.tag))
            continue
        for page, value in outcome.corrections:
            result.records.append(record_word(page, column, value, 0, desc.tag))
        if outcome.corrections:
            result.col_corrected += 1
            result.sym_corrected += len(outcome.corrections)
        for page, value in outcome.rebuilt.items():
            rebuilt[page][column] = value
    for page in erased:
        for beat in range(PAGE_BEATS):
            data = 0
            for i in range(8):
                data |= rebuilt[page][8 * beat + i] << (8 * i)
            result.pages.append(PageBeat(data, page_user(page, desc.tag), beat == PAGE_BEATS - 1))
    result.status = 1 << IRQ_SEGMENT_DONE
    if result.col_uncorrectable:
        result.status |= 1 << IRQ_UNCORRECTABLE
    return result


class Block:
    """The block as seen at its ports: contexts, counters and interrupt status.

    late_change selects the revision with the root count and the fail log; the default is the frozen design.
    """

    def __init__(self, lanes=2, late_change=False):
        self.lanes = lanes
        self.late_change = late_change
        self.irq_enable = 0
        self.reset_core()

    # resets and commands

    def reset_core(self):
        self.contexts = {}
        self.seg_done = 0
        self.seg_failed = 0
        self.col_corrected = 0
        self.col_uncorrectable = 0
        self.sym_corrected = 0
        self.last_fail = 0
        self.irq_status = 0
        self.pending = []
        self.empty_log()

    def reset_cfg(self):
        self.irq_enable = 0

    def clear_counters(self):
        self.seg_done = 0
        self.seg_failed = 0
        self.col_corrected = 0
        self.col_uncorrectable = 0
        self.sym_corrected = 0
        self.last_fail = 0

    def clear_status(self, bits):
        self.irq_status &= ~bits & 0x7

    # fail log: the entries held, oldest first, and the 8-bit count of columns dropped while it was full

    def empty_log(self):
        self.fail_log = []
        self.fail_dropped = 0

    def log_columns(self, entries, release=0):
        """A release and the entries logged in one cycle, in lane order. The release acts first."""
        del self.fail_log[:release]
        for entry in entries:
            if len(self.fail_log) < FAIL_ENTRIES:
                self.fail_log.append(entry)
            else:
                self.fail_dropped = (self.fail_dropped + 1) & 0xFF

    @property
    def fail_status(self):
        return len(self.fail_log) | (self.fail_dropped << 8)

    def fail_entry(self, index):
        return self.fail_log[index] if index < len(self.fail_log) else 0

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # registers

    def read(self, address):
        address &= 0xFFC
        if self.late_change and REG_FAIL_STATUS <= address < FAIL_WINDOW_END:
            if address == REG_FAIL_STATUS:
                return self.fail_status
            if address >= REG_FAIL_ENTRY:
                return self.fail_entry((address - REG_FAIL_ENTRY) // 4)
            return 0
        values = {
            REG_ID: ID_LATE_CHANGE if self.late_change else ID_VALUE,
            REG_PARAM: self.lanes,
            REG_IRQ_ENABLE: self.irq_enable,
            REG_IRQ_STATUS: self.irq_status,
            REG_SEG_DONE: self.seg_done,
            REG_SEG_FAILED: self.seg_failed,
            REG_COL_CORRECTED: self.col_corrected,
            REG_COL_UNCORRECTABLE: self.col_uncorrectable,
            REG_SYM_CORRECTED: self.sym_corrected,
            REG_LAST_FAIL: self.last_fail,
        }
        return values.get(address, 0)

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        byte_mask = 0
        for i in range(4):
            if (strobe >> i) & 1:
                byte_mask |= 0xFF << (8 * i)
        if address == REG_IRQ_ENABLE:
            self.irq_enable = ((self.irq_enable & ~byte_mask) | (data & byte_mask)) & 0x7
        elif address == REG_IRQ_STATUS:
            self.clear_status(data & byte_mask)
        elif address == REG_COMMAND and data & byte_mask & 1:
            self.clear_counters()
        elif address == REG_FAIL_RELEASE and self.late_change and strobe & 1:
            self.log_columns([], release=data & 0x1F)

    # stream

    def _account(self, result):
        if result.failed:
            self.seg_failed = (self.seg_failed + 1) & MASK32
            self.last_fail = result.fail_word
        else:
            self.seg_done = (self.seg_done + 1) & MASK32
            self.col_corrected = (self.col_corrected + result.col_corrected) & MASK32
            self.col_uncorrectable = (self.col_uncorrectable + result.col_uncorrectable) & MASK32
            self.sym_corrected = (self.sym_corrected + result.sym_corrected) & MASK32
            self.log_columns(result.logged)
        self.irq_status |= result.status

    def segment(self, beats):
        """Take the beats of one segment, from its descriptor up to and including its tlast beat."""
        desc = Descriptor.unpack(beats[0].data)
        cause = check_descriptor(desc, self.contexts)
        if desc.new_stripe and cause not in (BAD_DESCRIPTOR, TOO_MANY_ERASURES):
            self.contexts[desc.context] = desc.mask

        # framing checks
        pages = {}
        total = desc.n * BEATS_PER_PAGE
        current = None
        if not cause and beats[0].last:
            cause = EARLY_TLAST
        for index, beat in enumerate(beats[1:]):
            if cause:
                break
            slot, offset = divmod(index, BEATS_PER_PAGE)
            if beat.last and index != total - 1:
                cause = EARLY_TLAST
            elif not beat.last and index == total - 1:
                cause = LATE_TLAST
            elif offset == 0:
                if beat.user in pages:
                    cause = REPEATED_PAGE
                elif beat.user >= desc.n:
                    cause = PAGE_RANGE
                else:
                    current = beat.user
                    pages[current] = [0] * COLUMNS
            elif beat.user != current:
                cause = PAGE_SWITCH
            if not cause:
                for k in range(16):
                    pages[current][16 * offset + k] = (beat.data >> (8 * k)) & 0xFF

        if cause:
            result = SegmentResult(tag=desc.tag, n=desc.n, parity=desc.parity, mask=desc.mask,
                                   failed=True, cause=cause)
            result.records.append(record_word(0, 0, cause, 1, desc.tag))
            result.status = 1 << IRQ_SEGMENT_FAILED
        else:
            result = decode_segment(desc, pages, self.late_change)
        result.beats = len(beats)
        self._account(result)
        return result

    def stream(self, beats):
        """Split a beat list at tlast and take each segment. A trailing segment without tlast is left pending."""
        results = []
        start = 0
        for index, beat in enumerate(beats):
            if beat.last:
                results.append(self.segment(beats[start:index + 1]))
                start = index + 1
        self.pending = beats[start:]
        return results
