# Activ, metal and TopMetal fill of the routed GDS on the kit's filler datatypes
import os
import sys
import time
import pya

build = os.environ["BUILD_DIR"]
design = os.environ.get("DESIGN", "sukkur_bde")
threads = int(os.environ.get("FILL_THREADS", "3"))

start = time.time()
layout = pya.Layout()
layout.read(os.path.join(build, "final_unfilled.gds"))
top = layout.cell(design)
die = top.bbox()
dbu = layout.dbu
print("read %s in %.0f s, die %s" % (design, time.time() - start, top.dbbox()))


def units(microns):
    return int(round(microns / dbu))


# SRAM keep-out
# The SG13G2 Layout Rules leave the SRAM layer rules open (section 8.3), so no fill goes inside
# a macro's outline on any layer.
srams = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        srams.insert(instance.bbox())
print("%d SRAM outlines kept free of fill" % srams.count())

# Activ fill
# Filler cells carry no Activ, and with route_7's filler area the die read 34.50% Activ against
# the 35% minimum (AFil.g) and one 800 um window 22.09% against 25% (AFil.g2). Activ fill goes
# only where no cell lies: the die's margin, the macros' halos and any gap in the rows. Every
# cell's outline, sized by 1.1 um, keeps it clear of the cells' Activ, GatPoly, Cont, NWell and
# TRANS by the spacings of section 5.6 of the SG13G2 Layout Rules (1.1 um at most), and the
# squares are 3.4 um at 1.6 um, as the kit's own filler script draws them.
activ_start = time.time()
activ_keep = units(1.1)
outlines = pya.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
activ_free = (pya.Region(die.enlarged(-activ_keep, -activ_keep)) - outlines.sized(activ_keep)
              - pya.Region(top.begin_shapes_rec(layout.layer(1, 23))))
activ_filler = layout.layer(1, 22)
activ_cell = layout.create_cell("fill_activ")
activ_shape = pya.Box(0, 0, units(3.4), units(3.4))
activ_cell.shapes(activ_filler).insert(activ_shape)
activ_free.min_coherence = True
top.fill_region(activ_free, activ_cell.cell_index(), activ_shape, pya.Vector(units(5.0), 0), pya.Vector(0, units(5.0)),
                None, None, pya.Vector(units(1.0), units(1.0)), None)

# Square to square spacing
# Free polygons that nearly touch get squares on grids of their own, which can stand closer than
# the filler space of 0.42 um (AFil.b; route_9 had two squares 0.345 um apart beside ring 7's
# SRAM), so both squares of such a pair are removed.
activ_fill = pya.Region(top.begin_shapes_rec(activ_filler))
activ_removed = 0
for marker in activ_fill.space_check(units(0.42)).polygons().each():
    area = marker.bbox().enlarged(1, 1)
    while True:
        near = [instance for instance in top.each_overlapping_inst(area) if instance.cell_index == activ_cell.cell_index()]
        if not near:
            break
        if near[0].size() > 1:
            near[0].explode()
        else:
            near[0].delete()
            activ_removed += 1
activ_count = sum(parent.inst().size() for parent in activ_cell.each_parent_inst())
print("Activ: free %.1f%% of the die, fill %.2f%% in %d squares, %d removed for spacing, %.0f s" % (
    100.0 * activ_free.area() / die.area(), 100.0 * activ_count * activ_shape.area() / die.area(), activ_count,
    activ_removed, time.time() - activ_start), flush=True)

# Fill rules
# Values from the SG13G2 Layout Rules, sections 5.18, 5.23 and 5.26. Fill keeps the filler's
# spacing to drawn metal and to TRANS, and each shape is between the minimum and maximum filler
# width. Each layer is filled with large squares first, then bars along the layer's routing
# direction, then small squares, each pass in what the one before left.
metals = [("Metal1", 8, "horizontal"), ("Metal2", 10, "vertical"), ("Metal3", 30, "horizontal"),
          ("Metal4", 50, "vertical"), ("Metal5", 67, "horizontal")]
rules = []
for name, number, direction in metals:
    bar = (4.8, 1.0) if direction == "horizontal" else (1.0, 4.8)
    passes = [("large", (4.8, 4.8), 1.2), ("bar", bar, 0.5), ("small", (1.0, 1.0), 0.5)]
    # Metal2 carries most of the short vertical routing, and its free area comes as narrow strips.
    # With route_10 its global density was 34.50% against the 35% of M2.j, so bars across the
    # routing direction and short bars follow the usual passes, and the rows stand at the minimum
    # filler space. No shape is longer than 5 um, the maximum filler width (M2Fil.a2).
    if name == "Metal2":
        passes = [("large", (4.8, 4.8), 0.42), ("bar", (1.0, 4.8), 0.42), ("cross", (4.8, 1.0), 0.42),
                  ("short", (1.0, 2.4), 0.42), ("small", (1.0, 1.0), 0.42)]
    rules.append(dict(name=name, layer=number, keep=0.42, trans=1.0, minimum_space=0.42, space=0.5, tile=240.0,
                      passes=passes))
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    rules.append(dict(name=name, layer=number, keep=3.0, trans=4.9, minimum_space=3.0, space=3.2, tile=480.0,
                      passes=[("large", (9.0, 9.0), 3.2), ("small", (5.0, 5.0), 3.2)]))
no_metal_fill = layout.layer(160, 0)
trans = layout.layer(26, 0)

for rule in rules:
    layer_start = time.time()
    keep = units(rule["keep"])
    space = units(rule["space"])
    drawn = layout.layer(rule["layer"], 0)
    pins = layout.layer(rule["layer"], 2)
    filler = layout.layer(rule["layer"], 22)
    no_fill = layout.layer(rule["layer"], 23)

    # Free area
    # Each tile's free area stays half a fill space inside the tile, so that fill placed in
    # neighbouring tiles keeps its spacing across the tile edge. The region variable is kept in a
    # name of its own, because the tiling processor holds no reference to it.
    inner = pya.Region(die.enlarged(-keep, -keep)) - srams.sized(keep)
    free = pya.Region()
    processor = pya.TilingProcessor()
    processor.input("drawn", layout, top.cell_index(), drawn)
    processor.input("pins", layout, top.cell_index(), pins)
    processor.input("no_fill", layout, top.cell_index(), no_fill)
    processor.input("no_metal_fill", layout, top.cell_index(), no_metal_fill)
    processor.input("trans", layout, top.cell_index(), trans)
    processor.var("inner", inner)
    processor.var("keep", keep)
    processor.var("trans_keep", units(rule["trans"]))
    processor.var("half_space", space // 2)
    processor.output("free", free)
    processor.tile_size(rule["tile"], rule["tile"])
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(rule["trans"] + 1.0, rule["trans"] + 1.0)
    processor.threads = threads
    processor.queue("_output(free, (_tile.sized(-half_space) & inner) - drawn.sized(keep) - pins.sized(keep)"
                    " - no_fill - no_metal_fill - trans.sized(trans_keep), false)")
    processor.execute("free area of %s" % rule["name"])

    # Fill passes
    # Free polygons that touch at a corner are filled as one, so that their fill patterns line up.
    fill_cells = []
    placed = []
    filled = 0
    rest = free
    for pass_name, (width, height), pass_space in rule["passes"]:
        shape = pya.Box(0, 0, units(width), units(height))
        step = units(pass_space)
        cell = layout.create_cell("fill_%s_%s" % (rule["name"].lower(), pass_name))
        cell.shapes(filler).insert(shape)
        fill_cells.append(cell)
        rest.min_coherence = True
        parts = pya.Region()
        unfilled = pya.Region()
        top.fill_region(rest, cell.cell_index(), shape, pya.Vector(shape.width() + step, 0),
                        pya.Vector(0, shape.height() + step), None, parts, pya.Vector(space, space), unfilled)
        rest = parts + unfilled

    # Fill to fill spacing
    # Free polygons that nearly touch can still get fill closer than the filler space, so such
    # pairs are found and both shapes removed.
    fill_indexes = set(cell.cell_index() for cell in fill_cells)
    fill = pya.Region(top.begin_shapes_rec(filler))
    conflicts = fill.space_check(units(rule["minimum_space"])).polygons()
    removed = 0
    for marker in conflicts.each():
        area = marker.bbox().enlarged(1, 1)
        while True:
            near = [instance for instance in top.each_overlapping_inst(area) if instance.cell_index in fill_indexes]
            if not near:
                break
            if near[0].size() > 1:
                near[0].explode()
            else:
                near[0].delete()
                removed += 1

    # Count and grid
    # Fill rows come as instance arrays. Every placement must be on the 5 nm drawing grid of the
    # SG13G2 Layout Rules, section 3.1.
    grid = units(0.005)
    off_grid = 0
    for cell in fill_cells:
        count = 0
        for parent in cell.each_parent_inst():
            array = parent.inst()
            count += array.size()
            for vector in (array.trans.disp, array.a, array.b):
                if vector.x % grid or vector.y % grid:
                    off_grid += 1
        filled += count * cell.bbox().area()
        placed.append("%d %s" % (count, cell.name))
    print("%s: free %.1f%% of the die, fill %.1f%% in %s, %d removed for spacing, %.0f s" % (
        rule["name"], 100.0 * free.area() / die.area(), 100.0 * filled / die.area(), ", ".join(placed), removed,
        time.time() - layer_start), flush=True)
    if off_grid:
        print("%s: %d fill placements off the 5 nm grid" % (rule["name"], off_grid))
        sys.exit(1)

layout.write(os.path.join(build, "final.gds"))
print("final.gds written, %.0f s in all" % (time.time() - start))
