import os
import odb


def wires(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    shapes = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        pieces = []
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    box = piece.shape.getBox()
                    pieces.append((piece.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[net.getName()] = sorted(pieces)
    return shapes, block.getDbUnitsPerMicron()


def length(pieces):
    return sum(max(x2 - x1, y2 - y1) - min(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in pieces)


# every signal net's wires in the ECO database against the release, shape by shape
release, units = wires(os.environ["RELEASE_DB"])
eco, _ = wires(os.environ["DB"])
changed = sorted(name for name in eco if name in release and eco[name] != release[name])
added = sorted(name for name in eco if name not in release)
removed = sorted(name for name in release if name not in eco)
with open(os.environ["OUT"], "w") as out:
    out.write("nets with the release's wires: %d\n" % (len(eco) - len(changed) - len(added)))
    out.write("nets rerouted: %d, %.1f um of wire now, %.1f um before\n" % (
        len(changed), sum(length(eco[n]) for n in changed) / units, sum(length(release[n]) for n in changed) / units))
    out.write("nets added: %d, %.1f um of wire\n" % (len(added), sum(length(eco[n]) for n in added) / units))
    out.write("nets removed: %d\n" % len(removed))
    for name in changed:
        out.write("rerouted %s\n" % name)
    for name in added:
        out.write("added %s\n" % name)
    for name in removed:
        out.write("removed %s\n" % name)
print(open(os.environ["OUT"]).read().split("rerouted ")[0].split("added ")[0], end="")
