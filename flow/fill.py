# Metal and Activ fill
import os
import sys
import time

import pya

design = os.environ["DESIGN"]
final_dir = os.path.join(os.environ["BUILD_DIR"], "final")
source = os.environ.get("FILL_INPUT", os.path.join(final_dir, design + "_unfilled.gds"))
target = os.environ.get("FILL_OUTPUT", os.path.join(final_dir, design + ".gds"))
checked = os.environ.get("FILL_CHECK")
start = time.time()


def say(text):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


# Fill rules, in um
# Values of the kit's layout rules (SG13G2 Layout Rules, sections 5.6, 5.18 and 5.23).
# The kit's JSON rule table gives MFil.a1 as 2.0 and AFil.b as 1.0, but neither its
# decks nor its rule document use those values.
RULES = {
    "MFil.a1": 1.0, "MFil.a2": 5.0, "MFil.b": 0.42, "MFil.c": 0.42, "MFil.d": 1.0,
    "TM1Fil.a": 5.0, "TM1Fil.a1": 10.0, "TM1Fil.b": 3.0, "TM1Fil.c": 3.0, "TM1Fil.d": 4.9,
    "AFil.a": 5.0, "AFil.a1": 1.0, "AFil.b": 0.42, "AFil.c": 1.1, "AFil.c1": 0.42, "AFil.d": 1.0, "AFil.e": 1.0, "AFil.i": 1.5,
}
FILL, TRANS, NO_METAL_FILL, OUTLINE, MEMORY = 22, (26, 0), (160, 0), (189, 4), (25, 0)
GRID = 0.005
MARGIN = 0.01

# Fill layers
# Each fill layer keeps clear of the drawn layers listed with it, by the kit's spacing
# plus MARGIN, and of the die's edge by the widest of those, for the chip's shapes beside
# the block. Fill is cut from stripes of the given width and gap, along the layer's
# routing direction, into pieces of the given length and gap; what is left narrower than
# the minimum width is dropped. In an empty area that covers width / (width + gap) times
# length / (length + gap) of it.
METAL = {"min_width": RULES["MFil.a1"], "max_width": RULES["MFil.a2"], "min_space": RULES["MFil.b"],
         "trans": RULES["MFil.d"], "width": 1.5, "gap": 0.45, "length": 4.0}
FILLS = [
    METAL | {"name": name, "layer": number, "horizontal": horizontal,
             "keepout": [(number, 0, RULES["MFil.c"]), (number, 2, RULES["MFil.c"]), (number, 23, 0.0), (number, 24, 0.0)]}
    for name, number, horizontal in (("Metal1", 8, True), ("Metal2", 10, False), ("Metal3", 30, True),
                                     ("Metal4", 50, False), ("Metal5", 67, True))
] + [
    {"name": "TopMetal1", "layer": 126, "horizontal": False, "min_width": RULES["TM1Fil.a"], "max_width": RULES["TM1Fil.a1"],
     "min_space": RULES["TM1Fil.b"], "trans": RULES["TM1Fil.d"], "width": 8.0, "gap": 3.1, "length": 8.0,
     "keepout": [(126, 0, RULES["TM1Fil.c"]), (126, 2, RULES["TM1Fil.c"]), (126, 23, 0.0), (126, 24, 0.0)]},
    # Activ fill stays outside every cell outline, so that no device layer lies over a cell.
    {"name": "Activ", "layer": 1, "horizontal": True, "min_width": RULES["AFil.a1"], "max_width": RULES["AFil.a"],
     "min_space": RULES["AFil.b"], "trans": RULES["AFil.e"], "width": 3.0, "gap": 0.6, "length": 4.0, "outside_cells": True,
     "keepout": [(1, 0, RULES["AFil.c1"]), (1, 2, RULES["AFil.c1"]), (1, 20, RULES["AFil.c1"]), (1, 23, 0.0),
                 (5, 0, RULES["AFil.c"]), (5, 2, RULES["AFil.c"]), (6, 0, RULES["AFil.c"]),
                 (31, 0, RULES["AFil.d"]), (32, 0, RULES["AFil.d"]), (46, 21, RULES["AFil.i"])]},
]


def units(value):
    return round(value / GRID) * round(GRID / dbu)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if not layout.has_cell(design):
        print(f"fill: FAIL {path} has no cell {design}")
        sys.exit(1)
    return layout, layout.cell(design)


def drawn(layout, number, datatype, near=None):
    """The layer's shapes in the whole hierarchy, or only those that touch near."""
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    top = layout.cell(design)
    if near is None:
        return pya.Region(top.begin_shapes_rec(index))
    return pya.Region(pya.RecursiveShapeIterator(layout, top, index, near, True))


def inset(spec):
    return max(space for _, _, space in spec["keepout"]) + MARGIN


# Read the layout
layout, top = read(source)
dbu = layout.dbu
say(f"read {source}, {top.child_instances()} instances")

# Find the die, the cell outlines and the memories
# The die is the top cell's own outline. A memory is any cell that draws the kit's SRAM
# layer. No fill of any layer goes over one, because its timing views hold no fill above it.
outline = layout.find_layer(*OUTLINE)
die = pya.Region(top.shapes(outline)) if outline is not None else pya.Region()
if die.count() != 1:
    print(f"fill: FAIL the top cell has {die.count()} outline shapes on {OUTLINE[0]}/{OUTLINE[1]}, not one")
    sys.exit(1)
memory_layer = layout.find_layer(*MEMORY)
memory_cells = [cell.cell_index() for cell in layout.each_cell()
                if cell.cell_index() != top.cell_index() and memory_layer is not None and not cell.bbox(memory_layer).empty()]


def placed_outlines(cells=None):
    shapes = top.begin_shapes_rec(outline)
    shapes.min_depth, shapes.max_depth = 1, 1
    if cells is not None:
        shapes.unselect_all_cells()
        shapes.select_cells(cells)
    return pya.Region(shapes).merged()


outlines = placed_outlines()
memories = placed_outlines(memory_cells)
say(f"die {die.bbox().to_dtype(dbu)}, {memories.count()} memories, cell outlines cover {outlines.area() / die.area() * 100:.1f}%")


# Work out where a layer may be filled
# Activ can only go between the cells, so its drawn neighbours are read there alone.
def allowed(spec):
    room = die.sized(-units(inset(spec))) - memories.sized(units(spec["keepout"][0][2] + MARGIN))
    if spec.get("outside_cells"):
        room -= outlines
    near = room.sized(units(max(inset(spec), spec["trans"] + MARGIN))) if spec.get("outside_cells") else None
    blocked = pya.Region()
    for number, datatype, space in spec["keepout"] + [(*TRANS, spec["trans"])]:
        blocked += drawn(layout, number, datatype, near).sized(units(space + MARGIN))
    if spec["layer"] != 1:
        blocked += drawn(layout, *NO_METAL_FILL)
    return room - blocked


# Cut the fill from stripes
def cut(region, spec):
    box = die.bbox()
    width, gap, length = units(spec["width"]), units(spec["gap"]), units(spec["length"])
    stripes, pieces = pya.Region(), pya.Region()
    across = (box.bottom, box.top) if spec["horizontal"] else (box.left, box.right)
    along = (box.left, box.right) if spec["horizontal"] else (box.bottom, box.top)
    for position in range(across[0], across[1], width + gap):
        stripe = (along[0], position, along[1], position + width) if spec["horizontal"] else (position, along[0], position + width, along[1])
        stripes.insert(pya.Box(*stripe))
    for position in range(along[0], along[1], length + gap):
        piece = (position, across[0], position + length, across[1]) if spec["horizontal"] else (across[0], position, across[1], position + length)
        pieces.insert(pya.Box(*piece))
    shapes = region & stripes & pieces
    # Drop what is narrower than the minimum width
    # Widths are on the 5 nm grid, so shrinking by a half width less 1 nm removes exactly those.
    half = units(spec["min_width"]) // 2 - 1
    shapes = shapes.sized(-half).sized(half) & shapes

    # Drop the pieces that still break the width or space rule
    # A piece clipped round several drawn shapes can keep a step or a notch that the
    # shrinking leaves in place. Such pieces are few, and are dropped whole.
    marks = shapes.width_check(units(spec["min_width"])).polygons(1) + shapes.space_check(units(spec["min_space"])).polygons(1)
    dropped = shapes.interacting(marks)
    say(f"{spec['name']} dropped {dropped.count()} pieces with a step or notch")
    return shapes - dropped


# Check the fill
# Each fill layer against its own width and space rules and its spacing to drawn shapes,
# on the 5 nm grid, inside the die's inner margin, off the memories and, for Activ, off
# every cell outline.
def faults_of(layout):
    faults = []
    for spec in FILLS:
        shapes = drawn(layout, spec["layer"], FILL)
        name = spec["name"]
        if shapes.is_empty():
            faults.append(f"{name} has no fill")
            continue
        found = [
            ("narrower than", spec["min_width"], shapes.width_check(units(spec["min_width"])).count()),
            ("wider than", spec["max_width"], shapes.with_bbox_max(0, units(spec["max_width"]) + 1, True).count()),
            ("closer together than", spec["min_space"], shapes.space_check(units(spec["min_space"])).count()),
            ("off the grid of", GRID, shapes.grid_check(units(GRID), units(GRID)).count()),
            ("off the die's inner margin of", inset(spec), shapes.not_inside(die.sized(-units(inset(spec)))).count()),
            ("over a memory", 0, shapes.interacting(memories).count()),
        ]
        # Read Activ's neighbours near the fill alone, since there is little of it.
        near = shapes.sized(units(max(inset(spec), spec["trans"])) + 1) if spec.get("outside_cells") else None
        for number, datatype, space in spec["keepout"] + [(*TRANS, spec["trans"])]:
            other = drawn(layout, number, datatype, near)
            if not other.is_empty():
                close = other.separation_check(shapes, units(space)).count() if space else 0
                found.append((f"closer to {number}/{datatype} than", space, close + shapes.interacting(other).count()))
        if spec.get("outside_cells"):
            found.append(("over a cell outline", 0, shapes.interacting(outlines).count()))
        for what, value, count in found:
            if count:
                faults.append(f"{name} fill: {count} shapes or markers {what} {value} um")
        say(f"{name} fill checked, {shapes.count()} shapes")
    return faults


# Check that nothing but fill changed
def unchanged(before, after):
    faults = []
    names = {cell.name for cell in before.each_cell()}
    if names != {cell.name for cell in after.each_cell()}:
        faults.append(f"the cells differ: {sorted(names ^ {cell.name for cell in after.each_cell()})[:5]}")
    for index in before.layer_indexes():
        info = before.get_info(index)
        other = after.find_layer(info)
        if info.datatype == FILL:
            continue
        for cell in before.each_cell():
            now = after.cell(cell.name).shapes(other).size() if other is not None and after.has_cell(cell.name) else 0
            if now != cell.shapes(index).size():
                faults.append(f"{cell.name} has {now} shapes on {info}, not {cell.shapes(index).size()}")
        if other is not None and not (pya.Region(before.cell(design).shapes(index)) ^ pya.Region(after.cell(design).shapes(other))).is_empty():
            faults.append(f"the top cell's shapes on {info} differ")
    for info in (after.get_info(index) for index in after.layer_indexes()):
        if before.find_layer(info) is None and info.datatype != FILL:
            faults.append(f"the layer {info} is new")
    if before.cell(design).child_instances() != after.cell(design).child_instances():
        faults.append("the top cell's instances differ")
    return faults


def verdict(faults):
    for fault in faults:
        print(f"fill: FAIL {fault}")
    if faults:
        print(f"fill: {len(faults)} faults")
        sys.exit(1)
    say("no faults")


# Check a filled layout only
if checked:
    filled, _ = read(checked)
    say(f"checking {checked} against {source}")
    verdict(unchanged(layout, filled) + faults_of(filled))
    sys.exit(0)

# Refuse a layout that has fill already
existing = [spec["name"] for spec in FILLS if not drawn(layout, spec["layer"], FILL).is_empty()]
if existing:
    print(f"fill: FAIL the layout has fill already on {', '.join(existing)}")
    sys.exit(1)

# Fill each layer
for spec in FILLS:
    region = allowed(spec)
    say(f"{spec['name']} may be filled in {region.area() / die.area() * 100:.1f}% of the die")
    shapes = cut(region, spec)
    top.shapes(layout.layer(spec["layer"], FILL)).insert(shapes)
    base = drawn(layout, spec["layer"], 0).merged()
    say(f"{spec['name']} drawn {base.area() / die.area() * 100:.2f}%, fill {shapes.area() / die.area() * 100:.2f}% in {shapes.count()} shapes")

# Write, then read back and check
layout.write(target)
say(f"wrote {target}")
before, _ = read(source)
filled, _ = read(target)
verdict(unchanged(before, filled) + faults_of(filled))
