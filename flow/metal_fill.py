# klayout -zz -r flow/metal_fill.py -rd gds=IN.gds -rd out=OUT.gds [-rd threads=4]
import time

import pya

FILL_DATATYPE = 22
EDGE_MARGIN = 5.0
PIN_MARGIN = 5.0

# macros measure 37% to 48% on Metal1 to Metal4, so a tile counts their area at the lower figure
MACRO_DENSITY = 0.37

# name: layer, fill cell, gap between cells, smallest width, spacing to non-fill near and far,
# target density of a tile, inside macros
LAYERS = {
    "Metal1": (8, 5.0, 0.6, 1.0, 0.42, 1.0, 0.45, False),
    "Metal2": (10, 5.0, 0.6, 1.0, 0.42, 1.0, 0.45, False),
    "Metal3": (30, 5.0, 0.6, 1.0, 0.42, 1.0, 0.45, False),
    "Metal4": (50, 5.0, 0.6, 1.0, 0.42, 1.0, 0.45, False),
    "Metal5": (67, 5.0, 0.6, 1.0, 0.42, 1.0, 0.45, True),
    "TopMetal1": (126, 10.0, 3.0, 5.0, 4.9, 4.9, 0.35, True),
}
ACTIV = (1, 5.0, 0.6, 1.0)
ACTIV_KEEPOUT = 1.1

# ordered dither, so that a partly filled tile takes cells spread over its area
BAYER = [[0, 32, 8, 40, 2, 34, 10, 42], [48, 16, 56, 24, 50, 18, 58, 26],
         [12, 44, 4, 36, 14, 46, 6, 38], [60, 28, 52, 20, 62, 30, 54, 22],
         [3, 35, 11, 43, 1, 33, 9, 41], [51, 19, 59, 27, 49, 17, 57, 25],
         [15, 47, 7, 39, 13, 45, 5, 37], [63, 31, 55, 23, 61, 29, 53, 21]]
TILE_CELLS = 8

started = time.time()
thread_count = int(globals().get("threads", "4"))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
die_region = pya.Region(die)
die_area = die.area() * dbu * dbu
macro_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_")]


def microns(value):
    return int(round(value / dbu))


def shapes_outside_macros(number, datatype=0):
    iterator = top.begin_shapes_rec(layout.layer(number, datatype))
    iterator.unselect_cells(macro_cells)
    return iterator


def grid(pitch):
    cells = pya.Region()
    size = microns(pitch[0])
    step = microns(pitch[0] + pitch[1])
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            cells.insert(pya.Box(x, y, x + size, y + size))
    return cells


def fill_pieces(free, cell, gap, width):
    half = microns(width / 2.0)
    pieces = (free & grid((cell, gap))).sized(-half).sized(half)
    return pieces & free


class TileDensity(pya.TileOutputReceiver):
    def __init__(self, tile):
        self.tile = tile
        self.tiles = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        center = tile.center()
        key = (int((center.x - die.left) // self.tile), int((center.y - die.bottom) // self.tile))
        self.tiles[key] = value


def tile_densities(number, tile):
    receiver = TileDensity(microns(tile))
    processor = pya.TilingProcessor()
    processor.input("drawn", shapes_outside_macros(number))
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.output("density", receiver)
    processor.threads = thread_count
    processor.queue("_output(density, to_f((drawn & _tile).area) / to_f(_tile.area))")
    processor.execute("tile densities")
    return receiver.tiles


def by_tile(pieces, step, tile):
    tiles = {}
    for polygon in pieces.each():
        box = polygon.bbox()
        column = (box.left - die.left) // step
        row = (box.bottom - die.bottom) // step
        key = (column // TILE_CELLS, row // TILE_CELLS)
        rank = BAYER[row % TILE_CELLS][column % TILE_CELLS]
        tiles.setdefault(key, []).append((rank, polygon.area() * dbu * dbu, polygon))
    return tiles


macros = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in macro_cells:
        macros.insert(instance.bbox())

report = []

# metal
for name, (number, cell, gap, width, near, far, target, over_macros) in LAYERS.items():
    layer_started = time.time()
    step = microns(cell + gap)
    tile = (cell + gap) * TILE_CELLS
    tile_area = tile * tile
    drawn = pya.Region(shapes_outside_macros(number)) + pya.Region(shapes_outside_macros(number, 2))
    blocked = pya.Region(top.shapes(layout.layer(number, 2))).sized(microns(PIN_MARGIN))
    if not over_macros:
        blocked += macros
    inside = die_region.sized(-microns(max(EDGE_MARGIN, far)))
    free_near = inside - blocked - drawn.sized(microns(near))
    free_far = inside - blocked - drawn.sized(microns(far))
    pieces_near = by_tile(fill_pieces(free_near, cell, gap, width), step, tile)
    pieces_far = by_tile(fill_pieces(free_far, cell, gap, width), step, tile)

    macro_share = {}
    if not over_macros:
        for box in macros.each():
            for key in set(pieces_near) | set(pieces_far):
                tile_box = pya.Box(die.left + key[0] * step * TILE_CELLS, die.bottom + key[1] * step * TILE_CELLS,
                                   die.left + (key[0] + 1) * step * TILE_CELLS, die.bottom + (key[1] + 1) * step * TILE_CELLS)
                overlap = tile_box & box.bbox()
                if not overlap.empty():
                    macro_share[key] = macro_share.get(key, 0.0) + overlap.area() / tile_box.area()

    fill_layer = layout.layer(number, FILL_DATATYPE)
    shapes = top.shapes(fill_layer)
    counts = {"near": 0, "far": 0}
    fill_area = 0.0
    densities = tile_densities(number, tile)
    for key, density in densities.items():
        density += MACRO_DENSITY * macro_share.get(key, 0.0)
        if density >= target:
            continue
        wanted = (target - density) * tile_area
        far_pieces = pieces_far.get(key, [])
        if sum(area for _, area, _ in far_pieces) >= wanted:
            chosen, kind = far_pieces, "far"
        else:
            chosen, kind = pieces_near.get(key, []), "near"
        added = 0.0
        for _, area, polygon in sorted(chosen, key=lambda piece: piece[0]):
            if added >= wanted:
                break
            shapes.insert(polygon)
            added += area
            counts[kind] += 1
        fill_area += added
    drawn_area = sum(densities.values()) * tile_area
    report.append((name, drawn_area / die_area, fill_area / die_area, counts["far"], counts["near"], time.time() - layer_started))

# activ, outside every cell and macro by the kit's largest activ fill spacing
layer_started = time.time()
cells = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        cells.insert(instance.bbox())
number, cell, gap, width = ACTIV
free = die_region.sized(-microns(EDGE_MARGIN)) - cells.sized(microns(ACTIV_KEEPOUT))
pieces = fill_pieces(free, cell, gap, width)
top.shapes(layout.layer(number, FILL_DATATYPE)).insert(pieces)
report.append(("Activ", 0.0, pieces.area() * dbu * dbu / die_area, pieces.count(), 0, time.time() - layer_started))

layout.write(out)
for name, drawn, filled, far_count, near_count, seconds in report:
    print("metal_fill: %-9s drawn outside macros %5.1f%%, fill %5.1f%% of the die, %6d shapes far and %6d near, %4.0f s"
          % (name, 100 * drawn, 100 * filled, far_count, near_count, seconds))
print("metal_fill: wrote %s in %.0f s" % (out, time.time() - started))
