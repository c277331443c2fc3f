import array
import math
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

SOURCE, TARGET = sys.argv[1:3]
THREADS = int(os.environ.get("FILL_THREADS", "4"))
start = time.time()

layout = db.Layout()
layout.read(SOURCE)
if len(list(layout.top_cells())) != 1:
    sys.exit("fill: the layout must have exactly one top cell")
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# metal fill patterns
# layer: (GDS layer, spacing to drawn metal and between fill shapes, target density, patterns)
# A pattern is a grid of squares (width, height, x pitch, y pitch) or CONFORMAL, which fills what the squares
# left between wires with the free area itself, cut into pieces of at most 4.55 um by slots of the spacing.
# MFil.c and MFil.b ask for 0.42 um, TM1Fil.c and TM1Fil.b for 3 um.
CONFORMAL = "conformal"
METALS = {
    "Metal1": (8, 0.45, 0.45, [(2.0, 2.0, 2.6, 3.78), CONFORMAL]),
    "Metal2": (10, 0.45, 0.45, [(2.0, 2.0, 2.6, 2.6), CONFORMAL]),
    "Metal3": (30, 0.45, 0.45, [(2.0, 2.0, 2.6, 2.6), CONFORMAL]),
    "Metal4": (50, 0.45, 0.45, [(2.0, 2.0, 2.6, 2.6), CONFORMAL]),
    "Metal5": (67, 0.45, 0.45, [(2.0, 2.0, 2.6, 2.6), CONFORMAL]),
    "TopMetal1": (126, 3.5, 0.40, [(6.0, 6.0, 9.5, 9.5)]),
    "TopMetal2": (134, 3.5, 0.40, [(6.0, 6.0, 9.5, 9.5)]),
}
FILL = 22
ROW_HEIGHT = 3.78
PIECE_PITCH = 5.0
MIN_WIDTH = 1.0
GRID = 0.005
SRAM_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
LIBRARY_CELL = re.compile(r"sg13g2_")
SRAM = re.compile(r"RM_IHPSG13_")
WIRING = re.compile(r"VIA_|.*_DEF_FILL$")
TILE = um(100.0)

# fill zone
# everything stays inside the seal ring and 5 um clear of it
seal = db.Region(top.begin_shapes_rec(layer(39, 0)))
if seal.is_empty():
    sys.exit("fill: no seal ring (EdgeSeal 39/0) in the layout")
zone = seal.merged().holes().sized(-um(5.0))

# keep-outs of the cells and of the nofill markers
# No Activ or GatPoly fill goes over any cell, no metal fill over a bond pad, and none below Metal5 over an SRAM.
# Metal fill may cross the I/O cells, which leave Metal2 all but empty.
instance_boxes = db.Region()
pad_openings = db.Region()
blocked = {name: db.Region() for name in METALS}
row_phase = 0
edge_seal = layer(39, 0)
dfpad = layer(41, 0)
for instance in top.each_inst():
    cell = instance.cell
    name = cell.name
    if WIRING.match(name) or not cell.bbox_per_layer(edge_seal).empty():
        continue
    box = instance.bbox()
    instance_boxes.insert(box)
    if not cell.bbox_per_layer(dfpad).empty():
        pad_openings.insert(instance.bbox_per_layer(dfpad))
    if LIBRARY_CELL.match(name):
        # squares on a grid of the row height sit between the Metal1 rails of every row
        if cell.bbox_per_layer(layer(189, 4)).height() == um(ROW_HEIGHT):
            row_phase = instance.bbox_per_layer(layer(189, 4)).bottom
    elif SRAM.match(name):
        for metal in SRAM_LAYERS:
            blocked[metal].insert(box)
    else:
        for metal in METALS:
            blocked[metal].insert(box)
instance_boxes.merge()
no_metal_fill = db.Region(top.begin_shapes_rec(layer(160, 0)))
for metal in METALS:
    blocked[metal] = (blocked[metal].merged().sized(um(1.0)) + no_metal_fill).merged()


templates = {}


def grid(frame, width, height, pitch_x, pitch_y, phase_y=0):
    """boxes of a pattern whose lower left corner lies in frame, on a grid fixed to the die"""
    if frame.empty():
        return db.Region()
    key = (frame.width(), frame.height(), width, height, pitch_x, pitch_y)
    if key not in templates:
        templates[key] = db.Region()
        for row in range(frame.height() // pitch_y + 2):
            for column in range(frame.width() // pitch_x + 2):
                templates[key].insert(db.Box(column * pitch_x, row * pitch_y,
                                             column * pitch_x + width, row * pitch_y + height))
    first_x = math.ceil(frame.left / pitch_x) * pitch_x
    first_y = phase_y + math.ceil((frame.bottom - phase_y) / pitch_y) * pitch_y
    corners = db.Box(frame.left, frame.bottom, frame.right + width - 1, frame.top + height - 1)
    return templates[key].moved(first_x, first_y).inside(db.Region(corners))


# Activ and GatPoly fill
# A GatPoly bar crosses each Activ square with 0.4 um of end cap (GFil.j asks for 0.18), as the kit's own
# filler does. Both keep 1.2 um from every cell, which covers the spacing to wells, implants and diffusion,
# and 11.2 um from the pad openings, which the kit recommends for drawn Activ (Pad.d1R).
no_feol_fill = db.Region(top.begin_shapes_rec(layer(1, 23))) + db.Region(top.begin_shapes_rec(layer(5, 23)))
feol_zone = zone - instance_boxes.sized(um(1.2)) - pad_openings.sized(um(11.2)) - no_feol_fill.sized(um(1.1))
footprints = grid(feol_zone.bbox(), um(4.2), um(3.4), um(5.0), um(5.0)).inside(feol_zone)
activ = footprints.sized(-um(0.4), 0, 2)
gatpoly = footprints.sized(0, -um(0.8), 2)
top.shapes(layer(1, FILL)).insert(activ)
top.shapes(layer(5, FILL)).insert(gatpoly)
print(f"fill: Activ {activ.count()} squares, {activ.area() * dbu * dbu / 1e6:.3f} mm2; "
      f"GatPoly {gatpoly.count()} bars, {gatpoly.area() * dbu * dbu / 1e6:.3f} mm2", flush=True)


def keep_evenly(shapes, fraction):
    """every shape for a fraction of 1, else an even share of them"""
    if fraction >= 1.0:
        return shapes
    kept = db.Region()
    for index, polygon in enumerate(shapes.each()):
        if math.floor((index + 1) * fraction) > math.floor(index * fraction):
            kept.insert(polygon)
    return kept


def conformal(free, tile, spacing):
    """the free area cut into pieces by slots on a grid fixed to the die, pieces under the minimum width dropped"""
    pitch = um(PIECE_PITCH)
    slots = db.Region()
    for x in range(tile.left // pitch * pitch, tile.right, pitch):
        slots.insert(db.Box(x, tile.bottom, x + um(spacing), tile.top))
    for y in range(tile.bottom // pitch * pitch, tile.top, pitch):
        slots.insert(db.Box(tile.left, y, tile.right, y + um(spacing)))
    half = um(MIN_WIDTH / 2)
    pieces = (free - slots).sized(-half).sized(half)

    # pieces beside the pad ring's 45 degree corner rails would be off the grid
    pieces = pieces.rectilinear()

    # the opening leaves diagonal necks and gaps at steps of the outline, so the fill rules are checked
    # here as the deck checks them, and the pieces are cut there until they pass or dropped
    for attempt in range(3):
        markers = pieces.width_check(um(MIN_WIDTH), False, db.Metrics.Euclidian)
        markers += pieces.space_check(um(spacing), False, db.Metrics.Euclidian)
        if markers.is_empty():
            return pieces
        if attempt == 2:
            return pieces.not_interacting(markers.polygons(1))
        cuts = markers.polygons(1).extents().sized(um(spacing)).snapped(um(GRID), um(GRID))
        pieces = (pieces - cuts).sized(-half).sized(half)


def fill_tile(tile):
    """metal fill of one tile, as point lists of its shapes (a count, then x and y of each point) for each layer"""
    result = {}
    tile_region = db.Region(tile)
    for name, (number, spacing, target, patterns) in METALS.items():
        reach = tile.enlarged(um(spacing), um(spacing))
        metal = db.Region()
        for datatype in (0, 2, FILL, 23, 24):
            metal.insert(top.begin_shapes_rec_touching(layer(number, datatype), reach))
        need = target * tile.area() - (metal & tile_region).area()
        if need <= 0:
            continue

        # fill keeps half its spacing inside the tile edge, so that neighbouring tiles need not know of each other
        inner = tile.enlarged(-um(spacing / 2), -um(spacing / 2))
        free = (zone & db.Region(inner)) - metal.sized(um(spacing)) - blocked[name]
        points = array.array("q")
        for pattern in patterns:
            if pattern == CONFORMAL:
                candidates = conformal(free, tile, spacing)
            else:
                width, height, pitch_x, pitch_y = pattern
                phase_y = row_phase + um(0.89) if pitch_y == ROW_HEIGHT else 0
                candidates = grid(tile, um(width), um(height), um(pitch_x), um(pitch_y), phase_y).inside(free)
            area = candidates.area()
            if area == 0:
                continue
            kept = keep_evenly(candidates, need / area)
            need -= kept.area()
            # a piece around a via pad has a hole, which goes into the hull with a cut line as in GDS
            for polygon in kept.each():
                hull = [coordinate for point in polygon.resolved_holes().each_point_hull()
                        for coordinate in (point.x, point.y)]
                points.append(len(hull) // 2)
                points.extend(hull)
            free -= kept.sized(um(spacing))
            if need <= 0:
                break
        result[name] = points
    return result


die = top.bbox()
tiles = []
for y in range(die.bottom, die.top, TILE):
    for x in range(die.left, die.right, TILE):
        tiles.append(db.Box(x, y, min(x + TILE, die.right), min(y + TILE, die.top)))

# workers are forked after the layout is read, so they share it
with multiprocessing.get_context("fork").Pool(THREADS) as pool:
    results = pool.map(fill_tile, tiles, chunksize=8)

for name, (number, spacing, target, patterns) in METALS.items():
    shapes = top.shapes(layer(number, FILL))
    count = 0
    area = 0
    for result in results:
        points = result.get(name)
        if not points:
            continue
        index = 0
        while index < len(points):
            corners = points[index]
            polygon = db.Polygon([db.Point(points[index + 1 + 2 * corner], points[index + 2 + 2 * corner])
                                  for corner in range(corners)])
            index += 1 + 2 * corners
            shapes.insert(polygon)
            area += polygon.area()
            count += 1
    print(f"fill: {name} {count} shapes, {area * dbu * dbu / 1e6:.3f} mm2", flush=True)

layout.write(TARGET)
print(f"fill: written in {time.time() - start:.0f} s")
