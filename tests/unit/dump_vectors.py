#!/usr/bin/env python3
# Unit test vectors from the reference model

import argparse
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ofe_model as model  # noqa: E402


def hex_line(values, digits):
    return " ".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}" for value in values)


# Reciprocal: every table entry at both ends and inside, then random mantissas

def recip_vectors(generator):
    mantissas = [1 << 23, (1 << 24) - 1]
    for index in range(1024):
        base = (1 << 23) | (index << 13)
        mantissas += [base, base | 0x1FFF, base | generator.getrandbits(13)]
    mantissas += [(1 << 23) | generator.getrandbits(23) for _ in range(8192)]
    return [f"{m:06x} {model.recip(m):06x}" for m in mantissas]


# Mantissas whose reciprocal ends in at least `least` zero bits, from which products that lie
# exactly halfway between two results of the final rounding can be made

def trailing_zeros(value):
    return (value & -value).bit_length() - 1


def round_mantissas(generator, count, least):
    found = []
    while len(found) < count:
        m = generator.randrange(1 << 23, (1 << 24) - 4096)
        while trailing_zeros(model.recip(m)) < least:
            m += 1
        found.append(m)
    return found


# Seed unit: strips of random and near-identity homographies

def random_s32(generator):
    return generator.randrange(-(1 << 31), 1 << 31)


def halfway_row(mantissa, y):
    # W constant, so that q is known, and Xh and Yh chosen so that every pixel of the row rounds
    # from exactly halfway, both signs and both exponents over four rows
    exponent = y % 2
    zeros = trailing_zeros(model.recip(mantissa))
    shift = 37 - exponent - zeros
    sign = 1 if y % 4 < 2 else -1
    odd = 1 + 2 * (y // 4 % 2)
    return sign * odd << shift, 0, -sign * (4 - odd) << shift, 0, mantissa << (5 - exponent), 0


def homography_row(generator, kind, y, x0):
    if kind == "random":
        return tuple(random_s32(generator) for _ in range(6))
    if kind == "ties":
        # W = 1 and h1 an odd multiple of -128, so that rnd(h1 * X, 8) meets ties and one column
        # of the row lands exactly halfway in the final rounding
        column = x0 + (2 * y + 1) % 64
        hx0 = (1 << 14) - 1 + (column + 1) // 2
        hy0 = (1 << 14) - 1 + (3 * column + 1) // 2
        return hx0, -128, hy0, -384, 1 << 28, 0
    # near identity, with small rotation, zoom and perspective
    jitter = lambda scale: generator.randrange(-scale, scale + 1)  # noqa: E731
    hx0 = jitter(40 << 20)
    hx1 = (1 << 28) + jitter(1 << 24)
    hy0 = (y << 20) + jitter(40 << 20)
    hy1 = jitter(1 << 24)
    hw0 = (1 << 28) + jitter(1 << 27)
    hw1 = jitter(1 << 19)
    if kind == "wide":
        hw0 = generator.choice([(1 << 27) - jitter(1 << 20), (1 << 29) + jitter(1 << 20), (1 << 28) - 1])
        hx1 = random_s32(generator)
        hy1 = random_s32(generator)
    return hx0, hx1, hy0, hy1, hw0, hw1


def seed_vectors(generator):
    cases = [
        (0, 64, 6, "identity"),
        (448, 32, 4, "identity"),
        (64, 64, 5, "random"),
        (192, 64, 5, "wide"),
        (384, 64, 3, "random"),
        (128, 2, 3, "wide"),
        (0, 64, 12, "ties"),
        (320, 64, 8, "ties"),
        (256, 64, 24, "random"),
        (64, 64, 8, "halfway"),
    ]
    mantissas = round_mantissas(generator, 8, 10)
    lines = [f"{len(cases)}"]
    for x0, width, rows, kind in cases:
        lines.append(f"{x0:x} {width:x} {rows:x}")
        for y in range(rows):
            if kind == "halfway":
                coefficients = halfway_row(mantissas[y], y)
            else:
                coefficients = homography_row(generator, kind, y, x0)
            lines.append(hex_line(model.homography_beats([coefficients]), 16))
            flows = []
            for x in range(64):
                u0, v0 = model.seed_flow(coefficients, x0 + x, y)
                flows.append(model.flow_pixel(u0, v0))
            lines.append(hex_line(flows, 8))
    return lines


# Tensor unit: template strips of several textures

def template_texture(generator, kind, height):
    shape = (height, 72)
    if kind == "random":
        return np.array([[generator.randrange(1024) for _ in range(72)] for _ in range(height)])
    if kind == "checker":
        return np.fromfunction(lambda y, x: 1023 * ((x + y) % 2), shape, dtype=np.int64)
    if kind == "flat":
        return np.full(shape, generator.randrange(1024), dtype=np.int64)
    if kind == "ramp":
        return np.fromfunction(lambda y, x: (13 * x + 29 * y) % 1024, shape, dtype=np.int64)
    # smooth texture: random values blurred twice
    values = np.array([[generator.randrange(1024) for _ in range(76)] for _ in range(height + 4)])
    blurred = sum(values[dy:dy + height, dx:dx + 72] for dy in range(5) for dx in range(5)) // 25
    return blurred.astype(np.int64)


def tensor_vectors(generator):
    cases = [
        (64, 20, 64, "smooth"),
        (64, 9, 0, "random"),
        (32, 7, 64, "ramp"),
        (18, 5, 300, "smooth"),
        (2, 2, 1, "random"),
        (64, 2, 64, "checker"),
        (40, 4, 0, "flat"),
        (64, 6, 65535, "checker"),
        (62, 17, 5, "random"),
        (64, 1, 20, "random"),
    ]
    lines = [f"{len(cases)}"]
    for width, height, lam, kind in cases:
        # template rows hold strip columns -1 to 70
        texture = template_texture(generator, kind, height)
        ix, iy, inverse = model.tensor_strip(texture[:, :width + 2], lam)
        lines.append(f"{width:x} {height:x} {lam:x}")
        for y in range(height):
            lines.append(hex_line(texture[y], 3))
        for y in range(height):
            pixels = [0] * 64
            tensors = [0] * 64
            for x in range(width):
                pixels[x] = ((int(iy[y, x]) & 2047) << 21 | (int(ix[y, x]) & 2047) << 10
                             | int(texture[y, x + 1]))
                tensors[x] = model.tensor_word(inverse[y][x])
            lines.append(hex_line(pixels, 8))
            lines.append(hex_line(tensors, 16))
    return lines


# Tensor inverse alone: random sums, and sums near the edges of its arithmetic

def inverse_vectors(generator):
    sums = [(0, 0, 0), (1, 0, 1), (1, 1, 1), (0, 5, 0), ((1 << 19) - 1, 0, (1 << 19) - 1),
            ((1 << 19) - 1, -((1 << 19) - 1), (1 << 19) - 1), (474335, 408800, 474335)]
    for _ in range(4000):
        length = generator.randint(1, 19)
        top = (1 << length) - 1
        a = generator.randint(0, top)
        d = generator.randint(0, top)
        bound = int((a * d) ** 0.5)
        b = generator.randint(-bound - 2, bound + 2)
        sums.append((a, b, d))
    # nearly singular sums, where det lies just above a power of two and the results saturate
    while len(sums) < 8000:
        length = generator.randint(1, 19)
        top = (1 << length) - 1
        a = generator.randint(max(0, top - 3), top) if generator.random() < 0.5 else generator.randint(0, top)
        d = generator.randint(max(0, top - 3), top) if generator.random() < 0.7 else generator.randint(0, top)
        exponent = generator.randint(0, max(0, (a * d).bit_length() - 1))
        product = a * d - (1 << exponent) - generator.randint(-2, 2)
        if product < 0:
            continue
        b = int(product ** 0.5) + generator.randint(0, 1)
        sums.append((a, b if generator.random() < 0.5 else -b, d))
    sums += halfway_sums(generator)
    return [f"{a:05x} {b & 0xFFFFF:05x} {d:05x} {model.tensor_word(model.tensor_inverse(a, b, d, 0)):016x}"
            for a, b, d in sums]


def halfway_products(a, b, d):
    # which of d q, -b q and a q lie exactly halfway in their rounding by L + 6 bits
    det = a * d - b * b
    if det <= 0:
        return set()
    k = det.bit_length() - 1
    m = det << (23 - k) if k <= 23 else min(model.rnd(det, k - 23), (1 << 24) - 1)
    q = model.recip(m)
    length = max(max(a, d).bit_length(), 1)
    names = ("00", "01+" if b < 0 else "01-", "11")
    return {name for name, value in zip(names, (d * q, -b * q, a * q))
            if value % (1 << (length + 6)) == 1 << (length + 5)}


def halfway_sums(generator):
    # With max(a, d) of 19 bits, x q is halfway when x has 24 - z trailing zeros, z those of q.
    # The mantissa of det is met by choosing det within the span that rounds to it.
    sums = []
    for mantissa in round_mantissas(generator, 6, 6):
        zeros = trailing_zeros(model.recip(mantissa))
        for target in ("00", "01+", "01-", "11"):
            for _ in range(20000):
                shift = generator.randint(31, 37) - 23
                det = (mantissa << shift) + generator.randrange(-(1 << shift >> 1), 1 << shift >> 1)
                odd = 2 * generator.randrange(1 << max(zeros - 6, 0)) + 1
                halfway = odd << (24 - zeros)
                if target.startswith("01"):
                    a = generator.randrange(1 << 18, 1 << 19)
                    b = halfway if target == "01-" else -halfway
                    d = (det + b * b + a // 2) // a
                else:
                    fixed = generator.randrange(1 << 18, 1 << 19)
                    b = int((fixed * halfway - det) ** 0.5) if fixed * halfway > det else 0
                    a, d = (fixed, halfway) if target == "00" else (halfway, fixed)
                if 0 <= a < 1 << 19 and 0 <= d < 1 << 19 and target in halfway_products(a, b, d):
                    sums.append((a, b, d))
                    break
    return sums


def main():
    parser = argparse.ArgumentParser(description="Write unit test vectors from the reference model")
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)

    for name, function in (("recip", recip_vectors), ("seed", seed_vectors),
                           ("tensor", tensor_vectors), ("tensor_inverse", inverse_vectors)):
        generator = random.Random(f"{arguments.seed}-{name}")
        lines = function(generator)
        path = arguments.directory / f"{name}.hex"
        path.write_text("\n".join(lines) + "\n")
        print(f"dump_vectors: {path} ({len(lines)} lines)")


if __name__ == "__main__":
    main()
