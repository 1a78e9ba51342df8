# Signal layers of the final layout
#
# Signal and clock nets route on Metal1 to Metal5. A chip port's pin is its bond pad, which the kit draws on
# TopMetal2, so a port pin above Metal5 passes only where it lies on a bond pad of its own net.

import os
import sys

import odb
from openroad import Design, Tech

TOP_LAYER = "Metal5"
BOND_PAD = "bondpad_70x70"

path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ.get("BUILD", "build/pdet"), "6_final.odb")
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
top_level = tech.getDB().getTech().findLayer(TOP_LAYER).getRoutingLevel()


def above(layer):
    return layer is not None and layer.getRoutingLevel() > top_level


# Walk every signal and clock net's wires, vias and special wires
faults = []
nets = 0
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    nets += 1
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif opcode == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                            odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            else:
                continue
            if above(layer):
                faults.append(f"{net.getName()} has a wire or via on {layer.getName()}")
                break
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else box.getTechVia().getTopLayer()
            if above(layer):
                faults.append(f"{net.getName()} has a special wire on {layer.getName()}")
                break

    # Allow a port pin above the top layer only on a bond pad of the same net
    pads = [iterm.getInst().getBBox() for iterm in net.getITerms()
            if iterm.getInst().getMaster().getName() == BOND_PAD]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if not above(box.getTechLayer()):
                    continue
                if not any(pad.xMin() <= box.xMin() and box.xMax() <= pad.xMax() and
                           pad.yMin() <= box.yMin() and box.yMax() <= pad.yMax() for pad in pads):
                    faults.append(f"port {bterm.getName()} has a pin on {box.getTechLayer().getName()} "
                                  f"off its bond pad")

print(f"top_layer: {path}, {nets} signal and clock nets, top layer {TOP_LAYER}")
if nets == 0:
    print("top_layer: FAIL, no signal nets")
    sys.exit(1)
for fault in faults[:20]:
    print(f"top_layer: {fault}")
if faults:
    print(f"top_layer: FAIL, {len(faults)} nets or ports above {TOP_LAYER}")
    sys.exit(1)
print("top_layer: PASS")
