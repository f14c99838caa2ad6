import os
import runpy
import tempfile
import time

import pya

start = time.time()


def log(message):
    print(f"finish_gds {time.time() - start:7.1f} s: {message}", flush=True)


def setting(name, default=None):
    value = globals().get(name)
    return default if value is None else value


def um(value):
    return int(round(value * 1000))


# fill shapes
# device fill: an Activ square with a GatPoly bar across it, ends 0.3 um over its sides
# The clearance is the largest of the kit's device fill spacings (Activ:filler to PWell:block).
# Sliced Activ keeps the kit's 1.1 um from GatPoly and a gap of 0.6 um to other Activ fill.
DEVICE_FRAME = (4.0, 3.4)
DEVICE_PITCH = (5.0, 5.0)
DEVICE_CLEARANCE = 1.5
DEVICE_SPACING = 1.1
DEVICE_GAP = 0.6
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# metal fill: each pass fills what the ones before it left, the later passes on grids
# shifted by half a pitch, so that the bars and small squares also find the gaps between wires
# passes: size, pitch, number of shifted grids
# Metal2 takes larger squares in open areas, since the routed lane leaves it the least room
# and with 4 um squares it stayed below its global minimum of 35%.
SMALL_PASSES = [((5.0, 1.0), (5.6, 1.6), 2), ((1.0, 5.0), (1.6, 5.6), 2), ((1.0, 1.0), (1.6, 1.6), 4)]
LOWER_PASSES = [((4.0, 4.0), (5.6, 5.6), 1)] + SMALL_PASSES
METAL2_PASSES = [((4.4, 4.4), (5.6, 5.6), 1)] + SMALL_PASSES
UPPER_PASSES = [((5.0, 10.0), (8.05, 13.05), 1), ((5.0, 5.0), (8.05, 8.05), 2)]

# name: layer, passes, gap between fill shapes, clearance to other shapes, clearance to TRANS
METALS = {
    "Metal1": (8, LOWER_PASSES, 0.6, 0.42, 1.0),
    "Metal2": (10, METAL2_PASSES, 0.6, 0.42, 1.0),
    "Metal3": (30, LOWER_PASSES, 0.6, 0.42, 1.0),
    "Metal4": (50, LOWER_PASSES, 0.6, 0.42, 1.0),
    "Metal5": (67, LOWER_PASSES, 0.6, 0.42, 1.0),
    "TopMetal1": (126, UPPER_PASSES, 3.05, 3.0, 4.9),
    "TopMetal2": (134, UPPER_PASSES, 3.05, 3.0, 4.9),
}
SHIFTS = [(0.0, 0.0), (0.5, 0.5), (0.5, 0.0), (0.0, 0.5)]

# sliced fill: the free area itself, cut into cells and opened to the minimum width
# Routed Metal1 to Metal3 leave mostly strips between wires, which the grid passes miss, so
# these layers are first filled with the free area cut into cells. Activ takes what the device
# fill leaves. name: cell size, pitch, minimum width
SLICES = {
    "Activ": (5.0, 5.6, 1.0),
    "Metal1": (4.4, 5.6, 1.0),
    "Metal2": (4.4, 5.6, 1.0),
    "Metal3": (4.4, 5.6, 1.0),
}

# run settings
input_path = setting("input")
output_path = setting("output")
if not input_path or not output_path:
    raise RuntimeError("finish_gds.py needs -rd input=IN.gds -rd output=OUT.gds")
seal = setting("seal", "1") not in ("0", "no", "false")
margin = um(float(setting("margin", "0")))
device_margin = um(float(setting("device_margin", setting("margin", "0"))))
# width of the GatPoly bar across each device fill square
poly_width = float(setting("poly_width", "1.4"))
tile_size = um(float(setting("tile", "400")))
block_size = um(float(setting("block_size", "30")))
fill_layers = setting("layers", ",".join(["Activ", "GatPoly", *METALS])).split(",")
sliced_layers = setting("sliced", ",".join(SLICES)).split(",")
unknown = set(fill_layers) - {"Activ", "GatPoly", *METALS} | set(filter(None, sliced_layers)) - set(SLICES)
if unknown:
    raise RuntimeError(f"finish_gds.py has no fill for {', '.join(sorted(unknown))}")

# macros open to the chip's fill on a layer they leave empty, as CELL:LAYER,...
open_layers = {}
for entry in filter(None, setting("open", "").split(",")):
    cell_name, name = entry.split(":")
    if name not in METALS:
        raise RuntimeError(f"finish_gds.py opens only metal layers, not {name}")
    open_layers.setdefault(cell_name, set()).add(name)

layout = pya.Layout()
layout.read(input_path)
if abs(layout.dbu - 0.001) > 1e-9:
    raise RuntimeError(f"{input_path}: database unit {layout.dbu}, expected 0.001")
top_name = setting("topcell")
top = layout.cell(top_name) if top_name else layout.top_cell()
if top is None:
    raise RuntimeError(f"{input_path}: no cell {top_name}")
log(f"read {input_path}, top cell {top.name}")


def layer(number, datatype):
    return layout.layer(number, datatype)


def top_shapes(number, datatype):
    return pya.Region(top.shapes(layer(number, datatype)))


# A layout with a seal ring anywhere, or fill in the top cell itself, was finished before,
# and a second run would draw both again.
fill_datatypes = [(1, 22), (5, 22)] + [(entry[0], 22) for entry in METALS.values()]
finished = [f"{number}/{datatype}" for number, datatype in fill_datatypes if not top_shapes(number, datatype).is_empty()]
if not pya.Region(top.begin_shapes_rec(layer(39, 0))).is_empty():
    finished.insert(0, "39/0")
if finished:
    raise RuntimeError(f"{top.name} already holds shapes on {', '.join(finished)}, so it was finished before")

# die
# The flow writes the die area as the top cell's prBoundary. Without one, the die is the
# top cell's extent, or the box given as die=X0,Y0,X1,Y1 in um.
if setting("die"):
    die = pya.Box(*[um(float(value)) for value in setting("die").split(",")])
elif not top_shapes(189, 4).is_empty():
    die = top_shapes(189, 4).bbox()
else:
    die = top.bbox()
log(f"die {die.to_dtype(layout.dbu)}")

# seal ring
# The kit's generator gives its width to the ring's Y size and its height to X, so the
# ring is built with the die's sizes crossed, checked, and built the other way round
# should a later kit have changed this.
if seal:
    generator = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py")
    sizes = (die.height() * layout.dbu, die.width() * layout.dbu)
    with tempfile.TemporaryDirectory() as folder:
        ring_path = os.path.join(folder, "sealring.gds")
        for width, height in (sizes, sizes[::-1]):
            runpy.run_path(generator, init_globals={"width": width, "height": height, "output": ring_path})
            ring = pya.Layout()
            ring.read(ring_path)
            ring_box = ring.top_cell().bbox()
            if ring_box.width() == die.width() and ring_box.height() == die.height():
                break
        else:
            raise RuntimeError(f"the kit's seal ring {ring_box.to_dtype(ring.dbu)} does not fit the die")
    placement = pya.Trans(die.p1 - ring_box.p1)
    for index in ring.layer_indexes():
        shapes = pya.Region(ring.top_cell().begin_shapes_rec(index)).transformed(placement)
        if not shapes.is_empty():
            top.shapes(layout.layer(ring.get_info(index))).insert(shapes)
    inner = top_shapes(39, 0).holes()
    if inner.count() != 1:
        raise RuntimeError("the seal ring has no single inner edge")
    # Seal.b keeps Activ 4.9 um from the ring, and fill on every layer is kept 5 um from it.
    fill_area = inner.sized(-um(5.0), 4)
    device_area = fill_area
    log("seal ring drawn into the top cell")
else:
    fill_area = pya.Region(die).sized(-margin, 4)
    device_area = pya.Region(die).sized(-device_margin, 4)

# macros and pads
# Instances at least block_size across, other than vias, are macros and pads. They keep fill
# off every layer but those they are opened on, and their contents are not searched.
block_cells = set()
blocks = pya.Region()
open_blocks = {name: pya.Region() for name in METALS}
for instance in top.each_inst():
    box = instance.bbox()
    if not instance.cell.name.startswith("VIA_") and max(box.width(), box.height()) >= block_size:
        block_cells.add(instance.cell_index)
        blocks.insert(box)
        for name in open_layers.get(instance.cell.name, ()):
            open_blocks[name].insert(box)
log(f"{blocks.count()} macro and pad instances of {len(block_cells)} cells")

# An open macro must hold nothing on its open layer, since its contents are not searched.
for cell_name, names in open_layers.items():
    cell = layout.cell(cell_name)
    if cell is None:
        raise RuntimeError(f"{input_path}: no cell {cell_name} to open")
    for name in names:
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == METALS[name][0] and not cell.begin_shapes_rec(index).at_end():
                raise RuntimeError(f"{cell_name} holds shapes on {name}, so it cannot be opened to fill")

top_devices = pya.Region()
for number, datatype in DEVICE_LAYERS:
    top_devices += top_shapes(number, datatype)


# Keep-out shapes are grown one by one and never merged. Merging took most of the run time on
# the routed lane, and a fill place only has to be clear of each shape.
def raw(region):
    region.merged_semantics = False
    return region


def flat_shapes(number, datatype, area):
    shapes = top.begin_shapes_rec_overlapping(layer(number, datatype), area)
    shapes.unselect_cells(list(block_cells))
    return raw(pya.Region(shapes))


def outlines(area):
    cells = raw(pya.Region())
    vias = raw(pya.Region())
    for instance in top.each_overlapping_inst(area):
        (vias if instance.cell.name.startswith("VIA_") else cells).insert(instance.bbox())
    return cells, vias


# fill grid
# Every grid place belongs to the tile that holds its lower left corner, so tiles join
# without a seam and without a shape drawn twice. A place is taken when the keep-out shapes,
# each grown by its clearance, cover none of its area.
def fit(tile, size, pitch, keep_out, shift=(0, 0)):
    width, height = um(size[0]), um(size[1])
    step_x, step_y = um(pitch[0]), um(pitch[1])
    left = die.left + shift[0]
    bottom = die.bottom + shift[1]
    first_column = -((left - tile.left) // step_x)
    first_row = -((bottom - tile.bottom) // step_y)
    columns = -((left - tile.right) // step_x) - first_column
    rows = -((bottom - tile.top) // step_y) - first_row
    placed = raw(pya.Region())
    if columns <= 0 or rows <= 0:
        return placed
    corner = pya.Point(left + first_column * step_x, bottom + first_row * step_y)
    cover = keep_out.rasterize(corner, pya.Vector(step_x, step_y), pya.Vector(width, height), columns, rows)
    for row, line in enumerate(cover):
        y = corner.y + row * step_y
        for column, covered in enumerate(line):
            if covered == 0:
                x = corner.x + column * step_x
                placed.insert(pya.Box(x, y, x + width, y + height))
    return placed


# sliced fill
# The free area is cut by the cells of a grid, and each piece is opened to the minimum width.
# Opening can leave two pieces of a cell, or the sides of a notch, closer than the fill gap,
# and a neck between two inner corners narrower than the width measured across the corners.
# Such pieces are dropped for the grid passes to fill.
def slice_free(tile, size, pitch, width, gap, keep_out):
    cells = fit(tile, (size, size), (pitch, pitch), raw(pya.Region()))
    half = um(width) // 2
    pieces = (cells - keep_out).sized(-half, 4).sized(half, 4)
    faults = pieces.space_check(um(gap)).polygons(1) + pieces.width_check(um(width)).polygons(1)
    return raw(pieces.not_interacting(faults))


filled = {name: [0, 0] for name in fill_layers}
drawn = {}


def draw(name, number, place, shapes):
    drawn.setdefault((number, place), raw(pya.Region())).insert(shapes)
    filled[name][0] += shapes.count()
    filled[name][1] += shapes.area()


def drawn_near(number, place, area):
    near = raw(pya.Region())
    for column in range(place[0] - 1, place[0] + 2):
        for row in range(place[1] - 1, place[1] + 2):
            near += drawn.get((number, (column, row)), pya.Region())
    return raw(near.interacting(pya.Region(area)))


# tiles
reach = um(25.0)
area_box = fill_area.bbox()
tiles = [((column, row), pya.Box(x, y, min(x + tile_size, die.right), min(y + tile_size, die.top)))
         for row, y in enumerate(range(die.bottom, die.top, tile_size))
         for column, x in enumerate(range(die.left, die.right, tile_size))]
tiles = [(place, tile) for place, tile in tiles if tile.overlaps(area_box)]
log(f"{len(tiles)} tiles of {tile_size / 1000:g} um")
block_keep_out = {name: raw((blocks - open_blocks[name]).sized(um(max(METALS[name][2], METALS[name][3])), 4))
                  for name in fill_layers if name in METALS}

for count, (place, tile) in enumerate(tiles, 1):
    search = tile.enlarged(reach, reach)
    area = fill_area & pya.Region(search)
    if area.is_empty():
        continue
    outside = raw(pya.Region(search) - area)

    # Activ and GatPoly, off every instance outline
    # Via cells hold no device layer, so device fill only stays off their outlines. Sliced
    # Activ from the tiles before reaches into this one, and the frames keep the kit's
    # Activ:filler to GatPoly spacing from it, as the slices do from every GatPoly bar.
    if "Activ" in fill_layers or "GatPoly" in fill_layers:
        cells, vias = outlines(search)
        keep_out = raw(cells + top_devices.interacting(pya.Region(search)))
        keep_out = raw(keep_out.sized(um(DEVICE_CLEARANCE), 4)) + vias
        keep_out += flat_shapes(1, 23, search) + flat_shapes(5, 23, search)
        keep_out += raw(pya.Region(search) - (device_area & pya.Region(search)))
        frame_keep_out = keep_out + raw(drawn_near(1, place, search).sized(um(DEVICE_SPACING), 4))
        frames_placed = fit(tile, DEVICE_FRAME, DEVICE_PITCH, frame_keep_out)
        if "Activ" in fill_layers:
            draw("Activ", 1, place, frames_placed.sized(-um(0.3), 0, 4))
        if "GatPoly" in fill_layers:
            draw("GatPoly", 5, place, frames_placed.sized(0, -um((DEVICE_FRAME[1] - poly_width) / 2), 4))
        if "Activ" in fill_layers and "Activ" in sliced_layers:
            size, pitch, width = SLICES["Activ"]
            keep_out += raw(flat_shapes(5, 22, search) + drawn_near(5, place, search)).sized(um(DEVICE_SPACING), 4)
            keep_out += frames_placed.sized(um(DEVICE_SPACING), 4)
            keep_out += raw(flat_shapes(1, 22, search) + drawn_near(1, place, search)).sized(um(DEVICE_GAP), 4)
            draw("Activ", 1, place, slice_free(tile, size, pitch, width, DEVICE_GAP, keep_out))

    # metals
    trans = flat_shapes(26, 0, search)
    no_fill = flat_shapes(160, 0, search)
    for name in fill_layers:
        if name not in METALS:
            continue
        number, passes, gap, clearance, trans_clearance = METALS[name]
        keep_out = raw(block_keep_out[name].interacting(pya.Region(search)))
        keep_out += raw(flat_shapes(number, 0, search) + flat_shapes(number, 2, search)).sized(um(clearance), 4)
        keep_out += raw(flat_shapes(number, 22, search) + drawn_near(number, place, search)).sized(um(gap), 4)
        keep_out += flat_shapes(number, 23, search) + flat_shapes(number, 24, search) + no_fill
        keep_out += trans.sized(um(trans_clearance), 4) + outside
        if name in sliced_layers:
            size, pitch, width = SLICES[name]
            placed = slice_free(tile, size, pitch, width, gap, keep_out)
            draw(name, number, place, placed)
            keep_out += placed.sized(um(gap), 4)
        for size, pitch, grids in passes:
            for shift in SHIFTS[:grids]:
                placed = fit(tile, size, pitch, keep_out, (um(shift[0] * pitch[0]), um(shift[1] * pitch[1])))
                draw(name, number, place, placed)
                keep_out += placed.sized(um(gap), 4)

    if count % 10 == 0 or count == len(tiles):
        log(f"tile {count} of {len(tiles)}")

for (number, place), shapes in drawn.items():
    top.shapes(layer(number, 22)).insert(shapes)

die_area = die.area()
for name, (shapes, area) in filled.items():
    log(f"{name}: {shapes} fill shapes, {area * 1e-12:.3f} mm2, {100.0 * area / die_area:.1f} % of the die")

layout.write(output_path)
log(f"wrote {output_path}")
