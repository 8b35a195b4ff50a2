#!/usr/bin/env python3
# ============================================================================
# ndr_wiring_diff.py  Wiring of the wide-rule clock nets in two DEFs
# ============================================================================
"""Report, not a check: lists the segments and vias of the four wide-rule
clock nets that DRT-0206 named in the shift ECO session, as removed from or
added to the wiring between two DEFs (for example before and after one
detailed route attempt), and the nets without wires in the first DEF whose
new wires in the second pass within 2 um of a removed piece on its layer.

    python3 scripts/ndr_wiring_diff.py BEFORE.def AFTER.def
"""
import re, sys
from collections import defaultdict

TRUNK = ["clock_trunk_1_net", "clock_trunk_2_net", "clock_channel_0_1_net", "clock_logic_1_1_net"]

def read_nets(path):
    """net name -> (list of segments (layer, x1, y1, x2, y2), list of vias (name, x, y)) and the routed flag"""
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    body = text[start:end]
    nets = {}
    for stmt in body.split(";"):
        stmt = stmt.strip()
        if not stmt.startswith("- "):
            continue
        name = stmt[2:].split(None, 1)[0]
        segs, vias = [], []
        m = re.search(r"\+ (ROUTED|FIXED|COVER)\s(.*)", stmt, re.S)
        if m:
            for piece in re.split(r"\bNEW\b", m.group(2)):
                piece = piece.split("+")[0]
                toks = piece.split()
                if not toks:
                    continue
                layer = toks[0]
                pts = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
                last = None
                coords = []
                for x, y in pts:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    coords.append(last)
                for a, b in zip(coords, coords[1:]):
                    segs.append((layer, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
                after = piece[piece.rfind(")") + 1:].split() if ")" in piece else []
                if after and coords:
                    vias.append((after[0], coords[-1][0], coords[-1][1]))
        nets[name] = (segs, vias)
    return nets

def near(seg, box, margin):
    _, x1, y1, x2, y2 = seg
    bx1, by1, bx2, by2 = box
    return not (x2 < bx1 - margin or x1 > bx2 + margin or y2 < by1 - margin or y1 > by2 + margin)

before = read_nets(sys.argv[1])
after = read_nets(sys.argv[2])
unrouted_before = {n for n, (s, v) in before.items() if not s and not v}
print(f"nets without wires before the attempt: {len(unrouted_before)}")
for net in TRUNK:
    bs, bv = before.get(net, ([], []))
    as_, av = after.get(net, ([], []))
    removed = sorted(set(bs) - set(as_))
    added = sorted(set(as_) - set(bs))
    rv = sorted(set(bv) - set(av))
    adv = sorted(set(av) - set(bv))
    print(f"== {net}: segments before {len(bs)}, after {len(as_)}, removed {len(removed)}, added {len(added)}; vias removed {len(rv)}, added {len(adv)}")
    for seg in removed[:12]:
        print("   removed", seg[0], [round(c / 1000, 3) for c in seg[1:]])
    for seg in added[:12]:
        print("   added  ", seg[0], [round(c / 1000, 3) for c in seg[1:]])
    for via in rv[:6]:
        print("   via removed", via[0], round(via[1] / 1000, 3), round(via[2] / 1000, 3))
    # rerouted nets whose new wires pass within 2 um of a removed piece
    for seg in removed[:6]:
        box = seg[1:]
        close = []
        for name in unrouted_before:
            for s in after.get(name, ([], []))[0]:
                if s[0] == seg[0] and near(s, box, 2000):
                    close.append(name)
                    break
        print("   rerouted nets on the same layer within 2 um of", seg[0], [round(c / 1000, 3) for c in seg[1:]], ":", close[:8])
