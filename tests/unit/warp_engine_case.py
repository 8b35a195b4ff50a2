#!/usr/bin/env python3
# ============================================================================
# warp_engine_case.py  Warp engine unit test cases from the reference model
# ============================================================================

import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import pipestone_model as pm  # noqa: E402

GENERATOR = "tests/unit/warp_engine_case.py"
OUTPUT = os.path.join(ROOT, "tests", "cases", "warp_engine")
RULE = "=" * 76
SEED = 20240611
CASE_WORDS = 145


def similarity(scale, angle, tx, ty, g, k, unit):
    c = scale * math.cos(angle)
    s = scale * math.sin(angle)
    return [round(value * unit) for value in (c, -s, tx, s, c, ty, g, k, 1.0)]


def make_frame(generator):
    """Smooth texture with noise, a saturated block and a dark block."""
    rows, columns = np.mgrid[0:pm.FRAME_SIZE, 0:pm.FRAME_SIZE]
    texture = (128 + 60 * np.sin(rows / 7.0) * np.cos(columns / 11.0)
               + 30 * np.sin((rows + 2 * columns) / 5.0))
    frame = texture + generator.normal(0.0, 12.0, texture.shape)
    frame[100:130, 180:210] = 255
    frame[200:230, 30:60] = 0
    return np.clip(np.rint(frame), 0, 255).astype(np.uint8)


def make_cases(generator):
    """Corner x, corner y, half, status in, previous rows, homography."""
    unit = 65536
    cases = [
        (40, 50, 0, 0, 256, similarity(1.0, 0.0, 0.0, 0.0, 0.0, 0.0, unit)),
        (185, 105, 1, 0, 256, similarity(1.0, 0.0, 0.0, 0.0, 0.0, 0.0, unit)),
        (120, 90, 0, 0, 256, similarity(1.03, 0.07, 3.3, -2.7, 2e-5, -3e-5, unit)),
        (60, 200, 1, 0, 256, similarity(0.91, -0.21, 17.6, 9.2, -1.1e-4, 7e-5, unit)),
        (90, 90, 0, 0, 256, similarity(1.0, 0.3, 5.0, -3.0, 1e-4, 2e-4, 1 << 22)),
        (60, 60, 1, 0, 256, [0, 1, 0, 0, 0, 0, 0, 0, 0]),
        (20, 30, 0, 0, 256, [0, 0, 10, 0, 0, 20, 0, -128, 128 * 41]),
        (50, 35, 1, 0, 256, [unit, 0, 0, 0, unit, 0, 0, -128, 128 * 41]),
        (233, 9, 0, 0, 256, [unit, 1, 0, 0, unit, 0, 0, 0, unit]),
        (233, 17, 1, 0, 256, [unit, 1, 0, 0, unit, 0, 0, 0, unit]),
        (8, 8, 0, 0, 256, similarity(1.0, 0.0, -0.5, 0.0, 0.0, 0.0, unit)),
        (8, 20, 1, 0, 40, similarity(1.0, 0.0, 0.0, 0.0, 0.0, 0.0, unit)),
        (8, 20, 0, 0, 40, similarity(1.0, 0.0, -8.5, 0.0, 0.0, 0.0, unit)),
        (8, 30, 1, 0, 40, similarity(1.0, 0.0, 0.0, 0.0, 0.0, 0.0, unit)),
        (30, 8, 0, 0, 10, similarity(1.0, 0.0, 0.0, 250.0, 0.0, 0.0, unit)),
        (30, 30, 1, 7, 256, similarity(1.0, 0.0, 0.0, 0.0, 0.0, 0.0, unit)),
        (30, 30, 0, 0, 256, [0x7FFFFFFF, -0x80000000, 0x7FFFFFFF, 0x7FFFFFFF,
                             -0x7FFFFFFF, 0, 0x7FFFFFFF, 0x7FFFFFFF, -0x80000000]),
    ]
    for index in range(9):
        unit = (1 << 16, 1 << 20, 1 << 24)[index % 3]
        homography = similarity(generator.uniform(0.8, 1.2), generator.uniform(-0.5, 0.5),
                                generator.uniform(-30.0, 30.0), generator.uniform(-30.0, 30.0),
                                generator.uniform(-2e-4, 2e-4), generator.uniform(-2e-4, 2e-4), unit)
        homography = [value + int(generator.integers(-3, 4)) for value in homography]
        corner_x, corner_y = (int(value) for value in generator.integers(8, 234, 2))
        cases.append((corner_x, corner_y, index & 1, 0, 256, homography))
    return cases


def write_hex(name, description, lines):
    with open(os.path.join(OUTPUT, name), "w") as handle:
        handle.write(f"// {RULE}\n// {name}  Written by {GENERATOR}, do not edit\n// {RULE}\n")
        handle.write(f"// {description}\n")
        handle.write("\n".join(lines) + "\n")


def main():
    generator = np.random.default_rng(SEED)
    frame = make_frame(generator)
    os.makedirs(OUTPUT, exist_ok=True)
    write_hex("frame.hex", "previous store, one pixel a line in raster order",
              [f"{int(pixel):02x}" for pixel in frame.flatten()])

    lines = []
    cases = make_cases(generator)
    lines.append(f"{len(cases):08x}")
    for corner_x, corner_y, half, status_in, rows, homography in cases:
        for value in homography:
            if not pm.signed_fits(value, 32):
                raise pm.ModelError(f"coefficient {value} does not fit 32 bits")
        if status_in:
            result = pm.WarpResult(status=status_in)
        else:
            result = pm.warp_site(frame, rows, homography, corner_x, corner_y)
        words = [0] * 128
        if result.status == 0:
            words = [data for _, data in pm.template_words(result.template, 0)]
        values = [corner_x, corner_y, half, status_in, rows]
        values += [pm.to_unsigned(value, 32) for value in homography]
        values += [result.status, result.st, result.sqt]
        values += words
        assert len(values) == CASE_WORDS
        lines += [f"{value:08x}" for value in values]
    write_hex("cases.hex", f"case count, then per case {CASE_WORDS} words: corner x, corner y, half, "
              "status in, previous rows, H0 to H8, status, sum, square sum, 128 template words",
              lines)


if __name__ == "__main__":
    main()
