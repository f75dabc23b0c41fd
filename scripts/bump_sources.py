"""Supply feed points under the bumps, for the IR-drop analysis"""

# Usage: openroad -exit -no_init -python scripts/bump_sources.py DATABASE
# Prints the [power] sources lines of signoff/wrp.toml. The bumps stand on a 40 um grid over the die,
# from 20 um in, as a checkerboard of VDD and VSS. A bump is a 16 um pad centred on its rail's nearest M9
# strap, and feeds that strap at three points along the pad.

import sys

import odb

BUMP_PITCH = 40.0
PAD = 16.0
LAYER = "M9"

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_x1 = die.xMax() / dbu
die_y1 = die.yMax() / dbu

# Find each rail's M9 straps as x ranges and y spans (M9 runs north to south)
straps = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"bump_sources: no net {name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is None or layer.getName() != LAYER:
                continue
            straps.setdefault(name, []).append(
                (box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps.get(name):
        sys.exit(f"bump_sources: {name} has no {LAYER} straps")

# Place the bumps and collect the points on the straps under each pad
lines = []
for name, parity in (("VDD", 0), ("VSS", 1)):
    points = []
    row = 0
    y = BUMP_PITCH / 2
    while y < die_y1:
        column = 0
        x = BUMP_PITCH / 2
        while x < die_x1:
            if (row + column) % 2 == parity:
                # Centre the pad on the rail's nearest strap, as the bump map would
                covering = [strap for strap in straps[name] if strap[2] <= y <= strap[3]]
                if covering:
                    x0, x1, y0, y1 = min(covering, key=lambda strap: abs((strap[0] + strap[1]) / 2 - x))
                    middle = (x0 + x1) / 2
                    for step in (-PAD / 3, 0.0, PAD / 3):
                        point_y = min(max(y + step, y0), y1)
                        points.append(f'["{LAYER}", {middle:.3f}, {point_y:.3f}]')
            x += BUMP_PITCH
            column += 1
        y += BUMP_PITCH
        row += 1
    if not points:
        sys.exit(f"bump_sources: no {name} strap under any bump")
    print(f"# {name}: {len(points)} points", file=sys.stderr)
    lines.append(f"sources.{name} = [{', '.join(points)}]")

print("\n".join(lines))
