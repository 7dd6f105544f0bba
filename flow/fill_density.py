import fnmatch
import sys
import time

import pya

# each fill layer with its own drawn layer, the (layer, datatype, clearance
# in um) that it keeps clear of, its shapes (along, across) in passes from
# large to small, the gaps tried from sparse to dense until the layer's
# density reaches the target, and the size of the pieces that get their own
# raster
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
ACTIV = {
    "layer": (1, 22),
    "drawn": (1, 0),
    "clear": [(1, 0, 0.42), (1, 20, 0.42), (1, 22, 0.42), (1, 23, 0.0), (6, 0, 1.1), (5, 0, 1.1), (5, 22, 1.1),
              (31, 0, 1.0), (32, 0, 1.0), (26, 0, 1.0), (46, 21, 1.5)],
    "shapes": [(5.0, 5.0), (2.0, 2.0), (1.0, 1.0)],
    "gaps": [0.45],
    "target": 0.40,
    "horizontal": True,
    "piece": 20.0,
}


def metal(number, horizontal):
    return {
        "layer": (number, 22),
        "drawn": (number, 0),
        "clear": [(number, 0, 0.42), (number, 2, 0.42), (number, 22, 0.42), (number, 23, 0.0), (number, 24, 0.42),
                  TRANS + (1.0,), NO_METAL_FILL + (0.0,)],
        "shapes": [(5.0, 2.0), (2.0, 2.0), (1.0, 1.0)],
        "gaps": [1.2, 0.9, 0.6],
        "target": 0.40,
        "horizontal": horizontal,
        "piece": 50.0,
    }


def top_metal(number, horizontal):
    # the kit's own fill keeps 3.05 um rather than 3.0 um, because the exact
    # minimum gives spurious markers
    return {
        "layer": (number, 22),
        "drawn": (number, 0),
        "clear": [(number, 0, 3.05), (number, 2, 3.05), (number, 22, 3.05), (number, 23, 0.0), (number, 24, 3.05),
                  TRANS + (4.95,), NO_METAL_FILL + (0.0,)],
        "shapes": [(10.0, 5.0), (5.0, 5.0)],
        "gaps": [3.05],
        "target": 0.30,
        "horizontal": horizontal,
        "piece": 100.0,
    }


FILLS = {
    "activ": ACTIV,
    "metal1": metal(8, True),
    "metal2": metal(10, False),
    "metal3": metal(30, True),
    "metal4": metal(50, False),
    "metal5": metal(67, True),
    "topmetal1": top_metal(126, False),
    "topmetal2": top_metal(134, True),
}

# options
for name in ("input", "output", "topcell"):
    if name not in globals():
        print(f"fill_density.py needs -rd {name}=...", file=sys.stderr)
        sys.exit(1)
chosen = globals().get("layers", " ".join(FILLS)).replace(",", " ").split()
unknown = [name for name in chosen if name not in FILLS]
if unknown:
    print("no fill is defined for " + " ".join(unknown), file=sys.stderr)
    sys.exit(1)
thread_count = int(globals().get("threads", "4"))
keepout_cells = globals().get("keepout", "RM_IHPSG13_*").split()

# layout
started = time.time()
layout = pya.Layout()
layout.read(input)
if not layout.has_cell(topcell):
    print(f"{input} has no cell {topcell}", file=sys.stderr)
    sys.exit(1)
top = layout.cell(topcell)
dbu = layout.dbu
print(f"read {input} in {time.time() - started:.1f} s")


def um(value):
    return int(round(value / dbu))


# die outline from the placement boundary, else the extent
outline = pya.Region()
for boundary in ((189, 0), (189, 4)):
    index = layout.find_layer(*boundary)
    if index is not None and outline.is_empty():
        outline.insert(top.shapes(index))
if outline.is_empty():
    outline.insert(top.bbox())
outline.merge()
die = outline.area() * dbu * dbu

# outlines of cells with devices keep out diffusion fill, and memories keep
# out fill on the layers that they draw themselves
front_end = [layout.find_layer(layer, datatype) for layer, datatype, _ in ACTIV["clear"]]
front_end = [index for index in front_end if index is not None]
cell_outlines = pya.Region()
keepouts = {}
for instance in top.each_inst():
    box = instance.bbox()
    cell = instance.cell
    if any(not cell.bbox(index).empty() for index in front_end):
        cell_outlines.insert(box)
    if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in keepout_cells):
        for key, fill in FILLS.items():
            index = layout.find_layer(*fill["drawn"])
            if index is not None and not cell.bbox(index).empty():
                keepouts.setdefault(key, pya.Region()).insert(box)
cell_outlines.merge()


def place(free, fill, key, gap):
    """Fill the free area in passes and return the cells made, with the area of their shapes."""
    target = layout.layer(*fill["layer"])
    made = []
    for number, (along, across) in enumerate(fill["shapes"]):
        width, height = (along, across) if fill["horizontal"] else (across, along)
        cell = layout.create_cell(f"{topcell}_fill_{key}_{number}")
        box = pya.Box(0, 0, um(width), um(height))
        cell.shapes(target).insert(box)
        row = pya.Vector(um(width + gap), 0)
        column = pya.Vector(0, um(height + gap))
        margin = pya.Vector(um(gap), um(gap))
        placed = True
        while placed and not free.is_empty():
            before = top.child_instances()
            left = pya.Region()
            top.fill_region(free, cell.cell_index(), box, row, column, None, left, margin, left)
            placed = top.child_instances() > before
            free = left
        shapes = sum(parent.inst().size() for parent in cell.each_parent_inst())
        made.append((cell, shapes, shapes * width * height))
    return made


summary = []
for key in chosen:
    fill = FILLS[key]
    step_started = time.time()

    # free area and drawn area, in tiles
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = thread_count
    processor.tile_size(200.0, 200.0)
    border = max(clearance for _, _, clearance in fill["clear"]) + 1.0
    processor.tile_border(border, border)
    # the processor reads its inputs only when it runs, so they are held here
    inside = outline.sized(-um(max(fill["gaps"])))
    keepout = keepouts.get(key, pya.Region())
    processor.input("outline", inside)
    processor.input("whole", outline)
    processor.input("keepout", keepout)
    removed = ["keepout"]
    if key == "activ":
        processor.input("cells", cell_outlines)
        removed.append("cells")
    blocked = []
    drawn = []
    for number, (layer, datatype, clearance) in enumerate(fill["clear"]):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        processor.input(f"shapes{number}", top.begin_shapes_rec(index))
        near = f"shapes{number}.interacting(near)"
        blocked.append(f"{near}.sized({um(clearance)}, 3)" if clearance else near)
        if (layer, datatype) in (fill["drawn"], fill["layer"]):
            drawn.append(f"shapes{number}")
    free = pya.Region()
    existing = pya.Region()
    processor.output("free", free)
    processor.output("existing", existing)
    script = f"var base = (outline & _tile) - ({' + '.join(removed)}); var near = base.sized({um(border)}); "
    if drawn:
        script += f"_output(existing, ({' + '.join(drawn)}) & whole & _tile); "
    if blocked:
        script += f"_output(free, base - ({' + '.join(blocked)}))"
    else:
        script += "_output(free, base)"
    processor.queue(script)
    processor.execute(f"free area for {key}")
    before = existing.area() * dbu * dbu

    # each pass takes one raster per polygon, so the free area is cut into
    # pieces, which lets narrow channels find their own raster
    cut = um(max(fill["gaps"]))
    pitch = um(fill["piece"])
    frame = outline.bbox()
    cuts = pya.Region()
    for x in range(frame.left + pitch, frame.right, pitch):
        cuts.insert(pya.Box(x, frame.bottom, x + cut, frame.top))
    for y in range(frame.bottom + pitch, frame.top, pitch):
        cuts.insert(pya.Box(frame.left, y, frame.right, y + cut))
    free = free - cuts

    # the sparsest raster that meets the target, to keep coupling low
    for gap in fill["gaps"]:
        made = place(free.dup(), fill, key, gap)
        count = sum(shapes for _, shapes, _ in made)
        area = sum(shapes_area for _, _, shapes_area in made)
        if (before + area) / die >= fill["target"] or gap == fill["gaps"][-1]:
            break
        for cell, _, _ in made:
            layout.delete_cell(cell.cell_index())

    seconds = time.time() - step_started
    summary.append((key, gap, count, area, before, seconds))
    print(f"{key}: {count} shapes with a gap of {gap:.2f} um, {area:.0f} um2 in {seconds:.1f} s")

# no timestamps, so that the same input always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)

print(f"{'layer':<10} {'gap um':>6} {'shapes':>8} {'fill um2':>10} {'before':>7} {'after':>7} {'seconds':>8}")
for key, gap, count, area, before, seconds in summary:
    print(f"{key:<10} {gap:>6.2f} {count:>8} {area:>10.0f} {100 * before / die:>6.1f}% "
          f"{100 * (before + area) / die:>6.1f}% {seconds:>8.1f}")
print(f"total {time.time() - started:.1f} s")
