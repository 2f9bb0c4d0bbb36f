#!/usr/bin/env python3
"""Self-checks of the reference model."""

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vbe_model as vbe  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# Random pictures

def random_walk(rng, length, low=0, high=15):
    value = rng.randint(low, high)
    walk = []
    for _ in range(length):
        value = min(high, max(low, value + rng.choice((-1, 0, 1))))
        walk.append(value)
    return walk


def random_frame(rng, width, height, radii="jumps"):
    frame = []
    for y in range(height):
        if radii == "walk":
            row_radii = random_walk(rng, width)
        else:
            row_radii = [rng.randint(0, 15) for _ in range(width)]
        frame.append([(rng.randint(0, 1023), rng.randint(0, 1023), row_radii[x]) for x in range(width)])
    return frame


# Independent brute force
# Whole frame rows and columns, prefix sums and a separately written rounding, with no stripes at all.

def brute_normalize(total, length):
    reciprocal = (2 * 65536 + length) // (2 * length)
    return (total * reciprocal + (1 << 15)) >> 16


def brute_box(values, radii, step):
    prefix = [[0], [0]]
    for index, value in enumerate(values):
        lane = prefix[index % step]
        lane.append(lane[-1] + value)
    out = []
    for index, radius in enumerate(radii):
        lane = prefix[index % step]
        middle = index // step
        total = lane[middle + radius + 1] - lane[middle - radius]
        out.append(brute_normalize(total, 2 * radius + 1))
    return out


def brute_frame(frame, width, height):
    luma = [[pixel[0] for pixel in row] for row in frame]
    chroma = [[pixel[1] for pixel in row] for row in frame]
    rh = [[min(pixel[2], 7, x, width - 1 - x) for x, pixel in enumerate(row)] for row in frame]
    rv = [[min(frame[y][x][2], 7, y, height - 1 - y) for x in range(width)] for y in range(height)]
    for _ in range(3):
        luma = [brute_box(luma[y], rh[y], 1) for y in range(height)]
        chroma = [brute_box(chroma[y], [r // 2 for r in rh[y]], 2) for y in range(height)]
    for _ in range(3):
        luma = [list(row) for row in zip(*[brute_box([luma[y][x] for y in range(height)],
                                                     [rv[y][x] for y in range(height)], 1)
                                           for x in range(width)])]
        chroma = [list(row) for row in zip(*[brute_box([chroma[y][x] for y in range(height)],
                                                       [rv[y][x] for y in range(height)], 1)
                                             for x in range(width)])]
    return [list(zip(luma[y], chroma[y])) for y in range(height)]


# Rounding

@test
def reciprocal_table():
    expected = {1: 65536, 3: 21845, 5: 13107, 7: 9362, 9: 7282, 11: 5958, 13: 5041, 15: 4369}
    assert vbe.RECIPROCAL == expected, vbe.RECIPROCAL


@test
def full_scale_fits_ten_bits():
    for length in range(1, 16, 2):
        assert vbe.normalize(1023 * length, length) == 1023, length
    pixels = [[(1023, 1023, 15)] * vbe.STRIPE_IN for _ in range(16)]
    for k in (0, 1, 5):
        out = vbe.filter_stripe(pixels, k, 768, 16)
        assert all(pixel == (1023, 1023) for row in out for pixel in row), k


@test
def rounding_against_exact_division():
    # R(13) is 3/65536 low, so sums of remainder 7 from 10927 up round down instead of up.
    for length in range(1, 16, 2):
        differences = [total for total in range(1023 * length + 1)
                       if vbe.normalize(total, length) != (2 * total + length) // (2 * length)]
        expected = list(range(10927, 1023 * 13 + 1, 13)) if length == 13 else []
        assert differences == expected, (length, differences[:4], len(differences))
    assert vbe.normalize(10927, 13) == 840


@test
def constant_image_stays_constant():
    rng = random.Random(11)
    for value in (0, 1, 2, 511, 512, 1000, 1022, 1023):
        frame = [[(value, 1023 - value, rng.randint(0, 15)) for _ in range(256)] for _ in range(16)]
        out = vbe.filter_frame(frame, 256, 16)
        assert all(pixel == (value, 1023 - value) for row in out for pixel in row), value


# Clamp

@test
def uhd_clamp_example():
    width, height = 3840, 2160
    x, y = 1000, 0
    k = x // vbe.STRIPE_OUT
    s = x - vbe.STRIPE_OUT * k + vbe.APRON
    assert vbe.stripe_column(k, s) == x
    assert vbe.clamp_horizontal(7, k, s, width) == 7
    assert vbe.clamp_vertical(7, y, height) == 0
    assert vbe.clamp_vertical(7, 1, height) == 1
    assert vbe.clamp_horizontal(7, 0, vbe.APRON, width) == 0
    assert vbe.clamp_horizontal(7, 0, vbe.APRON + 3, width) == 3
    assert vbe.clamp_horizontal(12, 8, 10, width) == 7
    assert vbe.clamp_horizontal(15, 8, 4, width) == 4
    assert vbe.clamp_horizontal(15, width // 128 - 1, vbe.APRON + 127, width) == 0


@test
def clamp_keeps_steps_of_one():
    rng = random.Random(12)
    for width in (128, 256, 384):
        height = 24
        across = random_walk(rng, width)
        down = random_walk(rng, height, -8, 8)
        frame = [[(0, 0, min(15, max(0, across[x] + down[y]))) for x in range(width)] for y in range(height)]
        for k, pixels in enumerate(vbe.split_frame(frame, width, height)):
            for y in range(height):
                # Out-of-frame apron radii are any value, so only in-frame neighbours follow a walk.
                row = [vbe.clamp_horizontal(pixels[y][s][2], k, s, width) for s in range(vbe.STRIPE_IN)]
                for s in range(1, vbe.STRIPE_IN):
                    assert abs(row[s] - row[s - 1]) <= 1, (width, k, y, s)
            for s in range(vbe.STRIPE_IN):
                column = [vbe.clamp_vertical(pixels[y][s][2], y, height) for y in range(height)]
                for y in range(1, height):
                    assert abs(column[y] - column[y - 1]) <= 1, (width, k, y, s)


@test
def first_window_is_one_sample():
    rng = random.Random(13)
    width, height = 384, 16
    frame = random_frame(rng, width, height)
    for k, pixels in enumerate(vbe.split_frame(frame, width, height)):
        for y in range(height):
            assert vbe.clamp_horizontal(pixels[y][0][2], k, 0, width) == 0
            assert vbe.clamp_horizontal(pixels[y][-1][2], k, vbe.STRIPE_IN - 1, width) == 0
        for s in range(vbe.STRIPE_IN):
            assert vbe.clamp_vertical(pixels[0][s][2], 0, height) == 0
            assert vbe.clamp_vertical(pixels[-1][s][2], height - 1, height) == 0
    for r in range(16):
        assert vbe.clamp_horizontal(r, 3, 0, 8192) == 0
        for s in range(vbe.APRON):
            assert vbe.clamp_horizontal(r, 0, s, 8192) == 0
            assert vbe.clamp_horizontal(r, 63, vbe.STRIPE_IN - 1 - s, 8192) == 0
        assert vbe.clamp_vertical(r, 0, 2160) == 0


# Filter

@test
def brute_force_matches_stripes():
    rng = random.Random(14)
    for width, height, radii in ((384, 16, "jumps"), (256, 20, "walk"), (128, 17, "jumps")):
        frame = random_frame(rng, width, height, radii)
        assert vbe.filter_frame(frame, width, height) == brute_frame(frame, width, height), (width, height)


@test
def running_sums_match_definition():
    rng = random.Random(15)
    width, height = 256, 16
    for radii in ("walk", "jumps"):
        frame = random_frame(rng, width, height, radii)
        for k, pixels in enumerate(vbe.split_frame(frame, width, height)):
            worst = vbe.check_stage_definitions(pixels, k, width, height)
            assert worst <= 2, (radii, k, worst)


@test
def outside_apron_never_reaches_output():
    rng = random.Random(16)
    width, height = 256, 16
    frame = random_frame(rng, width, height)
    stripes = vbe.split_frame(frame, width, height)
    last = len(stripes) - 1
    outside = {0: range(vbe.APRON), last: range(vbe.APRON + vbe.STRIPE_OUT, vbe.STRIPE_IN)}
    for k, columns in outside.items():
        reference = vbe.filter_stripe(stripes[k], k, width, height)
        for trial in range(3):
            changed = [list(row) for row in stripes[k]]
            for y in range(height):
                for s in columns:
                    changed[y][s] = (rng.randint(0, 1023), rng.randint(0, 1023), rng.randint(0, 15))
            assert vbe.filter_stripe(changed, k, width, height) == reference, (k, trial)


@test
def inside_apron_does_reach_output():
    # The apron check above is only meaningful if an in-frame apron pixel does change a kept output.
    width, height = 256, 16
    frame = [[(512, 512, 7)] * width for _ in range(height)]
    stripes = vbe.split_frame(frame, width, height)
    reference = vbe.filter_stripe(stripes[1], 1, width, height)
    changed = [list(row) for row in stripes[1]]
    changed[8][vbe.APRON - 1] = (0, 0, 7)
    changed[8][vbe.APRON - 2] = (512, 0, 7)
    out = vbe.filter_stripe(changed, 1, width, height)
    assert out[8][0][0] != reference[8][0][0]
    assert out[8][0][1] != reference[8][0][1]


# Stream format

@test
def input_beats_layout():
    rng = random.Random(17)
    height = 16
    pixels = [[(rng.randint(0, 1023), rng.randint(0, 1023), rng.randint(0, 15)) for _ in range(vbe.STRIPE_IN)]
              for _ in range(height)]
    beats = vbe.pack_input_beats(pixels, 37, 2)
    assert len(beats) == 22 * height
    assert vbe.unpack_input_beats(beats) == pixels
    for index, beat in enumerate(beats):
        assert beat.tlast == int(index % 22 == 21)
        assert beat.tuser == (37 << 1 | int(index == 0))
        assert beat.tdest == 2
        assert beat.tdata < 1 << 192
        if index % 22 == 21:
            assert beat.tdata < 1 << 48
    first = beats[0].tdata
    assert first & 0x3FF == pixels[0][0][0]
    assert first >> 10 & 0x3FF == pixels[0][0][1]
    assert first >> 20 & 0xF == pixels[0][0][2]
    assert first >> 24 * 7 & 0x3FF == pixels[0][7][0]


@test
def output_beats_layout():
    rng = random.Random(18)
    height = 20
    out = [[(rng.randint(0, 1023), rng.randint(0, 1023)) for _ in range(vbe.STRIPE_OUT)] for _ in range(height)]
    beats = vbe.pack_output_beats(out, 63, 3)
    assert len(beats) == 16 * height
    assert vbe.unpack_output_beats(beats) == out
    for index, beat in enumerate(beats):
        assert beat.tlast == int(index % 16 == 15)
        assert beat.tuser == (63 << 1 | int(index == 0))
        assert beat.tdest == 3
        assert beat.tdata < 1 << 160
    last = beats[15].tdata
    assert last >> 20 * 7 & 0x3FF == out[0][127][0]
    assert last >> 20 * 7 + 10 & 0x3FF == out[0][127][1]


def main():
    if not __debug__:
        print("FAIL the checks are assert statements and cannot run under python -O")
        return 1
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
