"""Errors-and-erasures decode of one byte column."""

from dataclasses import dataclass, field

from . import gf

SYNDROMES = 4


@dataclass
class ColumnResult:
    uncorrectable: bool = False
    corrections: list = field(default_factory=list)   # (page, value), ascending page
    rebuilt: dict = field(default_factory=dict)       # erased page -> byte
    syndromes: list = field(default_factory=list)
    forney: list = field(default_factory=list)
    sigma: list = field(default_factory=list)
    length: int = 0
    psi: list = field(default_factory=list)
    omega: list = field(default_factory=list)
    roots: list = field(default_factory=list)
    logged: bool = False                              # late change: 2L <= N with fewer roots than L + f


def erased_pages(mask):
    return [p for p in range(32) if (mask >> p) & 1]


def syndromes(received):
    """S_1..S_4 of a column given as a list of bytes indexed by page."""
    result = []
    for j in range(1, SYNDROMES + 1):
        total = 0
        for page, byte in enumerate(received):
            total ^= gf.mul(byte, gf.alpha_power(j * page))
        result.append(total)
    return result


def erasure_locator(mask):
    """Lambda(x) = product over erased p of (1 + alpha^p x), padded to five coefficients."""
    locator = [1]
    for page in erased_pages(mask):
        locator = gf.poly_mul(locator, [1, gf.alpha_power(page)])
    return locator + [0] * (SYNDROMES + 1 - len(locator))


def forney_syndromes(synd, locator, erasures, parity):
    """Xi_j = T_(f+j-1), j = 1..P-f, with T = S Lambda mod x^4."""
    product = gf.poly_mod_x(gf.poly_mul(synd, locator), SYNDROMES)
    return [product[erasures + j - 1] for j in range(1, parity - erasures + 1)]


def berlekamp_massey(sequence):
    """Textbook Berlekamp-Massey. Returns (sigma, L) with sigma padded to len(sequence) + 1."""
    size = len(sequence) + 1
    current = [1] + [0] * (size - 1)
    previous = [1] + [0] * (size - 1)
    length = 0
    shift = 1
    last_discrepancy = 1
    for k, value in enumerate(sequence):
        discrepancy = value
        for i in range(1, length + 1):
            discrepancy ^= gf.mul(current[i], sequence[k - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf.div(discrepancy, last_discrepancy)
        updated = list(current)
        for i in range(size - shift):
            updated[i + shift] ^= gf.mul(scale, previous[i])
        if 2 * length <= k:
            previous = current
            length = k + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        current = updated
    return current, length


def decode_column(received, n, parity, mask, late_change=False):
    """Decode one column. received holds n bytes indexed by page; erased pages are taken as zero.

    With late_change, a column with 2L <= N but fewer distinct roots below n than L + f is uncorrectable and marked
    logged (specification, section Late change). That takes in sigma_L = 0 and repeated roots.
    """
    result = ColumnResult()
    erased = erased_pages(mask)
    word = [0 if (mask >> page) & 1 else received[page] for page in range(n)]

    synd = syndromes(word)
    locator = erasure_locator(mask)
    xi = forney_syndromes(synd, locator, len(erased), parity)
    sigma, length = berlekamp_massey(xi)
    result.syndromes = synd
    result.forney = xi
    result.sigma = sigma
    result.length = length

    # locator checks; with the late change sigma_L = 0 is left to the root count
    if 2 * length > len(xi) or (sigma[length] == 0 and not late_change):
        result.uncorrectable = True
        return result

    psi = gf.poly_mul(sigma, locator)
    omega = gf.poly_mod_x(gf.poly_mul(synd, psi), parity)
    derivative = gf.poly_derivative(psi)
    result.psi = psi
    result.omega = omega

    # Root count against L + f. A repeated root or sigma_L = 0 leaves fewer distinct roots than L + f, so this also
    # takes every column whose Psi' vanishes at a root.
    if late_change:
        result.roots = [page for page in range(n) if gf.poly_eval(psi, gf.alpha_power(-page)) == 0]
        if len(result.roots) < length + len(erased):
            result.uncorrectable = True
            result.logged = True
            return result
        result.roots = []

    # root search below n, then values
    for page in range(n):
        point = gf.alpha_power(-page)
        if gf.poly_eval(psi, point) != 0:
            continue
        result.roots.append(page)
        slope = gf.poly_eval(derivative, point)
        if slope == 0:
            result.uncorrectable = True
            result.corrections = []
            result.rebuilt = {}
            return result
        value = gf.div(gf.poly_eval(omega, point), slope)
        if page in erased:
            result.rebuilt[page] = value
        else:
            result.corrections.append((page, value))

    for page in erased:
        result.rebuilt.setdefault(page, 0)
    return result


def parity_matrix(parity, positions):
    """Inverse of the Vandermonde block that maps parity bytes to S_1..S_P."""
    size = len(positions)
    columns = []
    for j in range(size):
        unit = [1 if i == j else 0 for i in range(size)]
        block = [[gf.alpha_power((row + 1) * positions[col]) for col in range(size)] for row in range(parity)]
        columns.append(gf.solve(block, unit))
    return [[columns[j][i] for j in range(size)] for i in range(size)]


_MATRICES = {}


def encode(data, parity, positions=None):
    """Fill the parity positions of a column so that S_1..S_P vanish.

    data holds n bytes indexed by page; the bytes at the parity positions are ignored. The default
    parity positions are pages n-P..n-1.
    """
    n = len(data)
    if positions is None:
        positions = list(range(n - parity, n))
    key = (parity, tuple(positions))
    if key not in _MATRICES:
        _MATRICES[key] = parity_matrix(parity, positions)
    matrix = _MATRICES[key]
    word = list(data)
    for page in positions:
        word[page] = 0
    target = syndromes(word)[:parity]
    solution = [0] * parity
    for i in range(parity):
        total = 0
        for j in range(parity):
            total ^= gf.mul(matrix[i][j], target[j])
        solution[i] = total
    for page, byte in zip(positions, solution):
        word[page] = byte
    return word


def errors_for_syndromes(target, pages):
    """Error values at the given pages (len(target) of them) whose syndromes S_1.. equal target."""
    block = [[gf.alpha_power((row + 1) * page) for page in pages] for row in range(len(target))]
    return gf.solve(block, list(target))
