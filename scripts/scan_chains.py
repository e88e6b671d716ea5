import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="trace every scan chain of a level and write its length and inversion")
parser.add_argument("odb")
parser.add_argument("--block", action="append", default=[], metavar="MASTER=ODB",
                    help="database of a hardened block whose chains the level passes through")
parser.add_argument("--out", required=True, help="plusargs for the shift testbench")
args = parser.parse_args(sys.argv[1:])

failures = 0


def fault(message):
    global failures
    print(message)
    failures += 1


def give_up(message):
    print(f"scan-chains: {message}")
    sys.stdout.flush()
    os._exit(1)


def load(path):
    if not os.path.exists(path):
        give_up(f"no {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


block_paths = {}
for option in args.block:
    master, separator, path = option.partition("=")
    if not separator or not master or not path:
        give_up(f"--block {option} is not MASTER=ODB")
    block_paths[master] = path

scan_pin = re.compile(r"scan_(in|out)\[(\d+)\]$")


def scan_index(name, direction):
    match = scan_pin.match(name)
    return int(match.group(2)) if match and match.group(1) == direction else None


def scan_pins(master, direction):
    pins = [scan_index(mterm.getName(), direction) for mterm in master.getMTerms()]
    return sorted(pin for pin in pins if pin is not None)


def stage_sinks(net, inverted):
    """Scan inputs, partition scan inputs and scan-out ports reached from a net through buffers and inverters only."""
    found = []
    pending = [(net, inverted)]
    while pending:
        net, inverted = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and scan_index(bterm.getName(), "out") is not None:
                found.append(("port", bterm.getName(), inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                if scan_index(pin, "in") is not None:
                    found.append(("partition", (inst, scan_index(pin, "in")), inverted))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("register", inst, inverted))
            elif master.startswith(("BUF", "HB", "INV")):
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0].getNet()
                if output is not None:
                    pending.append((output, inverted ^ master.startswith("INV")))
    return found


# partitions are traced once each, on their own databases
partitions = {}


def partition(master):
    name = master.getName()
    if name not in partitions:
        if name not in block_paths:
            fault(f"no database for the hardened block {name}, so its chains cannot be traced (--block {name}=ODB)")
            partitions[name] = None
            return None
        print(f"tracing {name} in {block_paths[name]}")
        inner = load(block_paths[name])
        if inner.getName() != name:
            fault(f"{block_paths[name]} holds {inner.getName()}, not {name}")
        partitions[name] = trace(inner, name)
        if sorted(partitions[name]) != scan_pins(master, "in"):
            fault(f"{name} has scan pins {scan_pins(master, 'in')} but traced chains {sorted(partitions[name])}")
    return partitions[name]


def trace(block, level):
    """Length and inversion of each chain of a level that runs end to end, keyed by chain number."""
    chains = {}
    seen = set()
    entered = set()
    inner = 0
    chain = 0
    while block.findBTerm(f"scan_in[{chain}]") is not None:
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        inverted = False
        length = 0
        registers = 0
        end = None
        while net is not None:
            sinks = stage_sinks(net, inverted)
            if len(sinks) != 1:
                kinds = [kind for kind, _, _ in sinks]
                fault(f"{level} chain {chain} breaks after {length} registers: "
                      f"{kinds.count('register')} scan inputs, {kinds.count('partition')} partition scan inputs "
                      f"and {kinds.count('port')} scan outputs follow")
                break
            kind, target, inverted = sinks[0]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    fault(f"{level} chain {chain} ends at {target} after {length} registers")
                else:
                    end = inverted
                break
            if kind == "register":
                if target.getName() in seen:
                    fault(f"{level} chain {chain} loops back to {target.getName()} after {length} registers")
                    break
                seen.add(target.getName())
                length += 1
                registers += 1
                # SDFH has QN only, so every stage inverts
                inverted = not inverted
                net = target.findITerm("QN").getNet()
                continue
            inst, pin = target
            if (inst.getName(), pin) in entered:
                fault(f"{level} chain {chain} loops back to {inst.getName()}/scan_in[{pin}] after {length} registers")
                break
            entered.add((inst.getName(), pin))
            inside = partition(inst.getMaster())
            if inside is None:
                fault(f"{level} chain {chain} stops at {inst.getName()}/scan_in[{pin}] after {length} registers")
                break
            if pin not in inside:
                fault(f"{level} chain {chain} enters {inst.getName()}/scan_in[{pin}], which has no traced chain")
                break
            length += inside[pin]["length"]
            inner += inside[pin]["length"]
            inverted ^= inside[pin]["inverts"]
            exit_pin = inst.findITerm(f"scan_out[{pin}]")
            net = exit_pin.getNet() if exit_pin is not None else None
            if net is None:
                fault(f"{level} chain {chain} stops at the unconnected {inst.getName()}/scan_out[{pin}]")
                break
        else:
            fault(f"{level} chain {chain} stops at an unconnected net after {length} registers")
        if end is not None:
            print(f"{level} chain {chain}: {length} registers, {registers} of them in the level, "
                  f"{'inverting' if end else 'not inverting'}")
            chains[chain] = {"length": length, "inverts": end}
        chain += 1

    if chain == 0 or block.findBTerm(f"scan_out[{chain}]") is not None:
        fault(f"{level} has {chain} scan inputs and a different number of scan outputs")

    # every scan flop on some chain
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    print(f"{level}: {len(flops)} scan registers in the level, {len(seen)} on chains"
          + (f", {inner} more in partitions" if inner else ""))
    if len(seen) != len(flops):
        fault(f"{level}: {len(flops) - len(seen)} scan registers are on no chain")

    # every scan input of every hardened block on some chain
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        pins = scan_pins(master, "in")
        if pins != scan_pins(master, "out"):
            fault(f"{inst.getName()} has scan inputs {pins} but scan outputs {scan_pins(master, 'out')}")
        for pin in pins:
            if (inst.getName(), pin) not in entered:
                fault(f"{inst.getName()}/scan_in[{pin}] is on no chain from the scan pins of {level}")

    return chains


top = load(args.odb)
chains = trace(top, top.getName())
count = 0
while top.findBTerm(f"scan_in[{count}]") is not None:
    count += 1
for name, path in block_paths.items():
    if name not in partitions:
        fault(f"--block {name}={path} names no hardened block of {top.getName()}")

plusargs = [f"+chains={count}"]
for chain, found in sorted(chains.items()):
    plusargs += [f"+length{chain}={found['length']}", f"+inverts{chain}={int(found['inverts'])}"]
with open(args.out, "w") as out:
    out.write(" ".join(plusargs) + "\n")
print(f"scan-chains: {top.getName()} has {count} chains, {len(chains)} traced end to end, {failures} faults")
sys.stdout.flush()

# openroad -python turns SystemExit(0) into a failure, so leave through os._exit
os._exit(1 if failures or count == 0 else 0)
