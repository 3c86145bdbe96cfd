#!/usr/bin/env python3
"""Random and corner vectors for the interpolator lane, with expected pixels

The expected pixel follows the datapath document's formulas with left and
right beamlets; the lane gets them in even and odd order.
"""
import argparse
import random


def bilinear(p00, p01, p10, p11, fx, fy):
    top = (p00 << 7) + (p01 - p00) * fx
    bot = (p10 << 7) + (p11 - p10) * fx
    return ((top << 7) + (bot - top) * fy) >> 6


def output_pixel(left, right, fx, fy, weight, flagged):
    value_left = bilinear(*left, fx[0], fy[0])
    if weight == 0:
        total = value_left << 5
    else:
        value_right = bilinear(*right, fx[1], fy[1])
        total = (value_left << 5) + (value_right - value_left) * weight
    if flagged:
        return 0
    return min(255, (total + 8192) >> 14)


def pack(fields):
    word = 0
    for value, width in fields:
        assert 0 <= value < (1 << width)
        word = (word << width) | value
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true",
                        help="round ties down instead of up, to see the check fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    corners = [0, 1, 255, 256, 510, 511]
    lines = []
    for n in range(args.count):
        if n < 400:
            pixels = [rng.choice(corners) for _ in range(8)]
            fx = [rng.choice([0, 1, 64, 126, 127]) for _ in range(2)]
            fy = [rng.choice([0, 1, 64, 126, 127]) for _ in range(2)]
        else:
            pixels = [rng.randrange(512) for _ in range(8)]
            fx = [rng.randrange(128) for _ in range(2)]
            fy = [rng.randrange(128) for _ in range(2)]
        weight = 0 if rng.random() < 0.3 else 2 * rng.randrange(16) + 1
        flagged = 1 if rng.random() < 0.05 else 0
        expected = output_pixel(pixels[0:4], pixels[4:8], fx, fy, weight, flagged)

        # The lane takes the even beamlet first and the odd beamlet's weight
        # (left beamlet odd: swap, weight 32 - WR, or 32 alone).
        port_weight = weight
        if rng.random() < 0.5:
            pixels = pixels[4:8] + pixels[0:4]
            fx, fy = fx[::-1], fy[::-1]
            port_weight = 32 - weight if weight else 32
        if args.corrupt and not flagged:
            left = bilinear(*pixels[0:4], fx[0], fy[0])
            right = bilinear(*pixels[4:8], fx[1], fy[1]) if weight else left
            total = (left << 5) + (right - left) * weight
            if (total + 8192) % 16384 == 0 and (total + 8192) >> 14 <= 255:
                expected -= 1
            if n == 0:
                expected ^= 1
        fields = [(flagged, 1), (port_weight, 6), (fx[0], 7), (fy[0], 7), (fx[1], 7), (fy[1], 7)]
        fields += [(p, 9) for p in pixels]
        fields += [(expected, 8)]
        lines.append(f"{pack(fields):032x}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
