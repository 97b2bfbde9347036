#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

USERS = 8
BEAMS = 64
SLOTS = 16
C45 = 46341

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# integer helpers

def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def msb(x):
    return x.bit_length() - 1


def shr(x, n):
    return x >> n if n >= 0 else x << -n


def cshr(v, n):
    return (shr(v[0], n), shr(v[1], n))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(v):
    return (v[0], -v[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def rot(x, m):
    a, b = x
    if m & 1:
        v = ((a - b) * C45, (a + b) * C45)
    else:
        v = (a << 16, b << 16)
    for _ in range((m & 7) >> 1):
        v = (-v[1], v[0])
    return v


# saturation counts, and the kinds lifted to no limit

class Limiter:
    def __init__(self, lifted=()):
        self.lifted = set(lifted)
        self.events = {}

    def sat(self, x, bits, kind):
        limited = sat(x, bits)
        if limited == x:
            return x
        self.events[kind] = self.events.get(kind, 0) + 1
        return x if kind in self.lifted else limited

    def csat(self, v, bits, kind):
        return (self.sat(v[0], bits, kind), self.sat(v[1], bits, kind))


# bits of the limits mask, with the kinds that each one lifts
LIMITS = (
    ("dft_saturation", ("dft",)),
    ("l_saturation", ("L",)),
    ("substitution_saturation", ("Z", "Z'", "Y")),
    ("weight_saturation", ("Wn",)),
    ("zero_gram", ()),
)


def limit_bit(name):
    return [entry[0] for entry in LIMITS].index(name)


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


# packing of 24-bit and 32-bit complex fields

def unpack24(word, count=8):
    out = []
    for n in range(count):
        field = (word >> (24 * n)) & 0xFFFFFF
        out.append((signed(field >> 12, 12), signed(field, 12)))
    return out


def pack24(values):
    word = 0
    for n, (i, q) in enumerate(values):
        word |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * n)
    return word


def pack32(values):
    word = 0
    for n, (i, q) in enumerate(values):
        word |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * n)
    return word


# two-dimensional dft

def dft8(values, limiter):
    out = []
    for k in range(8):
        acc_re = acc_im = 0
        for n, x in enumerate(values):
            v = rot(x, (-n * k) % 8)
            acc_re += v[0]
            acc_im += v[1]
        out.append(limiter.csat(((acc_re + (1 << 18)) >> 19, (acc_im + (1 << 18)) >> 19), 12, "dft"))
    return out


def dft2(beats, limiter):
    beams = [[None] * BEAMS for _ in range(USERS)]
    for u in range(USERS):
        rows = [dft8(unpack24(beats[8 * u + r]), limiter) for r in range(8)]
        for kx in range(8):
            column = dft8([rows[r][kx] for r in range(8)], limiter)
            for ky, v in enumerate(column):
                beams[u][8 * kx + ky] = v
    return beams


def deal_beats(beams):
    return [pack24(beams[u][8 * kx:8 * kx + 8]) for u in range(USERS) for kx in range(8)]


# beam selection and union

def select(beams):
    power = [[i * i + q * q for i, q in beams[u]] for u in range(USERS)]

    top = []
    for u in range(USERS):
        order = sorted(range(BEAMS), key=lambda b: (-power[u][b], b))
        top.append(order[:2])

    union = set(b for pair in top for b in pair)
    size = len(union)
    total = [sum(power[u][b] for u in range(USERS)) for b in range(BEAMS)]
    padding = []
    while len(union) < 8:
        best = min((b for b in range(BEAMS) if b not in union), key=lambda b: (-total[b], b))
        union.add(best)
        padding.append(best)

    sel = sorted(union)
    count = len(sel)
    h = [[beams[u][sel[s]] for s in range(count)] for u in range(USERS)]
    max_h = max(max(abs(v[0]), abs(v[1])) for row in h for v in row)
    sh_h = 14 - msb(max_h) if max_h else 0
    return {
        "beams": beams, "power": power, "top": top, "total": total,
        "padding": padding, "union": size, "sel": sel, "B": count, "mask": (1 << count) - 1,
        "H": h, "maxH": max_h, "shH": sh_h,
    }


# gram matrix

def gram(h, count, loading, limiter):
    g = [[None] * USERS for _ in range(USERS)]
    for i in range(USERS):
        for j in range(i, USERS):
            acc = (0, 0)
            for s in range(count):
                p = cmul(h[i][s], conj(h[j][s]))
                acc = limiter.csat((acc[0] + p[0], acc[1] + p[1]), 40, "G")
            if i == j:
                acc = limiter.csat((acc[0] + loading, acc[1]), 40, "G")
            g[i][j] = limiter.csat(acc, 32, "G")

    diag_max = max(g[i][i][0] for i in range(USERS))
    n = 29 - msb(diag_max) if diag_max > 0 else 0
    gp = [[None] * USERS for _ in range(USERS)]
    for i in range(USERS):
        for j in range(i, USERS):
            gp[i][j] = cshr(g[i][j], -n)
            gp[j][i] = conj(gp[i][j])
    return g, n, gp


# reciprocal and inverse square root

def recip(d):
    p = msb(d)
    m = shr(d, p - 15)
    index = (m >> 8) - 128
    r0 = (1 << 32) // (32768 + 256 * index + 128)
    t = (m * r0) >> 16
    e = (1 << 17) - t
    return (r0 * e) >> 16, p


RSQRT_SEED = [math.isqrt((1 << 38) // (2 * i + 1)) if i >= 32 else 0 for i in range(128)]


def rsqrt(power):
    q = msb(power) >> 1
    m = shr(power, 2 * q - 30)
    r0 = RSQRT_SEED[m >> 25]
    a = (r0 * r0) >> 15
    b = (m * a) >> 32
    c = 3 * (1 << 15) - b
    return (r0 * c) >> 16, q


# ldl factorization

def ldl(gp, floor, limiter):
    f = max(floor, 1) << 14
    lower = [[(0, 0)] * USERS for _ in range(USERS)]
    v = [[(0, 0)] * USERS for _ in range(USERS)]
    n_col = [[(0, 0)] * USERS for _ in range(USERS)]
    d = [0] * USERS
    r = [0] * USERS
    p = [0] * USERS
    clamped = []

    for j in range(USERS):
        for i in range(j, USERS):
            a = gp[i][j]
            for k in range(j):
                a = limiter.csat(csub(a, cshr(cmul(lower[i][k], conj(v[j][k])), 16)), 40, "N")
            n_col[i][j] = limiter.csat(a, 32, "N")

        d[j] = n_col[j][j][0]
        if d[j] < f:
            d[j] = f
            clamped.append(j)
        r[j], p[j] = recip(d[j])

        lower[j][j] = (1 << 16, 0)
        for i in range(j + 1, USERS):
            v[i][j] = n_col[i][j]
            lower[i][j] = limiter.csat(cshr((n_col[i][j][0] * r[j], n_col[i][j][1] * r[j]), p[j] + 1), 24, "L")

    return {"N": n_col, "L": lower, "V": v, "D": d, "r": r, "p": p,
            "floor": f, "clamped": clamped}


# substitution

def substitute(h, sh_h, lower, r, p, count, limiter):
    y = [[(0, 0)] * count for _ in range(USERS)]
    z_all = []
    for s in range(count):
        z = [None] * USERS
        for i in range(USERS):
            a = cshr(h[i][s], -sh_h)
            for k in range(i):
                a = limiter.csat(csub(a, cshr(cmul(lower[i][k], z[k]), 16)), 40, "Z")
            z[i] = limiter.csat(a, 32, "Z")

        zs = [limiter.csat(cshr((z[i][0] * r[i], z[i][1] * r[i]), p[i] - 13), 32, "Z'") for i in range(USERS)]

        for i in reversed(range(USERS)):
            a = zs[i]
            for k in range(i + 1, USERS):
                a = limiter.csat(csub(a, cshr(cmul(conj(lower[k][i]), y[k][s]), 16)), 40, "Y")
            y[i][s] = limiter.csat(a, 32, "Y")
        z_all.append((z, zs))

    y_max = max(max(abs(v[0]), abs(v[1])) for row in y for v in row)
    return y, y_max, z_all


# normalization

def normalize(y, count, y_max, limiter):
    k = max(0, msb(y_max) - 15) if y_max else 0
    small = [[cshr(v, k) for v in row] for row in y]
    power = [sum(v[0] * v[0] + v[1] * v[1] for v in row) for row in small]

    scale = [0] * USERS
    q = [0] * USERS
    zero = []
    wn = [[(0, 0)] * USERS for _ in range(SLOTS)]
    for u in range(USERS):
        if power[u] == 0:
            zero.append(u)
            continue
        scale[u], q[u] = rsqrt(power[u])
        for s in range(count):
            re, im = small[u][s]
            wn[s][u] = (limiter.sat((re * scale[u]) >> (q[u] + 1), 16, "Wn"),
                        limiter.sat((-im * scale[u]) >> (q[u] + 1), 16, "Wn"))
    return {"k": k, "y": small, "P": power, "R": scale, "q": q, "zero": zero, "Wn": wn}


# mapping to antennas

def mapping(wn, sel, limiter):
    kx = [b >> 3 for b in sel] + [0] * (SLOTS - len(sel))
    ky = [b & 7 for b in sel] + [0] * (SLOTS - len(sel))
    weights = [[None] * USERS for _ in range(BEAMS)]
    for u in range(USERS):
        for row in range(8):
            for col in range(8):
                acc_re = acc_im = 0
                for s in range(SLOTS):
                    v = rot(wn[s][u], (-(col * kx[s] + row * ky[s])) % 8)
                    acc_re += v[0]
                    acc_im += v[1]
                weights[8 * row + col][u] = limiter.csat(((acc_re + (1 << 18)) >> 19,
                                                          (acc_im + (1 << 18)) >> 19), 16, "w")
    return weights


def weight_beats(weights):
    return [pack32([weights[8 * row + col][u] for col in range(8)])
            for u in range(USERS) for row in range(8)]


def limit_mask(result):
    events = result["saturations"]
    reached = [any(events.get(kind, 0) for kind in kinds) for _, kinds in LIMITS]
    reached[limit_bit("zero_gram")] = all(v == (0, 0) for row in result["G"] for v in row if v is not None)
    return sum(1 << bit for bit, hit in enumerate(reached) if hit)


def solve_rbg(beats, loading, floor, lifted=()):
    # lifted kinds keep their full width instead of saturating, and the weights are then
    # the model's alone, not the datapath's
    limiter = Limiter(lifted)
    beams = dft2(beats, limiter)
    selection = select(beams)
    count = selection["B"]
    h = selection["H"]
    g, n, gp = gram(h, count, loading, limiter)
    factor = ldl(gp, floor, limiter)
    y, y_max, z_all = substitute(h, selection["shH"], factor["L"], factor["r"], factor["p"], count, limiter)
    norm = normalize(y, count, y_max, limiter)
    weights = mapping(norm["Wn"], selection["sel"], limiter)
    result = dict(selection)
    result.update(factor)
    result.update(norm)
    result.update({
        "loading": loading, "cfg_floor": floor, "deal": deal_beats(beams),
        "G": g, "n": n, "Gp": gp, "Y": y, "y_max": y_max, "Z": z_all,
        "weights": weights, "out": weight_beats(weights),
        "clamps": len(factor["clamped"]), "zero_users": len(norm["zero"]),
        "saturations": dict(limiter.events),
    })
    result["limits"] = limit_mask(result)
    return result


def copy_wait(sel):
    # beam 8 kx + ky lies in word 3 kx + j of a user's channel data, and slot s can only be
    # filled once that word has been read
    words = [3 * (b >> 3) + (0 if b & 7 < 2 else 1 if b & 7 < 5 else 2) for b in sel]
    return max(w - s for s, w in enumerate(words))


def meta_word(result):
    return (copy_wait(result["sel"]) << 80 | result["union"] << 72 | result["limits"] << 64
            | (result["loading"] & 0xFFFFFF) << 40 | (result["cfg_floor"] & 0xFFFF) << 24
            | result["B"] << 16 | result["clamps"] << 8 | result["zero_users"])


# double-precision zero-forcing reference

def beam_phase(sel):
    kx = np.array([b >> 3 for b in sel])
    ky = np.array([b & 7 for b in sel])
    row, col = np.divmod(np.arange(BEAMS), 8)
    return np.exp(-2j * np.pi * (np.outer(col, kx) + np.outer(row, ky)) / 8)


def zf_reference(result):
    h = np.array([[complex(*v) for v in row] for row in result["H"]])
    gram_matrix = h @ h.conj().T + result["loading"] * np.eye(USERS)
    y = np.linalg.solve(gram_matrix, h)
    norms = np.linalg.norm(y, axis=1, keepdims=True)
    norms[norms == 0] = 1
    beam_weights = (y / norms).conj().T
    return beam_weights, beam_phase(result["sel"]) @ beam_weights / 8


def model_beam_weights(result):
    count = result["B"]
    return np.array([[complex(*result["Wn"][s][u]) for u in range(USERS)]
                     for s in range(count)]) / 32768


def model_antenna_weights(result):
    return np.array([[complex(*v) for v in row] for row in result["weights"]]) / 32768


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def load_case(name, directory=CASE_DIR):
    beats = read_hex(os.path.join(directory, name + ".in.hex"))
    meta = read_hex(os.path.join(directory, name + ".meta.hex"))
    rbgs = []
    for index, word in enumerate(meta):
        rbgs.append((beats[64 * index:64 * index + 64], (word >> 40) & 0xFFFFFF, (word >> 24) & 0xFFFF))
    return rbgs


# intermediate dump

def hexs(x, bits):
    return format(x & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def hexc(v, bits):
    return hexs(v[0], bits) + ":" + hexs(v[1], bits)


def dump(result, out=sys.stdout):
    def line(text):
        out.write(text + "\n")

    line("cfg_loading %s cfg_floor %s" % (hexs(result["loading"], 24), hexs(result["cfg_floor"], 16)))
    line("")
    line("deal beats (user, kx)")
    for u in range(USERS):
        for kx in range(8):
            line("  %d %d %s" % (u, kx, hexs(result["deal"][8 * u + kx], 192)))
    line("")
    line("top beams")
    for u in range(USERS):
        first, second = result["top"][u]
        line("  user %d  %02x %02x  power %s %s" % (
            u, first, second, hexs(result["power"][u][first], 24), hexs(result["power"][u][second], 24)))
    line("padding %s" % " ".join("%02x" % b for b in result["padding"]))
    line("sel %s" % " ".join("%02x" % b for b in result["sel"]))
    line("B %02x mask %04x maxH %03x shH %x" % (result["B"], result["mask"], result["maxH"], result["shH"]))
    line("")
    line("H (user, slot)")
    for u in range(USERS):
        line("  %d  %s" % (u, " ".join(hexc(v, 12) for v in result["H"][u])))
    line("")
    line("G (upper, re:im)")
    for i in range(USERS):
        line("  %d  %s" % (i, " ".join(hexc(result["G"][i][j], 32) for j in range(i, USERS))))
    line("n %d" % result["n"])
    line("")
    line("N (lower, re:im)")
    for i in range(USERS):
        line("  %d  %s" % (i, " ".join(hexc(result["N"][i][j], 32) for j in range(i + 1))))
    line("L (strict lower, Q16, re:im)")
    for i in range(1, USERS):
        line("  %d  %s" % (i, " ".join(hexc(result["L"][i][j], 24) for j in range(i))))
    line("D   %s" % " ".join(hexs(x, 32) for x in result["D"]))
    line("r   %s" % " ".join(hexs(x, 18) for x in result["r"]))
    line("p   %s" % " ".join("%02x" % x for x in result["p"]))
    line("clamped %s" % " ".join(str(j) for j in result["clamped"]))
    line("")
    line("Z and Z' (slot, row)")
    for s, (z, zs) in enumerate(result["Z"]):
        line("  %2d  Z  %s" % (s, " ".join(hexc(v, 32) for v in z)))
        line("      Z' %s" % " ".join(hexc(v, 32) for v in zs))
    line("Y (user, slot)")
    for u in range(USERS):
        line("  %d  %s" % (u, " ".join(hexc(v, 32) for v in result["Y"][u])))
    line("y_max %s k %d" % (hexs(result["y_max"], 32), result["k"]))
    line("")
    line("P   %s" % " ".join(hexs(x, 40) for x in result["P"]))
    line("R   %s" % " ".join(hexs(x, 16) for x in result["R"]))
    line("q   %s" % " ".join("%02x" % x for x in result["q"]))
    line("zero %s" % " ".join(str(u) for u in result["zero"]))
    line("Wn (slot, user)")
    for s in range(SLOTS):
        line("  %2d  %s" % (s, " ".join(hexc(result["Wn"][s][u], 16) for u in range(USERS))))
    line("")
    line("weight beats (user, row)")
    for index, word in enumerate(result["out"]):
        line("  %d %d %s" % (index >> 3, index & 7, hexs(word, 256)))
    line("")
    line("saturations %s" % (" ".join("%s %d" % item for item in sorted(result["saturations"].items())) or "none"))
    line("limits %s" % (" ".join(name for bit, (name, _) in enumerate(LIMITS) if result["limits"] >> bit & 1)
                        or "none"))
    line("meta %s" % hexs(meta_word(result), 80))


def main():
    parser = argparse.ArgumentParser(description="Othrys-PRC bit-exact precoder model")
    parser.add_argument("--dump", nargs=2, metavar=("CASE", "INDEX"),
                        help="print the intermediates of RBG INDEX of a case in hex")
    parser.add_argument("--cases", default=CASE_DIR, help="case directory")
    args = parser.parse_args()

    if args.dump:
        name, index = args.dump
        beats, loading, floor = load_case(name, args.cases)[int(index)]
        dump(solve_rbg(beats, loading, floor))
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
