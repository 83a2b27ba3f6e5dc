#!/usr/bin/env python3
"""Worst register-to-register paths of a routed run, named by the RTL.

    paths.py SDF NETLIST [--top engine] [--period 8.333] [--count 40]

nextpnr reports one critical path per clock, under cell names that synthesis
made up. This reads the routed delays of the SDF, finds the worst arrival at
every timing check and prints the worst paths grouped by the RTL names of
their first and last register, with logic levels and the split between logic
and routing. Any line of the SDF that it cannot read is an error."""

import argparse
import collections
import json
import pathlib
import re
import sys

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(reference):
    match = re.fullmatch(r"(.*[^\\])/([^/]+)", reference)
    if match is None:
        raise SystemExit(f"paths: cannot split '{reference}'")
    return unescape(match.group(1)), match.group(2)


def worst(triples):
    values = [float(v) for triple in triples for v in triple.split(":") if v]
    return max(values) / 1000.0 if values else 0.0


def read_sdf(path):
    arcs = collections.defaultdict(list)
    starts = {}
    checks = {}
    cell = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("(INSTANCE"):
                match = re.fullmatch(r"\(INSTANCE ?(.*)\)", line)
                if match is None:
                    raise SystemExit(f"{path}:{number}: unparsed line")
                cell = unescape(match.group(1))
            elif line.startswith("(IOPATH"):
                match = re.fullmatch(r"\(IOPATH (\S+) (\S+) \(([\d.:]*)\) \(([\d.:]*)\)\)", line)
                if match is None:
                    raise SystemExit(f"{path}:{number}: unparsed line")
                source, sink = match.group(1), match.group(2)
                delay = worst(match.groups()[2:])
                if source in CLOCK_PINS:
                    starts[(cell, sink)] = max(starts.get((cell, sink), 0.0), delay)
                else:
                    arcs[(cell, sink)].append(((cell, source), delay, "logic"))
            elif line.startswith("(SETUPHOLD"):
                match = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                                 r"\(([\d.:-]*)\)", line)
                if match is None:
                    raise SystemExit(f"{path}:{number}: unparsed line")
                setup = [float(v) for v in match.group(3).split(":") if v]
                checks[(cell, match.group(1))] = max(setup) / 1000.0 if setup else 0.0
            elif line.startswith("(INTERCONNECT"):
                match = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) \(([\d.:]*)\) \(([\d.:]*)\)\)", line)
                if match is None:
                    raise SystemExit(f"{path}:{number}: unparsed line")
                arcs[split_pin(match.group(2))].append((split_pin(match.group(1)), worst(match.groups()[2:]),
                                                        "routing"))
    if not checks:
        raise SystemExit(f"{path}: no timing checks")
    return arcs, starts, checks


def arrivals(arcs, starts):
    # worst arrival at every node, with the arc it came through
    best = {}
    for node, delay in starts.items():
        best[node] = (delay, None, 0.0, "clock")

    def visit(root):
        stack = [(root, False)]
        while stack:
            node, expanded = stack.pop()
            if node in best and not expanded:
                continue
            if not expanded:
                best[node] = None
                stack.append((node, True))
                for predecessor, _, _ in arcs.get(node, []):
                    if predecessor not in best:
                        stack.append((predecessor, False))
                continue
            # only register outputs start a path, so constant drivers drop out
            result = (None, None, 0.0, "none")
            for predecessor, delay, kind in arcs.get(node, []):
                before = best.get(predecessor)
                if before is not None and before[0] is not None and (result[0] is None
                                                                     or before[0] + delay > result[0]):
                    result = (before[0] + delay, predecessor, delay, kind)
            best[node] = result

    for node in list(arcs):
        if node not in best:
            visit(node)
    return best


def rtl_names(netlist, top):
    # a cell is named after an RTL signal on its output, else after its source line
    module = json.loads(pathlib.Path(netlist).read_text())["modules"][top]
    by_bit = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if "hdlname" in net["attributes"] and not name.startswith("$"):
            for bit in net["bits"]:
                by_bit[bit].append(name)
    names = {}
    for cell_name, cell in module["cells"].items():
        outputs = [bit for port, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(port) == "output" for bit in bits]
        candidates = sorted({n for bit in outputs for n in by_bit.get(bit, [])}, key=len)
        if candidates:
            names[cell_name] = candidates[0]
        elif ".sv:" in cell["attributes"].get("src", ""):
            names[cell_name] = cell["attributes"]["src"].split("|")[0]
        else:
            names[cell_name] = cell["type"] if cell["type"] not in ("TRELLIS_DPR16X4", "DP16KD") else cell_name
    return names


def group_name(name):
    # bits, slices and the halves of a memory cell belong to one group
    name = re.sub(r"\$DPRAM_COMB\d$|\$DPRAM_RAMW$", "", name)
    name = re.sub(r"\.\d+(?=\.|$)", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sdf")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="engine")
    parser.add_argument("--period", type=float, default=1000.0 / 120.0)
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--detail", type=int, default=3, help="print the cells of this many worst groups")
    parser.add_argument("--match", help="only groups whose first or last register matches this expression")
    args = parser.parse_args()

    arcs, starts, checks = read_sdf(args.sdf)
    best = arrivals(arcs, starts)
    names = rtl_names(args.netlist, args.top)

    ends = []
    for node, setup in checks.items():
        entry = best.get(node)
        if entry is None or entry[0] is None:
            continue
        total = entry[0] + setup
        ends.append((total, node))
    ends.sort(reverse=True)

    groups = collections.OrderedDict()
    for total, node in ends:
        path = []
        current = node
        logic = routing = 0.0
        levels = 0
        while current is not None:
            entry = best[current]
            path.append((current, entry))
            if entry[3] == "logic":
                logic += entry[2]
                levels += 1
            elif entry[3] == "routing":
                routing += entry[2]
            elif entry[3] == "clock":
                logic += entry[0]
            current = entry[1]
        path.reverse()
        start_cell = path[0][0][0]
        key = (group_name(names.get(start_cell, start_cell)), group_name(names.get(node[0], node[0])))
        if args.match and not any(re.search(args.match, name) for name in key):
            continue
        if key not in groups:
            groups[key] = (total, logic, routing, levels, path, 1)
        else:
            first = groups[key]
            groups[key] = first[:5] + (first[5] + 1,)

    failing = sum(1 for total, _ in ends if total > args.period)
    print(f"{len(ends)} timing checks, {failing} over {args.period:.3f} ns, "
          f"worst {ends[0][0]:.2f} ns ({1000.0 / ends[0][0]:.2f} MHz)")
    if not groups:
        print(f"no path matches {args.match}")
        return 1
    print(f"{'ns':>6} {'logic':>6} {'route':>6} {'lvl':>4} {'ends':>5}  from -> to")
    for index, ((start, end), (total, logic, routing, levels, path, count)) in enumerate(groups.items()):
        if index >= args.count:
            break
        print(f"{total:6.2f} {logic:6.2f} {routing:6.2f} {levels:4d} {count:5d}  {start} -> {end}")
    for index, ((start, end), (total, logic, routing, levels, path, count)) in enumerate(groups.items()):
        if index >= args.detail:
            break
        print(f"\n{total:.2f} ns {start} -> {end}")
        carry = 0
        for (cell, pin), entry in path:
            # a carry chain is printed as one line with its length
            if pin in ("FCI", "FCO"):
                carry += pin == "FCO"
                continue
            if carry:
                print(f"  {'':6} carry    {carry} cells")
                carry = 0
            print(f"  {entry[0]:6.2f} {entry[3]:<8} {names.get(cell, cell)[:70]:<70} {pin}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
