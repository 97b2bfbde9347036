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


def pooled_rbg(rng, union_size):
    # the users' two strongest beams all come from a pool that they cover, and each
    # user's weak path lies outside it, so the padding takes the strongest weak paths
    order = [int(b) for b in rng.permutation(BEAMS)]
    pool, outside = order[:union_size], order[union_size:]
    pairs = []
    for u in range(USERS):
        if 2 * u + 1 < union_size:
            pairs.append(pool[2 * u:2 * u + 2])
        elif 2 * u < union_size:
            pairs.append([pool[2 * u], int(rng.choice(pool[:2 * u]))])
        else:
            pairs.append([int(b) for b in rng.choice(pool, 2, replace=False)])
    return srs_beats([user_channel(rng, pair, [outside[u]]) for u, pair in enumerate(pairs)])


EVEN_BEAMS = [8 * kx + ky for kx in (0, 2, 4, 6) for ky in (0, 2, 4, 6)]


def exact_channel(values):
    # beams of even kx and ky turn by whole quarter turns from antenna to antenna, so
    # integer beam values give integer samples and the DFT returns them exactly
    x = plane_waves([(beam, abs(v), np.angle(v)) for beam, v in values.items() if v])
    samples = quantize(x)
    if np.abs(np.array([complex(*s) for s in samples]) - x).max() > 1e-6:
        raise ValueError("samples beyond 12 bits")
    return samples
