# ----------------------------------------------------------------------------
# power_sources.py    Supply entry points for the sign-off configuration
# ----------------------------------------------------------------------------

import sys

from openroad import Design, Tech

# The supplies enter at both ends of every met5 strap; 1 um inside the die
# edge lies on the strap, which runs to the boundary.
INSET = 1.0

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
west = die.xMin() / micron + INSET
east = die.xMax() / micron - INSET

print("[power]")
for name in ("VPWR", "VGND"):
    heights = sorted({(shape.yMin() + shape.yMax()) / 2 / micron
                      for wire in block.findNet(name).getSWires() for shape in wire.getWires()
                      if not shape.isVia() and shape.getTechLayer().getName() == "met5"
                      and shape.xMin() <= die.xMin() and shape.xMax() >= die.xMax()})
    if not heights:
        sys.exit(f"power_sources: {name} has no met5 strap across the die")
    points = [f'["met5", {x:.2f}, {y:.2f}]' for y in heights for x in (west, east)]
    print(f"sources.{name} = [\n  " + ",\n  ".join(points) + ",\n]")
