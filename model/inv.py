# ------------------------------------------------------------------
# inv.py - fixed-point reference of the inversion engine
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------

PILOT_BITS   = 20     # stored pilot sums, I and Q
WORD_BITS    = 24     # register file words, I and Q
FRAC_A       = 17     # normalized pilot matrix A
FRAC_G       = 19     # Gram entries and rows not yet pivoted (left half)
FRAC_L       = 16     # pivoted rows, left half
FRAC_X       = 17     # right half, all rows
RECIP_BITS   = 45     # reciprocal R = floor((2^45 - 1) / pivot mantissa)
GRAM_SHIFT   = 2 * FRAC_A - FRAC_G
LAMBDA_FRAC  = 16     # lambda register, unsigned, units of |H|^2
LAMBDA_RESET = 0x0040
LAMBDA_MAX   = (1 << 22) - 1
COEF_BITS    = 14
COEF_FRAC    = 11


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top, True
    if value < -top - 1:
        return -top - 1, True
    return value, False


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# ------------------------------------------------------------------
# Normalization
# ------------------------------------------------------------------

def exponent(S):
    """Common exponent e, so that S >> e fits FRAC_A + 1 bits."""
    magnitude = 0
    for row in S:
        for re, im in row:
            for x in (re, im):
                magnitude |= x ^ (x >> (PILOT_BITS - 1))
    return magnitude.bit_length() - FRAC_A


def normalize(x, e):
    return x >> e if e > 0 else x << -e


def lambda_gram(lam, d):
    """Lambda in Gram units (FRAC_G), for d = log2n - shift - e."""
    t = 2 * d + 2
    value = lam << t if t >= 0 else lam >> -t
    return min(value, LAMBDA_MAX)


# ------------------------------------------------------------------
# Pivot reciprocal
# ------------------------------------------------------------------

def reciprocal(pivot):
    """Return (R, z, bad): pivot << z has bit 22 set, R its reciprocal."""
    bad = pivot <= 0
    if bad:
        pivot = 1
    z = 22 - (pivot.bit_length() - 1)
    mantissa = pivot << z
    return ((1 << RECIP_BITS) - 1) // mantissa, z, bad


# ------------------------------------------------------------------
# Inversion of one sub-band
# ------------------------------------------------------------------

def gram_order():
    return [(p, q) for p in range(4) for q in range(p, 4)]


def elimination_order(m):
    """Operations of pivot step m: (row, column) pairs, pivot row first."""
    columns = range(m + 1, 8)
    order = [(m, c) for c in columns]
    for offset in (1, 2, 3):
        i = (m + offset) % 4
        order += [(i, c) for c in columns]
    return order


def invert_subband(S, log2n, shift, lam):
    """Bit-exact inversion of one sub-band.

    S[r][p] holds the 20-bit pilot sums (I, Q) of device port r and probe
    p. Returns C[i][j] as 14-bit (I, Q) pairs with COEF_FRAC fractional
    bits and a flag that is set when any value saturated.
    """
    sat = False
    e = exponent(S)
    d = log2n - shift - e

    # right half holds A^H
    M = [[(0, 0)] * 8 for _ in range(4)]
    for r in range(4):
        for p in range(4):
            re, im = S[r][p]
            M[p][4 + r] = (normalize(re, e), -normalize(im, e))

    # Gram matrix with lambda on the diagonal
    lam_g = lambda_gram(lam, d)
    for p, q in gram_order():
        acc_re = (1 << (GRAM_SHIFT - 1)) + ((lam_g << GRAM_SHIFT) if p == q else 0)
        acc_im = 1 << (GRAM_SHIFT - 1)
        for r in range(4):
            ar, ai = M[p][4 + r]
            br, bi = M[q][4 + r]
            acc_re += ar * br + ai * bi
            acc_im += ai * br - ar * bi
        g_re = acc_re >> GRAM_SHIFT
        g_im = acc_im >> GRAM_SHIFT
        M[p][q] = (g_re, g_im)
        if p != q:
            M[q][p] = (g_re, -g_im)

    # Gauss-Jordan elimination
    for m in range(4):
        R, z, bad = reciprocal(M[m][m][0])
        sat |= bad
        for i, c in elimination_order(m):
            if i == m:
                s = RECIP_BITS - z - (FRAC_L if c < 4 else FRAC_G)
                vr, vi = M[m][c]
                out_re, sat_re = saturate(round_shift(vr * R, s), WORD_BITS)
                out_im, sat_im = saturate(round_shift(vi * R, s), WORD_BITS)
            else:
                s = FRAC_G if (i > m and c >= 4) else FRAC_L
                fr, fi = M[i][m]
                vr, vi = M[m][c]
                ar, ai = M[i][c]
                out_re, sat_re = saturate(ar - round_shift(fr * vr - fi * vi, s), WORD_BITS)
                out_im, sat_im = saturate(ai - round_shift(fr * vi + fi * vr, s), WORD_BITS)
            M[i][c] = (out_re, out_im)
            sat |= sat_re or sat_im

    # format: undo e, k, 4096 and (1 + j)
    u = d + COEF_FRAC - 1 - FRAC_X
    C = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            xr, xi = M[i][4 + j]
            values = []
            for t in (xr - xi, xr + xi):
                t = t << u if u >= 0 else round_shift(t, -u)
                t, flag = saturate(t, COEF_BITS)
                sat |= flag
                values.append(t)
            C[i][j] = tuple(values)
    return C, sat


# ------------------------------------------------------------------
# Float reference
# ------------------------------------------------------------------

def chamber(S, log2n, shift):
    """Chamber matrix H[r][p] that the pilot sums S stand for."""
    k = 16.0 * (1 << log2n) / (1 << shift)
    unit = k * (1 + 1j) * 4096.0
    return [[complex(re, im) / unit for re, im in row] for row in S]


def solve(G, B):
    """Gauss-Jordan solution of G X = B for complex nested lists."""
    n = len(G)
    M = [list(G[i]) + list(B[i]) for i in range(n)]
    for m in range(n):
        pivot = M[m][m]
        M[m] = [x / pivot for x in M[m]]
        for i in range(n):
            if i != m:
                f = M[i][m]
                M[i] = [a - f * b for a, b in zip(M[i], M[m])]
    return [row[n:] for row in M]


def invert_float(H, lam_value):
    """C = (H^H H + lambda I)^-1 H^H for H[r][p] and lambda in |H|^2."""
    HH = [[H[r][p].conjugate() for r in range(4)] for p in range(4)]
    G = [[sum(HH[p][r] * H[r][q] for r in range(4)) + (lam_value if p == q else 0)
          for q in range(4)] for p in range(4)]
    return solve(G, HH)


def lambda_value(lam):
    return lam / (1 << LAMBDA_FRAC)


def coefficient_value(C):
    scale = 1 << COEF_FRAC
    return [[complex(re, im) / scale for re, im in row] for row in C]
