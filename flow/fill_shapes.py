# klayout -zz -r flow/fill_shapes.py -rd gds=FILLED.gds -rd out=FILL.txt
import sys

import pya

FILL_DATATYPE = 22
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
if abs(layout.dbu - 0.001) > 1e-9:
    print("fill_shapes: %s has a database unit of %g um, where the routed DEF counts in nm" % (gds, layout.dbu))
    sys.exit(1)

# fill lies in the top cell; fill on the same layer inside a cell or macro would be missed, so it stops the run
counts = {}
with open(out, "w") as text:
    for name, number in LAYERS.items():
        layer = layout.find_layer(number, FILL_DATATYPE)
        if layer is None:
            print("fill_shapes: %s has no fill on %s (%d/%d)" % (gds, name, number, FILL_DATATYPE))
            sys.exit(1)
        nested = top.begin_shapes_rec(layer)
        nested.min_depth = 1
        if not nested.at_end():
            print("fill_shapes: %s holds %s fill below the top cell" % (gds, name))
            sys.exit(1)

        # manhattan pieces split into boxes along x
        region = pya.Region(top.shapes(layer))
        boxes = region.decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids)
        count = 0
        for polygon in boxes.each():
            if not polygon.is_box():
                print("fill_shapes: a %s piece at %s is not manhattan" % (name, polygon.bbox()))
                sys.exit(1)
            box = polygon.bbox()
            text.write("%s %d %d %d %d\n" % (name, box.left, box.bottom, box.right, box.top))
            count += 1
        counts[name] = (region.count(), count, region.area() * layout.dbu * layout.dbu)

for name, (pieces, boxes, area) in counts.items():
    print("fill_shapes: %-9s %7d pieces, %7d boxes, %10.0f um2" % (name, pieces, boxes, area))
print("fill_shapes: wrote %s" % out)
