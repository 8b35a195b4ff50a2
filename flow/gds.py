# ============================================================================
# gds.py  GDS stream with pins, seal ring and fill
# ============================================================================

# Run as: klayout -n sg13g2 -zz -r flow/gds.py -rd def=DEF -rd top=TOP
#         -rd output=GDS -rd work=DIR
# with KLAYOUT_PATH at the kit's libs.tech/klayout and PDK=ihp-sg13g2.

import os
import re
import subprocess
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
scripts_dir = os.path.join(kit_dir, "libs.tech", "klayout", "tech", "scripts")

def_file = globals()["def"]
top_name = globals()["top"]
work_dir = globals()["work"]
output_file = globals()["output"]
os.makedirs(work_dir, exist_ok=True)

# Metal layers: drawing and pin datatypes
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2

# SRAM filler cells that the kit ships empty
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def run(command):
    print("gds: " + " ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout[-4000:])
    if result.returncode != 0:
        print("gds: FAIL, %s exited %d" % (command[0], result.returncode))
        sys.exit(1)


# ----------------------------------------------------------------------------
# Views of the macros that the DEF places
# ----------------------------------------------------------------------------

with open(def_file) as handle:
    def_text = handle.read()
masters = set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", def_text, flags=re.M))

# Core rows, in database units (the DEF's 1000 per um, as the GDS)
ROW_HEIGHT = 3780
rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in
        re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", def_text, flags=re.M)]
core_box = (min(x for x, y, width in rows), min(y for x, y, width in rows),
            max(x + width for x, y, width in rows), max(y for x, y, width in rows) + ROW_HEIGHT)

lef_files = [os.path.join(platform_dir, "lef", name) for name in
             ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
gds_files = [os.path.join(kit_dir, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
             os.path.join(kit_dir, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
             os.path.join(platform_dir, "gds", "bondpad_70x70.gds")]
for master in sorted(masters):
    lef_files.append(os.path.join(kit_dir, "libs.ref", "sg13g2_sram", "lef", master + ".lef"))
    gds_files.append(os.path.join(kit_dir, "libs.ref", "sg13g2_sram", "gds", master + ".gds"))

# ----------------------------------------------------------------------------
# DEF and cell layouts
# ----------------------------------------------------------------------------

# The LEF files are named with full paths: the technology file's relative
# ones would be looked up beside the DEF, and a missing LEF only warns.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
if errors:
    print("gds: FAIL, %d cells without layout" % errors)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Pins on the drawing layer
# ----------------------------------------------------------------------------

# Every pin shape of the top cell must also be drawn metal, or the decks
# see an open. Only the top cell's own shapes are compared: the macros'
# would take hours to merge.
for name, number in METALS.items():
    pin_layer = stream.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing_layer = stream.layer(number, DRAWING)
    pins = pya.Region(top.shapes(pin_layer))
    drawn = pya.Region(top.shapes(drawing_layer))
    missing = pins - drawn
    if not missing.is_empty():
        print("gds: %s, %d pin shapes copied to drawing" % (name, missing.count()))
        top.shapes(drawing_layer).insert(missing)

die = top.bbox()
die_width = die.width() * stream.dbu
die_height = die.height() * stream.dbu
print("gds: die %.3f x %.3f um" % (die_width, die_height))
streamed = os.path.join(work_dir, "streamed.gds")
save = pya.SaveLayoutOptions()
save.write_context_info = False
stream.write(streamed, save)

# ----------------------------------------------------------------------------
# Seal ring, by the kit's generator
# ----------------------------------------------------------------------------

sealed = os.path.join(work_dir, "sealed.gds")
run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts_dir, "sealring.py"),
     "-rd", "width=%.3f" % die_width, "-rd", "height=%.3f" % die_height,
     "-rd", "input=%s" % streamed, "-rd", "output=%s" % sealed])

layout = pya.Layout()
layout.read(sealed)
top = layout.cell(top_name)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_region(number, datatype=DRAWING, skip=()):
    iterator = top.begin_shapes_rec(layout.layer(number, datatype))
    if skip:
        iterator.unselect_cells([cell.cell_index() for cell in skip])
    region = pya.Region(iterator)
    region.merged_semantics = True
    return region


# Fill stays inside the seal ring
seal = layer_region(39)
inside = seal.holes() if not seal.is_empty() else pya.Region(top.bbox())
inside.size(-um(5.0))

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The SRAMs' own layout is left unflattened: each counts as a solid
# keep-out on every layer, which the macros' blockages make true for
# Metal1 to Metal4 anyway.
macros = [cell for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_")]
macro_area = pya.Region()
instance_area = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sealring"):
        continue
    box = pya.Region(instance.bbox())
    instance_area += box
    if instance.cell.name.startswith("RM_IHPSG13_"):
        macro_area += box
instance_area.merge()
macro_area.merge()
trans = layer_region(26)


# Fills the region left by the keep-out into the holder cell, and returns
# what no shape fitted
def fill(holder, name, number, width, height, space, region):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(number, 22)).insert(pya.Box(0, 0, um(width), um(height)))
    footprint = pya.Box(-um(space / 2), -um(space / 2), um(width + space / 2), um(height + space / 2))

    # A fixed origin on the 5 nm grid keeps every square on the grid: with
    # no origin the filler picks one for each region, off the grid (the
    # kit's back-end deck found 3.5 million off-grid fill shapes)
    parts = pya.Region()
    untouched = pya.Region()
    holder.fill_region(region, cell.cell_index(), footprint, pya.Point(0, 0), parts, pya.Vector(), untouched)
    count = 0
    for instance in holder.each_inst():
        if instance.cell_index == cell.cell_index():
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    print("gds: %-16s %8d shapes of %.1f x %.1f um" % (name, count, width, height), flush=True)
    return parts + untouched


# Metal1 and Metal5: 3.5 um squares, then 1.0 um squares in what is
# left. Each square keeps half its spacing as a margin, on top of a
# keep-out around the drawn metal that brings the small squares 0.45 um
# from metal (0.42 in the rules). TRANS keeps 1.0 um. Metal5 is filled over
# the SRAMs too, which draw no Metal5 (only the top cell's straps and wires
# keep it out there).
SRAM_FREE_LAYERS = ("Metal5",)
METAL_MARGIN = 0.45


def metal_keep_out(name, number, margin):
    keep_out = layer_region(number, skip=macros) + layer_region(number, PIN, skip=macros)
    keep_out.size(um(margin))
    keep_out += trans.sized(um(1.0))
    if name not in SRAM_FREE_LAYERS:
        keep_out += macro_area.sized(um(0.42))
    return keep_out


def fill_metal(holder, name, number, space, small_space, region=None):
    keep_out = metal_keep_out(name, number, METAL_MARGIN - small_space / 2)
    region = inside if region is None else region
    remaining = fill(holder, name + "_FILL", number, 3.5, 3.5, space, region - keep_out)
    fill(holder, name + "_FILL_SMALL", number, 1.0, 1.0, small_space, remaining)


# Metal2 to Metal4 take tiles cut from the free area of the core instead.
# Squares cover at most half of a free area, and none fits a gap under
# 1.9 um, so over the routed middle band 800 um windows held only 21.2% to
# 24.3% of Metal2, 22.9% to 24.4% of Metal3 and 24.9% of Metal4, against
# the 25% of MnFil.h. There the area 0.45 um clear of metal is opened by
# 1.0 um (the filler's minimum width) and cut on a grid into tiles, and each
# piece narrower than 1.0 um is dropped again. Metal3 and Metal4 take
# smaller tiles: the pads' own Metal3 already brings the windows at the
# east edge near the 75% of MnFil.k, and larger Metal4 tiles take the die
# to 56% of the 60% global maximum. Outside the core rows the squares stay,
# 0.3 um clear of the core's edge, so that they keep 0.6 um from the tiles.
core = pya.Region(pya.Box(*core_box))


def fill_metal_tiles(holder, name, number, tile, tile_space):
    half_width = um(0.5)
    free = (inside & core) - metal_keep_out(name, number, METAL_MARGIN)
    free = free.sized(-half_width).sized(half_width)

    pitch = um(tile + tile_space)
    box = free.bbox()
    grid = pya.Region()
    for x in range(box.left // pitch * pitch, box.right, pitch):
        for y in range(box.bottom // pitch * pitch, box.top, pitch):
            grid.insert(pya.Box(x, y, x + um(tile), y + um(tile)))

    tiles = (free & grid).sized(-half_width).sized(half_width)

    # The opening keeps every piece inside its grid cell, so pieces of two
    # cells stay the tile spacing apart, but a piece can still hold a waist
    # or a diagonal neck under 1.0 um where two fitting squares overlap, or a
    # notch under 0.42 um. Such a piece is replaced by the largest of its
    # rectangles that is at least 1.0 um wide both ways.
    marks = tiles.width_check(um(1.0)).polygons(1) + tiles.space_check(um(0.42)).polygons(1)
    flawed = tiles.interacting(marks)
    tiles = tiles.not_interacting(marks)
    rectangles = pya.Region()
    for polygon in flawed.each():
        best = None
        for mode in (pya.Polygon.TD_htrapezoids, pya.Polygon.TD_vtrapezoids):
            for part in polygon.decompose_trapezoids(mode):
                box = part.bbox()
                if box.width() >= um(1.0) and box.height() >= um(1.0) and (best is None or box.area() > best.area()):
                    best = box
        if best is not None:
            rectangles.insert(best)
    tiles += rectangles

    # Two pieces of one cell can still face each other closer than 0.42 um
    # where the keep-outs of two wires meet at a corner. The smaller of the
    # two is dropped.
    dropped = 0
    for attempt in range(4):
        gaps = tiles.space_check(um(0.42))
        if gaps.is_empty():
            break
        near = tiles.interacting(gaps.polygons(1))
        drop = pya.Region()
        for gap in gaps.each():
            pair = []
            for edge in (gap.first, gap.second):
                touch = near.interacting(pya.Region(edge.bbox().enlarged(1, 1)))
                pair.append(max(touch.each(), key=lambda polygon: polygon.area(), default=None))
            pair = [polygon for polygon in pair if polygon is not None]
            if pair:
                drop.insert(min(pair, key=lambda polygon: polygon.area()))
        dropped += drop.count()
        tiles -= drop

    left = tiles.width_check(um(1.0)).count() + tiles.space_check(um(0.42)).count()
    print("gds: %-16s %8d pieces cut to %d rectangles, %d dropped, %d width or space marks left"
          % (name + "_TILE", flawed.count(), rectangles.count(), dropped, left), flush=True)
    if left:
        raise RuntimeError("%s tiles still break the fill width or space rule" % name)

    holder.shapes(layout.layer(number, 22)).insert(tiles)
    print("gds: %-16s %8d tiles of up to %.1f x %.1f um" % (name + "_TILE", tiles.count(), tile, tile), flush=True)
    fill_metal(holder, name, number, 2.0, 0.6, inside - core.sized(um(0.3)))


# TopMetal: 5 x 10 um, 3 um from metal
def fill_top_metal(holder, name, number):
    keep_out = layer_region(number, skip=macros) + layer_region(number, PIN, skip=macros)
    keep_out.size(um(3.0))
    keep_out += macro_area.sized(um(3.0))
    fill(holder, name + "_FILL", number, 5.0, 10.0, 3.0, inside - keep_out)


# Activ only where no cell, pad or macro stands. An instance's outline
# holds all its shapes, so 0.5 um around it and the fill's own margin of
# 0.6 um give the 1.1 um of the rules to GatPoly, Cont and NWell. GatPoly
# needs no fill: the cells give it 17% against the 15% minimum.
def fill_activ(holder):
    activ_keep_out = instance_area.sized(um(0.5)) + trans.sized(um(1.0))
    remaining = fill(holder, "Activ_FILL", 1, 5.0, 5.0, 1.2, inside - activ_keep_out)
    fill(holder, "Activ_FILL_SMALL", 1, 2.0, 2.0, 1.2, remaining)


jobs = [("Metal1", lambda holder: fill_metal(holder, "Metal1", 8, 1.5, 0.6)),
        ("Metal2", lambda holder: fill_metal_tiles(holder, "Metal2", 10, 3.0, 0.6)),
        ("Metal3", lambda holder: fill_metal_tiles(holder, "Metal3", 30, 2.0, 0.6)),
        ("Metal4", lambda holder: fill_metal_tiles(holder, "Metal4", 50, 2.0, 0.6)),
        ("Metal5", lambda holder: fill_metal(holder, "Metal5", 67, 2.0, 0.6)),
        ("TopMetal1", lambda holder: fill_top_metal(holder, "TopMetal1", 126)),
        ("TopMetal2", lambda holder: fill_top_metal(holder, "TopMetal2", 134)),
        ("Activ", fill_activ)]

# Each layer is filled in a process of its own, at most THREADS at a time,
# and writes its holder cell to a GDS that the top then instantiates
processes = int(os.environ.get("THREADS", "1"))
running = {}
failed = []
pending = list(jobs)
while pending or running:
    while pending and len(running) < processes:
        label, job = pending.pop(0)
        path = os.path.join(work_dir, "fill_%s.gds" % label)
        pid = os.fork()
        if pid == 0:
            status = 1
            try:
                holder = layout.create_cell("%s_%s_FILL" % (top_name, label))
                job(holder)
                fill_save = pya.SaveLayoutOptions()
                fill_save.write_context_info = False
                fill_save.add_cell(holder.cell_index())
                layout.write(path, fill_save)
                status = 0
            finally:
                sys.stdout.flush()
                os._exit(status)
        running[pid] = (label, path)
    pid, status = os.wait()
    label, path = running.pop(pid)
    if status != 0:
        failed.append(label)

if failed:
    print("gds: FAIL, fill of %s did not finish" % ", ".join(failed))
    sys.exit(1)

for label, job in jobs:
    layout.read(os.path.join(work_dir, "fill_%s.gds" % label))
    holder = layout.cell("%s_%s_FILL" % (top_name, label))
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

layout.write(output_file, save)
print("gds: wrote %s" % output_file)
print("gds: done")
