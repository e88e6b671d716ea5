#!/usr/bin/env python3
import argparse
import hashlib
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="rewrite a stage's input checksums only when they change")
parser.add_argument("stamp")
parser.add_argument("files", nargs="*")
parser.add_argument("--design", action="append", default=[], help="also every file that this JSON lists")
parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that the stage depends on")
args = parser.parse_intermixed_args()

names = list(args.files)
lines = []
for design in args.design:
    listing = json.loads(Path(design).read_text())
    names += listing["files"]
    # the bench's entries build nothing, so a new run list leaves the stages alone
    listing.pop("bench", None)
    digest = hashlib.sha256(json.dumps(listing, sort_keys=True).encode()).hexdigest()
    lines.append(f"{digest}  {design} without bench")

for name in sorted(set(names)):
    path = Path(name)
    digest = hashlib.sha256(path.read_bytes()).hexdigest() if path.is_file() else "missing"
    lines.append(f"{digest}  {name}")
lines += sorted(args.setting)
text = "\n".join(lines) + "\n"

stamp = Path(args.stamp)
if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
