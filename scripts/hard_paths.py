#!/usr/bin/env python3
"""Worst routed setup and hold paths of the places where the engine's timing is hard to close."""

import argparse
import ast
import collections
import csv
import json
import os
import pathlib
import re
import sys

from check_crossings import CheckError, clock_roots, lpf_domains, read_sdf

ROOT = pathlib.Path(__file__).resolve().parent.parent

ENGINE = r"u_channel_{c}\.u_engine\."
LOOP = ENGINE + r"u_front\.(u_loop|u_crossings)\."
RECORD_WAY = (r"u_channel_{c}\.u_buffers\.|" + ENGINE + r"u_front\.block_|" + ENGINE + r"u_back\.u_window\.")
LANES = ENGINE + r"u_back\.g_lane\[\d\]\.u_lane\."

# Each place of channel {c} is a list of path sets, each a kind, a pattern of the pins
# where its paths start and a pattern of the pins where they end (None for any pin).
# "from" paths are every path between the two, "direct" paths also neither start at nor
# pass through a multiplier, and "through" paths start at, end at or pass through a
# multiplier that the first pattern names.
PLACES = [
    ("loop", "clk_engine", [("from", LOOP, None), ("from", None, LOOP)]),
    ("dfe", "clk_engine", [("direct", None, ENGINE + r"u_back\.u_equalizer\.")]),
    ("record reads", "clk_engine", [("from", RECORD_WAY, RECORD_WAY + "|" + LANES)]),
    ("window to lanes", "clk_engine", [("from", ENGINE + r"u_back\.u_window\.", LANES)]),
    ("multipliers", "clk_engine", [("through", ENGINE, None)]),
    ("record select", "clk_engine", [("from", r"u_channel_{c}\.u_buffers\.", None)]),
    ("eye adder", "clk_engine", [("from", None, ENGINE + r"u_back\.g_eye\[\d\]\.u_eye\.g_bank\[\d\]\.u_bank\.cells"
                                                 r"[.\d]*/DI")]),
    ("mask check", "clk_engine", [("from", ENGINE + r"u_back\.u_mask_(check|counts|store)\.", None),
                                  ("from", None, ENGINE + r"u_back\.u_mask_(check|counts|store)\.")]),
    ("mask sets", "clk_engine", [("from", ENGINE + r"u_mask_sets\.", None), ("from", None, ENGINE + r"u_mask_sets\.")]),
]
CHANNELS = ("a", "b")

# reset pins are timed per clock only, so that a slow reset net does not hide a place's logic
RESET_PINS = re.compile(r"LSR$|RST")

PACKED_SUFFIX = re.compile(r"\$(CCU2_COMB\d|DPRAM_COMB\d|RAMW_SLICE)$")


def read_places(arguments):
    # NAME:CLOCK:KIND:FROM:TO from the command line replaces the table
    if not arguments:
        return [(name, channel, clock, [(kind, start and start.format(c=channel), end and end.format(c=channel))
                                        for kind, start, end in sets])
                for name, clock, sets in PLACES for channel in CHANNELS]
    places = []
    for argument in arguments:
        parts = argument.split(":")
        if len(parts) != 5:
            raise CheckError(f"--place '{argument}' is not NAME:CLOCK:KIND:FROM:TO")
        name, clock, kind, start, end = parts
        places.append((name, "-", clock, [(kind, start or None, end or None)]))
    return places


def half_bounds(band):
    # the channel regions of the floorplan, read from its script without running it
    tree = ast.parse((ROOT / "flow/floorplan.py").read_text())
    for node in ast.walk(tree):
        if isinstance(node, ast.Assign) and any(getattr(t, "id", None) == "boxes" for t in node.targets):
            regions = eval(compile(ast.Expression(node.value), "floorplan.py", "eval"), {"band": band})
            return {channel: (regions[channel][1], regions[channel][3]) for channel in CHANNELS}
    raise CheckError("flow/floorplan.py has no boxes table")


def lpf_periods(path):
    periods = {}
    label = None
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("#"):
            label = line[1:].strip()
        elif line:
            match = re.fullmatch(r'FREQUENCY (?:PORT|NET) "[^"]+" (\d+(?:\.\d+)?) MHZ;', line)
            if match is None or label is None:
                raise CheckError(f"{path}: unparsed line '{line}'")
            periods[label] = 1000.0 / float(match.group(1))
    return periods


def rtl_names(netlist, top):
    # a cell is known by the shortest RTL signal on its outputs, else by its source line
    module = json.loads(pathlib.Path(netlist).read_text())["modules"][top]
    by_bit = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if "hdlname" in net["attributes"] and not name.startswith("$"):
            for index, bit in enumerate(net["bits"]):
                by_bit[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]")
    names, types = {}, {}
    for cell_name, cell in module["cells"].items():
        types[cell_name] = cell["type"]
        outputs = [bit for port, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(port) == "output" for bit in bits]
        # a register's output also carries the port names of the instances it feeds, so
        # the name that synthesis gave the cell is preferred
        def rank(name):
            stem = re.sub(r"\[\d+\]$", "", name)
            return (-len(stem) if cell_name.startswith(stem) else 0, len(name), name)

        candidates = sorted({name for bit in outputs for name in by_bit.get(bit, [])}, key=rank)
        if candidates and cell["type"] not in ("DP16KD", "MULT18X18D"):
            names[cell_name] = candidates[0]
        else:
            names[cell_name] = cell_name
    return names, types


def placements(run, cells):
    # placement.csv lists the placed logic, RAM and multiplier cells in the order of the
    # net export when it has no name column, so the order is checked type by type
    rows = list(csv.DictReader(open(run / "placement.csv")))
    if rows and "name" in rows[0]:
        return {row["name"]: (int(row["x"]), int(row["y"])) for row in rows}
    placed = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
    names = [(name, cell["type"]) for name, cell in cells.items() if cell["type"] in placed]
    if len(names) != len(rows):
        raise CheckError(f"{run}/placement.csv has {len(rows)} cells, the net export {len(names)}")
    result = {}
    for index, ((name, kind), row) in enumerate(zip(names, rows)):
        if row["type"] != kind:
            raise CheckError(f"{run}/placement.csv row {index + 2} is a {row['type']}, the net export has {kind} {name}")
        result[name] = (int(row["x"]), int(row["y"]))
    return result


def topological(arcs):
    # every pin after the pins that drive it; a loop of logic is an error
    order, state = [], {}
    for root in list(arcs):
        if root in state:
            continue
        stack = [(root, iter(arcs.get(root, ())))]
        state[root] = 1
        while stack:
            node, predecessors = stack[-1]
            for predecessor, *_ in predecessors:
                mark = state.get(predecessor)
                if mark is None:
                    state[predecessor] = 1
                    stack.append((predecessor, iter(arcs.get(predecessor, ()))))
                    break
                if mark == 1:
                    raise CheckError(f"combinational loop through {predecessor[0]}/{predecessor[1]}")
            else:
                state[node] = 2
                order.append(node)
                stack.pop()
    return order


class Graph:

    def __init__(self, run, lpf):
        self.arcs, self.checks, clocked = read_sdf(run / "sda_top.sdf")
        export = json.loads((run / "nets.json").read_text())
        self.cells = export["cells"]
        root = clock_roots(export)
        names = lpf_domains(lpf, run / "nets.json")

        def domain(cell, pin):
            port = self.cells.get(cell, {}).get("ports", {}).get(pin)
            return None if port is None else names.get(root(port[1]), root(port[1]))

        self.sources = collections.defaultdict(dict)
        for (cell, clock_pin), outputs in clocked.items():
            clock = domain(cell, clock_pin)
            for pin, fast, slow in outputs:
                self.sources[clock][(cell, pin)] = (fast, slow)
        self.ends = collections.defaultdict(dict)
        for (cell, pin, clock_pin), (setup, hold) in self.checks.items():
            self.ends[domain(cell, clock_pin)][(cell, pin)] = (setup, hold)
        self.order = topological(self.arcs)
        self.multipliers = {cell for cell, info in self.cells.items() if info["type"] == "MULT18X18D"}

    def propagate(self, seeds, slow, skip=()):
        # worst arrival at every pin reached from the seeds, latest (slow) or earliest
        pick = max if slow else min
        index = 2 if slow else 1
        result = {}
        for node in self.order:
            best = seeds.get(node)
            if node[0] in skip:
                if best is not None:
                    result[node] = best
                continue
            for arc in self.arcs.get(node, ()):
                before = result.get(arc[0])
                if before is not None:
                    arrival = before[0] + arc[index]
                    if best is None or pick(arrival, best[0]) != best[0]:
                        best = (arrival, arc[0], arc[index], arc[3])
            if best is not None:
                result[node] = best
        for node, seed in seeds.items():
            result.setdefault(node, seed)
        return result


def trace(maps, node):
    # pins of a path from its start, through the maps of a chained search
    path = []
    level = len(maps) - 1
    while node is not None:
        entry = maps[level][node]
        path.append((node, entry))
        if entry[3] == "chained":
            level -= 1
            path.pop()
            continue
        node = entry[1]
    path.reverse()
    return path


def worst_path(graph, clock, period, place_sets, slow, cache, resets=False):
    sources, ends = graph.sources.get(clock, {}), graph.ends.get(clock, {})
    index = 1 if slow else 0
    starts = {node: (delays[index], None, delays[index], "clock") for node, delays in sources.items()}

    def search(key, seeds, skip=()):
        if key not in cache:
            cache[key] = graph.propagate(seeds, slow, skip)
        return cache[key]

    best = None
    for kind, start, end in place_sets:
        start_match = re.compile(start).match if start else None
        end_match = re.compile(end).match if end else None
        through = set()
        if kind == "from":
            seeds = starts if start_match is None else {node: seed for node, seed in starts.items()
                                                         if start_match(f"{node[0]}/{node[1]}")}
            maps = [search((clock, "from", start), seeds)]
        elif kind == "direct":
            seeds = {node: seed for node, seed in starts.items() if node[0] not in graph.multipliers}
            maps = [search((clock, "direct"), seeds, graph.multipliers)]
        elif kind == "through":
            # the search goes on from the multiplier outputs with their arrivals
            through = {cell for cell in graph.multipliers if start_match(cell)}
            full = search((clock, "from", None), starts)
            seeds = {node: (entry[0], None, 0.0, "chained") for node, entry in full.items()
                     if node[0] in through and graph.cells[node[0]]["ports"].get(node[1], [""])[0] == "PORT_OUT"}
            maps = [full, search((clock, "through", start), seeds)]
        else:
            raise CheckError(f"unknown kind of path set '{kind}'")
        for node, (setup, hold) in ends.items():
            if not resets and RESET_PINS.match(node[1]):
                continue
            if end_match is not None and not end_match(f"{node[0]}/{node[1]}"):
                continue
            # a path that ends at a multiplier's input register comes from the full search
            if node[0] in through and node in maps[0]:
                chosen = maps[:1]
            elif node in maps[-1]:
                chosen = maps
            else:
                continue
            arrival = chosen[-1][node][0]
            slack = period - arrival - setup if slow else arrival - hold
            if best is None or slack < best[0]:
                best = (slack, node, setup if slow else hold, chosen)
    if best is None:
        return None
    slack, node, requirement, maps = best
    return slack, requirement, trace(maps, node)


def describe(path, requirement, slow, names, positions):
    logic = path[0][1][0] + (requirement if slow else 0.0)
    routing = levels = 0
    for _, entry in path[1:]:
        if entry[3] == "routing":
            routing += entry[2]
        else:
            logic += entry[2]
    for (cell, pin), entry in path[1:]:
        if entry[3] == "logic" and not (pin == "FCO" and entry[1][1] == "FCI"):
            levels += 1
    first, last = path[0][0], path[-1][0]

    def name(node):
        cell = PACKED_SUFFIX.sub("", node[0])
        return f"{names.get(cell, cell)}/{node[1]}"

    def where(node):
        place = positions.get(node[0])
        return f"({place[0]},{place[1]})" if place else "(-)"

    # a carry chain is listed as one line
    pins, carry = [], 0
    for node, entry in path:
        if node[1] in ("FCI", "FCO") and node != path[-1][0]:
            carry += node[1] == "FCO"
            continue
        if carry:
            pins.append(f"        {'':7} {'':6} carry    {carry} cells")
            carry = 0
        kind = "clk-to-q" if entry[3] == "clock" else entry[3]
        pins.append(f"        {entry[0]:7.2f} {entry[2]:6.2f} {kind:<9}{name(node)} {where(node)}")
    return logic, routing, levels, f"{name(first)} {where(first)}", f"{name(last)} {where(last)}", pins


def place_cells(pattern_sets, sources):
    # every pattern of a place must name cells of the run and of the netlist, and the
    # pattern of a multiplier place must name multipliers
    missing = []
    for kind, start, end in pattern_sets:
        for pattern, multiplier in ((start, kind == "through"), (end, False)):
            if pattern is None:
                continue
            # a pattern may end in a pin, which the cell names lack
            match = re.compile(pattern.split("/")[0]).match
            for source, types in sources:
                if not any(match(cell) and (not multiplier or kind_of == "MULT18X18D")
                           for cell, kind_of in types.items()):
                    missing.append(f"'{pattern}' matches no {'multiplier' if multiplier else 'cell'} of the {source}")
    return missing


def multiplier_halves(cells, positions, band):
    bounds = half_bounds(band)
    lines, errors = [], []
    for channel in CHANNELS:
        xs = [positions[name][0] for name, info in cells.items()
              if info["type"] == "MULT18X18D" and name.startswith(f"u_channel_{channel}.") and name in positions]
        if not xs:
            errors.append(f"channel {channel}: no placed multiplier")
            continue
        low, high = bounds[channel]
        outside = sum(1 for x in xs if not low <= x <= high)
        lines.append(f"  multipliers {channel}: {len(xs)} placed at x {min(xs)} to {max(xs)}, "
                     f"own half x {low} to {high}, {outside} outside")
        if outside:
            errors.append(f"channel {channel}: {outside} multipliers outside its half")
    return lines, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", help="routed run folder")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the RTL names")
    parser.add_argument("--top", default="sda_top")
    parser.add_argument("--lpf", default=str(ROOT / "constraints/clocks.lpf"))
    parser.add_argument("--band", type=int, default=int(os.environ.get("FLOORPLAN_BAND", "8")))
    parser.add_argument("--place", action="append", help="NAME:CLOCK:KIND:FROM:TO instead of the table")
    parser.add_argument("--names-only", action="store_true", help="check the table against the netlist alone")
    parser.add_argument("--output", help="also write the table to this file")
    parser.add_argument("--pins", action="store_true", help="list the pins of every worst setup path")
    args = parser.parse_args()
    if not args.names_only and not args.run:
        parser.error("give --run, or --names-only")

    run = pathlib.Path(args.run or args.netlist)
    lines, errors = [f"hard_paths: {run}"], []
    try:
        places = read_places(args.place)
        if args.names_only:
            _, types = rtl_names(args.netlist, args.top)
            for name, channel, clock, sets in places:
                missing = place_cells(sets, [("netlist", types)])
                errors += [f"{name} {channel}: {text}" for text in missing]
                lines.append(f"  {name:<17}{channel:<4}{'matched' if not missing else 'MISSING'}")
        else:
            for name in ("sda_top.sdf", "nets.json", "placement.csv"):
                if not (run / name).is_file():
                    raise CheckError(f"{run / name} is missing")
            names, types = rtl_names(args.netlist, args.top)
            periods = lpf_periods(args.lpf)
            graph = Graph(run, args.lpf)
            positions = placements(run, graph.cells)
            sources = [("run", {cell: info["type"] for cell, info in graph.cells.items()}), ("netlist", types)]
            lines += report(graph, places, periods, names, positions, sources, errors, args.pins)
            if not args.place:
                half_lines, half_errors = multiplier_halves(graph.cells, positions, args.band)
                lines += half_lines
                errors += half_errors
    except (CheckError, OSError, ValueError, KeyError) as error:
        lines.append(f"hard_paths: {run}: FAIL: {error}")
        emit(lines, args.output)
        return 1
    lines += [f"  {text}" for text in errors]
    lines.append(f"hard_paths: {run}: {'FAIL' if errors else 'PASS'}")
    emit(lines, args.output)
    return 1 if errors else 0


def report(graph, places, periods, names, positions, sources, errors, show_pins):
    lines = [f"  {'place':<17}{'ch':<4}{'clock':<12}{'setup ns':>9}{'logic':>7}{'route':>7}{'levels':>7}"
             f"{'hold ns':>9}  status"]
    details = []
    caches = {True: {}, False: {}}
    clocks = sorted({clock for _, _, clock, _ in places})
    for clock in clocks:
        if clock not in periods:
            raise CheckError(f"clock {clock} has no FREQUENCY in the constraints")
        if not graph.ends.get(clock):
            raise CheckError(f"clock {clock} has no timed endpoint in the run")
        every = [("from", None, None)]
        setup = worst_path(graph, clock, periods[clock], every, True, caches[True])
        if setup is not None:
            slack, requirement, path = setup
            total = periods[clock] - slack
            logic, routing, levels, start, end, _ = describe(path, requirement, True, names, positions)
            details.append(f"  {clock}, data paths: {total:.2f} ns ({1000.0 / total:.2f} MHz), "
                           f"{logic:.2f} logic, {routing:.2f} routing\n      from {start}\n      to   {end}")
        # reset pins too, as nextpnr times them
        worst_any = worst_path(graph, clock, periods[clock], every, True, caches[True], resets=True)
        if worst_any is not None:
            slack, requirement, path = worst_any
            total = periods[clock] - slack
            logic, routing, levels, start, end, _ = describe(path, requirement, True, names, positions)
            details.append(f"  {clock}, every path: {total:.2f} ns ({1000.0 / total:.2f} MHz), "
                           f"{logic:.2f} logic, {routing:.2f} routing\n      from {start}\n      to   {end}")
    for name, channel, clock, sets in places:
        missing = place_cells(sets, sources)
        if missing:
            errors += [f"{name} {channel}: {text}" for text in missing]
            lines.append(f"  {name:<17}{channel:<4}{clock:<12}{'-':>9}{'-':>7}{'-':>7}{'-':>7}{'-':>9}  MISSING")
            continue
        setup = worst_path(graph, clock, periods[clock], sets, True, caches[True])
        hold = worst_path(graph, clock, periods[clock], sets, False, caches[False])
        if setup is None or hold is None:
            errors.append(f"{name} {channel}: no timed path")
            lines.append(f"  {name:<17}{channel:<4}{clock:<12}{'-':>9}{'-':>7}{'-':>7}{'-':>7}{'-':>9}  NO PATH")
            continue
        slack, requirement, path = setup
        logic, routing, levels, start, end, pins = describe(path, requirement, True, names, positions)
        status = "met" if slack >= 0 and hold[0] >= 0 else "FAILED"
        if slack < 0:
            errors.append(f"{name} {channel}: setup slack {slack:.2f} ns at {clock}")
        if hold[0] < 0:
            errors.append(f"{name} {channel}: hold slack {hold[0]:.2f} ns at {clock}")
        lines.append(f"  {name:<17}{channel:<4}{clock:<12}{slack:>9.2f}{logic:>7.2f}{routing:>7.2f}{levels:>7d}"
                     f"{hold[0]:>9.2f}  {status}")
        details.append(f"  {name} {channel}: setup {slack:.2f} ns\n      from {start}\n      to   {end}")
        if show_pins:
            details += pins
        _, hold_requirement, hold_path = hold
        *_, hold_start, hold_end, _ = describe(hold_path, hold_requirement, False, names, positions)
        details.append(f"  {name} {channel}: hold {hold[0]:.2f} ns\n      from {hold_start}\n      to   {hold_end}")
    return lines + [""] + details


def emit(lines, output):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if output:
        pathlib.Path(output).write_text(text)


if __name__ == "__main__":
    sys.exit(main())
