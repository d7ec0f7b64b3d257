# klayout -zz -r flow/metal_fill.py -rd gds=IN.gds -rd out=OUT.gds [-rd threads=4]
import time

import pya

FILL_DATATYPE = 22
EDGE_MARGIN = 5.0
PIN_MARGIN = 5.0

# macros measure 37% to 48% on Metal1 to Metal4, so a tile counts their area at the lower figure
MACRO_DENSITY = 0.37

# name: layer, fill cell, gap between cells, smallest width, fill spacing, spacing to non-fill
# near and far, target density of a tile, over macros
LAYERS = {
    "Metal1": (8, 5.0, 0.6, 1.0, 0.42, 0.42, 1.0, 0.45, False),
    "Metal2": (10, 5.0, 0.6, 1.0, 0.42, 0.42, 1.0, 0.45, False),
    "Metal3": (30, 5.0, 0.6, 1.0, 0.42, 0.42, 1.0, 0.45, False),
    "Metal4": (50, 5.0, 0.6, 1.0, 0.42, 0.42, 1.0, 0.45, False),
    "Metal5": (67, 5.0, 0.6, 1.0, 0.42, 0.42, 1.0, 0.45, True),
    "TopMetal1": (126, 10.0, 3.0, 5.0, 3.0, 4.9, 4.9, 0.35, True),
}
ACTIV = (1, 5.0, 0.6, 1.0, 0.42)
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


def fill_pieces(free, cell, gap, width, space):
    half = microns(width / 2.0)
    pieces = (free & grid((cell, gap))).sized(-half).sized(half) & free

    # opening leaves steps that are narrower than the width on the diagonal, and slots between
    # the keep-outs of neighbouring wires; cut the fill back around each and open it again,
    # and drop the pieces that still hold one
    for attempt in range(3):
        faults = fill_faults(pieces, width, space)
        if faults.is_empty():
            return pieces
        pieces = (pieces - cut_boxes(faults, space)).sized(-half).sized(half) & free
    pieces -= pieces.interacting(fill_faults(pieces, width, space))
    faults = fill_faults(pieces, width, space)
    if not faults.is_empty():
        raise RuntimeError("metal_fill: %d width or space faults left in the fill" % faults.count())
    return pieces


def cut_boxes(faults, margin):
    # boxes on the kit's 5 nm grid, so that the cut leaves no off-grid or slanted edge
    grid_step = microns(0.005)
    boxes = pya.Region()
    for polygon in faults.each():
        box = polygon.bbox().enlarged(microns(margin), microns(margin))
        boxes.insert(pya.Box(box.left // grid_step * grid_step, box.bottom // grid_step * grid_step,
                             -(-box.right // grid_step) * grid_step, -(-box.top // grid_step) * grid_step))
    return boxes


def fill_faults(pieces, width, space):
    return pieces.width_check(microns(width)).polygons(1) + pieces.space_check(microns(space)).polygons(1)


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


def by_cell(pieces, step):
    cells = {}
    for polygon in pieces.each():
        box = polygon.bbox()
        key = ((box.left - die.left) // step, (box.bottom - die.bottom) // step)
        cells.setdefault(key, []).append(polygon)
    return cells


def area(polygons):
    return sum(polygon.area() for polygon in polygons) * dbu * dbu


def macro_share(key, size):
    tile_box = pya.Box(die.left + key[0] * size, die.bottom + key[1] * size,
                       die.left + (key[0] + 1) * size, die.bottom + (key[1] + 1) * size)
    return (macros & pya.Region(tile_box)).area() / tile_box.area()


macros = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in macro_cells:
        macros.insert(instance.bbox())

report = []

# metal
for name, (number, cell, gap, width, space, near, far, target, over_macros) in LAYERS.items():
    layer_started = time.time()
    step = microns(cell + gap)
    tile = (cell + gap) * TILE_CELLS
    tile_area = tile * tile
    drawn = pya.Region(shapes_outside_macros(number)) + pya.Region(shapes_outside_macros(number, 2))
    blocked = pya.Region(top.shapes(layout.layer(number, 2))).sized(microns(PIN_MARGIN))
    if not over_macros:
        blocked += macros.sized(microns(far))
    inside = die_region.sized(-microns(max(EDGE_MARGIN, far)))
    free_near = inside - blocked - drawn.sized(microns(near))
    free_far = inside - blocked - drawn.sized(microns(far))
    pieces_near = by_cell(fill_pieces(free_near, cell, gap, width, space), step)
    pieces_far = by_cell(fill_pieces(free_far, cell, gap, width, space), step)
    tiles = {}
    for column, row in set(pieces_near) | set(pieces_far):
        rank = BAYER[row % TILE_CELLS][column % TILE_CELLS]
        tiles.setdefault((column // TILE_CELLS, row // TILE_CELLS), []).append((rank, (column, row)))

    # far pieces first, then cell by cell the near piece in place of the far one
    shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
    counts = {"near": 0, "far": 0}
    fill_area = 0.0
    densities = tile_densities(number, tile)
    for key, density in densities.items():
        if not over_macros:
            density += MACRO_DENSITY * macro_share(key, step * TILE_CELLS)
        if density >= target or key not in tiles:
            continue
        wanted = (target - density) * tile_area
        order = [cell_key for _, cell_key in sorted(tiles[key])]
        chosen = {}
        added = 0.0
        for cell_key in order:
            if added >= wanted:
                break
            if cell_key in pieces_far:
                chosen[cell_key] = pieces_far[cell_key]
                added += area(pieces_far[cell_key])
        for cell_key in order:
            if added >= wanted:
                break
            gain = area(pieces_near.get(cell_key, [])) - area(chosen.get(cell_key, []))
            if gain > 0:
                added += gain
                chosen[cell_key] = pieces_near[cell_key]
        for cell_key, polygons in chosen.items():
            kind = "far" if polygons is pieces_far.get(cell_key) else "near"
            for polygon in polygons:
                shapes.insert(polygon)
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
number, cell, gap, width, space = ACTIV
free = die_region.sized(-microns(EDGE_MARGIN)) - cells.sized(microns(ACTIV_KEEPOUT))
pieces = fill_pieces(free, cell, gap, width, space)
top.shapes(layout.layer(number, FILL_DATATYPE)).insert(pieces)
report.append(("Activ", 0.0, pieces.area() * dbu * dbu / die_area, pieces.count(), 0, time.time() - layer_started))

layout.write(out)
for name, drawn, filled, far_count, near_count, seconds in report:
    print("metal_fill: %-9s drawn outside macros %5.1f%%, fill %5.1f%% of the die, %6d shapes far and %6d near, %4.0f s"
          % (name, 100 * drawn, 100 * filled, far_count, near_count, seconds))
print("metal_fill: wrote %s in %.0f s" % (out, time.time() - started))
