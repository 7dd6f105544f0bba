import fnmatch
import sys
import time

import pya

# clearances are in um and carry 10 nm over the kit's minimum, which covers
# the snap of each fill box to the 5 nm grid. Each step pairs the clearance
# to the layer's own drawn shapes with the gap between fill shapes, from
# sparse to dense, and the first step that meets the target is kept.
GRID = 0.005
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# activ fill has room only in the die margin and the macro halos, so it
# takes long strips of the largest width the kit allows.
ACTIV = {
    "layer": (1, 22),
    "drawn": [(1, 0), (1, 20)],
    "clear": [(1, 22, 0.43), (1, 23, 0.0), (5, 0, 1.11), (5, 22, 1.11), (6, 0, 1.11), (31, 0, 1.01), (32, 0, 1.01),
              (26, 0, 1.01), (46, 21, 1.51)],
    "shapes": [(18.0, 5.0), (5.0, 18.0), (5.0, 5.0), (3.0, 3.0), (1.5, 1.5), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0)],
    "steps": [(0.43, 1.0), (0.43, 0.43)],
    "target": 0.40,
    "piece": 20.0,
}


# routed metal keeps 1 um from fill where the target allows, because the
# extracted parasitics that timing closed on have no fill.
def metal(number, horizontal, steps):
    shapes = [(5.0, 2.0), (2.0, 2.0), (1.0, 1.0)]
    return {
        "layer": (number, 22),
        "drawn": [(number, 0), (number, 2)],
        "clear": [(number, 22, 0.43), (number, 23, 0.0), (number, 24, 0.43), TRANS + (1.01,), NO_METAL_FILL + (0.0,)],
        "shapes": shapes if horizontal else [(height, width) for width, height in shapes],
        "steps": steps,
        "target": 0.38,
        "piece": 50.0,
    }


def top_metal(number, horizontal):
    shapes = [(10.0, 5.0), (5.0, 5.0)]
    return {
        "layer": (number, 22),
        "drawn": [(number, 0), (number, 2)],
        "clear": [(number, 22, 3.05), (number, 23, 0.0), (number, 24, 3.05), TRANS + (4.95,), NO_METAL_FILL + (0.0,)],
        "shapes": shapes if horizontal else [(height, width) for width, height in shapes],
        "steps": [(3.05, 3.05)],
        "target": 0.30,
        "piece": 100.0,
    }


# metal1 keeps the minimum, since the rows leave no more room between the
# cells' own shapes
ROUTED = [(1.0, 1.2), (1.0, 0.6), (0.6, 0.6), (0.43, 0.6)]
FILLS = {
    "activ": ACTIV,
    "metal1": metal(8, True, [(0.43, 1.2), (0.43, 0.6)]),
    "metal2": metal(10, False, ROUTED),
    "metal3": metal(30, True, ROUTED),
    "metal4": metal(50, False, ROUTED),
    "metal5": metal(67, True, ROUTED),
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
thread_count = int(globals().get("threads", "1"))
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
grid = int(round(GRID / dbu))
print(f"read {input} in {time.time() - started:.1f} s")


def um(value):
    return int(round(value / dbu))


# die outline from the def's die area, else the extent
outline = pya.Region()
for boundary in ((189, 4), (189, 0)):
    index = layout.find_layer(*boundary)
    if index is not None and outline.is_empty():
        outline.insert(top.shapes(index))
if outline.is_empty():
    outline.insert(top.bbox())
outline.merge()
die = outline.area() * dbu * dbu


def draws(cell, layers):
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None and not cell.bbox(index).empty():
            return True
    return False


# no device layer over any placed cell
front_end = [(layer, datatype) for layer, datatype, _ in ACTIV["clear"]]
cell_outlines = pya.Region()
for instance in top.each_inst():
    if draws(instance.cell, front_end):
        cell_outlines.insert(instance.bbox())
cell_outlines.merge()

# macros and partitions keep out fill on the layers that they draw themselves
keepouts = {}
blocks = {cell.cell_index() for cell in layout.each_cell()
          if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in keepout_cells)}
blocks = [index for index in blocks if not blocks.intersection(layout.cell(index).caller_cells())]
if blocks:
    walk = top.begin_instances_rec()
    walk.targets = blocks
    while not walk.at_end():
        cell = walk.inst_cell()
        if cell.cell_index() in blocks:
            box = (walk.trans() * walk.inst_trans()) * cell.bbox()
            for key, fill in FILLS.items():
                if draws(cell, fill["drawn"] + [fill["layer"]]):
                    keepouts.setdefault(key, pya.Region()).insert(box)
        walk.next()


class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, column, row, tile, value, scale, clip):
        self.total += value


def free_area(fill, key, clearance):
    """The area open to fill at the given clearance to the layer's own shapes, and the area drawn already."""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = thread_count
    processor.tile_size(200.0, 200.0)
    clear = [(layer, datatype, clearance) for layer, datatype in fill["drawn"]] + fill["clear"]
    border = max(distance for _, _, distance in clear) + 1.0
    processor.tile_border(border, border)

    # the processor reads its inputs only when it runs, so they are held here
    inside = outline.sized(-um(max(gap for _, gap in fill["steps"])))
    keepout = keepouts.get(key, pya.Region())
    processor.input("outline", inside)
    processor.input("whole", outline)
    processor.input("keepout", keepout)
    subtracted = ["keepout"]
    if key == "activ":
        processor.input("cells", cell_outlines)
        subtracted.append("cells")
    blocked = []
    for number, (layer, datatype, distance) in enumerate(clear):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        processor.input(f"shapes{number}", top.begin_shapes_rec(index))
        near = f"shapes{number}.interacting(near)"
        blocked.append(f"{near}.sized({um(distance)})" if distance else near)
    drawn = []
    for layer, datatype in fill["drawn"] + [fill["layer"]]:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"own{layer}_{datatype}", top.begin_shapes_rec(index))
            drawn.append(f"own{layer}_{datatype}")
    free = pya.Region()
    existing = AreaSum()
    processor.output("free", free)
    processor.output("existing", existing)
    script = f"var base = (outline & _tile) - ({' + '.join(subtracted)}); var near = base.sized({um(border)}); "
    if drawn:
        script += f"_output(existing, (({' + '.join(drawn)}) & whole & _tile).area); "
    if blocked:
        script += f"_output(free, base - ({' + '.join(blocked)}))"
    else:
        script += "_output(free, base)"
    processor.queue(script)
    processor.execute(f"free area for {key}")

    # each pass takes one raster per polygon, so the free area is cut into
    # pieces, which lets narrow channels find their own raster
    cut = um(max(gap for _, gap in fill["steps"]))
    pitch = um(fill["piece"])
    frame = outline.bbox()
    cuts = pya.Region()
    for x in range(frame.left + pitch, frame.right, pitch):
        cuts.insert(pya.Box(x, frame.bottom, x + cut, frame.top))
    for y in range(frame.bottom + pitch, frame.top, pitch):
        cuts.insert(pya.Box(frame.left, y, frame.right, y + cut))
    return free - cuts, existing.total * dbu * dbu


def place(free, fill, gap):
    """Fill the free area in passes, from the largest shape to the smallest, and return the boxes."""
    scratch = pya.Layout()
    scratch.dbu = dbu
    canvas = scratch.create_cell("canvas")
    target = scratch.layer(*fill["layer"])
    for number, (width, height) in enumerate(fill["shapes"]):
        cell = scratch.create_cell(f"fill{number}")
        box = pya.Box(0, 0, um(width), um(height))
        cell.shapes(target).insert(box)
        row = pya.Vector(um(width + gap), 0)
        column = pya.Vector(0, um(height + gap))
        margin = pya.Vector(um(gap), um(gap))
        placed = True
        while placed and not free.is_empty():
            before = canvas.child_instances()
            left = pya.Region()
            canvas.fill_region(free, cell.cell_index(), box, row, column, None, left, margin, left)
            placed = canvas.child_instances() > before
            free = left
    boxes = pya.Region()
    walk = canvas.begin_shapes_rec(target)
    while not walk.at_end():
        found = walk.shape().box.transformed(walk.trans())
        left = (found.left // grid) * grid
        bottom = (found.bottom // grid) * grid
        boxes.insert(found.moved(left - found.left, bottom - found.bottom))
        walk.next()
    return boxes


def tidy(boxes, gap):
    """Drop the boxes that came closer than the gap to another."""
    # fill_region may start a new raster for a part of a polygon, and the
    # shapes of two rasters can then come closer than the gap
    boxes.merged_semantics = False
    markers = boxes.space_check(um(gap) - grid, False, pya.Region.Euclidian)
    if markers.is_empty():
        return boxes, 0
    close = markers.polygons(1)
    return boxes.not_interacting(close), boxes.interacting(close).count()


summary = []
for key in chosen:
    fill = FILLS[key]
    step_started = time.time()

    # the first step that meets the target, to keep coupling low
    open_area = {}
    for clearance, gap in fill["steps"]:
        if clearance not in open_area:
            open_area[clearance] = free_area(fill, key, clearance)
        free, before = open_area[clearance]
        boxes = place(free.dup(), fill, gap)
        area = boxes.area() * dbu * dbu
        if before + area >= fill["target"] * die:
            break

    boxes, removed = tidy(boxes, gap)
    area = boxes.area() * dbu * dbu
    top.shapes(layout.layer(*fill["layer"])).insert(boxes)

    seconds = time.time() - step_started
    summary.append((key, clearance, gap, boxes.count(), removed, area, before, seconds))
    print(f"{key}: {boxes.count()} shapes {clearance:.2f} um from the drawn shapes and {gap:.2f} um apart, "
          f"{removed} removed, {area:.0f} um2 in {seconds:.1f} s")

# no timestamps, so that the same input always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)

print(f"{'layer':<10} {'clear um':>8} {'gap um':>6} {'shapes':>8} {'removed':>7} {'fill um2':>10} {'before':>7} "
      f"{'after':>7} {'seconds':>8}")
for key, clearance, gap, shapes, removed, area, before, seconds in summary:
    print(f"{key:<10} {clearance:>8.2f} {gap:>6.2f} {shapes:>8} {removed:>7} {area:>10.0f} {100 * before / die:>6.1f}% "
          f"{100 * (before + area) / die:>6.1f}% {seconds:>8.1f}")
print(f"total {time.time() - started:.1f} s")
