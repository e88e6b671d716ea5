#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="cells of the top's own units, from a synthesis that keeps them apart")
parser.add_argument("--commit", default="HEAD", help="the RTL, constraints and flow settings are taken from this commit")
parser.add_argument("--out", default="build/sizes")
parser.add_argument("--flat", default="build/flow/permuter/synth.v", help="the flow's flat netlist, for comparison")
parser.add_argument("--routed", help="a routed netlist of the same synthesis, whose added cells are counted by kind")
parser.add_argument("--report-only", action="store_true", help="read the netlist of an earlier run in --out")
args = parser.parse_args()

top = "permuter"
out = Path(args.out).resolve()
source = out / "src"
orfs = out / "orfs"
results = orfs / "results" / "asap7" / top / "base"
netlist = results / "1_2_yosys.v"
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    sys.exit("unit_sizes: FLOW_HOME is not set")

# sources of the commit
if not args.report_only:
    commit = subprocess.run(["git", "rev-parse", args.commit], check=True, capture_output=True, text=True).stdout.strip()
    subprocess.run(["rm", "-rf", str(source), str(orfs)], check=True)
    source.mkdir(parents=True)
    archive = subprocess.Popen(["git", "archive", commit, "rtl", "design.json", "flow", "constraints"],
                               stdout=subprocess.PIPE)
    subprocess.run(["tar", "-x", "-C", str(source)], stdin=archive.stdout, check=True)
    if archive.wait():
        sys.exit(f"unit_sizes: git archive {commit} failed")
    (out / "commit").write_text(commit + "\n")
commit = (out / "commit").read_text().strip()

# the flow's own synthesis settings, as flow/flow.mk passes them
flow_mk = (source / "flow" / "flow.mk").read_text()
dont_use = re.search(r"^flow_dont_use := (.*)$", flow_mk, re.M).group(1).strip()
synth_files = subprocess.run([sys.executable, str(source / "flow" / "files.py"), "design.json", "--root", str(source)],
                             check=True, capture_output=True, text=True).stdout.strip()


def orfs_make(*settings, log=None):
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={source}/flow/{top}/config.mk", f"WORK_HOME={orfs}", "NUM_CORES=1",
               f"DONT_USE_CELLS={dont_use}", f"SYNTH_FILES={synth_files}",
               f"SYNTH_SDC={source}/constraints/{top}.sdc", *settings]
    env = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MAKELEVEL")}
    env["YOSYS_MAX_THREADS"] = "1"
    if log is None:
        return subprocess.run(command, env=env, check=True, capture_output=True, text=True).stdout
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"unit_sizes: synthesis failed, see {log}")


# the top's children are kept and everything below them is flattened into its unit,
# so that only the unit boundaries differ from the flat synthesis
if not args.report_only:
    print(f"unit_sizes: synthesis of {commit[:7]} in {orfs}", flush=True)
    keep = out / "keep_units.tcl"
    # the partition is a box without a Liberty area, and the keep pass needs a cost for every box
    keep.write_text(f"setattr -mod -set keep_hierarchy 1 {top}/c:* %M A:blackbox %d\n"
                    f"foreach box [tee -q -s result.string select -list-mod ={top}/c:* %M =A:blackbox %i] {{\n"
                    f"  rtlil::set_attr -mod -uint $box gate_cost_equivalent 0\n"
                    f"}}\n")
    orfs_make(f"SYNTH_CANONICALIZE_TCL={keep}", "SYNTH_HIERARCHICAL=1", "SYNTH_MINIMUM_KEEP_SIZE=1000000000",
              str(netlist), log=out / "synth.log")
if not netlist.exists():
    sys.exit(f"unit_sizes: no {netlist}")

# per-module statistics
libraries = orfs_make("print-LIB_FILES").split(":", 1)[1].split()
script = ["read_liberty -lib " + library for library in libraries]
script += [f"read_verilog {netlist}", f"hierarchy -top {top}", f"tee -q -o {out}/stat.json stat -json"]
(out / "stat.ys").write_text("\n".join(script) + "\n")
with open(out / "stat.log", "w") as handle:
    if subprocess.run(["yosys", "-s", str(out / "stat.ys")], stdout=handle, stderr=subprocess.STDOUT).returncode:
        sys.exit(f"unit_sizes: yosys stat failed, see {out}/stat.log")
modules = json.loads((out / "stat.json").read_text())["modules"]
modules = {name.lstrip("\\"): data for name, data in modules.items()}


def read_areas(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return {name: float(area) for name, area in
            re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{.*?\barea\s*:\s*([0-9.eE+-]+)', text, re.S)}


areas = {}
for library in libraries:
    areas.update(read_areas(library))

macro = re.compile(r"^(fakeregfile_|link_port$)")
flop = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def own_cells(kinds):
    cells = flops = 0
    area = 0.0
    for kind, count in kinds.items():
        kind = kind.lstrip("\\")
        if kind in modules or macro.match(kind):
            continue
        cells += count
        flops += count * bool(flop.match(kind))
        area += count * areas[kind]
    return cells, flops, area


def totals(name):
    cells, flops, area = own_cells(modules[name]["num_cells_by_type"])
    for kind, count in modules[name]["num_cells_by_type"].items():
        kind = kind.lstrip("\\")
        if kind in modules:
            inner = totals(kind)
            cells += count * inner[0]
            flops += count * inner[1]
            area += count * inner[2]
    return cells, flops, area


# units by RTL module, since slang names each instance's module after its path
units = {}
for kind, count in modules[top]["num_cells_by_type"].items():
    kind = kind.lstrip("\\")
    if kind in modules:
        units.setdefault(kind.split("$")[0], []).extend([totals(kind)] * count)
glue = f"{top} (glue)"
units[glue] = [own_cells(modules[top]["num_cells_by_type"])]

body = netlist.read_text().split(f"module {top}(", 1)[1].split("endmodule", 1)[0]
instance_unit = {}
for kind, name in re.findall(r"^\s*\\?(\S+)\s+\\?(\S+)\s*\($", body, re.M):
    if kind in modules:
        instance_unit[name + "."] = kind.split("$")[0]


def unit_of(name):
    for prefix, unit in instance_unit.items():
        if name.startswith(prefix):
            return unit
    return glue


# the flow's flat netlist, macros and partitions left out as above; its flops keep
# their register names, so they can be counted by unit
flat = Path(args.flat)
flat_kinds = {}
flat_unit_flops = {}
if flat.exists():
    for kind, name in re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\\?(\S+)\s*\(", flat.read_text(), re.M):
        flat_kinds[kind] = flat_kinds.get(kind, 0) + 1
        if flop.match(kind):
            unit = unit_of(name)
            flat_unit_flops[unit] = flat_unit_flops.get(unit, 0) + 1

rows = []
for unit, parts in units.items():
    low = min(part[0] for part in parts)
    high = max(part[0] for part in parts)
    each = f"{low:,}" if low == high else f"{low:,} to {high:,}"
    rows.append((unit, len(parts), each, sum(part[0] for part in parts), sum(part[1] for part in parts),
                 flat_unit_flops.get(unit, 0), sum(part[2] for part in parts)))
rows.sort(key=lambda row: -row[3])
total_cells = sum(row[3] for row in rows)

header = ("unit", "instances", "cells each", "cells", "flops", "flat flops", "area um2", "share")
table = [header]
for unit, count, each, cells, flops, flat_flops, area in rows:
    table.append((unit, str(count), each, f"{cells:,}", f"{flops:,}", f"{flat_flops:,}", f"{area:,.1f}",
                  f"{100 * cells / total_cells:.1f}%"))
table.append(("total", "", "", f"{total_cells:,}", f"{sum(row[4] for row in rows):,}",
              f"{sum(row[5] for row in rows):,}", f"{sum(row[6] for row in rows):,.1f}", "100.0%"))
widths = [max(len(row[column]) for row in table) for column in range(len(header))]
lines = [f"units of {top}, RTL of {commit[:7]}, each unit kept whole ({netlist})", ""]
for row in table:
    lines.append("  ".join(row[0].ljust(widths[0]) if column == 0 else row[column].rjust(widths[column])
                           for column in range(len(header))))

if flat_kinds:
    flat_cells, flat_flops, flat_area = own_cells(flat_kinds)
    total_area = sum(row[6] for row in rows)
    lines += ["", f"flat netlist {flat}: {flat_cells:,} cells, {flat_flops:,} flops, {flat_area:,.1f} um2",
              f"units kept whole: {total_cells - flat_cells:+,} cells ({100 * (total_cells - flat_cells) / flat_cells:+.1f}%), "
              f"{total_area - flat_area:+,.1f} um2 ({100 * (total_area - flat_area) / flat_area:+.1f}%)"]
else:
    lines += ["", f"flat netlist {flat}: not found, no comparison"]

# cells that the flow added after synthesis, by the names that its stages give them
kinds_added = [
    ("hold buffers", r"^hold\d"),
    ("clock tree", r"^(clkbuf_|clkload\d|delaybuf_)|_(balance|trunk)_"),
    ("repair buffers", r"^(wire|load_slew|max_length|split|rebuffer)\d*$"),
    ("port buffers", r"_(input|output)$"),
]
if args.routed:
    if not flat_kinds:
        sys.exit(f"unit_sizes: the routed netlist is read against {flat}, which is missing")
    routed = Path(args.routed)
    synthesized = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", flat.read_text(), re.M))
    added = {}
    routed_cells = kept = 0
    for kind, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", routed.read_text(), re.M):
        if kind in ("module", "input", "output", "inout", "wire") or macro.match(kind):
            continue
        routed_cells += 1
        if name in synthesized:
            kept += 1
            continue
        label = "tie cells" if kind.startswith("TIE") else "other"
        for text, pattern in kinds_added:
            if label == "other" and re.search(pattern, name):
                label = text
        added[label] = added.get(label, 0) + 1
    lines += ["", f"routed netlist {routed}: {routed_cells:,} cells, {kept:,} of them from {flat}"]
    for label, number in sorted(added.items(), key=lambda item: -item[1]):
        lines.append(f"  {label:<16}{number:>8,}")

report = "\n".join(lines) + "\n"
(out / "unit_sizes.txt").write_text(report)
print(report, end="")
