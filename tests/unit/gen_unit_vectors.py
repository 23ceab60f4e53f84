#!/usr/bin/env python3
"""Write the unit test vectors of etrk_atan2, etrk_divider and etrk_peak from the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import etrk_atan2  # noqa: E402
import etrk_atan2_table  # noqa: E402

LOW = -(1 << 23)
HIGH = (1 << 23) - 1


def octant_images(u, v):
    # the eight images of a first-octant point, kept within signed 24 bits
    images = []
    for i, q in ((u, v), (v, u)):
        for sign_i in (1, -1):
            for sign_q in (1, -1):
                a = sign_i * i
                b = sign_q * q
                if LOW <= a <= HIGH and LOW <= b <= HIGH:
                    images.append((a, b))
    return images


def atan2_inputs(generator, count):
    inputs = [(0, 0)]

    # corners, octant edges and extremes
    magnitudes = [1, 2, 3, HIGH, HIGH - 1, 1 << 23]
    for bit in range(24):
        magnitudes += [1 << bit, (1 << bit) - 1, (1 << bit) + 1]
    magnitudes = sorted({m for m in magnitudes if 0 < m <= 1 << 23})
    for m in magnitudes:
        for n in (0, 1, m - 1, m, m + 1, m // 2):
            if 0 <= n <= 1 << 23:
                inputs += octant_images(m, n)
    inputs += [(LOW, LOW), (LOW, HIGH), (HIGH, LOW), (HIGH, HIGH), (LOW, 0), (0, LOW)]

    # normalized domain edges
    for v in range(0, 2049):
        inputs.append((2048, v))
    for v in range(0, 4096):
        inputs.append((4095, v))
    for u in range(2048, 4096):
        inputs += [(u, 0), (u, u), (u, u - 1), (u, 1)]

    # both sides of every split
    for level in etrk_atan2_table.SPLITS:
        for axis, threshold in level.values():
            for _ in range(64):
                for value in (threshold - 1, threshold):
                    if axis == 0:
                        u = value
                        v = generator.randrange(0, u + 1)
                    else:
                        v = value
                        u = generator.randrange(max(2048, v), 4096)
                    inputs.append(generator.choice(octant_images(u, v)))

    # normalization boundaries
    for bit in range(1, 24):
        for u in ((1 << bit) - 1, 1 << bit, (1 << bit) + 1):
            if u <= 1 << 23:
                for _ in range(32):
                    inputs.append(generator.choice(octant_images(u, generator.randrange(0, u + 1))))

    # random points, uniform and over every scale
    while len(inputs) < count:
        if generator.random() < 0.5:
            inputs.append((generator.randint(LOW, HIGH), generator.randint(LOW, HIGH)))
        else:
            bits = generator.randint(1, 24)
            u = generator.randint(1 << (bits - 1), min((1 << bits) - 1, 1 << 23))
            inputs.append(generator.choice(octant_images(u, generator.randint(0, u))))
    return inputs


def divider_inputs(generator, count):
    numerators = [0, 1, -1, 2, -2, 127, -128, (1 << 39) - 1, -(1 << 39), (1 << 39) - 2, -(1 << 39) + 1]
    denominators = [0, 1, 2, 3, 255, 256, 0x7FFF, 0x8000, 0xFFFF, 0x10000, 0x10001, 0x1FFFF,
                    (1 << 39), (1 << 40) - 1, (1 << 40) - 2]
    inputs = [(n, d) for n in numerators for d in denominators]

    # either side of the saturation limit, 2 n = d
    for bits in range(1, 41):
        for _ in range(200):
            d = generator.randint(1 << (bits - 1), (1 << bits) - 1)
            shift = max(0, bits - 16)
            n = ((d >> shift) // 2) << shift
            n += generator.randint(-(2 << shift), 2 << shift)
            n = max(0, min(n, (1 << 39) - 1))
            inputs.append((generator.choice((n, -n)), d))

    while len(inputs) < count:
        d = generator.getrandbits(generator.randint(0, 40))
        if generator.random() < 0.5:
            n = generator.randint(-(1 << 39), (1 << 39) - 1)
        else:
            limit = max(1, d) << generator.randint(0, 2)
            n = generator.randint(-limit, limit)
            n = max(-(1 << 39), min(n, (1 << 39) - 1))
        inputs.append((n, d))
    return inputs


LAGS = 96
TOP = (1 << 32) - 1


def peak_search(first, magnitudes, parts, threshold):
    # running maximum, the lowest lag on a tie
    best = 0
    for index in range(1, len(magnitudes)):
        if magnitudes[index] > magnitudes[best]:
            best = index
    peak = magnitudes[best]

    # neighbours exist only inside the burst's uncut lags
    if 0 < best < len(magnitudes) - 1:
        left = magnitudes[best - 1]
        right = magnitudes[best + 1]
        delta = etrk_atan2.nq(right - left, 2 * (2 * peak - left - right))
    else:
        delta = 0
    phase = etrk_atan2.atan2(*parts[best])
    below = int(peak < threshold)
    return first + best, peak, delta, phase, below


def peak_bursts(generator, count):
    # (first uncut lag, magnitudes from it to the last lag)
    bursts = []

    def tied(first, value, lags, base):
        magnitudes = [generator.randint(0, base) for _ in range(first, LAGS)]
        for lag in lags:
            magnitudes[lag - first] = value
        return first, magnitudes

    # equal maxima at two or three lags, apart and side by side
    for first in (0, 1, 17, 50):
        for spacing in (1, 2, 5, 30):
            lag = generator.randint(first + 1, LAGS - 2 - spacing)
            bursts.append(tied(first, 1000, (lag, lag + spacing), 999))
            if lag + 2 * spacing < LAGS - 1:
                bursts.append(tied(first, 1000, (lag, lag + spacing, lag + 2 * spacing), 999))
        lag = generator.randint(first + 1, LAGS - 4)
        bursts.append(tied(first, TOP, (lag, lag + 1, lag + 2), TOP - 1))

    # a tie at the first lag and at the last lag
    for first in (0, 1, 30, 90, 94):
        for later in sorted({first + 1, (first + LAGS) // 2, LAGS - 1}):
            bursts.append(tied(first, 5000, (first, later), 4999))
        for earlier in sorted({first + 1, (first + LAGS) // 2, LAGS - 2}):
            if earlier < LAGS - 1:
                bursts.append(tied(first, 5000, (earlier, LAGS - 1), 4999))

    # every magnitude equal, and a burst of a single lag
    for first in (0, 1, 47, 94, 95):
        for value in (0, 1, 1 << 31, TOP, generator.getrandbits(32)):
            bursts.append((first, [value] * (LAGS - first)))
    bursts.append((95, [generator.getrandbits(32)]))

    # random bursts, most with few magnitude values so that ties are common
    while len(bursts) < count:
        first = generator.choice((0, 0, 0, generator.randint(0, LAGS - 1)))
        kind = generator.random()
        if kind < 0.6:
            top = generator.choice((1, 2, 3, 7, 15))
            offset = generator.choice((0, 1 << 20, TOP - top))
            magnitudes = [offset + generator.randint(0, top) for _ in range(first, LAGS)]
        elif kind < 0.8:
            magnitudes = [generator.getrandbits(generator.randint(1, 32)) for _ in range(first, LAGS)]
        else:
            magnitudes = [generator.getrandbits(32) for _ in range(first, LAGS)]
        bursts.append((first, magnitudes))
    return bursts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--atan2", type=int, default=200000)
    parser.add_argument("--divider", type=int, default=100000)
    parser.add_argument("--peak", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    arguments.directory.mkdir(parents=True, exist_ok=True)

    with open(arguments.directory / "atan2_vectors.hex", "w") as output:
        for i, q in atan2_inputs(generator, arguments.atan2):
            angle = etrk_atan2.atan2(i, q)
            output.write(f"{i & 0xFFFFFF:06x} {q & 0xFFFFFF:06x} {angle:04x}\n")

    with open(arguments.directory / "divider_vectors.hex", "w") as output:
        for n, d in divider_inputs(generator, arguments.divider):
            quotient = etrk_atan2.nq(n, d)
            output.write(f"{n & (1 << 40) - 1:010x} {d:010x} {quotient & 0x1FF:03x}\n")

    # a line per burst with its expected results, then a line per lag
    with open(arguments.directory / "peak_vectors.hex", "w") as output:
        for first, magnitudes in peak_bursts(generator, arguments.peak):
            parts = [(generator.randint(LOW, HIGH), generator.randint(LOW, HIGH)) for _ in magnitudes]
            peak = max(magnitudes)
            threshold = generator.choice((0, peak, peak + 1, max(0, peak - 1), generator.getrandbits(32)))
            threshold = min(threshold, TOP)
            epoch = generator.randint(0, 3)
            lag, peak, delta, phase, below = peak_search(first, magnitudes, parts, threshold)
            output.write(f"{first:02x} {len(magnitudes):02x} {threshold:08x} {epoch:x} "
                         f"{lag:02x} {peak:08x} {delta & 0x1FF:03x} {phase:04x} {below:x}\n")
            for magnitude, (i, q) in zip(magnitudes, parts):
                output.write(f"{magnitude:08x} {i & 0xFFFFFF:06x} {q & 0xFFFFFF:06x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
