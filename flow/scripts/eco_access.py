# ---------------------------------------------------------------------------
# eco_access.py : kept wires that the router would stop on
# ---------------------------------------------------------------------------

import bisect
import collections
import os
import sys

import odb

WINDOW = 7
OFFSETS = (0, 2, 5)


def separates(lines, end, access):
    """A window edge with the wire's end on it or beyond and the access
    point strictly on the other side."""
    if end == access:
        return False
    if end > access:
        index = bisect.bisect_right(lines, access)
        return index < len(lines) and lines[index] <= end
    index = bisect.bisect_left(lines, end)
    return index < len(lines) and lines[index] < access


def wire_ends(wire):
    """Points of a wire's paths and vias with their layer numbers."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ends = set()
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return ends
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            last = (point[0], point[1])
            ends.add((point[0], point[1], layer.getNumber()))
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            if last is not None:
                ends.add((last[0], last[1], bottom.getNumber()))
                ends.add((last[0], last[1], top.getNumber()))
            layer = top if layer.getNumber() == bottom.getNumber() else bottom


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_access.py DATABASE NET_LIST")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    grid = block.getGCellGrid()
    lines_x = sorted(grid.getGridX())
    lines_y = sorted(grid.getGridY())
    if len(lines_x) < 2 or len(lines_y) < 2:
        sys.exit("eco_access: the database has no global routing grid")
    first_x = lines_x[::WINDOW]
    first_y = lines_y[::WINDOW]
    every_x = sorted(x for offset in OFFSETS for x in lines_x[offset::WINDOW])
    every_y = sorted(y for offset in OFFSETS for y in lines_y[offset::WINDOW])
    first_metal = database.getTech().findLayer("M1").getNumber()

    # The router takes a pin into each window of seven routing cells in
    # which a kept wire ends on it, and stops (DRT-1231) if none of the
    # pin's access points lies there too. Its first three rounds start
    # their windows at cells 0, 5 and 2 of seven; eco_route_2 stopped in
    # the first, two attempts of eco_route_3 in the third, all on M2 pin
    # shapes. Only the preferred point is stored, so a window edge between
    # it and a wire's end counts as a risk. M1 bars carry access points
    # along their length, so there only the first round's edges count, and
    # a clock net at risk on M1 alone keeps its wires.
    pins = 0
    without_access = 0
    at_risk = collections.Counter()
    taken = []
    kept_clock = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        ends = wire_ends(net.getWire())
        layers = set()
        for iterm in net.getITerms():
            points = iterm.getPrefAccessPoints()
            if not points:
                without_access += 1
                continue
            pins += 1
            box = iterm.getInst().getBBox()
            access_x = box.xMin() + points[0].getPoint()[0]
            access_y = box.yMin() + points[0].getPoint()[1]
            for layer, rect in iterm.getGeometries():
                number = layer.getNumber()
                edges_x, edges_y = (first_x, first_y) if number == first_metal else (every_x, every_y)
                for x, y, end_layer in ends:
                    if end_layer == number and rect.xMin() <= x <= rect.xMax() \
                            and rect.yMin() <= y <= rect.yMax() \
                            and (separates(edges_x, x, access_x) or separates(edges_y, y, access_y)):
                        layers.add(number)
                        break
        if not layers:
            continue
        kind = "clock" if net.getSigType() == "CLOCK" else "signal"
        upper = any(number != first_metal for number in layers)
        at_risk[(kind, "above M1" if upper else "M1 only")] += 1
        if kind == "clock" and not upper:
            kept_clock += 1
            continue
        taken.append(net.getName())

    print(f"eco_access: {pins} pins with a preferred access point on nets with wires, "
          f"{without_access} without one")
    for (kind, where), count in sorted(at_risk.items()):
        print(f"eco_access: {kind} nets at risk, {where}: {count}")
    print(f"eco_access: nets whose wires are removed: {len(taken)}; "
          f"clock nets at risk on M1 only that keep their wires: {kept_clock}")
    partial = sys.argv[2] + ".part"
    with open(partial, "w") as stream:
        for name in taken:
            stream.write(name + "\n")
    os.replace(partial, sys.argv[2])


main()
