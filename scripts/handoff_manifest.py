#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="write the manifest of a hand-off folder and check that it is complete")
parser.add_argument("folder", type=Path)
parser.add_argument("--database", action="append", default=[], metavar="LEVEL=PATH",
                    help="the routed database that the level's files come from")
args = parser.parse_args()

levels = ["link_port", "permuter"]
corners = {"slow": "SS", "typ": "TT", "fast": "FF"}
sram_views = {"link_port": "fakeregfile_128x64",
              "permuter": "fakeregfile_64x64, and fakeregfile_128x64 inside link_port"}
ports = 8


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


# level, kind, corner, mode and note of each file, from its name
def describe(level, name):
    if name == f"{level}.gds":
        note = "fakeregfile cells are empty, since the kit has no layout for them"
        if level == "permuter":
            note = "holds the partitions' layout; " + note
        return "layout", "", "", note
    if name == f"{level}.lef":
        return "abstract", "", "", ""
    if match := re.fullmatch(rf"{level}_(slow|typ|fast)\.lib", name):
        return ("timing view", corners[match[1]], "func and shift, test pins free",
                f"estimate: rests on the typical-only SRAM views ({sram_views[level]})")
    if name == f"{level}.v":
        return "netlist", "", "", "without taps, fill and decaps"
    if name == f"{level}.spef":
        return ("parasitics", "one RC corner", "",
                "the platform's rules (rcx_patterns.rules) hold one RC corner, read at SS, TT and FF alike")
    if match := re.fullmatch(rf"{level}\.(common|func|shift|views)\.sdc", name):
        mode = {"common": "func and shift", "func": "func", "shift": "shift",
                "views": "views (both modes, no drivers or derates)"}[match[1]]
        text = (args.folder / level / name).read_text()
        sourced = re.findall(r"^source (\S+)", text, re.MULTILINE)
        note = f"reads {', '.join(sourced)}" if sourced else ""
        return "constraints", "", mode, note
    if match := re.fullmatch(r"lanes/(slow|typ|fast)/(port(\d)_(tx|rx)\.csv|summary\.csv|source\.txt)", name):
        if match[4]:
            kind = f"lane table, {match[4].upper()}"
        else:
            kind = {"summary.csv": "lane summary", "source.txt": "lane tables' source"}[match[2]]
        return kind, corners[match[1]], "func", ""
    return None


# files present, each described
present = []
unknown = []
for level in levels:
    root = args.folder / level
    for path in sorted(root.rglob("*")):
        if path.is_dir():
            continue
        name = path.relative_to(root).as_posix()
        description = describe(level, name)
        if description is None:
            unknown.append(f"{level}/{name}")
            continue
        present.append((f"{level}/{name}", level, *description, path))

# files expected, in the manifest's order
expected = []
for level in levels:
    expected += [f"{level}/{level}.gds", f"{level}/{level}.lef"]
    expected += [f"{level}/{level}_{corner}.lib" for corner in corners]
    expected += [f"{level}/{level}.v", f"{level}/{level}.spef"]
    expected += [f"{level}/{level}.{mode}.sdc" for mode in ("common", "func", "shift", "views")]
for corner in corners:
    folder = f"permuter/lanes/{corner}"
    expected += [f"{folder}/summary.csv", f"{folder}/source.txt"]
    expected += [f"{folder}/port{port}_{side}.csv" for port in range(ports) for side in ("tx", "rx")]
found = {entry[0]: entry for entry in present}
missing = [name for name in expected if name not in found]

# a lane summary holds every port in both directions
for corner in corners:
    summary = args.folder / "permuter" / "lanes" / corner / "summary.csv"
    if summary.exists():
        rows = summary.read_text().splitlines()[1:]
        if len(rows) != 2 * ports:
            missing.append(f"{summary}: {len(rows)} rows, expected {2 * ports}")

if unknown or missing:
    for name in unknown:
        print(f"handoff: unexpected file {name}")
    for name in missing:
        print(f"handoff: missing {name}")
    sys.exit(1)

# header: commit, tree state and databases
commit = git("rev-parse", "HEAD")
changes = git("status", "--porcelain").splitlines()
state = f"working tree dirty, {len(changes)} paths differ from the commit" if changes else "working tree clean"
lines = [
    "Hand-off of permuter and its partition link_port",
    "",
    f"commit     {commit} ({state})",
    f"written    {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
]
for entry in args.database:
    level, path = entry.split("=", 1)
    lines.append(f"database   {level:10} {Path(path).resolve()}  sha256 {sha256(path)}")
lines.append("")

# file table
header = ("file", "level", "kind", "corner", "mode", "bytes", "sha256", "note")
rows = [header]
for name in expected:
    name, level, kind, corner, mode, note, path = found[name]
    rows.append((name, level, kind, corner or "-", mode or "-", str(path.stat().st_size), sha256(path), note))
widths = [max(len(row[column]) for row in rows) for column in range(len(header) - 1)]
for row in rows:
    cells = [cell.ljust(width) if column != 5 else cell.rjust(width)
             for column, (cell, width) in enumerate(zip(row, widths))]
    lines.append("  ".join(cells + [row[-1]]).rstrip())
lines.append("")

# what the flow cannot write
lines.append("not written")
for level in levels:
    lines.append(f"  {level} SPEF of SS, TT and FF apart: the platform's extraction rules hold one corner, "
                 f"so {level}/{level}.spef serves all three")
lines.append("")

(args.folder / "manifest.txt").write_text("\n".join(lines))
print(f"handoff: {len(expected)} files listed")
