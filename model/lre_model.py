#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lre_model.py : bit-exact reference model of Nichel-LRE
# ----------------------------------------------------------------------------
"""Bit-exact model of the specification, sections 3 to 8.

Bordered units are numpy integer arrays of shape (L, L), the source ``src``
(S) and the post-CDEF samples ``dgd`` (X). Planes are 0 (Y), 1 (Cb), 2 (Cr).

    python3 model/lre_model.py --pause-table    print table 4.1
    python3 model/lre_model.py --self-test      run the internal checks

From Python::

    import lre_model as m
    beats = m.record(src, dgd, plane, unit_no)       # 19 (last, data64)
    hz, vt, flags = m.wiener(*m.corr_sums(src, dgd, plane), plane, trace=[])
    records, errors = m.stream(stream_beats)         # (first, plane, data80)

Every value is an exact integer. A value that leaves a width stated by the
specification raises ``BoundError``.
"""

import argparse
import os
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and constants
# ----------------------------------------------------------------------------

SIZES = {
    # plane class: N, L, W, h, n
    "luma":   (64, 70, 7, 3, 3),
    "chroma": (32, 38, 5, 2, 2),
}

DEFAULT_TAPS = {
    "luma":   [3, -7, 15, 106, 15, -7, 3],
    "chroma": [-7, 15, 112, 15, -7],
}

TAP_RANGES = {
    "luma":   [(-5, 10), (-23, 8), (-17, 46)],
    "chroma": [(-23, 8), (-17, 46)],
}

# set: r0, r1, s0, s1
SGR_SETS = [
    (2, 1, 140, 3236), (2, 1, 112, 2158), (2, 1, 93, 1618), (2, 1, 80, 1438),
    (2, 1, 70, 1295),  (2, 1, 58, 1177),  (2, 1, 47, 1079), (2, 1, 37, 996),
    (2, 1, 30, 925),   (2, 1, 25, 863),   (0, 1, 0, 2589),  (0, 1, 0, 1618),
    (0, 1, 0, 1177),   (0, 1, 0, 925),    (2, 0, 56, 0),    (2, 0, 22, 0),
]

BOX_INV = {2: 164, 1: 455}

LUMA_PAUSES = (0, 10, 20, 30, 40)
LANES = 24
BANKS = 12
BANK_WORDS = 64
RECORD_MARKER = 0b101101
UNIT_NO_WRAP = 1 << 14
ERR_COUNT_MAX = 255

SPEC_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "specification.rst")


class BoundError(ValueError):
    pass


def plane_class(plane):
    if plane == 0:
        return "luma"
    if plane in (1, 2):
        return "chroma"
    raise ValueError("illegal plane code %r" % (plane,))


def sizes(plane):
    return SIZES[plane_class(plane)]


def unit_beats(plane):
    L = sizes(plane)[1]
    return L * L // 4


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def bitlen(m):
    if m < 0:
        raise ValueError("bitlen of a negative value")
    return int(m).bit_length()


def sat(v, w):
    lo = -(1 << (w - 1))
    hi = (1 << (w - 1)) - 1
    return max(lo, min(hi, v))


def clamp(v, lo, hi):
    return max(lo, min(hi, v))


def check_signed(v, w, what):
    if not -(1 << (w - 1)) <= v < (1 << (w - 1)):
        raise BoundError("%s = %d does not fit %d-bit two's complement" % (what, v, w))
    return v


def to_unsigned(v, w):
    return v & ((1 << w) - 1)


def to_signed(v, w):
    v &= (1 << w) - 1
    return v - (1 << w) if v >> (w - 1) else v


def div(num, den):
    check_signed(num, 48, "divider numerator")
    check_signed(den, 32, "divider divisor")
    if den == 0:
        return ((1 << 31) - 1 if num >= 0 else -(1 << 31)), 1
    q = abs(num) // abs(den)
    if (num < 0) != (den < 0):
        q = -q
    return sat(q, 32), 0


def _unit_arrays(src, dgd, plane):
    L = sizes(plane)[1]
    S = np.asarray(src, dtype=np.int64)
    X = np.asarray(dgd, dtype=np.int64)
    for a, name in ((S, "src"), (X, "dgd")):
        if a.shape != (L, L):
            raise ValueError("%s has shape %s, expected (%d, %d)" % (name, a.shape, L, L))
        if a.min() < 0 or a.max() > 1023:
            raise ValueError("%s holds values outside 0 .. 1023" % name)
    return S, X


# ----------------------------------------------------------------------------
# Means (section 3.2)
# ----------------------------------------------------------------------------

def means(src, dgd, plane):
    S, X = _unit_arrays(src, dgd, plane)
    N, L = sizes(plane)[:2]
    shift = (N * N).bit_length() - 1
    mean_x = (int(X[3:L - 3, 3:L - 3].sum()) + N * N // 2) >> shift
    mean_s = (int(S[3:L - 3, 3:L - 3].sum()) + N * N // 2) >> shift
    return mean_x, mean_s


# ----------------------------------------------------------------------------
# Lane schedule (sections 4.2 and 4.4)
# ----------------------------------------------------------------------------

def luma_entries():
    entries = []
    for t in range(49):
        if t in LUMA_PAUSES:
            entries.append(("pause", t))
        entries.append(("rotate", t))
    return entries


def pause_table():
    """Rows (g, entry, modes) with modes a list of 'S', 'C', '-' for lanes 1..24."""
    entries = luma_entries()
    squared = set()
    crossed = set()
    rows = []
    for g in LUMA_PAUSES:
        modes = []
        for k in range(1, LANES + 1):
            m = (g + k) % 49
            if m not in squared:
                squared.add(m)
                modes.append("S")
            elif m not in crossed:
                crossed.add(m)
                modes.append("C")
            else:
                modes.append("-")
        rows.append((g, entries.index(("pause", g)), modes))
    return rows


def pause_table_text():
    rule = "==== ===== " + "=" * 60
    lines = [rule, "g    entry lanes 1 .. 24", rule]
    for g, entry, modes in pause_table():
        lines.append("%-4d %-5d %s" % (g, entry, " ".join(modes)))
    lines.append(rule)
    return lines


def lane_map(plane):
    """slots[e][k-1] = ('xx', a, b) | ('xs', m) | ('idle',) for every entry e and lane k."""
    if plane_class(plane) == "chroma":
        slots = []
        for t in range(25):
            row = []
            for k in range(1, LANES + 1):
                if k <= 12:
                    row.append(("xx", t, (t + k) % 25))
                elif k == 13:
                    m = (t + 13) % 25
                    row.append(("xx", m, m))
                elif k == 14:
                    row.append(("xs", (t + 14) % 25))
                else:
                    row.append(("idle",))
            slots.append(row)
        return slots

    pauses = {g: modes for g, _, modes in pause_table()}
    slots = []
    for kind, t in luma_entries():
        row = []
        for k in range(1, LANES + 1):
            if kind == "rotate":
                row.append(("xx", t, (t + k) % 49))
                continue
            m = (t + k) % 49
            mode = pauses[t][k - 1]
            if mode == "S":
                row.append(("xx", m, m))
            elif mode == "C":
                row.append(("xs", m))
            else:
                row.append(("idle",))
        slots.append(row)
    return slots


def rotate_entry(plane, t):
    if plane_class(plane) == "chroma":
        return t
    return luma_entries().index(("rotate", t))


def bank_slot(lane, entry):
    """(bank, word, upper) holding acc(lane, entry)."""
    return (lane - 1) >> 1, entry, lane % 2 == 0


# ----------------------------------------------------------------------------
# Correlation sums and bank image (sections 4.1 and 4.3)
# ----------------------------------------------------------------------------

def windows(src, dgd, plane):
    """Window matrix (positions x W*W) and s vector, both mean-removed, int64."""
    S, X = _unit_arrays(src, dgd, plane)
    N, L, W, h, _ = sizes(plane)
    mean_x, mean_s = means(S, X, plane)
    rows = []
    svec = []
    for p in range(N // 2):
        for q in range(N // 2):
            R = 3 + 2 * p
            C = 3 + 2 * q
            rows.append((X[R - h:R - h + W, C - h:C - h + W] - mean_x).reshape(-1))
            svec.append(S[R, C] - mean_s)
    return np.array(rows, dtype=np.int64), np.array(svec, dtype=np.int64)


def corr_sums(src, dgd, plane):
    """Direct H (full symmetric Q x Q list) and M (list of Q), Python ints."""
    xw, s = windows(src, dgd, plane)
    # Products stay below 2**20 and there are at most 1,024 of them, so int64 is exact.
    Hm = xw.T @ xw
    Mv = xw.T @ s
    Q = xw.shape[1]
    H = [[int(Hm[a, b]) for b in range(Q)] for a in range(Q)]
    M = [int(Mv[a]) for a in range(Q)]
    for a in range(Q):
        check_signed(M[a], 32, "M[%d]" % a)
        for b in range(Q):
            check_signed(H[a][b], 32, "H[%d][%d]" % (a, b))
    return H, M


def bank_image(src, dgd, plane):
    """12 banks x 64 words of 64 bits after the last position of the unit."""
    xw, s = windows(src, dgd, plane)
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    for e, row in enumerate(lane_map(plane)):
        for k, slot in enumerate(row, start=1):
            if slot[0] == "xx":
                acc = int(np.dot(xw[:, slot[1]], xw[:, slot[2]]))
            elif slot[0] == "xs":
                acc = int(np.dot(xw[:, slot[1]], s))
            else:
                acc = 0
            check_signed(acc, 32, "acc(%d, %d)" % (k, e))
            bank, word, upper = bank_slot(k, e)
            banks[bank][word] |= to_unsigned(acc, 32) << (32 if upper else 0)
    return banks


def bank_read(banks, lane, entry):
    bank, word, upper = bank_slot(lane, entry)
    return to_signed(banks[bank][word] >> (32 if upper else 0), 32)


def bank_sums(banks, plane):
    """H and M found in a bank image by the lookup of section 4.3."""
    W = sizes(plane)[2]
    Q = W * W
    K = (Q - 1) // 2
    chroma = plane_class(plane) == "chroma"
    square_slot = {}
    cross_slot = {}
    if not chroma:
        for g, entry, modes in pause_table():
            for k, mode in enumerate(modes, start=1):
                m = (g + k) % 49
                if mode == "S":
                    square_slot[m] = (k, entry)
                elif mode == "C":
                    cross_slot[m] = (k, entry)

    H = [[0] * Q for _ in range(Q)]
    M = [0] * Q
    for a in range(Q):
        for b in range(a, Q):
            if a != b:
                d = (b - a) % Q
                if d <= K:
                    v = bank_read(banks, d, rotate_entry(plane, a))
                else:
                    v = bank_read(banks, Q - d, rotate_entry(plane, b))
            elif chroma:
                v = bank_read(banks, 13, (a - 13) % 25)
            else:
                v = bank_read(banks, *square_slot[a])
            H[a][b] = v
            H[b][a] = v
        if chroma:
            M[a] = bank_read(banks, 14, (a - 14) % 25)
        else:
            M[a] = bank_read(banks, *cross_slot[a])
    return H, M


# ----------------------------------------------------------------------------
# Wiener solver (section 5)
# ----------------------------------------------------------------------------

def full_taps(u, plane):
    c = 128 - 2 * sum(u)
    return list(u) + [c] + list(reversed(u))


def _wiener_step(H, M, plane, horizontal, t):
    W, h, n = sizes(plane)[2:]
    ranges = TAP_RANGES[plane_class(plane)]
    if horizontal:
        def md(i, j):
            return M[i * W + j]

        def hd(i1, j1, i2, j2):
            return H[i1 * W + j1][i2 * W + j2]
    else:
        def md(i, j):
            return M[j * W + i]

        def hd(i1, j1, i2, j2):
            return H[j1 * W + i1][j2 * W + i2]

    # Contraction
    A = [sum(t[i] * md(i, j) for i in range(W)) for j in range(W)]
    B = [[sum(t[i1] * t[i2] * hd(i1, j1, i2, j2) for i1 in range(W) for i2 in range(W))
          for j2 in range(W)] for j1 in range(W)]
    for j in range(W):
        check_signed(A[j], 64, "A[%d]" % j)
        for j2 in range(W):
            check_signed(B[j][j2], 64, "B[%d][%d]" % (j, j2))

    # Folding
    groups = [(p, W - 1 - p) for p in range(h)] + [(h,)]
    Af = [sum(A[j] for j in groups[p]) for p in range(h + 1)]
    Bf = [[sum(B[j1][j2] for j1 in groups[p] for j2 in groups[q]) for q in range(h + 1)]
          for p in range(h + 1)]
    K = [[Bf[p][q] - 2 * Bf[p][h] - 2 * Bf[h][q] + 4 * Bf[h][h] for q in range(n)] for p in range(n)]
    r = [16384 * (Af[p] - 2 * Af[h]) - 128 * (Bf[p][h] - 2 * Bf[h][h]) for p in range(n)]
    for p in range(n):
        check_signed(r[p], 64, "r[%d]" % p)
        for q in range(n):
            check_signed(K[p][q], 64, "K[%d][%d]" % (p, q))
    info = {"A": A, "B": B, "K": [row[:] for row in K], "r": r[:]}

    # Normalization
    m = max([abs(v) for row in K for v in row] + [abs(v) for v in r])
    sh = max(0, bitlen(m) - 23)
    K = [[v >> sh for v in row] for row in K]
    r = [v >> sh for v in r]
    for p in range(n):
        check_signed(r[p], 24, "normalized r[%d]" % p)
        for q in range(n):
            check_signed(K[p][q], 24, "normalized K[%d][%d]" % (p, q))
    D = [K[p][p] for p in range(n)]
    info.update(sh=sh, Kn=[row[:] for row in K], rn=r[:], pivots=[], factors=[], u=None, singular=False)

    # Elimination
    for k in range(n):
        piv = K[k][k]
        info["pivots"].append(piv)
        if piv <= 0 or piv < (D[k] >> 10):
            info["singular"] = True
            return None, info
        for i in range(k + 1, n):
            f = sat(div(K[i][k] * 16384, piv)[0], 24)
            info["factors"].append(f)
            for j in range(k + 1, n):
                K[i][j] = sat(K[i][j] - ((f * K[k][j]) >> 14), 32)
            r[i] = sat(r[i] - ((f * r[k]) >> 14), 32)
    info["Ke"] = [row[:] for row in K]
    info["re"] = r[:]

    # Back substitution
    u = [0] * n
    nums = [0] * n
    for k in range(n - 1, -1, -1):
        num = r[k] - sum(K[k][j] * u[j] for j in range(k + 1, n))
        nums[k] = num
        lo, hi = ranges[k]
        u[k] = clamp(div(num, K[k][k])[0], lo, hi)
    info["nums"] = nums
    info["u"] = u
    return u, info


def wiener(H, M, plane, trace=None):
    """(hz_taps, vt_taps, flags); full taps of W values. trace, if a list, gets one dict per step."""
    hz = list(DEFAULT_TAPS[plane_class(plane)])
    vt = list(hz)
    flags = 0
    for rnd in range(1, 4):
        for bit, horizontal in ((2 * (rnd - 1), True), (2 * (rnd - 1) + 1, False)):
            u, info = _wiener_step(H, M, plane, horizontal, vt if horizontal else hz)
            if u is None:
                flags |= 1 << bit
            elif horizontal:
                hz = full_taps(u, plane)
            else:
                vt = full_taps(u, plane)
            if trace is not None:
                info.update(round=rnd, direction="horizontal" if horizontal else "vertical",
                            taps=list(hz if horizontal else vt))
                trace.append(info)
    return hz, vt, flags


# ----------------------------------------------------------------------------
# Self-guided pipe (section 6)
# ----------------------------------------------------------------------------

XTAB = np.array([1] + [(513 * z + 1) // (2 * z + 2) for z in range(1, 255)] + [256], dtype=np.int64)

W_3X3 = ((3, 4, 3), (4, 4, 4), (3, 4, 3))
W_ROW = (5, 6, 5)


def _box_terms(X, N, r, s):
    """A and B over y, x in -1 .. N, as (N+2) x (N+2) arrays indexed [y+1, x+1]."""
    size = N + 2
    total = np.zeros((size, size), dtype=np.int64)
    squares = np.zeros((size, size), dtype=np.int64)
    for dy in range(-r, r + 1):
        for dx in range(-r, r + 1):
            win = X[2 + dy:2 + dy + size, 2 + dx:2 + dx + size]
            total += win
            squares += win * win
    cnt = (2 * r + 1) ** 2
    a = (squares + 8) >> 4
    b = (total + 2) >> 2
    p = np.maximum(0, a * cnt - b * b)
    # p * s stays below 2**35 and (256 - A) * sum * inv below 2**31, far inside int64.
    z = (p * s + (1 << 19)) >> 20
    A = XTAB[np.minimum(z, 255)]
    B = ((256 - A) * total * BOX_INV[r] + 2048) >> 12
    return A, B


def _filter(X, N, A, B, r):
    """f for every interior sample. Radius 1 weights the 3x3 neighbourhood.
    Radius 2 reads only the box rows -1, 1, 3, ...: an even row takes the rows
    above and below and rounds by 9 bits, an odd row its own row and rounds by 8."""
    aw = np.zeros((N, N), dtype=np.int64)
    bw = np.zeros((N, N), dtype=np.int64)
    Xi = X[3:3 + N, 3:3 + N]
    if r == 1:
        for dy in range(3):
            for dx in range(3):
                w = W_3X3[dy][dx]
                aw += w * A[dy:dy + N, dx:dx + N]
                bw += w * B[dy:dy + N, dx:dx + N]
        flt = (aw * Xi + bw + 256) >> 9
        return flt - (Xi << 4)
    flt = np.zeros((N, N), dtype=np.int64)
    for dx in range(3):
        w = W_ROW[dx]
        aw[0::2] += w * (A[0:N:2, dx:dx + N] + A[2:N + 2:2, dx:dx + N])
        bw[0::2] += w * (B[0:N:2, dx:dx + N] + B[2:N + 2:2, dx:dx + N])
        aw[1::2] += w * A[2:N + 1:2, dx:dx + N]
        bw[1::2] += w * B[2:N + 1:2, dx:dx + N]
    flt[0::2] = (aw[0::2] * Xi[0::2] + bw[0::2] + 256) >> 9
    flt[1::2] = (aw[1::2] * Xi[1::2] + bw[1::2] + 128) >> 8
    return flt - (Xi << 4)


def sgr_filters(src, dgd, plane, set_no):
    """(f0, f1, d) as N x N int64 arrays."""
    S, X = _unit_arrays(src, dgd, plane)
    N = sizes(plane)[0]
    r0, r1, s0, s1 = SGR_SETS[set_no]
    zero = np.zeros((N, N), dtype=np.int64)
    f0 = _filter(X, N, *_box_terms(X, N, 2, s0), 2) if r0 else zero
    f1 = _filter(X, N, *_box_terms(X, N, 1, s1), 1) if r1 else zero
    d = (S[3:3 + N, 3:3 + N] - X[3:3 + N, 3:3 + N]) << 4
    return f0, f1, d


def sgr_pass(src, dgd, plane, set_no):
    """(H00, H01, H11, C0, C1, Q), 48-bit signed sums as Python ints."""
    f0, f1, d = sgr_filters(src, dgd, plane, set_no)
    # |f| and |d| stay below 2**15, so each product is below 2**30 and a sum of 4,096 below 2**42.
    sums = tuple(int(np.sum(a * b)) for a, b in ((f0, f0), (f0, f1), (f1, f1), (f0, d), (f1, d), (d, d)))
    for name, v in zip(("H00", "H01", "H11", "C0", "C1", "Q"), sums):
        check_signed(v, 48, name)
    return sums


def sgr_solve(sums, set_no):
    """(xq0, xq1, err, flag)."""
    H00, H01, H11, C0, C1, Q = sums
    m = max(abs(H00), abs(H01), abs(H11), abs(C0), abs(C1))
    sh = max(0, bitlen(m) - 15)
    h00, h01, h11, c0, c1 = (v >> sh for v in (H00, H01, H11, C0, C1))
    flag = 0
    if set_no <= 9:
        det = h00 * h11 - h01 * h01
        if det <= 0:
            xq0 = xq1 = 0
            flag = 1
        else:
            xq0 = div((h11 * c0 - h01 * c1) * 128, det)[0]
            xq1 = div((h00 * c1 - h01 * c0) * 128, det)[0]
    elif set_no <= 13:
        xq0 = 0
        if h11 <= 0:
            xq1 = 0
            flag = 1
        else:
            xq1 = div(c1 * 128, h11)[0]
    else:
        xq1 = 0
        if h00 <= 0:
            xq0 = 0
            flag = 1
        else:
            xq0 = div(c0 * 128, h00)[0]
    xq0 = clamp(xq0, -128, 127)
    xq1 = clamp(xq1, -128, 127)
    err = (16384 * Q - 256 * (xq0 * C0 + xq1 * C1)
           + xq0 * xq0 * H00 + 2 * xq0 * xq1 * H01 + xq1 * xq1 * H11) >> 22
    err = clamp(err, 0, (1 << 32) - 1)
    return xq0, xq1, err, flag


# ----------------------------------------------------------------------------
# Result record (section 7)
# ----------------------------------------------------------------------------

def _tap_word(taps, plane):
    if plane_class(plane) == "luma":
        fields = taps[0:4]
    else:
        fields = [0] + taps[0:3]
    word = 0
    for i, v in enumerate(fields):
        word |= to_unsigned(v, 16) << (16 * i)
    return word


def unit_results(src, dgd, plane):
    """Everything a record carries, as a dict."""
    mean_x, mean_s = means(src, dgd, plane)
    H, M = bank_sums(bank_image(src, dgd, plane), plane)
    hz, vt, wflags = wiener(H, M, plane)
    sets = [sgr_solve(sgr_pass(src, dgd, plane, k), k) for k in range(16)]
    return {"mean_x": mean_x, "mean_s": mean_s, "hz": hz, "vt": vt, "wflags": wflags, "sets": sets}


def record(src, dgd, plane, unit_no):
    res = unit_results(src, dgd, plane)
    sflags = 0
    for k, (_, _, _, flag) in enumerate(res["sets"]):
        sflags |= flag << k
    head = (plane
            | (unit_no % UNIT_NO_WRAP) << 2
            | res["wflags"] << 16
            | sflags << 22
            | res["mean_x"] << 38
            | res["mean_s"] << 48
            | RECORD_MARKER << 58)
    words = [head, _tap_word(res["hz"], plane), _tap_word(res["vt"], plane)]
    for xq0, xq1, err, _ in res["sets"]:
        words.append(to_unsigned(xq0, 16) | to_unsigned(xq1, 16) << 16 | err << 32)
    return [(int(i == len(words) - 1), w) for i, w in enumerate(words)]


def decode_record(beats):
    """Fields of a 19-beat record, for checks and debugging."""
    words = [w for _, w in beats]
    head = words[0]
    rec = {
        "plane": head & 3,
        "unit_no": (head >> 2) & 0x3FFF,
        "wflags": (head >> 16) & 0x3F,
        "sflags": (head >> 22) & 0xFFFF,
        "mean_x": (head >> 38) & 0x3FF,
        "mean_s": (head >> 48) & 0x3FF,
        "marker": head >> 58,
        "hz": [to_signed(words[1] >> (16 * i), 16) for i in range(4)],
        "vt": [to_signed(words[2] >> (16 * i), 16) for i in range(4)],
        "sets": [(to_signed(w, 16), to_signed(w >> 16, 16), w >> 32) for w in words[3:]],
        "last": [last for last, _ in beats],
    }
    return rec


# ----------------------------------------------------------------------------
# Sample stream and framing (sections 3.1 and 8.2)
# ----------------------------------------------------------------------------

def pack_unit(src, dgd, plane):
    """smp_data words (80 bits) of one unit, in order."""
    S, X = _unit_arrays(src, dgd, plane)
    pairs = ((S << 10) | X).reshape(-1)
    data = []
    for b in range(len(pairs) // 4):
        word = 0
        for i in range(4):
            word |= int(pairs[4 * b + i]) << (20 * i)
        data.append(word)
    return data


def unpack_unit(data, plane):
    L = sizes(plane)[1]
    pairs = []
    for word in data:
        for i in range(4):
            pairs.append((word >> (20 * i)) & 0xFFFFF)
    pairs = np.array(pairs, dtype=np.int64).reshape(L, L)
    return pairs >> 10, pairs & 0x3FF


def stream(beats):
    """Apply the framing rules to (first, plane, data80) beats.

    Returns (records, error_count); records is a list of 19-beat records in
    unit order, unit numbers counting from 0. A beat raises the error count by
    one at most, also when it both cuts a unit short and carries plane code 3.
    """
    records = []
    errors = 0
    unit_no = 0
    state = "drop"
    plane = 0
    data = []
    for first, beat_plane, word in beats:
        if first:
            error = state == "unit"
            if beat_plane == 3:
                error = True
                state = "drop"
            else:
                state = "unit"
                plane = beat_plane
                data = [word]
            if error:
                errors = min(ERR_COUNT_MAX, errors + 1)
        elif state == "unit":
            data.append(word)
        elif state == "after_unit":
            errors = min(ERR_COUNT_MAX, errors + 1)
            state = "drop"
        if state == "unit" and len(data) == unit_beats(plane):
            src, dgd = unpack_unit(data, plane)
            records.append(record(src, dgd, plane, unit_no))
            unit_no = (unit_no + 1) % UNIT_NO_WRAP
            state = "after_unit"
    return records, errors


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def spec_pause_table_lines(path=SPEC_PATH):
    with open(path) as f:
        text = f.read().splitlines()
    start = text.index("4.4 Luma pause table")
    rules = [i for i in range(start, len(text)) if text[i].startswith("==== =====")]
    if len(rules) < 3:
        raise ValueError("table 4.1 not found in %s" % path)
    return text[rules[0]:rules[2] + 1]


def parse_pause_table(lines):
    rows = []
    for line in lines[3:-1]:
        fields = line.split()
        rows.append((int(fields[0]), int(fields[1]), fields[2:]))
    return rows


def _natural(rng, L):
    yy, xx = np.mgrid[0:L, 0:L].astype(float)
    img = 300 + 4 * yy + 2.5 * xx
    img += 150 * (xx + 0.6 * yy > L * 0.8)
    img += 40 * np.sin(xx * 0.7 + yy * 0.3)
    img += rng.normal(0, 12, (L, L))
    S = np.clip(np.rint(img), 0, 1023).astype(np.int64)
    X = np.clip(S + rng.integers(-6, 7, (L, L)), 0, 1023)
    return S, X


def _extreme_units(plane, rng):
    L = sizes(plane)[1]
    N = sizes(plane)[0]
    yy, xx = np.mgrid[0:L, 0:L]
    checker = ((yy + xx) % 2) * 1023
    border_hot = np.full((L, L), 1023)
    border_hot[3:3 + N, 3:3 + N] = 0
    units = {
        "checker": (checker, checker),
        "checker_inverse_source": (1023 - checker, checker),
        "border_hot": (1023 - border_hot, border_hot),
        "noise": (rng.integers(0, 1024, (L, L)), rng.integers(0, 1024, (L, L))),
        "stripes": ((xx % 2) * 1023, (yy % 2) * 1023),
        "saturated": (np.zeros((L, L), dtype=np.int64), np.full((L, L), 1023)),
        "flat": (np.full((L, L), 64), np.full((L, L), 64)),
    }
    return units


def _wiener_cost(H, M, hz, vt, plane):
    """Sum over positions of (filtered x - 16384 s)**2, less the constant s*s term."""
    W = sizes(plane)[2]
    w = [vt[i] * hz[j] for i in range(W) for j in range(W)]
    Q = W * W
    quad = sum(w[a] * w[b] * H[a][b] for a in range(Q) for b in range(Q))
    lin = sum(w[a] * M[a] for a in range(Q))
    return quad - 2 * 16384 * lin


def _scalar_f(X, y, x, r, s):
    """f at interior (y, x), written out sample by sample from section 6."""
    def at(yy, xx):
        return int(X[yy + 3][xx + 3])

    def box(yy, xx):
        total = sum(at(yy + dy, xx + dx) for dy in range(-r, r + 1) for dx in range(-r, r + 1))
        sq = sum(at(yy + dy, xx + dx) ** 2 for dy in range(-r, r + 1) for dx in range(-r, r + 1))
        p = max(0, ((sq + 8) >> 4) * (2 * r + 1) ** 2 - ((total + 2) >> 2) ** 2)
        z = min((p * s + 2 ** 19) >> 20, 255)
        A = 1 if z == 0 else 256 if z == 255 else (513 * z + 1) // (2 * z + 2)
        return A, ((256 - A) * total * BOX_INV[r] + 2048) >> 12

    aw = bw = 0
    if r == 1:
        shift = 9
        taps = [(dy, dx, 4 if dy == 0 or dx == 0 else 3) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
    elif y % 2 == 0:
        shift = 9
        taps = [(dy, dx, 6 if dx == 0 else 5) for dy in (-1, 1) for dx in (-1, 0, 1)]
    else:
        shift = 8
        taps = [(0, dx, 6 if dx == 0 else 5) for dx in (-1, 0, 1)]
    for dy, dx, w in taps:
        A, B = box(y + dy, x + dx)
        aw += w * A
        bw += w * B
    return ((aw * at(y, x) + bw + (1 << (shift - 1))) >> shift) - (at(y, x) << 4)


def self_test(verbose=True):
    failures = []

    def check(cond, what):
        if verbose:
            print("%-4s %s" % ("ok" if cond else "FAIL", what))
        if not cond:
            failures.append(what)

    rng = np.random.default_rng(2024)

    # Pause table against the specification
    spec_lines = spec_pause_table_lines()
    check(parse_pause_table(spec_lines) == pause_table(), "pause table rule equals table 4.1")
    check(spec_lines == pause_table_text(), "printed pause table equals table 4.1 text")

    # Slot coverage
    for plane in (0, 1):
        W = sizes(plane)[2]
        Q = W * W
        count = {}
        for row in lane_map(plane):
            for slot in row:
                if slot[0] == "xx":
                    key = ("xx",) + tuple(sorted(slot[1:]))
                elif slot[0] == "xs":
                    key = slot
                else:
                    continue
                count[key] = count.get(key, 0) + 1
        wanted = {("xx", a, b) for a in range(Q) for b in range(a, Q)} | {("xs", a) for a in range(Q)}
        check(set(count) == wanted and all(v == 1 for v in count.values()),
              "%s: every square, product and cross term has exactly one slot" % plane_class(plane))
        idle = sum(slot[0] == "idle" for row in lane_map(plane) for slot in row)
        expected_idle = 22 if plane == 0 else 25 * 10
        check(idle == expected_idle, "%s: %d idle slots" % (plane_class(plane), idle))
    check(len(lane_map(0)) == 54 and len(lane_map(1)) == 25, "schedule lengths 54 and 25")

    # Bank image against direct sums
    for plane in (0, 1, 2):
        units = [_natural(rng, sizes(plane)[1]), _extreme_units(plane, rng)["checker"]]
        for n, (S, X) in enumerate(units):
            banks = bank_image(S, X, plane)
            direct = corr_sums(S, X, plane)
            check(bank_sums(banks, plane) == direct, "plane %d unit %d: bank lookup equals direct H, M" % (plane, n))
            if plane != 0:
                check(all(banks[b][w] == 0 for b in range(BANKS) for w in range(25, 64)),
                      "plane %d unit %d: chroma words 25..63 untouched" % (plane, n))

    # Divider
    cases = [((7, 2), (3, 0)), ((-7, 2), (-3, 0)), ((7, -2), (-3, 0)), ((-7, -2), (3, 0)),
             ((5, 0), ((1 << 31) - 1, 1)), ((0, 0), ((1 << 31) - 1, 1)), ((-1, 0), (-(1 << 31), 1)),
             (((1 << 47) - 1, 1), ((1 << 31) - 1, 0)), ((-(1 << 47), 1), (-(1 << 31), 0))]
    check(all(div(*a) == b for a, b in cases), "divider rounding, saturation and zero divisor")
    try:
        div(1 << 47, 1)
        check(False, "divider rejects a 49-bit numerator")
    except BoundError:
        check(True, "divider rejects a 49-bit numerator")
    check(XTAB[0] == 1 and XTAB[255] == 256 and XTAB[1] == 128 and XTAB[254] == 255,
          "xtab end points")

    # Bounds on extreme inputs
    for plane in (0, 1):
        for name, (S, X) in _extreme_units(plane, rng).items():
            try:
                H, M = corr_sums(S, X, plane)
                big = max(max(abs(v) for row in H for v in row), max(abs(v) for v in M))
                check(big < (1 << 30), "%s %s: correlation sums below 2**30 (%d)" % (plane_class(plane), name, big))
                trace = []
                wiener(H, M, plane, trace)
                worst = 0
                for k in range(16):
                    sums = sgr_pass(S, X, plane, k)
                    worst = max(worst, max(abs(v) for v in sums))
                    sgr_solve(sums, k)
                check(worst < (1 << 47), "%s %s: self-guided sums fit 48 bits (max bitlen %d)"
                      % (plane_class(plane), name, bitlen(worst)))
                record(S, X, plane, 0)
            except BoundError as e:
                check(False, "%s %s: %s" % (plane_class(plane), name, e))

    # Self-guided filter against a sample-by-sample evaluation
    for plane in (0, 1):
        N, L = sizes(plane)[:2]
        S, X = _natural(rng, L)
        X[3:6, 3:9] = 1023
        X[L - 6:, L - 9:L - 3] = 0
        points = [(0, 0), (0, N - 1), (N - 1, 0), (N - 1, N - 1), (1, 1), (2, 5), (3, 5)] + \
            [tuple(int(v) for v in rng.integers(0, N, 2)) for _ in range(6)]
        ok = True
        for k in (0, 7, 10, 15):
            f0, f1, _ = sgr_filters(S, X, plane, k)
            r0, r1, s0, s1 = SGR_SETS[k]
            for y, x in points:
                ok &= f0[y, x] == (_scalar_f(X, y, x, 2, s0) if r0 else 0)
                ok &= f1[y, x] == (_scalar_f(X, y, x, 1, s1) if r1 else 0)
        check(ok, "%s: vectorized filter equals the sample-by-sample one" % plane_class(plane))

    # Flat units worked by hand: f0 = 1, f1 = 0 at 64 and f0 = 16, f1 = -4 at 1023
    for plane in (0, 1):
        n2 = sizes(plane)[0] ** 2
        low = sgr_pass(*_extreme_units(plane, rng)["flat"], plane, 0)
        high = sgr_pass(np.full((sizes(plane)[1],) * 2, 1023), np.full((sizes(plane)[1],) * 2, 1023), plane, 0)
        check(low == (n2, 0, 0, 0, 0, 0) and high == (256 * n2, -64 * n2, 16 * n2, 0, 0, 0),
              "%s: flat self-guided sums match the hand-worked values" % plane_class(plane))

    # Error formula against the direct sum of squares
    for plane in (0, 1):
        S, X = _natural(rng, sizes(plane)[1])
        ok = True
        for k in (0, 5, 11, 14):
            f0, f1, d = sgr_filters(S, X, plane, k)
            xq0, xq1, err, _ = sgr_solve(sgr_pass(S, X, plane, k), k)
            e = (128 * d - xq0 * f0 - xq1 * f1).astype(object)
            ok &= err == min(int(np.sum(e * e)) >> 22, (1 << 32) - 1)
        check(ok, "%s: err equals the direct squared error" % plane_class(plane))

    # Wiener plausibility and flat units
    for plane in (0, 1):
        S, X = _natural(rng, sizes(plane)[1])
        H, M = corr_sums(S, X, plane)
        hz, vt, flags = wiener(H, M, plane)
        default = DEFAULT_TAPS[plane_class(plane)]
        check(flags == 0 and _wiener_cost(H, M, hz, vt, plane) < _wiener_cost(H, M, default, default, plane),
              "%s: solved taps beat the default taps on natural content" % plane_class(plane))
        check(sum(hz) == 128 and sum(vt) == 128 and hz == hz[::-1] and vt == vt[::-1],
              "%s: taps symmetric with sum 128" % plane_class(plane))
        S, X = _extreme_units(plane, rng)["flat"]
        rec = decode_record(record(S, X, plane, 5))
        default_word = [0] * (3 - len(default) // 2) + default[:len(default) // 2 + 1]
        check(rec["wflags"] == 0x3F and rec["hz"] == default_word and rec["vt"] == default_word,
              "%s flat: every Wiener step singular, default taps" % plane_class(plane))
        check(all(s == (0, 0, 0) for s in rec["sets"]) and rec["sflags"] & 0x3FF == 0x3FF,
              "%s flat: zero coefficients and errors, sets 0 to 9 flagged" % plane_class(plane))

    # Record layout round trip
    S, X = _natural(rng, sizes(2)[1])
    beats = record(S, X, 2, 16385)
    rec = decode_record(beats)
    res = unit_results(S, X, 2)
    check(len(beats) == 19 and rec["last"] == [0] * 18 + [1] and rec["marker"] == RECORD_MARKER
          and rec["plane"] == 2 and rec["unit_no"] == 1
          and (rec["mean_x"], rec["mean_s"]) == means(S, X, 2)
          and rec["hz"] == [0] + res["hz"][:3] and rec["vt"] == [0] + res["vt"][:3]
          and rec["sets"] == [s[:3] for s in res["sets"]], "record fields round trip")

    # Framing
    units = [(1, _natural(rng, 38)), (2, _natural(rng, 38)), (1, _natural(rng, 38))]
    data = [pack_unit(S, X, p) for p, (S, X) in units]
    check(all(np.array_equal(unpack_unit(d, p)[1], u[1][1]) for d, p, u in
              zip(data, (1, 2, 1), units)), "pack and unpack round trip")
    beats = [(0, 0, 1), (0, 0, 2)]
    beats += [(int(i == 0), 1, w) for i, w in enumerate(data[0])]
    beats += [(int(i == 0), 3 if i else 1, w) for i, w in enumerate(data[1][:50])]
    beats += [(int(i == 0), 2, w) for i, w in enumerate(data[1])]
    beats += [(int(i == 0), 3, w) for i, w in enumerate(data[2])]
    beats += [(0, 0, 7)] * 5
    beats += [(int(i == 0), 1, w) for i, w in enumerate(data[2])]
    records, errors = stream(beats)
    expected = [record(*units[0][1], 1, 0), record(*units[1][1], 2, 1), record(*units[2][1], 1, 2)]
    check(records == expected and errors == 2, "framing: %d records, %d errors" % (len(records), errors))

    if verbose:
        print("%d checks failed" % len(failures) if failures else "all checks passed")
    return not failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Nichel-LRE reference model")
    parser.add_argument("--pause-table", action="store_true", help="print table 4.1")
    parser.add_argument("--self-test", action="store_true", help="run the internal checks")
    args = parser.parse_args(argv)
    if args.pause_table:
        print("\n".join(pause_table_text()))
    if args.self_test:
        return 0 if self_test() else 1
    if not (args.pause_table or args.self_test):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
