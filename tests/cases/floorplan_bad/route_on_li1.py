# Routed database with one signal segment on li1

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
if odb.read_db(database, source) is None:
    sys.exit(f"route_on_li1: cannot read {source}")
block = database.getChip().getBlock()
layer = block.getTech().findLayer("li1")

# Add a 2 um li1 segment at the first pin of a routed signal net
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None or not net.getITerms():
        continue
    found, x, y = net.getITerms()[0].getAvgXY()
    if not found:
        continue
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 2 * block.getDbUnitsPerMicron(), y)
    encoder.end()
    print(f"route_on_li1: li1 segment added to {net.getName()}")
    break
else:
    sys.exit("route_on_li1: no routed signal net found")

odb.write_db(database, target)
