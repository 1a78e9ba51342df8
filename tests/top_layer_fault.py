# Damaged copy of the final layout for the signal layer check
#
# One net gets a wire on TopMetal1, another a special wire there, and one port pin moves off its bond pad.

import sys

import odb
from openroad import Design, Tech

source, damaged = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
top_metal = tech.getDB().getTech().findLayer("TopMetal1")

# Pick two routed signal nets
routed = [net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is not None]
wired, special = routed[0], routed[1]

# Redraw the first net's wire on TopMetal1
odb.dbWire_destroy(wired.getWire())
wire = odb.dbWire_create(wired)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(top_metal, "ROUTED")
encoder.addPoint(500000, 500000)
encoder.addPoint(520000, 500000)
encoder.end()

# Give the second a special wire on TopMetal1
swire = odb.dbSWire_create(special, "ROUTED")
odb.dbSBox_create(swire, top_metal, 500000, 600000, 520000, 602000, "STRIPE")

# Move a port pin 200 um along its side, off its bond pad
port = next(bterm for bterm in block.getBTerms() if bterm.getName() == "adc_clk")
pin = port.getBPins()[0]
box = pin.getBoxes()[0]
layer, x1, y1, x2, y2 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(port)
odb.dbBox_create(pin, layer, x1, y1 + 200000, x2, y2 + 200000)
pin.setPlacementStatus("PLACED")

design.writeDb(damaged)
print(f"top_layer_fault: {wired.getName()} on TopMetal1, {special.getName()} special wire on TopMetal1, "
      f"adc_clk pin moved, written to {damaged}")
