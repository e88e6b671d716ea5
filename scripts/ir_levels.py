#!/usr/bin/env python3
"""The two levels' static IR drops added, for each partition copy and rail.

The top's drop at each partition (the voltage that the top's solver gives the
partition instance's supply node) plus the partition's own worst drop, from the
output folders of a sign-off run at each level (ir/NET.voltage.csv and
report.json). The specification bounds each level's drop on its own (2% at the
top, 1% in the partition); the sum has no limit of its own and is reported.

usage: ir_levels.py TOP_RUN PARTITION_RUN
Exits non-zero when a file, a partition row or a figure is missing or unparsed.
"""
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(text):
    print(f"ir-levels: {text}")
    sys.exit(1)


def supply_volts(run, rail):
    script = run / "ir" / f"{rail}.tcl"
    if not script.is_file():
        fail(f"no {script}")
    found = re.search(r'set ::so::volts "([0-9.]+)"', script.read_text())
    if not found:
        fail(f"no supply voltage in {script}")
    return float(found.group(1))


def partition_worst(run, rail):
    report = run / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    items = json.loads(report.read_text()).get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        if item.get("name") == f"drop/{rail}":
            found = re.search(r"([0-9.]+) mV at (\S+)", item.get("text", ""))
            if not found:
                fail(f"unparsed drop/{rail} in {report}: {item.get('text')}")
            return float(found.group(1)), found.group(2)
    fail(f"no drop/{rail} item in {report}")


def top_at_partitions(run, rail, volts):
    table = run / "ir" / f"{rail}.voltage.csv"
    if not table.is_file():
        fail(f"no {table}")
    found = {}
    with table.open() as source:
        for row in csv.DictReader(source):
            name = row.get("Instance", "")
            if re.fullmatch(r"u_port[0-9]+", name) and row.get("Terminal") == rail:
                voltage = float(row["Voltage"])
                drop = volts - voltage if rail == "VDD" else voltage
                found[name] = max(found.get(name, 0.0), drop * 1000.0)
    if len(found) != 8:
        fail(f"{len(found)} partition rows in {table}, not 8")
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: ir_levels.py TOP_RUN PARTITION_RUN")
    top, partition = Path(sys.argv[1]), Path(sys.argv[2])
    worst = None
    print("port     rail  top mV  partition mV  sum mV  sum %")
    for rail in RAILS:
        volts = supply_volts(top, rail)
        own, where = partition_worst(partition, rail)
        for name, drop in sorted(top_at_partitions(top, rail, volts).items(),
                                 key=lambda item: int(item[0][6:])):
            total = drop + own
            share = 100.0 * total / (volts * 1000.0)
            print(f"{name:8} {rail:4} {drop:7.2f} {own:13.2f} {total:7.2f} {share:6.3f}")
            if worst is None or share > worst[0]:
                worst = (share, total, name, rail, where)
    share, total, name, rail, where = worst
    print(f"ir-levels: worst sum {total:.2f} mV ({share:.3f}%) on {rail} at {name}, "
          f"the partition's own worst at {where}")


if __name__ == "__main__":
    main()
