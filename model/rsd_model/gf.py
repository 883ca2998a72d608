"""GF(2^8) with polynomial 0x11D and alpha = 0x02."""

POLYNOMIAL = 0x11D
ALPHA = 0x02

EXP = [0] * 512
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLYNOMIAL
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + 255]


def inv(a):
    return div(1, a)


def alpha_power(k):
    """alpha^k for any integer k, negative included."""
    return EXP[k % 255]


# polynomials are lists of coefficients, index = degree

def poly_trim(p):
    p = list(p)
    while len(p) > 1 and p[-1] == 0:
        p.pop()
    return p


def poly_add(a, b):
    length = max(len(a), len(b))
    return [(a[i] if i < len(a) else 0) ^ (b[i] if i < len(b) else 0) for i in range(length)]


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x == 0:
            continue
        for j, y in enumerate(b):
            product[i + j] ^= mul(x, y)
    return product


def poly_mod_x(p, k):
    """p mod x^k, kept at exactly k coefficients."""
    return [(p[i] if i < len(p) else 0) for i in range(k)]


def poly_eval(p, x):
    result = 0
    for coefficient in reversed(p):
        result = mul(result, x) ^ coefficient
    return result


def poly_derivative(p):
    """Formal derivative: only odd-degree terms survive in characteristic 2."""
    return [p[i] if i % 2 == 1 else 0 for i in range(1, len(p))] or [0]


def poly_degree(p):
    for i in range(len(p) - 1, -1, -1):
        if p[i]:
            return i
    return -1


def solve(matrix, rhs):
    """Solve matrix * x = rhs over GF(2^8) by Gaussian elimination."""
    size = len(rhs)
    rows = [list(matrix[i]) + [rhs[i]] for i in range(size)]
    for column in range(size):
        pivot = next((r for r in range(column, size) if rows[r][column]), None)
        if pivot is None:
            raise ValueError("singular matrix")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inv(rows[column][column])
        rows[column] = [mul(v, scale) for v in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [v ^ mul(factor, w) for v, w in zip(rows[r], rows[column])]
    return [rows[i][size] for i in range(size)]
