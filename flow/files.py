#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="print the synthesis file list of one level")
parser.add_argument("design", help="design.json or designs/NAME.json")
parser.add_argument("--root", default=".", help="project root; paths are printed absolute")
parser.add_argument("--exclude", action="append", default=[],
                    help="path prefix left out")
parser.add_argument("--include-dirs", action="store_true", help="print the include folders instead")
args = parser.parse_args()

root = Path(args.root).resolve()
design = json.loads((root / args.design).read_text())

if args.include_dirs:
    names = design.get("inc") or []
else:
    names = [name for name in design["files"] if not any(name.startswith(prefix) for prefix in args.exclude)]

missing = [name for name in names if not (root / name).exists()]
if missing:
    sys.exit(f"{args.design}: missing {' '.join(missing)}")

print(" ".join(str(root / name) for name in names))
