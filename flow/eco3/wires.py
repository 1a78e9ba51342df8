# Wiring of the metal change
import argparse
import sys

import odb
import openroad

D = odb.dbWireDecoder
STARTS = (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE)
WIRE_RECT = 14


def fail(message):
    print(f"eco3_wires: FAIL, {message}")
    sys.exit(1)


def decode(wire):
    """Every operation of a wire, with each patch's offsets read from the wire's data, which the decoder's own
    getRect cannot return to Python"""
    rects = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == WIRE_RECT]
    tech = wire.getBlock().getDb().getTech()
    ops = []
    layer = None
    last = None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        code = decoder.next()
        if code == D.END_DECODE:
            if rects:
                fail(f"{wire.getNet().getName()} has {len(rects)} patches that the decoder did not reach")
            return ops
        op = {"code": code, "id": decoder.getJunctionId()}
        if code in STARTS:
            layer = decoder.getLayer().getName()
            op["layer"] = layer
            op["type"] = decoder.getWireType()
            if code != D.PATH:
                op["junction"] = decoder.getJunctionValue()
        elif code == D.POINT:
            op["point"] = tuple(decoder.getPoint())
            last = op["point"][:2]
        elif code == D.POINT_EXT:
            op["point"] = tuple(decoder.getPoint_ext())
            last = op["point"][:2]
        elif code in (D.TECH_VIA, D.VIA):
            via = decoder.getTechVia() if code == D.TECH_VIA else decoder.getVia()
            op["via" if code == D.TECH_VIA else "block_via"] = via.getName()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
        elif code == D.RECT:
            if not rects:
                fail(f"{wire.getNet().getName()} has more patches than its data holds")
            index = rects.pop(0)
            delta = tuple(wire.getData(index + offset) for offset in range(4))
            op["delta"] = delta
            op["rect_box"] = (layer, last[0] + delta[0], last[1] + delta[1], last[0] + delta[2], last[1] + delta[3])
        elif code == D.ITERM:
            iterm = decoder.getITerm()
            op["iterm"] = (iterm.getInst().getName(), iterm.getMTerm().getName())
        elif code == D.BTERM:
            op["bterm"] = decoder.getBTerm().getName()
        elif code == D.RULE:
            fail(f"{wire.getNet().getName()} has a non-default rule, which the copy does not carry")
        ops.append(op)


def paths_of(ops):
    paths = []
    for op in ops:
        if op["code"] in STARTS:
            paths.append([])
        if not paths:
            fail("a wire does not begin with a path")
        paths[-1].append(op)
    return paths


def encode(net, ops):
    block = net.getBlock()
    tech = block.getDb().getTech()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    for op in ops:
        code = op["code"]
        if code in STARTS:
            layer = tech.findLayer(op["layer"])
            if code == D.PATH:
                encoder.newPath(layer, op["type"])
            elif code == D.JUNCTION:
                encoder.newPath(ids[op["junction"]], op["type"])
            elif code == D.SHORT:
                encoder.newPathShort(ids[op["junction"]], layer, op["type"])
            else:
                encoder.newPathVirtualWire(ids[op["junction"]], layer, op["type"])
        elif code in (D.POINT, D.POINT_EXT):
            ids[op["id"]] = encoder.addPoint(*op["point"])
        elif code == D.TECH_VIA:
            ids[op["id"]] = encoder.addTechVia(tech.findVia(op["via"]))
        elif code == D.VIA:
            via = block.findVia(op["block_via"])
            if via is None:
                fail(f"via {op['block_via']} of {net.getName()} is not in the design")
            ids[op["id"]] = encoder.addVia(via)
        elif code == D.RECT:
            encoder.addRect(*op["delta"])
        elif code == D.ITERM:
            inst = block.findInst(op["iterm"][0])
            iterm = inst.findITerm(op["iterm"][1]) if inst else None
            if iterm is not None and iterm.getNet() is not None and iterm.getNet().getName() == net.getName():
                encoder.addITerm(iterm)
        elif code == D.BTERM:
            bterm = block.findBTerm(op["bterm"])
            if bterm is not None and bterm.getNet() is not None and bterm.getNet().getName() == net.getName():
                encoder.addBTerm(bterm)
    encoder.end()
    return wire


def shapes_by_id(wire):
    shapes = {}
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    while walker.getNextPath(path):
        item = odb.dbWirePathShape()
        while walker.getNextShape(item):
            shape = item.shape
            boxes = []
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for part in via.getBoxes():
                    boxes.append((part.getTechLayer().getName(), x + part.xMin(), y + part.yMin(), x + part.xMax(),
                                  y + part.yMax()))
            else:
                box = shape.getBox()
                boxes.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            shapes.setdefault(item.junction_id, []).extend(boxes)
    return shapes


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def pin_boxes(iterm):
    boxes = []
    for layer, rect in iterm.getGeometries():
        boxes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return boxes


def trim(net, lost):
    """Drop the wire's dead ends once the lost pins are gone, path by path, and keep every other path as it was"""
    wire = net.getWire()
    ops = decode(wire)
    paths = paths_of(ops)
    shapes = shapes_by_id(wire)
    boxes = []
    for path in paths:
        boxes.append([box for op in path if "rect_box" not in op for box in shapes.get(op["id"], [])] +
                     [op["rect_box"] for op in path if "rect_box" in op])
    if any(op["code"] != D.PATH for path in paths for op in path[:1]):
        fail(f"{net.getName()} has branch paths, which the trim does not follow")
    terminals = [box for iterm in net.getITerms() for box in pin_boxes(iterm)]
    if net.getBTerms():
        return None

    # Cut the paths on the lost pins, then drop dead ends until none is left
    lost_boxes = [pin for iterm in lost for pin in pin_boxes(iterm)]
    kept = {index for index in range(len(paths)) if not any(touch(box, pin) for box in boxes[index] for pin in lost_boxes)}
    while True:
        dropped = set()
        for index in kept:
            at_pin = any(touch(box, pin) for box in boxes[index] for pin in terminals)
            neighbours = sum(1 for other in kept if other != index and
                             any(touch(a, b) for a in boxes[index] for b in boxes[other]))
            if not at_pin and neighbours <= 1:
                dropped.add(index)
        if not dropped:
            break
        kept -= dropped

    # Every remaining pin must still be reached
    nodes = [("path", index) for index in kept] + [("pin", number) for number in range(len(terminals))]
    def shapes_of(node):
        return boxes[node[1]] if node[0] == "path" else [terminals[node[1]]]
    reached = {nodes[0]} if nodes else set()
    frontier = list(reached)
    while frontier:
        node = frontier.pop()
        for other in nodes:
            if other not in reached and any(touch(a, b) for a in shapes_of(node) for b in shapes_of(other)):
                reached.add(other)
                frontier.append(other)
    pins_reached = {node[1] for node in reached if node[0] == "pin"}
    terminal_owner = []
    for iterm in net.getITerms():
        terminal_owner += [iterm] * len(pin_boxes(iterm))
    unreached = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                 for number, iterm in enumerate(terminal_owner) if number not in pins_reached}
    if kept and unreached:
        print(f"eco3_wires: {net.getName()} cannot be trimmed, {', '.join(sorted(unreached))} would be cut off")
        return None
    removed = [box for index in set(range(len(paths))) - kept for box in boxes[index]]
    odb.dbWire.destroy(wire)
    encode(net, [op for index in sorted(kept) for op in paths[index]])
    layers = sorted({box[0] for box in removed})
    print(f"eco3_wires: {net.getName()} trimmed, {len(paths) - len(kept)} of {len(paths)} paths dropped on "
          f"{', '.join(layers) if layers else 'no layer'}")
    return removed


def read_changes(path):
    changes = {}
    with open(path) as stream:
        for line in stream:
            if line.strip():
                name, what = line.rstrip("\n").split("\t")
                changes[name] = [item.split(" ", 1) for item in what.split(", ")]
    return changes


def unroute(args):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    changes = read_changes(args.changed)
    allowed = set(args.layers.split(","))
    routed = []
    trimmed = 0
    for name, items in changes.items():
        net = block.findNet(name)
        if net is None:
            fail(f"changed net {name} is not in {args.db}")
        gains = [pin for verb, pin in items if verb == "gains"]
        lost = []
        for verb, pin in items:
            if verb == "loses":
                inst_name, term = pin.rsplit("/", 1)
                lost.append(block.findInst(inst_name).findITerm(term))
        # Trim a net whose wire reaches the held layers, and route the others again, since their old wiring runs
        # over the pins that moved
        if net.getWire() is not None and not gains:
            layers = {op["layer"] for op in decode(net.getWire()) if "layer" in op}
            if not layers <= allowed:
                if trim(net, lost) is None:
                    fail(f"{net.getName()} reaches {', '.join(sorted(layers - allowed))} and cannot be trimmed")
                trimmed += 1
                continue
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            print(f"eco3_wires: {name} has no load left and keeps no wire")
            continue
        routed.append(name)
    with open(args.route_list, "w") as stream:
        stream.write("".join(f"{name}\n" for name in routed))
    print(f"eco3_wires: {trimmed} nets trimmed, {len(routed)} nets to route")
    odb.write_db(block.getDb(), args.out_db)
    odb.write_def(block, args.out_def)


def hold(args):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString("source flow/setup.tcl")
    design.evalTclString("foreach lef [concat [list $tech_lef $cell_lef] $pad_lefs $sram_lefs] { read_lef $lef }")
    design.evalTclString(f"read_def {args.def_file}")
    block = design.getBlock()
    routed = {line.strip() for line in open(args.route_list) if line.strip()}
    held = 0
    boxes = 0
    for net in block.getNets():
        if net.getName() in routed or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire.create(net, "ROUTED")
            walker = odb.dbWirePathItr()
            walker.begin(wire)
            path = odb.dbWirePath()
            while walker.getNextPath(path):
                item = odb.dbWirePathShape()
                while walker.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        x, y = shape.getViaXY()
                        odb.dbSBox.create(swire, via, x, y, "NONE")
                    else:
                        box = shape.getBox()
                        odb.dbSBox.create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                          "NONE")
                    boxes += 1
            for op in decode(wire):
                if "rect_box" in op:
                    layer, x1, y1, x2, y2 = op["rect_box"]
                    odb.dbSBox.create(swire, block.getDb().getTech().findLayer(layer), min(x1, x2), min(y1, y2),
                                      max(x1, x2), max(y1, y2), "NONE")
                    boxes += 1
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    print(f"eco3_wires: {held} nets held as special wiring, {boxes} shapes; {len(routed)} nets left to route")
    design.evalTclString(f"set_thread_count {args.threads}")
    design.evalTclString(f"set_routing_layers -signal {args.bottom}-{args.top}")
    design.evalTclString(args.route)
    odb.write_db(block.getDb(), args.out_db)


def splice(args):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, args.scratch)
    scratch_block = scratch.getChip().getBlock()
    allowed = set(args.layers.split(","))
    total = 0
    for name in (line.strip() for line in open(args.route_list)):
        if not name:
            continue
        source = scratch_block.findNet(name)
        target = block.findNet(name)
        if source is None or target is None or source.getWire() is None:
            fail(f"{name} has no routed wire to copy")
        ops = decode(source.getWire())
        layers = {op["layer"] for op in ops if "layer" in op}
        for op in ops:
            if "via" in op:
                layers |= {box.getTechLayer().getName() for box in tech.getDB().getTech().findVia(op["via"]).getBoxes()}
            if "block_via" in op:
                layers |= {box.getTechLayer().getName() for box in block.findVia(op["block_via"]).getBoxes()}
        if not layers <= allowed:
            fail(f"{name} is routed on {', '.join(sorted(layers - allowed))}")
        if target.getWire() is not None:
            odb.dbWire.destroy(target.getWire())
        wire = encode(target, ops)
        if decode(wire) != ops:
            fail(f"the copy of {name} differs from its route")
        total += wire.getLength()
        print(f"eco3_wires: {name} spliced, {wire.getLength() / 1000:.1f} um on {', '.join(sorted(layers))}")
    print(f"eco3_wires: {total / 1000:.1f} um of new wire")

    # Clear the database's fill from the new wires by the spacing that the GDS fill keeps
    spacing = {name: round(float(value) * 1000) for name, value in (item.split("=") for item in args.fill_space.split(","))}
    new_boxes = {}
    for name in (line.strip() for line in open(args.route_list)):
        if name:
            wire = block.findNet(name).getWire()
            rects = [op["rect_box"] for op in decode(wire) if "rect_box" in op]
            for box in [box for boxes in shapes_by_id(wire).values() for box in boxes] + rects:
                if box[0] in spacing:
                    new_boxes.setdefault(box[0], []).append(box)
    cleared = {}
    for fill in list(block.getFills()):
        layer = fill.getTechLayer().getName()
        if layer not in new_boxes:
            continue
        rect = fill.getRect()
        space = spacing[layer]
        grown = (layer, rect.xMin() - space, rect.yMin() - space, rect.xMax() + space, rect.yMax() + space)
        if any(touch(grown, box) for box in new_boxes[layer]):
            odb.dbFill.destroy(fill)
            cleared[layer] = cleared.get(layer, 0) + 1
    for layer in sorted(spacing):
        print(f"eco3_wires: {cleared.get(layer, 0)} database fill shapes cleared from the new wires on {layer}")
    odb.write_db(block.getDb(), args.out_db)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
step = commands.add_parser("unroute")
step.add_argument("--db", required=True)
step.add_argument("--changed", required=True)
step.add_argument("--route-list", required=True)
step.add_argument("--layers", required=True)
step.add_argument("--out-db", required=True)
step.add_argument("--out-def", required=True)
step = commands.add_parser("hold")
step.add_argument("--def-file", required=True)
step.add_argument("--route-list", required=True)
step.add_argument("--bottom", default="Metal1")
step.add_argument("--top", default="Metal4")
step.add_argument("--route", required=True)
step.add_argument("--threads", default="4")
step.add_argument("--out-db", required=True)
step = commands.add_parser("splice")
step.add_argument("--db", required=True)
step.add_argument("--scratch", required=True)
step.add_argument("--route-list", required=True)
step.add_argument("--layers", required=True)
step.add_argument("--fill-space", default="Metal1=1.0,Metal2=0.5,Metal3=0.5,Metal4=0.5")
step.add_argument("--out-db", required=True)
args = parser.parse_args()
{"unroute": unroute, "hold": hold, "splice": splice}[args.command](args)
