#!/usr/bin/env python3
# ============================================================================
# bonding_diagram.py  Bonding diagram of the pad ring and package
# ============================================================================

import argparse
import math
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pad_table  # noqa: E402

ROOT = pad_table.ROOT

PINS_PER_SIDE = 18
BODY = 9000.0
LEAD_LENGTH = 500.0
LEAD_WIDTH = 180.0
FINGER_INSET = 350.0
MARGIN = 1500.0

WIRE_BEGIN = ".. bond-wires begin"
WIRE_END = ".. bond-wires end"
WIRE_ANGLE_LISTED = 45.0

COLOURS = {
    "signal in":   "#1f77b4",
    "signal out":  "#2ca02c",
    "core supply": "#d62728",
    "core ground": "#404040",
    "I/O supply":  "#ff7f0e",
    "I/O ground":  "#8c564b",
}


# ----------------------------------------------------------------------------
# Package geometry
# ----------------------------------------------------------------------------

def package_pins(count):
    """Lead and finger positions, pin 1 at the north end of the west side."""
    half = BODY / 2
    pitch = BODY / (PINS_PER_SIDE + 1)
    pins = {}
    for index in range(count):
        side = ("west", "south", "east", "north")[index // PINS_PER_SIDE]
        step = (index % PINS_PER_SIDE + 1) * pitch - half
        # Lead (outer) and bond finger (inner) ends, with the outward direction
        if side == "west":
            along, outward = (-half, -step), (-1, 0)
        elif side == "south":
            along, outward = (step, -half), (0, -1)
        elif side == "east":
            along, outward = (half, step), (1, 0)
        else:
            along, outward = (-step, half), (0, 1)
        finger = (along[0] - outward[0] * FINGER_INSET, along[1] - outward[1] * FINGER_INSET)
        lead = (along[0] + outward[0] * LEAD_LENGTH, along[1] + outward[1] * LEAD_LENGTH)
        pins[index + 1] = {"side": side, "edge": along, "finger": finger, "lead": lead,
                           "outward": outward}
    return pins


# ----------------------------------------------------------------------------
# Bond wires on the schematic outline
# ----------------------------------------------------------------------------

OUTWARD = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def wires(die, pads):
    """Length and departure angle of every wire, from bond pad to finger."""
    offset_x = (die[0] + die[2]) / 2
    offset_y = (die[1] + die[3]) / 2
    pins = package_pins(len(pads))
    result = []
    for pad in pads:
        bx, by = pad["bond"][0] - offset_x, pad["bond"][1] - offset_y
        pin = pins[pad["pin"]]
        dx, dy = pin["finger"][0] - bx, pin["finger"][1] - by
        length = math.hypot(dx, dy)
        normal = OUTWARD[pad["side"]]
        # Angle between the wire and the pad's outward normal, seen from above
        cosine = (dx * normal[0] + dy * normal[1]) / length
        angle = math.degrees(math.acos(max(-1.0, min(1.0, cosine))))
        result.append({"pin": pad["pin"], "name": pad["name"], "pad_side": pad["side"],
                       "pin_side": pin["side"], "length": length, "angle": angle})
    return result


def wire_table(wire_list):
    listed = [w for w in wire_list
              if w["pin_side"] != w["pad_side"] or w["angle"] > WIRE_ANGLE_LISTED]
    header = ("Pin", "Pad", "Pad side", "Pin side", "Length (um)", "Angle (deg)")
    rows = [(str(w["pin"]), w["name"], w["pad_side"], w["pin_side"],
             f"{w['length']:.0f}", f"{w['angle']:.0f}") for w in listed]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)

    def line(row):
        return " ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip()

    lengths = [w["length"] for w in wire_list]
    summary = (f"All {len(wire_list)} wires run {min(lengths):.0f} to {max(lengths):.0f} um on "
               f"the schematic outline. The table lists the {len(listed)} wires that go to "
               f"another package side or leave their pad more than "
               f"{WIRE_ANGLE_LISTED:.0f} degrees from its outward normal.")
    return summary + "\n\n" + "\n".join([rule, line(header), rule]
                                       + [line(row) for row in rows] + [rule])


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def svg(die, pads):
    offset_x = (die[0] + die[2]) / 2
    offset_y = (die[1] + die[3]) / 2
    span = BODY / 2 + LEAD_LENGTH + MARGIN
    shapes = []

    def rect(x0, y0, x1, y1, style):
        shapes.append(f'<rect x="{min(x0, x1):.1f}" y="{-max(y0, y1):.1f}" '
                      f'width="{abs(x1 - x0):.1f}" height="{abs(y1 - y0):.1f}" {style}/>')

    def text(x, y, label, size, anchor="middle", rotate=0, style=""):
        # Baseline shifted by a third of the size to centre the text on y
        shapes.append(f'<text transform="translate({x:.1f} {-y:.1f}) rotate({rotate})" '
                      f'x="0" y="{size / 3:.1f}" font-size="{size}" font-family="DejaVu Sans" '
                      f'text-anchor="{anchor}" {style}>{label}</text>')

    # Package body and cavity
    half = BODY / 2
    rect(-half, -half, half, half, 'fill="#e8e4d8" stroke="#000" stroke-width="20"')
    cavity = half - FINGER_INSET - 380
    rect(-cavity, -cavity, cavity, cavity, 'fill="#f8f8f8" stroke="#888" stroke-width="10"')

    # Die outline, seal ring margin and pad ring
    x0, y0 = die[0] - offset_x, die[1] - offset_y
    x1, y1 = die[2] - offset_x, die[3] - offset_y
    rect(x0, y0, x1, y1, 'fill="#d9e2ec" stroke="#000" stroke-width="12"')
    ring = 70.0
    rect(x0 + ring, y0 + ring, x1 - ring, y1 - ring, 'fill="none" stroke="#777" stroke-width="6"')
    core = 370.0
    rect(x0 + core, y0 + core, x1 - core, y1 - core, 'fill="#eef2f6" stroke="#999" stroke-width="6"')
    text(0, 120, "pipestone", 260)
    text(0, -220, f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um", 160)

    pins = package_pins(len(pads))
    first = pins[1]["edge"]
    shapes.append(f'<circle cx="{first[0] + 300:.1f}" cy="{-first[1] - 300:.1f}" r="90" fill="#000"/>')

    for pad in pads:
        colour = COLOURS.get(pad["use"], "#000")
        bx, by = pad["bond"][0] - offset_x, pad["bond"][1] - offset_y
        rect(bx - 35, by - 35, bx + 35, by + 35, f'fill="{colour}" stroke="none"')
        # Pad cell, 180 um deep inside the bond pad
        if pad["side"] in ("west", "east"):
            inward = 1 if pad["side"] == "west" else -1
            rect(bx + inward * 35, by - 40, bx + inward * 215, by + 40,
                 f'fill="none" stroke="{colour}" stroke-width="8"')
        else:
            inward = 1 if pad["side"] == "south" else -1
            rect(bx - 40, by + inward * 35, bx + 40, by + inward * 215,
                 f'fill="none" stroke="{colour}" stroke-width="8"')

        pin = pins[pad["pin"]]
        fx, fy = pin["finger"]
        shapes.append(f'<line x1="{bx:.1f}" y1="{-by:.1f}" x2="{fx:.1f}" y2="{-fy:.1f}" '
                      f'stroke="{colour}" stroke-width="10"/>')

        ex, ey = pin["edge"]
        lx, ly = pin["lead"]
        dx, dy = pin["outward"]
        # Finger, lead and labels
        if dx:
            rect(fx, fy - LEAD_WIDTH / 2, ex, ey + LEAD_WIDTH / 2, 'fill="#c9a227" stroke="none"')
            rect(ex, ey - LEAD_WIDTH / 2, lx, ly + LEAD_WIDTH / 2, 'fill="#9a9a9a" stroke="#000" stroke-width="6"')
        else:
            rect(fx - LEAD_WIDTH / 2, fy, ex + LEAD_WIDTH / 2, ey, 'fill="#c9a227" stroke="none"')
            rect(ex - LEAD_WIDTH / 2, ey, lx + LEAD_WIDTH / 2, ly, 'fill="#9a9a9a" stroke="#000" stroke-width="6"')
        number_x, number_y = (ex + lx) / 2, (ey + ly) / 2
        text(number_x, number_y, str(pad["pin"]), 130, style='font-weight="bold" fill="#fff"')
        label_x, label_y = lx + dx * 80, ly + dy * 80
        # ImageMagick's renderer turns text against the SVG sense of rotate(),
        # so +90 gives labels that read upwards
        rotate = 90 if dy else 0
        anchor = "start" if (dx > 0 or dy > 0) else "end"
        text(label_x, label_y, pad["name"], 150, anchor=anchor, rotate=rotate,
             style=f'fill="{colour}"')

    # Legend
    legend_y = -half - LEAD_LENGTH - 1250
    legend_x = -half
    for index, (use, colour) in enumerate(COLOURS.items()):
        x = legend_x + index * 1550
        rect(x, legend_y - 70, x + 140, legend_y + 70, f'fill="{colour}" stroke="none"')
        text(x + 200, legend_y, use, 150, anchor="start")

    text(-half, half + LEAD_LENGTH + 1250, "Pipestone-DVP bonding, 72-pin quad package, top view",
         220, anchor="start")

    view = f"{-span:.0f} {-span:.0f} {2 * span:.0f} {2 * span:.0f}"
    return ('<?xml version="1.0" encoding="UTF-8"?>\n'
            f'<svg xmlns="http://www.w3.org/2000/svg" width="1400" height="1400" viewBox="{view}">\n'
            f'<rect x="{-span:.0f}" y="{-span:.0f}" width="{2 * span:.0f}" height="{2 * span:.0f}" fill="#fff"/>\n'
            + "\n".join(shapes) + "\n</svg>\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--output", default=os.path.join(ROOT, "doc", "bonding.png"))
    parser.add_argument("--doc", help="document to write the wire table into")
    args = parser.parse_args()

    report = pad_table.Report()
    try:
        signals, supplies, side_pairs = pad_table.read_interface(args.interface)
        die, pads, stray, settings = pad_table.load(args.def_path, args.settings)
        pad_table.check(pads, stray, settings, signals, supplies, side_pairs, report)
    except Exception as error:
        print(f"FAIL  check could not run: {error}")
        return 1
    if report.failures:
        print("\n".join(report.lines))
        print(f"PAD CHECK FAIL: {' '.join(report.failures)}; no diagram drawn")
        return 1

    with tempfile.TemporaryDirectory() as folder:
        drawing = os.path.join(folder, "bonding.svg")
        with open(drawing, "w") as handle:
            handle.write(svg(die, pads))
        # Date chunks are left out so that the same pads give the same file
        result = subprocess.run(
            ["convert", "-background", "white", drawing, "-strip", "-colors", "64",
             "-define", "png:exclude-chunks=date,time", args.output],
            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(args.output):
        print(f"FAIL  convert could not write {args.output}: {result.stderr.strip()[-400:]}")
        return 1
    print(f"bonding diagram of {len(pads)} pads written to {os.path.relpath(args.output, ROOT)}")

    text = wire_table(wires(die, pads))
    print(text)
    if args.doc:
        try:
            pad_table.write_doc(args.doc, text, WIRE_BEGIN, WIRE_END)
        except Exception as error:
            print(f"FAIL  wire table not written: {error}")
            return 1
        print(f"wire table written into {os.path.relpath(args.doc, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
