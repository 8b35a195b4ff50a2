#!/usr/bin/env python3
# ============================================================================
# correlator_case.py  Correlator unit test case from the reference model
# ============================================================================

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import pipestone_model as pm  # noqa: E402

GENERATOR = "tests/unit/correlator_case.py"
OUTPUT = os.path.join(ROOT, "tests", "cases", "correlator")
RULE = "=" * 76

# Sites: corner x, corner y, half, status, template kind
SITES = (
    (8,   8,   0, 0, "copy"),
    (233, 233, 1, 0, "contrast"),
    (120, 77,  0, 5, "noise"),
    (60,  180, 1, 0, "noise"),
    (150, 30,  0, 0, "flat"),
    (97,  141, 1, 0, "inverse"),
    (201, 9,   0, 0, "copy"),
    (208, 108, 1, 0, "checker"),
)


def banner(name, lines):
    text = [f"// {RULE}", f"// {name}  Written by {GENERATOR}, do not edit", f"// {RULE}"]
    text += [f"// {line}" for line in lines]
    return "\n".join(text) + "\n"


def write(name, description, digits, values):
    with open(os.path.join(OUTPUT, name), "w") as handle:
        handle.write(banner(name, description))
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def make_frame(rng):
    frame = rng.integers(0, 256, size=(256, 256), dtype=np.int64)

    # Smooth texture in the middle, full-range noise near the far corner
    y, x = np.mgrid[0:256, 0:256]
    smooth = 128 + 60 * np.sin(x / 7.0) * np.cos(y / 11.0) + 40 * np.sin((x + 2 * y) / 5.0)
    frame[:200, :200] = np.clip(smooth[:200, :200] + rng.integers(-8, 9, size=(200, 200)), 0, 255)
    frame[200:, 200:] = rng.choice([0, 255], size=(56, 56))

    # Flat block, so that some windows of site 3 have dI = 0
    frame[165:190, 40:70] = 93

    # Checkerboard of 0 and 255 for the largest |n| and scores of site 7
    frame[100:131, 200:231] = 255 * ((y[100:131, 200:231] + x[100:131, 200:231]) % 2)
    return frame


def make_template(kind, frame, cx, cy, rng):
    if kind == "copy":
        patch = frame[cy + 3:cy + 19, cx - 5:cx + 11]
        return np.clip(patch + rng.integers(-3, 4, size=(16, 16)), 0, 255)
    if kind == "contrast":
        return frame[cy + 7:cy + 23, cx - 8:cx + 8].copy()
    if kind == "checker":
        return frame[cy:cy + 16, cx:cx + 16].copy()
    if kind == "flat":
        return np.full((16, 16), 77, dtype=np.int64)
    if kind == "inverse":
        return 255 - frame[cy - 2:cy + 14, cx + 4:cx + 20]
    return rng.integers(0, 256, size=(16, 16), dtype=np.int64)


def main():
    rng = np.random.default_rng(2718)
    frame = make_frame(rng)
    os.makedirs(OUTPUT, exist_ok=True)

    site_words = []
    templates = []
    den_ts = []
    scores = []
    for cx, cy, half, status, kind in SITES:
        template = make_template(kind, frame, cx, cy, rng)
        st = int(template.sum())
        sqt = int((template * template).sum())
        site_words.append((status << 24) | (half << 16) | (cy << 8) | cx)
        templates.extend(int(p) for p in template.flatten())
        if status == 0:
            site_scores, den_t = pm.correlate_site(frame, template, st, sqt, cx, cy)
        else:
            site_scores, den_t = [0] * pm.OFFSET_COUNT, 0
        den_ts.append(den_t)
        scores.extend(pm.to_unsigned(score, pm.SCORE_BITS) for score in site_scores)

    write("frame.hex", ["current frame, 256 x 256 pixels in raster order"], 2,
          (int(p) for p in frame.flatten()))
    write("sites.hex", ["per site {status, half, corner y, corner x}, one byte each"], 8, site_words)
    write("templates.hex", ["per site 256 template pixels, v outer, u inner"], 2, templates)
    write("den_t.hex", ["per site denT = 256 SQT - ST * ST, 0 for a flagged site"], 9, den_ts)
    write("scores.hex", ["per site 256 scores in order of k, 25-bit two's complement"], 7, scores)


if __name__ == "__main__":
    main()
