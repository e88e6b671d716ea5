import argparse
import sys

import odb

parser = argparse.ArgumentParser(description="apply the swap stage's flavor changes to the database that it read")
parser.add_argument("input")
parser.add_argument("swaps")
parser.add_argument("output")
args = parser.parse_args(sys.argv[1:])

# the last line for an instance names its final master
final = {}
for line in open(args.swaps):
    fields = line.split()
    if len(fields) == 5 and fields[0] in ("setup", "hold"):
        final[fields[2]] = fields[4]

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
changed = 0
for name, master_name in sorted(final.items()):
    inst = block.findInst(name)
    master = db.findMaster(master_name)
    if inst is None or master is None:
        sys.exit(f"swap_apply: {name} or {master_name} not found in {args.input}")
    if inst.getMaster().getName() != master_name:
        inst.swapMaster(master)
        changed += 1
odb.write_db(db, args.output)
print(f"swap_apply: {changed} cells changed flavor in {args.output}")
