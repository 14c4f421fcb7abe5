"""Counts the hold buffers of a routed top and the paths that carry them.

Run as: openroad -python -exit scripts/hold_buffers.py DATABASE [--top N]
"""
import argparse
import collections
import re
import sys

import odb

# Instances that hold repair and the ECO rounds' hold steps put in; the port windows' buffers
# (eco*_window*) are counted apart.
HOLD = re.compile(r"^(eco\d+_)?hold\d+$")
WINDOW = re.compile(r"^eco\d+_window\d+$")
INDEX = re.compile(r"\\?\[\d+\\?\]")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return HOLD.match(inst.getName()) or WINDOW.match(inst.getName())


def source_of(iterm):
    """The start of a chain of hold buffers: a port, a hardened block or a cell's output."""
    for _ in range(256):
        inst = iterm.getInst()
        if not is_buffer(inst):
            break
        net = inst.findITerm("A").getNet()
        if net is None:
            return "unconnected"
        if net.getBTerms():
            return "port " + INDEX.sub("[]", net.getBTerms()[0].getName())
        upstream = driver(net)
        if upstream is None:
            return "undriven"
        iterm = upstream
    inst = iterm.getInst()
    if inst.getMaster().isBlock():
        return "lane " + INDEX.sub("[]", iterm.getMTerm().getName())
    return "cell " + group_name(inst.getName())


def sinks_of(inst, seen=0):
    """The loads behind a hold buffer, through further hold buffers."""
    net = inst.findITerm("Y").getNet()
    loads = []
    if net is None or seen > 256:
        return loads
    for bterm in net.getBTerms():
        loads.append("port " + INDEX.sub("[]", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        other = iterm.getInst()
        if is_buffer(other):
            loads.extend(sinks_of(other, seen + 1))
        elif other.getMaster().isBlock():
            loads.append("lane " + INDEX.sub("[]", iterm.getMTerm().getName()))
        else:
            loads.append(group_name(other.getName()) + "/" + iterm.getMTerm().getName())
    return loads


def group_name(name):
    name = re.sub(r"\$.*$", "", name)
    return INDEX.sub("[]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else None)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"hold_buffers: {args.database} holds no design")

    holds = [inst for inst in block.getInsts() if HOLD.match(inst.getName())]
    windows = [inst for inst in block.getInsts() if WINDOW.match(inst.getName())]
    by_path = collections.Counter()
    by_source = collections.Counter()
    for inst in holds:
        source = source_of(inst.findITerm("Y"))
        by_source[source.split(" ")[0]] += 1
        loads = sinks_of(inst)
        sink = loads[0] if len(loads) == 1 else f"{len(loads)} loads"
        by_path[(source, sink)] += 1

    print(f"hold buffers: {len(holds)} of {len(list(block.getInsts()))} instances; "
          f"port-window buffers apart: {len(windows)}")
    print("by start: " + ", ".join(f"{kind} {count}" for kind, count in by_source.most_common()))
    print(f"paths with the most hold buffers (start -> end, indices folded):")
    for (source, sink), count in by_path.most_common(args.top):
        print(f"  {count:6d}  {source} -> {sink}")


main()
