import argparse
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser(description="micro-bump feed points of the top's grid, as [power] sources for signoff")
parser.add_argument("odb", help="database with the top's power grid")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in um")
parser.add_argument("--origin", type=float, nargs=2, default=[28.5, 8.0], help="first bump of the first rail in um")
parser.add_argument("--first", choices=["VDD", "VSS"], default="VDD", help="rail whose bumps start at the origin")
parser.add_argument("--offset", type=float, default=25.0, help="the other rail's offset, both ways, in um")
parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um, kept wholly inside the die")
parser.add_argument("--step", type=float, default=1.6, help="spacing of the feed points along a strap in um")
parser.add_argument("--layer", default="M9")
parser.add_argument("--toml", required=True, help="sign-off configuration whose [power] sources are written afresh")
args = parser.parse_args(sys.argv[1:])

pitch = args.pitch
origin_x, origin_y = args.origin
offset = args.offset

if not Path(args.odb).exists():
    sys.exit(f"bumps: no {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / scale
height = die.yMax() / scale

# a pad feeds its own rail's straps wherever they run under it
half = args.pad / 2
lines = []
second = "VDD" if args.first == "VSS" else "VSS"
for net, shift in ((args.first, 0.0), (second, offset)):
    supply = block.findNet(net)
    if supply is None:
        sys.exit(f"bumps: no {net} net in {args.odb}")
    straps = []
    for swire in supply.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer().getName() == args.layer:
                straps.append((sbox.xMin() / scale, sbox.xMax() / scale))
    if not straps:
        sys.exit(f"bumps: {net} has no {args.layer} straps")
    points = []
    bumps = 0
    y = origin_y + shift
    while y + half <= height:
        x = origin_x + shift
        while x + half <= width:
            if x - half >= 0 and y - half >= 0:
                bumps += 1
                fed = 0
                for left, right in sorted(set(straps)):
                    if left >= x - half and right <= x + half:
                        centre = (left + right) / 2
                        along = y - half + args.step / 2
                        while along <= y + half - args.step / 2 + 1e-6:
                            points.append(f'["{args.layer}", {centre:.2f}, {along:.2f}]')
                            along += args.step
                        fed += 1
                if not fed:
                    sys.exit(f"bumps: the {net} bump at {x:.1f} {y:.1f} covers no {args.layer} strap of its rail")
            x += pitch
        y += pitch
    lines.append(f"# {net}: {bumps} bumps, {len(points)} feed points")
    lines.append(f"sources.{net} = [")
    for k in range(0, len(points), 4):
        lines.append("  " + ", ".join(points[k:k + 4]) + ",")
    lines.append("]")
    print(f"bumps: {net} {bumps} bumps, {len(points)} feed points")

# the generated lines run from the first rail's comment to the last rail's closing bracket
config = Path(args.toml).read_text().split("\n")
first = next((k for k, line in enumerate(config) if line.startswith(("# VDD:", "# VSS:"))), None)
if first is None:
    sys.exit(f"bumps: no generated sources in {args.toml}")
last = first
for k in range(first, len(config)):
    if config[k] == "]":
        last = k
    elif config[k].startswith("[") and not config[k].startswith("[power]"):
        break
Path(args.toml).write_text("\n".join(config[:first] + lines + config[last + 1:]))
