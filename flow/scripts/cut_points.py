# Lists the nets of a routed database whose wires have a point on a global
# routing cell line that lies on one of the net's own pin shapes and is not
# that pin's preferred access point.
#
# usage: openroad -python -exit cut_points.py IN.odb OUT.txt
#
# The detailed router cuts a net's wires at the edge of each window that it
# routes, and the database keeps the cut as a path point with no end
# extension. When a later run reads the database and a window's edge falls on
# that point again, the router takes the point as a connection to the pin
# under it, looks for that pin's access points inside the window and, when
# they all lie on the other side of the edge, stops with DRT-1231 (all four
# such stops on the top, runs/top_closure.rst, were points of this kind).
# Window edges lie on the cell lines, so a point on a cell line is the case.
# OUT.txt gets one line a point: net, pin, layer, x, y (database units).
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit cut_points.py IN.odb OUT.txt")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("cut_points: %s has no global routing cell grid" % sys.argv[1])
xlines = set(grid.getGridX())
ylines = set(grid.getGridY())
if len(xlines) < 2 or len(ylines) < 2:
    sys.exit("cut_points: %s has an empty global routing cell grid" % sys.argv[1])

D = odb.dbWireDecoder
wired = 0
points = 0
found = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    wired += 1
    shapes = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        transform = inst.getTransform()
        preferred = set()
        for ap in iterm.getPrefAccessPoints():
            p = odb.Point(*ap.getPoint())
            transform.apply(p)
            preferred.add((p.x(), p.y()))
        name = inst.getName() + "/" + iterm.getMTerm().getName()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                p0 = odb.Point(box.xMin(), box.yMin())
                p1 = odb.Point(box.xMax(), box.yMax())
                transform.apply(p0)
                transform.apply(p1)
                shapes.append((layer.getName(), min(p0.x(), p1.x()), min(p0.y(), p1.y()),
                               max(p0.x(), p1.x()), max(p0.y(), p1.y()), preferred, name))
    if not shapes:
        continue
    decoder = D()
    decoder.begin(net.getWire())
    layer = None
    hits = set()
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer().getName()
        elif op in (D.POINT, D.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            points += 1
            if x not in xlines and y not in ylines:
                continue
            for (on, x0, y0, x1, y1, preferred, name) in shapes:
                if on == layer and x0 <= x <= x1 and y0 <= y <= y1 and (x, y) not in preferred:
                    hits.add((name, layer, x, y))
        elif op in (D.VIA, D.TECH_VIA):
            via = decoder.getVia() if op == D.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
    for hit in sorted(hits):
        found.append((net.getName(),) + hit)

if wired == 0 or points == 0:
    sys.exit("cut_points: %s has no routed nets" % sys.argv[1])
with open(sys.argv[2], "w") as out:
    for row in found:
        out.write("%s %s %s %d %d\n" % row)
print("cut_points: %d wired nets, %d path points, %d points on a cell line over a pin, %d nets"
      % (wired, points, len(found), len({row[0] for row in found})))
