#!/usr/bin/env python3
# ============================================================================
# generate.py  Chip-level test cases from the reference model
# ============================================================================

import argparse
import math
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import pipestone_model as pm  # noqa: E402

GENERATOR = "model/generate.py"
RULE = "=" * 76


# ============================================================================
# Scene
# ============================================================================

@dataclass
class Texture:
    """Sum of Gaussian blobs in output-pixel coordinates."""
    x:         np.ndarray
    y:         np.ndarray
    sigma:     np.ndarray
    amplitude: np.ndarray

    @classmethod
    def random(cls, generator, count, x_range, y_range):
        return cls(x=generator.uniform(*x_range, count),
                   y=generator.uniform(*y_range, count),
                   sigma=generator.uniform(1.5, 4.5, count),
                   amplitude=generator.uniform(-1.0, 1.0, count))

    def evaluate(self, x, y):
        value = np.zeros_like(x, dtype=np.float64)
        for bx, by, sigma, amplitude in zip(self.x, self.y, self.sigma, self.amplitude):
            reach = 5.0 * sigma
            near = (np.abs(x - bx) < reach) & (np.abs(y - by) < reach)
            if near.any():
                distance = (x[near] - bx) ** 2 + (y[near] - by) ** 2
                value[near] += amplitude * np.exp(-distance / (2.0 * sigma * sigma))
        return value


@dataclass
class ChangedTexture:
    """A texture with a disc of ground replaced by another texture."""
    base:   Texture
    other:  Texture
    centre: tuple
    radius: float

    def evaluate(self, x, y):
        distance = np.hypot(x - self.centre[0], y - self.centre[1])
        weight = np.clip((self.radius + 4.0 - distance) / 8.0, 0.0, 1.0)
        return (1.0 - weight) * self.base.evaluate(x, y) + weight * self.other.evaluate(x, y)


@dataclass
class SaturatedSquare:
    """A texture with a square of ground far above the sensor's full scale."""
    base:   object
    centre: tuple
    half:   float

    def evaluate(self, x, y):
        distance = np.maximum(np.abs(x - self.centre[0]), np.abs(y - self.centre[1]))
        weight = np.clip((self.half + 1.0 - distance) / 2.0, 0.0, 1.0)
        return (1.0 - weight) * self.base.evaluate(x, y) + weight * 3.0


def sensor_frame(texture, mapping, lines, line_length, binning, generator, noise=2.0):
    """10-bit sensor pixels of the texture seen through mapping (output coordinates)."""
    rows, columns = np.mgrid[0:lines, 0:line_length].astype(np.float64)
    x = (columns + 0.5) / binning - 0.5
    y = (rows + 0.5) / binning - 0.5
    x, y = mapping(x, y)
    value = 512.0 + 800.0 * texture.evaluate(x, y)
    value += generator.normal(0.0, noise, value.shape)
    return np.clip(np.rint(value), 0, 1023).astype(np.int64)


def projective(matrix):
    def mapping(x, y):
        d = matrix[2][0] * x + matrix[2][1] * y + matrix[2][2]
        return ((matrix[0][0] * x + matrix[0][1] * y + matrix[0][2]) / d,
                (matrix[1][0] * x + matrix[1][1] * y + matrix[1][2]) / d)
    return mapping


def shift(dx, dy):
    return projective(((1.0, 0.0, dx), (0.0, 1.0, dy), (0.0, 0.0, 1.0)))


def identity(x, y):
    return x, y


def similarity(angle_degrees, scale, tx, ty, centre=128.0, perspective=(0.0, 0.0)):
    """Rotation and scale about centre, then translation, as a 3 x 3 matrix."""
    angle = math.radians(angle_degrees)
    a = scale * math.cos(angle)
    b = scale * math.sin(angle)
    return ((a, -b, centre - a * centre + b * centre + tx),
            (b, a, centre - b * centre - a * centre + ty),
            (perspective[0], perspective[1], 1.0))


def multiply(first, second):
    return tuple(tuple(sum(first[i][k] * second[k][j] for k in range(3)) for j in range(3))
                 for i in range(3))


def integer_homography(matrix, denominator):
    """Coefficients H0 to H8 with D scaled to denominator at the origin."""
    factor = denominator / matrix[2][2]
    return tuple(int(round(matrix[i][j] * factor)) for i in range(3) for j in range(3))


# ============================================================================
# Cases
# ============================================================================

@dataclass
class Case:
    name:        str
    title:       str
    binning:     int
    frames:      list
    configs:     list
    notes:       list = field(default_factory=list)
    results:     list = field(default_factory=list)


def workload_case():
    generator = np.random.default_rng(20261)
    texture = Texture.random(generator, 900, (-20.0, 276.0), (-20.0, 276.0))

    # Changed ground at site 35 so that it comes out weak
    other = Texture.random(generator, 40, (90.0, 136.0), (122.0, 168.0))
    changed = ChangedTexture(texture, other, (113.0, 145.0), 14.0)

    # Current frame seen through the predicted homography and a residual
    angle, scale, shift_x, shift_y = 0.3, 1.053, 1.3, -0.7
    predicted = similarity(0.8, 1.015, 3.6, -2.4, perspective=(1.0 / 65536, -1.0 / 65536))
    residual = similarity(angle, scale, shift_x, shift_y)
    truth = multiply(predicted, residual)

    config = pm.Config(homography=integer_homography(predicted, 65536), scale=1200,
                       x0=9, y0=9, step_x=32, step_y=32, threshold=26214)

    # Saturated ground beside site 27, so that the image blocks at dx from -8
    # to -2 and dy from -8 to -3 in its search window are flat (dI = 0)
    cx, cy = pm.site_corner(config, 27)
    centre = projective(truth)(np.array([cx + 2.5]), np.array([cy + 1.5]))
    bright = (float(centre[0][0]), float(centre[1][0]))
    first = sensor_frame(SaturatedSquare(texture, bright, 11.0), identity, 256, 256, 1, generator)
    second = sensor_frame(SaturatedSquare(changed, bright, 11.0), projective(truth), 256, 256, 1,
                          generator)
    return Case("workload", "Full frames with a predicted homography", 1,
                [first, second], [config],
                ["Two full 256 x 256 frames at binning 1. The second frame is the "
                 "texture of the first resampled through the predicted homography "
                 f"followed by a residual rotation of {angle} degrees, scale of {scale} "
                 f"and shift of ({shift_x}, {shift_y}) pixels, so residual offsets grow "
                 "towards the edges of the grid.",
                 "Ground that changes between the frames at site 35 gives a weak site, "
                 "and the largest residuals along the top row give border sites. "
                 "THRESHOLD is 26214, an NCC squared of 0.4.",
                 "A square of ground above full scale beside site 27 saturates in both "
                 "frames, so the image blocks at dx from -8 to -2 and dy from -8 to -3 "
                 "in its search window are flat (dI = 0), and their scores must be 0. "
                 "At 8 columns they fall on correlator columns 0 to 6."])


def edges_case():
    generator = np.random.default_rng(20262)
    texture = Texture.random(generator, 500, (-20.0, 300.0), (-20.0, 90.0))

    # Frame n is the texture displaced by offsets[n]
    offsets = [(0.0, 0.0), (1.55, -0.9), (-4.75, -0.6), (5.25, -5.6), (5.95, -5.1), (6.3, -4.7)]
    lines = [64, 64, 40, 64, 64, 64]
    frames = [sensor_frame(texture, shift(-ox, -oy), count, 256, 1, generator)
              for (ox, oy), count in zip(offsets, lines)]
    everything = (1 << 64) - 1

    # Pair 1: low range limit and disabled sites
    low = pm.Config(homography=(16, 0, -20, 0, 16, 11, 0, 0, 16), scale=300,
                    x0=7, y0=7, step_x=1, step_y=1, threshold=16384,
                    enable=everything & ~((1 << 0) | (1 << 9) | (1 << 27) | (1 << 36)))

    # Pair 2: high range limit on x, rows of a short current frame, frame limit at 4080
    high = pm.Config(homography=(16, 1, 87, 0, 16, -8, 0, 0, 16), scale=300,
                     x0=227, y0=9, step_x=1, step_y=2, threshold=16384,
                     enable=everything & ~(1 << 58))

    # Pair 3: rows of a short previous frame, frame limit at zero
    rows = pm.Config(homography=(32, 0, -321, 0, 32, 172, 0, 0, 32), scale=300,
                     x0=10, y0=8, step_x=3, step_y=4, threshold=16384)

    # Pair 4: denominator
    bent = pm.Config(homography=(4096, 0, 8192, 0, 4096, -4096, 0, -128, 41 * 128),
                     scale=300, x0=8, y0=13, step_x=30, step_y=4, threshold=16384)

    # Pair 5: high range limit on y and a grid that must not wrap
    wide = pm.Config(homography=(16, 0, 0, 0, 16, 0, 0, 0, 16), scale=300,
                     x0=40, y0=227, step_x=216, step_y=1, threshold=16384,
                     enable=everything & ~(1 << 63))

    return Case("edges", "Site statuses at the limits", 1, frames,
                [low, high, rows, bent, wide],
                ["Six frames at binning 1 of 64, 64, 40, 64, 64 and 64 lines, so "
                 "five pairs, each with its own configuration.",
                 "Pair 1 puts corners at 7 and 8 on both axes (range at 7) and "
                 "disables sites 0, 9, 27 and 36 (site 0 would be range).",
                 "Pair 2 puts corners at 227 to 234 on x against a current frame "
                 "of 40 rows, so cy = 19 and above is rows and cy = 17 reads row 39. "
                 "With H1 = 1 the last sample of the site at cx = 233 and cy = 9 "
                 "is at qx = 4079, and the sites at cx = 233 below it reach 4080 "
                 "(frame). Site 58 is disabled where it would be rows.",
                 "Pair 3 samples a previous frame of 40 rows, so the warp flags rows "
                 "from cy = 20. Column 10 maps to 16 Nx / D = -0.5, which the floor "
                 "takes to qx = -1 (frame). At site 56 the first sample is both frame "
                 "and rows and must give frame.",
                 "Pair 4 has D = 128 (41 - Y), which is zero or less from Y = 41 "
                 "(denominator at cy = 41, frame or rows closer to it).",
                 "Pair 5 puts corners at 227 to 234 on y (rows, and range at 234) "
                 "and steps x by 216 from 40, so cx = 472 must not wrap to 216. "
                 "Site 63 is disabled."])


def binning_case(binning, rows, extra_lines, extra_pixels, seed):
    generator = np.random.default_rng(seed)
    texture = Texture.random(generator, 260, (-20.0, 276.0), (-20.0, rows + 20.0))
    lines = rows * binning + extra_lines
    line_length = 256 * binning + extra_pixels
    first = sensor_frame(texture, identity, lines, line_length, binning, generator)
    second = sensor_frame(texture, shift(-1.4, 0.6), lines, line_length, binning, generator)
    step_y = 2 if rows >= 40 else 1
    config = pm.Config(homography=(16, 0, -16, 0, 16, 0, 0, 0, 16), scale=4000,
                       x0=8, y0=8, step_x=32, step_y=step_y, threshold=16384)
    note = (f"Two short frames at binning {binning} of {lines} lines of "
            f"{line_length} pixels, giving {rows} rows written")
    if extra_lines == 1:
        note += " (the last line leaves a row incomplete)"
    elif extra_lines:
        note += f" (the last {extra_lines} lines leave a row incomplete)"
    if extra_pixels:
        note += f", and {extra_pixels} pixels past 256 x {binning} on every line that are ignored"
    note += (". The scene moves by (0.4, -0.6) output pixels after the one-pixel "
             "prediction of H2.")
    return Case(f"binning{binning}", f"Binning {binning} on short frames", binning,
                [first, second], [config], [note])


# ============================================================================
# Expected results
# ============================================================================

def run_case(case, initial_fill=0):
    chip = pm.Chip(initial_fill=initial_fill)
    results = []
    for index, raw in enumerate(case.frames):
        config = case.configs[index - 1] if index else case.configs[0]
        result = chip.capture(raw, case.binning, config)
        if result is not None:
            results.append(result)
    if len(results) != len(case.configs):
        raise pm.ModelError(f"{case.name}: {len(results)} pairs for "
                            f"{len(case.configs)} configurations")
    return results


def status_summary(result):
    counts = [0] * 8
    for site in result.sites:
        counts[site.status] += 1
    return ", ".join(f"{pm.STATUS_NAMES[status]} {count}"
                     for status, count in enumerate(counts) if count)


# ============================================================================
# Files
# ============================================================================

def banner(name, description):
    return [f"// {RULE}", f"// {name}  {description}", f"// {RULE}"]


def write_hex(path, description, values, digits):
    name = os.path.basename(path)
    lines = banner(name, f"{description}, generated by {GENERATOR}")
    lines.append("// Do not edit")
    lines.extend(f"{value:0{digits}x}" for value in values)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return os.path.getsize(path)


def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        if name.endswith(".hex"):
            os.remove(os.path.join(directory, name))

    sizes = {}
    index = [pm.control_binning_field(case.binning), case.binning,
             len(case.frames), len(case.configs)]
    for raw in case.frames:
        index.extend(raw.shape)
    sizes["case.hex"] = write_hex(os.path.join(directory, "case.hex"),
                                  "Case sizes", index, 8)

    config_words = []
    for config in case.configs:
        config_words.extend(config.register_values())
    sizes["config.hex"] = write_hex(os.path.join(directory, "config.hex"),
                                    "Registers 0x10 to 0x1D per pair", config_words, 8)

    for number, raw in enumerate(case.frames):
        name = f"frame_{number}.hex"
        sizes[name] = write_hex(os.path.join(directory, name), f"Sensor frame {number}",
                                raw.reshape(-1).tolist(), 3)

    records = [record for result in case.results for record in result.records]
    sizes["records.hex"] = write_hex(os.path.join(directory, "records.hex"),
                                     "Match records per pair", records, 16)

    words = [word for result in case.results for word in result.words]
    sizes["report.hex"] = write_hex(os.path.join(directory, "report.hex"),
                                    "Report packets per pair", words, 4)
    return sizes


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def load_case(directory):
    """Frames, binning and configurations of a written case."""
    index = read_hex(os.path.join(directory, "case.hex"))
    binning, frame_count, pair_count = index[1], index[2], index[3]
    shapes = [(index[4 + 2 * number], index[5 + 2 * number]) for number in range(frame_count)]
    frames = [np.array(read_hex(os.path.join(directory, f"frame_{number}.hex")),
                       dtype=np.int64).reshape(shape)
              for number, shape in enumerate(shapes)]
    registers = read_hex(os.path.join(directory, "config.hex"))
    size = len(pm.CONFIG_REGISTERS)
    configs = [pm.Config.from_registers(registers[size * pair:size * (pair + 1)])
               for pair in range(pair_count)]
    return binning, frames, configs


README_HEAD = """\
.. {rule}
.. README.rst  Test cases, generated by {generator}, do not edit
.. {rule}

==========
Test cases
==========

The chip-level cases (folders ``workload``, ``edges``, ``binning2`` and
``binning4``) are written by ``{generator}`` from the reference model
(``model/pipestone_model.py``) and must not be edited by hand. Run
``python3 {generator}`` from the top of the checkout to write them again.
Every file is plain hexadecimal, one value per line, after a banner of
``//`` comments, so that ``$readmemh`` can load it.

Files
=====

Each case folder holds the files in the table.

=============== ====== ===============================================================
File            Digits Content
=============== ====== ===============================================================
case.hex        8      CONTROL binning field, binning b, frame count F, pair count
                       F - 1, then the lines and pixels per line of each frame
config.hex      8      per pair, the 14 values of registers 0x10 to 0x1D
                       (H0 to H8, SCALE, SITE_GRID, SITE_ENABLE_LOW,
                       SITE_ENABLE_HIGH, THRESHOLD) in address order
frame_N.hex     3      sensor frame N, 10-bit pixels in raster order
records.hex     16     per pair, the 64 match records in site order
report.hex      4      per pair, the 34 words of the report packet
=============== ====== ===============================================================

Sequence
========

The expected results assume the following sequence from rst_n, with no
frame dropped, so that frame N has frame number N and pair p (from 1) is
processed from frames p - 1 and p with pair count p.

1. Write CONTROL with capture enabled and the binning field of case.hex.
2. Send frame 0.
3. Before frame p starts (p from 1), write the configuration of pair p
   (block p - 1 of config.hex) and COMMAND[0]. The copy at the end of frame
   p makes it active for pair p.
4. Wait for the report packet of pair p and read the 64 records
   (addresses 0x40 to 0x7F with RECORD_HIGH) before frame p + 1 starts.

Frame N is sent as its listed number of lines, each of the listed number of
pixels. Lines of a short frame are followed by the frame end. The first
frame after reset is written into store 0, so stale rows of a short frame
are never read by a site that the model processes, and the results do not
depend on memory content from before the case.

Cases
=====

The first table lists the frames and file sizes of each case.
"""

README_TAIL = """\
Bonding check cases
===================

The bonding check (``scripts/bonding_diagram.py``) is tested on the files in
the following table. ``pad_ring.def`` is cut from the final DEF by
``scripts/pad_ring_case.py`` and must not be edited by hand. The package
files are the proposed package of ``flow/package.toml`` with one change each.

========================= ==================================================
File                      Content
========================= ==================================================
pad_ring.def              pad cells, bond pads and pad nets of the final DEF
package_even_split.toml   18 leads a side, fails lead_counts, wire_sides,
                          finger_order and wire_angle
package_near_fingers.toml fingers 0.60 mm from the die, fails wire_angle
package_far_fingers.toml  fingers 2.85 mm from the die, fails wire_length
========================= ==================================================

Clock check cases
=================

The clock insertion check (``scripts/check_clocks.tcl``) is tested on the
files in the following table, in the func mode at every corner and with no
wire parasitics. In ``clock_insertion_case`` the register u_late is clocked
through five sg13g2_buf_1 cells (0.422 ns at the slow corner), so it fails a
limit of 0.35 ns and passes one of 10 ns. In ``clock_unclocked_case`` the
clock pin of u_unclocked is on the data input strobe, which no clock reaches,
so it fails as unclocked. ``clock_empty_case`` has no register at all and
fails for want of a clock pin to judge. In ``clock_spare_case`` the flop
spare_0_flop has every input tied low, as in a spare cluster, and is skipped
because its name starts with ``spare_``. The test renames it u_spare_0_flop
in a copy, which must fail as unclocked.

============================ ==================================================
File                         Content
============================ ==================================================
clock_insertion_bad.v        top modules clock_insertion_case,
                             clock_unclocked_case, clock_empty_case and
                             clock_spare_case
clock_insertion_bad.sdc      core_clk on clk, propagated
clock_insertion_slow.spef    heavy clock wire to u_late, read as slow.spef,
                             so the slow corner fails a limit of 1.0 ns
clock_insertion_nominal.spef light wires, read at every corner, which passes
============================ ==================================================

The tests also link a missing file as slow.spef, which must fail before
any session starts.

SPI clear check cases
=====================

The check of spi_cs_n through the transfer clear
(``scripts/check_cs_clear.tcl``) is tested on the files in the following
table, in the func mode at every corner with the clear arcs enabled. In
``cs_clear_case`` the held registers are clocked behind three delay cells,
so the clear reaches their data pins before the capturing edge and the hold
slack is negative. ``cs_clear_control_case`` clocks them on the same net as
the cleared registers and passes. In ``cs_clear_unreached_case`` the
cleared counter drives only a port, which fails for want of a path.

========================= ==================================================
File                      Content
========================= ==================================================
cs_clear_bad.v            top modules cs_clear_case, cs_clear_control_case
                          and cs_clear_unreached_case
cs_clear_bad.sdc          spi_sclk on spi_sclk and the port windows of the
                          SPI interface
cs_clear_nominal.spef     light wires of cs_clear_control_case, which pass
                          at every corner
cs_clear_fast.spef        a long clock wire to the held registers, read as
                          fast.spef, so the fast corner fails
========================= ==================================================

Scan check cases
================

The scan chain check (``scripts/check_scan.py``) is tested on the file in
the following table. Its eight chains hold one flop each, entered from
pix_data[N] and left through the scan_out_mux of rpt_data[N]. The spare flop
spare_0_flop has every input tied low and is in no chain, which passes
because its name starts with ``spare_``. The test renames it u_spare_0_flop
in a copy, which must fail as a flop in no chain.

========================= ==================================================
File                      Content
========================= ==================================================
scan_spare.v              top module scan_spare_case
========================= ==================================================

Spare map cases
===============

The spare map check (``scripts/spare_map.py``) is tested on the files in the
following table. Each holds four rows and two spare clusters (``spare_0`` and
``spare_1``), with a few logic, tie, diode, decap and fill cells and a bond
pad outside the rows. The check fails ``floorplan_bad.def`` as well, because
it holds no spare cell.

========================= ==================================================
File                      Content
========================= ==================================================
spare_map.def             two whole clusters, every logic cell within 88 um
                          of each type, so it passes
spare_map_bad.def         u_far placed more than 320 um from every spare and
                          spare_1 without its xor2, fails the reach and the
                          missing type
========================= ==================================================

Metal ECO cases
===============

The metal-only ECO stage (``flow/eco_metal.tcl``) is tested on the design
in ``metal_eco.def``, which the test routes first. It holds two spare
clusters (``spare_0`` and ``spare_1``) with their tie-low nets, a buffer
u_drv driving u_and and u_inv on net n_data, and decap and fill cells. The
change files in the following table are read by the stage.

========================= ==================================================
File                      Content
========================= ==================================================
metal_eco.def             the test design, placed and unrouted
metal_eco_trial.tcl       spare buf8 inserted between the driver and the
                          loads of the first plain net (n_data here), so
                          it passes with three nets rerouted
metal_eco_bad.tcl         a cell added, removed, resized and moved, an
                          input left open and a net with two drivers, so
                          it fails before any routing
========================= ==================================================
"""


def rst_table(headers, rows):
    widths = [max(len(header), *(len(row[column]) for row in rows))
              for column, header in enumerate(headers)]
    ruler = " ".join("=" * width for width in widths)
    lines = [ruler, " ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), ruler]
    for row in rows:
        lines.append(" ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(ruler)
    return lines


def write_readme(directory, cases, sizes):
    lines = README_HEAD.format(rule=RULE, generator=GENERATOR).split("\n")

    rows = []
    for case in cases:
        shapes = sorted({raw.shape for raw in case.frames}, key=lambda shape: -shape[0])
        frames = ", ".join(f"{sum(1 for raw in case.frames if raw.shape == shape)} of "
                           f"{shape[0]} x {shape[1]}" for shape in shapes)
        total = sum(sizes[case.name].values())
        rows.append((case.name, str(case.binning), frames, f"{(total + 512) // 1024} KiB"))
    lines.extend(rst_table(("Case", "Binning", "Frames (lines x pixels)", "Size"), rows))
    lines.append("")
    lines.append("The second table gives the number of sites of each status in every pair.")
    lines.append("")

    rows = []
    for case in cases:
        for result in case.results:
            counts = [0] * 8
            for site in result.sites:
                counts[site.status] += 1
            rows.append((case.name, str(result.pair_count), *(str(count) for count in counts)))
    headers = ("Case", "Pair", "Accepted", "Weak", "Border", "Frame", "Denominator",
               "Range", "Rows", "Disabled")
    lines.extend(rst_table(headers, rows))
    lines.append("")

    for case in cases:
        lines.append(case.title)
        lines.append("-" * len(case.title))
        lines.append("")
        lines.append(f"Folder ``{case.name}``.")
        for note in case.notes:
            lines.append("")
            lines.extend(wrap(note))
        lines.append("")
    lines.extend(README_TAIL.split("\n"))

    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


def wrap(text, width=76):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    if current:
        lines.append(current)
    return lines


# ============================================================================
# Main
# ============================================================================

def build_cases():
    cases = [workload_case(), edges_case(),
             binning_case(2, 40, 1, 8, 20263),
             binning_case(4, 31, 3, 0, 20264)]
    for case in cases:
        case.results = run_case(case)

        # Stale store content must never reach a result
        again = run_case(case, initial_fill=1)
        for first, second in zip(case.results, again):
            if first.records != second.records or first.words != second.words:
                raise pm.ModelError(f"{case.name}: results depend on stale store content")
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write the chip-level test cases.")
    parser.add_argument("--output", default=os.path.join("tests", "cases"))
    parser.add_argument("--summary", action="store_true",
                        help="print the site outcomes without writing files")
    arguments = parser.parse_args()

    cases = build_cases()
    for case in cases:
        for result in case.results:
            print(f"{case.name} pair {result.pair_count}: {status_summary(result)}")
    if arguments.summary:
        return 0

    sizes = {}
    for case in cases:
        sizes[case.name] = write_case(case, os.path.join(arguments.output, case.name))
    write_readme(arguments.output, cases, sizes)
    total = sum(sum(item.values()) for item in sizes.values())
    print(f"wrote {arguments.output}, {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
