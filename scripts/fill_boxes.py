# Writes the metal fill of a filled GDS as boxes, one a line:
# "LAYER x0 y0 x1 y1" in database units of the layout, fill of the cells
# below the top included. Run: klayout -zz -r fill_boxes.py -rd gds=IN -rd output=OUT
import pya

LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
FILL_DATATYPE = 22

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
counts = {}
with open(output, "w") as stream:
    for number, name in LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            # a partition has no TopMetal2, which is the top's
            print(f"no fill layer {number}/{FILL_DATATYPE} ({name}) in {gds}")
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            shape = shapes.shape()
            if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                raise RuntimeError(f"fill shape on {name} is not a box: {shape}")
            box = shape.bbox().transformed(shapes.trans())
            stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
            shapes.next()
        counts[name] = count
if not any(counts.values()):
    raise RuntimeError(f"{gds} has no fill")
print("fill boxes:", ", ".join(f"{name} {count}" for name, count in counts.items()))
