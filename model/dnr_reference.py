# ===========================================================================
# dnr_reference.py : bit-exact reference model of kamacite-dnr
# ===========================================================================

"""Bit-exact reference model of the kamacite-dnr denoiser.

Written from the kamacite-dnr block specification (sections 1 and 2.8 to
2.10) and the kamacite-dnr interface specification (sections 2 and 3),
including the output range of release 1.2.
Every step is integer arithmetic, and Python's >> is the arithmetic shift
(>>>) of the specification.
"""

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

STRIPE_WIDTH      = 40
OUTPUT_FIRST      = 4
OUTPUT_WIDTH      = 32
BLOCK_SIZE        = 4
REFERENCE_STEP    = 2
STACK_BLOCKS      = 4
CHANNELS          = 3
CHROMA_OFFSET     = 512
PIXEL_MAX         = 1023
WEIGHT_MAX        = 1023
SUM_LIMIT         = 1 << 16
HALF_HEIGHT_MIN   = 4
HALF_HEIGHT_MAX   = 1023
SIGMA2_MAX        = (1 << 16) - 1

# narrow-range quantization levels, Recommendation ITU-R BT.709, part 2, section 6
OUTPUT_RANGE_BIT  = 30
LEGAL_LOW         = 64
LEGAL_HIGH        = (940, 960, 960)

# candidate offsets in raster index order, n = 8 (dy + 4) + (dx + 4)
SEARCH_OFFSETS = [(dx, dy) for dy in range(-4, 4) for dx in range(-4, 4)]


# ---------------------------------------------------------------------------
# Reciprocal table
# ---------------------------------------------------------------------------

def reciprocal_entry(index):
    """2^17 / (256 + index), rounded half up."""
    return ((1 << 18) + 256 + index) // (512 + 2 * index)


RECIP = [reciprocal_entry(index) for index in range(256)]


def leading_one(value):
    """Return (p, m): p = floor(log2 value), m = value normalized to 256..511."""
    position = value.bit_length() - 1
    if position >= 8:
        mantissa = value >> (position - 8)
    else:
        mantissa = value << (8 - position)
    return position, mantissa


# ---------------------------------------------------------------------------
# Transforms
# ---------------------------------------------------------------------------

def hadamard4(values):
    """Four-point Walsh-Hadamard in natural order, unnormalized."""
    sum_low = values[0] + values[1]
    difference_low = values[0] - values[1]
    sum_high = values[2] + values[3]
    difference_high = values[2] - values[3]
    return [sum_low + sum_high,
            difference_low + difference_high,
            sum_low - sum_high,
            difference_low - difference_high]


def hadamard_2d(values):
    """Separable 4x4 Hadamard of 16 row-major values, result at 4u+v."""
    rows = [hadamard4(values[4 * i:4 * i + 4]) for i in range(4)]
    result = [0] * 16
    for v in range(4):
        column = hadamard4([rows[i][v] for i in range(4)])
        for u in range(4):
            result[4 * u + v] = column[u]
    return result


def wht4(pixels):
    """16 pixels (row-major) to 16 coefficients, k = 4u + v."""
    return hadamard_2d(pixels)


def iwht4(coefficients):
    """16 coefficients to 16 values, rounded half up, before offset and clamp."""
    return [(total + 8) >> 4 for total in hadamard_2d(coefficients)]


def haar4(a, b, c, d):
    """Lifting Haar across four blocks, returns [s3, d3, d1, d2] for h = 0..3."""
    d1 = a - b
    d2 = c - d
    s1 = b + (d1 >> 1)
    s2 = d + (d2 >> 1)
    d3 = s1 - s2
    s3 = s2 + (d3 >> 1)
    return [s3, d3, d1, d2]


def ihaar4(s3, d3, d1, d2):
    """Inverse lifting Haar, returns the four blocks' coefficients [T0..T3]."""
    s2 = s3 - (d3 >> 1)
    s1 = d3 + s2
    t3 = s2 - (d2 >> 1)
    t2 = d2 + t3
    t1 = s1 - (d1 >> 1)
    t0 = d1 + t1
    return [t0, t1, t2, t3]


# ---------------------------------------------------------------------------
# Weights
# ---------------------------------------------------------------------------

def noise_variance(sigma2, h):
    """Noise variance of Haar output h for the ring's sigma2."""
    if h == 0:
        return sigma2 >> 2
    if h == 1:
        return sigma2
    return 2 * sigma2


def wiener(g, sigma2, h):
    """Wiener weight W = G^2 / (G^2 + sigma2_h), unsigned Q0.10."""
    energy = g * g
    denominator = energy + noise_variance(sigma2, h)
    if denominator == 0:
        return WEIGHT_MAX

    position, mantissa = leading_one(denominator)
    reciprocal = RECIP[mantissa - 256]
    if position == 0:
        return min(WEIGHT_MAX, 2 * energy * reciprocal)
    rounded = (2 * energy * reciprocal + (1 << (position - 1))) >> position
    return min(WEIGHT_MAX, rounded)


def stack_weight(s):
    """Stack weight w = 1 / S for S the sum of W^2, unsigned Q0.10."""
    if s == 0:
        return WEIGHT_MAX

    position, mantissa = leading_one(s)
    reciprocal = RECIP[mantissa - 256]
    if position <= 21:
        return min(WEIGHT_MAX, reciprocal << (21 - position))
    shift = position - 21
    return min(WEIGHT_MAX, (reciprocal + (1 << (shift - 1))) >> shift)


def shrink(coefficient, weight):
    """Coefficient scaled by a Q0.10 weight, rounded half up."""
    return (coefficient * weight + 512) >> 10


# ---------------------------------------------------------------------------
# Matching
# ---------------------------------------------------------------------------

def block_pixels(image, x, y):
    """The 16 pixels of the 4x4 block at column x, row y, row-major."""
    return [value
            for row in image[y:y + BLOCK_SIZE]
            for value in row[x:x + BLOCK_SIZE]]


def candidate_valid(x, y, height):
    """True when the block at (x, y) lies inside the stripe."""
    return (0 <= x and x + BLOCK_SIZE - 1 <= STRIPE_WIDTH - 1
            and 0 <= y and y + BLOCK_SIZE - 1 <= height - 1)


def block_sad(first, second):
    """Sum of absolute differences of two blocks."""
    return sum(abs(a - b) for a, b in zip(first, second))


def match(guide, x, y, height):
    """The stack's four (dx, dy) offsets, reference block first.

    Blocks 1 to 3 are the valid non-reference candidates with the smallest
    (SAD, raster index).
    """
    reference = block_pixels(guide, x, y)
    ranked = []
    for index, (dx, dy) in enumerate(SEARCH_OFFSETS):
        if dx == 0 and dy == 0:
            continue
        if not candidate_valid(x + dx, y + dy, height):
            continue
        sad = block_sad(reference, block_pixels(guide, x + dx, y + dy))
        ranked.append((sad, index, (dx, dy)))
    ranked.sort()
    return [(0, 0)] + [offset for _, _, offset in ranked[:STACK_BLOCKS - 1]]


# ---------------------------------------------------------------------------
# Stack filter
# ---------------------------------------------------------------------------

def check_signed(values, bits, what):
    """Raise when a value leaves the datapath width the specification states."""
    limit = 1 << (bits - 1)
    for value in values:
        if not -limit <= value < limit:
            raise ValueError(f"{what} {value} exceeds {bits} bits")


def stack_transform(blocks):
    """Forward transform of four blocks, returned as X[h][k]."""
    transformed = [wht4(block) for block in blocks]
    result = [[0] * 16 for _ in range(4)]
    for k in range(16):
        outputs = haar4(*(transformed[b][k] for b in range(4)))
        for h in range(4):
            result[h][k] = outputs[h]
    return result


def inverse_stack_transform(coefficients):
    """Inverse transform of X'[h][k], returned as four blocks of 16 values."""
    transformed = [[0] * 16 for _ in range(4)]
    for k in range(16):
        outputs = ihaar4(*(coefficients[h][k] for h in range(4)))
        check_signed(outputs, 18, "inverse lifting output")
        for b in range(4):
            transformed[b][k] = outputs[b]

    blocks = []
    for block in transformed:
        check_signed(hadamard_2d(block), 22, "inverse transform sum")
        blocks.append(iwht4(block))
    return blocks


def filter_stack(guide_blocks, color_blocks, sigma2):
    """Filter one stack, returns (w, pixels[4][16][3]) with pixels clamped.

    guide_blocks is [4][16], color_blocks [4][16][3] as (Y, Cb, Cr).
    """
    guide = stack_transform(guide_blocks)
    check_signed([value for row in guide for value in row], 16, "guide coefficient")
    weights = [[wiener(guide[h][k], sigma2, h) for k in range(16)]
               for h in range(4)]
    weight = stack_weight(sum(value * value for row in weights for value in row))

    pixels = [[[0] * CHANNELS for _ in range(16)] for _ in range(STACK_BLOCKS)]
    for channel in range(CHANNELS):
        offset = CHROMA_OFFSET if channel else 0
        blocks = [[color_blocks[b][i][channel] - offset for i in range(16)]
                  for b in range(STACK_BLOCKS)]
        coefficients = stack_transform(blocks)
        check_signed([value for row in coefficients for value in row], 16,
                     "color coefficient")

        shrunk = [[shrink(coefficients[h][k], weights[h][k]) for k in range(16)]
                  for h in range(4)]
        restored = inverse_stack_transform(shrunk)
        for b in range(STACK_BLOCKS):
            for i in range(16):
                value = restored[b][i] + offset
                pixels[b][i][channel] = min(PIXEL_MAX, max(0, value))
    return weight, pixels


# ---------------------------------------------------------------------------
# Aggregation and normalizer
# ---------------------------------------------------------------------------

def contribution(weight, value):
    """Numerator contribution (w v + 8) >> 4."""
    return (weight * value + 8) >> 4


def add_contribution(sums, weight, values):
    """Add one block pixel to a pixel's sums [Y, Cb, Cr, weight].

    Returns (sums, halved). When any 17-bit result reaches 2^16 all four
    are stored halved.
    """
    totals = [sums[channel] + contribution(weight, values[channel])
              for channel in range(CHANNELS)]
    totals.append(sums[CHANNELS] + weight)
    if any(total >= SUM_LIMIT for total in totals):
        return [total >> 1 for total in totals], True
    return totals, False


def normalize(numerator, weight_sum):
    """Output code n x 16 / s, rounded half up and saturated to 10 bits."""
    return min(PIXEL_MAX, (32 * numerator + weight_sum) // (2 * weight_sum))


def legal_range(pixel):
    """(Y, Cb, Cr) clamped to narrow range: Y to 64..940, Cb and Cr to 64..960."""
    return tuple(min(high, max(LEGAL_LOW, value))
                 for value, high in zip(pixel, LEGAL_HIGH))


def quad_order():
    """Block pixel indices in issue order: 2x2 quads in raster order."""
    order = []
    for quad_row in (0, 2):
        for quad_column in (0, 2):
            for i in (0, 1):
                for j in (0, 1):
                    order.append(4 * (quad_row + i) + quad_column + j)
    return order


QUAD_ORDER = quad_order()


# ---------------------------------------------------------------------------
# Stripes
# ---------------------------------------------------------------------------

def reference_positions(height):
    """Reference block corners (x, y) in processing order."""
    return [(x, y)
            for y in range(0, height - BLOCK_SIZE + 1, REFERENCE_STEP)
            for x in range(OUTPUT_FIRST, OUTPUT_FIRST + OUTPUT_WIDTH, REFERENCE_STEP)]


def clamp_half_height(half_height):
    """HALF_HEIGHT as the ring update clamps it."""
    return min(HALF_HEIGHT_MAX, max(HALF_HEIGHT_MIN, half_height))


def filter_stripe(rows, sigma2):
    """Filter one stripe, returns (output pixels [H][32] of (Y, Cb, Cr), halved).

    rows holds H rows of 40 (Y, Cb, Cr, guide) tuples.
    """
    height = len(rows)
    guide = [[pixel[3] for pixel in row] for row in rows]
    color = [[pixel[:3] for pixel in row] for row in rows]
    sums = [[[0, 0, 0, 0] for _ in range(OUTPUT_WIDTH)] for _ in range(height)]
    halved = False

    # stacks in processing order
    for x, y in reference_positions(height):
        offsets = match(guide, x, y, height)
        guide_blocks = [block_pixels(guide, x + dx, y + dy) for dx, dy in offsets]
        color_blocks = [block_pixels(color, x + dx, y + dy) for dx, dy in offsets]
        weight, pixels = filter_stack(guide_blocks, color_blocks, sigma2)

        # blocks 0 to 3, quads in raster order
        for b, (dx, dy) in enumerate(offsets):
            for i in QUAD_ORDER:
                row = y + dy + i // 4
                column = x + dx + i % 4 - OUTPUT_FIRST
                if not 0 <= column < OUTPUT_WIDTH:
                    continue
                updated, overflow = add_contribution(sums[row][column], weight,
                                                     pixels[b][i])
                sums[row][column] = updated
                halved = halved or overflow

    # normalizer
    output = [[tuple(normalize(pixel[channel], pixel[CHANNELS])
                     for channel in range(CHANNELS))
               for pixel in row]
              for row in sums]
    return output, halved


# ---------------------------------------------------------------------------
# Stream formats
# ---------------------------------------------------------------------------

def unpack_input(word):
    """in_data word to ((Y, Cb, Cr, guide), FIRST)."""
    pixel = tuple((word >> (10 * field)) & 0x3FF for field in range(4))
    return pixel, (word >> 40) & 1


def pack_input(y, cb, cr, guide, first=False, reserved=0):
    """(Y, Cb, Cr, guide, FIRST, reserved bits 63:41) to an in_data word."""
    return (y | cb << 10 | cr << 20 | guide << 30
            | int(first) << 40 | (reserved & ((1 << 23) - 1)) << 41)


def pack_output(pixel, first, last):
    """(Y, Cb, Cr) and flags to an out_data word."""
    y, cb, cr = pixel
    return y | cb << 10 | cr << 20 | int(first) << 30 | int(last) << 31


def frame_stream(words, heights):
    """Split in_data words into stripes by count, returns (stripes, frame_error).

    Words before the first FIRST are discarded. Each stripe is a list of H
    rows of 40 pixels, with H from heights in stripe order.
    """
    stripes = []
    frame_error = False
    started = False
    pixels = []
    for word in words:
        pixel, first = unpack_input(word)
        if not started:
            if not first:
                continue
            started = True

        # FIRST checked against the count
        if first != (len(pixels) == 0):
            frame_error = True

        if not pixels and len(stripes) == len(heights):
            raise ValueError("stream holds more stripes than configurations")
        pixels.append(pixel)

        height = heights[len(stripes)]
        if len(pixels) == STRIPE_WIDTH * height:
            rows = [pixels[STRIPE_WIDTH * r:STRIPE_WIDTH * (r + 1)]
                    for r in range(height)]
            stripes.append(rows)
            pixels = []

    if pixels:
        raise ValueError("stream ends inside a stripe")
    if len(stripes) != len(heights):
        raise ValueError("stream holds fewer stripes than configurations")
    return stripes, frame_error


def run_stripes(pixels, stripes):
    """The whole block on an input stream, returns (outputs, status).

    pixels is the list of 64-bit in_data words, stripes the (half_height,
    sigma2) or (half_height, sigma2, output_range) that each stripe takes, as
    written to the ring. A stripe without output_range takes it clear.
    outputs is the list of 32-bit out_data words and status is (frame_error,
    sum_halved).
    """
    heights = [2 * clamp_half_height(stripe[0]) for stripe in stripes]
    framed, frame_error = frame_stream(pixels, heights)

    outputs = []
    sum_halved = False
    for rows, stripe in zip(framed, stripes):
        sigma2 = stripe[1]
        output_range = len(stripe) > 2 and bool(stripe[2])
        filtered, halved = filter_stripe(rows, sigma2 & SIGMA2_MAX)
        sum_halved = sum_halved or halved
        height = len(filtered)
        for row in range(height):
            for column in range(OUTPUT_WIDTH):
                first = row == 0 and column == 0
                last = row == height - 1 and column == OUTPUT_WIDTH - 1
                pixel = filtered[row][column]
                if output_range:
                    pixel = legal_range(pixel)
                outputs.append(pack_output(pixel, first, last))
    return outputs, (int(frame_error), int(sum_halved))
