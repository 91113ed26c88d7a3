from fractions import Fraction

DIRECTIONS = (
    (0, 0, 0),
    (1, 0, 0), (-1, 0, 0),
    (0, 1, 0), (0, -1, 0),
    (0, 0, 1), (0, 0, -1),
    (1, 1, 0), (-1, -1, 0),
    (1, -1, 0), (-1, 1, 0),
    (1, 0, 1), (-1, 0, -1),
    (1, 0, -1), (-1, 0, 1),
    (0, 1, 1), (0, -1, -1),
    (0, 1, -1), (0, -1, 1),
)

Q = 19
LSB = 1 << 14


def _row(k, c):
    cx, cy, cz = c
    c2 = cx * cx + cy * cy + cz * cz
    rows = (
        1,
        19 * c2 - 30,
        (21 * c2 * c2 - 53 * c2 + 24) // 2,
        cx,
        (5 * c2 - 9) * cx,
        cy,
        (5 * c2 - 9) * cy,
        cz,
        (5 * c2 - 9) * cz,
        3 * cx * cx - c2,
        (3 * c2 - 5) * (3 * cx * cx - c2),
        cy * cy - cz * cz,
        (3 * c2 - 5) * (cy * cy - cz * cz),
        cx * cy,
        cy * cz,
        cx * cz,
        (cy * cy - cz * cz) * cx,
        (cz * cz - cx * cx) * cy,
        (cx * cx - cy * cy) * cz,
    )
    return rows[k]


M = tuple(tuple(_row(k, c) for c in DIRECTIONS) for k in range(Q))
NORMS = tuple(sum(v * v for v in row) for row in M)

MOMENT_NAMES = (
    "rho", "e", "eps", "jx", "qx", "jy", "qy", "jz", "qz",
    "pxx3", "pixx3", "pww", "piww", "pxy", "pyz", "pxz", "mx", "my", "mz",
)

# coefficient slots: moment index and deviation scale a_k
SLOT_MOMENTS = (1, 2, 4, 6, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18)
SLOT_SCALES = (1, 2, 3, 3, 3, 1, 2, 1, 2, 1, 1, 1, 1, 1, 1)
SLOTS = len(SLOT_MOMENTS)
SLOT_NORMS = tuple(a * NORMS[k] for k, a in zip(SLOT_MOMENTS, SLOT_SCALES))
SLOT_SHIFTS = tuple(n.bit_length() - 1 for n in SLOT_NORMS)

ACCUMULATOR_BITS = 11
DERIVED = (0, 1, 3, 5)


def rne(x, n):
    if n == 0:
        return x
    q = x >> n
    r = x - (q << n)
    half = 1 << (n - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def sat16(x):
    return max(-32768, min(32767, x))


def to_signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


# coefficient encoder

def encode_rate(s, slot):
    scaled = Fraction(s) * (1 << (SLOT_SHIFTS[slot] + 15)) / SLOT_NORMS[slot]
    q = scaled.numerator // scaled.denominator
    r = scaled - q
    if r > Fraction(1, 2) or (r == Fraction(1, 2) and q & 1):
        q += 1
    return max(0, min(0xFFFF, q))


def decode_rate(coef, slot):
    return Fraction(coef * SLOT_NORMS[slot], 1 << (SLOT_SHIFTS[slot] + 15))


def encode_rates(rates):
    return [encode_rate(s, k) for k, s in enumerate(rates)]


# tile collision

def moments(f):
    return [sum(m * v for m, v in zip(row, f)) for row in M]


def products(m):
    jx, jy, jz = m[3], m[5], m[7]
    return {
        "xx": rne(jx * jx, 14),
        "yy": rne(jy * jy, 14),
        "zz": rne(jz * jz, 14),
        "xy": rne(jx * jy, 14),
        "yz": rne(jy * jz, 14),
        "xz": rne(jx * jz, 14),
    }


def deviations(m, p):
    s = p["xx"] + p["yy"] + p["zz"]
    pxx3_eq = 2 * p["xx"] - p["yy"] - p["zz"]
    pww_eq = p["yy"] - p["zz"]
    return [
        m[1] + 11 * m[0] - 19 * s,
        2 * m[2] - 6 * m[0] + 11 * s,
        3 * m[4] + 2 * m[3],
        3 * m[6] + 2 * m[5],
        3 * m[8] + 2 * m[7],
        m[9] - pxx3_eq,
        2 * m[10] + pxx3_eq,
        m[11] - pww_eq,
        2 * m[12] + pww_eq,
        m[13] - p["xy"],
        m[14] - p["yz"],
        m[15] - p["xz"],
        m[16],
        m[17],
        m[18],
    ]


def accumulate(r):
    a = []
    for i in range(Q):
        total = 0
        for k in range(SLOTS):
            total += M[SLOT_MOMENTS[k]][i] * (r[k] << (ACCUMULATOR_BITS - SLOT_SHIFTS[k]))
        a.append(total)
    return a


def changes(a):
    d = [rne(v, ACCUMULATOR_BITS) for v in a]
    d[1] = d[2] - (d[7] - d[8] + d[9] - d[10] + d[11] - d[12] + d[13] - d[14])
    d[3] = d[4] - (d[7] - d[8] - d[9] + d[10] + d[15] - d[16] + d[17] - d[18])
    d[5] = d[6] - (d[11] - d[12] - d[13] + d[14] + d[15] - d[16] - d[17] + d[18])
    d[0] = -sum(d[1:])
    return d


def collide_trace(f, coef):
    m = moments(f)
    p = products(m)
    dev = deviations(m, p)
    prod = [c * v for c, v in zip(coef, dev)]
    r = [rne(v, 15) for v in prod]
    a = accumulate(r)
    d = changes(a)
    out = [sat16(v - dv) for v, dv in zip(f, d)]
    return {
        "m": m, "p": p, "dev": dev, "prod": prod, "r": r,
        "a": a, "d": d, "out": out,
    }


def collide(f, coef):
    return collide_trace(f, coef)["out"]


# floating-point reference in LSB units

def collide_float(f, rates):
    m = [float(sum(mk * v for mk, v in zip(row, f))) for row in M]
    rho, jx, jy, jz = m[0], m[3], m[5], m[7]
    pxx, pyy, pzz = jx * jx / LSB, jy * jy / LSB, jz * jz / LSB
    s = pxx + pyy + pzz
    eq = [0.0] * Q
    eq[1] = -11.0 * rho + 19.0 * s
    eq[2] = 3.0 * rho - 5.5 * s
    eq[4] = -2.0 / 3.0 * jx
    eq[6] = -2.0 / 3.0 * jy
    eq[8] = -2.0 / 3.0 * jz
    eq[9] = 2.0 * pxx - pyy - pzz
    eq[10] = -0.5 * eq[9]
    eq[11] = pyy - pzz
    eq[12] = -0.5 * eq[11]
    eq[13] = jx * jy / LSB
    eq[14] = jy * jz / LSB
    eq[15] = jx * jz / LSB
    delta = [0.0] * Q
    for slot, k in enumerate(SLOT_MOMENTS):
        delta[k] = float(rates[slot]) * (m[k] - eq[k]) / NORMS[k]
    return [v - sum(M[k][i] * delta[k] for k in range(Q)) for i, v in enumerate(f)]


# sub-block and timestep

NX, NY, NZ = 8, 16, 16
ADDRESSES = NY * NZ
BEATS = ADDRESSES * Q // 2


def new_buffer():
    return [[[0] * NX for _ in range(ADDRESSES)] for _ in range(Q)]


def pulled_site(buffer, x, y, z):
    f = []
    for d, (cx, cy, cz) in enumerate(DIRECTIONS):
        address = NY * ((z - cz) % NZ) + (y - cy) % NY
        f.append(buffer[d][address][(x - cx) % NX])
    return f


def site_schedule(tiles):
    for address in range(ADDRESSES):
        for first in range(0, NX, tiles):
            for x in range(first, first + tiles):
                yield address, x


def timestep(buffer, coef, tiles=8):
    # every site reads only the read buffer, so the visiting order cannot change the result
    result = new_buffer()
    for address, x in site_schedule(tiles):
        z, y = divmod(address, NY)
        out = collide(pulled_site(buffer, x, y, z), coef)
        for d in range(Q):
            result[d][address][x] = out[d]
    return result


def run(buffer, coef, steps, tiles=8):
    for _ in range(steps):
        buffer = timestep(buffer, coef, tiles)
    return buffer


def pack_word(lanes):
    word = 0
    for x, v in enumerate(lanes):
        word |= (v & 0xFFFF) << (16 * x)
    return word


def unpack_word(word):
    return [to_signed16(word >> (16 * x)) for x in range(NX)]


def buffer_to_beats(buffer):
    words = [pack_word(buffer[w % Q][w // Q]) for w in range(ADDRESSES * Q)]
    return [words[2 * b] | (words[2 * b + 1] << 128) for b in range(BEATS)]


def beats_to_buffer(beats):
    buffer = new_buffer()
    mask = (1 << 128) - 1
    for b, beat in enumerate(beats):
        for half, w in enumerate((2 * b, 2 * b + 1)):
            buffer[w % Q][w // Q] = unpack_word((beat >> (128 * half)) & mask)
    return buffer
