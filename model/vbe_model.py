"""Bit-exact reference model of the Shetland-VBE blur.

Usage: filter_stripe(pixels, k, width, height) filters one stripe and filter_frame(frame, width, height) a whole frame.
pack_input_beats and pack_output_beats give the s_axis and m_axis beats, and `python3 model/test_model.py` runs the self-checks.
"""

from collections import namedtuple

REACH = 7
APRON = 21
STRIPE_OUT = 128
STRIPE_IN = STRIPE_OUT + 2 * APRON
STAGES = 3
COMPONENT_BITS = 10
COMPONENT_MAX = (1 << COMPONENT_BITS) - 1
SUM_BITS = 14

IN_LANES = 8
IN_BEATS = 22
OUT_LANES = 8
OUT_BEATS = 16

Beat = namedtuple("Beat", "tdata tlast tuser tdest")


# Normalization

RECIPROCAL = {length: (65536 + length // 2) // length for length in range(1, 2 * REACH + 2, 2)}


def normalize(total, length):
    value = (total * RECIPROCAL[length] + 32768) >> 16
    assert 0 <= value <= COMPONENT_MAX, (total, length, value)
    return value


def window_sum(values, centre, radius, step=1):
    # Check the bounds here because a negative index would wrap silently in Python.
    first = centre - radius * step
    last = centre + radius * step
    assert 0 <= first and last < len(values), (centre, radius, step, len(values))
    total = sum(values[first:last + 1:step])
    assert total < 1 << SUM_BITS
    return total


# Frame-edge clamp

def stripe_column(k, s):
    return STRIPE_OUT * k - APRON + s


def clamp_horizontal(r, k, s, width):
    x = stripe_column(k, s)
    if x < 0 or x >= width:
        return 0
    return min(r, REACH, s, STRIPE_IN - 1 - s, x, width - 1 - x)


def clamp_vertical(r, y, height):
    return min(r, REACH, y, height - 1 - y)


# Box stages

def horizontal_stage(luma, chroma, radii, count):
    out_luma = []
    out_chroma = []
    for s in range(count):
        rh = radii[s]
        rc = rh // 2
        out_luma.append(normalize(window_sum(luma, s, rh), 2 * rh + 1))
        out_chroma.append(normalize(window_sum(chroma, s, rc, 2), 2 * rc + 1))
    return out_luma, out_chroma


def vertical_stage(column, radii):
    return [normalize(window_sum(column, y, radii[y]), 2 * radii[y] + 1) for y in range(len(column))]


def transpose(rows):
    return [list(column) for column in zip(*rows)]


def stripe_stages(pixels, k, width, height):
    """Every intermediate result of one stripe, keyed by stage name."""
    assert len(pixels) == height and all(len(row) == STRIPE_IN for row in pixels)
    stages = {}

    # Clamp
    rh = [[clamp_horizontal(pixels[y][s][2], k, s, width) for s in range(STRIPE_IN)] for y in range(height)]
    rv = [[clamp_vertical(pixels[y][s][2], y, height) for s in range(STRIPE_IN)] for y in range(height)]
    stages["rh"] = rh
    stages["rv"] = rv

    # Horizontal stages
    # Stage n produces positions 0..169-7n only, and window_sum asserts that no window reads past them.
    luma = [[pixel[0] for pixel in row] for row in pixels]
    chroma = [[pixel[1] for pixel in row] for row in pixels]
    for stage in range(1, STAGES + 1):
        count = STRIPE_IN - REACH * stage
        rows = [horizontal_stage(luma[y], chroma[y], rh[y], count) for y in range(height)]
        luma = [row[0] for row in rows]
        chroma = [row[1] for row in rows]
        stages["h%d" % stage] = (luma, chroma)

    # Crop
    kept = range(APRON, APRON + STRIPE_OUT)
    luma = transpose([[row[s] for s in kept] for row in luma])
    chroma = transpose([[row[s] for s in kept] for row in chroma])
    radii = transpose([[row[s] for s in kept] for row in rv])
    stages["crop"] = (transpose(luma), transpose(chroma))

    # Vertical stages
    for stage in range(1, STAGES + 1):
        luma = [vertical_stage(luma[c], radii[c]) for c in range(STRIPE_OUT)]
        chroma = [vertical_stage(chroma[c], radii[c]) for c in range(STRIPE_OUT)]
        stages["v%d" % stage] = (transpose(luma), transpose(chroma))
    return stages


def filter_stripe(pixels, k, width, height):
    """pixels[y][s] = (Y, C, r) for s in 0..169; returns out[y][c] = (Y, C) for c in 0..127."""
    luma, chroma = stripe_stages(pixels, k, width, height)["v%d" % STAGES]
    return [list(zip(luma[y], chroma[y])) for y in range(height)]


# Running-sum form

def running_window_sums(values, radii):
    """Window sums by incremental update, as a box stage keeps them.

    Returns the sums and, per position, the number of taps that entered or left.
    """
    sums = []
    taps = []
    total = 0
    first, last = 0, -1
    for centre, radius in enumerate(radii):
        new_first, new_last = centre - radius, centre + radius
        entering = set(range(new_first, new_last + 1)) - set(range(first, last + 1))
        leaving = set(range(first, last + 1)) - set(range(new_first, new_last + 1))
        total += sum(values[i] for i in entering) - sum(values[i] for i in leaving)
        assert 0 <= total < 1 << SUM_BITS
        sums.append(total)
        taps.append(len(entering) + len(leaving))
        first, last = new_first, new_last
    return sums, taps


def check_stage_definitions(pixels, k, width, height):
    """Recompute every stage of stripe_stages from running sums and compare.

    Returns the largest tap count seen on a radius step of at most one.
    """
    stages = stripe_stages(pixels, k, width, height)
    worst_small_step = 0

    def compare(values, radii, outputs, label):
        nonlocal worst_small_step
        sums, taps = running_window_sums(values, radii)
        expected = [normalize(total, 2 * radius + 1) for total, radius in zip(sums, radii)]
        assert expected == outputs, label
        for i in range(1, len(radii)):
            if abs(radii[i] - radii[i - 1]) <= 1:
                worst_small_step = max(worst_small_step, taps[i])

    # Horizontal
    luma = [[pixel[0] for pixel in row] for row in pixels]
    chroma = [[pixel[1] for pixel in row] for row in pixels]
    for stage in range(1, STAGES + 1):
        out_luma, out_chroma = stages["h%d" % stage]
        count = len(out_luma[0])
        for y in range(height):
            rh = stages["rh"][y][:count]
            compare(luma[y], rh, out_luma[y], "h%d luma row %d" % (stage, y))
            for parity in (0, 1):
                rc = [radius // 2 for radius in rh[parity::2]]
                compare(chroma[y][parity::2], rc, out_chroma[y][parity::2],
                        "h%d chroma row %d parity %d" % (stage, y, parity))
        luma, chroma = out_luma, out_chroma

    # Vertical
    luma, chroma = stages["crop"]
    for stage in range(1, STAGES + 1):
        out_luma, out_chroma = stages["v%d" % stage]
        for c in range(STRIPE_OUT):
            rv = [stages["rv"][y][APRON + c] for y in range(height)]
            for plane, out_plane, name in ((luma, out_luma, "luma"), (chroma, out_chroma, "chroma")):
                column = [plane[y][c] for y in range(height)]
                compare(column, rv, [out_plane[y][c] for y in range(height)],
                        "v%d %s column %d" % (stage, name, c))
        luma, chroma = out_luma, out_chroma
    return worst_small_step


# Stream beats

def pack_input_beats(pixels, k, tdest):
    """s_axis beats of one stripe: 22 beats a row, the last with two pixels and tlast."""
    beats = []
    for y, row in enumerate(pixels):
        for beat in range(IN_BEATS):
            tdata = 0
            for lane, (luma, chroma, radius) in enumerate(row[IN_LANES * beat:IN_LANES * (beat + 1)]):
                word = luma | chroma << 10 | radius << 20
                tdata |= word << 24 * lane
            first = y == 0 and beat == 0
            beats.append(Beat(tdata, int(beat == IN_BEATS - 1), k << 1 | int(first), tdest))
    return beats


def unpack_input_beats(beats):
    pixels = []
    for index in range(0, len(beats), IN_BEATS):
        row = []
        for beat in beats[index:index + IN_BEATS]:
            for lane in range(IN_LANES):
                word = beat.tdata >> 24 * lane & 0xFFFFFF
                row.append((word & 0x3FF, word >> 10 & 0x3FF, word >> 20 & 0xF))
        pixels.append(row[:STRIPE_IN])
    return pixels


def pack_output_beats(out, k, tdest):
    """m_axis beats of one stripe: 16 beats a row, tlast on the 16th."""
    beats = []
    for y, row in enumerate(out):
        for beat in range(OUT_BEATS):
            tdata = 0
            for lane, (luma, chroma) in enumerate(row[OUT_LANES * beat:OUT_LANES * (beat + 1)]):
                tdata |= (luma | chroma << 10) << 20 * lane
            first = y == 0 and beat == 0
            beats.append(Beat(tdata, int(beat == OUT_BEATS - 1), k << 1 | int(first), tdest))
    return beats


def unpack_output_beats(beats):
    out = []
    for index in range(0, len(beats), OUT_BEATS):
        row = []
        for beat in beats[index:index + OUT_BEATS]:
            for lane in range(OUT_LANES):
                word = beat.tdata >> 20 * lane & 0xFFFFF
                row.append((word & 0x3FF, word >> 10))
        out.append(row)
    return out


# Frames

def split_frame(frame, width, height):
    """Cut frame[y][x] = (Y, C, r) into its stripes, with (0, 0, 0) for apron pixels outside the frame."""
    assert width % STRIPE_OUT == 0 and len(frame) == height
    stripes = []
    for k in range(width // STRIPE_OUT):
        pixels = []
        for y in range(height):
            row = []
            for s in range(STRIPE_IN):
                x = stripe_column(k, s)
                row.append(tuple(frame[y][x]) if 0 <= x < width else (0, 0, 0))
            pixels.append(row)
        stripes.append(pixels)
    return stripes


def merge_stripes(outputs, height):
    return [[pixel for out in outputs for pixel in out[y]] for y in range(height)]


def filter_frame(frame, width, height):
    stripes = split_frame(frame, width, height)
    outputs = [filter_stripe(pixels, k, width, height) for k, pixels in enumerate(stripes)]
    return merge_stripes(outputs, height)
