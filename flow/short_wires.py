import os
import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# A wire piece shorter than its width, with no extension at its end, is merged into its neighbour by
# the layout stream's DEF reader, and the neighbour loses the extension past its via (gds/wires of
# sign-off, 9 places in run r11). Every piece of such a net on that layer is written as a box and added
# to the stream, exactly as the database holds it.
nets = 0
boxes = 0
with open(os.environ["OUT"], "w") as out:
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        pieces = {}
        short = set()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                layer = piece.layer
                box = shape.getBox()
                pieces.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                if min(box.dx(), box.dy()) < layer.getWidth():
                    short.add(layer.getName())
        if short:
            nets += 1
        for layer in sorted(short):
            for box in pieces[layer]:
                out.write("%s %.4f %.4f %.4f %.4f\n" % ((layer,) + tuple(value / units for value in box)))
                boxes += 1
print("short wires: %d nets, %d boxes written to %s" % (nets, boxes, os.environ["OUT"]))
