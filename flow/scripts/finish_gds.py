# Seal ring and density fill
import argparse
import multiprocessing
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--seal", required=True, help="seal ring GDS from the kit's sealring.py")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0, help="tile side in um")
arguments = parser.parse_args()

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL = (39, 0)

# Metal fill by layer. Fill keeps 1 um from drawn metal, more than the rule's
# 0.42 um, to spare the wires' capacitance. Metal1 keeps only 0.6 um so that
# fill fits between the rails of filler cells, and Metal2 0.5 um so that it
# fits between the wires of the logic, where Metal2 was short of the global
# minimum of 35%. Metal3 to Metal5 fill keeps 0.65 um from drawn metal, just
# over the 0.6 um that wires wider than 10 um ask, and 1.6 um between boxes.
# With 1.0 and 2.4 um, eco-5 read 24.8% of Metal3 in the 800 um window at
# (1600, 1200) um against the local minimum of 25%, and 26.1% of Metal4; the
# pad ring keeps the global figures well under their maximum of 60%.
# TopMetal fill stays 3.05 um apart, as in the kit's own filler, because
# exactly 3 um draws false spacing markers.
METALS = {
    "Metal1": dict(layer=8, space=0.6, fill_space=0.6, trans_space=1.0,
                   boxes=[(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (1.0, 1.0)]),
    "Metal2": dict(layer=10, space=0.5, fill_space=0.5, trans_space=1.0,
                   boxes=[(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (5.0, 1.0), (1.0, 5.0), (1.0, 1.0)]),
    "Metal3": dict(layer=30, space=0.65, fill_space=1.6, trans_space=1.0,
                   boxes=[(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (1.0, 1.0)]),
    "Metal4": dict(layer=50, space=0.65, fill_space=1.6, trans_space=1.0,
                   boxes=[(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (1.0, 1.0)]),
    "Metal5": dict(layer=67, space=0.65, fill_space=1.6, trans_space=1.0,
                   boxes=[(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (1.0, 1.0)]),
    "TopMetal1": dict(layer=126, space=3.5, fill_space=3.05, trans_space=4.9,
                      boxes=[(10.0, 10.0), (5.0, 10.0), (10.0, 5.0), (5.0, 5.0)]),
    "TopMetal2": dict(layer=134, space=3.5, fill_space=3.05, trans_space=4.9,
                      boxes=[(10.0, 10.0), (5.0, 10.0), (10.0, 5.0), (5.0, 5.0)]),
}

# Front-end fill site: an Activ square crossed by two GatPoly strips, which
# end 0.28 um beyond it (the end cap rule asks 0.18 um). Sites keep clear of
# every cell because no device layer may be drawn over a cell, and 11.2 um
# from bond pads, the kit's recommended pad to Activ space.
FEOL_PITCH = 5.0
ACTIV_BOX = (0.7, 0.7, 4.3, 4.3)
POLY_BOXES = [(0.42, 1.0, 4.58, 2.16), (0.42, 3.0, 4.58, 4.0)]
CELL_MARGIN = 1.5
BONDPAD_MARGIN = 11.2
SEAL_MARGIN = 5.0

started = time.time()


def log(message):
    print(f"finish_gds: {time.time() - started:6.1f} s  {message}", flush=True)


# Read the chip
layout = db.Layout()
layout.read(arguments.input)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"finish_gds: expected one top cell in {arguments.input}, found {len(tops)}")
top = tops[0]
dbu = layout.dbu
die = top.bbox()
log(f"read {arguments.input}: top cell {top.name}, die {die.to_dtype(dbu)}")


def um(value):
    return int(round(value / dbu))


def layer_index(layer, datatype):
    return layout.layer(layer, datatype)


# Add the seal ring in the top cell
layout.read(arguments.seal)
seal_tops = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if len(seal_tops) != 1:
    raise SystemExit(f"finish_gds: expected one top cell in {arguments.seal}, found {len(seal_tops)}")
seal_cell = seal_tops[0]
if seal_cell.bbox() != die:
    raise SystemExit(f"finish_gds: seal ring {seal_cell.dbbox()} does not match the die {die.to_dtype(dbu)}")
top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))
log(f"placed seal ring {seal_cell.name} around the die")

# Sort the cell outlines. Any cell with front-end layers counts as a device
# cell, whatever its name, and cells without them (vias) are left out.
front_end = [index for index in (layout.find_layer(1, 0), layout.find_layer(5, 0), layout.find_layer(31, 0))
             if index is not None]
outlines = {"cell": db.Region(), "io": db.Region(), "bondpad": db.Region(), "sram": db.Region()}
for instance in top.each_inst():
    cell = instance.cell
    name = cell.name
    if instance.cell_index == seal_cell.cell_index():
        continue
    if name.startswith("bondpad"):
        kind = "bondpad"
    elif name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") or name == "sg13g2_Corner":
        kind = "io"
    elif name.startswith("RM_IHPSG13"):
        kind = "sram"
    elif any(not cell.bbox(index).empty() for index in front_end):
        kind = "cell"
    else:
        continue
    outlines[kind].insert(instance.bbox())
for kind, region in outlines.items():
    region.merge()
    log(f"{kind} outlines: {region.count()} polygons")
device_outlines = outlines["cell"] + outlines["io"] + outlines["sram"]

# Check the seal ring's clearance to the pads
seal_metal = db.Region(seal_cell.begin_shapes_rec(layer_index(126, 0)))
pad_clearance = None
for kind in ("io", "bondpad"):
    distance = seal_metal.separation_check(outlines[kind], um(200.0))
    nearest = min((pair.distance() for pair in distance.each()), default=None)
    if nearest is not None and (pad_clearance is None or nearest < pad_clearance):
        pad_clearance = nearest
# Stop under 25 um, the kit's recommended pad to seal ring space
if pad_clearance is None:
    log("seal ring clearance to pads: over 200 um")
elif pad_clearance * dbu < 25.0:
    raise SystemExit(f"finish_gds: seal ring is {pad_clearance * dbu:.2f} um from a pad, under 25 um")
else:
    log(f"seal ring clearance to pads: {pad_clearance * dbu:.2f} um")

# Fill only inside the seal ring
edge_seal = db.Region(seal_cell.begin_shapes_rec(layer_index(*EDGE_SEAL)))
inner = edge_seal.holes().sized(-um(SEAL_MARGIN))
seal_shapes = {}
for layer in [1, 5, 6, 14] + [spec["layer"] for spec in METALS.values()]:
    seal_shapes[layer] = db.Region(seal_cell.begin_shapes_rec(layer_index(layer, 0)))


def shapes_in(layer, datatype, window, depth=None, skip=()):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec_overlapping(index, window)
    if depth is not None:
        iterator.max_depth = depth
    for pattern in skip:
        iterator.unselect_cells(pattern)
    return db.Region(iterator)


def grid_boxes(area, width, height, pitch_x, pitch_y):
    # Boxes with their lower left corner in the area, on a grid fixed to the
    # die. They stay apart even where they abut, so each is judged alone.
    region = db.Region()
    region.merged_semantics = False
    first_x = die.left + -(-(area.left - die.left) // pitch_x) * pitch_x
    first_y = die.bottom + -(-(area.bottom - die.bottom) // pitch_y) * pitch_y
    for y in range(first_y, area.top, pitch_y):
        for x in range(first_x, area.right, pitch_x):
            region.insert(db.Box(x, y, x + width, y + height))
    return region


def near(region, window, margin):
    grown = window.enlarged(margin, margin)
    return (region & db.Region(grown)).sized(margin)


def fill_feol(tile):
    window = tile.enlarged(um(20.0), um(20.0))
    keepout = near(device_outlines, window, um(CELL_MARGIN))
    keepout += near(outlines["bondpad"], window, um(BONDPAD_MARGIN))
    for layer in (1, 5, 6, 14):
        keepout += near(seal_shapes[layer], window, um(SEAL_MARGIN))
        keepout += shapes_in(layer, 0, window, depth=0).sized(um(CELL_MARGIN))
    keepout += shapes_in(*TRANS, window).sized(um(1.1))
    for layer in (1, 5):
        keepout += shapes_in(layer, NOFILL_DATATYPE, window)
        keepout += shapes_in(layer, FILL_DATATYPE, window).sized(um(1.0))
    allowed = (inner & db.Region(window)) - keepout
    pitch = um(FEOL_PITCH)
    sites = grid_boxes(tile, pitch, pitch, pitch, pitch).inside(allowed)
    activ = []
    poly = []
    for site in sites.each():
        corner = site.bbox().p1
        activ.append(db.DBox(*ACTIV_BOX).to_itype(dbu).moved(corner.x, corner.y))
        for box in POLY_BOXES:
            poly.append(db.DBox(*box).to_itype(dbu).moved(corner.x, corner.y))
    return activ, poly


def fill_metal(tile, spec):
    layer = spec["layer"]
    reach = um(max(spec["space"], spec["fill_space"], spec["trans_space"], SEAL_MARGIN) + 1.0)
    window = tile.enlarged(reach, reach)

    # Each box is placed with a halo that must stay inside the free area and
    # clear of other halos, so every keep-out below is drawn smaller by the
    # halo. Boxes of different grid origins, other tiles' boxes included, then
    # stay two halos apart, which is at least the rule's 0.42 um.
    halo = um(min(spec["space"], spec["fill_space"] / 2))

    # Skip the insides of blocked cells, which are kept out whole
    skip = ["sg13g2_IOPad*", "sg13g2_Filler*", "sg13g2_Corner", "bondpad*"]
    if layer in (8, 10, 30, 50):
        skip.append("RM_IHPSG13*")
    drawn = shapes_in(layer, 0, window, skip=skip) + shapes_in(layer, 2, window, skip=skip)
    keepout = drawn.sized(um(spec["space"]) - halo)
    keepout += shapes_in(layer, FILL_DATATYPE, window).sized(um(spec["fill_space"]) - halo)
    keepout += shapes_in(layer, NOFILL_DATATYPE, window)
    keepout += shapes_in(layer, SLIT_DATATYPE, window).sized(um(spec["space"]) - halo)
    keepout += shapes_in(*NO_METAL_FILLER, window)
    keepout += shapes_in(*TRANS, window).sized(um(spec["trans_space"]) - halo)
    keepout += near(seal_shapes[layer], window, um(SEAL_MARGIN))
    keepout += near(outlines["io"] + outlines["bondpad"], window, um(spec["space"]))
    if layer in (8, 10, 30, 50):
        keepout += near(outlines["sram"], window, um(spec["space"]))
    free = (inner & db.Region(tile)) - keepout

    # Place the largest boxes first, then smaller ones in what is left. The
    # KLayout fill routine shifts the grid for each piece of free area and
    # repeats until no box fits, which reaches the narrow gaps between wires.
    scratch = db.Layout()
    scratch.dbu = dbu
    target = scratch.create_cell("fill")
    fill_layer = scratch.layer(layer, FILL_DATATYPE)
    for width, height in spec["boxes"]:
        cell = scratch.create_cell(f"fill_{width}x{height}")
        box = db.Box(0, 0, um(width), um(height))
        cell.shapes(fill_layer).insert(box)
        row_step = db.Vector(um(width + spec["fill_space"]), 0)
        column_step = db.Vector(0, um(height + spec["fill_space"]))
        target.fill_region_multi(free, cell.cell_index(), box.enlarged(halo, halo), row_step, column_step,
                                 db.Vector(), None, db.Box())
        placed = db.Region(target.begin_shapes_rec(fill_layer))
        free -= placed.sized(um(spec["fill_space"]) - halo)
    placed = db.Region(target.begin_shapes_rec(fill_layer))
    placed.merged_semantics = False
    return [polygon.bbox() for polygon in placed.each()]


def fill_tile(tile):
    result = {}
    result["Activ"], result["GatPoly"] = fill_feol(tile)
    for name, spec in METALS.items():
        result[name] = fill_metal(tile, spec)
    return {name: [(box.left, box.bottom, box.right, box.top) for box in boxes] for name, boxes in result.items()}


# Fill the die in tiles
tile_side = um(arguments.tile)
tiles = []
for y in range(die.bottom, die.top, tile_side):
    for x in range(die.left, die.right, tile_side):
        tiles.append(db.Box(x, y, min(x + tile_side, die.right), min(y + tile_side, die.top)))
log(f"filling {len(tiles)} tiles of {arguments.tile:.0f} um, {arguments.threads} at a time")

fill_layers = {"Activ": 1, "GatPoly": 5}
fill_layers.update({name: spec["layer"] for name, spec in METALS.items()})
fill_area = {name: 0 for name in fill_layers}
fill_count = {name: 0 for name in fill_layers}
targets = {name: top.shapes(layer_index(layer, FILL_DATATYPE)) for name, layer in fill_layers.items()}
context = multiprocessing.get_context("fork")
with context.Pool(arguments.threads) as pool:
    for done, result in enumerate(pool.imap_unordered(fill_tile, tiles, chunksize=1), start=1):
        for name, boxes in result.items():
            shapes = targets[name]
            for corners in boxes:
                box = db.Box(*corners)
                shapes.insert(box)
                fill_area[name] += box.area()
            fill_count[name] += len(boxes)
        if done % 50 == 0 or done == len(tiles):
            log(f"filled {done} of {len(tiles)} tiles")

die_area = die.area()
for name in fill_layers:
    log(f"{name:10s} fill {fill_count[name]:8d} shapes, {100.0 * fill_area[name] / die_area:5.2f}% of the die")

# Write the finished chip
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments.output, options)
log(f"wrote {arguments.output}")
