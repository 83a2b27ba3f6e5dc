#!/usr/bin/env python3
"""Every setup path of a routed run slower than a bound, from its SDF: the endpoints of
each clock grouped by the RTL signals where their worst paths start and end.

nextpnr reports one critical path per clock; this lists the rest, so that one routed
run names every path that a closure run has to act on. It is a report, not a check:
it exits non-zero only when it cannot read the run."""

import argparse
import collections
import pathlib
import re
import sys

from check_crossings import CheckError
from hard_paths import PACKED_SUFFIX, RESET_PINS, Graph, describe, lpf_periods, placements, rtl_names, trace

ROOT = pathlib.Path(__file__).resolve().parent.parent


def signal(name):
    # a signal without its bit index, so that the bits of one bus form one group
    return re.sub(r"\[\d+\]", "", name)


def source_lines(netlist, top):
    # the RTL line of each cell, from the first entry of its src attribute
    import json
    module = json.loads(pathlib.Path(netlist).read_text())["modules"][top]
    return {name: cell["attributes"].get("src", "").split("|")[0] for name, cell in module["cells"].items()}


def where(sources, node):
    line = sources.get(PACKED_SUFFIX.sub("", node[0]), "")
    return f"[{line}]" if line else ""


def node_of(path):
    return path[-1][0]


def endpoints(graph, clock, period, margin, resets):
    sources = graph.sources.get(clock, {})
    starts = {node: (delays[1], None, delays[1], "clock") for node, delays in sources.items()}
    arrivals = graph.propagate(starts, True)
    found = []
    for node, (setup, _) in graph.ends.get(clock, {}).items():
        if not resets and RESET_PINS.match(node[1]):
            continue
        if node not in arrivals:
            continue
        slack = period - arrivals[node][0] - setup
        if slack < margin:
            found.append((slack, node, setup))
    found.sort(key=lambda item: item[0])
    return arrivals, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="routed run folder (sda_top.sdf, nets.json, placement.csv)")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the RTL names")
    parser.add_argument("--top", default="sda_top")
    parser.add_argument("--lpf", default=str(ROOT / "constraints/clocks.lpf"))
    parser.add_argument("--margin", type=float, default=0.0,
                        help="list endpoints with less setup slack than this many ns")
    parser.add_argument("--groups", type=int, default=40, help="groups listed per clock")
    parser.add_argument("--pins", action="store_true", help="list the pins of each group's worst path")
    parser.add_argument("--resets", action="store_true", help="time reset pins too")
    parser.add_argument("--output", help="also write the report to this file")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    lines = [f"timing_paths: {run}, endpoints with setup slack below {args.margin:.2f} ns"]
    try:
        for name in ("sda_top.sdf", "nets.json", "placement.csv"):
            if not (run / name).is_file():
                raise CheckError(f"{run / name} is missing")
        names, _ = rtl_names(args.netlist, args.top)
        sources = source_lines(args.netlist, args.top)
        periods = lpf_periods(args.lpf)
        graph = Graph(run, args.lpf)
        positions = placements(run, graph.cells)
        for clock in sorted(periods):
            if not graph.ends.get(clock):
                lines.append(f"\n{clock}: no timed endpoint in the run")
                continue
            arrivals, found = endpoints(graph, clock, periods[clock], args.margin, args.resets)
            failing = sum(1 for slack, *_ in found if slack < 0)
            lines.append(f"\n{clock}: period {periods[clock]:.2f} ns, {len(found)} endpoints below the margin, "
                         f"{failing} with negative slack")
            groups = collections.OrderedDict()
            for slack, node, setup in found:
                path = trace([arrivals], node)
                start = path[0][0]
                key = (signal(names.get(PACKED_SUFFIX.sub("", start[0]), start[0])),
                       signal(names.get(PACKED_SUFFIX.sub("", node[0]), node[0])))
                if key not in groups:
                    groups[key] = [slack, 0, path, setup]
                groups[key][1] += 1
            for index, ((start, end), (slack, count, path, setup)) in enumerate(groups.items()):
                if index == args.groups:
                    lines.append(f"  ... {len(groups) - index} more groups")
                    break
                logic, routing, levels, first, last, pins = describe(path, setup, True, names, positions)
                lines.append(f"  {slack:7.2f} ns  {count:5d} ends  logic {logic:5.2f} route {routing:5.2f} "
                             f"levels {levels:2d}\n      from {first} {where(sources, path[0][0])}"
                             f"\n      to   {last} {where(sources, node_of(path))}")
                if args.pins:
                    lines += pins
    except (CheckError, OSError, ValueError, KeyError) as error:
        lines.append(f"timing_paths: {run}: FAIL: {error}")
        emit(lines, args.output)
        return 1
    emit(lines, args.output)
    return 0


def emit(lines, output):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if output:
        pathlib.Path(output).write_text(text)


if __name__ == "__main__":
    sys.exit(main())
