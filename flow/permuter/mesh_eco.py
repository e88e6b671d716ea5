import argparse
import sys

import odb

parser = argparse.ArgumentParser(description="replace the M8 and M9 supply mesh of a routed top with that of a newer grid")
parser.add_argument("routed", help="routed database whose mesh is replaced")
parser.add_argument("grid", help="database from the power grid stage that holds the new mesh")
parser.add_argument("output")
args = parser.parse_args(sys.argv[1:])


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


routed_db, routed = load(args.routed)
grid_db, grid = load(args.grid)
mesh_layers = {"M8", "M9"}
mesh_cuts = {"M7", "M8"}


def in_mesh(sbox):
    if sbox.isVia():
        via = sbox.getBlockVia()
        return via.getBottomLayer().getName() in mesh_cuts
    return sbox.getTechLayer().getName() in mesh_layers


def shape(sbox):
    if sbox.isVia():
        via = sbox.getBlockVia()
        return ("via", via.getBottomLayer().getName(), via.getTopLayer().getName(), *sbox.getViaXY())
    return (sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())


def shapes(net, mesh):
    found = set()
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if in_mesh(sbox) == mesh:
                found.add(shape(sbox))
    return found


failed = False
for name in ("VDD", "VSS"):
    old = routed.findNet(name)
    new = grid.findNet(name)

    # below the mesh the two grids must agree shape for shape
    below_old = shapes(old, False)
    below_new = shapes(new, False)
    if below_old != below_new:
        print(f"mesh-eco: {name} differs below M8: {len(below_old - below_new)} shapes only in the routed grid, "
              f"{len(below_new - below_old)} only in the new one")
        failed = True
        continue

    removed = 0
    for swire in old.getSWires():
        for sbox in list(swire.getWires()):
            if in_mesh(sbox):
                odb.dbSBox.destroy(sbox)
                removed += 1

    swire = odb.dbSWire.create(old, "ROUTED")
    vias = {}
    added = 0
    for source in new.getSWires():
        for sbox in source.getWires():
            if not in_mesh(sbox):
                continue
            wire_type = sbox.getWireShapeType()
            if sbox.isVia():
                via = sbox.getBlockVia()
                if via.getName() not in vias:
                    copy = routed.findVia(via.getName())
                    if copy is None:
                        copy = odb.dbVia.create(routed, via.getName())
                        copy.setViaParams(via.getViaParams())
                    vias[via.getName()] = copy
                x, y = sbox.getViaXY()
                odb.dbSBox.create(swire, vias[via.getName()], x, y, wire_type)
            else:
                odb.dbSBox.create(swire, sbox.getTechLayer(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(),
                                  wire_type, sbox.getDirection())
            added += 1

    if shapes(old, True) != shapes(new, True):
        print(f"mesh-eco: {name} mesh differs from the new grid after the copy")
        failed = True

    # supply pins: the new grid's M9 boxes
    old_port = old.getBTerms()[0]
    new_port = new.getBTerms()[0]
    for bpin in list(old_port.getBPins()):
        odb.dbBPin.destroy(bpin)
    pins = 0
    for source in new_port.getBPins():
        bpin = odb.dbBPin.create(old_port)
        for box in source.getBoxes():
            odb.dbBox.create(bpin, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            pins += 1
        bpin.setPlacementStatus("FIRM")
    print(f"mesh-eco: {name} {removed} mesh shapes removed, {added} added, {pins} pin boxes")

if failed:
    sys.exit(1)
odb.write_db(routed_db, args.output)
