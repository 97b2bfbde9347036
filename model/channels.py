import numpy as np

from precoder_model import BEAMS, USERS, pack24

PEAK = 2047


def plane_waves(waves):
    row, col = np.divmod(np.arange(BEAMS), 8)
    x = np.zeros(BEAMS, dtype=complex)
    for beam, amplitude, phase in waves:
        kx, ky = beam >> 3, beam & 7
        x += amplitude * np.exp(1j * (2 * np.pi * (col * kx + row * ky) / 8 + phase))
    return x


def quantize(x):
    re = np.clip(np.round(x.real), -PEAK, PEAK).astype(int)
    im = np.clip(np.round(x.imag), -PEAK, PEAK).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def srs_beats(antennas):
    return [pack24(antennas[u][8 * r:8 * r + 8]) for u in range(USERS) for r in range(8)]


def user_channel(rng, strong, weak, noise=6.0):
    first = rng.uniform(0.6, 1.0)
    second = first * rng.uniform(0.45, 0.85)
    waves = [(strong[0], first, rng.uniform(0, 2 * np.pi)),
             (strong[1], second, rng.uniform(0, 2 * np.pi))]
    for beam in weak:
        waves.append((beam, second * rng.uniform(0.1, 0.4), rng.uniform(0, 2 * np.pi)))
    x = plane_waves(waves)
    peak = max(np.abs(x.real).max(), np.abs(x.imag).max())
    x *= rng.uniform(1500, 1950) / peak
    x += rng.normal(0, noise, BEAMS) + 1j * rng.normal(0, noise, BEAMS)
    return quantize(x)


def beam_pairs(rng, union_size):
    # second paths without a new beam land on another user's strongest beam,
    # which keeps H diagonally dominant
    pool = [int(b) for b in rng.permutation(BEAMS)[:union_size]]
    first, extra = pool[:USERS], pool[USERS:]
    owners = [int(u) for u in rng.permutation(USERS)]
    second = [None] * USERS
    for u, beam in zip(owners, extra):
        second[u] = beam
    while True:
        for u in range(USERS):
            if u not in owners[:len(extra)]:
                second[u] = first[int(rng.choice([v for v in range(USERS) if v != u]))]
        pairs = [tuple(sorted((first[u], second[u]))) for u in range(USERS)]
        if len(set(pairs)) == USERS:
            return [[first[u], second[u]] for u in range(USERS)]


def random_rbg(rng, union_size, weak_paths=1):
    pairs = beam_pairs(rng, min(union_size, 2 * USERS))
    antennas = []
    for pair in pairs:
        weak = [int(b) for b in rng.choice(BEAMS, weak_paths, replace=False)]
        weak = [b for b in weak if b not in pair]
        antennas.append(user_channel(rng, pair, weak))
    return srs_beats(antennas), pairs, antennas
