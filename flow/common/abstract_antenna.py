# ------------------------------------------------------------------
# abstract_antenna.py    Antenna areas in a block's LEF
# ------------------------------------------------------------------

# OpenROAD's abstract gives a pin no antenna areas, so a router outside
# counts none of the gates, diodes or wires behind it. Each signal pin gets
# the partial metal area of its net inside the block, the gate area of the
# cells that the net drives and the diffusion area of its drivers and
# diodes. A diffusion area counts only from the highest layer that the net
# uses inside, because a diode behind a jumper protects no lower layer.
# With --input-diodes, an input pin without a diode fails.
#
# Usage: openroad -python abstract_antenna.py DATABASE LEF_IN LEF_OUT [--input-diodes]

import re
import sys

import odb


def entries(pairs):
    return sum(area for area, _ in pairs)


def wire_areas(net):
    """Metal area of the net's routed wires inside, by layer, in um2."""
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer()
            areas[layer] = areas.get(layer, 0) + box.getDX() * box.getDY()
    return areas


def pin_lines(bterm, dbu):
    net = bterm.getNet()
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if iterm.isInputSignal():
            model = mterm.getDefaultAntennaModel()
            if model is not None:
                gate += entries(model.getGateArea())
        diffusion += entries(mterm.getDiffArea())

    areas = wire_areas(net)
    lines = []
    for layer in sorted(areas, key=lambda layer: layer.getRoutingLevel()):
        lines.append(f"    ANTENNAPARTIALMETALAREA {areas[layer] / dbu / dbu:.4f} LAYER {layer.getName()} ;")
    if diffusion > 0:
        top = max(areas, key=lambda layer: layer.getRoutingLevel()).getName() if areas else None
        layer_clause = f" LAYER {top}" if top else ""
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f}{layer_clause} ;")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
    return lines, gate, diffusion


def main():
    database, lef_in, lef_out = sys.argv[1:4]
    input_diodes = "--input-diodes" in sys.argv[4:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    added = {}
    unprotected = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        lines, gate, diffusion = pin_lines(bterm, dbu)
        added[bterm.getName()] = lines
        if bterm.getIoType() == "INPUT" and diffusion == 0:
            unprotected.append(bterm.getName())

    text = open(lef_in).read()
    done = set()

    def insert(match):
        name = match.group(1)
        if name not in added:
            return match.group(0)
        done.add(name)
        return match.group(0) + "\n" + "\n".join(added[name])

    text = re.sub(r'^  PIN (\S+)\n(?:    (?:DIRECTION|USE|SHAPE) [^\n]*\n)*?    USE SIGNAL ;', insert, text,
                  flags=re.MULTILINE)
    missing = sorted(set(added) - done)
    if missing:
        sys.exit(f"abstract_antenna.py: no PIN block for {len(missing)} pins, first {missing[0]}")
    if input_diodes and unprotected:
        sys.exit(f"abstract_antenna.py: {len(unprotected)} input pins without a diode, first {unprotected[0]}")
    open(lef_out, "w").write(text)
    print(f"abstract_antenna.py: antenna areas on {len(done)} pins")


main()
