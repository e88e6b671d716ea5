import argparse
import fnmatch
import os
import sys

import odb

parser = argparse.ArgumentParser(
    description="every port of the top meets buffers, inverters or partition pins alone")
parser.add_argument("odb", help="the top's database")
parser.add_argument("--clocks", nargs="*", default=[], help="clock ports, by pattern, which meet their muxes")
parser.add_argument("--report", required=True)
args = parser.parse_args(sys.argv[1:])

if not os.path.exists(args.odb):
    sys.exit(f"check-port-buffers: no {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB"))


def served(iterm):
    inst = iterm.getInst()
    return inst.getMaster().isBlock() or is_buffer(inst)


# A link port meets its partition's pin, which the partition buffers inside
# and its own sign-off judges. Every input reaches only such pins, buffers and
# inverters, and every output is driven by one of them.
counts = {"buffered": 0, "partition": 0, "clock": 0, "unread": 0}
faults = []
for bterm in block.getBTerms():
    name = bterm.getName()
    net = bterm.getNet()
    if net is None or net.isSpecial():
        continue
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.clocks):
        counts["clock"] += 1
        continue
    iterms = list(net.getITerms())
    if not iterms:
        if bterm.getIoType() == "INPUT":
            counts["unread"] += 1
        else:
            faults.append(f"{name}: driven by no cell")
        continue
    if bterm.getIoType() == "OUTPUT":
        drivers = [iterm for iterm in iterms if iterm.isOutputSignal()]
        good = len(drivers) == 1 and served(drivers[0])
        on_partition = good and drivers[0].getInst().getMaster().isBlock()
    else:
        good = all(served(iterm) for iterm in iterms)
        on_partition = good and any(iterm.getInst().getMaster().isBlock() for iterm in iterms)
    if on_partition:
        counts["partition"] += 1
        continue
    if good:
        counts["buffered"] += 1
    else:
        cells = sorted({iterm.getInst().getMaster().getName() for iterm in iterms})
        faults.append(f"{name}: meets {', '.join(cells[:4])}")

lines = [f"check-port-buffers: {args.odb}",
         f"buffered at the top: {counts['buffered']}",
         f"on partition pins: {counts['partition']}",
         f"clock ports left out: {counts['clock']}",
         f"inputs that no cell reads: {counts['unread']}",
         f"faults: {len(faults)}"]
lines += [f"  {fault}" for fault in faults[:50]]
if len(faults) > 50:
    lines.append(f"  and {len(faults) - 50} more")
lines.append("check-port-buffers: " + ("FAIL" if faults else "PASS"))
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.stdout.flush()

# openroad -python turns SystemExit(0) into a failure, so leave through os._exit
os._exit(1 if faults else 0)
