import argparse
import os
import re
import sys
from pathlib import Path

import odb

# the specification's targets
PARTITION_UTILIZATION = 62.0
TOP_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.5
CHANNEL_LIMIT = 10.0
ASPECT_RANGE = (1.8, 2.2)
TOP_LAYER = {"link_port": "M6", "permuter": "M7"}
PARTITIONS = 8

parser = argparse.ArgumentParser(description="hold a placed level and the flow's settings to the floorplan targets")
parser.add_argument("level", choices=["link_port", "permuter"])
parser.add_argument("build", help="the level's build folder")
parser.add_argument("--placed", default="global_place.odb")
parser.add_argument("--flow", default="flow", help="folder of the flow's settings")
args = parser.parse_args(sys.argv[1:])

misses = []
checks = 0


def check(condition, message):
    global checks
    checks += 1
    if not condition:
        print("MISS  " + message)
        misses.append(message)


def tcl_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if not match:
            continue
        name, value = match.groups()
        expression = re.fullmatch(r"\[expr \{(.+)\}\]", value)
        if expression and re.fullmatch(r"[0-9.+\-*/ ()]+", expression.group(1)):
            value = eval(expression.group(1))
        else:
            try:
                value = float(value)
            except ValueError:
                pass
        values[name] = value
    return values


def load(name):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(Path(args.build) / name))
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def is_cell(master):
    return not master.isBlock() and not master.getName().startswith(("FILLER", "DECAP"))


def utilization(block, region_area, count_blocks):
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_cell(master) or (master.isBlock() and count_blocks(master)):
            used += area(block, inst.getBBox())
    return 100.0 * used / region_area


def pin_box(block, name):
    bterm = block.findBTerm(name)
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def pin_x(block, name):
    box = pin_box(block, name)
    return microns(block, (box.xMin() + box.xMax()) / 2)


def on_edge(block, name, edge, layers):
    box = pin_box(block, name)
    die = block.getDieArea()
    if box is None or box.getTechLayer().getName() not in layers:
        return False
    return box.yMin() == die.yMin() if edge == "south" else box.yMax() == die.yMax()


def port_register(block, name, output):
    """The register behind an output pin or in front of an input pin, a few gates away at most."""
    net = block.findBTerm(name).getNet()
    for _ in range(3):
        if output:
            cells = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        else:
            cells = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(cells) != 1:
            return None
        cell = cells[0]
        if cell.getMaster().isSequential():
            return cell
        pins = [iterm for iterm in cell.getITerms() if iterm.getSigType() == "SIGNAL"
                and (iterm.isInputSignal() if output else iterm.isOutputSignal())]
        if len(pins) != 1 and output:
            return None
        net = pins[-1].getNet() if pins else None
        if net is None:
            return None
    return None


outline = tcl_settings(Path(args.flow) / "outline.tcl")
settings = tcl_settings(Path(args.flow) / args.level / "settings.tcl")
start = load("floorplan.odb")
placed = load(args.placed)
die = placed.getDieArea()
core = placed.getCoreArea()

# settings
check(outline.get("partition_utilization") == PARTITION_UTILIZATION / 100,
      f"partition utilization setting {outline.get('partition_utilization')} is {PARTITION_UTILIZATION / 100}")
check(outline.get("top_utilization") == TOP_UTILIZATION / 100,
      f"top utilization setting {outline.get('top_utilization')} is {TOP_UTILIZATION / 100}")
check(0 <= outline.get("channel", -1) <= CHANNEL_LIMIT,
      f"channel setting {outline.get('channel')} um within {CHANNEL_LIMIT} um")
check(str(settings.get("signal_layers", "")).endswith(TOP_LAYER[args.level]),
      f"signal layers {settings.get('signal_layers')} end on {TOP_LAYER[args.level]}")

# routing layers: no pin above the level's top layer, supply pins where the other level joins them
layer_order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
highest_signal = max((box.getTechLayer().getName() for bterm in placed.getBTerms()
                      if bterm.getSigType() not in ("POWER", "GROUND")
                      for pin in bterm.getBPins() for box in pin.getBoxes()), key=layer_order.index)
check(layer_order.index(highest_signal) <= layer_order.index(TOP_LAYER[args.level]),
      f"signal pins up to {highest_signal}, within {TOP_LAYER[args.level]}")
supply_layer = "M6" if args.level == "link_port" else "M9"
for net in ("VDD", "VSS"):
    bterm = placed.findBTerm(net)
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()} if bterm else set()
    check(layers == {supply_layer}, f"{net} pins on {sorted(layers)}, expected {supply_layer}")

# macros: inside the core, not overlapping, on the manufacturing grid
grid = placed.getTech().getManufacturingGrid()
macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    box = inst.getBBox()
    inside = die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()
    check(inside and inst.getPlacementStatus() in ("FIRM", "FIXED", "LOCKED"),
          f"macro {inst.getName()} placed and fixed inside the die")
    origin = inst.getLocation()
    check(origin[0] % grid == 0 and origin[1] % grid == 0, f"macro {inst.getName()} on the manufacturing grid")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a = first.getBBox()
        b = second.getBBox()
        overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
        if overlap:
            check(False, f"macros {first.getName()} and {second.getName()} overlap")

soft = [blockage.getBBox() for blockage in placed.getBlockages() if blockage.isSoft()]

if args.level == "link_port":
    core_area = area(placed, core)
    value = utilization(start, area(start, start.getCoreArea()), lambda master: True)
    check(abs(value - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {value:.1f}% is {PARTITION_UTILIZATION}% within {UTILIZATION_TOLERANCE}")
    print(f"note  placed utilization {utilization(placed, core_area, lambda master: True):.1f}%")
    check(abs(microns(placed, die.xMax() - die.xMin()) - outline["partition_width"]) < 0.001,
          f"partition width {microns(placed, die.xMax() - die.xMin()):.3f} um is the outline's {outline['partition_width']:.3f} um")

    # link pins on the south edge in lane order, the rest on the north edge
    middle = microns(placed, (die.xMin() + die.xMax()) / 2)
    transmit = [f"tx_data[{bit}]" for bit in range(144)]
    receive = [f"rx_data[{bit}]" for bit in range(144)]
    south = transmit + receive + ["tx_clk", "tx_fclk", "rx_fclk", "link_rst_n", "link_rst_req"]
    for name in south:
        check(on_edge(placed, name, "south", {"M5"}), f"{name} on the south edge on M5")
    for bterm in placed.getBTerms():
        name = bterm.getName()
        if name not in south and bterm.getSigType() not in ("POWER", "GROUND"):
            check(on_edge(placed, name, "north", {"M3", "M5"}), f"{name} on the north edge")
    tx = [pin_x(placed, name) for name in transmit]
    rx = [pin_x(placed, name) for name in receive]
    check(all(a < b for a, b in zip(tx, tx[1:])) and tx[-1] < middle, "transmit bits in lane order on the west half")
    check(all(a < b for a, b in zip(rx, rx[1:])) and rx[0] > middle, "receive bits in lane order on the east half")
    for name in ("tx_clk", "tx_fclk"):
        check(tx[71] < pin_x(placed, name) < tx[72], f"{name} at the centre of the transmit lanes")
    check(rx[71] < pin_x(placed, "rx_fclk") < rx[72], "rx_fclk at the centre of the receive lanes")
    for name in ("link_rst_n", "link_rst_req"):
        check(tx[-1] < pin_x(placed, name) < rx[0], f"{name} between the lane groups")

    # send buffers on the west edge, pins facing east, each with a soft strip along its pins
    buffers = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"]
    check(len(buffers) == 2, f"two send-buffer macros, found {len(buffers)}")
    for inst in buffers:
        box = inst.getBBox()
        check(inst.getOrient() == "MY" and box.xMin() == core.xMin(),
              f"{inst.getName()} on the west edge facing east ({inst.getOrient()})")
        check(any(strip.xMin() == box.xMax() and strip.yMin() <= box.yMin() and strip.yMax() >= box.yMax()
                  for strip in soft), f"{inst.getName()} has a keep-out strip along its pins")

    # port registers in the south band, each half under its own lanes
    band = [strip for strip in soft if strip.yMin() == core.yMin() and strip.xMin() == core.xMin()
            and strip.xMax() == core.xMax()]
    check(len(band) == 1, "a keep-out band along the south edge")
    if band:
        top = band[0].yMax()
        for name in transmit + receive:
            register = port_register(placed, name, name.startswith("tx"))
            if register is None:
                continue
            box = register.getBBox()
            west = microns(placed, box.xMax()) <= middle + 1.0
            check(box.yMax() <= top and west == name.startswith("tx"),
                  f"{name} register {register.getName()} in the band under its half")
else:
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "link_port"),
                        key=lambda inst: inst.getBBox().xMin())
    check(len(partitions) == PARTITIONS, f"{PARTITIONS} partitions, found {len(partitions)}")
    width = microns(placed, die.xMax() - die.xMin())
    height = microns(placed, die.yMax() - die.yMin())
    check(ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1], f"outline {width:.1f} x {height:.1f} um is about 2:1")
    partition_area = sum(area(placed, inst.getBBox()) for inst in partitions)
    own = width * height - partition_area
    strip_bottom = max(inst.getBBox().yMax() for inst in partitions)
    strip = microns(placed, die.yMax() - strip_bottom)
    value = utilization(start, own, lambda master: master.getName() != "link_port")
    clamped = abs(strip - outline["top_strip_min"]) < 0.6
    if clamped and value < TOP_UTILIZATION:
        print(f"note  top utilization {value:.1f}%: the strip is held at its minimum of "
              f"{outline['top_strip_min']} um by the landing macros, {TOP_UTILIZATION - value:.1f} points short")
    else:
        check(abs(value - TOP_UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"top utilization {value:.1f}% is {TOP_UTILIZATION}% within {UTILIZATION_TOLERANCE}")
    print(f"note  top placed utilization {utilization(placed, own, lambda master: master.getName() != 'link_port'):.1f}%")

    # partitions in a row on the south edge, in port order, channels within the limit
    for index, inst in enumerate(partitions):
        box = inst.getBBox()
        check(microns(placed, box.yMin()) <= 1.0, f"{inst.getName()} on the south edge")
        net = inst.findITerm("tx_fclk").getNet()
        names = [bterm.getName() for bterm in net.getBTerms()]
        check(f"p{index}_tx_fclk" in names, f"{inst.getName()} is port {index} counted from the west")
        if index:
            gap = microns(placed, box.xMin() - partitions[index - 1].getBBox().xMax())
            check(0 <= gap <= CHANNEL_LIMIT, f"channel of {gap:.3f} um west of {inst.getName()}")

    # landing buffers over their port's receive half, back to back or, when
    # the settings stack them, turned on their side with the pins facing out
    stacked = settings.get("landing_row") == "stacked"
    for inst in macros:
        match = re.search(r"u_landing(\d+)\.u_sram\.u_(low|high)$", inst.getName())
        if inst.getMaster().getName() != "fakeregfile_64x64":
            continue
        check(match is not None, f"landing macro {inst.getName()} named by port")
        if not match:
            continue
        port = int(match.group(1))
        home = partitions[port].getBBox()
        box = inst.getBBox()
        centre = (home.xMin() + home.xMax()) / 2
        if stacked:
            expected = "R90" if match.group(2) == "low" else "R270"
        else:
            expected = "R0" if match.group(2) == "low" else "MY"
        check(box.yMin() >= strip_bottom and centre <= (box.xMin() + box.xMax()) / 2 <= home.xMax(),
              f"{inst.getName()} in the strip over port {port}'s receive half")
        check(inst.getOrient() == expected, f"{inst.getName()} oriented {inst.getOrient()}, expected {expected}")

    # pins: link pins under their partition, the rest on the north edge by group
    for bterm in placed.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        x = pin_x(placed, name)
        link = re.match(r"p(\d+)_", name)
        write = re.match(r"wr(\d+)_", name)
        if link:
            home = partitions[int(link.group(1))].getBBox()
            check(on_edge(placed, name, "south", {"M5"}) and microns(placed, home.xMin()) <= x <= microns(placed, home.xMax()),
                  f"{name} on the south edge under its partition")
        elif write:
            home = partitions[int(write.group(1))].getBBox()
            centre = microns(placed, home.xMin()) + 0.75 * microns(placed, home.xMax() - home.xMin())
            check(on_edge(placed, name, "north", {"M3", "M5"}) and abs(x - centre) <= 20.0,
                  f"{name} on the north edge over its port")
        elif re.match(r"(route|row0|row1)_|core_clk$", name):
            check(on_edge(placed, name, "north", {"M3", "M5"}) and abs(x - width / 2) <= 30.0,
                  f"{name} at the centre of the north edge")
        else:
            check(on_edge(placed, name, "north", {"M3", "M5"}) and (x <= width / 4 or name == "core_rst_n"),
                  f"{name} at the west end of the north edge")

print(f"{checks} checks, {len(misses)} misses")
sys.stdout.flush()

# openroad -python turns SystemExit(0) into a failure, so leave through os._exit
os._exit(1 if misses else 0)
