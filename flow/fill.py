# Density fill

import re
import os
import sys
import time

import klayout.db as db

TOP = "acq_chip"
FILL_DATATYPE = 22
start = time.time()


def step(message):
    print(f"fill: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"fill: FAILED, {message}", flush=True)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: fill.py IN_GDS DEF OUT_GDS")
in_file, def_file, out_file = sys.argv[1:]

layout = db.Layout()
layout.read(in_file)
top = layout.cell(TOP)
if top is None:
    fail(f"no top cell {TOP}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def drawn(layer, datatypes=(0, 2), skip=None):
    """Merged shapes of a layer below the top cell, leaving out the cells named in skip."""
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(skip)
        region += db.Region(shapes)
    region.merge()
    return region


def top_shapes(layer):
    region = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.shapes(index))
    region.merge()
    return region


# die and seal ring
die = top.bbox()
seal = top_shapes(39)
if seal.is_empty():
    fail("no seal ring (EdgeSeal) in the top cell")
inner = seal.holes()
if inner.is_empty():
    fail("the seal ring has no inner edge")
fill_area = inner.sized(-um(5.0))
step(f"die {die.width() * dbu:.2f} um, fill area inside the seal ring {fill_area.bbox().to_dtype(dbu)}")

# rows and the keep-out from the DEF
with open(def_file) as stream:
    def_text = stream.read()
def_units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
scale = 1.0 / (def_units * dbu)
rows = db.Region()
row_pattern = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", re.M)
row_height = um(3.78)
row_origin = None
for match in row_pattern.finditer(def_text):
    x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
    rows.insert(db.Box(int(x * scale), int(y * scale), int((x + count_x * step_x) * scale), int(y * scale) + row_height))
    if row_origin is None or int(y * scale) < row_origin:
        row_origin = int(y * scale)
rows.merge()
if rows.is_empty():
    fail("the DEF has no rows")
core = rows.bbox()
keepout = db.Region()
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.S | re.M)
if blockages:
    for match in re.finditer(r"- LAYER (Metal[1-5]) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
        x1, y1, x2, y2 = (int(int(value) * scale) for value in match.groups()[1:])
        keepout.insert(db.Box(x1, y1, x2, y2))
keepout.merge()
step(f"{len(row_pattern.findall(def_text))} rows, core {core.to_dtype(dbu)}, routing keep-out {keepout.bbox().to_dtype(dbu)}")

# Sort the placed cells into standard cells, filler cells, macros inside the
# core and the pad ring outside it (pads, corners, pad fillers, bond pads).
logic_cells = db.Region()
filler_cells = db.Region()
macros = db.Region()
pad_ring = db.Region()
macro_names = set()
pad_names = set()
logic_names = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    if name.startswith("sg13g2_") and instance.cell.bbox().height() < um(10.0):
        if name.startswith("sg13g2_fill_"):
            filler_cells.insert(instance.bbox())
        else:
            logic_cells.insert(instance.bbox())
            logic_names.add(name)
    elif instance.bbox().inside(core):
        macros.insert(instance.bbox())
        macro_names.add(name)
    else:
        pad_ring.insert(instance.bbox())
        pad_names.add(name)
logic_cells.merge()
filler_cells.merge()
macros.merge()
pad_ring.merge()
blocks = macros + pad_ring
standard_cells = logic_cells + filler_cells
step(f"{len(macro_names)} macro and {len(pad_names)} pad ring masters, logic cells over "
     f"{logic_cells.area() * dbu * dbu / 1e6:.3f} mm2, filler cells over {filler_cells.area() * dbu * dbu / 1e6:.3f} mm2")


def cell_indexes(names):
    return [layout.cell(name).cell_index() for name in names]


# A holder cell takes the fill instances, and is flattened into the top cell's shapes.
holder = layout.create_cell("fill_holder")
fill_cells = []


def place_fill(name, area, pitch_x, pitch_y, shapes, origin=None, box=None, keep=0.0):
    """Fill area with tiles, each holding one box per layer inset by its margin, and return what is left
    at least keep um away from the tiles. Without an origin each polygon gets its own."""
    cell = layout.create_cell(name)
    for layer, datatype, margin_x, margin_y in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(
            db.Box(um(margin_x), um(margin_y), um(pitch_x - margin_x), um(pitch_y - margin_y)))
    tile = box if box is not None else db.Box(0, 0, um(pitch_x), um(pitch_y))
    remaining_parts = db.Region()
    remaining_polygons = db.Region()
    holder.fill_region(area, cell.cell_index(), tile, db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                       origin, remaining_parts, db.Vector(um(keep), um(keep)), remaining_polygons)
    fill_cells.append(name)
    return remaining_parts + remaining_polygons


# front-end fill
feol_exclude = blocks.sized(um(1.6)) + standard_cells.sized(um(1.2)) + rows.sized(um(1.2))
for layer in (1, 5, 6, 7, 14, 31):
    feol_exclude += top_shapes(layer).sized(um(1.2))
feol_area = fill_area - feol_exclude
step(f"Activ and GatPoly fill area {feol_area.area() * dbu * dbu / 1e6:.3f} mm2")
place_fill("fill_activ", feol_area, 4.6, 4.6, [(1, FILL_DATATYPE, 0.6, 0.6), (5, FILL_DATATYPE, 0.4, 0.4)],
           db.Point(0, 0))
step("Activ and GatPoly fill placed")

# Fill and metal keep 0.44 um apart (MxFil.b and MxFil.c ask for 0.42), so a
# tile edge or a piece stays 0.22 um inside the area that it may take.
half_space = um(0.22)
fill_space = 2 * half_space
minimum_width = um(1.0)

# Pieces are cut on a 5 um grid, the widest fill that MxFil.a2 allows.
piece_pitch = um(5.0)
piece_grid = db.Region()
grid_box = fill_area.bbox()
for x in range(grid_box.left, grid_box.right, piece_pitch):
    for y in range(grid_box.bottom, grid_box.top, piece_pitch):
        piece_grid.insert(db.Box(x, y, x + piece_pitch - 2 * half_space, y + piece_pitch - 2 * half_space))


def largest_box(polygon):
    if polygon.is_box():
        candidates = [polygon.bbox()]
    else:
        candidates = [part.bbox() for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids)
                      for part in polygon.decompose_trapezoids(mode) if part.is_box()]
    candidates = [box for box in candidates if min(box.width(), box.height()) >= minimum_width]
    return max(candidates, key=lambda box: box.area(), default=None)


def clear_of(box, other):
    """Return box, or the largest part of it that keeps the fill spacing from other, or None."""
    gap_x = max(other.left - box.right, box.left - other.right, 0)
    gap_y = max(other.bottom - box.top, box.bottom - other.top, 0)
    if gap_x * gap_x + gap_y * gap_y >= fill_space * fill_space:
        return box
    left = max(box.left, other.right + fill_space)
    right = min(box.right, other.left - fill_space)
    bottom = max(box.bottom, other.top + fill_space)
    top = min(box.top, other.bottom - fill_space)
    parts = [(left, box.bottom, box.right, box.top), (box.left, box.bottom, right, box.top),
             (box.left, bottom, box.right, box.top), (box.left, box.bottom, box.right, top)]
    parts = [db.Box(*part) for part in parts
             if min(part[2] - part[0], part[3] - part[1]) >= minimum_width]
    return max(parts, key=lambda part: part.area(), default=None)


def place_pieces(layer, name, area):
    """Cut the area on the piece grid, fill the largest box of each piece and return the area left."""
    pieces = area.sized(-half_space) & piece_grid
    boxes = [box for box in map(largest_box, pieces.each()) if box is not None]

    # Two parts of one piece can meet across a corner between two wire ends,
    # where shrinking the area keeps each part off the metal but not off the
    # other (run 23: 10 markers of M3Fil.b). The smaller box loses the side
    # that faces the larger one, or is dropped.
    kept = {}
    trimmed = dropped = 0
    for box in sorted(boxes, key=lambda box: box.area(), reverse=True):
        key = ((box.left - grid_box.left) // piece_pitch, (box.bottom - grid_box.bottom) // piece_pitch)
        neighbours = kept.setdefault(key, [])
        original = box
        for other in neighbours:
            box = clear_of(box, other)
            if box is None:
                break
        if box is None:
            dropped += 1
            continue
        trimmed += box != original
        neighbours.append(box)
    placed = db.Region([box for neighbours in kept.values() for box in neighbours])
    step(f"{name} pieces: {placed.count()} boxes, {trimmed} trimmed and {dropped} dropped for the fill spacing")
    holder.shapes(layout.layer(layer, FILL_DATATYPE)).insert(placed)
    return area - placed.sized(half_space)


# Metal fill enters the pad ring and the routing keep-out, and stays off the
# macros. The pad cells hold almost no Metal2 over 180 um along every edge,
# and the keep-out stays empty until its own layout is placed there.
# Metal4 and Metal5 have open ground over most of the die, so they get smaller
# squares and no pieces, which keeps them under the 60% of M4.k and M5.k.
metal_fill = ((8, "Metal1", 2.9, True), (10, "Metal2", 2.9, True), (30, "Metal3", 2.5, True),
              (50, "Metal4", 2.5, False), (67, "Metal5", 2.5, False))
for layer, name, square, pieces in metal_fill:
    area = fill_area - macros.sized(um(1.0))

    # Fill Metal1 beside filler cells and off the logic cells, whose own Metal1 leaves no room.
    # The rest of the area is kept 0.25 um from the row tiles, whose boxes
    # fill them from top to bottom. Without it the fine fill came within
    # 0.26 um of them (run 19: 17,362 markers of M1Fil.b).
    if layer == 8:
        area -= logic_cells.sized(um(0.5)) + drawn(layer, skip=cell_indexes(macro_names | logic_names)).sized(um(0.5))
        step(f"{name} fill area {area.area() * dbu * dbu / 1e6:.3f} mm2")
        area = place_fill("fill_Metal1_rows", area, 1.5, 3.78, [(layer, FILL_DATATYPE, 0.25, 0.79)],
                          db.Point(0, row_origin + um(0.79)), db.Box(0, um(0.79), um(1.5), um(2.99)), keep=0.25)
    else:
        area -= drawn(layer, skip=cell_indexes(macro_names)).sized(half_space)
        step(f"{name} fill area {area.area() * dbu * dbu / 1e6:.3f} mm2")

    # Squares of 2.9 um at a 3.5 um pitch cover 69% of open ground, under
    # the 75% that MxFil.k allows in a window.
    margin = (3.5 - square) / 2
    area = place_fill(f"fill_{name}_coarse", area, 3.5, 3.5, [(layer, FILL_DATATYPE, margin, margin)])
    if pieces:
        area = place_pieces(layer, name, area)
    place_fill(f"fill_{name}_fine", area, 1.44, 1.44, [(layer, FILL_DATATYPE, 0.22, 0.22)])
    step(f"{name} fill placed")

# top metal fill, allowed over the keep-out
for layer, name in ((126, "TopMetal1"), (134, "TopMetal2")):
    exclude = blocks.sized(um(3.0)) + drawn(layer, skip=cell_indexes(macro_names | pad_names)).sized(um(3.0))
    area = fill_area - exclude
    place_fill(f"fill_{name}", area, 9.0, 9.0, [(layer, FILL_DATATYPE, 1.5, 1.5)], db.Point(0, 0))
    step(f"{name} fill placed in {area.area() * dbu * dbu / 1e6:.3f} mm2")

# flatten the fill into the top cell
holder.flatten(True)
# Put every fill box on the 5 nm manufacturing grid. Tiles that start at a
# polygon's own corner and boxes cut from merged areas fall between grid
# points (run 23: 2,066,598 off-grid markers of the kit's deck). Each box
# moves to the nearest grid point and its size rounds up, so it shrinks
# nothing and comes at most 7.5 nm nearer to its neighbours, inside the
# 20 nm that the 0.44 um spacing keeps over the rules' 0.42 um.
grid = um(0.005)


def on_grid(box):
    left = int(round(box.left / grid)) * grid
    bottom = int(round(box.bottom / grid)) * grid
    width = -(-box.width() // grid) * grid
    height = -(-box.height() // grid) * grid
    return db.Box(left, bottom, left + width, bottom + height)


for layer_index in layout.layer_indexes():
    shapes = holder.shapes(layer_index)
    if shapes.is_empty():
        continue
    target = top.shapes(layer_index)
    for shape in shapes.each():
        if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
            fail(f"fill shape {shape} on layer {layout.get_info(layer_index)} is not a box")
        target.insert(on_grid(shape.bbox()))
holder.delete()
for name in fill_cells:
    if layout.has_cell(name):
        layout.cell(name).delete()

# check the fill against the macros, the seal ring, the grid and the spacing rules
fill_spacing = {8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0, 134: 3.0}
for layer in (1, 5, 8, 10, 30, 50, 67, 126, 134):
    index = layout.find_layer(layer, FILL_DATATYPE)
    fill = db.Region(top.shapes(index))
    intruding = fill.interacting(macros).count() + fill.outside(fill_area).count()
    if layer in (1, 5, 126, 134):
        intruding += fill.interacting(pad_ring).count()
    if intruding:
        fail(f"{intruding} fill shapes on layer {layer} touch a macro, the seal ring or a pad cell")
    off_grid = sum(1 for shape in top.shapes(index).each()
                   if any(value % grid for value in (shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top)))
    if off_grid:
        fail(f"{off_grid} fill shapes on layer {layer} are off the manufacturing grid")

    # Measure fill to fill and fill to metal as MxFil.b and MxFil.c do, corner to corner included.
    # Shapes that only touch at a corner stay apart, so such a pair is measured too.
    if layer in fill_spacing:
        space = um(fill_spacing[layer])
        fill.min_coherence = True
        close = fill.space_check(space, False, db.Metrics.Euclidian).count()
        if close:
            fail(f"fill on layer {layer} is closer than {fill_spacing[layer]} um to other fill at {close} edge pairs")

        # Measure exactly only the fill within the square halo of the metal, because a
        # separation check over every fill shape took minutes on Metal1.
        metal = drawn(layer, skip=cell_indexes(macro_names)) + macros
        near = fill.interacting(fill & metal.sized(space))
        nearby_metal = metal & near.sized(space)
        close = near.separation_check(nearby_metal, space, False, db.Metrics.Euclidian).count() + (near & metal).count()
        if close:
            fail(f"fill on layer {layer} is closer than {fill_spacing[layer]} um to metal or a macro at {close} places")
    in_keepout = (fill & keepout).area() * dbu * dbu
    step(f"layer {layer}: {fill.count()} fill shapes, {in_keepout:.0f} um2 of them in the keep-out")
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells after fill")
layout.write(out_file)
step(f"wrote {out_file}")

# The kit's density deck in the sign-off judges the fill. This report of each
# layer's density over the die and the kit's windows of 800 um at a 400 um step
# takes longer than the fill, so it runs only when asked for.
if os.environ.get("FILL_DENSITY_REPORT") != "1":
    sys.exit(0)
window = um(800.0)
last = die.width() - window
starts = list(range(0, last + 1, um(400.0)))
if starts[-1] != last:
    starts.append(last)
die_area = die.area()


def window_densities(indexes):
    densities = []
    for x in starts:
        for y in starts:
            box = db.Box(x, y, x + window, y + window)
            region = db.Region()
            for index in indexes:
                region += db.Region(top.begin_shapes_rec_overlapping(index, box))
            densities.append((region & db.Region(box)).area() / box.area())
    return densities


density_layers = (("Activ", (1, 1, 1), (0, 20, 22), 0.35, 0.55, 0.25, 0.65),
                  ("GatPoly", (5, 5), (0, 22), 0.15, 1.0, 0.0, 1.0),
                  ("Metal1", (8, 8), (0, 22), 0.35, 0.60, 0.25, 0.75),
                  ("Metal2", (10, 10), (0, 22), 0.35, 0.60, 0.25, 0.75),
                  ("Metal3", (30, 30), (0, 22), 0.35, 0.60, 0.25, 0.75),
                  ("Metal4", (50, 50), (0, 22), 0.35, 0.60, 0.25, 0.75),
                  ("Metal5", (67, 67), (0, 22), 0.35, 0.60, 0.25, 0.75),
                  ("TopMetal1", (126, 126), (0, 22), 0.25, 0.70, 0.0, 1.0),
                  ("TopMetal2", (134, 134), (0, 22), 0.25, 0.70, 0.0, 1.0))
misses = 0
for name, layers, datatypes, low, high, window_low, window_high in density_layers:
    indexes = [layout.find_layer(layer, datatype) for layer, datatype in zip(layers, datatypes)]
    indexes = [index for index in indexes if index is not None]
    region = db.Region()
    for index in indexes:
        region += db.Region(top.begin_shapes_rec(index))
    ratio = region.merged().area() / die_area
    windows = window_densities(indexes)
    verdict = "ok" if low <= ratio <= high and window_low <= min(windows) and max(windows) <= window_high else "MISS"
    misses += verdict != "ok"
    print(f"fill: density {name:9s} {100 * ratio:5.1f} % (limits {100 * low:.0f} to {100 * high:.0f} %), "
          f"windows {100 * min(windows):5.1f} to {100 * max(windows):5.1f} % (limits {100 * window_low:.0f} to {100 * window_high:.0f} %) {verdict}",
          flush=True)
step(f"{misses} layers outside their density limits")
