#!/usr/bin/env python3
# ===========================================================================
# accuracy.py : bit-exact model against real arithmetic
# ===========================================================================

import math
import random
import sys

import dnr_reference as model
from generate_cases import natural_rows

CHANNEL_NAMES = ("Y", "Cb", "Cr")


# ---------------------------------------------------------------------------
# Real-valued filter
# ---------------------------------------------------------------------------

def real_haar(a, b, c, d):
    d1 = a - b
    d2 = c - d
    s1 = b + d1 / 2
    s2 = d + d2 / 2
    d3 = s1 - s2
    return [s2 + d3 / 2, d3, d1, d2]


def real_inverse_haar(s3, d3, d1, d2):
    s2 = s3 - d3 / 2
    s1 = d3 + s2
    t3 = s2 - d2 / 2
    t1 = s1 - d1 / 2
    return [d1 + t1, t1, d2 + t3, t3]


def real_transform(blocks):
    transformed = [model.wht4(block) for block in blocks]
    return [real_haar(*(transformed[b][k] for b in range(4))) for k in range(16)]


def real_filter_stack(guide_blocks, color_blocks, sigma2):
    """Same steps as the model with real W, stack weight and no rounding.

    Returns (w, pixels[4][16][3]). D = 0 gives W = 1 and S = 0 gives w = 1,
    the values that the model's 1023 stands for.
    """
    guide = real_transform(guide_blocks)
    weights = []
    for k in range(16):
        row = []
        for h in range(4):
            energy = guide[k][h] ** 2
            denominator = energy + (sigma2 / 4, sigma2, 2 * sigma2, 2 * sigma2)[h]
            row.append(energy / denominator if denominator else 1.0)
        weights.append(row)
    total = sum(value * value for row in weights for value in row)
    weight = 1 / total if total else 1.0

    pixels = [[[0.0] * 3 for _ in range(16)] for _ in range(4)]
    for channel in range(3):
        offset = model.CHROMA_OFFSET if channel else 0
        blocks = [[color_blocks[b][i][channel] - offset for i in range(16)] for b in range(4)]
        coefficients = real_transform(blocks)
        restored = [real_inverse_haar(*(coefficients[k][h] * weights[k][h] for h in range(4)))
                    for k in range(16)]
        for b in range(4):
            values = model.hadamard_2d([restored[k][b] for k in range(16)])
            for i in range(16):
                pixels[b][i][channel] = min(1023.0, max(0.0, values[i] / 16 + offset))
    return weight, pixels


def real_filter_stripe(rows, sigma2):
    """Real-valued stripe output, [H][32] of (Y, Cb, Cr)."""
    height = len(rows)
    guide = [[pixel[3] for pixel in row] for row in rows]
    color = [[pixel[:3] for pixel in row] for row in rows]
    numerators = [[[0.0] * 3 for _ in range(model.OUTPUT_WIDTH)] for _ in range(height)]
    weight_sums = [[0.0] * model.OUTPUT_WIDTH for _ in range(height)]

    for x, y in model.reference_positions(height):
        offsets = model.match(guide, x, y, height)
        guide_blocks = [model.block_pixels(guide, x + dx, y + dy) for dx, dy in offsets]
        color_blocks = [model.block_pixels(color, x + dx, y + dy) for dx, dy in offsets]
        weight, pixels = real_filter_stack(guide_blocks, color_blocks, sigma2)
        for b, (dx, dy) in enumerate(offsets):
            for i in range(16):
                row = y + dy + i // 4
                column = x + dx + i % 4 - model.OUTPUT_FIRST
                if not 0 <= column < model.OUTPUT_WIDTH:
                    continue
                weight_sums[row][column] += weight
                for channel in range(3):
                    numerators[row][column][channel] += weight * pixels[b][i][channel]

    return [[tuple(min(1023.0, numerators[r][c][channel] / weight_sums[r][c])
                   for channel in range(3))
             for c in range(model.OUTPUT_WIDTH)]
            for r in range(height)]


# ---------------------------------------------------------------------------
# Stripes under test
# ---------------------------------------------------------------------------

def textured_stripe():
    return natural_rows(random.Random(21), 64, 3, 1), 16 * 9


def flat_stripe():
    rng = random.Random(22)
    rows = [[(round(700 + rng.gauss(0, 12)), round(480 + rng.gauss(0, 12)),
              round(560 + rng.gauss(0, 12)), round(600 + rng.gauss(0, 3)))
             for _ in range(model.STRIPE_WIDTH)]
            for _ in range(64)]
    return rows, 40000


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    print(f"{'stripe':<26} {'channel':<8} {'max error':>10} {'RMS error':>10}")
    for name, build in (("textured, sigma2 144", textured_stripe),
                        ("flat, sigma2 40000", flat_stripe)):
        rows, sigma2 = build()
        exact, halved = model.filter_stripe(rows, sigma2)
        real = real_filter_stripe(rows, sigma2)
        for channel in range(3):
            errors = [exact[r][c][channel] - real[r][c][channel]
                      for r in range(len(rows)) for c in range(model.OUTPUT_WIDTH)]
            largest = max(abs(error) for error in errors)
            rms = math.sqrt(sum(error * error for error in errors) / len(errors))
            print(f"{name:<26} {CHANNEL_NAMES[channel]:<8} {largest:>10.3f} {rms:>10.3f}")
        print(f"{'':<26} sums halved: {'yes' if halved else 'no'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
