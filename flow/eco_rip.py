# Takes up the wires that stand in the way of the ECO's incremental route.
#
# The router keeps a net's wire when the net has no guides, and it cannot
# move such a wire. A new or resized cell's pins can lie under a kept Metal2
# or Metal3 wire, and the router then shorts its pin access into it (E3's
# first pass: 272 of 282 violations were Metal2 shorts of that kind). Kept
# wires next to a routing violation box in the same way the nets of a later
# pass. A global route of a routed netlist is no way out: it routes only the
# nets without wires, against the capacity that the kept wires leave, and it
# either sends them far round (E3, E5) or through full gcells (E4).
#
# So the nets whose wires touch the area are taken up here, and each gets back
# the guides that it had before the ECO's route began (the global route stage's
# guides, or the ECO's incremental route for a net that the ECO changed), which
# it was routed in before. The router then routes them with the new nets.
#
# Modes, from the environment:
#   ECO_RIP_MODE=cells       the areas are the cells that the ECO added, sized
#                            or moved (found by comparing ECO_RIP_BEFORE with
#                            ECO_RIP_IN), on the layers of ECO_RIP_CELL_LAYERS
#                            (default Metal1 to Metal3, with their vias;
#                            "none" takes no wire up, so that only the nets
#                            without wires are routed and a later pass takes
#                            up what their route runs into)
#   ECO_RIP_MODE=violations  the areas are the boxes of the router's report
#                            ECO_RIP_REPORT, on the layer of each; the nets
#                            that the report names are taken up too
# ECO_RIP_IN is read, ECO_RIP_GUIDES gives the guides, ECO_RIP_OUT is written,
# ECO_RIP_MARGIN (um) widens each area, and ECO_RIP_LIST gets the net names.
import os
import re
import sys

import odb

BUCKET_UM = 20.0


def fail(message):
    print(f"ECO rip: {message}", flush=True)
    sys.exit(1)


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    return db, chip.getBlock()


def is_fill(master):
    return master.isFiller() or master.getName().startswith("sg13g2_decap")


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("\\[", "[").replace("\\]", "]"))
    if net is None:
        net = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    return net


class Areas:
    """Boxes, each with the layers it applies to, in buckets for lookup."""

    def __init__(self, dbu):
        self.size = int(BUCKET_UM * dbu)
        self.boxes = []
        self.buckets = {}

    def add(self, box, layers):
        index = len(self.boxes)
        self.boxes.append((box, layers))
        for bx in range(box[0] // self.size, box[2] // self.size + 1):
            for by in range(box[1] // self.size, box[3] // self.size + 1):
                self.buckets.setdefault((bx, by), []).append(index)

    def hit(self, box, layers):
        seen = set()
        for bx in range(box[0] // self.size, box[2] // self.size + 1):
            for by in range(box[1] // self.size, box[3] // self.size + 1):
                for index in self.buckets.get((bx, by), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    area, area_layers = self.boxes[index]
                    if not (layers & area_layers):
                        continue
                    if box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]:
                        return True
        return False


def shape_layers(shape):
    if shape.isVia():
        via = shape.getTechVia()
        if via is None:
            via_obj = shape.getVia()
            if via_obj is None:
                return set()
            return {via_obj.getBottomLayer().getName(), via_obj.getTopLayer().getName()}
        return {via.getBottomLayer().getName(), via.getTopLayer().getName()}
    layer = shape.getTechLayer()
    return {layer.getName()} if layer is not None else set()


def nets_in(block, areas):
    found = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        itr.begin(wire)
        hit = False
        while not hit and itr.getNextPath(path):
            while itr.getNextShape(path_shape):
                shape = path_shape.shape
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if areas.hit(box, shape_layers(shape)):
                    hit = True
                    break
        if hit:
            found.append(net)
    return found


def main():
    mode = os.environ["ECO_RIP_MODE"]
    db, block = read(os.environ["ECO_RIP_IN"])
    dbu = block.getDbUnitsPerMicron()
    margin = int(float(os.environ["ECO_RIP_MARGIN"]) * dbu)
    areas = Areas(dbu)
    named = []

    if mode == "cells":
        _, before = read(os.environ["ECO_RIP_BEFORE"])
        layers = os.environ.get("ECO_RIP_CELL_LAYERS", "Metal1 Metal2 Metal3")
        layers = set() if layers == "none" else set(layers.split())
        if not layers and os.environ.get("ECO_RIP_CELL_LAYERS") != "none":
            fail("ECO_RIP_CELL_LAYERS is empty; give layers or none")
        for name in layers:
            if db.getTech().findLayer(name) is None:
                fail(f"ECO_RIP_CELL_LAYERS names {name}, which is no layer of the kit")
        changed = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if is_fill(master):
                continue
            old = before.findInst(inst.getName())
            x, y = inst.getLocation()
            if old is not None and old.getMaster().getName() == master.getName() and tuple(old.getLocation()) == (x, y):
                continue
            box = inst.getBBox()
            areas.add((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin), layers)
            changed += 1
        print(f"ECO rip: {changed} cells added, sized or moved", flush=True)
        if changed == 0:
            fail("no changed cell found; the ECO database matches the routed one")
    elif mode == "violations":
        text = open(os.environ["ECO_RIP_REPORT"]).read()
        entries = re.findall(r"violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
        if text.count("violation type:") != len(entries):
            fail(f"{text.count('violation type:')} violations in the report but {len(entries)} parsed")
        if not entries:
            fail("no violation in the report")
        for sources, x0, y0, x1, y1, layer in entries:
            box = [int(round(float(v) * dbu)) for v in (x0, y0, x1, y1)]
            areas.add((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), {layer})
            for name in re.findall(r"net:(\S+)", sources):
                net = find_net(block, name)
                if net is None:
                    fail(f"net {name} of a routing violation not found")
                if not net.isSpecial() and net.getName() not in [n.getName() for n in named]:
                    named.append(net)
        print(f"ECO rip: {len(entries)} violation boxes, {len(named)} signal nets named", flush=True)
    else:
        fail(f"unknown mode {mode}")

    nets = list(named)
    taken = {net.getName() for net in nets}
    for net in nets_in(block, areas):
        if net.getName() not in taken:
            taken.add(net.getName())
            nets.append(net)

    _, source = read(os.environ["ECO_RIP_GUIDES"])
    for net in nets:
        old = find_net(source, net.getName())
        guides = list(old.getGuides()) if old is not None else []
        if not guides:
            fail(f"net {net.getName()} has no guides in {os.environ['ECO_RIP_GUIDES']}")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        for guide in guides:
            layer = db.getTech().findLayer(guide.getLayer().getName())
            via_layer = guide.getViaLayer()
            if via_layer is not None:
                via_layer = db.getTech().findLayer(via_layer.getName())
            odb.dbGuide.create(net, layer, via_layer, guide.getBox(), guide.isCongested())

    with open(os.environ["ECO_RIP_LIST"], "w") as listing:
        for net in nets:
            listing.write(net.getName() + "\n")
    print(f"ECO rip: {len(nets)} nets taken up with their guides ({len(named)} named, {len(nets) - len(named)} by area)", flush=True)
    odb.write_db(db, os.environ["ECO_RIP_OUT"])


main()
