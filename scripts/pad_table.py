#!/usr/bin/env python3
# ============================================================================
# pad_table.py  Pad ring of the final DEF, checked and tabulated
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PACKAGE_PINS = 72
SIDES = ("north", "east", "south", "west")
SIDE_LETTERS = {"N": "north", "E": "east", "S": "south", "W": "west"}

# Counter-clockwise from the north end of the west side, seen from above
PIN_ORDER = ("west", "south", "east", "north")

CELL_USE = {
    "sg13g2_IOPadIn":      ("signal", "signal in"),
    "sg13g2_IOPadOut4mA":  ("signal", "signal out"),
    "sg13g2_IOPadOut16mA": ("signal", "signal out"),
    "sg13g2_IOPadOut30mA": ("signal", "signal out"),
    "sg13g2_IOPadVdd":     ("vdd", "core supply"),
    "sg13g2_IOPadVss":     ("vss", "core ground"),
    "sg13g2_IOPadIOVdd":   ("iovdd", "I/O supply"),
    "sg13g2_IOPadIOVss":   ("iovss", "I/O ground"),
}
DIRECTION_CELLS = {"in": ("sg13g2_IOPadIn",),
                   "out": ("sg13g2_IOPadOut4mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA")}
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7,
           "eight": 8, "nine": 9, "ten": 10}

BEGIN_MARK = ".. pad-table begin"
END_MARK = ".. pad-table end"

SETTINGS_DUMP = r"""
source [lindex $argv 0]
puts "pad_lefs\t[regsub -all {\s+} $pad_lefs " "]"
foreach side {north east south west} {
    puts "pads_$side\t[regsub -all {\s+} $pads($side) " "]"
}
"""


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        settings[key] = value.split()
    return settings


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def expand_bus(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]


def read_interface(path):
    """Signal pins with their direction and side, and the supply pad counts."""
    with open(path) as handle:
        text = handle.read()
    signals = {}
    in_table = False
    rules = 0
    for line in text.split("\n1 Pins", 1)[-1].splitlines():
        if re.fullmatch(r"=+( +=+)+ *", line):
            rules += 1
            in_table = rules == 2
            last_column = line.rstrip().rindex(" ") + 1
            if rules == 3:
                break
            continue
        # A line that holds text in the last column alone continues the row above
        if in_table and line.strip() and not line[:last_column].strip():
            continue
        if in_table and line.strip():
            words = line.split()
            if len(words) < 3 or words[1] not in DIRECTION_CELLS or words[2] not in SIDE_LETTERS:
                raise RuntimeError(f"{path}: pin table line not understood: {line.strip()}")
            for name in expand_bus(words[0]):
                if name in signals:
                    raise RuntimeError(f"{path}: pin {name} listed twice")
                signals[name] = (words[1], SIDE_LETTERS[words[2]])
    if rules < 3 or not signals:
        raise RuntimeError(f"{path}: no pin table found under section 1")
    flat = " ".join(text.split())
    match = re.search(r"supply pads are (\w+) core pairs \(vdd, vss\) and (\w+) I/O pairs "
                      r"\(iovdd, iovss\), at least (\w+) core pairs on every side", flat)
    if not match or any(word not in NUMBERS for word in match.groups()):
        raise RuntimeError(f"{path}: supply pad sentence not found")
    core_pairs, io_pairs, side_pairs = (NUMBERS[word] for word in match.groups())
    return signals, {"vdd": core_pairs, "vss": core_pairs, "iovdd": io_pairs,
                     "iovss": io_pairs}, side_pairs


def read_def(path):
    """Pad cells, bond pads and the nets on their pad pins."""
    die = None
    units = None
    components = {}
    connections = {}
    section = None
    statement = ""
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "DIEAREA":
                    die = [float(w) for w in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                name, master = fields[1], fields[2]
                if not (master.startswith("sg13g2_IOPad") or name.startswith("IO_BOND_")):
                    continue
                placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                                   " ".join(fields))
                if name in components:
                    components[name]["count"] += 1
                    continue
                components[name] = {"master": master, "count": 1, "origin": None, "orient": None}
                if placed:
                    components[name]["origin"] = (int(placed.group(1)), int(placed.group(2)))
                    components[name]["orient"] = placed.group(3)
            else:
                if stripped.startswith("- "):
                    net = words[1]
                    connections.setdefault(net, [])
                    body = stripped[2 + len(net):]
                elif net is not None and stripped.startswith("("):
                    body = stripped
                else:
                    net = None
                    continue
                head = re.split(r"\s[+;]", " " + body, maxsplit=1)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                    connections[net].append((inst, pin))
                if len(head) > 1:
                    net = None
    if die is None or len(die) != 4 or not units:
        raise RuntimeError(f"{path}: no DIEAREA or UNITS")
    scale = 1.0 / units
    for component in components.values():
        if component["origin"]:
            component["origin"] = tuple(v * scale for v in component["origin"])
    die = [v * scale for v in die]
    return die, components, connections


# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(SIDES, key=lambda side: distances[side])


def centre(component, sizes):
    width, height = sizes.get(component["master"], (None, None))
    if width is None:
        raise RuntimeError(f"no LEF size for {component['master']}")
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return x + width / 2, y + height / 2


def build_pads(die, components, connections, sizes):
    pad_nets = {}
    for net, members in connections.items():
        for inst, pin in members:
            pad_nets.setdefault((inst, pin), []).append(net)
    pads = []
    for name, component in components.items():
        if not component["master"].startswith("sg13g2_IOPad"):
            continue
        bond = components.get(f"IO_BOND_{name}")
        kind, use = CELL_USE.get(component["master"], ("unknown", "unknown"))
        pad = {"instance": name, "cell": component["master"], "kind": kind, "use": use,
               "count": component["count"], "bond": None, "bond_side": None,
               "side": None, "net": None, "cell_net": None}
        if component["origin"]:
            pad["side"] = side_of(centre(component, sizes), die)
        if bond and bond["origin"]:
            pad["bond"] = centre(bond, sizes)
            pad["bond_side"] = side_of(pad["bond"], die)
            nets = pad_nets.get((f"IO_BOND_{name}", "pad"), [])
            pad["net"] = nets[0] if len(nets) == 1 else None
        cell_nets = pad_nets.get((name, "pad"), [])
        pad["cell_net"] = cell_nets[0] if len(cell_nets) == 1 else None
        pad["name"] = pad["net"] if kind == "signal" else kind
        pads.append(pad)
    stray = [name[len("IO_BOND_"):] for name in components
             if name.startswith("IO_BOND_") and name[len("IO_BOND_"):] not in components]
    return pads, stray


def number_pins(pads):
    placed = [p for p in pads if p["bond"]]
    keys = {"west": lambda p: -p["bond"][1], "south": lambda p: p["bond"][0],
            "east": lambda p: p["bond"][1], "north": lambda p: -p["bond"][0]}
    pin = 0
    for side in PIN_ORDER:
        for pad in sorted((p for p in placed if p["bond_side"] == side), key=keys[side]):
            pin += 1
            pad["pin"] = pin
    for pad in pads:
        pad.setdefault("pin", None)
    return sorted(pads, key=lambda p: (p["pin"] is None, p["pin"] or 0, p["instance"]))


def load(def_path, settings_path):
    settings = read_settings(settings_path)
    sizes = read_macro_sizes(settings["pad_lefs"])
    die, components, connections = read_def(def_path)
    pads, stray = build_pads(die, components, connections, sizes)
    return die, number_pins(pads), stray, settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, rule, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {rule:<18} {detail}")
        if not ok:
            self.failures.append(rule)


def check(pads, stray, settings, signals, supplies, side_pairs, report):
    report.check("pad_count", len(pads) == PACKAGE_PINS,
                 f"{len(pads)} pad cells, package has {PACKAGE_PINS} pins")

    doubled = [p["instance"] for p in pads if p["count"] != 1]
    unbonded = [p["instance"] for p in pads if p["bond"] is None]
    astray = [p["instance"] for p in pads if p["bond"] and p["bond_side"] != p["side"]]
    report.check("bond_pads", not doubled and not unbonded and not stray and not astray,
                 f"placed more than once {doubled[:3]}; no bond pad {unbonded[:3]}; "
                 f"bond pad without a pad cell {stray[:3]}; bond pad on another side {astray[:3]}")

    unknown = [f"{p['instance']} {p['cell']}" for p in pads if p["kind"] == "unknown"]
    report.check("pad_cells", not unknown, f"cells of no known use {unknown[:3]}")

    # Signal pads against the interface pin table
    found = {}
    for pad in pads:
        if pad["kind"] == "signal":
            found.setdefault(pad["net"], []).append(pad)
    missing = sorted(set(signals) - set(found))
    twice = sorted(name for name, group in found.items() if len(group) > 1)
    extra = sorted(str(name) for name in set(found) - set(signals))
    report.check("signals", not missing and not twice and not extra,
                 f"{len(signals)} signal pins in the interface, {sum(map(len, found.values()))} "
                 f"signal pads; missing {missing[:4]}; more than once {twice[:4]}; "
                 f"not in the interface {extra[:4]}")
    unjoined = [p["instance"] for p in pads if p["kind"] == "signal" and p["cell_net"] != p["net"]]
    report.check("pad_nets", not unjoined, f"pad cell and bond pad on different nets {unjoined[:3]}")
    wrong_side = [f"{name} on {group[0]['side']}, wanted {signals[name][1]}"
                  for name, group in sorted(found.items(), key=lambda item: str(item[0]))
                  if name in signals and group[0]["side"] != signals[name][1]]
    report.check("signal_sides", not wrong_side, f"wrong side {wrong_side[:4]}")
    wrong_cell = [f"{name} {group[0]['cell']}" for name, group in found.items()
                  if name in signals and group[0]["cell"] not in DIRECTION_CELLS[signals[name][0]]]
    report.check("signal_cells", not wrong_cell, f"cell against direction {wrong_cell[:4]}")

    # Supply pads
    counts = {kind: sum(1 for p in pads if p["kind"] == kind) for kind in supplies}
    report.check("supplies", counts == supplies,
                 ", ".join(f"{kind} {counts[kind]} of {supplies[kind]}" for kind in supplies))
    thin = []
    for side in SIDES:
        for kind in ("vdd", "vss"):
            number = sum(1 for p in pads if p["kind"] == kind and p["side"] == side)
            if number < side_pairs:
                thin.append(f"{side} {kind} {number}")
    report.check("core_pairs_by_side", not thin, f"fewer than {side_pairs} core pads {thin[:4]}")
    net_of = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
    misjoined = [f"{p['instance']} on {p['net']}" for p in pads
                 if p["kind"] in net_of and p["net"] != net_of[p["kind"]]]
    report.check("supply_nets", not misjoined, f"bond pad on another net {misjoined[:3]}")

    # Every pad on its side of the flow's ring, in the listed order
    listed = {}
    for side in SIDES:
        for name in settings[f"pads_{side}"]:
            listed[name] = side
    by_name = {p["instance"]: p for p in pads}
    faults = [f"{name} absent" for name in listed if name not in by_name]
    faults += [f"{name} on {by_name[name]['side']}" for name in listed
               if name in by_name and by_name[name]["side"] != listed[name]]
    faults += [f"{name} not listed" for name in by_name if name not in listed]
    for side in SIDES:
        axis = 0 if side in ("north", "south") else 1
        names = [n for n in settings[f"pads_{side}"] if n in by_name and by_name[n]["bond"]
                 and by_name[n]["side"] == side]
        positions = [by_name[n]["bond"][axis] for n in names]
        if positions != sorted(positions):
            faults.append(f"{side} out of order")
    report.check("ring_sides", not faults, f"against flow/settings.tcl {faults[:4]}")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(pads):
    header = ("Pin", "Pad", "Side", "Cell", "Use", "Bond x (um)", "Bond y (um)", "Instance")
    rows = [(str(p["pin"]), p["name"], p["side"][0].upper(), p["cell"], p["use"],
             f"{p['bond'][0]:.1f}", f"{p['bond'][1]:.1f}", p["instance"]) for p in pads]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)

    def line(row):
        return " ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def write_doc(path, text, begin_mark=BEGIN_MARK, end_mark=END_MARK):
    with open(path) as handle:
        document = handle.read()
    begin = document.find(begin_mark)
    end = document.find(end_mark)
    if begin < 0 or end < begin:
        raise RuntimeError(f"{path}: markers '{begin_mark}' and '{end_mark}' not found")
    begin_line_end = document.index("\n", begin) + 1
    updated = document[:begin_line_end] + "\n" + text + "\n\n" + document[end:]
    if updated != document:
        with open(path, "w") as handle:
            handle.write(updated)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--doc", help="document to write the table into")
    args = parser.parse_args()
    report = Report()
    try:
        signals, supplies, side_pairs = read_interface(args.interface)
        die, pads, stray, settings = load(args.def_path, args.settings)
        check(pads, stray, settings, signals, supplies, side_pairs, report)
    except Exception as error:
        print(f"FAIL  check could not run: {error}")
        return 1
    print("\n".join(report.lines))
    if report.failures:
        print(f"PAD CHECK FAIL: {' '.join(report.failures)}")
        return 1
    print(f"PAD CHECK PASS: {len(pads)} pads")
    if args.doc:
        try:
            write_doc(args.doc, table(pads))
        except Exception as error:
            print(f"FAIL  table not written: {error}")
            return 1
        print(f"pad table written into {os.path.relpath(args.doc, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
