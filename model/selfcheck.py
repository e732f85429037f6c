#!/usr/bin/env python3
# ===========================================================================
# selfcheck.py : self-check of the reference model
# ===========================================================================

import random
import sys
import traceback
from fractions import Fraction

import dnr_reference as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(actual, wanted, what):
    if actual != wanted:
        raise AssertionError(f"{what}: got {actual}, expected {wanted}")


def flat_stream(height, pixel, leading=0, first_flags=None):
    """in_data words of a flat stripe, with optional leading words and FIRST flags."""
    words = [model.pack_input(*pixel) for _ in range(leading)]
    count = model.STRIPE_WIDTH * height
    for index in range(count):
        first = index == 0 if first_flags is None else index in first_flags
        words.append(model.pack_input(*pixel, first=first))
    return words


# ---------------------------------------------------------------------------
# Transforms
# ---------------------------------------------------------------------------

@check
def haar_worked_values():
    expect(model.haar4(10, 3, 7, 2), [5, 2, 7, 5], "haar4(10, 3, 7, 2)")
    expect(model.haar4(0, 1, 0, 0), [0, 0, -1, 0], "haar4(0, 1, 0, 0)")
    expect(model.ihaar4(0, 0, -1, 0), [0, 1, 0, 0], "ihaar4(0, 0, -1, 0)")


@check
def haar_exactly_invertible():
    rng = random.Random(11)
    limit = 16368
    corners = [-limit, -1, 0, 1, limit]
    cases = [(a, b, c, d) for a in corners for b in corners
             for c in corners for d in corners]
    cases += [tuple(rng.randint(-limit, limit) for _ in range(4)) for _ in range(20000)]
    for values in cases:
        expect(model.ihaar4(*model.haar4(*values)), list(values), f"ihaar4(haar4{values})")


@check
def wht_matches_definition():
    rng = random.Random(12)
    for _ in range(200):
        pixels = [rng.randint(-512, 1023) for _ in range(16)]
        wanted = []
        for u in range(4):
            for v in range(4):
                total = 0
                for i in range(4):
                    for j in range(4):
                        sign = (-1) ** (bin(u & i).count("1") + bin(v & j).count("1"))
                        total += sign * pixels[4 * i + j]
                wanted.append(total)
        expect(model.wht4(pixels), wanted, "wht4 against its definition")
    expect(model.wht4([1023] * 16)[0], 16368, "DC of a full-scale block")


@check
def inverse_rounding():
    expect(model.iwht4([8] + [0] * 15), [1] * 16, "0.5 rounds up")
    expect(model.iwht4([-8] + [0] * 15), [0] * 16, "-0.5 rounds up")
    expect(model.iwht4([-24] + [0] * 15), [-1] * 16, "-1.5 rounds up")
    expect(model.shrink(1, 512), 1, "shrink of 0.5")
    expect(model.shrink(-1, 512), 0, "shrink of -0.5")
    expect(model.shrink(-3, 512), -1, "shrink of -1.5")


@check
def wht_inverse_exact():
    rng = random.Random(13)
    cases = [[0] * 16, [1023] * 16, [-512] * 16, [511] * 16]
    cases += [[rng.randint(-512, 1023) for _ in range(16)] for _ in range(5000)]
    for pixels in cases:
        expect(model.iwht4(model.wht4(pixels)), pixels, "iwht4(wht4(p))")


# ---------------------------------------------------------------------------
# Weights
# ---------------------------------------------------------------------------

@check
def reciprocal_table():
    expect(len(model.RECIP), 256, "table length")
    for index, value in enumerate(model.RECIP):
        exact = Fraction(1 << 17, 256 + index)
        rounded = int(exact + Fraction(1, 2))
        expect(value, rounded, f"RECIP[{index}]")
        if not 257 <= value <= 512:
            raise AssertionError(f"RECIP[{index}] = {value} outside 257..512")
    expect((model.RECIP[0], model.RECIP[255]), (512, 257), "table ends")
    for index in range(1, 256):
        if model.RECIP[index] > model.RECIP[index - 1]:
            raise AssertionError(f"RECIP rises at {index}")


@check
def wiener_worked_values():
    # G^2 = 100 against sigma2 = 400 at each Haar level
    expect(model.wiener(10, 400, 0), 513, "W, h = 0")
    expect(model.wiener(10, 400, 1), 205, "W, h = 1")
    expect(model.wiener(10, 400, 2), 114, "W, h = 2")
    expect(model.wiener(-10, 400, 3), 114, "W, h = 3")
    expect(model.wiener(3200, 64, 0), 1023, "W of a bright DC")


@check
def wiener_zero_cases():
    for h in range(4):
        expect(model.wiener(0, 0, h), 1023, f"W for D = 0, h = {h}")
        expect(model.wiener(0, 4, h), 0, f"W for G = 0, h = {h}")
        expect(model.wiener(1, 0, h), 1023, f"W for G = 1, sigma2 = 0, h = {h}")
        expect(model.wiener(-32736, 0, h), 1023, f"W for sigma2 = 0, h = {h}")
    # p = 0 with G = 0
    expect(model.wiener(0, 1, 1), 0, "W for D = 1, G = 0")
    # sigma2 >> 2 leaves no noise at h = 0
    expect(model.wiener(5, 3, 0), 1023, "W for sigma2 = 3, h = 0")


@check
def wiener_range_and_accuracy():
    rng = random.Random(14)
    for _ in range(20000):
        g = rng.choice([rng.randint(-40, 40), rng.randint(-32736, 32736)])
        sigma2 = rng.choice([rng.randint(0, 64), rng.randint(0, 65535)])
        h = rng.randrange(4)
        weight = model.wiener(g, sigma2, h)
        if not 0 <= weight <= 1023:
            raise AssertionError(f"W = {weight} out of range")
        denominator = g * g + model.noise_variance(sigma2, h)
        exact = 1024 * g * g / denominator if denominator else 1024
        if abs(weight - min(1023, exact)) > 8:
            raise AssertionError(f"W({g}, {sigma2}, {h}) = {weight}, exact {exact:.1f}")


@check
def stack_weight_values():
    expect(model.stack_weight(0), 1023, "w for S = 0")
    expect(model.stack_weight(64 * 1023 * 1023), 16, "w for 64 saturated W")
    expect(model.stack_weight(1023 * 1023), 1023, "w for one saturated W")
    expect(model.stack_weight(1 << 21), 512, "w for S = 2")
    expect(model.stack_weight(1 << 22), 256, "w for S = 4")
    expect(model.stack_weight(3 << 20), 341, "w for S = 3")
    expect(model.stack_weight(1), 1023, "w for S = 1 LSB")


@check
def stack_weight_range():
    rng = random.Random(15)
    for _ in range(20000):
        weights = [rng.choice([0, 1023, rng.randint(0, 1023)]) for _ in range(64)]
        value = model.stack_weight(sum(weight * weight for weight in weights))
        if not 16 <= value <= 1023:
            raise AssertionError(f"w = {value} outside 16..1023")


# ---------------------------------------------------------------------------
# Matching
# ---------------------------------------------------------------------------

@check
def ranking_flat_guide():
    height = 16
    guide = [[300] * model.STRIPE_WIDTH for _ in range(height)]
    expect(model.match(guide, 10, 6, height), [(0, 0), (-4, -4), (-3, -4), (-2, -4)],
           "ties in raster order")
    expect(model.match(guide, 34, 0, height), [(0, 0), (-4, 0), (-3, 0), (-2, 0)],
           "top edge")
    expect(model.match(guide, 4, 2, height), [(0, 0), (-4, -2), (-3, -2), (-2, -2)],
           "left edge, row 2")


@check
def ranking_planted_blocks():
    rng = random.Random(16)
    height = 16
    x, y = 12, 6
    guide = [[rng.randrange(1024) for _ in range(model.STRIPE_WIDTH)]
             for _ in range(height)]
    reference = model.block_pixels(guide, x, y)

    # twins at (0, -4) and (-4, 0), one pixel off at (-4, -4)
    for (dx, dy), change in (((0, -4), 0), ((-4, 0), 0), ((-4, -4), 1)):
        for i in range(16):
            guide[y + dy + i // 4][x + dx + i % 4] = reference[i]
        guide[y + dy][x + dx] = (reference[0] + change) % 1024
    expect(model.match(guide, x, y, height), [(0, 0), (0, -4), (-4, 0), (-4, -4)],
           "reference first, SAD-0 ties by raster index")


@check
def ranking_validity():
    height = 8
    guide = [[(7 * column + 13 * row) % 1024 for column in range(model.STRIPE_WIDTH)]
             for row in range(height)]
    for x, y in model.reference_positions(height):
        for dx, dy in model.match(guide, x, y, height):
            if not model.candidate_valid(x + dx, y + dy, height):
                raise AssertionError(f"invalid block ({dx}, {dy}) at ({x}, {y})")


# ---------------------------------------------------------------------------
# Aggregation and normalizer
# ---------------------------------------------------------------------------

@check
def contribution_values():
    expect(model.contribution(1023, 1000), 63938, "n(1023, 1000)")
    expect(model.contribution(1023, 512), 32736, "n(1023, 512)")
    expect(model.contribution(1023, 1023), 65408, "largest n")
    expect(model.contribution(16, 1), 1, "n(16, 1) rounds half up")
    expect(model.contribution(1, 7), 0, "n(1, 7)")


@check
def halving_threshold():
    sums, halved = model.add_contribution([0, 0, 0, 65535 - 16], 16, (0, 0, 0))
    expect((sums, halved), ([0, 0, 0, 65535], False), "weight sum at 65535")
    sums, halved = model.add_contribution([0, 0, 0, 65536 - 16], 16, (0, 0, 0))
    expect((sums, halved), ([0, 0, 0, 32768], True), "weight sum at 65536")
    sums, halved = model.add_contribution([3, 65535 - 1, 5, 7], 16, (0, 1, 0))
    expect((sums, halved), ([3, 65535, 5, 23], False), "Cb at 65535")
    sums, halved = model.add_contribution([3, 65535, 5, 7], 16, (0, 1, 0))
    expect((sums, halved), ([1, 32768, 2, 11], True), "Cb at 65536 halves all four")


@check
def aggregation_order():
    start = [60000, 0, 0, 1000]
    small = (16, (1023, 0, 0))
    large = (1023, (100, 0, 0))

    sums, first = model.add_contribution(start, *small)
    sums, second = model.add_contribution(sums, *large)
    expect((sums, first, second), ([33708, 0, 0, 1019], False, True), "small, then large")
    expect(model.normalize(sums[0], sums[3]), 529, "output, small first")

    sums, first = model.add_contribution(start, *large)
    sums, second = model.add_contribution(sums, *small)
    expect((sums, first, second), ([34220, 0, 0, 1027], True, False), "large, then small")
    expect(model.normalize(sums[0], sums[3]), 533, "output, large first")


@check
def normalizer_rounding():
    expect(model.normalize(1, 32), 1, "0.5 rounds up")
    expect(model.normalize(2, 32), 1, "1.0")
    expect(model.normalize(3, 32), 2, "1.5 rounds up")
    expect(model.normalize(5, 32), 3, "2.5 rounds up")
    expect(model.normalize(6394, 1023), 100, "one contribution of 100")
    expect(model.normalize(0, 1023), 0, "zero")
    expect(model.normalize(65472, 1024), 1023, "1023.0")
    expect(model.normalize(65535, 1024), 1023, "1023.98 saturates")
    expect(model.normalize(65535, 16), 1023, "far over saturates")


@check
def quad_issue_order():
    expect(model.QUAD_ORDER, [0, 1, 4, 5, 2, 3, 6, 7, 8, 9, 12, 13, 10, 11, 14, 15],
           "quads in raster order")


# ---------------------------------------------------------------------------
# Stack and stripe
# ---------------------------------------------------------------------------

@check
def flat_stack_by_hand():
    guide = [[200] * 16 for _ in range(4)]
    color = [[(100, 512, 512)] * 16 for _ in range(4)]

    # G[0][0] = 3200 gives W = 1023, every other W = 0, so S = 1023^2
    expect(model.stack_weight(1023 * 1023), 1023, "w")
    expect(model.shrink(1600, 1023), 1598, "shrunk Y DC")
    expect(model.iwht4([1598] + [0] * 15), [100] * 16, "inverse of the Y DC")
    weight, pixels = model.filter_stack(guide, color, 64)
    expect(weight, 1023, "stack weight")
    expect(pixels, [[[100, 512, 512]] * 16] * 4, "filtered pixels")


@check
def half_weight_stack_by_hand():
    guide = [[1] * 16 for _ in range(4)]
    color = [[(100, 600, 400)] * 16 for _ in range(4)]

    # G[0][0] = 16 against sigma2_0 = 256 gives W = 512, and S = 2^18
    expect(model.wiener(16, 1024, 0), 512, "W of the DC")
    expect(model.stack_weight(512 * 512), 1023, "w")

    # DC 1600, 1408 and -1792 halve to 800, 704 and -896
    weight, pixels = model.filter_stack(guide, color, 1024)
    expect(weight, 1023, "stack weight")
    expect(pixels, [[[50, 556, 456]] * 16] * 4, "filtered pixels")


@check
def datapath_widths_hold():
    rng = random.Random(17)
    for _ in range(300):
        extreme = rng.random() < 0.5
        guide = [[rng.choice([0, 1023]) if extreme else rng.randrange(1024)
                  for _ in range(16)] for _ in range(4)]
        color = [[tuple(rng.choice([0, 1023]) if extreme else rng.randrange(1024)
                        for _ in range(3)) for _ in range(16)] for _ in range(4)]
        sigma2 = rng.choice([0, 1, 65535, rng.randrange(65536)])
        weight, pixels = model.filter_stack(guide, color, sigma2)
        if not 16 <= weight <= 1023:
            raise AssertionError(f"w = {weight}")


@check
def flat_stripe_by_hand():
    words = flat_stream(8, (100, 512, 512, 200))
    outputs, status = model.run_stripes(words, [(4, 64)])
    expect(len(outputs), 256, "output count")

    # Y 100, Cb and Cr 512, FIRST on the first word and LAST on the last
    plain = 0x20080064
    expect(outputs[0], plain | 1 << 30, "first output word")
    expect(outputs[-1], plain | 1 << 31, "last output word")
    expect(set(outputs[1:-1]), {plain}, "other output words")

    # Cb at 512 halves on its third contribution of 32736
    expect(status, (0, 1), "status")


@check
def framing_rules():
    reference, _ = model.run_stripes(flat_stream(8, (100, 512, 512, 200)), [(4, 64)])

    leading = flat_stream(8, (100, 512, 512, 200), leading=5)
    outputs, status = model.run_stripes(leading, [(4, 64)])
    expect((outputs, status[0]), (reference, 0), "leading words discarded")

    misplaced = flat_stream(8, (100, 512, 512, 200), first_flags={0, 123})
    outputs, status = model.run_stripes(misplaced, [(4, 64)])
    expect((outputs, status[0]), (reference, 1), "FIRST inside a stripe")

    second = flat_stream(8, (100, 512, 512, 200))
    missing = second + flat_stream(8, (100, 512, 512, 200), first_flags=set())
    outputs, status = model.run_stripes(missing, [(4, 64), (4, 64)])
    expect((outputs, status[0]), (reference + reference, 1), "FIRST missing on a stripe")

    for half_height in (0, 3):
        outputs, _ = model.run_stripes(second, [(half_height, 64)])
        expect(outputs, reference, f"HALF_HEIGHT {half_height} clamped")


# ---------------------------------------------------------------------------
# Output range
# ---------------------------------------------------------------------------

@check
def legal_range_bounds():
    for value, luma, chroma in ((0, 64, 64), (63, 64, 64), (64, 64, 64), (65, 65, 65),
                                (512, 512, 512), (939, 939, 939), (940, 940, 940),
                                (941, 940, 941), (959, 940, 959), (960, 940, 960),
                                (961, 940, 960), (1023, 940, 960)):
        expect(model.legal_range((value, value, value)), (luma, chroma, chroma),
               f"narrow range of {value}")
    expect(model.legal_range((20, 1000, 700)), (64, 960, 700), "channels clamped apart")


@check
def output_range_flat_stripe():
    words = flat_stream(8, (20, 1000, 990, 200))
    plain, plain_status = model.run_stripes(words, [(4, 64)])
    clear, clear_status = model.run_stripes(words, [(4, 64, 0)])
    expect((clear, clear_status), (plain, plain_status), "OUTPUT_RANGE clear as release 1.1")

    # Y stays under 64 and both chroma channels over 960 unclamped
    codes = {tuple((word >> (10 * channel)) & 0x3FF for channel in range(3)) for word in plain}
    for code in codes:
        if not (code[0] < 64 and code[1] > 960 and code[2] > 960):
            raise AssertionError(f"unclamped code {code} inside the range")

    narrow, narrow_status = model.run_stripes(words, [(4, 64, 1)])
    expect(narrow_status, plain_status, "status with OUTPUT_RANGE set")
    legal = 64 | 960 << 10 | 960 << 20
    expect(narrow[0], legal | 1 << 30, "first output word, FIRST kept")
    expect(narrow[-1], legal | 1 << 31, "last output word, LAST kept")
    expect(set(narrow[1:-1]), {legal}, "other output words")


@check
def output_range_per_stripe():
    rng = random.Random(18)
    words = []
    for _ in range(3):
        pixels = [tuple(rng.randrange(1024) for _ in range(4))
                  for _ in range(model.STRIPE_WIDTH * 8)]
        words.extend(model.pack_input(*pixel, first=index == 0)
                     for index, pixel in enumerate(pixels))
    plain, _ = model.run_stripes(words, [(4, 16 * 4)] * 3)
    mixed, _ = model.run_stripes(words, [(4, 16 * 4, 1), (4, 16 * 4, 0), (4, 16 * 4, 1)])

    # stripes 0 and 2 clamped, stripe 1 as it was
    count = model.OUTPUT_WIDTH * 8
    changed = 0
    for index, (word, plain_word) in enumerate(zip(mixed, plain)):
        if index // count == 1:
            expect(word, plain_word, f"word {index} of the stripe with OUTPUT_RANGE clear")
            continue
        pixel = tuple((plain_word >> (10 * channel)) & 0x3FF for channel in range(3))
        wanted = model.pack_output(model.legal_range(pixel), plain_word >> 30 & 1, plain_word >> 31)
        expect(word, wanted, f"word {index} of a stripe with OUTPUT_RANGE set")
        changed += word != plain_word
    if changed == 0:
        raise AssertionError("no word changed by the clamp")


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            print(traceback.format_exc(limit=2).rstrip())
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
