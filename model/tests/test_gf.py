import random

from rsd_model import gf


def test_alpha_has_order_255():
    seen = {gf.alpha_power(k) for k in range(255)}
    assert len(seen) == 255
    assert gf.alpha_power(255) == 1
    assert gf.alpha_power(8) == 0x1D


def test_mul_matches_shift_and_add():
    rng = random.Random(3)
    for _ in range(2000):
        a = rng.randrange(256)
        b = rng.randrange(256)
        product = 0
        shifted = a
        for bit in range(8):
            if (b >> bit) & 1:
                product ^= shifted
            shifted <<= 1
            if shifted & 0x100:
                shifted ^= gf.POLYNOMIAL
        assert gf.mul(a, b) == product


def test_division_inverts_multiplication():
    for a in range(256):
        for b in range(1, 256):
            assert gf.div(gf.mul(a, b), b) == a


def test_polynomial_evaluation_and_derivative():
    p = [3, 7, 0, 9]
    x = 0x53
    assert gf.poly_eval(p, x) == 3 ^ gf.mul(7, x) ^ gf.mul(9, gf.mul(x, gf.mul(x, x)))
    assert gf.poly_derivative(p) == [7, 0, 9]


def test_solve():
    rng = random.Random(5)
    matrix = [[gf.alpha_power((row + 1) * page) for page in (1, 4, 9)] for row in range(3)]
    x = [rng.randrange(256) for _ in range(3)]
    rhs = [0, 0, 0]
    for row in range(3):
        for col in range(3):
            rhs[row] ^= gf.mul(matrix[row][col], x[col])
    assert gf.solve(matrix, rhs) == x
