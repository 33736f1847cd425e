import argparse
import sys

import odb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


class Parts:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def on_segment(point, segment):
    (x, y), (x1, y1), (x2, y2) = point, segment[1], segment[2]
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def in_box(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def wire_shapes(net):
    """Segments (layer, start, end) and vias (lower, upper, point) of a net's wiring."""
    segments, vias = [], []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            layer = decoder.getLayer().getName()
            if last is not None and last[0] == layer:
                segments.append((layer, last[1], point))
            last = (layer, point)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            lower = via.getBottomLayer().getName()
            upper = via.getTopLayer().getName()
            vias.append((lower, upper, last[1]))
            last = (upper, last[1])
        elif op == odb.dbWireDecoder.JUNCTION:
            raise ValueError(f"{net.getName()}: wiring with junctions is not read here")
    return segments, vias


def pin_boxes(iterm):
    boxes = []
    for layer, rect in iterm.getGeometries():
        boxes.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return boxes


def gate_area(iterm):
    model = iterm.getMTerm().getDefaultAntennaModel()
    if not iterm.isInputSignal() or model is None:
        return 0.0
    return sum(area for area, _ in model.getGateArea())


def unprotected_area(net, target, widths):
    """Metal area over gate area that the target pin sees at each level before a diode or driver joins it."""
    segments, vias = wire_shapes(net)
    terms = [(iterm, pin_boxes(iterm)) for iterm in net.getITerms()]
    areas = {}
    for level, metal in enumerate(METALS):
        allowed = set(METALS[:level + 1])
        shapes = [("segment", s) for s in segments if s[0] in allowed] + \
                 [("via", v) for v in vias if v[1] in allowed]
        count = len(shapes) + len(terms)
        parts = Parts(count)
        for i, (kind, shape) in enumerate(shapes):
            for j in range(i + 1, len(shapes)):
                other_kind, other = shapes[j]
                if kind == "segment" and other_kind == "segment":
                    if shape[0] == other[0] and (on_segment(shape[1], other) or on_segment(shape[2], other) or
                                                 on_segment(other[1], shape) or on_segment(other[2], shape)):
                        parts.join(i, j)
                elif kind == "segment" or other_kind == "segment":
                    segment, via = (shape, other) if kind == "segment" else (other, shape)
                    if segment[0] in via[:2] and on_segment(via[2], segment):
                        parts.join(i, j)
                elif shape[2] == other[2] and set(shape[:2]) & set(other[:2]):
                    parts.join(i, j)
        for k, (iterm, boxes) in enumerate(terms):
            node = len(shapes) + k
            for i, (kind, shape) in enumerate(shapes):
                layers = [shape[0]] if kind == "segment" else list(shape[:2])
                points = [shape[1], shape[2]] if kind == "segment" else [shape[2]]
                if any(layer in layers and any(in_box(point, box) for point in points) for layer, box in boxes):
                    parts.join(node, i)
        root = parts.find(len(shapes) + [iterm for iterm, _ in terms].index(target))
        protected = False
        gates = 0.0
        for k, (iterm, _) in enumerate(terms):
            if parts.find(len(shapes) + k) != root:
                continue
            gates += gate_area(iterm)
            master = iterm.getInst().getMaster()
            if master.getType() == "CORE_ANTENNACELL" or (iterm.isOutputSignal() and not master.isBlock()):
                protected = True
        if protected:
            areas[metal] = 0.0
            continue
        area = 0.0
        for i, (kind, shape) in enumerate(shapes):
            if kind == "segment" and shape[0] == metal and parts.find(i) == root:
                length = abs(shape[1][0] - shape[2][0]) + abs(shape[1][1] - shape[2][1])
                area += length * widths[metal]
        if gates <= 0:
            raise ValueError(f"{net.getName()}: no gate area for {target.getMTerm().getName()} in the LEF")
        areas[metal] = area / gates
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, default=100.0,
                        help="ratio of metal before a diode or driver to gate area that fails a pin")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()
    widths = {metal: tech.findLayer(metal).getWidth() / dbu / dbu for metal in METALS}

    pins = 0
    failed = 0
    worst = (0.0, "")
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            if net.getWire() is None:
                print(f"FAIL  {inst.getName()}/{iterm.getMTerm().getName()}: net {net.getName()} has no wiring")
                failed += 1
                continue
            pins += 1
            areas = unprotected_area(net, iterm, widths)
            total = sum(areas.values())
            name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if total > worst[0]:
                worst = (total, name)
            if total > args.limit:
                failed += 1
                layers = ", ".join(f"{metal} {area:.1f}" for metal, area in areas.items() if area > 0)
                print(f"FAIL  {name} on {net.getName()}: ratio {total:.1f} of metal before a diode or driver joins ({layers})")
    print(f"info  {pins} SRAM input pins read, worst ratio {worst[0]:.1f} at {worst[1]}")
    if failed or pins == 0:
        print(f"SRAM PIN JOIN FAIL  {failed} pins over a ratio of {args.limit}")
        return 1
    print(f"SRAM PIN JOIN PASS  every SRAM input meets a diode or driver within a ratio of {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
