#!/usr/bin/env python3
"""Every region of the floorplan against the packed cells that it must hold."""

import argparse
import importlib.util
import itertools
import math
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
VERDICT = "check_regions: verdict "

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BLOCKS = ("DP16KD", "MULT18X18D", "ALU54B")

# The cluster rule is kept apart from that of flow/partition.py, so that the check does not
# share a mistake of the partition.

# input ports that exist in the packed design only between cells of one cluster: the carry, the
# LUT5 mux input, the wide mux inputs, a flip-flop fed from its own slice and distributed RAM writes
CLUSTER_PORTS = {"FCI", "F1", "FXA", "FXB", "DI", "WAD0", "WAD1", "WAD2", "WAD3", "WD"}

# the packer names the parts of a carry cell and of a distributed RAM after the cell
CLUSTER_SUFFIXES = ("$CCU2_COMB", "$RAMW_SLICE", "$RAMW_BLOCK", "$DPRAM_COMB")
CONSTANTS = ("$PACKER_GND", "$PACKER_VCC")

SLICES_PER_TILE = 4


def entries(mapping):
    iterator = mapping.__iter__()
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def parameter(cell, name, default=""):
    return str(cell.params[name]).strip() if name in cell.params else default


def net_name(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return ""
    return cell.ports[port].net.name


class Recorder:
    # the floorplan's calls that make and fill regions are kept here, every other call goes to
    # the real context
    def __init__(self, context):
        self.context = context
        self.rectangles = {}
        self.added = {}
        self.constraints = {}

    def __getattr__(self, name):
        return getattr(self.context, name)

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.rectangles[name] = (x0, y0, x1, y1)
        self.added[name] = []

    def addBelToRegion(self, name, bel):
        self.added[name].append(bel)

    def constrainCellToRegion(self, cell, name):
        self.constraints[cell] = name


def load_partition(path):
    spec = importlib.util.spec_from_file_location("partition", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    sys.modules["partition"] = module


def find(parent, name):
    root = name
    while parent[root] != root:
        root = parent[root]
    while parent[name] != root:
        parent[name], name = root, parent[name]
    return root


def packer_clusters(context, cells):
    parent = {name: name for name in cells}

    def join(first, second):
        if first in parent and second in parent:
            parent[find(parent, first)] = find(parent, second)

    for name, net in entries(context.nets):
        if net.driver.cell is None or net.driver.cell.name not in cells or net.driver.cell.name in CONSTANTS:
            continue
        for user in entries(net.users):
            if user.port in CLUSTER_PORTS:
                join(net.driver.cell.name, user.cell.name)
    first_part = {}
    for name in cells:
        for suffix in CLUSTER_SUFFIXES:
            if suffix in name:
                join(name, first_part.setdefault(name[: name.rindex(suffix)], name))
    members = {}
    for name in cells:
        members.setdefault(find(parent, name), []).append(name)
    return [sorted(group) for group in members.values() if len(group) > 1]


def flip_flop_tiles(flip_flops):
    # every flip-flop of a tile shares its clock and reset, and the two of a slice their enable
    slices = {}
    for cell in flip_flops:
        tile_key = (net_name(cell, "CLK"), net_name(cell, "LSR"), parameter(cell, "CLKMUX", "CLK"),
                    parameter(cell, "LSRMUX", "LSR"), parameter(cell, "SRMODE", "LSR_OVER_CE"))
        slice_key = (net_name(cell, "CE"), parameter(cell, "CEMUX", "1"), parameter(cell, "GSR", "DISABLED"))
        slices.setdefault(tile_key, {}).setdefault(slice_key, 0)
        slices[tile_key][slice_key] += 1
    return sum(math.ceil(sum(math.ceil(count / 2) for count in enables.values()) / SLICES_PER_TILE)
               for enables in slices.values())


def longest_run(tiles):
    # longest row of neighbouring logic tiles, which a carry chain needs
    best = 0
    for x, y in tiles:
        if (x - 1, y) in tiles:
            continue
        length = 1
        while (x + length, y) in tiles:
            length += 1
        best = max(best, length)
    return best


def check(context):
    floorplan = pathlib.Path(os.environ.get("REGION_CHECK_FLOORPLAN", "flow/floorplan.py"))
    load_partition(os.environ.get("REGION_CHECK_PARTITION", "flow/partition.py"))
    os.environ.pop("FLOORPLAN_COUNT_ONLY", None)
    recorder = Recorder(context)
    exec(compile(floorplan.read_text(), str(floorplan), "exec"), {"ctx": recorder, "__name__": "floorplan"})

    # sites of every type by region
    sites = {}
    everywhere = {}
    for bel in context.getBels():
        kind = context.getBelType(bel)
        if kind not in LOGIC + BLOCKS:
            continue
        location = context.getBelLocation(bel)
        site = (location.x, location.y, location.z)
        everywhere.setdefault(kind, set()).add(site)
        for name, (x0, y0, x1, y1) in recorder.rectangles.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                sites.setdefault(name, {}).setdefault(kind, set()).add(site)
    for name, bels in recorder.added.items():
        for bel in bels:
            location = context.getBelLocation(bel)
            sites.setdefault(name, {}).setdefault(context.getBelType(bel), set()).add(
                (location.x, location.y, location.z))

    cells = {name: cell for name, cell in entries(context.cells) if cell.type in LOGIC + BLOCKS}
    region_of = {name: recorder.constraints.get(name) for name in cells}
    unknown = sorted({region for region in region_of.values() if region is not None and region not in sites})
    errors = ["cells held in region %s, which has no site" % region for region in unknown]

    # clusters of the packer, whose cells are placed together, must lie in one region
    clusters = packer_clusters(context, cells)
    carry = {}
    split = []
    joined = 0
    for cluster in clusters:
        held = [name for name in cluster if region_of[name] is not None]
        regions = sorted({region_of[name] for name in held})
        if len(regions) > 1:
            common = None
            for name in held:
                tiles = {(x, y) for x, y, _ in sites[region_of[name]].get(cells[name].type, ())}
                common = tiles if common is None else common & tiles
            place = "no common tile" if not common else "%d common tiles" % len(common)
            split.append("cluster of %s (%d cells) split between %s, %s"
                         % (cluster[0], len(cluster), " and ".join(regions), place))
        elif regions and len(held) < len(cluster):
            joined += 1
        slices = sum(1 for name in cluster if parameter(cells[name], "MODE") == "CCU2") // 2
        if slices and len(regions) < 2:
            carry.setdefault(regions[0] if regions else None, []).append((slices, cluster[0]))
    errors += split

    for region, chains in carry.items():
        tiles = {(x, y) for x, y, _ in (sites[region] if region else everywhere)["TRELLIS_COMB"]}
        run = longest_run(tiles)
        slices, name = max(chains)
        if math.ceil(slices / SLICES_PER_TILE) > run:
            errors.append("%s: the carry chain of %s needs %d tiles in a row, the region has at most %d"
                          % (region or "device", name, math.ceil(slices / SLICES_PER_TILE), run))

    # every set of regions against the cells held in them (Hall's condition, by site type)
    table = []
    for kind in LOGIC + BLOCKS:
        held = {}
        for name, region in region_of.items():
            if region is not None and cells[name].type == kind:
                held.setdefault(region, []).append(name)
        total = sum(1 for cell in cells.values() if cell.type == kind)
        if total > len(everywhere.get(kind, ())):
            errors.append("device: %d %s cells on %d sites" % (total, kind, len(everywhere.get(kind, ()))))
        rows = {kind: [], "FF tiles": []}
        for size in range(1, len(held) + 1):
            for subset in itertools.combinations(sorted(held), size):
                members = [name for region in subset for name in held[region]]
                room = set().union(*(sites[region].get(kind, set()) for region in subset))
                label = "all regions" if size > 1 and size == len(held) else " + ".join(subset)
                rows[kind].append((label, len(members), len(room)))
                if kind == "TRELLIS_FF":
                    rows["FF tiles"].append((label, flip_flop_tiles(cells[name] for name in members),
                                             len({(x, y) for x, y, _ in room})))
        for label, entries_of_kind in rows.items():
            if not entries_of_kind:
                continue
            single = entries_of_kind[: len(held)]
            fullest = max(entries_of_kind[len(held):], key=lambda row: row[1] / max(row[2], 1), default=None)
            table += [(subset, label, count, room) for subset, count, room in single + ([fullest] if fullest else [])]
            for subset, count, room in entries_of_kind:
                if count > room and label == kind:
                    errors.append("%s: %d %s cells on %d sites" % (subset, count, kind, room))
                elif count > room:
                    errors.append("%s: the flip-flops need %d tiles by clock, reset and enable, the tiles are %d"
                                  % (subset, count, room))

    print("check_regions: fill of each region, and of the fullest set of regions, by site type")
    width = max(len(row[0]) for row in table) if table else 10
    print("  %-*s  %-12s %8s %8s %6s" % (width, "regions", "type", "need", "have", "fill"))
    for subset, label, count, room in table:
        print("  %-*s  %-12s %8d %8d %5.0f%%" % (width, subset, label, count, room,
                                                100.0 * count / room if room else float("inf")))

    longest = max((slices for chains in carry.values() for slices, _ in chains), default=0)
    print("check_regions: %d clusters of the packer, %d split between regions, %d with cells of a region and "
          "free cells, longest carry chain %d slices" % (len(clusters), len(split), joined, longest))
    for line in errors[:40]:
        print("  " + line)
    if len(errors) > 40:
        print("  and %d more" % (len(errors) - 40))
    print(VERDICT + ("FAIL" if errors else "PASS"))
    sys.stdout.flush()
    os._exit(1 if errors else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist (yosys JSON)")
    parser.add_argument("--log", required=True, help="nextpnr log of the check")
    parser.add_argument("--floorplan", default="flow/floorplan.py")
    parser.add_argument("--partition", default="flow/partition.py")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    print(f"check_regions: {args.netlist}")
    netlist, floorplan, partition, log = (pathlib.Path(path).resolve()
                                          for path in (args.netlist, args.floorplan, args.partition, args.log))
    for path in (netlist, floorplan, partition):
        if not path.is_file():
            print(f"check_regions: FAIL: {path} is missing")
            return 1
    log.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, REGION_CHECK_FLOORPLAN=str(floorplan), REGION_CHECK_PARTITION=str(partition))
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", str(netlist),
               "--lpf", "constraints/pins.lpf", "--lpf", "constraints/clocks.lpf", "--placer", "static",
               "--pre-place", str(pathlib.Path(__file__).resolve()), "-l", str(log), "-q"]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"check_regions: FAIL: nextpnr did not run to the check: {error}")
        return 1
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith(VERDICT)]
    for line in lines:
        if not line.startswith(VERDICT):
            print(line)
    if not verdicts:
        print(f"check_regions: nextpnr exited with {result.returncode} before the check's verdict")
        for line in result.stderr.splitlines()[-10:]:
            print("  " + line)
        print("check_regions: FAIL")
        return 1
    passed = verdicts[-1] == VERDICT + "PASS" and result.returncode == 0
    print(f"check_regions: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


# nextpnr runs this file again before placement, with ctx set, and the check ends the process
# there, so that nothing is placed
if "ctx" in globals():
    check(ctx)
elif __name__ == "__main__":
    sys.exit(main())
