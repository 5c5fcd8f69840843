# =============================================================================
# fill.py : metal and active fill in the block's top cell
# =============================================================================

# Run as: klayout -zz -r flow/fill.py -rd gds=IN -rd out=OUT [-rd threads=N]

import os
import pickle
import shutil
import signal
import sys
import tempfile
import time
import traceback

import pya

start = time.time()

layout = pya.Layout()
layout.read(gds)

tops = layout.top_cells()
if len(tops) != 1:
    print("fill: %d top cells in %s, one expected" % (len(tops), gds))
    sys.exit(1)
top = tops[0]


def um(value):
    return int(round(value / layout.dbu))


FILLER = 22

# -----------------------------------------------------------------------------
# Fill rules
# -----------------------------------------------------------------------------

# Distances are in um: fill to drawn shapes, to the die edge and to TRANS,
# then the least and greatest fill width. Each pass places squares of the
# given side at the given gap, largest first; the first pass sets the density
# over open ground, the later ones take the narrow gaps that it leaves.
#
#  name         layer  space   edge  trans  min   max   no_macro  passes (side, gap)
LAYERS = [
    ("Metal1",       8,  0.42,  0.42,  1.0,  1.0,  5.0,  True,     [(2.0, 0.60), (1.0, 0.42)]),
    ("Metal2",      10,  0.42,  0.42,  1.0,  1.0,  5.0,  True,     [(3.0, 0.80), (1.5, 0.60), (1.0, 0.42)]),
    ("Metal3",      30,  0.42,  0.42,  1.0,  1.0,  5.0,  True,     [(3.0, 0.80), (1.5, 0.60), (1.0, 0.42)]),
    ("Metal4",      50,  0.42,  0.42,  1.0,  1.0,  5.0,  True,     [(3.0, 0.80), (1.5, 0.60), (1.0, 0.42)]),
    ("Metal5",      67,  0.42,  0.42,  1.0,  1.0,  5.0,  False,    [(3.0, 1.20), (1.5, 0.60), (1.0, 0.42)]),
    ("TopMetal1",  126,  3.00,  3.00,  4.9,  5.0, 10.0,  False,    [(6.0, 3.00), (5.0, 3.00)]),
]

ACTIV = ("Activ",    1,  0.42,  1.10,  1.0,  1.0,  5.0,  False,    [(4.0, 0.80), (2.0, 0.60), (1.0, 0.42)])

# Activ fill spacing to front-end shapes drawn in the top cell itself
#
#  layer datatype  space
ACTIV_KEEPOUT = [
    (1,   0, 0.42),
    (1,  23, 0.00),
    (5,   0, 1.10),
    (6,   0, 1.10),
    (26,  0, 1.00),
    (31,  0, 1.00),
    (32,  0, 1.00),
    (46, 21, 1.50),
]
CELL_MARGIN = 1.10

FEOL_LAYERS = {1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46}
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
GRID = 0.005
MACRO_HEIGHT = 10.0
ROUNDS = 3

# -----------------------------------------------------------------------------
# Die, cells and macros
# -----------------------------------------------------------------------------

die_box = top.bbox()
boundary = layout.find_layer(189, 4)
if boundary is not None and not top.shapes(boundary).is_empty():
    die_box = pya.Region(top.shapes(boundary)).bbox()
die = pya.Region(die_box)
die_area = die.area()

feol_indexes = [index for index in layout.layer_indexes()
                if layout.get_info(index).layer in FEOL_LAYERS]

# A cell with any front-end shape is a device cell, and its outline is kept
# free of Activ fill; the tall ones are the macros
device_cache = {}
outlines = pya.Region()
macros = pya.Region()
macro_cells = set()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in device_cache:
        cell = layout.cell(index)
        device_cache[index] = any(not cell.bbox_per_layer(layer).empty() for layer in feol_indexes)
    if not device_cache[index]:
        continue
    box = instance.bbox()
    outlines.insert(box)
    if box.height() > um(MACRO_HEIGHT):
        macros.insert(box)
        macro_cells.add(index)
outlines.merge()
macros.merge()


def shapes_of(number, datatype=None, skip_macros=False, top_only=False):
    region = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        if datatype is None and info.datatype == FILLER:
            continue
        if datatype is not None and info.datatype != datatype:
            continue
        shapes = top.begin_shapes_rec(index)
        if top_only:
            shapes.max_depth = 0
        elif skip_macros:
            shapes.unselect_cells(list(macro_cells))
        region.insert(shapes)
    region.merge()
    return region


def existing_fill(number):
    index = layout.find_layer(number, FILLER)
    if index is None:
        return pya.Region()
    return pya.Region(top.shapes(index))


# -----------------------------------------------------------------------------
# Fill passes
# -----------------------------------------------------------------------------

def fill(number, region, passes):
    target = layout.layer(number, FILLER)
    placed = pya.Region()
    for side, gap in passes:
        square = pya.Box(0, 0, um(side), um(side))
        pitch = um(side + gap)
        pattern = layout.create_cell("fill_pattern")
        pattern.shapes(target).insert(square)
        for _ in range(ROUNDS):
            scratch = layout.create_cell("fill_scratch")
            scratch.fill_region(region, pattern.cell_index(), square,
                                pya.Vector(pitch, 0), pya.Vector(0, pitch),
                                None, None, pya.Vector(), None, pya.Box())
            squares = pya.Region()
            squares.insert(scratch.begin_shapes_rec(target))
            layout.delete_cell(scratch.cell_index())

            # Each polygon of the region gets its own pattern origin, and
            # polygons can meet at a corner, so squares closer than the gap
            # are dropped
            squares.merged_semantics = False
            grown = squares.sized(um(gap) // 2 - 1)
            grown.merged_semantics = False
            squares = squares.not_interacting(grown.interacting(grown.dup(), 2))
            if squares.is_empty():
                break
            placed += squares
            region = region - squares.sized(um(gap))
        layout.delete_cell(pattern.cell_index())
    return placed


# -----------------------------------------------------------------------------
# Checks on the fill of one layer
# -----------------------------------------------------------------------------

# Fill already in the input is held to the same rules as the new shapes
def check(spec, shapes, drawn, covered):
    name, number, space, edge, trans_space, low, high, no_macro, passes = spec
    gap = min(gap for side, gap in passes)
    errors = []
    if not shapes.interacting(drawn).is_empty():
        errors.append("%s fill touches drawn shapes" % name)
    if not drawn.separation_check(shapes, um(space)).is_empty():
        errors.append("%s fill closer than %.2f um to drawn shapes" % (name, space))
    if not (shapes & covered).is_empty():
        errors.append("%s fill over a cell or macro kept free of it" % name)
    if not shapes.width_check(um(low)).is_empty():
        errors.append("%s fill narrower than %.2f um" % (name, low))
    if not shapes.with_bbox_max(um(high) + 1, None).is_empty():
        errors.append("%s fill wider than %.2f um" % (name, high))
    if not shapes.space_check(um(gap)).is_empty():
        errors.append("%s fill closer than %.2f um to other fill" % (name, gap))
    if not (shapes - die).is_empty():
        errors.append("%s fill outside the die" % name)
    if not shapes.grid_check(um(GRID), um(GRID)).is_empty():
        errors.append("%s fill off the %.3f um grid" % (name, GRID))
    return errors


# -----------------------------------------------------------------------------
# Fill of one layer
# -----------------------------------------------------------------------------

# The SRAMs draw Metal1 to Metal4 themselves, so those layers are kept off
# their outlines and their contents are not read. Cells' front-end shapes are
# covered by their outlines, so for Activ only the top cell is read.
def fill_layer(spec, path):
    name, number, space, edge, trans_space, low, high, no_macro, passes = spec
    layer_start = time.time()
    existing = existing_fill(number)
    if number == ACTIV[1]:
        drawn = pya.Region()
        keepout = outlines.sized(um(CELL_MARGIN))
        for keep_number, keep_datatype, keep_space in ACTIV_KEEPOUT:
            shapes = shapes_of(keep_number, keep_datatype, top_only=True)
            drawn += shapes
            keepout += shapes.sized(um(keep_space))
        covered = outlines
    else:
        drawn = shapes_of(number, skip_macros=no_macro)
        covered = macros if no_macro else pya.Region()
        keepout = drawn.sized(um(space)) + covered.sized(um(space))
        keepout += shapes_of(*TRANS).sized(um(trans_space)) + shapes_of(*NO_METAL_FILL)
    keepout += existing.sized(um(passes[-1][1]))
    placed = fill(number, die.sized(-um(edge)) - keepout, passes)
    errors = check(spec, placed + existing, drawn, covered)

    part = pya.Layout()
    part.dbu = layout.dbu
    part.create_cell(top.name).shapes(part.layer(number, FILLER)).insert(placed)
    part.write(path)
    return (placed.count(), placed.area(), time.time() - layer_start, errors)


# -----------------------------------------------------------------------------
# Layers in parallel
# -----------------------------------------------------------------------------

# Each layer is filled in a forked copy of this process, which writes its
# shapes to a file of its own; the copies share the layout read above
workers = int(globals().get("threads", 4))
folder = tempfile.mkdtemp(prefix="fill_")
pending = list(LAYERS) + [ACTIV]
running = {}
results = {}
while pending or running:
    while pending and len(running) < workers:
        spec = pending.pop(0)
        path = os.path.join(folder, spec[0])
        pid = os.fork()
        if pid == 0:
            status = 1
            try:
                summary = fill_layer(spec, path + ".oas")
                with open(path + ".pickle", "wb") as stream:
                    pickle.dump(summary, stream)
                status = 0
            except Exception:
                traceback.print_exc()
            sys.stdout.flush()
            os._exit(status)
        running[pid] = (spec, path)
    pid, status = os.wait()
    spec, path = running.pop(pid)
    if status != 0:
        for other in running:
            os.kill(other, signal.SIGTERM)
        shutil.rmtree(folder)
        print("fill: %s failed (status %d)" % (spec[0], status))
        sys.exit(1)
    with open(path + ".pickle", "rb") as stream:
        results[spec[0]] = pickle.load(stream)
    layout.read(path + ".oas")
shutil.rmtree(folder)

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

errors = [error for count, area, seconds, layer_errors in results.values() for error in layer_errors]

# The chip fills TopMetal2 over the whole die, so the block draws none
topmetal2 = layout.find_layer(134, FILLER)
if topmetal2 is not None and not top.shapes(topmetal2).is_empty():
    errors.append("TopMetal2 fill in the block")
if len(layout.top_cells()) != 1:
    errors.append("fill left %d top cells" % len(layout.top_cells()))

if errors:
    for error in errors:
        print("fill: error: " + error)
    sys.exit(1)

layout.write(out)

print("fill: %-10s %10s %9s %7s" % ("layer", "shapes", "added_%", "time_s"))
for spec in LAYERS + [ACTIV]:
    count, area, seconds, layer_errors = results[spec[0]]
    print("fill: %-10s %10d %9.2f %7.1f" % (spec[0], count, 100.0 * area / die_area, seconds))
print("fill: TopMetal2 left empty for the chip")
print("fill: wrote %s, top %s, %.0f s" % (out, top.name, time.time() - start))
