import argparse
import sys
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent
SUPPLY_LAYER = "TopMetal1"

# The chip feeds the block where its horizontal TopMetal2 straps cross the block's vertical
# TopMetal1 supply pins. Those crossings are printed as sign-off's power sources, one point on the
# centre line of each pin for each strap of the chip that passes over it.
parser = argparse.ArgumentParser()
parser.add_argument("--database", type=Path, default=PROJECT / "build" / "flow" / "6_final.odb")
parser.add_argument("--pitch", type=float, required=True, help="pitch of the chip's TopMetal2 straps, um")
parser.add_argument("--offset", type=float, default=None, help="first strap above the die's bottom edge, um")
args = parser.parse_args()

if not args.database.exists():
    sys.exit(f"report_power_sources: {args.database} does not exist")
db = odb.dbDatabase.create()
odb.read_db(db, str(args.database))
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
height = die.dy() / unit
offset = args.pitch / 2 if args.offset is None else args.offset

sources = {}
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        continue
    points = []
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() != SUPPLY_LAYER:
                continue
            x = (box.xMin() + box.xMax()) / 2 / unit
            bottom, top = box.yMin() / unit, box.yMax() / unit
            y = offset
            while y <= height:
                if bottom <= y <= top:
                    points.append((x, y))
                y += args.pitch
    if not points:
        sys.exit(f"report_power_sources: {bterm.getName()} has no {SUPPLY_LAYER} pin under a strap")
    sources[bterm.getName()] = sorted(points)

print("[power]")
for net, points in sorted(sources.items()):
    entries = ", ".join(f'["{SUPPLY_LAYER}", {x:.2f}, {y:.2f}]' for x, y in points)
    print(f"sources.{net} = [{entries}]")
print(f"# {', '.join(f'{net}: {len(points)} points' for net, points in sorted(sources.items()))}",
      file=sys.stderr)
